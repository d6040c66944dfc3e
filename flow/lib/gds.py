import os
import re

import klayout.db as db

kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
# The register file has no layout in the kit and stays an empty abstract.
empty_cells = re.compile(globals().get("allow_empty", r"fakeregfile_.*"))

# The DEF is read with the platform's layer map and the LEFs the flow used. LEFs
# beside the DEF are not read, since the folder also holds the block's abstract.
tech = db.Technology()
tech.load(os.path.join(kit, "KLayout", "asap7.lyt"))
options = tech.load_layout_options
options.lefdef_config.lef_files = [line.strip() for line in open(def_file.replace(".def", ".lefs")) if line.strip()]
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(def_file, options)
if not layout.has_cell(design):
    raise RuntimeError(f"gds: {def_file} has no cell {design}")

# Cells are emptied and filled again from the kit's GDS. Vias keep the DEF's shapes.
top_index = layout.cell(design).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for tag in ("L", "SL", "R"):
    layout.read(os.path.join(kit, "gds", f"asap7sc7p5t_28_{tag}_220121a.gds"))

final = db.Layout()
final.dbu = layout.dbu
top = final.create_cell(design)
top.copy_tree(layout.cell(design))

errors = 0
for cell in final.each_cell():
    if cell.is_empty() and cell.cell_index() != top.cell_index():
        if empty_cells.fullmatch(cell.name):
            print(f"gds: {cell.name} stays empty (no layout in the kit)")
        else:
            print(f"gds: ERROR {cell.name} has no layout")
            errors += 1
    if cell.cell_index() != top.cell_index() and cell.parent_cells() == 0:
        print(f"gds: ERROR orphan cell {cell.name}")
        errors += 1
if errors:
    raise RuntimeError(f"gds: {errors} errors, nothing written")

final.write(out)
print(f"gds: {out} written, {sum(1 for _ in final.each_cell())} cells")
