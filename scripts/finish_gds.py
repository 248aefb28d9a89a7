# Seal ring and density fill for the streamed GDS

import multiprocessing
import os
import resource
import sys
import time
import traceback

import klayout.db as db

start = time.time()


def fail(message):
    print("finish_gds: " + message, file=sys.stderr, flush=True)
    sys.exit(1)


def report(message):
    print(f"finish_gds: {message}, {time.time() - start:.0f} s", flush=True)


def argument(name):
    value = globals().get(name)
    if value is None or callable(value):
        value = os.environ.get("FINISH_GDS_" + name.upper())
    if value is None:
        fail(f"give -rd {name}=PATH (klayout) or FINISH_GDS_{name.upper()} (python)")
    return value


input_path = argument("input")
output_path = argument("output")

# Clearances in um, each just above the kit's rule
FEOL_CLEARANCE = 1.2        # AFil.c, AFil.d, AFil.e, GFil.d, GFil.e: 1.1
WELL_BLOCK_CLEARANCE = 1.6  # AFil.i: 1.5
METAL_CLEARANCE = 0.5       # MFil.c: 0.42
TOP_METAL_CLEARANCE = 3.2   # TM1Fil.c, TM2Fil.c: 3.0
TRANS_CLEARANCE = 5.0       # TM1Fil.d, TM2Fil.d: 4.9
SEAL_CLEARANCE = 5.0        # Seal.b: 4.9

# No fill in the 350 um keep-out at the northeast core corner. The analog group
# places the process monitor there after hand-off, and our fill would collide with
# it. The core's edge lies 393.12 um inside the die's on every side (CORE_AREA in
# flow/config.mk).
CORE_MARGIN = 393.12
MONITOR_SIZE = 350.0

# Any cell bigger than this is a block (SRAM, pad, I/O filler, corner, bond pad)
BLOCK_SIZE = 25.0

# Tiles and worker processes. A tile's halo must reach past the fill units that its
# edge cuts and the units within a fill space of those, about 25 um on TopMetal.
TILE = 250.0
HALO = 30.0
WORKERS = 4

layout = db.Layout()
layout.read(input_path)
dbu = layout.dbu
if len(layout.top_cells()) != 1:
    fail(f"expected one top cell, found {len(layout.top_cells())}")
top = layout.top_cell()


def layer(number, datatype):
    return layout.layer(number, datatype)


def um(value):
    return int(round(value / dbu))


# Die from the DEF outline that the stream step writes on prBoundary
die = db.Region(top.shapes(layer(189, 4))).bbox()
if die.empty():
    fail("no die outline (189/4) in the top cell")
report(f"read {top.name}, die {die.width() * dbu:.2f} x {die.height() * dbu:.2f} um")
core_right = die.right * dbu - CORE_MARGIN
core_top = die.top * dbu - CORE_MARGIN
MONITOR_KEEPOUT = db.DBox(core_right - MONITOR_SIZE, core_top - MONITOR_SIZE, core_right, core_top)
report(f"monitor keep-out {MONITOR_KEEPOUT}")

# Cells placed in the top cell

via_cells = set()
block_cells = set()
for index in top.each_child_cell():
    cell = layout.cell(index)
    if cell.name.startswith("VIA_"):
        via_cells.add(index)
    elif max(cell.bbox().width(), cell.bbox().height()) > um(BLOCK_SIZE):
        block_cells.add(index)
instance_count = {}
for instance in top.each_inst():
    instance_count[instance.cell_index] = instance_count.get(instance.cell_index, 0) + instance.size()
report(f"{sum(instance_count.values())} instances, {len(block_cells)} block cells")


def shapes(box, layers, top_only=False, skipped=block_cells):
    region = db.Region()
    for number, datatype in layers:
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        iterator = db.RecursiveShapeIterator(layout, top, index, box, False)
        if skipped:
            iterator.unselect_cells(list(skipped))
        if top_only:
            iterator.max_depth = 0
        region.insert(iterator)
    return region


# Seal ring

library = db.Library.library_by_name("SG13_dev")
if library is None:
    klayout_python = os.path.join(os.environ["KLAYOUT_PATH"], "python")
    sys.path[:0] = [klayout_python, os.path.join(klayout_python, "pycell4klayout-api/source/python")]
    import sg13g2_pycell_lib  # noqa: F401, registers SG13_dev
    library = db.Library.library_by_name("SG13_dev")
declaration = library.layout().pcell_declaration("sealring")
defaults = declaration.params_as_hash(declaration.get_parameters())
edge_box = float(defaults["edgeBox"].default.rstrip("u"))

