#!/usr/bin/env python3
# Clock report runner

import argparse
import collections
import fnmatch
import os
import statistics
import subprocess
import sys
import threading
import time
from pathlib import Path

PROJECT_DIR = Path(__file__).resolve().parent.parent
PLATFORM_DIR = Path(os.environ.get("PLATFORM_DIR",
                                   Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"))
THREADS = 4
CORNERS = {"slow": "slow late", "typical": "TT midway", "fast": "fast early"}
PROCESSES = {"slow": "SS", "typical": "TT", "fast": "FF"}
CLOCKS = ("clk", "reg_clk")
PORT_GROUPS = ("trk_", "map_", "cand_", "reg_", "rst_n", "reg_rst_n")
MAP_WRITE_GATES = "u_neutral_gather.gen_channel*"

# Sign-off limits for ASAP7
# Port registers stay within 5% of the period, or 30 ps if more, of the mean arrival at every corner. The clock slew
# at register clock pins is held at the typical corner.
PORT_SKEW_SHARE = 0.05
PORT_SKEW_LEAST_PS = 30.0
CLOCK_SLEW_LIMIT_PS = 60.0


def fail(message):
    print(f"clock_report: error: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def spread(values):
    return len(values), min(values), statistics.fmean(values), max(values), max(values) - min(values)


def run_corner(corner, database, output, lock, results):
    directory = output / corner
    directory.mkdir(parents=True, exist_ok=True)
    (directory / "figures.tsv").unlink(missing_ok=True)
    log = directory / "openroad.log"
    environment = dict(os.environ, PROJECT_DIR=str(PROJECT_DIR), PLATFORM_DIR=str(PLATFORM_DIR),
                       CLOCK_REPORT_DATABASE=str(database), CLOCK_REPORT_DIR=str(directory),
                       CLOCK_REPORT_CORNER=corner)
    command = ["openroad", "-exit", "-no_init", "-threads", str(THREADS), str(PROJECT_DIR / "scripts/clock_report.tcl")]
    warnings = 0
    with open(log, "w") as handle:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   env=environment, cwd=directory)
        for line in process.stdout:
            handle.write(line)
            if line.startswith("[WARNING"):
                warnings += 1
            else:
                with lock:
                    print(f"{corner:8s} {line}", end="", flush=True)
        status = process.wait()
    results[corner] = (status, warnings, log)


def read_figures(path):
    figures = collections.defaultdict(list)
    for line in path.read_text().splitlines():
        kind, *fields = line.split("\t")
        figures[kind].append(fields)
    return figures


class Corner:
    """The figures of one corner's session."""

    def __init__(self, name, figures):
        self.name = name
        self.label = CORNERS[name]
        self.process = PROCESSES[name]
        self.area = [float(value) for value in figures["area"][0]]
        self.parasitics = figures["parasitics"][0]
        self.references = {clock: pin for clock, pin in figures["reference"]}
        self.trees = {clock: (int(count), int(off_tree)) for clock, count, off_tree in figures["tree"]}
        self.periods = {clock: float(period) for clock, period in figures["period"]}
        self.registers = collections.defaultdict(dict)
        self.midway = collections.defaultdict(dict)
        self.slews = {}
        for clock, name, arrival, middle, slew, pin in figures["register"]:
            self.registers[clock][name] = float(arrival)
            self.midway[clock][name] = float(middle)
            self.slews[plain(pin)] = float(slew)
        self.means = {clock: statistics.fmean(times.values()) for clock, times in self.registers.items()}
        self.midway_means = {clock: statistics.fmean(times.values()) for clock, times in self.midway.items()}
        self.srams = {name: (clock, float(arrival)) for clock, name, arrival in figures["sram"]}
        self.gates = {name: (clock, float(arrival)) for name, clock, arrival in figures["gate"]}
        self.gate_registers = collections.defaultdict(list)
        for gate, register in figures["gate_register"]:
            self.gate_registers[gate].append(register)
        self.gates_below = collections.defaultdict(list)
        for gate, below in figures["gate_below"]:
            self.gates_below[gate].append(below)
        self.gate_ports = collections.defaultdict(set)
        for gate, group in figures["gate_port"]:
            self.gate_ports[gate].add(group)
        self.port_registers = collections.defaultdict(set)
        for group, name in figures["port_register"]:
            self.port_registers[group].add(name)
        self.enables = {plain(pin).rpartition("/")[0]: float(slack) for pin, slack in figures["enable"]}

    def leads(self, gate):
        """The gate's clock pin ahead of the mean of its own registers and of all registers of its clock."""
        clock, arrival = self.gates[gate]
        own = [self.registers[clock][name] for name in self.gate_registers[gate]]
        return (statistics.fmean(own) - arrival if own else None), self.means[clock] - arrival


def gate_group(gate, ports):
    if fnmatch.fnmatchcase(plain(gate), MAP_WRITE_GATES):
        return "map write"
    if ports:
        return "enable from " + " ".join(group for group in PORT_GROUPS if group in ports)
    return "other"


def report(database, output, corners):
    slow, typical = corners["slow"], corners["typical"]
    lines = [f"Clock report of {database}"]
    cell_area, core_area, macro_area = slow.area
    lines.append(f"Standard-cell area {cell_area:.1f} um2, core {core_area:.1f} um2, SRAMs {macro_area:.1f} um2")
    lines.append(f"Utilization {100 * cell_area / (core_area - macro_area):.2f}% of the core less the SRAMs, "
                 f"{100 * cell_area / core_area:.2f}% of the whole core")
    if slow.parasitics[0] == "extracted":
        lines.append(f"Parasitics extracted from the routing, {output}/*/tau_slice.spef, one for each corner")
    else:
        lines.append("Parasitics estimated from placement, the database has no signal routing")
    lines.append("Constraints read after the parasitics, as sign-off reads them")
    for clock in CLOCKS:
        for corner in corners.values():
            if clock in corner.references:
                lines.append(f"{clock} port budgets at {corner.label} count from {plain(corner.references[clock])}")
    lines.append("Arrivals counted late at SS, midway between early and late at TT as the port budgets count them, "
                 "and early at FF")
    for clock in CLOCKS:
        count, off_tree = slow.trees[clock]
        lines.append(f"{clock}: {count} registers, {off_tree} of them fed from the port without a tree buffer")

    # Insertion delay
    columns = "%-18s %-10s %7s %8s %8s %8s %8s"
    values = "%-18s %-10s %7d %8.1f %8.1f %8.1f %8.1f"
    lines += ["", "Insertion delay at the register clock pins (ps, derated as the constraints set)",
              columns % ("clock", "corner", "count", "min", "mean", "max", "skew")]
    for clock in CLOCKS:
        for corner in corners.values():
            lines.append(values % (clock, corner.label, *spread(list(corner.registers[clock].values()))))

    # Port registers
    lines += ["", "Port registers (ps), offset of the group mean from the mean of all registers of the clock",
              f"{columns} %8s" % ("group, clock", "corner", "count", "min", "mean", "max", "skew", "offset")]
    farthest = {}
    for group in PORT_GROUPS:
        found = 0
        for clock in CLOCKS:
            names = slow.port_registers[group] & slow.registers[clock].keys()
            if not names:
                continue
            found += len(names)
            for corner in corners.values():
                times = [corner.registers[clock][name] for name in names]
                figures = spread(times)
                lines.append(f"{values} %8.1f" % (f"{group}, {clock}", corner.label, *figures,
                                                   figures[2] - corner.means[clock]))
                for name in names:
                    apart = abs(corner.midway[clock][name] - corner.midway_means[clock])
                    key = (clock, corner.name)
                    if key not in farthest or apart > farthest[key][0]:
                        farthest[key] = (apart, name, group)
        if not found:
            fail(f"the {group} ports reach no register")

    # Port register farthest from the mean
    # Count the arrivals midway at every corner here, as the sign-off's port skew check does.
    lines += ["", "Port register farthest from the mean arrival of its clock (ps, midway between early and late at "
              "every corner, as the port skew check counts), against the port skew limit",
              "%-8s %-10s %8s %8s  %s" % ("clock", "corner", "offset", "limit", "register")]
    skew_misses = []
    for clock in CLOCKS:
        limit = max(PORT_SKEW_SHARE * slow.periods[clock], PORT_SKEW_LEAST_PS)
        for corner in corners.values():
            if (clock, corner.name) not in farthest:
                continue
            apart, name, group = farthest[(clock, corner.name)]
            over = apart > limit
            if over:
                skew_misses.append(f"{apart:.1f} ps for {clock} at {corner.process}")
            lines.append("%-8s %-10s %8.1f %8.1f  %s (%s)%s" % (clock, corner.process, apart, limit, plain(name), group,
                                                               ", over" if over else ""))

    # SRAM clock pins
    srams = sorted(slow.srams)
    if not srams:
        fail("no SRAM clock pin is reached by a clock")
    width = max(len(plain(name)) for name in srams)
    lines += ["", "SRAM clock pins (ps), lead on the mean arrival of the registers of the same clock",
              f"%-{width}s" % "SRAM" + "".join(" %10s" % corner.label for corner in corners.values())]
    for name in srams:
        leads = []
        for corner in corners.values():
            clock, arrival = corner.srams[name]
            leads.append(corner.means[clock] - arrival)
        lines.append(f"%-{width}s" % plain(name) + "".join(" %10.1f" % lead for lead in leads))

    # Clock gate leads by group
    groups = collections.defaultdict(list)
    for gate in slow.gates:
        groups[gate_group(gate, slow.gate_ports[gate])].append(gate)
    order = ["map write"] + sorted(name for name in groups if name.startswith("enable")) + ["other"]
    nested = sum(1 for gate in slow.gates if slow.gates_below[gate])
    lines += ["", "Clock gates (ps), lead of the gate's clock pin on the mean arrival of its own registers and of all "
              "registers of its clock", f"{len(slow.gates)} gates, {nested} of them driving other gates"]
    gate_columns = "%-24s %-10s %5s %8s %8s %8s %8s %8s %8s"
    lines.append(gate_columns % ("group", "corner", "gates", "own min", "own mean", "own max", "all min", "all mean",
                                 "all max"))
    for group in order:
        if not groups[group]:
            lines.append(f"{group:24s} no gate")
            continue
        for corner in corners.values():
            own, whole = zip(*(corner.leads(gate) for gate in groups[group]))
            own = [lead for lead in own if lead is not None]
            own_figures = ("%8.1f %8.1f %8.1f" % (min(own), statistics.fmean(own), max(own))) if own else \
                "%8s %8s %8s" % ("-", "-", "-")
            lines.append("%-24s %-10s %5d %s %8.1f %8.1f %8.1f" % (group, corner.label, len(groups[group]), own_figures,
                                                                  min(whole), statistics.fmean(whole), max(whole)))

    # Gates with an enable from a port
    enabled = sorted((gate for gate in slow.gates if slow.gate_ports[gate]), key=lambda gate: slow.enables.get(
        plain(gate), float("inf")))
    missing = [gate for gate in enabled if plain(gate) not in slow.enables]
    if not enabled:
        fail("no clock gate enable is reached from a port")
    if missing:
        fail(f"report_checks gave no setup slack at the enables of {len(missing)} gates, "
             f"first {plain(missing[0])}")
    width = max(len(plain(gate)) for gate in enabled)
    lines += ["", "Clock gates whose enable is reached from a port (ps), leads at SS, TT and FF, setup slack at SS "
              "to the enable pin", f"%-{width}s %-9s %5s %20s %20s %8s" % ("gate", "ports", "flops", "lead on own",
                                                                         "lead on all", "slack")]
    for gate in enabled:
        own = [corner.leads(gate)[0] for corner in corners.values()]
        whole = [corner.leads(gate)[1] for corner in corners.values()]
        own_text = "/".join("-" if lead is None else f"{lead:.1f}" for lead in own)
        whole_text = "/".join(f"{lead:.1f}" for lead in whole)
        ports = ",".join(group for group in PORT_GROUPS if group in slow.gate_ports[gate])
        lines.append(f"%-{width}s %-9s %5d %20s %20s %8.1f" % (plain(gate), ports, len(slow.gate_registers[gate]),
                                                               own_text, whole_text, slow.enables[plain(gate)]))
    worst_gate = enabled[0]
    worst_enable = slow.enables[plain(worst_gate)]
    violated = sum(1 for gate in enabled if slow.enables[plain(gate)] < 0)
    lines.append(f"Worst setup slack at SS to these enables {worst_enable:.1f} ps at {plain(worst_gate)}/ENA, "
                 f"{violated} of {len(enabled)} below zero, paths in {output}/slow/enable_paths.rpt")

    # Clock slew
    lines += ["", f"Clock slew at the register clock pins (ps), against the limit of {CLOCK_SLEW_LIMIT_PS:.0f} ps at TT",
              "%-10s %7s %8s %8s" % ("corner", "pins", "worst", "over")]
    for corner in (typical, slow):
        slews = corner.slews.values()
        lines.append("%-10s %7d %8.1f %8d" % (corner.process, len(slews), max(slews),
                                              sum(1 for slew in slews if slew > CLOCK_SLEW_LIMIT_PS)))
    for corner in (typical, slow):
        lines.append(f"Worst five at {corner.process}:")
        for pin, slew in sorted(corner.slews.items(), key=lambda item: -item[1])[:5]:
            lines.append(f"  {slew:6.1f}  {pin}")

    # Limits
    worst_slew = max(typical.slews.values())
    lines += ["", "Against the sign-off limits",
              "Port skew " + ("over the limit at " + ", ".join(skew_misses) if skew_misses else "within the limit at "
                              "every corner"),
              f"Clock slew at TT {worst_slew:.1f} ps, " + ("over" if worst_slew > CLOCK_SLEW_LIMIT_PS else "within")
              + f" the limit of {CLOCK_SLEW_LIMIT_PS:.0f} ps",
              f"Setup at the enables reached from ports {worst_enable:.1f} ps at SS, "
              + ("below zero" if worst_enable < 0 else "met")]
    return lines


def main():
    parser = argparse.ArgumentParser(description="Utilization, clock insertion delay and skew, the arrivals at the "
                                     "port registers, SRAMs and clock gates, and the clock slew of a database with a "
                                     "clock tree, at SS, TT and FF.")
    parser.add_argument("database", type=Path)
    parser.add_argument("output", type=Path)
    arguments = parser.parse_args()
    database = arguments.database.absolute()
    output = arguments.output.absolute()
    if not database.is_file():
        fail(f"no database at {database}")
    output.mkdir(parents=True, exist_ok=True)
    report_file = output / "clock_report.txt"
    report_file.unlink(missing_ok=True)
    started = time.monotonic()

    # Run one session for each corner side by side
    # One session holds one corner, because with several corners loaded some arrivals and slews mix them.
    print(f"Running OpenROAD at {', '.join(CORNERS)}, {THREADS} threads each, logs in {output}/CORNER/openroad.log",
          flush=True)
    lock = threading.Lock()
    results = {}
    threads = [threading.Thread(target=run_corner, args=(corner, database, output, lock, results))
               for corner in CORNERS]
    for thread in threads:
        thread.start()
    for thread in threads:
        thread.join()

    # Check every session
    corners = {}
    for corner in CORNERS:
        status, warnings, log = results.get(corner, (None, 0, None))
        print(f"{corner}: {warnings} warnings in {log}", flush=True)
        if status != 0:
            fail(f"OpenROAD at the {corner} corner ended with status {status}, see {log}")
        figures_file = output / corner / "figures.tsv"
        if not figures_file.is_file():
            fail(f"OpenROAD wrote no {figures_file}")
        figures = read_figures(figures_file)
        if "complete" not in figures:
            fail(f"{figures_file} is cut short")
        corners[corner] = Corner(corner, figures)

    # Check that the sessions read the same design
    slow = corners["slow"]
    for corner in corners.values():
        for clock in CLOCKS:
            if corner.registers[clock].keys() != slow.registers[clock].keys():
                fail(f"the {corner.name} session found other {clock} registers than the slow one")
        if corner.gates.keys() != slow.gates.keys() or corner.srams.keys() != slow.srams.keys():
            fail(f"the {corner.name} session found other clock gates or SRAMs than the slow one")

    lines = report(database, output, corners)
    report_file.write_text("\n".join(lines) + "\n")
    print("\n".join(lines), flush=True)
    print(f"Wrote {report_file} in {time.monotonic() - started:.0f} s", flush=True)


if __name__ == "__main__":
    main()
