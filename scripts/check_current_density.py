"""Holds every supply wire, via and pad connection to its share of the technology LEF's DC current limit.

Run inside OpenROAD: openroad -python scripts/check_current_density.py SIGNOFF_OUTPUT [--odb DATABASE]
"""

import argparse
import csv
import math
import os
import re
import sys
import tomllib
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
VIA_REACH_UM = 5.0
GRID_WIRES = ("stripe", "followpin", "ring", "pad strap")
NOT_FEED_WIRES = ("enclosure", "macro pin", "cell pin", "pad pin")

# A segment is labelled by the least grid-like shape that it must pass through.
# Macro and cell pins are not part of the grid, so they are shown but not judged.
KIND_RANK = {"pad pin": 1, "enclosure": 2, "macro pin": 3, "cell pin": 4}
NOT_JUDGED = ("macro pin", "cell pin")
WORST_SHOWN = 3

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

    def add(self, layer, item):
        x0, y0, x1, y1 = item["box"]
        for bx in range(x0 // self.step, x1 // self.step + 1):
            for by in range(y0 // self.step, y1 // self.step + 1):
                self.bins.setdefault((layer, bx, by), []).append(item)

    def around(self, layer, first, second):
        found = {}
        for bx in range(min(first[0], second[0]) // self.step, max(first[0], second[0]) // self.step + 1):
            for by in range(min(first[1], second[1]) // self.step, max(first[1], second[1]) // self.step + 1):
                for item in self.bins.get((layer, bx, by), ()):
                    found[id(item)] = item
        return list(found.values())

    def near(self, layer, x, y, reach=0):
        found = []
        for bx in range((x - reach) // self.step, (x + reach) // self.step + 1):
            for by in range((y - reach) // self.step, (y + reach) // self.step + 1):
                found.extend(self.bins.get((layer, bx, by), ()))
        return found


def contains(box, x, y):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def via_shapes(sbox):
    via = sbox.getBlockVia() or sbox.getTechVia()
    x, y = sbox.getViaXY()
    cuts, enclosures = {}, []
    for shape in via.getBoxes():
        layer = shape.getTechLayer()
        box = (shape.xMin() + x, shape.yMin() + y, shape.xMax() + x, shape.yMax() + y)
        if layer.getType() == "CUT":
            cuts.setdefault(layer.getName(), []).append(box)
        else:
            enclosures.append((layer.getName(), box))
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


def load_net(block, net, dbu):
    wires = Index(dbu)
    vias = Index(dbu)
    via_list = []
    pads = pad_boxes(block)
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
        wires.add(sbox.getTechLayer().getName(), {"box": box, "kind": kind})

    for sbox in shapes:
        if not sbox.isVia():
            continue
        kind = str(sbox.getWireShapeType()).lower()
        center, cuts, enclosures = via_shapes(sbox)
        if any(contains(strap, *center) for strap in straps):
            kind = "pad strap"
        for layer, box in enclosures:
            wires.add(layer, {"box": box, "kind": "enclosure"})
        for cut_layer, boxes in cuts.items():
            outline = (min(b[0] for b in boxes), min(b[1] for b in boxes),
                       max(b[2] for b in boxes), max(b[3] for b in boxes))
            item = {"box": outline, "center": center, "cuts": len(boxes), "kind": kind,
                    "layer": cut_layer, "current": 0.0, "rows": 0}
            vias.add(cut_layer, item)
            via_list.append(item)

    for bterm in net.getBTerms():
        for bpin in bterm.getBPins():
            for shape in bpin.getBoxes():
                box = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
                wires.add(shape.getTechLayer().getName(), {"box": box, "kind": "block pin"})

    # cell, macro and pad pins are part of the analysed network
    for iterm in net.getITerms():
        master = iterm.getInst().getMaster()
        if master.isBlock():
            kind = "macro pin"
        elif master.getType().startswith("PAD") or master.getType() == "COVER":
            kind = "pad pin"
        else:
            kind = "cell pin"
        for layer, rect in iterm.getGeometries():
            if layer.getType() == "ROUTING":
                box = (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())
                wires.add(layer.getName(), {"box": box, "kind": kind})
    return wires, vias, via_list


def wire_width(wires, layer, first, second):
    # PDNSim merges the shapes of a layer, so a segment may run through several
    # boxes. It is cut where the boxes end, and each piece takes the narrower of
    # the merged shape's extents across it and along it. A short segment across a
    # wide wire thus takes the wire's width, not its length.
    axis = 0 if abs(second[0] - first[0]) >= abs(second[1] - first[1]) else 1

    # most segments run along one grid wire, whose width is a lower bound of the merged shape's
    for item in wires.near(layer, *first):
        box = item["box"]
        if (item["kind"] in GRID_WIRES and box[axis + 2] - box[axis] >= box[3 - axis] - box[1 - axis]
                and contains(box, *first) and contains(box, *second)):
            return box[3 - axis] - box[1 - axis], item["kind"]

    boxes = wires.around(layer, first, second)
    start, end = sorted((first[axis], second[axis]))
    cuts = {start, end}
    for item in boxes:
        for edge in (item["box"][axis], item["box"][axis + 2]):
            if start < edge < end:
                cuts.add(edge)
    cuts = sorted(cuts)
    pieces = list(zip(cuts, cuts[1:])) or [(start, start)]

    width, rank, kind = None, -1, None
    for low, high in pieces:
        middle = point_at(first, second, axis, (low + high) / 2)
        ends = (point_at(first, second, axis, low), point_at(first, second, axis, high))
        holding = [item for item in boxes if contains(item["box"], *middle)]
        if not all(any(contains(item["box"], *end) for item in boxes) for end in ends) or not holding:
            return None
        across = merged_extent(boxes, middle, 1 - axis)
        along = merged_extent(boxes, middle, axis)
        width = min(across, along) if width is None else min(width, across, along)
        best = min(holding, key=lambda item: KIND_RANK.get(item["kind"], 0))
        if KIND_RANK.get(best["kind"], 0) > rank:
            rank, kind = KIND_RANK.get(best["kind"], 0), best["kind"]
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


def merged_extent(boxes, point, axis):
    # length along axis of the merged shapes through point
    other = 1 - axis
    spans = sorted((item["box"][axis], item["box"][axis + 2]) for item in boxes
                   if item["box"][other] <= point[other] <= item["box"][other + 2])
    low = high = None
    for span_low, span_high in spans:
        if high is not None and span_low <= high:
            high = max(high, span_high)
            continue
        if low is not None and low <= point[axis] <= high:
            break
        low, high = span_low, span_high
    if low is None or not low <= point[axis] <= high:
        return 0
    return high - low


def find_via(vias, cut_layer, first, second, reach):
    candidates = vias.near(cut_layer, *first, reach) + vias.near(cut_layer, *second, reach)
    scored = [(min(gap(v["box"], first), gap(v["box"], second)), gap(v["box"], first) + gap(v["box"], second), v)
              for v in candidates]
    scored = [entry for entry in scored if entry[0] <= reach]
    if not scored:
        return None
    return min(scored, key=lambda entry: entry[:2])[2]


def gap(box, point):
    dx = max(box[0] - point[0], 0, point[0] - box[2])
    dy = max(box[1] - point[1], 0, point[1] - box[3])
    return math.hypot(dx, dy)


# Current files

def read_rows(path, dbu):
    rows = []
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
                rows.append((fields[0].strip(), round(float(fields[1]) * dbu), round(float(fields[2]) * dbu),
                             fields[3].strip(), round(float(fields[4]) * dbu), round(float(fields[5]) * dbu),
                             abs(float(fields[6]))))
            except ValueError as error:
                fail(f"{path}:{number}: unparsed line {','.join(fields)!r} ({error})")
    if not rows:
        fail(f"{path}: no segments")
    return rows


def um(value, dbu):
    return value / dbu


def check_net(name, rows, block, limits, cuts_of, sources, dbu):
    net = block.findNet(name)
    if net is None:
        fail(f"{name}: no such net in the database")
        return []
    wires, vias, via_list = load_net(block, net, dbu)
    reach = int(VIA_REACH_UM * dbu)

    items = []
    unresolved = []
    unlimited = set()
    for layer0, x0, y0, layer1, x1, y1, current in rows:
        first, second = (x0, y0), (x1, y1)
        if layer0 == layer1:
            limit = limits.get(layer0)
            if limit is None:
                unlimited.add(layer0)
                continue
            found = wire_width(wires, layer0, first, second)
            if found is None:
                unresolved.append(f"no {layer0} shape holds ({um(x0, dbu):.3f} {um(y0, dbu):.3f})-"
                                  f"({um(x1, dbu):.3f} {um(y1, dbu):.3f})")
                continue
            width, kind = found
            capacity = limit * width / dbu
            items.append({"layer": layer0, "kind": kind, "net": name, "current": current * 1e3,
                          "size": f"{width / dbu:.2f} um", "limit": capacity,
                          "where": f"({um(x0, dbu):.2f} {um(y0, dbu):.2f})-({um(x1, dbu):.2f} {um(y1, dbu):.2f})"})
            continue

        cut_layer = cuts_of.get(frozenset((layer0, layer1)))
        if cut_layer is None:
            unresolved.append(f"segment between {layer0} and {layer1}, which share no cut layer")
            continue
        via = find_via(vias, cut_layer, first, second, reach)
        if via is None:
            unresolved.append(f"no {cut_layer} via at ({um(x0, dbu):.3f} {um(y0, dbu):.3f})")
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
        items.append({"layer": via["layer"], "kind": f"{via['kind']} via", "net": name,
                      "current": via["current"], "size": f"{via['cuts']} cuts", "limit": limit * via["cuts"],
                      "where": f"({um(via['center'][0], dbu):.2f} {um(via['center'][1], dbu):.2f})"})

    for layer in sorted(unlimited):
        fail(f"{name}: {layer} carries current and has no DC limit")
    if unresolved:
        fail(f"{name}: {len(unresolved)} segments not matched to the grid, first: {unresolved[0]}")

    check_feeds(name, net, rows, wires, sources, pad_boxes(block), dbu)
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
            under = [item["box"] for item in wires.near(layer, x, y)
                     if item["kind"] not in NOT_FEED_WIRES and contains(item["box"], x, y)]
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
        current = 0.0
        touched = False
        for _, x0, y0, _, x1, y1, amperes in rows:
            inside0, inside1 = contains(square, x0, y0), contains(square, x1, y1)
            touched = touched or inside0 or inside1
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output", help="the sign-off's output folder, which holds ir/")
    parser.add_argument("--odb", help="routed database; default: the configuration's [files] odb")
    parser.add_argument("--config", default=str(CONFIG))
    parser.add_argument("--lef", default=TECH_LEF)
    args = parser.parse_args()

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

    db = odb.dbDatabase.create()
    odb.read_db(db, str(odb_path))
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    items = []
    for net in NETS:
        rows = read_rows(Path(args.output) / "ir" / f"{net}.current.csv", dbu)
        if rows is None:
            continue
        print(f"{net}: {len(rows)} segments")
        items.extend(check_net(net, rows, block, limits, cuts_of, sources.get(net, []), dbu))

    if not items:
        fail("nothing was checked")
        print("FAIL")
        sys.exit(1)

    for item in items:
        item["use"] = 100.0 * item["current"] / item["limit"]

    print(f"\nWorst use of the DC limit at the workload's power (bar {100 * BAR:.0f}%):")
    print(f"  {'layer':<10} {'net':<4} {'item':<16} {'current':>10} {'size':>10} {'limit':>10} {'use':>7}  location (um)")
    for layer in [l["name"] for l in layers]:
        for net in NETS:
            chosen = sorted((i for i in items if i["layer"] == layer and i["net"] == net
                             and i["kind"] not in NOT_JUDGED),
                            key=lambda i: i["use"], reverse=True)[:WORST_SHOWN]
            for item in chosen:
                print(f"  {layer:<10} {net:<4} {item['kind']:<16} {item['current']:>7.3f} mA {item['size']:>10} "
                      f"{item['limit']:>7.2f} mA {item['use']:>6.1f}%  {item['where']}")

    shown = [i for i in items if i["kind"] in NOT_JUDGED]
    items = [i for i in items if i["kind"] not in NOT_JUDGED]
    if shown:
        print("\nMacro and cell pins, shown only:")
        for kind in NOT_JUDGED:
            for item in sorted((i for i in shown if i["kind"] == kind), key=lambda i: i["use"], reverse=True)[:WORST_SHOWN]:
                print(f"  {item['layer']:<10} {item['net']:<4} {item['kind']:<16} {item['current']:>7.3f} mA "
                      f"{item['size']:>10} {item['limit']:>7.2f} mA {item['use']:>6.1f}%  {item['where']}")
    if not items:
        fail("no grid item was checked")
        print("FAIL")
        sys.exit(1)

    worst = max(items, key=lambda i: i["use"])
    over = [i for i in items if i["use"] > 100 * BAR]
    print(f"\nworst: {worst['net']} {worst['layer']} {worst['kind']} at {worst['where']}, "
          f"{worst['use']:.1f}% of the limit, {worst['use'] * PEAK_FACTOR:.1f}% at {PEAK_FACTOR} times the power")
    print(f"FIGURE current_density_pct {worst['use']:.1f}")
    if over:
        fail(f"{len(over)} items above {100 * BAR:.0f}% of the DC limit")

    # OpenROAD's Python takes sys.exit(0) for an error, so a pass simply returns
    print("FAIL" if failures else "PASS")
    if failures:
        sys.exit(1)


main()
