#!/usr/bin/env python3
# Netlist shares of gated flops, SLVT cells and hold buffers

import argparse
import fnmatch
import gzip
import os
import re
import subprocess
import sys
from dataclasses import dataclass, field
from pathlib import Path

PROJECT_DIR = Path(__file__).resolve().parent.parent
BUILD_DIR = PROJECT_DIR / "build"
PLATFORM_DIR = Path(os.environ.get("PLATFORM_DIR",
                                   Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"))
LIBRARY_DIR = PLATFORM_DIR / "lib/NLDM"

GATED_SHARE_MIN = 90.0
SLVT_SHARE_MAX = 32.0
HOLD_AREA_SHARE_LIMIT = 8.0
# Unit gates stand at the top of tau_slice, and only a group gate may hang below one
UNIT_GATE_PATTERN = "u_unit_gate_*"
LOOP_REGISTERS = re.compile(r"\bu_seed_list\.(entry_pt|candidate_pt)|\b(entry_pt|candidate_pt)\[")

# Repair_timing -hold in OpenROAD 26Q2 names each buffer it inserts "hold" followed by a number.
HOLD_BUFFER_PREFIX = "hold"

STANDARD_CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL|SRAM)$")
THRESHOLD_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_")


class ShareError(Exception):
    pass


def progress(message):
    print(message, flush=True)


# Liberty

@dataclass
class LibertyCell:
    name: str
    area: float = 0.0
    pins: dict = field(default_factory=dict)
    functions: dict = field(default_factory=dict)
    flip_flop: dict = None
    latch: dict = None
    clock_gate: str = None
    clock_gate_pins: dict = field(default_factory=dict)
    has_statetable: bool = False

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]

    def is_sequential(self):
        return self.flip_flop is not None

    def is_buffer_or_inverter(self):
        inputs = self.inputs()
        outputs = self.outputs()
        if len(inputs) != 1 or len(outputs) != 1 or self.is_sequential() or self.latch or self.clock_gate:
            return False
        function = self.functions.get(outputs[0], "").replace(" ", "").strip("()")
        return function in (inputs[0], "!" + inputs[0], "!(" + inputs[0] + ")")

    def clock_pin(self):
        if self.flip_flop is None:
            return None
        clocked_on = self.flip_flop["clocked_on"].replace(" ", "")
        match = re.fullmatch(r"!?\(?(\w+)\)?", clocked_on)
        if not match:
            raise ShareError(f"{self.name}: clocked_on \"{clocked_on}\" is not a single pin")
        return match.group(1)


GROUP_START = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
# The INVBUF files give area without the closing semicolon
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*\"?([^\";]*)\"?\s*;?\s*$")


def liberty_files(thresholds, corner="SS"):
    """Standard-cell Liberty files of the slow corner for the given threshold flavours."""
    paths = []
    for threshold in thresholds:
        for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
            found = sorted(LIBRARY_DIR.glob(f"asap7sc7p5t_{group}_{threshold}_{corner}_nldm_2*.lib*"))
            if not found:
                raise ShareError(f"no {group} {threshold} {corner} Liberty file in {LIBRARY_DIR}")
            paths.append(found[-1])
    return paths


