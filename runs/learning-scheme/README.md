# Direct against indirect learning

Commit 50e723e, `make -j6 system-learning`: `flagtail_model loop --taps 3
--blocks 20` on both paths, with and without `--indirect`, for the three
carrier sets and for the spread set with 100 LSB rms of ADC noise
(`--noise 100`, against 1 LSB nominal).

## Cause

The correlator forms its basis from the predistorter input u, which suits
direct learning. Indirect learning needs the basis from the observation and
the predistorter output as target, and the model feeds the same correlator
with those to compare the two. Indirect learning copies each block's
post-inverse without swap checks, because its fit residual is not the
output error that the checks predict.

## Result

| Case | Direct, final (dB) | Direct, converged at | Direct, worst from block 2 (dB) | Indirect, final (dB) | Indirect, converged at | Indirect, worst from block 2 (dB) |
|---|---|---|---|---|---|---|
| Spread, path 0 / 1 | -48.4 / -47.7 | 2 / 2 | -44.7 / -44.7 | -48.3 / -47.6 | 1 / 1 | -45.4 / -41.4 |
| Adjacent, path 0 / 1 | -62.5 / -60.7 | 2 / 2 | -46.2 / -40.4 | -60.7 / -57.4 | 14 / 4 | -39.2 / -34.5 |
| Clustered, path 0 / 1 | -53.3 / -53.4 | 2 / 2 | -46.3 / -46.3 | -52.0 / -53.1 | 1 / 1 | -45.1 / -50.8 |
| Spread, 100 LSB noise | -48.0 / -47.3 | 2 / 2 | -44.6 / -44.4 | -45.3 / -48.8 | 1 / 11 | -43.9 / -39.4 |

Indirect learning reaches -40 dB one block sooner, but each block's solve
starts from nothing, and a block whose peaks differ from the next one's
leaves the next block 20 to 25 dB worse (adjacent set, blocks 13 and 3):

```
indirect, adjacent, path 0:  12:-59.37  13:-39.18  14:-60.09
indirect, adjacent, path 1:   2:-62.49   3:-34.53   4:-57.13
direct,   adjacent, path 0:  12:-60.26  13:-46.89  14:-62.04
```

Direct learning steps from the current set, and its worst block after
convergence stays at or below -40.4 dB in every case. With 100 LSB of
noise its final NMSE moves by at most 0.4 dB, against 3.0 dB for indirect
learning on path 0.

## Decision

Direct learning, as specified in the adaptation section of the
specification.

## Not checked

One seed per case and three taps only. Indirect learning was run without
the swap checks, which would have rolled back some of its bad blocks.
