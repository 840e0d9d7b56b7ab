# Partial place and route, before the baseband path existed

This run placed and routed `flagtail_top` with the units that had been
committed on their branches at the time (control bc77673, Ethernet 609704f,
peak cancellation 61b112c, predistorter 3bce812) and this branch. The
baseband path and the timebase did not exist yet. For this run only, a
throw-away timebase and a pseudo-random source in place of each
`baseband_path` were compiled from outside the repository, so the figures
show the other units in the full device and nothing about the baseband
path. Seed 1, static placer, nextpnr-ecp5 0.11.1, 80 MHz default.

## Result

nextpnr stopped with a timing failure on `clk_eth`:

```
ERROR: Max frequency for clock                      '$glbnet$clk_eth': 85.77 MHz (FAIL at 125.00 MHz)
Info: Max frequency for clock                   '$glbnet$clk_sample': 84.33 MHz (PASS at 80.00 MHz)
Info: Max frequency for clock                      '$glbnet$clk_ctl': 91.26 MHz (PASS at 50.00 MHz)
Info: Max frequency for clock '$glbnet$rgmii_rx_clock$TRELLIS_IO_IN': 126.97 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock      '$glbnet$adc_clock$TRELLIS_IO_IN': 215.75 MHz (PASS at 80.00 MHz)
```

| Clock | Constraint (MHz) | Achieved (MHz) | Worst hold slack (ns) |
|---|---|---|---|
| clk_sample | 80 | 84.33 | 0.394 |
| clk_ctl | 50 | 91.26 | 0.394 |
| clk_eth | 125 | 85.77, failed | 0.394 |
| clk_eth_rx | 125 | 126.97 | 0.396 |
| clk_adc | 80 | 215.75 | 0.400 |
| reference | 40 | 663.57 | 0.528 |

`clk_dac` drives only the DAC clock-pair output registers and has no
register-to-register path to time.

| Resource | Used | Available |
|---|---|---|
| LUT4 (logic, carry and RAM) | 13,380 | 83,640 |
| TRELLIS_FF | 15,864 | 83,640 |
| DP16KD | 27 | 208 |
| MULT18X18D | 42 | 156 |
| I/O (port bits) | 56 | 365 |

## Causes

`clk_eth` fails on a 33-step path inside the Ethernet receive side, from the
LUT RAM of the receive descriptor queue through two carry chains in
`mac_receive` and `frame_parser` to `parser.offset` (11.66 ns). This belongs
to the Ethernet unit and was passed on.

`clk_sample` passes by 0.34 ns only. Its worst path starts at an
unregistered DP16KD output in the peak cancellation reciprocal ROM (4.85 ns
clock to output) and runs through a multiplier (11.86 ns). An output
register on that block RAM would remove most of it.

The hold figures come from `flow/hold_check.py` on the routed SDF. The worst
hold path of every clock is a direct register-to-register connection.

## Placement

`placement.png` shows path 0 (green) in the lower left next to bank 6 and
path 1 (blue) in the upper left next to bank 7, the Ethernet unit (red) in
the middle towards the top banks, and the control unit (orange) between
them. Each dot is one placed cell, 5 pixels per tile.

## Not checked

The baseband path was missing, so its resources and timing are not in
these figures, and the logic of both transmit paths is partly driven by
the stand-in source. The observation receiver, capture and correlator and
the control core were not part of the design.
