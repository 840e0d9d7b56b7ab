# ============================================================================
# peak_cancellation.tcl
# Out-of-context synthesis of peak_cancellation
# ============================================================================

set length     $::env(CFR_LENGTH)
set generators $::env(CFR_GENERATORS)
set output     $::env(CFR_OOC)

# Device form of the wrappers, with the cell declarations of the
# installed Yosys and the DP16KD taken out by mk/cells.mk
set cells [exec yosys-config --datdir]/ecp5/cells_bb.v

yosys read_slang -D SYNTHESIS $cells $::env(CELLS_BLACKBOX) \
    -G PULSE_LENGTH=$length -G GENERATORS=$generators --top peak_cancellation \
    rtl/cfr/peak_cancellation.sv rtl/cfr/peak_cancellation_rsqrt.sv rtl/common/multiplier_registered.sv \
    rtl/common/ram_dual_port_registered.sv
yosys synth_ecp5 -nowidelut -top peak_cancellation
yosys tee -o $output/utilization.txt stat

# Every multiplier must have its output register in the block
yosys select -assert-none t:MULT18X18D r:REG_OUTPUT_CLK=CLK0 %d
yosys write_json $output/peak_cancellation.json