def read_liberty(paths, wanted=None):
    """Cells with their area, pin directions, functions and state elements."""
    cells = {}
    for path in paths:
        progress(f"Reading {path.name}")
        opener = gzip.open if path.suffix == ".gz" else open
        stack = []
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                opens = line.count("{")
                closes = line.count("}")
                if opens:
                    match = GROUP_START.match(line)
                    kind, argument = (match.group(1), match.group(2).replace('"', "").strip()) if match else ("?", "")
                    stack.append(kind)
                    depth = len(stack)
                    if depth == 2 and kind == "cell":
                        cell = LibertyCell(argument) if wanted is None or argument in wanted else None
                        if cell is not None:
                            cells[argument] = cell
                    elif depth == 3 and cell is not None:
                        if kind == "pin":
                            pin = argument
                        elif kind == "ff":
                            cell.flip_flop = {"variables": [name.strip() for name in argument.split(",")]}
                        elif kind == "latch":
                            cell.latch = {"variables": [name.strip() for name in argument.split(",")]}
                        elif kind == "statetable":
                            cell.has_statetable = True
                    opens -= 1
                    stack.extend(["?"] * opens)
                    if closes:
                        del stack[len(stack) - closes:]
                    continue
                if closes:
                    if len(stack) == 3:
                        pin = None
                    del stack[len(stack) - closes:]
                    if len(stack) < 2:
                        cell = None
                    continue
                if cell is None or len(stack) < 2:
                    continue
                match = ATTRIBUTE.match(line)
                if not match:
                    continue
                name, value = match.group(1), match.group(2).strip()
                group = stack[-1]
                if len(stack) == 2:
                    if name == "area":
                        cell.area = float(value)
                    elif name == "clock_gating_integrated_cell":
                        cell.clock_gate = value
                elif len(stack) == 3 and group == "pin" and pin is not None:
                    if name == "direction":
                        cell.pins[pin] = value
                    elif name in ("function", "state_function"):
                        cell.functions[pin] = value
                    elif name.startswith("clock_gate_") and name.endswith("_pin") and value == "true":
                        cell.clock_gate_pins[name[len("clock_gate_"):-len("_pin")]] = pin
                elif len(stack) == 3 and group == "ff" and cell.flip_flop is not None:
                    cell.flip_flop[name] = value
                elif len(stack) == 3 and group == "latch" and cell.latch is not None:
                    cell.latch[name] = value
    return cells


# Netlist

@dataclass
class Instance:
    name: str
    cell: str
    connections: dict


@dataclass
class Netlist:
    module: str
    ports: dict
    instances: list
    aliases: list


TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bhdoBHDO][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, identifier, constant, number, symbol = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif identifier is not None:
            yield ("name", identifier)
        elif constant is not None:
            yield ("constant", constant)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("symbol", symbol)


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


class NetlistParser:
    def __init__(self, text):
        self.items = list(tokens(strip_comments(text)))
        self.position = 0
        self.widths = {}

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else (None, None)

    def take(self, expected=None):
        if self.position >= len(self.items):
            raise ShareError("netlist ends early")
        item = self.items[self.position]
        if expected is not None and item[1] != expected:
            raise ShareError(f"netlist: expected '{expected}', found '{item[1]}' at token {self.position}")
        self.position += 1
        return item

    def range(self):
        """An optional [msb:lsb] range as a list of indices, most significant first."""
        if self.peek()[1] != "[":
            return None
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        step = -1 if msb >= lsb else 1
        return list(range(msb, lsb + step, step))

    def bits(self):
        """A connection expression as a list of bit names, most significant first."""
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            result = []
            while True:
                result.extend(self.bits())
                if self.take()[1] == "}":
                    return result
        if kind == "constant":
            self.take()
            width, digits = value.split("'")
            radix = {"b": 2, "h": 16, "d": 10, "o": 8}[digits[0].lower()]
            number = int(digits[1:].replace("_", ""), radix)
            return [f"1'b{(number >> i) & 1}" for i in reversed(range(int(width)))]
        if kind != "name":
            raise ShareError(f"netlist: unexpected '{value}' in a connection at token {self.position}")
        self.take()
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take()[1])
            if self.peek()[1] == ":":
                self.take(":")
                low = int(self.take()[1])
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{value}[{i}]" for i in range(high, low + step, step)]
            self.take("]")
            return [f"{value}[{high}]"]
        indices = self.widths.get(value)
        if indices is None:
            return [value]
        return [f"{value}[{i}]" for i in indices]

    def parse(self):
        modules = []
        while self.peek()[0] is not None:
            kind, value = self.take()
            if value == "module":
                modules.append(self.module())
        if len(modules) != 1:
            raise ShareError(f"expected one flat module in the netlist, found {len(modules)}")
        return modules[0]

    def module(self):
        name = self.take()[1]
        while self.take()[1] != ";":
            pass
        ports = {}
        instances = []
        aliases = []
        while True:
            kind, value = self.take()
            if value == "endmodule":
                return Netlist(name, ports, instances, aliases)
            if value in ("input", "output", "inout", "wire"):
                indices = self.range()
                while True:
                    net = self.take()[1]
                    self.widths[net] = indices
                    if value != "wire":
                        for bit in ([f"{net}[{i}]" for i in indices] if indices else [net]):
                            ports[bit] = value
                    if self.take()[1] == ";":
                        break
            elif value == "assign":
                left = self.bits()
                self.take("=")
                right = self.bits()
                self.take(";")
                if len(left) != len(right):
                    raise ShareError(f"netlist: assign of {len(right)} bits to {len(left)}")
                aliases.extend(zip(left, right))
            elif kind == "name":
                cell = value
                instance = self.take()[1]
                self.take("(")
                connections = {}
                while self.peek()[1] != ")":
                    self.take(".")
                    pin = self.take()[1]
                    self.take("(")
                    connections[pin] = self.bits() if self.peek()[1] != ")" else []
                    self.take(")")
                    if self.peek()[1] == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                instances.append(Instance(instance, cell, connections))
            else:
                raise ShareError(f"netlist: unexpected '{value}' at token {self.position}")


