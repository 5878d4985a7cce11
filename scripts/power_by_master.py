"""Leakage and clock power by master and threshold flavour

Run inside OpenROAD's Python on a database and a run folder of scripts/power.py:

    openroad -python -exit -no_init scripts/power_by_master.py DATABASE POWER_FOLDER REPORT

A cell counts as a clock cell where an output drives a net of signal type CLOCK (tree buffers, clock gates, delay
buffers and SRAM taps). Every figure is the instance report of scripts/power.py at SS, in mW.
"""

import json
import re
import sys
from collections import defaultdict

import odb

TESTS = ("workload", "pileup", "empty")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}


def progress(message):
    print(message, flush=True)


def read_instances(path):
    text = re.sub(r"\\([\[\]])", r"\1", open(path).read())
    return {entry["name"]: entry for entry in json.loads(text)}


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: power_by_master.py DATABASE POWER_FOLDER REPORT")
    database, folder, report = sys.argv[1:]

    # Read the masters and the clock cells
    progress(f"Reading {database}")
    db = odb.dbDatabase.create()
    odb.read_db(db, database)
    block = db.getChip().getBlock()
    masters = {}
    clock = set()
    for inst in block.getInsts():
        name = inst.getName().replace("\\", "")
        masters[name] = inst.getMaster().getName()
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if iterm.isOutputSignal() and net is not None and net.getSigType() == "CLOCK":
                clock.add(name)
    progress(f"{len(masters)} instances, {len(clock)} of them drive clock nets")

    # Sum each workload's instance figures by master, flavour and kind
    rows = defaultdict(lambda: {"count": 0, **{test: [0.0, 0.0] for test in TESTS}})
    totals = {test: defaultdict(float) for test in TESTS}
    missing = set()
    for test in TESTS:
        path = f"{folder}/{test}.instances.json"
        progress(f"Reading {path}")
        instances = read_instances(path)
        for name, master in masters.items():
            if master.startswith(("FILLER", "TAPCELL")):
                continue
            entry = instances.get(name)
            if entry is None:
                missing.add(name)
                continue
            match = re.match(r"(.+)_ASAP7_75t_(R|L|SL|SRAM)$", master)
            cell, flavour = (match.group(1), FLAVOURS[match.group(2)]) if match else (master, "macro")
            kind = "clock" if name in clock else "logic"
            row = rows[(kind, flavour, cell)]
            if test == TESTS[0]:
                row["count"] += 1
            row[test][0] += 1e3 * entry["leakage"]
            row[test][1] += 1e3 * entry["total"]
            totals[test][(kind, flavour)] += 1e3 * entry["leakage"]
            totals[test][(kind, "total")] += 1e3 * entry["total"]
    if missing:
        sys.exit(f"POWER BY MASTER FAIL: {len(missing)} instances have no power figure, such as {sorted(missing)[0]}")

    # Write the tables
    lines = [f"Leakage and total power by master at SS (mW), {database}, instance reports of {folder}", ""]
    lines.append(f"{'Kind':6} {'Flavour':7} {'Master':18} {'Cells':>6}  " +
                 "  ".join(f"{test + ' leak':>13} {test + ' total':>14}" for test in TESTS))
    ordered = sorted(rows.items(), key=lambda item: (item[0][0], -item[1][TESTS[0]][0]))
    for (kind, flavour, cell), row in ordered:
        lines.append(f"{kind:6} {flavour:7} {cell:18} {row['count']:6d}  " +
                     "  ".join(f"{row[test][0]:13.4f} {row[test][1]:14.4f}" for test in TESTS))
    lines += ["", "Leakage by kind and flavour (mW)",
              f"{'Kind':6} {'Flavour':7} " + " ".join(f"{test:>10}" for test in TESTS)]
    keys = sorted({key for test in TESTS for key in totals[test] if key[1] != "total"})
    for key in keys:
        lines.append(f"{key[0]:6} {key[1]:7} " + " ".join(f"{totals[test][key]:10.4f}" for test in TESTS))
    for kind in ("clock", "logic"):
        lines.append(f"{kind:6} {'total':7} " + " ".join(f"{totals[test][(kind, 'total')]:10.4f}" for test in TESTS) +
                     "   (all power, not leakage alone)")
    with open(report, "w") as file:
        file.write("\n".join(lines) + "\n")
    progress(f"Report written to {report}")
    progress("POWER BY MASTER PASS")


main()
