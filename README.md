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

This is release 1.0. Its design is that of commit 2060726, which met every
clock and hold on all four seeds of the closing place-and-route run
(`runs/timing-closure`, attempt 9), and `make release` was run once from a
clean checkout of 59b00ed, whose design and flow inputs are the same
(`runs/release-1.0`). The commits after 2060726 change the benches, the
flow checks and the documents, not the design. Every figure below names the
run record that made it, and each record gives the commit it ran on. The
README figures come from main up to commit 26978e1: the model figures from 72f10bb
(`runs/closed-loop-release`) and the runs of the ADC clock in operation
(`runs/closed-loop-clock`), the top-level loop from 934e90a and fdc1eef
(`runs/tb-loop`), the place and route from 2060726 (`runs/timing-closure`)
the release run from 59b00ed and the netlist smoke test from 26978e1
(`runs/release-1.0`). Two targets are open:
the leakage improvement on some records of the spread carrier set, and the
loop at a 10 ppm ADC clock offset, which the specification excludes by
assuming a frequency-locked ADC clock; both are in the known issues.

The table below gives each target of the requirements, its state and the run
that shows it.

| Target | State | Figure | Run |
|---|---|---|---|
| Per-carrier EVM at most 2% rms, loop closed, 8 carriers per path | met in the model and in the RTL loop | model worst 0.13% (still ADC clock) and 0.38% (clock as in operation, 36 paths); RTL loop worst 0.096%, and 0.127% in the release run | `runs/closed-loop-release`, `runs/closed-loop-clock`, `runs/tb-loop`, `runs/release-1.0` |
| NMSE at most -40 dB | met in the model and in the RTL loop | model -44.8 to -65.1 dB; RTL loop -48.3 to -48.4 dB on both paths, -48.24 and -48.03 dB in the release run | same |
| Leakage at least 15 dB better than without predistortion, equal power | NOT MET on some records | model: 34 of 36 paths meet, spread set seed 1 path 0 at 12.0 dB; RTL loop: 30.1 and 32.3 dB in one release run, 11.8 dB on path 0 in the next, 27.1 to 30.6 dB on every carrier in the release run of release 1.0. Peak cancellation at its 9.0 dB threshold leaks above -56 dBc in about one 10 ms record in eight on the spread set | `runs/closed-loop-clock`, `runs/leakage-stretch`, `runs/tb-loop`, `runs/release-1.0` |
| Convergence within 20 blocks | met | model block 5 at the latest; RTL loop block 2 on both paths | same |
| Amplifier without predistortion no better than -25 dB NMSE at rated output | met, frozen in its own commit | -24.2 to -24.7 dB | `runs/amplifier-freeze` |
| RTL bit-exact with the model, both paths and table contents | met in simulation | top-level loop through the frozen amplifier with the two-path production firmware: every DAC word, u and x, ADC crossing word and table word equal, 0 mismatches; every unit against its model | `runs/tb-loop`, unit records |
| Linearizes both amplifiers with no host action after start-up | met in simulation | two-path firmware with the alignment on the core, 5.30 and 5.36 s per path, bit-exact with the model's alignment | `runs/fw-two-paths` |
| Fourth tap grows the predistorter by no more than a tenth | met | 3-tap build 36 cells larger than the 4-tap build after the registered multipliers, no RAM or multiplier added | `runs/predistorter-ooc` |
| Every clock met on the device at 80 MHz, hold too, two seeds of four | met | all four seeds: `clk_sample` 85.14 to 91.73 MHz, `clk_eth` 131.53 to 141.66 MHz, `clk_ctl` 58.59 to 63.04 MHz, `clk_adc` and `clk_eth_rx` above 157 MHz, worst hold slack 0.394 ns; committed seed 1 | `runs/timing-closure` |
| Reference loss mutes both DACs within 10 us | met in simulation | 0.022 us with the PLL unlock, 0.782 us by the clock monitor alone | `runs/tb-top-main` |
| Equal, fixed latency from FIFO to DAC | met in simulation | 38 of 38 top-level CI cases pass, each reset case checks the latency on both DACs | `runs/verif-open-items` |
| Correlator capture within 320k cycles (4 taps) | met | 157,693 cycles | `runs/observation-unit` |
| Adaptation block under 100 ms | met on the core against register models | 53.0 ms at 3 taps, 73.2 ms at 4 taps | `runs/fw-two-paths` |
| Top-level line coverage at least 90% | met | 95.15% with the two-path firmware (release run) | `runs/release-1.0` |

