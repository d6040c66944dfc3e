import klayout.db as db
import klayout.lay as lay

# Each gcell is drawn in the colour of its fullest layer, from blue (empty)
# through green and yellow to red (full), and magenta where a layer overflows.
ramp = [0x2b4bd8, 0x2f8fd0, 0x33b3a0, 0x3cc060, 0x8ccc30, 0xd8d020, 0xf0a020, 0xf06020, 0xe02020, 0xa00000]
overflow = 0xd000d0

layout = db.Layout()
top = layout.create_cell("congestion")
bins = [layout.layer(db.LayerInfo(10 + index, 0)) for index in range(len(ramp) + 1)]
frames = layout.layer(db.LayerInfo(1, 0))
dbu = None
for line in open(data_file):
    words = line.split()
    if not words:
        continue
    if words[0] == "dbu":
        dbu = 1.0 / int(words[1])
        layout.dbu = dbu
    elif words[0] in ("block", "spine"):
        top.shapes(frames).insert(db.Box(*[int(value) for value in words[1:5]]))
    elif words[0] == "gcell":
        x0, y0, x1, y1 = [int(value) for value in words[1:5]]
        worst = float(words[7])
        index = len(ramp) if worst > 1.0 else min(int(worst * len(ramp)), len(ramp) - 1)
        top.shapes(bins[index]).insert(db.Box(x0, y0, x1, y1))
    else:
        raise RuntimeError(f"congestion image: unparsed line: {line.strip()}")
if dbu is None or top.bbox().empty():
    raise RuntimeError(f"congestion image: no gcells in {data_file}")

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for index, color in enumerate(ramp + [overflow]):
    props = lay.LayerProperties()
    props.source = f"{10 + index}/0@1"
    props.fill_color = color
    props.frame_color = color
    props.dither_pattern = 0
    props.width = 0
    view.insert_layer(view.end_layers(), props)
props = lay.LayerProperties()
props.source = "1/0@1"
props.frame_color = 0x000000
props.dither_pattern = 1
props.width = 2
view.insert_layer(view.end_layers(), props)

view.max_hier_levels = 1
box = top.dbbox().enlarged(1.0, 1.0)
width = 2400
height = int(width * box.height() / box.width())
view.save_image_with_options(out, width, height, 0, 0, 0, box, False)
print(f"{out}: {width} x {height}")
