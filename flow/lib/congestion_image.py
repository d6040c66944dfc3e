import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from ramp import FIRST_LAYER, FRAME_LAYER, RAMP, band, save_picture  # noqa: E402

# Each gcell is drawn in the colour of its fullest layer, from blue (empty)
# through green and yellow to red (full), and magenta where a layer overflows.
layout = db.Layout()
top = layout.create_cell("congestion")
bins = [layout.layer(db.LayerInfo(FIRST_LAYER + index, 0)) for index in range(len(RAMP) + 1)]
frames = layout.layer(db.LayerInfo(FRAME_LAYER, 0))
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
        index = band(worst, 1.0)
        top.shapes(bins[index]).insert(db.Box(x0, y0, x1, y1))
    else:
        raise RuntimeError(f"congestion image: unparsed line: {line.strip()}")
if dbu is None or top.bbox().empty():
    raise RuntimeError(f"congestion image: no gcells in {data_file}")

width = 2400
height = save_picture(layout, top, out, width)
print(f"{out}: {width} x {height}")
