#!/usr/bin/env python3
"""Four-state reset simulation"""

import argparse
import bisect
import json
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests" / "fourstate_tb.sv"
MODELS = sorted((ROOT / "rtl" / "sim").glob("*.sv"))
STIMULUS = ROOT / "tests" / "cases" / "workload.stim.hex"
TIME_LIMIT_S = 600
ASSERTION = re.compile(r"\bassert\s+property\s*\(")
CLOCK_GATE = "clock_gate"
RESET_SYNCHRONIZER = "reset_synchronizer"
REPORT_LIMIT = 10
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
MODULE = re.compile(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", re.S)
RESET_BRANCH = re.compile(r"\balways_ff\s*@\s*\([^)]*\)\s*(?:begin\s+)?if\s*\(\s*!\s*(\w+)\s*\)\s*")
ASSIGNMENT = re.compile(r"(\w+)\s*(\[[^;]*?\])?\s*<=\s*([^;]+);")
BLOCK_WORD = re.compile(r"\b(begin|end)\b")
SCOPE = re.compile(r'^(\S+) \.scope (\w+), "([^"]*)" "([^"]*)"(.*);$')
TIME_UNITS = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}

# The first edge after a reset asserts can find a gate's latch closed, because the reset asserts between edges and
# the enable is unknown until the first edge after power-up. Every later edge in the reset must pass.
MISSED_EDGES = 1


def step(message):
    print(message, flush=True)


def blank_assertions(text):
    """Source text with every concurrent assertion replaced by blanks, so that line numbers stay."""
    pieces = []
    position = 0
    while match := ASSERTION.search(text, position):
        depth = 1
        end = match.end()
        while depth:
            depth += {"(": 1, ")": -1}.get(text[end], 0)
            end += 1
        end = text.index(";", end) + 1
        pieces.append(text[position:match.start()])
        pieces.append(re.sub(r"[^\n]", " ", text[match.start():end]))
        position = end
    pieces.append(text[position:])
    return "".join(pieces)


def reset_value(text):
    """Reset literal as ("fill", bit) or ("value", number), or None for a parameter or an expression"""
    text = text.replace("_", "").strip()
    if match := re.fullmatch(r"'([01])", text):
        return ("fill", int(match.group(1)))
    if match := re.fullmatch(r"(\d+)?'([bdh])([0-9a-fA-F]+)", text):
        return ("value", int(match.group(3), {"b": 2, "d": 10, "h": 16}[match.group(2)]))
    if re.fullmatch(r"\d+", text):
        return ("value", int(text))
    return None


def reset_registers(paths):
    """Registers of each module that the first branch of an always_ff block resets, with their reset and literal"""
    registers = {}
    for path in paths:
        text = COMMENT.sub("", path.read_text())
        for module in MODULE.finditer(text):
            found = registers.setdefault(module.group(1), {})
            body = module.group(2)
            for branch in RESET_BRANCH.finditer(body):
                start = branch.end()
                if body.startswith("begin", start):
                    depth = 0
                    for word in BLOCK_WORD.finditer(body, start):
                        depth += 1 if word.group(1) == "begin" else -1
                        if depth == 0:
                            break
                    statements = body[start + len("begin"):word.start()]
                else:
                    statements = body[start:body.index(";", start) + 1]
                for assignment in ASSIGNMENT.finditer(statements):
                    name = assignment.group(1)
                    found.setdefault((branch.group(1), name),
                                     (assignment.group(2) is not None, assignment.group(3).strip()))
    return registers


def scope_types(executable):
    """Module name of every instance, by hierarchical name, from the scope table of the compiled design"""
    labels = {}
    for line in executable.read_text().splitlines():
        if match := SCOPE.match(line):
            label, kind, name, module, rest = match.groups()
            parent = rest.rsplit(",", 1)[-1].strip() if "," in rest else None
            labels[label] = (kind, name, module, parent)
    types = {}
    for kind, name, module, parent in labels.values():
        if kind != "module":
            continue
        path = [name]
        while parent in labels:
            path.insert(0, labels[parent][1])
            parent = labels[parent][3]
        types[".".join(path)] = module
    return types


