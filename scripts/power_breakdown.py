# Power by unit and kind, and operand isolation

import re
from pathlib import Path

from netlist_shares import Connectivity, progress, threshold_of, unit_of

KINDS = ("clock network", "register clock pins", "map write path", "logic")
SHARED_CLOCK = "clock tree, shared"
MAP_OWNER = ", map write"
SCAN_PINS = ("SI", "SE")

# Map write path registers
# Synthesis can name a register after the port that it drives, so the map input register may appear as the first
# channel's write_data and write_address. Those are not a channel's own write registers.
MAP_INPUT_REGISTER = re.compile(r"u_neutral_gather\.(map_word_q|map_bx_q|map_row_q|map_bank"
                                r"|gen_bank\[0\]\.u_map_channel\.write_data|gen_bank\[0\]\.u_map_channel\.write_address)"
                                r"[\[$]")
MAP_WRITE_REGISTERS = re.compile(r"u_neutral_gather\.(gen_bank\[\d+\]\.u_map_channel\."
                                 r"(sram_write_data|write_address_q|write_request)"
                                 r"|gen_channel\[\d+\]\.(gen_register\[\d+\]\.gen_tower\[\d+\]\.tower_word"
                                 r"|write_pointer|captured|write_select))[\[$]")

# Operand isolation anchors
LANE_REGISTER = re.compile(r"gen_lane\[(\d+)\]\.u_cone_lane\.(?!\w+_in[\[$])")
LANE_NUMBER = re.compile(r"gen_lane\[(\d+)\]\.")
LANE_SEED_VALID = re.compile(r"gen_lane\[(\d+)\]\.u_cone_lane\.seed_valid\$")
# Synthesis names the track port's valid register after the crossing control input that it feeds, where the unit
# gate enables take it.
TRACK_INPUT_VALID = re.compile(r"(?:u_track_input\.input_valid|u_crossing_control\.word_valid)\[(\d+)\]\$")
PRODUCT_REGISTER = re.compile(r"u_track_input\.product_(phi_sum|phi_carry|phi_negate|eta_sum|eta_carry|eta_negate)"
                              r"\[\d+\]\$")


class BreakdownError(Exception):
    pass


# Cell functions

def evaluate(function, values):
    """Value of a Liberty function for pin and state values of 0 or 1."""
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    names = set(re.findall(r"[A-Za-z_]\w*", text))
    missing = names - set(values)
    if missing:
        raise BreakdownError(f"function \"{function}\" uses {', '.join(sorted(missing))}, which has no value")
    return eval(text, {"__builtins__": {}}, dict(values)) & 1


def data_polarity(cell, pin):
    """True when a flip-flop output gives the stored data, False when it gives its complement."""
    state, inverted = (cell.flip_flop["variables"] + ["", ""])[:2]
    inputs = {name: 0 for name in cell.inputs()}
    if "D" not in inputs:
        raise BreakdownError(f"{cell.name} has no D pin")
    stored = []
    for data in (0, 1):
        next_state = evaluate(cell.flip_flop["next_state"], dict(inputs, D=data))
        stored.append(evaluate(cell.functions[pin], {state: next_state, inverted: 1 - next_state}))
    if stored == [0, 1]:
        return True
    if stored == [1, 0]:
        return False
    raise BreakdownError(f"{cell.name}/{pin} does not follow D with the other inputs at 0")


def macro_clock_pins(liberty_paths):
    """Clock pin names of each macro cell, from its Liberty."""
    pins = {}
    for path in liberty_paths:
        cell = None
        pin = None
        for line in Path(path).read_text().splitlines():
            match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            if cell and pin and re.match(r"\s*clock\s*:\s*true\s*;", line):
                pins.setdefault(cell, []).append(pin)
    return pins


def macro_facts(path):
    """Operating condition, clock pin energy and leakage of a macro's Liberty view."""
    text = Path(path).read_text()
    conditions = re.search(r"operating_conditions\s*\(\s*\"?([\w.]+)\"?\s*\)", text)
    voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
    temperature = re.search(r"nom_temperature\s*:\s*([\d.]+)", text)
    leakage = re.search(r"^\s*cell_leakage_power\s*:\s*([\d.]+)", text, re.M)
    unit = re.search(r"leakage_power_unit\s*:\s*\"?1(\w+)\"?", text)
    clock = re.search(r"pin\s*\(\s*clk\s*\)\s*\{.*?rise_power[^{]*\{[^}]*values\s*\(\s*\"([\d.]+)", text, re.S)
    found = {"conditions": conditions, "voltage": voltage, "temperature": temperature, "leakage": leakage,
             "leakage unit": unit, "clock energy": clock}
    missing = [name for name, match in found.items() if match is None]
    if missing:
        raise BreakdownError(f"{path}: no {', '.join(missing)}")

    # Internal power tables hold energy in the load unit times the square of the voltage unit
    if not re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)", text, re.I) or not re.search(
            r"voltage_unit\s*:\s*\"1V\"", text):
        raise BreakdownError(f"{path}: the energy unit is not pJ (1 pF and 1 V)")
    return {name: match.group(1) for name, match in found.items()}


