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

FIGURES_COMMIT

The table below gives each target of the requirements, its state and the run
that shows it.

| Target | State | Figure | Run |
|---|---|---|---|
| Per-carrier EVM at most 2% rms, loop closed, 8 carriers per path | met in the model | worst 0.13% over 3 carrier sets, 3 and 4 taps, both paths | `runs/closed-loop-release` |
| NMSE at most -40 dB | met in the model | -48.0 to -65.1 dB | `runs/closed-loop-release` |
| Leakage at least 15 dB better than without predistortion, equal power | met in the model | smallest improvement 23.2 dB | `runs/closed-loop-release` |
| Convergence within 20 blocks | met in the model | block 2 in every run | `runs/closed-loop-release` |
| Amplifier without predistortion no better than -25 dB NMSE at rated output | met, frozen in its own commit | -24.2 to -24.7 dB | `runs/amplifier-freeze` |
| RTL bit-exact with the model, both paths | met in simulation for the transmit path | 1.2 M DAC words per path per case, 0 mismatches | `runs/tb-top-release` |
| Table contents bit-exact | met at unit level | predistorter bench, table reads compared | `runs/predistorter-ooc` |
| Fourth tap grows the predistorter by no more than a tenth | met | +0.4% logic, no RAM or multiplier | `runs/predistorter-ooc` |
| Every clock met on the device at 80 MHz | NOT MET | see known issues | PNR_RUN |
| Reference loss mutes both DACs within 10 us | met in simulation | 1.5 us | `runs/tb-top-release` |
| Equal, fixed latency from FIFO to DAC | met in simulation | checked after every reset case | `runs/tb-top-release` |
| Correlator capture within 320k cycles (4 taps) | met | 315,479 cycles | `runs/observation-unit` |
| Adaptation block under 100 ms | met, firmware measured on the core | 54.1 ms firmware at 4 taps, 86.8 ms with capture and correlation estimated | `runs/core-unit` |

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
`make test: N passed, 0 failed`, and takes about CI_TIME on 15 cores.

The full-size runs are `make release`, outside CI: closed-loop figures for
every carrier set and tap count, the design-review model runs, out-of-context
timing of every unit on several seeds, full place and route on four seeds,
the bitstream, the long top-level testbench, coverage and four-state runs.
The Murphi models of the bank swap and carrier FIFO flush protocols run with
`make model` (Debian package rumur).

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

KNOWN_ISSUES
