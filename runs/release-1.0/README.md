# Release run of release 1.0

`make -k -j8 release` was run once from a clean checkout of 59b00ed, in its
own empty build folder, on 15 cores shared with one other run. Its design
and flow inputs are those of 2060726, the closing run of
`runs/timing-closure` (attempt 9). It took 81 min 44 s of wall time and
569 min of CPU time, and ended with `Target 'release' not remade because of
errors`. The failing targets are listed first, then the results of the
others.

## Targets that failed

| Target | Result | Cause |
|---|---|---|
| `system-offset-adjacent`, `-spread`, `-clustered` | fail, as listed | the loop does not converge at a 10 ppm ADC clock offset, which the specification excludes |
| `cfr-leakage-levels` | 39 passed, 6 failed, as listed | one carrier 10 dB low leaks above -59 dBc from peak cancellation |
| `tb-top-full` | 41 passed, 1 failed, as listed | `top_capture_timed_selector` against the interface rule |
| `control-timing` | seed 1 107.17 MHz, seed 2 99.82 MHz against 106.70 MHz | the registered count comparison of the event bridge, after the queue pop decision |
| `ethernet-timing-seeds` | `clk_eth` 158.73 MHz on seed 1 against 167 MHz; seeds 2 to 4 185.87, 183.22 and 185.84 MHz | clock enables of the parser read address |
| `core-ooc` | 66.36, 67.98, 71.92 and 71.79 MHz against 67 MHz | the first place and route of the 64 KB instruction memory; seed 1 is 1% short |
| `observation-timing-all` | every finished seed passes; seed 2 of the correlator at three and at four taps stopped at the 30-minute limit of the static placer | the placer circles on that seed, as recorded before |
| `netlist-smoke` | Verilator build stopped; passed 4 of 4 when run again on the mended bench | the bench read nets of the RTL that the netlist does not keep |

The netlist smoke test was mended in the bench alone (26978e1 gives the
netlist build its own probe set and keeps `reset_sample_timing` in the
netlist) and run again on main with the same design, see below.

## Place and route

`pnr-seeds` placed and routed the synthesized netlist on seeds 1 to 4 and
reproduced the closing run figure for figure:

```
seed 1: adc_clock 205.17 met; clk_ctl 58.76 met; clk_eth 136.63 met; clk_sample 85.14 met; rgmii_rx_clock 158.40 met; reference_clock 638.57 met
seed 2: adc_clock 187.23 met; clk_ctl 58.59 met; clk_eth 141.66 met; clk_sample 88.46 met; rgmii_rx_clock 167.93 met; reference_clock 522.47 met
seed 3: adc_clock 207.90 met; clk_ctl 60.43 met; clk_eth 131.53 met; clk_sample 86.08 met; rgmii_rx_clock 167.67 met; reference_clock 631.71 met
seed 4: adc_clock 217.96 met; clk_ctl 63.04 met; clk_eth 139.92 met; clk_sample 91.73 met; rgmii_rx_clock 157.88 met; reference_clock 525.49 met
closure: committed seed 1 closed, 3 of 3 other seeds closed (2, 3, 4)
```

`bitstream` packed the committed seed into a compressed bitstream of
1,317,090 bytes. `crossings-routed` found every listed crossing within its
bound, with the same delays as the committed copy in the interface
description. `placement` drew the committed seed.

## Figures and verification

| Target | Result |
|---|---|
| `tb-loop-release` | both paths adapted on the production firmware, bit for bit: 11,870,871 DAC words per path and 23,741,878 ADC words, 0 differ; every table word equal; figures pass |
| `tb-top-coverage` | line coverage 6588 of 6924, 95.15%, floor 90%, with the two-path firmware |
| `tb-loop-planted`, `tb-top-planted`, `tb-top-rtl-faults` | every planted fault caught |
| `observation-faults` | 10 of 10 faults caught |
| `observation-coverage` | correlator 98%, path 96%, chain 88% |
| `cfr-coverage`, `core-coverage`, `baseband-coverage` | 96%, 93%, 94% |
| `cfr-leakage` | 45 passed, 0 failed |
| `core-alignment` | 2 and 2 passed |
| `core-mutants`, `core-bus` | 11 of 11 caught, 11 passed |
| `model` | every Murphi model passes and every planted model fails |
| `cfr-timing` | 115.3 to 125.6 MHz on four seeds against 107 MHz |
| `dpd-ooc` | every seed passes at three and four taps |
| `baseband-timing` | 120.38 MHz against 107 MHz |
| `primitive-modes`, `primitive-outputs` | pass |
| `tb-top-full` | every case but the listed one, including `top_rates` |

The closed-loop figures of `tb-loop-release`, from the release run:

| Path | NMSE (dB) | Worst EVM (%) | Leakage improvement (dB) |
|---|---|---|---|
| 0 | -48.24 | 0.093 | 27.71 to 30.56 |
| 1 | -48.03 | 0.127 | 27.13 to 28.55 |

Path 0 converged in block 2 and path 1 in block 1 of the run, which ends
after three blocks.

## Netlist smoke test

`make netlist-smoke` was run on main at 26978e1, whose design is that of
the release, from a newly synthesized netlist (22,708 LUT4 and 32,456
flip-flops, with the probe nets kept). It took 49.5 minutes, 18.6 of them
for the Verilator build, and passed every case:

```
case top_register_access: pass, 12 checks passed, 0 failed
case top_spi_transfers: pass, 17 checks passed, 0 failed
case top_dac_latency: pass, 6 checks passed, 0 failed
  pass  path 0 DAC words equal the model: 1222139 compared, 0 mismatched, 0 missing, 67314 nonzero
  pass  path 1 DAC words equal the model: 1222139 compared, 0 mismatched, 0 missing, 67245 nonzero
case top_carrier_traffic: pass, 25 checks passed, 0 failed
4 passed, 0 failed
```

The netlist keeps one more probe net than the synthesized netlist of the
flow, so its cell counts differ slightly from those of the closing run.

## Not run

The loop figures of the model (`system-*` runs other than the offsets) were
made in this run, but their tables were not compared with those of
`runs/closed-loop-release` and `runs/closed-loop-clock` line by line; the
README keeps the figures of those records.

After this run the two probe functions of the bench were merged into one,
with the probes the netlist does not keep left out of its build (0d3f2a1).
The RTL build passed `tb-top` (38 of 38); the netlist build of the file was
compiled against the generated headers of the netlist, but the smoke test
was not run again.
