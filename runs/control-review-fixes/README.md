# Control unit after the specification review

The review of the specification found that both bus masters shared one
event time, one as-soon-as-possible flag and one I word latch, that one
future-dated write could hold every staged write for up to 2^47 strobes,
that the 16-record log overflowed on ordinary configuration and could only
be cleared by a muting reset, that the core control block at `0x050000`
was not decoded, that the first sample to use a staged value differed by
one between documents, that pulse banks had no one to confirm them, and
that the counter wraps were not specified.

## Fixes

- The events block keeps `event_time`, `event_asap` and a stale flag for
  each master, selected by the bus owner, which the bus now gives to every
  block. The path blocks keep an I word for each master.
- Timed writes and writes as soon as possible have their own queues. A
  timed write whose count has come goes first, and otherwise the
  as-soon-as-possible head is applied, so a capture start passes a write
  that waits for its count.
- A timed write or a swap is refused at staging when its count is more than
  70 x 2^16 counts ahead (the 2048-symbol FIFO horizon lies between 69 and
  70 units), or when its master has not set the count since the last sample
  reset. `event_flush` drops the timed queue.
- The log is a block RAM FIFO of 512 records plus the head register, 513 in
  all. `log_overflow` is cleared by writing 1, and `log_lost` counts lost
  records.
- Slave 9 decodes `0x050000` and is connected through block port 4 when
  `BLOCKS` is 5.
- A pulse pair confirms itself once its swap has drained.
- `slot_count` holds the `sample_count` of the last slot boundary.

## Directed tests and planted old behaviour

`make control-test` gained 33 checks (118 in all). Each fix was then undone
in a copy of the RTL by a row added to `tests/unit/control/mutants.txt`,
and `make control-mutants` requires the testbench to fail on every copy:

```
ok   9 one event time shared by both masters: 2 checks failed, first: FAIL masters: each master keeps its own event time
ok   10 one I word latch shared by both masters: 1 checks failed, first: FAIL masters: a Q word pairs with the I word of its own master
ok   11 no horizon on a stated count: 3 checks failed, first: FAIL horizon: a write 1 s ahead is refused at staging
ok   12 as soon as possible waits behind a timed write: 1 checks failed, first: FAIL passing: a capture start passes a write waiting for its count
ok   13 flush ignored: 3 checks failed, first: FAIL flush: the waiting write is gone and the next one applies at its count
ok   14 log of 16 records: 4 checks failed, first: FAIL log: 48 carrier writes in one burst all recorded in order
ok   15 overflow cannot be cleared by a write: 2 checks failed, first: FAIL log: overflow and lost count cleared by writing one
ok   16 core block not decoded: 3 checks failed, first: FAIL core block: hold written at 0x050000
ok   17 pulse swap waits for a confirm command: 4 checks failed, first: FAIL masters: a Q word pairs with the I word of its own master
ok   18 staged write one strobe late: 8 checks failed, first: FAIL event: register write applied at the stated count
ok   19 slot boundary count not recorded: 3 checks failed, first: FAIL slot: count of the last boundary
ok   20 count set before a sample reset still stages: 1 checks failed, first: FAIL horizon: a count set before the sample reset is refused
control mutants: 20 passed, 0 failed
```

Mutant 18 also fails `first strobe: a threshold staged for S is in use
from S + 1`. The same 20 of 20 were caught again on the final RTL. The row `stated count ignored` was rewritten for the new
scheduler, because the line it changed is gone.

## Out of context

`make control-timing` with seeds 1 and 2, at 66.7 MHz for `clk_ctl` and
106.7 MHz for `clk_sample`. The first runs after the fixes passed, but after
the event time was split into words (the same logic) seed 2 missed:

```
ERROR: Max frequency for clock 'clk_sample': 105.33 MHz (FAIL at 106.70 MHz)
```

The path ran from the timed head through the 48-bit count comparison to the
pop of the timed queue, its read pointer increment and Gray code. Each head
is now refilled in the cycle after it is applied instead of the same cycle.
A strobe comes only every second cycle, so the next write is still in the
head by the next strobe, and the 118 checks pass unchanged. The final runs:

```
seed 1: Max frequency for clock 'clk_sample': 109.54 MHz (PASS at 106.70 MHz)
seed 1: Max frequency for clock    'clk_ctl': 80.26 MHz (PASS at 66.70 MHz)
seed 2: Max frequency for clock 'clk_sample': 121.49 MHz (PASS at 106.70 MHz)
seed 2: Max frequency for clock    'clk_ctl': 80.83 MHz (PASS at 66.70 MHz)
```

The table compares the last run of `runs/control-timing` with the final
run.

| Figure                     | Before        | After         |
|----------------------------|--------------:|--------------:|
| clk_sample, seed 1         | 122.28 MHz    | 109.54 MHz    |
| clk_sample, seed 2         | 122.37 MHz    | 121.49 MHz    |
| clk_ctl, seed 1            | 110.71 MHz    | 80.26 MHz     |
| clk_ctl, seed 2            | 105.97 MHz    | 80.83 MHz     |
| ctl to sample, worst seed  | 1.64 ns       | 1.61 ns       |
| sample to ctl, worst seed  | 1.62 ns       | 1.70 ns       |
| TRELLIS_FF                 | 2434          | 3043          |
| TRELLIS_COMB               | 3390          | 3845          |
| TRELLIS_RAMW               | 56            | 42            |
| DP16KD                     | 0             | 3             |

The clk_sample path of seed 1 now runs from the timed head through the
count comparison to the swap record held in the log collector, which leaves
2.7% over the out-of-context target. The clk_ctl path runs from the event
time of the owner through the horizon subtraction.

## Other checks on this branch

`make lint` is clean in both builds. `make model` still gives the expected
verdict on all nine Murphi models, and the bank protocol is unchanged,
because a pulse confirm issued as soon as the swap drains is one of the
confirms the message model already allows. `make tb-top` ends with
`15 passed, 0 failed`, before and after the refill change.

A change of `carrier_settings` with a staging set and a set frozen from the
boundary tick to `carrier_taken` was tried outside the repository against
`tb_carrier_settings` with three added checks. It passed, and the present
RTL failed the added checks:

```
window: set changed under the latch 0bbb0000
window: commit B lost, pending 00000000 freq 0bbb0000
FATAL: tb_old.sv:113: tb_carrier_settings FAILED with 3 errors
```

## Not done or not checked

- `rtl/transmit/carrier_settings.sv` still has no staging set, so the
  carrier rule of the specification is not met by the RTL and no test
  covers it.
- The top level builds `control` with `BLOCKS` at 4, so the core block is
  reached only by the unit testbench stand-in.
- The relation between `slot_count` and `symbol_count` was derived from the
  timebase RTL and was not simulated. No bench starts the timebase near the
  `symbol_count` wrap.
- Seeds 3 and 4 were not run.
- `make xcheck-top` ends with `tb_top_reset FAILED` because `dac0_data` or
  `dac1_data` is unknown 20 us after reset, on this branch and on the base
  commit alike, with no unknown control output. The target still exits 0,
  because its `vvp` runs inside a `grep` pipeline. The first Icarus build
  of this branch stopped on a part-select of a variably indexed packed
  event time, which the split into low and high words removed.
