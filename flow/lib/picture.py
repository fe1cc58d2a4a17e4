# Layout picture of a DEF, rendered by KLayout:
# klayout -zz -r picture.py -rd layout=X.def -rd lefs="..." -rd macros="A B" -rd png=X.png -rd width=800
import os
import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
# LEF paths count from the DEF's folder, so they are made absolute here.
config.lef_files = [os.path.abspath(path) for path in lefs.split()]
config.read_lef_with_def = False
# Cells are drawn from their LEF, not looked up in a GDS.
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (235/0)"
config.special_routing_suffix = ".SPECIAL"
config.special_routing_datatype = 10

view = pya.LayoutView()
view.load_layout(layout, options, True)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.clear_layers()

# Macros get an outline of their own on the top cell, so that they stand out from the cells.
cell_layout = view.cellview(0).layout()
top = view.cellview(0).cell
macro_layer = cell_layout.layer(pya.LayerInfo(236, 0, "MACRO"))
for instance in top.each_inst():
    if instance.cell.name in macros.split():
        top.shapes(macro_layer).insert(instance.bbox())
# the die's own outline would cover everything
top.shapes(cell_layout.layer(pya.LayerInfo(235, 0, "OUTLINE"))).clear()

# Cells light and without frames, signal wires faint, supply wires hidden, macros framed.
styles = [
    ("OUTLINE", 0xa9bfdc, 0xa9bfdc, 0, 0),
    ("Metal2", 0xb8d8b8, 0xb8d8b8, 5, 0),
    ("Metal3", 0xe8c8a0, 0xe8c8a0, 5, 0),
    ("Metal4", 0xc0c0e8, 0xc0c0e8, 5, 0),
    ("Metal5", 0xe0b8d8, 0xe0b8d8, 5, 0),
    ("TopMetal1", 0xd0a0a0, 0xd0a0a0, 5, 0),
    ("MACRO", 0x202020, 0xf2ecd8, 0, 2),
]
for name, frame, fill, dither, line in styles:
    for index in cell_layout.layer_indexes():
        info = cell_layout.get_info(index)
        if info.name == name:
            node = pya.LayerPropertiesNode()
            node.source = ("%d/%d@1" % (info.layer, info.datatype)) if info.layer >= 0 else ("%s@1" % info.name)
            node.frame_color = frame
            node.fill_color = fill
            node.dither_pattern = dither
            node.width = line
            node.name = name
            view.insert_layer(view.end_layers(), node)

view.min_hier_levels = 0
view.max_hier_levels = 20
box = top.dbbox()
view.zoom_box(box)
view.save_image(png, int(width), max(1, int(int(width) * box.height() / box.width())))
