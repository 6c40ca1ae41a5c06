# Supply current density and static drop at 1.25 times peak power, from sign-off's power grid files.

import argparse
import collections
import csv
import math
import re
import sys
import time
from pathlib import Path

import odb

SUPPLY_VOLTS = 1.2
SCALE = 1.25
DERATING = 0.6
RAILS = ("VDD", "VSS")

# Derated limits of the specification: mA per um of width, or per cut
DERATED = {
    "Metal1": 0.6, "Metal2": 1.2, "Metal3": 1.2, "Metal4": 1.2, "Metal5": 1.2,
    "TopMetal1": 9.0, "TopMetal2": 9.6,
    "Via1": 0.24, "Via2": 0.24, "Via3": 0.24, "Via4": 0.24, "TopVia1": 0.84, "TopVia2": 6.0,
}
CUT_BETWEEN = {
    ("Metal1", "Metal2"): "Via1", ("Metal2", "Metal3"): "Via2", ("Metal3", "Metal4"): "Via3",
    ("Metal4", "Metal5"): "Via4", ("Metal5", "TopMetal1"): "TopVia1", ("TopMetal1", "TopMetal2"): "TopVia2",
}

# Node positions are written to 0.1 nm, and the solver ties a via to the nearest node of each layer,
# which can lie a few um beyond the via's own outline on a rail, and up to about 6 um beyond the
# cuts of a via array under a 30 um TopMetal2 strap.
TOLERANCE = 0.0015
VIA_REACH = 8.0
BIN = 20.0


class CheckError(Exception):
    pass


def read_limits(lef_path):
    """The LEF's DCCURRENTDENSITY AVERAGE of each layer, derated and held to the specification's figures."""
    limits = {}
    layer = None
    for line in Path(lef_path).read_text().splitlines():
        line = line.split("#")[0].strip()
        if found := re.match(r"LAYER\s+(\S+)", line):
            layer = found.group(1)
        elif line.startswith("DCCURRENTDENSITY") and layer:
            found = re.fullmatch(r"DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;", line)
            if not found:
                raise CheckError(f"{lef_path}: layer {layer}: unread current limit '{line}'")
            limits[layer] = DERATING * float(found.group(1))
    for name, figure in DERATED.items():
        if name not in limits:
            raise CheckError(f"{lef_path}: no current limit for {name}")
        if abs(limits[name] - figure) > 1e-9:
            raise CheckError(f"{lef_path}: {name} derated to {limits[name]:g} mA, the specification gives {figure:g}")
    return {name: limits[name] for name in DERATED}


def bins(left, bottom, right, top):
    for i in range(math.floor(left / BIN), math.floor(right / BIN) + 1):
        for j in range(math.floor(bottom / BIN), math.floor(top / BIN) + 1):
            yield i, j


def covers(box, x, y):
    return box[0] - TOLERANCE <= x <= box[2] + TOLERANCE and box[1] - TOLERANCE <= y <= box[3] + TOLERANCE


def distance(box, x, y):
    return math.hypot(max(box[0] - x, 0.0, x - box[2]), max(box[1] - y, 0.0, y - box[3]))


