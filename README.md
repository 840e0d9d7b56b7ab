# flagtail-dpd

FPGA image of a two-path, sixteen-carrier TETRA base-station transmitter on an
LFE5U-85F, speed grade 7, in CABGA554. Each path carries up to eight
pi/4-DQPSK carriers at 18 ksym/s, shaped by a root-raised-cosine filter,
placed anywhere in a 5 MHz span, combined at 40 MS/s, clipped by peak
cancellation and predistorted by a lookup-table memory polynomial before its
DAC. One observation receiver brings back either amplifier's output, and a
control core written here (RV32IM) fits new gain tables from block
least-squares statistics. Carrier symbols and register traffic arrive over
gigabit Ethernet.

The design is described in three documents:

| Document | Contents |
|---|---|
| `doc/specification.rst` | every unit, its formats, rounding, latency and the derived sizes, clocks and resets, figures of merit, the test plan |
| `doc/interface.rst` | pins and banks, register map, Ethernet frames, stream ports, contention rules |
| `doc/design_review.rst` | each fault found by the reviews, its fix and the test or run that covers it |

The bit-exact reference model is a C++17 library in `model/` with the
behavioral amplifier and channel, the firmware calculations in shared C in
`firmware/dsp/`, and the closed-loop driver `flagtail_model`.

## Status

This is release 2.1, the four-tap image of release 2.0 with five repairs:
bank swaps and confirms no longer clear the transmit enables, a frame cut
by the receive reset is counted as dropped, the timed `clk_eth` reset no
longer resets the PHY, the ADC inputs are terminated on die, and the routed
hold check covers block RAM, multiplier and I/O registers
(`runs/reset-repairs`). To close timing, the carrier settings enables are
registered a cycle ahead and the router's timing-driven rip-up is on. The
design is that of commit 4fa1a72, which met every clock and hold on all
four seeds (`runs/timing-closure-3`), and `make release` was run once from
a clean checkout of 4fa1a72 (`runs/release-2.1`). The commits after
4fa1a72 change the documents, the run records and the generated crossing
table, not the design. Every figure below names the run record that made
it, and each record gives the commit it ran on. The README figures come
from main up to commit aede89d: the model figures from dadcb7c
(`runs/cfr-operating-point`, all 36 closed-loop paths at the 9.75 dB
operating point) and ed455f2 (`runs/closed-loop-records`, every 10 ms
record of 700 ms), and the place and route, top-level loop, coverage and
unit timing from the release run at 4fa1a72. Since ed455f2 the model and
firmware have changed only by the refusal of a block without reference
energy (fc12ba4), which those runs, with every carrier on, do not reach.
Two targets are open: the leakage improvement on 5
of 2,100 records of 10 ms of the closed loop, where peak cancellation
leaks, and the loop at a 10 ppm ADC clock offset, which the specification
excludes by assuming a frequency-locked ADC clock. Both are in the known
issues with the weaker points of this release.

The table below gives each target of the requirements, its state and the run
that shows it.

