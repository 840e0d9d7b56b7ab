# observation-unit: receiver, alignment, capture and correlator against the model

`make observation-correlator-3 observation-correlator-4 observation-chain
observation-path observation-xcheck` builds each Verilator bench against the
model library and runs it. Together with `observation-lint` and
`observation-rom-check` they took 1 min 50 s from an empty bench folder with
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

The faults found while bringing the benches up are listed below with their
fixes.

| Bench | Symptom | Cause | Fix |
|---|---|---|---|
| chain | Q part one sample ahead of I from the first output | the decimated sample was reloaded in the second cycle, which the I/Q stage still reads | hold it outside the half-band strobe |
| chain | u zero after sample 2046 | written-sample count wrapped at 11 bits | 12-bit count, held at 2048 |
| chain | one extra output after a reset | stage tags of the gain and Horner stages survived the reset | clear every tag in reset |
| path | y off by about a sample, u wrong before the delay change | the bench staged two writes on one strobe, which the event bridge never does | one write per strobe in the bench |
| xcheck | `corrected_valid` unknown in 4 cycles after release | receiver stage tags had no reset | clear them in reset |

`make observation-faults` plants four faults in copies of the RTL and
rebuilds the bench that covers each. All four were caught on commit 65488ad
(2 min 49 s):

```
caught basis rounding: FAIL   first capture: 135 Gram and cross sums equal the model                     81
caught lane carry dropped: FAIL   first capture: 135 Gram and cross sums equal the model                    120
caught half-band tap: FAIL   receiver output equals the model, with settings changes and a restart           1186
caught cleared line emulation: FAIL   alignment output equals the model, all delays, fractions, gains, reset              1
```

Not run: ADC words from `flagtail::Channel` (a synthetic IF with full-scale
words is used), line coverage, the top-level testbench, and the chain at
four taps through `observation_path` (the path bench runs three taps, the
correlator bench both).
