#!/usr/bin/env python3
# ============================================================================
# pinplan.py
# Pin plan checker and constraint generator
# ============================================================================
"""Checks the pin plan of flagtail_top against the Trellis pin database and
writes the .lpf constraints and the pin table of the interface document."""

import argparse
import json
import sys
from pathlib import Path

DATABASE = Path("/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json")
PACKAGE  = "CABGA554"

LEFT_RIGHT_BANKS = {2, 3, 6, 7}

# ----------------------------------------------------------------------------
# Pin plan
# ----------------------------------------------------------------------------

# Each row: port, bit (None for a scalar), pin, direction, standard, rule.
# Rules: lvds_out (true LVDS output on the A pin of an A/B pair),
# lvds_in (A pin of an A/B pair), pll_ll / pll_upper (PLL input pin),
# pclk (primary clock input), io (any bonded pin).
# For LVDS ports the pin is the true (A) pin, the complement is implied.

DAC0_DATA  = ["N1", "P4", "R4", "V4", "W4", "T3", "P2", "V1"]
DAC1_DATA  = ["C2", "D4", "D2", "F2", "F5", "J6", "K5", "L2"]
ADC_DATA   = ["L25", "P23", "R23", "V23", "W23", "T24", "P25"]

PLAN = [
    ("reference_clock",      None, "W2",  "in",    "LVCMOS25", "pll_ll"),
    ("oscillator_clock",     None, "A2",  "in",    "LVCMOS25", "pll_upper"),
    ("board_reset_n",        None, "B4",  "in",    "LVCMOS25", "io"),

    *[("dac0_data", bit, pin, "out", "LVDS", "lvds_out") for bit, pin in enumerate(DAC0_DATA)],
    ("dac0_clock",           None, "H3",  "out",   "LVDS",     "lvds_out"),
    ("dac0_frame",           None, "P6",  "out",   "LVCMOS25", "io"),
    ("dac0_transmit_enable", None, "R6",  "out",   "LVCMOS25", "io"),
    ("dac0_spi_select_n",    None, "U6",  "out",   "LVCMOS25", "io"),

    *[("dac1_data", bit, pin, "out", "LVDS", "lvds_out") for bit, pin in enumerate(DAC1_DATA)],
    ("dac1_clock",           None, "K4",  "out",   "LVDS",     "lvds_out"),
    ("dac1_frame",           None, "C4",  "out",   "LVCMOS25", "io"),
    ("dac1_transmit_enable", None, "H4",  "out",   "LVCMOS25", "io"),
    ("dac1_spi_select_n",    None, "M4",  "out",   "LVCMOS25", "io"),

    ("adc_clock",            None, "H24", "in",    "LVDS",     "pclk"),
    ("adc_frame",            None, "K25", "in",    "LVDS",     "lvds_in"),
    *[("adc_data", bit, pin, "in", "LVDS", "lvds_in") for bit, pin in enumerate(ADC_DATA)],
    ("adc_spi_select_n",     None, "K26", "out",   "LVCMOS25", "io"),

    ("rgmii_rx_clock",       None, "D13", "in",    "LVCMOS25", "pclk"),
    ("rgmii_rx_control",     None, "C13", "in",    "LVCMOS25", "io"),
    ("rgmii_rx_data",        0,    "B13", "in",    "LVCMOS25", "io"),
    ("rgmii_rx_data",        1,    "B14", "in",    "LVCMOS25", "io"),
    ("rgmii_rx_data",        2,    "A14", "in",    "LVCMOS25", "io"),
    ("rgmii_rx_data",        3,    "A15", "in",    "LVCMOS25", "io"),
    ("rgmii_tx_clock",       None, "D16", "out",   "LVCMOS25", "io"),
    ("rgmii_tx_control",     None, "E16", "out",   "LVCMOS25", "io"),
    ("rgmii_tx_data",        0,    "B16", "out",   "LVCMOS25", "io"),
    ("rgmii_tx_data",        1,    "C16", "out",   "LVCMOS25", "io"),
    ("rgmii_tx_data",        2,    "A16", "out",   "LVCMOS25", "io"),
    ("rgmii_tx_data",        3,    "A17", "out",   "LVCMOS25", "io"),
    ("mdio_clock",           None, "B17", "out",   "LVCMOS25", "io"),
    ("mdio_data",            None, "C17", "inout", "LVCMOS25", "io"),
    ("phy_reset_n",          None, "D17", "out",   "LVCMOS25", "io"),

    ("spi_clock",            None, "C10", "out",   "LVCMOS25", "io"),
    ("spi_mosi",             None, "B10", "out",   "LVCMOS25", "io"),
    ("spi_miso",             None, "A10", "in",    "LVCMOS25", "io"),
    ("coupler_select",       None, "A11", "out",   "LVCMOS25", "io"),
]

# Clock inputs and their frequencies. The PLL outputs are derived by nextpnr.
INPUT_CLOCKS = [
    ("reference_clock",  40),
    ("oscillator_clock", 25),
    ("adc_clock",        80),
    ("rgmii_rx_clock",   125),
]

