# ============================================================================
# release.mk
# Netlist smoke test, crossing checks and port checks
# ============================================================================

NETLIST_BUILD := $(BUILD)/netlist
NETLIST_CELLS := $(shell yosys-config --datdir)

# ----------------------------------------------------------------------------
# Smoke test on the synthesized netlist
# ----------------------------------------------------------------------------

# Synthesized with the testbench clock ports, and with the nets that the
# bench probes kept, so that the bench drives it as it drives the RTL.
# Yosys turns an undriven mdio_data into an input; it is made an inout
# again, driven high-impedance, so that Verilator gives it the enable
# signals that the bench drives. A driven mdio_data is left as it is. The
# block RAM pin-routing parameters that leave a pin as it is are dropped, as
# in the predistorter netlist, because the block RAM model does not take
# them.
NETLIST_PROBES := reset_sample reset_sample_timing sample_count symbol_count sample_epoch reset_ctl \
                  reset_eth master_request_valid master_request_ready

$(NETLIST_BUILD)/flagtail_top.v: $(FLOW_BUILD)/sources.f $(RTL_PACKAGES) $(RTL_SOURCES) $(CELLS_BLACKBOX)
	@mkdir -p $(NETLIST_BUILD)
	TMPDIR=/tmp yosys -q -l $(NETLIST_BUILD)/synth.log \
	    -p "read_slang -D SYNTHESIS -D FLAGTAIL_SIM $(NETLIST_CELLS)/ecp5/cells_bb.v $(CELLS_BLACKBOX) -f $(FLOW_BUILD)/sources.f --top flagtail_top" \
	    -p "setattr -set keep 1 $(addprefix flagtail_top/,$(NETLIST_PROBES))" \
	    -p "synth_ecp5 -top flagtail_top -nowidelut" \
	    -p "tee -q -o $(NETLIST_BUILD)/synth_stat.txt stat" \
	    -p "write_verilog -noattr $@.partial"
	sed -i 's/^  input mdio_data;$$/  inout mdio_data;\n  assign mdio_data = 1'"'"'bz;/' $@.partial
	grep -q "^  inout mdio_data;$$" $@.partial
	sed -i $(CELLS_PARAMETER_STRIP) $@.partial
	mv $@.partial $@

netlist-synth: $(NETLIST_BUILD)/flagtail_top.v

# The yosys library models LUTs, flip-flops, carries and LUT RAM. Block RAMs,
# multipliers and I/O registers come from the models written here, read
# first because the library also declares an empty DP16KD.
NETLIST_MODELS := tests/unit/dpd/dp16kd_sim.sv tests/unit/common/mult18x18d_model.sv tests/top/netlist/io_cells.sv

$(NETLIST_BUILD)/tb/tb_top: $(NETLIST_BUILD)/flagtail_top.v $(NETLIST_MODELS) $(TB_SOURCES) $(TB_HEADERS) tb-model
	@mkdir -p $(dir $@)
	$(VERILATOR_TB) -CFLAGS -DFLAGTAIL_NETLIST -Wno-MULTIDRIVEN -Wno-MODDUP -I$(NETLIST_CELLS)/lattice --Mdir $(dir $@) \
	    $(abspath $(NETLIST_MODELS)) $< $(NETLIST_CELLS)/lattice/cells_sim_ecp5.v $(TB_SOURCES) \
	    > $(dir $@)/verilator.log 2>&1 || { tail -40 $(dir $@)/verilator.log; exit 1; }

# Register access, both paths word for word against the reference, the DAC
# latency after reset and the SPI master, each of which must pass
NETLIST_CASES := top_register_access top_carrier_traffic top_dac_latency top_spi_transfers

netlist-smoke: $(NETLIST_BUILD)/tb/tb_top
	timeout 7200 $< $(NETLIST_CASES) | tee $(NETLIST_BUILD)/smoke.log
	grep -q '^$(words $(NETLIST_CASES)) passed, 0 failed$$' $(NETLIST_BUILD)/smoke.log

RELEASE_RUNS += netlist-smoke

.PHONY: netlist-synth netlist-smoke

# ----------------------------------------------------------------------------
# Clock crossings
# ----------------------------------------------------------------------------

CROSSING_BUILD  := $(BUILD)/crossings
CROSSING_LIST   := flow/crossings.tsv
CROSSING_ROUTED := doc/interface/crossings_routed.txt
CROSSING_SAMPLE := tests/cases/crossings/crossing_sample
CROSSING_COMMON := rtl/common/cdc_sync.sv rtl/common/cdc_pulse.sv rtl/common/cdc_fifo.sv rtl/common/reset_sync.sv \
                   rtl/common/multiplier_registered.sv
CROSSING_READ   := read_slang -D SYNTHESIS $(NETLIST_CELLS)/ecp5/cells_bb.v

