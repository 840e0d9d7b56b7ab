# ============================================================================
# flow.mk
# Synthesis, place and route, and bitstream
# ============================================================================

FLOW_BUILD  := $(BUILD)/flow
FLOW_TOP    ?= flagtail_top
PNR_SEED    ?= 1
PNR_SEEDS   ?= 1 2 3 4
NEXTPNR     := nextpnr-ecp5 --85k --package CABGA554 --speed 7 --lpf flow/flagtail.lpf

# The block RAM and multiplier regions of flow/floorplan.py, FLOORPLAN=0
# turns them off (runs/integration-paths)
FLOORPLAN   ?= 1
PNR_REGIONS := $(if $(filter 1,$(FLOORPLAN)),--pre-place flow/floorplan.py)

# router2 converges on congested designs where router1 stalls. Its
# timing-driven rip-up reroutes the nets of failing paths, whose delay is
# mostly one long route (runs/timing-closure-3).
PNR_ROUTER  ?= router2
PNR_RIPUP   ?= --tmg-ripup

# A run that has not finished in this time is stopped and reported as failed
PNR_TIMEOUT ?= 7200

# A diagnosis run routes and reports whatever the timing, and is never
# taken as closure: its summaries say so and pnr-seeds still fails
PNR_DIAGNOSIS ?= 0
PNR_ALLOW     := $(if $(filter 1,$(PNR_DIAGNOSIS)),--timing-allow-fail)

export FLOW_BUILD FLOW_TOP

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

$(FLOW_BUILD)/sources.f: FORCE
	@mkdir -p $(FLOW_BUILD)
	@printf '%s\n' $(abspath $(RTL_PACKAGES) $(RTL_SOURCES)) > $@.new
	@cmp -s $@.new $@ || mv $@.new $@; rm -f $@.new

$(FLOW_BUILD)/$(FLOW_TOP).json: $(FLOW_BUILD)/sources.f $(RTL_PACKAGES) $(RTL_SOURCES) flow/synth.tcl $(CELLS_BLACKBOX)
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

# Checks of one routed seed. Hold is checked even when setup failed, so
# every seed of a run has its hold figure, and the result is taken last.
define check_seed
	python3 flow/hold_check.py $(1)/routed.sdf $(1)/hold_summary.txt; hold=$$?; \
	python3 flow/flow_report.py pnr $(1) $(2); setup=$$?; \
	test "$$hold $$setup $$(cat $(1)/nextpnr_status)" = "0 0 0"
endef

# Full run on one seed: timing must close on every clock, hold included.
# The old summaries go first so that a failed run leaves none behind.
define run_pnr
	mkdir -p $(FLOW_BUILD)/seed$(1)
	rm -f $(addprefix $(FLOW_BUILD)/seed$(1)/,nextpnr_status report.json routed.sdf pnr_summary.txt hold_summary.txt)
	timeout $(PNR_TIMEOUT) $(NEXTPNR) --json $(FLOW_BUILD)/$(FLOW_TOP).json $(PNR_REGIONS) \
	    --placer static --router $(PNR_ROUTER) $(PNR_RIPUP) \
	    --seed $(1) --freq 80 $(PNR_ALLOW) \
	    --report $(FLOW_BUILD)/seed$(1)/report.json \
	    --write $(FLOW_BUILD)/seed$(1)/routed.json \
	    --textcfg $(FLOW_BUILD)/seed$(1)/flagtail.config \
	    --sdf $(FLOW_BUILD)/seed$(1)/routed.sdf \
	    --log $(FLOW_BUILD)/seed$(1)/pnr.log > /dev/null; \
	echo $$? > $(FLOW_BUILD)/seed$(1)/nextpnr_status
	$(call check_seed,$(FLOW_BUILD)/seed$(1),$(if $(filter 1,$(PNR_DIAGNOSIS)),diagnosis))
endef

