"""Combinational test model of a scan netlist: capture and shift frames, fault list, scan chains."""

import json
import subprocess

import liberty

# Node kinds
INPUT, CONST0, CONST1, UNKNOWN, STATE, GATE = range(6)

# Operations of a cell program. Slots 0 to k-1 hold the inputs, each operation appends one slot.
NOT, AND, OR, XOR, ZERO, ONE, BUF = range(7)

# Test constraints
# Inputs held by the tester in capture and in shift. A clock is a pulse, 1 in both frames.
HELD = {
    'test_mode': ('1', '1'),
    'scan_en': ('0', '1'),
    'rst_n': ('1', '1'),
    'reg_rst_n': ('1', '1'),
}
CLOCKS = ('clk', 'reg_clk')

EXCLUDED_PREFIXES = ('sg13g2_antenna', 'sg13g2_fill', 'sg13g2_decap', 'sg13g2_tap', 'sg13g2_tie')


def compile_tree(tree, pins):
    """Operations for a function tree over the pin list."""
    ops = []

    def walk(node):
        kind = node[0]
        if kind == 'pin':
            return pins.index(node[1])
        if kind == 'const':
            ops.append((ONE if node[1] else ZERO, 0, 0))
        elif kind == 'not':
            ops.append((NOT, walk(node[1]), 0))
        else:
            a = walk(node[1])
            b = walk(node[2])
            ops.append(({'and': AND, 'or': OR, 'xor': XOR}[kind], a, b))
        return len(pins) + len(ops) - 1

    result = walk(tree)
    if result < len(pins):
        ops.append((BUF, result, 0))
    return tuple(ops)


def substitute(tree, names):
    if tree[0] == 'pin':
        return ('pin', names.get(tree[1], tree[1]))
    if tree[0] == 'const':
        return tree
    return (tree[0],) + tuple(substitute(child, names) for child in tree[1:])


class Model:
    def __init__(self):
        self.kind = []
        self.name = []
        self.program = []
        self.fanin = []
        self.programs = []
        self.program_index = {}
        self.inputs = []
        self.held = {}
        self.observe = []
        self.faults = []
        self.flops = []
        self.chains = []
        self.black_boxes = {}
        self.shadow_inputs = {}
        self.domain = {}

    def node(self, kind, name, program=-1, fanin=()):
        self.kind.append(kind)
        self.name.append(name)
        self.program.append(program)
        self.fanin.append(list(fanin))
        return len(self.kind) - 1

    def program_id(self, ops):
        if ops not in self.program_index:
            self.program_index[ops] = len(self.programs)
            self.programs.append(ops)
        return self.program_index[ops]


def read_netlist(yosys, top, netlist, cell_libs, black_box_netlists, json_path):
    script = ['read_liberty -lib %s' % lib for lib in cell_libs]
    script += ['read_verilog -lib %s' % path for path in black_box_netlists]
    script += ['read_verilog %s' % netlist, 'hierarchy -top %s' % top, 'write_json %s' % json_path]
    subprocess.run([yosys, '-q', '-p', '; '.join(script)], check=True)
    with open(json_path) as handle:
        return json.load(handle)['modules'][top]


def natural(name):
    base, _, index = name.partition('[')
    return (base, int(index.rstrip(']')) if index else -1)


def bit_name(name, index, width):
    return name if width == 1 else '%s[%d]' % (name, index)