def read_dump(path):
    """Scopes with their variables, and the value changes of every variable code, from a VCD file"""
    text = path.read_text()
    header, _, body = text.partition("$enddefinitions")
    scopes = {}
    stack = []
    unit_ns = 1.0
    tokens = iter(header.split())
    for token in tokens:
        if token == "$scope":
            kind, name = next(tokens), next(tokens)
            stack.append(name)
            scopes[".".join(stack)] = (kind, {})
        elif token == "$upscope":
            stack.pop()
        elif token == "$var":
            next(tokens)
            width, code, name = int(next(tokens)), next(tokens), next(tokens)
            scopes[".".join(stack)][1].setdefault(name, (code, width))
        elif token == "$timescale":
            scale = ""
            while (token := next(tokens)) != "$end":
                scale += token
            number, unit = re.fullmatch(r"(\d+)\s*(\w+)", scale).groups()
            unit_ns = int(number) * TIME_UNITS[unit]
            continue
        if token != "$end" and token.startswith("$"):
            while next(tokens) != "$end":
                pass

    changes = {}
    time = 0
    for line in body.splitlines()[1:]:
        line = line.strip()
        if not line or line.startswith("$"):
            continue
        if line[0] == "#":
            time = int(line[1:])
        elif line[0] in "bB":
            value, code = line[1:].split()
            changes.setdefault(code, ([], []))
            changes[code][0].append(time)
            changes[code][1].append(value.lower())
        elif line[0] in "01xzXZ":
            changes.setdefault(line[1:], ([], []))
            changes[line[1:]][0].append(time)
            changes[line[1:]][1].append(line[0].lower())
    return scopes, changes, unit_ns, time


def own_scopes(scopes, instance):
    """The instance's scope and the generate and named blocks inside it, without its submodules"""
    found = [instance]
    for path, (kind, _) in scopes.items():
        if path.startswith(instance + ".") and kind == "begin":
            inner = path[len(instance) + 1:].split(".")
            prefixes = [instance + "." + ".".join(inner[:depth]) for depth in range(1, len(inner) + 1)]
            if all(scopes[prefix][0] == "begin" for prefix in prefixes):
                found.append(path)
    return found


def value_before(changes, code, time):
    """Value of a variable just before the given time, before the changes at that time"""
    times, values = changes.get(code, ([], []))
    index = bisect.bisect_left(times, time) - 1
    return values[index] if index >= 0 else "x"


def widen(value, width):
    """VCD value extended on the left to its full width"""
    fill = value[0] if value[0] in "xz" else "0"
    return value.rjust(width, fill)


def shown(value, width):
    """Value in a short readable form"""
    if "x" in value or "z" in value:
        unknown = value.count("x") + value.count("z")
        return "x" if width == 1 else f"unknown in {unknown} of {width} bits"
    if width <= 4:
        return f"{width}'b{value}"
    return f"{width}'h{int(value, 2):x}"


def rises(changes, code, start, end):
    """Number of rising edges from 0 to 1 after start and up to end"""
    times, values = changes.get(code, ([], []))
    return sum(1 for index in range(1, len(times))
               if start < times[index] <= end and values[index] == "1" and values[index - 1] == "0")


def low_windows(changes, code, last_time):
    """Intervals in which an active-low reset is not 1, as (start, end) times"""
    windows = []
    start = None
    for time, value in zip(*changes.get(code, ([], []))):
        if value != "1" and start is None:
            start = time
        elif value == "1" and start is not None:
            windows.append((start, time))
            start = None
    if start is not None:
        windows.append((start, last_time))
    return windows


