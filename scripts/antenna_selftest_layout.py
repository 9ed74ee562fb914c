# Test layouts for the antenna check of the GDS
#
# Each layout is one kit inverter whose input carries a Metal2 wire of 300 x 0.5 um, over 600 times the gate area,
# and writes one GDS:
#   bare          no diode: over the limit from Metal2 up
#   diode_metal2  an antenna diode joined to the wire on Metal2: protected from Metal2 up, within the limit
#   diode_metal3  the same diode joined to the wire only through Metal3: over the limit on Metal2, which the kit's
#                 deck does not see, since it counts a diode that any metal joins
# The kit's cells are read from the kit at run time and are not copied into the project.

import argparse
import os

import klayout.db as db

CELLS = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "gds",
                     "sg13g2_stdcell.gds")
METAL1, VIA1, METAL2, VIA2, METAL3 = (8, 0), (19, 0), (10, 0), (29, 0), (30, 0)
VIA_SIZE = {VIA1: 0.19, VIA2: 0.19}

# The inverter's input pin and the diode's pin, from the kit's LEF (um, in each cell's own frame)
INVERTER_PIN = (0.4675, 1.685)
DIODE_PIN = (0.505, 1.685)
WIRE_LENGTH = 300.0
WIRE_WIDTH = 0.5


def box(layout, cell, layer, left, bottom, right, top):
    cell.shapes(layout.layer(*layer)).insert(db.DBox(left, bottom, right, top))


def via(layout, cell, layer, x, y):
    half = VIA_SIZE[layer] / 2
    box(layout, cell, layer, x - half, y - half, x + half, y + half)


def build(case, path):
    layout = db.Layout()
    layout.read(CELLS)
    top = layout.create_cell(f"antenna_{case}")
    inverter = layout.cell("sg13g2_inv_1")
    diode = layout.cell("sg13g2_antennanp")
    if inverter is None or diode is None:
        raise SystemExit(f"{CELLS} lacks sg13g2_inv_1 or sg13g2_antennanp")
    top.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans(0.0, 0.0)))

    # The inverter's input wire on Metal2
    x, y = INVERTER_PIN
    via(layout, top, VIA1, x, y)
    box(layout, top, METAL2, x - 0.25, y - WIRE_WIDTH / 2, x - 0.25 + WIRE_LENGTH, y + WIRE_WIDTH / 2)

    if case == "diode_metal2":
        # The diode under the wire, joined on Metal2
        top.insert(db.DCellInstArray(diode.cell_index(), db.DTrans(10.0, 0.0)))
        via(layout, top, VIA1, 10.0 + DIODE_PIN[0], DIODE_PIN[1])
    elif case == "diode_metal3":
        # The diode one row up with a Metal2 stub of its own, joined to the wire by a Metal3 strap
        dx, dy = 10.0 + DIODE_PIN[0], 5.0 + DIODE_PIN[1]
        top.insert(db.DCellInstArray(diode.cell_index(), db.DTrans(10.0, 5.0)))
        via(layout, top, VIA1, dx, dy)
        box(layout, top, METAL2, dx - 0.25, dy - 0.25, dx + 0.25, dy + 0.5)
        via(layout, top, VIA2, dx, dy + 0.3)
        box(layout, top, METAL3, dx - 0.25, y - 0.25, dx + 0.25, dy + 0.5)
        via(layout, top, VIA2, dx, y)
    elif case != "bare":
        raise SystemExit(f"unknown case {case}")

    # Keep only the top cell and what it uses
    for cell in list(layout.each_cell()):
        if cell.cell_index() != top.cell_index() and cell.cell_index() not in top.called_cells():
            layout.delete_cell(cell.cell_index())
    layout.write(path)
    print(f"Wrote {path} ({case})")


def main():
    parser = argparse.ArgumentParser(description="Write the antenna check's test layouts")
    parser.add_argument("case", choices=["bare", "diode_metal2", "diode_metal3"])
    parser.add_argument("gds")
    options = parser.parse_args()
    build(options.case, options.gds)


if __name__ == "__main__":
    main()
