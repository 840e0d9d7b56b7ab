# ============================================================================
# flow.mk
# Synthesis, place and route, and bitstream
# ============================================================================

FLOW_BUILD  := $(BUILD)/flow
FLOW_TOP    ?= flagtail_top
PNR_SEED    ?= 1
PNR_SEEDS   ?= 1 2 3 4
NEXTPNR     := nextpnr-ecp5 --85k --package CABGA554 --speed 7 --lpf flow/flagtail.lpf

export FLOW_BUILD FLOW_TOP

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

$(FLOW_BUILD)/sources.f: FORCE
	@mkdir -p $(FLOW_BUILD)
	@printf '%s\n' $(abspath $(RTL_PACKAGES) $(RTL_SOURCES)) > $@.new
	@cmp -s $@.new $@ || mv $@.new $@; rm -f $@.new

$(FLOW_BUILD)/$(FLOW_TOP).json: $(FLOW_BUILD)/sources.f $(RTL_PACKAGES) $(RTL_SOURCES) flow/synth.tcl
	TMPDIR=/tmp yosys -q -l $(FLOW_BUILD)/synth.log -c flow/synth.tcl
	python3 flow/flow_report.py synth $(FLOW_BUILD)

synth: $(FLOW_BUILD)/$(FLOW_TOP).json

# ----------------------------------------------------------------------------
# Pack, place and route
# ----------------------------------------------------------------------------

# Pack only: every port must find its pin and I/O standard
pack: $(FLOW_BUILD)/$(FLOW_TOP).json
	$(NEXTPNR) --json $< --pack-only --log $(FLOW_BUILD)/pack.log > /dev/null
	python3 flow/flow_report.py pack $(FLOW_BUILD)

# Full run on one seed: timing must close on every clock
pnr: $(FLOW_BUILD)/$(FLOW_TOP).json
	mkdir -p $(FLOW_BUILD)/seed$(PNR_SEED)
	$(NEXTPNR) --json $< --placer static --seed $(PNR_SEED) --freq 80 \
	    --report $(FLOW_BUILD)/seed$(PNR_SEED)/report.json \
	    --write $(FLOW_BUILD)/seed$(PNR_SEED)/routed.json \
	    --textcfg $(FLOW_BUILD)/seed$(PNR_SEED)/flagtail.config \
	    --sdf $(FLOW_BUILD)/seed$(PNR_SEED)/routed.sdf \
	    --log $(FLOW_BUILD)/seed$(PNR_SEED)/pnr.log > /dev/null
	python3 flow/flow_report.py pnr $(FLOW_BUILD)/seed$(PNR_SEED)
	python3 flow/hold_check.py $(FLOW_BUILD)/seed$(PNR_SEED)/routed.sdf $(FLOW_BUILD)/seed$(PNR_SEED)/hold_summary.txt

# The committed seed and three others, side by side
pnr-seeds: $(FLOW_BUILD)/$(FLOW_TOP).json
	$(MAKE) -k -j4 $(addprefix pnr-seed-,$(PNR_SEEDS)); \
	status=$$?; python3 flow/flow_report.py seeds $(FLOW_BUILD) $(PNR_SEEDS); exit $$status

pnr-seed-%:
	$(MAKE) pnr PNR_SEED=$*

bitstream: pnr
	ecppack --compress $(FLOW_BUILD)/seed$(PNR_SEED)/flagtail.config $(FLOW_BUILD)/flagtail.bit
	@ls -l $(FLOW_BUILD)/flagtail.bit

placement: pnr
	python3 flow/placement.py $(FLOW_BUILD)/seed$(PNR_SEED)/routed.json $(FLOW_BUILD)/placement.png

# ----------------------------------------------------------------------------
# Flow checkers on bad input
# ----------------------------------------------------------------------------

# Each report checker must refuse a planted failure
flow-selftest:
	@mkdir -p $(FLOW_BUILD)
	! python3 flow/hold_check.py tests/cases/hold_violation.sdf $(FLOW_BUILD)/hold_violation.txt
	rm -rf $(FLOW_BUILD)/selftest && cp -r tests/cases/pnr_timing_failure $(FLOW_BUILD)/selftest
	! python3 flow/flow_report.py pnr $(FLOW_BUILD)/selftest
	! python3 flow/flow_report.py pnr $(FLOW_BUILD)/no_such_run
	@echo "flow-selftest: hold violation, missed clock and missing report all refused"

CHECKS       += flow-selftest synth pack
RELEASE_RUNS += pnr-seeds bitstream placement

FORCE:

.PHONY: flow-selftest synth pack pnr pnr-seeds bitstream placement FORCE
