# ==========================================================================
# add_topmetal2.py : copy of a GDS with one TopMetal2 shape added
# ==========================================================================

# Usage: klayout -b -r flow/add_topmetal2.py -rd gds_in=IN.gds -rd gds_out=OUT.gds
# Gives the TopMetal2 check a known fault: a 10 um square at the middle of
# the top cell.

import pya

layout = pya.Layout()
layout.read(gds_in)
top = layout.top_cell()

centre = top.bbox().center()
half = int(5.0 / layout.dbu)
top.shapes(layout.layer(134, 0)).insert(
    pya.Box(centre.x - half, centre.y - half, centre.x + half, centre.y + half))

layout.write(gds_out)
print(f"Added one TopMetal2 square at {centre.to_dtype(layout.dbu)} in {top.name}")
