# ============================================================================
# control_core.ys
# Out-of-context synthesis of the control core
# ============================================================================

read_slang -D SYNTHESIS rtl/core/core_memory.sv rtl/core/core_multiplier.sv rtl/core/core_divider.sv rtl/core/core_cpu.sv rtl/core/core_registers.sv rtl/core/control_core.sv --top control_core
synth_ecp5 -top control_core -nowidelut
stat
