# Timing closure of the complete design at 80 MHz

Each attempt below placed and routed `flagtail_top` with every unit, on four
seeds side by side with `make pnr-seeds` (nextpnr-ecp5 0.11.1, static
placer, `--freq 80`, no allow-fail option), each from its own clean build
folder. The attempts differ in the design and the floorplan, never in a
relaxed target.

| Attempt | Commit | Design and flow | Result |
|---|---|---|---|
| 1 | 5ede9ac | path-half regions with every cell, router1 (`runs/release-1`) | no seed routed, placement estimate of `clk_sample` 49.9 to 54.3 MHz |
| 2 | a038031 | reset copies, shadow copies, read pipelining, Ethernet pipelined, block RAM and multiplier regions, router2 | no seed routed, placement estimate 71.3 to 73.8 MHz |
| 3 | c95c8df | as 2, with registered multipliers and block RAM outputs in the DSP units and the baseband delay lines in LUT RAM | every seed routed, `clk_sample` and `clk_eth` missed |
| 4 | a7ddffb | as 3, with the observation read answer and request registered once more and a timebase copy for the control unit | every seed routed, `clk_sample` 69.2 to 72.1 MHz, `clk_eth` missed on the Gray decode |
| 5 | 62dc736 | as 4, with the carrier register strobes decoded a cycle ahead | every seed routed, `clk_sample` 64.4 to 71.4 MHz, `clk_eth` 112.1 to 123.6 MHz |
| 6 | eec0843 | as 5, with the correlator read pipelined, the count comparisons made a cycle ahead, one carry chain in the peak-cancellation products and a prefix Gray decode | `clk_sample` met on every seed (82.3 to 86.2 MHz), `clk_eth` 108.7 to 116.6 MHz on the Gray decode |
| 7 | 8f6a90b | as 6, with the Gray decode in LUT4 cells | `clk_eth` met on every seed (133.6 to 142.7 MHz); seed 1 met every clock and hold, seeds 2 to 4 missed `clk_sample` (73.0 to 77.2 MHz) |
| 8 | 3ad3b9b | as 7, with the bridge nonzero test by equality, the basis saturation by a bit test and the operand RAM write registered | seeds 2 and 4 met every clock and hold (`clk_sample` 81.9 and 81.8 MHz); seed 1 missed `clk_sample` (77.6 MHz), seed 3 `clk_sample` and `clk_eth` |
| 9 | 2060726 | as 8, with the capture buffer outputs registered before the read select | every clock and hold met on all four seeds, `clk_sample` 85.1 to 91.7 MHz, `clk_eth` 131.5 to 141.7 MHz |
| 10 | e4654b1 | as 9, with the event bridge comparisons side by side | stopped during placement when attempt 9 closed, not adopted |

## Attempt 2

The netlist had 25,673 LUT4, 6,452 CCU2C, 50,440 flip-flops, 130 DP16KD and
92 MULT18X18D. Placement estimates in MHz:

| Seed | clk_sample | clk_eth | clk_ctl | clk_adc | clk_eth_rx |
|---|---|---|---|---|---|
| 1 | 71.65 | 110.35 | 59.99 | 157.38 | 192.20 |
| 2 | 71.29 | 133.82 | 55.95 | 150.65 | 229.83 |
| 3 | 73.79 | 94.94 | 51.60 | 143.00 | 200.40 |
| 4 | 73.02 | 118.01 | 56.38 | 150.65 | 175.44 |

router2 brought the overused wires down to 563 (seed 1, iteration 27),
1,101, 1,577 and 1,125, and then back up to between 4,275 and 6,075 by
iteration 40 to 51, when the runs were stopped. The multiplier rows were
still crowded by about 6,000 fabric registers of the products.

## Attempt 3

