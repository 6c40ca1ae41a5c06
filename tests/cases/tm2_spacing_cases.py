# Writes the TopMetal2 spacing cases: one layout that breaks TM2.bR once, and one that keeps it throughout.

import sys

import klayout.db as db


def line(cell, layer, left, bottom, right, top):
    cell.shapes(layer).insert(db.DBox(left, bottom, right, top))


def write(path, shapes):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("tm2_case")
    layer = layout.layer(134, 0)
    for box in shapes:
        line(cell, layer, *box)
    layout.write(path)


folder = sys.argv[1]

# Breaks of the rule: two 10 um lines 3 um apart for 60 um, a wide line beside a narrow one,
# and the two arms of one wide U
write(f"{folder}/tm2_spacing_bad.gds", [
    (0, 0, 60, 10), (0, 13, 60, 23),
    (100, 0, 160, 10), (100, 13, 160, 15),
    (200, 0, 260, 10), (200, 13, 260, 23), (260, 0, 270, 23),
])

# Cases that keep the rule
write(f"{folder}/tm2_spacing_good.gds", [
    (0, 0, 60, 10), (0, 15, 60, 25),                       # 5 um apart for 60 um
    (100, 0, 140, 10), (100, 13, 140, 23),                 # 3 um apart for 40 um
    (200, 0, 260, 4), (200, 7, 260, 11),                   # neither line wider than 5 um
    (300, 0, 360, 5), (300, 8, 360, 10),                   # exactly 5 um wide
    (400, 0, 460, 10), (428, 10, 430, 40),                 # narrow branch off a wide strap
    (500, 0, 510, 200),                                    # one wide strap alone
])
