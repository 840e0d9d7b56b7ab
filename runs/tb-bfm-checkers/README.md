# tb-bfm: board models and checkers on bad input

`make tb-bfm` connects the clock tree, the RGMII PHY, the DAC receivers, the
ADC pairs, the transmit-enable monitor and the network host to C++ stand-ins
of the FPGA (a loopback and a register responder), with no RTL. Each checker
is run once on good input and once on a planted bad input, and the bad input
must be reported. The run takes 0.4 s on one core.

The planted inputs and what the checkers reported are listed below, from
`make tb-bfm` at commit d632b01.

| Checker | Good input | Bad input | Reported |
|---|---|---|---|
| RGMII FCS | 6 frames, FCS good | last FCS byte flipped | `bad FCS detected` |
| Minimum length | 64-byte frames | 32 bytes, no padding | `short frame seen as short: 32 bytes` |
| RX_ER | no error | RX_ER on byte 20 | `RX_ER carried to the sink` |
| DAC scoreboard | 2000 samples exact | bit 8 of one I word flipped | `1 mismatched, first at sample 777 (DAC -4227,-21724 model -4483,-21724)` |
| DAC framing | one framing stretch | frame pin one word late | `0 mismatched, 2000 missing, first at sample 0` |
| DAC setup | no data change at a clock edge | DAC clock taken from clk_sample | `7986 edges with moving data` |
| Mute delay | 1.502 us measured against 1.5 us set | enables never dropped | `missing mute caught` |
| Host response | read answered | response dropped | `missing response caught`, wait bounded at 20 us |
| Host FCS | no bad frame | one response byte flipped | `corrupt response caught: 1 bad frames` |
| ADC framing | 1600 words at frame phase 0 | frame phase 1 | every word misframed |

The clock tree was checked the same way against its own settings. Lines from
the report:

```
  pass  clk_eth +50 ppm: 125006249.6 Hz
  pass  clk_eth_rx -100 ppm: 124987499.2 Hz
  pass  two clk_sample edges per reference period: 0 of 4001 wrong
  pass  clk_dac 90 degrees after clk_sample: 0 of 8000 off
  pass  reference drift of 20 ppm/ms: 80001600.1 Hz against 80001600.0 Hz
  pass  lock drops at the missing edge: 20.000 us
  pass  clk_sample free-runs 200 ppm off while the reference is away: 80016016.6 Hz
  pass  no runt clk_sample pulse: shortest half period 6248 ps
49 passed, 0 failed
```

Not checked here: the reference path built from the unit models, which is
only compared against the RTL in the Verilator bench, and the MDIO and SPI
pins, for which the bench has no model.