The registered multipliers moved 88 of the 92 products' registers into the
blocks, and the LUT RAM took 13,000 flip-flops out of the baseband units.
Synthesis gave 22,221 LUT4, 6,182 CCU2C, 31,970 flip-flops, 704
TRELLIS_DPR16X4, 132 DP16KD and 92 MULT18X18D. The placed design used
41,016 of 83,640 TRELLIS_COMB and 31,970 TRELLIS_FF. router2 converged on
every seed, after 43 to 113 iterations, for the first time with every unit
present. The routed figures in MHz:

| Seed | clk_sample (80) | clk_eth (125) | clk_ctl (50) | clk_adc (80) | clk_eth_rx (125) | Worst hold (ns) |
|---|---|---|---|---|---|---|
| 1 | 72.47 FAILED | 120.95 FAILED | 63.22 met | 167.64 met | 190.08 met | 0.394 |
| 2 | 62.21 FAILED | 114.12 FAILED | 62.25 met | 185.77 met | 174.98 met | 0.394 |
| 3 | 63.79 FAILED | 116.46 FAILED | 61.55 met | 180.12 met | 172.62 met | 0.394 |
| 4 | 68.96 FAILED | 114.46 FAILED | 59.66 met | 144.40 met | 178.92 met | 0.394 |

Hold was met on every clock of every seed (`flow/hold_check.py` on the
routed SDF). The crossing delays of seed 1 stayed under their bounds, the
largest being 4.86 ns from `clk_ctl` to `clk_sample` against 12.5 ns.

`flow/placed_paths.py` on the routed SDF gives every failing endpoint, not
only nextpnr's worst one. Seed 1 had 108 negative endpoints in
`clk_sample`, seed 2 150, seed 3 1,154 and seed 4 310, of four kinds:

```
seed 2  -3.57 ns  gen_path[1].shadow.shadow_address -> gen_path[1].chain.carriers (CE)
seed 3  -3.03 ns  timing.sample_count -> control_unit.path[1].kind[1] (bank swap time)
seed 1  -1.30 ns  observation.capture.buffer_y (DOB) -> observation_read_held
seed 1  -0.76 ns  gen_path[0].chain.baseband -> gen_path[0].chain.baseband
```

The worst routed path of seed 1, from nextpnr:

```
clk-to-q  5.05  5.05 Source observation.capture.buffer_y.0.5.DOB8
 routing  2.18  7.23 Net observation.capture.buffer_y.0.1_DOB8[1] (96,82) -> (75,79)
   ...                six LUTs of word select and read multiplexers
 routing  1.93 12.20 Net observation_read_data_..._D_LUT4_D_Z[3] (68,77) -> (79,68)
   setup  0.00 13.80 Source observation_read_held_TRELLIS_FF_Q_16.DI
6.50 ns logic, 7.30 ns routing
```

In `clk_eth` at most 12 endpoints failed, by up to 0.76 ns: the MAC
register decode after its crossing register, and the Gray decode of the
carrier FIFO read position.

## Changes for attempt 4

- The capture block registers its shadow read answer once more, and the
  read request reaches the observation path through two registers, so the
  block RAM outputs have a cycle to the first register. The read bridge
  waits 6 cycles.
- The control unit takes its sample count from a timebase copy of its own.

The carrier settings decode (seed 2) and the baseband and peak-cancellation
paths inside the units (seed 1) were left for the next attempt: the decode
needs the write one cycle ahead at the unit, which changes its ports.

## Attempt 4

Every seed routed again, in 8 to 9 minutes of placement refinement and
about 8 minutes of routing each. The routed figures in MHz, with hold met on
every clock of every seed (worst 0.394 ns):

| Seed | clk_sample (80) | clk_eth (125) | clk_ctl (50) | clk_adc (80) | clk_eth_rx (125) |
|---|---|---|---|---|---|
| 1 | 70.27 FAILED | 119.99 FAILED | 57.52 met | 193.39 met | 164.99 met |
| 2 | 70.60 FAILED | 100.91 FAILED | 64.21 met | 173.67 met | 163.75 met |
| 3 | 72.06 FAILED | 105.49 FAILED | 56.19 met | 187.13 met | 172.50 met |
| 4 | 69.20 FAILED | 106.44 FAILED | 58.53 met | 186.01 met | 178.64 met |

