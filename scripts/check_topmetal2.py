# ==========================================================================
# check_topmetal2.py : fails on any TopMetal2 shape in a GDS
# ==========================================================================

# Usage: klayout -b -r scripts/check_topmetal2.py -rd gds=build/flow/final.gds
#
# TopMetal2 belongs to the chip. The block draws none, so the chip can keep
# the kit's TM2.bR spacing to the block's edge without knowing its contents.

import sys

import pya

TOPMETAL2 = 134

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()

shapes = 0
examples = []
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer != TOPMETAL2:
        continue
    found = top.begin_shapes_rec(index)
    while not found.at_end():
        shapes += 1
        if len(examples) < 5:
            box = found.shape().bbox().transformed(found.trans())
            examples.append(f"  {info} in {found.cell().name} at {box.to_dtype(layout.dbu)}")
        found.next()

print(f"TopMetal2 shapes in {gds} ({top.name}): {shapes}")
for line in examples:
    print(line)
if shapes:
    print("TopMetal2 check failed")
    sys.exit(1)
print("TopMetal2 check passed")
