"""Stuck-at patterns for a scan netlist: random patterns, the chain test, then a SAT check of each
fault that is left, which gives a pattern or proves the fault untestable."""

import argparse
import ctypes
import hashlib
import json
import os
import random
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import liberty  # noqa: E402
import model as M  # noqa: E402

# Fault classes
UNDETECTED = 0
DETECTED = 1
CLASSES = {
    2: ('detected', 'chain test'),
    3: ('untestable', 'tied logic'),
    4: ('untestable', "SRAMs' shadow"),
    5: ('untestable', "lanes' shadow"),
    6: ('untestable', 'test mode held'),
    7: ('untestable', 'redundant'),
    8: ('untestable', 'unused output'),
    9: ('undetected', 'aborted'),
    10: ('undetected', 'cross-domain capture masked'),
    11: ('undetected', 'shift only, unknown start'),
}
CHAIN_TEST, TIED, SRAM_SHADOW, LANE_SHADOW, TEST_MODE, REDUNDANT, UNUSED, ABORTED, CROSS_DOMAIN, SHIFT_ONLY = range(2, 12)
LABELS = {DETECTED: ('detected', 'capture patterns'), UNDETECTED: ('undetected', 'not targeted')}
LABELS.update(CLASSES)

SRAM_PREFIX = 'RM_IHPSG13'
FLUSH_SEQUENCE = '0011'


def engine_library(path):
    library = ctypes.CDLL(path)
    library.fs_load.restype = ctypes.c_void_p
    library.fs_load.argtypes = [ctypes.c_char_p]
    for name in ('fs_pattern_bits', 'fs_fault_count'):
        getattr(library, name).argtypes = [ctypes.c_void_p]
    library.fs_pattern_count.restype = ctypes.c_long
    library.fs_pattern_count.argtypes = [ctypes.c_void_p]
    library.fs_run.restype = ctypes.c_long
    library.fs_run.argtypes = [ctypes.c_void_p, ctypes.c_long, ctypes.c_void_p]
    library.fs_random.restype = ctypes.c_long
    library.fs_random.argtypes = [ctypes.c_void_p, ctypes.c_uint, ctypes.c_int, ctypes.c_int, ctypes.c_int]
    library.fs_add_patterns.argtypes = [ctypes.c_void_p, ctypes.c_char_p, ctypes.c_long]
    library.fs_get_patterns.argtypes = [ctypes.c_void_p, ctypes.c_void_p]
    library.fs_clear_patterns.argtypes = [ctypes.c_void_p]
    library.fs_get_status.argtypes = [ctypes.c_void_p, ctypes.c_void_p, ctypes.c_void_p, ctypes.c_void_p]
    library.fs_set_status.argtypes = [ctypes.c_void_p, ctypes.c_void_p]
    library.fs_good.argtypes = [ctypes.c_void_p, ctypes.c_long, ctypes.c_void_p]
    library.fs_constants.argtypes = [ctypes.c_void_p, ctypes.c_void_p, ctypes.c_int]
    library.fs_flush.restype = ctypes.c_long
    library.fs_flush.argtypes = [ctypes.c_void_p, ctypes.c_void_p, ctypes.c_int, ctypes.c_void_p, ctypes.c_int,
                                 ctypes.c_void_p, ctypes.c_int, ctypes.c_char_p, ctypes.c_int, ctypes.c_void_p,
                                 ctypes.c_int]
    return library


class Engine:
    def __init__(self, library, path):
        self.lib = library
        self.handle = library.fs_load(path.encode())
        if not self.handle:
            raise RuntimeError('the fault simulator could not read %s' % path)
        self.bits = library.fs_pattern_bits(self.handle)
        self.faults = library.fs_fault_count(self.handle)

    def status(self):
        status = (ctypes.c_int * self.faults)()
        pattern = (ctypes.c_long * self.faults)()
        output = (ctypes.c_int * self.faults)()
        self.lib.fs_get_status(self.handle, status, pattern, output)
        return list(status), list(pattern), list(output)

    def set_status(self, values):
        array = (ctypes.c_int * self.faults)(*values)
        self.lib.fs_set_status(self.handle, array)

    def pattern_count(self):
        return self.lib.fs_pattern_count(self.handle)

    def add(self, patterns):
        data = b''.join(bytes(p) for p in patterns)
        self.lib.fs_add_patterns(self.handle, data, len(patterns))

    def patterns(self):
        count = self.pattern_count()
        buffer = ctypes.create_string_buffer(count * self.bits)
        self.lib.fs_get_patterns(self.handle, buffer)
        raw = buffer.raw
        return [raw[p * self.bits:(p + 1) * self.bits] for p in range(count)]

    def clear(self):
        self.lib.fs_clear_patterns(self.handle)

    def run(self, start):
        count = self.pattern_count() - start
        useful = ctypes.create_string_buffer(max(count, 1))
        detected = self.lib.fs_run(self.handle, start, useful)
        return detected, useful.raw[:count]

    def good(self, word, observations):
        buffer = ctypes.create_string_buffer(64 * observations)
        self.lib.fs_good(self.handle, word, buffer)
        return buffer.raw