# The PCell's l and w are the ring's size less edgeBox on each side
seal_cell = layout.add_pcell_variant(library, declaration.id(), {
    "l": f"{die.width() * dbu - 2 * edge_box}u",
    "w": f"{die.height() * dbu - 2 * edge_box}u",
})
seal_place = db.Trans(die.left, die.bottom)
seal_ring = db.Region(layout.cell(seal_cell).begin_shapes_rec(layer(39, 0))).transformed(seal_place)
inner = seal_ring.holes().sized(-um(SEAL_CLEARANCE))
if inner.is_empty():
    fail("the seal ring has no inner area")

# A shape between the die edge and the ring's inside would touch the seal ring
seal_zone = db.Region(die) - seal_ring.holes()
strips = [piece.bbox() for polygon in seal_zone.each() for piece in polygon.decompose_trapezoids()]
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if (info.layer, info.datatype) in ((189, 4), (39, 0), (39, 4)):
        continue
    found = db.Region()
    for strip in strips:
        found.insert(db.RecursiveShapeIterator(layout, top, index, strip, False))
    clash = found & seal_zone
    if not clash.is_empty():
        first = next(clash.each()).bbox().to_dtype(dbu)
        fail(f"{clash.count()} shapes on {info} lie in the seal ring's zone, one at {first} um")

top.insert(db.CellInstArray(seal_cell, seal_place)).flatten()
layout.delete_cell(seal_cell)
layout.cleanup()
report("seal ring placed")

# Fill patterns

# Fill is placed in a scratch layout, since every edit of the design's layout makes
# its next shape query update all of the top cell's instances.
scratch = db.Layout()
scratch.dbu = dbu
work = scratch.create_cell("FILL_WORK")
patterns = []


def corners(box):
    return box.left, box.bottom, box.right, box.top


class Pattern:
    def __init__(self, boxes, pitch):
        self.boxes = [(number, db.DBox(*box).to_itype(dbu)) for number, box in boxes]
        self.cell = scratch.create_cell(f"FILL_{len(patterns)}")
        for number, box in self.boxes:
            self.cell.shapes(scratch.layer(number, 22)).insert(box)
        self.unit = self.cell.bbox()
        self.row = db.Vector(um(pitch[0]), 0)
        self.column = db.Vector(0, um(pitch[1]))
        patterns.append(self)

    def fill(self, region, tile, aligned=True):
        # Aligned units sit on one grid across the die. Each tile fills its halo too, so
        # that it sees the units of its neighbours, and keeps those that start inside it.
        # Units aligned to each polygon of the region fit more into narrow gaps, but the
        # region must then lie inside the tile.
        work.fill_region(region, self.cell.cell_index(), self.unit, self.row, self.column,
                         die.p1 if aligned else None, None, db.Vector(), None, db.Box())
        placed = {number: db.Region() for number, _ in self.boxes}
        kept = {number: [] for number, _ in self.boxes}
        for instance in work.each_inst():
            for trans in instance.cell_inst.each_trans():
                origin = trans.disp
                inside = tile.left <= origin.x < tile.right and tile.bottom <= origin.y < tile.top
                inside = inside or not aligned
                for number, box in self.boxes:
                    moved = box.moved(origin)
                    placed[number].insert(moved)
                    if inside:
                        kept[number].append(corners(moved))
        work.clear_insts()
        return placed, kept


# Activ squares of 4.8 um, each under two GatPoly bars with 0.25 um end caps (GFil.j:
# 0.18), as the kit's own filler crosses them. This is denser than the kit's pattern,
# because the cell outlines leave little room. GatPoly bars stay 0.85 um apart
# (GFil.c: 0.8).
FEOL_PATTERN = Pattern([
    (1, (0.25, 0.0, 5.05, 4.8)),
    (5, (0.0, 0.1, 5.3, 1.9)),
    (5, (0.0, 2.9, 5.3, 4.7)),
], (6.15, 5.45))


def metal_patterns(number, large_pitch=4.2, small_pitch=1.6):
    return [Pattern([(number, (0.0, 0.0, 3.0, 3.0))], (large_pitch, large_pitch)),
            Pattern([(number, (0.0, 0.0, 1.0, 1.0))], (small_pitch, small_pitch))]


