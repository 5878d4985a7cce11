#!/usr/bin/env python3
# Standard-cell power of the three workloads at SS

import argparse
import concurrent.futures
import hashlib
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
from power_breakdown import (KINDS, BreakdownError, Structure, breakdown, clock_branch_lines, declarations, isolation,
                             isolation_lines, kind_totals, macro_clock_pins, macro_facts, unknown_pins_summary)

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

def sha256_of(path):
    digest = hashlib.sha256()
    with open(path, "rb") as reader:
        for block in iter(lambda: reader.read(1 << 24), b""):
            digest.update(block)
    return digest.hexdigest()


def parasitics_origin(spef, odb, required):
    """Name the sign-off run that extracted the parasitics, and make sure that it read this database.

    signoff run writes report.json beside its parasitics folder, with the hash of every input it read.
    """
    report = spef.resolve().parent.parent / "report.json"
    if not report.exists():
        if required:
            raise PowerError(f"no {report} tells which database {spef} was extracted from")
        return "given on the command line, database not checked"
    try:
        recorded = json.loads(report.read_text()).get("inputs", {})
    except (OSError, json.JSONDecodeError) as error:
        raise PowerError(f"unreadable {report}: {error}")
    databases = [name for name in recorded if name.endswith(".odb")]
    if not databases:
        raise PowerError(f"{report} records no database")
    progress(f"Comparing {odb} with the database that {report} records")
    if sha256_of(odb) not in [recorded[name] for name in databases]:
        raise PowerError(f"{spef} was extracted from another database than {odb} ({report} records "
                         f"{', '.join(databases)} with another hash); extract it again")
    return f"extracted by the sign-off run of {report.parent}, from this database"


def resolve_inputs(arguments, out):
    final = BUILD_DIR / "flow/final.odb"
    odb = Path(arguments.odb) if arguments.odb else (final if final.exists() else
                                                      BUILD_DIR / "flow/3_2_detail_place.odb")
    if not odb.exists():
        raise PowerError(f"database {odb} does not exist")
    spef = Path(arguments.spef) if arguments.spef else None
    required = False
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
        required = True
    if spef is not None and not spef.exists():
        raise PowerError(f"parasitics {spef} do not exist")
    origin = parasitics_origin(spef, odb, required) if spef is not None else "estimated from placement"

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
    return {"odb": local_odb, "spef": local_spef, "netlist": netlist, "source_odb": odb.resolve(),
            "source_spef": spef.resolve() if spef else None, "parasitics": origin}


