#!/usr/bin/env python3
"""Writes three one-gate layouts for the antenna check. In the first, 100 um2 of Metal2 reaches a
0.2 um2 gate with no diffusion joined (a cumulative ratio of 500.8 from Metal2 on). In the second,
a 1 um2 diffusion is joined to the gate on Metal1, which leaves nothing to charge. In the third,
42 um2 of Metal2 gives a ratio of 210.8, which may stand."""

import sys

import klayout.db as db


def write_case(path, with_diode, metal2_length=100.0):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("antenna_case")

    def draw(layer, left, bottom, right, top):
        cell.shapes(layout.layer(*layer)).insert(db.DBox(left, bottom, right, top))

    activ, gatpoly, cont, metal1, via1, metal2 = (1, 0), (5, 0), (6, 0), (8, 0), (19, 0), (10, 0)

    # gate, contacted on field poly
    draw(activ, 0, 0, 2, 1)
    draw(gatpoly, 0.9, -0.5, 1.1, 2.0)
    draw(cont, 0.92, 1.6, 1.08, 1.76)
    draw(metal1, 0.8, 1.5, 1.2, 1.9)

    # long Metal2
    draw(via1, 0.92, 1.62, 1.08, 1.78)
    draw(metal2, 0.8, 1.5, 0.8 + metal2_length, 2.5)

    if with_diode:
        draw(activ, 3, 1.2, 4, 2.2)
        draw(cont, 3.42, 1.62, 3.58, 1.78)
        draw(metal1, 0.8, 1.5, 3.8, 1.9)

    layout.write(path)


write_case(sys.argv[1], False)
write_case(sys.argv[2], True)
write_case(sys.argv[3], False, 42.0)
