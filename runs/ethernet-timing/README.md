# ethernet-timing: out-of-context place and route of the Ethernet subsystem

`make ethernet-timing-seeds` synthesizes `ethernet_subsystem` with the
carrier FIFOs and places and routes it alone with nextpnr-ecp5 (`--85k
--package CABGA554 --speed 7 --out-of-context --placer static`) on seeds 1
to 4, two at a time, about 5 minutes. The clocks carry a third of margin:
`clk_eth` and `clk_eth_rx` 167 MHz, `clk_sample` 107 MHz and `clk_ctl`
67 MHz. The DDR cells are replaced by fabric registers
(`tests/unit/ethernet/timing/ddr_fabric.sv`), because nextpnr packs
`IDDRX1F` and `ODDRX1F` only against package pins.

The first run closed `clk_eth` at 79 MHz and `clk_sample` at 122 MHz. The
worst path ran from the descriptor RAM through the length check into the
parser's state, and most other `clk_eth` paths joined a RAM output, a CRC or
a 32-bit comparison and a state decode in one cycle:

```
ERROR: Max frequency for clock 'clk_eth_rx': 153.28 MHz (FAIL at 167.00 MHz)
Info: Max frequency for clock 'clk_sample': 121.57 MHz (PASS at 107.01 MHz)
ERROR: Max frequency for clock    'clk_eth': 79.12 MHz (FAIL at 167.00 MHz)
```

The fixes, in the order the reports asked for them: the receive verdict two
cycles after the last byte, a registered descriptor head, the parser's field
checks and frame action a cycle early, the block verdict in two steps, the
transmit RAM output registered before the CRC, the carrier store word
registered before the read-modify-write and before the symbol outputs (tick
to `symbol_valid` from 2 to 3 cycles), the elastic buffer without a full
test, the parser state kept free of loads from a register so that Yosys
encodes it one-hot, read multiplexers in two registered steps, the bridge
response match registered, and `no_rw_check` on the buffers, whose ports
never meet on one address. Each was checked with the unit testbench.

The worst paths left on seeds 1, 2 and 4 start at a block RAM output and end
at the register behind it. Without the output register, which Yosys does
not infer, the DP16KD clock-to-output delay is 5.05 ns, so 167 MHz (5.99 ns)
leaves under 0.94 ns for the route:

```
posedge clk_eth -> posedge clk_eth  6.01 ns
    clk-to-q  5.05 transmit_mac.buffer.0.0
    setup     0.00 transmit_mac.fetched_TRELLIS_FF_Q_3
```

| Seed | clk_eth MHz | clk_eth_rx MHz | clk_sample MHz | clk_ctl MHz | Result |
|---|---|---|---|---|---|
| first run, seed 1 | 79.12 | 153.28 | 121.57 | 137.95 | fail |
| 1 | 166.28 | 199.12 | 163.99 | 169.15 | fail, `clk_eth` 0.4 % short |
| 2 | 167.73 | 205.47 | 158.25 | 168.58 | pass |
| 3 | 162.23 | 195.16 | 163.80 | 132.68 | fail, `clk_eth` 2.9 % short |
| 4 | 167.73 | 220.60 | 166.28 | 150.40 | pass |

Utilization on every seed: 4996 of 83640 TRELLIS_COMB, 4722 TRELLIS_FF,
9 DP16KD and 15 TRELLIS_RAMW. From Yosys: 2960 LUT4, 810 CCU2C and
15 TRELLIS_DPR16X4. The requirements estimate 4,500 LUTs and 14 RAMs for
the MAC, the carrier FIFOs and the register bus together. Of the 9 RAMs the
carrier store takes 6, the receive ring 2 and the transmit buffer 1. The 37
counters of 32 bits account for about 1,200 registers and 600 CCU2C.

Not met: `clk_eth` at 167 MHz on seeds 1 and 3. The required 125 MHz is met
on every seed with at least 29 % to spare. Not checked: the DDR cells
themselves and the RGMII pin timing, because the run has no pins, and the
subsystem inside the full device.
