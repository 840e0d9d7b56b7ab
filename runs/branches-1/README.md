# First full-device runs with every transmit unit

These runs placed and routed `flagtail_top` with the units as committed on
their branches at the time of the first merge (baseband be9f8c0, peak
cancellation a87cdc2, predistorter 4725286, control 6e747dd, Ethernet
8fe3064). Nothing was replaced by a stand-in. The observation receiver,
capture, correlator and control core were not written yet, so the ADC data
path behind the crossing was removed by synthesis. Static placer, 80 MHz
default, nextpnr-ecp5 0.11.1.

Synthesis took 239 s and gave 16,312 LUT4, 4,754 CCU2C, 36,223 TRELLIS_FF,
73 TRELLIS_DPR16X4, 33 DP16KD and 60 MULT18X18D. Packing placed all 56 port
bits on their pins.

## Results

Every run failed timing on `clk_sample` and `clk_eth`. The achieved
frequencies are given below in MHz, with the worst hold slack over all
clocks from `flow/hold_check.py`.

| Run | Router | Floorplan | clk_sample | clk_eth | clk_ctl | clk_eth_rx | clk_adc | Hold (ns) | Route time |
|---|---|---|---|---|---|---|---|---|---|
| seed 1 | router1 | none | not routed | | | | | | stopped after 28 min, 135k arcs left |
| seed 2 | router1 | none | 72.83 | 115.50 | 88.03 | 169.35 | 246.00 | 0.394 | 1594 s |
| seed 1 | router2 | none | 65.30 | 99.78 | 75.38 | 158.53 | 169.75 | 0.394 | 260 s |
| seed 1 | router1 | path halves | 76.35 | 109.09 | 85.03 | 173.58 | 223.41 | 0.394 | 1696 s |
| seed 2 | router1 | path halves | 71.06 | 119.29 | 78.33 | 153.14 | 236.63 | 0.271 | 1562 s |

Resources after routing were 27,960 TRELLIS_COMB, 36,223 TRELLIS_FF,
33 DP16KD and 60 MULT18X18D. Every crossing stayed within its bound, the
largest being `clk_ctl` to `clk_sample` at 3.45 ns against 12.5 ns
in seed 2. The observation crossing (`clk_adc` to `clk_sample`) took 2.17 ns.

## Causes and fixes

The worst `clk_sample` path of every run started at the one shared
timebase and crossed the device before entering the carrier shaping logic:

```
Info:   clk-to-q  0.46  0.46 Source timing.shape_strobe_TRELLIS_FF_Q.Q
Info:    routing  4.14  4.60 Net shape_strobe (70,27) -> (42,67)
...
Info:      setup  0.00  14.07 Source gen_path[0].chain.baseband.shaping.selected_symbol_TRELLIS_FF_Q_1.DI
Info: 2.94 ns logic, 11.14 ns routing
```

Each transmit path now has its own copy of the timebase (commit "Give each
transmit path its own timebase copy"). The rest of the path, 25 steps
inside `carrier_shaping`, belongs to the baseband unit and was passed on.

The static placer spread both paths over the whole device (see
`placement.png`, path 0 red, path 1 green), and router1 did not converge on
seed 1. `flow/floorplan.py` confines each path to the half of the device
beside its DAC bank. Halves of the full width are used because the
multiplier rows lie at Y 10, 34 and 58 only, and a quarter of the device
holds 27 multipliers where a path needs 30. With it, seed 1 routed, but the
frequencies moved by a few percent in both directions, so the floorplan is
kept as an option of the flow rather than made the default.

router2 routed in a sixth of the time and lost about 10% of `clk_sample`,
so the flow keeps router1.

`clk_eth` is limited inside the Ethernet receive parser (19 to 33 steps)
and was passed on.

## Not checked

No bitstream was made, because no run met timing. The seeds 3 and 4 were
not run. The routed delays say nothing about the ADC capture window,
because nextpnr does not time the DELAYG inputs.
