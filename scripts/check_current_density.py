"""Holds every supply wire, via and pad connection to its share of the technology LEF's DC current limit.

Run inside OpenROAD: openroad -python scripts/check_current_density.py SIGNOFF_OUTPUT [--odb DATABASE]
"""

import argparse
import csv
import gc
import heapq
import math
import os
import pickle
import re
import sys
import tomllib
import traceback
from bisect import bisect_left, bisect_right
from collections import namedtuple
from operator import itemgetter
from pathlib import Path

import odb

PROJECT = Path(__file__).resolve().parent.parent
CONFIG = PROJECT / "signoff" / "brodnica_ces.toml"
TECH_LEF = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef"
NETS = ("VDD", "VSS")

# The current files are written at the workload's power, and the limit holds at
# 1.25 times that power, so the bar here is 70% / 1.25 = 56%.
LIMIT_SHARE = 0.70
PEAK_FACTOR = 1.25
BAR = LIMIT_SHARE / PEAK_FACTOR

# column layout of the current files, as PDNSim writes its -em_outfile
COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location",
           "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]

BIN_UM = 20.0
STRIP_UM = 1.0
VIA_REACH_UM = 5.0
GRID_WIRES = ("stripe", "followpin", "ring", "pad strap")
NOT_FEED_WIRES = ("enclosure", "macro pin", "cell pin", "pad pin")

# A segment is labelled by the least grid-like shape that it must pass through.
# Macro and cell pins are not part of the grid, so they are shown but not judged.
KIND_RANK = {"pad pin": 1, "enclosure": 2, "macro pin": 3, "cell pin": 4}
NOT_JUDGED = ("macro pin", "cell pin")
WORST_SHOWN = 3

# size and location stay raw (database units, or a cut count) until printed
Item = namedtuple("Item", "use layer kind net current limit size where")

failures = []


def fail(message):
    print(f"FAIL {message}")
    failures.append(message)


# Limits from the technology LEF
#
# LEF syntax gives a cut layer's DCCURRENTDENSITY per square micron, but the kit's
# figures (0.4 mA on Via1 to Via4, 1.4 mA on TopVia1, 10 mA on TopVia2) are the
# process specification's limits per via. We take them per cut, as the kit means them.

def read_limits(path):
    text = Path(path).read_text()
    layers = []
    for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.MULTILINE | re.DOTALL):
        name, body = match.group(1), re.sub(r"#.*", "", match.group(2))
        kind = re.search(r"\bTYPE\s+(\w+)\s*;", body)
        scalar = re.search(r"\bDCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;", body)
        table = "DCCURRENTDENSITY" in body and scalar is None
        layers.append({"name": name, "type": kind.group(1) if kind else None,
                       "limit": float(scalar.group(1)) if scalar else None, "table": table})
    return layers


def cut_between(layers):
    # routing layer pair -> cut layer, from the LEF's own order
    pairs = {}
    for index, layer in enumerate(layers):
        if layer["type"] != "CUT":
            continue
        below = next((l["name"] for l in reversed(layers[:index]) if l["type"] == "ROUTING"), None)
        above = next((l["name"] for l in layers[index + 1:] if l["type"] == "ROUTING"), None)
        if below and above:
            pairs[frozenset((below, above))] = layer["name"]
    return pairs


# Grid shapes from the database

