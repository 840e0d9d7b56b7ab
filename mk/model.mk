# ============================================================================
# model.mk
# Reference model build and tests
# ============================================================================

refmodel:
	$(MAKE) -C model BUILD=$(BUILD)/model all

refmodel-test:
	$(MAKE) -C model BUILD=$(BUILD)/model test

CHECKS += refmodel-test

.PHONY: refmodel refmodel-test
