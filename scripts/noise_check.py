#!/usr/bin/env python3
"""Crosstalk noise on quiet nets: a bound on the glitch that a net's neighbours couple onto it while
its driver holds it, against the noise margin of the cells that receive it. doc/checks.rst derives
the bound and each refinement of it."""

import argparse
import collections
import csv
import heapq
import math
import os
import re
import sys
import time

# One thread: the sums are small, and the machine is shared
for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ[variable] = "1"

import numpy  # noqa: E402

TIE_LEVEL = {"sg13g2_tiehi": "high", "sg13g2_tielo": "low"}
NOT_RECEIVERS = {"sg13g2_antennanp"}
LANES = ("u_lane0", "u_lane1", "u_lane2", "u_lane3")
STEPS = ("unrefined", "per point", "curves", "coupling site", "windows")
LONG_NET_PF = 0.1


def plain(name):
    return name.replace("\\", "")


def fail(message):
    raise SystemExit(f"FAIL {message}")


class Net:
    __slots__ = ("name", "ground", "node_ground", "coupling", "resistors", "drivers", "receivers", "port",
                 "pins", "_tree")

    def __init__(self, name):
        self.name = name
        self.ground = 0.0
        self.node_ground = collections.Counter()
        self.coupling = []
        self.resistors = []
        self.drivers = []
        self.receivers = []
        self.port = None
        self.pins = set()
        self._tree = None

    @property
    def resistance(self):
        return sum(value for _, _, value in self.resistors)

    def root(self):
        if self.port and self.port[1] == "I":
            return self.port[0]
        for instance, pin, _ in self.drivers:
            return f"{instance}:{pin}"
        return None

    def tree(self, root=None):
        """Path resistance from the root to every node, and whether the network has a loop. The
        shortest path is taken where there is a loop, which still bounds the driving-point resistance."""
        if root is None and self._tree is not None:
            return self._tree
        start = root or self.root()
        adjacent = collections.defaultdict(list)
        for a, b, value in self.resistors:
            adjacent[a].append((b, value))
            adjacent[b].append((a, value))
        nodes = set(adjacent) | set(self.node_ground)
        distance = {}
        parent = {}
        if start is not None:
            heap = [(0.0, start, None)]
            while heap:
                length, node, previous = heapq.heappop(heap)
                if node in distance:
                    continue
                distance[node] = length
                parent[node] = previous
                for other, value in adjacent[node]:
                    if other not in distance:
                        heapq.heappush(heap, (length + value, other, node))
        loop = len(self.resistors) > max(len(nodes) - 1, 0)
        result = (distance, parent, loop)
        if root is None:
            self._tree = result
        return result


def canonical(token, names):
    key, separator, tail = token.rpartition(":")
    if separator:
        return f"{names.get(key, plain(key))}:{tail}"
    return names.get(token, plain(token))


def read_spef(path, cap_scale):
    """Nets of a SPEF with every node's grounded capacitance and each coupling capacitor at its two
    nodes, in pF times cap_scale, the resistor network in ohms, and the pins as (instance, pin, cell)."""
    names = {}
    nets = {}
    pin_net = {}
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
                    fail(f"{path}:{number}: capacitance unit {line.strip()}")
                continue
            if line.startswith("*R_UNIT") and line.split()[2].upper() != "OHM":
                fail(f"{path}:{number}: resistance unit {line.strip()}")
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
                    net.pins.add(net.port[0])
                    continue
                if fields[0] == "*I":
                    instance, pin = fields[1].rsplit(":", 1)
                    instance = names.get(instance, plain(instance))
                    cell = fields[fields.index("*D") + 1] if "*D" in fields else None
                    entry = (instance, pin, cell)
                    (net.drivers if fields[2] == "O" else net.receivers).append(entry)
                    pin_net[f"{instance}:{pin}"] = net.name
                    net.pins.add(f"{instance}:{pin}")
                    continue
                fail(f"{path}:{number}: unparsed connection: {line.strip()}")
            if section == "cap":
                if len(fields) == 3:
                    value = float(fields[2])
                    net.ground += value
                    net.node_ground[canonical(fields[1], names)] += value
                elif len(fields) == 4:
                    net.coupling.append((canonical(fields[1], names), canonical(fields[2], names), float(fields[3])))
                else:
                    fail(f"{path}:{number}: unparsed capacitance: {line.strip()}")
                continue
            if section == "res":
                if len(fields) != 4:
                    fail(f"{path}:{number}: unparsed resistance: {line.strip()}")
                net.resistors.append((canonical(fields[1], names), canonical(fields[2], names), float(fields[3])))
    if unit is None:
        fail(f"{path}: no *C_UNIT line")

    # Each capacitor as (own node, other net, other node, value); the own node is the one of this net
    scale = unit * cap_scale
    unresolved = 0
    for net in nets.values():
        net.ground *= scale
        for node in net.node_ground:
            net.node_ground[node] *= scale
        resolved = []
        for first, second, value in net.coupling:
            if not owns(net, first) and owns(net, second):
                first, second = second, first
            other = pin_net.get(second)
            if other is None:
                key, _, _ = second.rpartition(":")
                other = key if key in nets else None
            if other is None:
                unresolved += 1
                other = "?" + second
            resolved.append((first, other, second, value * scale))
        net.coupling = resolved
    return nets, unresolved, pin_net


def owns(net, node):
    return node in net.pins or node.rpartition(":")[0] == net.name


def read_slews(paths):
    """Fastest driver transition of each net over the modes' files, in ns; None where no mode times
    the net's driver."""
    slews = {}
    for path in paths:
        with open(path) as table:
            for number, line in enumerate(table, 1):
                fields = line.split()
                if len(fields) != 2:
                    fail(f"{path}:{number}: unparsed line: {line.strip()}")
                name = plain(fields[0])
                if fields[1] == "none":
                    slews.setdefault(name, None)
                    continue
                value = float(fields[1])
                previous = slews.get(name)
                slews[name] = value if previous is None else min(previous, value)
    return slews


def bus_pins(pin):
    bus = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", pin)
    if not bus:
        return [pin]
    name, high, low = bus.group(1), int(bus.group(2)), int(bus.group(3))
    return [f"{name}[{bit}]" for bit in range(min(low, high), max(low, high) + 1)]


