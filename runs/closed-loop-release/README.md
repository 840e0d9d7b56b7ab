# Closed-loop release runs

Commit 50e723e, `make -j6 system-release` (six `system-loop-*` targets),
each `flagtail_model loop --blocks 20 --evaluate 400000 --compare` followed
by `scripts/figures.py evaluate` and `convergence`. Both paths, eight
carriers each, through the merged carrier FIFO, baseband, peak
cancellation (128 taps, 9.0 dB), predistorter and the frozen amplifier.
About 3 minutes per run on one core.

## Result

Every run meets all four targets. Convergence is the first block from which
every later block is at or below -40 dB.

| Set | Taps | Path | NMSE (dB) | Without (dB) | Worst EVM (%) | Without (%) | Worst leakage (dBc) | Without (dBc) | Smallest improvement (dB) | Converged at block | Largest table part |
|---|---|---|---|---|---|---|---|---|---|---|---|
| Spread | 3 | 0 | -48.0 | -27.0 | 0.17 | 3.15 | -59.7 | -39.0 | 18.5 | 2 | 1.01 |
| Spread | 3 | 1 | -46.3 | -27.2 | 0.11 | 2.93 | -70.7 | -39.3 | 30.5 | 2 | 1.03 |
| Spread | 4 | 0 | -48.0 | -27.0 | 0.16 | 3.15 | -60.0 | -39.0 | 18.6 | 2 | 0.94 |
| Spread | 4 | 1 | -46.2 | -27.2 | 0.11 | 2.93 | -71.0 | -39.3 | 31.0 | 2 | 0.96 |
| Adjacent | 3 | 0 | -60.3 | -27.0 | 0.07 | 3.63 | -65.8 | -30.4 | 35.2 | 2 | 1.06 |
| Adjacent | 3 | 1 | -63.8 | -27.1 | 0.10 | 3.30 | -72.4 | -30.6 | 41.7 | 2 | 1.19 |
| Adjacent | 4 | 0 | -60.0 | -27.0 | 0.07 | 3.63 | -65.1 | -30.4 | 34.4 | 2 | 1.10 |
| Adjacent | 4 | 1 | -63.9 | -27.1 | 0.10 | 3.30 | -72.8 | -30.6 | 42.0 | 2 | 1.19 |
| Clustered | 3 | 0 | -53.4 | -26.9 | 0.10 | 1.85 | -63.9 | -32.3 | 29.9 | 2 | 0.99 |
| Clustered | 3 | 1 | -53.4 | -26.9 | 0.10 | 1.78 | -70.3 | -33.6 | 36.0 | 2 | 1.01 |
| Clustered | 4 | 0 | -53.4 | -26.9 | 0.11 | 1.85 | -63.8 | -32.3 | 29.9 | 2 | 1.02 |
| Clustered | 4 | 1 | -53.5 | -26.9 | 0.10 | 1.78 | -70.3 | -33.6 | 35.9 | 2 | 1.04 |

NMSE, EVM and leakage come from 10 ms of the 80 MS/s channel after block
19; "without" is the run with unity tables and the drive lowered about
1.6 dB to equal output power (within 0.02 dB). No solve was rejected and no
table part saturated in any run.

Lines of `loop-spread-3/figures.txt`:

```
path0: NMSE -48.02 dB with predistortion, -26.96 dB without at equal power (-0.00 dB power)
  carrier  EVM(%)  without(%)  source(%)  leakage(dBc)  without(dBc)  source(dBc)  improvement(dB)
        0   0.155       2.470      0.097        -60.07        -41.54       -63.73            18.53
        1   0.167       2.831      0.103        -59.73        -40.77       -63.41            18.96
```

## Notes

The smallest improvement, on path 0 of the spread set, is bounded by the
leakage of peak cancellation itself ("source" column, -63.2 dBc on the
worst carrier). Path 1 draws other symbols and cancels fewer peaks at its
outer carriers, so its floor is near -74 dBc.

Three and four taps give the same figures within 0.3 dB, because the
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
