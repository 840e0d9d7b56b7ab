# ============================================================================
# baseband.mk
# Timebase and baseband path checks and runs
# ============================================================================

BASEBAND_RTL := rtl/common/multiplier_registered.sv \
                rtl/common/ram_dual_port_registered.sv \
                rtl/baseband/baseband_coefficients.sv \
                rtl/baseband/baseband_round.sv \
                rtl/baseband/baseband_halfband.sv \
                rtl/baseband/carrier_shaping.sv \
                rtl/baseband/carrier_combiner.sv \
                rtl/baseband/baseband_path.sv \
                rtl/timebase/timebase.sv
BASEBAND_BUILD := $(BUILD)/baseband

# ----------------------------------------------------------------------------
# Lint with Verilator and Icarus
# ----------------------------------------------------------------------------
baseband-lint:
	@mkdir -p $(BASEBAND_BUILD)
	verilator --lint-only -Wall --top-module baseband_path $(filter-out rtl/timebase/%,$(BASEBAND_RTL))
	verilator --lint-only -Wall --top-module timebase rtl/timebase/timebase.sv
	iverilog -g2012 -o $(BASEBAND_BUILD)/icarus.vvp -s baseband_unit $(BASEBAND_RTL) \
	    tests/unit/baseband/baseband_unit.sv

# ----------------------------------------------------------------------------
# Generated tables must match their generator
# ----------------------------------------------------------------------------
baseband-coefficients-check:
	@mkdir -p $(BASEBAND_BUILD)
	python3 rtl/baseband/baseband_coefficients.py $(BASEBAND_BUILD)/baseband_coefficients.sv \
	    $(BASEBAND_BUILD)/baseband_coefficients.inc
	diff -q $(BASEBAND_BUILD)/baseband_coefficients.sv rtl/baseband/baseband_coefficients.sv
	diff -q $(BASEBAND_BUILD)/baseband_coefficients.inc model/src/baseband_coefficients.inc

# ----------------------------------------------------------------------------
# RTL against the model, bit for bit
# ----------------------------------------------------------------------------
BASEBAND_UNIT := $(BASEBAND_BUILD)/unit/Vbaseband_unit

$(BASEBAND_UNIT): $(BASEBAND_RTL) tests/unit/baseband/baseband_unit.sv \
                  tests/unit/baseband/baseband_unit.cpp refmodel
	@mkdir -p $(BASEBAND_BUILD)/unit
	verilator --cc --exe --build -j 2 -O2 -Wno-fatal --top-module baseband_unit \
	    --Mdir $(BASEBAND_BUILD)/unit \
	    -CFLAGS "-std=c++17 -O2 -ffp-contract=off -I$(ROOT)/model/include" \
	    -LDFLAGS "$(BUILD)/model/libflagtail.a" \
	    $(BASEBAND_RTL) tests/unit/baseband/baseband_unit.sv \
	    $(ROOT)/tests/unit/baseband/baseband_unit.cpp

baseband-unit: $(BASEBAND_UNIT)
	$(BASEBAND_UNIT)

# ----------------------------------------------------------------------------
# Line coverage of the same bench, outside CI
# ----------------------------------------------------------------------------
BASEBAND_COVERAGE := $(BASEBAND_BUILD)/coverage

baseband-coverage: $(BASEBAND_RTL) tests/unit/baseband/baseband_unit.sv \
                   tests/unit/baseband/baseband_unit.cpp refmodel
	@mkdir -p $(BASEBAND_COVERAGE)
	verilator --cc --exe --build -j 2 -O2 -Wno-fatal --coverage-line --top-module baseband_unit \
	    --Mdir $(BASEBAND_COVERAGE) \
	    -CFLAGS "-std=c++17 -O2 -ffp-contract=off -I$(ROOT)/model/include" \
	    -LDFLAGS "$(BUILD)/model/libflagtail.a" \
	    $(BASEBAND_RTL) tests/unit/baseband/baseband_unit.sv \
	    $(ROOT)/tests/unit/baseband/baseband_unit.cpp
	$(BASEBAND_COVERAGE)/Vbaseband_unit +coverage=$(BASEBAND_COVERAGE)/coverage.dat
	verilator_coverage --annotate-min 1 --annotate $(BASEBAND_COVERAGE)/annotated \
	    $(BASEBAND_COVERAGE)/coverage.dat

RELEASE_RUNS += baseband-coverage

# ----------------------------------------------------------------------------
# No unknown output after reset, four-state simulation
# ----------------------------------------------------------------------------
baseband-xcheck:
	@mkdir -p $(BASEBAND_BUILD)
	iverilog -g2012 -o $(BASEBAND_BUILD)/xcheck.vvp -s baseband_xcheck $(BASEBAND_RTL) \
	    tests/unit/baseband/baseband_unit.sv tests/unit/baseband/baseband_xcheck.sv
	vvp -n $(BASEBAND_BUILD)/xcheck.vvp | tee $(BASEBAND_BUILD)/xcheck.txt
	grep -q "^ok " $(BASEBAND_BUILD)/xcheck.txt

