import pya

# run as klayout -zz -r die_picture.py -rd gds=FILE -rd png=FILE
view = pya.LayoutView()
view.load_layout(gds, False)
view.max_hier()

# metals and pads only; fill and front-end layers hide the floorplan
shown = {(8, 0), (10, 0), (30, 0), (50, 0), (67, 0), (126, 0), (134, 0), (9, 0), (39, 0)}
colors = {126: 0x2aa7e0, 134: 0xe0508a, 9: 0xf0c040, 39: 0x909090}
node = view.begin_layers()
while not node.at_end():
    layer = node.current()
    key = (layer.source_layer, layer.source_datatype)
    layer.visible = key in shown
    if key[0] in colors:
        layer.fill_color = colors[key[0]]
        layer.frame_color = colors[key[0]]
    node.next()

view.zoom_fit()
view.save_image(png, 2000, 2000)