def build(module, cells):
    """Model of one flat module. cells: Liberty cells by name; any other cell is a black box."""
    model = Model()
    driver = {}
    loads = {}
    port_bits = {}

    for name, port in module['ports'].items():
        width = len(port['bits'])
        for index, bit in enumerate(port['bits']):
            port_bits[bit_name(name, index, width)] = (port['direction'], bit)

    # Loads of every net bit
    for instance, cell in module['cells'].items():
        for pin, bits in cell['connections'].items():
            if cell['port_directions'].get(pin) == 'input':
                for index, bit in enumerate(bits):
                    loads.setdefault(bit, []).append((instance, pin, index))

    # Clock nets: forward from the clock ports through buffers, inverters and clock gates
    clock_bits = {}
    queue = []
    for port in CLOCKS:
        if port in port_bits:
            clock_bits[port_bits[port][1]] = port
            queue.append(port_bits[port][1])
    clock_cells = set()
    while queue:
        bit = queue.pop()
        for instance, pin, _ in loads.get(bit, []):
            cell = module['cells'][instance]
            library_cell = cells.get(cell['type'])
            if library_cell is None or library_cell.flop:
                continue
            if library_cell.clock_gate:
                if pin != library_cell.clock_gate['clock']:
                    raise ValueError('clock net reaches enable pin %s/%s' % (instance, pin))
                out = cell['connections'][library_cell.clock_gate['out']][0]
            elif len(library_cell.inputs) == 1 and len(library_cell.outputs) == 1:
                out = cell['connections'][library_cell.outputs[0]][0]
            else:
                raise ValueError('clock net reaches data pin %s/%s' % (instance, pin))
            clock_cells.add(instance)
            if out not in clock_bits:
                clock_bits[out] = clock_bits[bit]
                queue.append(out)

    # Primary inputs
    for name, (direction, bit) in sorted(port_bits.items(), key=lambda item: natural(item[0])):
        if direction != 'input':
            continue
        base = name.split('[')[0]
        if base in CLOCKS:
            node = model.node(CONST1, name)
        else:
            node = model.node(INPUT, name)
            model.inputs.append(node)
            if base in HELD:
                model.held[node] = HELD[base]
        driver[bit] = node

    # Cell outputs first, so that every net has its node before the gates are joined
    pending = []
    for instance, cell in module['cells'].items():
        library_cell = cells.get(cell['type'])
        connections = cell['connections']
        if library_cell is None:
            model.black_boxes[instance] = cell['type']
            for pin, bits in connections.items():
                if cell['port_directions'].get(pin) == 'output':
                    for index, bit in enumerate(bits):
                        driver[bit] = model.node(UNKNOWN, '%s/%s' % (instance, bit_name(pin, index, len(bits))))
            continue
        if not library_cell.outputs or cell['type'].startswith(EXCLUDED_PREFIXES) and not library_cell.inputs:
            if cell['type'].startswith('sg13g2_tie'):
                for pin in library_cell.outputs:
                    value = library_cell.functions[pin][1]
                    driver[connections[pin][0]] = model.node(CONST1 if value else CONST0, '%s/%s' % (instance, pin))
            continue
        if library_cell.flop:
            state = model.node(STATE, '%s/Q' % instance)
            for pin in library_cell.outputs:
                if pin not in connections:
                    continue
                tree = library_cell.functions[pin]
                if tree == ('pin', library_cell.flop['state'][0]):
                    driver[connections[pin][0]] = state
                else:
                    inverted = ('not', ('pin', library_cell.flop['state'][0])) if tree == ('pin', library_cell.flop['state'][1]) else None
                    if inverted is None:
                        raise ValueError('flop output %s/%s' % (cell['type'], pin))
                    ops = compile_tree(inverted, [library_cell.flop['state'][0]])
                    node = model.node(GATE, '%s/%s' % (instance, pin), model.program_id(ops), [state])
                    driver[connections[pin][0]] = node
                    model.faults.append((0, node, 0, 0, instance, pin, 0))
                    model.faults.append((0, node, 0, 1, instance, pin, 1))
            pending.append((instance, cell, library_cell, state))
            continue
        if library_cell.clock_gate:
            out = library_cell.clock_gate['out']
            driver[connections[out][0]] = model.node(GATE, '%s/%s' % (instance, out))
            pending.append((instance, cell, library_cell, None))
            continue
        if len(library_cell.outputs) != 1:
            raise ValueError('cell %s has %d outputs' % (cell['type'], len(library_cell.outputs)))
        out = library_cell.outputs[0]
        if out in connections:
            driver[connections[out][0]] = model.node(GATE, '%s/%s' % (instance, out))
            pending.append((instance, cell, library_cell, None))

    def source(bit, what):
        if bit == '0' or bit == 0:
            return const0
        if bit == '1' or bit == 1:
            return const1
        if bit in ('x', 'z') or bit not in driver:
            return floating(what)
        return driver[bit]

    unknown_nodes = {}

    def floating(what):
        node = model.node(UNKNOWN, 'undriven %s' % what)
        unknown_nodes[what] = node
        return node

    const0 = model.node(CONST0, "1'b0")
    const1 = model.node(CONST1, "1'b1")

    # Gates
    for instance, cell, library_cell, state in pending:
        connections = cell['connections']
        inputs = [pin for pin in library_cell.inputs if pin in connections]
        nodes = [source(connections[pin][0], '%s/%s' % (instance, pin)) for pin in inputs]
        clock_pins = set()
        if library_cell.flop:
            flop = library_cell.flop
            clock = flop['clocked_on'][1]
            names = {pin: pin for pin in inputs}
            tree = ('or', ('and', ('pin', clock), flop['next_state']), ('and', ('not', ('pin', clock)), ('pin', 'IQ')))
            if flop['clear'] is not None:
                tree = ('and', ('not', flop['clear']), tree)
            tree = substitute(tree, {flop['state'][0]: 'IQ'})
            pins = inputs + ['IQ']
            ops = compile_tree(tree, pins)
            node = model.node(GATE, '%s/next' % instance, model.program_id(ops), nodes + [state])
            clock_bit = connections[clock][0]
            model.flops.append({'instance': instance, 'state': state, 'next': node,
                                'domain': clock_bits.get(clock_bit), 'cell': cell['type']})
            model.observe.append((node, instance, 'flop'))
            clock_pins.add(clock)
            gate = node
        elif library_cell.clock_gate:
            gating = library_cell.clock_gate
            clock = gating['clock']
            enable = gating['enables'][0]
            for extra in gating['enables'][1:]:
                enable = ('or', enable, ('pin', extra)) if isinstance(enable, tuple) else ('or', ('pin', enable), ('pin', extra))
            if isinstance(enable, str):
                enable = ('pin', enable)
            ops = compile_tree(('and', ('pin', clock), enable), inputs)
            gate = driver[connections[gating['out']][0]]
            model.program[gate] = model.program_id(ops)
            model.fanin[gate] = nodes
            clock_pins.add(clock)
        else:
            out = library_cell.outputs[0]
            tree = library_cell.functions[out]
            if instance in clock_cells:
                tree = ('pin', inputs[0])
                clock_pins.update(inputs)
            ops = compile_tree(tree, inputs)
            gate = driver[connections[out][0]]
            model.program[gate] = model.program_id(ops)
            model.fanin[gate] = nodes

        # Pin faults: 1 is an input of the gate, 0 an output node. A clock pin stuck at either value
        # stops the pulse, so both of its faults force the pulse to 0.
        for index, pin in enumerate(inputs):
            for value in (0, 1):
                forced = 0 if pin in clock_pins else value
                model.faults.append((1, gate, index, forced, instance, pin, value))
        if library_cell.flop:
            for value in (0, 1):
                model.faults.append((0, state, 0, value, instance, 'Q', value))
        else:
            out = library_cell.clock_gate['out'] if library_cell.clock_gate else library_cell.outputs[0]
            pulse = library_cell.clock_gate or instance in clock_cells
            for value in (0, 1):
                model.faults.append((0, gate, 0, 0 if pulse else value, instance, out, value))

    # Black box inputs and primary outputs
    for instance, cell in module['cells'].items():
        if instance not in model.black_boxes:
            continue
        for pin, bits in cell['connections'].items():
            if cell['port_directions'].get(pin) == 'input':
                for index, bit in enumerate(bits):
                    node = source(bit, '%s/%s' % (instance, pin))
                    model.shadow_inputs.setdefault(node, []).append('%s/%s' % (instance, bit_name(pin, index, len(bits))))
    for name, (direction, bit) in sorted(port_bits.items(), key=lambda item: natural(item[0])):
        if direction == 'output':
            model.observe.append((source(bit, name), name, 'output'))

    model.port_bits = port_bits
    model.driver = driver
    model.loads = loads
    model.module = module
    model.clock_bits = clock_bits
    return model