pnr: $(FLOW_BUILD)/$(FLOW_TOP).json
	$(call run_pnr,$(PNR_SEED))

# The committed seed and three others side by side, one core each. Every
# seed is reported, and the result is the closure bar: the committed seed
# and at least one other closed.
pnr-seeds: $(FLOW_BUILD)/$(FLOW_TOP).json
	$(MAKE) -k -j4 $(addprefix pnr-seed-,$(PNR_SEEDS)); \
	python3 flow/flow_report.py seeds $(FLOW_BUILD) $(PNR_SEED) $(filter-out $(PNR_SEED),$(PNR_SEEDS))

pnr-seed-%:
	$(call run_pnr,$*)

# Both use the run of the committed seed, which must have been made first.
# The configuration must terminate exactly the ADC pairs, and a copy with
# one resistor taken out must be refused.
bitstream:
	test "$$(cat $(FLOW_BUILD)/seed$(PNR_SEED)/nextpnr_status)" = 0
	python3 flow/ports.py config $(FLOW_BUILD)/seed$(PNR_SEED)/flagtail.config > $(FLOW_BUILD)/termination.txt
	tail -1 $(FLOW_BUILD)/termination.txt
	sed '0,/^enum: PIOA.DIFFRESISTOR 100$$/{//d}' $(FLOW_BUILD)/seed$(PNR_SEED)/flagtail.config \
	    > $(FLOW_BUILD)/unterminated.config
	! python3 flow/ports.py config $(FLOW_BUILD)/unterminated.config > /dev/null 2> $(FLOW_BUILD)/unterminated.log
	grep -q "DIFFRESISTOR not set, planned 100" $(FLOW_BUILD)/unterminated.log
	ecppack --compress $(FLOW_BUILD)/seed$(PNR_SEED)/flagtail.config $(FLOW_BUILD)/flagtail.bit
	@ls -l $(FLOW_BUILD)/flagtail.bit

placement:
	python3 flow/placement.py $(FLOW_BUILD)/seed$(PNR_SEED)/routed.json $(FLOW_BUILD)/placement.png

# Pin-to-register delays of the committed seed, which the I/O timing
# budgets quote
IO_BUDGET_PORTS := dac0_data dac0_clock dac0_frame dac1_data dac1_clock dac1_frame \
                   adc_clock adc_data adc_frame \
                   rgmii_rx_clock rgmii_rx_data rgmii_rx_control \
                   rgmii_tx_clock rgmii_tx_data rgmii_tx_control

io-delays:
	python3 flow/io_delays.py $(FLOW_BUILD)/seed$(PNR_SEED)/routed.sdf $(IO_BUDGET_PORTS) \
	    > $(FLOW_BUILD)/io_delays.txt
	cat $(FLOW_BUILD)/io_delays.txt

# In a release run they wait for the seeds, and are not made below the bar
ifneq ($(filter release,$(MAKECMDGOALS)),)
bitstream placement crossings-routed io-delays: | pnr-seeds
endif

# ----------------------------------------------------------------------------
# Flow checkers on bad input
# ----------------------------------------------------------------------------

# Each report checker must refuse a planted failure
flow-selftest:
	@mkdir -p $(FLOW_BUILD)
	! python3 flow/hold_check.py tests/cases/hold_violation.sdf $(FLOW_BUILD)/hold_violation.txt

