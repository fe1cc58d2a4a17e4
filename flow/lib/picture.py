# Placed-layout picture of a DEF, rendered by KLayout:
# klayout -zz -r picture.py -rd layout=X.def -rd lefs="..." -rd png=X.png -rd width=800
import os
import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
# LEF paths count from the DEF's folder, so they are made absolute here.
config.lef_files = [os.path.abspath(path) for path in lefs.split()]
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (235/0)"

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.load_layout(layout, options, True)
view.clear_layers()

# cells, keep-outs and the grid's straps
styles = [
    ("OUTLINE", 0x5a7fb5, 0x5a7fb5, 1),
    ("PLACEMENT_BLK", 0xe08000, 0xe08000, 2),
    ("Metal5", 0x3060c0, 0x3060c0, 9),
    ("TopMetal1", 0xd06060, 0xd06060, 12),
    ("TopMetal2", 0x40a040, 0x40a040, 12),
]
cell_layout = view.cellview(0).layout()
for name, frame, fill, dither in styles:
    for index in cell_layout.layer_indexes():
        info = cell_layout.get_info(index)
        if info.name == name:
            node = pya.LayerPropertiesNode()
            node.source = "%d/%d@1" % (info.layer, info.datatype)
            node.frame_color = frame
            node.fill_color = fill
            node.dither_pattern = dither
            node.name = name
            view.insert_layer(view.end_layers(), node)

view.max_hier()
box = cell_layout.top_cell().dbbox()
view.zoom_box(box)
view.save_image(png, int(width), max(1, int(int(width) * box.height() / box.width())))