The worst seed of `clk_sample` rose from 62.2 to 69.2 MHz. Seed 1 had 78
negative endpoints and seed 3 248, now in these places:

```
seed 1  -1.73 ns  observation.capture.sums (accumulator DOB) -> capture.shadow_read_data
seed 3  -1.22 ns  gen_path[1].shadow.shadow_address -> gen_path[1].chain.carriers
seed 3  -0.75 ns  control_timing.sample_count -> control_unit.path[0].kind[1]
seed 1  -0.61 ns  observation_shadow_read_address -> observation.observation_read_data
seed 3  -0.51 ns  observation.capture.sums -> observation.capture.sums
seed 3  -0.44 ns  gen_path[0].chain.cancellation -> gen_path[0].chain.cancellation
```

The read answer still starts at the 5.05 ns clock-to-output of the
accumulator block RAMs, which have no output register, and passes the word
select of the lanes and the read multiplexer before its new register.

In `clk_eth` only the Gray-to-binary decode of the carrier FIFO read
position failed, 16 endpoints, by up to 1.91 ns (seed 2):

```
  0.46  ethernet.fifo.position_sync.second_stage_TRELLIS_FF_Q_30/Q
  1.38  ethernet.fifo.position_eth_TRELLIS_FF_Q_7_DI_LUT4_Z/F
  2.13  ethernet.fifo.position_eth_TRELLIS_FF_Q_8_DI_LUT4_Z/F
  2.54  ethernet.fifo.position_eth_TRELLIS_FF_Q_9_DI_LUT4_Z/F
  ...   one LUT per bit down the word
```

Synthesis builds the decode of `^(gray >> bit)` as a chain down the 32 bits.
A decode over two cycles would change the uncertainty window of the carrier
FIFO read position that the model and the testbench use, so it was not
made in this attempt.

## Attempt 5

The carrier register strobes come from registers beside each path, decoded
from the early shadow write, so the carrier settings no longer appear among
the failing paths. The placed design used 40,789 TRELLIS_COMB, 32,089
TRELLIS_FF, 704 TRELLIS_RAMW, 132 DP16KD and 92 MULT18X18D. Placement
refinement took 11 minutes and routing 9 on seed 1. The routed figures in
MHz, hold met on every clock of every seed (worst 0.394 ns), every crossing
within its bound (largest 3.81 ns, `clk_sample` to `clk_ctl`, seed 1):

| Seed | clk_sample (80) | clk_eth (125) | clk_ctl (50) | clk_adc (80) | clk_eth_rx (125) |
|---|---|---|---|---|---|
| 1 | 71.40 FAILED | 112.10 FAILED | 62.92 met | 154.66 met | 162.07 met |
| 2 | 67.43 FAILED | 116.59 FAILED | 58.43 met | 222.92 met | 200.60 met |
| 3 | 64.35 FAILED | 114.08 FAILED | 59.65 met | 209.56 met | 159.46 met |
| 4 | 71.36 FAILED | 123.56 FAILED | 61.77 met | 215.84 met | 165.51 met |

Seed 4 had 96 negative endpoints in `clk_sample` and 2 in `clk_eth`
(-0.09 ns). The kinds left:

```
seed 3  -3.04 ns  observation_shadow_read_address -> observation.capture.sums (accumulator address)
seed 4  -1.51 ns  observation.capture.sums (DOB) -> observation.capture.shadow_read_data
seed 3  -1.10 ns  control_timing.sample_count -> control_unit.path[0].kind[0] (swap time compare)
seed 4  -0.94 ns  gen_path[1].chain.cancellation -> gen_path[1].chain.cancellation
```

## Changes for attempt 6

