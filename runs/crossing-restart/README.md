# Crossing restart one word late

Commit f537376, and the code of 72f10bb for the re-aligned run, `make
system-restart` (`flagtail_model loop --blocks 16
--restart-at 8 --restart-shift 1`, spread set, three taps, both paths), and
the same run with `--no-realign` for comparison.

## Cause

A restart of the observation crossing can come up one ADC word later or
earlier, depending on the clock phase, which moves the observation by half
a 40 MS/s sample against the stored alignment of both paths. The model
restarts the crossing with one extra word of latency between blocks 7 and
8. The firmware then treats the observation as lost, rolls back a bank that
awaits confirmation and marks both alignments invalid.

## Result

| Run | Block 8 residual (dB) | Worst NMSE from block 8 (dB) | Final NMSE (dB) | Largest table part |
|---|---|---|---|---|
| Re-aligned before block 8 | -56.9 / -56.3 | -46.8 / -48.3 | -48.2 / -48.5 | 1.00 / 1.03 |
| Alignment kept | -18.0 / -18.0 | -34.5 / -33.9 | -45.5 / -45.3 | 1.94 / 1.95 |

```
crossing restarted +1 words later
    8    0     -48.40    -17.98 ok             0   0  29322   123 1.489
    9    0     -34.48    -32.71 ok             1   0  29170   131 1.771
```

With the stale alignment the loop takes the half-sample shift for
distortion and builds it into the memory taps, which brings the tables
within 3% of their limit. With re-alignment the next block is unaffected.

At f537376 the re-estimate with the tables converged also lowered the
residual of path 1 from -44 to -55 dB, because the image fit was no longer
disturbed by the amplifier's distortion. That led to the refinement before
block 4 of ``runs/alignment-refinement``, which the run at 72f10bb
includes.

## Not checked

Only a shift of one word later was run, and the restart falls between
blocks, so no block straddles it. A real restart also clears the slip
reference, which the model does, but its timing relative to a capture was
not varied.