# Metal2 carries little wiring (15.7% drawn in run 6, against 27 to 35% on Metal1, 3 and 4),
# and the patterns above left it at 32.6%, under the global 35%. Its fill is packed closer:
# 0.45 um between fill shapes (M2Fil.b: 0.42) and from drawn metal. Over the centre column
# Metal2 and Metal3 also fell short of 25% in 800 um windows (MFil.h), since the gaps between
# wires there are too narrow for a grid of squares. On those two layers what is left after the
# large squares takes strips along the layer's wiring direction, at least 1 um wide (M2Fil.a1).
METAL2_SPACE = 0.45
STRIP_WIDTH = 1.0
STRIP_MAX_WIDTH = 5.0  # MFil.a2
GRID = 0.005  # drawing grid of the kit's offgrid rules


def top_metal_patterns(number):
    return [Pattern([(number, (0.0, 0.0, 5.0, 10.0))], (8.2, 13.2)),
            Pattern([(number, (0.0, 0.0, 5.0, 5.0))], (8.2, 8.2))]


# name, layer, clearance to drawn shapes, space between fill, patterns, strip direction
METALS = [
    ("Metal1", 8, METAL_CLEARANCE, 0.6, metal_patterns(8), None),
    ("Metal2", 10, METAL2_SPACE, METAL2_SPACE, metal_patterns(10, 3.0 + METAL2_SPACE, 1.0 + METAL2_SPACE),
     "vertical"),
    ("Metal3", 30, METAL2_SPACE, METAL2_SPACE, metal_patterns(30), "horizontal"),
    ("Metal4", 50, METAL_CLEARANCE, 0.6, metal_patterns(50), None),
    ("Metal5", 67, METAL_CLEARANCE, 0.6, metal_patterns(67), None),
    ("TopMetal1", 126, TOP_METAL_CLEARANCE, 3.2, top_metal_patterns(126), None),
    ("TopMetal2", 134, TOP_METAL_CLEARANCE, 3.2, top_metal_patterns(134), None),
]
DENSITY_LAYERS = [("Activ", 1), ("GatPoly", 5)] + [(name, number) for name, number, *_ in METALS]

# Top-level layers that Activ and GatPoly fill keep clear of, nofill marks included
FEOL_LAYERS = [(1, 0), (5, 0), (6, 0), (14, 0), (7, 21), (28, 0), (31, 0), (32, 0), (1, 23), (5, 23)]


def counted_layers(number):
    # as the kit's density deck counts them, slits taken off metal
    if number == 1:
        return [(1, 0), (1, 20), (1, 22)], []
    if number == 5:
        return [(5, 0), (5, 22)], []
    return [(number, 0), (number, 22)], [(number, 24)]


# Density before fill. The kit's SRAMs hold millions of shapes, so each SRAM cell
# is measured once and its instances are added. Wiring over their pins is then
# counted twice, which put Metal4 0.7 points high on a stand-in. The rest is merged
# tile by tile.

sram_cells = {index for index in block_cells if layout.cell(index).name.startswith("RM_IHPSG13_")}
deep = db.DeepShapeStore()


def sram_area(index, number):
    cell = layout.cell(index)
    counted, removed = [[db.Region(cell.begin_shapes_rec(layout.find_layer(*pair)), deep)
                         for pair in pairs if layout.find_layer(*pair) is not None]
                        for pairs in counted_layers(number)]
    if not counted:
        return 0.0
    region = sum(counted[1:], counted[0])
    for part in removed:
        region -= part
    return region.area()


area_before = {name: sum(instance_count[index] * sram_area(index, number) for index in sram_cells)
               for name, number in DENSITY_LAYERS}
report(f"{len(sram_cells)} SRAM cells measured")

# Fill, one tile per task

