#!/usr/bin/env python3
# Standard-cell power of the three workloads at SS

import argparse
import concurrent.futures
import json
import re
import shutil
import subprocess
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist_shares import (BUILD_DIR, LIBRARY_DIR, PLATFORM_DIR, PROJECT_DIR, Connectivity, ShareError,
                            liberty_files, progress, read_liberty, read_netlist, threshold_of, unit_of,
                            write_netlist)

WORKLOADS = ("workload", "pileup", "empty")
EMPTY_SHARE_MAX = 15.0
PILEUP_SHARE_MAX = 45.0
ANNOTATED_MIN = 95.0
ANNOTATED_ORIGINS = ("vcd",)
STANDARD_GROUPS = ("Sequential", "Combinational", "Clock")
HARNESS_TOP = "tau_slice_harness"
DUT_SCOPE = f"{HARNESS_TOP}/bench/dut"

# The bench's last candidate slot, counted from the crossing's first cycle
LAST_SLOT = 44


class PowerError(Exception):
    pass


def run(command, log, cwd=None, timeout=None):
    """Run a tool with its output in a log, and fail on a non-zero exit."""
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd,
                                    timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            raise PowerError(f"{Path(command[0]).name} timed out after {timeout} s, see {log}")
    if status != 0:
        raise PowerError(f"{Path(command[0]).name} exited with {status}, see {log}")


# Inputs

def resolve_inputs(arguments, out):
    final = BUILD_DIR / "flow/final.odb"
    odb = Path(arguments.odb) if arguments.odb else (final if final.exists() else
                                                      BUILD_DIR / "flow/3_2_detail_place.odb")
    if not odb.exists():
        raise PowerError(f"database {odb} does not exist")
    spef = Path(arguments.spef) if arguments.spef else None
    if spef is None and odb.resolve() == final.resolve():
        # signoff run writes build/signoff/NAME/, NAME being the configuration's name
        found = sorted((BUILD_DIR / "signoff/tau_slice/parasitics").glob("*.spef"))
        slow = [path for path in found if re.search(r"ss|slow|max", path.name, re.I)]
        if not found:
            raise PowerError("no extracted parasitics of the final database in build/signoff/tau_slice/parasitics; "
                             "run signoff first or give --spef")
        if len(found) > 1 and len(slow) != 1:
            raise PowerError(f"cannot tell the slow corner's parasitics among {', '.join(path.name for path in found)}")
        spef = (slow or found or [None])[0]
    if spef is not None and not spef.exists():
        raise PowerError(f"parasitics {spef} do not exist")

    # Copy the inputs, because the flow may rebuild them during the run
    progress(f"Copying {odb} into {out}")
    local_odb = out / odb.name
    if odb.resolve() != local_odb.resolve():
        shutil.copyfile(odb, local_odb)
    local_spef = None
    if spef is not None:
        local_spef = out / spef.name
        if spef.resolve() != local_spef.resolve():
            shutil.copyfile(spef, local_spef)
    netlist = Path(arguments.netlist) if arguments.netlist else out / (odb.stem + ".v")
    if arguments.netlist:
        if not netlist.exists():
            raise PowerError(f"netlist {netlist} does not exist")
    else:
        write_netlist(local_odb.resolve(), netlist, out / (odb.stem + ".write_verilog.log"))
    return local_odb, local_spef, netlist


def design_settings():
    design = json.loads((PROJECT_DIR / "design.json").read_text())
    period_ns = design["clocks"][0]["period_ns"]
    bench = design["bench"]
    configuration = tomllib.loads((PROJECT_DIR / "signoff/tau_slice.toml").read_text())
    macro_models = [PROJECT_DIR / model for macro in configuration.get("macro", []) for model in macro["model"]]
    for path in [PROJECT_DIR / name for name in bench["files"]] + macro_models:
        if not path.exists():
            raise PowerError(f"{path} does not exist")
    return period_ns, bench, macro_models