def csv_rows(path, header):
    """Rows of a table of noise/ whose header must be exactly the given one."""
    try:
        with open(path) as handle:
            lines = [(number, line) for number, line in enumerate(handle, 1)
                     if not line.startswith("#") and line.strip()]
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    if not lines:
        fail(f"{path}: no rows")
    found = lines[0][1].strip().split(",")
    if found != header:
        fail(f"{path}:{lines[0][0]}: header {','.join(found)}, expected {','.join(header)}")
    for number, row in zip((number for number, _ in lines[1:]), csv.reader(line for _, line in lines[1:])):
        if len(row) != len(header):
            fail(f"{path}:{number}: unparsed line: {','.join(row)}")
        yield number, dict(zip(header, row))


def read_points(path, key_fields, value_field, header):
    """A per-point table: key -> {point: value}, with every key at every point."""
    table = collections.defaultdict(dict)
    for number, row in csv_rows(path, header):
        try:
            value = float(row[value_field])
        except ValueError:
            fail(f"{path}:{number}: {value_field} {row[value_field]!r} is no number")
        for pin in bus_pins(row["pin"]):
            key = tuple(pin if field == "pin" else row[field] for field in key_fields)
            if row["point"] in table[key]:
                fail(f"{path}:{number}: {'/'.join(key)} twice at {row['point']}")
            table[key][row["point"]] = value
    points = sorted(set().union(*(set(values) for values in table.values())))
    for key, values in table.items():
        if len(values) != len(points):
            missing = sorted(set(points) - set(values))
            fail(f"{path}: {'/'.join(key)} has no row at {len(missing)} of {len(points)} points, such as {missing[0]}")
    return table, points


def read_curves(path, margins, points, tolerance):
    """Rejection curves: key -> (widths in ps, heights at every point and width). The reader refuses
    a curve that rises with width, and one whose widest width stands above the DC margin by more than
    the tolerance, since the DC margin is taken beyond the widest width."""
    rows = collections.defaultdict(dict)
    for number, row in csv_rows(path, ["cell", "pin", "quiet", "point", "width_ps", "height", "condition"]):
        try:
            width, height = float(row["width_ps"]), float(row["height"])
        except ValueError:
            fail(f"{path}:{number}: unparsed width or height")
        if width <= 0 or not 0 <= height <= 1:
            fail(f"{path}:{number}: width {width} ps or height {height} out of range")
        for pin in bus_pins(row["pin"]):
            rows[(row["cell"], pin, row["quiet"])].setdefault(row["point"], {})[width] = height
    curves = {}
    rising = [0]
    unmeasured = [0]
    for key, by_point in rows.items():
        if key not in margins:
            fail(f"{path}: {'/'.join(key)} has a curve and no DC margin")
        unknown = sorted(set(by_point) - set(points))
        if unknown:
            fail(f"{path}: {'/'.join(key)} has a curve at {unknown[0]}, which the margins do not have")
        widths = sorted(next(iter(by_point.values())))
        heights = numpy.empty((len(points), len(widths)))
        for index, point in enumerate(points):
            # A point without a curve keeps its DC margin at every width
            if point not in by_point:
                heights[index] = margins[key][point]
                unmeasured[0] += 1
                continue
            curve = by_point[point]
            if sorted(curve) != widths:
                fail(f"{path}: {'/'.join(key)} at {point} has widths {sorted(curve)}, others {widths}")
            values = [curve[width] for width in widths]
            dc = margins[key][point]
            if values[-1] > dc + tolerance:
                fail(f"{path}: {'/'.join(key)} at {point} stands at {values[-1]} at its widest width "
                     f"{widths[-1]:g} ps, above its DC margin {dc}")
            rising[0] += sum(1 for narrow, wide in zip(values, values[1:]) if wide > narrow)
            heights[index] = values
        curves[key] = (numpy.array(widths), heights)
    if unmeasured[0]:
        print(f"curves: {unmeasured[0]} pins, levels and points without a curve keep their DC margin")
    if rising[0]:
        print(f"curves: {rising[0]} steps between two widths rise with width, taken at the narrower width's height")
    return curves


def read_windows(folder, modes, corners):
    """Switching windows per mode: net -> {"timed": [(clock, period, start, end)], "always": bool,
    "constant": bool}, each window from the fast corner's earliest to the slow corner's latest
    arrival plus the largest slew."""
    header = ["net", "clock", "period_ns", "early_ns", "late_ns", "slew_ns"]
    windows = {}
    for mode in modes:
        by_net = collections.defaultdict(lambda: {"early": {}, "late": {}, "slew": {}, "always": False, "constant": 0})
        for corner in corners:
            path = f"{folder}/{mode}_{corner}.csv"
            try:
                handle = open(path)
            except OSError:
                fail(f"{path} is missing")
            with handle:
                lines = handle.readlines()
            if not lines or lines[0].strip().split(",") != header:
                fail(f"{path}:1: header is not {','.join(header)}")
            for number, line in enumerate(lines[1:], 2):
                fields = line.strip().split(",")
                if len(fields) != len(header):
                    fail(f"{path}:{number}: unparsed line: {line.strip()}")
                name, clock = plain(fields[0]), fields[1]
                entry = by_net[name]
                if clock in ("untimed", "any"):
                    entry["always"] = True
                    continue
                if clock == "constant":
                    entry["constant"] += 1
                    continue
                try:
                    period, early, late, slew = (float(value) for value in fields[2:])
                except ValueError:
                    fail(f"{path}:{number}: unparsed times: {line.strip()}")
                if late < early or period <= 0:
                    fail(f"{path}:{number}: window {early} to {late} ns on a period of {period} ns")
                key = (clock, period)
                if corner == corners[-1]:
                    entry["early"][key] = min(early, entry["early"].get(key, early))
                if corner == corners[0]:
                    entry["late"][key] = max(late, entry["late"].get(key, late))
                entry["slew"][key] = max(slew, entry["slew"].get(key, slew))
                entry.setdefault("corner_rows", set()).add(corner)
        windows[mode] = by_net
    return windows