CHECKS += baseband-lint baseband-coefficients-check baseband-unit baseband-xcheck

.PHONY: baseband-lint baseband-coefficients-check baseband-unit baseband-xcheck baseband-coverage

# ----------------------------------------------------------------------------
# Settings enables of carrier_shaping against the decoded form, outside CI
# ----------------------------------------------------------------------------
SHAPING_FORMAL := tests/unit/baseband/formal
SHAPING_PROOF  := $(BASEBAND_BUILD)/equivalence
SHAPING_PLANT  := s/take_step  <= symbol_ahead ? take/take_step  <= symbol_step ? take/

# Matched state equal for three cycles stays equal, given the period schedule
shaping_induction = yosys -l $(2) -p "read_slang -U SYNTHESIS rtl/common/multiplier_registered.sv \
    rtl/baseband/baseband_coefficients.sv rtl/baseband/baseband_round.sv $(1) \
    $(SHAPING_FORMAL)/carrier_shaping_reference.sv $(SHAPING_FORMAL)/shaping_equivalence.sv \
    --top shaping_reference --top shaping_retimed; \
    proc; chformal -lower; memory -nomap; memory_map; opt_clean; setundef -zero -undriven; \
    equiv_make shaping_reference shaping_retimed equivalence; hierarchy -top equivalence; \
    opt_merge; opt_clean; equiv_simple -seq 2 -set-assumes; equiv_induct -seq 3 -set-assumes; \
    equiv_status -assert" > /dev/null

baseband-equivalence: $(BASEBAND_RTL) $(wildcard $(SHAPING_FORMAL)/*)
	@mkdir -p $(SHAPING_PROOF)/planted
	@command -v sby > /dev/null || { echo "FAIL baseband-equivalence: sby is not installed"; exit 1; }
	$(call shaping_induction,rtl/baseband/carrier_shaping.sv,$(SHAPING_PROOF)/induction.log)
	grep "Equivalence successfully proven" $(SHAPING_PROOF)/induction.log
	rm -rf $(SHAPING_PROOF)/shaping_equivalence_base
	timeout 300 sby -f --prefix $(SHAPING_PROOF)/shaping_equivalence $(SHAPING_FORMAL)/shaping_equivalence.sby \
	    base > $(SHAPING_PROOF)/base.log 2>&1 || true
	@grep -q "^PASS" $(SHAPING_PROOF)/shaping_equivalence_base/status || \
	    { echo "FAIL baseband-equivalence: first cycles not shown equal, see $(SHAPING_PROOF)/base.log"; exit 1; }
	@echo "ok   shaping_equivalence_base: bounded run of 5 cycles passes"
	sed -e "$(SHAPING_PLANT)" rtl/baseband/carrier_shaping.sv > $(SHAPING_PROOF)/planted/carrier_shaping.sv
	! cmp -s rtl/baseband/carrier_shaping.sv $(SHAPING_PROOF)/planted/carrier_shaping.sv
	! $(call shaping_induction,$(SHAPING_PROOF)/planted/carrier_shaping.sv,$(SHAPING_PROOF)/planted.log)
	@grep "unproven \$$equiv cells in 'equiv_status -assert'" $(SHAPING_PROOF)/planted.log || \
	    { echo "FAIL baseband-equivalence: planted enable one cycle late not refused"; exit 1; }
	@echo "ok   baseband-equivalence: proof holds and refuses the late enable"

RELEASE_RUNS += baseband-equivalence

.PHONY: baseband-equivalence

# ----------------------------------------------------------------------------
# Out-of-context timing of one path, a third above 80 MHz
# ----------------------------------------------------------------------------
BASEBAND_TIMING = $(BASEBAND_BUILD)/timing-seed$(BASEBAND_SEED)
BASEBAND_SEED   ?= 1

baseband-timing: $(filter-out rtl/timebase/%,$(BASEBAND_RTL)) | unit-cells
	@mkdir -p $(BASEBAND_TIMING)
	yosys -q -l $(BASEBAND_TIMING)/yosys.log -p "$(UNIT_SLANG) $^ --top baseband_path; \
	    synth_ecp5 -nowidelut -top baseband_path -json $(BASEBAND_TIMING)/baseband_path.json; \
	    tee -o $(BASEBAND_TIMING)/utilisation.txt stat; $(UNIT_ALL_REGISTERS)"
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static \
	    --freq 107 --seed $(BASEBAND_SEED) --json $(BASEBAND_TIMING)/baseband_path.json \
	    --report $(BASEBAND_TIMING)/report.json -l $(BASEBAND_TIMING)/nextpnr.log
	grep -E "Max frequency|TRELLIS_COMB|TRELLIS_FF|DP16KD|MULT18X18D" $(BASEBAND_TIMING)/nextpnr.log

RELEASE_RUNS += baseband-timing

.PHONY: baseband-timing