| Target | State | Figure | Run |
|---|---|---|---|
| Per-carrier EVM at most 2% rms, loop closed, 8 carriers per path | met in the model and in the RTL loop | model worst 0.153% over 36 paths (ADC clock as in operation); records runs worst 0.46% over 2,100 records of 10 ms; RTL loop worst 0.101% on the spread and clustered sets at four taps | `runs/cfr-operating-point`, `runs/closed-loop-records`, `runs/release-2.1` |
| NMSE at most -40 dB | met in the model and in the RTL loop | model -47.27 to -60.59 dB over 36 paths, worst -46.2 dB over 2,100 records; RTL loop -47.72 to -48.05 dB (spread) and -52.88 to -53.37 dB (clustered) at four taps | same |
| Leakage at least 15 dB better than without predistortion, equal power | NOT MET on 5 of 2,100 records of 10 ms | model: smallest improvement 22.50 dB over 36 paths of one 10 ms record each; records runs: 25 of 30 paths meet it on all 70 records; three records improve by only 10.87 to 13.56 dB and two leak -58.5 dBc at the predistorter input; RTL loop 27.96 to 31.35 dB (spread) and 34.50 to 40.63 dB (clustered) on every carrier of one 10 ms record a path | same |
| Convergence within 20 blocks | met | model block 18 at the latest (spread seed 3 path 1, see the known issues); RTL loop block 2 on both paths of both sets | same |
| Amplifier without predistortion no better than -25 dB NMSE at rated output | met, frozen in its own commit | -24.2 to -24.7 dB | `runs/amplifier-freeze` |
| RTL bit-exact with the model, both paths and table contents | met in simulation | top-level loop at four taps through the frozen amplifier with the two-path production firmware, on the spread and clustered sets, with a `clk_ctl` reset, four loop faults and the counter wraps: every DAC word, u and x, ADC crossing word and table word equal; every unit against its model | `runs/release-2.1`, `runs/ctl-reset-resume`, `runs/loop-faults`, `runs/wrap-traffic` |
| Linearizes both amplifiers with no host action after start-up | met in simulation | two-path firmware with the alignment on the core, 5.30 and 5.36 s per path, bit-exact with the model's alignment; a `clk_ctl` reset resumes each path from its checked record | `runs/fw-two-paths`, `runs/ctl-reset-resume` |
| Loss of the observation clock or a failed solve freezes the tables while transmission continues | met in simulation | ADC clock stopped inside a capture, solve refused with the carriers off, bank refused after a 6 dB coupler drop, each through the top-level loop | `runs/loop-faults` |
| Fourth tap grows the predistorter by no more than a tenth | met | one predistorter 288 LUT4 at four taps against 325 at three, equal CCU2C, flip-flops, LUT RAM, block RAM and multipliers | `runs/four-taps` |
| Every clock met on the device at 80 MHz, hold too, two seeds of four | met | all four seeds: `clk_sample` 80.03 to 83.42 MHz, `clk_eth` 148.15 to 154.89 MHz, `clk_ctl` 57.90 to 60.28 MHz, worst hold slack 0.228 ns with block RAM and multiplier registers checked; the release run reproduced these figures exactly | `runs/timing-closure-3`, `runs/release-2.1` |
| Reference loss mutes both DACs within 10 us | met in simulation | 0.022 us with the PLL unlock, 0.782 us by the clock monitor alone | `runs/tb-top-main` |
| Equal, fixed latency from FIFO to DAC | met in simulation | 44 of 44 top-level CI cases pass, each reset case checks the latency on both DACs, and the latency holds across the counter wraps | `runs/wrap-traffic`, `runs/release-2.1` |
| Correlator capture within 320k cycles (4 taps) | met | 157,693 cycles | `runs/observation-unit` |
| Adaptation block under 100 ms | met on the core against register models | 73.2 ms at 4 taps, 74.9 ms with the resume record | `runs/fw-two-paths`, `runs/ctl-reset-resume` |
| Top-level line coverage at least 90% | met | 95.28% with the two-path firmware (release run) | `runs/release-2.1` |

Resources of the committed seed of the closing run (attempt 3, seed 1,
4fa1a72, the design of release 2.1) beside the estimates of the
requirements and releases 2.0 and 1.0:

| Resource | Release 2.1 | Release 2.0 | Release 1.0 | Estimate |
|---|---|---|---|---|
| LUT4 (TRELLIS_COMB, of 83,640) | 41,847 cells, 22,764 LUT4 and 6,160 CCU2C from synthesis | 41,778 cells, 22,751 LUT4 and 6,136 CCU2C | 41,211 cells, 22,622 LUT4 and 6,095 CCU2C | 52,300 |
| Flip-flops | 32,514 | 32,449 | 32,408 | - |
| LUT RAM (TRELLIS_DPR16X4) | 758 | 758 | 704 | - |
| Block RAM (DP16KD, of 208) | 134 | 134 | 132 | 134 |
| Multipliers (MULT18X18D, of 156) | 92 | 92 | 92 | 112 |

## Running

The test command, which `.ci/run` calls after installing its Debian packages,
is

```
make -j8 test
```

It lints every unit, runs the model tests and a short closed loop, runs the
unit testbenches against the model bit for bit, the top-level testbench with
short frames, resets and drifting clocks, the planted-fault table
(`tests/mutations.tsv`), the document build, synthesizes the whole design with
Yosys and packs it for the device with nextpnr. It also runs one adaptation
block of the production firmware on the real top level through the frozen
amplifier (`tb-loop`), and the loop with a host coupler write inside a
capture (`tb-loop-faults`). It ends with one line `make test: N passed, 0
failed`. `.ci/run` took 6 min 42 s on 15 cores in a clean clone with an
empty HOME at aa52e30, with 71 check targets, beside the release run
(`runs/release-2.1`).