- The capture block registers a read request before it addresses the
  buffers, and the correlator registers the row and lane of a sum before the
  accumulator address and answers from the registered accumulator word. The
  capture block answers in four cycles and the read bridge waits eight.
- The swap time of each bank and the head time of the event queue are
  compared with the count in the strobe cycle before they are used, and the
  result is registered. The strobe alternates, so this is exact; the
  comparisons are proved equal to the direct ones by k-induction
  (`runs/compare-ahead-proof`).
- Each peak-cancellation product is kept as bits 36 to 16 and its rounding
  bit, which is added in the cancellation sum, leaving one carry chain after
  the multiplier blocks. The unit testbench is bit-exact as before.
- The Gray decode of the carrier FIFO read position is written as a prefix
  network of five XOR levels, and the FIFO register crossing has its own
  reset copy.

## Attempt 6

Synthesis gave 22,503 LUT4, 6,084 CCU2C, 32,280 flip-flops, 704
TRELLIS_DPR16X4, 132 DP16KD and 92 MULT18X18D; the placed design used
41,074 TRELLIS_COMB. router2 converged on every seed after 50 to 86
iterations, in 4.5 to 6.3 minutes. The routed figures in MHz, hold met on
every clock of every seed:

| Seed | clk_sample (80) | clk_eth (125) | clk_ctl (50) | clk_adc (80) | clk_eth_rx (125) |
|---|---|---|---|---|---|
| 1 | 82.30 met | 112.98 FAILED | 61.77 met | 194.86 met | 177.68 met |
| 2 | 85.46 met | 108.72 FAILED | 56.55 met | 191.09 met | 159.49 met |
| 3 | 86.22 met | 116.59 FAILED | 59.57 met | 140.88 met | 174.46 met |
| 4 | 85.31 met | 115.93 FAILED | 61.46 met | 152.11 met | 178.13 met |

`clk_sample` met 80 MHz on every seed for the first time. Its worst path
(seed 1, slack 0.35 ns) is now the registered comparison of the event
bridge itself, from the queue head valid bit through the pop decision, the
head time select and the 48-bit subtraction to `elapsed_nonzero`. Seeds 2
to 4 have no `clk_sample` endpoint within 0.7 ns of its limit.

Every failing `clk_eth` endpoint is still the Gray decode (seed 2, 1.20 ns
short). The prefix network did not survive synthesis: in the full design
abc9 maps every cone against the delay of the longest path of the whole
netlist, and it rebuilt the decode as a chain of 11 LUTs, where the same
code alone maps to 4 levels.

```
  0.46  ethernet.fifo.position_sync.second_stage_TRELLIS_FF_Q_30/Q
  1.43  ethernet.fifo.position_prefix_LUT4_Z_26/F
  2.36  ethernet.fifo.position_prefix_LUT4_Z_25/F
  ...   eleven LUTs in series
  8.85  ethernet.fifo.position_eth_TRELLIS_FF_Q_3/DI
```

The next `clk_eth` paths have 0.28 ns (seed 2, MAC address register after
its crossing) and 0.44 ns (seed 1, FIFO register crossing reset) to spare.

## Changes for attempt 7

- The Gray decode is made of LUT4 cells in three levels (XOR of 4, of 16,
  then of 32 bits) behind a black box of the LUT4 ports, so synthesis keeps
  them. `make gray-decode-proof` proves the LUT form equal to the
  behavioural decode for every input, and refuses a copy with one LUT
  function changed.

## Attempt 7

The LUT4 decode took 96 LUT4 cells, and synthesis gave 22,621 LUT4 and
6,124 CCU2C; the placed design used 41,288 TRELLIS_COMB. router2 converged
on every seed after 72 to 99 iterations, in 6 to 7.3 minutes. The routed
figures in MHz:

