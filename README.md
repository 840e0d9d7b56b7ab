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

Each figure below names the run record that made it, and each record
gives the commit it ran on. The model figures come from commit 72f10bb
(`runs/closed-loop-release`, re-run unchanged after the confirmation rule
change in `runs/review-adaptation-fixes`), the top-level testbench figures
from main at 5275cb8 and 1330f5a (`runs/tb-top-release`), and the full-device figures
from main at 5ede9ac (`runs/release-1`) and 429d2ab
(`runs/integration-analysis`).

The table below gives each target of the requirements, its state and the run
that shows it.

| Target | State | Figure | Run |
|---|---|---|---|
| Per-carrier EVM at most 2% rms, loop closed, 8 carriers per path | met in the model | worst 0.13% over 3 carrier sets, 3 and 4 taps, both paths | `runs/closed-loop-release` |
| NMSE at most -40 dB | met in the model | -48.0 to -65.1 dB | `runs/closed-loop-release` |
| Leakage at least 15 dB better than without predistortion, equal power | met in the model | smallest improvement 23.2 dB | `runs/closed-loop-release` |
| Convergence within 20 blocks | met in the model | block 2 in every run | `runs/closed-loop-release` |
| Amplifier without predistortion no better than -25 dB NMSE at rated output | met, frozen in its own commit | -24.2 to -24.7 dB | `runs/amplifier-freeze` |
| RTL bit-exact with the model, both paths | met in simulation | DAC words of both paths in every traffic case, 0 mismatches; every unit against its model | `runs/tb-top-release`, unit records |
| Table contents bit-exact | met | predistorter bench compares every table read; the core's table words equal the host build | `runs/predistorter-ooc`, `runs/core-loop` |
| Fourth tap grows the predistorter by no more than a tenth | met | +0.4% logic, no RAM or multiplier | `runs/predistorter-ooc` |
| Every clock met on the device at 80 MHz | NOT MET | `clk_sample` placement estimate 49.9 to 54.3 MHz, no seed routed | `runs/release-1`, `runs/integration-analysis` |
| Reference loss mutes both DACs within 10 us | met in simulation | 0.022 us with the PLL unlock, 0.782 us by the clock monitor alone | `runs/tb-top-main` |
| Equal, fixed latency from FIFO to DAC | met in simulation | 31 of 31 top-level cases pass, each reset case checks the latency on both DACs | `runs/tb-top-release` |
| Correlator capture within 320k cycles (4 taps) | met | 157,693 cycles | `runs/observation-unit` |
| Adaptation block under 100 ms | met on the core against register models | 52.6 ms at 3 taps, 88.5 ms at 4 taps with the stride-1 correlator count | `runs/core-loop` |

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
Yosys and packs it for the device with nextpnr. It ends with one line
`make test: N passed, 0 failed`. `.ci/run` took 8 min 20 s on 15 cores in
a clean clone with an empty HOME at main 9f497d0, with 53 check targets.

The full-size runs are `make release`, outside CI: closed-loop figures for
every carrier set and tap count, the design-review model runs, out-of-context
timing of every unit on several seeds, full place and route on four seeds,
the bitstream, the long top-level testbench, coverage and four-state runs.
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

- Full-device timing is not met. With every unit present, router1 did not
  finish routing on any of four seeds, and the placement estimates were
  49.9 to 54.3 MHz for `clk_sample` and 100 to 119 MHz for `clk_eth`
  (`runs/release-1`). Without the observation path and the control core the
  estimate was about 88 MHz (`runs/branches-1`). Every unit meets its
  out-of-context target of about 107 MHz (167 MHz for the MAC) alone, so the
  loss lies in the integration and its critical paths are not yet known.
  Without the floorplan the placement estimate is the same and router2
  levels off at about 5,500 overused wires (`runs/integration-analysis`),
  so the congestion comes from the units added last, which hold 81 block
  RAMs and 32 multipliers in the few RAM and multiplier rows.
- No bitstream of a timing-clean design exists, so the release items that
  depend on it (routed delays of every crossing, hold on a complete routing,
  the bitstream) are open.