The full-size runs are `make release`, outside CI: closed-loop figures for
every carrier set and tap count, the design-review model runs, out-of-context
timing of every unit on several seeds, full place and route on four seeds
judged by the closure bar, the bitstream of the committed seed, the routed
delay of every crossing, the smoke test on the synthesized netlist, the long
top-level testbench with the loop fault, reset and wrap runs, coverage,
and four-state runs. It took 44 minutes with `make -k -j8
release` (`runs/release-2.1`). `make records` runs the closed loop with
every 10 ms record of 700 ms judged, for every carrier set, tap count and
seed, about 90 minutes a run, and `make results` runs both and the
model study of peak trains (`make cfr-trains`).
The Murphi models of the bank swap and carrier FIFO flush protocols run with
`make model`, which `make release` includes (Debian package rumur).

`build/` holds every output and is never committed.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of every unit, one folder per unit |
| `model/` | reference model library, tests and command-line tools |
| `firmware/` | shared C of the firmware calculations, runtime and programs of the control core |
| `tests/` | unit testbenches, the top-level testbench, committed test inputs in `tests/cases/` |
| `flow/` | synthesis, pin plan generator and constraints, place-and-route scripts |
| `verif/murphi/` | protocol models |
| `scripts/` | figures of merit, planted-fault runner, document check |
| `runs/` | a short record of every run that decided something, with report excerpts |
| `mk/` | make fragments, one per unit |

## Known issues

Each item below is a missed target, a failing or missing check, or a
weakness found by a review, a probe or a run. Each names its cause.

Timing and resources

- The image closes on all four seeds (`runs/timing-closure-3`), but
  `clk_sample` only by 0.03 to 3.42 MHz (80.03 MHz on seed 2, 80.97 MHz on
  the committed seed 1), against 0.89 to 7.18 MHz in release 2.0. The paths
  near the limit are single long routes in units that no recent change
  touched, and closure needed the router's timing-driven rip-up
  (`--tmg-ripup`), which nextpnr calls experimental. Without it the same
  netlist missed `clk_sample` on seed 1 at 77.40 MHz. Each design change
  moves the whole placement, so a change must be closed again on four
  seeds. The registered MAC register writes (SR2-15 in the design review
  record) are not in the image, because `clk_eth` meets on every seed
  without them.
- abc9 maps every cone against the delay of the longest path of the whole
  netlist, so the cones of a fast clock can be mapped deeper than they need
  be; it rebuilt the Gray decode of the carrier FIFO read position as a
  chain of 11 LUTs. Only that decode is protected, by LUT4 cells behind a
  port black box (`gray-decode-proof`). A change of five I/O cells moved
  the synthesized netlist by 9 LUT4 and 10 CCU2C (`runs/io-budgets`).
- nextpnr does not time the path inside a MULT18X18D from its input to its
  output registers (`runs/primitive-modes`). It is 3.5 ns through the
  combinational block against the 12.5 ns period, which is the argument for
  its margin; no test covers it.
- The zero that the baseband LUT RAM delay lines read after a reset relies
  on words that are written only after the reset and hold their zero from
  configuration. GSR does not clear LUT RAM, so an upset of one of those
  words would show after the next reset.
- Block RAM use exceeds the estimates in some units: correlator 40 against
  24, control core 48 against 16 (64 KB of instruction memory for the
  two-path firmware with the alignment and the resume record, 32 KB of
  data), and logic exceeds them in the Ethernet and FIFO block and the
  control block. The estimates were neither padded nor cut.
- The carrier settings block grew from 540 to 2,030 LUT4 per path when it
  gained the staging and committed sets, and its settings registers (about
  768 flip-flops per path) stay in flip-flops, because several carriers can
  be written in one cycle.
- The DP16KD output register behaviour and the block models of the
  multiplier and block RAM wrappers come from the cell declarations, not
  from the vendor's models or silicon. Two block RAM wrappers remain:
  `block_ram` in the Ethernet unit (two write ports, 2048 x 9 columns) and
  `ram_dual_port_registered` in the DSP units. The DP16KD declaration and the
  ports of LUT4 are taken from the installed Yosys cell library into
  `build/` at build time.
