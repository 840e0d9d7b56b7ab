# ============================================================================
# ethernet_clocks.py
# Out-of-context clocks with a third of margin
# ============================================================================

ctx.addClock("clk_eth",    167)
ctx.addClock("clk_eth_rx", 167)
ctx.addClock("clk_sample", 107)
ctx.addClock("clk_ctl",     67)
