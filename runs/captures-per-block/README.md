# Captures per adaptation block

Runs `flagtail_model loop --blocks 20 --taps 3 --carriers spread` on the
merged baseband, peak cancellation and predistorter models, at commit
cd6ae26 with `--captures 2`, `4` and `8`.

## Cause

With two captures per block (0.2 ms of signal) the highest table entry
addressed by a block varied from 97 to 144. A solve from a block with low
peaks extrapolates the polynomial over entries it did not see, and the next
block with higher peaks measured -35.2 dB. The confirmation check rolled
that bank back, as designed, but the path converged only at block 15.

```
   13    1     -47.75    -43.71 ok             0   0  28890   105 0.985
   14    1     -35.20    -34.05 unconfirmed    1   0  28890   139 1.016
```

## Fix

Eight captures per block, which costs 13 ms more correlation per block at
three taps and stays within the block time of the adaptation
specification.

| Captures per block | 2 | 4 | 8 |
|---|---|---|---|
| Path 0 convergence block | 2 | 2 | 2 |
| Path 1 convergence block | 15 | 10 | 2 |
| Worst block from block 2 on (dB) | -35.2 | -39.8 | below -42 |
| Rollbacks | 1 | 0 | 0 |

## Not checked

Only the spread set at three taps was compared. The release runs use eight
captures on every set.