def crossing_window(test):
    """First crossing start and last crossing start of a test, from its expected results."""
    path = PROJECT_DIR / f"tests/cases/{test}.exp.hex"
    if not path.exists():
        raise PowerError(f"{path} does not exist")
    starts = []
    for line in path.read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("//"):
            continue
        start = int(line[4:9], 16)
        if start == 0xFFFFF:
            break
        starts.append(start)
    if not starts:
        raise PowerError(f"{path} lists no crossing")
    return starts[0], starts[-1], len(starts)


# Cell models

def verilog_expression(function, names):
    """A Liberty Boolean function as a Verilog expression."""
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    for name in re.findall(r"[A-Za-z_]\w*", text):
        if name not in names:
            raise PowerError(f"function \"{function}\" uses {name}, which is no pin or state")
    if not re.fullmatch(r"[\w\s~&|^()01]*", text):
        raise PowerError(f"function \"{function}\" has an operator that the model writer does not know")
    if re.search(r"[\w)]\s+[\w(~]", text):
        raise PowerError(f"function \"{function}\" uses an implicit AND")
    return text


def cell_model(cell):
    inputs = cell.inputs()
    outputs = cell.outputs()
    ports = ", ".join([f"input {pin}" for pin in inputs] + [f"output {pin}" for pin in outputs])
    lines = [f"module {cell.name} ({ports});"]
    names = set(inputs)

    if cell.clock_gate:
        # Latch the enable while the clock is low, as the kit's integrated clock gate does
        if cell.clock_gate not in ("latch_posedge", "latch_posedge_precontrol"):
            raise PowerError(f"{cell.name}: clock gate style {cell.clock_gate} has no model")
        clock = cell.clock_gate_pins["clock"]
        enable = cell.clock_gate_pins["enable"]
        test = cell.clock_gate_pins.get("test")
        latched = f"{enable} | {test}" if test else enable
        lines += ["  reg enable_latched;",
                  f"  always_latch if (!{clock}) enable_latched = {latched};",
                  f"  assign {cell.clock_gate_pins['out']} = {clock} & enable_latched;"]
    elif cell.flip_flop:
        state, inverted = (cell.flip_flop["variables"] + ["", ""])[:2]
        names |= {state, inverted}
        clock = cell.clock_pin()
        edge = "negedge" if cell.flip_flop["clocked_on"].replace(" ", "").startswith("!") else "posedge"
        next_state = verilog_expression(cell.flip_flop["next_state"], names)
        lines += [f"  reg {state};", f"  wire {inverted} = ~{state};"]
        clear = cell.flip_flop.get("clear")
        preset = cell.flip_flop.get("preset")
        events = [f"{edge} {clock}"]
        body = []
        if clear:
            lines.append(f"  wire clear = {verilog_expression(clear, names)};")
            events.append("posedge clear")
        if preset:
            lines.append(f"  wire preset = {verilog_expression(preset, names)};")
            events.append("posedge preset")
        if clear and preset:
            both = {"L": "1'b0", "H": "1'b1"}.get(cell.flip_flop.get("clear_preset_var1"))
            if both is None:
                raise PowerError(f"{cell.name}: clear_preset_var1 has no model")
            body.append(f"if (clear && preset) {state} <= {both};")
        if clear:
            body.append(f"if (clear) {state} <= 1'b0;")
        if preset:
            body.append(f"if (preset) {state} <= 1'b1;")
        body.append(f"{state} <= {next_state};")
        lines.append(f"  always @({' or '.join(events)}) " + " else ".join(body))
    elif cell.latch or cell.has_statetable:
        raise PowerError(f"{cell.name}: latches and state tables other than clock gates have no model")

    for pin in outputs:
        if cell.clock_gate and pin == cell.clock_gate_pins.get("out"):
            continue
        function = cell.functions.get(pin)
        if function is None:
            raise PowerError(f"{cell.name}/{pin} has no function")
        lines.append(f"  assign {pin} = {verilog_expression(function, names)};")
    lines.append("endmodule")
    return "\n".join(lines)


