# ============================================================================
# out_of_context.py
# Clock targets of the control unit timed alone
# ============================================================================

# A third above the 50 and 80 MHz clocks, which the full device takes back
ctx.addClock("clk_ctl", 66.7)
ctx.addClock("clk_sample", 106.7)
