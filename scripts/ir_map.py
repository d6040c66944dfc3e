# IR MAP
# Draws the static drop of one supply net from sign-off's node voltages
# (ir/NET.voltage.csv of a sign-off run: instance, terminal, layer, x, y and
# voltage of each pin). The die is cut into square bins and each bin is drawn
# in the colour of its worst pin, from blue (no drop) through green and
# yellow to red (the drop given as limit_pct), and magenta above it. The
# worst pin and the share of bins in each band are printed.
#
#   klayout -zz -r scripts/ir_map.py -rd voltages=NET.voltage.csv -rd out=MAP.png \
#     -rd supply=0.7 -rd limit_pct=2.4 -rd bin_um=5 [-rd ground=1]
#
# frames=FILE draws the boxes of FILE (one "x0 y0 x1 y1" in um a line, such
# as the die and its partitions) as black frames.
# ground=1 reads the net as a ground, whose drop is its voltage above 0 V.
# A missing file, a line that cannot be read or a file without pins stops
# the script with an error.
import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "lib"))
from ramp import FIRST_LAYER, FRAME_LAYER, RAMP, band, save_picture  # noqa: E402

header = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]


def stop(message):
    print(f"ERROR ir map: {message}")
    sys.exit(2)


try:
    supply_v = float(supply)
    limit = float(limit_pct)
    bin_size = float(bin_um)
except (NameError, ValueError) as error:
    stop(f"voltages, out, supply, limit_pct and bin_um must be given: {error}")
is_ground = globals().get("ground", "0") == "1"
if not os.path.isfile(voltages):
    stop(f"cannot read {voltages}")

bins = {}
worst = None
count = 0
with open(voltages) as handle:
    lines = handle.read().splitlines()
if not lines or [word.strip() for word in lines[0].split(",")] != header:
    stop(f"{voltages}: the first line is not the header {','.join(header)}")
for number, line in enumerate(lines[1:], 2):
    words = line.split(",")
    if len(words) != len(header):
        stop(f"{voltages}:{number}: {len(words)} fields in '{line}'")
    try:
        x, y, volts = float(words[3]), float(words[4]), float(words[5])
    except ValueError:
        stop(f"{voltages}:{number}: cannot read '{line}'")
    drop = volts if is_ground else supply_v - volts
    percent = 100.0 * drop / supply_v
    key = (int(x // bin_size), int(y // bin_size))
    if key not in bins or percent > bins[key]:
        bins[key] = percent
    if worst is None or percent > worst[0]:
        worst = (percent, drop, words[0], words[2], x, y)
    count += 1
if count == 0:
    stop(f"{voltages}: no pins")

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("ir_map")
layers = [layout.layer(db.LayerInfo(FIRST_LAYER + index, 0)) for index in range(len(RAMP) + 1)]
bands = [0] * (len(RAMP) + 1)
for (column, row), percent in bins.items():
    index = band(percent, limit)
    bands[index] += 1
    box = db.DBox(column * bin_size, row * bin_size, (column + 1) * bin_size, (row + 1) * bin_size)
    top.shapes(layers[index]).insert(box)

frame_file = globals().get("frames", "")
if frame_file:
    if not os.path.isfile(frame_file):
        stop(f"cannot read {frame_file}")
    frame_layer = layout.layer(db.LayerInfo(FRAME_LAYER, 0))
    for number, line in enumerate(open(frame_file).read().splitlines(), 1):
        try:
            x0, y0, x1, y1 = [float(word) for word in line.split()]
        except ValueError:
            stop(f"{frame_file}:{number}: cannot read '{line}'")
        top.shapes(frame_layer).insert(db.DBox(x0, y0, x1, y1))

width = 2400
height = save_picture(layout, top, out, width)

net = os.path.basename(voltages).split(".")[0]
print(f"{out}: {width} x {height}, {count} pins of {net} in {len(bins)} bins of {bin_size} um")
print(f"worst pin of {net}: {worst[2]} on {worst[3]} at ({worst[4]:.3f}, {worst[5]:.3f}) um, "
      f"{1000 * worst[1]:.3f} mV, {worst[0]:.3f}% of {supply_v} V")
step = limit / len(RAMP)
for index, number in enumerate(bands):
    label = f"over {limit}%" if index == len(RAMP) else f"{index * step:.2f} to {(index + 1) * step:.2f}%"
    print(f"bins {label}: {number}")
