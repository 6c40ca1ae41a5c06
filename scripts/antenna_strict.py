"""Ratios of the strict antenna deck against the project's limits, each with its cell, pin and net."""
import argparse
import math
import os
import re
import sys
import traceback
import xml.etree.ElementTree as ElementTree
from collections import defaultdict

LIMIT = 200.0
ALLOWED_MAX = 220.0

parser = argparse.ArgumentParser()
parser.add_argument("--level", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--allow", required=True)
parser.add_argument("--def", dest="def_file")
parser.add_argument("--lane-def")
parser.add_argument("--summary", required=True)
args = parser.parse_args()


# A crash is no verdict
def crash(kind, value, trace):
    traceback.print_exception(kind, value, trace)
    print(f"antenna strict {args.level}: ERROR, the report step stopped", flush=True)
    os._exit(2)


sys.excepthook = crash


def fail_to_run(message):
    print(f"antenna strict {args.level}: ERROR, {message}")
    sys.exit(2)


# LEF masters: size and the rectangles of signal input pins
def read_lef(path, masters):
    macro = None
    pin = None
    direction = None
    use = None
    in_port = False
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"size": None, "pins": {}}
                masters[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "SIZE" and pin is None:
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                direction = None
                use = None
            elif words[0] == "DIRECTION" and pin is not None:
                direction = words[1]
            elif words[0] == "USE" and pin is not None:
                use = words[1]
            elif words[0] == "PORT":
                in_port = True
            elif words[0] == "RECT" and in_port and direction in ("INPUT", "INOUT") \
                    and use not in ("POWER", "GROUND"):
                macro["pins"].setdefault(pin, []).append(tuple(float(value) for value in words[1:5]))
            elif words[0] == "END":
                if in_port and len(words) == 1:
                    in_port = False
                elif pin is not None and len(words) > 1 and words[1] == pin:
                    pin = None


masters = {}
lef_files = [os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"),
             os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef")]
for lef in lef_files:
    if not os.path.exists(lef):
        fail_to_run(f"no LEF at {lef}")
    read_lef(lef, masters)


# DEF components and the nets of chosen pins
class Design:
    def __init__(self, path):
        self.path = path
        self.units = 1000.0
        self.die = None
        self.components = {}
        self.buckets = defaultdict(list)
        component = None
        with open(path) as stream:
            section = None
            for line in stream:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    self.units = float(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [float(value) / self.units for value in re.findall(r"-?\d+", line)]
                    self.die = (numbers[2] - numbers[0], numbers[3] - numbers[1])
                elif line.startswith("COMPONENTS"):
                    section = "components"
                elif line.startswith("END COMPONENTS"):
                    break
                elif section == "components":
                    words = line.split()
                    if words and words[0] == "-":
                        component = [words[1], words[2]]
                    match = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                    if match and component:
                        x = float(match.group(2)) / self.units
                        y = float(match.group(3)) / self.units
                        self.add(component[0], component[1], x, y, match.group(4))
                        component = None

    def add(self, name, master, x, y, orientation):
        size = masters[master]["size"] if master in masters else None
        if master == "rgc_lane" and lane_size:
            size = lane_size
        if size is None:
            return
        width, height = size if orientation in ("N", "S", "FN", "FS") else (size[1], size[0])
        self.components[name] = (master, x, y, orientation, width, height)
        for bx in range(int(x // 20), int((x + width) // 20) + 1):
            for by in range(int(y // 20), int((y + height) // 20) + 1):
                self.buckets[(bx, by)].append(name)

    def find(self, x, y):
        hits = []
        for name in self.buckets.get((int(x // 20), int(y // 20)), []):
            master, cx, cy, orientation, width, height = self.components[name]
            if cx <= x <= cx + width and cy <= y <= cy + height:
                hits.append(name)
        # A gate lies in one cell; where rows touch, take the smaller cell
        hits.sort(key=lambda name: self.components[name][4] * self.components[name][5])
        return hits[0] if hits else None

    def to_cell(self, name, x, y):
        master, cx, cy, orientation, width, height = self.components[name]
        u, v = x - cx, y - cy
        if orientation == "N":
            return u, v
        if orientation == "FN":
            return width - u, v
        if orientation == "FS":
            return u, height - v
        if orientation == "S":
            return width - u, height - v
        return None

    def nets_of(self, pins):
        wanted = set(pins)
        found = {}
        with open(self.path) as stream:
            in_nets = False
            net = None
            collecting = False
            for line in stream:
                if line.startswith("NETS"):
                    in_nets = True
                    continue
                if not in_nets:
                    continue
                if line.startswith("END NETS"):
                    break
                words = line.split()
                if words and words[0] == "-":
                    net = words[1]
                    collecting = True
                if collecting:
                    head = line.split("+")[0]
                    for instance, pin in re.findall(r"\( (\S+) (\S+) \)", head):
                        if (instance, pin) in wanted:
                            found[(instance, pin)] = net
                    if "+" in line or ";" in line:
                        collecting = False
        return found


lane_size = None
lane_design = None
if args.lane_def:
    lane_design = Design(args.lane_def)
    lane_size = lane_design.die
design = Design(args.def_file) if args.def_file else None


def nearest_input(master, u, v):
    best = None
    for pin, rects in masters.get(master, {"pins": {}})["pins"].items():
        for x1, y1, x2, y2 in rects:
            distance = math.hypot(max(x1 - u, 0, u - x2), max(y1 - v, 0, v - y2))
            if best is None or distance < best[0]:
                best = (distance, pin)
    return best[1] if best else None


def in_lane(prefix, u, v):
    inner = lane_design.find(u, v)
    if inner is None:
        return (prefix, "rgc_lane", None, None)
    inner_master = lane_design.components[inner][0]
    if inner_master.startswith("RM_IHPSG13"):
        return (f"{prefix}/{inner}", inner_master, None, None)
    pu, pv = lane_design.to_cell(inner, u, v)
    return (f"{prefix}/{inner}", inner_master, nearest_input(inner_master, pu, pv), ("lane", inner))


def locate(x, y, cell):
    """Instance path, master, pin and the design that holds the pin's net."""
    # The deck reports a marker that lies wholly inside a lane in the lane's own coordinates, once
    # for every lane, and one whose net leaves the lane in the top's.
    if cell != top_cell:
        if cell == "rgc_lane" and lane_design is not None:
            return in_lane("every rgc_lane", x, y)
        return (f"inside {cell}", cell, None, None)
    if design is None:
        return None
    name = design.find(x, y)
    if name is None:
        return None
    master = design.components[name][0]
    if master == "rgc_lane" and lane_design is not None:
        u, v = design.to_cell(name, x, y)
        return in_lane(name, u, v)
    if master.startswith("RM_IHPSG13"):
        return (name, master, None, None)
    u, v = design.to_cell(name, x, y)
    return (name, master, nearest_input(master, u, v), ("top", name))


# Allowed list: level, net, ratio it may reach, reason
allowed = {}
if os.path.exists(args.allow):
    with open(args.allow) as stream:
        for number, line in enumerate(stream, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 4 or not fields[3].strip():
                fail_to_run(f"{args.allow}:{number} needs level, net, ratio and reason, tab-separated")
            allowed[(fields[0], fields[1])] = (float(fields[2]), fields[3])

# Markers
try:
    root = ElementTree.parse(args.report).getroot()
except ElementTree.ParseError as error:
    fail_to_run(f"unreadable report {args.report}: {error}")
top_cell = root.find("top-cell").text
categories = [element.find("name").text.strip("'") for element in root.find("categories").iter("category")]
if not any(name.startswith("Ant.b") for name in categories):
    fail_to_run(f"the report {args.report} has no Ant.b category")

gates = {}
for item in root.find("items"):
    rule = item.find("category").text.strip("'")
    cell = item.find("cell").text
    values = [value.text for value in item.find("values")]
    shape = values[0]
    numbers = [float(value) for value in re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", shape.split(":", 1)[1])]
    if not numbers:
        fail_to_run(f"unparsed marker '{shape}' of {rule}")
    xs, ys = numbers[0::2], numbers[1::2]
    box = (min(xs), min(ys), max(xs), max(ys))
    properties = {}
    for value in values[1:]:
        match = re.match(r"\[#(\w+)\] float: (\S+)", value)
        if match:
            properties[match.group(1)] = float(match.group(2))
    family, _, layer = rule.partition("_")
    ratio = None
    if family == "Ant.b":
        stage = {"Metal1": "m1_ratio", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}.get(
            layer, f"sum_m1_m{layer[-1]}")
        ratio = properties.get(stage)
        if ratio is None:
            fail_to_run(f"marker of {rule} at {box} has no {stage}")
    key = (family, cell, box)
    entry = gates.setdefault(key, {"rule": family, "box": box, "cell": cell, "ratio": ratio, "layer": layer,
                                   "layers": []})
    entry["layers"].append(layer)
    if ratio is not None and ratio > (entry["ratio"] or 0):
        entry["ratio"] = ratio

# Cell, pin and net of each gate
for entry in gates.values():
    x = (entry["box"][0] + entry["box"][2]) / 2
    y = (entry["box"][1] + entry["box"][3]) / 2
    entry["where"] = locate(x, y, entry["cell"])
by_design = defaultdict(set)
for entry in gates.values():
    where = entry["where"]
    if where and where[2] and where[3]:
        by_design[where[3][0]].add((where[3][1], where[2]))
nets = {}
if "top" in by_design:
    nets.update({("top",) + key: net for key, net in design.nets_of(by_design["top"]).items()})
if "lane" in by_design:
    nets.update({("lane",) + key: net for key, net in lane_design.nets_of(by_design["lane"]).items()})

# Verdict
failed = 0
listed = 0
lines = []
for entry in sorted(gates.values(), key=lambda item: -(item["ratio"] or 1e9)):
    where = entry["where"]
    net = None
    if where:
        instance, master, pin, owner = where
        if owner:
            net = nets.get((owner[0], owner[1], pin))
            if owner[0] == "lane" and net:
                net = f"{instance.split('/')[0]}/{net}"
        if entry["cell"] != top_cell:
            instance = f"{instance} (in {entry['cell']}'s coordinates)"
        place = f"{instance} ({master}{'/' + pin if pin else ''})"
    else:
        place = "no cell found" if design else "no DEF given"
    ratio = entry["ratio"]
    if entry["rule"] == "Ant.b" and ratio <= ALLOWED_MAX and (args.level, net) in allowed \
            and ratio <= allowed[(args.level, net)][0]:
        state = "LISTED"
        listed += 1
        note = allowed[(args.level, net)][1]
    else:
        state = "FAIL"
        failed += 1
        note = "over 220" if ratio and ratio > ALLOWED_MAX else ("not listed" if ratio else "")
    box = entry["box"]
    ratio_text = f"{ratio:8.1f}" if ratio is not None else "       -"
    lines.append(f"{state:6} {entry['rule']:5} {ratio_text} from {entry['layers'][0]:9} "
                 f"at ({box[0]:.2f}, {box[1]:.2f})  {place}  net {net or '-'}  {note}")

with open(args.summary, "w") as stream:
    stream.write("\n".join(lines) + ("\n" if lines else ""))
for line in lines:
    print(line)
print(f"antenna strict {args.level}: {len(gates)} gates over the deck's limits, {listed} listed, {failed} not allowed")
if failed:
    print(f"antenna strict {args.level}: FAIL")
    sys.exit(1)
print(f"antenna strict {args.level}: PASS")