# Pins default to a weak pull-down. MDIO data idles high on the board
# pull-up, so its own pull must not oppose it.
PULL_MODES = {"mdio_data": "UP"}

# LVDS inputs are terminated by the 100-ohm differential resistor of their
# own input buffer, so the board fits no resistor at the receiver
DIFFERENTIAL_TERMINATION = "100"


def termination(direction, standard):
    return DIFFERENTIAL_TERMINATION if standard == "LVDS" and direction == "in" else None

# Interface of each port, for the constraint sections
GROUPS = {}
for _group, _ports in [
    ("Reference, oscillator and board reset", ["reference_clock", "oscillator_clock", "board_reset_n"]),
    ("DAC 0", ["dac0_data", "dac0_clock", "dac0_frame", "dac0_transmit_enable", "dac0_spi_select_n"]),
    ("DAC 1", ["dac1_data", "dac1_clock", "dac1_frame", "dac1_transmit_enable", "dac1_spi_select_n"]),
    ("ADC", ["adc_clock", "adc_frame", "adc_data", "adc_spi_select_n"]),
    ("RGMII and MDIO", ["rgmii_rx_clock", "rgmii_rx_control", "rgmii_rx_data", "rgmii_tx_clock",
                        "rgmii_tx_control", "rgmii_tx_data", "mdio_clock", "mdio_data", "phy_reset_n"]),
    ("SPI and coupler switch", ["spi_clock", "spi_mosi", "spi_miso", "coupler_select"]),
]:
    for _port in _ports:
        GROUPS[_port] = _group

# Bank each port must sit in
PORT_BANKS = {
    "reference_clock": {6}, "oscillator_clock": {0, 1}, "board_reset_n": {0, 1},
    "dac0_data": {6, 7}, "dac0_clock": {6, 7}, "dac0_frame": {6, 7},
    "dac0_transmit_enable": {6, 7}, "dac0_spi_select_n": {6, 7},
    "dac1_data": {6, 7}, "dac1_clock": {6, 7}, "dac1_frame": {6, 7},
    "dac1_transmit_enable": {6, 7}, "dac1_spi_select_n": {6, 7},
    "adc_clock": {3}, "adc_frame": {3}, "adc_data": {3}, "adc_spi_select_n": {2, 3},
}
TOP_BANKS = {0, 1}