# Netlist structure

class Structure:
    """Clock network, map write path and lanes of a netlist."""

    def __init__(self, netlist, cells, macro_clocks):
        self.netlist = netlist
        self.cells = cells
        self.by_name = {instance.name: instance for instance in netlist.instances}
        self.connectivity = Connectivity(netlist, cells)
        self.macro_clocks = macro_clocks
        self.output_nets = {}
        for instance in netlist.instances:
            cell = cells.get(instance.cell)
            outputs = cell.outputs() if cell else []
            self.output_nets[instance.name] = [self.connectivity.find(bits[0])
                                               for pin, bits in instance.connections.items()
                                               if pin in outputs and bits]
        self.clock_network = self.find_clock_network()
        self.map_input, self.map_write, self.map_nets = self.find_map_write_path()
        self.map_owner = unit_of(min(self.map_input)) + MAP_OWNER
        progress(f"Clock network: {len(self.clock_network)} cells; map write path: {len(self.map_input)} input register "
                 f"and {len(self.map_write)} write register flops, {len(self.map_nets)} cells on their data nets")

    def cell(self, instance):
        return self.cells.get(instance.cell)

    def is_flop(self, instance):
        cell = self.cell(instance)
        return cell is not None and cell.is_sequential()

    def is_macro(self, instance):
        return threshold_of(instance.cell) is None

    def net_of(self, instance, pin):
        bits = instance.connections.get(pin)
        return self.connectivity.find(bits[0]) if bits else None

    def clock_sinks(self):
        sinks = []
        for instance in self.netlist.instances:
            cell = self.cell(instance)
            if cell is None:
                sinks += [(instance, pin) for pin in self.macro_clocks.get(instance.cell, [])]
            elif cell.is_sequential():
                sinks.append((instance, cell.clock_pin()))
            elif cell.clock_gate:
                sinks.append((instance, cell.clock_gate_pins["clock"]))
        return sinks

    def find_clock_network(self):
        """Clock gates, and the buffers and inverters between a clock pin and its source."""
        network = {instance.name for instance in self.netlist.instances
                   if self.cell(instance) is not None and self.cell(instance).clock_gate}
        seen = set()
        stack = [self.net_of(instance, pin) for instance, pin in self.clock_sinks()]
        while stack:
            net = stack.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            driver = self.connectivity.driver.get(net)
            if driver is None or driver[0] == "port":
                continue
            source = driver[0]
            cell = self.cell(source)
            if cell is not None and cell.is_buffer_or_inverter():
                network.add(source.name)
                stack.append(self.net_of(source, cell.inputs()[0]))
        return network

    def find_map_write_path(self):
        flops = [instance for instance in self.netlist.instances if self.is_flop(instance)]
        map_input = {instance.name for instance in flops if MAP_INPUT_REGISTER.match(instance.name)}
        map_write = {instance.name for instance in flops if MAP_WRITE_REGISTERS.match(instance.name)}
        if not map_input:
            raise BreakdownError("no map input register flop matches " + MAP_INPUT_REGISTER.pattern)
        if not map_write:
            raise BreakdownError("no map write register flop matches " + MAP_WRITE_REGISTERS.pattern)

        # Follow the data nets through buffers and inverters, back from D and forward from the outputs
        nets = set()
        for name in map_input | map_write:
            instance = self.by_name[name]
            stack = [self.net_of(instance, "D")]
            while stack:
                net = stack.pop()
                driver = self.connectivity.driver.get(net) if net else None
                if driver is None or driver[0] == "port":
                    continue
                source = driver[0]
                source_cell = self.cell(source)
                if (source_cell is None or not source_cell.is_buffer_or_inverter() or source.name in nets
                        or source.name in self.clock_network):
                    continue
                nets.add(source.name)
                stack.append(self.net_of(source, source_cell.inputs()[0]))
            stack = list(self.output_nets[name])
            while stack:
                net = stack.pop()
                for load, pin in self.connectivity.loads.get(net, []):
                    load_cell = self.cell(load)
                    if (load_cell is None or not load_cell.is_buffer_or_inverter() or load.name in nets
                            or load.name in self.clock_network):
                        continue
                    nets.add(load.name)
                    stack.extend(self.output_nets[load.name])

        # Take in the logic fed by the path alone, such as a select between two write registers
        path = map_input | map_write | nets
        frontier = set(path)
        while frontier:
            following = set()
            for name in frontier:
                for net in self.output_nets[name]:
                    for load, pin in self.connectivity.loads.get(net, []):
                        load_cell = self.cell(load)
                        if (load.name in path or load_cell is None or load_cell.is_sequential()
                                or load_cell.clock_gate or load.name in self.clock_network):
                            continue
                        drivers = [self.connectivity.driver.get(self.net_of(load, input_pin))
                                   for input_pin in load_cell.inputs()]
                        if all(driver is not None and driver[0] != "port" and driver[0].name in path
                               for driver in drivers):
                            path.add(load.name)
                            nets.add(load.name)
                            following.add(load.name)
            frontier = following
        return map_input, map_write, nets

    def in_map_write_path(self, name):
        return name in self.map_input or name in self.map_write or name in self.map_nets

    def owner(self, name, unit):
        """Row of an instance in the unit table: its unit, with the map write path apart."""
        return self.map_owner if self.in_map_write_path(name) else unit.get(name, "ports")

    def kind_split(self, name, internal, switching, leakage):
        """Power of one instance split into kinds."""
        if name in self.clock_network:
            return {"clock network": internal + switching + leakage}
        if self.in_map_write_path(name):
            return {"map write path": internal + switching + leakage}
        instance = self.by_name[name]
        if self.is_flop(instance):
            return {"register clock pins": internal, "logic": switching + leakage}
        return {"logic": internal + switching + leakage}

    def clock_owners(self, unit):
        """Owner of each clock network cell, or the shared tree when it clocks several owners."""
        loads_of = {}
        for name in self.clock_network:
            loads_of[name] = [load.name for net in self.output_nets[name]
                              for load, pin in self.connectivity.loads.get(net, [])]
        owners = {}
        for start in self.clock_network:
            if start in owners:
                continue
            stack = [(start, False)]
            while stack:
                name, expanded = stack.pop()
                if name in owners:
                    continue
                if not expanded:
                    stack.append((name, True))
                    stack.extend((load, False) for load in loads_of[name]
                                 if load in self.clock_network and load not in owners)
                    continue
                units = set()
                for load in loads_of[name]:
                    if load in self.clock_network:
                        units |= owners.get(load, set())
                    else:
                        units.add(self.owner(load, unit))
                owners[name] = units
        return {name: (next(iter(units)) if len(units) == 1 else SHARED_CLOCK) for name, units in owners.items()}

    def flops_below_gates(self):
        """Flip-flops under each clock gate, through buffers, inverters and further gates."""
        below = {}
        for gate in self.clock_network:
            if not self.cell(self.by_name[gate]).clock_gate:
                continue
            flops = set()
            stack = list(self.output_nets[gate])
            seen = set()
            while stack:
                net = stack.pop()
                if net in seen:
                    continue
                seen.add(net)
                for load, pin in self.connectivity.loads.get(net, []):
                    if self.is_flop(load):
                        flops.add(load.name)
                    elif load.name in self.clock_network:
                        stack.extend(self.output_nets[load.name])
            below[gate] = flops
        return below

    def clock_branches(self):
        """The nearest clock gate above each clock network cell, a gate being its own, None for the ungated tree."""
        gate_of = {}
        for name in self.clock_network:
            instance = self.by_name[name]
            cell = self.cell(instance)
            if cell.clock_gate:
                gate_of[name] = name
                continue
            net = self.net_of(instance, cell.inputs()[0])
            gate = None
            seen = set()
            while net is not None and net not in seen:
                seen.add(net)
                driver = self.connectivity.driver.get(net)
                if driver is None or driver[0] == "port":
                    break
                source = driver[0]
                source_cell = self.cell(source)
                if source_cell is None:
                    break
                if source_cell.clock_gate:
                    gate = source.name
                    break
                if not source_cell.is_buffer_or_inverter():
                    break
                net = self.net_of(source, source_cell.inputs()[0])
            gate_of[name] = gate
        return gate_of


