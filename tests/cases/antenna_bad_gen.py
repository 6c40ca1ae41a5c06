# Writes antenna_bad.cif: two small gates on long Metal2 wires that the strict antenna deck must flag
import sys
import klayout.db as db

LAYERS = {"Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0), "Metal1": (8, 0), "Via1": (19, 0),
          "Metal2": (10, 0), "Via2": (29, 0), "Metal3": (30, 0)}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_bad")


def box(layer, x1, y1, x2, y2):
    top.shapes(layout.layer(*LAYERS[layer])).insert(db.DBox(x1, y1, x2, y2))


def gate_on_wire(y, length):
    # 0.13 x 0.5 um gate, poly contacted above the Activ, then Metal1, Via1 and a 0.2 um Metal2 wire
    box("Activ", 0.0, y, 1.0, y + 0.5)
    box("GatPoly", 0.435, y - 0.2, 0.565, y + 0.8)
    box("GatPoly", 0.38, y + 0.8, 0.62, y + 1.2)
    box("Cont", 0.42, y + 0.92, 0.58, y + 1.08)
    box("Metal1", 0.33, y + 0.85, 0.67, y + 1.15)
    box("Via1", 0.405, y + 0.905, 0.595, y + 1.095)
    box("Metal2", 0.33, y + 0.9, 0.33 + length, y + 1.1)


# Gate A: 40 um2 of Metal2 on 0.065 um2 of gate with no diode, a ratio of about 615
gate_on_wire(0.0, 200.0)

# Gate B: the same wire with a 0.36 um2 diode that only Metal3 joins. The kit's deck counts the diode
# on every layer, but it is not yet connected while Metal2 is etched.
gate_on_wire(10.0, 200.0)
box("Via2", 199.905, 10.905, 200.095, 11.095)
box("Metal3", 199.85, 10.85, 200.35, 12.65)
box("Activ", 199.8, 12.0, 200.4, 12.6)
box("Cont", 200.02, 12.22, 200.18, 12.38)
box("Metal1", 199.95, 12.15, 200.25, 12.45)
box("Via1", 200.005, 12.205, 200.195, 12.395)
box("Metal2", 199.95, 12.15, 200.25, 12.45)
box("Via2", 200.005, 12.205, 200.195, 12.395)

# CIF keeps layer and datatype and takes a comment line, which GDS does not
target = sys.argv[1] if len(sys.argv) > 1 else "tests/cases/antenna_bad.cif"
options = db.SaveLayoutOptions()
options.format = "CIF"
layout.write(target, options)
with open(target) as stream:
    lines = stream.read().splitlines()
lines[0] = "(Two gates on 200 um Metal2 wires, one without a diode and one whose diode only Metal3 joins;"
lines.insert(1, " written by tests/cases/antenna_bad_gen.py);")
with open(target, "w") as stream:
    stream.write("\n".join(lines) + "\n")