def read_netlist(path):
    progress(f"Reading netlist {path}")
    netlist = NetlistParser(Path(path).read_text()).parse()
    progress(f"Netlist {netlist.module}: {len(netlist.instances)} instances, {len(netlist.ports)} port bits")
    return netlist


class Connectivity:
    """Drivers and loads of every net, with assigned nets merged."""

    def __init__(self, netlist, cells):
        self.root = {}
        for left, right in netlist.aliases:
            self.merge(left, right)
        self.driver = {}
        self.loads = {}
        self.conflicts = []
        self.conflicting = set()
        self.ports = netlist.ports
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.driver[self.find(port)] = ("port", port)
        for instance in netlist.instances:
            cell = cells.get(instance.cell)
            for pin, bits in instance.connections.items():
                direction = cell.pins.get(pin) if cell else None
                for bit in bits:
                    net = self.find(bit)
                    if direction == "output":
                        if net in self.driver:
                            self.conflicts.append(f"{bit}: {self.describe(self.driver[net])} and "
                                                  f"{instance.name}/{pin} ({instance.cell})")
                            self.conflicting.add(net)
                        self.driver[net] = (instance, pin)
                    else:
                        self.loads.setdefault(net, []).append((instance, pin))

    def find(self, net):
        root = net
        while self.root.get(root, root) != root:
            root = self.root[root]
        self.root[net] = root
        return root

    def merge(self, left, right):
        left_root = self.find(left)
        right_root = self.find(right)
        if left_root != right_root:
            # Keep constants and input ports as roots
            if right_root.startswith("1'b"):
                self.root[left_root] = right_root
            else:
                self.root[right_root] = left_root

    @staticmethod
    def describe(driver):
        if driver[0] == "port":
            return f"port {driver[1]}"
        return f"{driver[0].name}/{driver[1]} ({driver[0].cell})"


# Shares

def threshold_of(cell_name):
    match = STANDARD_CELL.match(cell_name)
    return THRESHOLD_NAMES[match.group(1)] if match else None


def standard_cells(netlist, cells):
    """Standard-cell instances with their Liberty cells, physical-only cells left out."""
    result = []
    physical_only = 0
    for instance in netlist.instances:
        if threshold_of(instance.cell) is None:
            continue
        if PHYSICAL_ONLY.match(instance.cell):
            physical_only += 1
            continue
        cell = cells.get(instance.cell)
        if cell is None:
            raise ShareError(f"{instance.name}: cell {instance.cell} is in no Liberty file that was read")
        result.append((instance, cell))
    return result, physical_only


