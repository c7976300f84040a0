# ==========================================================================
# mask_fault.py : copy of a GDS with one known change
# ==========================================================================

# Usage: klayout -b -r scripts/mask_fault.py -rd gds_in=IN.gds -rd gds_out=OUT.gds
#        -rd fault=move|metal [-rd step=0.48]
#
# move shifts the first logic cell placed in the top cell east by step um
# (one CoreSite). metal adds a 2 x 0.2 um Metal2 rectangle at the top
# cell's centre.

import re
import sys

import pya

METAL2 = (10, 0)
OTHER_CELLS = re.compile(r"sg13g2_(fill|decap|antenna|tie)")

layout = pya.Layout()
layout.read(gds_in)
top = layout.top_cell()

if fault == "move":
    step = int(round(float(globals().get("step", "0.48")) / layout.dbu))
    for instance in top.each_inst():
        name = instance.cell.name
        if name.startswith("sg13g2_") and not OTHER_CELLS.match(name):
            before = instance.trans.disp.to_dtype(layout.dbu)
            instance.transform(pya.Trans(step, 0))
            print(f"Moved one {name} from {before} by {step * layout.dbu:.2f} um east in {top.name}")
            break
    else:
        sys.exit(f"no logic cell placed in {top.name}")
elif fault == "metal":
    centre = top.bbox().center()
    width, height = int(round(2.0 / layout.dbu)), int(round(0.2 / layout.dbu))
    top.shapes(layout.layer(*METAL2)).insert(pya.Box(centre.x, centre.y, centre.x + width, centre.y + height))
    print(f"Added one 2 x 0.2 um Metal2 rectangle at {centre.to_dtype(layout.dbu)} in {top.name}")
else:
    sys.exit(f"unknown fault {fault}")

layout.write(gds_out)
