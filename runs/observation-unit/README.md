# observation-unit: receiver, alignment, capture and correlator against the model

`make observation-correlator-3 observation-correlator-4 observation-chain
observation-path observation-xcheck` builds each Verilator testbench against the
model library and runs it. Together with `observation-lint` and
`observation-rom-check` they took 1 min 50 s from an empty build folder with
two compile jobs, and all passed on commit 65488ad.

The correlator start-to-done count is the DR-13 figure. At four taps it is
315,479 `clk_sample` cycles, 1.4% under the 320,000 limit, and it does not
depend on the data.

```
correlator with 3 taps
pass   start to done under 320k clk_sample cycles                             184375
pass   two captures: 135 Gram and cross sums equal the model                       0
pass   reset in mid-capture leaves the unit idle at once                           0
correlator with 4 taps
pass   start to done under 320k clk_sample cycles                             315479
pass   capture after reset: 230 Gram and cross sums equal the model                0
pass   alignment output equals the model, all delays, fractions, gains, reset              0
pass   captured y equals the model, settings changed in the capture                0
ok   four-state control after reset           0 of 3000 cycles with an unknown control bit
```

The faults found while bringing the testbenches up are listed below with their
fixes.

| Bench | Symptom | Cause | Fix |
|---|---|---|---|
| chain | Q part one sample ahead of I from the first output | the decimated sample was reloaded in the second cycle, which the I/Q stage still reads | hold it outside the half-band strobe |
| chain | u zero after sample 2046 | written-sample count wrapped at 11 bits | 12-bit count, held at 2048 |
| chain | one extra output after a reset | stage tags of the gain and Horner stages survived the reset | clear every tag in reset |
| path | y off by about a sample, u wrong before the delay change | the testbench staged two writes on one strobe, which the event bridge never does | one write per strobe in the testbench |
| xcheck | `corrected_valid` unknown in 4 cycles after release | receiver stage tags had no reset | clear them in reset |

`make observation-faults` plants four faults in copies of the RTL and
rebuilds the testbench that covers each. All four were caught on commit 65488ad
(2 min 49 s):

```
caught basis rounding: FAIL   first capture: 135 Gram and cross sums equal the model                     81
caught lane carry dropped: FAIL   first capture: 135 Gram and cross sums equal the model                    120
caught half-band tap: FAIL   receiver output equals the model, with settings changes and a restart           1186
caught cleared line emulation: FAIL   alignment output equals the model, all delays, fractions, gains, reset              1
```

`make observation-coverage` builds the testbenches with `--coverage-line`
(1 min 38 s). Each testbench is reported alone, because their tops differ.

```
correlator: Total coverage (3412/3440) 99.00%
chain: Total coverage (255/271) 94.00%
path: Total coverage (3691/3759) 98.00%
```

The lines left uncovered in the chain testbench are the saturating returns of
the rounding functions and the case arms of the half-band tap function.
Verilator inlines these functions into their callers and credits no line
to them. The I/Q saturation is reached (3 outputs of the testbench saturate and
match the model), and the half-band cannot saturate, since its largest
output from a 14-bit word is about 15,600. The path testbench leaves the
refused starts and most status registers to the correlator testbench.

The receiver runs twice, on a synthetic IF with full-scale words and on
the words of `flagtail::ObservationChannel` driven by eight tones at half
of full scale (added after the coverage run). Not run: channel words from
the model's transmit path and amplifier, the top-level testbench, and the chain at four taps through
`observation_path` (the path testbench runs three taps, the correlator testbench
both).

## Stride 2 at four taps

The adaptation section correlates only every second sample at four taps
(n = 3 + 2j), and `flagtail::Correlator` takes a stride for it, but the
correlator summed every sample and its four-tap testbench built the model
with stride 1. The correlator now takes its stride from `TAPS` (1 at three
taps, 2 at four, the model's rule). The basis of a skipped sample is still
formed, so the tap history is the model's, and the energies and peak entry
are taken over the correlated samples only. A period forms the basis of
both samples of a stride and runs the lanes on one, which needs a sixth
operand slot at four taps. Periods without lane work are cut to 16 cycles
per basis, which also takes 87 cycles off the three-tap count.

The testbench builds the model with the same stride and asserts the
start-to-done count exactly, as the period count below plus 10 cycles of
pipeline.

| Taps | Stride | Lane periods x cycles | Other periods x cycles | Before | After |
|---:|---:|---:|---:|---:|---:|
| 3 | 1 | 4094 x 45 | 3 x 16 | 184,375 | 184,288 |
| 4 | 2 | 2047 x 77 | 2 x 32 | 315,479 | 157,693 |

A first version kept one basis per period and gave 190,429 cycles at four
taps (commit 4d7c27b), which is 19.0 ms for the eight captures of a block
against the 16.0 ms of the block time budget. The final version gives
15.8 ms.

```
correlator with 4 taps, stride 2
pass   start to done under 320k clk_sample cycles                             157693
       start to done expected from the periods: 157693
pass   start to done equals the period count                                  157693
pass   first capture: 230 Gram and cross sums equal the model                      0
pass   capture after reset: 230 Gram and cross sums equal the model                0
```

The new testbench was run once on the correlator of main before the change
(stride 1), built by hand from a copy of `correlator.sv`. It fails 10
checks, the cycle count and, in each of the three compared runs, the sums
and both energies:

```
       start to done expected from the periods: 157693
FAIL   start to done equals the period count                                  315479
       sum 0: rtl (11073205355504, 0) model (5710440039272, 0)
FAIL   first capture: 230 Gram and cross sums equal the model                    230
FAIL   first capture: error energy equals the model                    1400557176001
FAILED: 10 failure(s)
```
