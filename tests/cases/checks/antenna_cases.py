#!/usr/bin/env python3
"""Writes the three small layouts of the antenna check's own test.

Usage: antenna_cases.py CELL_GDS OUT_DIR [TOP]

Each layout has the top cell TOP (antenna_case unless given) and holds the kit's sg13g2_inv_1
at the origin, whose input A (Metal1, gate area 0.2418 um^2) is joined by a
Via1 to a Metal2 plate of 20 x 20 um, a ratio of about 1,650 on Metal2:

  plate.gds       no diode. Both the kit's deck and the strict check fail.
  late_diode.gds  an sg13g2_antennanp at x = 30 um joined to the plate only
                  through Metal3. The plate is charged on Metal2 before the
                  diode is joined, so the strict check must fail it (the kit's
                  deck takes the diode for the whole net).
  diode.gds       the plate runs on to the same diode and joins it by a Via1
                  on Metal2. The strict check must pass it.

The cells are read from the kit's GDS at run time; nothing of the kit is kept
in the project. The layouts are not drawn to the spacing rules: only
connectivity and area matter to the antenna deck.
"""

import os
import sys

import klayout.db as db

METAL1, VIA1, METAL2, VIA2, METAL3 = (8, 0), (19, 0), (10, 0), (29, 0), (30, 0)
INV_A_VIA = (0.4675, 1.685)        # centre of inv_1's A pin (Metal1)
DIODE_X = 30.0                     # origin of the diode cell
DIODE_A_VIA = (0.7275, 0.865)      # centre of the diode's A pin (Metal1)
VIA = 0.19


def box(x0, y0, x1, y1):
    return db.DBox(x0, y0, x1, y1)


def via(x, y):
    return box(x - VIA / 2, y - VIA / 2, x + VIA / 2, y + VIA / 2)


def write(kit, out, name, diode, top_name):
    layout = db.Layout()
    layout.dbu = kit.dbu
    top = layout.create_cell(top_name)
    shapes = {spec: top.shapes(layout.layer(*spec)) for spec in (METAL1, VIA1, METAL2, VIA2, METAL3)}

    for cell_name, x in (('sg13g2_inv_1', 0.0), ('sg13g2_antennanp', DIODE_X)):
        if cell_name == 'sg13g2_antennanp' and not diode:
            continue
        source = kit.cell(cell_name)
        if source is None:
            sys.exit(f'antenna_cases: no cell {cell_name} in the kit GDS')
        target = layout.create_cell(cell_name)
        target.copy_tree(source)
        top.insert(db.DCellInstArray(target.cell_index(), db.DTrans(x, 0.0)))

    ax, ay = INV_A_VIA
    shapes[VIA1].insert(via(ax, ay))
    dx, dy = DIODE_X + DIODE_A_VIA[0], DIODE_A_VIA[1]
    if diode == 'metal2':
        shapes[METAL2].insert(box(ax - 0.2, ay - 0.2, dx + 0.3, ay + 20.0))
        shapes[METAL2].insert(box(dx - 0.2, dy - 0.2, dx + 0.3, ay + 0.2))
        shapes[VIA1].insert(via(dx, dy))
    else:
        shapes[METAL2].insert(box(ax - 0.2, ay - 0.2, ax + 19.8, ay + 20.0))
    if diode == 'metal3':
        # The diode's own Metal2 pad, a Metal3 strip and a Via2 on the plate
        shapes[VIA1].insert(via(dx, dy))
        shapes[METAL2].insert(box(dx - 0.2, dy - 0.2, dx + 0.2, dy + 0.2))
        shapes[VIA2].insert(via(dx, dy))
        shapes[VIA2].insert(via(ax + 10.0, dy))
        shapes[METAL3].insert(box(ax + 9.8, dy - 0.2, dx + 0.2, dy + 0.2))
        # The plate reaches down to the Via2
        shapes[METAL2].insert(box(ax + 9.8, dy - 0.2, ax + 10.2, ay + 0.2))

    options = db.SaveLayoutOptions()
    options.select_cell(top.cell_index())
    layout.write(os.path.join(out, name), options)


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit('usage: antenna_cases.py CELL_GDS OUT_DIR [TOP]')
    top_name = sys.argv[3] if len(sys.argv) == 4 else 'antenna_case'
    kit = db.Layout()
    kit.read(sys.argv[1])
    os.makedirs(sys.argv[2], exist_ok=True)
    write(kit, sys.argv[2], 'plate.gds', None, top_name)
    write(kit, sys.argv[2], 'late_diode.gds', 'metal3', top_name)
    write(kit, sys.argv[2], 'diode.gds', 'metal2', top_name)


if __name__ == '__main__':
    main()
