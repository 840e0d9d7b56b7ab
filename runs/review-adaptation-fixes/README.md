# Capture validity and the confirmation ceiling

Code of commit 697a66d on top of b14c5fa. Runs: `make system-smoke`,
`make system-loop-spread-3`, `make observation-faults`, the model tests, and
the observation benches. The "before" column is the same loop run from an
export of b14c5fa.

## Capture validity

The DR-7 fix had no register behind it. A coupler selector write 40 us into
a 4096-sample capture left 61% of y from the other path, and nothing in the
capture block recorded it. The capture block now has a sticky
`capture_invalid` bit (status bit 5) and a `settle_time` register at
0x040030, reset to 1024 strobes. The bit is set by a capture start within
`settle_time` strobes of a coupler pulse or of `reset_sample`, and by a
coupler pulse, a lost `observation_valid` or a slip while the capture runs.
A start that adds to the earlier sums keeps the bit, so it covers the whole
adaptation block.

`observation_path` has three new inputs with default values
(`coupler_changed` 0, `observation_valid` 1, `observation_slip` 0), so the
top level builds and lints unchanged. Until it connects them, only the
settling check after reset works.

The closed-loop model now carries the bit (`CaptureValidity`). A selector
write at sample 1600 of capture 3 switches the observation to path 1 for
the rest of the block:

```
pass   selector write 40 us into a capture invalidates the block         1.000
pass   the invalid block is not solved                                   0.000
pass   its sums hold the other path's signal                             0.683
pass   the next block selects path 0 again and is valid                -48.708
```

With the bit ignored in the model, the first two checks failed. That block
measured +0.7 dB and rolled back the pending bank instead of being skipped.
The directed bench in `observation-correlator-3/4` covers a clean capture, a
coupler pulse at sample 1600, starts 500 and 1030 samples after a switch,
a settling time of 0, a lost observation, a slip, and starts that add to or
clear the sums. Three planted faults were added to `observation-faults`, and
all 7 of 7 were caught:

```
caught coupler switch ignored in a capture: FAIL   coupler pulse 40 us into a capture sets capture_invalid
caught settling not checked at start: FAIL   capture started 500 samples after a switch sets it
caught accumulating start clears the invalid bit: FAIL   capture added to the sums keeps capture_invalid
```

## Confirmation ceiling

Under the old rule, a new bank was confirmed within 6 dB of the last good
residual, and that residual followed the latest measurement. A chain of
slightly worse banks could therefore walk past the target. A worse bank is
now confirmed only under a ceiling of 6.31e-5 (-42 dB). The reference g is
the residual that the good bank had when it was confirmed. Better banks and
banks below the -45 dB floor are kept as before.

The new checks were run against the old `adaptation.c`, and five of them
failed:

| Test | Old rule | New rule |
|---|---|---|
| -46.3, -40.7, -35.2 dB chain | all confirmed | -40.7 dB bank rolled back |
| -43.5 dB after -46.0 dB, then -41.5 dB | both confirmed | first kept, second rolled back |
| 0.1-sample drift after each swap, 11 blocks | 6 confirmed, good bank -39.9 dB | none confirmed, good bank -48.4 dB |

## Loop figures

Neither change is active in a clean run. No block rolled back, and the
block tables of both runs are identical line for line.

| Run | Path | NMSE before (dB) | NMSE after (dB) | Worst EVM (%) | Smallest improvement (dB) | Rolled back |
|---|---|---|---|---|---|---|
| smoke, 6 blocks | 0 | -44.91 | -44.91 | | | 0 |
| smoke, 6 blocks | 1 | -45.23 | -45.23 | | | 0 |
| spread-3, 20 blocks | 0 | -48.43 | -48.43 | 0.075 | 30.4 | 0 |
| spread-3, 20 blocks | 1 | -48.32 | -48.32 | 0.134 | 23.2 | 0 |

```
path0: NMSE -48.43 dB with predistortion, -26.95 dB without at equal power (-0.00 dB power)
path1: NMSE -48.32 dB with predistortion, -27.14 dB without at equal power (-0.01 dB power)
figures: pass
```

## Not checked

The top-level connection of the three inputs is not made, so no top-level
case has run. The out-of-context placement of `observation_path` was not
repeated for the added counter and comparator. In the drift test, each
refused bank stayed on the air for one block before rollback and reached
-34 dB NMSE. The firmware does not yet stop solving or re-align after
repeated rollbacks. The block file of the core replay does not carry
`confirm_ceiling`. It reads as 0 on the core, which disables the
slightly-worse case there. Only the spread set at three taps was rerun.