def register_groups(names):
    """Registers of a list of flip-flops, largest first, as text."""
    counts = {}
    for name in names:
        group = re.sub(r"\[\d+\]", "[]", name.split("$")[0])
        counts[group] = counts.get(group, 0) + 1
    ordered = sorted(counts.items(), key=lambda item: -item[1])
    text = ", ".join(f"{group} {count}" for group, count in ordered[:2])
    return text + (f" and {len(ordered) - 2} more" if len(ordered) > 2 else "")


def name_prefix(name):
    match = re.match(r"([A-Za-z_]+?)_?\d", name)
    return match.group(1) if match and match.group(1) != "_" else "unnamed"


def clock_branch_lines(structure, results, workloads, share=0.01):
    """Clock network power of the empty crossing by the gate above it, and of the ungated tree by cell name."""
    gate_of = structure.clock_branches()
    below = structure.flops_below_gates()
    power = {test: {entry["name"]: entry["total"] for entry in results[test]["instances"]} for test in workloads}
    branches = {test: {} for test in workloads}
    for name, gate in gate_of.items():
        key = gate if gate is not None else "ungated tree, " + name_prefix(name)
        for test in workloads:
            branches[test][key] = branches[test].get(key, 0.0) + power[test].get(name, 0.0)
    empty = branches["empty"]
    total = sum(empty.values())
    lines = [f"Clock network of the empty crossing, {total * 1e3:.3f} mW, by the clock gate that feeds it (the gate, "
             "its gated clock net and the buffers below it), and the ungated tree by the name prefix of its cells"]
    lines.append(f"{'Branch':<52} " + "".join(f"{test:>10}" for test in workloads) + "  Flops below the gate")
    shown = 0.0
    for key in sorted(empty, key=lambda key: -empty[key]):
        if empty[key] < share * total:
            break
        shown += empty[key]
        clocked = sorted(below.get(key, []))
        text = f"{len(clocked)}: {register_groups(clocked)}" if clocked else ""
        lines.append(f"{key:<52} " + "".join(f"{branches[test].get(key, 0.0) * 1e3:10.3f}" for test in workloads)
                     + f"  {text}")
    rest = len([key for key in empty if empty[key] < share * total])
    lines.append(f"{'the other ' + str(rest) + ' branches':<52} {(total - shown) * 1e3:10.3f}")
    return lines