def order(model):
    """Nodes in topological order; a loop is an error."""
    count = len(model.kind)
    fanout = [[] for _ in range(count)]
    pending = [0] * count
    for node in range(count):
        for source in model.fanin[node]:
            fanout[source].append(node)
        pending[node] = len(model.fanin[node])
    ready = [node for node in range(count) if pending[node] == 0]
    result = []
    while ready:
        node = ready.pop()
        result.append(node)
        for load in fanout[node]:
            pending[load] -= 1
            if pending[load] == 0:
                ready.append(load)
    if len(result) != count:
        stuck = [model.name[node] for node in range(count) if pending[node]][:5]
        raise ValueError('combinational loop through %s' % ', '.join(stuck))
    model.fanout = fanout
    model.topological = result
    return result


def trace_chains(model, cells, box_chains=None):
    """Chains from each scan_in port through SCD pins, through buffers and inverters, to scan_out.
    A chain through a black box takes that box's own chain from box_chains, with its flops named
    below the instance."""
    module = model.module
    chains = []
    index = 0
    scan_outs = {bit: name for name, (direction, bit) in model.port_bits.items()
                 if direction == 'output' and name.startswith('scan_out[')}
    while 'scan_in[%d]' % index in model.port_bits:
        bit = model.port_bits['scan_in[%d]' % index][1]
        inverted = 0
        flops = []
        end = None
        seen = set()
        while True:
            targets = []
            queue = [(bit, 0)]
            visited = set()
            while queue:
                current, flip = queue.pop()
                if current in visited:
                    continue
                visited.add(current)
                if current in scan_outs:
                    targets.append(('port', scan_outs[current], flip))
                for instance, pin, position in model.loads.get(current, []):
                    cell = module['cells'][instance]
                    library_cell = cells.get(cell['type'])
                    if library_cell is None:
                        if pin == 'scan_in':
                            targets.append(('box', (instance, position), flip))
                        continue
                    if library_cell.flop and pin == 'SCD':
                        targets.append(('flop', instance, flip))
                    elif not library_cell.flop and not library_cell.clock_gate and len(library_cell.inputs) == 1 \
                            and len(library_cell.outputs) == 1:
                        tree = library_cell.functions[library_cell.outputs[0]]
                        out = cell['connections'][library_cell.outputs[0]][0]
                        if tree == ('pin', library_cell.inputs[0]):
                            queue.append((out, flip))
                        elif tree == ('not', ('pin', library_cell.inputs[0])):
                            queue.append((out, flip ^ 1))
            if len(targets) != 1:
                raise ValueError('chain %d: after %d flops the scan path reaches %d scan inputs' % (index, len(flops), len(targets)))
            kind, what, flip = targets[0]
            inverted ^= flip
            if kind == 'port':
                end = what
                break
            if kind == 'box':
                instance, position = what
                inner = (box_chains or {}).get(module['cells'][instance]['type'])
                if inner is None:
                    raise ValueError('chain %d runs through %s, whose chains are not known' % (index, instance))
                for name, flip in inner[position]['cells']:
                    flops.append({'name': '%s/%s' % (instance, name), 'inverted': inverted ^ flip, 'flop': False})
                inverted ^= inner[position]['inverted']
                out_bits = module['cells'][instance]['connections']['scan_out']
                bit = out_bits[position]
                continue
            if what in seen:
                raise ValueError('chain %d: %s is reached twice' % (index, what))
            seen.add(what)
            flops.append({'name': what, 'inverted': inverted, 'flop': True})
            bit = module['cells'][what]['connections']['Q'][0]
        if end != 'scan_out[%d]' % index:
            raise ValueError('chain %d ends at %s' % (index, end))
        chains.append({'index': index, 'scan_in': 'scan_in[%d]' % index, 'scan_out': end,
                       'cells': flops, 'inverted': inverted})
        index += 1
    model.chains = chains
    on_chain = {entry['name'] for chain in chains for entry in chain['cells'] if entry['flop']}
    missing = [flop['instance'] for flop in model.flops if flop['instance'] not in on_chain]
    if missing:
        raise ValueError('%d flops are on no chain, such as %s' % (len(missing), ', '.join(missing[:3])))
    return chains
