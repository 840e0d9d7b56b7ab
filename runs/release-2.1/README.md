# Release run of release 2.1

`make -k -j8 release` was run once from a clean checkout of 4fa1a72 in its
own empty build folder, on 15 cores with one CI run beside it for its first
seven minutes. Its design and flow are those of attempt 3 of
`runs/timing-closure-3`. It took 43 min 37 s of wall time and ended with
`Target 'release' not remade because of errors`, after 343 min of CPU
time. The only failing targets are listed first.

## Targets that failed

| Target | Result | Cause |
|---|---|---|
| `system-offset-adjacent`, `-spread`, `-clustered` | fail, as listed | the loop does not converge at a 10 ppm ADC clock offset, which the specification excludes; `system-offset-late` passes |

## Place and route

`pnr-seeds` placed and routed the synthesized netlist (22,764 LUT4, 6,160
CCU2C, 32,514 flip-flops, 758 TRELLIS_DPR16X4, 134 DP16KD, 92 MULT18X18D)
with the router's timing-driven rip-up, and reproduced attempt 3 figure for
figure:

```
seed 1: adc_clock 191.86 met; clk_ctl 57.90 met; clk_eth 152.91 met; clk_sample 80.97 met; rgmii_rx_clock 183.59 met; reference_clock 548.25 met; hold 0.228 ns at clk_sample met
seed 2: adc_clock 212.54 met; clk_ctl 60.28 met; clk_eth 148.15 met; clk_sample 80.03 met; rgmii_rx_clock 149.81 met; reference_clock 618.05 met; hold 0.228 ns at clk_ctl met
seed 3: adc_clock 192.64 met; clk_ctl 60.10 met; clk_eth 154.89 met; clk_sample 83.42 met; rgmii_rx_clock 165.34 met; reference_clock 618.05 met; hold 0.228 ns at clk_sample met
seed 4: adc_clock 197.71 met; clk_ctl 58.24 met; clk_eth 150.26 met; clk_sample 82.50 met; rgmii_rx_clock 171.20 met; reference_clock 635.73 met; hold 0.394 ns at clk_ctl met
closure: committed seed 1 closed, 3 of 3 other seeds closed (2, 3, 4)
```

The hold check of the committed seed, which now includes block RAM,
multiplier and I/O registers:

```
$gbuf$adc_clock$TRELLIS_IO_IN       438 checks  worst hold slack  0.443 ns at resets.adc_reset_sync.second_stage_TRELLIS_FF_Q/M  met
$gbuf$clk_ctl                     27802 checks  worst hold slack  0.394 ns at spi.received_TRELLIS_FF_Q_23/M  met
$gbuf$clk_eth                     14404 checks  worst hold slack  0.394 ns at ethernet.parser.shift_TRELLIS_FF_Q_83/M  met
$gbuf$clk_sample                 135918 checks  worst hold slack  0.228 ns at observation.capture.sums.gen_lane[2].accumulators.0.0/DIB3  met
$gbuf$rgmii_rx_clock$TRELLIS_IO_IN  310 checks  worst hold slack  0.400 ns at resets.eth_rx_reset_sync.second_stage_TRELLIS_FF_Q/M  met
reference_clock$tr_io                 6 checks  worst hold slack  0.528 ns at monitor.reference_divider.count_TRELLIS_FF_Q_1/DI  met
```

The placed design uses 41,847 of 83,640 TRELLIS_COMB, 32,514 TRELLIS_FF,
134 of 208 DP16KD, 92 of 156 MULT18X18D, 56 I/O and 2 PLLs. `bitstream`
found `PIOA.DIFFRESISTOR 100` on exactly the nine ADC input sites of the
configuration, refused the copy with one removed, and packed a compressed
bitstream of 1,333,647 bytes. `crossings-routed` found every crossing
within its bound and equal to the committed copy, the largest 10.41 ns
(gain tables into `clk_sample`) against 12.50 ns and `eth_reset_board`
7.63 ns against 8.00 ns. `placement.png` is the committed seed from `make
placement`: path 0 red, path 1 green, observation blue, Ethernet orange,
control unit purple, control core cyan.

## Loop runs at four taps

Every top-level loop ran the production firmware built with
`LOOP_ALIGNMENT_FROM_HOST` through the frozen amplifier, and every DAC
word, u and x, ADC crossing word and table word was compared with the
model. The firmware and the datapath are those of release 2.0, and every
figure below equals that of `runs/release-2.0`.

