"""Write a small GDS of antenna cases for the strict antenna check.

Generated input of tests/antenna/run.sh; nothing of it is committed. Each
case is one gate of 0.2 um2 (Activ 1/0 under GatPoly 5/0) whose poly
reaches a contact and a Metal1 plate, on the layers of the kit's antenna
deck. The cases, 40 um apart along x:

  bare      Metal1 ratio 300, no diode: a marker over 220
  small     Metal1 ratio 50: no marker
  diode_m1  ratio 300 with a diode joined on Metal1: no marker
  diode_m2  ratio 300 with a diode joined only through Metal2: a marker
            over 220, which the kit's own deck does not give
  marginal  Metal1 ratio 210, no diode: a marker that may stand

Usage: python3 make_cases.py OUT.gds
"""
import sys

import klayout.db as kdb

ACTIV, GATPOLY, CONT, METAL1, VIA1, METAL2 = (1, 0), (5, 0), (6, 0), (8, 0), (19, 0), (10, 0)
CASES = ["bare", "small", "diode_m1", "diode_m2", "marginal"]
GATE_AREA = 0.2


def box(cell, layout, layer, x1, y1, x2, y2):
    cell.shapes(layout.layer(*layer)).insert(kdb.DBox(x1, y1, x2, y2))


def plate(cell, layout, x, ratio):
    """Metal1 plate of ratio times the gate area, over the poly contact at (x + 0.5, 2.5)."""
    area = ratio * GATE_AREA
    width = 10.0
    box(cell, layout, METAL1, x, 2.0, x + width, 2.0 + area / width)


def gate(cell, layout, x):
    box(cell, layout, ACTIV, x, 0.0, x + 1.0, 1.0)
    box(cell, layout, GATPOLY, x + 0.4, -0.3, x + 0.6, 1.0)  # 0.2 x 1.0 over Activ
    box(cell, layout, GATPOLY, x + 0.4, 1.0, x + 0.6, 2.2)
    box(cell, layout, GATPOLY, x + 0.2, 2.2, x + 0.8, 2.8)
    box(cell, layout, CONT, x + 0.42, 2.42, x + 0.58, 2.58)


def diode(cell, layout, x, y):
    """An Activ diode of 2 um2 with a contact and a Metal1 pad at (x, y)."""
    box(cell, layout, ACTIV, x, y, x + 2.0, y + 1.0)
    box(cell, layout, CONT, x + 0.92, y + 0.42, x + 1.08, y + 0.58)
    box(cell, layout, METAL1, x + 0.7, y + 0.2, x + 1.3, y + 0.8)


def main():
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_cases")
    for index, name in enumerate(CASES):
        x = 40.0 * index
        gate(top, layout, x)
        top.shapes(layout.layer(63, 0)).insert(kdb.DText(name, x, -1.0))
        if name == "small":
            plate(top, layout, x, 50)
        elif name == "marginal":
            plate(top, layout, x, 210)
        else:
            plate(top, layout, x, 300)
        if name == "diode_m1":
            # Diode pad under the plate's lower edge, joined on Metal1
            diode(top, layout, x + 3.0, 1.5)
        elif name == "diode_m2":
            # Diode below the gate, joined to the plate only by Metal2
            diode(top, layout, x + 3.0, -6.0)
            box(top, layout, VIA1, x + 3.9, -5.6, x + 4.09, -5.41)
            box(top, layout, METAL2, x + 3.7, -5.8, x + 4.3, 2.8)
            box(top, layout, VIA1, x + 3.9, 2.4, x + 4.09, 2.59)
    layout.write(sys.argv[1])


if __name__ == "__main__":
    main()