def breakdown(structure, instances, unit):
    """Standard-cell power by unit and kind, and the SRAMs apart, in W."""
    table = {}
    srams = {}
    clock_owner = structure.clock_owners(unit)
    for entry in instances:
        name = entry["name"]
        instance = structure.by_name.get(name)
        if instance is None:
            if entry["total"] != 0.0:
                raise BreakdownError(f"instance {name} of the power report is not in the netlist")
            continue
        if structure.is_macro(instance):
            srams[name] = {key: entry[key] for key in ("internal", "switching", "leakage", "total")}
            continue
        owner = clock_owner.get(name) or structure.owner(name, unit)
        for kind, watts in structure.kind_split(name, entry["internal"], entry["switching"],
                                                entry["leakage"]).items():
            table.setdefault(owner, dict.fromkeys(KINDS, 0.0))[kind] += watts
    return table, srams


def kind_totals(table):
    return {kind: sum(row[kind] for row in table.values()) for kind in KINDS}


# Activity dump

VARIABLE = re.compile(r"^\s*\$var\s+\S+\s+(\d+)\s+(\S+)\s+(\S+)(?:\s+\[(\d+)(?::(\d+))?\])?\s+\$end")


def declarations(lines, source):
    """Scope, width, code, name and bus range of every variable declared ahead of the value changes."""
    scope = []
    for line in lines:
        if line.startswith("$enddefinitions"):
            return
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scope.append(words[2])
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$var":
            match = VARIABLE.match(line)
            if not match:
                raise BreakdownError(f"{source}: unparsed declaration {line.strip()}")
            high, low = match.group(4), match.group(5)
            yield scope, int(match.group(1)), match.group(2), match.group(3), high, low


def pin_codes(dump, design_scope):
    """Identifier code of every scalar pin declared in an instance scope of the design, and of the design's scalars."""
    pins = {}
    scalars = {}
    with open(dump) as reader:
        for scope, width, code, name, high, low in declarations(reader, dump):
            if width != 1 or high is not None:
                continue
            if scope == design_scope:
                scalars[name] = code
            elif scope[:len(design_scope)] == design_scope and len(scope) == len(design_scope) + 1:
                pins[(scope[-1], name)] = code
    return pins, scalars


def net_code(structure, codes, net):
    """Dump code of a net, taken from a standard-cell pin on it."""
    driver = structure.connectivity.driver.get(net)
    candidates = []
    if driver is not None and driver[0] != "port":
        candidates.append((driver[0].name, driver[1]))
    candidates += [(load.name, pin) for load, pin in structure.connectivity.loads.get(net, [])]
    for key in candidates:
        if key in codes:
            return codes[key]
    return None


def count_toggles(dump, clock_code, tracked, classes):
    """Toggles of tracked codes, summed over the cycles of each class.

    A cycle runs from one rising clock edge to the next, and its class is read from the values that the class codes
    hold once the changes at its opening edge are applied. Changes before the first edge are left out.
    """
    values = {}
    counts = {}
    cycles = {}
    watched = set(tracked) | {code for codes in classes.values() for code in codes} | {clock_code}
    state = {"label": None, "edge": False, "pending": {}}

    def commit():
        if state["edge"]:
            state["label"] = tuple((name, tuple(values.get(code) for code in codes))
                                   for name, codes in classes.items())
            cycles[state["label"]] = cycles.get(state["label"], 0) + 1
        if state["label"] is not None:
            bucket = counts.setdefault(state["label"], {})
            for code, number in state["pending"].items():
                bucket[code] = bucket.get(code, 0) + number
        state["edge"] = False
        state["pending"] = {}

    with open(dump) as reader:
        for line in reader:
            if line.startswith("$enddefinitions"):
                break
        for line in reader:
            first = line[0]
            if first == "#":
                commit()
                continue
            if first not in "01xXzZ":
                continue
            code = line[1:].strip()
            if code not in watched:
                continue
            value = first.lower()
            previous = values.get(code)
            values[code] = value
            if code == clock_code and previous == "0" and value == "1":
                state["edge"] = True
            if code in tracked and previous in ("0", "1") and value in ("0", "1") and previous != value:
                state["pending"][code] = state["pending"].get(code, 0) + 1
        commit()
    return counts, cycles


# Operand isolation