Resources of the committed seed of the closing run (attempt 9, seed 1,
2060726) beside the estimates of the requirements:

| Resource | Routed | Estimate |
|---|---|---|
| LUT4 (TRELLIS_COMB, of 83,640) | 41,211 cells, 22,622 LUT4 and 6,095 CCU2C from synthesis | 52,300 |
| Flip-flops | 32,408 | - |
| LUT RAM (TRELLIS_DPR16X4) | 704 | - |
| Block RAM (DP16KD, of 208) | 132 | 134 |
| Multipliers (MULT18X18D, of 156) | 92 | 112 |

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
amplifier (`tb-loop`). It ends with one line `make test: N passed, 0
failed`. `.ci/run` took 8 min 5 s on 15 cores in a clean clone with an
empty HOME at 260ce71, with 66 check targets.

The full-size runs are `make release`, outside CI: closed-loop figures for
every carrier set and tap count, the design-review model runs, out-of-context
timing of every unit on several seeds, full place and route on four seeds
judged by the closure bar, the bitstream of the committed seed, the routed
delay of every crossing, the smoke test on the synthesized netlist, the long
top-level testbench, coverage and four-state runs. It took about
82 minutes with `make -k -j8 release` (`runs/release-1.0`).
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

- Timing is met on every seed of the closing run with 0.75 to 1.60 ns to
  spare on `clk_sample` and 0.40 to 0.94 ns on `clk_eth`
  (`runs/timing-closure`, attempt 9). Attempts 7 and 8 lost seeds after
  changes elsewhere in the design, on the registered count comparison of
  the event bridge (its queue pop decision comes before the 48-bit
  subtraction), on a 6.1 ns route to the answer enables of the MAC register
  crossing, and the baseband halfband and shaping stages are the worst
  paths of two closing seeds. A design change must be closed again on four
  seeds.
- abc9 maps every cone against the delay of the longest path of the whole
  netlist, so the cones of a fast clock can be mapped deeper than they need
  be; it rebuilt the Gray decode of the carrier FIFO read position as a
  chain of 11 LUTs. Only that decode is protected, by LUT4 cells behind a
  port black box (`gray-decode-proof`).
- The flow runs the hold check only for a seed that meets setup, so the
  seeds that missed setup in attempts 6 to 8 have no hold figure.
- nextpnr does not time the path inside a MULT18X18D from its input to its
  output registers (`runs/primitive-modes`). It is 3.5 ns through the
  combinational block against the 12.5 ns period, which is the argument for
  its margin; no test covers it.
- The zero that the baseband LUT RAM delay lines read after a reset relies
  on words that are written only after the reset and hold their zero from
  configuration. GSR does not clear LUT RAM, so an upset of one of those
  words would show after the next reset.
- Block RAM use exceeds the estimates in some units: correlator 38 against
  24, control core 48 against 16 (64 KB of instruction memory for the
  two-path firmware with the alignment, 32 KB of data), and logic exceeds
  them in the Ethernet and FIFO block and the control block. The estimates
  were neither padded nor cut.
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
- Out of context, some seeds of the release run fall short of a third over
  their clock (`runs/release-1.0`): the control unit reaches 99.8 MHz on
  seed 2 of 2 against 106.7 MHz, on the registered count comparison of the
  event bridge after its queue pop decision; the Ethernet subsystem reaches
  158.7 MHz for `clk_eth` on seed 1 of 4 against 167 MHz, at the clock
  enables of the parser read address; the control core reaches 66.4 MHz on
  seed 1 of 4 against 67 MHz, the first place and route of its 64 KB
  instruction memory. The comparison of the event bridge can be split into
  two made side by side with the pop decision selecting the result, which
  the comparison proofs pass on; it was not adopted for release 1.0,
  because it changes the design that closed.

Function and figures of merit

- Leakage improvement is missed on one path of 36 in the closed-loop runs
  with the ADC clock as in operation (spread set, seed 1, path 0, 12.0 dB
  against 15 dB, `runs/closed-loop-clock`). Peak cancellation at its 9.0 dB
  threshold removes trains of peaks about 57 samples apart on the spread
  set, about 165 a second, and one 10 ms record in eight of its input leaks
  above -56 dBc (`runs/leakage-stretch`). Six 100 ms records of 36 also
  exceed the -59 dBc limit of peak cancellation on that set (worst
  -57.3 dBc), where DR-1 measured three quieter seeds. A threshold of 9.5 dB
  meets every target in the runs made, at the cost of half the peak
  reduction and of the headroom analysis; that change was not made.
