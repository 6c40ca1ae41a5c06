# TopMetal2 spacing beside wide lines (TM2.bR): 5 um where a line wider than 5 um runs over 50 um beside another.

import argparse
import sys

import klayout.db as db

TM2_LAYERS = ((134, 0), (134, 2))
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0


def main():
    parser = argparse.ArgumentParser(description="TopMetal2 spacing beside lines wider than 5 um")
    parser.add_argument("gds")
    parser.add_argument("--top", help="top cell, where the file has several")
    parser.add_argument("--require", action="store_true", help="fail where the layout has no TopMetal2")
    arguments = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        print(f"TopMetal2 spacing: cannot run: {error}")
        return 1
    if arguments.top:
        top = layout.cell(arguments.top)
    else:
        tops = layout.top_cells()
        top = tops[0] if len(tops) == 1 else None
    if top is None:
        print(f"TopMetal2 spacing: cannot run: no single top cell in {arguments.gds}")
        return 1

    # Drawing and pin shapes, merged and flat
    metal = db.Region()
    for number, datatype in TM2_LAYERS:
        index = layout.find_layer(number, datatype)
        if index is not None:
            metal.insert(top.begin_shapes_rec(index))
    metal.merge()
    print(f"{arguments.gds}: {metal.count()} TopMetal2 polygons in {top.name}")
    if metal.is_empty():
        if arguments.require:
            print("FAIL the layout has no TopMetal2")
            print("TopMetal2 spacing: FAIL")
            return 1
        print("TopMetal2 spacing: PASS, no TopMetal2 to judge")
        return 0

    # Parts wider than 5 um: an opening by half that width keeps exactly those.
    dbu = layout.dbu
    half = round(WIDE_UM / 2 / dbu)
    wide = metal.sized(-half).sized(half) & metal
    print(f"{wide.count()} parts wider than {WIDE_UM:g} um")

    # Space between wide parts, and from them to the narrow rest, over a parallel run of more than 50 um
    space = round(SPACE_UM / dbu)
    run = round(RUN_UM / dbu) + 1
    pairs = db.EdgePairs()
    pairs += wide.space_check(space, metrics=db.Metrics.Projection, min_projection=run)
    pairs += wide.separation_check(metal - wide, space, metrics=db.Metrics.Projection, min_projection=run)
    violations = sorted({(pair.bbox().left, pair.bbox().bottom, pair.bbox().right, pair.bbox().top, pair.distance())
                         for pair in pairs.each()})

    for left, bottom, right, top_edge, distance in violations:
        run_length = max(right - left, top_edge - bottom) * dbu
        print(f"FAIL space {distance * dbu:.3f} um over {run_length:.1f} um, box ({left * dbu:.3f}, {bottom * dbu:.3f}) "
              f"({right * dbu:.3f}, {top_edge * dbu:.3f})")
    print(f"TopMetal2 spacing: {'FAIL' if violations else 'PASS'}, {len(violations)} violations")
    return 1 if violations else 0


if __name__ == "__main__":
    sys.exit(main())
