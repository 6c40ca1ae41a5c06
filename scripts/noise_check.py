#!/usr/bin/env python3
"""Crosstalk noise on quiet nets: a bound on the glitch that a net's neighbours couple onto it while
its driver holds it, against the noise margin of the cells that receive it. doc/checks.rst derives
the bound."""

import argparse
import collections
import csv
import math
import re
import sys

TIE_LEVEL = {"sg13g2_tiehi": "high", "sg13g2_tielo": "low"}
NOT_RECEIVERS = {"sg13g2_antennanp"}


def plain(name):
    return name.replace("\\", "")


class Net:
    __slots__ = ("name", "ground", "coupling", "resistance", "drivers", "receivers", "port")

    def __init__(self, name):
        self.name = name
        self.ground = 0.0
        self.coupling = collections.Counter()
        self.resistance = 0.0
        self.drivers = []
        self.receivers = []
        self.port = None


def read_spef(path, cap_scale):
    """Nets of a SPEF with their grounded and coupling capacitance in pF (times cap_scale), their
    total resistance in ohms, and their pins as (instance, pin, cell)."""
    names = {}
    nets = {}
    pin_net = {}
    pending = []
    unit = None
    section = None
    net = None
    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                if line.startswith("*") and not line.startswith(("*D_NET", "*PORTS")):
                    key, value = line.split(None, 1)
                    names[key] = plain(value.strip())
                    continue
                if not line.strip():
                    continue
                section = None
            if line.startswith("*C_UNIT"):
                unit = float(line.split()[1])
                if line.split()[2].upper() != "PF":
                    raise SystemExit(f"FAIL {path}:{number}: capacitance unit {line.strip()}")
                continue
            if line.startswith("*R_UNIT") and line.split()[2].upper() != "OHM":
                raise SystemExit(f"FAIL {path}:{number}: resistance unit {line.strip()}")
            if line.startswith("*D_NET"):
                name = names.get(line.split()[1], plain(line.split()[1]))
                net = nets.setdefault(name, Net(name))
                section = None
                continue
            if net is None:
                continue
            if line.startswith("*CONN"):
                section = "conn"
                continue
            if line.startswith("*CAP"):
                section = "cap"
                continue
            if line.startswith("*RES"):
                section = "res"
                continue
            if line.startswith("*END"):
                section = None
                net = None
                continue
            fields = line.split()
            if not fields:
                continue
            if section == "conn":
                if fields[0] == "*P":
                    net.port = (names.get(fields[1], plain(fields[1])), fields[2])
                    pin_net[net.port[0]] = net.name
                    continue
                if fields[0] == "*I":
                    instance, pin = fields[1].rsplit(":", 1)
                    instance = names.get(instance, plain(instance))
                    cell = fields[fields.index("*D") + 1] if "*D" in fields else None
                    entry = (instance, pin, cell)
                    (net.drivers if fields[2] == "O" else net.receivers).append(entry)
                    pin_net[f"{instance}:{pin}"] = net.name
                    continue
                raise SystemExit(f"FAIL {path}:{number}: unparsed connection: {line.strip()}")
            if section == "cap":
                if len(fields) == 3:
                    net.ground += float(fields[2])
                elif len(fields) == 4:
                    pending.append((net, fields[2], float(fields[3])))
                else:
                    raise SystemExit(f"FAIL {path}:{number}: unparsed capacitance: {line.strip()}")
                continue
            if section == "res":
                if len(fields) != 4:
                    raise SystemExit(f"FAIL {path}:{number}: unparsed resistance: {line.strip()}")
                net.resistance += float(fields[3])
    if unit is None:
        raise SystemExit(f"FAIL {path}: no *C_UNIT line")
    scale = unit * cap_scale
    for net in nets.values():
        net.ground *= scale
    unresolved = 0
    for net, node, value in pending:
        # A node is a net's own node (net:index), an instance pin (instance:pin) or a port
        key, _, tail = node.rpartition(":")
        other = None
        if key:
            resolved = names.get(key, plain(key))
            other = pin_net.get(f"{resolved}:{tail}") or (resolved if resolved in nets else None)
        else:
            other = pin_net.get(names.get(node, plain(node)))
        if other is None:
            unresolved += 1
            other = "?" + node
        net.coupling[other] += value * scale
    return nets, unresolved


def read_slews(paths):
    """Fastest driver transition of each net over the modes' files, in ns; None where no mode times
    the net's driver."""
    slews = {}
    for path in paths:
        with open(path) as table:
            for number, line in enumerate(table, 1):
                fields = line.split()
                if len(fields) != 2:
                    raise SystemExit(f"FAIL {path}:{number}: unparsed line: {line.strip()}")
                name = plain(fields[0])
                if fields[1] == "none":
                    slews.setdefault(name, None)
                    continue
                value = float(fields[1])
                previous = slews.get(name)
                slews[name] = value if previous is None else min(previous, value)
    return slews