def trace_clock(connectivity, cells, instance, pin):
    """Follow a clock pin back through buffers and inverters to its source."""
    seen = set()
    bits = instance.connections.get(pin)
    if not bits:
        return ("unconnected", f"{instance.name}/{pin}")
    net = connectivity.find(bits[0])
    while True:
        if net.startswith("1'b"):
            return ("constant", net)
        if net in seen:
            return ("loop", net)
        if net in connectivity.conflicting:
            return ("two drivers", net)
        seen.add(net)
        driver = connectivity.driver.get(net)
        if driver is None:
            return ("undriven", net)
        if driver[0] == "port":
            return ("port", driver[1])
        source, source_pin = driver
        cell = cells.get(source.cell)
        if cell is None:
            return ("other", f"{source.name} ({source.cell})")
        if cell.clock_gate:
            return ("clock gate", source.name)
        if cell.is_buffer_or_inverter():
            input_bits = source.connections.get(cell.inputs()[0])
            if not input_bits:
                return ("undriven", f"{source.name}/{cell.inputs()[0]}")
            net = connectivity.find(input_bits[0])
            continue
        return ("other", f"{source.name} ({source.cell})")


def enable_cone(connectivity, cells, instance, pin):
    """Ports and flops that start the combinational cone of a pin."""
    starts = set()
    bits = instance.connections.get(pin) or []
    frontier = [connectivity.find(bit) for bit in bits]
    seen = set()
    while frontier:
        net = frontier.pop()
        if net in seen or net.startswith("1'b"):
            continue
        seen.add(net)
        driver = connectivity.driver.get(net)
        if driver is None:
            continue
        if driver[0] == "port":
            starts.add(("port", driver[1]))
            continue
        source, source_pin = driver
        cell = cells.get(source.cell)
        if cell is None or cell.is_sequential() or cell.latch or cell.clock_gate:
            starts.add(("register", source.name))
            continue
        for input_pin in cell.inputs():
            frontier.extend(connectivity.find(bit) for bit in source.connections.get(input_pin, []))
    return starts


def is_unit_gate(instance_name):
    return fnmatch.fnmatchcase(instance_name, UNIT_GATE_PATTERN)


def unit_of(instance_name):
    match = re.match(r"(?:gen_lane\[\d+\]\.)?(u_[a-z_]+)", instance_name)
    if match:
        return match.group(1)[2:]
    return "tau_slice"


