#!/usr/bin/env python3
# ============================================================================
# crossings.py
# Clock crossing scan and routed crossing delays
# ============================================================================
"""Finds every clock crossing of a synthesized or routed netlist, checks it
against the crossing list and gives its routed delay."""

import argparse
import fnmatch
import json
import re
import sys
import threading
from pathlib import Path

# Cell pins that carry a clock, never data
CLOCK_PINS = {"CLK", "WCK", "SCLK", "ECLK", "CLKA", "CLKB", "CLK0", "CLK1", "CLK2", "CLK3",
              "CLKI", "CLKFB", "CLKOP", "CLKOS", "CLKOS2", "CLKOS3"}

COMBINATIONAL = {"LUT4", "LUT2", "INV", "CCU2C", "PFUMX", "L6MUX21", "TRELLIS_RAMW", "DELAYG",
                 "DELAYF", "VLO", "VHI", "ALU54B"}
IGNORED = {"$scopeinfo", "EHXPLLL", "DCCA", "GSR", "SGSR", "PUR"}

# Nets that nextpnr ties unused pins to
CONSTANT_NETS = {"$PACKER_GND_NET", "$PACKER_VCC_NET", "$PACKER_GND", "$PACKER_VCC"}

# ----------------------------------------------------------------------------
# MULT18X18D registers
# ----------------------------------------------------------------------------

# Each register of the block is clocked by the pin that its REG_<stage>_CLK
# parameter names, or is bypassed when it names NONE
BLOCK_INPUTS = {
    "INPUTA": re.compile(r"A\d+|SIGNEDA|SOURCEA|SRIA\d+"),
    "INPUTB": re.compile(r"B\d+|SIGNEDB|SOURCEB|SRIB\d+"),
    "INPUTC": re.compile(r"C\d+"),
}
BLOCK_FEEDS = {"PIPELINE": ("INPUTA", "INPUTB"), "OUTPUT": ("PIPELINE",)}
BLOCK_OUTPUTS = (
    (re.compile(r"P\d+|SIGNEDP"), "OUTPUT"),
    (re.compile(r"ROA\d+|SROA\d+"), "INPUTA"),
    (re.compile(r"ROB\d+|SROB\d+"), "INPUTB"),
    (re.compile(r"ROC\d+"), "INPUTC"),
)
BLOCK_STAGES = ("INPUTA", "INPUTB", "INPUTC", "PIPELINE", "OUTPUT")
BLOCK_CONTROL = re.compile(r"(CLK|CE|RST)[0-3]")

# Net names that synthesis made up from a cell and pin
GENERATED = re.compile(r"_(LUT4|TRELLIS_FF|CCU2C|TRELLIS_DPR16X4|DP16KD|MULT18X18D)_")

# Sources that are not a clock domain
PAD = "pad"
LOCK = "lock"
LABELS = {PAD: "pins", LOCK: "PLL lock"}

# Words held in LUT RAM are a source of their own, apart from the registers
# of the clock that wrote them
RAM = "/ram"


def fail(message):
    sys.exit(f"crossings: {message}")

# ----------------------------------------------------------------------------
# Crossing list
# ----------------------------------------------------------------------------

def read_list(path):
    clocks = {}
    entries = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = [field.strip() for field in line.split("\t") if field.strip()]
        if fields[0] == "clock" and len(fields) == 4:
            clocks[fields[1]] = {"period": float(fields[2]), "nets": fields[3].split(",")}
        elif fields[0] == "crossing" and len(fields) == 8:
            keys = ("name", "source", "dest", "signal", "synchronizer", "bound", "registers")
            entries.append(dict(zip(keys, fields[1:]), line=number))
        else:
            fail(f"{path}:{number}: cannot parse '{line}'")
    for entry in entries:
        for side in ("source", "dest"):
            if entry[side].removesuffix(RAM) not in clocks and entry[side] not in (PAD, LOCK):
                fail(f"{path}:{entry['line']}: unknown clock {entry[side]}")
        entry["patterns"] = entry["registers"].split(",")
        entry["limit"] = bound(entry, clocks)
    return clocks, entries