def write_engine_model(tm, path, observe_capture):
    with open(path, 'w') as out:
        out.write('nodes %d\n' % len(tm.kind))
        for node in range(len(tm.kind)):
            out.write('%d %d %d %s\n' % (tm.kind[node], tm.program[node], len(tm.fanin[node]),
                                         ' '.join(map(str, tm.fanin[node]))))
        out.write('programs %d\n' % len(tm.programs))
        for ops in tm.programs:
            out.write('%d %s\n' % (len(ops), ' '.join('%d %d %d' % op for op in ops)))
        out.write('inputs %d\n' % len(tm.inputs))
        for node in tm.inputs:
            capture, shift = tm.held.get(node, ('f', 'f'))
            out.write('%d %s %s\n' % (node, capture, shift))
        out.write('states %d\n' % len(tm.flops))
        for flop in tm.flops:
            out.write('%d %d\n' % (flop['state'], flop['next']))
        out.write('observe %d\n' % len(tm.observe))
        for index, (node, _, _) in enumerate(tm.observe):
            out.write('%d %d\n' % (node, observe_capture[index]))
        out.write('faults %d\n' % len(tm.faults))
        for fault in tm.faults:
            out.write('%d %d %d %d\n' % fault[:4])


def prepare(args):
    cells = liberty.read_cells(args.liberty)
    module = M.read_netlist(args.yosys, args.top, args.netlist, [args.liberty] + args.macro_liberty,
                            args.black_box, os.path.join(args.out, 'netlist.json'))
    tm = M.build(module, cells)
    M.order(tm)
    tm.position = {node: index for index, node in enumerate(tm.topological)}
    box_chains = {}
    for path in args.black_box:
        for name in sorted(set(tm.black_boxes.values())):
            if name.startswith(SRAM_PREFIX) or name in box_chains:
                continue
            inner_module = M.read_netlist(args.yosys, name, path, [args.liberty] + args.macro_liberty, [],
                                          os.path.join(args.out, '%s.json' % name))
            inner = M.build(inner_module, cells)
            box_chains[name] = [{'cells': [(entry['name'], entry['inverted']) for entry in chain['cells']],
                                 'inverted': chain['inverted']} for chain in M.trace_chains(inner, cells)]
    M.trace_chains(tm, cells, box_chains)
    tm.tie_nodes = {node for node in range(len(tm.kind))
                    if tm.kind[node] in (M.CONST0, M.CONST1) and '/' in tm.name[node]}
    tm.unknown_kind = {}
    for node in range(len(tm.kind)):
        if tm.kind[node] == M.UNKNOWN:
            instance = tm.name[node].split('/')[0]
            box = tm.black_boxes.get(instance, '')
            tm.unknown_kind[node] = 'sram' if box.startswith(SRAM_PREFIX) else ('lane' if box else 'undriven')
    tm.held_group = {node: {'test_mode': 'test_mode', 'scan_en': 'scan_en'}.get(tm.name[node], 'reset')
                     for node in tm.held}
    tm.shadow_kind = {}
    for node, pins in tm.shadow_inputs.items():
        kinds = set()
        for pin in pins:
            box = tm.black_boxes[pin.split('/')[0]]
            kinds.add('sram' if box.startswith(SRAM_PREFIX) else 'lane')
        tm.shadow_kind[node] = kinds
    return tm, cells


def clock_domains(tm):
    """Observation mask: a flop whose capture depends on a flop of another clock is not observed."""
    domains = sorted({flop['domain'] for flop in tm.flops if flop['domain']})
    bit = {domain: 1 << i for i, domain in enumerate(domains)}
    mask = [0] * len(tm.kind)
    for flop in tm.flops:
        mask[flop['state']] = bit.get(flop['domain'], 0)
    for node in tm.topological:
        if tm.kind[node] == M.GATE:
            for source in tm.fanin[node]:
                mask[node] |= mask[source]
    masked = set()
    for flop in tm.flops:
        own = bit.get(flop['domain'], 0)
        if mask[flop['next']] & ~own:
            masked.add(flop['next'])
    return masked


