# Transmit enables, cut frames, PHY reset, ADC termination and hold coverage

Five faults of release 2.0 were mended together (SR3-1 to SR3-5 of the
design review record). Each of the first three has a top-level case, and
each of the last two a flow check with a planted bad input. The cases were
written from the specification before the mend and run twice: on the RTL
of release 2.0 (04e69a8) with the bench of c25fb11, and on the mended RTL.

## Causes and fixes

Transmit enables. `system_registers` cleared `transmit_enable` while
`bank_ready` was low, and `bank_ready` was the AND of every pair's `ready`,
which falls while a swap or mark is pending. Every swap and confirm of the
loop therefore muted both DACs. Each bank pair now has a `loaded` bit in
`clk_ctl`, cleared by `reset_ctl` and during `reset_sample` and set once the
pair has settled, and `bank_ready` is the AND of those bits. The AND is not
registered: a registered copy placed the control unit's `clk_ctl` logic
worse out of context (70.6 to 78.5 MHz on seeds 1 to 5 against 77.8 to
87.9 MHz without it, target 66.7 MHz).

Cut frames. `mac_receive` rewound a frame on `rx_abort` but counted it only
at its verdict, which a cut frame never reaches. The reset also empties the
elastic buffer, so the first bytes of a frame may never reach `clk_eth`.
`rgmii_receive` now holds a flag through the reset when the reset finds a
frame past its delimiter (`rx_cut`, through `cdc_sync`), and `mac_receive`
takes the bytes of an unfinished frame at the abort, registered one cycle
to keep it off the CRC path. Either gives one `dropped` count per reset.

PHY reset. `phy_reset_n` was `!(reset_eth || phy_reset)`, so the timed
`clk_eth` reset pulsed the PHY for 1.28 us. The pin now leaves
`phy_reset_timer`, restarted only by the board reset and the Ethernet PLL
lock through its own `reset_sync`, 1,250,000 `clk_eth` cycles (10 ms) long,
and then follows `phy_control` bit 0. The bench-clocked build counts 1,250
cycles, and `ethernet-phy-reset` runs the production count in Icarus.

ADC termination. The pin plan wrote only `IO_TYPE=LVDS` for the nine ADC
pairs, and the on-die resistor defaults to off. The generator now writes
`DIFFRESISTOR=100` on them. `make ports` checks the attribute in the packed
netlist, and `make bitstream` checks that the routed configuration sets
`PIOA.DIFFRESISTOR 100` on exactly those nine sites.

Hold coverage. `hold_check.py` knew only `CLK` and `WCK` as clock pins and
dropped every other hold check, so block RAM and multiplier registers were
never timed. It now attributes every clock pin to its net and fails on a
hold check whose clock pin has no net. On seed 1 of release 2.0 it times
178,602 checks (160,912 before), and the worst moves from 0.394 ns
(`clk_ctl`) to 0.228 ns at a block RAM data input of the capture sums in
`clk_sample`. The worst block RAM write enable has 0.723 ns and the worst
multiplier input 0.580 ns.

## Top-level cases before and after

| Case | RTL of release 2.0 | Mended RTL |
|---|---|---|
| `top_bank_commands_keep_enables` | FAIL, 29 passed, 9 failed | pass, 34 checks |
| `top_eth_rx_reset_cut_frame` | FAIL, 14 passed, 2 failed | pass, 16 checks |
| `top_eth_reset_keeps_phy` | FAIL, 10 passed, 3 failed | pass, 13 checks |

The failing checks on the RTL of release 2.0:

```
FAIL  both transmit-enable pins high through the gain-table swap of path 0: both low 1.638 us after the request
FAIL  both transmit-enable pins high through the confirm of path 0: both low 1.218 us after the request
FAIL  both transmit-enable pins high through the pulse swap of path 1: both low 1.218 us after the request
FAIL  pins high after the staged request: 6.000 us after it
FAIL  transmit_enable reads 3 after the staged swap of path 1: 0x00000000
FAIL  dropped 1 higher for the long frame: dropped +0, ignored +5, frames iidiii
FAIL  dropped 1 higher for the short frames: dropped +0, ignored +9, frames iiiiiiduuiii
FAIL  phy_reset_n low for 10 to 10.2 us after the Ethernet PLL lock (bench-clocked count): 0.016 us
FAIL  phy_reset_n high through the reset and after it: fell 21.694 us after the request
FAIL  PHY register 4 kept through the reset: 0x000001E1
```

In the frame layouts `i` is a whole frame, `d` one cut after its start
delimiter and `u` one that started during the reset. The staged swap's pins
fell at the request, 1 ms before the swap applied.

## Unit and flow checks

| Check | Result |
|---|---|
| `control-test` | 123 passed; on the old rule 2 of the new checks fail |
| `control-mutants` | 22 of 22 caught, two new faults for `bank_ready` among them |
| `ethernet-unit` | 49 passed; the cut-frame case fails its `dropped` check on the old RTL |
| `ethernet-phy-reset` | 10,000.012 us at power-up and after a PLL loss with `clk_eth` stopped; a count two cycles short fails |
| `flow-selftest` | the three-cell SDF with a block RAM `WEB` 0.057 ns short is reported failed (the old check gave "1 checks ... 0.082 ns ... met"), and a block RAM and a launching flip-flop without a clock net are refused |
| `ports` | 56 port bits on pin, standard and termination; a copy with one ADC resistor removed is refused |
| `make test` at 70ed6ab | 71 passed, 0 failed, 5 min 5 s in a clean clone with an empty HOME |

## Not run or not checked

- No run sweeps the receive reset across every byte of a frame. The edge
  cases at the start delimiter and the verdict were reasoned cycle by
  cycle, and the two top-level layouts keep every frame 100 ns or more
  from a reset edge.
- The top-level bench never runs the 10 ms count, and the unit run of it
  has no PHY model.
- Hold between two clocks is not checked.
