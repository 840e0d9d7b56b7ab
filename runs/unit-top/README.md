# Unit testbenches of the clocking, monitor, converter and SPI modules

`make unit-top` runs five Icarus testbenches from `tests/unit/top/` against
the RTL of `rtl/common`, `rtl/io`, `rtl/system` and the DAC interface. The
whole target takes about 9 s.

## Results

| Testbench | Case | Result |
|---|---|---|
| tb_cdc | 2000 words through `cdc_fifo` (80 and 73 MHz, random stalls), 100 values through `cdc_handshake` | passed, FIFO seen full |
| tb_clock_monitor | counts per 100 us at nominal clocks | reference 1000, sample 2000, adc 1997 (clock 0.16% slow in the bench), eth_rx 3125 |
| tb_clock_monitor | reference stopped | transmit enable dropped after 1.52 us (limit 3 us) |
| tb_clock_monitor | reference 3% fast | dropped after 87.84 us (limit 200 us) |
| tb_clock_monitor | reference 0.5% slow, 400 us | count 995, no mute |
| tb_dac_interface | 1597 words against a DAC model with its own word counter, then again after a reset in mid-stream | passed |
| tb_spi_master | 16-bit transfer to device 1, busy refusal, bad device | sent a5c3, received 3c5a |
| tb_observation | 4 ADC clock phases (0, 3.7, 6.2, 12.45 ns) x 2 frame phases | passed in all 8 |

In every `tb_observation` case the missed ADC clock edge was reported by the
occupancy check and not by the count check, 1.62 to 1.64 us after the edge:

```
ADC delay 0.0 ns, frame phase 0
            31769000 slip: count check 0, occupancy check 1
tb_observation PASSED
ADC delay 12.45 ns, frame phase 1
            31794000 slip: count check 0, occupancy check 1
tb_observation PASSED
```

## Checks seen failing

Each check was run once on a bad design to show that it fails.

| Fault | Where | Outcome |
|---|---|---|
| occupancy check disabled (threshold 4096) | `make unit-top`, every run | tb_observation fails, as required by the target |
| Q word sent in place of the I word | copy of `dac_interface.sv` | tb_dac_interface failed with 1598 errors |
| reference presence minimum 0 | copy of `clock_monitor.sv` | tb_clock_monitor failed, the mute came from the frequency check after 49.52 us |
| eight bad pin placements | `tests/cases/pinplan_bad.txt`, `make pins` | each refused with its reason |

## Not covered here

The testbenches use the behavioral DDR models, so the IDDRX1F, ODDRX1F and
DELAYG timing is not simulated. The PLLs are not simulated. The resets of
`clk_sample` and `clk_ctl` in the full design, and the mute time with the
real testbench clocks, belong to the top-level testbench.