def case_ports(paths):
    """Ports that the modes' case analysis holds at different values, or holds in some modes only."""
    values = collections.defaultdict(set)
    modes = 0
    for path in paths:
        modes += 1
        seen = set()
        with open(path) as sdc:
            for line in sdc:
                match = re.match(r"\s*set_case_analysis\s+(\S+)\s+\[get_ports\s+\{?([^\]\}]+)\}?\]", line)
                if match:
                    for port in match.group(2).split():
                        values[port].add(match.group(1))
                        seen.add(port)
        for port in values:
            if port not in seen:
                values[port].add("free")
    return sorted(port for port, held in values.items() if len(held) > 1)


def receiver_class(cell, pin):
    if cell and cell.startswith("sg13g2_sdfrbp"):
        return {"CLK": "clock", "RESET_B": "async"}.get(pin, "data")
    if cell and cell.startswith("sg13g2_slgcp"):
        return "gate"
    if cell and cell.startswith("RM_"):
        return "clock" if pin.endswith("CLK") else "sram"
    return "logic"


def sequential(cell):
    return bool(cell) and (cell.startswith(("sg13g2_sdfrbp", "sg13g2_slgcp", "RM_", "sg13g2_dfrbp")))


def cones(nets, pin_net, seeds_forward, clock_like_extra):
    """Nets that the mode changes switch (forward from the seed nets through combinational cells)
    and nets whose glitch reaches a clock, asynchronous or clock-gate pin (backward through them)."""
    outputs = collections.defaultdict(list)
    inputs = collections.defaultdict(list)
    for net in nets.values():
        for instance, pin, cell in net.drivers:
            outputs[instance].append(net.name)
        for instance, pin, cell in net.receivers:
            if not sequential(cell) and cell != "rgc_lane":
                inputs[instance].append(net.name)
    switched = set()
    queue = collections.deque(name for name in seeds_forward if name in nets)
    while queue:
        name = queue.popleft()
        if name in switched:
            continue
        switched.add(name)
        for instance, pin, cell in nets[name].receivers:
            if not sequential(cell) and cell != "rgc_lane":
                queue.extend(outputs[instance])
    clock_like = set()
    queue = collections.deque(name for name, net in nets.items()
                              if any(receiver_class(cell, pin) in ("clock", "async", "gate")
                                     for _, pin, cell in net.receivers) or name in clock_like_extra)
    while queue:
        name = queue.popleft()
        if name in clock_like:
            continue
        clock_like.add(name)
        for instance, pin, cell in nets[name].drivers:
            if not sequential(cell) and cell != "rgc_lane":
                queue.extend(inputs[instance])
    return switched, clock_like


def glitch(resistance, coupling, ramp, capacitance):
    """Peak of the lumped node for each point: resistance (points x 1 or scalar) in ohms, coupling in
    pF, ramp in ns, capacitance in pF; fraction of the supply."""
    ramp_s = numpy.maximum(ramp, 1e-3) * 1e-9
    tau = resistance * capacitance * 1e-12
    return resistance * coupling * 1e-12 / ramp_s * (1 - numpy.exp(-ramp_s / tau))


class Level:
    """One level's nets and slews, with the lanes' nets folded in at the top."""

    def __init__(self, name, nets, slews, pin_net, lane=None):
        self.name = name
        self.nets = nets
        self.slews = slews
        self.pin_net = pin_net
        self.lane = lane


class Tables:
    def __init__(self, margins, holding, curves, points, port_driver):
        self.margins = margins
        self.holding = holding
        self.curves = curves
        self.points = points
        self.port_driver = port_driver
        self.index = {point: index for index, point in enumerate(points)}
        self.margin_array = {key: numpy.array([values[point] for point in points]) for key, values in margins.items()}
        self.holding_array = {key: numpy.array([values[point] for point in points]) for key, values in holding.items()}
        self.outside = numpy.min(numpy.array(list(self.margin_array.values())), axis=0)


