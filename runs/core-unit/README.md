# Control core unit runs

The core was tested in Verilator with `tb_core` (`make core-isa`,
`make core-random`), the shared adaptation block was replayed on it against
the host build of the same C (`make core-adaptation`), the firmware's double
multiply was compared with the host's (`make core-double`), the core was run
behind the register bus of the control unit (`make core-bus`), and eleven
faults were planted in copies of the RTL (`make core-mutants`). The firmware was built with Debian's
`gcc-riscv64-unknown-elf` 14.2.0 and `picolibc-riscv64-unknown-elf` 1.8.10,
for `rv32im` and `ilp32`, with `-O3 -ffp-contract=off -fno-fast-math`. The
figures are from commit 3a08542 and later, whose pipeline is the one timed
in `runs/core-timing`. The block times are from commit 742e467, the merge
of main, whose shared solver and peak check are faster than those of the
first runs.

## Instruction tests

Twenty-one programs, each run with random bus stalls and without, and three
runs with `reset_ctl` or `hold` during bus traffic or the divider sweep,
all pass:

```
PASS bus/reset (522 cycles)
PASS bus/hold (514 cycles)
PASS muldiv/reset (5294 cycles)
core-isa: 45 passed, 0 failed
```

The cycle counts include the status polls of the testbench, every 64
cycles, and are not a measure of the core. `make core-coverage` runs the
same 45 runs with line coverage:

```
Total coverage (431/441) 97.00%
```

Three lines are reported as never run: the two non-zero returns of the
function that sets the load waits, and the `error_address` arm of the
control block read decode. The load waits are reached, because the planted
fault that removes the longer wait fails the `memory` program, and every run
reads `error_address` without an error. Verilator does not count these
lines, and the cause was not found.

## Random programs

`random_programs` with seed 7 wrote 200 programs of 300 to 500 random
instructions and their results from its interpreter. All 200 left the same
2048 bytes on the bus as the interpreter, and so did 300 programs of seed 11
after the load path change. CI runs the first 60 of seed 7, in about
4 seconds.

## Memories too small for the shared adaptation code

The core was first built with the 16 KB memories of the plan. The replay
firmware then failed to link at `-O2`, with `region 'imem' overflowed by
6092 bytes`, and its static data would not have fitted in the data memory
either. The static data of `firmware/dsp` is as follows:

| Object                        | Bytes  |
|-------------------------------|-------:|
| `action`, one table bank      |  8,208 |
| `matrix` of `dsp_solve`       |  6,400 |
| `powers`                      |  5,120 |
| `statistics`                  |  3,720 |
| state and settings            |    816 |
| total                         | 24,264 |

The code with soft double from libgcc is 22,472 bytes at `-O2`, 24,184 at
`-O3`, 24,680 with the firmware multiply and 25,344 after the merge of
main. Both memories were made 32 KB, which uses 32 DP16KD. The address
ROM and the entry magnitudes, 3,072 bytes built at start-up, were moved into
the instruction memory, which leaves 8.3 KB of the data memory for the
stack. The deepest call chain uses about 3 KB by `-fstack-usage`.

## Adaptation block on the core

Three blocks of path 0 of the closed-loop model with its default settings
were written by `dump_block`: blocks 0 and 2 at three taps, the second with
a bank pending confirmation, and block 2 at four taps. `dump_block` checked
that the firmware's address ROM, magnitudes and power table equal the
model's over the whole capture, and that each case read back gives the
model's own result. On the core, all 2240 result words of every block equal
those of `replay_host`: the action, every tap of 256 entries, both
coefficient banks and the solve and check reports. No rounding difference
was found between the soft double of the core, libgcc with the firmware
multiply described below, and the host's double.

The cycles of `clk_ctl` of each step are listed below. The steps alone are
run after the block on the same inputs. The bus of the testbench answers one
to four cycles after taking a request, with 10% of cycles not ready.

| Step                        | block_0, 3 taps | block_2, 3 taps | block_2, 4 taps |
|-----------------------------|----------------:|----------------:|----------------:|
| start-up tables, once       |       4,666,370 |       4,666,370 |       4,666,370 |
| adaptation block            |       1,547,232 |       1,550,968 |       2,686,207 |
| solve alone                 |         942,351 |         942,098 |       1,957,412 |
| expansion alone             |          88,363 |          82,772 |         108,798 |
| peak check alone            |         512,741 |         513,037 |         607,947 |
| table write over the bus    |          13,273 |          13,287 |          17,698 |
| block and table write       |       1,560,505 |       1,564,255 |       2,703,905 |

## Four-tap block budget

With the multiply of libgcc the four-tap block and its table write took
110.6 ms and missed the 100 ms budget:

```
FAIL block and table write take 5531713 cycles, budget 5000000
core-adaptation: 0 passed, 1 failed
```

