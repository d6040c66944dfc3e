import os

import klayout.db as db
import klayout.lay as lay

# LEF paths would count from the DEF's folder, so they are made absolute here
lefs = [os.path.abspath(line.strip()) for line in open(def_file.replace(".def", ".lefs")) if line.strip()]
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"
layout = db.Layout()
layout.read(def_file, options)

# cell outlines, macros and blocks, pins and straps on M4 to M7
colors = {"OUTLINE": 0x9aa0a6, "BLOCK": 0xf0b000, "M4": 0x2ca02c, "M5": 0x1f77b4,
          "M6": 0xd62728, "M7": 0x9467bd}
for index in layout.layer_indexes():
    if layout.get_info(index).name not in colors:
        layout.delete_layer(index)
top = layout.top_cell()
blocks = layout.layer(db.LayerInfo(100, 0, "BLOCK"))
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and min(cell.dbbox().width(), cell.dbbox().height()) > 5:
        cell.shapes(blocks).insert(cell.bbox())
top.flatten(-1, True)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("min-inst-label-size", "100000")
view.show_layout(layout, False)
view.clear_layers()
for index in layout.layer_indexes():
    name = layout.get_info(index).name
    props = lay.LayerProperties()
    info = layout.get_info(index)
    props.source = f"{info.layer}/{info.datatype}@1"
    props.fill_color = colors[name]
    props.frame_color = colors[name]
    props.dither_pattern = {"OUTLINE": 1, "BLOCK": 9}.get(name, 1)
    props.width = 1
    view.insert_layer(view.end_layers(), props)

view.max_hier_levels = 1
box = top.dbbox().enlarged(1.0, 1.0)
width = 2400
height = int(width * box.height() / box.width())
view.save_image_with_options(out, width, height, 0, 0, 0, box, False)
print(f"{out}: {width} x {height}")
