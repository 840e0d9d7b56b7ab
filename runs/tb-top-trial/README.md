# tb-top trial on the integrated units

The bench was built against the units of main at 7ecd25f, with
`rtl/clocking`, `rtl/common`, `rtl/io`, `rtl/system`, `rtl/top` and
`rtl/transmit` taken from the top branch at 6444e91, because the
`flagtail_top` of main did not yet elaborate (missing timebase and baseband
ports). The bench was at d632b01. The Verilator build took 45 s on four
cores and all twelve cases ran in 3.8 s.

Nine cases passed and three failed. The measured figures are below.

| Case | Result | Figure |
|---|---|---|
| top_register_access | pass | 9 checks |
| top_reference_loss | pass | mute 0.010 us after the stop, PLL lock dropped |
| top_reference_loss_monitor | pass | mute 0.870 us, limit 2.12 us (requirement 10 us) |
| top_reference_3_percent | pass | mute 93.870 us, limit 200.1 us |
| top_reference_half_percent | pass | no mute in 400 us, reference count 1005 |
| top_sample_reset_alone | pass | 172 cycles after each of 8 releases, 5 even and 3 odd word phases |
| top_dac_latency | FAIL | `cfr_config` reads 0x00000000, so 44 cycles expected, 172 measured |
| top_adc_reset_alone | pass | 7 checks |
| top_sample_first_access | FAIL | every access to `cfr_threshold` answers an error, also while running |
| top_eth_reset_alone | FAIL | no response after `reset_hold` bit 2 is written over the network |
| top_eth_rx_reset_alone | pass | 6 of 6 requests after the release answered |
| top_oscillator_loss | pass | enables low 0.010 us after the oscillator stops |

The three failures are misses of the design against its documents, and the
cases stay as they are:

* The peak-cancellation registers of the path block (`cfr_threshold`,
  `cfr_config`) are not reachable in the integrated top. The latency of
  172 cycles equals 2 (L/2 + 13) + 18 for the pulse length of 128 that the
  peak-cancellation section states, so only the register is missing.
* A hold of `clk_eth` written from the network resets the path that would
  release it, and the link stays silent until the board reset. The
  interface documents give no other way to reset `clk_eth` alone.

A first run showed a one-byte frame with TX_ER on the RGMII transmit pins at
13 ns, during the board reset, from the random initial state of the output
registers. The PHY model now ignores its transmit pins while `phy_reset_n` is
low, as a PHY held in reset does.

Not run: symbol traffic and the scoreboard, because the table bank swap,
the event log and the carrier FIFO counters are not yet documented. A
probe of one carrier at 250 kHz from symbol 510 simulated 30 ms in 36.6 s,
and its DAC words stayed zero because the gain tables had not been written.