| Seed | clk_sample (80) | clk_eth (125) | clk_ctl (50) | clk_adc (80) | clk_eth_rx (125) | Hold |
|---|---|---|---|---|---|---|
| 1 | 81.26 met | 140.08 met | 56.81 met | 176.52 met | 158.48 met | met, worst 0.394 ns |
| 2 | 74.95 FAILED | 142.65 met | 51.61 met | 199.28 met | 160.59 met | not run |
| 3 | 77.23 FAILED | 133.94 met | 57.76 met | 202.35 met | 163.03 met | not run |
| 4 | 73.00 FAILED | 133.56 met | 53.93 met | 221.48 met | 185.60 met | not run |

Seed 1 was the first routing of the complete design to meet every clock
and hold. The flow runs the hold check only after a seed meets setup, so
seeds 2 to 4 have no hold summary. The other seeds missed `clk_sample` in
two places of which seed 1 of attempt 6 had already shown the first:

```
seed 4  -1.20 ns  control_unit.bridge.timed_queue -> control_unit.bridge.elapsed_nonzero
seed 2  -0.84 ns  observation.capture.sums.basis_sum_q -> operands (LUT RAM write data)
seed 4  -0.83 ns  observation.capture.sums.at_later -> operands (LUT RAM write address)
```

The first runs from the queue pointers through the pop decision, the head
time select and the 48-bit subtraction, and then a 48-input reduction for
the nonzero test. The second and third end at the write ports of the
correlator operand RAM, 27 LUT RAM slices that the placer spreads out: the
basis part passes two comparators of its saturation before the RAM, and the
write address reached its slices after 8.4 ns of routing on seed 4.

## Changes for attempt 8

- The nonzero test of the event bridge compares the count and the head time
  for equality beside the subtraction, not after it.
- The correlator saturates a basis part by testing bits 21 to 17 for
  equality instead of two comparators.
- The write of the correlator operand RAM (enable, address and data) is
  registered before the RAM. The last entry of a slot is then written in the
  first cycle of the next period, and the lanes first read it in the third.
  The correlator testbenches at three and four taps are bit-exact with the
  model as before.

## Attempt 8

Synthesis gave 22,640 LUT4, 6,085 CCU2C and 32,322 flip-flops; the placed
design used 41,209 TRELLIS_COMB. router2 converged on every seed after 77
to 132 iterations. Placement took longer than before because the machine
was shared with other runs. The routed figures in MHz:

| Seed | clk_sample (80) | clk_eth (125) | clk_ctl (50) | clk_adc (80) | clk_eth_rx (125) | Hold |
|---|---|---|---|---|---|---|
| 1 | 77.57 FAILED | 133.80 met | 62.43 met | 165.29 met | 174.28 met | not run |
| 2 | 81.93 met | 137.34 met | 58.47 met | 234.58 met | 166.58 met | met, worst 0.394 ns |
| 3 | 78.98 FAILED | 103.80 FAILED | 59.81 met | 214.55 met | 177.24 met | not run |
| 4 | 81.83 met | 138.81 met | 61.68 met | 199.60 met | 180.67 met | met, worst 0.394 ns |

Two seeds of four met every clock and hold. The misses:

```
seed 3  -1.63 ns  ethernet.mac_crossing.to_control.acknowledge_sync -> ethernet.mac_crossing.to_control.hold (CE)
seed 1  -0.39 ns  control_timing.reset -> control_unit.bridge.elapsed_nonzero
seed 3  -0.16 ns  gen_path[0].chain.baseband -> gen_path[0].chain.baseband
```

Synthesis built the 48-bit equality as a carry chain as well, so the nonzero
test gained little, and the pop decision of the queue head (queue pointers,
reset views and the flush) still came before the subtraction. The `clk_eth`
miss of seed 3 is a route of 6.1 ns from the answer decode of the MAC
register crossing to the clock enables of its 40 held answer bits, which no
other seed of attempts 6 to 8 showed.

The release run started on 20e6ebb (the design of attempt 7) found the
capture block below its out-of-context target: 94.1 to 98.5 MHz against
107 MHz on six runs, on the path from the buffer block RAM outputs through
the window and word select of a read.

