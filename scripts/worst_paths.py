#!/usr/bin/env python3
"""Worst timing paths of full path reports, as reStructuredText tables for the run records."""

import argparse
import re
import sys

ROW = re.compile(r'^\s*(?:(\d+)\s+)?(?:([-\d.]+)\s+)?(?:([-\d.]+)\s+)?([-\d.]+)\s+([-\d.]+)\s+([v^])\s+(.*)$')


def read_paths(text, source):
    paths = []
    for block in text.split('Startpoint: ')[1:]:
        lines = block.splitlines()
        start = lines[0].split(' (')[0].strip()
        end_line = next((line for line in lines if line.startswith('Endpoint: ')), None)
        slack_line = next((line for line in lines if line.strip().endswith(('slack (MET)', 'slack (VIOLATED)'))), None)
        if end_line is None or slack_line is None:
            raise ValueError(f'{source}: a path of {start} has no endpoint or slack line')
        end = end_line[len('Endpoint: '):].split(' (')[0].strip()
        slack = float(slack_line.split()[0])

        # The data path starts after the launch register's clock pin or the input's external delay,
        # and ends at the data arrival time.
        stages = []
        in_data = False
        for line in lines:
            if 'data arrival time' in line:
                break
            if 'input external delay' in line:
                in_data = True
                continue
            match = ROW.match(line)
            if not match:
                continue
            description = match.group(7)
            if not in_data:
                if description.startswith(start + '/') or description.startswith(start + ' '):
                    in_data = True
                continue
            stages.append((float(match.group(4)), description.split(' (')[0], description))
        if not stages:
            raise ValueError(f'{source}: no data path stages in the path from {start} to {end}')
        paths.append({'start': start, 'end': end, 'slack': slack, 'stages': stages})
    return paths


def cell_of(description):
    found = re.search(r'\(([^)]+)\)', description)
    return found.group(1) if found else ''


def table(title, paths, count):
    out = [f'.. list-table:: {title}', '   :header-rows: 1', '',
           '   * - start', '     - end', '     - slack (ns)', '     - largest stages (ns)']
    for path in sorted(paths, key=lambda p: p['slack'])[:count]:
        largest = sorted(path['stages'], key=lambda s: -s[0])[:3]
        stages = ', '.join(f'{pin} {cell_of(text)} {delay:.3f}'.replace('  ', ' ') for delay, pin, text in largest)
        out += [f"   * - ``{path['start']}``", f"     - ``{path['end']}``", f"     - {path['slack']:+.3f}",
                f'     - {stages}']
    return '\n'.join(out) + '\n'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--count', type=int, default=5)
    parser.add_argument('--entry', nargs=2, action='append', metavar=('TITLE', 'REPORTS'), required=True,
                        help='a table title and a comma-separated list of full path reports')
    args = parser.parse_args()
    status = 0
    for title, reports in args.entry:
        paths = []
        for report in reports.split(','):
            try:
                with open(report) as handle:
                    paths += read_paths(handle.read(), report)
            except (OSError, ValueError) as error:
                print(f'worst_paths: {error}', file=sys.stderr)
                status = 1
        if not paths:
            print(f'worst_paths: no paths for {title}', file=sys.stderr)
            status = 1
            continue
        print(table(title, paths, args.count))
    return status


if __name__ == '__main__':
    sys.exit(main())