def measure(netlist, cells, hold_prefix):
    results = {}
    standard, physical_only = standard_cells(netlist, cells)
    results["standard_cells"] = len(standard)
    results["physical_only"] = physical_only
    progress(f"{len(standard)} standard cells, {physical_only} physical-only cells left out")

    # Count threshold flavours
    counts = {}
    for instance, cell in standard:
        threshold = threshold_of(instance.cell)
        counts[threshold] = counts.get(threshold, 0) + 1
    results["thresholds"] = counts
    results["slvt_share"] = 100.0 * counts.get("SLVT", 0) / max(len(standard), 1)
    progress("Threshold flavours: " + ", ".join(f"{name} {count}" for name, count in sorted(counts.items())))

    # Connect the nets
    connectivity = Connectivity(netlist, cells)
    results["conflicts"] = connectivity.conflicts
    for conflict in connectivity.conflicts:
        progress(f"Warning: net with two drivers, {conflict}")
    flops = [(instance, cell) for instance, cell in standard if cell.is_sequential()]
    if not flops:
        raise ShareError("the netlist has no flip-flops")

    # Trace every gate's clock
    # A group gate may hang below a unit gate and below nothing else, and a unit gate hangs from the root.
    gates = [(instance, cell) for instance, cell in standard if cell.clock_gate]
    parent = {}
    nested = []
    for instance, cell in gates:
        clock_pin = cell.clock_gate_pins.get("clock")
        if clock_pin is None or cell.clock_gate_pins.get("enable") is None:
            raise ShareError(f"{instance.cell}: Liberty names no clock or enable pin of the clock gate")
        kind, source = trace_clock(connectivity, cells, instance, clock_pin)
        if kind == "clock gate":
            parent[instance.name] = source
            if is_unit_gate(instance.name) or not is_unit_gate(source):
                nested.append(f"{instance.name} below {source}")
    unit_gates = sorted(instance.name for instance, cell in gates if is_unit_gate(instance.name))
    results["unit_gates"] = unit_gates
    results["nested_gates"] = nested
    below_unit = sum(1 for gate, source in parent.items() if is_unit_gate(source) and not is_unit_gate(gate))
    progress(f"{len(unit_gates)} unit gates ({UNIT_GATE_PATTERN}), {below_unit} group gates below one, "
             f"{len(nested)} gates below a gate that they may not hang from")

    # Trace every flop's clock to the nearest gate, so that a flop counts once whatever number of gates stands above it
    sources = {}
    ungated = {}
    failures = []
    levels = {"unit gate alone": 0, "group gate below a unit gate": 0, "group gate on the root": 0,
              "gate below a gate that it may not hang from": 0}
    for instance, cell in flops:
        kind, source = trace_clock(connectivity, cells, instance, cell.clock_pin())
        sources[kind] = sources.get(kind, 0) + 1
        if kind in ("undriven", "unconnected", "loop", "two drivers"):
            failures.append(f"{instance.name}: clock {kind} at {source}")
        elif kind == "clock gate":
            if source not in parent:
                level = "unit gate alone" if is_unit_gate(source) else "group gate on the root"
            elif is_unit_gate(parent[source]) and not is_unit_gate(source):
                level = "group gate below a unit gate"
            else:
                level = "gate below a gate that it may not hang from"
            levels[level] += 1
        else:
            key = (unit_of(instance.name), kind, source)
            ungated[key] = ungated.get(key, 0) + 1
    if failures:
        raise ShareError(f"{len(failures)} flop clocks cannot be traced, first: {failures[0]}")
    gated = sources.get("clock gate", 0)
    results["flops"] = len(flops)
    results["gated_flops"] = gated
    results["gate_levels"] = levels
    results["clock_gates"] = len(gates)
    results["gated_share"] = 100.0 * gated / len(flops)
    results["ungated"] = ungated
    progress(f"{gated} of {len(flops)} flops are behind a clock gate: "
             + ", ".join(f"{count} behind a {name}" for name, count in levels.items()))

    # Check the gates' enables
    # No gate's enable may start at the seed list's entries or candidate, because that would put the insert loop
    # through a clock gate.
    loop_enables = []
    pin_enables = {}
    for instance, cell in gates:
        enable_pin = cell.clock_gate_pins.get("enable")
        starts = enable_cone(connectivity, cells, instance, enable_pin)
        if not starts:
            raise ShareError(f"{instance.name}: enable cone has no start point")
        if any(kind == "register" and LOOP_REGISTERS.search(name) for kind, name in starts):
            loop_enables.append(instance.name)
        ports = sorted(name for kind, name in starts if kind == "port" and name != "scan_en")
        if ports:
            pin_enables[instance.name] = ports
    results["loop_enables"] = loop_enables
    results["pin_enables"] = pin_enables
    progress(f"{len(gates)} clock gates, {len(pin_enables)} with a port in their enable cone, {len(loop_enables)} "
             "with the seed list's entries or candidate in it")

    # Sum hold buffer area
    total_area = sum(cell.area for instance, cell in standard)
    hold_buffers = [(instance, cell) for instance, cell in standard
                    if re.fullmatch(re.escape(hold_prefix) + r"\d+", instance.name)]
    not_buffers = [instance.name for instance, cell in hold_buffers if not cell.is_buffer_or_inverter()]
    if not_buffers:
        raise ShareError(f"{len(not_buffers)} cells named {hold_prefix}N are no buffers, first: {not_buffers[0]}")
    hold_area = sum(cell.area for instance, cell in hold_buffers)
    results["standard_cell_area"] = total_area
    results["hold_buffers"] = len(hold_buffers)
    results["hold_area"] = hold_area
    results["hold_share"] = 100.0 * hold_area / total_area
    progress(f"{len(hold_buffers)} hold buffers, {hold_area:.2f} of {total_area:.2f} um2")
    return results


