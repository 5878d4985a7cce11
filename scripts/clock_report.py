#!/usr/bin/env python3
# Clock report runner

import argparse
import os
import subprocess
import sys
from pathlib import Path

PROJECT_DIR = Path(__file__).resolve().parent.parent
PLATFORM_DIR = Path(os.environ.get("PLATFORM_DIR",
                                   Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7"))
THREADS = 2


def fail(message):
    print(f"clock_report: error: {message}", file=sys.stderr, flush=True)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Utilization, clock insertion delay and skew, and the arrivals at "
                                     "the port registers of a database with a clock tree.")
    parser.add_argument("database", type=Path)
    parser.add_argument("output", type=Path)
    arguments = parser.parse_args()
    database = arguments.database.absolute()
    output = arguments.output.absolute()
    if not database.is_file():
        fail(f"no database at {database}")
    output.mkdir(parents=True, exist_ok=True)
    report = output / "clock_report.txt"
    report.unlink(missing_ok=True)

    # Run the session, keeping the Liberty warnings in the log alone
    log = output / "openroad.log"
    print(f"Running OpenROAD, log in {log}", flush=True)
    environment = dict(os.environ, PROJECT_DIR=str(PROJECT_DIR), PLATFORM_DIR=str(PLATFORM_DIR),
                       CLOCK_REPORT_DATABASE=str(database), CLOCK_REPORT_DIR=str(output))
    command = ["openroad", "-exit", "-no_init", "-threads", str(THREADS), str(PROJECT_DIR / "scripts/clock_report.tcl")]
    warnings = 0
    with open(log, "w") as handle:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                   env=environment)
        for line in process.stdout:
            handle.write(line)
            if line.startswith("[WARNING"):
                warnings += 1
            else:
                print(line, end="", flush=True)
        status = process.wait()
    print(f"{warnings} warnings in {log}", flush=True)

    if status != 0:
        fail(f"OpenROAD exited with status {status}")
    if not report.is_file():
        fail(f"OpenROAD wrote no {report}")


if __name__ == "__main__":
    main()
