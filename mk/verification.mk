# ============================================================================
# verification.mk
# Top-level testbench, its models and their checks
# ============================================================================

TB_DIR      := tests/top
TB_BUILD    := $(BUILD)/tb_top
TB_CXX      ?= g++
TB_CXXFLAGS := -std=c++17 -O2 -ffp-contract=off -fno-fast-math -Wall -Wextra

# ----------------------------------------------------------------------------
# Harness library, shared by the self-test and the Verilator bench
# ----------------------------------------------------------------------------

TB_HARNESS     := bench clock_tree dac_model frames host protocol rgmii scoreboard
TB_HARNESS_OBJ := $(patsubst %,$(TB_BUILD)/obj/%.o,$(TB_HARNESS))
TB_HEADERS     := $(wildcard $(TB_DIR)/*.hpp) $(TB_DIR)/probes.vlt

$(TB_BUILD)/obj/%.o: $(TB_DIR)/%.cpp $(TB_HEADERS)
	@mkdir -p $(dir $@)
	$(TB_CXX) $(TB_CXXFLAGS) -c $< -o $@

$(TB_BUILD)/bfm_selftest: $(TB_BUILD)/obj/bfm_selftest.o $(TB_HARNESS_OBJ)
	$(TB_CXX) $^ -o $@

# Models run against each other, with one bad input per checker
tb-bfm: $(TB_BUILD)/bfm_selftest
	$<

CHECKS += tb-bfm

# ----------------------------------------------------------------------------
# Verilator bench around flagtail_top
# ----------------------------------------------------------------------------

TB_CASES    := cases cases_transmit cases_capture cases_reset_access cases_wrap cases_wrap_traffic cases_mdio cases_loop cases_ctl_reset cases_loop_faults cases_reset_scope loop_bench loop_model traffic
TB_SOURCES  := $(abspath $(patsubst %,$(TB_DIR)/%.cpp,tb_main verilated_top reference_path $(TB_CASES) $(TB_HARNESS)))
TB_MODEL    := $(BUILD)/model/libflagtail.a
TB_RTL      = $(sort $(shell find rtl -name '*_pkg.sv')) $(sort $(shell find rtl -name '*.sv' -not -name '*_pkg.sv'))
TB_JOBS     ?= 4
VERILATOR_TB = verilator --cc --exe --build -j $(TB_JOBS) --no-timing --pins-inout-enables \
               -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP -DFLAGTAIL_SIM --top-module flagtail_top \
               -CFLAGS "$(TB_CXXFLAGS) -I$(abspath $(TB_DIR)) -I$(abspath model/include) -I$(abspath firmware/dsp)" \
               -LDFLAGS "$(TB_MODEL)" -MAKEFLAGS OPT_FAST=-O2 -o tb_top $(abspath $(TB_DIR)/probes.vlt)

# Reference model library, rebuilt by its own makefile when stale
tb-model:
	$(MAKE) -C model BUILD=$(BUILD)/model $(TB_MODEL)

# The design's own RTL; fails at once while rtl/top is not there
$(TB_BUILD)/design/tb_top: $(TB_SOURCES) $(TB_HEADERS) $(shell find rtl -name '*.sv' 2>/dev/null) tb-model
	@test -f rtl/top/flagtail_top.sv || { echo "rtl/top/flagtail_top.sv missing: no top-level case can run"; \
	    echo "0 passed, 1 failed"; exit 1; }
	@mkdir -p $(dir $@)
	$(VERILATOR_TB) --Mdir $(dir $@) $(abspath $(TB_RTL)) $(TB_SOURCES) > $(dir $@)/verilator.log 2>&1 || \
	    { tail -40 $(dir $@)/verilator.log; exit 1; }

# The three-tap build, which stays buildable
$(TB_BUILD)/design3/tb_top: $(TB_SOURCES) $(TB_HEADERS) $(shell find rtl -name '*.sv' 2>/dev/null) tb-model
	@mkdir -p $(dir $@)
	$(VERILATOR_TB) -GTAPS=3 -CFLAGS -DFLAGTAIL_TAPS=3 --Mdir $(dir $@) $(abspath $(TB_RTL)) $(TB_SOURCES) \
	    > $(dir $@)/verilator.log 2>&1 || { tail -40 $(dir $@)/verilator.log; exit 1; }

# Port-list stand-in: builds the harness against the fixed ports alone
$(TB_BUILD)/stub/tb_top: $(TB_SOURCES) $(TB_HEADERS) $(TB_DIR)/stub/flagtail_top.sv tb-model
	@mkdir -p $(dir $@)
	$(VERILATOR_TB) --Mdir $(dir $@) $(abspath $(TB_DIR)/stub/flagtail_top.sv) $(TB_SOURCES) \
	    > $(dir $@)/verilator.log 2>&1 || { tail -40 $(dir $@)/verilator.log; exit 1; }

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# Short cases for CI, in three shards side by side
TB_SHARDS := 0 1 2

tb-top: $(TB_BUILD)/design/tb_top
	@for shard in $(TB_SHARDS); do timeout 1200 $< --ci --shard $$shard/3 > $(TB_BUILD)/design/ci-$$shard.log 2>&1 & done; wait
	@cat $(patsubst %,$(TB_BUILD)/design/ci-%.log,$(TB_SHARDS)) | grep -v '^[0-9]* passed, [0-9]* failed$$'
	@cat $(patsubst %,$(TB_BUILD)/design/ci-%.log,$(TB_SHARDS)) | awk \
	    '/^[0-9]+ passed, [0-9]+ failed$$/ { shards++; passed += $$1; failed += $$3 } \
	     END { if (shards != 3) { print "tb-top: a shard did not finish"; failed++ } \
	           printf "%d passed, %d failed\n", passed, failed; exit failed != 0 || passed == 0 }'

# A second table swapped in during traffic on the three-tap build, both
# paths word for word
TB_TAPS3_CASES := top_bank_swap_drift

tb-top-taps3: $(TB_BUILD)/design3/tb_top
	timeout 1200 $< $(TB_TAPS3_CASES) > $(TB_BUILD)/design3/cases.log 2>&1; status=$$?; \
	    grep -E 'FAIL|^[0-9]+ passed' $(TB_BUILD)/design3/cases.log; test $$status -eq 0 || exit 1
	grep -q '^$(words $(TB_TAPS3_CASES)) passed, 0 failed$$' $(TB_BUILD)/design3/cases.log

# Every case, with long frames and windows
tb-top-full: $(TB_BUILD)/design/tb_top
	timeout 3600 $< --full

# Line coverage of the RTL over every case, against the release floor of 90%.
# The cases may fail here; only the coverage decides.
TB_COVERAGE := $(TB_BUILD)/coverage
PYTHON      ?= python3

$(TB_COVERAGE)/tb_top: $(TB_SOURCES) $(TB_HEADERS) $(shell find rtl -name '*.sv' 2>/dev/null) tb-model
	@test -f rtl/top/flagtail_top.sv || { echo "rtl/top/flagtail_top.sv missing"; exit 1; }
	@mkdir -p $(dir $@)
	$(VERILATOR_TB) --coverage-line --Mdir $(dir $@) $(abspath $(TB_RTL)) $(TB_SOURCES) > $(dir $@)/verilator.log 2>&1 || \
	    { tail -40 $(dir $@)/verilator.log; exit 1; }

tb-top-coverage: $(TB_COVERAGE)/tb_top
	rm -rf $(TB_COVERAGE)/data $(TB_COVERAGE)/annotated && mkdir -p $(TB_COVERAGE)/data
	TB_COVERAGE_DIR=$(TB_COVERAGE)/data $< --full > $(TB_COVERAGE)/cases.log; tail -1 $(TB_COVERAGE)/cases.log
	@grep -q '^[0-9]* passed, [0-9]* failed$$' $(TB_COVERAGE)/cases.log || { echo "tb-top-coverage: run did not finish"; exit 1; }
	verilator_coverage --write $(TB_COVERAGE)/merged.dat $(TB_COVERAGE)/data/*.dat
	verilator_coverage --annotate $(TB_COVERAGE)/annotated --annotate-min 1 $(TB_COVERAGE)/merged.dat \
	    > $(TB_COVERAGE)/summary.txt
	$(PYTHON) $(TB_DIR)/coverage_summary.py $(TB_COVERAGE)/annotated $(TB_COVERAGE)/summary.txt 90 \
	    $(TB_COVERAGE)/merged.dat rtl

# Faults planted in the reference must fail the traffic cases against the design
tb-top-planted: $(TB_BUILD)/design/tb_top
	@caught=0; missed=0; \
	for plant in "model-word top_carrier_traffic" "late-swap top_bank_swap_drift" \
	             "early-threshold top_threshold_at_count"; do \
	    set -- $$plant; \
	    timeout 1200 $< --plant $$1 $$2 > $(TB_BUILD)/design/planted-$$1.log; \
	    grep -E 'FAIL  path' $(TB_BUILD)/design/planted-$$1.log; \
	    if grep -q '^0 passed, 1 failed$$' $(TB_BUILD)/design/planted-$$1.log; then caught=$$((caught+1)); \
	    else missed=$$((missed+1)); echo "tb-top-planted: $$1 was not caught by $$2"; fi; \
	done; echo "$$caught passed, $$missed failed"; test $$missed -eq 0

# Faults planted in copies of the RTL must fail the cases written for them
tb-top-rtl-faults: tb-model
	tests/top/rtl_faults.sh tests/top/rtl_faults.tsv $(TB_BUILD)/rtl_faults $(TB_JOBS)

# Every case against the stand-in, which must fail each one
tb-stub: $(TB_BUILD)/stub/tb_top
	$< > $(TB_BUILD)/stub/cases.log || true
	@tail -1 $(TB_BUILD)/stub/cases.log
	@grep -q '^0 passed, [1-9][0-9]* failed$$' $(TB_BUILD)/stub/cases.log || \
	    { echo "tb-stub: a case passed against the port-list stand-in"; exit 1; }

CHECKS       += tb-stub tb-top tb-top-taps3
RELEASE_RUNS += tb-top-full tb-top-coverage tb-top-planted tb-top-rtl-faults

.PHONY: tb-bfm tb-model tb-top tb-top-taps3 tb-top-full tb-top-coverage tb-top-planted tb-top-rtl-faults tb-stub
