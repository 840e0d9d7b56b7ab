# ============================================================================
# peak_cancellation.tcl
# Out-of-context synthesis of peak_cancellation
# ============================================================================

set length     $::env(CFR_LENGTH)
set generators $::env(CFR_GENERATORS)
set output     $::env(CFR_OOC)

yosys read_slang -G PULSE_LENGTH=$length -G GENERATORS=$generators --top peak_cancellation \
    rtl/cfr/peak_cancellation.sv rtl/cfr/peak_cancellation_rsqrt.sv
yosys synth_ecp5 -nowidelut -top peak_cancellation
yosys tee -o $output/utilization.txt stat
yosys write_json $output/peak_cancellation.json