# Every register that samples another clock must be in the list, and the
# committed table must be what the list gives
crossings: $(FLOW_BUILD)/$(FLOW_TOP).json
	@mkdir -p $(CROSSING_BUILD)
	python3 flow/crossings.py scan $< --list $(CROSSING_LIST)
	python3 flow/crossings.py table $(CROSSING_BUILD)/crossings_table.rst --list $(CROSSING_LIST) \
	    --delays $(CROSSING_ROUTED)
	diff -u doc/interface/crossings_table.rst $(CROSSING_BUILD)/crossings_table.rst
	@echo "Planted fault: the coupler switch crossing left out of the list must show as unlisted"
	grep -v "^crossing	coupler_switch	" $(CROSSING_LIST) > $(CROSSING_BUILD)/planted.tsv
	! python3 flow/crossings.py scan $< --list $(CROSSING_BUILD)/planted.tsv > $(CROSSING_BUILD)/planted.log 2>&1
	grep -q "UNLISTED    clk_ctl -> clk_sample coupler_changed_crossing.toggle_sync.first_stage" \
	    $(CROSSING_BUILD)/planted.log

# Worst routed delay of each crossing on the committed seed, after make pnr
# The committed delays are those of the committed seed, copied from its
# crossings.txt when the design changes
crossings-routed:
	python3 flow/crossings.py routed $(FLOW_BUILD)/seed$(PNR_SEED) --list $(CROSSING_LIST)
	diff -u $(CROSSING_ROUTED) $(FLOW_BUILD)/seed$(PNR_SEED)/crossings.txt

# The checker on a small design routed out of context and on its pins,
# then on a planted raw crossing, a listed crossing that is not there, a
# bound that the route exceeds, a run without its SDF and a multiplier
# block whose registers are bypassed or clocked from a tied pin
crossings-selftest: $(CROSSING_SAMPLE).sv $(CROSSING_SAMPLE).tsv $(CROSSING_SAMPLE).lpf $(CROSSING_COMMON)
	@mkdir -p $(CROSSING_BUILD)/sample
	yosys -q -p "$(CROSSING_READ) $(CROSSING_SAMPLE).sv $(CROSSING_COMMON) --top crossing_sample" \
	    -p "synth_ecp5 -nowidelut -top crossing_sample -json $(CROSSING_BUILD)/sample/sample.json"
	yosys -q -p "$(CROSSING_READ) -D PLANT_RAW $(CROSSING_SAMPLE).sv $(CROSSING_COMMON) --top crossing_sample" \
	    -p "synth_ecp5 -nowidelut -top crossing_sample -json $(CROSSING_BUILD)/sample/planted.json"
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --seed 1 \
	    --json $(CROSSING_BUILD)/sample/sample.json --pre-pack $(ROOT)/tests/cases/crossings/crossing_clocks.py \
	    --write $(CROSSING_BUILD)/sample/routed.json --sdf $(CROSSING_BUILD)/sample/routed.sdf \
	    --log $(CROSSING_BUILD)/sample/pnr.log > /dev/null
	python3 flow/crossings.py scan $(CROSSING_BUILD)/sample/sample.json --list $(CROSSING_SAMPLE).tsv
	python3 flow/crossings.py routed $(CROSSING_BUILD)/sample --list $(CROSSING_SAMPLE).tsv
	@mkdir -p $(CROSSING_BUILD)/placed
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --seed 1 --lpf $(CROSSING_SAMPLE).lpf \
	    --json $(CROSSING_BUILD)/sample/sample.json \
	    --write $(CROSSING_BUILD)/placed/routed.json --sdf $(CROSSING_BUILD)/placed/routed.sdf \
	    --log $(CROSSING_BUILD)/placed/pnr.log > /dev/null
	python3 flow/crossings.py routed $(CROSSING_BUILD)/placed --list $(CROSSING_SAMPLE).tsv
	! python3 flow/crossings.py scan $(CROSSING_BUILD)/sample/planted.json --list $(CROSSING_SAMPLE).tsv \
	    > $(CROSSING_BUILD)/sample/planted.log 2>&1
	grep -q "UNLISTED clk_source -> clk_dest   raw_dest" $(CROSSING_BUILD)/sample/planted.log
	printf 'crossing\tghost\tclk_source\tclk_dest\tnone\tcdc_sync\tperiod\tghost_sync.first_stage\n' | \
	    cat $(CROSSING_SAMPLE).tsv - > $(CROSSING_BUILD)/sample/ghost.tsv
	! python3 flow/crossings.py routed $(CROSSING_BUILD)/sample --list $(CROSSING_BUILD)/sample/ghost.tsv \
	    > $(CROSSING_BUILD)/sample/ghost.log 2>&1
	grep -q "ghost .*NOT FOUND" $(CROSSING_BUILD)/sample/ghost.log
	sed 's/\tperiod\twords.read_pointer_sync/\t0.5ns\twords.read_pointer_sync/' $(CROSSING_SAMPLE).tsv \
	    > $(CROSSING_BUILD)/sample/tight.tsv
	! python3 flow/crossings.py routed $(CROSSING_BUILD)/sample --list $(CROSSING_BUILD)/sample/tight.tsv \
	    > $(CROSSING_BUILD)/sample/tight.log 2>&1
	grep -q "read_pointer .*EXCEEDS" $(CROSSING_BUILD)/sample/tight.log
	rm -rf $(CROSSING_BUILD)/no_sdf && mkdir -p $(CROSSING_BUILD)/no_sdf
	cp $(CROSSING_BUILD)/sample/routed.json $(CROSSING_BUILD)/no_sdf/
	! python3 flow/crossings.py routed $(CROSSING_BUILD)/no_sdf --list $(CROSSING_SAMPLE).tsv 2> /dev/null
	sed 's/"REG_\(INPUTA\|INPUTB\|OUTPUT\)_CLK": "CLK0"/"REG_\1_CLK": "NONE"/' $(CROSSING_BUILD)/sample/sample.json \
	    > $(CROSSING_BUILD)/sample/bypassed.json
	! python3 flow/crossings.py scan $(CROSSING_BUILD)/sample/bypassed.json --list $(CROSSING_SAMPLE).tsv \
	    > $(CROSSING_BUILD)/sample/bypassed.log 2>&1
	grep -q "UNLISTED clk_source -> clk_dest   raw_dest" $(CROSSING_BUILD)/sample/bypassed.log
	sed 's/"REG_INPUTB_CLK": "CLK0"/"REG_INPUTB_CLK": "CLK1"/' $(CROSSING_BUILD)/sample/routed.json \
	    > $(CROSSING_BUILD)/no_sdf/routed.json
	cp $(CROSSING_BUILD)/sample/routed.sdf $(CROSSING_BUILD)/no_sdf/
	! python3 flow/crossings.py routed $(CROSSING_BUILD)/no_sdf --list $(CROSSING_SAMPLE).tsv \
	    > $(CROSSING_BUILD)/sample/tied.log 2>&1
	grep -q "product.block: REG_INPUTB_CLK selects CLK1, which is not connected to a clock" $(CROSSING_BUILD)/sample/tied.log
	@echo "crossings-selftest: planted raw crossing, missing crossing, exceeded bound, missing SDF and misclocked multiplier refused"

