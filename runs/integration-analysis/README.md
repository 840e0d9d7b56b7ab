# Placement and router2 on the complete design, no floorplan

This run placed main at 429d2ab (every unit present, with the review fixes
of the top-level files) with the static placer, seed 1, `--freq 80`, and no
floorplan, first with `--no-route` to read the placement figures and then
again with router2, to learn whether the path-half floorplan of
`runs/release-1` caused its routing stall. A second router2 run with the
floorplan was stopped after 45 minutes still legalising its placement.

## Result

The placement figures were the same in both runs, and close to the
floorplanned seeds of `runs/release-1`. The table below gives them in MHz.

| Clock | Constraint | Placement estimate |
|---|---|---|
| clk_sample | 80 | 51.93 |
| clk_eth | 125 | 106.42 |
| clk_ctl | 50 | 54.45 |
| clk_eth_rx | 125 | 192.20 |
| clk_adc | 80 | 121.95 |

Placement used 41,526 TRELLIS_COMB, 49,668 TRELLIS_FF, 114 DP16KD and
92 MULT18X18D, and the SA refinement took 828 s. router2 did not converge.
Its overused wires fell quickly and then levelled off:

```
Info:     iter=1 wires=977253 overused=65035 overuse=79912 archfail=NA
Info:     iter=5 wires=1032995 overused=13547 overuse=13833 archfail=NA
Info:     iter=10 wires=1051675 overused=6568 overuse=6649 archfail=NA
Info:     iter=16 wires=1063250 overused=5530 overuse=5585 archfail=NA
```

## Cause

The floorplan is not the cause, because the design without it estimates
the same 52 MHz and congests the same way. The estimate was about 88 MHz
before the observation path and the control core were added
(`runs/release-1`), which brought 81 block RAMs and 32 multipliers. Those
sit in the few block RAM and multiplier rows of the device, so the units
that own many of them (the correlator with 38 block RAMs and the core with
32) are strung along the rows, and every path from a block RAM output to
the logic of its unit crosses a long stretch of the device. Flip-flops
outnumber LUTs by a fifth, which fills slices with registers of unrelated
control sets. nextpnr prints critical paths only after routing, so no path
of this netlist has been read.

## Next

Read the critical paths from a routed run (a routing without timing
closure, or the unit pairs placed out of context together), register every
block RAM output that feeds logic outside its row, move the core's memories
and the correlator accumulators next to their logic with region constraints
sized from their RAM counts, and reduce the register count of the carrier
settings and the counters.

## Not checked

No routing finished, so no hold figure, crossing delay or critical path of
the complete design exists.