def read_table(path, key_fields, value_field):
    """A table of noise/, with a bus pin such as A_ADDR[7:0] written out bit by bit."""
    table = {}
    with open(path) as handle:
        rows = csv.DictReader(line for line in handle if not line.startswith("#"))
        for row in rows:
            pins = [row["pin"]]
            bus = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", row["pin"])
            if bus:
                name, high, low = bus.group(1), int(bus.group(2)), int(bus.group(3))
                pins = [f"{name}[{bit}]" for bit in range(min(low, high), max(low, high) + 1)]
            for pin in pins:
                key = tuple(pin if field == "pin" else row[field] for field in key_fields)
                table[key] = float(row[value_field])
    if not table:
        raise SystemExit(f"FAIL {path}: no rows")
    return table


class Level:
    """One level's nets and slews, with the lanes' nets folded in at the top."""

    def __init__(self, name, nets, slews, lane=None, lane_slews=None):
        self.name = name
        self.nets = nets
        self.slews = slews
        self.lane = lane
        self.lane_slews = lane_slews or {}


def lane_port_nets(lane_nets):
    ports = {}
    for net in lane_nets.values():
        if net.port:
            ports[net.port[0]] = net
    return ports


def judge(level, margins, holding, port_driver, outside_margin, untimed_slew, report_rows):
    """Judges every net of a level; returns the count of nets over their margin or not judged."""
    lane_ports = lane_port_nets(level.lane) if level.lane else {}
    faults = 0
    for net in level.nets.values():
        # The net's parts: its own and, at the top, each lane port net that it reaches
        coupling = collections.Counter()
        for aggressor, value in net.coupling.items():
            coupling[("top" if level.lane else "lane", aggressor)] += value
        ground = net.ground
        resistance = net.resistance
        drivers = [entry for entry in net.drivers if entry[2] != "rgc_lane"]
        receivers = [entry for entry in net.receivers if entry[2] not in NOT_RECEIVERS and entry[2] != "rgc_lane"]
        for instance, pin, cell in net.drivers + net.receivers:
            if cell != "rgc_lane":
                continue
            inner = lane_ports.get(pin)
            if inner is None:
                report_rows.append((level.name, net.name, "-", "no lane port net for " + pin, 0, 0, "FAIL"))
                faults += 1
                continue
            for aggressor, value in inner.coupling.items():
                coupling[(instance, aggressor)] += value
            ground += inner.ground
            resistance += inner.resistance
            drivers += [(f"{instance}/{entry[0]}", entry[1], entry[2]) for entry in inner.drivers]
            receivers += [(f"{instance}/{entry[0]}", entry[1], entry[2]) for entry in inner.receivers
                          if entry[2] not in NOT_RECEIVERS]

        # Port nets: an input is held by the port's driving cell, an output is received outside
        if net.port and net.port[1] == "I":
            drivers.append(("port", port_driver[1], port_driver[0]))
        outside = bool(net.port and net.port[1] == "O")
        coupled = sum(coupling.values())
        if not coupling:
            continue
        if not drivers:
            if not receivers and not outside:
                continue
            report_rows.append((level.name, net.name, "-", "no driver", coupled, 0, "FAIL"))
            faults += 1
            continue
        if len(drivers) > 1:
            report_rows.append((level.name, net.name, "-", f"{len(drivers)} drivers", coupled, 0, "FAIL"))
            faults += 1
            continue
        driver_cell, driver_pin = drivers[0][2], drivers[0][1]
        total = ground + coupled
        levels = [TIE_LEVEL[driver_cell]] if driver_cell in TIE_LEVEL else ["low", "high"]
        for quiet in levels:
            hold = holding.get((driver_cell, driver_pin, quiet))
            if hold is None:
                report_rows.append((level.name, net.name, quiet, f"no holding resistance for {driver_cell}/{driver_pin}",
                                    coupled, 0, "FAIL"))
                faults += 1
                continue
            limit = outside_margin if outside else math.inf
            setter = "outside" if outside else ""
            missing = []
            for instance, pin, cell in receivers:
                margin = margins.get((cell, pin, quiet))
                if margin is None:
                    missing.append(f"{cell}/{pin}")
                    continue
                if margin < limit:
                    limit, setter = margin, f"{cell}/{pin}"
            if missing:
                report_rows.append((level.name, net.name, quiet, "no margin for " + ", ".join(sorted(set(missing))),
                                    coupled, 0, "FAIL"))
                faults += 1
                continue
            if limit == math.inf:
                continue

            # First filter: charge sharing, with no holding driver
            share = coupled / total
            if share <= limit:
                report_rows.append((level.name, net.name, quiet, setter, coupled, share, "share", limit))
                continue

            # Bound with the holding driver and wire, and each aggressor's fastest transition
            ohms = hold + resistance
            bound = 0.0
            for (owner, aggressor), value in coupling.items():
                if owner in ("top", "lane"):
                    slew = level.slews.get(aggressor, "missing")
                else:
                    slew = level.lane_slews.get(aggressor, "missing")
                if aggressor.startswith("?"):
                    slew = "missing"
                if slew is None:
                    continue
                if slew == "missing":
                    slew = untimed_slew
                ramp = max(slew, 1e-3) * 1e-9
                tau = ohms * total * 1e-12
                bound += ohms * value * 1e-12 / ramp * (1 - math.exp(-ramp / tau))
            verdict = "bound" if bound <= limit else "FAIL"
            if bound > limit:
                faults += 1
            report_rows.append((level.name, net.name, quiet, setter, coupled, bound, verdict, limit))
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lane-spef", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--lane-slews", nargs="+", required=True)
    parser.add_argument("--top-slews", nargs="+", required=True)
    parser.add_argument("--margins", required=True)
    parser.add_argument("--holding", required=True)
    parser.add_argument("--cap-scale", type=float, required=True)
    parser.add_argument("--port-driver", nargs=2, default=["sg13g2_buf_4", "X"], metavar=("CELL", "PIN"))
    parser.add_argument("--report", required=True)
    parser.add_argument("--worst", type=int, default=20)
    args = parser.parse_args()

    margins = read_table(args.margins, ("cell", "pin", "quiet"), "margin")
    holding = read_table(args.holding, ("cell", "pin", "level"), "resistance_ohm")
    outside_margin = min(margins.values())
    lane_nets, lane_unresolved = read_spef(args.lane_spef, args.cap_scale)
    top_nets, top_unresolved = read_spef(args.top_spef, args.cap_scale)
    lane_slews = read_slews(args.lane_slews)
    top_slews = read_slews(args.top_slews)
    timed = [value for value in list(lane_slews.values()) + list(top_slews.values()) if value is not None]
    if not timed:
        print("FAIL no net has a timed driver")
        return 1
    untimed_slew = min(timed)

    rows = []
    faults = 0
    faults += judge(Level("rgc_lane", lane_nets, lane_slews), margins, holding, args.port_driver, outside_margin,
                    untimed_slew, rows)
    faults += judge(Level("rgc_top", top_nets, top_slews, lane_nets, lane_slews), margins, holding, args.port_driver,
                    outside_margin, untimed_slew, rows)

    with open(args.report, "w") as report:
        report.write("level,net,quiet,set_by,coupling_ff,glitch,judged_by,margin\n")
        for row in rows:
            level, name, quiet, setter, coupled, glitch, verdict = row[:7]
            margin = row[7] if len(row) > 7 else ""
            report.write(f"{level},{name},{quiet},{setter},{1000 * coupled:.3f},{glitch:.4f},{verdict},{margin}\n")

    for level in ("rgc_lane", "rgc_top"):
        judged = [row for row in rows if row[0] == level]
        by_share = sum(1 for row in judged if row[6] == "share")
        by_bound = sum(1 for row in judged if row[6] == "bound")
        failed = [row for row in judged if row[6] == "FAIL"]
        print(f"noise {level}: {len(judged)} net levels judged, {by_share} within their margin by charge sharing, "
              f"{by_bound} by the bound with the holding driver, {len(failed)} over or not judged")
        worst = sorted((row for row in judged if len(row) > 7), key=lambda row: row[5] - row[7], reverse=True)
        for row in worst[:args.worst]:
            level_name, name, quiet, setter, coupled, glitch, verdict, margin = row
            print(f"  {name} quiet {quiet}: coupling {1000 * coupled:.1f} fF, glitch {glitch:.3f} of the supply "
                  f"({verdict}), margin {margin:.3f} ({setter})")
        for row in failed[:args.worst]:
            if len(row) == 7:
                print(f"  FAIL {row[1]} {row[2]}: {row[3]}")
    print(f"unresolved coupling nodes: {lane_unresolved} in the lane, {top_unresolved} at the top, "
          f"taken as aggressors at the fastest transition ({untimed_slew:.3f} ns)")
    if faults:
        print(f"noise check: FAIL, {faults} net levels over their margin or not judged")
        return 1
    print("noise check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
