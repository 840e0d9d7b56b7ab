# Settings enables of the carrier shaping bank a cycle ahead

The RTL of this record is commit 6ea094a. nextpnr-ecp5 0.11.1, Yosys 0.69
with its built-in `read_slang`, SBY v0.68 with Yices 2.7.0.

## Cause

The release place and route of the four-tap RTL (dfecbf9) missed
`clk_sample` on seed 2 at 68.64 MHz. Its log is not kept here, and the
lines below are the ends of the failing path of 7 steps, 13.69 ns of it
routing:

```
clk-to-q  0.46  0.46 Source gen_path[0].chain.baseband.shaping.symbol_step_TRELLIS_FF_Q.Q
routing   3.71  4.17 Net ...shaping.active_gain[0]_TRELLIS_FF_Q_CE[0] (54,64) -> (51,53)
logic     0.21  6.02 ...shaping.armed_TRELLIS_FF_Q_7_DI_LUT4_D_Z_LUT4_D.F
routing   8.55 14.57 Net ... -> (35,69)  Sink ...shaping.next_frequency[4]_TRELLIS_FF_Q_8.CE
```

The settings registers of `carrier_shaping` (`next_enable`,
`next_frequency`, `next_gain`, `active_enable`, `active_frequency`,
`active_gain`, `symbol_phase` and `armed`) loaded under `symbol_step` and
a take or apply term decoded in the same cycle from `boundary_seen`,
`pending_seen`, `armed` and `slot_position`. Each enable net was therefore
the end of a few LUTs and drove about fifty flip-flops spread over the path.
The same path was the worst of the out-of-context run on seed 4 before the
change (`slot_position` into the `symbol_phase[1]` enable, 7.12 ns of
routing in 8.82 ns).

## Fix

`take_step` and `apply_step` (8 bits each) are registered in the cycle
where `tick_seen` and cycle 2 give the symbol step itself, from the same
decode, and every settings register of a carrier loads on its own bit. The
decode inputs cannot change over that edge. The tick capture loads only on
`shape_strobe`, which `baseband_path` gives with cycle 0 (`period_cycle`),
and `armed` and `slot_position` move only on `symbol_step`, which follows
cycle 2 and so never comes with it. `symbol_phase` still advances
under `symbol_step` and `play`, because `play` depends on the carrier FIFO
word of that cycle. Each bit drives about 50 flip-flops, so no further
copies were made.

## Proof

`make baseband-equivalence` compares the new module with the form before
the change, kept as `tests/unit/baseband/formal/carrier_shaping_reference.sv`
(the old file with its module renamed). Both are wrapped with the same
schedule assumptions and every input shared:

| Assumption                                                  | Holds in `baseband_path` because                                |
|-------------------------------------------------------------|-----------------------------------------------------------------|
| a shape strobe comes only with cycle 0                      | `period_cycle` is 0 whenever `shape_strobe` is asserted          |
| cycle 2 never lasts two cycles                              | the count steps by one, or restarts at 0 or 1                   |

Reset, the tick, the settings and the symbols are free in every cycle. The
memories are mapped to registers, the coefficient words beyond 1599 (never
addressed) read as zero, and `equiv_make` pairs every register and wire of
the same name. `equiv_induct -seq 3` shows that matched signals equal for
three cycles stay equal, and a bounded run of 5 cycles from the zero state
of configuration (`smtbmc`, every pair asserted equal) gives the first
cycles. Together they show the two forms equal in every cycle.

```
Found 6421 $equiv cells in equivalence:
  Of those cells 6421 are proven and 0 are unproven.
  Equivalence successfully proven!
  Proving induction step 3. (3932124 clauses over 1489438 variables)
ok   shaping_equivalence_base: bounded run of 5 cycles passes
```

The induction took 83 s and the bounded run 44 s on the shared machine,
so the target is a release run and not part of `make test`. The planted
fault takes the take enable one cycle late (from `symbol_step` instead of
the cycle before it), and the target fails unless the induction then
leaves signals unproven. It left 408. The bounded run alone, given the
same fault once from the build folder, failed three assertions at step 3.

The unit testbench asserts both assumptions on `baseband_path` in every
cycle out of reset. Each assertion stopped the bench on its own planted
copy of `baseband_path`, one with `period_cycle` at 1 during the strobe and
one with the count held at 2.

## Results

`make -j4 baseband-lint baseband-unit baseband-xcheck` passes. The unit
bench compares 4,199,573 samples with the model and finds 0 mismatches, and
the four-state run has no unknown output bit in 20,000 cycles.
`make -j4 tb-top` passes all 40 cases, and `make -j4 -k test` at 7ce2cc6
ended with `make test: 67 passed, 0 failed` after 21 min 38 s on the shared
machine.

`make baseband-timing` was run on seeds 1 to 4 (107 MHz target) on the RTL
before (dadcb7c) and after the change.

| Seed | Before     | After      | Worst path after                                    |
|------|------------|------------|-----------------------------------------------------|
| 1    | 120.38 MHz | 121.42 MHz | coefficient ROM into the multiplier                 |
| 2    | 128.70 MHz | 128.92 MHz | coefficient ROM into the multiplier                 |
| 3    | 121.54 MHz | 127.29 MHz | combiner `carrier_delay` into `phase_latest`        |
| 4    | 113.31 MHz | 129.27 MHz | comb stage carrier into the comb `stage_q`          |

The path uses 5011 TRELLIS_COMB and 2634 TRELLIS_FF against 5024 and 2618
before. No settings enable appears among the worst paths after the change.

## Not run

The full-device place and route was not run on this RTL, so the seed-2
miss is not shown closed. The assumptions are checked in simulation in
`baseband_path` and not proved for it. The reference copy holds the datapath as it was at dadcb7c, so a later
change anywhere in `carrier_shaping` must also be made in the copy, or the
proof will fail.

## Taken out of the image

The full device was placed and routed on seeds 1 to 4 with this change
and the registered MAC register writes together (attempt 3 of
`runs/timing-closure-2`, c314eea). Only seed 3 closed: seeds 1, 2 and 4
missed `clk_sample` at 77.52, 78.92 and 77.57 MHz, each on a single long
route in another unit (the reset of the event bridge, a capture buffer
into the correlator multipliers, the carrier register read-back through
the pulse bank selection). The design without the change had closed
seeds 1, 3 and 4, so the change was reverted for release 2.0 and the
enables are decoded in the cycle of use again. The change, its proof and
its bench assertions stay in the history (6ea094a, 00d1304), ready for the
next closing round.

## Back in the image

With the repairs of release 2.0 the same decode failed `clk_sample` on
seeds 1 and 2 of the full device again. The change was put back unaltered
and, with the router's timing-driven rip-up, closed all four seeds
(attempt 3 of `runs/timing-closure-3`). `make baseband-equivalence` is in
the release run again.