def bound(entry, clocks):
    if entry["bound"] == "period":
        sides = [entry[side].removesuffix(RAM) for side in ("source", "dest")]
        periods = [clocks[side]["period"] for side in sides if side in clocks]
        return min(periods)
    if entry["bound"] == "none":
        return None
    match = re.fullmatch(r"([\d.]+)ns", entry["bound"])
    if not match:
        fail(f"line {entry['line']}: bound must be 'period', 'none' or a value in ns")
    return float(match.group(1))

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

class Netlist:
    def __init__(self, path, clocks):
        if not Path(path).is_file():
            fail(f"missing netlist {path}")
        design = json.loads(Path(path).read_text())
        modules = design["modules"]
        tops = [name for name, module in modules.items()
                if module.get("attributes", {}).get("top") not in (None, 0, "0", "00000000000000000000000000000000")]
        top = tops[0] if len(tops) == 1 else next(iter(modules)) if len(modules) == 1 else None
        if top is None:
            fail(f"no single top module in {path}")
        module = modules[top]
        self.cells = module["cells"]
        self.clocks = clocks

        self.names = {}
        self.constants = {}
        for name, net in module["netnames"].items():
            if name in CONSTANT_NETS:
                self.constants.update((bit, int("VCC" in name)) for bit in net["bits"] if isinstance(bit, int))
            if net.get("hide_name"):
                continue
            width = len(net["bits"])
            # nextpnr renames the nets of global clocks and of I/O buffers
            name = re.sub(r"\$TRELLIS_IO_(IN|OUT)$", "", name.replace("$glbnet$", ""))
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    label = name if width == 1 else f"{name}[{index}]"
                    self.names.setdefault(bit, []).append(label)

        self.driver = {}
        self.inputs = set()
        for port in module["ports"].values():
            if port["direction"] in ("input", "inout"):
                self.inputs.update(bit for bit in port["bits"] if isinstance(bit, int))
        for name, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                if cell["port_directions"].get(pin) == "output":
                    for index, bit in enumerate(bits):
                        if isinstance(bit, int):
                            self.driver[bit] = (name, pin, index)

        self.clock_of = {}
        for name, nets in ((clock, info["nets"]) for clock, info in clocks.items()):
            for net in nets:
                self.clock_of[net] = name
        self.domains = {}
        self.active = set()

    def clock(self, bit, cell):
        """Clock domain of a clock pin's bit, through clock buffers."""
        for _ in range(8):
            for label in self.names.get(bit, []):
                if label in self.clock_of:
                    return self.clock_of[label]
            source = self.driver.get(bit)
            if source is None:
                break
            driver = self.cells[source[0]]
            if driver["type"] == "DCCA":
                bit = driver["connections"]["CLKI"][0]
            elif driver["type"] == "TRELLIS_IO":
                bit = driver["connections"]["B"][0]
            else:
                break
        fail(f"clock of {cell} ({', '.join(self.names.get(bit, [str(bit)]))}) is not a listed clock")

    def pin_clock(self, cell, pin):
        bits = self.cells[cell]["connections"].get(pin, [])
        if self.is_constant(bits):
            return None
        return self.clock(bits[0], cell)

    def constant_value(self, cell, pin):
        """Value of a tied pin, None if a signal drives it. nextpnr takes
        constants off block RAM pins and leaves the pin open, which reads
        as 1, or open and inverted by its MUX parameter."""
        info = self.cells[cell]
        bits = info["connections"].get(pin, ["0"])
        if bits in (["0"], ["1"]):
            return int(bits[0])
        if bits and not self.is_constant(bits):
            return None
        if bits:
            value = self.constants[bits[0]]
        elif f"{pin}MUX" in info["parameters"]:
            value = 1
        else:
            fail(f"{cell}: cannot tell the level of open pin {pin}")
        return value ^ (info["parameters"].get(f"{pin}MUX", pin).strip() == "INV")

    def is_constant(self, bits):
        return not bits or not isinstance(bits[0], int) or bits[0] in self.constants

    # ------------------------------------------------------------------------
    # Multiplier block
    # ------------------------------------------------------------------------

    def block_clock_pin(self, cell, stage):
        """Clock pin of one register of a MULT18X18D, None if bypassed."""
        parameters = self.cells[cell]["parameters"]
        choice = parameters.get(f"REG_{stage}_CLK", "NONE").strip()
        if choice == "NONE":
            return None
        if choice not in ("CLK0", "CLK1", "CLK2", "CLK3"):
            fail(f"{cell}: REG_{stage}_CLK is '{choice}', not NONE or CLK0 to CLK3")
        if self.is_constant(self.cells[cell]["connections"].get(choice, [])):
            fail(f"{cell}: REG_{stage}_CLK selects {choice}, which is not connected to a clock")
        return choice

    def block_check(self, cell):
        info = self.cells[cell]
        parameters = info["parameters"]
        if parameters.get("HIGHSPEED_CLK", "NONE").strip() != "NONE":
            fail(f"{cell}: HIGHSPEED_CLK is not modelled here")
        for name, value in parameters.items():
            match = re.fullmatch(r"REG_(\w+)_CLK", name)
            if match and match.group(1) not in BLOCK_STAGES and value.strip() != "NONE":
                fail(f"{cell}: register {name} is not modelled here")
        for pin, way in info["port_directions"].items():
            if self.is_constant(info["connections"].get(pin, [])) or BLOCK_CONTROL.fullmatch(pin):
                continue
            if way == "input" and not any(pattern.fullmatch(pin) for pattern in BLOCK_INPUTS.values()):
                fail(f"{cell}: input {pin} of MULT18X18D is not modelled here")
            if way == "output" and not any(pattern.fullmatch(pin) for pattern, _ in BLOCK_OUTPUTS):
                fail(f"{cell}: output {pin} of MULT18X18D is not modelled here")

    def block_feeds(self, cell, stage):
        """Input pins of the block that reach a stage through bypassed
        registers, and the registered stages that feed it."""
        if stage in BLOCK_INPUTS:
            pins = [pin for pin in self.cells[cell]["connections"] if BLOCK_INPUTS[stage].fullmatch(pin)]
            return pins, []
        pins, registered = [], []
        for upstream in BLOCK_FEEDS[stage]:
            if self.block_clock_pin(cell, upstream):
                registered.append(upstream)
            else:
                more_pins, more_registered = self.block_feeds(cell, upstream)
                pins += more_pins
                registered += more_registered
        return pins, registered

    def block_captures(self, cell):
        self.block_check(cell)
        parameters = self.cells[cell]["parameters"]
        result = []
        for stage in BLOCK_STAGES:
            clock_pin = self.block_clock_pin(cell, stage)
            if clock_pin is None:
                continue
            pins, registered = self.block_feeds(cell, stage)
            # A register of the block that feeds another in a different clock
            # is a crossing inside the block, which the list cannot name
            for upstream in registered:
                upstream_clock = self.pin_clock(cell, self.block_clock_pin(cell, upstream))
                if upstream_clock != self.pin_clock(cell, clock_pin):
                    fail(f"{cell}: REG_{upstream}_CLK and REG_{stage}_CLK are in different clocks")
            for control in ("CE", "RST"):
                choice = parameters.get(f"REG_{stage}_{control}", f"{control}0").strip()
                if not re.fullmatch(rf"{control}[0-3]", choice):
                    fail(f"{cell}: REG_{stage}_{control} is '{choice}'")
                pins.append(choice)
            result.append((pins, clock_pin))
        return result

    def block_stage_of(self, cell, pin):
        stage = next((stage for pattern, stage in BLOCK_OUTPUTS if pattern.fullmatch(pin)), None)
        if stage is None:
            fail(f"{cell}: output {pin} of MULT18X18D is not modelled here")
        return stage

    def block_output_domains(self, cell, pin):
        self.block_check(cell)
        stage = self.block_stage_of(cell, pin)
        clock_pin = self.block_clock_pin(cell, stage)
        if clock_pin:
            return frozenset([self.pin_clock(cell, clock_pin)])
        pins, registered = self.block_feeds(cell, stage)
        found = {self.pin_clock(cell, self.block_clock_pin(cell, upstream)) for upstream in registered}
        for input_pin in pins:
            found |= self.bits_domains(self.cells[cell]["connections"].get(input_pin, []))
        return frozenset(found)

    def alu_check(self, cell):
        for name, value in self.cells[cell]["parameters"].items():
            if re.fullmatch(r"REG_\w+_CLK", name) and value.strip() != "NONE":
                fail(f"{cell}: registered ALU54B ({name} = {value.strip()}) is not modelled here")

    def register_names(self, cell):
        """Every name of the register's output, its own name first."""
        kind = self.cells[cell]["type"]
        if kind == "TRELLIS_FF":
            bits = self.cells[cell]["connections"].get("Q", [])
            if bits and isinstance(bits[0], int) and bits[0] in self.names:
                names = self.names[bits[0]]
                plain = [name for name in names if not GENERATED.search(name)] or names
                own = re.sub(r"_TRELLIS_FF_Q(_\d+)?$", "", cell)
                plain.sort(key=lambda name: (re.sub(r"\[\d+\]$", "", name) != own, -name.count("."), len(name)))
                # After packing the output net can carry a name made up from
                # its loads only, so the register's own name leads
                if own != cell and not any(re.sub(r"\[\d+\]$", "", name) == own for name in plain):
                    plain.insert(0, own)
                return plain + [name for name in names if name not in plain]
        return [cell]

    # ------------------------------------------------------------------------
    # Element model
    # ------------------------------------------------------------------------

    def wide_ram(self, cell):
        """A DP16KD in its 36-bit mode writes through port A and reads
        through port B, with the word on both output buses."""
        parameters = self.cells[cell]["parameters"]
        widths = [parameters.get(name, "0") for name in ("DATA_WIDTH_A", "DATA_WIDTH_B")]
        return any(int(width, 2) == 36 if set(width) <= {"0", "1"} else width == "36" for width in widths)

    def ram_read_clock(self, cell, pin):
        if self.wide_ram(cell) or pin.startswith("DOB"):
            return "CLKB"
        return "CLKA"

    def is_storage(self, cell):
        info = self.cells[cell]
        return info["type"] == "TRELLIS_DPR16X4" or (
            info["type"] == "TRELLIS_COMB" and info["parameters"].get("MODE") == "DPRAM")

    def captures(self, cell):
        """(pins, clock pin) pairs that a clock edge of this cell samples."""
        info = self.cells[cell]
        kind = info["type"]
        pins = [pin for pin, way in info["port_directions"].items() if way == "input" and pin not in CLOCK_PINS]
        if kind == "TRELLIS_FF":
            return [(pins, "CLK")]
        if kind == "TRELLIS_DPR16X4":
            return [([pin for pin in pins if not pin.startswith("RAD")], "WCK")]
        if kind == "TRELLIS_COMB" and self.is_storage(cell):
            return [([pin for pin in pins if pin.startswith(("WD", "WAD", "WRE"))], "WCK")]
        if kind == "DP16KD":
            # The output register, where there is one, is on the clock of its own port
            for port in "AB":
                mode = info["parameters"].get(f"REGMODE_{port}", "NOREG").strip()
                if mode not in ("NOREG", "OUTREG"):
                    fail(f"{cell}: REGMODE_{port} is '{mode}', not NOREG or OUTREG")
            port_a = [pin for pin in pins if pin.endswith("A") or pin[:3] in ("DIA", "ADA", "CSA")]
            port_b = [pin for pin in pins if pin.endswith("B") or pin[:3] in ("DIB", "ADB", "CSB")]
            if self.wide_ram(cell):
                port_a += [pin for pin in port_b if pin.startswith("DIB")]
                port_b = [pin for pin in port_b if not pin.startswith("DIB")]
            return [(port_a, "CLKA"), (port_b, "CLKB")]
        if kind in ("IDDRX1F", "ODDRX1F", "IOLOGIC", "SIOLOGIC"):
            clock_pin = "SCLK" if "SCLK" in info["port_directions"] else "CLK"
            return [(pins, clock_pin)]
        if kind == "MULT18X18D":
            return self.block_captures(cell)
        return []

    def output_domains(self, cell, pin):
        info = self.cells[cell]
        kind = info["type"]
        if kind in ("TRELLIS_FF", "DP16KD"):
            clock_pin = "CLK" if kind == "TRELLIS_FF" else self.ram_read_clock(cell, pin)
            clock = self.pin_clock(cell, clock_pin)
            if clock is None:
                fail(f"{cell}: {pin} is read in {clock_pin}, which is not connected to a clock")
            return frozenset([clock])
        if kind == "MULT18X18D":
            return self.block_output_domains(cell, pin)
        if kind == "ALU54B":
            self.alu_check(cell)
        if kind in ("IDDRX1F", "ODDRX1F", "IOLOGIC", "SIOLOGIC"):
            return frozenset([self.pin_clock(cell, "SCLK" if "SCLK" in info["port_directions"] else "CLK")])
        if kind == "EHXPLLL":
            return frozenset([LOCK]) if pin in ("LOCK", "INTLOCK") else frozenset()
        if kind == "TRELLIS_IO":
            return frozenset([PAD])
        # A tristate buffer left for the packer is a bidirectional pin, so
        # what it carries also comes from the pad
        if kind == "$_TBUF_":
            return frozenset([PAD]) | frozenset(self.bits_domains(info["connections"].get("A", [])))
        if self.is_storage(cell):
            reads = [p for p in info["connections"] if p.startswith("RAD") or p in ("A", "B", "C", "D")]
            found = {self.pin_clock(cell, "WCK") + RAM}
            for read in reads:
                found |= self.bits_domains(info["connections"][read])
            return frozenset(found)
        if kind in COMBINATIONAL or kind == "TRELLIS_COMB":
            found = set()
            for other, way in info["port_directions"].items():
                if way == "input" and other not in CLOCK_PINS:
                    found |= self.bits_domains(info["connections"].get(other, []))
            return frozenset(found)
        fail(f"cell {cell} of type {kind} has no timing model here")

    def bit_domains(self, bit):
        if not isinstance(bit, int):
            return frozenset()
        if bit in self.domains:
            return self.domains[bit]
        if bit in self.active:
            fail(f"combinational loop through {self.names.get(bit, [bit])[0]}")
        self.active.add(bit)
        source = self.driver.get(bit)
        if source is None:
            found = frozenset([PAD]) if bit in self.inputs else frozenset()
        else:
            found = self.output_domains(source[0], source[1])
        self.active.discard(bit)
        self.domains[bit] = found
        return found

    def bits_domains(self, bits):
        found = set()
        for bit in bits:
            found |= self.bit_domains(bit)
        return found

    # ------------------------------------------------------------------------
    # Scan
    # ------------------------------------------------------------------------

    def crossings(self):
        """Every (source, destination, cell, pins) where a clocked cell
        samples a cone that holds another clock."""
        found = []
        for cell, info in self.cells.items():
            kind = info["type"]
            if kind == "ALU54B":
                self.alu_check(cell)
            if kind in IGNORED or kind in COMBINATIONAL or kind == "$_TBUF_":
                continue
            if kind not in ("TRELLIS_FF", "TRELLIS_DPR16X4", "TRELLIS_COMB", "DP16KD", "MULT18X18D",
                            "IDDRX1F", "ODDRX1F", "IOLOGIC", "SIOLOGIC", "TRELLIS_IO"):
                fail(f"cell {cell} of type {kind} has no timing model here")
            for pins, clock_pin in self.captures(cell):
                dest = self.pin_clock(cell, clock_pin)
                if dest is None:
                    continue
                sources = {}
                for pin in pins:
                    for source in self.bits_domains(info["connections"].get(pin, [])):
                        if source != dest:
                            sources.setdefault(source, []).append(pin)
                for source, source_pins in sources.items():
                    # Pins sampled by their own I/O register are the I/O timing budget
                    if source == PAD and kind in ("IDDRX1F", "IOLOGIC", "SIOLOGIC"):
                        continue
                    if source == dest + RAM:
                        continue
                    found.append((source, dest, cell, source_pins))
            if kind == "DP16KD":
                found.extend(self.ram_crossings(cell))
        return found

    def ram_crossings(self, cell):
        """A block RAM written in one clock and read in the other, timed
        at the pins of its write port."""
        clocks = {port: self.pin_clock(cell, "CLK" + port) for port in "AB"}
        write_pins = dict(zip("AB", (pins for pins, _ in self.captures(cell))))
        result = []
        for writer, reader in (("A", "B"), ("B", "A")):
            if self.constant_value(cell, "WE" + writer) == 0 or (self.wide_ram(cell) and writer == "B"):
                continue
            if clocks[writer] and clocks[reader] and clocks[writer] != clocks[reader]:
                result.append((clocks[writer], clocks[reader], cell, write_pins[writer]))
        return result


