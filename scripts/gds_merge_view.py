#!/usr/bin/env python3
"""A hardened block's GDS for merging into a parent, with the library cells it shares left empty."""

# The parent's GDS merge reads the kit's cell and SRAM layouts and then each block's GDS, and a cell
# read twice keeps both copies of its shapes. Every cell that a library file also defines is
# therefore emptied here, so that the parent takes it from the library alone. The block's own
# cells, its vias among them, keep their contents and take the block's name as a prefix: the
# parent's own stream writes via cells of the same names, and a name that both define would draw
# that cell's shapes twice.

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--block', required=True, help="the block's GDS")
    parser.add_argument('--top', required=True, help="the block's top cell")
    parser.add_argument('--library', nargs='+', required=True, help='GDS files that the parent merges as well')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    library_cells = set()
    for path in args.library:
        layout = db.Layout()
        layout.read(path)
        library_cells.update(cell.name for cell in layout.each_cell())

    block = db.Layout()
    block.read(args.block)
    top = block.cell(args.top)
    if top is None:
        print(f'gds_merge_view: no cell {args.top} in {args.block}', file=sys.stderr)
        return 1
    if args.top in library_cells:
        print(f'gds_merge_view: a library file also defines {args.top}', file=sys.stderr)
        return 1

    emptied = 0
    kept = 0
    for cell in block.each_cell():
        if cell.cell_index() == top.cell_index():
            continue
        if cell.name in library_cells:
            cell.clear()
            emptied += 1
        else:
            cell.name = f'{args.top}_{cell.name}'
            if cell.name in library_cells:
                print(f'gds_merge_view: a library file also defines {cell.name}', file=sys.stderr)
                return 1
            kept += 1
    block.write(args.out)
    print(f'gds_merge_view: {args.top}, {emptied} library cells emptied, {kept} own cells kept under the prefix {args.top}_')
    return 0


if __name__ == '__main__':
    sys.exit(main())
