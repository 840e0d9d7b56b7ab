# ============================================================================
# ethernet.mk
# Ethernet subsystem and carrier FIFO checks
# ============================================================================

ETHERNET_BUILD   := $(BUILD)/ethernet
ETHERNET_SUPPORT ?= rtl
ETHERNET_RTL     := $(ETHERNET_SUPPORT)/common/cdc_sync.sv \
                    $(ETHERNET_SUPPORT)/common/cdc_handshake.sv \
                    $(ETHERNET_SUPPORT)/common/block_ram.sv \
                    $(ETHERNET_SUPPORT)/common/reset_leaf.sv \
                    $(ETHERNET_SUPPORT)/common/gray_to_binary.sv \
                    $(ETHERNET_SUPPORT)/io/ddr_in.sv \
                    $(ETHERNET_SUPPORT)/io/ddr_out.sv \
                    rtl/ethernet/ethernet_pkg.sv \
                    $(filter-out %_pkg.sv,$(sort $(wildcard rtl/ethernet/*.sv))) \
                    rtl/fifo/carrier_fifo.sv
ETHERNET_MODEL   := model/src/frames.cpp model/src/carrier_fifo.cpp
ETHERNET_BENCH   := tests/unit/ethernet/ethernet_testbench.cpp

# The PHY reset after power-up lasts 1 us in the unit benches in place of 10 ms
ETHERNET_PARAMETERS := -GPHY_RESET_CYCLES=125

# ----------------------------------------------------------------------------
# Unit testbench
# ----------------------------------------------------------------------------

$(ETHERNET_BUILD)/bench/Vethernet_subsystem: $(ETHERNET_RTL) $(ETHERNET_BENCH) $(ETHERNET_MODEL) \
        $(wildcard model/include/flagtail/*.hpp)
	@mkdir -p $(ETHERNET_BUILD)/bench
	verilator --cc --exe --build -j 2 -Wall --top-module ethernet_subsystem $(ETHERNET_PARAMETERS) \
	    --Mdir $(ETHERNET_BUILD)/bench -o Vethernet_subsystem \
	    -CFLAGS "-std=c++17 -O1 -ffp-contract=off -I$(ROOT)/model/include" \
	    $(ETHERNET_RTL) $(abspath $(ETHERNET_BENCH) $(ETHERNET_MODEL)) > $(ETHERNET_BUILD)/bench/build.log 2>&1 \
	    || (tail -40 $(ETHERNET_BUILD)/bench/build.log; exit 1)

ethernet-unit: $(ETHERNET_BUILD)/bench/Vethernet_subsystem
	$< $(ETHERNET_UNIT_ARGS) | tee $(ETHERNET_BUILD)/unit.log

# Line coverage of the RTL by the unit testbench, at least 90 %
ethernet-coverage: $(ETHERNET_RTL) $(ETHERNET_BENCH) $(ETHERNET_MODEL)
	@mkdir -p $(ETHERNET_BUILD)/coverage
	verilator --cc --exe --build -j 2 -Wall --coverage-line --top-module ethernet_subsystem $(ETHERNET_PARAMETERS) \
	    --Mdir $(ETHERNET_BUILD)/coverage -o bench \
	    -CFLAGS "-std=c++17 -O1 -ffp-contract=off -I$(ROOT)/model/include" \
	    $(ETHERNET_RTL) $(abspath $(ETHERNET_BENCH) $(ETHERNET_MODEL)) > $(ETHERNET_BUILD)/coverage/build.log 2>&1 \
	    || (tail -40 $(ETHERNET_BUILD)/coverage/build.log; exit 1)
	cd $(ETHERNET_BUILD)/coverage && rm -f coverage.dat && ./bench > run.log
	verilator_coverage --annotate $(ETHERNET_BUILD)/coverage/annotated --annotate-min 1 \
	    $(ETHERNET_BUILD)/coverage/coverage.dat | tee $(ETHERNET_BUILD)/coverage/summary.txt
	@awk '/Total coverage/ { gsub(/%/, "", $$4); found = 1; if ($$4 + 0 < 90) { print "line coverage under 90 %"; exit 1 } } \
	    END { if (!found) { print "no coverage total found"; exit 1 } }' $(ETHERNET_BUILD)/coverage/summary.txt

ethernet-lint:
	verilator --lint-only -Wall --top-module ethernet_subsystem $(ETHERNET_RTL)

# Four-state run in Icarus: no unknown control output after reset
ethernet-xcheck:
	@mkdir -p $(ETHERNET_BUILD)
	iverilog -g2012 -o $(ETHERNET_BUILD)/xcheck.vvp -s tb_ethernet_reset $(ETHERNET_RTL) \
	    tests/unit/ethernet/tb_ethernet_reset.sv
	vvp -n $(ETHERNET_BUILD)/xcheck.vvp | tee $(ETHERNET_BUILD)/xcheck.log
	grep -q "no unknown control output" $(ETHERNET_BUILD)/xcheck.log

# The PHY reset pulse at its production length, which no other bench runs.
# Two cycles short of it must fail.
ethernet-phy-reset:
	@mkdir -p $(ETHERNET_BUILD)
	iverilog -g2012 -o $(ETHERNET_BUILD)/phy_reset.vvp -s tb_phy_reset_timer rtl/ethernet/ethernet_pkg.sv \
	    rtl/ethernet/phy_reset_timer.sv tests/unit/ethernet/tb_phy_reset_timer.sv
	vvp -n $(ETHERNET_BUILD)/phy_reset.vvp | tee $(ETHERNET_BUILD)/phy_reset.log
	grep -q "tb_phy_reset_timer: PASSED" $(ETHERNET_BUILD)/phy_reset.log
	iverilog -g2012 -Ptb_phy_reset_timer.PULSE_CYCLES=1249998 -o $(ETHERNET_BUILD)/phy_reset_short.vvp \
	    -s tb_phy_reset_timer rtl/ethernet/ethernet_pkg.sv rtl/ethernet/phy_reset_timer.sv \
	    tests/unit/ethernet/tb_phy_reset_timer.sv
	vvp -n $(ETHERNET_BUILD)/phy_reset_short.vvp > $(ETHERNET_BUILD)/phy_reset_short.log
	grep -q "FAIL  power-up pulse" $(ETHERNET_BUILD)/phy_reset_short.log
	@echo "ethernet-phy-reset: passed, and the pulse two cycles short was caught"

# Planted faults in copies of the RTL, each of which the testbench must catch
ethernet-faults:
	python3 tests/unit/ethernet/faults.py --build $(ETHERNET_BUILD)/faults --bench $(ETHERNET_BENCH) \
	    --model $(ETHERNET_MODEL) --include $(ROOT)/model/include --parameters="$(ETHERNET_PARAMETERS)" $(ETHERNET_RTL)

# The timing check must refuse a report that lacks a clock or misses one
ethernet-timing-check:
	@mkdir -p $(ETHERNET_BUILD)
	python3 tests/unit/ethernet/timing/timing_check.py tests/cases/ethernet/report_good.json \
	    $(ETHERNET_BUILD)/report_good.txt > /dev/null
	! python3 tests/unit/ethernet/timing/timing_check.py tests/cases/ethernet/report_missing_clock.json \
	    $(ETHERNET_BUILD)/report_missing.txt > /dev/null
	! python3 tests/unit/ethernet/timing/timing_check.py tests/cases/ethernet/report_slow.json \
	    $(ETHERNET_BUILD)/report_slow.txt > /dev/null
	@echo "timing check refuses a missing clock and a slow clock"

# ----------------------------------------------------------------------------
# Block RAM wrapper
# ----------------------------------------------------------------------------

# The same bench runs on the behavioral model and on the DP16KD cells, and a
# copy with port A left without its output register must fail
ETHERNET_RAM       := $(ETHERNET_BUILD)/ram
ETHERNET_RAM_BENCH := tests/unit/ethernet/tb_block_ram.sv
ETHERNET_RAM_CELLS := tests/unit/dpd/dp16kd_sim.sv
ETHERNET_RAM_BUILD  = verilator --binary -j 2 -Wno-fatal --top-module tb_block_ram --Mdir $(dir $@) -o bench

$(ETHERNET_RAM)/behavioral/bench: rtl/common/block_ram.sv $(ETHERNET_RAM_BENCH)
	@mkdir -p $(dir $@)
	$(ETHERNET_RAM_BUILD) $^ > $(dir $@)/build.log 2>&1 || (tail -20 $(dir $@)/build.log; exit 1)

$(ETHERNET_RAM)/cells/bench: $(ETHERNET_RAM_CELLS) rtl/common/block_ram.sv $(ETHERNET_RAM_BENCH)
	@mkdir -p $(dir $@)
	$(ETHERNET_RAM_BUILD) -DSYNTHESIS $^ > $(dir $@)/build.log 2>&1 || (tail -20 $(dir $@)/build.log; exit 1)

$(ETHERNET_RAM)/planted/block_ram.sv: rtl/common/block_ram.sv
	@mkdir -p $(dir $@)
	sed 's/\.REGMODE_A           ("OUTREG")/.REGMODE_A           ("NOREG")/' $< > $@
	! cmp -s $< $@

$(ETHERNET_RAM)/planted/bench: $(ETHERNET_RAM_CELLS) $(ETHERNET_RAM)/planted/block_ram.sv $(ETHERNET_RAM_BENCH)
	$(ETHERNET_RAM_BUILD) -DSYNTHESIS $^ > $(dir $@)/build.log 2>&1 || (tail -20 $(dir $@)/build.log; exit 1)

ethernet-ram: $(ETHERNET_RAM)/behavioral/bench $(ETHERNET_RAM)/cells/bench $(ETHERNET_RAM)/planted/bench
	$(ETHERNET_RAM)/behavioral/bench | tee $(ETHERNET_RAM)/behavioral.log
	grep -q " 0 mismatches" $(ETHERNET_RAM)/behavioral.log
	$(ETHERNET_RAM)/cells/bench | tee $(ETHERNET_RAM)/cells.log
	grep -q " 0 mismatches" $(ETHERNET_RAM)/cells.log
	$(ETHERNET_RAM)/planted/bench > $(ETHERNET_RAM)/planted.log
	grep -q "block_ram: FAIL" $(ETHERNET_RAM)/planted.log
	@echo "block_ram: the copy without the port A output register fails"

CHECKS += ethernet-lint ethernet-unit ethernet-coverage ethernet-xcheck ethernet-phy-reset ethernet-faults \
          ethernet-timing-check ethernet-ram

.PHONY: ethernet-unit ethernet-coverage ethernet-lint ethernet-xcheck ethernet-faults ethernet-timing-check \
        ethernet-ram ethernet-phy-reset

# ----------------------------------------------------------------------------
# Out-of-context timing
# ----------------------------------------------------------------------------

ETHERNET_TIMING      := $(ETHERNET_BUILD)/timing
ETHERNET_TIMING_RTL  := $(filter-out %/ddr_in.sv %/ddr_out.sv,$(ETHERNET_RTL)) \
                        tests/unit/ethernet/timing/ddr_fabric.sv
ETHERNET_SEED        ?= 1

$(ETHERNET_TIMING)/ethernet_subsystem.json: $(ETHERNET_TIMING_RTL) $(CELLS_BLACKBOX)
	@mkdir -p $(ETHERNET_TIMING)
	TMPDIR=/tmp yosys -q -l $(ETHERNET_TIMING)/synth.log -p \
	    "read_slang -D SYNTHESIS $(YOSYS_SHARE)/ecp5/cells_bb.v $(CELLS_BLACKBOX) $(ETHERNET_TIMING_RTL) --top ethernet_subsystem; \
	     synth_ecp5 -top ethernet_subsystem -nowidelut -json $@; \
	     tee -q -o $(ETHERNET_TIMING)/synth_stat.txt stat"

# One seed; the run fails when any clock misses its target
ethernet-timing: $(ETHERNET_TIMING)/ethernet_subsystem.json
	@mkdir -p $(ETHERNET_TIMING)/seed$(ETHERNET_SEED)
	rm -f $(ETHERNET_TIMING)/seed$(ETHERNET_SEED)/report.json
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --placer static \
	    --seed $(ETHERNET_SEED) --json $< --pre-pack tests/unit/ethernet/timing/ethernet_clocks.py \
	    --report $(ETHERNET_TIMING)/seed$(ETHERNET_SEED)/report.json \
	    --log $(ETHERNET_TIMING)/seed$(ETHERNET_SEED)/pnr.log > /dev/null 2>&1 || true
	python3 tests/unit/ethernet/timing/timing_check.py $(ETHERNET_TIMING)/seed$(ETHERNET_SEED)/report.json \
	    $(ETHERNET_TIMING)/seed$(ETHERNET_SEED)/summary.txt

# Four seeds, two at a time, each reported
ethernet-timing-seeds: $(ETHERNET_TIMING)/ethernet_subsystem.json
	$(MAKE) -k -j2 ethernet-timing-seed-1 ethernet-timing-seed-2 ethernet-timing-seed-3 ethernet-timing-seed-4

ethernet-timing-seed-%:
	$(MAKE) ethernet-timing ETHERNET_SEED=$*

RELEASE_RUNS += ethernet-timing-seeds

.PHONY: ethernet-timing ethernet-timing-seeds

# ----------------------------------------------------------------------------
# Murphi model of the carrier FIFO flush handshake, outside CI
# ----------------------------------------------------------------------------

ETHERNET_MURPHI := $(BUILD)/murphi/ethernet
ETHERNET_FLUSH  := verif/murphi/carrier_flush.m

# Each planted copy must fail, or the model checks nothing
$(ETHERNET_MURPHI)/planted_no_hold.m: $(ETHERNET_FLUSH)
	@mkdir -p $(dir $@)
	sed 's/  if !request & !acknowledge_seen & low_seen then/  if !request \& !acknowledge_seen then/' $< > $@
	! cmp -s $< $@

$(ETHERNET_MURPHI)/planted_no_epoch_wait.m: $(ETHERNET_FLUSH)
	@mkdir -p $(dir $@)
	sed 's/^          writer := WAIT_EPOCH;/          writer := READY; acknowledge := true;/' $< > $@
	! cmp -s $< $@

$(ETHERNET_MURPHI)/planted_never_ready.m: $(ETHERNET_FLUSH)
	@mkdir -p $(dir $@)
	sed 's/^    if writer = WAIT_EPOCH & request_seen then/    if false then/' $< > $@
	! cmp -s $< $@

ethernet-model: $(addprefix $(ETHERNET_MURPHI)/,planted_no_hold.m planted_no_epoch_wait.m planted_never_ready.m)
	tests/unit/ethernet/murphi_check.sh $(ETHERNET_FLUSH) pass $(ETHERNET_MURPHI)
	tests/unit/ethernet/murphi_check.sh $(ETHERNET_MURPHI)/planted_no_hold.m fail $(ETHERNET_MURPHI)
	tests/unit/ethernet/murphi_check.sh $(ETHERNET_MURPHI)/planted_no_epoch_wait.m fail $(ETHERNET_MURPHI)
	tests/unit/ethernet/murphi_check.sh $(ETHERNET_MURPHI)/planted_never_ready.m fail $(ETHERNET_MURPHI)

model: ethernet-model

.PHONY: ethernet-model