def write_cell_models(netlist, path):
    used = {instance.cell for instance in netlist.instances}
    standard = {name for name in used if threshold_of(name)}
    thresholds = sorted({threshold_of(name) for name in standard})
    cells = read_liberty(liberty_files(thresholds), standard)
    missing = sorted(standard - set(cells))
    if missing:
        raise PowerError(f"cells with no Liberty view: {', '.join(missing)}")
    models = [cell_model(cells[name]) for name in sorted(standard)]
    path.write_text("// Cell models written from the slow-corner Liberty functions, generated by scripts/power.py\n\n"
                    + "\n\n".join(models) + "\n")
    progress(f"Wrote {len(models)} cell models to {path}")
    return cells, thresholds


# Simulation

HARNESS = """// Activity harness, generated by scripts/power.py

module tau_slice_harness;
  timeunit 1ns;
  timeprecision 1ps;

  tau_slice_tb bench ();

  // Start the dump at the first crossing
  initial begin
    real from_ns;
    string path;
    if (!$value$plusargs("dump_from_ns=%f", from_ns) || !$value$plusargs("dump_file=%s", path))
      $fatal(1, "the harness needs +dump_from_ns and +dump_file");
    $dumpfile(path);
    #(from_ns);
    $dumpvars(0, bench.dut);
  end
endmodule
"""

# Trace the netlist's nets and leave the cells' ports out, which keeps the build about four times shorter. The dump
# rewrite declares the pins afterwards. Keep the bench's variables public, because Verilator 5.046 otherwise stops
# with an internal error in V3Localize when it traces the ports that the bench's forked tasks drive.
TRACE_CONFIGURATION = """`verilator_config
public -module "tau_slice_tb" -var "*"
tracing_off -file "*/cells.v"
"""


def build_simulation(sim, netlist, cells_file, bench, macro_models, threads):
    harness = sim / "tau_slice_harness.sv"
    harness.write_text(HARNESS)
    configuration = sim / "trace.vlt"
    configuration.write_text(TRACE_CONFIGURATION)
    sources = [configuration, harness] + [PROJECT_DIR / name for name in bench["files"]]
    sources += [netlist.resolve(), cells_file] + macro_models
    command = ["verilator", "--binary", "--timing", "--trace", "--trace-underscore", "--timescale", "1ns/1ps",
               "-j", str(threads), "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", HARNESS_TOP,
               "-Mdir", str(sim / "obj")]
    command += [str(path) for path in sources]
    progress(f"Building the gate-level simulation with Verilator ({threads} jobs)")
    run(command, sim / "verilator.log", timeout=3600)
    binary = sim / "obj" / f"V{HARNESS_TOP}"
    if not binary.exists():
        raise PowerError(f"Verilator wrote no {binary}")
    return binary


def pin_nets(netlist):
    """Standard-cell pins with the net bit on each, by instance."""
    pins = {}
    for instance in netlist.instances:
        if threshold_of(instance.cell) is None:
            continue
        pins[instance.name] = [(pin, bits[0]) for pin, bits in instance.connections.items() if len(bits) == 1]
    return pins


