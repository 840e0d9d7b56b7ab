# Adjacent carriers for 500 blocks, then spread carriers

Commit 50e723e, `make system-dr3-3 system-dr3-4`: `flagtail_model loop
--carriers adjacent --blocks 520 --switch-after 500 --switch-to spread` at
three and four taps, both paths, followed by `scripts/figures.py
convergence --start-block 500`. About 11 minutes per run on one core.

## Cause

Eight adjacent carriers make u(n), u(n-1) and u(n-2) nearly collinear, so
an unregularized solve lets the memory-tap coefficients random-walk on the
observation noise, unseen by the residual, until the carriers spread out.
The runs check that loading and leakage keep the tables bounded, that no
entry saturates and no solve is rejected, and that NMSE is at or below
-40 dB within 20 blocks after the switch.

## Result

| Run | Largest table part, path 0 / 1 | Saturated entries | Rejected solves | Rollbacks | Worst block 2 to 499 (dB) | Converged after the switch | Final NMSE (dB) |
|---|---|---|---|---|---|---|---|
| 3 taps | 1.08 / 1.21 | 0 | 0 | 1 | -43.1 / -40.4 | block 0 / 0 | -48.6 / -48.2 |
| 4 taps | 1.10 / 1.24 | 0 | 0 | 2 | -43.0 / -40.4 | block 0 / 0 | -48.5 / -48.1 |

The largest part stayed between 0.89 and 1.24 of unity over all 500
adjacent blocks, against the limit of 2. The rollbacks all fell on block
500, the first block with spread carriers, whose residual was more than
6 dB above that of the last adjacent block. The rolled-back bank still
measured -41.2 and -40.4 dB, and the next block solved from it.

```
  500    0     -41.16    -38.64 unconfirmed    1   0  29351   133 0.93
  500    1     -40.38    -39.54 unconfirmed    1   0  29324   143 1.08
path 0 summary: final NMSE -48.53 dB, converged at block 0 after the switch, solves 519, rejected 0, rolled back 1, confirmed 517, saturated entries 0, largest gain 1.104
```

A first run on the floating-point stand-in source (before the bit-exact
baseband was merged) gave the same picture: largest part 1.43, no
saturation, no rejected solve, and -44.8 dB two blocks after the switch.

## Not checked

The adaptation paused for two timeslots (28 ms) while the baseband drained
the old carriers and started the new ones, as the firmware does on a
carrier change, so no block saw a mix of the two sets. Single blocks of
-40.4 and -40.6 dB on path 1 during the adjacent run (blocks 3 and 40) leave
little margin, although the mean was near -60 dB. One seed was run.