def lane_members(structure):
    """Lane of each flip-flop of a lane, and of each clock gate that clocks only one lane's flip-flops.

    Synthesis names some registers of other units after the lane ports that they drive: the seed list's entries
    (seed_eta_in) and the broadcast trunk (stream_eta). A flip-flop named in a lane whose output reaches another lane's
    registers, other than along the scan chain, is therefore taken for a register of the sending unit.
    """
    named = {}
    for instance in structure.netlist.instances:
        match = LANE_REGISTER.match(instance.name)
        if match and structure.is_flop(instance):
            named[instance.name] = int(match.group(1))
    if not named:
        raise BreakdownError("no lane flip-flop matches " + LANE_REGISTER.pattern)
    lanes = {}
    for name, number in named.items():
        stack = list(structure.output_nets[name])
        seen = set()
        foreign = False
        while stack and not foreign:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for load, pin in structure.connectivity.loads.get(net, []):
                match = LANE_NUMBER.match(load.name)
                if pin in SCAN_PINS and structure.is_flop(load):
                    continue
                if match and int(match.group(1)) != number:
                    foreign = True
                    break
                cell = structure.cell(load)
                if cell is not None and not cell.is_sequential() and not cell.clock_gate:
                    stack.extend(structure.output_nets[load.name])
        if not foreign:
            lanes[name] = number

    # Take the gates that clock one lane alone, and the flip-flops below them
    found = {}
    for gate, flops in sorted(structure.flops_below_gates().items()):
        owners = {lanes.get(name) for name in flops} - {None}
        if len(owners) == 1:
            number = owners.pop()
            found[gate] = number
            for name in flops:
                if name not in named:
                    found.setdefault(name, number)
    lanes.update(found)
    return lanes


def lane_cells(structure, members):
    """Combinational cells whose every load lies in one lane, with that lane's flops and clock gates."""
    lane = dict(members)
    stack = list(members)
    while stack:
        name = stack.pop()
        instance = structure.by_name[name]
        for pin, bits in instance.connections.items():
            cell = structure.cell(instance)
            if cell is None or cell.pins.get(pin) != "input" or not bits:
                continue
            driver = structure.connectivity.driver.get(structure.connectivity.find(bits[0]))
            if driver is None or driver[0] == "port":
                continue
            source = driver[0]
            source_cell = structure.cell(source)
            if (source.name in lane or source_cell is None or source_cell.is_sequential() or source_cell.clock_gate
                    or source.name in structure.clock_network):
                continue
            owners = {lane.get(load.name) for net in structure.output_nets[source.name]
                      for load, load_pin in structure.connectivity.loads.get(net, [])}
            if len(owners) == 1 and None not in owners:
                lane[source.name] = owners.pop()
                stack.append(source.name)
    return lane


def cells_reaching_only(structure, names, accept):
    """Combinational cells among the given ones whose outputs reach only accepted pins, through such cells."""
    candidates = {name for name in names
                  if not structure.is_flop(structure.by_name[name]) and name not in structure.clock_network}
    found = set()
    changed = True
    while changed:
        changed = False
        for name in candidates - found:
            loads = [(load, pin) for net in structure.output_nets[name]
                     for load, pin in structure.connectivity.loads.get(net, [])]
            if loads and all(accept(load, pin) or load.name in found for load, pin in loads):
                found.add(name)
                changed = True
    return found


def scan_path_cells(structure, names):
    """Cells whose outputs reach nothing but scan inputs of flip-flops."""
    return cells_reaching_only(structure, names, lambda load, pin: structure.is_flop(load) and pin in SCAN_PINS)


def enable_cells(structure, names):
    """Cells whose outputs reach nothing but clock gate enables."""
    def accept(load, pin):
        cell = structure.cell(load)
        return cell is not None and cell.clock_gate and pin != cell.clock_gate_pins.get("clock")
    return cells_reaching_only(structure, names, accept)


def input_tail_cells(structure, lane):
    """Buffers and inverters of a lane that only repeat a net from outside it, such as hold buffers on the broadcast."""
    tail = set()
    changed = True
    while changed:
        changed = False
        for name, number in lane.items():
            instance = structure.by_name[name]
            cell = structure.cell(instance)
            if name in tail or cell is None or not cell.is_buffer_or_inverter():
                continue
            driver = structure.connectivity.driver.get(structure.net_of(instance, cell.inputs()[0]))
            if driver is None:
                continue
            if driver[0] == "port" or lane.get(driver[0].name) != number or driver[0].name in tail:
                tail.add(name)
                changed = True
    return tail


def fan_in_cone(structure, flops, pin="D"):
    """Combinational cells behind the given pins of the given flops, up to flops, macros and ports."""
    cone = set()
    stack = [structure.net_of(structure.by_name[name], pin) for name in flops]
    seen = set()
    while stack:
        net = stack.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        driver = structure.connectivity.driver.get(net)
        if driver is None or driver[0] == "port":
            continue
        source = driver[0]
        cell = structure.cell(source)
        if cell is None or cell.is_sequential() or cell.clock_gate or source.name in structure.clock_network:
            continue
        cone.add(source.name)
        for input_pin in cell.inputs():
            stack.append(structure.net_of(source, input_pin))
    return cone


def flop_value_code(structure, codes, name):
    """Dump code of a flip-flop's output and whether that output is the stored data itself."""
    instance = structure.by_name[name]
    cell = structure.cell(instance)
    for pin in cell.outputs():
        code = codes.get((name, pin))
        if code is not None and pin in cell.functions:
            return code, data_polarity(cell, pin)
    raise BreakdownError(f"the output of {name} is not in the dump")