The solve of 20 functions costs twice that of 15. A profile of the whole
four-tap run showed 53% of the cycles in ALU instructions of the soft double
and the solver, 12% in multiplies, and 13% in bubbles after jumps and wrong
predictions. Removing every bubble after a jump taken in decode would still
have left the block at about 5.26 million cycles. A loop of 1000 products
measured 237 cycles for each call of the libgcc multiply, 111 for an
addition and 528 for a division, and the four-tap solve makes 10,264
multiplications.

The firmware multiply (`firmware/runtime/double_multiply.c`, commit 40168d4)
handles two normal operands with a normal result in 111 cycles and passes
every other case to libgcc. `make core-double` compared it with the host's
IEEE product on 20 million operand pairs, 15 million of them on its own
path, with no difference:

```
20000000 products, 15074927 through the fast path, 0 different
double-multiply: 1 passed, 0 failed
```

The same test with ties rounded away from zero found 838 differences. The
table below gives the four-tap block after each change.

| Change                                      | Four-tap block cycles |
|---------------------------------------------|----------------------:|
| first build, `-O2`, multiply in 4 cycles    |             6,113,699 |
| multiply in 2 cycles                        |             5,607,466 |
| firmware at `-O3`                           |             5,492,407 |
| loaded values from a register (3a08542)     |             5,514,039 |
| firmware multiply (40168d4)                 |             4,227,533 |
| table addresses kept by sample (cbdff92)    |             3,977,981 |
| shared solver and peak check of main        |             2,686,207 |

The last row is the merge of main (742e467), whose `dsp_solve` forms the
weighted row of L once and whose peak check bounds the gains without a
square root and addresses each sample once. The four-tap block and its table
write now take 54.1 ms, and all three cases run in CI. Every result word still equals the host's. An addition
written the same way was not faster than that of libgcc, with the four-tap
solve at 2,272,818 cycles against 2,196,476, and was not kept.

The 100 ms of the budget are for the firmware alone here. The adaptation
specification adds 0.8 ms of capture and 31.9 ms of correlation at four
taps, which with 54.1 ms makes 86.8 ms, and 0.8 ms and 18.8 ms at three
taps, which with 31.3 ms make 50.9 ms.

## Behind the register bus

`make core-bus` puts the wrapper behind `register_bus` of the control unit,
as master 0 with its control block as slave 0 at `0x050000`, and the
testbench's host as master 1. Every program run there passes, and so does
block 2, whose block takes 1,571,326 cycles with the bus's own wait states.
The first run fails because the bus takes a request while `reset_ctl` is
asserted, which the interface forbids:

```
FAIL bus/reset-offer: block request taken during reset_ctl (cycle 1)
...
PASS block_2/on-bus (7895896 cycles)
core-bus: 10 passed, 1 failed
```

The other runs leave that check out, so that the fault is counted once. It
is in `register_bus.sv`, whose `master_request_ready` is not gated by
`reset_ctl`, and is reported to its owner.

## Planted faults

Each fault below was planted in a copy of the RTL, and both the directed
programs and the 60 random programs were run on it. Every fault made at
least one run fail. The whole run took 7 minutes 41 seconds:

```
ok   11 no forwarding of the second operand: core-isa: 0 passed, 45 failed, core-random: 39 passed, 21 failed, first: FAIL alu: check 2 missed (cycle 646)
core mutants: 11 passed, 0 failed
```

The table gives the failed runs of each set. The random programs miss the
write to `x0` and the bus error flag, which only the directed programs
check. In an earlier run the expression of the `SLL` fault matched no line
and was counted as a miss until it was fixed.

| Fault                                               | Directed, of 45 | Random, of 60 |
|-----------------------------------------------------|----------------:|--------------:|
| signed divide by zero returns the unsigned quotient |               3 |             5 |
| no forwarding of the first operand                  |              45 |            60 |
| no wait for an operand loaded just before           |               5 |            60 |
| `x0` written                                        |               2 |             0 |
| bus error flag never set                            |               4 |             0 |
| `MULHSU` takes a signed second operand              |               3 |             7 |
| control block accepts in reset                      |              45 |            60 |
| predicted branches redirected again                 |              11 |            60 |
| arithmetic shift loses the sign                     |               2 |            10 |
| `SLL` decoded as a right shift                      |               2 |            16 |
| no forwarding of the second operand                 |              45 |            21 |

`core-xcheck` was seen to fail on a copy whose `request_valid` had no reset,
and `compare_block.py` on a host result with one bit changed.

## Not run

The production loop, which reads the sums from the correlator and writes a
transmit path's gain table window and bank registers, is not written,
because the correlator registers are not defined. Only blocks that solve
and swap were replayed. Invalid blocks, rejected solves and rollback were
not run on the core. The core was simulated on `register_bus` alone, not on
the whole control unit or the top level. Line coverage was measured on the
instruction tests only.
