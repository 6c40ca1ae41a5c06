#!/usr/bin/env python3
"""Coupling totals of an extracted SPEF, and copies with the coupling scaled for the timer."""

import argparse
import re
import sys


def scan(path):
    """Grounded and coupling capacitance in the file's own unit, with the coupling pair count."""
    ground = 0.0
    coupling = 0.0
    pairs = 0
    nets = 0
    unit = None
    section = None
    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            if line.startswith("*C_UNIT"):
                unit = line.split()[1:3]
            elif line.startswith("*D_NET"):
                nets += 1
                section = None
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES") or line.startswith("*END") or line.startswith("*CONN"):
                section = None
            elif section == "cap":
                fields = line.split()
                if len(fields) == 3:
                    ground += float(fields[2])
                elif len(fields) == 4:
                    coupling += float(fields[3])
                    pairs += 1
                elif fields:
                    raise SystemExit(f"FAIL {path}:{number}: unparsed capacitance line: {line.strip()}")
    if unit is None:
        raise SystemExit(f"FAIL {path}: no *C_UNIT line")
    if not nets:
        raise SystemExit(f"FAIL {path}: no *D_NET section")
    return {"ground": ground, "coupling": coupling, "pairs": pairs, "nets": nets, "unit": unit}


def write_scaled(source, target, factor, cap_unit):
    """Copy with every coupling capacitance times factor (dropped at 0) and the unit line set to
    cap_unit PF. Each net's total is rewritten to match."""
    net_lines = []

    def flush(out):
        if not net_lines:
            return
        header = net_lines[0].split()
        total = 0.0
        body = []
        section = None
        index = 0
        for line in net_lines[1:]:
            if line.startswith("*CAP"):
                section = "cap"
                body.append(line)
                continue
            if line.startswith("*"):
                section = None
                body.append(line)
                continue
            if section == "cap":
                fields = line.split()
                if len(fields) == 3:
                    value = float(fields[2])
                    index += 1
                    body.append(f"{index} {fields[1]} {fields[2]}\n")
                    total += value
                    continue
                if len(fields) == 4:
                    value = float(fields[3]) * factor
                    if factor == 0:
                        continue
                    index += 1
                    body.append(f"{index} {fields[1]} {fields[2]} {value:.6g}\n")
                    total += value
                    continue
            body.append(line)
        out.write(f"{header[0]} {header[1]} {total:.6g}\n")
        out.writelines(body)
        net_lines.clear()

    unit_set = False
    with open(source) as spef, open(target, "w") as out:
        for line in spef:
            if line.startswith("*D_NET"):
                flush(out)
                net_lines.append(line)
                continue
            if net_lines:
                net_lines.append(line)
                if line.startswith("*END"):
                    flush(out)
                continue
            if re.match(r"^\*C_UNIT\s+1\s+PF\s*$", line):
                line = f"*C_UNIT {cap_unit} PF\n"
                unit_set = True
            out.write(line)
        flush(out)
    if not unit_set:
        raise SystemExit(f"FAIL {source}: no *C_UNIT 1 PF line")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef")
    parser.add_argument("--label", default="")
    parser.add_argument("--summary", help="append the totals to this file")
    parser.add_argument("--scaled", nargs=3, action="append", default=[],
                        metavar=("FACTOR", "CAP_UNIT", "TARGET"),
                        help="write a copy with coupling times FACTOR and *C_UNIT CAP_UNIT PF")
    args = parser.parse_args()

    totals = scan(args.spef)
    if totals["pairs"] == 0 or totals["coupling"] <= 0:
        print(f"FAIL {args.spef} holds no coupling capacitance")
        return 1
    scale = float(totals["unit"][0])
    ground_ff = totals["ground"] * scale * 1000
    coupling_ff = totals["coupling"] * scale * 1000
    # Each coupling capacitor is listed under both of its nets, so the sum is what the nets see
    # and twice the capacitance drawn.
    line = (f"coupling {args.label or args.spef}: {totals['nets']} nets, {totals['pairs'] // 2} coupling capacitors, "
            f"grounded {ground_ff / 1000:.3f} pF, coupling seen by the nets {coupling_ff / 1000:.3f} pF, "
            f"{100 * coupling_ff / (ground_ff + coupling_ff):.1f}% of the wire capacitance")
    print(line)
    if args.summary:
        with open(args.summary, "a") as summary:
            summary.write(line + "\n")

    for factor, cap_unit, target in args.scaled:
        write_scaled(args.spef, target, float(factor), cap_unit)
    return 0


if __name__ == "__main__":
    sys.exit(main())