class Check:
    def __init__(self, args, tables, windows, modes, stretch, setup, hold, untimed_slew, edge_scale_ratio):
        self.args = args
        self.tables = tables
        self.windows = windows
        self.modes = modes
        self.stretch = stretch
        self.setup = setup
        self.hold = hold
        self.untimed_slew = untimed_slew
        self.edge_scale_ratio = edge_scale_ratio
        self.elmore_cache = {}
        self.interval_cache = {}
        self.top_pin_net = {}
        self.sites = collections.Counter()
        self.lumped_sites = collections.Counter()
        self.missing_windows = collections.Counter()
        self.loops = collections.Counter()

    # Aggressor edge at its coupling node
    def elmore(self, namespace_level, net, node):
        key = (namespace_level.name, net.name)
        delays = self.elmore_cache.get(key)
        if delays is None:
            distance, parent, loop = net.tree()
            delays = {}
            if not loop and distance:
                children = collections.defaultdict(list)
                for child, up in parent.items():
                    if up is not None:
                        children[up].append(child)
                order = [root for root, up in parent.items() if up is None]
                for name in order:
                    order.extend(children[name])
                downstream = {}
                for name in reversed(order):
                    downstream[name] = net.node_ground.get(name, 0.0) + sum(downstream[c] for c in children[name])
                resistor = {}
                for a, b, value in net.resistors:
                    resistor[(a, b)] = resistor[(b, a)] = value
                for name in order:
                    up = parent[name]
                    delays[name] = 0.0 if up is None else \
                        delays[up] + resistor[(up, name)] * downstream[name] * self.edge_scale_ratio * 1e-3
            else:
                self.loops[namespace_level.name] += 1
            self.elmore_cache[key] = delays
        return delays.get(node, 0.0)

    def lookup(self, mode, name, lane_namespace, top_pin_net):
        """Window entries of one net in one mode; a lane net takes the union over the four lanes, and a
        lane port net that the flat design names by its top net takes that net's."""
        table = self.windows[mode]
        if not lane_namespace:
            entries = [table[name]] if name in table else []
        else:
            entries = [table[f"{lane}/{name}"] for lane in LANES if f"{lane}/{name}" in table]
            if not entries and top_pin_net:
                entries = [table[top_pin_net[f"{lane}:{name}"]] for lane in LANES
                           if f"{lane}:{name}" in top_pin_net and top_pin_net[f"{lane}:{name}"] in table]
        return entries

    def intervals(self, mode, name, lane_namespace, top_pin_net):
        key = (mode, name, lane_namespace)
        if key not in self.interval_cache:
            self.interval_cache[key] = self.find_intervals(mode, name, lane_namespace, top_pin_net)
        return self.interval_cache[key]

    def find_intervals(self, mode, name, lane_namespace, top_pin_net):
        entries = self.lookup(mode, name, lane_namespace, top_pin_net)
        if not entries:
            self.missing_windows[(mode, ("lane " if lane_namespace else "") + name)] += 1
            return None
        timed = []
        always = False
        constant = True
        for entry in entries:
            always = always or entry["always"]
            keys = set(entry["early"]) | set(entry["late"])
            if keys or entry["always"] or not entry["constant"]:
                constant = False
            for key in keys:
                early = entry["early"].get(key, entry["late"].get(key))
                late = entry["late"].get(key, entry["early"].get(key))
                late = late + self.stretch * max(late, 0.0)
                slew = entry["slew"].get(key, 0.0)
                timed.append((key[0], key[1], early - slew, late + slew))
        return timed, always, constant


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lane-spef", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--lane-slews", nargs="+", required=True)
    parser.add_argument("--top-slews", nargs="+", required=True)
    parser.add_argument("--margins", required=True)
    parser.add_argument("--holding", required=True)
    parser.add_argument("--curves")
    parser.add_argument("--windows", help="folder of <mode>_<corner>.csv")
    parser.add_argument("--modes", nargs="+", default=["func", "bist", "shift"])
    parser.add_argument("--lane-sdc", nargs="+", default=[])
    parser.add_argument("--top-sdc", nargs="+", default=[])
    parser.add_argument("--cap-scale", type=float, required=True)
    parser.add_argument("--edge-cap-scale", type=float, required=True)
    parser.add_argument("--window-stretch", type=float, default=0.0)
    parser.add_argument("--setup", type=float, default=0.0)
    parser.add_argument("--hold", type=float, default=0.0)
    parser.add_argument("--curve-tolerance", type=float, default=0.01)
    parser.add_argument("--port-driver", nargs=2, default=["sg13g2_buf_4", "X"], metavar=("CELL", "PIN"))
    parser.add_argument("--report", required=True)
    parser.add_argument("--worst", type=int, default=20)
    parser.add_argument("--watch", nargs="*", default=[], help="nets whose verdicts are printed")
    args = parser.parse_args()
    started = time.time()

    # Tables
    margins, margin_points = read_points(args.margins, ("cell", "pin", "quiet"), "margin",
                                         ["cell", "pin", "quiet", "point", "margin", "condition"])
    holding, holding_points = read_points(args.holding, ("cell", "pin", "level"), "resistance_ohm",
                                          ["cell", "pin", "level", "point", "resistance_ohm", "condition"])
    if margin_points != holding_points:
        fail(f"{args.margins} and {args.holding} have different points "
             f"({len(margin_points)} against {len(holding_points)})")
    points = margin_points
    curves = read_curves(args.curves, margins, points, args.curve_tolerance) if args.curves else {}
    tables = Tables(margins, holding, curves, points, args.port_driver)
    if tuple(args.port_driver) + ("low",) not in tables.holding_array:
        fail(f"no holding resistance for the port driver {'/'.join(args.port_driver)}")
    print(f"tables: {len(margins)} margins, {len(holding)} holding resistances, {len(curves)} curves "
          f"({len(set(margins) - set(curves))} pins and levels on their DC margin alone), {len(points)} points")

    # Windows, and every mode's constraints for the changes between modes
    windows = None
    if args.windows and (len(args.lane_sdc) != len(args.modes) or len(args.top_sdc) != len(args.modes)):
        fail(f"windows in {len(args.modes)} modes need each mode's constraints for both levels")
    if args.windows:
        windows = read_windows(args.windows, args.modes, ["slow", "fast"])

    # Layouts
    lane_nets, lane_unresolved, lane_pin_net = read_spef(args.lane_spef, args.cap_scale)
    top_nets, top_unresolved, top_pin_net = read_spef(args.top_spef, args.cap_scale)
    lane_slews = read_slews(args.lane_slews)
    top_slews = read_slews(args.top_slews)
    timed = [value for value in list(lane_slews.values()) + list(top_slews.values()) if value is not None]
    if not timed:
        print("FAIL no net has a timed driver")
        return 1
    untimed_slew = min(timed)

    check = Check(args, tables, windows, args.modes, args.window_stretch, args.setup, args.hold, untimed_slew,
                  args.edge_cap_scale / args.cap_scale)
    lane = Level("rgc_lane", lane_nets, lane_slews, lane_pin_net)
    top = Level("rgc_top", top_nets, top_slews, top_pin_net, lane)
    check.top_pin_net = top_pin_net

    # Mode changes: nets that case analysis holds in each mode but that switch between modes
    changing_lane = case_ports(args.lane_sdc)
    changing_top = case_ports(args.top_sdc)
    lane.switched, lane.clock_like = cones(lane_nets, lane_pin_net,
                                           [lane_pin_net.get(port, port) for port in changing_lane], set())
    lane_ports = {net.port[0]: net for net in lane_nets.values() if net.port}
    folded_clock_like = {net.name for net in top_nets.values()
                         if any(cell == "rgc_lane" and lane_ports.get(pin) is not None
                                and lane_ports[pin].name in lane.clock_like for _, pin, cell in net.drivers + net.receivers)}
    top.switched, top.clock_like = cones(top_nets, top_pin_net,
                                         [top_pin_net.get(port, port) for port in changing_top], folded_clock_like)
    print(f"mode changes: {', '.join(changing_lane) or 'none'} in the lane ({len(lane.switched)} nets), "
          f"{', '.join(changing_top) or 'none'} at the top ({len(top.switched)} nets); nets that reach a clock, "
          f"asynchronous or clock-gate pin: {len(lane.clock_like)} and {len(top.clock_like)}")

    rows = []
    faults = 0
    faults += judge(check, lane, rows)
    faults += judge(check, top, rows)
    elapsed = time.time() - started
    return report(args, check, rows, faults, elapsed, lane_unresolved, top_unresolved, untimed_slew)


def net_class(level, net, parts):
    if net.port:
        return "lane port" if level.name == "rgc_lane" else "top port"
    if level.name == "rgc_lane":
        return "lane logic"
    capacitance = sum(part.ground + sum(value for _, _, _, value in part.coupling) for _, part in parts)
    return "top long" if capacitance >= LONG_NET_PF else "top logic"


