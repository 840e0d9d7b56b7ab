# Alignment development

Closed-loop runs of `flagtail_model loop --blocks 20` on the stand-in
source, at commits 56d2787 to 5c4498f. Three faults of the alignment
estimate were found and fixed in turn.

## Cause

1. Lag alias. For the spread set the carriers are 700 kHz apart, so the
   correlation of observation and reference has peaks every 57.14 samples
   that differ by about 1%. Path 1 locked to lag 232 instead of 61, and
   after a first fix that compared integer lags, to lag 3.2 instead of
   60.3, because the true peak sat 0.34 sample off the integer grid and the
   alias only 0.2.
2. Fraction carry. When the Farrow fraction wrapped below zero the
   reference delay was decremented where it must be incremented, so the
   fine delay ran away by a sample per pass for adjacent carriers, whose
   estimate wraps often.
3. Image estimate. One capture holds under two symbols per carrier, and the
   image fit came out 0.014 off (-37 dB), worse than the uncorrected image
   of -32 dB when the carriers are symmetric about the centre.

## Fix

1. The correlation power is divided by the energy of the lagged reference,
   and every local maximum within 10% of the best is decided on every
   sample by the vertex of its parabola.
2. The carry sign was corrected in `dsp_alignment_adjust_delay`.
3. Delay and image fits sum exact integer statistics over 32 captures.

| Case | Before | After |
|---|---|---|
| Spread, path 1, aligned lag (true 60.34) | 232.2, then 3.17 | 60.34 |
| Adjacent, path 0, fine delay passes | +0.5 each pass, 53.2 to 51.2 | 53.19 |
| Spread, image error (dB) | -37 | below -50 |
| Spread, 3 taps, path 1 final NMSE (dB) | -33.3 | -47.4 |
| Adjacent, 3 taps, path 0 final NMSE (dB) | -43.2 (table part 1.87) | -54.9 (1.32) |

Report lines before and after the carry fix (adjacent, path 0):

```
fine 0.500 D 52 mu 55692
fine 0.500 D 51 mu 22924
...
fine 0.050 D 54 mu 50757
fine -0.087 D 54 mu 47467
```

## Not checked

The lag search was tested on four seeds per carrier set with synthetic
delays (`test_observation`) and in the closed loop on two paths. Carrier
sets with other even spacings were not run. A restart with a clock offset,
and the re-alignment after a slip, have not been run in the closed loop.
