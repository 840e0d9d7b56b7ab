# Closing the image with the repairs of release 2.0

The repairs of `runs/reset-repairs` change the control unit, the receive
MAC, the PHY reset and the constraints, so the image was placed and routed
again. Every run used nextpnr-ecp5 0.11.1 with the static placer, router2,
the floorplan regions and seeds 1 to 4, judged by `flow_report.py seeds`
and the hold check that now covers block RAM and multiplier registers. The
machine had 15 cores, and four seeds took about 15 minutes side by side.

## Attempt 1: the repairs alone

The netlist of 70ed6ab had 22,904 LUT4, 6,160 CCU2C, 32,482 flip-flops, 758
TRELLIS_DPR16X4, 134 DP16KD and 92 MULT18X18D.

```
seed 1: adc_clock 206.40 met; clk_ctl 61.32 met; clk_eth 144.72 met; clk_sample 77.26 FAILED; rgmii_rx_clock 172.53 met; reference_clock 643.92 met; hold 0.228 ns at clk_sample met
seed 2: adc_clock 193.09 met; clk_ctl 54.68 met; clk_eth 129.02 met; clk_sample 79.57 FAILED; rgmii_rx_clock 159.36 met; reference_clock 618.05 met; hold 0.394 ns at clk_ctl met
seed 3: adc_clock 184.77 met; clk_ctl 53.60 met; clk_eth 134.64 met; clk_sample 77.68 FAILED; rgmii_rx_clock 173.58 met; reference_clock 677.51 met; hold 0.228 ns at clk_sample met
seed 4: adc_clock 212.00 met; clk_ctl 59.97 met; clk_eth 139.28 met; clk_sample 81.64 met; rgmii_rx_clock 184.95 met; reference_clock 618.05 met; hold 0.228 ns at clk_sample met
closure: committed seed 1 NOT closed, 1 of 3 other seeds closed (4)
```

No failing path is in a repaired unit. Seeds 1 and 2 failed on the take
and apply decode of the carrier shaping of path 0 (SR2-14), a chain of five
LUTs from `boundary_seen` or `slot_position` whose last net is the enable
of about fifty settings registers, with 5.50 and 6.42 ns on that one route.
Seed 3 failed from the local reset of the carrier settings through one LUT
into the enable of `staged_frequency[5]`, 0.67 ns of logic and 12.20 ns of
routing on two routes (4.47 and 7.74 ns).

```
seed 1  routing  5.50 12.94 Net ...shaping.armed_TRELLIS_FF_Q_2_DI_LUT4_D_Z[1] (46,56) -> (46,68)   Sink ...shaping.active_frequency_TRELLIS_FF_Q_91.CE
seed 2  routing  6.42 12.57 Net ...shaping.armed_TRELLIS_FF_Q_5_DI_LUT4_D_Z[1] (46,56) -> (22,54)   Sink ...shaping.active_frequency_TRELLIS_FF_Q_142.CE
seed 3  routing  7.74 12.87 Net ...carriers.staged_frequency[5]_TRELLIS_FF_Q_CE (54,55) -> (37,59)  Sink ...carriers.staged_frequency[5]_TRELLIS_FF_Q_22.CE
```

## Attempt 2: timing-driven rip-up in the router

Every failing path of attempt 1 is more than 85% routing, with one or two
routes far longer than the distance between their ends would need. The
same netlist was routed again with `--tmg-ripup`, which rips up and
reroutes the nets of failing paths. The placement is unchanged, because the
option acts in the router.

```
seed 1: ... clk_sample 81.66 met; ... hold 0.228 ns at clk_sample met
seed 2: ... clk_sample 79.57 FAILED; ... hold 0.394 ns at clk_ctl met
seed 3: ... clk_sample 80.32 met; ... hold 0.228 ns at clk_sample met
seed 4: ... clk_sample 81.64 met; ... hold 0.228 ns at clk_sample met
closure: committed seed 1 closed, 2 of 3 other seeds closed (3, 4)
```

Seeds 1 and 3 closed. Seed 2 kept its figure to the last digit. Its path is
the shaping decode, and the route into the enable was already the shortest
the router found.

## Attempt 3: settings enables a cycle ahead, with the rip-up

The take and apply enables of the carrier shaping, registered in the cycle
before the symbol step and proved equal to the decoded form
(`runs/shaping-enables`, `make baseband-equivalence`), were put back into
the RTL. They had been taken out of release 2.0 because, together with the
registered MAC register writes, they closed only one seed of four on that
netlist. Here they remove the failing path of seeds 1 and 2 at its cause.
The netlist had 22,764 LUT4, 6,160 CCU2C and 32,514 flip-flops. Without
the rip-up seed 1 missed `clk_sample` at 77.40 MHz on a route of 8.08 ns
in the carrier combiner of path 1, and seeds 2 to 4 closed. With it:

```
seed 1: adc_clock 191.86 met; clk_ctl 57.90 met; clk_eth 152.91 met; clk_sample 80.97 met; rgmii_rx_clock 183.59 met; reference_clock 548.25 met; hold 0.228 ns at clk_sample met
seed 2: adc_clock 212.54 met; clk_ctl 60.28 met; clk_eth 148.15 met; clk_sample 80.03 met; rgmii_rx_clock 149.81 met; reference_clock 618.05 met; hold 0.228 ns at clk_ctl met
seed 3: adc_clock 192.64 met; clk_ctl 60.10 met; clk_eth 154.89 met; clk_sample 83.42 met; rgmii_rx_clock 165.34 met; reference_clock 618.05 met; hold 0.228 ns at clk_sample met
seed 4: adc_clock 197.71 met; clk_ctl 58.24 met; clk_eth 150.26 met; clk_sample 82.50 met; rgmii_rx_clock 171.20 met; reference_clock 635.73 met; hold 0.394 ns at clk_ctl met
closure: committed seed 1 closed, 3 of 3 other seeds closed (2, 3, 4)
```

Every seed closed, and the design and flow of attempt 3 are those of the
image. The rip-up is set in `mk/flow.mk` for every full run. The worst hold
slack is 0.228 ns at a block RAM data input of the capture sums on three
seeds, and 0.394 ns in `clk_ctl` where no block RAM input is worse. The
committed seed's routed crossings are in the interface description; the
largest is 10.41 ns (gain tables into `clk_sample`) against 12.50 ns, and
`eth_reset_board` has 7.63 ns against 8.00 ns.

## Margins

| Seed | clk_sample, 2.0 | clk_sample | clk_eth, 2.0 | clk_eth | clk_ctl, 2.0 | clk_ctl |
|---|---|---|---|---|---|---|
| 1 | 86.45 | 80.97 | 126.47 | 152.91 | 61.30 | 57.90 |
| 2 | 87.18 | 80.03 | 99.84 FAILED | 148.15 | 58.80 | 60.28 |
| 3 | 86.71 | 83.42 | 154.08 | 154.89 | 61.34 | 60.10 |
| 4 | 80.89 | 82.50 | 138.35 | 150.26 | 54.88 | 58.24 |

`clk_sample` closes on every seed but by 0.03 to 3.42 MHz, against 0.89
to 7.18 MHz in release 2.0. The paths near the limit are single long routes
in units that no repair touched, so the margin depends on placement more
than on logic depth.

## Not run or not checked

- Only the critical path of each failing clock was read.
- The registered MAC register writes (SR2-15) were not put back, because
  `clk_eth` met on every seed without them.
- Seeds other than 1 to 4 were not run.
