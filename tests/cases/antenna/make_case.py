"""Generator of the antenna check's test layouts.

Writes a small GDS whose top cell holds one sg13g2_inv_1 of the kit, with a
Metal2 wire of the given length on its input. With --diode, an
sg13g2_antennanp at the wire's far end joins the wire on Metal1 through Via1.
The kit's cells are read from $PDK_ROOT at run time; nothing of the kit is
kept in the repository. Run with $PYTHON_EXE, which has the klayout module:

    python make_case.py OUT.gds LENGTH_UM [--diode]
"""

import os
import sys

import klayout.db as db

METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)

# Pin A of sg13g2_inv_1 on Metal1, from the kit's LEF, in um.
INV_PIN_A = (0.31, 1.52, 0.625, 1.85)
# Pin A of sg13g2_antennanp on Metal1 lies over the cell's middle.
DIODE_WIDTH = 1.44
DIODE_HEIGHT = 3.78

WIRE_WIDTH = 0.2
VIA_SIZE = 0.19


def main(argv):
    if len(argv) not in (2, 3) or (len(argv) == 3 and argv[2] != "--diode"):
        sys.exit(__doc__)
    out, length = argv[0], float(argv[1])
    diode = len(argv) == 3
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")

    layout = db.Layout()
    layout.read(kit)
    top = layout.create_cell("antenna_case")
    dbu = layout.dbu

    def box(x1, y1, x2, y2):
        return db.Box(round(x1 / dbu), round(y1 / dbu), round(x2 / dbu), round(y2 / dbu))

    def layer(spec):
        return layout.layer(*spec)

    inv = layout.cell("sg13g2_inv_1")
    top.insert(db.CellInstArray(inv.cell_index(), db.Trans(0, 0)))

    # Via1 and the wire's start over pin A.
    x = (INV_PIN_A[0] + INV_PIN_A[2]) / 2
    y = (INV_PIN_A[1] + INV_PIN_A[3]) / 2
    h = VIA_SIZE / 2
    top.shapes(layer(VIA1)).insert(box(x - h, y - h, x + h, y + h))
    end_x = x + length
    top.shapes(layer(METAL2)).insert(box(x - 0.15, y - WIRE_WIDTH / 2, end_x + 0.15, y + WIRE_WIDTH / 2))

    if diode:
        diode_cell = layout.cell("sg13g2_antennanp")
        origin_x = end_x - DIODE_WIDTH / 2
        origin_y = y - DIODE_HEIGHT / 2
        top.insert(db.CellInstArray(diode_cell.cell_index(), db.Trans(round(origin_x / dbu), round(origin_y / dbu))))
        # Via1 at the wire's end and Metal1 down to the diode's pin.
        top.shapes(layer(VIA1)).insert(box(end_x - h, y - h, end_x + h, y + h))
        top.shapes(layer(METAL1)).insert(box(end_x - 0.15, y - 0.5, end_x + 0.15, y + 0.5))

    # Keep only the cells that the top uses.
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()
    layout.write(out)


if __name__ == "__main__":
    main(sys.argv[1:])
