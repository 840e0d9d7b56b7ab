# tb-top-full and tb-top-coverage on main at 42e27c0

Both release targets were run on the sources of commit d6f6e18 of the bench
branch, which holds main at 42e27c0. `make tb-top-full` ran 23 cases in
6 min 5 s with its build, and `make tb-top-coverage` ran them again with
line coverage in 8 min 41 s. Nineteen cases passed and four failed, the
same four in both runs.

The results against the previous record (`runs/tb-top-main`) are below.

| Case | runs/tb-top-main | This run |
|---|---|---|
| top_dac_latency | FAIL, `cfr_config` reads 0 | FAIL, unchanged |
| top_sample_first_access | FAIL, `cfr_threshold` reads 0 | FAIL, unchanged |
| top_cfr_registers | FAIL, `cfr_peaks` 0 against 1390 | FAIL, unchanged |
| top_reference_drop_write | FAIL, released at 6.3 us and 200 us | FAIL, unchanged |
| top_eth_reset_alone | FAIL | replaced by top_eth_hold_from_network, pass |
| top_ethernet_errors | pass, 6 checks | pass, 8 checks with the MAC counters |
| top_fifo_faults | pass, 41 checks | pass, 43 checks with the FIFO counters |
| top_adc_slip, top_adc_phases | not written | pass, slip seen after 417 us at 10 ppm |
| top_sample_reset_traffic | not written | pass |
| top_event_log_startup | not written | pass |
| Line coverage | 93.00% of 5274 | 94.00% of 5282 |

The first case failed in `runs/tb-top-main` because it expected the
Ethernet bridge to survive a reset of `clk_eth`, which the Ethernet section
does not say. The new case follows that section.

Lines from the coverage report:

```
spi_master.sv                                 54      25
shadow_block.sv                               34      10
path_registers.sv                             32     137
frame_parser.sv                               30     149
files without a coverage point: 18
line coverage 4992/5282 = 94.00%, floor 90%
```

The 94.00% covers only the RTL that `flagtail_top` instantiates. The
control core (`rtl/core`, six files) and the observation receiver
(`rtl/observation`, seven files) are not yet instantiated and hold no
coverage point, so the release figure must be taken again once they are.
The SPI master is instantiated but no case drives it.
