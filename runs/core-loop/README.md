# Adaptation loop on the core and the confirmation ceiling in the replay

Runs: `make core-case`, `make core-adaptation`, `make core-loop`,
`make core-bus`, and the CI set `core-isa core-random core-double
core-adaptation core-xcheck core-loop`, on branch `core2` from commit
c2d9276 to the last commit of the branch. The firmware was built with the
same Debian cross compiler and flags as in `runs/core-unit`.

## Confirmation ceiling in the block file

The case file of the replay had no `confirm_ceiling`, so the core read it
as 0 and the slightly-worse confirmation could never hold there. The field
now sits between `confirm_margin` and `confirm_floor`, and `make core-case`
wrote the cases again, adding `block_0_taps_4.hex`. Because the result of a
block that confirms a better bank does not depend on the ceiling,
`dump_block` now also compares every setting read back with the model's.
With the ceiling left out of the reader, it fails:

```
FAIL case read back gives the model's result
FAIL case read back gives the model's settings
```

All four cases give the same 2240 result words on the core as on the host.
The new `block_2` differs from the old one in more than the settings,
because the closed-loop model changed since it was written.

| Case | Block (cycles) | Block and table write (cycles) |
|---|---:|---:|
| `block_0`, 3 taps | 1,547,436 | 1,560,705 |
| `block_2`, 3 taps | 1,550,847 | 1,564,148 |
| `block_0_taps_4`, 4 taps | 2,676,856 | 2,694,507 |
| `block_2_taps_4`, 4 taps | 2,685,468 | 2,703,160 |

The steps of `block_2` alone, run after the block on the same inputs, took
the cycles below.

| Step | 3 taps | 4 taps |
|---|---:|---:|
| solve | 942,103 | 1,956,664 |
| expansion | 82,772 | 108,798 |
| peak check | 513,060 | 608,133 |
| table write over the bus | 13,301 | 17,692 |
| start-up tables | 4,666,370 | 4,666,370 |

## Production loop

`firmware/adaptation/loop.c` runs capture, sums, `dsp_adaptation_block`,
confirm, table write and swap for path 0 without end. `tb_loop` runs it on
the core against a C++ model of the events block, the capture block and the
gain-table bank pair, with the host build of the same C deciding each block
alongside. Every run has three blocks, and `loop_3_taps` a fourth after a
block abandoned on a refused capture start. All four runs pass, 101 checks in
all, in about 40 seconds including the build. The whole CI set of the core
took 1 min 19 s from an empty build folder with two jobs.

```
pass block 1: 768 of 768 entries written once, 0 differ from the host
pass block 1: 1 swap request, host 1 to bank 1 (reason 0), 0 by hardware
pass block 2: 1 confirm, host 1
pass block 3: 1 swap request, host 1 to bank 1 (reason 1), 0 by hardware
pass block 1: table words equal replay_host's result, 0 differ
core-loop: 4 passed, 0 failed
```

The cycles of each step of block 1 are listed below. They vary by some tens
of cycles with the random stalls of the bus model. The correlation time
is the RTL's start-to-done count from `runs/observation-unit` (184,375 and
315,479 `clk_sample` cycles), and the swap drain is the model's 40 cycles.

| Step | 3 taps | 4 taps |
|---|---:|---:|
| captures and correlation, 8 | 963,416 | 1,618,971 |
| sums read | 10,010 | 16,916 |
| decision (`dsp_adaptation_block`) | 1,642,344 | 2,771,748 |
| table write | 12,431 | 16,630 |
| block, first start to swap | 2,628,269 (52.6 ms) | 4,424,332 (88.5 ms) |

## Faults found by the bench

The capture block registers its correlator start after the capture ends.
For a cycle or two the status then shows no capture, no correlation and the
earlier sums as complete. The first loop waited on the status alone, went
on in that gap and had its next start refused. With the gap in the model
it failed in both runs:

```
FAIL block 3: 7 capture starts, one clearing the sums
FAIL block 3: 5 capture starts, one clearing the sums
```

The loop now reads `captures`, which steps with the correlator start,
before `status`, and waits for the count of the capture just started.

The hardware rolls an unconfirmed bank back when the observation is lost.
The block is then invalid and the shared C asks for a rollback, which the
loop sent as a swap to a pair already back on its good bank, so the refused
bank went on the air again:

```
FAIL block 3: 1 swap request, host 1 to bank 1 (reason 1), 1 by hardware
FAIL block 3: bank 0 active at its end, host 1
```

The loop now sends a rollback only when `bank_status` does not already show
the good bank active and confirmed.

After a refused capture start the loop clears the refused bit, but that
write is staged too. The first status read of the next block could still
see the bit and abandon that block as well:

```
pass block 2: abandoned after 4 capture starts with 0 confirms, 0 swaps, 0 entries
FAIL block 3: 1 capture starts, one clearing the sums
```

The loop now reads the bit back clear before its first start.

| Case | Before | After |
|---|---|---|
| ceiling on the core | read as 0 | 6.31e-5 |
| capture wait in the gap | start refused, block lost | 8 starts per block |
| rollback after a lost observation | refused bank active | good bank active |
| block after a refused start | abandoned too | 8 starts, confirm and swap |

## Checks seen to fail

Besides the firmware faults above, a copy of the loop without the
freeze release failed `loop_3_taps_empty` (swap refused, bank 1 active
instead of 0, one refused access), and the first-block comparison failed
with the result of `block_2` given in place of `block_0`
(`1536 differ`).

## Not run

The loop was not run on the real capture block, bank logic or top level,
only on the C++ model, whose latencies of 24 cycles for a staged write and
12 for a sample-domain read are assumed. Path 1, the alignment, the I/Q
estimate, the coupler and the slip bit are not handled by the loop and were
not run. The wait time-outs were not exercised. `core-mutants` and `core-coverage` were not repeated,
because the RTL did not change.