def check_reset(dump, executable, rtl):
    """Failures of the clock gates, as (gate, line), and of the reset registers during every reset of the run"""
    gate_failures = []
    failures = []
    scopes, changes, unit_ns, last_time = read_dump(dump)

    # Take the module of each instance from the compiled design, because the dump names only the instance
    types = scope_types(executable)
    instances = [(path, types[path]) for path, (kind, _) in scopes.items() if kind == "module" and path in types]

    def find(instance, name):
        return [scopes[path][1][name] + (path,) for path in own_scopes(scopes, instance) if name in scopes[path][1]]

    def history(code):
        return changes.get(code, ([], []))

    # Find the reset window of each clock from its reset synchronizer
    windows = []
    for instance, module in instances:
        if module == RESET_SYNCHRONIZER:
            clock = scopes[instance][1]["clk"][0]
            reset = scopes[instance][1]["reset_out_n"][0]
            windows.append((clock, f"{instance}.reset_out_n", low_windows(changes, reset, last_time)))
    step(f"Found {len(windows)} reset synchronizers, with {sum(len(found) for _, _, found in windows)} reset windows")

    # Check that every clock gate with a reset input passes the clock in every reset window
    gates = [instance for instance, module in instances if module == CLOCK_GATE]
    tied = 0
    checked = 0
    for gate in gates:
        ports = scopes[gate][1]
        clock, reset, gated = ports["clk"][0], ports["reset_n"][0], ports["gated_clk"][0]
        if history(reset) == ([0], ["1"]):
            tied += 1
            continue
        domain = [found for found in windows if found[0] == clock or history(found[0]) == history(clock)]
        if not domain:
            gate_failures.append((gate, f"GATE WITHOUT RESET {gate}: no reset synchronizer runs on its clock"))
            continue
        checked += 1
        _, reset_name, reset_windows = domain[0]
        for start, end in reset_windows:
            edges = rises(changes, clock, start, end)
            passed = rises(changes, gated, start, end)
            if passed < edges - MISSED_EDGES or edges <= MISSED_EDGES:
                gate_failures.append((gate, f"GATE SHUT IN RESET {gate}: {passed} of {edges} clock edges passed "
                                            f"while {reset_name} was low, {start * unit_ns:.3f} to "
                                            f"{end * unit_ns:.3f} ns"))
    step(f"Checked {checked} clock gates in every reset window, left out {tied} whose reset input is tied off")
    if not gates:
        gate_failures.append((None, "NO CLOCK GATE in the dump"))

    # Check every reset register at every release of its reset
    registers = reset_registers(rtl)
    register_count = 0
    releases = 0
    holders = 0
    for instance, module in instances:
        holders += bool(registers.get(module))
        for (reset_name, name), (indexed, literal) in registers.get(module, {}).items():
            reset = find(instance, reset_name)
            targets = find(instance, name)
            if not reset or not targets:
                failures.append(f"REGISTER NOT FOUND {instance}.{name} (reset {reset_name}) in the dump")
                continue
            times, values = history(reset[0][0])
            released = [times[index] for index in range(1, len(times)) if values[index] == "1"
                        and values[index - 1] != "1"]
            if not released:
                failures.append(f"REGISTER NOT CHECKED {instance}.{name}: {reset_name} is never released")
                continue
            # Compare a register reset by index as a whole, which holds while its loop resets every bit
            # A reset value that is a parameter or a nonzero value by index is compared with the first release.
            expected = reset_value(literal)
            for code, width, path in targets:
                register_count += 1
                if expected is None:
                    wanted = None
                elif expected[0] == "fill":
                    wanted = (1 << width) - 1 if expected[1] else 0
                elif expected[1] == 0 or not indexed:
                    wanted = expected[1]
                else:
                    wanted = None
                first = None
                for time in released:
                    releases += 1
                    value = widen(value_before(changes, code, time), width)
                    problem = None
                    if "x" in value or "z" in value or (wanted is not None and int(value, 2) != wanted):
                        problem = f"reset value {literal}"
                    elif wanted is None and first is not None and value != first[1]:
                        problem = f"and {shown(first[1], width)} at the release at {first[0] * unit_ns:.3f} ns"
                    if problem:
                        failures.append(f"REGISTER NOT RESET {path}.{name} is {shown(value, width)} before "
                                        f"{reset_name} is released at {time * unit_ns:.3f} ns, {problem}")
                    elif first is None:
                        first = (time, value)
    step(f"Checked {register_count} reset registers in {holders} instances at {releases} releases of their resets")
    if register_count == 0:
        failures.append("NO RESET REGISTER in the dump")
    return gate_failures, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source-root", default=ROOT, type=Path,
                        help="folder in which the RTL files that design.json lists are found")
    parser.add_argument("--stimulus", default=STIMULUS, type=Path, help="track and map stimulus in the case format")
    parser.add_argument("--expected", type=Path, help="expected candidate words of the stimulus (default: its .exp.hex)")
    parser.add_argument("--run-dir", default=ROOT / "build" / "sims" / "fourstate", type=Path)
    arguments = parser.parse_args()
    run_dir = arguments.run_dir.resolve()
    run_dir.mkdir(parents=True, exist_ok=True)
    started = time.time()

    # Collect the sources
    with open(ROOT / "design.json") as file:
        config = json.load(file)
    source_root = arguments.source_root.resolve()
    expected = arguments.expected or arguments.stimulus.with_name(arguments.stimulus.name.replace(".stim.", ".exp."))
    rtl = [source_root / name for name in config["files"]]
    missing = [str(path) for path in rtl + MODELS + [BENCH, arguments.stimulus, expected] if not path.is_file()]
    if missing:
        step(f"Missing {', '.join(missing)}")
        step("FOURSTATE FAIL")
        return 1
    step(f"Compiling {len(config['files'])} RTL files from {source_root} with {len(MODELS)} models and the bench")

    # Copy the RTL without its concurrent assertions
    # Icarus cannot evaluate concurrent assertions and cannot parse some of them (an implication), so the copies
    # leave them all out. Immediate assertions stay.
    copies = run_dir / "rtl"
    copies.mkdir(exist_ok=True)
    skipped = 0
    sources = []
    for path in rtl:
        text = path.read_text()
        skipped += len(ASSERTION.findall(text))
        copy = copies / path.name
        copy.write_text(blank_assertions(text))
        sources.append(copy)
    sources += MODELS + [BENCH]
    step(f"Leaving out the RTL's {skipped} concurrent assertions")

    # Compile with Icarus
    executable = run_dir / "fourstate.vvp"
    executable.unlink(missing_ok=True)
    compile_log = run_dir / "iverilog.log"
    command = ["iverilog", "-g2012", "-gsupported-assertions", "-o", str(executable), "-s", "fourstate_tb"]
    result = subprocess.run(command + [str(path) for path in sources], capture_output=True, text=True)
    compile_log.write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not executable.exists():
        step(result.stderr.strip())
        step(f"FOURSTATE FAIL: iverilog exited with {result.returncode}, see {compile_log}")
        return 1

    # Simulate
    simulation_log = run_dir / "vvp.log"
    stimulus = arguments.stimulus.resolve()
    records = [line for line in stimulus.read_text().splitlines() if line.strip() and not line.startswith("//")]
    expected = expected.resolve()
    crossings = [line for line in expected.read_text().splitlines() if line.strip() and not line.startswith("//")]
    step(f"Simulating with {stimulus} ({len(records)} records) and {expected} ({len(crossings)} records)")
    dump = run_dir / "fourstate.vcd"
    dump.unlink(missing_ok=True)
    try:
        result = subprocess.run(["vvp", "-n", str(executable), f"+stimulus={stimulus}", f"+lines={len(records)}",
                                 f"+expected={expected}", f"+crossings={len(crossings)}", f"+dump={dump}"],
                                capture_output=True, text=True, timeout=TIME_LIMIT_S, cwd=run_dir)
    except subprocess.TimeoutExpired:
        step(f"FOURSTATE FAIL: the simulation ran past {TIME_LIMIT_S} s")
        return 1
    simulation_log.write_text(result.stdout + result.stderr)
    for line in (result.stdout + result.stderr).splitlines():
        step(line)

    # Check the clock gates and the reset registers in every reset
    gate_failures = []
    other_failures = ["NO DUMP: the simulation wrote no dump"]
    if result.returncode == 0 and dump.is_file():
        step(f"Checking the clock gates and the reset registers in every reset, from {dump}")
        try:
            gate_failures, other_failures = check_reset(dump, executable, rtl)
        except (KeyError, ValueError, StopIteration) as error:
            other_failures = [f"RESET CHECK could not read the dump or the design: {error!r}"]
    for _, line in gate_failures:
        step(line)
    for line in other_failures[:REPORT_LIMIT]:
        step(line)
    if len(other_failures) > REPORT_LIMIT:
        step(f"... and {len(other_failures) - REPORT_LIMIT} more")
    shut_gates = sorted({gate for gate, _ in gate_failures if gate})

    # Judge the run
    assertion_errors = [line for line in (result.stdout + result.stderr).splitlines() if line.startswith("ERROR")]
    passed = [line for line in result.stdout.splitlines() if line.startswith("FOURSTATE PASS")]
    elapsed = time.time() - started
    if result.returncode != 0:
        step(f"FOURSTATE FAIL: vvp exited with {result.returncode}, see {simulation_log}")
        return 1
    if assertion_errors:
        step(f"FOURSTATE FAIL: {len(assertion_errors)} assertion errors, first: {assertion_errors[0]}")
        return 1
    if not passed:
        step(f"FOURSTATE FAIL: the bench did not pass, see {simulation_log} ({elapsed:.0f} s)")
        return 1
    if shut_gates:
        step(f"FOURSTATE FAIL: {', '.join(shut_gates)} shut in reset, and {len(other_failures)} other reset "
             f"failures ({elapsed:.0f} s)")
        return 1
    if gate_failures or other_failures:
        first = (gate_failures[0][1] if gate_failures else other_failures[0])
        step(f"FOURSTATE FAIL: {len(gate_failures) + len(other_failures)} reset failures, first: {first} "
             f"({elapsed:.0f} s)")
        return 1
    step(f"FOURSTATE PASS ({elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
