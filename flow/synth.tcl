# ============================================================================
# synth.tcl
# Yosys synthesis of flagtail_top for the ECP5
# ============================================================================

set build $::env(FLOW_BUILD)
set top   $::env(FLOW_TOP)

# The vendor cell declarations are read from the installed Yosys, DP16KD
# from the build folder where mk/cells.mk takes it
set cells [exec yosys-config --datdir]/ecp5/cells_bb.v

yosys read_slang -D SYNTHESIS $cells $::env(CELLS_BLACKBOX) -f $build/sources.f --top $top
yosys synth_ecp5 -top $top -nowidelut -json $build/$top.json
yosys tee -q -o $build/synth_stat.txt stat
yosys tee -q -o $build/synth_check.txt check
