#!/usr/bin/env python3
"""Coupling totals of an extracted SPEF, and copies with the coupling scaled for the timer."""

import argparse
import math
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


def read_windows(path, guard=0.0):
    """Switching windows by net: ("constant",), ("all",) or ("clocked", {clock: (period, start, end)}).
    A window runs from the earliest arrival less the largest slew to the latest plus that slew, since
    an edge spreads to both sides of its mid-supply arrival, widened by guard on both sides."""
    rows = {}
    with open(path) as table:
        header = table.readline().strip()
        if header != "net,clock,period_ns,early_ns,late_ns,slew_ns":
            raise SystemExit(f"FAIL {path}: header is not net,clock,period_ns,early_ns,late_ns,slew_ns")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split(",")
            if len(fields) != 6:
                raise SystemExit(f"FAIL {path}:{number}: unparsed window line: {line.strip()}")
            net, clock = fields[0], fields[1]
            entry = rows.setdefault(net, {"kinds": set(), "clocks": {}})
            if clock in ("constant", "untimed", "any"):
                entry["kinds"].add(clock)
                continue
            try:
                period, early, late, slew = (float(value) for value in fields[2:])
            except ValueError:
                raise SystemExit(f"FAIL {path}:{number}: unparsed window line: {line.strip()}")
            entry["clocks"][clock] = (period, early - slew - guard, late + slew + guard)
    windows = {}
    for net, entry in rows.items():
        if entry["clocks"] and not entry["kinds"] & {"untimed", "any"}:
            windows[net] = ("clocked", entry["clocks"])
        elif "constant" in entry["kinds"] and not entry["clocks"] and "any" not in entry["kinds"]:
            windows[net] = ("constant",)
        else:
            windows[net] = ("all",)
    return windows


def union(windows):
    """One window for a net that stands for several instances' nets (the four lanes)."""
    switching = [window for window in windows if window[0] != "constant"]
    if not switching:
        return ("constant",)
    if any(window[0] == "all" for window in switching):
        return ("all",)
    clocks = {}
    for window in switching:
        for clock, (period, start, end) in window[1].items():
            if clock in clocks:
                _, first, last = clocks[clock]
                clocks[clock] = (period, min(first, start), max(last, end))
            else:
                clocks[clock] = (period, start, end)
    return ("clocked", clocks)


def overlap(one, other):
    """Whether two nets can switch together. Windows on one clock are compared modulo its period;
    windows on different clocks always meet."""
    if one[0] == "constant" or other[0] == "constant":
        return False
    if one[0] == "all" or other[0] == "all":
        return True
    for clock, (period, start, end) in one[1].items():
        for other_clock, (_, other_start, other_end) in other[1].items():
            if clock != other_clock:
                return True
            if end - start >= period or other_end - other_start >= period:
                return True
            shift = math.floor((other_start - start) / period) * period
            for offset in (shift - period, shift, shift + period):
                if other_start - offset <= end and start <= other_end - offset:
                    return True
    return False


def node_nets(path):
    """The name map, and the net token of every node that a net section names."""
    names = {}
    nodes = {}
    net = None
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*D_NET"):
                net = line.split()[1]
                section = None
            elif line.startswith("*CONN"):
                section = "conn"
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES") or line.startswith("*END"):
                section = None
            elif net is None:
                if line.startswith("*") and not line.startswith("*NAME_MAP") and line[1:2].isdigit():
                    token, name = line.split(None, 1)
                    names[token] = name.strip().replace("\\", "")
            elif section == "conn":
                fields = line.split()
                if len(fields) >= 2 and fields[0] in ("*I", "*P"):
                    nodes[fields[1]] = net
            elif section == "cap":
                fields = line.split()
                if len(fields) in (3, 4):
                    nodes[fields[1]] = net
    return names, nodes