class DumpCodes:
    """Identifier codes of the nets in the design's scope, with bus bits split out on demand."""

    def __init__(self, aliases):
        self.scalars = {}
        self.buses = {}
        self.bus_indices = {}
        self.split = {}
        self.used = set()
        self.counter = 0
        self.aliases = {}
        for left, right in aliases:
            self.aliases.setdefault(left, []).append(right)
            self.aliases.setdefault(right, []).append(left)

    def declare(self, name, code, width, indices):
        self.used.add(code)
        if width == 1 and not indices:
            self.scalars[name] = code
        else:
            self.buses[name] = (code, indices)
            self.bus_indices[code] = indices

    def new_code(self):
        while True:
            self.counter += 1
            code = f"~~{self.counter}"
            if code not in self.used:
                self.used.add(code)
                return code

    def code_of(self, net, seen=None):
        if net in self.scalars:
            return self.scalars[net]
        match = re.fullmatch(r"(.*)\[(\d+)\]", net)
        if match and match.group(1) in self.buses:
            code, indices = self.buses[match.group(1)]
            index = int(match.group(2))
            if index in indices:
                key = (code, indices.index(index))
                if key not in self.split:
                    self.split[key] = self.new_code()
                return self.split[key]
        seen = seen or {net}
        for alias in self.aliases.get(net, []):
            if alias not in seen:
                seen.add(alias)
                code = self.code_of(alias, seen)
                if code:
                    return code
        return None


VARIABLE = re.compile(r"^\s*\$var\s+\S+\s+(\d+)\s+(\S+)\s+(\S+)(?:\s+\[(\d+)(?::(\d+))?\])?\s+\$end")


def rewrite_dump(source, target, to_ps, pins, aliases):
    """Declare every cell pin as an alias of its net, and keep the dump up to a time.

    OpenSTA matches the dump's variables to instance pins, so each pin is declared in its instance's scope with the
    identifier code of its net. Bus bits that pins use get codes of their own.
    """
    with open(source) as reader:
        header = []
        for line in reader:
            header.append(line)
            if line.startswith("$enddefinitions"):
                break
        timescale = next((line.split()[1] for line in header if line.startswith("$timescale")), None)
        if timescale != "1ps":
            raise PowerError(f"{source} has timescale {timescale}, expected 1ps")

        # Read the declarations of the design's scope
        scope = []
        codes = DumpCodes(aliases)
        declared = {}
        design_scope = DUT_SCOPE.split("/")
        for line in header:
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
                    raise PowerError(f"{source}: unparsed declaration {line.strip()}")
                width, code, name = int(match.group(1)), match.group(2), match.group(3)
                codes.used.add(code)
                if scope == design_scope:
                    indices = []
                    if match.group(4) is not None and match.group(5) is not None:
                        high, low = int(match.group(4)), int(match.group(5))
                        step = -1 if high >= low else 1
                        indices = list(range(high, low + step, step))
                    codes.declare(name, code, width, indices)
                elif scope[:len(design_scope)] == design_scope and len(scope) == len(design_scope) + 1:
                    declared.setdefault(scope[-1], set()).add(name)

        # Write the header with the pins added
        missing_nets = set()
        with open(target, "w") as writer:
            scope = []
            for line in header:
                words = line.split()
                if words and words[0] == "$upscope" and scope == design_scope:
                    for instance, connections in pins.items():
                        lines = []
                        for pin, net in connections:
                            if pin in declared.get(instance, ()):
                                continue
                            code = codes.code_of(net) if not net.startswith("1'b") else None
                            if code is None:
                                missing_nets.add(net)
                                continue
                            lines.append(f"     $var wire 1 {code} {pin} $end\n")
                        if lines:
                            writer.write(f"    $scope module {instance} $end\n")
                            writer.writelines(lines)
                            writer.write("    $upscope $end\n")
                if words and words[0] == "$scope":
                    scope.append(words[2])
                elif words and words[0] == "$upscope":
                    scope.pop()
                writer.write(line)

            # Copy the value changes of the window, with split bus bits
            split = {}
            for (code, position), bit_code in codes.split.items():
                split.setdefault(code, []).append((position, bit_code))
            last_bits = {}
            last_time = None
            for line in reader:
                if line.startswith("#"):
                    time = int(line[1:])
                    if time > to_ps:
                        break
                    last_time = time
                elif line[0] in "bB" and split:
                    value, code = line[1:].split()
                    if code in split:
                        width = len(codes.bus_indices[code])
                        value = value.rjust(width, "x" if value[0] in "xX" else "0" if value[0] in "01" else value[0])
                        for position, bit_code in split[code]:
                            bit = value[position].lower()
                            if last_bits.get(bit_code) != bit:
                                last_bits[bit_code] = bit
                                writer.write(f"{bit}{bit_code}\n")
                writer.write(line)
            writer.write(f"#{to_ps}\n")
    if last_time is None:
        raise PowerError(f"{source} holds no value change")
    source.unlink()
    return missing_nets


