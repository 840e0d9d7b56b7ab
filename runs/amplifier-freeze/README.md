# Amplifier freeze

Commits 4d9596d (parameters, rated drive and test) and 56d2787 (longer test
signal). Run: `make -C model test`, program `test_amplifier`, with an
exploratory direct-learning sweep of drive and target gain that was not
committed.

## Cause

The amplifier had to be fixed before any predistorter tuning, with an NMSE
no better than -25 dB at rated output and a structure that a 3-tap memory
polynomial of orders 0 to 4 can invert. A first choice (drive 2.2) gave
-20.5 dB and could not be linearized: the predistorter drove the peaks past
saturation and diverged after four blocks. With the first memory values a
memoryless predistorter already reached -42 dB, so the memory taps would
not have been needed.

## Fix

Rated drive 1.6 (amplifier input for a full-scale DAC word), linear memory
doubled to 0.090 - 0.060j and -0.025 + 0.015j, cubic memory to
-0.110 + 0.065j and 0.040 - 0.020j. The test signal was lengthened from
1.5 ms to 10 ms after a change of the stand-in's symbol generator moved the
1.5 ms figure from -24.1 to -25.6 dB: the short record held too few peaks.
The amplifier parameters did not change.

| Case, spread carriers, floating point | Drive 2.2 | Drive 1.6, first memory | Drive 1.6, frozen |
|---|---|---|---|
| NMSE without predistortion (dB) | -20.5 | -24.6 | -24.2 |
| Memoryless predistorter (dB) | diverged | -42.3 | -38.4 |
| 3-tap predistorter (dB) | diverged | -58.3 | -57.1 |

Lines of the committed test at 10 ms:

```
pass   NMSE >= -25 dB, spread, peaks unlimited (dB)                  -24.21
pass   NMSE >= -25 dB, adjacent, peaks unlimited (dB)                -24.58
pass   NMSE >= -25 dB, clustered, peaks unlimited (dB)               -24.45
pass   floating-point 3-tap predistortion NMSE <= -50 dB             -57.05
pass   memoryless predistortion misses -40 dB (memory matters)       -38.41
```

## Not checked

The test uses the floating-point stand-in source, not the bit-exact
baseband with peak cancellation. With the closed loop, the equal-power runs
without predistortion show -26.6 to -27.2 dB, because they run 1.6 dB below
rated drive.
