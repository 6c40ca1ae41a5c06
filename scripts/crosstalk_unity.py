#!/usr/bin/env python3
"""Compares the crosstalk check's flat figures at coupling factors of 1 with the flat check's."""

import argparse
import re
import sys

LINE = re.compile(r"^(?:flat timing|crosstalk flat) (\w+)\s+(\w+)\s+(setup|hold)\s+WNS\s+(-?[\d.]+) ns")


def figures(path):
    found = {}
    with open(path) as result:
        for line in result:
            match = LINE.match(line)
            if match:
                mode, corner, check, wns = match.groups()
                found[(mode, corner, check)] = float(wns)
    if len(found) != 2:
        raise SystemExit(f"FAIL {path}: {len(found)} figures, not setup and hold")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tolerance", type=float, required=True, help="ns")
    parser.add_argument("unity_dir")
    parser.add_argument("flat_dir")
    parser.add_argument("sessions", nargs="+", help="mode:corner")
    args = parser.parse_args()

    worst = 0.0
    failed = 0
    for session in args.sessions:
        mode, corner = session.split(":")
        unity = figures(f"{args.unity_dir}/flat_{mode}_{corner}/result.txt")
        nominal = figures(f"{args.flat_dir}/{mode}_{corner}/result.txt")
        for key in sorted(nominal):
            if key not in unity:
                print(f"FAIL no {' '.join(key)} figure at factor 1")
                failed += 1
                continue
            difference = unity[key] - nominal[key]
            worst = max(worst, abs(difference))
            verdict = "PASS" if abs(difference) <= args.tolerance else "FAIL"
            failed += verdict == "FAIL"
            print(f"unity {' '.join(key):<18} nominal {nominal[key]:7.3f} ns  factor 1 {unity[key]:7.3f} ns  "
                  f"difference {1000 * difference:+5.1f} ps  {verdict}")
    print(f"crosstalk at factor 1: largest difference {1000 * worst:.1f} ps, "
          f"{'FAIL' if failed else 'PASS'} within {1000 * args.tolerance:.0f} ps")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
