# Review fixes in the transmit, I/O and system files

This record covers four faults of the specification review: the carrier
staging rule (finding 1, RTL half), the peak-cancellation register map and
threshold reset (finding 7), false slips of the observation crossing under
ADC clock phase wander (finding 5), and the resets that could not be
requested alone from the network (finding 11). Each new directed test was
run against the RTL before its fix and failed there.

## Carrier settings

`carrier_settings` let a frequency or gain write change the set that the
next slot boundary latches, so a value staged for a later commit went on
air early. Each carrier now has a staging set written by FREQUENCY and GAIN
and a committed set copied by the control word, and only the committed set
reaches the shaping bank. A commit that lands between the boundary sample
of `carrier_pending` and `carrier_taken` is parked and committed after
`carrier_taken`, so the boundary keeps the set that it sampled. This needed
one new port (`slot_boundary`) on `carrier_settings`, wired in
`transmit_path`.

## Peak-cancellation registers

`transmit_path` mapped 0x0404 to 0x040C as peaks, dropped peaks and pulse
bank, and reset the threshold to all ones. It now follows the interface map
(`cfr_pulse_bank`, `cfr_config`, `cfr_peaks`, `cfr_dropped`) and resets the
threshold to 0. The top-level cases still read zero after that change. The
cause was that the shadow read bridge samples the answer two cycles after
the request, while the path cleared its answer after one. The path now holds
its answer until the next read.

```
after reset_sample:
  0400 cfr_threshold    00000000
  0404 cfr_pulse_bank   00000004
  0408 cfr_config       00040080
  040c cfr_peaks        00000000
  0410 cfr_dropped      00000000
```

## Observation crossing

A drift of the ADC clock phase across the sampling instant of the single
pointer synchronizer moved the summed occupancy by a whole entry and was
reported as a slip. A second sampler now takes the Gray pointer on the
falling edge of `clk_sample`. A step seen by one sampler alone moves that
sampler's reference and is counted, and a slip needs both samplers to have
stepped the same way, or both to be outside together. The rule is derived in
`doc/spec/clocks.rst`. The first version re-referenced every lone step and
missed the 10 ppm drift of `top_adc_slip` altogether, so the step counts were
added.

```
ADC clock swept from 5.75 ns through a sampling instant
after the sweep, ADC clock 498 ps after its start: 1 restarts, 0 slips, valid 1
after a missed edge: 2 restarts, 1 slips, total 1, valid 1
ADC clock 10 ppm fast from 9.0 ns
10 ppm fast: first slip 901.6 us into the drift, ADC clock -9016 ps
```

## Timed resets

Bits 2 and 3 of `reset_hold` were levels, so a hold of `clk_eth` or
`clk_eth_rx` over the network cut off the access that would release it, and
`reset_ctl` had no source of its own. Bits 2 to 4 now request timed resets.
The reset starts 20.48 us after the write, so that the response leaves
first, and lasts 1.28 us. The `clk_ctl` pulse is stretched in `clk_eth` by
the new `control_reset_request`, wired in `flagtail_top` and
`reset_controller`.

```
Ethernet: 1 pulse, 20480 ns after the answer, 1290 ns long
Ethernet receive: 1 pulse, 1294 ns long
clk_ctl: 1 pulse, 20506 ns after the answer, 1314 ns long
```

## Results

The tests below were run on the old RTL and on this branch.

| Test | Old RTL | This branch |
|---|---|---|
| tb_carrier_settings | 17 errors | passed |
| tb_transmit_registers | 7 errors | passed |
| tb_observation, sweep through the rising instant | 2 slips during the sweep | 0 slips, missed edge reported |
| tb_observation, sweep through the falling instant | passed | passed |
| tb_observation, 10 ppm from 3.7 and 9.0 ns | slips at 997 and 277 us | slips at 997 and 902 us |
| tb_system_reset | Ethernet pulse ends with the next write, no `clk_ctl` reset (time-out) | passed |
| tb-top --full, top_dac_latency | FAIL, `cfr_config` reads 0 | pass |
| tb-top --full, top_sample_first_access | FAIL, threshold reads 0 | pass |
| tb-top --full, top_cfr_registers | FAIL, `cfr_peaks` 0 against 1390 | pass |
| tb-top --full, top_eth_hold_from_network | pass | FAIL, see below |
| tb-top --full, top_reference_drop_write | FAIL | FAIL, unchanged |

The old-RTL figures of the top-level cases are those of
`runs/tb-top-release`. `make -j4 unit-top pins lint` passes in about 40 s.

## Failed or unchecked

`top_eth_hold_from_network` expects the hold request to be cut and the link
to stay silent until a board reset. The request is now answered and the
link returns by itself 21.8 us later, so the case must be rewritten to
expect that. `top_eth_rx_reset_alone` still passes but sets and clears bit
3 in one frame, and the clear no longer has any effect.

No top-level case yet stages control and then FREQUENCY before a boundary,
and no model test covers the carrier rule. The `clk_ctl` reset was tested
only in `tb_system_reset`, not in the top-level bench, and the routed delay
of the new `clk_ctl` to `clk_eth` request crossing and of the falling-edge
sampler was not taken from a place and route run. A missed ADC edge that
coincides with an opposite wander step of the other sampler is reported
late or not at all, and its exposure in hardware was not measured.

Out of context, Yosys maps `carrier_settings` to 2030 LUT4 and 1224
flip-flops per path, against 540 and 432 before, because every carrier now
holds three sets. `observation_crossing` grows from 91 to 164 LUT4 and from
119 to 166 flip-flops. No full-device synthesis or place and route was run
on this branch.

`make xcheck-top` still fails because `dac0_data` or `dac1_data` is unknown
20 us after reset, as on the base commit, with no unknown control output.
It now returns that failure, because its `vvp` pipeline also has
`pipefail`.

Until this branch, `unit-top` piped each bench into `grep` without
`pipefail`, so a bench that stopped with `$fatal` still passed the target.
The old `SLIP_THRESHOLD=4096` plant was caught only because the 12-bit sum
truncates it to 0 and makes every window slip. A plant with 2047 is now
added, which disables the check and is caught by the missed edge.
