# Full-device run of everything merged by the deadline

This run placed and routed `flagtail_top` on main 5ede9ac with the top-level
commits of this branch on it: the control core on master 0 and its block at
0x050000, the observation path on the crossing output and on the u and x of
both transmit paths, the timebase copies and the path-half floorplan. It is
the first run in which every unit of the plan is present. The flow was
`make synth pack pnr-seeds` (static placer, router1, `--freq 80`, seeds 1
to 4 side by side), nextpnr-ecp5 0.11.1, on a machine shared with other
runs.

## Synthesis and pack

Synthesis took 395 s and pack 17 s. Every port bit found its pin.

| Resource | Used | Available | Requirement estimate |
|---|---|---|---|
| LUT4 after packing (logic, carry, RAM) | 37,156 | 83,640 | 52,300 |
| TRELLIS_FF | 47,962 | 83,640 | |
| DP16KD | 114 | 208 | 134 |
| MULT18X18D | 92 | 156 | 112 |
| TRELLIS_DPR16X4 (LUT RAM) | 220 | | |
| I/O port bits | 56 | 365 | |

## Place and route

None of the four router1 seeds finished routing by the deadline. Seed 3 was
stopped to free a core, and seeds 1, 2 and 4 were still routing with tens
of thousands of arcs left after 35 to 40 minutes, seed 1 making no progress
for the last 15:

```
seed1: Info:     257000 |    55841     196960 |  488   512 |     49728|      77.05    2179.49|
seed2: Info:     271000 |    65405     204250 |  461   539 |     85527|      26.09    2146.65|
seed4: Info:     322000 |    82384     237018 |  435   565 |     70959|      40.97    2370.06|
```

The placement estimates printed before routing, in MHz, were as follows.

| Seed | clk_sample | clk_eth | clk_ctl |
|---|---|---|---|
| 1 | 54.30 | 119.01 | 56.61 |
| 2 | 49.89 | 111.53 | 58.74 |
| 3 | 50.17 | 100.30 | 60.26 |
| 4 | 52.23 | 102.65 | 57.30 |

A second run of seed 1 with router2 was started after the router1 seeds
stalled, and seeds 2 and 4 of router1 were then stopped, seed 2 with 84,930
arcs left and seed 4 with 70,507. router2 did not converge either. Its
overuse fell from 3,567 wires at iteration 8 to 1,377 at iteration 43 and
rose again to 3,797 at iteration 56, when the runs were stopped at the
deadline together with router1 seed 1 (49,992 arcs left after 56 minutes of
routing).

```
Info:     iter=43 wires=995654 overused=1377 overuse=1381 archfail=NA
Info:     iter=56 wires=1011220 overused=3797 overuse=3830 archfail=NA
```

## Causes

Against the design without the observation path and the core
(`runs/branches-1` and the later placement with timebase copies), the
placement estimate of `clk_sample` fell from about 88 MHz to about 52 MHz,
and the design grew by about 10,900 LUT4, 81 DP16KD and 32 multipliers.
The critical paths are reported only after routing, so the paths behind the
drop are not known from this run. Both routers stall on congestion, which
was not seen before the observation path and the core were added. The
path-half floorplan holds each transmit path to its half while those units
fill the rest of the device, and it may itself be part of the cause. The
next runs to make are the same seeds with `FLOORPLAN=0`, and regions sized
for the observation path and the core.

## Not checked

No seed met timing, so no bitstream was made and the hold check of a
complete routing is missing for router1. The ADC capture window is not
timed by nextpnr. The four-state run (`make xcheck-top`) could not be
compiled, because Icarus refuses `rtl/control/event_registers.sv` (array
index by a variable in a continuous context).