- Memories still without an output register: the capture buffers and the
  correlator accumulators (their outputs are registered in the fabric
  before any logic), the correlator and predistorter address ROMs, the peak-cancellation pulse
  RAMs, the shaping coefficients and the reciprocal square-root ROM. Moving
  the shaping coefficient table onto the registered wrapper left the static
  placer at a 33% block RAM overlap, so it was reverted; the cause was not
  found.
- Out of context every unit met a third over its clock on every seed of
  its target in the release run, but the control core only just, at
  67.79 MHz against 67 MHz (seed 1) (`runs/release-2.1`).

Function and figures of merit

- Peak cancellation runs at a 9.75 dB threshold (code 80354), where it
  limits only rare peaks: over 670 ms the level exceeded with probability
  1e-4 is 8.97 dB above the rms with and without it, and the largest peak
  falls from 10.04 to 9.75 dB. At 9.0 dB, the threshold of release 1.0,
  trains of peaks leaked above the leakage target. Cancelling a train as
  one event was argued against, then studied in the model
  (`runs/cfr-operating-point`, `runs/cfr-trains`).
- The -59 dBc limit of peak cancellation is shown for a carrier up to
  10 dB below the others on traced records and up to 16 dB on stand-in
  records. With a carrier 20 dB low one stand-in record leaks -59.99 dBc.
- Above 75,306 (9.19 dB over -14 dBFS) the order-4 basis part of the
  correlator saturates, and above 77,824 the order-3 part, below the
  9.75 dB output bound of 81,848. The RTL and the model clip alike, so every
  figure includes it. A model probe without the clipping moved the NMSE by
  0.45 dB at most. Holding those powers one bit lower was not built.
- Path 1 of spread seed 3 converges only at block 18 of 20 in the model, at
  both thresholds and tap counts: the bank of block 16 was solved from
  captures that reached table entry 130, and the expansion extrapolates it
  over the entries that block 17 reaches (-34.3 dB).
- The leakage target is missed on 5 of 2,100 records of 10 ms in the
  closed loop at four taps (`runs/closed-loop-records`). Three records of
  the spread sets hold a train of 11 to 16 cancelled peaks 57 samples
  apart; their predistorter input leaks up to -52.9 dBc and their
  improvement falls to 10.87 dB (spread seed 2 path 1 record 36), 11.44 dB
  and 13.56 dB. Two records of the clustered sets with seed 3 hold one peak
  up to 0.50 dB over the threshold and leak -58.5 dBc at the input, above the
  -59 dBc limit of peak cancellation, while improving by 18.6 and 21.1 dB.
  Three attempts are recorded: pulse weights by carrier level and a 64-tap
  pulse (`runs/cfr-operating-point`), and the thresholds 9.0, 9.5 and
  9.75 dB (`runs/leakage-stretch`, `runs/closed-loop-records`). The
  threshold of 9.75 dB was chosen on traces of the first 700 ms of each
  path, where no record exceeded the limit. A fourth, a model study of one
  9,340-tap pulse per group of peaks, brings the five records to -72.4 dBc
  or lower, but raises the EVM of the cancellation to 1.07% on one record
  and would take 23 block RAMs, 14 multipliers and 171.5 us more a path,
  so it was not built (`runs/cfr-trains`; `make cfr-trains`, outside CI
  and the release, fails on that EVM). The records runs were made at four
  taps only, and the adjacent set meets every record.
- Over 700 ms the DAC peak reaches 0.790 of full scale (spread seed 2 path
  1), 1.1 dB under the 0.9 output limit of the firmware, at an amplifier
  drive of 1.26. One record of the adjacent set keeps a peak 0.18 dB over
  the threshold, beyond the 0.16 dB that the output bound allows; it was
  not traced.
- At a 10 ppm offset of the ADC clock every block is left unsolved and the
  loop never converges (`system-offset-*`, failing release targets). The
  loop relies on the ADC clock being frequency-locked, as the
  specification assumes. Phase wander limits the measured residual to about
  -36 to -41 dB, so about half of new banks are rolled back, and each
  refused bank is on air for one block.
- The alignment of one path takes 5.30 s on the core (`runs/fw-two-paths`),
  so a slip, restart or reset of either side of the crossing costs both
  paths about 10.6 s on their last good tables, and after release path 1
  starts its first block about 11 s in. Moving the fit and lag sums into the
  capture block would bring it to about 0.1 s by calculation; that was not
  built.
