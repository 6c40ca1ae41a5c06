#!/usr/bin/env python3
"""Stimulus for tb/rgc_atpg_tb.sv from a stuck-at pattern file: memory files for $readmemb and the
headers that size the bench and connect the design's ports."""

import argparse
import hashlib
import os
import re
import sys


def read_patterns(path):
    data = {'chains': [], 'patterns': [], 'held': {}, 'clocks': []}
    with open(path) as handle:
        lines = [line.rstrip('\n') for line in handle if not line.startswith('#')]
    i = 0
    while i < len(lines):
        words = lines[i].split()
        i += 1
        if not words:
            continue
        key = words[0]
        if key == 'design':
            data['design'] = words[1]
        elif key == 'netlist':
            data['netlist'] = words[1]
            data['sha256'] = words[3]
        elif key == 'commit':
            data['commit'] = words[1]
        elif key == 'held':
            data['held'] = dict(item.split('=') for item in words[1:])
        elif key == 'clocks':
            data['clocks'] = words[1:]
        elif key in ('inputs', 'outputs'):
            data[key] = words[2:]
            if len(data[key]) != int(words[1]):
                sys.exit('FAIL %s: %s lists %d names for %s' % (path, key, len(data[key]), words[1]))
        elif key == 'chain':
            cells = []
            for _ in range(int(words[4])):
                name, inverted = lines[i].split()
                cells.append(name)
                i += 1
            data['chains'].append({'index': int(words[1]), 'scan_in': words[2], 'scan_out': words[3], 'cells': cells})
        elif key == 'chain_test':
            test = {'cycles': int(words[1]), 'sequence': words[2], 'load': {}, 'unload': {}}
            for _ in range(2 * len(data['chains'])):
                chain, kind, bits = lines[i].split()
                test[kind][int(chain)] = bits
                i += 1
            data['chain_test'] = test
        elif key == 'patterns':
            data['pattern_count'] = int(words[1])
        elif key == 'pattern':
            pattern = {'index': int(words[1]), 'load': {}, 'unload': {}}
            while i < len(lines) and lines[i].startswith('  '):
                fields = lines[i].split()
                if fields[0] in ('pi', 'po'):
                    pattern[fields[0]] = fields[1]
                elif len(fields) == 3 and fields[1] in ('load', 'unload'):
                    pattern[fields[1]][int(fields[0])] = fields[2]
                else:
                    sys.exit('FAIL %s: unparsed line "%s"' % (path, lines[i]))
                i += 1
            data['patterns'].append(pattern)
        else:
            sys.exit('FAIL %s: unparsed line "%s"' % (path, lines[i - 1]))
    return data


def check_sizes(data):
    faults = []
    if data.get('pattern_count') != len(data['patterns']):
        faults.append('%d pattern blocks for a count of %s' % (len(data['patterns']), data.get('pattern_count')))
    for chain in data['chains']:
        if chain['index'] != data['chains'].index(chain):
            faults.append('chain %d is listed out of order' % chain['index'])
    for number, pattern in enumerate(data['patterns']):
        if pattern['index'] != number:
            faults.append('pattern %d is numbered %d' % (number, pattern['index']))
        if len(pattern.get('pi', '')) != len(data['inputs']) or len(pattern.get('po', '')) != len(data['outputs']):
            faults.append('pattern %d: pi or po has the wrong length' % number)
        for chain in data['chains']:
            for kind in ('load', 'unload'):
                bits = pattern[kind].get(chain['index'], '')
                if len(bits) != len(chain['cells']) or not re.fullmatch('[01X]*' if kind == 'unload' else '[01]*', bits):
                    faults.append('pattern %d chain %d: %s is not %d bits' % (number, chain['index'], kind, len(chain['cells'])))
    test = data['chain_test']
    for chain in data['chains']:
        if len(test['load'][chain['index']]) != test['cycles'] or len(test['unload'][chain['index']]) != test['cycles']:
            faults.append('chain test of chain %d is not %d cycles' % (chain['index'], test['cycles']))
    if faults:
        for line in faults[:10]:
            print('FAIL %s' % line)
        sys.exit(1)