# A block RAM write enable short of its hold beside a flip-flop pair that
# meets it, the same RAM with no net on its clock pin, and a launching
# flip-flop with no net on its clock pin that drives both
	! python3 flow/hold_check.py tests/cases/hold_block_ram.sdf $(FLOW_BUILD)/hold_block_ram.txt
	grep -q "3 checks  worst hold slack -0.057 ns at memory/WEB  FAILED$$" $(FLOW_BUILD)/hold_block_ram.txt
	grep -v " memory/CLKB " tests/cases/hold_block_ram.sdf > $(FLOW_BUILD)/hold_unattributed.sdf
	! python3 flow/hold_check.py $(FLOW_BUILD)/hold_unattributed.sdf $(FLOW_BUILD)/hold_unattributed.txt \
	    2> $(FLOW_BUILD)/hold_unattributed.log
	grep -q "no clock net on memory/CLKB (DP16KD)" $(FLOW_BUILD)/hold_unattributed.log
	grep -v " launch/CLK \|SETUPHOLD (posedge DI)" tests/cases/hold_block_ram.sdf > $(FLOW_BUILD)/hold_unclocked.sdf
	! python3 flow/hold_check.py $(FLOW_BUILD)/hold_unclocked.sdf $(FLOW_BUILD)/hold_unclocked.txt \
	    2> $(FLOW_BUILD)/hold_unclocked.log
	grep -q "no clock net on launch/CLK (TRELLIS_FF)" $(FLOW_BUILD)/hold_unclocked.log

# A delay cell whose numeric DEL_VALUE would replace its mode
	rm -rf $(FLOW_BUILD)/selftest_delay && cp -r tests/cases/synth_delay_value $(FLOW_BUILD)/selftest_delay
	! FLOW_TOP=flagtail_top python3 flow/flow_report.py synth $(FLOW_BUILD)/selftest_delay
	sed -i 's/"0\{32\}"/"DELAY0"/' $(FLOW_BUILD)/selftest_delay/flagtail_top.json
	FLOW_TOP=flagtail_top python3 flow/flow_report.py synth $(FLOW_BUILD)/selftest_delay > /dev/null

# Pin delays of a port that is missing or of an SDF without I/O cells
	python3 flow/io_delays.py tests/cases/io_delays.sdf clock_in data_in data_out > /dev/null
	! python3 flow/io_delays.py tests/cases/io_delays.sdf data_in data_misspelt
	! python3 flow/io_delays.py tests/cases/hold_violation.sdf data_in

# Missed clock, missing report and diagnosis run
	rm -rf $(FLOW_BUILD)/selftest && cp -r tests/cases/pnr_timing_failure $(FLOW_BUILD)/selftest
	! python3 flow/flow_report.py pnr $(FLOW_BUILD)/selftest
	! python3 flow/flow_report.py pnr $(FLOW_BUILD)/no_such_run
	rm -rf $(FLOW_BUILD)/selftest_met && cp -r tests/cases/pnr_timing_met $(FLOW_BUILD)/selftest_met
	python3 flow/flow_report.py pnr $(FLOW_BUILD)/selftest_met
	! python3 flow/flow_report.py pnr $(FLOW_BUILD)/selftest_met diagnosis

# Hold of a seed that missed setup is still checked and reported
	rm -rf $(FLOW_BUILD)/selftest_setup && cp -r tests/cases/pnr_timing_failure $(FLOW_BUILD)/selftest_setup
	echo 1 > $(FLOW_BUILD)/selftest_setup/nextpnr_status
	sed 's/(600:600:600)/(0:0:0)/g' tests/cases/hold_violation.sdf > $(FLOW_BUILD)/selftest_setup/routed.sdf
	! ( $(call check_seed,$(FLOW_BUILD)/selftest_setup) )
	grep -q "worst hold slack  0.161 ns .* met" $(FLOW_BUILD)/selftest_setup/hold_summary.txt

# A hold miss alone fails a seed that met setup
	rm -rf $(FLOW_BUILD)/selftest_hold && cp -r tests/cases/pnr_timing_met $(FLOW_BUILD)/selftest_hold
	echo 0 > $(FLOW_BUILD)/selftest_hold/nextpnr_status
	cp tests/cases/hold_violation.sdf $(FLOW_BUILD)/selftest_hold/routed.sdf
	! ( $(call check_seed,$(FLOW_BUILD)/selftest_hold) )
	grep -q "FAILED" $(FLOW_BUILD)/selftest_hold/hold_summary.txt