def write_windowed(source, targets, windows, prefixes, label):
    """Copies with each coupling capacitance times its target's factor where the windows of its two
    nets overlap and at its own value elsewhere. targets: (factor, cap_unit, path). Returns the
    coupling that overlaps, the coupling beside constant nets and the total, in the file's unit."""
    names, nodes = node_nets(source)

    def name(token):
        return names.get(token, token.lstrip("*"))

    cache = {}
    missing = set()

    def window(net):
        if net not in cache:
            found = []
            for prefix in prefixes:
                full = prefix + name(net)
                if full in windows:
                    found.append(windows[full])
                else:
                    missing.add(full)
            cache[net] = union(found) if found else ("all",)
        return cache[net]

    outputs = [(float(factor), open(path, "w")) for factor, _, path in targets]
    units = [cap_unit for _, cap_unit, _ in targets]
    totals = {"overlap": 0.0, "constant": 0.0, "all": 0.0}
    pairs = {}
    net_lines = []

    def flush():
        if not net_lines:
            return
        header = net_lines[0].split()
        net = header[1]
        for factor, out in outputs:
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
                fields = line.split()
                if section == "cap" and len(fields) == 3:
                    index += 1
                    body.append(f"{index} {fields[1]} {fields[2]}\n")
                    total += float(fields[2])
                    continue
                if section == "cap" and len(fields) == 4:
                    other = nodes.get(fields[2])
                    if other is None:
                        raise SystemExit(f"FAIL {source}: coupling node {fields[2]} of net {name(net)} is on no net")
                    key = (net, other) if net < other else (other, net)
                    if key not in pairs:
                        pairs[key] = overlap(window(net), window(other))
                    value = float(fields[3])
                    if out is outputs[0][1]:
                        totals["all"] += value
                        if pairs[key]:
                            totals["overlap"] += value
                        elif window(net)[0] == "constant" or window(other)[0] == "constant":
                            totals["constant"] += value
                    if pairs[key]:
                        value *= factor
                    if value == 0:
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
    with open(source) as spef:
        for line in spef:
            if line.startswith("*D_NET"):
                flush()
                net_lines.append(line)
                continue
            if net_lines:
                net_lines.append(line)
                if line.startswith("*END"):
                    flush()
                continue
            for (factor, out), cap_unit in zip(outputs, units):
                if re.match(r"^\*C_UNIT\s+1\s+PF\s*$", line):
                    out.write(f"*C_UNIT {cap_unit} PF\n")
                    unit_set = True
                else:
                    out.write(line)
        flush()
    for _, out in outputs:
        out.close()
    if not unit_set:
        raise SystemExit(f"FAIL {source}: no *C_UNIT 1 PF line")
    if missing:
        example = ", ".join(sorted(missing)[:3])
        raise SystemExit(f"FAIL {label}: {len(missing)} nets of {source} have no window, such as {example}")
    return totals


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef")
    parser.add_argument("--label", default="")
    parser.add_argument("--summary", help="append the totals to this file")
    parser.add_argument("--scaled", nargs=3, action="append", default=[],
                        metavar=("FACTOR", "CAP_UNIT", "TARGET"),
                        help="write a copy with coupling times FACTOR and *C_UNIT CAP_UNIT PF")
    parser.add_argument("--windows", help="switching windows of the nets, for --windowed")
    parser.add_argument("--guard", type=float, default=0.0,
                        help="ns by which every window is widened on both sides, for --windowed")
    parser.add_argument("--prefix", action="append", default=[],
                        help="instance path of the nets in the windows, once for each instance")
    parser.add_argument("--windowed", nargs=3, action="append", default=[],
                        metavar=("FACTOR", "CAP_UNIT", "TARGET"),
                        help="as --scaled, only where the two nets' windows overlap")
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

    if args.windowed:
        if not args.windows:
            print("FAIL --windowed needs --windows")
            return 1
        windows = read_windows(args.windows, args.guard)
        shares = write_windowed(args.spef, args.windowed, windows, args.prefix or [""], args.label)
        coupling = shares["all"]
        print(f"windows {args.label or args.spef}: {100 * shares['overlap'] / coupling:.1f}% of the coupling "
              f"overlaps and takes the factor, {100 * (coupling - shares['overlap']) / coupling:.1f}% stays at 1 "
              f"({100 * shares['constant'] / coupling:.1f}% beside a constant net)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
