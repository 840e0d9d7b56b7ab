# ============================================================================
# peak_cancellation_clocks.py
# Out-of-context clock targets with a third of margin
# ============================================================================

# clk_sample  80 MHz
ctx.addClock("clk_sample", 107)

# clk_ctl  50 MHz, pulse RAM write port only
ctx.addClock("clk_ctl", 67)
