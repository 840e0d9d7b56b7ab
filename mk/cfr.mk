# ============================================================================
# cfr.mk
# Peak-cancellation unit checks, timing and model runs
# ============================================================================

CFR_BUILD       := $(BUILD)/cfr
CFR_RTL         := rtl/cfr/peak_cancellation.sv rtl/cfr/peak_cancellation_rsqrt.sv
CFR_LENGTH      ?= 256
CFR_GENERATORS  ?= 4

# ----------------------------------------------------------------------------
# Lint
# ----------------------------------------------------------------------------

cfr-lint:
	verilator --lint-only -Wall --top-module peak_cancellation $(CFR_RTL)
	verilator --lint-only -Wall --top-module peak_cancellation -GPULSE_LENGTH=1024 -GGENERATORS=3 $(CFR_RTL)

# ----------------------------------------------------------------------------
# Unit testbench against the model
# ----------------------------------------------------------------------------

CFR_TB := $(CFR_BUILD)/tb_$(CFR_LENGTH)_$(CFR_GENERATORS)/Vpeak_cancellation

$(CFR_TB): $(CFR_RTL) tests/unit/cfr/peak_cancellation_tb.cpp refmodel
	@mkdir -p $(dir $@)
	verilator --cc --exe --build -j 2 -O2 --top-module peak_cancellation \
	    -GPULSE_LENGTH=$(CFR_LENGTH) -GGENERATORS=$(CFR_GENERATORS) \
	    -Mdir $(dir $@) \
	    -CFLAGS "-std=c++17 -ffp-contract=off -I$(ROOT)/model/include -I$(ROOT)/firmware/dsp -DPULSE_LENGTH=$(CFR_LENGTH) -DGENERATORS=$(CFR_GENERATORS)" \
	    -LDFLAGS "$(BUILD)/model/libflagtail.a" \
	    $(CFR_RTL) $(ROOT)/tests/unit/cfr/peak_cancellation_tb.cpp

cfr-tb: $(CFR_TB)
	$(CFR_TB)

CHECKS += cfr-lint cfr-tb

.PHONY: cfr-lint cfr-tb

# ----------------------------------------------------------------------------
# Out-of-context timing, seed 1 unless CFR_SEED is given
# ----------------------------------------------------------------------------

CFR_SEED ?= 1
CFR_OOC  := $(CFR_BUILD)/ooc_$(CFR_LENGTH)_$(CFR_GENERATORS)

cfr-timing: $(CFR_RTL) flow/cfr/peak_cancellation.tcl flow/cfr/peak_cancellation_clocks.py
	@mkdir -p $(CFR_OOC)
	CFR_LENGTH=$(CFR_LENGTH) CFR_GENERATORS=$(CFR_GENERATORS) CFR_OOC=$(CFR_OOC) \
	    yosys -q -l $(CFR_OOC)/yosys.log -c flow/cfr/peak_cancellation.tcl
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static \
	    --json $(CFR_OOC)/peak_cancellation.json --pre-pack flow/cfr/peak_cancellation_clocks.py \
	    --seed $(CFR_SEED) --report $(CFR_OOC)/report_$(CFR_SEED).json --log $(CFR_OOC)/nextpnr_$(CFR_SEED).log
	grep -E "Max frequency for clock" $(CFR_OOC)/nextpnr_$(CFR_SEED).log | tail -2

RELEASE_RUNS += cfr-timing

.PHONY: cfr-timing