def judge(results):
    checks = [
        ("Clock gates below a gate not allowed", len(results["nested_gates"]), "= 0", not results["nested_gates"]),
        ("Gate enables from the insert loop", len(results["loop_enables"]), "= 0", not results["loop_enables"]),
        ("Flops behind clock gates", results["gated_share"], f">= {GATED_SHARE_MIN:.0f}%",
         results["gated_share"] >= GATED_SHARE_MIN),
        ("SLVT cells", results["slvt_share"], f"<= {SLVT_SHARE_MAX:.0f}%", results["slvt_share"] <= SLVT_SHARE_MAX),
        ("Hold buffers, share of cell area", results["hold_share"], f"< {HOLD_AREA_SHARE_LIMIT:.0f}%",
         results["hold_share"] < HOLD_AREA_SHARE_LIMIT),
    ]
    return checks


def write_report(path, netlist_path, source, results, checks, hold_prefix):
    lines = [f"Netlist shares of {netlist_path}" + (f", written from {source}" if source else ""), ""]
    lines.append(f"{'Target':<34} {'Measured':>9}  {'Bar':<7} Result")
    for name, value, bar, passed in checks:
        figure = f"{value:8d} " if isinstance(value, int) else f"{value:8.2f}%"
        lines.append(f"{name:<34} {figure}  {bar:<7} {'pass' if passed else 'FAIL'}")
    lines.append("")
    lines.append(f"Standard cells: {results['standard_cells']} (physical-only cells left out: "
                 f"{results['physical_only']})")
    lines.append("Threshold flavours: " + ", ".join(f"{name} {count}"
                                                 for name, count in sorted(results["thresholds"].items())))
    lines.append(f"Flops: {results['flops']}, behind a clock gate: {results['gated_flops']}, "
                 f"clock gate cells: {results['clock_gates']}")
    lines.append(f"Unit gates ({UNIT_GATE_PATTERN}): {len(results['unit_gates'])}, "
                 + " ".join(results["unit_gates"]))
    lines.append("Gated flops by their nearest gate: " + ", ".join(f"{name} {count}"
                                                                  for name, count in results["gate_levels"].items()))
    lines.append("A flop counts as gated, once, when its clock pin traces back through buffers and inverters only to "
                 "an integrated clock gate cell. A group gate may hang below a unit gate, and no gate below any other.")
    if results["ungated"]:
        lines.append("Flops not behind a clock gate (unit, clock source, flops):")
        for (unit, kind, source), count in sorted(results["ungated"].items(), key=lambda item: -item[1]):
            lines.append(f"  {unit:<20} {kind} {source:<40} {count}")
    for gate in results["nested_gates"][:20]:
        lines.append(f"  Gate below a gate that it may not hang from: {gate}")
    for gate in results["loop_enables"][:20]:
        lines.append(f"  Gate enable from the insert loop: {gate}")
    lines.append(f"Clock gates with a port in their enable cone ({len(results['pin_enables'])}):")
    groups = {}
    for gate, ports in results["pin_enables"].items():
        key = tuple(sorted({re.sub(r"\[\d+\]$", "", port) for port in ports}))
        groups.setdefault(key, []).append(gate)
    for ports, names in sorted(groups.items()):
        lines.append(f"  {', '.join(ports):<40} {len(names):4d} gates, first {sorted(names)[0]}")
    if results["conflicts"]:
        lines.append(f"Nets with two drivers in the netlist ({len(results['conflicts'])}), none of them on a clock "
                     "path:")
        lines.extend(f"  {conflict}" for conflict in results["conflicts"])
    lines.append(f"Hold buffers: {results['hold_buffers']} cells, {results['hold_area']:.2f} um2 of "
                 f"{results['standard_cell_area']:.2f} um2 standard-cell area. They are found by the instance name "
                 f"{hold_prefix}N that repair_timing -hold gives the buffers it inserts.")
    path.write_text("\n".join(lines) + "\n")
    return lines


