import sys

import klayout.db as db
import klayout.lay as lay

boxes_file, image_file = sys.argv[1:]

# drawing order and style of each kind of box
styles = {
    "die": (0x000000, 1),
    "cell": (0xa0a0a0, 0),
    "stka": (0x2050d0, 0),
    "stkb": (0x20a0d0, 0),
    "gearbox": (0xe07020, 0),
    "core": (0xc03030, 0),
    "ring": (0x9040c0, 0),
    "blockage": (0xe0a040, 2),
    "sram": (0x40a040, 0),
    "pin": (0xd02020, 0),
}

picture = db.Layout()
picture.dbu = 0.001
block = picture.create_cell("chafer_nbr")
layers = {kind: picture.layer(db.LayerInfo(kind)) for kind in styles}
with open(boxes_file) as boxes:
    for line in boxes:
        kind, *corners = line.split()
        block.shapes(layers[kind]).insert(db.Box(*map(int, corners)))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.max_hier()
for kind, (colour, dither) in styles.items():
    layer = lay.LayerPropertiesNode()
    layer.source_layer_index = layers[kind]
    layer.source_cellview = 0
    layer.fill_color = colour
    layer.frame_color = colour
    layer.dither_pattern = dither
    layer.transparent = kind == "die"
    view.insert_layer(view.end_layers(), layer)

view.zoom_fit()
view.save_image(image_file, 800, 620)
