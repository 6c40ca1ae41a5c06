# Latency and update rate from the workload run's log, against the specification's bounds.

import argparse
import re
import sys
from pathlib import Path

LATENCY_MAX = 16
UPDATES_MIN = 1.0


def main():
    parser = argparse.ArgumentParser(description="latency and update rate of a workload run")
    parser.add_argument("log", help="the bench's log of +test=workload")
    parser.add_argument("--status", help="file holding the simulator's exit status")
    parser.add_argument("--source", default="", help="what the run simulated, for the report")
    arguments = parser.parse_args()

    failures = []
    log = Path(arguments.log)
    if not log.is_file():
        print(f"latency: cannot run: {log} is missing")
        return 1
    lines = log.read_text(errors="replace").splitlines()

    # Run outcome
    if arguments.status:
        status = Path(arguments.status)
        text = status.read_text().strip() if status.is_file() else ""
        if text != "0":
            failures.append(f"the simulator ended with exit status {text or 'unknown'}")
    verdicts = [line.strip() for line in lines if line.startswith("BENCH ")]
    if "BENCH PASS" not in verdicts or any(verdict != "BENCH PASS" for verdict in verdicts):
        failures.append(f"the run did not pass: {verdicts[-1] if verdicts else 'no verdict line'}")

    # Figures
    figures = {}
    for line in lines:
        if found := re.fullmatch(r"FIGURE (\w+) (\S+)\s*", line):
            name, value = found.groups()
            if name in figures:
                failures.append(f"FIGURE {name} is printed twice")
            try:
                figures[name] = float(value)
            except ValueError:
                failures.append(f"FIGURE {name} has no number: {value}")
    latency = figures.get("latency_cycles")
    updates = figures.get("updates_per_clock")
    where = f" ({arguments.source})" if arguments.source else ""
    if latency is None:
        failures.append("no FIGURE latency_cycles")
    else:
        print(f"latency {latency:g} cycles, at most {LATENCY_MAX}{where}")
        if latency > LATENCY_MAX:
            failures.append(f"latency {latency:g} cycles is over {LATENCY_MAX}")
    if updates is None:
        failures.append("no FIGURE updates_per_clock")
    else:
        print(f"updates per clock {updates:.3f}, at least {UPDATES_MIN:g}{where}")
        if updates < UPDATES_MIN:
            failures.append(f"{updates:.3f} updates per clock is under {UPDATES_MIN:g}")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"latency: {'FAIL' if failures else 'PASS'} ({log})")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
