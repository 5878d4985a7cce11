#!/usr/bin/env python3
"""Scan shift simulation"""

import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM_DIR = Path(os.environ.get("PLATFORM_DIR", FLOW_HOME / "platforms" / "asap7"))
LIBRARY_DIR = PLATFORM_DIR / "lib" / "NLDM"
CLOCK_GATE_MODEL = ROOT / "rtl" / "sim" / "ICGx1_ASAP7_75t_R.sv"
SRAM_MODEL = ROOT / "rtl" / "sim" / "fakeram7_64x256.sv"
THREADS = 3
TIME_LIMIT_S = 1800

PERIOD_NS = 10.0
SCAN_ENABLE = "scan_en"
SCAN_IN = "scan_in"
SCAN_OUT = "scan_out"
CHAINS = 9
SCAN_FLOP = re.compile(r"^SDFH")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
VT_SUFFIXES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
REPEATS = 16

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bdhBDH][0-9a-fA-FxXzZ_]+|\d+|\S")


class ScanError(Exception):
    pass


def step(message):
    print(message, flush=True)


def run(command, log, cwd=None):
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=cwd)
    if result.returncode != 0:
        tail = Path(log).read_text().splitlines()[-15:]
        raise ScanError(f"{command[0]} exited with {result.returncode}, see {log}:\n" + "\n".join(tail))


def write_netlist(database, netlist, run_dir):
    script = run_dir / "write_netlist.tcl"
    script.write_text(f"""read_db {{{database}}}

# Leave out physical-only cells
set physical {{}}
foreach library [[ord::get_db] getLibs] {{
  foreach master [$library getMasters] {{
    set type [$master getType]
    foreach pattern {{CORE_WELLTAP* CORE_SPACER* CORE_ANTENNACELL* ENDCAP*}} {{
      if {{[string match $pattern $type]}} {{
        lappend physical [$master getName]
      }}
    }}
  }}
}}
puts "Leaving out [llength $physical] physical-only masters"
write_verilog -remove_cells $physical {{{netlist}}}
""")
    run(["openroad", "-exit", "-no_init", "-threads", str(THREADS), str(script)], run_dir / "write_netlist.log")


def parse_connection(tokens, position):
    """Return the bit nets of one connection expression and the next position."""
    token = tokens[position]
    if token == "{":
        nets = []
        position += 1
        while tokens[position] != "}":
            if tokens[position] == ",":
                position += 1
                continue
            more, position = parse_connection(tokens, position)
            nets.extend(more)
        return nets, position + 1
    if token == ")":
        return [], position
    if "'" in token:
        return [token], position + 1
    if position + 3 < len(tokens) and tokens[position + 1] == "[" and tokens[position + 3] == "]":
        return [f"{token}[{tokens[position + 2]}]"], position + 4
    return [token], position + 1