def isolation(structure, dump, design_scope, instances):
    """Toggle rates of the empty lanes' cone test and of the track input multipliers without a valid track."""
    progress(f"Reading operand isolation activity from {dump}")
    codes, scalars = pin_codes(dump, design_scope)
    clock_code = scalars.get("clk")
    if clock_code is None:
        raise BreakdownError(f"{dump} has no clk in the design's scope")
    flops = {instance.name for instance in structure.netlist.instances if structure.is_flop(instance)}
    power_of = {entry["name"]: entry["total"] for entry in instances}

    # Lanes and their seed valid bits
    lane = lane_cells(structure, lane_members(structure))
    seed_valid = {}
    for name in flops:
        match = LANE_SEED_VALID.match(name)
        if match:
            seed_valid[int(match.group(1))] = flop_value_code(structure, codes, name)
    lanes = sorted(set(lane.values()))
    if not lanes or set(lanes) != set(seed_valid):
        raise BreakdownError(f"lanes by clock gate {lanes} and lanes with a seed valid flop {sorted(seed_valid)} differ")

    # Track input multiplier cone
    input_valid = {}
    for name in flops:
        match = TRACK_INPUT_VALID.match(name)
        if match:
            input_valid[int(match.group(1))] = flop_value_code(structure, codes, name)
    products = [name for name in flops if PRODUCT_REGISTER.match(name)]
    if not input_valid or not products:
        raise BreakdownError("no track input valid or product register flops found by name")
    multiplier = fan_in_cone(structure, products)
    if not multiplier:
        raise BreakdownError("the product registers have no combinational fan-in")

    # Nets to count
    def nets_of(names):
        result = {}
        for name in names:
            for net in structure.output_nets[name]:
                code = net_code(structure, codes, net)
                if code is None:
                    raise BreakdownError(f"net {net} of {name} is not in the dump")
                result[net] = code
        return result

    scan = scan_path_cells(structure, lane)
    tail = input_tail_cells(structure, lane) - scan
    enable = enable_cells(structure, lane) - tail
    lane_nets = {number: nets_of(name for name, owner in lane.items()
                                 if owner == number and name not in structure.clock_network
                                 and name not in scan | tail | enable)
                 for number in lanes}
    enable_nets = {number: nets_of(name for name in enable if lane[name] == number) for number in lanes}
    scan_nets = {number: nets_of(name for name in scan if lane[name] == number) for number in lanes}
    lane_clocks = {number: nets_of(name for name in structure.clock_network
                                   if structure.cell(structure.by_name[name]).clock_gate and lane.get(name) == number)
                   for number in lanes}
    broadcast = {}
    for number in lanes:
        inputs = {}
        for name, owner in lane.items():
            if owner != number:
                continue
            instance = structure.by_name[name]
            cell = structure.cell(instance)
            for pin in cell.inputs():
                if pin == cell.clock_pin() or (cell.clock_gate and pin == cell.clock_gate_pins.get("clock")):
                    continue
                net = structure.net_of(instance, pin)
                driver = structure.connectivity.driver.get(net) if net else None
                if driver is None or net.startswith("1'b"):
                    continue
                if driver[0] == "port" or lane.get(driver[0].name) != number:
                    code = net_code(structure, codes, net)
                    if code is None:
                        raise BreakdownError(f"lane {number} input net {net} is not in the dump")
                    inputs[net] = code
        inputs.update(nets_of(name for name in tail if lane[name] == number))
        broadcast[number] = inputs
    multiplier_nets = nets_of(multiplier)
    operand_flops = {driver[0].name for name in multiplier for pin in structure.cell(structure.by_name[name]).inputs()
                     for driver in [structure.connectivity.driver.get(structure.net_of(structure.by_name[name], pin))]
                     if driver and driver[0] != "port" and driver[0].name in flops}
    operand_nets = nets_of(operand_flops)

    tracked = set()
    for group in (list(lane_nets.values()) + list(scan_nets.values()) + list(enable_nets.values())
                  + list(lane_clocks.values()) + list(broadcast.values())):
        tracked |= set(group.values())
    tracked |= set(multiplier_nets.values()) | set(operand_nets.values())
    classes = {"seed": [code for number, (code, polarity) in sorted(seed_valid.items())],
               "track": [code for slot, (code, polarity) in sorted(input_valid.items())]}
    counts, cycles = count_toggles(dump, clock_code, tracked, classes)
    if not cycles:
        raise BreakdownError(f"{dump} holds no rising clk edge")

    # Decode the class of each cycle
    def stored(value, polarity):
        if value not in ("0", "1"):
            return None
        return int(value) if polarity else 1 - int(value)

    seeds_by_class = {}
    tracks_by_class = {}
    for label in cycles:
        values = dict(label)
        seeds_by_class[label] = [stored(value, polarity) for value, (code, polarity)
                                 in zip(values["seed"], [seed_valid[number] for number in sorted(seed_valid)])]
        tracks_by_class[label] = [stored(value, polarity) for value, (code, polarity)
                                  in zip(values["track"], [input_valid[slot] for slot in sorted(input_valid)])]

    def toggles(group, select):
        total = 0
        for label, bucket in counts.items():
            if label in cycles and select(label):
                total += sum(bucket.get(code, 0) for code in group.values())
        return total

    def cycle_count(select):
        return sum(number for label, number in cycles.items() if select(label))

    every = cycle_count(lambda label: True)
    lanes_report = []
    for number in lanes:
        seeded = cycle_count(lambda label: seeds_by_class[label][lanes.index(number)] == 1)
        unknown = cycle_count(lambda label: seeds_by_class[label][lanes.index(number)] is None)
        lane_power = sum(power_of.get(name, 0.0) for name, owner in lane.items() if owner == number)
        lanes_report.append({
            "lane": number, "seeded_cycles": seeded, "unknown_cycles": unknown, "cycles": every,
            "cells": sum(1 for owner in lane.values() if owner == number),
            "nets": len(lane_nets[number]),
            "toggles": toggles(lane_nets[number], lambda label: True),
            "enable_nets": len(enable_nets[number]),
            "enable_toggles": toggles(enable_nets[number], lambda label: True),
            "scan_nets": len(scan_nets[number]),
            "scan_toggles": toggles(scan_nets[number], lambda label: True),
            "clock_nets": len(lane_clocks[number]),
            "clock_toggles": toggles(lane_clocks[number], lambda label: True),
            "inputs": len(broadcast[number]),
            "input_toggles": toggles(broadcast[number], lambda label: True),
            "power": lane_power,
            "registers": by_register(counts, cycles, lane_nets[number], structure)})

    def no_track(label):
        return all(value == 0 for value in tracks_by_class[label])

    def some_track(label):
        return any(value == 1 for value in tracks_by_class[label])

    multiplier_report = {
        "cells": len(multiplier), "nets": len(multiplier_nets), "operand_flops": len(operand_flops),
        "operand_nets": len(operand_nets), "product_flops": len(products),
        "power": sum(power_of.get(name, 0.0) for name in multiplier),
        "classes": {}}
    for label, select in (("without a valid track", no_track), ("with a valid track", some_track)):
        multiplier_report["classes"][label] = {
            "cycles": cycle_count(select),
            "toggles": toggles(multiplier_nets, select),
            "operand_toggles": toggles(operand_nets, select)}
    unknown = cycle_count(lambda label: not no_track(label) and not some_track(label))
    multiplier_report["unknown_cycles"] = unknown
    return {"cycles": every, "lanes": lanes_report, "multiplier": multiplier_report}


