# klayout -zz -rd gds=FILE -rd lyp=FILE -rd png=FILE -rd width=PIXELS -r gds_picture.py

import pya

view = pya.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(lyp)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()

# routing layers only, solid, one colour each: M2 to M7 and the M9 straps
colours = {20: 0x9ecae1, 30: 0xa1d99b, 40: 0xfdae6b, 50: 0xbcbddc, 60: 0xfc9272, 70: 0x74c476, 90: 0x636363}
layer = view.begin_layers()
while not layer.at_end():
    props = layer.current()
    number = props.source_layer
    props.visible = number in colours
    if number in colours:
        props.fill_color = colours[number]
        props.frame_color = colours[number]
        props.dither_pattern = 0
    view.set_layer_properties(layer, props)
    layer.next()

view.zoom_fit()
box = view.active_cellview().layout().top_cell().bbox()
pixels = int(width)
height = max(1, int(pixels * box.height() / box.width()))
view.save_image(png, pixels, height)
