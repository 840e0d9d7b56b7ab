# tb-top on main: full run and line coverage

`make tb-top-coverage` was run at commit 25d33d4 of the bench branch, which
holds main at a763950. It built the bench with line coverage (about 1 min
on four cores) and ran all 19 cases of that commit with `--full` in 4 min 57 s
on one core. Fourteen cases passed and five failed.

The figures that decide the DR findings are below.

| Case | Result | Figure |
|---|---|---|
| top_reference_loss | pass | mute 0.022 us after the stop, PLL lock dropped |
| top_reference_loss_monitor | pass | mute 0.782 us, limit 2.12 us, requirement 10 us |
| top_reference_3_percent | pass | mute 93.782 us, limit 200.1 us |
| top_reference_half_percent | pass | no mute in 1 ms |
| top_sample_reset_alone | pass | 172 cycles after each of 16 releases, 7 even and 9 odd word phases |
| top_carrier_traffic | pass | 1,751,738 samples per path equal, 598 k nonzero, 255-symbol blocks |
| top_fifo_faults | pass | 1,275,604 samples per path equal |
| top_bank_swap_drift | pass | swap at the stated count 1214324, 1,235,622 samples per path equal |
| top_control_reset_write | pass | 1,366,671 samples per path equal after the control reset |
| top_reference_drop_write | FAIL | `reset_sample` released 6.3 us after each drop and again at 144 us and 200 us |
| top_dac_latency | FAIL | `cfr_config` reads 0x00000000, 172 cycles measured |
| top_sample_first_access | FAIL | `cfr_threshold` reads 0 after a write of 3000 |
| top_cfr_registers | FAIL | `cfr_peaks` reads 0 against 1390 and 1032 peaks in the model |
| top_eth_reset_alone | FAIL | no answer after `reset_hold` bit 2 is written over the network |

The DAC words equal the reference in every traffic case, so the peaks were
cut as the model cut them, and only the read path of the peak-cancellation
registers is missing. Lines from the report:

```
  FAIL  one sample reset from the lost reference (bank 1 live): released after 6.275 us 200.275 us
  FAIL  cfr_peaks of path 0 as in the model: 0 against 1390
  pass  path 0 DAC words equal the model: 1751738 compared, 0 mismatched, 0 missing, 597918 nonzero
  pass  both DAC word phases met after a release: 7 even, 9 odd
line coverage 4937/5274 = 93.00%, floor 90%
```

The early release after a reference drop contradicts the clock section,
which holds the sample reset until a full 100 us window has measured the
reference within its limits. The sample PLL relocks 1 us after the
reference returns, the presence windows recover, and the frequency status
of the window before the drop still reads in limits, so the reset is
released. The window that contains the drop then reports the error and
asserts the reset a second time.

Line coverage of the RTL was 93.00% (4937 of 5274 lines). The files with the
most missed lines were `spi_master.sv` (54), `path_registers.sv` (43),
`shadow_block.sv` (34), `register_crossing.sv` (29) and `frame_parser.sv`
(27). No case drives the SPI master.

A first traffic run against an earlier trial build differed from the model
by up to 20 LSB from 1603 samples after the carriers started. The model
library had been built from an older checkout than the RTL, whose baseband
had gained a pipeline stage. Built from the same checkout, every word
matched. The bench builds both from one checkout.

Not run: `top_event_log_startup`, added after this run, which passed in a
trial build at main f600449.