def netlist_ports(path, top):
    """Port widths of the top module, from its input and output declarations."""
    ports = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if re.match(r'\s*module\s+%s\b' % re.escape(top), line):
                inside = True
                continue
            if not inside:
                continue
            if re.match(r'\s*endmodule', line):
                break
            match = re.match(r'\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;', line)
            if match:
                direction, high, low, name = match.groups()
                if high is not None and int(low) != 0:
                    sys.exit('FAIL port %s is [%s:%s], the bench takes [N-1:0] only' % (name, high, low))
                ports[name] = (direction, int(high) + 1 if high is not None else 0)
    if not ports:
        sys.exit('FAIL no port declarations of module %s in %s' % (top, path))
    return ports


def port_bit(name):
    match = re.fullmatch(r'(\w+)(?:\[(\d+)\])?', name)
    return match.group(1), (int(match.group(2)) if match.group(2) is not None else None)


def sv_string(text):
    return '"%s"' % text.replace('\\', '\\\\').replace('"', '\\"')


def bits_word(text, width, pad='0'):
    """A memory word whose bit k is character k of text, padded to width."""
    text = text + pad * (width - len(text))
    return text[::-1]


def write_memory(path, words):
    with open(path, 'w') as out:
        for word in words:
            out.write(word)
            out.write('\n')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--patterns', required=True)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--flip', default='',
                        help='PATTERN:CHAIN, whose first known unload bit is inverted')
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    data = read_patterns(args.patterns)
    check_sizes(data)
    top = data['design']
    digest = hashlib.sha256(open(args.netlist, 'rb').read()).hexdigest()
    if digest != data['sha256']:
        sys.exit('FAIL %s has sha256 %s, the patterns were made for %s' % (args.netlist, digest[:16], data['sha256'][:16]))

    # Bad case: the first known expected unload bit of one chain in one pattern inverted
    if args.flip:
        number, chain = (int(word) for word in args.flip.split(':'))
        bits = data['patterns'][number]['unload'][chain]
        cycle = min((t for t, bit in enumerate(bits) if bit != 'X'), default=None)
        if cycle is None:
            sys.exit('FAIL pattern %d chain %d expects no known unload bit' % (number, chain))
        inverted = '1' if bits[cycle] == '0' else '0'
        data['patterns'][number]['unload'][chain] = bits[:cycle] + inverted + bits[cycle + 1:]
        print('inverted expected bit: pattern %d chain %d cell %s expected %s' %
              (number, chain, data['chains'][chain]['cells'][len(bits) - 1 - cycle], inverted))

    # Ports: every bit of the design is a free input, a held input, a clock or an output
    ports = netlist_ports(args.netlist, top)
    covered = {}
    roles = [(name, 'input') for name in data['inputs']] + [(name, 'held') for name in data['held']] + \
            [(name, 'clock') for name in data['clocks']] + [(name, 'output') for name in data['outputs']]
    for name, role in roles:
        base, index = port_bit(name)
        if base not in ports:
            sys.exit('FAIL %s of the pattern file is no port of %s' % (name, top))
        direction, width = ports[base]
        if (direction == 'output') != (role == 'output') or (index is None) != (width == 0) or \
                (index is not None and index >= width):
            sys.exit('FAIL %s of the pattern file does not fit port %s of %s' % (name, base, top))
        covered[(base, index)] = role
    for base, (direction, width) in ports.items():
        for index in ([None] if width == 0 else range(width)):
            if (base, index) not in covered:
                sys.exit('FAIL port bit %s%s of %s is not in the pattern file' %
                         (base, '' if index is None else '[%d]' % index, top))

    chains = data['chains']
    lengths = [len(chain['cells']) for chain in chains]
    longest = max(lengths)
    scan_in = {chain['scan_in']: chain['index'] for chain in chains}
    scan_out = {chain['scan_out']: chain['index'] for chain in chains}
    test = data['chain_test']

    # Sizes
    with open(os.path.join(args.out, 'atpg_sizes.svh'), 'w') as out:
        out.write('// Written by scripts/atpg_apply.py from %s\n' % os.path.basename(args.patterns))
        out.write('localparam int CHAINS = %d;\n' % len(chains))
        out.write('localparam int LONGEST = %d;\n' % longest)
        out.write("localparam int LENGTH [CHAINS] = '{%s};\n" % ', '.join(map(str, lengths)))
        out.write('localparam int PATTERNS = %d;\n' % len(data['patterns']))
        out.write('localparam int INPUTS = %d;\n' % len(data['inputs']))
        out.write('localparam int OUTPUTS = %d;\n' % len(data['outputs']))
        out.write('localparam int TEST_CYCLES = %d;\n' % test['cycles'])
        out.write('localparam string DESIGN = %s;\n' % sv_string(top))
        offsets = [sum(lengths[:c]) for c in range(len(chains))]
        out.write("localparam int CELL_OFFSET [CHAINS] = '{%s};\n" % ', '.join(map(str, offsets)))
        names = [name for chain in chains for name in chain['cells']]
        out.write("localparam string CELL [%d] = '{\n  %s\n};\n" % (len(names), ',\n  '.join(sv_string(n) for n in names)))
        out.write("localparam string OUTPUT [OUTPUTS] = '{\n  %s\n};\n" %
                  ',\n  '.join(sv_string(n) for n in data['outputs']))

    # Design and its connections
    with open(os.path.join(args.out, 'atpg_dut.svh'), 'w') as out:
        out.write('// Written by scripts/atpg_apply.py from %s\n' % os.path.basename(args.patterns))
        for base, (_, width) in ports.items():
            out.write('wire %s%s;\n' % ('[%d:0] ' % (width - 1) if width else '', base))
        out.write('%s dut (\n%s\n);\n' % (top, ',\n'.join('  .%s(%s)' % (base, base) for base in ports)))
        for position, name in enumerate(data['inputs']):
            if name in scan_in:
                out.write('assign %s = scan_frame ? scan_data[%d] : pi[%d];\n' % (name, scan_in[name], position))
            else:
                out.write('assign %s = scan_frame ? 1\'b0 : pi[%d];\n' % (name, position))
        for name, value in data['held'].items():
            capture, shift = value.split('/')
            out.write("assign %s = scan_frame ? 1'b%s : 1'b%s;\n" % (name, shift, capture))
        for name in data['clocks']:
            out.write('assign %s = tester_clock;\n' % name)
        for position, name in enumerate(data['outputs']):
            out.write('assign po[%d] = %s;\n' % (position, name))
        for name, chain in sorted(scan_out.items(), key=lambda item: item[1]):
            out.write('assign scan_result[%d] = %s;\n' % (chain, name))

    # Chains: bit t of a load word goes in at shift clock t, and a chain shorter than the longest
    # takes its padding first. Bit t of an unload word is scan_out before shift clock t.
    load, unload, unload_care = [], [], []
    for pattern in data['patterns']:
        for chain in chains:
            c = chain['index']
            bits = pattern['load'][c]
            load.append(bits_word('0' * (longest - len(bits)) + bits, longest))
            bits = pattern['unload'][c]
            unload.append(bits_word(bits.replace('X', '0'), longest))
            unload_care.append(bits_word(re.sub('[01]', '1', bits).replace('X', '0'), longest))
    write_memory(os.path.join(args.out, 'load.mem'), load)
    write_memory(os.path.join(args.out, 'unload.mem'), unload)
    write_memory(os.path.join(args.out, 'unload_care.mem'), unload_care)
    write_memory(os.path.join(args.out, 'pi.mem'), [bits_word(p['pi'], len(data['inputs'])) for p in data['patterns']])
    write_memory(os.path.join(args.out, 'po.mem'),
                 [bits_word(p['po'].replace('X', '0'), len(data['outputs'])) for p in data['patterns']])
    write_memory(os.path.join(args.out, 'po_care.mem'),
                 [bits_word(re.sub('[01]', '1', p['po']).replace('X', '0'), len(data['outputs'])) for p in data['patterns']])
    write_memory(os.path.join(args.out, 'test_load.mem'), [bits_word(test['load'][c['index']], test['cycles']) for c in chains])
    write_memory(os.path.join(args.out, 'test_unload.mem'),
                 [bits_word(test['unload'][c['index']].replace('X', '0'), test['cycles']) for c in chains])
    write_memory(os.path.join(args.out, 'test_care.mem'),
                 [bits_word(re.sub('[01]', '1', test['unload'][c['index']]).replace('X', '0'), test['cycles']) for c in chains])

    care = sum(bits.count('0') + bits.count('1') for p in data['patterns'] for bits in list(p['unload'].values()) + [p['po']])
    print('%s: %d patterns, %d chains of %s cells, %d inputs, %d outputs, %d expected bits, netlist sha256 %s' %
          (top, len(data['patterns']), len(chains), '/'.join(map(str, lengths)), len(data['inputs']),
           len(data['outputs']), care, digest[:16]))
    return 0


if __name__ == '__main__':
    sys.exit(main())