CHECKS       += crossings-selftest crossings
RELEASE_RUNS += crossings-routed

.PHONY: crossings crossings-routed crossings-selftest

# ----------------------------------------------------------------------------
# Ports and floorplan
# ----------------------------------------------------------------------------

PORTS_BUILD := $(BUILD)/ports

# Every port bit on its planned pin, standard and termination in the packed
# design; a copy with one standard changed and a copy with one ADC pair
# unterminated must be refused
ports: $(FLOW_BUILD)/$(FLOW_TOP).json
	@mkdir -p $(PORTS_BUILD)
	$(NEXTPNR) --json $< --pack-only --write $(PORTS_BUILD)/packed.json --log $(PORTS_BUILD)/pack.log > /dev/null
	python3 flow/ports.py check $(PORTS_BUILD)/packed.json > $(PORTS_BUILD)/ports.txt
	tail -1 $(PORTS_BUILD)/ports.txt
	sed '0,/"IO_TYPE": "LVDS"/s//"IO_TYPE": "LVCMOS25"/' $(PORTS_BUILD)/packed.json > $(PORTS_BUILD)/planted.json
	! python3 flow/ports.py check $(PORTS_BUILD)/planted.json > /dev/null 2> $(PORTS_BUILD)/planted.log
	grep -q "standard LVCMOS25, planned LVDS" $(PORTS_BUILD)/planted.log
	sed '0,/"DIFFRESISTOR": "100 *",/{/"DIFFRESISTOR"/d}' $(PORTS_BUILD)/packed.json > $(PORTS_BUILD)/unterminated.json
	! python3 flow/ports.py check $(PORTS_BUILD)/unterminated.json > /dev/null 2> $(PORTS_BUILD)/unterminated.log
	grep -q "adc_.*: DIFFRESISTOR none, planned 100" $(PORTS_BUILD)/unterminated.log
	python3 flow/ports.py banks $(PORTS_BUILD)/banks_table.rst
	diff -u doc/interface/banks_table.rst $(PORTS_BUILD)/banks_table.rst

# The region table of the documents must be what the committed regions give
FLOORPLAN_TABLE = FLOORPLAN_SOURCE=flow/floorplan.py FLOORPLAN_TABLE=$(1) \
                  nextpnr-ecp5 --85k --package CABGA554 --speed 7 --run flow/floorplan_table.py > /dev/null

floorplan: flow/floorplan.py flow/floorplan_table.py
	@mkdir -p $(PORTS_BUILD)
	$(call FLOORPLAN_TABLE,$(PORTS_BUILD)/floorplan_table.rst)
	diff -u doc/interface/floorplan_table.rst $(PORTS_BUILD)/floorplan_table.rst

floorplan-table:
	$(call FLOORPLAN_TABLE,doc/interface/floorplan_table.rst)

CHECKS += ports floorplan

.PHONY: ports floorplan floorplan-table