def reach_of(tm, observed):
    reach = [False] * len(tm.kind)
    for node in reversed(tm.topological):
        if node in observed or any(reach[load] for load in tm.fanout[node]):
            reach[node] = True
    return reach


def shift_path(tm):
    """Nodes whose faults the shift can see: the fanin of every scan input, scan enable, clock and
    reset pin of the flops, of the clock gates' clock and test pins, and of the scan_out ports."""
    pins_by_node = {}
    roots = set()
    for fault in tm.faults:
        if fault[0] == 1:
            pins_by_node.setdefault(fault[1], {})[fault[2]] = fault[5]
    for node, pins in pins_by_node.items():
        for index, pin in pins.items():
            if pin in ('SCD', 'SCE', 'CLK', 'RESET_B'):
                roots.add(tm.fanin[node][index])
    for node, name, kind in tm.observe:
        if kind == 'output' and name.startswith('scan_out['):
            roots.add(node)
    closure = set()
    stack = list(roots)
    while stack:
        node = stack.pop()
        if node in closure:
            continue
        closure.add(node)
        pins = pins_by_node.get(node, {})
        for index, source in enumerate(tm.fanin[node]):
            if pins.get(index) in ('GATE',):
                continue
            stack.append(source)
    return closure, pins_by_node


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--top', required=True)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--macro-liberty', nargs='*', default=[])
    parser.add_argument('--black-box', nargs='*', default=[])
    parser.add_argument('--engine', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--yosys', default='yosys')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--budget', type=int, default=20000)
    parser.add_argument('--random-words', type=int, default=400)
    parser.add_argument('--commit', default='')
    parser.add_argument('--threads', type=int, default=2)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    started = time.time()
    timing = {}

    def mark(step):
        timing[step] = round(time.time() - started, 1)
        print('%-28s %7.1f s' % (step, timing[step]), flush=True)

    tm, cells = prepare(args)
    mark('model')
    faults = tm.faults
    fault_count = len(faults)
    print('%d nodes, %d flops, %d faults, %d chains' % (len(tm.kind), len(tm.flops), fault_count, len(tm.chains)))

    # Observation points in capture
    masked = clock_domains(tm)
    observe_capture = [0 if node in masked else 1 for node, _, _ in tm.observe]
    observed = {node for (node, _, _), on in zip(tm.observe, observe_capture) if on}
    masked_observed = observed | masked
    write_engine_model(tm, os.path.join(args.out, 'engine_model.txt'), observe_capture)
    engine = Engine(engine_library(args.engine), os.path.join(args.out, 'engine_model.txt'))
    mark('engine model')

    # Constants under the test constraints
    constants = ctypes.create_string_buffer(len(tm.kind))
    engine.lib.fs_constants(engine.handle, constants, 0)
    constants = constants.raw
    shift_constants = ctypes.create_string_buffer(len(tm.kind))
    engine.lib.fs_constants(engine.handle, shift_constants, 1)
    shift_constants = shift_constants.raw
    status = [UNDETECTED] * fault_count
    reach = reach_of(tm, observed)
    reach_masked = reach_of(tm, masked_observed)
    shadow_nodes = {'sram': set(), 'lane': set()}
    for node, kinds in tm.shadow_kind.items():
        for kind in kinds:
            shadow_nodes[kind].add(node)
    reach_sram = reach_of(tm, shadow_nodes['sram'])
    reach_lane = reach_of(tm, shadow_nodes['lane'])
    for index, fault in enumerate(faults):
        kind, node, pin, stuck = fault[:4]
        site = node if kind == 0 else tm.fanin[node][pin]
        if constants[site] == ord(str(stuck)):
            status[index] = TIED
        elif not reach[node]:
            if reach_masked[node]:
                status[index] = CROSS_DOMAIN
            elif reach_sram[node]:
                status[index] = SRAM_SHADOW
            elif reach_lane[node]:
                status[index] = LANE_SHADOW
            else:
                status[index] = UNUSED
    engine.set_status(status)
    mark('structural classes')

    # Random patterns
    engine.lib.fs_random(engine.handle, args.seed, args.random_words, 8, 1)
    status, first, where = engine.status()
    mark('random patterns (%d kept)' % engine.pattern_count())

    # Chain test: the flush sequence through every chain, over the faults of the shift path
    closure, pins_by_node = shift_path(tm)
    candidates = []
    for index, fault in enumerate(faults):
        if status[index] not in (UNDETECTED, SRAM_SHADOW, LANE_SHADOW, UNUSED, CROSS_DOMAIN, TIED):
            continue
        kind, node, pin = fault[:3]
        if node in closure or (kind == 1 and pins_by_node.get(node, {}).get(pin) in ('SCD', 'SCE', 'CLK', 'RESET_B')):
            candidates.append(index)
    distance = {}
    for chain in tm.chains:
        length = len(chain['cells'])
        for position, entry in enumerate(chain['cells']):
            if entry['flop']:
                distance[entry['name']] = length - position
    candidates.sort(key=lambda index: distance.get(faults[index][4], 1 << 30))
    chain_in = [tm.driver[tm.port_bits[chain['scan_in']][1]] for chain in tm.chains]
    out_index = {name: index for index, (_, name, _) in enumerate(tm.observe)}
    chain_out = [out_index[chain['scan_out']] for chain in tm.chains]
    longest = max(sum(1 for _ in chain['cells']) for chain in tm.chains)
    cycles = longest + 2 * len(FLUSH_SEQUENCE) + 1
    flush_good = ctypes.create_string_buffer(cycles * len(tm.chains))
    engine.lib.fs_flush(engine.handle, (ctypes.c_int * len(candidates))(*candidates), len(candidates),
                        (ctypes.c_int * len(chain_in))(*chain_in), len(chain_in),
                        (ctypes.c_int * len(chain_out))(*chain_out), cycles,
                        FLUSH_SEQUENCE.encode(), len(FLUSH_SEQUENCE), flush_good, args.threads)
    status, first, where = engine.status()
    for index in range(fault_count):
        if status[index] == DETECTED and first[index] <= -2:
            status[index] = CHAIN_TEST
    # A fault that capture cannot excite but shift can, and that the chain test from unknown flops
    # does not show, is testable: it stays undetected.
    for index in candidates:
        fault = faults[index]
        site = fault[1] if fault[0] == 0 else tm.fanin[fault[1]][fault[2]]
        if status[index] == TIED and shift_constants[site] != ord(str(fault[3])):
            status[index] = SHIFT_ONLY
    engine.set_status(status)
    flush_good = flush_good.raw
    mark('chain test (%d candidates, %d detected)' % (len(candidates), sum(1 for s in status if s == CHAIN_TEST)))

    # SAT on the faults that are left
    # An aborted fault stays a target of the fault simulation, since a later pattern may detect it.
    import cone
    solver_cone = cone.Cone(tm)
    rng = random.Random(args.seed)
    free_inputs = [n for n in tm.inputs if n not in tm.held]
    bit_index = {node: position for position, node in enumerate(free_inputs + [f['state'] for f in tm.flops])}
    bits = engine.bits
    unsat = []
    aborted = set()
    queue = [index for index in range(fault_count) if status[index] == UNDETECTED]
    position = 0
    targeted = 0
    while position < len(queue):
        batch = []
        targets = []
        while position < len(queue) and len(batch) < 64:
            index = queue[position]
            position += 1
            if status[index] != UNDETECTED or index in aborted:
                continue
            targeted += 1
            answer, values = solver_cone.encode(faults[index], observed, reach, args.budget)
            if answer == 'sat':
                pattern = bytearray(rng.getrandbits(1) for _ in range(bits))
                for node, value in values.items():
                    pattern[bit_index[node]] = value
                batch.append(bytes(pattern))
                targets.append(index)
            elif answer == 'unsat':
                status[index] = REDUNDANT
                unsat.append(index)
            else:
                aborted.add(index)
        if batch:
            engine.set_status(status)
            start = engine.pattern_count()
            start64 = (start + 63) // 64 * 64
            engine.add([batch[0]] * (start64 - start) + batch)
            engine.run(start64)
            detected, first, where = engine.status()
            for index in range(fault_count):
                if detected[index] == DETECTED and status[index] != DETECTED:
                    status[index] = DETECTED
                    aborted.discard(index)
            for index in targets:
                if status[index] != DETECTED:
                    aborted.add(index)
        if targeted % 640 < 64 or position >= len(queue):
            print('  SAT: %d targeted, %d untestable, %d aborted, %d patterns' %
                  (targeted, len(unsat), len(aborted), engine.pattern_count()), flush=True)
    for index in aborted:
        if status[index] == UNDETECTED:
            status[index] = ABORTED
    mark('SAT (%d targeted)' % targeted)

    # Reasons for the untestable faults
    relaxations = []
    if shadow_nodes['sram']:
        relaxations.append((SRAM_SHADOW, ('sram',), shadow_nodes['sram']))
    if shadow_nodes['lane']:
        relaxations.append((LANE_SHADOW, ('sram', 'lane'), shadow_nodes['sram'] | shadow_nodes['lane']))
    relaxations.append((TEST_MODE, ('sram', 'lane', 'test_mode'), shadow_nodes['sram'] | shadow_nodes['lane']))
    relaxations.append((TIED, ('sram', 'lane', 'test_mode', 'reset', 'tie'), shadow_nodes['sram'] | shadow_nodes['lane']))
    prepared = []
    for reason, relax, extra in relaxations:
        seen = observed | extra
        prepared.append((reason, cone.Cone(tm, relax), seen, reach_of(tm, seen)))
    for index in unsat:
        fault = faults[index]
        for reason, relaxed, seen, seen_reach in prepared:
            answer, _ = relaxed.encode(fault, seen, seen_reach, args.budget)
            if answer == 'sat':
                status[index] = reason
                break
            if answer == 'aborted':
                break
    engine.set_status(status)
    mark('untestable reasons')

    # Compaction: the patterns again in reverse order, keeping those that first detect a fault
    patterns = engine.patterns()
    capture_detected = [index for index in range(fault_count) if status[index] == DETECTED]
    reset = list(status)
    for index in capture_detected:
        reset[index] = UNDETECTED
    engine.set_status(reset)
    engine.clear()
    engine.add(list(reversed(patterns)))
    engine.run(0)
    _, first, _ = engine.status()
    needed = sorted({first[index] for index in capture_detected if first[index] >= 0})
    kept = [patterns[len(patterns) - 1 - p] for p in reversed(needed)]
    engine.set_status(reset)
    engine.clear()
    engine.add(kept)
    engine.run(0)
    final, first, where = engine.status()
    lost = [index for index in capture_detected if final[index] != DETECTED]
    if lost:
        raise RuntimeError('%d faults lost in compaction' % len(lost))
    mark('compaction (%d to %d patterns)' % (len(patterns), len(kept)))

    write_results(args, tm, engine, status, first, where, kept, flush_good, cycles, observe_capture, timing, started)


