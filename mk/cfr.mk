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