def domain_counts(netlist):
    """Clocked cells of each clock, for the clock plan."""
    counts = {}
    for cell, info in netlist.cells.items():
        kind = info["type"]
        for _, clock_pin in netlist.captures(cell) if kind not in IGNORED | COMBINATIONAL | {"$_TBUF_"} else []:
            clock = netlist.pin_clock(cell, clock_pin)
            if clock is None:
                continue
            label = "DP16KD port" if kind == "DP16KD" else kind
            if kind == "TRELLIS_FF" and info["parameters"].get("CLKMUX") == "INV":
                label = "TRELLIS_FF falling edge"
            key = (clock, label)
            counts[key] = counts.get(key, 0) + 1
    return counts


def matches(netlist, entry, source, dest, cell):
    if entry["source"] != source or entry["dest"] != dest:
        return False
    names = [re.sub(r"\[\d+\]$", "", name) for name in netlist.register_names(cell)] + [cell]
    return any(fnmatch.fnmatchcase(name, pattern) for name in names for pattern in entry["patterns"])


def assign(netlist, entries):
    """Listed crossings with their cells, and the crossings listed nowhere."""
    found = {entry["name"]: [] for entry in entries}
    unlisted = {}
    for source, dest, cell, pins in netlist.crossings():
        owner = next((entry for entry in entries if matches(netlist, entry, source, dest, cell)), None)
        if owner:
            found[owner["name"]].append((cell, pins))
        else:
            name = re.sub(r"\[\d+\]$", "", netlist.register_names(cell)[0])
            unlisted.setdefault((source, dest, name), []).append(cell)
    return found, unlisted


