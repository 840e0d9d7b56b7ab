# Peak-output swap check

Closed-loop run `flagtail_model loop --blocks 20 --taps 4 --carriers spread
--paths 1` at commit 5c4498f, before and after the change.

## Cause

The first peak check bounded the output of a new table by the sum over taps
of the largest gain times magnitude of each tap, up to the highest entry.
With four taps the memory taps' gains at the top entries add up although
they never peak together, and the bound exceeded full scale for 15 of 20
solves while the largest table part was 1.05 and the DAC peak about 0.6 of
full scale.

```
    2    0     -39.04    -31.29 peak           1   0 40069  122 0.977
    3    0     -36.49    -29.68 peak           1   0 35661  133 0.977
```

## Fix

The new table is replayed on the block's last capture of u with the
predistorter's arithmetic, and no part may exceed 29490 (0.9 of full
scale), the tenth being headroom for peaks the capture missed. To keep the
firmware time down, only samples that address an entry whose per-entry
bound exceeds the limit are replayed, and the bound covers the others.

| Spread, 4 taps, path 0 | Bound check | Replay check |
|---|---|---|
| Rejected solves of 20 | 15 | 0 |
| Final NMSE (dB) | -43.8 | -47.0 |
| Peak-check time at 4 taps, estimate (ms) | 6.1 | 17.6 (42.6 replaying every sample) |

## Not checked

The replay covers the captured samples only. A later block with a higher
peak is covered by the headroom and by the predistorter's output
saturation, and no run has shown a DAC word at full scale.