## Changes for attempts 9 and 10

- Attempt 9 (2060726): the capture buffer outputs are registered before
  the window and word select of a read, with the same four-cycle answer.
  The correlator at four taps then reached 118.6 MHz out of context
  (seed 1).
- Attempt 10 (e4654b1): as 9, and the event bridge compares the count with
  the held head and with the queue word side by side, the pop decision
  selecting between the two results. The comparison proofs pass on this
  form (`runs/compare-ahead-proof`).

## Attempt 9, the closing run

Synthesis gave 22,622 LUT4, 6,095 CCU2C, 32,408 flip-flops, 704
TRELLIS_DPR16X4, 132 DP16KD and 92 MULT18X18D. The placed design used
41,211 of 83,640 TRELLIS_COMB, 32,408 TRELLIS_FF, 704 TRELLIS_RAMW, 132 of
208 DP16KD and 92 of 156 MULT18X18D. router2 converged on every seed after 52
to 73 iterations, in 4.9 to 5.7 minutes. The routed figures in MHz:

| Seed | clk_sample (80) | clk_eth (125) | clk_ctl (50) | clk_adc (80) | clk_eth_rx (125) | Hold |
|---|---|---|---|---|---|---|
| 1 (committed) | 85.14 met | 136.63 met | 58.76 met | 205.17 met | 158.40 met | met, worst 0.394 ns |
| 2 | 88.46 met | 141.66 met | 58.59 met | 187.23 met | 167.93 met | met, worst 0.394 ns |
| 3 | 86.08 met | 131.53 met | 60.43 met | 207.90 met | 167.67 met | met, worst 0.394 ns |
| 4 | 91.73 met | 139.92 met | 63.04 met | 217.96 met | 157.88 met | met, worst 0.394 ns |

`make pnr-seeds` ends with

```
closure: committed seed 1 closed, 3 of 3 other seeds closed (2, 3, 4)
```

`clk_dac` is the forwarded DAC clock from the same PLL as `clk_sample`; its
output registers are I/O cells and its budget is in the I/O timing section
of the interface description. The worst paths of the committed seed, from
its summary:

```
worst clk_sample  11.75 ns, 35 steps, ends at control_unit.bridge.log_queue.write_gray
worst clk_eth      7.32 ns, 13 steps, ends at ethernet.parser.own_low
worst clk_ctl     17.02 ns, 91 steps, ends at core.cpu.redirect_pending_target
```

Every crossing is within its bound on every seed. The routed delay of each
listed crossing on seed 1 is in the crossing table of the interface
description (`make crossings-routed`, largest 9.55 ns for the event log
records into `clk_ctl`, against 12.50 ns).

The release run (`runs/release-checks`) places and routes the same netlist
on the same seeds from its own clean build folder.

## Margins and what limits them

The closing seeds leave 0.75 to 1.60 ns on `clk_sample` and 0.40 to 0.94
ns on `clk_eth`. Attempts 7 and 8 showed that a change anywhere in the design
moves the placement enough to lose a seed on paths that pass elsewhere:

- the registered count comparison of the event bridge, whose pop decision
  comes before the 48-bit subtraction (attempt 10 split it, not adopted);
- the 6.1 ns route to the clock enables of the MAC register crossing answer
  seen on one seed of attempt 8;
- the baseband halfband and shaping stages, the worst paths of seeds 2 and
  3 (1.20 and 0.88 ns to spare).

abc9 maps every cone against the delay of the longest path of the whole
netlist, so cones of a fast clock can be mapped deeper than needed, as the
Gray decode was. Only the Gray decode is protected by placed LUT4 cells.

## Not checked

The flow runs the hold check only for a seed that meets setup, so seeds
that missed setup in attempts 6 to 8 have no hold figure. Attempt 10 was
not routed.

`placement.png` is the committed seed 1 of attempt 9 from `make placement`:
path 0 red, path 1 green, observation blue, Ethernet orange, control unit
purple, control core cyan.