def dump_window(test, period_ns):
    """From the first crossing start to the cycle after the last candidate slot."""
    first, last, crossings = crossing_window(test)
    from_ns = (first + 0.5) * period_ns
    to_ns = (last + LAST_SLOT + 1.5) * period_ns
    return {"from_ns": from_ns, "to_ns": to_ns, "cycles": round((to_ns - from_ns) / period_ns),
            "crossings": crossings}


def reuse_dump(folder, test, period_ns):
    dump = folder.resolve() / f"{test}.vcd"
    if not dump.exists():
        raise PowerError(f"{dump} does not exist")
    progress(f"Reusing {dump} for test={test}")
    return dict(dump_window(test, period_ns), dump=dump)


def simulate(binary, test, period_ns, out, pins, aliases):
    window = dump_window(test, period_ns)
    from_ns, to_ns, crossings = window["from_ns"], window["to_ns"], window["crossings"]
    full_dump = out / f"{test}.full.vcd"
    dump = out / f"{test}.vcd"
    log = out / f"{test}.sim.log"
    progress(f"Simulating test={test}, dump window {from_ns:.3f} to {to_ns:.3f} ns ({crossings} crossings)")
    command = [str(binary), f"+test={test}", f"+period_ns={period_ns}", f"+dump_from_ns={from_ns}",
               f"+dump_file={full_dump}"]
    run(command, log, cwd=PROJECT_DIR, timeout=3600)
    lines = [line.strip() for line in log.read_text().splitlines() if line.strip()]
    verdicts = [line for line in lines if line.startswith("BENCH ")]
    if not verdicts or verdicts[-1] != "BENCH PASS" or any(line.startswith("BENCH FAIL") for line in verdicts):
        raise PowerError(f"test={test} did not pass on the netlist: {verdicts[-1] if verdicts else 'no verdict'}, "
                         f"see {log}")
    missing = rewrite_dump(full_dump, dump, round(to_ns * 1000), pins, aliases)
    if missing:
        raise PowerError(f"{len(missing)} nets of the netlist are not in the dump of test={test}, first: "
                         f"{sorted(missing)[0]}")
    progress(f"test={test} passed on the netlist, activity in {dump}")
    return dict(window, dump=dump)


# Power

POWER_SCRIPT = """# Power of one workload, generated by scripts/power.py
read_db {odb}

# Slow corner libraries
foreach path {{{libraries}}} {{
  read_liberty $path
}}
read_sdc {sdc}

# Parasitics, with the flow's wire settings
source {platform}/setRC.tcl
set_wire_rc -clock -layer M5
{parasitics}

# Annotate the activity
read_vcd -scope {scope} {dump}
report_activity_annotation
report_activity_annotation -report_unannotated > {unannotated}

# Count pins by the origin of their activity, clock pins included
set origins [dict create]
foreach pin [get_pins -hierarchical *] {{
  dict incr origins [lindex [get_property $pin activity] 2]
}}
puts "PIN ORIGINS $origins"
puts "CLOCK PIN ACTIVITY [get_property [get_ports {clock}] activity]"

# Report power
report_power -digits 6
report_power -digits 6 -format json > {design_json}
report_power -digits 6 -format json -instances [get_cells *] > {instance_json}
"""


def read_json(path):
    """Read OpenSTA's JSON, whose instance names keep the Tcl escapes of brackets."""
    return json.loads(re.sub(r"\\([\[\]])", r"\1", path.read_text()))


