# ==========================================================================
# antenna_demo.py : small layouts for the strict antenna deck's demo
# ==========================================================================

# Usage: klayout -b -r flow/antenna_demo.py -rd cells=KIT.gds -rd out=FOLDER
#
# Each layout holds one sg13g2_inv_1 whose input carries a Metal2 plate of
# 300 x 2 um, about 2,500 times its gate area:
#   bare  no diode, which breaks the Metal2 ratio
#   low   a diode joined to the plate through Via1, which protects it
#   high  a diode joined only through Metal3, which the kit's deck counts
#         but the strict copy does not
# and two shorter plates without a diode, which put the ratio just inside
# and just beyond the 10% that the check allows over the limit of 200:
#   near  23.64 um long, ratio 210
#   over  26.05 um long, ratio 230
PLATES = {"bare": 300.0, "low": 300.0, "high": 300.0, "near": 23.64, "over": 26.05}

import os
import pya

cells_gds = cells
folder    = out

METAL1 = (8, 0)
VIA1   = (19, 0)
METAL2 = (10, 0)
VIA2   = (29, 0)
METAL3 = (30, 0)


def box(cell, layout, layer, x0, y0, x1, y1):
    index = layout.layer(*layer)
    cell.shapes(index).insert(pya.DBox(x0, y0, x1, y1))


def build(case):
    layout = pya.Layout()
    layout.read(cells_gds)
    inverter = layout.cell("sg13g2_inv_1")
    diode    = layout.cell("sg13g2_antennanp")
    if inverter is None or diode is None:
        raise RuntimeError(f"{cells_gds} lacks sg13g2_inv_1 or sg13g2_antennanp")
    top = layout.create_cell("mlseg")
    top.insert(pya.DCellInstArray(inverter.cell_index(), pya.DTrans()))

    # Plate above the cell, joined to the input pin (A at 0.31..0.625,
    # 1.52..1.85) by a Metal2 stub
    box(top, layout, VIA1, 0.37, 1.59, 0.56, 1.78)
    box(top, layout, METAL2, 0.3, 1.5, 0.7, 12.0)
    box(top, layout, METAL2, 0.3, 10.0, 0.3 + PLATES[case], 12.0)

    # Diode pin A: Metal1 at 0.38..0.63, 1.13..2.68 in the cell
    if case in ("low", "high"):
        top.insert(pya.DCellInstArray(diode.cell_index(), pya.DTrans(pya.DVector(40.0, 0))))
        box(top, layout, VIA1, 40.41, 1.8, 40.6, 1.99)
        if case == "low":
            box(top, layout, METAL2, 40.3, 1.7, 40.7, 12.0)
        else:
            box(top, layout, METAL2, 40.3, 1.7, 40.7, 2.1)
            box(top, layout, VIA2, 40.41, 1.8, 40.6, 1.99)
            box(top, layout, METAL3, 40.3, 1.7, 40.7, 11.5)
            box(top, layout, VIA2, 40.41, 11.0, 40.6, 11.19)

    # Only the new top cell and what it uses are written.
    for index in list(layout.each_top_cell()):
        if index != top.cell_index():
            layout.delete_cell_rec(index)
    layout.write(os.path.join(folder, f"{case}.gds"))


os.makedirs(folder, exist_ok=True)
for case in PLATES:
    build(case)
