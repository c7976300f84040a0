# ==========================================================================
# check_keepout.py : fails on any drawn shape inside the keep-out in a GDS
# ==========================================================================

# Usage: klayout -b -r scripts/check_keepout.py -rd gds=build/flow/final.gds
#
# The 200 x 200 um square at the die's south-west corner holds the chip's
# process monitor, so no cell, wire, via or pin of the block may reach into
# it. Text labels carry no geometry and are not counted.

import sys

import pya

KEEPOUT_UM = 200.0
PR_BOUNDARY = 189   # the die outline, which spans the keep-out by definition

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
die = top.bbox()
keepout = pya.Box(die.left, die.bottom,
                  die.left + int(round(KEEPOUT_UM / layout.dbu)),
                  die.bottom + int(round(KEEPOUT_UM / layout.dbu)))
inside = keepout.enlarged(-1, -1)

shapes = 0
examples = []
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer == PR_BOUNDARY:
        continue
    found = top.begin_shapes_rec_touching(index, inside)
    while not found.at_end():
        shape = found.shape()
        if not shape.is_text():
            box = shape.bbox().transformed(found.trans())
            if box.overlaps(inside):
                shapes += 1
                if len(examples) < 5:
                    examples.append(f"  {info} in {found.cell().name} at {box.to_dtype(layout.dbu)}")
        found.next()

print(f"Shapes inside the keep-out of {gds} ({top.name}): {shapes}")
for line in examples:
    print(line)
if shapes:
    print("keep-out check failed")
    sys.exit(1)
print("keep-out check passed")
