"""Antenna case: three gates on long wires

Generates the layout that the strict antenna check must fail. Gate "bare" has
no diode under a Metal3 plate, gate "late" has a diode that only its Metal3
joins, under a Metal2 plate, and gate "early" has a diode on its own Metal1
under the same plates, which must pass.

Usage: make_gds.py OUT.gds
"""
import sys

import klayout.db as db

ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
METAL2 = (10, 0)
VIA1 = (19, 0)
VIA2 = (29, 0)
METAL3 = (30, 0)
DIODE_MARK = (99, 31)


def box(cell, layout, layer, x1, y1, x2, y2):
    index = layout.layer(*layer)
    cell.shapes(index).insert(db.DBox(x1, y1, x2, y2))


def via_stack(cell, layout, x, y, top):
    # Cont, Metal1, Via1, Metal2, Via2, Metal3 from a point up to the top layer
    box(cell, layout, CONT, x - 0.08, y - 0.08, x + 0.08, y + 0.08)
    box(cell, layout, METAL1, x - 0.2, y - 0.2, x + 0.2, y + 0.2)
    if top == METAL1:
        return
    box(cell, layout, VIA1, x - 0.095, y - 0.095, x + 0.095, y + 0.095)
    box(cell, layout, METAL2, x - 0.2, y - 0.2, x + 0.2, y + 0.2)
    if top == METAL2:
        return
    box(cell, layout, VIA2, x - 0.095, y - 0.095, x + 0.095, y + 0.095)
    box(cell, layout, METAL3, x - 0.2, y - 0.2, x + 0.2, y + 0.2)


def gate(cell, layout, x, y):
    # Transistor of 0.5 x 0.5 um with its poly contacted off the active area
    box(cell, layout, ACTIV, x - 1.0, y - 0.25, x + 1.0, y + 0.25)
    box(cell, layout, GATPOLY, x - 0.25, y - 0.5, x + 0.25, y + 1.6)
    box(cell, layout, GATPOLY, x - 0.3, y + 1.1, x + 0.3, y + 1.7)
    return x, y + 1.4


def diode(cell, layout, x, y):
    # N+ diode of 1.0 x 1.0 um, marked, contacted at its centre
    box(cell, layout, ACTIV, x - 0.5, y - 0.5, x + 0.5, y + 0.5)
    box(cell, layout, DIODE_MARK, x - 0.6, y - 0.6, x + 0.6, y + 0.6)
    return x, y


def main():
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_bad")

    # bare: 0.25 um2 of gate under 100 um2 of Metal3, no diode
    contact = gate(top, layout, 0.0, 0.0)
    via_stack(top, layout, *contact, METAL3)
    box(top, layout, METAL3, -5.0, 3.0, 5.0, 13.0)
    box(top, layout, METAL3, -0.2, contact[1], 0.2, 3.0)

    # late: 60 um2 of Metal2 ahead of a diode that the Metal3 joins
    contact = gate(top, layout, 30.0, 0.0)
    via_stack(top, layout, *contact, METAL3)
    box(top, layout, METAL2, 25.0, 3.0, 35.0, 9.0)
    box(top, layout, METAL2, 29.8, contact[1], 30.2, 3.0)
    anode = diode(top, layout, 40.0, 0.0)
    via_stack(top, layout, *anode, METAL3)
    box(top, layout, METAL3, 30.0 - 0.2, contact[1] - 0.2, 40.2, contact[1] + 0.2)
    box(top, layout, METAL3, 39.8, 0.0, 40.2, contact[1])

    # early: the same plates, with the diode on the gate's own Metal1
    contact = gate(top, layout, 60.0, 0.0)
    via_stack(top, layout, *contact, METAL3)
    box(top, layout, METAL2, 55.0, 3.0, 65.0, 9.0)
    box(top, layout, METAL2, 59.8, contact[1], 60.2, 3.0)
    box(top, layout, METAL3, 55.0, 10.0, 65.0, 20.0)
    box(top, layout, METAL3, 59.8, contact[1], 60.2, 10.0)
    anode = diode(top, layout, 62.0, 1.4)
    via_stack(top, layout, *anode, METAL1)
    box(top, layout, METAL1, 60.0, contact[1] - 0.2, 62.2, contact[1] + 0.2)

    layout.write(sys.argv[1])
    print(f"antenna case: wrote {sys.argv[1]}")


if __name__ == "__main__":
    main()
