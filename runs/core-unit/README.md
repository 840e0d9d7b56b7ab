# Control core unit runs

The core was tested in Verilator with `tb_core` (`make core-isa`), the
shared adaptation block was replayed on it against the host build of the
same C (`make core-adaptation`), and ten faults were planted in copies of
the RTL (`make core-mutants`). The firmware was built with Debian's
`gcc-riscv64-unknown-elf` 14.2.0 and `picolibc-riscv64-unknown-elf` 1.8.10,
for `rv32im` and `ilp32`, with `-O2 -ffp-contract=off -fno-fast-math`. The
figures below are from commit 81ea238 and later, whose pipeline is the one
timed in `runs/core-timing`.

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
Total coverage (436/442) 98.00%
```

The one line reported as never run is the `error_address` arm of the
control block read decode, although every run reads that register after the
halt and gets no error. The cause was not found.

## Random programs

`random_programs` with seed 7 wrote 200 programs of 300 to 500 random
instructions and their results from its interpreter. All 200 left the same
2048 bytes on the bus as the interpreter. CI runs the first 60, in about
4 seconds.

## Memories too small for the shared adaptation code

The core was first built with the 16 KB memories of the plan. The replay
firmware then failed to link, with `region 'imem' overflowed by 6092
bytes`, and its static data would not have fitted in the data memory
either. The static data of `firmware/dsp` is as follows:

| Object                        | Bytes  |
|-------------------------------|-------:|
| `action`, one table bank      |  8,208 |
| `matrix` of `dsp_solve`       |  6,400 |
| `powers`                      |  5,120 |
| `statistics`                  |  3,720 |
| state and settings            |    816 |
| total                         | 24,264 |

The code with soft double from libgcc is 22,472 bytes. Both memories were
made 32 KB, which uses 32 DP16KD. The address ROM and the entry magnitudes,
3,072 bytes built at start-up, were moved into the instruction memory, which
leaves 8.3 KB of the data memory for the stack. The deepest call chain uses
about 3 KB by `-fstack-usage`.

## Adaptation block on the core

Two blocks of path 0 of the closed-loop model with its default settings
were written by `dump_block` (blocks 0 and 2, the second with a bank pending
confirmation). `dump_block` checked that the firmware's address ROM,
magnitudes and power table equal the model's over the whole capture, and
that the case read back gives the model's own result. On the core, all 2240
result words of both blocks equal those of `replay_host`: the action, the
three taps of 256 entries, both coefficient banks and the solve and check
reports. No rounding difference was found between the soft double of libgcc
on the core and the host's double.

The cycles of `clk_ctl` of each step are listed below. The steps alone are
run after the block on the same inputs.

| Step                          | block_0 cycles | block_2 cycles | block_2 time |
|-------------------------------|---------------:|---------------:|-------------:|
| start-up tables, once         |      4,686,903 |      4,686,903 |     93.74 ms |
| adaptation block              |      3,605,947 |      3,575,760 |     71.52 ms |
| solve alone                   |      1,760,218 |      1,766,333 |     35.33 ms |
| expansion alone               |        168,768 |        157,545 |      3.15 ms |
| peak check alone              |      1,673,166 |      1,670,140 |     33.40 ms |
| table write, 3 taps, on bus   |         12,504 |         12,507 |      0.25 ms |
| block and table write         |      3,618,451 |      3,588,267 |     71.77 ms |

The block and its table write take under 5 million cycles, or 100 ms. The
peak check costs as much as the solve, because it reads the 4096-sample
capture three times through the bus window and takes an integer square root
for every entry of every tap. The bus of the testbench answers one to four
cycles after taking a request, with 10% of cycles not ready.

## Behind the register bus

`make core-bus` puts the wrapper behind `register_bus` of the control unit,
as master 0 with its control block as slave 0 at `0x050000`, and the
testbench's host as master 1. Every program run there passes, and so does
block 2, in 3,631,341 cycles with the bus's own wait states. The first run
fails because the bus takes a request while `reset_ctl` is asserted, which
the interface forbids:

```
FAIL bus/reset-offer: block request taken during reset_ctl (cycle 1)
...
PASS block_2/on-bus (12065856 cycles)
core-bus: 10 passed, 1 failed
```

The other runs leave that check out, so that the fault is counted once. It
is in `register_bus.sv`, whose `master_request_ready` is not gated by
`reset_ctl`, and is reported to its owner.

## Planted faults

Each fault below was planted in a copy of the RTL, and both the directed
programs and the 60 random programs were run on it. Every fault made at
least one run fail. The whole run took 7 minutes 17 seconds:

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
| no wait for a first operand loaded just before      |               5 |             3 |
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
and swap were replayed. Invalid blocks, rejected solves, rollback and the
four-tap build were not run on the core. The core was simulated on
`register_bus` alone, not on the whole control unit or the top level. Line coverage
was measured on the instruction tests only, not on the block replay.