- With one carrier 10 dB below the other seven of the clustered set, that
  carrier leaks -57.3 dBc from peak cancellation, above the -59 dBc limit
  (`runs/verif-open-items`, a failing release target).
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
- With both paths adapting, each path has a block every 106 ms at three
  taps and every 146 ms at four. A `clk_ctl` reset alone restarts the
  firmware from the identity table and discards the good tables on air.
- The fourth predistorter tap gives no measurable gain with the frozen
  amplifier, whose memory spans two samples.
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

Interfaces

- Every pin timing figure of the I/O budgets is assumed or taken from the
  timing database of nextpnr (`doc/interface`, I/O timing). The RGMII
  receive budget closes only if the receive clock reaches its input
  registers within 1.542 ns of its pin, which is not known, and RGMII
  transmit has 0.093 ns of margin on assumed figures.
- The DAC frame pin is single-ended and arrives about 0.83 ns after the
  LVDS clock pair, with 1.19 ns of setup margin on assumed figures.
- The three registers of the reference monitor divider are clocked from the
  reference on fabric routing, and their hold timing was not examined.
- Inputs other than `mdio_data` keep the device's weak pull-down, which was
  not reviewed against the board.

Verification

- `make release` was run once from a clean checkout (`runs/release-1.0`)
  and stopped on listed misses: the three `system-offset-*` runs at a 10
  ppm ADC clock offset, the peak-cancellation leakage with one carrier 10 dB
  low, `top_capture_timed_selector` in `tb-top-full`, and the out-of-context
  seeds of the control unit, Ethernet subsystem and control core named
  under timing. The correlator at seed 2 stopped at the 30-minute limit of
  the static placer at three and at four taps. The netlist smoke test
  stopped in the release run on its bench, which read nets that the netlist
  does not keep; it was mended in the bench alone and run again on the same
  design (4 of 4 cases, `runs/release-1.0`); the bench's probe function
  was merged afterwards and its netlist build only compiled, not run. The leakage figure of `tb-loop-release` depends on
  the 10 ms window evaluated; it passed in the release run and failed in one
  of two earlier runs.
- CI takes 8 to 10 minutes; `tb-top` (38 cases in three shards), `tb-loop`
  and `core-loop` take the longest.
- The top-level loop runs a test build of the production firmware
  (`LOOP_ALIGNMENT_FROM_HOST`) that takes each alignment and refinement from
  the host through `scratch` instead of the 5.3 s estimate on the core, which
  the top-level bench cannot simulate in reasonable time. The production
  image is byte-identical without the option. The on-core alignment is
  compared with the model only in `core-alignment`, on the model's captures
  against register models, not on captures from the top-level run.
- Only the spread carrier set at three taps, seed 1 and a still ADC clock
  was run through the top-level loop, and no slip, rollback, refused bank,
  re-alignment, held or no-signal state or coupler switch during a capture
  happened in it (`runs/tb-loop`). The loop's start-up takes about 94 ms of
  the 172 ms CI run.
- `top_capture_timed_selector` fails: the interface description says that a
  selector write taken at any time between the staging of a capture start
  and the end of that capture marks it invalid, but for a start staged 1 ms
  ahead the capture stays valid, because the settling time has run out
  before it begins. Either the rule is narrowed or the capture block
  changes; neither was done (`runs/verif-open-items`).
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
- The wrap cases move the counters in a jump, so no traffic or DAC output
  was compared across a wrap.
- The routed hold check uses nextpnr's clock model, which has no skew on
  the global clocks. The out-of-context unit runs report setup only.
- The netlist smoke test has no planted fault, because each run takes
  about 50 minutes.
- The peak-cancellation bench holds its input for two cycles, so it cannot
  catch a one-cycle misalignment of the per-cycle pipes.
- The Murphi models of the carrier FIFO flush were written after its RTL,
  where the requirements ask for them first.
- Icarus 13's `$isunknown` can report a fully known concatenation wider
  than 128 bits as unknown, which the four-state benches must avoid.