def register_group(name):
    """A flip-flop's register, its name without bit index and cell suffix."""
    return re.sub(r"\[\d+\]", "", name.split("$")[0])


def destinations(structure, nets):
    """For each net, the registers that it drives or feeds through logic."""
    memo = {}

    def groups_of(net):
        if net in memo:
            return memo[net]
        memo[net] = set()
        found = set()
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for load, pin in structure.connectivity.loads.get(current, []):
                cell = structure.cell(load)
                if cell is None:
                    found.add(load.name)
                elif cell.is_sequential():
                    found.add(register_group(load.name))
                elif not cell.clock_gate:
                    stack.extend(structure.output_nets[load.name])
        memo[net] = found
        return found

    result = {}
    for net in nets:
        driver = structure.connectivity.driver.get(net)
        if driver and driver[0] != "port" and structure.is_flop(driver[0]):
            result[net] = register_group(driver[0].name)
        else:
            groups = sorted(groups_of(net))
            result[net] = groups[0] + (" and others" if len(groups) > 1 else "") if groups else "no register"
    return result


def by_register(counts, cycles, group, structure):
    """Toggles of a group of nets summed by the register that each net belongs to or feeds."""
    by_code = {}
    for label, bucket in counts.items():
        if label in cycles:
            for code, number in bucket.items():
                by_code[code] = by_code.get(code, 0) + number
    totals = {}
    for net, register in destinations(structure, group).items():
        totals[register] = totals.get(register, 0) + by_code.get(group[net], 0)
    return {register: number for register, number in totals.items() if number}


