# Adjacent carriers for 500 blocks, then spread carriers

Code of commit 72f10bb, `make system-dr3-3 system-dr3-4` (every second
sample correlated at four taps, delay and image fitted again before block
4): `flagtail_model loop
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

| Run | Largest table part, path 0 / 1 | Saturated entries | Rejected solves | Rollbacks | Worst block 5 to 499 (dB) | Converged after the switch | Final NMSE (dB) |
|---|---|---|---|---|---|---|---|
| 3 taps | 1.03 / 1.15 | 0 | 0 | 1 | -42.4 / -44.9 | block 0 / 0 | -48.5 / -47.9 |
| 4 taps | 1.03 / 1.16 | 0 | 0 | 2 | -42.4 / -44.9 | block 0 / 0 | -48.6 / -47.6 |

The largest part stayed between 0.76 and 1.16 of unity over all 500
adjacent blocks, against the limit of 2. The rollbacks all fell on block
500, the first block with spread carriers, whose residual was more than
6 dB above that of the last adjacent block. The rolled-back bank still
measured -43.4 and -45.9 dB at four taps, and the next block solved from
it. Before the refinement of block 4, block 3 of path 1 measured -40.3 dB.

```
  500    0     -43.39    -43.81 unconfirmed    1   0  29446   143 0.930
  500    1     -45.85    -44.09 unconfirmed    1   0  29297   143 1.129
path 0 summary: final NMSE -48.56 dB, converged at block 0 after the switch, solves 519, rejected 0, rolled back 1, confirmed 517, saturated entries 0, largest gain 1.030
```

Earlier runs at commit 6a8f79f, without the refinement, gave the same
bounds (largest part 1.25, no saturation, no rejected solve) with single
adjacent blocks of -40.4 and -40.5 dB on path 1 at blocks 3 and 40. A first
run on the floating-point stand-in source, before the bit-exact baseband
was merged, gave largest part 1.43 and -44.8 dB two blocks after the
switch.

## Not checked

The adaptation paused for two timeslots (28 ms) while the baseband drained
the old carriers and started the new ones, as the firmware does on a
carrier change, so no block saw a mix of the two sets. One seed was run.
