# ============================================================================
# predistorter_clocks.py
# Out-of-context clock targets of the predistorter
# ============================================================================

# clk_sample carries a third of margin over 80 MHz for the full device
ctx.addClock("clk_sample", 107)
ctx.addClock("clk_ctl", 67)