def isolation_lines(result):
    every = result["cycles"]
    lines = [f"Operand isolation, test=pileup, {every} cycles from the first crossing", ""]
    lines.append("Cone-match lanes. Cells are the lane's flip-flops, the clock gates that clock only them and the logic "
                 "that feeds only them. "
                 "Nets are their outputs, less the clock, the logic that only feeds the clock gates' enables "
                 "(Enable) and the hold buffers of the scan chain (Scan), whose toggles are counted apart. Inputs are "
                 "the nets from outside the lane that the cells load, mostly the track broadcast, with the buffers "
                 "that only repeat them inside the lane.")
    lines.append(f"{'Lane':<5} {'Seeded':>7} {'Cells':>6} {'Nets':>5} {'Toggles':>8} {'Per net':>10} "
                 f"{'Enable':>7} {'Scan':>5} {'Clock edges':>12} {'Inputs':>7} {'Per input':>10} {'Power mW':>9}")
    for lane in result["lanes"]:
        seeded = f"{lane['seeded_cycles']}" if lane["unknown_cycles"] == 0 else f"{lane['seeded_cycles']}?"
        per_net = lane["toggles"] / max(lane["nets"] * every, 1)
        clock = lane["clock_toggles"] / 2 / max(lane["clock_nets"] * every, 1)
        per_input = lane["input_toggles"] / max(lane["inputs"] * every, 1)
        lines.append(f"{lane['lane']:<5} {seeded:>7} {lane['cells']:>6} {lane['nets']:>5} {lane['toggles']:>8} "
                     f"{per_net:10.5f} {lane['enable_toggles']:>7} {lane['scan_toggles']:>5} {clock:12.4f} "
                     f"{lane['inputs']:>7} "
                     f"{per_input:10.4f} {lane['power'] * 1e3:9.4f}")
    lines.append("Seeded counts the cycles in which the lane's seed valid bit is set. Per net and per input are toggles "
                 "per net per cycle, and clock edges are rising edges of the lane's gated clocks per gate per cycle. "
                 "Power is that of the lane's cells and clock gates in this test.")
    empty = [lane for lane in result["lanes"] if lane["seeded_cycles"] == 0 and lane["unknown_cycles"] == 0]
    if empty:
        toggles = sum(lane["toggles"] for lane in empty)
        nets = sum(lane["nets"] for lane in empty)
        lines.append(f"Lanes without a seed ({', '.join(str(lane['lane']) for lane in empty)}): {toggles} toggles on "
                     f"{nets} nets, {toggles / max(nets * every, 1):.6f} per net per cycle. By the register that a "
                     "toggling net belongs to or feeds, lane index left out:")
        registers = {}
        for lane in empty:
            for register, count in lane["registers"].items():
                key = re.sub(r"^gen_lane\.", "", register)
                registers[key] = registers.get(key, 0) + count
        for register, count in sorted(registers.items(), key=lambda item: -item[1])[:8]:
            lines.append(f"  {register:<48} {count:>7}")
    else:
        lines.append("No lane stays without a seed through the window.")
    lines.append("")

    multiplier = result["multiplier"]
    lines.append(f"Track input multipliers: {multiplier['cells']} cells between the {multiplier['operand_flops']} "
                 f"operand flops and the {multiplier['product_flops']} product register flops, "
                 f"{multiplier['power'] * 1e3:.4f} mW in this test.")
    lines.append(f"{'Cycles':<24} {'Count':>6} {'Toggles':>8} {'Per net':>10} {'Operand toggles':>16} "
                 f"{'Per operand':>12}")
    for label, figures in multiplier["classes"].items():
        per_net = figures["toggles"] / max(multiplier["nets"] * figures["cycles"], 1)
        per_operand = figures["operand_toggles"] / max(multiplier["operand_nets"] * figures["cycles"], 1)
        lines.append(f"{label:<24} {figures['cycles']:>6} {figures['toggles']:>8} {per_net:10.5f} "
                     f"{figures['operand_toggles']:>16} {per_operand:12.5f}")
    lines.append("A cycle is without a valid track when neither input register slot holds a valid track word "
                 "(input_valid is 0 after the cycle's opening edge).")
    if multiplier["unknown_cycles"]:
        lines.append(f"{multiplier['unknown_cycles']} cycles had an unknown input valid bit and are in neither row.")
    return lines


# Pins without activity

def unknown_pins_summary(structure, pins, dump, design_scope):
    """Unannotated pins by cell and pin, and how often their nets toggle in the dump."""
    by_pin = {}
    nets = set()
    for name in pins:
        instance_name, pin = name.rsplit("/", 1)
        instance = structure.by_name.get(instance_name)
        if instance is None:
            raise BreakdownError(f"unannotated pin {name} is on no instance of the netlist")
        match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
        base = match.group(1) if match else pin
        key = f"{instance.cell}/{base}"
        by_pin[key] = by_pin.get(key, 0) + 1
        bits = instance.connections.get(base, [])
        bit = bits[len(bits) - 1 - int(match.group(2))] if match and len(bits) > int(match.group(2)) else (
            bits[0] if bits and not match else None)
        if bit is not None and not bit.startswith("1'b"):
            nets.add(structure.connectivity.find(bit))
    summary = {"by_pin": by_pin, "nets": len(nets), "toggles": 0, "cycles": 0, "missing": 0}
    if not nets:
        return summary
    codes, scalars = pin_codes(dump, design_scope)
    if "clk" not in scalars:
        raise BreakdownError(f"{dump} has no clk in the design's scope")
    tracked = {}
    for net in nets:
        code = net_code(structure, codes, net)
        if code is None:
            summary["missing"] += 1
        else:
            tracked[net] = code
    counts, cycles = count_toggles(dump, scalars["clk"], set(tracked.values()), {})
    summary["cycles"] = sum(cycles.values())
    summary["toggles"] = sum(bucket.get(code, 0) for bucket in counts.values() for code in tracked.values())
    return summary
