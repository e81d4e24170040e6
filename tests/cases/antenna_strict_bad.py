# Antenna bad layout

import os

import pya

output = os.environ["OUTPUT"]

ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)
WIRE_LENGTH = 100.0

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_bad")
gate = layout.create_cell("antenna_gate")


def box(layer, left, bottom, right, top_edge, cell=top):
    index = layout.layer(*layer)
    cell.shapes(index).insert(pya.DBox(left, bottom, right, top_edge))


# Draw a 0.13 x 0.5 um gate with its poly contact in a cell of its own, as a kit cell holds it
box(ACTIV, 0.0, 0.0, 1.0, 0.5, gate)
box(GATPOLY, 0.435, -0.3, 0.565, 0.8, gate)
box(GATPOLY, 0.335, 0.8, 0.665, 1.1, gate)
box(CONT, 0.42, 0.87, 0.58, 1.03, gate)
box(METAL1, 0.37, 0.85, 0.63, 1.05, gate)


def gate_with_wire(y):
    top.insert(pya.DCellInstArray(gate.cell_index(), pya.DTrans(0.0, y)))

    # Run 20 um2 of Metal1 from it, a ratio of about 300
    box(METAL1, 0.3, y + 0.85, 0.3 + WIRE_LENGTH, y + 1.05)


# Draw a gate whose wire never meets a diffusion
gate_with_wire(0.0)

# Draw a second one whose driver diffusion joins it on Metal2 only
# The kit's deck takes the joined diffusion as a diode for every layer and passes this net.
y = 20.0
gate_with_wire(y)
end = 0.3 + WIRE_LENGTH
box(ACTIV, end + 5.0, y, end + 6.0, y + 1.0)
box(CONT, end + 5.42, y + 0.42, end + 5.58, y + 0.58)
box(METAL1, end + 5.3, y + 0.3, end + 5.7, y + 1.05)
box(VIA1, end - 0.4, y + 0.86, end - 0.21, y + 1.05)
box(VIA1, end + 5.41, y + 0.86, end + 5.6, y + 1.05)
box(METAL2, end - 0.5, y + 0.8, end + 5.7, y + 1.1)

layout.write(output)
print(f"antenna bad layout: wrote {output} with two gates on {WIRE_LENGTH:.0f} um of Metal1")