def judge(check, level, rows):
    """Judges every net of a level at every step; returns the count of net levels over their margin
    after the last step, or not judged."""
    tables = check.tables
    lane = level.lane
    lane_ports = {net.port[0]: net for net in lane.nets.values() if net.port} if lane else {}
    top_pin_net = check.top_pin_net
    faults = 0
    for net in level.nets.values():
        # The net's parts: its own and, at the top, each lane port net that it reaches
        parts = [(None, net)]
        drivers = [(None, entry) for entry in net.drivers if entry[2] != "rgc_lane"]
        receivers = [(None, entry) for entry in net.receivers
                     if entry[2] not in NOT_RECEIVERS and entry[2] != "rgc_lane"]
        broken = None
        for instance, pin, cell in net.drivers + net.receivers:
            if cell != "rgc_lane":
                continue
            inner = lane_ports.get(pin)
            if inner is None:
                broken = "no lane port net for " + pin
                continue
            parts.append(((instance, pin), inner))
            drivers += [((instance, pin), entry) for entry in inner.drivers]
            receivers += [((instance, pin), entry) for entry in inner.receivers if entry[2] not in NOT_RECEIVERS]
        if broken:
            rows.append(row(level, net, "-", broken))
            faults += 1
            continue
        if net.port and net.port[1] == "I":
            drivers.append((None, ("port", tables.port_driver[1], tables.port_driver[0])))
        outside = bool(net.port and net.port[1] == "O")
        coupling = [(owner, own, other, other_node, value) for owner, part in parts
                    for own, other, other_node, value in part.coupling]
        if not coupling:
            continue
        coupled = sum(entry[4] for entry in coupling)
        if not drivers:
            if not receivers and not outside:
                continue
            rows.append(row(level, net, "-", "no driver", coupled))
            faults += 1
            continue
        if len(drivers) > 1:
            rows.append(row(level, net, "-", f"{len(drivers)} drivers", coupled))
            faults += 1
            continue
        driver_owner, (driver_instance, driver_pin, driver_cell) = drivers[0]
        ground = sum(part.ground for _, part in parts)
        total = ground + coupled
        wire = sum(part.resistance for _, part in parts)
        kind = net_class(level, net, parts)

        # Path resistance from the driver to every node of every part
        site = site_resistance(level, net, parts, driver_owner, driver_instance, driver_pin)

        # Aggressors: each coupling with its driver's edge and the edge at its coupling node
        aggressors = []
        for owner, own, other, other_node, value in coupling:
            in_lane = owner is not None or level.name == "rgc_lane"
            owner_level = lane if owner is not None else level
            slews = owner_level.slews
            slew = "missing" if other.startswith("?") else slews.get(other, "missing")
            if slew is None:
                continue
            if slew == "missing":
                slew = check.untimed_slew
            aggressor_net = owner_level.nets.get(other)
            delay = check.elmore(owner_level, aggressor_net, other_node) if aggressor_net else 0.0
            ramp = max(slew, 1e-3)
            site_ramp = ramp / (1 - math.exp(-ramp / delay)) if delay > 1e-6 else ramp
            # The lumped node at the coupling site stands only where the victim's wire spreads the
            # charge over its capacitance within the aggressor's edge; elsewhere all wire stays in front.
            resistance_to_site = site.get((owner, own))
            if resistance_to_site is None or resistance_to_site * total > site_ramp * 1e3:
                resistance_to_site = wire
                check.lumped_sites[level.name] += 1
            check.sites[level.name] += 1
            switched = other in owner_level.switched
            aggressors.append((other, in_lane, value, ramp, site_ramp, resistance_to_site, switched))

        levels = [TIE_LEVEL[driver_cell]] if driver_cell in TIE_LEVEL else ["low", "high"]
        for quiet in levels:
            hold = tables.holding_array.get((driver_cell, driver_pin, quiet))
            if hold is None:
                rows.append(row(level, net, quiet, f"no holding resistance for {driver_cell}/{driver_pin}", coupled))
                faults += 1
                continue

            # Receivers with their class, margin and curve; an output port is held to the smallest margin
            limits = []
            missing = []
            for owner, (instance, pin, cell) in receivers:
                margin = tables.margin_array.get((cell, pin, quiet))
                if margin is None:
                    missing.append(f"{cell}/{pin}")
                    continue
                clock_net = None
                kind_of_pin = receiver_class(cell, pin)
                if kind_of_pin == "data":
                    pins = lane.pin_net if owner is not None else level.pin_net
                    clock_net = (owner is not None or level.name == "rgc_lane", pins.get(f"{instance}:CLK"))
                limits.append((f"{cell}/{pin}", kind_of_pin, margin, tables.curves.get((cell, pin, quiet)), clock_net))
            if outside:
                limits.append(("outside", "outside", tables.outside, None, None))
            if missing:
                rows.append(row(level, net, quiet, "no margin for " + ", ".join(sorted(set(missing))), coupled))
                faults += 1
                continue
            if not limits:
                continue
            clock_like = net.name in level.clock_like or any(
                part.name in lane.clock_like for owner, part in parts if owner is not None) if lane else \
                net.name in level.clock_like

            result = judge_levels(check, level, net, quiet, kind, hold, wire, total, coupled, aggressors, limits,
                                  clock_like, top_pin_net)
            if result["final"] == "FAIL":
                faults += 1
            rows.append(result)
    return faults


def site_resistance(level, net, parts, driver_owner, driver_instance, driver_pin):
    """Resistance from the driver to each node, over the net's own network and the lane port nets
    joined at their lane pins: {(owner, node): ohms}."""
    graph = collections.defaultdict(list)
    for owner, part in parts:
        for a, b, value in part.resistors:
            graph[(owner, a)].append(((owner, b), value))
            graph[(owner, b)].append(((owner, a), value))
        if owner is not None:
            instance, pin = owner
            graph[(None, f"{instance}:{pin}")].append(((owner, pin), 0.0))
            graph[(owner, pin)].append(((None, f"{instance}:{pin}"), 0.0))
    if driver_instance == "port":
        start = (None, net.port[0])
    else:
        start = (driver_owner, f"{driver_instance}:{driver_pin}")
    distance = {}
    heap = [(0.0, start)]
    while heap:
        length, node = heapq.heappop(heap)
        if node in distance:
            continue
        distance[node] = length
        for other, value in graph[node]:
            if other not in distance:
                heapq.heappush(heap, (length + value, other))
    return distance


