#!/usr/bin/env python3
"""Four-state reset simulation"""

import argparse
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
    try:
        result = subprocess.run(["vvp", "-n", str(executable), f"+stimulus={stimulus}", f"+lines={len(records)}",
                                 f"+expected={expected}", f"+crossings={len(crossings)}"], capture_output=True,
                                text=True, timeout=TIME_LIMIT_S, cwd=run_dir)
    except subprocess.TimeoutExpired:
        step(f"FOURSTATE FAIL: the simulation ran past {TIME_LIMIT_S} s")
        return 1
    simulation_log.write_text(result.stdout + result.stderr)
    for line in (result.stdout + result.stderr).splitlines():
        step(line)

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
    step(f"FOURSTATE PASS ({elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