# Netlist from a database

def physical_only_masters_tcl():
    return """
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal_pins 0
    foreach terminal [$master getMTerms] {
      if {[$terminal getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0} {
      lappend physical_only [$master getName]
    }
  }
}
"""


def write_netlist(odb, netlist, log):
    """Write the database's netlist without physical-only cells."""
    progress(f"Writing the netlist of {odb} to {netlist}")
    script = netlist.with_suffix(".tcl")
    script.write_text(f"read_db {{{odb}}}\n" + physical_only_masters_tcl() +
                      f"write_verilog -remove_cells $physical_only {{{netlist}}}\n")
    with open(log, "w") as handle:
        status = subprocess.run(["openroad", "-no_init", "-exit", "-threads", "1", str(script)],
                                stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0 or not netlist.exists():
        raise ShareError(f"openroad could not write the netlist, see {log}")


def default_database():
    final = BUILD_DIR / "flow/final.odb"
    return final if final.exists() else BUILD_DIR / "flow/3_2_detail_place.odb"


def netlist_from_arguments(arguments, out):
    if arguments.netlist:
        netlist = Path(arguments.netlist)
        if not netlist.exists():
            raise ShareError(f"netlist {netlist} does not exist")
        return netlist, None
    odb = Path(arguments.odb) if arguments.odb else default_database()
    if not odb.exists():
        raise ShareError(f"database {odb} does not exist")
    netlist = out / (odb.stem + ".v")
    write_netlist(odb.resolve(), netlist, out / (odb.stem + ".write_verilog.log"))
    return netlist, odb


def cells_used(netlist):
    return {instance.cell for instance in netlist.instances}


def read_cells(netlist):
    used = cells_used(netlist)
    thresholds = sorted({threshold_of(name) for name in used if threshold_of(name)})
    return read_liberty(liberty_files(thresholds), used)


def main():
    parser = argparse.ArgumentParser(description="Shares of gated flops, SLVT cells and hold buffers in a netlist.")
    source = parser.add_mutually_exclusive_group()
    source.add_argument("--odb", help="database to write the netlist from (default: build/flow/final.odb if it "
                                      "exists, else build/flow/3_2_detail_place.odb)")
    source.add_argument("--netlist", help="Verilog netlist to read instead of a database")
    parser.add_argument("--out", default=str(BUILD_DIR / "power"), help="folder for the netlist and the report")
    parser.add_argument("--hold-prefix", default=HOLD_BUFFER_PREFIX, help="instance name prefix of hold buffers")
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    try:
        netlist_path, source = netlist_from_arguments(arguments, out)
        netlist = read_netlist(netlist_path)
        cells = read_cells(netlist)
        results = measure(netlist, cells, arguments.hold_prefix)
    except (ShareError, OSError) as error:
        print(f"NETLIST SHARES FAIL {error}", flush=True)
        return 1

    checks = judge(results)
    report = out / "netlist_shares.txt"
    lines = write_report(report, netlist_path, source, results, checks, arguments.hold_prefix)
    print("\n".join(lines))
    print(f"Report written to {report}")
    missed = [name for name, value, bar, passed in checks if not passed]
    if missed:
        print("NETLIST SHARES FAIL " + ", ".join(missed), flush=True)
        return 1
    print("NETLIST SHARES PASS", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