def read_netlist(path):
    text = re.sub(r"/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    tokens = TOKEN.findall(text)
    design = {"ports": {}, "instances": {}, "assigns": []}
    position = tokens.index(";", tokens.index("module")) + 1
    while tokens[position] != "endmodule":
        keyword = tokens[position]
        end = tokens.index(";", position)
        statement = tokens[position:end]
        if keyword in ("input", "output", "inout"):
            if statement[1] == "[":
                high, low = int(statement[2]), int(statement[4])
                for name in statement[6:]:
                    if name != ",":
                        design["ports"][name] = (keyword, high, low)
            else:
                for name in statement[1:]:
                    if name != ",":
                        design["ports"][name] = (keyword, None, None)
        elif keyword == "assign":
            equals = statement.index("=")
            left, _ = parse_connection(statement, 1)
            right, _ = parse_connection(statement, equals + 1)
            design["assigns"].extend(zip(left, right))
        elif keyword not in ("wire", "supply0", "supply1"):
            master, name = statement[0], statement[1]
            connections = {}
            index = 3
            while index < len(statement) and statement[index] == ".":
                pin = statement[index + 1]
                nets, index = parse_connection(statement, index + 3)
                connections[pin] = nets
                index += 1
                if index < len(statement) and statement[index] == ",":
                    index += 1
            design["instances"][name] = (master, connections)
        position = end + 1
    return design


def port_bits(design, direction):
    bits = []
    for name, (kind, high, low) in design["ports"].items():
        if kind != direction:
            continue
        if high is None:
            bits.append(name)
        else:
            step_by = 1 if high >= low else -1
            bits.extend(f"{name}[{bit}]" for bit in range(low, high + step_by, step_by))
    return bits


def library_files(suffixes):
    files = []
    for suffix in sorted(suffixes):
        vt = VT_SUFFIXES.get(suffix)
        if vt is None:
            raise ScanError(f"no library for cells ending in _{suffix}")
        found = [path for path in sorted(LIBRARY_DIR.glob(f"asap7sc7p5t_*_{vt}_TT_nldm_*.lib*")) if "FAKE" not in path.name]
        if not found:
            raise ScanError(f"no {vt} Liberty files in {LIBRARY_DIR}")
        files.extend(found)
    return files


def write_cell_models(masters, run_dir):
    """Write Verilog models for the netlist's masters and return the model files."""
    suffixes = {match.group(1) for master in masters if (match := re.search(r"_ASAP7_75t_(\w+)$", master))}
    liberty_models = run_dir / "cells.v"
    commands = [f"read_liberty -ignore_miss_func {path}" for path in library_files(suffixes)]
    commands.append(f"write_verilog -noattr {liberty_models}")
    run(["yosys", "-q", "-p", "; ".join(commands)], run_dir / "cells.log")

    # Give every clock gate master the project's latch model, which read_liberty leaves out
    gate_models = run_dir / "clock_gates.v"
    template = CLOCK_GATE_MODEL.read_text()
    gates = [template.replace("ICGx1_ASAP7_75t_R", master) for master in sorted(masters) if CLOCK_GATE.match(master)]
    gate_models.write_text("\n".join(gates))
    return [liberty_models, gate_models, SRAM_MODEL]


def read_pin_directions(model_files):
    directions = {}
    declaration = re.compile(r"\b(input|output|inout)\b\s*(?:wire|reg|logic)?\s*(?:\[[^\]]*\])?\s*(\w+)")
    for path in model_files:
        text = re.sub(r"//[^\n]*", "", Path(path).read_text())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            directions[match.group(1)] = {pin: kind for kind, pin in declaration.findall(match.group(2))}
    return directions


def build_graph(design, directions):
    drivers = {}
    loads = {}
    for bit in port_bits(design, "input"):
        drivers.setdefault(bit, []).append(("port", bit))
    for name, (master, connections) in design["instances"].items():
        pins = directions.get(master)
        if pins is None:
            raise ScanError(f"no model for {master} ({name})")
        for pin, nets in connections.items():
            if pin not in pins:
                raise ScanError(f"{master} has no pin {pin} ({name})")
            for net in nets:
                if pins[pin] == "output":
                    drivers.setdefault(net, []).append((name, pin))
                else:
                    loads.setdefault(net, []).append((name, pin))
    for left, right in design["assigns"]:
        drivers.setdefault(left, []).append(("assign", right))
        loads.setdefault(right, []).append(("assign", left))
    return drivers, loads


def describe(design, driver):
    name, pin = driver
    if name == "port":
        return f"port {pin}"
    if name == "assign":
        return f"assign from {pin}"
    return f"{name}/{pin} ({design['instances'][name][0]})"


def single_driver(design, drivers, net):
    found = drivers.get(net, [])
    if len(found) != 1:
        sources = ", ".join(describe(design, driver) for driver in found) or "nothing"
        raise ScanError(f"net {net} has {len(found)} drivers: {sources}")
    return found[0]


def output_net(design, name, pin):
    nets = design["instances"][name][1].get(pin, [])
    return nets[0] if nets else None


def trace_back(design, drivers, net, cache, allow_gates):
    """Follow a net back through buffers, inverters and, for clocks, clock gates to its port."""
    start = net
    if start in cache:
        return cache[start]
    gates = []
    for _ in range(10000):
        name, pin = single_driver(design, drivers, net)
        if name == "port":
            cache[start] = (pin, gates)
            return cache[start]
        if name == "assign":
            net = pin
            continue
        master, connections = design["instances"][name]
        if allow_gates and CLOCK_GATE.match(master) and pin == "GCLK":
            gates.append(name)
            net = connections["CLK"][0]
        elif BUFFER.match(master) or INVERTER.match(master):
            net = connections["A"][0]
        else:
            raise ScanError(f"net {start} is driven through {name} ({master}), not a buffer or clock gate")
    raise ScanError(f"net {start} loops")


def trace_forward(design, loads, net):
    """Return the scan inputs and output ports that a net reaches through buffers and inverters."""
    reached = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, inversions = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if current.startswith(SCAN_OUT + "["):
            reached.append(("port", current, inversions))
        for name, pin in loads.get(current, []):
            if name == "assign":
                pending.append((pin, inversions))
                continue
            master = design["instances"][name][0]
            if SCAN_FLOP.match(master) and pin == "SI":
                reached.append(("flop", name, inversions))
            elif BUFFER.match(master) or INVERTER.match(master):
                following = output_net(design, name, "Y")
                if following is not None:
                    pending.append((following, inversions + (1 if INVERTER.match(master) else 0)))
    return reached


def trace_chain(design, drivers, loads, index, scan_enable_cache):
    """Follow chain index from its scan input to its scan output."""
    net = f"{SCAN_IN}[{index}]"
    single_driver(design, drivers, net)
    flops = []
    inversions = 0
    visited = set()
    while True:
        reached = trace_forward(design, loads, net)
        targets = [item for item in reached if item[0] == "flop"]
        ports = [item for item in reached if item[0] == "port"]
        if len(targets) == 1 and not ports:
            _, flop, extra = targets[0]
            if flop in visited:
                raise ScanError(f"chain {index} loops at {flop}")
            visited.add(flop)
            connections = design["instances"][flop][1]
            single_driver(design, drivers, connections["SI"][0])
            enable_root, _ = trace_back(design, drivers, connections["SE"][0], scan_enable_cache, False)
            if enable_root != SCAN_ENABLE:
                raise ScanError(f"{flop} takes SE from {enable_root}, not {SCAN_ENABLE}")
            flops.append(flop)
            inversions += extra + 1
            net = output_net(design, flop, "QN")
            if net is None:
                raise ScanError(f"chain {index} stops at {flop}, whose QN is open")
        elif not targets and len(ports) == 1 and ports[0][1] == f"{SCAN_OUT}[{index}]":
            single_driver(design, drivers, ports[0][1])
            inversions += ports[0][2]
            return flops, inversions % 2
        else:
            where = flops[-1] if flops else f"{SCAN_IN}[{index}]"
            found = ", ".join(f"{kind} {name}" for kind, name, _ in reached) or "nothing"
            raise ScanError(f"chain {index} branches or ends after {where}: it reaches {found}")


def chain_clock(design, drivers, flops, clock_cache, scan_enable_cache):
    roots = set()
    gates = set()
    for flop in flops:
        root, through = trace_back(design, drivers, design["instances"][flop][1]["CLK"][0], clock_cache, True)
        roots.add(root)
        gates.update(through)
    if len(roots) != 1:
        raise ScanError(f"chain mixes clocks {sorted(roots)}")
    for gate in sorted(gates):
        enable_root, _ = trace_back(design, drivers, design["instances"][gate][1]["SE"][0], scan_enable_cache, False)
        if enable_root != SCAN_ENABLE:
            raise ScanError(f"clock gate {gate} takes SE from {enable_root}, not {SCAN_ENABLE}")
    return roots.pop(), len(gates)


def marker(index):
    return [int(bit) for bit in f"{0xE5A0 | index:016b}"]


def shift_pattern(index):
    """Marker, 0011 repeated, inverted marker."""
    head = marker(index)
    return head + [0, 0, 1, 1] * REPEATS + [1 - bit for bit in head]


def write_bench(design, clocks, resets, cycles, bench, stimulus, observed):
    inputs = {name: spec for name, spec in design["ports"].items() if spec[0] == "input"}
    lines = ["// Generated by scripts/scan_shift.py", "", "`timescale 1ns / 1ps", "", "module scan_shift_tb;"]
    for name, (kind, high, low) in design["ports"].items():
        width = "" if high is None else f" [{high}:{low}]"
        lines.append(f"  {'reg' if kind == 'input' else 'wire'}{width} {name};")
    lines += [
        f"  reg [{CHAINS - 1}:0] pattern [0:{cycles - 1}];",
        "  integer cycle;",
        "  integer file;",
        "",
        "  tau_slice dut (",
        ",\n".join(f"    .{name}({name})" for name in design["ports"]),
        "  );",
        "",
    ]
    for clock in clocks:
        lines.append(f"  initial {clock} = 1'b0;")
        lines.append(f"  always #{PERIOD_NS / 2} {clock} = ~{clock};")
    lines += ["", "  initial begin"]
    for name, (kind, high, low) in inputs.items():
        if name in clocks or name == SCAN_IN:
            continue
        value = "1'b1" if name == SCAN_ENABLE or name in resets else "'0"
        lines.append(f"    {name} = {value};")
    lines += [
        f"    $readmemb(\"{stimulus}\", pattern);",
        f"    file = $fopen(\"{observed}\", \"w\");",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        f"      {SCAN_IN} = pattern[cycle];",
        f"      #{PERIOD_NS / 2 - 1};",
        f"      $fdisplay(file, \"%b\", {SCAN_OUT});",
        f"      #{PERIOD_NS / 2 + 1};",
        "      if (cycle % 256 == 255)",
        "        $display(\"  cycle %0d\", cycle + 1);",
        "    end",
        "    $fclose(file);",
        "    $display(\"Shift done\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    Path(bench).write_text("\n".join(lines))


def simulate(netlist, models, bench, run_dir):
    executable = run_dir / "scan_shift.vvp"
    compile_log = run_dir / "iverilog.log"
    run(["iverilog", "-g2012", "-o", str(executable), "-s", "scan_shift_tb", str(bench), str(netlist)]
        + [str(model) for model in models], compile_log)
    simulation_log = run_dir / "vvp.log"
    with open(simulation_log, "w") as output:
        process = subprocess.Popen(["timeout", str(TIME_LIMIT_S), "vvp", "-n", str(executable)],
                                   stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=run_dir)
        for line in process.stdout:
            output.write(line)
            if line.startswith("  cycle"):
                print(line.rstrip(), flush=True)
        process.wait()
    if process.returncode == 124:
        raise ScanError(f"the simulation ran past {TIME_LIMIT_S} s")
    if process.returncode != 0:
        raise ScanError(f"vvp exited with {process.returncode}, see {simulation_log}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--database", default=ROOT / "build" / "flow" / "3_2_detail_place.odb", type=Path,
                        help="OpenROAD database with stitched chains")
    parser.add_argument("--netlist", type=Path, help="use this netlist instead of writing one from the database")
    parser.add_argument("--run-dir", default=ROOT / "build" / "sims" / "scan_shift", type=Path)
    arguments = parser.parse_args()
    run_dir = arguments.run_dir.resolve()
    run_dir.mkdir(parents=True, exist_ok=True)
    started = time.time()

    try:
        # Write the netlist
        if arguments.netlist:
            netlist = arguments.netlist.resolve()
            step(f"Netlist {netlist}")
        else:
            database = arguments.database.resolve()
            netlist = run_dir / "netlist.v"
            step(f"Writing the netlist of {database}")
            write_netlist(database, netlist, run_dir)
        if not netlist.is_file():
            raise ScanError(f"no netlist {netlist}")

        # Read the netlist and the cell models
        design = read_netlist(netlist)
        masters = {master for master, _ in design["instances"].values()}
        step(f"Read {len(design['instances'])} instances of {len(masters)} masters")
        models = write_cell_models(masters, run_dir)
        directions = read_pin_directions(models)
        drivers, loads = build_graph(design, directions)

        # Trace the chains
        clock_cache = {}
        scan_enable_cache = {}
        chains = []
        for index in range(CHAINS):
            flops, inversion = trace_chain(design, drivers, loads, index, scan_enable_cache)
            clock, gates = chain_clock(design, drivers, flops, clock_cache, scan_enable_cache)
            chains.append((flops, inversion, clock))
            last = flops[-1] if flops else "none"
            step(f"Chain {index}: {len(flops)} flops on {clock}, {gates} clock gates, "
                 f"{'inverting' if inversion else 'non-inverting'}, last flop {last}")
        on_chains = {flop for flops, _, _ in chains for flop in flops}
        scan_flops = {name for name, (master, _) in design["instances"].items() if SCAN_FLOP.match(master)}
        off_chains = sorted(scan_flops - on_chains)
        if off_chains:
            raise ScanError(f"{len(off_chains)} scan flops are on no chain, first {off_chains[0]}")
        step(f"All {len(scan_flops)} scan flops are on a chain")

        # Write the stimulus and the bench
        with open(ROOT / "design.json") as file:
            config = json.load(file)
        resets = [config["reset"]["port"]] + [entry["port"] for entry in config.get("more_resets", [])]
        clocks = sorted({clock for _, _, clock in chains})
        patterns = [shift_pattern(index) for index in range(CHAINS)]
        longest = max(len(flops) for flops, _, _ in chains)
        cycles = longest + max(len(pattern) for pattern in patterns)
        stimulus = run_dir / "stimulus.txt"
        with open(stimulus, "w") as file:
            for cycle in range(cycles):
                bits = [patterns[index][cycle] if cycle < len(patterns[index]) else 0 for index in range(CHAINS)]
                file.write("".join(str(bit) for bit in reversed(bits)) + "\n")
        observed = run_dir / "observed.txt"
        if observed.exists():
            observed.unlink()
        bench = run_dir / "scan_shift_tb.v"
        write_bench(design, clocks, resets, cycles, bench, stimulus, observed)

        # Shift
        step(f"Shifting {cycles} cycles at {1000 / PERIOD_NS:.0f} MHz on {', '.join(clocks)} with {SCAN_ENABLE} high")
        simulate(netlist, models, bench, run_dir)
        if not observed.exists():
            raise ScanError("the simulation wrote no output")
        samples = observed.read_text().split()
        if len(samples) != cycles:
            raise ScanError(f"the simulation wrote {len(samples)} samples for {cycles} cycles")

        # Check each chain's output after its length
        failed = []
        for index, (flops, inversion, clock) in enumerate(chains):
            length = len(flops)
            errors = []
            for offset, bit in enumerate(patterns[index]):
                seen = samples[length + offset][CHAINS - 1 - index]
                expected = str(bit ^ inversion)
                if seen != expected:
                    errors.append((offset, expected, seen))
            if errors:
                offset, expected, seen = errors[0]
                failed.append(index)
                step(f"Chain {index}: {len(errors)} of {len(patterns[index])} bits wrong, first at pattern bit {offset} "
                     f"(cycle {length + offset}): expected {expected}, seen {seen}")
            else:
                step(f"Chain {index}: {len(patterns[index])} bits out after {length} cycles on {clock}, as shifted in")
    except ScanError as error:
        step(f"Error: {error}")
        step("SCAN SHIFT FAIL")
        return 1

    elapsed = time.time() - started
    if failed:
        step(f"SCAN SHIFT FAIL: chains {', '.join(str(index) for index in failed)} ({elapsed:.0f} s)")
        return 1
    step(f"SCAN SHIFT PASS: {CHAINS} chains, {len(on_chains)} flops ({elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