def report_scan(entries, found, unlisted):
    problems = 0
    for entry in entries:
        cells = found[entry["name"]]
        status = f"{len(cells):5} cells" if cells else "  NOT FOUND"
        print(f"{entry['name']:28} {entry['source']:>10} -> {entry['dest']:10} {status}")
        problems += not cells
    for (source, dest, name), cells in sorted(unlisted.items()):
        print(f"UNLISTED {source:>10} -> {dest:10} {name} ({len(cells)} cells)")
        problems += 1
    return problems

# ----------------------------------------------------------------------------
# Routed delays
# ----------------------------------------------------------------------------

def read_sdf(path):
    if not Path(path).is_file():
        fail(f"missing SDF {path}")
    text = Path(path).read_text()
    unescape = lambda name: re.sub(r"\\(.)", r"\1", name)

    interconnect = {}
    for source, sink, delays in re.findall(r"\(INTERCONNECT (\S+) (\S+) ((?:\([\d.:]+\)\s*)+)\)", text):
        values = [float(triple.split(":")[2]) for triple in re.findall(r"\(([\d.:]+)\)", delays)]
        interconnect[(unescape(source), unescape(sink))] = max(values)

    paths = {}
    for block in re.split(r"\(CELL\s", text)[1:]:
        instance = re.search(r"\(INSTANCE\s*([^)]*)\)", block)
        if not instance:
            continue
        cell = unescape(instance.group(1).strip())
        for start, end, delays in re.findall(r"\(IOPATH (\S+) (\S+) ((?:\([\d.:]+\)\s*)+)\)", block):
            values = [float(triple.split(":")[2]) for triple in re.findall(r"\(([\d.:]+)\)", delays)]
            paths[(cell, start, end)] = max(values)
    if not interconnect:
        fail(f"no INTERCONNECT entries in {path}")
    return interconnect, paths


