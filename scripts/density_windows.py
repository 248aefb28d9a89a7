# Coverage of the density layers in the 800 um windows of the kit's density deck
#
# Usage: python3 scripts/density_windows.py GDS [WORKERS]
# Exits with 1 when a window breaks AFil.g2/g3 or MFil.h/k.

import multiprocessing
import sys
import time

import klayout.db as db

start = time.time()
WINDOW = 800.0
STEP = 400.0

# name, counted layers, taken-off layers, window limits in %
LAYERS = [
    ("Activ", [(1, 0), (1, 20), (1, 22)], [], (25.0, 65.0)),
    ("GatPoly", [(5, 0), (5, 22)], [], None),
    ("Metal1", [(8, 0), (8, 22)], [(8, 24)], (25.0, 75.0)),
    ("Metal2", [(10, 0), (10, 22)], [(10, 24)], (25.0, 75.0)),
    ("Metal3", [(30, 0), (30, 22)], [(30, 24)], (25.0, 75.0)),
    ("Metal4", [(50, 0), (50, 22)], [(50, 24)], (25.0, 75.0)),
    ("Metal5", [(67, 0), (67, 22)], [(67, 24)], (25.0, 75.0)),
    ("TopMetal1", [(126, 0), (126, 22)], [(126, 24)], None),
    ("TopMetal2", [(134, 0), (134, 22)], [(134, 24)], None),
]

if len(sys.argv) < 2:
    sys.exit("usage: density_windows.py GDS [WORKERS]")
workers = int(sys.argv[2]) if len(sys.argv) > 2 else 4

layout = db.Layout()
layout.read(sys.argv[1])
if len(layout.top_cells()) != 1:
    sys.exit(f"expected one top cell, found {len(layout.top_cells())}")
top = layout.top_cell()
dbu = layout.dbu

# The deck takes the chip from prBoundary, then from the seal ring's boundary. A flow GDS
# has neither, and its die outline is on 189/4.
die = db.Box()
for pair in ((189, 0), (39, 4), (189, 4)):
    index = layout.find_layer(*pair)
    if index is not None:
        die = db.Region(top.begin_shapes_rec(index)).bbox()
        if not die.empty():
            break
if die.empty():
    sys.exit("no chip boundary on 189/0, 39/4 or 189/4")


def window_starts(low, high):
    # As the deck places them: every STEP from the low edge, then one ending on the high edge
    size, step = round(WINDOW / dbu), round(STEP / dbu)
    count = max(1 + (high - low - size) // step, 1)
    starts = [low + step * index for index in range(count)]
    if high - low > size + (count - 1) * step:
        starts.append(max(high - size, low))
    return starts


x_starts = window_starts(die.left, die.right)
y_starts = window_starts(die.bottom, die.top)
size = round(WINDOW / dbu)
x_cuts = sorted({min(x, die.right) for start in x_starts for x in (start, start + size)})
y_cuts = sorted({min(y, die.top) for start in y_starts for y in (start, start + size)})
pieces = [db.Box(x_cuts[column], y_cuts[row], x_cuts[column + 1], y_cuts[row + 1])
          for column in range(len(x_cuts) - 1) for row in range(len(y_cuts) - 1)]


def region(box, pairs):
    result = db.Region()
    for pair in pairs:
        index = layout.find_layer(*pair)
        if index is not None:
            result.insert(db.RecursiveShapeIterator(layout, top, index, box, False))
    return result


def measure(box):
    areas = []
    for _, counted, removed, _ in LAYERS:
        shapes = (region(box, counted) - region(box, removed)) & db.Region(box)
        areas.append(shapes.area())
    return box, areas


# Areas of the pieces between window edges, added up into windows
area = {}
with multiprocessing.get_context("fork").Pool(workers) as pool:
    for box, areas in pool.imap_unordered(measure, pieces):
        area[(box.left, box.bottom)] = areas

failed = []
print(f"die {die.width() * dbu:.2f} x {die.height() * dbu:.2f} um, "
      f"{len(x_starts) * len(y_starts)} windows, {time.time() - start:.0f} s")
print(f"{'layer':10} {'lowest':>7}  {'at (centre, um)':18} {'highest':>7}  {'at (centre, um)':18} limits (%)")
for number, (name, _, _, limits) in enumerate(LAYERS):
    ratios = []
    for x in x_starts:
        for y in y_starts:
            window = db.Box(x, y, min(x + size, die.right), min(y + size, die.top))
            covered = sum(areas[number] for (left, bottom), areas in area.items()
                          if window.contains(db.Point(left, bottom)) and left < window.right
                          and bottom < window.top)
            ratio = 100.0 * covered / window.area()
            ratios.append((ratio, window.center().to_dtype(dbu)))
            if limits and not limits[0] <= ratio <= limits[1]:
                failed.append(f"{name} {ratio:.2f}% in the window centred at {window.center().to_dtype(dbu)}")
    low, high = min(ratios, key=lambda item: item[0]), max(ratios, key=lambda item: item[0])
    bounds = f"{limits[0]:.0f} to {limits[1]:.0f}" if limits else "-"
    print(f"{name:10} {low[0]:6.2f}%  {str(low[1]):18} {high[0]:6.2f}%  {str(high[1]):18} {bounds}")
    if name == "Metal2":
        below = sorted(ratios, key=lambda item: item[0])[:4]
        print("           Metal2's four lowest: " + ", ".join(f"{ratio:.2f}% at {centre}" for ratio, centre in below))

for line in failed:
    print("out of limits: " + line)
sys.exit(1 if failed else 0)