monitor = db.Region(MONITOR_KEEPOUT.to_itype(dbu))
columns = -(-die.width() // um(TILE))
rows = -(-die.height() // um(TILE))


def outlines(box):
    cells = db.Region()
    blocks = db.Region()
    for instance in top.each_overlapping_inst(box):
        if instance.cell_index in via_cells:
            continue
        if instance.cell_index in block_cells:
            blocks.insert(instance.bbox())
        else:
            cells.insert(instance.bbox())
    return cells, blocks


def fill_tile_safely(index):
    # Under klayout a worker's exception hangs the pool, so it comes back as text
    try:
        return fill_tile(index)
    except Exception:
        return traceback.format_exc()


def fill_tile(index):
    column, row = divmod(index, rows)
    tile = db.Box(die.left + column * um(TILE), die.bottom + row * um(TILE),
                  min(die.right, die.left + (column + 1) * um(TILE)),
                  min(die.top, die.bottom + (row + 1) * um(TILE)))
    halo = tile.enlarged(um(HALO), um(HALO))
    free = inner & db.Region(halo)
    free -= (shapes(halo, [(26, 0)]) + monitor).sized(um(TRANS_CLEARANCE))
    cells, blocks = outlines(halo)
    before = {}
    boxes = {}

    # Density before fill
    for name, number in DENSITY_LAYERS:
        counted, removed = [shapes(tile, pairs, skipped=sram_cells) for pairs in counted_layers(number)]
        before[name] = ((counted - removed) & db.Region(tile)).area()

    # Activ and GatPoly only outside cell outlines
    keepout = (cells + blocks).sized(um(FEOL_CLEARANCE))
    keepout += shapes(halo, FEOL_LAYERS, top_only=True).sized(um(FEOL_CLEARANCE))
    keepout += shapes(halo, [(46, 21)], top_only=True).sized(um(WELL_BLOCK_CLEARANCE))
    boxes.update(FEOL_PATTERN.fill(free - keepout, tile)[1])

    # Metal over standard cells too: large squares, then strips on Metal2 and Metal3, then
    # small squares in what is left. Strips and small squares keep half a fill space from
    # the tile edge, clear of the next tile's.
    for name, number, clearance, spacing, sizes, direction in METALS:
        counted, removed = counted_layers(number)
        drawn = shapes(halo, counted + removed + [(number, 23), (160, 0)])
        allowed = free - (drawn + blocks).sized(um(clearance))
        large, kept = sizes[0].fill(allowed, tile)
        remaining = allowed - large[number].sized(um(spacing))
        remaining &= db.Region(tile.enlarged(-um(spacing) // 2, -um(spacing) // 2))
        boxes[number] = kept[number]
        if direction:
            strip_cells = strip_fill(remaining, spacing, direction)
            boxes[number] += strip_cells
            remaining -= db.Region([db.Box(*box) for box in strip_cells]).sized(um(spacing))
        small = sizes[1].fill(remaining, tile, aligned=False)[0][number]

        # Where two polygons of the region meet at a corner, their squares can too
        small -= small.interacting(small.space_check(um(spacing)).edges())
        boxes[number] += [corners(polygon.bbox()) for polygon in small.each()]
    return before, boxes


def strip_fill(region, spacing, direction):
    # Rectangles of the region's parts at least a strip wide, split only by cuts along the
    # wiring direction, so that a channel between two wires is kept whole across its width.
    # Where Metal2 wires are five 0.48 um tracks apart, the channel left between them is
    # 1.30 um wide. Run 8's fill also cut across channels on a fixed 4.95 um grid, which
    # leaves less than a strip in almost a quarter of such channels. The rectangles are
    # then trimmed to the fill space from larger neighbours and cut into cells of at most
    # 5 um each way (MFil.a2).
    grid = um(GRID)
    space = um(spacing)
    minimum = um(STRIP_WIDTH)

    # One unit short of half a strip, so that a channel exactly 1 um wide is kept
    half = minimum // 2 - 1
    orientation = db.Polygon.PO_vertical if direction == "vertical" else db.Polygon.PO_horizontal
    candidates = []
    for polygon in region.sized(-half).sized(half).each_merged():
        for piece in polygon.decompose_convex(orientation):
            box = piece.bbox()
            box = (-(-box.left // grid) * grid, -(-box.bottom // grid) * grid,
                   box.right // grid * grid, box.top // grid * grid)
            if piece.is_box() and wide_enough(box, minimum):
                candidates.append(box)
    candidates.sort(key=box_area, reverse=True)

    # Largest first, each trimmed clear of those already taken
    bucket = um(10.0)
    taken = {}
    cells = []
    for box in candidates:
        box = clear_of(box, taken, bucket, space, minimum)
        if box is None:
            continue
        for key in buckets(box, 0, bucket):
            taken.setdefault(key, []).append(box)
        for left, right in split(box[0], box[2], space, grid):
            for bottom, top in split(box[1], box[3], space, grid):
                cells.append((left, bottom, right, top))
    return cells


def box_area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def wide_enough(box, minimum):
    return box[2] - box[0] >= minimum and box[3] - box[1] >= minimum


def buckets(box, margin, bucket):
    return [(column, row) for column in range((box[0] - margin) // bucket, (box[2] + margin) // bucket + 1)
            for row in range((box[1] - margin) // bucket, (box[3] + margin) // bucket + 1)]


def clear_of(box, taken, bucket, space, minimum):
    # Trim the box away from each neighbour nearer than the space, on the side that keeps
    # the most area, and give it up once it gets narrower than a strip
    while True:
        near = (other for key in buckets(box, space, bucket)
                for other in taken.get(key, []) if not far(box, other, space))
        other = next(near, None)
        if other is None:
            return box
        left, bottom, right, top = box
        options = [(left, bottom, min(right, other[0] - space), top),
                   (max(left, other[2] + space), bottom, right, top),
                   (left, bottom, right, min(top, other[1] - space)),
                   (left, max(bottom, other[3] + space), right, top)]
        options = [option for option in options if wide_enough(option, minimum)]
        if not options:
            return None
        box = max(options, key=box_area)


def far(box, other, space):
    dx = max(other[0] - box[2], box[0] - other[2], 0)
    dy = max(other[1] - box[3], box[1] - other[3], 0)
    return dx * dx + dy * dy >= space * space


def split(low, high, space, grid):
    # Equal cells no longer than STRIP_MAX_WIDTH, a fill space apart, on the drawing grid
    count = -(-(high - low + space) // (um(STRIP_MAX_WIDTH) + space))
    length = (high - low - (count - 1) * space) // count // grid * grid
    return [(low + index * (length + space), low + index * (length + space) + length) for index in range(count)]


# Workers are forked, so they share the layout as read
area_added = {name: 0.0 for name, _ in DENSITY_LAYERS}
fill_count = {name: 0 for name, _ in DENSITY_LAYERS}
name_of = {number: name for name, number in DENSITY_LAYERS}
tiles = columns * rows
with multiprocessing.get_context("fork").Pool(WORKERS) as pool:
    results = pool.imap_unordered(fill_tile_safely, range(tiles))
    for done in range(1, tiles + 1):
        # A worker that dies leaves the pool waiting, so a late tile counts as failed
        try:
            result = results.next(timeout=900)
        except multiprocessing.TimeoutError:
            result = "no tile finished within 900 s"
        if isinstance(result, str):
            print(result, file=sys.stderr, flush=True)
            print("finish_gds: a fill worker failed", file=sys.stderr, flush=True)
            os._exit(1)
        before, fill = result
        for name, area in before.items():
            area_before[name] += area
        for number, boxes in fill.items():
            target = top.shapes(layer(number, 22))
            for box in boxes:
                target.insert(db.Box(*box))
                area_added[name_of[number]] += (box[2] - box[0]) * (box[3] - box[1])
            fill_count[name_of[number]] += len(boxes)
        if done % columns == 0 or done == tiles:
            report(f"{done} of {tiles} tiles filled")

# Fill shapes of one tile can still come closer than the kit's fill space to those of
# the tile beside it, or corner to corner where a strip was cut, so the strip layers are
# checked whole and the offending shapes removed
FILL_SPACE_RULE = 0.42
FILL_MAX_WIDTH_RULE = 5.0
for name, number, clearance, spacing, sizes, direction in METALS:
    if not direction:
        continue
    target = top.shapes(layer(number, 22))
    for cleanup in range(4):
        raw = db.Region(target)
        raw.merged_semantics = False
        merged = db.Region(target)
        errors = merged.space_check(um(FILL_SPACE_RULE)).edges() + merged.width_check(um(STRIP_WIDTH)).edges()
        # MFil.a2 as the kit's deck reads it: a merged fill shape's bounding box over 5 um
        # either way
        too_wide = merged.with_bbox_max(um(FILL_MAX_WIDTH_RULE) + 1, None, False)
        bad = raw.interacting(errors) + raw.interacting(too_wide)
        if bad.is_empty():
            break
        # removing part of a merged strip can leave a narrow neck, which the next pass finds
        kept = raw - bad
        area_added[name] -= merged.area() - kept.area()
        target.clear()
        target.insert(kept)
        report(f"{name}: fill shapes too close, too narrow or too wide removed, pass {cleanup + 1}")
    else:
        fail(f"{name}: fill still breaks the width or space rules after {cleanup + 1} passes")
    fill_count[name] = target.size()

# Density report

LIMITS = {"Activ": "35 to 55", "GatPoly": "15 to -", "TopMetal1": "25 to 70", "TopMetal2": "25 to 70"}
die_area = die.area()
print(f"{'layer':10} {'before':>7} {'after':>7} {'fill shapes':>12}  limits (%)", flush=True)
for name, number in DENSITY_LAYERS:
    before = area_before[name] / die_area
    after = (area_before[name] + area_added[name]) / die_area
    print(f"{name:10} {100 * before:6.1f}% {100 * after:6.1f}% {fill_count[name]:12d}  "
          f"{LIMITS.get(name, '35 to 60')}", flush=True)

options = db.SaveLayoutOptions()
options.write_context_info = False
layout.write(output_path, options)
peak = max(resource.getrusage(who).ru_maxrss for who in (resource.RUSAGE_SELF, resource.RUSAGE_CHILDREN))
report(f"wrote {output_path}, peak memory of one process {peak / 1024:.0f} MB")