# Every port of flagtail_top with its width
PORT_WIDTHS = {
    "reference_clock": 1, "oscillator_clock": 1, "board_reset_n": 1,
    "dac0_data": 8, "dac1_data": 8, "dac0_clock": 1, "dac1_clock": 1,
    "dac0_frame": 1, "dac1_frame": 1,
    "dac0_transmit_enable": 1, "dac1_transmit_enable": 1,
    "adc_clock": 1, "adc_frame": 1, "adc_data": 7,
    "rgmii_tx_clock": 1, "rgmii_tx_control": 1, "rgmii_tx_data": 4,
    "rgmii_rx_clock": 1, "rgmii_rx_control": 1, "rgmii_rx_data": 4,
    "mdio_clock": 1, "mdio_data": 1, "phy_reset_n": 1,
    "spi_clock": 1, "spi_mosi": 1, "spi_miso": 1,
    "dac0_spi_select_n": 1, "dac1_spi_select_n": 1, "adc_spi_select_n": 1,
    "coupler_select": 1,
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def load_database():
    database = json.loads(DATABASE.read_text())
    package = database["packages"][PACKAGE]
    metadata = {(m["row"], m["col"], m["pio"]): m for m in database["pio_metadata"]}
    site_pins = {(v["row"], v["col"], v["pio"]): pin for pin, v in package.items()}
    return package, metadata, site_pins


def port_name(port, bit):
    return port if bit is None else f"{port}[{bit}]"


def check(plan, package, metadata, site_pins):
    errors = []
    used = {}
    assigned = {}

    for port, bit, pin, direction, standard, rule in plan:
        name = port_name(port, bit)
        assigned.setdefault(port, set()).add(bit)

        if pin not in package:
            errors.append(f"{name}: pin {pin} is not bonded in {PACKAGE}")
            continue
        site = package[pin]
        info = metadata[(site["row"], site["col"], site["pio"])]
        bank = info["bank"]
        function = info.get("function", "")

        allowed = PORT_BANKS.get(port, TOP_BANKS)
        if bank not in allowed:
            errors.append(f"{name}: pin {pin} is in bank {bank}, expected {sorted(allowed)}")

        pins = [pin]
        if standard == "LVDS":
            complement = site_pins.get((site["row"], site["col"], "B"))
            if site["pio"] != "A":
                errors.append(f"{name}: pin {pin} is PIO {site['pio']}, LVDS needs the A pin of an A/B pair")
            elif complement is None:
                errors.append(f"{name}: pin {pin} has no bonded B pin")
            else:
                pins.append(complement)
            if bank not in LEFT_RIGHT_BANKS:
                errors.append(f"{name}: bank {bank} has no true LVDS buffers")

        if rule == "pll_ll" and function != "LLC_GPLL0T_IN":
            errors.append(f"{name}: pin {pin} is not the lower-left PLL input ({function or 'plain I/O'})")
        if rule == "pll_upper" and function not in ("ULC_GPLL0T_IN", "ULC_GPLL1T_IN",
                                                    "URC_GPLL0T_IN", "URC_GPLL1T_IN"):
            errors.append(f"{name}: pin {pin} is not an upper PLL input ({function or 'plain I/O'})")
        if rule == "pclk" and not function.startswith("PCLKT"):
            errors.append(f"{name}: pin {pin} is not a primary clock input ({function or 'plain I/O'})")
        if rule == "io" and function.startswith("VREF"):
            errors.append(f"{name}: pin {pin} is a VREF pin")

        for each in pins:
            if each in used:
                errors.append(f"{name}: pin {each} already used by {used[each]}")
            used[each] = name

    for port, width in PORT_WIDTHS.items():
        expected = {None} if width == 1 else set(range(width))
        if assigned.get(port, set()) != expected:
            errors.append(f"{port}: bits {sorted(assigned.get(port, set()), key=str)} "
                          f"placed, expected {width}")
    for port in assigned:
        if port not in PORT_WIDTHS:
            errors.append(f"{port}: not a port of flagtail_top")

    return errors

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------

def write_lpf(plan, path):
    ruler = "# " + "=" * 76
    lines = [ruler, "# flagtail.lpf", "# Pins and clocks, generated by pinplan.py", ruler]

    lines += ["", "# " + "-" * 76, "# Input clocks", "# " + "-" * 76, ""]
    for port, megahertz in INPUT_CLOCKS:
        lines.append(f"FREQUENCY PORT {quote(port):24} {megahertz} MHZ;")

    group = None
    for port, bit, pin, direction, standard, rule in plan:
        if GROUPS[port] != group:
            group = GROUPS[port]
            lines += ["", "# " + "-" * 76, f"# {group}", "# " + "-" * 76, ""]
        name = port_name(port, bit)
        lines.append(f'LOCATE COMP {quote(name):24} SITE {quote(pin)};')
        pull = f" PULLMODE={PULL_MODES[port]}" if port in PULL_MODES else ""
        resistor = termination(direction, standard)
        resistor = f" DIFFRESISTOR={resistor}" if resistor else ""
        lines.append(f'IOBUF  PORT {quote(name):24} IO_TYPE={standard}{pull}{resistor};')
    path.write_text("\n".join(lines) + "\n")


def quote(text):
    return f'"{text}"'


def write_table(plan, package, metadata, site_pins, path):
    rows = []
    for port, bit, pin, direction, standard, rule in plan:
        site = package[pin]
        info = metadata[(site["row"], site["col"], site["pio"])]
        complement = ""
        if standard == "LVDS":
            complement = site_pins[(site["row"], site["col"], "B")]
        resistor = termination(direction, standard)
        rows.append((port_name(port, bit), pin, complement or "-", str(info["bank"]),
                     direction, standard, f"{resistor} ohm" if resistor else "-", info.get("function", "-")))
    header = ("Port", "Pin", "N pin", "Bank", "Dir", "Standard", "Termination", "Pin function")
    widths = [max(len(r[i]) for r in rows + [header]) + 2 for i in range(len(header))]
    rule_line = "  ".join("=" * w for w in widths)

    def line(row):
        return "  ".join(cell.ljust(w) for cell, w in zip(row, widths)).rstrip()

    ruler = ".. " + "=" * 76
    text = [ruler, ".. pins_table.rst", ".. Pin table, generated by flow/pinplan.py", ruler, "",
            rule_line, line(header), rule_line]
    text += [line(r) for r in rows]
    text.append(rule_line)
    path.write_text("\n".join(text) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lpf", type=Path)
    parser.add_argument("--table", type=Path)
    parser.add_argument("--move", action="append", default=[], metavar="PORT=PIN",
                        help="place one port or bit on another pin before checking")
    arguments = parser.parse_args()

    plan = list(PLAN)
    for move in arguments.move:
        target, pin = move.split("=")
        matches = [i for i, row in enumerate(plan) if port_name(row[0], row[1]) == target]
        if not matches:
            sys.exit(f"pinplan: no port {target}")
        row = plan[matches[0]]
        plan[matches[0]] = (row[0], row[1], pin, row[3], row[4], row[5])

    package, metadata, site_pins = load_database()
    errors = check(plan, package, metadata, site_pins)
    for error in errors:
        print(f"pinplan: {error}", file=sys.stderr)
    if errors:
        sys.exit(f"pinplan: {len(errors)} errors")

    if arguments.lpf:
        write_lpf(plan, arguments.lpf)
    if arguments.table:
        write_table(plan, package, metadata, site_pins, arguments.table)
    print(f"pinplan: {len(plan)} port bits placed, no errors")


if __name__ == "__main__":
    main()