def row(level, net, quiet, reason, coupled=0.0):
    return {"level": level.name, "net": net.name, "quiet": quiet, "reason": reason, "coupling": coupled,
            "verdicts": ["FAIL"] * len(STEPS), "final": "FAIL"}


def curve_limit(margin, curve, widths_ps):
    """Tolerated height at each point for a glitch of the given width: the curve at the next wider
    measured width, or at the next narrower one where the curve rises between the two, and the DC
    margin (or the widest width's height, if lower) beyond the widest."""
    if curve is None:
        return margin
    widths, heights = curve
    index = numpy.searchsorted(widths, widths_ps, side="left")
    rows = numpy.arange(len(margin))
    table = numpy.concatenate([heights, numpy.minimum(margin, heights[:, -1])[:, None]], axis=1)
    wider = table[rows, index]
    narrower = table[rows, numpy.maximum(index - 1, 0)]
    return numpy.minimum(wider, narrower)


def judge_levels(check, level, net, quiet, kind, hold, wire, total, coupled, aggressors, limits, clock_like,
                 top_pin_net):
    tables = check.tables
    verdicts = []
    notes = {}
    count = len(aggressors)
    values = numpy.array([entry[2] for entry in aggressors]) if count else numpy.zeros(0)
    ramps = numpy.array([entry[3] for entry in aggressors]) if count else numpy.zeros(0)
    site_ramps = numpy.array([entry[4] for entry in aggressors]) if count else numpy.zeros(0)
    site_ohms = numpy.array([entry[5] for entry in aggressors]) if count else numpy.zeros(0)
    share = coupled / total
    lowest = min(float(numpy.min(limit[2])) for limit in limits)
    lowest_curve = min([float(numpy.min(limit[3][1])) for limit in limits if limit[3] is not None] + [lowest])
    setter_dc = min(limits, key=lambda limit: float(numpy.min(limit[2])))[0]

    # Charge sharing: no step can give more than the share, so a net under every limit passes all
    result = {"level": level.name, "net": net.name, "quiet": quiet, "class": kind, "coupling": coupled,
              "share": share, "reason": ""}
    if share <= min(lowest, lowest_curve):
        result.update(verdicts=["share"] * len(STEPS), final="share", glitch=share, limit=lowest, point="",
                      mode="", setter=setter_dc, width=0.0, dominant="")
        return result

    # Unrefined: each quantity at its own worst point, all wire in front, edges at the drivers
    worst_hold = float(numpy.max(hold))
    ohms = worst_hold + wire
    peaks = glitch(ohms, values, ramps, total)
    peak = float(peaks.sum())
    limit0 = min(float(numpy.min(limit[2])) for limit in limits)
    verdicts.append("bound" if peak <= limit0 else "FAIL")
    unrefined = (peak, limit0)

    # Per point: holding resistance and margins of the same point
    ohms_p = (hold + wire)[:, None]
    peaks_p = glitch(ohms_p, values[None, :], ramps[None, :], total)
    peak_p = peaks_p.sum(axis=1)
    limit_p = numpy.min(numpy.array([limit[2] for limit in limits]), axis=0)
    verdicts.append("bound" if numpy.all(peak_p <= limit_p) else "FAIL")

    # Curves: the glitch's equivalent rectangular width R * sum(Cc) / peak
    width_p = ohms_p[:, 0] * values.sum() * 1e-12 / numpy.maximum(peak_p, 1e-12) * 1e12
    limit_c = numpy.min(numpy.array([curve_limit(limit[2], limit[3], width_p) for limit in limits]), axis=0)
    verdicts.append("bound" if numpy.all(peak_p <= limit_c) else "FAIL")

    # Coupling site: resistance to each coupling node, and each aggressor's edge there
    ohms_s = hold[:, None] + site_ohms[None, :]
    peaks_s = glitch(ohms_s, values[None, :], site_ramps[None, :], total)
    areas_s = ohms_s * values[None, :] * 1e-12
    peak_s = peaks_s.sum(axis=1)
    width_s = areas_s.sum(axis=1) / numpy.maximum(peak_s, 1e-12) * 1e12
    limit_s = numpy.min(numpy.array([curve_limit(limit[2], limit[3], width_s) for limit in limits]), axis=0)
    site_ok = numpy.all(peak_s <= limit_s)
    verdicts.append("bound" if site_ok else "FAIL")

    # Windows
    coupling_peaks, coupling_names = peaks_s, None
    final_peak, final_limit, final_width, final_mode, final_point, dominant = peak_s, limit_s, width_s, "", None, None
    chosen = list(range(count))
    if check.windows is None:
        verdicts.append(verdicts[-1])
        margin_left = limit_s - peak_s
        final_point = int(numpy.argmin(margin_left))
        dominant = int(numpy.argmax(peaks_s[final_point])) if count else None
    elif not site_ok:
        worst = None
        tau = (float(numpy.max(hold)) + wire) * total * 1e-3
        names = {}
        inverse = numpy.array([names.setdefault((entry[0], entry[1]), len(names)) for entry in aggressors])
        grouping = numpy.zeros((count, len(names)))
        grouping[numpy.arange(count), inverse] = 1.0
        net_peaks = peaks_s @ grouping
        net_areas = areas_s @ grouping
        net_aggressors = [None] * len(names)
        for index, entry in enumerate(aggressors):
            previous = net_aggressors[inverse[index]]
            net_aggressors[inverse[index]] = entry if previous is None or not previous[6] else previous
        for mode in check.modes:
            outcome = judge_mode(check, level, mode, net_aggressors, net_peaks, net_areas, limits, clock_like, tau,
                                 float(peak_s.max()), top_pin_net)
            if outcome is None:
                verdicts.append("FAIL")
                result.update(verdicts=verdicts, final="FAIL", glitch=peak, limit=limit0, point="", mode=mode,
                              setter="", width=0.0, dominant="", reason="no window for an aggressor or clock")
                result["unrefined"] = unrefined
                return result
            margin_left, peak_m, limit_m, width_m, chosen = outcome
            point = int(numpy.argmin(margin_left))
            if worst is None or margin_left[point] < worst[0]:
                worst = (margin_left[point], mode, point, peak_m, limit_m, width_m, chosen)
        _, final_mode, final_point, final_peak, final_limit, final_width, chosen = worst
        verdicts.append("bound" if worst[0] >= 0 else "FAIL")
        coupling_names = inverse
        aggressors, peaks_s, peak_s = net_aggressors, net_peaks, final_peak
        dominant = max(chosen, key=lambda index: peaks_s[final_point, index]) if chosen else None
    else:
        verdicts.append("bound")
        margin_left = limit_s - peak_s
        final_point = int(numpy.argmin(margin_left))
        dominant = int(numpy.argmax(peaks_s[final_point])) if count else None

    setter = min(limits, key=lambda limit: float(curve_limit(limit[2], limit[3], final_width)[final_point]))[0]
    glitch_value = float(final_peak[final_point])
    dominant_text = ""
    if dominant is not None:
        entry = aggressors[dominant]
        dominant_text = f"{'lane ' if entry[1] and level.name != 'rgc_lane' else ''}{entry[0]} " \
                        f"{float(peaks_s[final_point, dominant]) / max(float(peak_s[final_point]), 1e-12):.0%}"
    result.update(verdicts=verdicts, final=verdicts[-1], glitch=glitch_value, limit=float(final_limit[final_point]),
                  point=tables.points[final_point], mode=final_mode, setter=setter,
                  width=float(final_width[final_point]), dominant=dominant_text, unrefined=unrefined,
                  hold=float(hold[final_point]), wire=wire, total=total)

    # What would mend a net over its margin, at its worst point and with the aggressors that count there
    if verdicts[-1] == "FAIL":
        used = numpy.ones(count, dtype=bool) if coupling_names is None else numpy.isin(coupling_names, chosen)
        point_hold = float(hold[final_point])
        strong = tables.holding_array.get(tuple(tables.port_driver) + (quiet,))
        repeater_hold = float(strong[final_point]) if strong is not None else point_hold
        limits_at = [(limit[2][final_point:final_point + 1], None if limit[3] is None else
                      (limit[3][0], limit[3][1][final_point:final_point + 1])) for limit in limits]
        ground = total - coupled

        def mended(holding_ohms, coupling_scale, ground_scale):
            capacitance = ground * ground_scale + coupled * coupling_scale
            ohms = holding_ohms + site_ohms[used]
            peak_value = float(glitch(ohms, values[used] * coupling_scale, site_ramps[used], capacitance).sum())
            width_value = float((ohms * values[used] * coupling_scale).sum()) / max(peak_value, 1e-12)
            allowed = min(float(curve_limit(margin, curve, numpy.array([width_value]))[0]) for margin, curve in limits_at)
            return peak_value <= allowed

        result["mend"] = {
            "driver": mended(point_hold / 4, 1.0, 1.0),
            "spacing": mended(point_hold, 0.5, 1.0),
            "repeater": mended(min(point_hold, repeater_hold), 0.5, 0.5),
        }
    return result