class Index:
    def __init__(self, dbu):
        self.step = int(BIN_UM * dbu)
        self.bins = {}

    def add(self, layer, box, item):
        step = self.step
        columns = range(box[0] // step, box[2] // step + 1)
        rows = range(box[1] // step, box[3] // step + 1)
        if len(columns) == 1 and len(rows) == 1:
            self.bins.setdefault((layer, columns[0], rows[0]), []).append(item)
            return
        for bx in columns:
            for by in rows:
                self.bins.setdefault((layer, bx, by), []).append(item)

    def near(self, layer, x, y, reach=0):
        found = []
        step = self.step
        for bx in range((x - reach) // step, (x + reach) // step + 1):
            for by in range((y - reach) // step, (y + reach) // step + 1):
                found.extend(self.bins.get((layer, bx, by), ()))
        return found


class Wires(Index):
    # Each shape is a tuple (x0, y0, x1, y1, kind, rank). Grid wires are also kept
    # apart by the axis along which they run, so that a segment along one of them
    # is found without looking at the cell pins.
    def __init__(self, dbu):
        super().__init__(dbu)
        self.along = ({}, {})
        self.strip = int(STRIP_UM * dbu)
        self.details = {}

    def add_shape(self, layer, box, kind):
        shape = (*box, kind, KIND_RANK.get(kind, 0))
        self.add(layer, box, shape)
        if kind not in GRID_WIRES:
            return
        step = self.step
        for axis in (0, 1):
            if box[axis + 2] - box[axis] < box[3 - axis] - box[1 - axis]:
                continue
            entry = (*box, box[3 - axis] - box[1 - axis], kind)
            for bx in range(box[0] // step, box[2] // step + 1):
                for by in range(box[1] // step, box[3] // step + 1):
                    self.along[axis].setdefault((layer, bx, by), []).append(entry)

    def bin(self, layer, column, row):
        key = (layer, column, row)
        found = self.details.get(key)
        if found is None:
            step = self.step
            area = (column * step, row * step, (column + 1) * step, (row + 1) * step)
            found = self.details[key] = Bin(self.bins.get(key, ()), area, self.strip)
        return found

    def holding(self, layer, point):
        # a shape that holds a point is stored in the point's own bin
        step = self.step
        return self.bin(layer, int(point[0] // step), int(point[1] // step)).holding(point)

    def extent(self, layer, columns, rows, point, axis):
        # length along axis of the merged shapes through point, over the segment's bins
        coordinate = 1 - axis
        line = int(point[coordinate] // self.step)
        if coordinate == 0:
            crossed = [self.bin(layer, line, row) for row in rows]
        else:
            crossed = [self.bin(layer, column, line) for column in columns]
        if len(crossed) == 1:
            lows, highs = crossed[0].spans(coordinate, point[coordinate])
        else:
            spans = []
            for one in crossed:
                spans.extend(zip(*one.spans(coordinate, point[coordinate])))
            lows, highs = merge(spans)
        index = bisect_right(lows, point[axis]) - 1
        if index >= 0 and point[axis] <= highs[index]:
            return highs[index] - lows[index]
        return 0

    def first_kind(self, layer, columns, rows, holding, rank):
        # kind of the first shape of that rank, in the order of the bins and of their shapes
        chosen = [shape for shape in holding if shape[5] == rank]
        if len(chosen) == 1 or len({shape[4] for shape in chosen}) == 1 or len(columns) * len(rows) == 1:
            return chosen[0][4]
        for column in columns:
            for row in rows:
                for shape in self.bins.get((layer, column, row), ()):
                    if any(shape is one for one in chosen):
                        return shape[4]


class Bin:
    # The shapes of one bin, with lookups built on first use: a grid of small squares
    # for the shapes that hold a point, and strips of the same width for the shapes
    # that cross a line. Which shapes cross a line is the same for every position
    # between two neighbouring shape edges, so their merged spans are kept for each
    # edge and each gap between edges.
    def __init__(self, shapes, area, strip):
        self.shapes = shapes
        self.area = area
        self.strip = strip
        self.edges = tuple(sorted({shape[side] for shape in shapes for side in (coordinate, coordinate + 2)})
                           for coordinate in (0, 1))
        self.squares = None
        self.strips = [None, None]
        self.merged = ({}, {})

    def holding(self, point):
        # shapes that hold point, in stored order
        size = self.strip
        squares = self.squares
        if squares is None:
            squares = self.squares = {}
            left, bottom, right, top = (side // size for side in self.area)
            for shape in self.shapes:
                rows = range(max(shape[1] // size, bottom), min(shape[3] // size, top) + 1)
                for column in range(max(shape[0] // size, left), min(shape[2] // size, right) + 1):
                    for row in rows:
                        squares.setdefault((column, row), []).append(shape)
        x, y = point
        return [shape for shape in squares.get((int(x // size), int(y // size)), ())
                if shape[0] <= x <= shape[2] and shape[1] <= y <= shape[3]]

    def spans(self, coordinate, position):
        # merged spans, in the other coordinate, of the shapes that cross the line at position
        edges = self.edges[coordinate]
        index = bisect_left(edges, position)
        slot = 2 * index + (index < len(edges) and edges[index] == position)
        found = self.merged[coordinate].get(slot)
        if found is None:
            size = self.strip
            strips = self.strips[coordinate]
            if strips is None:
                strips = self.strips[coordinate] = {}
                low, high = self.area[coordinate] // size, self.area[coordinate + 2] // size
                for shape in self.shapes:
                    for strip in range(max(shape[coordinate] // size, low), min(shape[coordinate + 2] // size, high) + 1):
                        strips.setdefault(strip, []).append(shape)
            other = 1 - coordinate
            found = self.merged[coordinate][slot] = merge(
                [(shape[other], shape[other + 2]) for shape in strips.get(int(position // size), ())
                 if shape[coordinate] <= position <= shape[coordinate + 2]])
        return found


def merge(spans):
    # touching spans join, as in PDNSim's merged shapes
    lows, highs = [], []
    for low, high in sorted(spans):
        if highs and low <= highs[-1]:
            if high > highs[-1]:
                highs[-1] = high
        else:
            lows.append(low)
            highs.append(high)
    return lows, highs


def contains(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def via_shapes(sbox, masters):
    block_via = sbox.getBlockVia()
    via = block_via or sbox.getTechVia()
    key = (block_via is not None, via.getName())
    boxes = masters.get(key)
    if boxes is None:
        boxes = []
        for shape in via.getBoxes():
            layer = shape.getTechLayer()
            boxes.append((layer.getName(), layer.getType() == "CUT",
                          shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
        masters[key] = boxes
    x, y = sbox.getViaXY()
    cuts, enclosures = {}, []
    for layer, is_cut, x0, y0, x1, y1 in boxes:
        box = (x0 + x, y0 + y, x1 + x, y1 + y)
        if is_cut:
            cuts.setdefault(layer, []).append(box)
        else:
            enclosures.append((layer, box))
    return (x, y), cuts, enclosures


# Pad cells and bond pads; a stripe that reaches into one is a pad strap

def pad_boxes(block):
    boxes = []
    for inst in block.getInsts():
        kind = inst.getMaster().getType()
        if kind.startswith("PAD") or kind == "COVER":
            box = inst.getBBox()
            boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return boxes


def load_net(net, pads, dbu):
    wires = Wires(dbu)
    vias = Index(dbu)
    via_list = []
    straps = []
    shapes = [sbox for swire in net.getSWires() for sbox in swire.getWires()]
    for sbox in shapes:
        if sbox.isVia():
            continue
        box = (sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax())
        kind = str(sbox.getWireShapeType()).lower()
        if kind == "stripe" and any(overlaps(box, pad) for pad in pads):
            kind = "pad strap"
            straps.append(box)
        wires.add_shape(sbox.getTechLayer().getName(), box, kind)

    masters = {}
    for sbox in shapes:
        if not sbox.isVia():
            continue
        kind = str(sbox.getWireShapeType()).lower()
        center, cuts, enclosures = via_shapes(sbox, masters)
        if any(contains(strap, *center) for strap in straps):
            kind = "pad strap"
        for layer, box in enclosures:
            wires.add_shape(layer, box, "enclosure")
        for cut_layer, boxes in cuts.items():
            outline = (min(b[0] for b in boxes), min(b[1] for b in boxes),
                       max(b[2] for b in boxes), max(b[3] for b in boxes))
            item = {"box": outline, "center": center, "cuts": len(boxes), "kind": kind,
                    "layer": cut_layer, "current": 0.0, "rows": 0}
            vias.add(cut_layer, outline, item)
            via_list.append(item)

    for bterm in net.getBTerms():
        for bpin in bterm.getBPins():
            for shape in bpin.getBoxes():
                box = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
                wires.add_shape(shape.getTechLayer().getName(), box, "block pin")

    # cell, macro and pad pins are part of the analysed network
    routing = {}
    for iterm in net.getITerms():
        master = iterm.getInst().getMaster()
        if master.isBlock():
            kind = "macro pin"
        elif master.getType().startswith("PAD") or master.getType() == "COVER":
            kind = "pad pin"
        else:
            kind = "cell pin"
        for layer, rect in iterm.getGeometries():
            name = layer.getName()
            if name not in routing:
                routing[name] = layer.getType() == "ROUTING"
            if routing[name]:
                box = (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())
                wires.add_shape(name, box, kind)
    return wires, vias, via_list


def wire_width(wires, layer, first, second):
    # PDNSim merges the shapes of a layer, so a segment may run through several
    # boxes. It is cut where the boxes end, and each piece takes the narrower of
    # the merged shape's extents across it and along it. A short segment across a
    # wide wire thus takes the wire's width, not its length.
    axis = 0 if abs(second[0] - first[0]) >= abs(second[1] - first[1]) else 1

    # most segments run along one grid wire, whose width is a lower bound of the merged shape's
    step = wires.step
    for x0, y0, x1, y1, width, kind in wires.along[axis].get((layer, first[0] // step, first[1] // step), ()):
        if (x0 <= first[0] <= x1 and y0 <= first[1] <= y1
                and x0 <= second[0] <= x1 and y0 <= second[1] <= y1):
            return width, kind

    columns = range(min(first[0], second[0]) // step, max(first[0], second[0]) // step + 1)
    rows = range(min(first[1], second[1]) // step, max(first[1], second[1]) // step + 1)
    start, end = sorted((first[axis], second[axis]))
    cuts = {start, end}
    if start < end:
        for column in columns:
            for row in rows:
                edges = wires.bin(layer, column, row).edges[axis]
                cuts.update(edges[bisect_right(edges, start):bisect_left(edges, end)])
    cuts = sorted(cuts)
    pieces = list(zip(cuts, cuts[1:])) or [(start, start)]

    # every end of every piece must lie in a shape
    if not all(wires.holding(layer, point_at(first, second, axis, cut)) for cut in cuts):
        return None

    width, rank, kind = None, -1, None
    for low, high in pieces:
        middle = point_at(first, second, axis, (low + high) / 2)
        holding = wires.holding(layer, middle)
        if not holding:
            return None
        across = wires.extent(layer, columns, rows, middle, 1 - axis)
        along = wires.extent(layer, columns, rows, middle, axis)
        width = min(across, along) if width is None else min(width, across, along)
        best = min(shape[5] for shape in holding)
        if best > rank:
            rank, kind = best, wires.first_kind(layer, columns, rows, holding, best)
    return width, kind


def point_at(first, second, axis, value):
    if second[axis] == first[axis]:
        return first
    share = (value - first[axis]) / (second[axis] - first[axis])
    other = 1 - axis
    point = [0, 0]
    point[axis] = value
    point[other] = first[other] + share * (second[other] - first[other])
    return tuple(point)


def wire_widths(wires, rows, limits, jobs):
    # The workers are forked, so they share the loaded shapes. The current files list
    # the segments by layer and location, so each worker takes a contiguous part and
    # builds the lookups of its own area only.
    def widths(part):
        return [wire_width(wires, layer0, (x0, y0), (x1, y1)) if layer0 == layer1 and layer0 in limits else None
                for layer0, x0, y0, layer1, x1, y1, _ in part]

    size = max(1, -(-len(rows) // jobs))
    sys.stdout.flush()
    sys.stderr.flush()
    workers = []
    for begin in range(0, len(rows) - size, size):
        reader, writer = os.pipe()
        pid = os.fork()
        if pid == 0:
            os.close(reader)
            status = 1
            try:
                with os.fdopen(writer, "wb") as handle:
                    pickle.dump(widths(rows[begin:begin + size]), handle, pickle.HIGHEST_PROTOCOL)
                status = 0
            except BaseException:
                traceback.print_exc()
            finally:
                os._exit(status)
        os.close(writer)
        workers.append((pid, reader))

    last = widths(rows[len(workers) * size:])
    results = []
    for pid, reader in workers:
        try:
            with os.fdopen(reader, "rb") as handle:
                part = pickle.load(handle)
        except (EOFError, pickle.UnpicklingError):
            part = None
        code = os.waitstatus_to_exitcode(os.waitpid(pid, 0)[1])
        if part is None or code != 0:
            raise RuntimeError(f"the worker for segments from {len(results) + 1} stopped with exit code {code}")
        results.extend(part)
    return results + last


def find_via(vias, cut_layer, first, second, reach):
    candidates = vias.near(cut_layer, *first, reach) + vias.near(cut_layer, *second, reach)
    best = None
    for via in candidates:
        to_first, to_second = gap(via["box"], first), gap(via["box"], second)
        score = (min(to_first, to_second), to_first + to_second)
        if score[0] <= reach and (best is None or score < best[0]):
            best = (score, via)
    return best[1] if best else None


def gap(box, point):
    dx = max(box[0] - point[0], 0, point[0] - box[2])
    dy = max(box[1] - point[1], 0, point[1] - box[3])
    return math.hypot(dx, dy)


# Current files

class Converted(dict):
    # converts each distinct text once, since coordinates repeat from segment to segment
    def __init__(self, convert):
        super().__init__()
        self.convert = convert

    def __missing__(self, text):
        value = self[text] = self.convert(text)
        return value


def read_rows(path, dbu, scale):
    rows = []
    places = Converted(lambda text: round(float(text) * dbu))
    names = Converted(str.strip)
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or [column.strip() for column in header] != COLUMNS:
            fail(f"{path}: unknown column layout {header}")
            return None
        for number, fields in enumerate(reader, start=2):
            try:
                if len(fields) != len(COLUMNS):
                    raise ValueError(f"{len(fields)} fields")
                layer0, x0, y0, layer1, x1, y1, current = fields
                rows.append((names[layer0], places[x0], places[y0], names[layer1], places[x1], places[y1],
                             abs(float(current)) * scale))
            except ValueError as error:
                fail(f"{path}:{number}: unparsed line {','.join(fields)!r} ({error})")
    if not rows:
        fail(f"{path}: no segments")
    return rows


def um(value, dbu):
    return value / dbu


def size_text(item, dbu):
    kind, value = item.size
    return f"{value} cuts" if kind == "cuts" else f"{value / dbu:.2f} um"


def where_text(item, dbu):
    if len(item.where) == 2:
        x, y = item.where
        return f"({um(x, dbu):.2f} {um(y, dbu):.2f})"
    x0, y0, x1, y1 = item.where
    return f"({um(x0, dbu):.2f} {um(y0, dbu):.2f})-({um(x1, dbu):.2f} {um(y1, dbu):.2f})"


def check_net(name, rows, block, pads, limits, cuts_of, sources, dbu, jobs):
    net = block.findNet(name)
    if net is None:
        fail(f"{name}: no such net in the database")
        return []
    wires, vias, via_list = load_net(net, pads, dbu)
    reach = int(VIA_REACH_UM * dbu)
    widths = wire_widths(wires, rows, limits, jobs)

    items = []
    unresolved = 0
    first_unresolved = None
    unlimited = set()
    for row, found in zip(rows, widths):
        layer0, x0, y0, layer1, x1, y1, current = row
        first, second = (x0, y0), (x1, y1)
        if layer0 == layer1:
            limit = limits.get(layer0)
            if limit is None:
                unlimited.add(layer0)
                continue
            if found is None:
                unresolved += 1
                if first_unresolved is None:
                    first_unresolved = (f"no {layer0} shape holds ({um(x0, dbu):.3f} {um(y0, dbu):.3f})-"
                                        f"({um(x1, dbu):.3f} {um(y1, dbu):.3f})")
                continue
            width, kind = found
            capacity = limit * width / dbu
            milliamperes = current * 1e3
            items.append(Item(100.0 * milliamperes / capacity, layer0, kind, name, milliamperes, capacity,
                              ("um", width), (x0, y0, x1, y1)))
            continue

        cut_layer = cuts_of.get(frozenset((layer0, layer1)))
        if cut_layer is None:
            unresolved += 1
            if first_unresolved is None:
                first_unresolved = f"segment between {layer0} and {layer1}, which share no cut layer"
            continue
        via = find_via(vias, cut_layer, first, second, reach)
        if via is None:
            unresolved += 1
            if first_unresolved is None:
                first_unresolved = f"no {cut_layer} via at ({um(x0, dbu):.3f} {um(y0, dbu):.3f})"
            continue
        via["current"] += current * 1e3
        via["rows"] += 1

    for via in via_list:
        if via["rows"] == 0:
            continue
        limit = limits.get(via["layer"])
        if limit is None:
            unlimited.add(via["layer"])
            continue
        capacity = limit * via["cuts"]
        items.append(Item(100.0 * via["current"] / capacity, via["layer"], f"{via['kind']} via", name,
                          via["current"], capacity, ("cuts", via["cuts"]), via["center"]))

    for layer in sorted(unlimited):
        fail(f"{name}: {layer} carries current and has no DC limit")
    if unresolved:
        fail(f"{name}: {unresolved} segments not matched to the grid, first: {first_unresolved}")

    check_feeds(name, net, rows, wires, sources, pads, dbu)
    return items


# The sign-off holds each net at its power sources, or without them at its block pins
# on pads, over a square as wide as the wire under each point. A feed point away from
# the pads would leave the pad's strap and vias outside the analysed grid, where no
# current is counted, so every feed point must lie on a pad. Each feed point's current
# is summed over the segments that leave its square.

def feed_squares(name, net, wires, sources, pads, dbu):
    squares = []
    if sources:
        for layer, x_um, y_um in sources:
            x, y = round(x_um * dbu), round(y_um * dbu)
            under = [shape[:4] for shape in wires.near(layer, x, y)
                     if shape[4] not in NOT_FEED_WIRES and contains(shape, x, y)]
            if not under:
                fail(f"{name}: feed point {layer} ({x_um} {y_um}) lies on no wire of the net")
                continue
            left, low, right, high = under[0]
            width = min(right - left, high - low)
            x0 = min(max(x - width // 2, left), right - width)
            y0 = min(max(y - width // 2, low), high - width)
            squares.append((layer, (x0, y0, x0 + width, y0 + width)))
    else:
        for bterm in net.getBTerms():
            for bpin in bterm.getBPins():
                for shape in bpin.getBoxes():
                    box = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
                    if any(inside(box, pad) for pad in pads):
                        squares.append((shape.getTechLayer().getName(), box))
    if not squares:
        fail(f"{name}: no feed point, neither [power] sources nor block pins on pads")
    return squares


def inside(box, outer):
    return outer[0] <= box[0] and outer[1] <= box[1] and box[2] <= outer[2] and box[3] <= outer[3]


def check_feeds(name, net, rows, wires, sources, pads, dbu):
    total = 0.0
    for layer, square in feed_squares(name, net, wires, sources, pads, dbu):
        where = f"{layer} ({um((square[0] + square[2]) / 2, dbu):.2f} {um((square[1] + square[3]) / 2, dbu):.2f})"
        if not any(overlaps(square, pad) for pad in pads):
            fail(f"{name}: feed point {where} is not on a pad, so its pad connection is not analysed")
        left, low, right, high = square
        current = 0.0
        touched = False
        for _, x0, y0, _, x1, y1, amperes in rows:
            inside0 = left <= x0 <= right and low <= y0 <= high
            inside1 = left <= x1 <= right and low <= y1 <= high
            if inside0 or inside1:
                touched = True
                if inside0 != inside1:
                    current += amperes * 1e3
        if not touched:
            fail(f"{name}: no segment reaches the feed point {where}")
            continue
        total += current
        print(f"{name} feed point {where}: {current:.1f} mA")
    print(f"{name} feed points carry {total:.1f} mA in all")


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def show(item, dbu):
    print(f"  {item.layer:<10} {item.net:<4} {item.kind:<16} {item.current:>7.3f} mA {size_text(item, dbu):>10} "
          f"{item.limit:>7.2f} mA {item.use:>6.1f}%  {where_text(item, dbu)}")


def main():
    # The check holds millions of small tuples and makes no reference cycles, and
    # the collector's full passes over them cost more than the check itself.
    gc.disable()

    parser = argparse.ArgumentParser()
    parser.add_argument("output", help="the sign-off's output folder, which holds ir/")
    parser.add_argument("--odb", help="routed database; default: the configuration's [files] odb")
    parser.add_argument("--config", default=str(CONFIG))
    parser.add_argument("--lef", default=TECH_LEF)
    parser.add_argument("--scale", type=float, default=1.0,
                        help="multiply every current by this factor, to see the check fail")
    parser.add_argument("--jobs", type=int, default=4, help="worker processes for the wire segments")
    args = parser.parse_args()
    if args.scale < 1:
        parser.error("--scale must be at least 1")

    config = tomllib.loads(Path(args.config).read_text())
    odb_path = Path(args.odb or PROJECT / config["files"]["odb"])
    lef_path = Path(os.path.expandvars(args.lef))
    sources = config.get("power", {}).get("sources", {})

    for path in [odb_path, lef_path] + [Path(args.output) / "ir" / f"{net}.current.csv" for net in NETS]:
        if not path.is_file():
            fail(f"missing {path}")
    if failures:
        print("FAIL")
        sys.exit(1)

    layers = read_limits(lef_path)
    limits = {layer["name"]: layer["limit"] for layer in layers if layer["limit"] is not None}
    cuts_of = cut_between(layers)
    print(f"DC limits from {lef_path.name}, taken per um of width on wires and per cut on vias:")
    for layer in layers:
        if layer["type"] not in ("ROUTING", "CUT"):
            continue
        if layer["table"]:
            fail(f"{layer['name']}: a DCCURRENTDENSITY table, which this check does not read")
        unit = "mA/um" if layer["type"] == "ROUTING" else "mA/cut"
        limit = f"{layer['limit']:g} {unit}" if layer["limit"] is not None else "none"
        print(f"  {layer['name']:<10} {limit}")
    if args.scale != 1.0:
        print(f"every current is multiplied by {args.scale:g}")

    db = odb.dbDatabase.create()
    odb.read_db(db, str(odb_path))
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    pads = pad_boxes(block)

    items = []
    for net in NETS:
        rows = read_rows(Path(args.output) / "ir" / f"{net}.current.csv", dbu, args.scale)
        if rows is None:
            continue
        print(f"{net}: {len(rows)} segments")
        items.extend(check_net(net, rows, block, pads, limits, cuts_of, sources.get(net, []), dbu, max(1, args.jobs)))
        del rows

    if not items:
        fail("nothing was checked")
        print("FAIL")
        sys.exit(1)

    # worst items by layer and net, and by kind for those only shown
    judged = {}
    shown = {kind: [] for kind in NOT_JUDGED}
    for item in items:
        if item.kind in NOT_JUDGED:
            shown[item.kind].append(item)
        else:
            judged.setdefault((item.layer, item.net), []).append(item)
    use = itemgetter(0)

    print(f"\nWorst use of the DC limit at the workload's power (bar {100 * BAR:.0f}%):")
    print(f"  {'layer':<10} {'net':<4} {'item':<16} {'current':>10} {'size':>10} {'limit':>10} {'use':>7}  location (um)")
    for layer in [l["name"] for l in layers]:
        for net in NETS:
            for item in heapq.nlargest(WORST_SHOWN, judged.get((layer, net), ()), key=use):
                show(item, dbu)

    if any(shown.values()):
        print("\nMacro and cell pins, shown only:")
        for kind in NOT_JUDGED:
            for item in heapq.nlargest(WORST_SHOWN, shown[kind], key=use):
                show(item, dbu)
    items = [item for item in items if item.kind not in NOT_JUDGED]
    if not items:
        fail("no grid item was checked")
        print("FAIL")
        sys.exit(1)

    worst = max(items, key=use)
    over = sum(1 for item in items if item.use > 100 * BAR)
    print(f"\nworst: {worst.net} {worst.layer} {worst.kind} at {where_text(worst, dbu)}, "
          f"{worst.use:.1f}% of the limit, {worst.use * PEAK_FACTOR:.1f}% at {PEAK_FACTOR} times the power")
    print(f"FIGURE current_density_pct {worst.use:.1f}")
    if over:
        fail(f"{over} items above {100 * BAR:.0f}% of the DC limit")

    # OpenROAD's Python takes sys.exit(0) for an error, so a pass simply returns
    print("FAIL" if failures else "PASS")
    if failures:
        sys.exit(1)


main()