- With both paths adapting, each path has a block every 146 ms at four
  taps. A bank refused by its confirmation stays on the air for one block,
  113.98 ms in the top-level run (`runs/loop-faults`).
- After a `clk_ctl` reset a path whose record fails its checks is held on
  its last good bank and no longer adapts until the host stops and starts
  it (`runs/ctl-reset-resume`).
- The fourth predistorter tap gives no measurable gain with the frozen
  amplifier, whose memory spans two samples (`runs/four-taps`,
  `runs/cfr-operating-point`).
- A carrier change mutes the carrier for one slot (14.17 ms) while the
  filters drain, so the first slot after every reset is silent.
- The occupancy slip check can report a missed ADC edge late, or miss it,
  if it falls in the same two windows as an opposite phase step of the other
  sampler (`runs/review-top-fixes`).
- A write frame of the MDIO master cut by a timed `clk_ctl` reset is
  completed by the PHY with the remaining bits read as ones. The host must
  wait for busy to read 0 first.
- A register operation cut short by a `clk_ctl` reset is answered over
  Ethernet as "outcome unknown", and a table write in the cycle that
  `reset_ctl` asserts may or may not land. A MAC register read in flight
  when an Ethernet reset starts waits 20 us for its answer.
- The SPI register accepts dividers 0 and 1, but with the assumed device
  timing the read data needs a divider of 2 or more.
- The settling time default of 25.6 us assumes that the coupler switch
  settles well within it, which the board must confirm.
- The peak-cancellation specification says that the control core computes
  the pulse, while the control core and the loop bench have the host write
  it, so the per-carrier weights are the host's to set.
- When `reset_eth_rx` clears the write pointer of the elastic buffer, the
  read side could take stale entries if that change crosses into `clk_eth`
  before `rx_abort`. The margin is about one cycle of `clk_eth` and was
  reasoned, not simulated at every phase. A byte pair `55 D5` inside a frame
  right after the release could also start a false frame, which its FCS
  then rejects and counts.

Interfaces

- Every pin timing figure of the I/O budgets is assumed or taken from the
  timing database of nextpnr, which gives constant I/O delays and no global
  network delay (`runs/io-budgets`). The RGMII receive budget leaves
  0.064 ns setup and 0.202 ns hold with the receive inputs through DELAYG,
  on a delay cell mismatch assumed at 0.5 ns, and needs the PHY's receive
  delay on. RGMII transmit leaves 0.193 ns at the FPGA pins and 0.093 ns at
  the PHY pins with the PHY's transmit delay on. A transmit clock forwarded
  from a 90-degree PLL phase would leave 0.293 and 0.393 ns; it was
  budgeted, not built. No PHY is named.
- The release 1.0 bitstream set all eight ADC input delays to 0 taps,
  because nextpnr took the numeric default DEL_VALUE in place of the tap
  count of the centred mode. Releases 2.0 and 2.1 set 39 taps. No hardware
  was measured with either.
- The DAC frame pin is single-ended and arrives about 0.83 ns after the
  LVDS clock pair, with 1.19 ns of setup margin on assumed figures.
- Inputs other than `mdio_data` keep the device's weak pull-down, which was
  not reviewed against the board.
- The PHY reset pulse of 10 ms after power-up or a lock of the Ethernet
  PLL is an assumed figure, to be checked against the PHY fitted. A host
  that sets `phy_control` bit 0 over Ethernet cuts its own link and cannot
  clear the bit over it; only another bus master, the board reset or a
  loss of the Ethernet PLL can. No document asks the board for a pull-down
  on `phy_reset_n` while the FPGA configures.
- The ADC pairs are terminated by the on-die 100-ohm resistors, and the
  board fits none. No hardware was measured with them.
- The I/O timing text describes the transmit-enable pins as levels from
  `clk_ctl` registers, but each is gated by the Ethernet PLL lock outside
  any register.

Verification

- `make release` was run once from a clean checkout (`runs/release-2.1`)
  and stopped only on the listed misses: the three `system-offset-*` runs
  at a 10 ppm ADC clock offset.
- `make records` (every 10 ms record of 700 ms) ran at four taps only. It
  is kept out of `make release` because each of its 30 runs takes about 90
  minutes.
