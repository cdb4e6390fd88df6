#!/usr/bin/env python3
# Three gates with 60 um2 of Metal1 each, for the antenna check's negative
# case (make check-antenna-negative), written as a GDS in the kit's layers:
#   no_diode      nothing but the gate on the net: Metal1 ratio about 460
#   diode_metal2  a diode that only Metal2 joins to the net: the kit's deck
#                 counts it on every layer, the check on Metal2 and above
#                 only, so that Metal1's 460 stands
#   diode_metal1  a diode on the gate's own Metal1: protected on every layer
# The check must fail on the first two and pass the third.
# Generated on each run; nothing from it is committed.

import sys

import klayout.db as db

ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
METAL2 = (10, 0)
VIA1 = (19, 0)
TEXT = (63, 0)


def box(cell, layout, layer, x0, y0, x1, y1):
    cell.shapes(layout.layer(*layer)).insert(db.DBox(x0, y0, x1, y1))


def gate_with_wire(cell, layout, x):
    # A 0.13 x 1.0 um gate, its poly brought up to a contact, and a
    # 200 x 0.3 um Metal1 wire from the contact
    box(cell, layout, ACTIV, x, 0.0, x + 2.0, 1.0)
    box(cell, layout, GATPOLY, x + 0.935, -0.3, x + 1.065, 1.6)
    box(cell, layout, GATPOLY, x + 0.8, 1.6, x + 1.2, 2.0)
    box(cell, layout, CONT, x + 0.92, 1.72, x + 1.08, 1.88)
    box(cell, layout, METAL1, x + 0.8, 1.65, x + 200.8, 1.95)


def diode(cell, layout, x, y):
    # An n+ diffusion of 1.0 x 1.0 um with a contact and a Metal1 pad
    box(cell, layout, ACTIV, x, y, x + 1.0, y + 1.0)
    box(cell, layout, CONT, x + 0.42, y + 0.42, x + 0.58, y + 0.58)
    box(cell, layout, METAL1, x + 0.3, y + 0.3, x + 0.7, y + 0.7)


def main():
    if len(sys.argv) != 2:
        print("usage: antenna_cases.py OUT.gds", file=sys.stderr)
        return 2
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_cases")

    # no_diode at x = 0
    gate_with_wire(top, layout, 0.0)
    top.shapes(layout.layer(*TEXT)).insert(db.DText("no_diode", 0.0, 0.0))

    # diode_metal2 at x = 300: the diode's Metal1 pad and the wire's end
    # join through Via1 and Metal2 only
    gate_with_wire(top, layout, 300.0)
    diode(top, layout, 300.0 + 210.0, 1.3)
    box(top, layout, VIA1, 300.0 + 200.3, 1.705, 300.0 + 200.49, 1.895)
    box(top, layout, VIA1, 300.0 + 210.405, 1.705, 300.0 + 210.595, 1.895)
    box(top, layout, METAL2, 300.0 + 200.2, 1.3, 300.0 + 210.7, 2.0)
    top.shapes(layout.layer(*TEXT)).insert(db.DText("diode_metal2", 300.0, 0.0))

    # diode_metal1 at x = 600: the diode's pad on the wire itself
    gate_with_wire(top, layout, 600.0)
    diode(top, layout, 600.0 + 100.0, 1.3)
    top.shapes(layout.layer(*TEXT)).insert(db.DText("diode_metal1", 600.0, 0.0))

    layout.write(sys.argv[1])
    print(f"antenna cases: wrote {sys.argv[1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
