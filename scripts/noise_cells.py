# Noise margins, holding resistances and noise rejection curves of the cells in noise/cells.txt, from ngspice
# on the PDK's models.
#
# Receiver noise margin, per cell, input pin and quiet level. The pin is held at its quiet level (0 V for
# quiet low, VDD for quiet high) shifted by v toward the other rail, with every other input at an assignment
# that makes the output depend on the pin (each such assignment, the worst taken). The margin is the largest v,
# as a fraction of VDD, for which every output stays within 10% of VDD of its quiet value. For combinational
# cells this is a DC sweep (an infinitely wide glitch, the worst case for any width) in steps of 0.001 VDD,
# and v is the first crossing of the 10% level. Sequential cells and clock gates take transient tests at the
# cell's ports, with v bisected to 1/256 VDD (at most 0.005 VDD):
#   data and scan pins: the pin is held at the shifted level for 4 ns, then a clock edge captures it, and the
#     captured Q (and Q_N) must be within 10% of VDD of the right value
#   clear pin: quiet at its inactive level, shifted toward active for 4 ns, and the stored value that the
#     clear would destroy must hold
#   clock pin: quiet low shifted up and quiet high shifted down for 4 ns and then returned, with the data
#     opposite to the stored value, and Q and Q_N must stay within 10% of VDD of their stored values
#   clock gates: the gated clock must stay within 10% of VDD of its right value, so no pulse may pass where
#     the enable is low, and a full pulse must pass where it is high
# Holding resistance, per cell, output pin and held level. With the inputs at each assignment that gives that
# level (the weakest taken), the output is forced by DC to 0.5 VDD and the current I is read. R = 0.5 VDD / I
# is a secant resistance, and since the current is concave in the deviation it bounds the driver's holding
# current for any glitch up to half the supply. Sequential cells hold the output in a stored state.
# Every result is written at each point of the MOS library's five process sections, 1.08, 1.20 and 1.32 V
# and -40, 25 and 125 C, the worst assignment of the other inputs at that point, with margins as fractions
# of that point's VDD.
# Noise rejection curve, per cell, input pin, quiet level and point. A pulse of height h and width w goes from
# the quiet level toward the other rail, rising in PULSE_EDGE, flat for w and falling in the time that
# trailing_edges gives, and h is the largest height for which the outputs stay within 10% of VDD, bisected to
# 1/128 VDD after a full-swing try. Each output carries the smallest input pin capacitance of the list. Clock
# and clear pins and clock gates take the pulse in their clock and clear tests in place of the 4 ns shift.
# Data, scan and enable pins keep their held-level margin at every width. The curves are simulated at 1.08 and
# 1.32 V and -40 and 125 C, and the other points take the lowest of those four less one bisection step.
#
# The SRAM macro is not simulated whole. Each input pin is traced through the macro's CDL to the leaf cells
# that it drives, and the leaf cell is characterized as that pin's first stage. Each data output is the output
# of its last stage. The leaf cells have no Liberty, so their functions are given in STAGE_FUNCTIONS.

import argparse
import concurrent.futures
import csv
import itertools
import math
import os
import re
import shutil
import subprocess
import sys
import time
from dataclasses import dataclass, field
from pathlib import Path

GENERATOR = "scripts/noise_cells.py"
SECTIONS = ("mos_tt", "mos_ss", "mos_ff", "mos_sf", "mos_fs")
SUPPLIES = ("1.08", "1.2", "1.32")
TEMPERATURES = ("-40", "25", "125")
TYPICAL_SECTION_LINE = ".lib cornerMOSlv.lib mos_tt"
BAND = 0.1
QUIET_PWL = "0 0 1e-9 0"
BISECTIONS = 8
EDGE = 0.05
CLEARED = 0
RUN_LIMIT = 3600
WIDTHS = (25, 50, 100, 200, 400, 800)
PULSE_EDGE = 5
AGGRESSOR_RAMP = 50
CURVE_SUPPLIES = ("1.08", "1.32")
CURVE_TEMPERATURES = ("-40", "125")
CURVE_STEPS = 8
CURVE_START = 0.05
CURVE_TAIL = 0.5
SEQUENTIAL_START = 2.5
SEQUENTIAL_TAIL = 1.2
CURVE_MAX_STEP = "10p"

STDCELL = "ihp-sg13g2/libs.ref/sg13g2_stdcell"
SRAM = "ihp-sg13g2/libs.ref/sg13g2_sram"
NGSPICE_SETUP = "ihp-sg13g2/libs.tech/ngspice/.spiceinit"

STAGE_FUNCTIONS = {
    "RSC_IHPSG13_MX2X2": {"outputs": {"Z": "(!S*A0)+(S*A1)"}},
    "RSC_IHPSG13_MX2IX1": {"outputs": {"ZN": "!((!S*A0)+(S*A1))"}},
    "RSC_IHPSG13_INVX4": {"outputs": {"Z": "!A"}},
    "RSC_IHPSG13_DFNQMX2IX1": {
        "outputs": {"QI": "IQ", "QIN": "IQN"},
        "ff": {"clocked_on": "!CN", "next_state": "(BE*BI)+(!BE*D)"},
    },
}


class Failure(Exception):
    pass


# Boolean functions in Liberty syntax
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise Failure(f"cannot parse the function '{text}'")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def disjunction():
        terms = [conjunction()]
        while peek() in ("+", "|"):
            take()
            terms.append(conjunction())
        return lambda values: any(term(values) for term in terms)

    def conjunction():
        factors = [exclusive()]
        while peek() is not None and peek() not in ("+", "|", ")"):
            if peek() in ("*", "&"):
                take()
            factors.append(exclusive())
        return lambda values: all(factor(values) for factor in factors)

    def exclusive():
        operands = [unary()]
        while peek() == "^":
            take()
            operands.append(unary())
        return lambda values: sum(operand(values) for operand in operands) % 2 == 1

    def unary():
        if peek() == "!":
            take()
            inner = unary()
            return lambda values: not inner(values)
        result = primary()
        while peek() == "'":
            take()
            result = (lambda inner: lambda values: not inner(values))(result)
        return result

    def primary():
        token = take() if peek() is not None else None
        if token == "(":
            inner = disjunction()
            if take() != ")":
                raise Failure(f"unbalanced parentheses in '{text}'")
            return inner
        if token in ("0", "1"):
            return lambda values, constant=(token == "1"): constant
        if token and re.fullmatch(r"[A-Za-z_]\w*", token):
            return lambda values, name=token: bool(values[name])
        raise Failure(f"cannot parse the function '{text}'")

    function = disjunction()
    if position != len(tokens):
        raise Failure(f"cannot parse the function '{text}'")
    return function


def function_names(text):
    return set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", text))


def check_functions(cell):
    known = set(cell.inputs)
    if cell.flop:
        known |= set(cell.flop["states"])
    if cell.gate:
        known |= {cell.gate["state"], cell.gate["clock"]}
    texts = list(cell.outputs.values()) + ([cell.flop["next_state"]] if cell.flop else [])
    for text in texts:
        unknown = function_names(text) - known
        if unknown:
            raise Failure(f"{cell.name}: function '{text}' names {', '.join(sorted(unknown))}, not a pin")
    return cell


# Liberty groups and attributes
LIBERTY_FILLER = re.compile(r'(?:\s|\\\n|/\*.*?\*/)*', re.S)
LIBERTY_NAME = re.compile(r'([A-Za-z_][\w.]*)\s*(\(|:)')
LIBERTY_VALUE = re.compile(r'\s*("(?:[^"\\]|\\.)*"|[^;\n]*)\s*;?', re.S)


def liberty_group(text, start):
    """Parse the group whose '{' is at start; return (attributes, children, end)."""
    attributes, children = {}, []
    position = start + 1
    while True:
        position = LIBERTY_FILLER.match(text, position).end()
        if position >= len(text):
            raise Failure("Liberty group not closed")
        if text[position] == "}":
            return attributes, children, position + 1
        found = LIBERTY_NAME.match(text, position)
        if not found:
            raise Failure(f"Liberty syntax not understood near '{text[position:position + 60]}'")
        name, kind = found.group(1), found.group(2)
        position = found.end()
        if kind == ":":
            value = LIBERTY_VALUE.match(text, position)
            attributes[name] = value.group(1).strip().strip('"').replace("\\\n", " ")
            position = value.end()
            continue
        depth, close = 1, position
        while depth:
            depth += {"(": 1, ")": -1}.get(text[close], 0)
            close += 1
        arguments = text[position:close - 1].strip().strip('"')
        position = LIBERTY_FILLER.match(text, close).end()
        if text[position] == "{":
            child_attributes, child_children, position = liberty_group(text, position)
            children.append((name, arguments, child_attributes, child_children))
        elif text[position] == ";":
            position += 1