def power_session(odb, spef, libraries, dump, test, out):
    parasitics = f"read_spef {spef}" if spef else "estimate_parasitics -placement"
    script = out / f"{test}.power.tcl"
    script.write_text(POWER_SCRIPT.format(
        odb=odb.resolve(), libraries=" ".join(str(path) for path in libraries),
        sdc=PROJECT_DIR / "constraints/tau_slice_func.sdc", platform=PLATFORM_DIR, parasitics=parasitics,
        scope=DUT_SCOPE, dump=dump.resolve(), unannotated=(out / f"{test}.unannotated.txt").resolve(),
        clock="clk", design_json=(out / f"{test}.power.json").resolve(),
        instance_json=(out / f"{test}.instances.json").resolve()))
    log = out / f"{test}.power.log"
    progress(f"Reporting power of test={test} with OpenSTA")
    run(["openroad", "-no_init", "-exit", "-threads", "1", str(script)], log, timeout=3600)
    text = log.read_text()
    match = re.search(r"^PIN ORIGINS (.*)$", text, re.M)
    if not match:
        raise PowerError(f"no pin activity origins in {log}")
    words = match.group(1).split()
    origins = {words[i]: int(words[i + 1]) for i in range(0, len(words), 2)}
    annotated = sum(count for origin, count in origins.items() if origin in ANNOTATED_ORIGINS)
    unannotated = sum(origins.values()) - annotated
    clock = re.search(r"^CLOCK PIN ACTIVITY (\S+) (\S+) (\S+)$", text, re.M)
    if not clock:
        raise PowerError(f"no clock activity in {log}")
    try:
        design = read_json(out / f"{test}.power.json")
        instances = read_json(out / f"{test}.instances.json")
    except (OSError, json.JSONDecodeError) as error:
        raise PowerError(f"unreadable power report of test={test}: {error}")
    for group in STANDARD_GROUPS + ("Macro", "Pad", "Total"):
        if group not in design:
            raise PowerError(f"the power report of test={test} has no {group} group")
    standard = {kind: sum(design[group][kind] for group in STANDARD_GROUPS)
                for kind in ("internal", "switching", "leakage", "total")}
    return {"annotated": annotated, "unannotated": unannotated, "origins": origins,
            "annotated_share": 100.0 * annotated / max(annotated + unannotated, 1),
            "clock_activity": (float(clock.group(1)), float(clock.group(2)), clock.group(3)),
            "groups": design, "standard": standard, "instances": instances}


# Units

def attribute_units(netlist, cells):
    """Give every instance the unit of its name, or else that of the nearest named cell it drives."""
    connectivity = Connectivity(netlist, cells)
    unit = {}
    # Take the unit from names that the synthesis kept from the RTL
    for instance in netlist.instances:
        if "." in instance.name or "$" in instance.name:
            unit[instance.name] = unit_of(instance.name)
    frontier = [instance for instance in netlist.instances if instance.name in unit]
    by_name = {instance.name: instance for instance in netlist.instances}
    while frontier:
        following = []
        for instance in frontier:
            for pin, bits in instance.connections.items():
                cell = cells.get(instance.cell)
                if cell is not None and cell.pins.get(pin) == "output":
                    continue
                for bit in bits:
                    driver = connectivity.driver.get(connectivity.find(bit))
                    if driver is None or driver[0] == "port" or driver[0].name in unit:
                        continue
                    unit[driver[0].name] = unit[instance.name]
                    following.append(driver[0])
        frontier = following
    for name in by_name:
        unit.setdefault(name, "ports")
    return unit


def units_of_workload(instances, unit, cell_of):
    totals = {}
    for entry in instances:
        name = entry["name"]
        if name not in unit:
            # Physical-only cells are left out of the netlist and draw no power
            if entry["total"] != 0.0:
                raise PowerError(f"instance {name} of the power report is not in the netlist")
            continue
        if threshold_of(cell_of[name]) is None:
            continue
        totals[unit[name]] = totals.get(unit[name], 0.0) + entry["total"]
    return totals