| Target | Result |
|---|---|
| `tb-loop-release-spread` | pass, 94 checks, 7 blocks of each path, 1226.2 ms simulated in 1055 s |
| `tb-loop-release-clustered` | pass, 94 checks, 1232.4 ms simulated in 1069 s |
| `tb-loop-faults-release` | 4 of 4: ADC clock stop 89 checks, empty solve 67, refused bank 66, coupler write 37 |
| `tb-loop-faults-planted` | each of the three planted cases fails |
| `tb-loop-reset` | resume 44 checks, planted record 42 checks |
| `tb-loop-wrap`, `tb-loop-wrap-planted` | 44 checks; the planted run fails its 3 wrap checks |
| `tb-loop-planted` | the planted table word and the planted checks fail |

| Set | Path | NMSE (dB) | Worst EVM (%) | Leakage improvement (dB) | Converged at block |
|---|---|---|---|---|---|
| spread | 0 | -48.05 | 0.082 | 27.96 to 31.35 | 2 |
| spread | 1 | -47.72 | 0.089 | 28.40 to 29.86 | 2 |
| clustered | 0 | -53.37 | 0.099 | 37.71 to 40.63 | 2 |
| clustered | 1 | -52.88 | 0.101 | 34.50 to 37.70 | 2 |

## Other targets

| Target | Result |
|---|---|
| `system-clock-*` | pass their loop, figures and convergence at 9.75 dB, both tap counts |
| `system-loop-*`, `system-dr3-*`, `system-restart`, `system-offset-late` | pass |
| `tb-top-full` | 46 passed, 0 failed, the three repair cases and `top_reference_drop_write` among them |
| `tb-top-coverage` | 46 passed, 0 failed; line coverage 6648 of 6977, 95.28%, floor 90% |
| `tb-top-planted`, `tb-top-rtl-faults` | 3 of 3 planted model faults caught, 10 of 10 planted RTL faults caught |
| `netlist-smoke` | 4 of 4 cases on the synthesized netlist, both paths word for word over 1,220,553 DAC words |
| `baseband-equivalence` | the registered settings enables proved equal to the decoded form, and the planted late enable refused |
| `cfr-leakage` | 122 passed, 0 failed, 8 records without a peak |
| `cfr-leakage-levels` | 62 and 31 passed, 0 failed |
| `cfr-coverage`, `core-coverage`, `baseband-coverage` | 96%, 93%, 94% |
| `observation-coverage` | correlator 98%, path 96%, chain 88% |
| `observation-faults` | 10 of 10 planted faults caught |
| `core-alignment`, `core-mutants`, `core-bus` | 2 and 2 passed, 11 of 11 caught, 11 passed |
| `model` | every Murphi model passes and every planted model fails |

Out of context, every unit met a third over its clock on every seed of
its target, in MHz (routed, slowest and fastest seed):

| Unit | Clock | Target | Seeds | Slowest | Fastest |
|---|---|---|---|---|---|
| Control unit | clk_sample | 106.7 | 1 to 4 | 115.06 | 126.65 |
| Control unit | clk_ctl | 66.7 | 1 to 4 | 77.80 | 85.72 |
| Control core | clk_ctl | 67.0 | 1 to 4 | 67.79 | 69.88 |
| Peak cancellation | clk_sample | 107.0 | 1 to 4 | 122.20 | 126.14 |
| Predistorter, 3 and 4 taps | clk_sample | 107.0 | 1 to 4 | 150.65 | 162.05 |
| Correlator, 3 taps | clk_sample | 107.0 | 1 to 4 | 126.94 | 133.67 |
| Correlator, 4 taps | clk_sample | 107.0 | 1 to 4 | 122.35 | 135.69 |
| Observation chain | clk_sample | 107.0 | 1 to 4 | 138.48 | 143.51 |
| Baseband path | clk | 107.0 | 1 | 121.42 | 121.42 |
| Ethernet subsystem | clk_eth | 167.0 | 1 to 4 | 178.73 | 195.73 |

The control core is the closest, at 1.2% over its target on seed 1.

## CI beside the run

`.ci/run` in a clean clone with an empty HOME, on the same machine:

| Commit | Result | Wall time |
|---|---|---|
| 70ed6ab | `make test: 71 passed, 0 failed` | 5 min 5 s, idle machine |
| 4fa1a72 | `crossings` failed: the crossing table was made from the routed delays of release 2.0 | stopped after 5 min 45 s |
| aa52e30 | `make test: 71 passed, 0 failed`, the table regenerated | 6 min 42 s, beside this run |

## Not run or not checked

- `make records` was not part of this run. The model and firmware differ
  from those of the records runs in `runs/closed-loop-records` only by the
  refusal of a block without reference energy (fc12ba4), which those runs
  do not reach.
- The baseband path was timed on seed 1 only, as its target does.
- No hardware was run.
