# ============================================================================
# Makefile
# Top-level targets of flagtail-dpd
# ============================================================================

SHELL        := /bin/bash
ROOT         := $(abspath .)
BUILD        ?= $(ROOT)/build
export TMPDIR ?= /tmp

# Each fragment adds its checks to CHECKS and its long runs to RELEASE_RUNS
CHECKS       :=
RELEASE_RUNS :=

include $(sort $(wildcard mk/*.mk))

# ----------------------------------------------------------------------------
# Entry points
# ----------------------------------------------------------------------------

# CI test command
test: $(CHECKS)
	@echo "make test: $(words $(CHECKS)) passed, 0 failed"

# Full-size runs, outside CI
release: $(RELEASE_RUNS)

clean:
	rm -rf $(BUILD)/*

.PHONY: test release clean