def covering(moments, starts, ends, period):
    """Which windows (columns) cover which moments (rows), modulo the period."""
    span = ends - starts
    return ((moments[:, None] - starts[None, :]) % period <= span[None, :]) | (span[None, :] >= period)


def judge_mode(check, level, mode, aggressors, peaks, areas, limits, clock_like, tau, peak_all, top_pin_net):
    """The worst glitch of one mode over the receivers: aggressors add where their windows overlap, a
    data pin sees only what meets its capture's setup-to-hold window, and the nets that a mode change
    switches count at clock, asynchronous and clock-gate pins. Peak and area are each the largest over
    the moments, which bounds both."""
    count = len(aggressors)
    always = numpy.zeros(count, dtype=bool)
    change = numpy.zeros(count, dtype=bool)
    timed = collections.defaultdict(list)
    lowest = min(float(numpy.min(limit[2])) for limit in limits)
    tail = tau * math.log(max(peak_all / max(lowest, 1e-6), 1.0))
    for index, (name, in_lane, _, _, _, _, switched) in enumerate(aggressors):
        change[index] = switched
        found = check.intervals(mode, name, in_lane, top_pin_net)
        if found is None:
            if switched:
                continue
            return None
        windows, is_always, constant = found
        always[index] = is_always
        for clock, period, start, end in windows:
            timed[(clock, period)].append((index, start, end + tail))

    cache = {}
    best = None
    for label, kind_of_pin, margin, curve, clock_net in limits:
        capture = None
        if kind_of_pin == "data" and clock_net and clock_net[1]:
            found = check.intervals(mode, clock_net[1], clock_net[0], top_pin_net)
            if found is None:
                return None
            if found[0] and not found[1]:
                capture = tuple((clock, period, start - check.setup, end + check.hold)
                                for clock, period, start, end in found[0])
        counts_change = kind_of_pin in ("clock", "async", "gate") or (kind_of_pin != "data" and clock_like)
        key = (capture, counts_change)
        if key not in cache:
            base = always | (change & counts_change)
            chosen = set(numpy.nonzero(base)[0].tolist())
            total_peak = peaks[:, base].sum(axis=1)
            total_area = areas[:, base].sum(axis=1)
            for (clock, period), members in timed.items():
                members = [member for member in members if member[0] not in chosen]
                if not members:
                    continue
                indices = numpy.array([member[0] for member in members])
                starts = numpy.array([member[1] for member in members])
                ends = numpy.array([member[2] for member in members])
                moments = starts
                if capture is not None:
                    windows = [(start, end) for name, period_c, start, end in capture if (name, period_c) == (clock, period)]
                    if windows:
                        inside = numpy.zeros(len(starts), dtype=bool)
                        for start, end in windows:
                            inside |= covering(starts, numpy.array([start]), numpy.array([end]), period)[:, 0]
                        moments = numpy.concatenate([starts[inside], numpy.array([start for start, _ in windows])])
                # An aggressor with several windows (lanes, clocks' rows) counts once at a moment
                moments = numpy.unique(moments)
                order = numpy.argsort(indices, kind="stable")
                unique, first = numpy.unique(indices[order], return_index=True)
                cover = numpy.logical_or.reduceat(covering(moments, starts[order], ends[order], period), first, axis=1)
                cover = cover.astype(float)
                group_peaks = peaks[:, unique] @ cover.T
                group_areas = areas[:, unique] @ cover.T
                total_peak = total_peak + group_peaks.max(axis=1)
                total_area = total_area + group_areas.max(axis=1)
                chosen.update(unique[cover.any(axis=0)].tolist())
            cache[key] = (total_peak, total_area, sorted(chosen))
        total_peak, total_area, chosen = cache[key]
        width = total_area / numpy.maximum(total_peak, 1e-12) * 1e12
        limit = curve_limit(margin, curve, width)
        left = limit - total_peak
        point = int(numpy.argmin(left))
        if best is None or left[point] < best[0][int(numpy.argmin(best[0]))]:
            best = (left, total_peak, limit, width, chosen)
    return best


