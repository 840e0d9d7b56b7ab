// ============================================================================
// lint_cells.vlt
// Lint waivers for the installed ECP5 cell library
// ============================================================================

`verilator_config

lint_off -file "*/ecp5/cells_bb.v"
lint_off -file "*/cells/blackbox.v"