class Grid:
    """One rail's wires, pins and vias, as sign-off's solver sees them."""

    def __init__(self, block, net_name, sources):
        net = block.findNet(net_name)
        if net is None:
            raise CheckError(f"the layout has no net {net_name}")
        self.units = block.getDbUnitsPerMicron()
        self.wires = collections.defaultdict(lambda: collections.defaultdict(list))
        self.vias = collections.defaultdict(lambda: collections.defaultdict(list))
        self.via_cuts = []
        self.via_boxes = []

        # Wires and vias
        for wire in net.getSWires():
            for box in wire.getWires():
                if box.isVia():
                    via = box.getBlockVia() or box.getTechVia()
                    cuts = [shape.getTechLayer().getName() for shape in via.getBoxes()
                            if shape.getTechLayer().getType() == "CUT"]
                    if not cuts or len(set(cuts)) != 1:
                        raise CheckError(f"{net_name}: via {via.getName()} has no single cut layer")
                    self.add_via(cuts[0], len(cuts), self.microns(box))
                else:
                    self.add_wire(box.getTechLayer().getName(), self.microns(box), "wire")

        # Block pins, which sign-off turns into wires, its sources, and the pins of cells and macros
        for port in net.getBTerms():
            for pin in port.getBPins():
                for box in pin.getBoxes():
                    self.add_wire(box.getTechLayer().getName(), self.microns(box), "pin")
        for layer, box in sources:
            self.add_wire(layer, tuple(value / self.units for value in box), "source")
        for terminal in net.getITerms():
            master = terminal.getInst().getMaster()
            kind = f"pin of {master.getName()}" if master.isBlock() else "cell pin"
            for layer, rect in terminal.getGeometries():
                self.add_wire(layer.getName(), self.microns(rect), kind)

    def microns(self, box):
        return tuple(value / self.units for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))

    def add_wire(self, layer, box, kind):
        for key in bins(*box):
            self.wires[layer][key].append((*box, kind))

    def add_via(self, cut, count, box):
        index = len(self.via_cuts)
        self.via_cuts.append(count)
        self.via_boxes.append((cut, box))
        for key in bins(*box):
            self.vias[cut][key].append((*box, index))

    def shapes_at(self, layer, x, y):
        return [box for box in self.wires[layer].get((math.floor(x / BIN), math.floor(y / BIN)), []) if covers(box, x, y)]

    def wire_width(self, layer, x0, y0, x1, y1):
        """Width and kind of the metal that carries a segment, or None where it lies on no shape."""
        def width(box):
            return min(box[2] - box[0], box[3] - box[1])

        along = [box for box in self.shapes_at(layer, x0, y0) if covers(box, x1, y1)]
        if along:
            box = max(along, key=width)
            return width(box), box[4]

        # A segment from one shape into another, such as from a rail into a cell's pin, is judged by
        # the narrower of the two.
        ends = [self.shapes_at(layer, x0, y0), self.shapes_at(layer, x1, y1)]
        if not all(ends):
            return None
        box = min((max(end, key=width) for end in ends), key=width)
        return width(box), box[4]

    def via_at(self, cut, x0, y0, x1, y1):
        """Indices of the vias that join two nodes: those that hold one of them and lie nearest the
        other. Where no via holds either node, those nearest both, each within reach: the solver
        ties a via array on a 2 um TopMetal1 strap to nodes of both layers' coarser grids, up to
        about 3 um beyond the array on the strap and 1.5 um beyond it on the TopMetal2 above."""
        held = {}
        near_both = {}
        for key in bins(min(x0, x1) - VIA_REACH, min(y0, y1) - VIA_REACH, max(x0, x1) + VIA_REACH, max(y0, y1) + VIA_REACH):
            for box in self.vias[cut].get(key, []):
                near = sorted((distance(box, x0, y0), distance(box, x1, y1)))
                if near[1] > VIA_REACH:
                    continue
                if near[0] <= TOLERANCE:
                    held[box[4]] = near[1]
                else:
                    near_both[box[4]] = near[0] + near[1]
        found = held or near_both
        if not found:
            return None
        best = min(found.values())
        return sorted(index for index, reach in found.items() if reach <= best + TOLERANCE)


