# ============================================================================
# primitives.mk
# Registered block RAM and multiplier wrappers
# ============================================================================

PRIMITIVES_BUILD := $(BUILD)/primitives
PRIMITIVES_RTL   := rtl/common/multiplier_registered.sv rtl/common/ram_dual_port_registered.sv
PRIMITIVES_CELLS := $(shell yosys-config --datdir)/ecp5

# DP16KD is declared only in cells_sim.v and MULT18X18D only in cells_bb.v.
# Both are read, and the cells they share are accepted twice.
PRIMITIVES_SLANG := read_slang -D SYNTHESIS -Wno-duplicate-definition -I $(PRIMITIVES_CELLS) \
                    $(PRIMITIVES_CELLS)/cells_bb.v $(PRIMITIVES_CELLS)/cells_sim.v

# ----------------------------------------------------------------------------
# Mode probes, placed and routed out of context
# ----------------------------------------------------------------------------

PRIMITIVES_PROBES := tests/cases/primitive_modes
PRIMITIVES_MODES  := $(shell grep -v '^\#' $(PRIMITIVES_PROBES)/variants.tsv | cut -f1)

$(PRIMITIVES_BUILD)/modes/%.report.json: $(PRIMITIVES_RTL) $(PRIMITIVES_PROBES)/variants.tsv \
                                          $(wildcard $(PRIMITIVES_PROBES)/*.sv)
	@mkdir -p $(dir $@)
	top=$$(awk -F'\t' '$$1 == "$*" { print $$2 }' $(PRIMITIVES_PROBES)/variants.tsv); \
	parameters=$$(awk -F'\t' '$$1 == "$*" { print $$3 }' $(PRIMITIVES_PROBES)/variants.tsv); \
	yosys -q -l $(dir $@)$*.synth.log \
	    -p "$(PRIMITIVES_SLANG) $(PRIMITIVES_RTL) $(PRIMITIVES_PROBES)/$$top.sv --top $$top $$parameters" \
	    -p "synth_ecp5 -top $$top -json $(dir $@)$*.json"
	nextpnr-ecp5 --85k --package CABGA554 --speed 7 --out-of-context --seed 1 \
	    --pre-pack flow/primitives/probe_clocks.py --json $(dir $@)$*.json \
	    --report $@.partial --sdf $(dir $@)$*.sdf > $(dir $@)$*.pnr.log 2>&1
	mv $@.partial $@

primitive-modes: $(foreach mode,$(PRIMITIVES_MODES),$(PRIMITIVES_BUILD)/modes/$(mode).report.json)
	python3 flow/primitives/mode_report.py $(PRIMITIVES_BUILD)/modes $(PRIMITIVES_PROBES)/variants.tsv \
	    | tee $(PRIMITIVES_BUILD)/modes/table.txt

RELEASE_RUNS += primitive-modes

.PHONY: primitive-modes

# ----------------------------------------------------------------------------
# Wrapper models against the primitive form and the synthesized netlist
# ----------------------------------------------------------------------------

PRIMITIVES_TESTS   := tests/unit/common
PRIMITIVES_COMPARE := $(PRIMITIVES_BUILD)/compare
PRIMITIVES_CONFIGS := $(addprefix multiplier_configuration_,1 2 3 4 5) $(addprefix ram_configuration_,1 2 3)
PRIMITIVES_FORMS   := $(foreach config,$(PRIMITIVES_CONFIGS),\
                          $(PRIMITIVES_COMPARE)/$(config)_block.v $(PRIMITIVES_COMPARE)/$(config)_netlist.v)
PRIMITIVES_MODELS  := $(PRIMITIVES_TESTS)/dp16kd_model.sv $(PRIMITIVES_TESTS)/mult18x18d_model.sv
PRIMITIVES_SOURCES := $(PRIMITIVES_RTL) $(PRIMITIVES_TESTS)/primitive_configurations.sv

# The block form is the wrapper as Yosys elaborates it for synthesis, the
# netlist form is the synth_ecp5 result. cells_sim.v gives DP16KD its
# pin-routing parameters, which are dropped where they keep a port A or B pin
# as it is. CEMUX("CE") of a TRELLIS_FF must stay, or its model ignores the
# clock enable.
define PRIMITIVES_FORM
	@mkdir -p $(dir $@)
	module=$$(echo $(notdir $@) | sed -E 's/_[0-9]+_(block|netlist)\.v$$//'); \
	number=$$(echo $(notdir $@) | sed -E 's/.*_([0-9]+)_(block|netlist)\.v$$/\1/'); \
	yosys -q -l $(@:.v=.log) \
	    -p "$(PRIMITIVES_SLANG) $(PRIMITIVES_SOURCES) --top $$module -G CONFIGURATION=$$number" \
	    -p "$(1)" -p "rename $$module $(basename $(notdir $@))" \
	    -p "write_verilog -noattr $@.raw"
	sed $(CELLS_PARAMETER_STRIP) $@.raw > $@
	rm $@.raw
endef

$(PRIMITIVES_COMPARE)/%_block.v: $(PRIMITIVES_SOURCES)
	$(call PRIMITIVES_FORM,hierarchy -check; proc; flatten; opt_clean)

$(PRIMITIVES_COMPARE)/%_netlist.v: $(PRIMITIVES_SOURCES)
	$(call PRIMITIVES_FORM,synth_ecp5 -top $$module)

# The models in tests/unit/common come first, because the cell library
# declares an empty DP16KD
PRIMITIVES_LIBRARY := $(shell yosys-config --datdir)/lattice

$(PRIMITIVES_COMPARE)/tb/tb_primitives: $(PRIMITIVES_FORMS) $(PRIMITIVES_MODELS) $(PRIMITIVES_SOURCES) \
                                        $(PRIMITIVES_TESTS)/tb_primitives.sv
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-MODDUP \
	    -I$(PRIMITIVES_LIBRARY) --top-module tb_primitives -Mdir $(dir $@) -o tb_primitives \
	    $(PRIMITIVES_MODELS) $(PRIMITIVES_LIBRARY)/cells_sim_ecp5.v $(PRIMITIVES_SOURCES) \
	    $(PRIMITIVES_FORMS) $(PRIMITIVES_TESTS)/tb_primitives.sv > $(PRIMITIVES_COMPARE)/tb.build.log \
	    || { tail -20 $(PRIMITIVES_COMPARE)/tb.build.log; exit 1; }

# Sizes that one block cannot hold must stop the elaboration with the
# wrapper's own message
PRIMITIVES_REFUSED := "multiplier_registered -GA_WIDTH=19" "multiplier_registered -GB_WIDTH=19" \
                      "multiplier_registered -GA_WIDTH=1" "ram_dual_port_registered -GADDRESS_WIDTH=11" \
                      "ram_dual_port_registered -GDATA_WIDTH=19"

primitives-compare: $(PRIMITIVES_COMPARE)/tb/tb_primitives
	$< +seed=1
	$< +seed=2
	@count=0; for setting in $(PRIMITIVES_REFUSED); do \
	    set -- $$setting; count=$$((count + 1)); \
	    if verilator --lint-only --top-module $$1 $$2 $(PRIMITIVES_RTL) \
	           > $(PRIMITIVES_COMPARE)/refused.log 2>&1 || \
	       ! grep -q "$$1: " $(PRIMITIVES_COMPARE)/refused.log; then \
	        echo "primitives-compare: $$1 $$2 was not refused"; exit 1; \
	    fi; \
	done; \
	echo "primitives-compare: $$count illegal sizes refused"

CHECKS += primitives-compare

.PHONY: primitives-compare

# ----------------------------------------------------------------------------
# Where the block outputs of the whole design go
# ----------------------------------------------------------------------------

primitive-outputs: $(FLOW_BUILD)/$(FLOW_TOP).json
	@mkdir -p $(PRIMITIVES_BUILD)
	python3 flow/primitives/block_outputs.py $< $(FLOW_TOP) > $(PRIMITIVES_BUILD)/block_outputs.tsv.partial
	mv $(PRIMITIVES_BUILD)/block_outputs.tsv.partial $(PRIMITIVES_BUILD)/block_outputs.tsv
	column -t -s "$$(printf '\t')" $(PRIMITIVES_BUILD)/block_outputs.tsv

RELEASE_RUNS += primitive-outputs

.PHONY: primitive-outputs

# ----------------------------------------------------------------------------
# Gray decode in LUT4 cells against its behavioural form
# ----------------------------------------------------------------------------

GRAY_BUILD  := $(PRIMITIVES_BUILD)/gray
GRAY_SOURCE := rtl/common/gray_to_binary.sv

# The LUT form is flattened through the LUT4 model of the cell library and
# put in a miter with the behavioural form, ports matched by name. ABC
# proves the miter output never true for any input (iprove, UNSATISFIABLE);
# the SAT solver of Yosys did not finish on this parity miter in 6 minutes.
# A copy with one LUT function changed must give a counterexample.
define GRAY_PROOF
	yosys -q -l $(GRAY_BUILD)/$(1).log \
	    -p "$(PRIMITIVES_SLANG) $(2) --top gray_to_binary" \
	    -p "hierarchy -top gray_to_binary; proc; flatten; opt_clean; rename gray_to_binary lut_form" \
	    -p "read_rtlil $(GRAY_BUILD)/behaviour.il" \
	    -p "miter -equiv -flatten behaviour lut_form miter; hierarchy -top miter" \
	    -p "techmap; opt; aigmap; write_aiger -zinit $(GRAY_BUILD)/$(1).aig"
	timeout 120 yosys-abc -c "read $(GRAY_BUILD)/$(1).aig; strash; print_stats; iprove" > $(GRAY_BUILD)/$(1).abc 2>&1
	grep -q "i/o = *32/ *1 " $(GRAY_BUILD)/$(1).abc
endef

gray-decode-proof: $(GRAY_SOURCE)
	@mkdir -p $(GRAY_BUILD)
	yosys -q -p "read_slang -U SYNTHESIS $(GRAY_SOURCE) --top gray_to_binary" \
	    -p "proc; opt_clean; rename gray_to_binary behaviour; write_rtlil $(GRAY_BUILD)/behaviour.il"
	$(call GRAY_PROOF,proof,$(GRAY_SOURCE))
	grep -q "^UNSATISFIABLE" $(GRAY_BUILD)/proof.abc
	sed 's/16.h6996/16'"'"'h6997/' $(GRAY_SOURCE) > $(GRAY_BUILD)/planted.sv
	! grep -q "16'h6996" $(GRAY_BUILD)/planted.sv
	$(call GRAY_PROOF,planted,$(GRAY_BUILD)/planted.sv)
	grep -q "^SATISFIABLE" $(GRAY_BUILD)/planted.abc
	@echo "gray-decode-proof: LUT form equal to the behaviour for every input, planted LUT function refused"

CHECKS += gray-decode-proof

.PHONY: gray-decode-proof