def chain_strings(tm, pattern, bit_index):
    """Scan-in bits in time order for each chain: the first bit shifted in ends in the last flop."""
    loads = []
    for chain in tm.chains:
        values = []
        for entry in chain['cells']:
            if entry['flop']:
                node = tm.flop_state[entry['name']]
                values.append(str(pattern[bit_index[node]] ^ entry['inverted']))
            else:
                values.append('0')
        loads.append(''.join(reversed(''.join(values))))
    return loads


def write_results(args, tm, engine, status, first, where, kept, flush_good, cycles, observe_capture, timing, started):
    tm.flop_state = {flop['instance']: flop['state'] for flop in tm.flops}
    free_inputs = [n for n in tm.inputs if n not in tm.held]
    bit_index = {node: position for position, node in enumerate(free_inputs + [f['state'] for f in tm.flops])}
    observe_index = {name: index for index, (_, name, _) in enumerate(tm.observe)}
    outputs = [(index, name) for index, (_, name, kind) in enumerate(tm.observe) if kind == 'output']
    next_index = {flop['instance']: observe_index[flop['instance']] for flop in tm.flops}

    # Pattern file
    path = os.path.join(args.out, 'patterns.txt')
    with open(path, 'w') as out:
        digest = hashlib.sha256(open(args.netlist, 'rb').read()).hexdigest()
        out.write('# Stuck-at scan patterns, written by scripts/atpg/atpg.py\n')
        out.write('design %s\n' % args.top)
        out.write('netlist %s sha256 %s\n' % (os.path.basename(args.netlist), digest))
        if args.commit:
            out.write('commit %s\n' % args.commit)
        out.write('held %s\n' % ' '.join('%s=%s/%s' % (tm.name[n], *tm.held[n]) for n in tm.inputs if n in tm.held))
        out.write('clocks %s\n' % ' '.join(port for port in M.CLOCKS if port in tm.port_bits))
        out.write('inputs %d %s\n' % (len(free_inputs), ' '.join(tm.name[n] for n in free_inputs)))
        out.write('outputs %d %s\n' % (len(outputs), ' '.join(name for _, name in outputs)))
        for chain in tm.chains:
            out.write('chain %d %s %s %d\n' % (chain['index'], chain['scan_in'], chain['scan_out'], len(chain['cells'])))
            for entry in chain['cells']:
                out.write('  %s %d\n' % (entry['name'], entry['inverted']))
        out.write('chain_test %d %s\n' % (cycles, FLUSH_SEQUENCE))
        for c, chain in enumerate(tm.chains):
            load = ''.join(FLUSH_SEQUENCE[t % len(FLUSH_SEQUENCE)] for t in range(cycles))
            unload = ''.join(chr(flush_good[t * len(tm.chains) + c]) for t in range(cycles))
            out.write('  %d load %s\n  %d unload %s\n' % (c, load, c, unload))
        out.write('patterns %d\n' % len(kept))
        observations = len(tm.observe)
        for word in range((len(kept) + 63) // 64):
            good = engine.good(word, observations)
            for b in range(64):
                p = word * 64 + b
                if p >= len(kept):
                    break
                pattern = kept[p]
                row = good[b * observations:(b + 1) * observations].decode()
                out.write('pattern %d\n' % p)
                for c, text in enumerate(chain_strings(tm, pattern, bit_index)):
                    out.write('  %d load %s\n' % (c, text))
                out.write('  pi %s\n' % ''.join(str(pattern[bit_index[n]]) for n in free_inputs))
                out.write('  po %s\n' % ''.join(row[index] for index, _ in outputs))
                for c, chain in enumerate(tm.chains):
                    values = []
                    for entry in chain['cells']:
                        if entry['flop']:
                            index = next_index[entry['name']]
                            value = row[index] if observe_capture[index] else 'X'
                            if value != 'X' and entry['inverted'] ^ chain['inverted']:
                                value = '1' if value == '0' else '0'
                            values.append(value)
                        else:
                            values.append('X')
                    out.write('  %d unload %s\n' % (c, ''.join(reversed(values))))

    # Fault list and summary
    counts = {}
    with open(os.path.join(args.out, 'faults.txt'), 'w') as out:
        out.write('# class reason instance pin direction stuck first_pattern observation\n')
        for index, fault in enumerate(tm.faults):
            label = LABELS[status[index]]
            counts[label] = counts.get(label, 0) + 1
            observation = tm.observe[where[index]][1] if where[index] >= 0 else '-'
            pattern = first[index] if status[index] == DETECTED else (
                'chain_test' if status[index] == CHAIN_TEST else '-')
            out.write('%s %s %s %s %s %d %s %s\n' % (label[0], label[1].replace(' ', '_'), fault[4], fault[5],
                                                    'in' if fault[0] else 'out', fault[6], pattern, observation))
    total = len(tm.faults)
    detected = sum(value for (group, _), value in counts.items() if group == 'detected')
    untestable = sum(value for (group, _), value in counts.items() if group == 'untestable')
    coverage = 100.0 * detected / (total - untestable) if total > untestable else 0.0
    summary = {
        'design': args.top,
        'netlist': args.netlist,
        'commit': args.commit,
        'faults': total,
        'classes': {'%s: %s' % label: value for label, value in sorted(counts.items())},
        'detected': detected,
        'untestable': untestable,
        'undetected': total - detected - untestable,
        'test_coverage_percent': round(coverage, 2),
        'fault_coverage_percent': round(100.0 * detected / total, 2),
        'patterns': len(kept),
        'chain_test_cycles': cycles,
        'chains': [[chain['scan_in'], chain['scan_out'], len(chain['cells'])] for chain in tm.chains],
        'run_time_s': round(time.time() - started, 1),
        'steps_s': timing,
    }
    with open(os.path.join(args.out, 'summary.json'), 'w') as out:
        json.dump(summary, out, indent=1)
    with open(os.path.join(args.out, 'summary.txt'), 'w') as out:
        out.write('%s stuck-at faults on cell pins: %d\n' % (args.top, total))
        for (group, reason), value in sorted(counts.items()):
            out.write('  %-11s %-30s %7d\n' % (group, reason, value))
        out.write('test coverage %.2f%% (detected %d of %d testable)\n' % (coverage, detected, total - untestable))
        out.write('patterns %d, chain test %d cycles, run time %.1f s\n' % (len(kept), cycles, summary['run_time_s']))
    print(open(os.path.join(args.out, 'summary.txt')).read())


if __name__ == '__main__':
    main()