- The Ethernet MAC meets 167 MHz out of context on one seed of four
  (164.4 to 164.7 MHz on the others), limited by a block RAM without its
  output register (`runs/ethernet-timing`).
- Block RAM use exceeds the estimates in some units: correlator 38 against
  24, control core 32 against 16 (its memories are 32 KB each, because the
  shared firmware needs 25.3 KB of code and 24.3 KB of data), and logic
  exceeds them in the baseband path (6,112 cells per path against 4,900),
  the Ethernet and FIFO block and the control block. The estimates were
  neither padded nor cut.
- The carrier settings block grew from 540 to 2,030 LUT4 per path when it
  gained the staging and committed sets (`runs/review-top-fixes`).

Verification

- The top-level testbench does not yet cover DR-7 (a selector write during a
  capture) at the top level, nor the firmware loop on the real top level.
  The loop was tested on the core against a C++ model of the register
  blocks (`runs/core-loop`).
- The top-level testbench covers 90.88% of the lines against a floor of
  90% (`runs/tb-top-release`). The control core and the observation path
  are exercised little there (`core_cpu.sv` alone misses 171 lines).
- At the top level only the Ethernet bridge issues requests, so the
  per-master event time is checked in the control unit bench only. The
  time-out of an operation cut by a `clk_ctl` reset was never exercised,
  and no top-level case makes an access in the first cycle after an
  Ethernet reset.
- `cdc_handshake` can deliver a value twice if its destination is reset
  during the return phase, which no document states yet.
- The routed hold check uses nextpnr's clock model, which has no skew on
  the global clocks.
- The closed-loop figures were run with 0 ppm ADC clock offset. No slip or
  restart happened inside a capture in any closed-loop run.
- Only one seed was run for the adjacent and clustered carrier sets.
- The symbol count wrap (2.76 days) and the sample count wrap (81 days) are
  specified but not simulated.
- The Murphi models of the carrier FIFO flush were written after its RTL,
  where the requirements ask for them first.

Function

- The fourth predistorter tap gives no measurable gain with the frozen
  amplifier, whose memory spans two samples.
- The smallest leakage improvement is bounded by the leakage of peak
  cancellation itself, which moved between -63 and -76 dBc from record to
  record. Peak cancellation reduces the peak-to-average ratio by just under
  1 dB at the 9.0 dB threshold that the leakage limit allows.
- A carrier change mutes the carrier for one slot (14.17 ms) while the
  filters drain, so the first slot after every reset is silent.
- The production firmware loop adapts path 0 only, and does no alignment,
  I/Q estimate or coupler switching. Those are left to the host. The active
  bank must hold a table before the core is released.
- The four-tap adaptation block takes 88.5 ms of its 100 ms budget in
  `runs/core-loop`, which still uses the correlator count of every sample
  (315,479 cycles). The stride-2 correlator takes 157,693 cycles, so the
  block should be about 16 ms shorter, which was not re-measured.
- After repeated rollbacks the firmware does not stop solving or re-align,
  and a refused bank is on air for one block before it is rolled back.
- The occupancy slip check can report a missed ADC edge late, or miss it,
  if it falls in the same two windows as an opposite phase step of the other
  sampler (`runs/review-top-fixes`).
- MDIO is not built, and its pins are tied off.
- The RGMII receive timing budget is not computed, because the clock
  insertion figures of the device are not available here. Every pin timing
  figure of the interface budgets is assumed.
- Peak-cancellation leakage was measured in the 25 kHz neighbours only, not
  at 50 kHz and beyond, and with equal carrier levels (`runs/cfr-leakage`).
- A register operation cut short by a `clk_ctl` reset is answered over
  Ethernet as "outcome unknown", and a table write in the cycle that
  `reset_ctl` asserts may or may not land.
- The out-of-context unit runs report setup only, so hold was checked only
  on the routed transmit-path runs of `runs/branches-1`.
- The settling time default of 25.6 us assumes that the coupler switch
  settles well within it, which the board must confirm.
