# klayout -zz -rd gds=FILE -rd lyp=FILE -rd png=FILE -rd width=PIXELS -r gds_picture.py

import pya

view = pya.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(lyp)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()
view.zoom_fit()

# aspect of the die
box = view.active_cellview().layout().top_cell().bbox()
pixels = int(width)
height = max(1, int(pixels * box.height() / box.width()))
view.save_image(png, pixels, height)
