#!/usr/bin/env python3
"""Switching windows of the crosstalk check: containment of refined arrivals, and bad windows."""

import argparse
import sys

HEADER = "net,clock,period_ns,early_ns,late_ns,slew_ns"
SPECIAL = ("constant", "untimed", "any")


def read(path):
    """{net: {clock: (period, early, late, slew) or None for constant, untimed and any}}"""
    nets = {}
    with open(path) as table:
        if table.readline().strip() != HEADER:
            raise SystemExit(f"FAIL {path}: header is not {HEADER}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split(",")
            if len(fields) != 6:
                raise SystemExit(f"FAIL {path}:{number}: unparsed window line: {line.strip()}")
            rows = nets.setdefault(fields[0], {})
            if fields[1] in SPECIAL:
                rows[fields[1]] = None
                continue
            try:
                rows[fields[1]] = tuple(float(value) for value in fields[2:])
            except ValueError:
                raise SystemExit(f"FAIL {path}:{number}: unparsed window line: {line.strip()}")
    if not nets:
        raise SystemExit(f"FAIL {path}: no windows")
    return nets


def write(path, nets):
    with open(path, "w") as table:
        table.write(HEADER + "\n")
        for net in sorted(nets):
            for clock, values in nets[net].items():
                if values is None:
                    table.write(f"{net},{clock},,,,\n")
                else:
                    table.write(f"{net},{clock}," + ",".join(f"{value:.4f}" for value in values) + "\n")


def contain(args):
    """Every refined window inside the window that made the copies. Both are compared as the copies
    use them, from the earliest arrival less the largest slew to the latest plus that slew."""
    windows = read(args.windows)
    refined = read(args.refined)
    outside = []
    rows = 0
    closest = None
    for net, clocks in refined.items():
        known = windows.get(net)
        for clock, values in clocks.items():
            rows += 1
            if known is None:
                outside.append(f"{net} {clock}: no window")
                continue
            if "untimed" in known or "any" in known:
                continue
            if values is None:
                if clock not in known:
                    outside.append(f"{net} {clock}: not {clock} in the windows")
                continue
            if clock not in known or known[clock] is None:
                outside.append(f"{net} {clock}: no {clock} window")
                continue
            _, early, late, slew = values
            _, first, last, largest = known[clock]
            margin = min(early - slew - (first - largest), last + largest - (late + slew))
            if closest is None or margin < closest[0]:
                closest = (margin, net, clock)
            if margin < -args.tolerance:
                outside.append(f"{net} {clock}: {early - slew:.3f} to {late + slew:.3f} ns against "
                               f"{first - largest:.3f} to {last + largest:.3f} ns")
    verdict = "FAIL" if outside else "PASS"
    nearest = f", nearest edge {closest[0]:+.3f} ns at {closest[1]}" if closest else ""
    print(f"windows {args.label}: {rows} refined windows, {len(outside)} outside the window that made "
          f"the copies{nearest}  {verdict}")
    for line in outside[:5]:
        print(f"  outside {line}")
    return 1 if outside else 0


def lane_only(args):
    """The flat windows with every lane net's window taken from the lane's own session."""
    flat = read(args.flat)
    lane = read(args.lane)
    nets = {net: clocks for net, clocks in flat.items() if not any(net.startswith(prefix) for prefix in args.prefix)}
    for net, clocks in lane.items():
        for prefix in args.prefix:
            nets[prefix + net] = dict(clocks)
    write(args.output, nets)
    print(f"windows {args.output}: {len(flat)} flat nets, lane nets from {args.lane}")
    return 0


def shrink(args):
    """Every window cut to the point halfway between its earliest and latest arrival, without slew."""
    nets = read(args.windows)
    for clocks in nets.values():
        for clock, values in clocks.items():
            if values is not None:
                period, early, late, _ = values
                middle = (early + late) / 2
                clocks[clock] = (period, middle, middle, 0.0)
    write(args.output, nets)
    print(f"windows {args.output}: {len(nets)} nets cut to points")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    check = commands.add_parser("contain")
    check.add_argument("windows")
    check.add_argument("refined")
    check.add_argument("--label", default="")
    check.add_argument("--tolerance", type=float, default=0.002, help="ns")
    check.set_defaults(run=contain)
    bad = commands.add_parser("lane-only")
    bad.add_argument("flat")
    bad.add_argument("lane")
    bad.add_argument("--prefix", action="append", required=True)
    bad.add_argument("--output", required=True)
    bad.set_defaults(run=lane_only)
    cut = commands.add_parser("shrink")
    cut.add_argument("windows")
    cut.add_argument("--output", required=True)
    cut.set_defaults(run=shrink)
    args = parser.parse_args()
    return args.run(args)


if __name__ == "__main__":
    sys.exit(main())