# Seed table: three closed seeds, then a hold miss on the committed
# seed, then a hold miss and a setup miss on the two others
	rm -rf $(FLOW_BUILD)/selftest_seeds && mkdir -p $(FLOW_BUILD)/selftest_seeds
	for seed in 1 2 3; do \
	    cp -r tests/cases/pnr_timing_met $(FLOW_BUILD)/selftest_seeds/seed$$seed && \
	    python3 flow/flow_report.py pnr $(FLOW_BUILD)/selftest_seeds/seed$$seed > /dev/null && \
	    echo 0 > $(FLOW_BUILD)/selftest_seeds/seed$$seed/nextpnr_status && \
	    echo "clk_sample 1 checks worst hold slack 0.100 ns at x met" \
	        > $(FLOW_BUILD)/selftest_seeds/seed$$seed/hold_summary.txt || exit 1; \
	done
	python3 flow/flow_report.py seeds $(FLOW_BUILD)/selftest_seeds 1 2 3
	test "$$(grep -c 'hold 0.100 ns at clk_sample met$$' $(FLOW_BUILD)/selftest_seeds/seeds_summary.txt)" = 3
	cp $(FLOW_BUILD)/selftest_seeds/seed1/hold_summary.txt $(FLOW_BUILD)/selftest_seeds/hold_met.txt
	echo "clk_sample 1 checks worst hold slack -0.100 ns at x FAILED" > $(FLOW_BUILD)/selftest_seeds/seed1/hold_summary.txt
	! python3 flow/flow_report.py seeds $(FLOW_BUILD)/selftest_seeds 1 2 3
	grep -q "committed seed 1 NOT closed, 2 of 2" $(FLOW_BUILD)/selftest_seeds/seeds_summary.txt
	cp $(FLOW_BUILD)/selftest_seeds/hold_met.txt $(FLOW_BUILD)/selftest_seeds/seed1/hold_summary.txt
	echo "clk_sample 1 checks worst hold slack -0.100 ns at x FAILED" > $(FLOW_BUILD)/selftest_seeds/seed2/hold_summary.txt
	rm -rf $(FLOW_BUILD)/selftest_seeds/seed3 && cp -r $(FLOW_BUILD)/selftest_setup $(FLOW_BUILD)/selftest_seeds/seed3
	! python3 flow/flow_report.py seeds $(FLOW_BUILD)/selftest_seeds 1 2 3
	grep -q "^seed 2: .*hold -0.100 ns at clk_sample FAILED$$" $(FLOW_BUILD)/selftest_seeds/seeds_summary.txt
	grep -q "^seed 3: .*clk_sample 76.50 FAILED; .*hold 0.161 ns at clock_buffer met$$" $(FLOW_BUILD)/selftest_seeds/seeds_summary.txt
	python3 flow/flow_report.py seeds $(FLOW_BUILD)/selftest_seeds 2 1 3 | grep -q "committed seed 2 NOT closed"
	rm $(FLOW_BUILD)/selftest_seeds/seed1/hold_summary.txt
	! python3 flow/flow_report.py seeds $(FLOW_BUILD)/selftest_seeds 1 2 3
	grep -q "^seed 1: .*hold NOT CHECKED, no hold summary$$" $(FLOW_BUILD)/selftest_seeds/seeds_summary.txt
	@echo "flow-selftest: delay mode replaced by DEL_VALUE, hold violation, block RAM hold miss, hold check and driving launch on a clock pin without a net, pin delays of a missing port or an SDF without I/O cells, missed clock, missing report, diagnosis run, hold of a seed that missed setup, a hold miss alone and seed sets below the closure bar all refused"

CHECKS       += flow-selftest synth pack
RELEASE_RUNS += pnr-seeds bitstream placement io-delays

FORCE:

.PHONY: flow-selftest synth pack pnr pnr-seeds bitstream placement io-delays FORCE
