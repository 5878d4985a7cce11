"""Timing model against flat timing"""

import argparse
import bisect
import csv
import re
import sys
from pathlib import Path

GROUP = re.compile(r'\s*(\w+)\s*\(([^)]*)\)\s*\{')
SIMPLE = re.compile(r'\s*(\w+)\s*:\s*([^;]*);')
COMPLEX = re.compile(r'\s*(\w+)\s*\(([^)]*)\)\s*;')
CLOSE = re.compile(r'\s*\}')
# Model check types and delay tables by the flat figure's arc
TIMING_TYPES = {"setup": "setup_rising", "hold": "hold_rising", "clock_to_output": "rising_edge"}
TABLES = {("setup", "rise"): "rise_constraint", ("setup", "fall"): "fall_constraint",
          ("hold", "rise"): "rise_constraint", ("hold", "fall"): "fall_constraint",
          ("clock_to_output", "rise"): "cell_rise", ("clock_to_output", "fall"): "cell_fall"}


def fail(message):
    print(f"compare_timing_model: error: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


def parse_liberty(text):
    # Read the groups into nested dictionaries: name, arguments, attributes and child groups
    text = re.sub(r"/\*.*?\*/", "", text.replace("\\\n", " "), flags=re.S)
    root = {"name": "", "args": "", "attributes": {}, "groups": []}
    stack = [root]
    position = 0
    while position < len(text):
        if text[position:].strip() == "":
            break
        for pattern in (GROUP, SIMPLE, COMPLEX, CLOSE):
            match = pattern.match(text, position)
            if match:
                break
        else:
            fail(f"cannot read the Liberty file near: {text[position:position + 60]!r}")
        if pattern is GROUP:
            group = {"name": match[1], "args": match[2].strip().strip('"'), "attributes": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
        elif pattern is CLOSE:
            stack.pop()
        else:
            stack[-1]["attributes"][match[1]] = match[2].strip()
        position = match.end()
    return root


def numbers(attribute):
    return [float(value) for value in attribute.replace('"', "").split(",") if value.strip()]


def table_value(table, load):
    # Interpolate a one-dimensional table linearly, or read a scalar
    values = numbers(table["attributes"]["values"])
    if len(values) == 1:
        return values[0]
    index = numbers(table["attributes"]["index_1"])
    position = min(max(bisect.bisect_left(index, load), 1), len(index) - 1)
    low, high = index[position - 1], index[position]
    return values[position - 1] + (values[position] - values[position - 1]) * (load - low) / (high - low)


def model_pins(library):
    cells = [group for group in library["groups"] if group["name"] == "cell"]
    if len(cells) != 1:
        fail(f"expected one cell in the model, found {len(cells)}")
    # Take the bit pins out of the bus groups
    pins = {}
    for group in cells[0]["groups"]:
        members = group["groups"] if group["name"] == "bus" else [group]
        pins.update((pin["args"], pin) for pin in members if pin["name"] == "pin")
    return pins


def model_value(pins, row):
    pin = pins.get(row["port"])
    if pin is None:
        return None
    for timing in pin["groups"]:
        if timing["name"] != "timing":
            continue
        attributes = timing["attributes"]
        if attributes.get("related_pin", "").strip('"') != row["clock"]:
            continue
        if attributes.get("timing_type") != TIMING_TYPES[row["arc"]]:
            continue
        for table in timing["groups"]:
            if table["name"] == TABLES[(row["arc"], row["transition"])]:
                return table_value(table, float(row["load_ff"]))
    return None


def main():
    parser = argparse.ArgumentParser(description="Compare a timing model's arcs with flat timing of the same ports.")
    parser.add_argument("liberty", type=Path, help="timing model")
    parser.add_argument("flat", type=Path, help="flat figures written by flow/views_timing.tcl")
    parser.add_argument("--check-tolerance", type=float, default=1.0,
                        help="largest difference of a setup or hold check that agrees, in ps")
    parser.add_argument("--output-tolerance", type=float, default=5.0,
                        help="largest difference of a clock-to-output arc that agrees, in percent of the flat figure")
    arguments = parser.parse_args()
    for path in (arguments.liberty, arguments.flat):
        if not path.is_file():
            fail(f"no file {path}")

    print(f"Reading {arguments.liberty}", flush=True)
    groups = parse_liberty(arguments.liberty.read_text())["groups"]
    libraries = [group for group in groups if group["name"] == "library"]
    if len(libraries) != 1:
        fail(f"expected one library in {arguments.liberty}")
    pins = model_pins(libraries[0])
    with arguments.flat.open() as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    figures = {(row["port"], row["arc"], row["transition"], row["derate"]): float(row["value_ps"]) for row in rows}
    checks = [row for row in rows if row["derate"] == "none" and row["arc"] in ("setup", "hold")]
    outputs = [row for row in rows if row["derate"] == "ocv" and row["arc"] == "clock_to_output"]
    if not checks or not outputs:
        fail(f"{arguments.flat} lacks the input checks or the outputs")
    failures = 0

    # Compare the input checks with flat timing without derates, and show what the derates add to them
    print(f"Setup and hold at the inputs (ps), flat timing without derates, agreement within "
          f"{arguments.check_tolerance:g} ps", flush=True)
    print(f"{'port':<16} {'check':<6} {'edge':<5} {'clock':<8} {'model':>9} {'flat':>9} {'diff':>7} "
          f"{'flat OCV':>9} {'OCV adds':>9}  result", flush=True)
    for row in checks:
        flat = float(row["value_ps"])
        model = model_value(pins, row)
        with_ocv = figures.get((row["port"], row["arc"], row["transition"], "ocv"), float("nan"))
        agrees = model is not None and abs(model - flat) <= arguments.check_tolerance
        failures += not agrees
        model_text = f"{model:9.1f} {flat:9.1f} {model - flat:7.2f}" if model is not None \
            else f"{'none':>9} {flat:9.1f} {'-':>7}"
        print(f"{row['port']:<16} {row['arc']:<6} {row['transition']:<5} {row['clock']:<8} {model_text} "
              f"{with_ocv:9.1f} {with_ocv - flat:9.1f}  {'pass' if agrees else 'FAIL'}", flush=True)

    # Compare the clock-to-output arcs with flat timing with derates, and show the early arrival that hold sees
    print(f"Clock to output (ps), flat timing with the constraints' derates, at the net's load, agreement within "
          f"{arguments.output_tolerance:g}%", flush=True)
    print(f"{'port':<16} {'edge':<5} {'clock':<8} {'load fF':>8} {'model':>9} {'flat':>9} {'diff':>7} "
          f"{'early':>9} {'model-early':>11}  result", flush=True)
    for row in outputs:
        flat = float(row["value_ps"])
        model = model_value(pins, row)
        early = figures.get((row["port"], "clock_to_output_early", row["transition"], "ocv"), float("nan"))
        agrees = model is not None and abs(model - flat) <= arguments.output_tolerance / 100 * abs(flat)
        failures += not agrees
        model_text = f"{model:9.1f} {flat:9.1f} {model - flat:7.2f}" if model is not None \
            else f"{'none':>9} {flat:9.1f} {'-':>7}"
        early_text = f"{early:9.1f} {model - early:11.1f}" if model is not None else f"{early:9.1f} {'-':>11}"
        print(f"{row['port']:<16} {row['transition']:<5} {row['clock']:<8} {float(row['load_ff']):8.2f} {model_text} "
              f"{early_text}  {'pass' if agrees else 'FAIL'}", flush=True)

    total = len(checks) + len(outputs)
    print(f"{total - failures} passed, {failures} failed", flush=True)
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