- CI took 5 min 5 s in a clean clone at 70ed6ab and 6 min 42 s beside the
  release run at aa52e30 (`runs/release-2.1`). Earlier runs on another machine of 15 cores took
  13 to 21 minutes. `tb-top` (44 cases in three shards), `tb-loop`,
  `tb-loop-faults` and `core-loop` take the longest.
- The top-level loop runs a test build of the production firmware
  (`LOOP_ALIGNMENT_FROM_HOST`) that takes each alignment and refinement from
  the host through `scratch` instead of the 5.3 s estimate on the core, which
  the top-level bench cannot simulate in reasonable time. The production
  image is byte-identical without the option. The on-core alignment is
  compared with the model only in `core-alignment`, on the model's captures
  against register models, not on captures from the top-level run, and the
  alignment after a slip in the loop fault cases also comes from the host.
- The top-level loop fault cases do not reach the no-signal state, a pivot,
  gain, peak or residual refusal, an ADC clock stop shorter than the clock
  monitor's window or one during a decision or a hand-over
  (`runs/loop-faults`). `tb-loop-faults-planted` requires each planted case
  to fail but not which checks fail, which were compared by reading the
  logs, and `top_loop_empty_solve` has no planted fault of its own.
- The CI leakage checks at the 9.75 dB operating point hold one or two
  peaks per record, so the pulse is checked at 9.0 dB
  (`cfr-leakage-pulse-check`).
- The figures of `scripts/figures.py` change in their last bits with the
  memory alignment of the FFT input and with the OpenBLAS thread count, so
  a figure can differ in its last bits between `system-records-check` (two
  threads) and the record runs (one thread) (`runs/closed-loop-records`).
- The eighteen-run comparison of three and four taps at 9.0 dB in
  `runs/four-taps` rests on logs that were lost with a machine; the same
  comparison at 9.75 dB is in `runs/cfr-operating-point`.
- The crossing check matches crossings by instance names, so a new raw path
  into a register of an already listed synchronizer from the same source
  clock would not be flagged.
- The routed crossing delays stop at the pin of the sampling register and
  include no setup time. A LUT RAM word is timed from the RAM output, not
  from its write clock, a block RAM crossing by the write-port path inside
  the writing clock, and the clock-to-output of a multiplier register comes
  from nextpnr's model of CLK0 whichever pin clocks it. A registered
  ALU54B, which the design does not use, is refused by the check.
- The proofs of the count comparisons made a cycle ahead
  (`runs/compare-ahead-proof`) run in one clock, with the `clk_ctl` side
  and the FIFOs of the event bridge cut to free values, so the
  qualification of the swap time and of the queue word by their crossings
  is taken as given there. Only the comparisons are proved; what the units
  do with them is checked in simulation.
- `core-loop` runs the firmware against register models written with it,
  so it is not an independent test, and in CI it uses a build with two
  captures per fit and lags 0 to 63. The full production image is compared
  with the model only in `core-alignment`, outside CI.
- The routed hold check uses nextpnr's clock model, which has no skew on
  the global clocks. It times every register input that has a hold check
  in the SDF (flip-flops, LUT RAM, block RAM ports, multiplier registers
  and I/O registers) against the paths launched from registers in the same
  clock. It fails when a hold check, or a register output that drives a
  net, has no net on its clock pin. Paths between two clocks are not
  hold-checked. A clock is known by the pin that drives it, so one clock
  reaching registers through two buffers would be taken as two. The I/O
  register figures (0.600 ns at worst) come from nextpnr's fixed model of
  the delay cell and input register, not from a routed path. The
  out-of-context unit runs report setup only.
- The top-level bench and the netlist smoke test run the PHY reset count of
  the bench-clocked build (1,250 cycles, 10 us). The production count of
  10 ms runs only in `ethernet-phy-reset`, on the timer alone.
- No run sweeps the receive reset across every byte of a frame. The cut
  frame cases keep every frame 100 ns or more from a reset edge, and the
  edges at the start delimiter and the verdict were reasoned cycle by cycle.
- The netlist smoke test has no planted fault, because each run takes
  about 50 minutes.
- The peak-cancellation bench holds its input for two cycles, so it cannot
  catch a one-cycle misalignment of the per-cycle pipes.
- The Murphi models of the carrier FIFO flush were written after its RTL,
  where the requirements ask for them first.
- Icarus 13's `$isunknown` can report a fully known concatenation wider
  than 128 bits as unknown, which the four-state benches must avoid.