class Timer:
    """Worst delay in ps from a register of one clock to a sampled pin."""

    def __init__(self, netlist, interconnect, paths):
        self.netlist = netlist
        self.interconnect = interconnect
        self.paths = paths
        self.memo = {}
        self.ends = {}
        for (cell, start, end), delay in paths.items():
            self.ends.setdefault((cell, end), {})[start] = delay

    def clock_to_output(self, cell, pin):
        # nextpnr times every register of a MULT18X18D from CLK0, whichever
        # pin clocks it, so the worst arc from any clock pin is taken
        delays = [delay for start, delay in self.ends.get((cell, pin), {}).items() if start in CLOCK_PINS]
        if not delays:
            fail(f"no clock-to-output delay of {cell}/{pin} in the SDF")
        return max(delays)

    def block_arrival(self, cell, pin, domain):
        netlist = self.netlist
        stage = netlist.block_stage_of(cell, pin)
        if netlist.block_clock_pin(cell, stage):
            pins, registered = [], [stage]
        else:
            pins, registered = netlist.block_feeds(cell, stage)
        result = None
        for upstream in registered:
            if netlist.pin_clock(cell, netlist.block_clock_pin(cell, upstream)) == domain:
                result = self.clock_to_output(cell, pin)
        for input_pin in pins:
            for bit in netlist.cells[cell]["connections"].get(input_pin, []):
                start = self.arrival(bit, domain)
                if start is None:
                    continue
                through = self.paths.get((cell, input_pin, pin))
                if through is None:
                    fail(f"no delay from {input_pin} to {pin} of {cell} in the SDF")
                total = start + self.wire(bit, cell, input_pin) + through
                result = total if result is None else max(result, total)
        return result

    def wire(self, bit, cell, pin):
        # Out of context, a port has no buffer and no routed wire
        if bit not in self.netlist.driver and bit in self.netlist.inputs:
            return 0.0
        source_cell, source_pin, _ = self.netlist.driver[bit]
        source = f"{source_cell}/{source_pin}"
        sink = f"{cell}/{pin}"
        key = (source, sink)
        if key not in self.interconnect:
            fail(f"no routed delay from {source} to {sink} in the SDF")
        return self.interconnect[key]

    def arrival(self, bit, domain):
        """Worst arrival at the driver output of bit from a launch in domain."""
        key = (bit, domain)
        if key in self.memo:
            return self.memo[key]
        if not isinstance(bit, int) or bit not in self.netlist.driver:
            result = 0.0 if domain == PAD and bit in self.netlist.inputs else None
            self.memo[key] = result
            return result
        cell, pin, _ = self.netlist.driver[bit]
        info = self.netlist.cells[cell]
        kind = info["type"]
        result = None
        if kind == "TRELLIS_FF":
            if self.netlist.pin_clock(cell, "CLK") == domain:
                result = self.paths.get((cell, "CLK", "Q"))
                if result is None:
                    fail(f"no clock-to-output delay of {cell} in the SDF")
        elif kind == "TRELLIS_IO":
            result = 0.0 if domain == PAD else None
        elif kind == "EHXPLLL":
            result = 0.0 if domain == LOCK and pin in ("LOCK", "INTLOCK") else None
        elif kind == "MULT18X18D":
            result = self.block_arrival(cell, pin, domain)
        elif kind in ("DP16KD", "IOLOGIC", "SIOLOGIC"):
            clock_pin = self.netlist.ram_read_clock(cell, pin) if kind == "DP16KD" else "CLK"
            if self.netlist.pin_clock(cell, clock_pin) == domain:
                result = max(self.ends.get((cell, pin), {}).values(), default=0.0)
        else:
            storage = self.netlist.is_storage(cell)
            if storage and self.netlist.pin_clock(cell, "WCK") + RAM == domain:
                result = 0.0
            for other, way in info["port_directions"].items():
                if way != "input" or other in CLOCK_PINS:
                    continue
                if storage and not other in ("A", "B", "C", "D"):
                    continue
                for input_bit in info["connections"].get(other, []):
                    start = self.arrival(input_bit, domain)
                    if start is None:
                        continue
                    through = self.paths.get((cell, other, pin), 0.0)
                    total = start + self.wire(input_bit, cell, other) + through
                    result = total if result is None else max(result, total)
        self.memo[key] = result
        return result

    def capture(self, cell, pins, domain):
        worst = None
        for pin in pins:
            for bit in self.netlist.cells[cell]["connections"].get(pin, []):
                start = self.arrival(bit, domain)
                if start is None:
                    continue
                total = start + self.wire(bit, cell, pin)
                worst = total if worst is None else max(worst, total)
        return worst


