# tb-top-full and tb-top-coverage after the review fixes

Both release targets were run on the sources of commit 8cdc240 of the
verif2 branch, which holds main at 5275cb8 with the review fixes of the
carrier settings, the observation crossing and the timed resets. `make
tb-top-full` ran 31 cases in 8 min 25 s with its build. Thirty passed, and
`top_reference_drop_write` failed as in the previous record. `make
tb-top-coverage` ran the same cases again with line coverage in 13 min
52 s, with the same result, and reached 90.88% of the lines (6973 of 7673)
against the floor of 90%. The same figures, with 90.92% of 7664 lines,
came from an earlier run at main 429d2ab.

## What changed in the bench

The documents were changed after the specification review, and the bench
now follows them:

- The scoreboard uses a threshold write and a pulse swap applied at count S
  from the input at S + 1, as it already did for table swaps.
  `top_threshold_at_count` picks S from the model so that the input at S is
  a peak, which makes the two rules give different DAC words.
- The event log holds 513 records, so the traffic set-up sends the 48
  carrier writes in one frame and compares the log with them.
  `top_event_log_overflow` fills the log past 513, clears `log_overflow` by
  writing 1 and sees it set again. `top_event_queue` covers the horizon,
  an as-soon-as-possible write passing a waiting timed one, the flush, and
  the event time after a sample reset.
- `top_carrier_staging` commits a carrier and then writes its frequency and
  gain before the boundary. The boundary must take the committed set.
- `top_register_access` loads a 4-word program through the core loader at
  0x050014, reads it back and sees the core halt on `ebreak`.
- The level Ethernet hold became a timed request. The case that expected a
  cut request and a board reset (`top_eth_hold_from_network`) was replaced
  by `top_eth_reset_from_network`, which expects the answer and the link
  back by itself. `top_ctl_reset_alone` and `top_ctl_reset_write` use the
  new `clk_ctl` request. `top_eth_rx_reset_alone` no longer clears bit 3.
- `top_adc_wander` sweeps the ADC clock at 1 ps/us through each sampling
  instant of the observation crossing and back, and must see no slip.

`make tb-top` now runs its 30 cases in three shards side by side and adds
up their result lines. It passed all 30 in 3 min 9 s with its build,
against 5 min 25 s in two shards.

## Results

The table compares this run with the previous record of this file (main at
42e27c0) and with `runs/review-top-fixes`.

| Case | Before | This run |
|---|---|---|
| top_dac_latency | FAIL, `cfr_config` reads 0 | pass, 172 cycles |
| top_sample_first_access | FAIL, `cfr_threshold` reads 0 | pass |
| top_cfr_registers | FAIL, `cfr_peaks` 0 against 1390 | pass |
| top_reference_drop_write | FAIL, released at 6.3 us and 200 us | FAIL, released at 6.1 us and 118 us |
| top_eth_hold_from_network | FAIL on the timed reset | replaced by top_eth_reset_from_network, pass |
| top_adc_slip | FAIL on main before 429d2ab, no slip in 1.6 ms | pass, slip after 1042.8 us |
| top_register_access | pass | pass, with the core loader |
| top_eth_rx_reset_alone | pass | pass, timed reset |
| top_ctl_reset_alone, top_ctl_reset_write | not written | pass |
| top_adc_wander | not written | pass |
| top_carrier_staging | not written | pass |
| top_threshold_at_count | not written | pass, S = 1151133 |
| top_event_log_overflow, top_event_queue | not written | pass |
| Line coverage | 94.51% of 5282 lines, printed as 94.00% | 90.88% of 7673 lines |

Lines from the full run:

```
pass  slip flagged within 1.6 ms of a 10 ppm drift: 1042.800 us
pass  one reset_eth pulse about 20.5 us after the request: 21.662 us after the request, 1.292 us long
pass  first bridge request after the release taken in the cycle it is offered: offered in cycle 3, taken in cycle 3
pass  overflow set with 7 records lost: 0x00000003, 7 lost
FAIL  one sample reset from the lost reference (bank 1 live): released after 6.112 us 118.112 us
30 passed, 1 failed
```

The coverage fell because the control core and the observation receiver
are now instantiated in `flagtail_top`, and the bench drives them little.
The core runs only the 4-word program, and the correlator sees mid-scale
ADC words. The summary script took its percentage from
`verilator_coverage`, which rounds it down to a whole number, so the
earlier record read 94.00% for 4992 of 5282 lines, and the run at 429d2ab
printed 90.00%. The script now divides the counts.

```
core_cpu.sv                                  171     163
correlator.sv                                 79     162
capture_correlator.sv                         78      38
line coverage 6973/7673 = 90.88%, floor 90%
```

## Checks seen to fail

Each new case was run once against a design that must fail it. The first
four ran against the RTL of b14c5fa, before the review fixes, and the last
two against copies of the current RTL with the `log_overflow` clear or the
flush request of `event_registers` tied off. The copies were built in the
build folder and are not committed.

| Case | Bad design | Result |
|---|---|---|
| top_eth_reset_from_network | level Ethernet hold | request unanswered, 0 of 6 answered after it |
| top_ctl_reset_alone | no `clk_ctl` request bit | no release of `reset_ctl`, 384 old values |
| top_adc_wander | single-sampler occupancy check | slip 208.5 us into the rising-instant sweep |
| top_carrier_staging | frequency write reaches the pending set | 83,561 of 1,239,518 samples mismatched |
| top_event_log_overflow | overflow clear tied off | overflow and 7 lost still read after the clear |
| top_event_queue | flush tied off | flushed write applied |

`make tb-top-planted` now holds a third fault, a reference that uses each
threshold from its own count. All three were caught (2 min 37 s):

```
FAIL  path 1 DAC words equal the model: 1266412 compared, 123 mismatched, 0 missing, first at sample 1151072
3 passed, 0 failed
```

`make tb-stub` failed all 31 cases against the port-list stand-in, and
`make tb-bfm` passed its 50 checks.

## Failed or unchecked

`top_reference_drop_write` still fails. After a reference drop of 5 us,
`reset_sample` is released 6.1 us after the drop, when the sample PLL has
relocked, and asserted again when the 100 us window that contains the drop
reports the fault. The clock section holds the reset until a full window
has measured the reference within its limits.

No operation of the bridge was cut by the `clk_ctl` reset in
`top_ctl_reset_alone` or `top_ctl_reset_write`. The 384 reads gave the old
value and then the reset value, none a time-out. So the time-out path of a
cut operation is not exercised at the top level. The first bridge request
after the release is offered in cycle 3, so no access in the first cycle
was made here. Per-master `event_time`, a missed ADC clock edge and an
access in the first cycle after an Ethernet reset are not covered by this
bench, as listed in the test plan.

## After the reference-fault fix

`top_reference_drop_write` failed because the monitor's presence check
recovered within 1 us of the reference returning, while the frequency
window that contained the gap closed up to 100 us later. The reference fault
now stays asserted until one whole 100 us window has been present and
within limits. `tb_top --full` on main at 1330f5a then ran 31 cases with
31 passed and 0 failed, the drop case with 43 checks passed.