def liberty_cells(path, names):
    text = path.read_text()
    cells = {}
    for found in re.finditer(r'\n\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
        if found.group(1) in names:
            attributes, children, _ = liberty_group(text, found.end() - 1)
            cells[found.group(1)] = (attributes, children)
    return cells


# Netlists
def spice_lines(path):
    lines = []
    for raw in path.read_text(errors="replace").splitlines():
        if raw.startswith("+") and lines:
            lines[-1] += " " + raw[1:]
        else:
            lines.append(raw)
    return lines


def spice_ports(path):
    ports = {}
    for line in spice_lines(path):
        words = line.split()
        if words and words[0].lower() == ".subckt":
            ports[words[1]] = words[2:]
    return ports


@dataclass
class Subcircuit:
    name: str
    ports: list
    instances: list = field(default_factory=list)
    transistors: list = field(default_factory=list)
    text: list = field(default_factory=list)


def cdl_subcircuits(path):
    subcircuits, current = {}, None
    for line in spice_lines(path):
        words = line.split()
        if not words or words[0].startswith("*"):
            continue
        keyword = words[0].upper()
        if keyword == ".SUBCKT":
            current = Subcircuit(words[1], words[2:])
            subcircuits[current.name] = current
        elif keyword == ".ENDS":
            current = None
        elif current is not None and keyword.startswith("X"):
            slash = words.index("/") if "/" in words else len(words) - 1
            reference = words[slash + 1] if "/" in words else words[-1]
            current.instances.append((words[0], words[1:slash], reference))
        elif current is not None and keyword.startswith("M"):
            current.transistors.append(words)
    return subcircuits


def stage_netlist(subcircuit):
    # The CDL's MOS lines name the kit's model subcircuits, so they become X lines, and the layout
    # parameters that those subcircuits do not take are dropped.
    lines = [f".subckt {subcircuit.name} {' '.join(subcircuit.ports)}"]
    for words in subcircuit.transistors:
        parameters = [word for word in words[6:] if word.split("=")[0].lower() not in ("nrd", "nrs")]
        lines.append(" ".join(["X" + words[0]] + words[1:6] + parameters))
    lines.append(".ends")
    return "\n".join(lines)


# Cell models
@dataclass
class Cell:
    name: str
    ports: list
    inputs: list
    outputs: dict
    flop: dict = None
    gate: dict = None
    include: str = "sg13g2_stdcell.spice"
    report_name: str = ""
    report_pins: dict = None


def assignments(names):
    for values in itertools.product((0, 1), repeat=len(names)):
        yield dict(zip(names, values))


def describe(assignment):
    # ngspice's echo splits words at commas, so the pins of a key are joined by '+'
    return "+".join(f"{name}={value}" for name, value in assignment.items()) or "-"


def standard_cell(name, ports, liberty):
    attributes, children = liberty
    inputs, outputs, flop, gate = [], {}, None, None
    clock_pin = None
    for kind, argument, pin_attributes, _ in children:
        if kind != "pin":
            continue
        direction = pin_attributes.get("direction", "").strip('"')
        if direction == "input":
            inputs.append(argument)
            if pin_attributes.get("clock", "") == "true" or "clock_gate_clock_pin" in pin_attributes:
                clock_pin = argument
        elif direction == "output":
            function = pin_attributes.get("function") or pin_attributes.get("state_function")
            if function is None:
                raise Failure(f"{name} output {argument} has no function in the Liberty")
            outputs[argument] = function
    for kind, argument, group_attributes, _ in children:
        if kind == "ff":
            if "preset" in group_attributes:
                raise Failure(f"{name}: flops with a preset are not handled")
            states = [word.strip() for word in argument.split(",")]
            flop = {"clocked_on": group_attributes["clocked_on"], "next_state": group_attributes["next_state"],
                    "clear": group_attributes.get("clear"), "states": states}
        elif kind in ("latch", "ff_bank", "latch_bank"):
            raise Failure(f"{name}: {kind} cells are not handled")
        elif kind == "statetable":
            header, state = [word.strip().strip('"') for word in argument.split(",")]
            gate = clock_gate(name, header.split(), state, group_attributes["table"], clock_pin)
    if "clock_gating_integrated_cell" in attributes and gate is None:
        raise Failure(f"{name}: clock gate without a state table")
    for pin in inputs + list(outputs):
        if pin not in ports:
            raise Failure(f"{name}: Liberty pin {pin} is not a port of the cell's netlist")
    return check_functions(Cell(name, ports, inputs, outputs, flop, gate))


def clock_gate(name, columns, state, table, clock_pin):
    if clock_pin not in columns:
        raise Failure(f"{name}: the clock pin is not in the state table")
    others = [column for column in columns if column != clock_pin]
    enable, transparent = {}, None
    for row in table.replace("\\", " ").split(","):
        fields = [part.split() for part in row.split(":")]
        if len(fields) != 3:
            continue
        levels, _, result = fields
        values = dict(zip(columns, levels))
        if result == ["N"]:
            continue
        clock_level = {"L": 0, "H": 1}[values[clock_pin]]
        if transparent not in (None, clock_level):
            raise Failure(f"{name}: the state table is not a latch on {clock_pin}")
        transparent = clock_level
        for assignment in assignments(others):
            if all(values[pin] in ("-", "LH"[assignment[pin]]) for pin in others):
                enable[tuple(sorted(assignment.items()))] = result == ["H"]
    if transparent is None or len(enable) != 2 ** len(others):
        raise Failure(f"{name}: the state table does not give the enable for every input")
    return {"clock": clock_pin, "transparent": transparent, "state": state, "enable": enable, "others": others}


# Waveforms and deck text
def steps(initial, changes):
    """PWL text of a normalized level that starts at initial and steps at the given (ns, level) changes."""
    points = [(0.0, initial)]
    level = initial
    for at, new in changes:
        if new != level:
            points += [(at, level), (at + EDGE, new)]
            level = new
    if len(points) == 1:
        points.append((1.0, initial))
    return " ".join(f"{nanoseconds(at)} {value:g}" for at, value in points)


def nanoseconds(at):
    return f"{at:g}e-9" if at else "0"


def header(cell, title, include):
    return [f"{cell} {title}", f"* generated by {GENERATOR}", TYPICAL_SECTION_LINE, f".include {include}", ""]


def instance(cell):
    nodes = [port.lower() for port in cell.ports]
    return f"x1 {' '.join(nodes)} {cell.name}"


def corner_loop(body, supplies=SUPPLIES, temperatures=TEMPERATURES):
    lines = [".control", "set noinit",
             f"foreach supply {' '.join(supplies)}",
             f"  foreach celsius {' '.join(temperatures)}",
             "    option temp=$celsius",
             "    alter v_vdd dc=$supply"]
    for line in body:
        lines.append(("    " + line) if line else "")
    lines += ["  end", "end", ".endc", ".end", ""]
    return lines


@dataclass
class Case:
    key: str
    pin: str
    level: int
    condition: str
    checks: list = field(default_factory=list)
    setup: list = field(default_factory=list)


@dataclass
class Deck:
    name: str
    cell: Cell
    kind: str
    cases: list
    text: str
    held_curve: bool = False


def level_source(pin):
    return f"v_{pin.lower()} {pin.lower()} 0 0"


def output_level(cell, output, values):
    return int(parse_function(cell.outputs[output])(values))


def dc_margin_deck(cell, pin, deck_name, title_cell):
    others = [name for name in cell.inputs if name != pin]
    lines = header(title_cell, f"receiver noise margin of {pin}", cell.include)
    lines += ["v_vdd vdd 0 1.2", "v_vss vss 0 0"] + [level_source(name) for name in cell.inputs]
    lines += [instance(cell), ""]
    body, cases = [], []
    for assignment in assignments(others):
        low = {**assignment, pin: 0}
        high = {**assignment, pin: 1}
        moved = [output for output in cell.outputs
                 if output_level(cell, output, low) != output_level(cell, output, high)]
        if not moved:
            continue
        for quiet in (0, 1):
            quiet_values = {**assignment, pin: quiet}
            key = f"{pin}:{'low' if quiet == 0 else 'high'}:{describe(assignment)}"
            case = Case(key, pin, quiet, describe(assignment).replace("+", " "))
            body.append(f"* {pin} quiet {'low' if quiet == 0 else 'high'}, {describe(assignment)}")
            for name, value in assignment.items():
                body.append(f"alter v_{name.lower()} dc={'$supply' if value else '0'}")
            if quiet == 0:
                body += ["let increment = $supply/1000", f"dc v_{pin.lower()} 0 $supply $&increment"]
            else:
                body += ["let increment = -$supply/1000", f"dc v_{pin.lower()} $supply 0 $&increment"]
            fields = []
            for output in moved:
                expected = output_level(cell, output, quiet_values)
                node = output.lower()
                limit = f"{1 - BAND if expected else BAND:g}"
                body += [f"let limit = {limit}*$supply",
                         f"meas dc {node}_quiet find v({node}) at={'0' if quiet == 0 else '$supply'}",
                         f"meas dc {node}_cross when v({node})=$&limit cross=1"]
                fields += [f"{node}_quiet=$&{node}_quiet", f"{node}_cross=$&{node}_cross"]
                case.checks.append((output, expected))
            body += [f"echo RESULT {key} $supply $celsius {' '.join(fields)}", "destroy all", ""]
            cases.append(case)
    if not cases:
        raise Failure(f"{cell.name}: no assignment makes an output depend on {pin}")
    lines += corner_loop(body)
    return Deck(deck_name, cell, "dc_margin", cases, "\n".join(lines))


def dc_holding_deck(cell, output, deck_name, title_cell):
    lines = header(title_cell, f"holding resistance of {output}", cell.include)
    lines += ["v_vdd vdd 0 1.2", "v_vss vss 0 0"] + [level_source(name) for name in cell.inputs]
    lines += [f"v_force {output.lower()} 0 0", instance(cell), ""]
    body, cases = [], []
    for level in (0, 1):
        for assignment in assignments(cell.inputs):
            if output_level(cell, output, assignment) != level:
                continue
            key = f"{output}:{'low' if level == 0 else 'high'}:{describe(assignment)}"
            cases.append(Case(key, output, level, describe(assignment).replace("+", " ")))
            body.append(f"* {output} held {'low' if level == 0 else 'high'}, {describe(assignment)}")
            for name, value in assignment.items():
                body.append(f"alter v_{name.lower()} dc={'$supply' if value else '0'}")
            body += ["let half = $supply/2", "alter v_force dc=$&half", "op",
                     "let current = i(v_force)",
                     f"echo RESULT {key} $supply $celsius current=$&current", "destroy all", ""]
    lines += corner_loop(body)
    return Deck(deck_name, cell, "dc_holding", cases, "\n".join(lines))


# Transient tests
@dataclass
class Stimulus:
    """One transient condition: normalized input waveforms, checks and, for margins, the pin under test."""
    key: str
    condition: str
    stop: float
    waves: dict
    pin: str = None
    quiet: int = None
    window: tuple = None
    checks: list = field(default_factory=list)
    setup: list = field(default_factory=list)
    held: tuple = None


def measure_lines(checks, prefix):
    """meas commands for (node, level, kind, times) checks; kind 'at', or 'window' over (start, stop)."""
    lines, names = [], []
    for index, (node, level, kind, times) in enumerate(checks):
        name = f"{prefix}{index}_{node}"
        if kind == "at":
            lines.append(f"meas tran {name} find v({node}) at={nanoseconds(times)}")
        else:
            extreme = "max" if level == 0 else "min"
            end = f" to={nanoseconds(times[1])}" if times[1] is not None else ""
            lines.append(f"meas tran {name} {extreme} v({node}) from={nanoseconds(times[0])}{end}")
        names.append((name, level, kind))
    return lines, names


def pass_expression(names):
    terms = []
    for name, level, kind in names:
        if kind == "at":
            terms.append(f"(abs({name} - {level}*$supply) le {BAND}*$supply)")
        elif level == 0:
            terms.append(f"({name} le {BAND}*$supply)")
        else:
            terms.append(f"({name} ge {1 - BAND:g}*$supply)")
    return " & ".join(terms)


def fastest_decay(width):
    """Shortest decay time constant (ps) of a glitch of that equivalent width from a ramp of at most
    AGGRESSOR_RAMP into one RC node, whose equivalent width is T / (1 - exp(-T / tau))."""
    if width <= AGGRESSOR_RAMP:
        return 0.0
    return -AGGRESSOR_RAMP / math.log(1 - AGGRESSOR_RAMP / width)


def trailing_edges():
    """Fall time of the pulse at each width: as steep as the fastest decay of any glitch that the width
    stands for, which are those wider than the width below it."""
    edges, below = {}, 0
    for width in WIDTHS:
        edges[width] = max(PULSE_EDGE, math.floor(fastest_decay(below)))
        below = width
    return edges


def pulse_search(stimulus, stop, measure, names, fields):
    """Largest pulse height at each width, bisected after a full-swing try."""
    start = stimulus.window[0] * 1000
    sign = "" if stimulus.quiet == 0 else "-1*"
    body = []
    for width, fall in trailing_edges().items():
        top, back = start + PULSE_EDGE, start + PULSE_EDGE + width
        end = stop * 1000 if stop is not None else back + fall + CURVE_TAIL * 1000
        body += [f"* {width} ps, falling in {fall} ps",
                 f"alter @v_window[pwl] = [ 0 0 {start:g}e-12 0 {top:g}e-12 1 {back:g}e-12 1 "
                 f"{back + fall:g}e-12 0 ]",
                 "set lower = 0", "set upper = 1", "set shift = 1", f"repeat {CURVE_STEPS}",
                 f"  let signed = {sign}$shift", "  alter v_shift dc=$&signed",
                 f"  tran 1p {end:g}e-12 0 {CURVE_MAX_STEP}"]
        body += ["  " + line for line in measure]
        body += [f"  let ok = {pass_expression(names)}",
                 f"  echo STEP {stimulus.key} $supply $celsius {width} $shift $&ok {fields}",
                 "  if ok", "    set lower = $shift", "  else", "    set upper = $shift", "  end",
                 "  destroy all", "  if $lower = 1", "    break", "  end",
                 "  let middle = ($lower + $upper)/2", '  set shift = "$&middle"', "end", ""]
    return body


def transient_deck(cell, title_cell, title, deck_name, kind, stimuli, outputs, load=None):
    lines = header(title_cell, title, cell.include)
    lines += ["* Inputs are normalized levels scaled by the supply, so one set of waveforms serves every supply.",
              "v_vdd vdd 0 1.2", "v_vss vss 0 0", "v_shift shift 0 0", f"v_window window 0 pwl({QUIET_PWL})"]
    tested = {stimulus.pin for stimulus in stimuli if stimulus.pin}
    for pin in cell.inputs:
        lines.append(f"v_{pin.lower()}_level {pin.lower()}_level 0 pwl({QUIET_PWL})")
        if pin in tested:
            lines.append(f"b_{pin.lower()} {pin.lower()} 0 v = v(vdd)*(v({pin.lower()}_level) + v(shift)*v(window))")
        else:
            lines.append(f"b_{pin.lower()} {pin.lower()} 0 v = v(vdd)*v({pin.lower()}_level)")
    saves = [f"v({output.lower()})" for output in outputs]
    if kind == "tran_holding":
        output = stimuli[0].held[0]
        lines += [f"v_closing closing 0 pwl({QUIET_PWL})", f"v_force_level force_level 0 pwl({QUIET_PWL})",
                  "b_force force 0 v = v(vdd)*v(force_level)",
                  f"s_force {output.lower()} probe closing 0 switch_model", "v_sense probe force 0",
                  ".model switch_model sw vt=0.5 vh=0.1 ron=1m roff=1e12"]
        saves.append("i(v_sense)")
    if kind == "tran_curve":
        lines += [f"c_load_{output.lower()} {output.lower()} 0 {load:.3f}f" for output in outputs]
    lines += [instance(cell), f".save {' '.join(saves)}", ""]

    body, cases = [], []
    for stimulus in stimuli:
        body.append(f"* {stimulus.key}")
        for pin in cell.inputs:
            initial, changes = stimulus.waves[pin]
            body.append(f"alter @v_{pin.lower()}_level[pwl] = [ {steps(initial, changes)} ]")
        setup_lines, setup_names = measure_lines(stimulus.setup, "setup")
        check_lines, check_names = measure_lines(stimulus.checks, "check")
        fields = " ".join(f"{name}=$&{name}" for name, _, _ in setup_names + check_names)
        pin, level = (stimulus.held[:2] if stimulus.held else (stimulus.pin, stimulus.quiet))
        case = Case(stimulus.key, pin, level, stimulus.condition, checks=check_names, setup=setup_names)
        cases.append(case)
        if kind == "tran_curve":
            body += pulse_search(stimulus, stimulus.stop, setup_lines + check_lines, check_names, fields)
        elif kind == "tran_margin":
            start, stop = stimulus.window
            body.append(f"alter @v_window[pwl] = [ {steps(0, [(start, 1)] + ([(stop, 0)] if stop else []))} ]")
            sign = "" if stimulus.quiet == 0 else "-1*"
            body += ["set lower = 0", "set upper = 1", "set shift = 0", f"repeat {BISECTIONS + 1}",
                     f"  let signed = {sign}$shift", "  alter v_shift dc=$&signed",
                     f"  tran 50p {stimulus.stop:g}n"]
            body += ["  " + line for line in setup_lines + check_lines]
            body += [f"  let ok = {pass_expression(check_names)}",
                     f"  echo STEP {stimulus.key} $supply $celsius $shift $&ok {fields}",
                     "  if ok", "    set lower = $shift", "  else", "    set upper = $shift", "  end",
                     "  destroy all", "  let middle = ($lower + $upper)/2", '  set shift = "$&middle"', "end", ""]
        else:
            output, level, switch_at, ramp, sample = stimulus.held
            force = f"0 {level} {nanoseconds(ramp[0])} {level} {nanoseconds(ramp[1])} 0.5"
            body += [f"alter @v_closing[pwl] = [ {steps(0, [(switch_at, 1)])} ]",
                     f"alter @v_force_level[pwl] = [ {force} ]",
                     f"tran 50p {stimulus.stop:g}n"]
            body += setup_lines + check_lines
            body += [f"meas tran current find i(v_sense) at={nanoseconds(sample)}",
                     f"echo RESULT {stimulus.key} $supply $celsius current=$&current {fields}", "destroy all", ""]
    if kind == "tran_curve":
        lines += corner_loop(body, CURVE_SUPPLIES, CURVE_TEMPERATURES)
    else:
        lines += corner_loop(body)
    return Deck(deck_name, cell, kind, cases, "\n".join(lines))


def as_pulse(stimulus):
    """The same condition with a pulse at the window's start in place of the held shift."""
    stop = SEQUENTIAL_START + (max(WIDTHS) + PULSE_EDGE + trailing_edges()[max(WIDTHS)]) / 1000 + SEQUENTIAL_TAIL
    if stimulus.window[0] != SEQUENTIAL_START:
        raise Failure(f"{stimulus.key}: the held shift does not start at {SEQUENTIAL_START} ns")
    checks = [(node, level, kind, (times[0], stop - 0.05) if kind == "window" else times)
              for node, level, kind, times in stimulus.checks]
    return Stimulus(stimulus.key, stimulus.condition, stop, stimulus.waves, stimulus.pin, stimulus.quiet,
                    (SEQUENTIAL_START, None), checks, stimulus.setup)


def curve_deck(cell, pin, deck_name, title_cell, load):
    others = [name for name in cell.inputs if name != pin]
    stimuli = []
    for assignment in assignments(others):
        low = {**assignment, pin: 0}
        high = {**assignment, pin: 1}
        moved = [output for output in sorted(cell.outputs)
                 if output_level(cell, output, low) != output_level(cell, output, high)]
        if not moved:
            continue
        for quiet in (0, 1):
            values = {**assignment, pin: quiet}
            levels = {output: output_level(cell, output, values) for output in moved}
            stimuli.append(Stimulus(
                f"{pin}:{'low' if quiet == 0 else 'high'}:{describe(assignment)}",
                describe(assignment).replace("+", " "), None,
                {name: (values[name], []) for name in cell.inputs}, pin, quiet, (CURVE_START, None),
                checks=[(output.lower(), levels[output], "window", (CURVE_START, None)) for output in moved],
                setup=[(output.lower(), levels[output], "at", CURVE_START) for output in moved]))
    if not stimuli:
        raise Failure(f"{cell.name}: no assignment makes an output depend on {pin}")
    return transient_deck(cell, title_cell, f"noise rejection curve of {pin}", deck_name, "tran_curve",
                          stimuli, cell.outputs, load)


def flop_parts(cell):
    clocked = cell.flop["clocked_on"].replace(" ", "")
    inverted = clocked.startswith("!") or clocked.endswith("'")
    clock = clocked.strip("!'")
    if clock not in cell.inputs or not re.fullmatch(r"\w+", clock):
        raise Failure(f"{cell.name}: clocked_on '{clocked}' is not a single pin")
    clear = None
    if cell.flop.get("clear"):
        text = cell.flop["clear"].replace(" ", "")
        clear_pin = text.strip("!'")
        if clear_pin not in cell.inputs:
            raise Failure(f"{cell.name}: clear '{text}' is not a single pin")
        clear = (clear_pin, 0 if text != clear_pin else 1)
    data = sorted(pin for pin in cell.inputs if pin != clock and (clear is None or pin != clear[0]))
    next_state = parse_function(cell.flop["next_state"])
    idle = 1 if inverted else 0
    return clock, idle, clear, data, next_state


def flop_outputs(cell, stored):
    states = cell.flop.get("states", ["IQ", "IQN"])
    values = {states[0]: stored, states[1]: 1 - stored}
    return {output: int(parse_function(function)(values)) for output, function in cell.outputs.items()}


def flop_tests(cell, deck_prefix, title_cell, pins, load):
    clock, idle, clear, data, next_state = flop_parts(cell)
    decks = []
    inactive = {clear[0]: 1 - clear[1]} if clear else {}

    def waves(clock_wave, data_initial, data_later, clear_wave=None):
        result = {clock: clock_wave}
        for pin in data:
            result[pin] = (data_initial[pin], [(2.0, data_later[pin])])
        if clear:
            result[clear[0]] = clear_wave or (inactive[clear[0]], [])
        return result

    def storing(value):
        return next(a for a in assignments(data) if int(next_state(a)) == value)

    def window_checks(stored, start, stop):
        levels = flop_outputs(cell, stored)
        return [(output.lower(), levels[output], "window", (start, stop)) for output in sorted(levels)]

    def setup_checks(stored, at):
        levels = flop_outputs(cell, stored)
        return [(output.lower(), levels[output], "at", at) for output in sorted(levels)]

    active_clock = (idle, [(0.5, 1 - idle)])
    pulse_clock = (idle, [(0.5, 1 - idle), (1.5, idle)])
    for pin in pins:
        stimuli = []
        if pin in data:
            others = [name for name in data if name != pin]
            for assignment in assignments(others):
                if next_state({**assignment, pin: 0}) == next_state({**assignment, pin: 1}):
                    continue
                for quiet in (0, 1):
                    expected = int(next_state({**assignment, pin: quiet}))
                    initial = {**assignment, pin: 1 - quiet}
                    later = {**assignment, pin: quiet}
                    clock_wave = (idle, [(0.5, 1 - idle), (1.5, idle), (6.0, 1 - idle)])
                    stimuli.append(Stimulus(
                        f"{pin}:{'low' if quiet == 0 else 'high'}:{describe(assignment)}",
                        f"{describe(assignment).replace('+', ' ')} capture", 8.0,
                        waves(clock_wave, initial, later), pin, quiet, (2.0, None),
                        checks=[(output.lower(), level, "at", 7.9)
                                for output, level in sorted(flop_outputs(cell, expected).items())],
                        setup=setup_checks(1 - expected, 1.9)))
        elif pin == clock:
            for quiet, clock_wave in ((idle, pulse_clock), (1 - idle, active_clock)):
                for stored in (0, 1):
                    stimuli.append(Stimulus(
                        f"{pin}:{'low' if quiet == 0 else 'high'}:Q={stored}",
                        f"stored {stored} with data opposite", 8.5,
                        waves(clock_wave, storing(stored), storing(1 - stored)), pin, quiet, (2.5, 6.5),
                        checks=window_checks(stored, 2.0, 8.4), setup=setup_checks(stored, 1.9)))
        elif clear and pin == clear[0]:
            stored = 1 - CLEARED
            for clock_name, clock_wave in (("clock idle", pulse_clock), ("clock active", active_clock)):
                for later_value in (stored, 1 - stored):
                    stimuli.append(Stimulus(
                        f"{pin}:{'low' if inactive[pin] == 0 else 'high'}:{clock_name.replace(' ', '_')}+"
                        f"next={later_value}",
                        f"stored {stored}, {clock_name}, data for {later_value}", 8.5,
                        waves(clock_wave, storing(stored), storing(later_value)), pin, inactive[pin], (2.5, 6.5),
                        checks=window_checks(stored, 2.0, 8.4), setup=setup_checks(stored, 1.9)))
        else:
            raise Failure(f"{cell.name}: no test for pin {pin}")
        margin = transient_deck(cell, title_cell, f"receiver noise margin of {pin}",
                                f"{deck_prefix}.margin.{pin}", "tran_margin", stimuli, cell.outputs)
        decks.append(margin)
        if pin in data:
            margin.held_curve = True
        else:
            decks.append(transient_deck(cell, title_cell, f"noise rejection curve of {pin}",
                                        f"{deck_prefix}.curve.{pin}", "tran_curve",
                                        [as_pulse(stimulus) for stimulus in stimuli], cell.outputs, load))
    return decks


def flop_holding(cell, deck_prefix, title_cell):
    clock, idle, clear, data, next_state = flop_parts(cell)
    decks = []
    inactive = {clear[0]: 1 - clear[1]} if clear else {}
    for output in sorted(cell.outputs):
        stimuli = []
        for level in (0, 1):
            stored = next(value for value in (0, 1) if flop_outputs(cell, value)[output] == level)
            initial = next(a for a in assignments(data) if int(next_state(a)) == stored)
            variants = []
            for clock_name, clock_wave in (("clock_idle", (idle, [(0.5, 1 - idle), (1.5, idle)])),
                                           ("clock_active", (idle, [(0.5, 1 - idle)]))):
                for later_value in (stored, 1 - stored):
                    later = next(a for a in assignments(data) if int(next_state(a)) == later_value)
                    variants.append((f"{clock_name}+next={later_value}",
                                     f"{clock_name.replace('_', ' ')}, data for {later_value}",
                                     clock_wave, later, None))
            if clear and flop_outputs(cell, CLEARED)[output] == level:
                variants.append(("clear", "clear asserted", (idle, [(0.5, 1 - idle), (1.5, idle)]), initial,
                                 (inactive[clear[0]], [(2.0, clear[1])])))
            for tag, condition, clock_wave, later, clear_wave in variants:
                waves = {clock: clock_wave}
                for pin in data:
                    waves[pin] = (initial[pin], [(2.0, later[pin])])
                if clear:
                    waves[clear[0]] = clear_wave or (inactive[clear[0]], [])
                stimuli.append(Stimulus(
                    f"{output}:{'low' if level == 0 else 'high'}:{tag}", condition, 5.0, waves,
                    checks=[(output.lower(), level, "at", 2.9)], held=(output, level, 3.0, (3.2, 4.2), 4.9)))
        decks.append(transient_deck(cell, title_cell, f"holding resistance of {output}",
                                    f"{deck_prefix}.holding.{output}", "tran_holding", stimuli, cell.outputs))
    return decks


def gate_tests(cell, load):
    gate = cell.gate
    clock, transparent, others = gate["clock"], gate["transparent"], gate["others"]
    closed = 1 - transparent
    (output, function), = cell.outputs.items()
    output_function = parse_function(function)

    def enable(assignment):
        return int(gate["enable"][tuple(sorted(assignment.items()))])

    def gated(enabled, clock_level):
        return int(output_function({clock: clock_level, gate["state"]: enabled}))

    def waves(clock_wave, initial, later):
        result = {clock: clock_wave}
        for pin in others:
            result[pin] = (initial[pin], [(2.0, later[pin])])
        return result

    node = output.lower()
    decks = []
    for pin in cell.inputs:
        stimuli = []
        if pin != clock:
            rest = [name for name in others if name != pin]
            for assignment in assignments(rest):
                if enable({**assignment, pin: 0}) == enable({**assignment, pin: 1}):
                    continue
                for quiet in (0, 1):
                    expected = enable({**assignment, pin: quiet})
                    clock_wave = (transparent, [(0.5, closed), (1.5, transparent), (6.0, closed)])
                    pulse = gated(expected, closed)
                    window = ((6.5, 7.9) if pulse else (2.0, 7.9))
                    stimuli.append(Stimulus(
                        f"{pin}:{'low' if quiet == 0 else 'high'}:{describe(assignment)}",
                        f"{describe(assignment).replace('+', ' ')} capture", 8.0,
                        waves(clock_wave, {**assignment, pin: 1 - quiet}, {**assignment, pin: quiet}),
                        pin, quiet, (2.0, None),
                        checks=[(node, pulse, "window", window)],
                        setup=[(node, gated(1 - expected, closed), "at", 1.0)]))
        else:
            for assignment in assignments(others):
                level = gated(enable(assignment), transparent)
                if level == gated(enable(assignment), closed):
                    continue
                stimuli.append(Stimulus(
                    f"{pin}:{'low' if transparent == 0 else 'high'}:{describe(assignment)}",
                    f"{describe(assignment).replace('+', ' ')}", 8.5,
                    waves((transparent, []), assignment, assignment), pin, transparent, (2.5, 6.5),
                    checks=[(node, level, "window", (2.0, 8.4))], setup=[(node, level, "at", 1.9)]))
            for first in assignments(others):
                for second in assignments(others):
                    if enable(first) == enable(second):
                        continue
                    level = gated(enable(first), closed)
                    stimuli.append(Stimulus(
                        f"{pin}:{'low' if closed == 0 else 'high'}:{describe(first)}/{describe(second)}",
                        f"{describe(first).replace('+', ' ')} latched then {describe(second).replace('+', ' ')}",
                        8.5, waves((transparent, [(0.5, closed)]), first, second), pin, closed, (2.5, 6.5),
                        checks=[(node, level, "window", (2.0, 8.4))], setup=[(node, level, "at", 1.9)]))
        margin = transient_deck(cell, cell.name, f"receiver noise margin of {pin}",
                                f"{cell.name}.margin.{pin}", "tran_margin", stimuli, cell.outputs)
        decks.append(margin)
        if pin != clock:
            margin.held_curve = True
        else:
            decks.append(transient_deck(cell, cell.name, f"noise rejection curve of {pin}",
                                        f"{cell.name}.curve.{pin}", "tran_curve",
                                        [as_pulse(stimulus) for stimulus in stimuli], cell.outputs, load))

    stimuli = []
    for first in assignments(others):
        for second in assignments(others):
            for clock_name, clock_wave, clock_level in (
                    ("clock_open", (transparent, []), transparent),
                    ("clock_closed", (transparent, [(0.5, closed)]), closed)):
                if clock_name == "clock_open" and first != second:
                    continue
                latched = enable(second) if clock_name == "clock_open" else enable(first)
                level = gated(latched, clock_level)
                condition = f"{clock_name.replace('_', ' ')}, {describe(first).replace('+', ' ')}"
                if first != second:
                    condition += f" then {describe(second).replace('+', ' ')}"
                stimuli.append(Stimulus(
                    f"{output}:{'low' if level == 0 else 'high'}:{clock_name}+{describe(first)}/{describe(second)}",
                    condition, 5.0,
                    waves(clock_wave, first, second),
                    checks=[(node, level, "at", 2.9)], held=(output, level, 3.0, (3.2, 4.2), 4.9)))
    decks.append(transient_deck(cell, cell.name, f"holding resistance of {output}",
                                f"{cell.name}.holding.{output}", "tran_holding", stimuli, cell.outputs))
    return decks


def cell_decks(cell, load):
    if cell.flop:
        return flop_tests(cell, cell.name, cell.name, cell.inputs, load) + flop_holding(cell, cell.name, cell.name)
    if cell.gate:
        return gate_tests(cell, load)
    decks = [dc_margin_deck(cell, pin, f"{cell.name}.margin.{pin}", cell.name) for pin in cell.inputs]
    decks += [curve_deck(cell, pin, f"{cell.name}.curve.{pin}", cell.name, load) for pin in cell.inputs]
    decks += [dc_holding_deck(cell, output, f"{cell.name}.holding.{output}", cell.name)
              for output in sorted(cell.outputs)]
    return decks


# SRAM macro: first and last stages
def macro_pins(liberty, name):
    _, children = liberty
    pins = {}
    for kind, argument, group_attributes, _ in children:
        if kind in ("bus", "pin"):
            pins[argument] = group_attributes.get("direction", "").strip()
    if not pins:
        raise Failure(f"{name}: no pins in the macro's Liberty")
    return pins


def trace_stages(subcircuits, top):
    """For each port of top, the set of (leaf cell, leaf port) that the port's net reaches."""
    leaves = {name for name, subcircuit in subcircuits.items() if not subcircuit.instances}
    reached = {}

    def walk(name, net, found):
        for _, nets, reference in subcircuits[name].instances:
            if reference not in subcircuits:
                raise Failure(f"{top}: instance of {reference}, which the CDL does not define")
            child = subcircuits[reference]
            for index, connected in enumerate(nets):
                if connected != net:
                    continue
                port = child.ports[index]
                if reference in leaves:
                    found.add((reference, port))
                else:
                    walk(reference, port, found)
        for words in subcircuits[name].transistors:
            if net in words[1:5]:
                found.add((name, "transistor " + words[0]))

    for port in subcircuits[top].ports:
        if port.endswith("!"):
            continue
        found = set()
        walk(top, port, found)
        reached[port] = found
    return reached


def macro_decks(name, pdk_root, load):
    cdl = pdk_root / SRAM / "cdl" / f"{name}.cdl"
    liberty_path = pdk_root / SRAM / "lib" / f"{name}_typ_1p20V_25C.lib"
    subcircuits = cdl_subcircuits(cdl)
    if name not in subcircuits:
        raise Failure(f"{name} is not defined in {cdl}")
    pins = macro_pins(liberty_cells(liberty_path, {name})[name], name)
    reached = trace_stages(subcircuits, name)

    # One row per bit, named as the Liberty's bus_naming_style names it, so that a check can look up any pin
    groups = {}
    for port, found in reached.items():
        indexed = re.fullmatch(r"(.+)<(\d+)>", port)
        base = indexed.group(1) if indexed else port
        if base not in pins:
            raise Failure(f"{name}: CDL port {base} is not in the macro's Liberty")
        label = f"{base}[{indexed.group(2)}]" if indexed else base
        groups[label] = (base, pins[base], found)
    missing = sorted(set(pins) - {base for base, _, _ in groups.values()})
    if missing:
        raise Failure(f"{name}: Liberty pins {', '.join(missing)} are not ports of the CDL")

    stage_cells, decks, tests = {}, [], {}
    for label, (base, direction, stages) in sorted(groups.items()):
        if not stages:
            raise Failure(f"{name}: {label} reaches no leaf cell")
        for leaf, port in sorted(stages):
            if port.startswith("transistor"):
                raise Failure(f"{name}: {base} reaches a transistor of {leaf} directly")
            if leaf not in STAGE_FUNCTIONS:
                raise Failure(f"{name}: {base} reaches {leaf}, whose function is not in STAGE_FUNCTIONS")
            if leaf not in stage_cells:
                stage_cells[leaf] = stage_cell(subcircuits[leaf], name)
            cell = stage_cells[leaf]
            if direction == "input" and port in cell.inputs:
                tests.setdefault(("margin", leaf, port), []).append(label)
            elif direction == "output" and port in cell.outputs:
                tests.setdefault(("holding", leaf, port), []).append(label)
            else:
                raise Failure(f"{name}: {direction} {base} meets {leaf} port {port} of the wrong direction")

    for (kind, leaf, port), labels in sorted(tests.items()):
        cell = stage_cells[leaf]
        cell.report_pins.setdefault((kind, port), []).extend(labels)
        prefix = f"{name}.{leaf}"
        if kind == "margin":
            if cell.flop:
                decks += flop_tests(cell, prefix, f"{name} stage {leaf}", [port], load)
            else:
                decks.append(dc_margin_deck(cell, port, f"{prefix}.margin.{port}", f"{name} stage {leaf}"))
                decks.append(curve_deck(cell, port, f"{prefix}.curve.{port}", f"{name} stage {leaf}", load))
        elif cell.flop:
            raise Failure(f"{name}: output {port} of the flop {leaf} is not handled")
        else:
            decks.append(dc_holding_deck(cell, port, f"{prefix}.holding.{port}", f"{name} stage {leaf}"))
    netlist = "\n\n".join(stage_netlist(subcircuits[leaf]) for leaf in sorted(stage_cells))
    return decks, netlist


def stage_cell(subcircuit, macro):
    description = STAGE_FUNCTIONS[subcircuit.name]
    outputs = dict(description["outputs"])
    driven = {word for words in subcircuit.transistors for word in (words[1], words[3])}
    gates = {words[2] for words in subcircuit.transistors}
    inputs = [port for port in subcircuit.ports
              if port not in ("VDD", "VSS") and port in gates and port not in driven]
    for port in subcircuit.ports:
        if port in ("VDD", "VSS"):
            continue
        if port not in inputs and port not in outputs:
            raise Failure(f"{subcircuit.name}: port {port} is neither a gate-only input nor a listed output")
    flop = None
    if "ff" in description:
        flop = {**description["ff"], "clear": None, "states": ["IQ", "IQN"]}
    return check_functions(Cell(subcircuit.name, subcircuit.ports, inputs, outputs, flop,
                                include="sram_stages.spice", report_name=macro, report_pins={}))


# Runs
def run_deck(deck_path, section, folder, environment):
    text = deck_path.read_text()
    if text.count(TYPICAL_SECTION_LINE) != 1:
        return f"{deck_path.name}: no single '{TYPICAL_SECTION_LINE}' line"
    copy = folder / section / deck_path.name
    copy.write_text(text.replace(TYPICAL_SECTION_LINE, f".lib cornerMOSlv.lib {section}"))
    log = copy.with_suffix(".log")
    # Notes on stderr can land inside an echoed line of a shared file, so the two streams are kept apart.
    with open(log, "w") as output, open(copy.with_suffix(".err"), "w") as errors:
        try:
            status = subprocess.run(["ngspice", "-b", copy.name], cwd=copy.parent, stdout=output,
                                    stderr=errors, env=environment, timeout=RUN_LIMIT).returncode
        except subprocess.TimeoutExpired:
            return f"{deck_path.name} at {section}: ngspice ran past {RUN_LIMIT} s ({log})"
    if status != 0:
        return f"{deck_path.name} at {section}: ngspice ended with status {status} ({log})"
    return None


def read_log(log):
    lines = log.read_text(errors="replace").splitlines()
    for line in log.with_suffix(".err").read_text(errors="replace").splitlines() + lines:
        if re.search(r"\b(Error|ERROR|error)\b", line) or "failed!" in line:
            raise Failure(f"{log}: ngspice reported '{line.strip()}'")
    results = {}
    for line in lines:
        words = line.split()
        if not words or words[0] not in ("RESULT", "STEP"):
            continue
        if len(words) < 5:
            raise Failure(f"{log}: short line '{line}'")
        key, supply, celsius = words[1], words[2], words[3]
        values = {}
        positional = []
        for word in words[4:]:
            if "=" in word:
                name, _, value = word.partition("=")
                values[name] = value
            else:
                positional.append(word)
        for name, value in list(values.items()) + [(str(index), value) for index, value in enumerate(positional)]:
            try:
                number = float(value)
            except ValueError:
                raise Failure(f"{log}: unparsed value '{value}' for {name} in '{line.strip()}'")
            if math.isnan(number):
                raise Failure(f"{log}: value {name} is not a number in '{line.strip()}'")
        results.setdefault((key, supply, celsius), []).append(
            (words[0], [float(value) for value in positional], {name: float(value) for name, value in values.items()}))
    return results


def corner_name(section, supply, celsius):
    return f"{section}/{float(supply):.2f}V/{celsius}C"


def evaluate(deck, section, results, log):
    """Margins and resistances of every case of one deck at one process section."""
    rows = []
    curve = deck.kind == "tran_curve"
    for case in deck.cases:
        for supply in (CURVE_SUPPLIES if curve else SUPPLIES):
            for celsius in (CURVE_TEMPERATURES if curve else TEMPERATURES):
                found = results.get((case.key, supply, celsius))
                if not found:
                    raise Failure(f"{log}: no result for {case.key} at {supply} V, {celsius} C")
                volts = float(supply)
                corner = corner_name(section, supply, celsius)
                if deck.kind == "dc_margin":
                    rows.append(("margin", case, dc_margin(case, found, volts, log), corner))
                elif deck.kind == "tran_margin":
                    rows.append(("margin", case, bisected_margin(case, found, volts, log), corner))
                elif deck.kind == "tran_curve":
                    rows.append(("curve", case, curve_heights(case, found, volts, log), corner))
                else:
                    rows.append(("holding", case, holding(case, found, volts, log), corner))
    return rows


def within(value, level, volts):
    return abs(value - level * volts) <= BAND * volts


def dc_margin(case, found, volts, log):
    if len(found) != 1:
        raise Failure(f"{log}: {len(found)} results for {case.key}")
    _, _, values = found[0]
    worst = None
    for output, expected in case.checks:
        node = output.lower()
        if f"{node}_quiet" not in values or f"{node}_cross" not in values:
            raise Failure(f"{log}: {case.key} lacks the measurements of {output}")
        if not within(values[f"{node}_quiet"], expected, volts):
            raise Failure(f"{log}: {case.key} at {volts} V: {output} is {values[f'{node}_quiet']:.3f} V "
                          f"with the pin quiet, not {expected}")
        start = case.level * volts
        shift = abs(values[f"{node}_cross"] - start) / volts
        worst = shift if worst is None else min(worst, shift)
    return math.floor(worst * 1000 + 1e-9) / 1000


def step_passes(names, values, volts, slack=0.0):
    """True when every value is within the band; a positive slack widens it, a negative one narrows it."""
    for name, level, kind in names:
        value = values[name]
        if kind == "at" and abs(value - level * volts) > (BAND + slack) * volts:
            return False
        if kind == "window" and level == 0 and value > (BAND + slack) * volts:
            return False
        if kind == "window" and level == 1 and value < (1 - BAND - slack) * volts:
            return False
    return True


def bisected_margin(case, found, volts, log):
    if len(found) != BISECTIONS + 1:
        raise Failure(f"{log}: {case.key} at {volts} V has {len(found)} steps, not {BISECTIONS + 1}")
    passing, failing = [], []
    for kind, positional, values in found:
        if kind != "STEP" or len(positional) != 2:
            raise Failure(f"{log}: unexpected line for {case.key}")
        shift, flag = positional
        for name, _, _ in case.setup + case.checks:
            if name not in values:
                raise Failure(f"{log}: {case.key} lacks the measurement {name}")
        if not step_passes(case.setup, values, volts):
            raise Failure(f"{log}: {case.key} at {volts} V, shift {shift:g}: the initial state is wrong")
        passed = step_passes(case.checks, values, volts)
        if passed != (flag == 1):
            raise Failure(f"{log}: {case.key}: ngspice and the generator disagree on the step at {shift:g}")
        (passing if passed else failing).append(shift)
    if 0 not in passing:
        raise Failure(f"{log}: {case.key} at {volts} V fails with the pin at its quiet level")
    if not failing:
        raise Failure(f"{log}: {case.key} at {volts} V never fails, so the pin does not reach the output")
    lower, upper = max(passing), min(failing)
    if lower >= upper or upper - lower > 0.005:
        raise Failure(f"{log}: {case.key} at {volts} V: bisection ended between {lower:g} and {upper:g}")
    return math.floor(lower * 1000 + 1e-9) / 1000


def curve_heights(case, found, volts, log):
    """Largest passing pulse height at each width, to 1/128 of the supply."""
    groups = {}
    for kind, positional, values in found:
        if kind != "STEP" or len(positional) != 3:
            raise Failure(f"{log}: unexpected line for {case.key}")
        width, height, flag = positional
        for name, _, _ in case.setup + case.checks:
            if name not in values:
                raise Failure(f"{log}: {case.key} lacks the measurement {name}")
        if not step_passes(case.setup, values, volts):
            raise Failure(f"{log}: {case.key} at {volts} V, {width:g} ps: the output is wrong before the pulse")
        # ngspice prints six digits, so a value on the limit itself is decided by its flag
        passed = step_passes(case.checks, values, volts)
        if passed != (flag == 1) and step_passes(case.checks, values, volts, 1e-5 if flag == 1 else -1e-5) == passed:
            raise Failure(f"{log}: {case.key}: ngspice and the generator disagree on {height:g} at {width:g} ps")
        passed = flag == 1
        groups.setdefault(int(width), []).append((height, passed))
    if sorted(groups) != list(WIDTHS):
        raise Failure(f"{log}: {case.key} at {volts} V has widths {sorted(groups)}, not {list(WIDTHS)}")
    heights = {}
    for width, tried in groups.items():
        passing = [height for height, passed in tried if passed]
        failing = [height for height, passed in tried if not passed]
        if 1 in passing:
            if len(tried) != 1:
                raise Failure(f"{log}: {case.key} at {volts} V, {width} ps: a full swing passes after a step")
            heights[width] = 1.0
            continue
        if len(tried) != CURVE_STEPS:
            raise Failure(f"{log}: {case.key} at {volts} V, {width} ps has {len(tried)} steps, not {CURVE_STEPS}")
        if not passing:
            raise Failure(f"{log}: {case.key} at {volts} V, {width} ps fails at every height down to 1/128")
        lower, upper = max(passing), min(failing)
        if lower >= upper or upper - lower > 1 / 2 ** (CURVE_STEPS - 1) + 1e-6:
            raise Failure(f"{log}: {case.key} at {volts} V, {width} ps: bisection ended between "
                          f"{lower:g} and {upper:g}")
        heights[width] = math.floor(lower * 1000 + 1e-9) / 1000
    return heights


def holding(case, found, volts, log):
    if len(found) != 1:
        raise Failure(f"{log}: {len(found)} results for {case.key}")
    _, _, values = found[0]
    if "current" not in values:
        raise Failure(f"{log}: {case.key} lacks the current")
    if case.checks and not step_passes(case.checks, values, volts):
        raise Failure(f"{log}: {case.key} at {volts} V: the output is not at its held level before forcing")
    current = values["current"]
    # The force sits at mid-supply, so a driver holding high sources current into it and one holding low sinks it.
    if (current > 0) != (case.level == 1) or current == 0:
        raise Failure(f"{log}: {case.key} at {volts} V: current {current:g} A flows the wrong way")
    return 0.5 * volts / abs(current)


def main():
    parser = argparse.ArgumentParser(description="noise margins and holding resistances of cells")
    parser.add_argument("--cells", default="noise/cells.txt", help="cell list, one a line")
    parser.add_argument("--decks", default="noise/decks", help="folder for the generated decks")
    parser.add_argument("--results", default="noise", help="folder for margins.csv and holding.csv")
    parser.add_argument("--build", default="build/noise_cells", help="folder for runs and logs")
    parser.add_argument("-j", "--jobs", type=int, default=4, help="ngspice runs at a time")
    parser.add_argument("--part", choices=("all", "tables", "curves"), default="all",
                        help="tables: margins and holding resistances; curves: rejection curves, which read "
                             "margins.csv for the pins that keep their held-level margin")
    parser.add_argument("--logs-only", action="store_true",
                        help="read the logs of the last run in --build again instead of running ngspice")
    parser.add_argument("--every-point", action="store_true",
                        help="simulate the curves at every supply and temperature, to check the fill between them")
    parser.add_argument("--widths", default=",".join(str(width) for width in WIDTHS),
                        help="pulse widths of the curves in ps, increasing")
    arguments = parser.parse_args()
    started = time.monotonic()
    try:
        status = generate(arguments)
    except Failure as failure:
        print(f"noise_cells: FAIL {failure}")
        return 1
    print(f"noise_cells: {status} in {time.monotonic() - started:.0f} s")
    return 0


def pulse_widths(text):
    try:
        widths = tuple(int(word) for word in text.split(","))
    except ValueError:
        raise Failure(f"widths '{text}' are not whole picoseconds")
    if any(width < 2 * PULSE_EDGE for width in widths):
        raise Failure(f"widths '{text}': every width must be at least two edges ({2 * PULSE_EDGE} ps)")
    if any(later <= earlier for earlier, later in zip(widths, widths[1:])):
        raise Failure(f"widths '{text}' are not increasing")
    return widths


def smallest_pin_capacitance(libraries):
    """Smallest input pin capacitance of the listed cells in the typical Liberty, in fF."""
    smallest = None
    for name, (_, children) in libraries.items():
        for kind, argument, attributes, _ in children:
            if kind == "pin" and attributes.get("direction", "").strip('"') == "input":
                if "capacitance" not in attributes:
                    raise Failure(f"{name} pin {argument} has no capacitance in the Liberty")
                value = float(attributes["capacitance"]) * 1000
                smallest = value if smallest is None else min(smallest, value)
    if smallest is None:
        raise Failure("no input pin capacitance in the Liberty")
    return smallest


def run_all(decks, deck_folder, build, pdk_root, stage_netlists, jobs, logs_only=False):
    """Every deck at every process section; returns the rows of margins, resistances and curves."""
    runs = [(deck, section) for deck in decks for section in SECTIONS]
    if logs_only:
        return read_runs(runs, build)
    setup = (pdk_root / NGSPICE_SETUP).read_text() + "\nset num_threads=1\n"
    for section in SECTIONS:
        folder = build / section
        if folder.exists():
            shutil.rmtree(folder)
        folder.mkdir(parents=True)
        (folder / ".spiceinit").write_text(setup)
        if stage_netlists:
            (folder / "sram_stages.spice").write_text("\n\n".join(stage_netlists) + "\n")
    environment = {**os.environ, "PDK": "ihp-sg13g2", "OMP_NUM_THREADS": "1"}
    started = time.monotonic()
    print(f"noise_cells: {len(decks)} decks in {deck_folder}, {len(runs)} ngspice runs, {jobs} at a time")
    failures = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = {pool.submit(run_deck, deck_folder / f"{deck.name}.cir", section, build, environment):
                   (deck, section) for deck, section in runs}
        for future in concurrent.futures.as_completed(futures):
            problem = future.result()
            if problem:
                failures.append(problem)
    if failures:
        raise Failure(f"{len(failures)} runs failed, such as {sorted(failures)[0]}")
    print(f"noise_cells: {len(runs)} runs of {deck_folder} took {time.monotonic() - started:.0f} s")
    return read_runs(runs, build)


def read_runs(runs, build):
    rows = []
    for deck, section in runs:
        log = build / section / f"{deck.name}.log"
        copy = build / section / f"{deck.name}.cir"
        if not log.is_file() or not copy.is_file():
            raise Failure(f"{log} or its deck is missing")
        if copy.read_text() != deck.text.replace(TYPICAL_SECTION_LINE, f".lib cornerMOSlv.lib {section}"):
            raise Failure(f"{copy} is not the deck that the generator writes now")
        rows += [(deck, *row) for row in evaluate(deck, section, read_log(log), log)]
    return rows


def write_decks(decks, deck_folder):
    deck_folder.mkdir(parents=True, exist_ok=True)
    written = set()
    for deck in decks:
        path = deck_folder / f"{deck.name}.cir"
        if path.name in written:
            raise Failure(f"two decks named {path.name}")
        written.add(path.name)
        path.write_text(deck.text)
    for stale in deck_folder.glob("*.cir"):
        if stale.name not in written:
            stale.unlink()


def generate(arguments):
    global WIDTHS, CURVE_SUPPLIES, CURVE_TEMPERATURES
    if "PDK_ROOT" not in os.environ:
        raise Failure("PDK_ROOT is not set")
    if arguments.jobs < 1:
        raise Failure("-j must be at least 1")
    WIDTHS = pulse_widths(arguments.widths)
    if arguments.every_point:
        CURVE_SUPPLIES, CURVE_TEMPERATURES = SUPPLIES, TEMPERATURES
    pdk_root = Path(os.environ["PDK_ROOT"])
    cell_list = Path(arguments.cells)
    if not cell_list.is_file():
        raise Failure(f"cell list {cell_list} is missing")
    names = [line.strip() for line in cell_list.read_text().splitlines()
             if line.strip() and not line.startswith("#")]
    if not names or len(set(names)) != len(names):
        raise Failure(f"{cell_list} is empty or names a cell twice")

    # Cells from the kit
    netlist = pdk_root / STDCELL / "spice" / "sg13g2_stdcell.spice"
    liberty = pdk_root / STDCELL / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
    for path in (netlist, liberty, pdk_root / NGSPICE_SETUP):
        if not path.is_file():
            raise Failure(f"{path} is missing")
    ports = spice_ports(netlist)
    standard = [name for name in names if name in ports]
    libraries = liberty_cells(liberty, set(standard))
    for name in names:
        if name in ports and name not in libraries:
            raise Failure(f"{name} is in the kit's cell netlist but not in its Liberty")
        if name not in ports and not (pdk_root / SRAM / "cdl" / f"{name}.cdl").is_file():
            raise Failure(f"{name} is neither in the kit's cell netlist nor an SRAM macro of the kit")
    # The curves load every output with the smallest pin of the list, with no wire, the lightest load
    # a net in the layouts can have.
    load = smallest_pin_capacitance(libraries)
    decks, stage_netlists = [], []
    for name in names:
        if name in ports:
            decks += cell_decks(standard_cell(name, ports[name], libraries[name]), load)
        else:
            macro, stages = macro_decks(name, pdk_root, load)
            decks += macro
            stage_netlists.append(stages)
    tables = [deck for deck in decks if deck.kind != "tran_curve"]
    curves = [deck for deck in decks if deck.kind == "tran_curve"]

    # Decks
    deck_folder = Path(arguments.decks)
    curve_folder = deck_folder / "curves"
    if arguments.part in ("all", "tables"):
        write_decks(tables, deck_folder)
    if arguments.part in ("all", "curves"):
        write_decks(curves, curve_folder)

    # Runs and results
    build = Path(arguments.build)
    results = Path(arguments.results)
    margins = None
    if arguments.part in ("all", "tables"):
        rows = run_all(tables, deck_folder, build, pdk_root, stage_netlists, arguments.jobs, arguments.logs_only)
        margins = write_results(rows, results, deck_folder)
    if arguments.part in ("all", "curves"):
        if margins is None:
            margins = read_margins(results / "margins.csv")
        rows = run_all(curves, curve_folder, build / "curves", pdk_root, stage_netlists, arguments.jobs,
                       arguments.logs_only)
        held = [deck for deck in tables if deck.held_curve]
        write_curves(rows, held, margins, results, curve_folder, load)
    return f"{arguments.part} done, {len(SECTIONS)} process sections, {len(SUPPLIES)} supplies " \
           f"and {len(TEMPERATURES)} temperatures"


def report_pin(deck, case_pin, kind):
    cell = deck.cell
    if cell.report_pins is None:
        return cell.name, [case_pin], ""
    labels = cell.report_pins[(kind, case_pin)]
    return cell.report_name, labels, f"stage {cell.name} pin {case_pin}, "


def point_order(point):
    section, supply, celsius = point.split("/")
    return SECTIONS.index(section), float(supply.rstrip("V")), float(celsius.rstrip("C"))


def write_results(rows, folder, deck_folder):
    # One row per pin, level and point, the worst assignment of the other inputs at that point
    worst = {"margin": {}, "holding": {}}
    for deck, kind, case, value, corner in rows:
        cell, pins, stage = report_pin(deck, case.pin, kind)
        for pin in pins:
            level = "low" if case.level == 0 else "high"
            key = (cell, pin, level, corner)
            condition = (stage + case.condition).replace(", ", "; ")
            table = worst[kind]
            better = (lambda old: value < old) if kind == "margin" else (lambda old: value > old)
            if key not in table or better(table[key][0]):
                table[key] = (value, condition)

    def order(key):
        return key[:3] + point_order(key[3])

    folder.mkdir(parents=True, exist_ok=True)
    source = f"# generated by {GENERATOR} from the decks in {deck_folder} run by ngspice at " \
             f"{' '.join(SECTIONS)} x {' '.join(SUPPLIES)} V x {' '.join(TEMPERATURES)} C, every point"
    for name, quantity, column, digits in (("margins.csv", "margin", "margin", 3),
                                           ("holding.csv", "holding", "resistance_ohm", 0)):
        level_column = "quiet" if quantity == "margin" else "level"
        with open(folder / name, "w", newline="") as output:
            output.write(source + "\n")
            writer = csv.writer(output)
            writer.writerow(["cell", "pin", level_column, "point", column, "condition"])
            for key in sorted(worst[quantity], key=order):
                value, condition = worst[quantity][key]
                writer.writerow([*key, f"{value:.{digits}f}", condition])
    return {key: (float(f"{value:.3f}"), condition) for key, (value, condition) in worst["margin"].items()}


def read_margins(path):
    if not path.is_file():
        raise Failure(f"{path} is missing, so the held-level pins have no margins for their curves")
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith(f"# generated by {GENERATOR}"):
        raise Failure(f"{path} was not written by {GENERATOR}")
    margins = {}
    for row in csv.DictReader(lines[1:]):
        try:
            margins[(row["cell"], row["pin"], row["quiet"], row["point"])] = (float(row["margin"]), row["condition"])
        except (KeyError, TypeError, ValueError):
            raise Failure(f"{path}: unparsed row {row}")
    return margins


def write_curves(rows, held, margins, folder, deck_folder, load):
    step = 1 / 2 ** (CURVE_STEPS - 1)
    edges = trailing_edges()
    curves = {}
    for deck, kind, case, heights, corner in rows:
        cell, pins, stage = report_pin(deck, case.pin, "margin")
        level = "low" if case.level == 0 else "high"
        # Pulses with the same fall contain each other, so the height must not rise between them. A rise
        # of one bisection step (and the rounding to 0.001) is the bisection's own spread, and the wider
        # width then takes the narrower one's height. Where the fall gets slower, the height may rise.
        previous = None
        for width in WIDTHS:
            height = heights[width]
            if previous is not None and edges[width] == edges[previous[0]]:
                if height > previous[1] + step + 0.001:
                    raise Failure(f"{cell} {case.pin} quiet {level} at {corner}, {case.condition}: the curve "
                                  f"rises from {previous[1]:.3f} to {height:.3f} at {width} ps with the same fall")
                height = min(height, previous[1])
            heights[width] = height
            previous = (width, height)
        for pin in pins:
            for width in WIDTHS:
                key = (cell, pin, level, corner, width)
                condition = (stage + "pulse; " + case.condition).replace(", ", "; ")
                if key not in curves or heights[width] < curves[key][0]:
                    curves[key] = (heights[width], condition)

    # Points between the simulated supplies and temperatures take the lowest of the four simulated
    # points of their section, one bisection step lower, since the heights fall monotonically
    # between them.
    simulated = {corner_name(section, supply, celsius) for section in SECTIONS
                 for supply in CURVE_SUPPLIES for celsius in CURVE_TEMPERATURES}
    for key in sorted({key[:3] for key in curves}):
        for section in SECTIONS:
            for width in WIDTHS:
                around = []
                for supply in CURVE_SUPPLIES:
                    for celsius in CURVE_TEMPERATURES:
                        corner = corner_name(section, supply, celsius)
                        if (*key, corner, width) not in curves:
                            raise Failure(f"no curve for {' '.join(key)} at {corner}, {width} ps")
                        around.append(curves[(*key, corner, width)] + (corner,))
                lowest, condition, corner = min(around)
                for supply in SUPPLIES:
                    for celsius in TEMPERATURES:
                        point = corner_name(section, supply, celsius)
                        if point not in simulated:
                            curves[(*key, point, width)] = (
                                max(0.0, math.floor((lowest - step) * 1000 + 1e-9) / 1000),
                                f"from {corner} less one step; {condition}")

    # Data, scan and enable pins keep the held level, which bounds a pulse at any offset to the clock
    for deck in held:
        for case in deck.cases:
            cell, pins, _ = report_pin(deck, case.pin, "margin")
            level = "low" if case.level == 0 else "high"
            for pin in pins:
                for section in SECTIONS:
                    for supply in SUPPLIES:
                        for celsius in TEMPERATURES:
                            corner = corner_name(section, supply, celsius)
                            if (cell, pin, level, corner) not in margins:
                                raise Failure(f"no margin for {cell} {pin} quiet {level} at {corner}")
                            value, condition = margins[(cell, pin, level, corner)]
                            for width in WIDTHS:
                                key = (cell, pin, level, corner, width)
                                if key not in curves or value < curves[key][0]:
                                    curves[key] = (value, "held level; " + condition)

    widest = [key for key in curves if key[4] == WIDTHS[-1] and key[3] in simulated
              and not curves[key][1].startswith("held level")]
    below = [key for key in widest if curves[key][0] < margins[key[:4]][0] - step]
    print(f"noise_cells: {len(curves) // len(WIDTHS)} curves, {len(widest)} simulated with pulses, "
          f"{len(below)} of them under the held-level margin by more than a step at {WIDTHS[-1]} ps")
    folder.mkdir(parents=True, exist_ok=True)
    with open(folder / "curves.csv", "w", newline="") as output:
        output.write(f"# generated by {GENERATOR} from the decks in {deck_folder} run by ngspice at "
                     f"{' '.join(SECTIONS)} x {' '.join(CURVE_SUPPLIES)} V x {' '.join(CURVE_TEMPERATURES)} C, "
                     f"every point of {' '.join(SUPPLIES)} V x {' '.join(TEMPERATURES)} C written, "
                     f"pulses rising in {PULSE_EDGE} ps and falling in "
                     f"{' '.join(str(edge) for edge in edges.values())} ps into {load:.2f} fF per output\n")
        writer = csv.writer(output)
        writer.writerow(["cell", "pin", "quiet", "point", "width_ps", "height", "condition"])
        for key in sorted(curves, key=lambda key: key[:3] + point_order(key[3]) + (key[4],)):
            height, condition = curves[key]
            writer.writerow([*key, f"{height:.3f}", condition])


if __name__ == "__main__":
    sys.exit(main())
