# ==========================================================================
# picture.py : layout picture of a GDS as PNG
# ==========================================================================

# Usage: klayout -z -nc -rx -r flow/picture.py -rd gds=FILE -rd lyp=FILE
#        -rd png=FILE -rd width=800

import pya

width = int(width)

view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(lyp)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")

# Three levels show the cells and their wiring, with the SRAMs as boxes.
view.max_hier_levels = 3

box = view.cellview(0).layout().top_cell().dbbox()
height = int(round(width * box.height() / box.width()))
view.resize(width, height)
view.zoom_box(box)
view.save_image(png, width, height)
print(f"Wrote {png}, {width} x {height} px")