def routed(run, list_path):
    clocks, entries = read_list(list_path)
    netlist = Netlist(run / "routed.json", clocks)
    interconnect, paths = read_sdf(run / "routed.sdf")
    found, unlisted = assign(netlist, entries)
    problems = report_scan(entries, found, unlisted)

    timer = Timer(netlist, interconnect, paths)
    lines = []
    for entry in entries:
        delays = [timer.capture(cell, pins, entry["source"]) for cell, pins in found[entry["name"]]]
        delays = [delay for delay in delays if delay is not None]
        if found[entry["name"]] and not delays:
            fail(f"{entry['name']}: no timed path from {entry['source']} in the routed netlist")
        if not delays:
            lines.append(f"{entry['name']:28} {'-':>9} {'-':>9}  NOT FOUND")
            continue
        worst = max(delays) / 1000.0
        limit = entry["limit"]
        status = "within" if limit is None or worst < limit else "EXCEEDS"
        problems += status == "EXCEEDS"
        limit_text = f"{limit:9.2f}" if limit is not None else f"{'none':>9}"
        lines.append(f"{entry['name']:28} {worst:9.2f} {limit_text}  {status}")
    text = "\n".join(["# Worst routed delay of each crossing, generated by flow/crossings.py routed",
                      f"{'crossing':28} {'delay ns':>9} {'bound ns':>9}"] + lines) + "\n"
    (run / "crossings.txt").write_text(text)
    print(text, end="")
    return problems

