"""Applies a pattern file to a netlist: chain order, chain test and every pattern's expected
outputs and scan-out values. Exits 1 on any mismatch, naming the pattern and the output."""

import argparse
import ctypes
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import atpg  # noqa: E402


def read_patterns(path):
    header = {'chains': [], 'patterns': []}
    with open(path) as handle:
        lines = [line.rstrip('\n') for line in handle if not line.startswith('#')]
    i = 0
    while i < len(lines):
        words = lines[i].split()
        i += 1
        if not words:
            continue
        key = words[0]
        if key in ('design', 'commit', 'clocks'):
            header[key] = words[1:]
        elif key == 'held':
            header['held'] = dict(item.split('=') for item in words[1:])
        elif key in ('inputs', 'outputs'):
            header[key] = words[2:]
            if len(header[key]) != int(words[1]):
                raise ValueError('%s: %s lists %d names for %s' % (path, key, len(header[key]), words[1]))
        elif key == 'chain':
            cells = []
            for _ in range(int(words[4])):
                name, inverted = lines[i].split()
                cells.append((name, int(inverted)))
                i += 1
            header['chains'].append({'index': int(words[1]), 'scan_in': words[2], 'scan_out': words[3], 'cells': cells})
        elif key == 'chain_test':
            header['chain_test'] = {'cycles': int(words[1]), 'sequence': words[2], 'load': {}, 'unload': {}}
            for _ in range(2 * len(header['chains'])):
                chain, kind, bits = lines[i].split()
                header['chain_test'][kind][int(chain)] = bits
                i += 1
        elif key == 'pattern':
            pattern = {'index': int(words[1]), 'load': {}, 'unload': {}}
            while i < len(lines) and lines[i].startswith('  '):
                fields = lines[i].split()
                if fields[0] in ('pi', 'po'):
                    pattern[fields[0]] = fields[1]
                else:
                    pattern[fields[1]][int(fields[0])] = fields[2]
                i += 1
            header['patterns'].append(pattern)
        elif key == 'patterns':
            header['pattern_count'] = int(words[1])
        elif key == 'netlist':
            header[key] = words[1:]
        else:
            raise ValueError('%s: unparsed line "%s"' % (path, lines[i - 1]))
    return header


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--top', required=True)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--macro-liberty', nargs='*', default=[])
    parser.add_argument('--black-box', nargs='*', default=[])
    parser.add_argument('--engine', required=True)
    parser.add_argument('--patterns', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--yosys', default='yosys')
    parser.add_argument('--report', type=int, default=20)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    data = read_patterns(args.patterns)
    if data.get('pattern_count') != len(data['patterns']):
        print('FAIL %s holds %d patterns for %s' % (args.patterns, len(data['patterns']), data.get('pattern_count')))
        return 1
    tm, _ = atpg.prepare(args)
    failures = []

    # Chain order
    for chain, listed in zip(tm.chains, data['chains']):
        traced = [(entry['name'], entry['inverted']) for entry in chain['cells']]
        if traced != listed['cells'] or chain['scan_out'] != listed['scan_out']:
            first = next((k for k, (a, b) in enumerate(zip(traced, listed['cells'])) if a != b), min(len(traced), len(listed['cells'])))
            failures.append('chain %d: netlist and pattern file differ at position %d' % (listed['index'], first))
    if len(tm.chains) != len(data['chains']):
        failures.append('chain count: netlist %d, pattern file %d' % (len(tm.chains), len(data['chains'])))

    # Inputs and outputs
    names = {tm.name[node]: node for node in tm.inputs}
    free = [node for node in tm.inputs if node not in tm.held]
    if [tm.name[node] for node in free] != data['inputs']:
        failures.append('primary inputs differ from the pattern file')
    held = {tm.name[node]: '/'.join(tm.held[node]) for node in tm.held}
    if held != data['held']:
        failures.append('held inputs differ from the pattern file: %s' % held)
    observe_index = {name: index for index, (_, name, _) in enumerate(tm.observe)}
    outputs = [name for _, name, kind in tm.observe if kind == 'output']
    if outputs != data['outputs']:
        failures.append('primary outputs differ from the pattern file')
    if failures:
        for line in failures:
            print('FAIL %s' % line)
        print('ATPG CHECK FAIL: the pattern file does not fit %s' % args.netlist)
        return 1

    observe_capture = [1] * len(tm.observe)
    path = os.path.join(args.out, 'engine_model.txt')
    atpg.write_engine_model(tm, path, observe_capture)
    engine = atpg.Engine(atpg.engine_library(args.engine), path)
    bit_index = {node: position for position, node in enumerate(free + [f['state'] for f in tm.flops])}
    state_of = {flop['instance']: flop['state'] for flop in tm.flops}
    del names

    # Chain test
    chain_test = data['chain_test']
    chain_in = [tm.driver[tm.port_bits[chain['scan_in']][1]] for chain in tm.chains]
    chain_out = [observe_index[chain['scan_out']] for chain in tm.chains]
    cycles = chain_test['cycles']
    response = ctypes.create_string_buffer(cycles * len(tm.chains))
    engine.lib.fs_flush(engine.handle, None, 0, (ctypes.c_int * len(chain_in))(*chain_in), len(chain_in),
                        (ctypes.c_int * len(chain_out))(*chain_out), cycles, chain_test['sequence'].encode(),
                        len(chain_test['sequence']), response, 1)
    response = response.raw.decode()
    mismatches = []
    for c in range(len(tm.chains)):
        expected = chain_test['unload'][c]
        load = chain_test['load'][c]
        if load != ''.join(chain_test['sequence'][t % len(chain_test['sequence'])] for t in range(cycles)):
            mismatches.append('chain test: chain %d load differs from its sequence' % c)
        for t in range(cycles):
            got = response[t * len(tm.chains) + c]
            if expected[t] != 'X' and got != expected[t]:
                mismatches.append('chain test: chain %d cycle %d expected %s got %s' % (c, t, expected[t], got))
                break

    # Capture patterns
    patterns = []
    for pattern in data['patterns']:
        bits = bytearray(engine.bits)
        for position, value in enumerate(pattern['pi']):
            bits[position] = int(value)
        for chain, listed in zip(tm.chains, data['chains']):
            load = pattern['load'][chain['index']][::-1]
            offset = 0
            for name, inverted in listed['cells']:
                if name in state_of:
                    bits[bit_index[state_of[name]]] = int(load[offset]) ^ inverted
                offset += 1
        patterns.append(bytes(bits))
    engine.add(patterns)
    first_failing = None
    observations = len(tm.observe)
    for word in range((len(patterns) + 63) // 64):
        good = engine.good(word, observations).decode()
        for b in range(64):
            p = word * 64 + b
            if p >= len(patterns):
                break
            row = good[b * observations:(b + 1) * observations]
            pattern = data['patterns'][p]
            found = []
            for position, name in enumerate(outputs):
                expected = pattern['po'][position]
                got = row[observe_index[name]]
                if expected != 'X' and got != expected:
                    found.append('pattern %d output %s expected %s got %s' % (p, name, expected, got))
            for chain, listed in zip(tm.chains, data['chains']):
                unload = pattern['unload'][chain['index']][::-1]
                for position, (name, inverted) in enumerate(listed['cells']):
                    expected = unload[position]
                    if expected == 'X':
                        continue
                    got = row[observe_index[name]]
                    if got != 'X' and inverted ^ chain['inverted']:
                        got = '1' if got == '0' else '0'
                    if got != expected:
                        found.append('pattern %d chain %d flop %s expected %s got %s' % (p, chain['index'], name, expected, got))
            if found and first_failing is None:
                first_failing = p
                for line in found:
                    print('first mismatch %s' % line)
            mismatches.extend(found)

    for line in mismatches[:args.report]:
        print('MISMATCH %s' % line)
    if mismatches:
        failed = len({line.split()[1] for line in mismatches if line.startswith('pattern')})
        print('ATPG CHECK FAIL: %d mismatches in %d patterns, first at pattern %s' %
              (len(mismatches), failed, first_failing if first_failing is not None else 'chain test'))
        return 1
    print('ATPG CHECK PASS: %d patterns and the chain test on %d chains match %s' %
          (len(patterns), len(tm.chains), os.path.basename(args.netlist)))
    return 0


if __name__ == '__main__':
    sys.exit(main())
