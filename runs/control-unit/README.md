# Control unit testbench and planted faults

`make control-test` builds `tests/unit/control/tb_control.sv` with Verilator
5.046 (C++ at -O0, two build jobs) and runs it: 84 checks pass, build and run
in about 25 s. `make control-mutants` plants each fault of
`tests/unit/control/mutants.txt` in a copy of the RTL and requires the
testbench to fail: all 8 were caught, in about 4 min.

```
ok   1 last good bank writable before confirmation: 1 checks failed, first: FAIL bank: last good bank refused before confirmation
ok   2 mark echo ignored: 2 checks failed, first: FAIL bank: write refused while the mark is unacknowledged
ok   3 echo before the drain ends: 18 checks failed, first: FAIL bank: second swap refused while pending
ok   4 fixed priority instead of round robin: 1 checks failed, first: FAIL contention: round robin alternates the first master
ok   5 stated count ignored: 5 checks failed, first: FAIL event: register write applied at the stated count
ok   6 no rollback on observation loss: 3 checks failed, first: FAIL freeze: unconfirmed bank rolled back to last good
ok   7 staging queue not reset with clk_sample: 3 checks failed, first: FAIL events: a sample reset drops staged events, later ones apply
ok   8 rollback waits for the count of the last swap: 1 checks failed, first: FAIL rollback after a sample reset applied at once, not at the old count
control mutants: 8 passed, 0 failed
```

clk_sample runs 160 ppm fast against clk_ctl in the committed bench, so the
phases of the two clocks drift. The bench also passed all 84 checks with the
half period of clk_sample at 6237, 6251 and 6263 ps (about +2000, -160 and
-2000 ppm), run by hand.

## Faults found while writing the bench

The first run of fault 2 passed the testbench. Its check of a write during
the mark was conditional on reading the mark as pending, and at 80 MHz the
mark echo returned before the status read. The bench now slows clk_sample to
1 MHz for that step, so the mark is still pending when the write is made.

| Run            | Before            | After                 |
|----------------|-------------------|-----------------------|
| fault 2 caught | no (bench passed) | yes (2 checks failed) |

The bench also showed that a table write offered in the first cycle after
reset_ctl is accepted, because the status reload takes one cycle and the
bus reaches the path block in the third. The check states that outcome.

Fault 8 comes from a case added later. A rollback reused the time of the
last swap, and after a sample reset that count lay ahead of the restarted
timebase, so the rollback waited for it. The bench check failed against the
old RTL before the fix made every rollback apply as soon as possible.

## Not run

The bench does not run under Icarus, which rejects several of its
constructs. The RTL alone compiles with `iverilog -g2012`. The planted
faults run outside CI. The Ethernet block's availability input is tied high
at the top level, so the error for a request into clk_eth in reset is
tested here only with the bench's own stand-in.
