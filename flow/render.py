import sys

import pya

gds, png, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
layers = [int(value) for value in sys.argv[4].split(",")] if len(sys.argv) > 4 else [19, 20, 30, 40, 50, 60, 70]

view = pya.LayoutView()
view.load_layout(gds, True)
view.max_hier()
view.clear_layers()
colors = [0x4060ff, 0xff5050, 0x40c040, 0xffb000, 0xc050ff, 0x30d0d0, 0xff70c0, 0xa0a0a0]
layout = view.cellview(0).layout()
for index, info in enumerate(layout.layer_infos()):
    if info.layer not in layers or info.datatype != 0:
        continue
    node = pya.LayerPropertiesNode()
    node.source = f"{info.layer}/{info.datatype}@1"
    color = colors[layers.index(info.layer) % len(colors)]
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 2
    view.insert_layer(view.end_layers(), node)
view.set_config("background-color", "#000000")
view.zoom_fit()
box = view.box()
height = int(width * box.height() / box.width())
view.save_image(png, width, height)