def read_run(folder, rail):
    """The database and feed points of sign-off's drop analysis, from its script for the rail."""
    script = folder / "ir" / f"{rail}.tcl"
    if not script.is_file():
        return None, []
    text = script.read_text()
    database = re.search(r'^set ::so::odb "([^"]+)"', text, re.M)
    listed = re.search(r"^set ::so::sources (.*)$", text, re.M)
    if not database or not listed:
        raise CheckError(f"{script}: no database or sources")
    sources = [(layer, tuple(int(value) for value in box)) for layer, *box in
               re.findall(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]', listed.group(1))]
    if not sources:
        raise CheckError(f"{script}: unread sources")
    return Path(database.group(1)), sources


def read_layout(folder, lef):
    """Sign-off's database of the level, or for a small case its DEF."""
    databases = {read_run(folder, rail)[0] for rail in RAILS}
    if None in databases and len(databases) > 1:
        missing = [rail for rail in RAILS if not (folder / "ir" / f"{rail}.tcl").is_file()]
        raise CheckError(f"sign-off's drop analysis of {', '.join(missing)} is missing from {folder / 'ir'}")
    db = odb.dbDatabase.create()
    if len(databases) > 1:
        raise CheckError(f"the rails were analysed on different databases: {databases}")
    database = databases.pop() or folder / "layout" / "final.odb"
    if database.is_file():
        odb.read_db(db, str(database))
    elif (folder / "layout" / "final.def").is_file() and not (folder / "ir" / f"{RAILS[0]}.tcl").is_file():
        odb.read_lef(db, lef)
        odb.read_def(db.getTech(), str(folder / "layout" / "final.def"))
    else:
        raise CheckError(f"no layout database {database}")
    return db.getChip().getBlock()


def check_rail(folder, block, rail, limits):
    """Worst drop in % of the supply and worst share of the derated limit, both at 1.25 times peak."""
    ir = folder / "ir"
    voltage_file = ir / f"{rail}.voltage.csv"
    current_file = ir / f"{rail}.current.csv"
    for path in (voltage_file, current_file):
        if not path.is_file():
            raise CheckError(f"{rail}: {path} is missing")

    # Drop
    worst = None
    with open(voltage_file, newline="") as stream:
        reader = csv.DictReader(stream)
        if reader.fieldnames != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            raise CheckError(f"{voltage_file}: unread header {reader.fieldnames}")
        for line, row in enumerate(reader, 2):
            try:
                volts = float(row["Voltage"])
                place = (row["Instance"].replace("\\", ""), float(row["X location"]), float(row["Y location"]))
            except (TypeError, ValueError):
                raise CheckError(f"{voltage_file}:{line}: unread row") from None
            drop = SUPPLY_VOLTS - volts if rail == "VDD" else volts
            if drop < -1e-6 or drop > SUPPLY_VOLTS:
                raise CheckError(f"{voltage_file}:{line}: {volts} V does not belong to a {SUPPLY_VOLTS} V supply")
            if worst is None or drop > worst[0]:
                worst = (drop, *place)
    if worst is None:
        raise CheckError(f"{voltage_file}: no rows")

    # Current density
    grid = Grid(block, rail, read_run(folder, rail)[1])
    layer_worst = {}
    via_current = collections.defaultdict(float)
    parent = {}

    def find(index):
        parent.setdefault(index, index)
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    rows = 0
    with open(current_file, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header != ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
                      "Node1 Y location", "Current"]:
            raise CheckError(f"{current_file}: unread header {header}")
        for line, row in enumerate(reader, 2):
            try:
                layer0, layer1 = row[0], row[3]
                x0, y0, x1, y1, amps = (float(row[i]) for i in (1, 2, 4, 5, 6))
            except (IndexError, ValueError):
                raise CheckError(f"{current_file}:{line}: unread row") from None
            rows += 1
            milliamps = SCALE * abs(amps) * 1e3
            if layer0 == layer1:
                if layer0 not in limits:
                    raise CheckError(f"{current_file}:{line}: no limit for layer {layer0}")
                found = grid.wire_width(layer0, x0, y0, x1, y1)
                if found is None:
                    raise CheckError(f"{current_file}:{line}: segment on {layer0} ({x0:g}, {y0:g}) to ({x1:g}, {y1:g}) lies on no shape of {rail}")
                width, kind = found
                share = milliamps / (limits[layer0] * width)
                text = f"{milliamps:.3g} mA in {width:.3g} um of {kind} from ({x0:g}, {y0:g}) to ({x1:g}, {y1:g})"
                key = f"{layer0} cell pins" if kind == "cell pin" else layer0
                if key not in layer_worst or share > layer_worst[key][0]:
                    layer_worst[key] = (share, text)
            else:
                cut = CUT_BETWEEN.get((layer0, layer1)) or CUT_BETWEEN.get((layer1, layer0))
                if cut is None:
                    raise CheckError(f"{current_file}:{line}: no cut layer between {layer0} and {layer1}")
                joined = grid.via_at(cut, x0, y0, x1, y1)
                if joined is None:
                    raise CheckError(f"{current_file}:{line}: no {cut} of {rail} joins ({x0:g}, {y0:g}) and ({x1:g}, {y1:g})")
                # The solver splits a large via array into several connections, so their currents add.
                # Vias that one connection cannot tell apart are judged as one array.
                for index in joined[1:]:
                    parent[find(index)] = find(joined[0])
                via_current[joined[0]] += milliamps
    if not rows:
        raise CheckError(f"{current_file}: no rows")

    # Via arrays: the array's current spread over its cuts
    arrays = collections.defaultdict(lambda: [0.0, set()])
    for index, milliamps in via_current.items():
        arrays[find(index)][0] += milliamps
    for index in list(parent):
        arrays[find(index)][1].add(index)
    for root, (milliamps, members) in arrays.items():
        if not milliamps:
            continue
        members.add(root)
        cut, box = grid.via_boxes[root]
        count = sum(grid.via_cuts[index] for index in members)
        share = milliamps / (limits[cut] * count)
        text = f"{milliamps:.3g} mA in {count} cuts at ({(box[0] + box[2]) / 2:g}, {(box[1] + box[3]) / 2:g})"
        if cut not in layer_worst or share > layer_worst[cut][0]:
            layer_worst[cut] = (share, text)

    return 100.0 * worst[0] / SUPPLY_VOLTS, worst, layer_worst, rows


def main():
    parser = argparse.ArgumentParser(description="IR drop and supply current density at 1.25 times peak power")
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "FOLDER", "SHARE"),
                        help="a level's sign-off folder and its share of the drop at peak, in %% of the supply")
    parser.add_argument("--total", type=float, default=2.0, help="limit of the levels' drops added, at 1.25 times peak, in %%")
    arguments = parser.parse_args()

    failures = []
    scaled_drops = collections.defaultdict(dict)
    try:
        limits = read_limits(arguments.lef)
    except CheckError as error:
        print(f"power grid: cannot run: {error}")
        return 1
    print(f"derated limits, {100 * DERATING:g}% of the LEF's: " + ", ".join(f"{name} {value:g}" for name, value in limits.items())
          + " (mA/um for wires, mA a cut for vias)")

    for level, folder, share in arguments.level:
        folder = Path(folder)
        share = float(share)
        try:
            block = read_layout(folder, arguments.lef)
            results = {rail: check_rail(folder, block, rail, limits) for rail in RAILS}
        except CheckError as error:
            failures.append(f"{level}: cannot run: {error}")
            print(f"{level}: cannot run: {error}")
            continue

        for rail in RAILS:
            log = folder / "ir" / f"{rail}.log"
            found = re.search(r"Total power\s*:\s*(\S+) W", log.read_text()) if log.is_file() else None
            power = f"{1e3 * float(found.group(1)):.1f} mW" if found else "not recorded"
            stamp = time.strftime("%Y-%m-%d %H:%M", time.localtime((folder / "ir" / f"{rail}.current.csv").stat().st_mtime))
            print(f"{level} {rail}: files of {stamp} in {folder / 'ir'}, at the solver's power of {power}")
        for rail, (drop_pct, worst, layer_worst, rows) in results.items():
            top_layer, (top_share, top_text) = max(layer_worst.items(), key=lambda item: item[1][0])
            scaled = SCALE * drop_pct
            scaled_drops[rail][level] = scaled
            print(f"{level} {rail}: drop {1e3 * worst[0]:.3g} mV at peak, {drop_pct:.3f}% of {SUPPLY_VOLTS} V against "
                  f"the level's {share:g}%; {scaled:.3f}% at {SCALE} x peak, at {worst[1]} ({worst[2]:g}, {worst[3]:g})")
            print(f"{level} {rail}: worst current {100 * top_share:.1f}% of the derated limit on {top_layer}, {top_text} "
                  f"({rows} connections)")
            for layer in sorted(layer_worst, key=lambda name: (list(DERATED).index(name.split()[0]), name)):
                print(f"  {layer:17s} {100 * layer_worst[layer][0]:7.1f}%  {layer_worst[layer][1]}")
            if drop_pct > share:
                failures.append(f"{level} {rail}: drop {drop_pct:.3f}% at peak is over the level's {share:g}%")
            for layer, (layer_share, text) in layer_worst.items():
                if layer_share > 1.0:
                    failures.append(f"{level} {rail}: {layer} at {100 * layer_share:.1f}% of its derated limit, {text}")

    # The levels' drops add
    for rail in RAILS:
        if len(scaled_drops[rail]) != len(arguments.level):
            print(f"{rail}: the levels' drops are not added, since a level could not be read")
            continue
        total = sum(scaled_drops[rail].values())
        parts = " + ".join(f"{level} {value:.3f}%" for level, value in scaled_drops[rail].items())
        print(f"{rail}: drops at {SCALE} x peak add to {total:.3f}% ({parts}) against {arguments.total:g}%")
        if len(arguments.level) < 2:
            print(f"{rail}: the sum over the levels is not judged, since only {parts} was given")
        elif total > arguments.total:
            failures.append(f"{rail}: drops at {SCALE} x peak add to {total:.3f}%, over {arguments.total:g}%")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"power grid: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
