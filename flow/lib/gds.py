import os
import re

import klayout.db as db

kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
# The register file has no layout in the kit and stays an empty abstract.
empty_cells = re.compile(globals().get("allow_empty", r"fakeregfile_.*"))
partition = globals().get("partition", "")
partition_count = int(globals().get("partition_count", "0"))
block_gds = globals().get("block_gds", "")
if block_gds and not partition:
    raise RuntimeError("gds: block_gds given without a partition")

# The DEF is read with the platform's layer map and the LEFs the flow used. LEFs
# beside the DEF are not read, since the folder also holds the block's abstract.
tech = db.Technology()
tech.load(os.path.join(kit, "KLayout", "asap7.lyt"))
options = tech.load_layout_options
options.lefdef_config.lef_files = [line.strip() for line in open(def_file.replace(".def", ".lefs")) if line.strip()]
options.lefdef_config.read_lef_with_def = False
# The partition's LEF names a FOREIGN cell, for which KLayout would make an
# empty cell, so without the partition's stream the LEF's shapes are taken.
if partition and not block_gds:
    options.lefdef_config.macro_resolution_mode = 1
layout = db.Layout()
layout.read(def_file, options)
for name in (design, partition):
    if name and not layout.has_cell(name):
        raise RuntimeError(f"gds: {def_file} has no cell {name}")

# Standard cells are emptied and filled again from the kit's GDS. Vias keep the
# DEF's shapes. Without the partition's GDS its cell keeps the LEF abstract.
top_index = layout.cell(design).cell_index()
abstract_index = layout.cell(partition).cell_index() if partition and not block_gds else None
for cell in layout.each_cell():
    keep = cell.name.startswith("VIA_") or cell.cell_index() in (top_index, abstract_index)
    if not keep:
        cell.clear()
for tag in ("L", "SL", "R"):
    layout.read(os.path.join(kit, "gds", f"asap7sc7p5t_28_{tag}_220121a.gds"))

# PARTITION
# The partition's stream is read on its own first, so that each cell it shares
# with the top can be compared, then merged so that the top's copy of every
# shared cell is kept and only the partition's own cells are added. The empty
# partition cell is renamed out of the way and its instances moved over.
errors = 0
if block_gds:
    source = db.Layout()
    source.read(block_gds)
    if not source.has_cell(partition):
        raise RuntimeError(f"gds: {block_gds} has no cell {partition}")
    for cell in source.each_cell():
        if cell.name == partition or not layout.has_cell(cell.name):
            continue
        ours = layout.cell(cell.name)
        if ours.bbox() != cell.bbox() and not (ours.is_empty() or cell.is_empty()):
            print(f"gds: ERROR {cell.name} differs between the top and {block_gds}")
            errors += 1
    layout.cell(partition).name = partition + "_abstract"
    merge = db.LoadLayoutOptions()
    merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
    layout.read(block_gds, merge)
    placeholder = layout.cell(partition + "_abstract")
    real = layout.cell(partition)
    for parent in list(placeholder.each_parent_cell()):
        for inst in list(layout.cell(parent).each_inst()):
            if inst.cell_index == placeholder.cell_index():
                inst.cell_index = real.cell_index()
    layout.delete_cell(placeholder.cell_index())
    if real.is_empty():
        raise RuntimeError(f"gds: {partition} is still empty after reading {block_gds}")

    # KLayout places the partition's FOREIGN cell while it is empty, so the
    # DEF's location becomes the cell's origin whatever the orientation. DEF
    # puts the lower left corner of the placed outline there: an R180
    # instance stood a whole partition down and to the left. Each instance
    # is moved so that its outline starts at its DEF location, and every
    # location must be taken by exactly one instance.
    text = open(def_file).read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units:
        raise RuntimeError(f"gds: {def_file} has no UNITS DISTANCE MICRONS")
    locations = [db.DPoint(int(x) / int(units.group(1)), int(y) / int(units.group(1))) for x, y in
                 re.findall(r"-\s+\S+\s+" + re.escape(partition) + r"\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                            text)]
    if len(locations) != partition_count:
        raise RuntimeError(f"gds: {def_file} places {len(locations)} instances of {partition}, expected {partition_count}")
    unused = list(locations)
    for parent in list(real.each_parent_cell()):
        for inst in list(layout.cell(parent).each_inst()):
            if inst.cell_index != real.cell_index():
                continue
            corner = inst.dbbox().p1
            origin = inst.dcplx_trans.disp
            target = next((point for point in unused if point.distance(corner) < 1e-3), None)
            if target is None:
                target = next((point for point in unused if point.distance(db.DPoint(origin.x, origin.y)) < 1e-3), None)
                if target is None:
                    raise RuntimeError(f"gds: an instance of {partition} at {corner} matches no DEF location")
                inst.transform(db.DTrans(target - corner))
                print(f"gds: {partition} moved from {corner} to {target}, its DEF location")
            unused.remove(target)

final = db.Layout()
final.dbu = layout.dbu
top = final.create_cell(design)
top.copy_tree(layout.cell(design))

# CHECKS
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
if partition:
    placed = sum(1 for inst in top.each_inst() if final.cell(inst.cell_index).name == partition)
    if placed != partition_count:
        print(f"gds: ERROR {placed} instances of {partition}, expected {partition_count}")
        errors += 1
if errors:
    raise RuntimeError(f"gds: {errors} errors, nothing written")

# The stream carries no dates, so that a rebuild writes the same bytes and a
# block's sign-off still matches the GDS that the top merges.
save_options = db.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
final.write(out, save_options)
if not partition:
    kind = ""
elif block_gds:
    kind = f", merged with {block_gds}"
else:
    kind = ", with the partition as its LEF abstract"
print(f"gds: {out} written, {sum(1 for _ in final.each_cell())} cells{kind}")