def design_settings():
    design = json.loads((PROJECT_DIR / "design.json").read_text())
    period_ns = design["clocks"][0]["period_ns"]
    bench = design["bench"]
    configuration = tomllib.loads((PROJECT_DIR / "signoff/tau_slice.toml").read_text())
    macros = configuration.get("macro", [])
    macro_models = [PROJECT_DIR / model for macro in macros for model in macro["model"]]
    macro_libraries = [LIBRARY_DIR / f"{macro['name']}.lib" for macro in macros]
    for path in [PROJECT_DIR / name for name in bench["files"]] + macro_models + macro_libraries:
        if not path.exists():
            raise PowerError(f"{path} does not exist")

    # Read the power that signoff adds to each macro, which the included limits hold
    macro_mw = dict(configuration.get("power", {}).get("macro_mw", {}))
    if "include" in configuration:
        limits = tomllib.loads((PROJECT_DIR / configuration["include"]).read_text())
        macro_mw.update(limits.get("power", {}).get("macro_mw", {}))
    return period_ns, bench, macro_models, macro_libraries, macro_mw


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
        codes = DumpCodes(aliases)
        declared = {}
        design_scope = DUT_SCOPE.split("/")
        for scope, width, code, name, high, low in declarations(header, source):
            codes.used.add(code)
            if scope == design_scope:
                indices = []
                if high is not None and low is not None:
                    step = -1 if int(high) >= int(low) else 1
                    indices = list(range(int(high), int(low) + step, step))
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
                # Leave out the bench's real variables: OpenSTA's read_vcd stops (stoll) on a real value whose code
                # begins with '#', which it takes for a time
                if words[:2] == ["$var", "real"]:
                    continue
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
                elif line[0] in "rR":
                    continue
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
set unknown [open {unknown} w]
foreach pin [get_pins -hierarchical *] {{
  set origin [lindex [get_property $pin activity] 2]
  dict incr origins $origin
  if {{$origin eq "unknown"}} {{
    puts $unknown [get_full_name $pin]
  }}
}}
close $unknown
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
        unknown=(out / f"{test}.unknown.txt").resolve(),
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
    unknown_pins = [line.replace("\\", "") for line in (out / f"{test}.unknown.txt").read_text().split()]
    if len(unknown_pins) != origins.get("unknown", 0):
        raise PowerError(f"{out / (test + '.unknown.txt')} lists {len(unknown_pins)} pins, the count says "
                         f"{origins.get('unknown', 0)}")
    return {"annotated": annotated, "unannotated": unannotated, "origins": origins, "unknown_pins": unknown_pins,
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


# Report

def milliwatts(watts):
    return watts * 1e3


def annotation_lines(result, summary):
    origins = result["origins"]
    pins = sum(origins.values())
    density, duty, origin = result["clock_activity"]
    lines = [f"Annotation: {result['annotated']} of {pins} pins ({result['annotated_share']:.1f}%) take their activity "
             f"from the dump, at least {ANNOTATED_MIN:.0f}% required: "
             f"{'pass' if result['annotated_share'] >= ANNOTATED_MIN else 'FAIL'}"]
    if origins.get("clock"):
        lines.append(f"  {origins['clock']} pins of the ungated clock take the SDC clock instead (origin clock), clk at "
                     f"{density / 1e9:.3f} toggles per ns ({origin}).")
    others = {name: count for name, count in origins.items() if name not in ANNOTATED_ORIGINS + ("clock", "unknown")}
    for name, count in sorted(others.items()):
        lines.append(f"  {count} pins take their activity from {name}.")
    if origins.get("unknown"):
        kinds = ", ".join(f"{key} {count}" for key, count in sorted(summary["by_pin"].items(), key=lambda item: -item[1]))
        rate = summary["toggles"] / max(summary["nets"] * summary["cycles"], 1)
        lines.append(f"  {origins['unknown']} pins have no activity (origin unknown): {kinds}. OpenSTA takes no "
                     "activity from the dump for the SRAM outputs, whose Liberty arc is clocked and has no function, "
                     "and the cells on their read data nets take it from them, so the power of these cells is missing. "
                     f"In the dump their {summary['nets']} nets toggle {summary['toggles']} times in "
                     f"{summary['cycles']} cycles, {rate:.5f} per net per cycle"
                     + (f", {summary['missing']} nets not found in the dump." if summary["missing"] else "."))
    return lines


def unit_table_lines(table):
    lines = [f"{'Owner':<28}" + "".join(f"{kind:>21}" for kind in KINDS) + f"{'Total':>9}"]
    rows = sorted(table.items(), key=lambda item: -sum(item[1].values()))
    for owner, row in rows:
        lines.append(f"{owner:<28}" + "".join(f"{milliwatts(row[kind]):21.3f}" for kind in KINDS)
                     + f"{milliwatts(sum(row.values())):9.3f}")
    totals = kind_totals(table)
    lines.append(f"{'Total':<28}" + "".join(f"{milliwatts(totals[kind]):21.3f}" for kind in KINDS)
                 + f"{milliwatts(sum(totals.values())):9.3f}")
    return lines


def sram_lines(result, facts, macro_mw):
    lines = []
    for name, fact in facts.items():
        lines.append(f"SRAMs, from the Liberty view {name}.lib: one operating condition {fact['conditions']} "
                     f"({fact['voltage']} V, {float(fact['temperature']):.0f} C), {fact['clock energy']} pJ per clk edge "
                     f"whether or not the SRAM is enabled, {fact['leakage']} {fact['leakage unit']} leakage. The "
                     "view is typical only, so these figures are estimates.")
    lines.append(f"{'Instance':<48} {'Internal':>9} {'Switching':>10} {'Leakage':>9} {'Total':>9}")
    for name, power in sorted(result["srams"].items()):
        lines.append(f"{name:<48} {milliwatts(power['internal']):9.3f} {milliwatts(power['switching']):10.3f} "
                     f"{milliwatts(power['leakage']):9.3f} {milliwatts(power['total']):9.3f}")
    total = {key: sum(power[key] for power in result["srams"].values())
             for key in ("internal", "switching", "leakage", "total")}
    lines.append(f"{'Total':<48} {milliwatts(total['internal']):9.3f} {milliwatts(total['switching']):10.3f} "
                 f"{milliwatts(total['leakage']):9.3f} {milliwatts(total['total']):9.3f}")
    for cell, milliwatt in sorted(macro_mw.items()):
        count = sum(1 for name in result["srams"] if result["sram_cells"].get(name) == cell)
        lines.append(f"The power check of signoff adds power.macro_mw = {milliwatt} mW to each of the {count} "
                     f"{cell} instances on top of these figures, {count * milliwatt:.1f} mW in all. The sign-off "
                     "configuration sets that figure for the IR drop check.")
    return lines


def header_lines(title, inputs, activity):
    return [title, "",
            f"Database: {inputs['source_odb']} (copied to {inputs['odb']})",
            f"Netlist: {inputs['netlist']}",
            f"Parasitics: {inputs['source_spef'] or 'none'}, {inputs['parasitics']}",
            f"Activity: {activity}"]


def simulation_text(result, activity):
    simulation = result["simulation"]
    return (f"{activity}, window {simulation['from_ns']:.3f} to {simulation['to_ns']:.3f} ns from the first "
            f"crossing's start to the cycle after the last crossing's last candidate slot, {simulation['cycles']} "
            f"cycles, {simulation['crossings']} crossings, dump {simulation['dump']}")


def write_workload_report(path, test, inputs, activity, result, facts, macro_mw):
    standard = result["standard"]
    lines = header_lines(f"Power of test={test} at SS (0.63 V, 100 C), written by scripts/power.py", inputs,
                         simulation_text(result, activity))
    lines += annotation_lines(result, result["unknown_summary"]) + [""]
    lines.append(f"Standard cells: {milliwatts(standard['total']):.3f} mW (internal "
                 f"{milliwatts(standard['internal']):.3f}, switching {milliwatts(standard['switching']):.3f}, "
                 f"leakage {milliwatts(standard['leakage']):.3f}); OpenSTA's groups: "
                 + ", ".join(f"{group} {milliwatts(result['groups'][group]['total']):.3f}"
                             for group in STANDARD_GROUPS) + ".")
    lines.append("")
    totals = kind_totals(result["table"])
    lines.append(f"{'Kind':<22} {'mW':>8} {'Share':>7}")
    for kind in KINDS:
        lines.append(f"{kind:<22} {milliwatts(totals[kind]):8.3f} {100.0 * totals[kind] / standard['total']:6.1f}%")
    lines.append(KIND_NOTE)
    lines.append("")
    lines.append("Standard-cell power by owner and kind, mW")
    lines += unit_table_lines(result["table"])
    lines.append(OWNER_NOTE)
    lines.append("")
    lines += sram_lines(result, facts, macro_mw)
    path.write_text("\n".join(lines) + "\n")
    return lines


KIND_NOTE = ("Clock network is the clock gates and the buffers and inverters between a clock pin and its source, with "
             "the clock nets that they drive. Register clock pins is the internal power of the flip-flops, nearly all "
             "of it drawn at the clock pin. Map write path is the map input register, the channels' write data, "
             "address and request registers, and the buffers and inverters on their data nets, all their power. "
             "Logic is the rest: gates, hold and repair buffers, and the flip-flops' output nets and leakage.")
OWNER_NOTE = ("An owner is the unit of the top-level instance name. Unnamed cells take the unit of the nearest named "
              "cell that they drive, and a clock network cell that of the registers it clocks, or the shared tree when "
              "these belong to several owners. The map write path and the clock branches that only clock it are the "
              "owner neutral_gather, map write.")


def write_report(path, inputs, activity, results, checks, isolation_result, branch_lines, report_files):
    lines = header_lines("Standard-cell power at SS (0.63 V, 100 C), SRAMs apart, written by scripts/power.py",
                         inputs, activity)
    lines.append("")
    lines.append(f"{'Workload':<10} {'Internal':>9} {'Switching':>10} {'Leakage':>9} {'Total':>9} {'Clock':>9} "
                 f"{'SRAMs':>9}  Annotated pins")
    for test in WORKLOADS:
        result = results[test]
        standard = result["standard"]
        sram = sum(power["total"] for power in result["srams"].values())
        lines.append(f"{test:<10} {milliwatts(standard['internal']):9.3f} {milliwatts(standard['switching']):10.3f} "
                     f"{milliwatts(standard['leakage']):9.3f} {milliwatts(standard['total']):9.3f} "
                     f"{milliwatts(kind_totals(result['table'])['clock network']):9.3f} "
                     f"{milliwatts(sram):9.3f}  {result['annotated_share']:.1f}%")
    lines.append("Figures in mW. Total is every standard cell. Clock is the clock network, part of Total. SRAMs are the "
                 "eight SRAMs from their Liberty view, left out of Total and of the ratios.")
    lines.append("")
    for test in WORKLOADS:
        lines.append(f"test={test}: " + simulation_text(results[test], "activity from the gate-level simulation"))
    lines.append("")
    lines.append(f"{'Ratio':<26} {'Measured':>9}  {'Bar':<7} Result")
    for name, value, bar, passed in checks:
        lines.append(f"{name:<26} {value:8.2f}%  {bar:<7} {'pass' if passed else 'FAIL'}")
    lines.append("")

    # Kinds side by side
    totals = {test: kind_totals(results[test]["table"]) for test in WORKLOADS}
    lines.append("Standard-cell power by kind, mW")
    lines.append(f"{'Kind':<22}" + "".join(f"{test:>10}" for test in WORKLOADS) + f"{'empty/full':>12}")
    for kind in KINDS:
        full = totals["workload"][kind]
        lines.append(f"{kind:<22}" + "".join(f"{milliwatts(totals[test][kind]):10.3f}" for test in WORKLOADS)
                     + (f"{100.0 * totals['empty'][kind] / full:11.1f}%" if full > 0 else f"{'':>12}"))
    lines.append(KIND_NOTE)
    lines.append("")

    # Owners of the empty crossing's power
    empty_total = results["empty"]["standard"]["total"]
    full_table = results["workload"]["table"]
    rows = sorted(((owner, kind, watts) for owner, row in results["empty"]["table"].items()
                   for kind, watts in row.items()), key=lambda row: -row[2])
    lines.append(f"Owners of the empty crossing's {milliwatts(empty_total):.3f} mW, largest first")
    lines.append(f"{'Owner':<28} {'Kind':<22} {'empty':>8} {'Share':>7} {'Summed':>7} {'Full load':>10}")
    summed = 0.0
    shown = 0.0
    for owner, kind, watts in rows:
        if watts < 0.01 * empty_total:
            break
        summed += watts
        shown += watts
        full = full_table.get(owner, {}).get(kind, 0.0)
        lines.append(f"{owner:<28} {kind:<22} {milliwatts(watts):8.3f} {100.0 * watts / empty_total:6.1f}% "
                     f"{100.0 * summed / empty_total:6.1f}% {milliwatts(full):10.3f}")
    rest = [row for row in rows if row[2] < 0.01 * empty_total]
    lines.append(f"{'the other ' + str(len(rest)) + ' pairs':<28} {'each below 1%':<22} "
                 f"{milliwatts(empty_total - shown):8.3f} {100.0 * (empty_total - shown) / empty_total:6.1f}%")
    lines.append("")

    lines.append("Standard-cell power by owner, mW")
    owners = sorted(results["empty"]["table"], key=lambda name: -sum(results["empty"]["table"][name].values()))
    owners += sorted(set(full_table) - set(owners))
    lines.append(f"{'Owner':<28}" + "".join(f"{test:>10}" for test in WORKLOADS) + f"{'empty/full':>12}")
    for owner in owners:
        figures = {test: sum(results[test]["table"].get(owner, {}).values()) for test in WORKLOADS}
        share = f"{100.0 * figures['empty'] / figures['workload']:11.1f}%" if figures["workload"] > 0 else f"{'':>12}"
        lines.append(f"{owner:<28}" + "".join(f"{milliwatts(figures[test]):10.3f}" for test in WORKLOADS) + share)
    lines.append(OWNER_NOTE)
    lines.append("")
    lines += branch_lines
    lines.append("")

    lines += isolation_lines(isolation_result)
    lines.append("")
    lines.append("Each workload's report, with its annotation, owners by kind and SRAMs: "
                 + ", ".join(str(path) for path in report_files))
    path.write_text("\n".join(lines) + "\n")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Standard-cell power of the full-load, mean-pileup and empty "
                                                 "workloads at SS by unit and kind, their ratios, the SRAMs apart, "
                                                 "and the toggle rates behind operand isolation.")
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
        period_ns, bench, macro_models, macro_libraries, macro_mw = design_settings()
        inputs = resolve_inputs(arguments, out)
        odb, spef, netlist_path = inputs["odb"], inputs["spef"], inputs["netlist"]
        netlist = read_netlist(netlist_path)
        cells, thresholds = write_cell_models(netlist, sim / "cells.v")
        if arguments.dumps is None:
            binary = build_simulation(sim, netlist_path, sim / "cells.v", bench, macro_models, threads)

        # Simulate and report the workloads side by side
        libraries = liberty_files(thresholds) + macro_libraries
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

        # Split by owner and kind
        progress("Finding the clock network, the map write path and the units")
        unit = attribute_units(netlist, cells)
        structure = Structure(netlist, cells, macro_clock_pins(macro_libraries))
        facts = {path.stem: macro_facts(path) for path in macro_libraries}
        sram_cells = {instance.name: instance.cell for instance in netlist.instances if structure.is_macro(instance)}
        scope = DUT_SCOPE.split("/")
        for test in WORKLOADS:
            progress(f"Splitting the power of test={test} by owner and kind")
            results[test]["table"], results[test]["srams"] = breakdown(structure, results[test]["instances"], unit)
            results[test]["sram_cells"] = sram_cells
            results[test]["unknown_summary"] = unknown_pins_summary(structure, results[test]["unknown_pins"],
                                                                    results[test]["simulation"]["dump"], scope)
            split = sum(kind_totals(results[test]["table"]).values())
            if abs(split - results[test]["standard"]["total"]) > 1e-3 * results[test]["standard"]["total"]:
                raise PowerError(f"test={test}: the kinds add up to {milliwatts(split):.4f} mW, the groups to "
                                 f"{milliwatts(results[test]['standard']['total']):.4f} mW")
        branch_lines = clock_branch_lines(structure, results, WORKLOADS)
        isolation_result = isolation(structure, results["pileup"]["simulation"]["dump"], scope,
                                     results["pileup"]["instances"])
    except (PowerError, ShareError, BreakdownError, OSError) as error:
        print(f"POWER FAIL {error}", flush=True)
        return 1

    # Write the reports before the checks, so that a failed check still leaves its figures
    report_dir = out.parent if out.name == "run" else out
    activity = f"dumps reused from {arguments.dumps}" if arguments.dumps else "gate-level simulation of the netlist"
    report_files = []
    for test in WORKLOADS:
        path = report_dir / f"power_{test}.txt"
        write_workload_report(path, test, inputs, activity, results[test], facts, macro_mw)
        report_files.append(path)
        progress(f"Report of test={test} written to {path}")

    full = results["workload"]["standard"]["total"]
    ratios = {test: 100.0 * results[test]["standard"]["total"] / full for test in ("empty", "pileup")}
    checks = [("Empty crossings / full", ratios["empty"], f"<= {EMPTY_SHARE_MAX:.0f}%",
               ratios["empty"] <= EMPTY_SHARE_MAX),
              ("Mean pileup / full", ratios["pileup"], f"<= {PILEUP_SHARE_MAX:.0f}%",
               ratios["pileup"] <= PILEUP_SHARE_MAX)]
    report = report_dir / "power_report.txt"
    lines = write_report(report, inputs, activity, results, checks, isolation_result, branch_lines, report_files)
    print("\n".join(lines))
    print(f"Report written to {report}")

    # Require annotated activity
    missed = [f"test={test} annotates {results[test]['annotated_share']:.1f}% of the pins, less than "
              f"{ANNOTATED_MIN:.0f}%" for test in WORKLOADS if results[test]["annotated_share"] < ANNOTATED_MIN]
    missed += [name for name, value, bar, passed in checks if not passed]
    if missed:
        print("POWER FAIL " + ", ".join(missed), flush=True)
        return 1
    print("POWER PASS", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
