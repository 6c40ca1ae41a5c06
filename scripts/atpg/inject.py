"""Copy of a netlist with one stuck-at fault built in: a gate input pin tied to the stuck value.

The fault is the capture-detected input-pin fault of a logic gate that the patterns detect last,
so that its first detecting pattern is a late one. The expected first mismatch (pattern and
observation) is written beside the copy."""

import argparse
import re
import sys

SKIPPED_PINS = ('SCD', 'SCE', 'CLK', 'RESET_B', 'D', 'GATE')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--faults', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--expect', required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    # Candidate faults
    chosen = None
    with open(args.faults) as handle:
        for line in handle:
            if line.startswith('#'):
                continue
            group, reason, instance, pin, direction, stuck, pattern, observation = line.split()
            if group != 'detected' or reason != 'capture_patterns' or direction != 'in' or pin in SKIPPED_PINS:
                continue
            if chosen is None or int(pattern) > int(chosen[4]):
                chosen = (instance, pin, int(stuck), line.strip(), pattern, observation)
    if chosen is None:
        print('FAIL no detected input-pin fault in %s' % args.faults)
        return 1
    instance, pin, stuck, line, pattern, observation = chosen

    # Instance in the Verilog: escaped names carry a leading backslash and a trailing blank
    name = re.escape('\\' + instance + ' ') if re.search(r'[^A-Za-z0-9_]', instance) else re.escape(instance) + r'\s'
    header = re.search(r'^\s*sg13g2_\w+\s+' + name + r'\s*\(', text, flags=re.M)
    if not header:
        print('FAIL instance %s not found in %s' % (instance, args.netlist))
        return 1
    end = text.index(');', header.end())
    body = text[header.end():end]
    tied, count = re.subn(r'\.' + pin + r'\((?:[^()]*)\)', ".%s(1'b%d)" % (pin, stuck), body, count=1)
    if count != 1:
        print('FAIL pin %s of %s not found' % (pin, instance))
        return 1
    with open(args.out, 'w') as handle:
        handle.write(text[:header.end()] + tied + text[end:])
    with open(args.expect, 'w') as handle:
        handle.write('fault %s %s stuck-at-%d\n' % (instance, pin, stuck))
        handle.write('pattern %s\nobservation %s\n' % (pattern, observation))
    print('fault built in: %s/%s stuck at %d, first detected by pattern %s at %s' % (instance, pin, stuck, pattern, observation))
    return 0


if __name__ == '__main__':
    sys.exit(main())
