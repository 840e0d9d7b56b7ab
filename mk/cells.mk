# ============================================================================
# cells.mk
# Vendor cell declarations read from the installed Yosys
# ============================================================================

YOSYS_SHARE    := $(shell yosys-config --datdir)
CELLS_BLACKBOX := $(BUILD)/cells/blackbox.v

export CELLS_BLACKBOX

# DP16KD is declared only in cells_sim.v, among cells that cells_bb.v
# declares again, so its black box alone is taken from there into the build.
# LUT4 is declared only as a model, which synthesis would map again, so the
# Gray decode keeps its LUT4 cells through a black box of its ports.
$(CELLS_BLACKBOX): $(YOSYS_SHARE)/ecp5/cells_sim.v $(YOSYS_SHARE)/ecp5/common_sim.vh
	@mkdir -p $(dir $@)
	awk '/^\(\* blackbox \*\)$$/ { held = $$0; next } \
	     /^module DP16KD\(/ { print held; found = 1 } \
	     found { print } found && /^endmodule/ { exit }' $< > $@.new
	awk '/^module LUT4\(/ { print "(* blackbox *)"; print; found = 1; next } \
	     found && /^ *parameter/ { print; next } found && /^endmodule/ { print; exit }' \
	    $(YOSYS_SHARE)/ecp5/common_sim.vh >> $@.new
	grep -q '^(\* blackbox \*)$$' $@.new && grep -q 'REGMODE_A' $@.new
	grep -q '^module LUT4(input A, B, C, D, output Z);$$' $@.new && grep -q 'parameter \[15:0\] INIT' $@.new
	test $$(grep -c '^endmodule' $@.new) -eq 2
	mv $@.new $@

# sed expressions that drop the DP16KD pin-routing parameters which leave a
# port A or B pin as it is, because the block RAM netlist models do not take
# them. They must not match CEMUX("CE") of a TRELLIS_FF, whose default would
# then ignore the clock enable.
CELLS_PARAMETER_STRIP = -E '/^ *\.([A-Z]+[AB][0-9]*)MUX\("\1"\),?$$/d; /^ *\.INIT_DATA\("STATIC"\),?$$/d'

# ----------------------------------------------------------------------------
# Unit synthesis
# ----------------------------------------------------------------------------

# Unit targets read the wrappers in their device form, as the full design
# does. read_slang defines SYNTHESIS by itself as well, and without the cell
# declarations the elaboration stops at the first block. The behavioural
# form would leave every multiplier register in the fabric, so the check
# fails when any MULT18X18D lacks its output register.
UNIT_SLANG         := read_slang -D SYNTHESIS $(YOSYS_SHARE)/ecp5/cells_bb.v $(CELLS_BLACKBOX)
UNIT_ALL_REGISTERS := select -assert-none t:MULT18X18D r:REG_OUTPUT_CLK=CLK0 %d

unit-cells: $(CELLS_BLACKBOX)

.PHONY: unit-cells
