# ============================================================================
# observation.mk
# Observation receiver, alignment, capture and correlator targets
# ============================================================================

OBSERVATION_BUILD    := $(BUILD)/observation
OBSERVATION_TAPS     := 3 4
OBSERVATION_CAPTURE  := rtl/observation/correlator_power_rom.sv \
                        rtl/dpd/predistorter_address_rom.sv \
                        rtl/observation/correlator.sv \
                        rtl/observation/capture_correlator.sv
OBSERVATION_CHAIN    := rtl/observation/observation_receiver.sv \
                        rtl/observation/alignment.sv
OBSERVATION_RTL      := $(OBSERVATION_CHAIN) $(OBSERVATION_CAPTURE) \
                        rtl/observation/observation_path.sv
OBSERVATION_FLAGS    := -std=c++17 -O2 -ffp-contract=off -fno-fast-math \
                        -I$(ROOT)/model/include -I$(ROOT)/firmware/dsp

# ----------------------------------------------------------------------------
# Generated power ROM
# ----------------------------------------------------------------------------

$(OBSERVATION_BUILD)/correlator_rom: rtl/observation/correlator_rom.cpp $(BUILD)/model/libflagtail.a | refmodel
	@mkdir -p $(OBSERVATION_BUILD)
	$(CXX) $(OBSERVATION_FLAGS) $< $(BUILD)/model/libflagtail.a -o $@

observation-rom: $(OBSERVATION_BUILD)/correlator_rom
	$< > rtl/observation/correlator_power_rom.sv

observation-rom-check: $(OBSERVATION_BUILD)/correlator_rom
	$< > $(OBSERVATION_BUILD)/correlator_power_rom.sv
	diff -q $(OBSERVATION_BUILD)/correlator_power_rom.sv rtl/observation/correlator_power_rom.sv

# ----------------------------------------------------------------------------
# Lint
# ----------------------------------------------------------------------------

observation-lint:
	for taps in $(OBSERVATION_TAPS); do \
	    verilator --lint-only -Wall -GTAPS=$$taps --top-module capture_correlator $(OBSERVATION_CAPTURE) || exit 1; \
	done
	iverilog -g2012 -o /dev/null -s capture_correlator $(OBSERVATION_CAPTURE)

# ----------------------------------------------------------------------------
# Unit testbenches against the model
# ----------------------------------------------------------------------------

$(OBSERVATION_BUILD)/correlator%/correlator_tb: $(OBSERVATION_CAPTURE) tests/unit/observation/correlator_tb.cpp \
                                                $(BUILD)/model/libflagtail.a | refmodel
	@mkdir -p $(dir $@)
	verilator --cc --exe --build -j 2 -O2 -Wall -GTAPS=$* --top-module capture_correlator \
	    -Mdir $(dir $@) -o correlator_tb \
	    -CFLAGS "$(OBSERVATION_FLAGS) -DTAPS=$*" -LDFLAGS "$(BUILD)/model/libflagtail.a" \
	    $(OBSERVATION_CAPTURE) $(ROOT)/tests/unit/observation/correlator_tb.cpp > $(dir $@)build.log

observation-correlator-3: $(OBSERVATION_BUILD)/correlator3/correlator_tb
	$<

observation-correlator-4: $(OBSERVATION_BUILD)/correlator4/correlator_tb
	$<

CHECKS += observation-rom-check observation-lint observation-correlator-3 observation-correlator-4

.PHONY: observation-rom observation-rom-check observation-lint observation-correlator-3 \
        observation-correlator-4