# ----------------------------------------------------------------------------
# Document table
# ----------------------------------------------------------------------------

def table(list_path, out, delays_path):
    clocks, entries = read_list(list_path)
    delays = {}
    if delays_path:
        for line in Path(delays_path).read_text().splitlines():
            fields = line.split()
            if not fields or line.startswith("#") or fields[0] == "crossing":
                continue
            if len(fields) != 4 or fields[3] not in ("within", "EXCEEDS"):
                fail(f"{delays_path}: cannot read '{line}'")
            delays[fields[0]] = fields[1]
    columns = [("From", "source"), ("To", "dest"), ("Signal", "signal"), ("Synchronizer", "synchronizer"),
               ("Bound", "limit"), ("Routed", "routed")]
    rows = []
    for entry in entries:
        row = dict(entry)
        source = entry["source"].removesuffix(RAM)
        row["source"] = f"``{source}``" if source in clocks else LABELS[source]
        if entry["source"].endswith(RAM):
            row["source"] += " LUT RAM"
        row["dest"] = f"``{entry['dest']}``"
        row["synchronizer"] = re.sub(r"\b(cdc_\w+|reset_sync)\b", r"``\1``", entry["synchronizer"])
        row["signal"] = re.sub(r"\b((reset|clk|sample)_\w+)\b", r"``\1``", entry["signal"])
        row["limit"] = f"{entry['limit']:.2f} ns" if entry["limit"] is not None else "none"
        row["routed"] = f"{delays[entry['name']]} ns" if entry["name"] in delays else "-"
        rows.append(row)
    widths = [max(len(title), *(len(str(row[key])) for row in rows)) for title, key in columns]
    rule = "  ".join("=" * width for width in widths)
    lines = [".. " + "=" * 76, f".. {Path(out).name}", f".. Crossing table, generated by flow/crossings.py from {list_path}",
             ".. " + "=" * 76, "", rule, "  ".join(title.ljust(width) for (title, _), width in zip(columns, widths)), rule]
    for row in rows:
        lines.append("  ".join(str(row[key]).ljust(width) for (_, key), width in zip(columns, widths)).rstrip())
    lines.append(rule)
    Path(out).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stage", choices=("scan", "routed", "table"))
    parser.add_argument("path", help="netlist JSON, routed run folder or table output")
    parser.add_argument("--list", required=True)
    parser.add_argument("--delays", help="crossings.txt of the routed run that fills the table")
    arguments = parser.parse_args()

    if arguments.stage == "table":
        table(arguments.list, arguments.path, arguments.delays)
        return
    if arguments.stage == "scan":
        clocks, entries = read_list(arguments.list)
        netlist = Netlist(arguments.path, clocks)
        for (clock, kind), count in sorted(domain_counts(netlist).items()):
            print(f"{clock:12} {kind:24} {count:8}")
        problems = report_scan(entries, *assign(netlist, entries))
    else:
        problems = routed(Path(arguments.path), arguments.list)
    if problems:
        fail(f"{problems} crossings unlisted, not found or over their bound")
    print("crossings: every crossing listed and found")


if __name__ == "__main__":
    # Cones of wide adders are deeper than the default stack allows
    sys.setrecursionlimit(200000)
    threading.stack_size(512 * 1024 * 1024)
    status = []

    def run():
        try:
            main()
            status.append(0)
        except SystemExit as stop:
            if isinstance(stop.code, str):
                print(stop.code, file=sys.stderr)
            status.append(1 if stop.code else 0)

    worker = threading.Thread(target=run)
    worker.start()
    worker.join()
    sys.exit(status[0] if status else 1)
