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

On every seed of the final run the worst `clk_eth` path starts at a block
RAM output and ends at the register behind it, with no logic between.
Without the output register, which Yosys does not infer, the DP16KD
clock-to-output delay is 5.05 ns, so 167 MHz (5.99 ns) leaves under 0.94 ns
for the route:

```
posedge clk_eth -> posedge clk_eth  6.08 ns
    clk-to-q  5.05 receive_mac.buffer.0.1
    setup     0.00 parser.shift_TRELLIS_FF_Q_16
```

The final run was made on commit `c8081f9` ("Add the port table of the
Ethernet subsystem"). The seed results move by several percent between
runs of logically equal netlists, as the table shows.

| Run and seed | clk_eth MHz | clk_eth_rx MHz | clk_sample MHz | clk_ctl MHz | Result |
|---|---|---|---|---|---|
| first run, seed 1 | 79.12 | 153.28 | 121.57 | 137.95 | fail |
| before the Icarus rewrite, seed 1 | 166.28 | 199.12 | 163.99 | 169.15 | fail |
| before the Icarus rewrite, seed 2 | 167.73 | 205.47 | 158.25 | 168.58 | pass |
| before the Icarus rewrite, seed 3 | 162.23 | 195.16 | 163.80 | 132.68 | fail |
| before the Icarus rewrite, seed 4 | 167.73 | 220.60 | 166.28 | 150.40 | pass |
| final, seed 1 | 164.42 | 215.33 | 160.93 | 141.20 | fail, `clk_eth` 1.5 % short |
| final, seed 2 | 164.69 | 213.04 | 163.83 | 155.59 | fail, `clk_eth` 1.4 % short |
| final, seed 3 | 169.09 | 211.46 | 167.25 | 164.23 | pass |
| final, seed 4 | 164.50 | 244.08 | 151.61 | 147.67 | fail, `clk_eth` 1.5 % short |

Utilization of the final run on every seed: 5011 of 83640 TRELLIS_COMB,
4732 TRELLIS_FF, 9 DP16KD and 15 TRELLIS_RAMW. From Yosys: 2975 LUT4,
810 CCU2C and 15 TRELLIS_DPR16X4. The requirements estimate 4,500 LUTs and
14 RAMs for the MAC, the carrier FIFOs and the register bus together. Of
the 9 RAMs the carrier store takes 6, the receive ring 2 and the transmit
buffer 1. The 37 counters of 32 bits account for about 1,200 registers and
600 CCU2C.

Not met: `clk_eth` at 167 MHz on seeds 1, 2 and 4 of the final run, each by
the block RAM output path. The required 125 MHz is met on every seed with
at least 31 % to spare. Not checked: the DDR cells
themselves and the RGMII pin timing, because the run has no pins, and the
subsystem inside the full device.
