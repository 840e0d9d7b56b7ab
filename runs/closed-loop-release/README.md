# Closed-loop release runs

Code of commit 72f10bb, which later commits did not change,
`make system-loop-<set>-<taps>`, where the correlator takes every second
sample at four taps, each `flagtail_model loop --blocks 20 --evaluate 400000 --compare` followed
by `scripts/figures.py evaluate` and `convergence`. Both paths, eight
carriers each, through the merged carrier FIFO, baseband, peak
cancellation (128 taps, 9.0 dB), predistorter and the frozen amplifier.
About 3 minutes per run on one core.

## Result

Every run meets all four targets. Convergence is the first block from which
every later block is at or below -40 dB.

| Set | Taps | Path | NMSE (dB) | Without (dB) | Worst EVM (%) | Without (%) | Worst leakage (dBc) | Without (dBc) | Smallest improvement (dB) | Converged at block | Largest table part |
|---|---|---|---|---|---|---|---|---|---|---|---|
| Spread | 3 | 0 | -48.4 | -26.9 | 0.08 | 3.15 | -71.9 | -39.0 | 30.4 | 2 | 1.01 |
| Spread | 3 | 1 | -48.3 | -27.1 | 0.13 | 2.93 | -63.4 | -39.3 | 23.2 | 2 | 1.03 |
| Spread | 4 | 0 | -48.4 | -26.9 | 0.07 | 3.15 | -72.3 | -39.0 | 31.0 | 2 | 0.94 |
| Spread | 4 | 1 | -48.0 | -27.1 | 0.13 | 2.93 | -63.6 | -39.3 | 23.2 | 2 | 0.96 |
| Adjacent | 3 | 0 | -61.8 | -27.0 | 0.08 | 3.63 | -69.4 | -30.4 | 38.8 | 2 | 1.03 |
| Adjacent | 3 | 1 | -64.9 | -27.1 | 0.12 | 3.30 | -73.7 | -30.7 | 43.1 | 2 | 1.15 |
| Adjacent | 4 | 0 | -61.9 | -27.0 | 0.08 | 3.63 | -69.5 | -30.4 | 38.8 | 2 | 1.03 |
| Adjacent | 4 | 1 | -65.1 | -27.1 | 0.12 | 3.30 | -74.2 | -30.7 | 43.5 | 2 | 1.15 |
| Clustered | 3 | 0 | -53.4 | -26.9 | 0.09 | 1.85 | -68.5 | -32.3 | 34.4 | 2 | 0.99 |
| Clustered | 3 | 1 | -53.5 | -26.9 | 0.11 | 1.78 | -73.4 | -33.5 | 37.2 | 2 | 1.01 |
| Clustered | 4 | 0 | -53.7 | -26.9 | 0.09 | 1.85 | -68.6 | -32.3 | 34.5 | 2 | 1.03 |
| Clustered | 4 | 1 | -53.3 | -26.9 | 0.11 | 1.78 | -72.9 | -33.5 | 37.1 | 2 | 1.03 |

NMSE, EVM and leakage come from 10 ms of the 80 MS/s channel after block
19. "Without" is the run with unity tables and the drive lowered about
1.6 dB to equal output power (within 0.02 dB). No solve was rejected and no
table part saturated in any run.

Lines of `loop-spread-3/figures.txt`:

```
path1: NMSE -48.32 dB with predistortion, -27.14 dB without at equal power (-0.01 dB power)
  carrier  EVM(%)  without(%)  source(%)  leakage(dBc)  without(dBc)  source(dBc)  improvement(dB)
        0   0.123       2.392      0.110        -63.75        -40.59       -66.93            23.16
        1   0.126       2.505      0.112        -63.63        -40.33       -66.85            23.30
```

## Notes

The smallest improvement, on path 1 of the spread set, is bounded by the
leakage of peak cancellation itself ("source" column, -66.5 dBc on the
worst carrier of that path). That floor depends on the peaks that fall in
the 10 ms record and moved between -63 and -76 dBc from run to run. The
runs before the refinement of ``runs/alignment-refinement`` recorded a
smallest improvement of 18.5 dB against a floor of -63.2 dBc.

Three and four taps give the same figures within 0.4 dB, because the
memory of the frozen amplifier spans two samples. The fourth tap is
therefore exercised for stability and boundedness here, not for a gain.

## Other seeds

At commit bac9802 the spread set at three taps was run for 12 blocks with
seeds 2 to 6 (`--seed N`), because its evenly spaced carriers make the lag
search the most fragile. Every run found delays 54 and 61 on the two paths,
converged at block 2 and ended between -48.0 and -49.0 dB.

## Not checked

The clock offset of the ADC was 0 ppm in all runs, so no slip, restart or
re-alignment happened inside a run. The control-core firmware was run as
host C, not on the core. The adjacent and clustered sets were run with one
seed only.