# Report

def milliwatts(watts):
    return watts * 1e3


def write_report(path, inputs, activity, results, units, checks):
    odb, spef, netlist = inputs
    lines = ["Standard-cell power at SS (0.63 V, 100 C), SRAMs excluded", "",
             f"Database: {odb}", f"Netlist: {netlist}",
             f"Parasitics: {spef if spef else 'estimated from placement'}", f"Activity: {activity}", ""]
    lines.append(f"{'Workload':<10} {'Internal':>9} {'Switching':>10} {'Leakage':>9} {'Total':>9} {'Clock':>9} "
                 f"{'Macro':>9}  Annotated pins")
    for test in WORKLOADS:
        result = results[test]
        standard = result["standard"]
        lines.append(f"{test:<10} {milliwatts(standard['internal']):9.3f} {milliwatts(standard['switching']):10.3f} "
                     f"{milliwatts(standard['leakage']):9.3f} {milliwatts(standard['total']):9.3f} "
                     f"{milliwatts(result['groups']['Clock']['total']):9.3f} "
                     f"{milliwatts(result['groups']['Macro']['total']):9.3f}  {result['annotated_share']:.1f}%")
    lines.append("Figures in mW. Total is the Sequential, Combinational and Clock groups together. Clock is the clock "
                 "network group, part of Total. Macro is the SRAMs, left out of Total.")
    lines.append("")
    for test in WORKLOADS:
        simulation = results[test]["simulation"]
        density, duty, origin = results[test]["clock_activity"]
        origins = ", ".join(f"{name} {count}" for name, count in sorted(results[test]["origins"].items()))
        lines.append(f"test={test}: window {simulation['from_ns']:.3f} to {simulation['to_ns']:.3f} ns, "
                     f"{simulation['cycles']} cycles, {simulation['crossings']} crossings, clk toggle density "
                     f"{density / 1e9:.3f} per ns ({origin}), pins by activity origin: {origins}")
    lines.append("A pin counts as annotated when OpenSTA takes its activity from the dump (origin vcd). The pins of "
                 "the ungated clocks take the SDC clock instead (origin clock). The SRAM outputs and the cells that "
                 "only they drive get no activity (origin unknown), because OpenSTA does not propagate activity "
                 "through the SRAM's Liberty view, so their internal power is missing from the figures.")
    lines.append("")
    lines.append(f"{'Ratio':<26} {'Measured':>9}  {'Bar':<7} Result")
    for name, value, bar, passed in checks:
        lines.append(f"{name:<26} {value:8.2f}%  {bar:<7} {'pass' if passed else 'FAIL'}")
    lines.append("")
    lines.append("Standard-cell power by unit, mW (cells named by the RTL hierarchy, other cells by the nearest named "
                 "cell they drive)")
    names = sorted(units["empty"], key=lambda name: -units["empty"][name])
    lines.append(f"{'Unit':<24}" + "".join(f"{test:>10}" for test in WORKLOADS) + f"{'empty/full':>12}")
    for name in names:
        full = units["workload"].get(name, 0.0)
        empty = units["empty"].get(name, 0.0)
        share = f"{100.0 * empty / full:11.1f}%" if full > 0 else f"{'':>12}"
        lines.append(f"{name:<24}" + "".join(f"{milliwatts(units[test].get(name, 0.0)):10.3f}" for test in WORKLOADS)
                     + share)
    path.write_text("\n".join(lines) + "\n")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Standard-cell power of the full-load, mean-pileup and empty "
                                                 "workloads at SS, and their ratios.")
    parser.add_argument("--odb", help="database (default: build/flow/final.odb if it exists, else "
                                      "build/flow/3_2_detail_place.odb)")
    parser.add_argument("--netlist", help="netlist of the database (default: written from it)")
    parser.add_argument("--spef", help="parasitics (default: build/signoff/tau_slice/parasitics/*.spef with final.odb, "
                                       "else estimated from placement)")
    parser.add_argument("--dumps", help="folder with the dumps (TEST.vcd) of an earlier run on the same netlist, "
                                        "to skip the simulation")
    parser.add_argument("--out", default=str(BUILD_DIR / "power/run"), help="run folder")
    parser.add_argument("--threads", type=int, default=4, help="threads at most")
    arguments = parser.parse_args()

    out = Path(arguments.out).resolve()
    sim = out / "sim"
    sim.mkdir(parents=True, exist_ok=True)
    threads = max(1, min(arguments.threads, 4))
    try:
        period_ns, bench, macro_models = design_settings()
        inputs = resolve_inputs(arguments, out)
        odb, spef, netlist_path = inputs
        netlist = read_netlist(netlist_path)
        cells, thresholds = write_cell_models(netlist, sim / "cells.v")
        if arguments.dumps is None:
            binary = build_simulation(sim, netlist_path, sim / "cells.v", bench, macro_models, threads)

        # Simulate and report the workloads side by side
        libraries = liberty_files(thresholds) + [LIBRARY_DIR / "fakeram7_64x256.lib"]
        results = {}
        with concurrent.futures.ThreadPoolExecutor(max_workers=min(threads, len(WORKLOADS))) as pool:
            pins = pin_nets(netlist)
            if arguments.dumps is None:
                simulations = {test: pool.submit(simulate, binary, test, period_ns, out, pins, netlist.aliases)
                               for test in WORKLOADS}
            else:
                simulations = {test: pool.submit(reuse_dump, Path(arguments.dumps), test, period_ns)
                               for test in WORKLOADS}
            sessions = {}
            for test in WORKLOADS:
                simulation = simulations[test].result()
                sessions[test] = (simulation, pool.submit(power_session, odb, spef, libraries, simulation["dump"],
                                                          test, out))
            for test, (simulation, session) in sessions.items():
                results[test] = session.result()
                results[test]["simulation"] = simulation
                progress(f"test={test}: {milliwatts(results[test]['standard']['total']):.3f} mW standard cells, "
                         f"{results[test]['annotated_share']:.1f}% of pins annotated")

        # Require annotated activity
        for test in WORKLOADS:
            if results[test]["annotated_share"] < ANNOTATED_MIN:
                raise PowerError(f"test={test}: the activity annotates {results[test]['annotated_share']:.1f}% of "
                                 f"the pins, less than {ANNOTATED_MIN:.0f}%, see {out / (test + '.unannotated.txt')}")

        unit = attribute_units(netlist, cells)
        cell_of = {instance.name: instance.cell for instance in netlist.instances}
        units = {test: units_of_workload(results[test]["instances"], unit, cell_of) for test in WORKLOADS}
    except (PowerError, ShareError, OSError) as error:
        print(f"POWER FAIL {error}", flush=True)
        return 1

    full = results["workload"]["standard"]["total"]
    ratios = {test: 100.0 * results[test]["standard"]["total"] / full for test in ("empty", "pileup")}
    checks = [("Empty crossings / full", ratios["empty"], f"<= {EMPTY_SHARE_MAX:.0f}%",
               ratios["empty"] <= EMPTY_SHARE_MAX),
              ("Mean pileup / full", ratios["pileup"], f"<= {PILEUP_SHARE_MAX:.0f}%",
               ratios["pileup"] <= PILEUP_SHARE_MAX)]
    report = out.parent / "power_report.txt" if out.name == "run" else out / "power_report.txt"
    activity = f"dumps reused from {arguments.dumps}" if arguments.dumps else "gate-level simulation of the netlist"
    lines = write_report(report, inputs, activity, results, units, checks)
    print("\n".join(lines))
    print(f"Report written to {report}")
    missed = [name for name, value, bar, passed in checks if not passed]
    if missed:
        print("POWER FAIL " + ", ".join(missed), flush=True)
        return 1
    print("POWER PASS", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