def report(args, check, rows, faults, elapsed, lane_unresolved, top_unresolved, untimed_slew):
    steps = len(STEPS)
    with open(args.report, "w") as out:
        out.write("level,net,quiet,class,coupling_ff,unrefined_glitch,unrefined_margin,"
                  + ",".join(step.replace(" ", "_") for step in STEPS)
                  + ",glitch,limit,point,mode,width_ps,set_by,dominant,reason\n")
        for entry in rows:
            unrefined = entry.get("unrefined", (entry.get("glitch", 0.0), entry.get("limit", 0.0)))
            out.write(",".join(str(value) for value in (
                entry["level"], entry["net"], entry["quiet"], entry.get("class", ""), f"{1000 * entry['coupling']:.3f}",
                f"{unrefined[0]:.4f}", f"{unrefined[1]:.4f}", *entry["verdicts"], f"{entry.get('glitch', 0):.4f}",
                f"{entry.get('limit', 0):.4f}", entry.get("point", ""), entry.get("mode", ""),
                f"{entry.get('width', 0):.0f}", entry.get("set_by", entry.get("setter", "")),
                entry.get("dominant", ""), entry["reason"])) + "\n")

    classes = ["lane logic", "lane port", "top logic", "top long", "top port"]
    for level in ("rgc_lane", "rgc_top"):
        judged = [entry for entry in rows if entry["level"] == level]
        by_share = sum(1 for entry in judged if entry["final"] == "share")
        over = [sum(1 for entry in judged if entry["verdicts"][step] == "FAIL") for step in range(steps)]
        unjudged = sum(1 for entry in judged if entry["reason"])
        print(f"noise {level}: {len(judged)} net levels judged, {by_share} within every limit by charge sharing, "
              f"{unjudged} not judged; over their margin or not judged: "
              + ", ".join(f"{count} {STEPS[step]}" for step, count in enumerate(over)))
        for kind in classes:
            members = [entry for entry in judged if entry.get("class") == kind]
            if not members:
                continue
            counts = [sum(1 for entry in members if entry["verdicts"][step] == "FAIL") for step in range(steps)]
            print(f"  {kind:10s} {len(members):6d} judged, over: " + " -> ".join(str(count) for count in counts))
        worst = sorted((entry for entry in judged if entry["final"] == "FAIL" and "unrefined" in entry),
                       key=lambda entry: entry["glitch"] - entry["limit"], reverse=True)
        for entry in worst[:args.worst]:
            print(f"  {entry['net']} quiet {entry['quiet']} ({entry['class']}): glitch {entry['glitch']:.3f} against "
                  f"{entry['limit']:.3f} ({entry['setter']}) at {entry['point']} {entry['mode']}, width "
                  f"{entry['width']:.0f} ps, unrefined {entry['unrefined'][0]:.3f} against {entry['unrefined'][1]:.3f}, "
                  f"dominant {entry['dominant']}")
        for entry in [entry for entry in judged if entry["reason"]][:args.worst]:
            print(f"  FAIL {entry['net']} {entry['quiet']}: {entry['reason']}")
    # Nets over their margin after every step, and what would mend them
    failing = [entry for entry in rows if entry["final"] == "FAIL" and "mend" in entry]
    for level in ("rgc_lane", "rgc_top"):
        mine = [entry for entry in failing if entry["level"] == level]
        if not mine:
            continue
        mends = {way: sum(1 for entry in mine if entry["mend"][way]) for way in ("driver", "spacing", "repeater")}
        none = sum(1 for entry in mine if not any(entry["mend"].values()))
        print(f"mending the {len(mine)} net levels of {level} over their margin: {mends['driver']} by a holding driver "
              f"four times stronger, {mends['spacing']} by spacing that halves their coupling, {mends['repeater']} "
              f"by a repeater halfway, {none} by none of these")
        for kind in sorted({entry["class"] for entry in mine}):
            members = [entry for entry in mine if entry["class"] == kind]
            counts = [sum(1 for entry in members if entry["mend"][way]) for way in ("driver", "spacing", "repeater")]
            print(f"  {kind:10s} {len(members):6d}: " + ", ".join(str(count) for count in counts)
                  + f", {sum(1 for entry in members if not any(entry['mend'].values()))}")
    for entry in rows:
        if entry["net"] in args.watch:
            unrefined = entry.get("unrefined", (0.0, 0.0))
            print(f"watch {entry['level']} {entry['net']} quiet {entry['quiet']}: "
                  + ", ".join(f"{step} {verdict}" for step, verdict in zip(STEPS, entry["verdicts"]))
                  + f"; glitch {entry.get('glitch', 0):.3f} against {entry.get('limit', 0):.3f} at {entry.get('point', '')} "
                  f"{entry.get('mode', '')}, dominant {entry.get('dominant', '')} {entry['reason']}")
    if check.missing_windows:
        missing = sorted(check.missing_windows)
        print(f"FAIL {len(missing)} nets without a window where one is needed, such as "
              + ", ".join(f"{name} ({mode})" for mode, name in missing[:5]))
    print("couplings whose victim wire is slower than the aggressor's edge, judged with all wire in front: "
          + ", ".join(f"{check.lumped_sites[level]} of {check.sites[level]} in {level}" for level in sorted(check.sites)))
    if check.loops:
        print("resistor networks with a loop, edges taken at their drivers: "
              + ", ".join(f"{count} in {level}" for level, count in check.loops.items()))
    print(f"unresolved coupling nodes: {lane_unresolved} in the lane, {top_unresolved} at the top, "
          f"taken as aggressors at the fastest transition ({untimed_slew:.3f} ns)")
    print(f"run time {elapsed:.0f} s")
    if faults or check.missing_windows:
        print(f"noise check: FAIL, {faults} net levels over their margin or not judged")
        return 1
    print("noise check: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
