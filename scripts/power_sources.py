"""Prints the sign-off's [power] feed points: the bond pad of each core supply pad, once the pad is strapped to its ring.

Run inside OpenROAD: openroad -python scripts/power_sources.py DATABASE
"""

import argparse
import sys

import odb

# core supply pads and the pin that carries their net
SUPPLY_PADS = {"sg13g2_IOPadVdd": "vdd", "sg13g2_IOPadVss": "vss"}

# A strap is traced through the net's own shapes this far around its pad
REACH_UM = 300.0


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def touches(first, second):
    return first[0] <= second[2] and second[0] <= first[2] and first[1] <= second[3] and second[1] <= first[3]


def box_of(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def net_shapes(net, near):
    """The net's wires and via layers that lie near a pad, as (layer, box, group, is_ring).

    The layers of one via share a group, so that a trace can change layer through it."""
    shapes = []
    for swire in net.getSWires():
        for sbox in swire.getWires():
            if not sbox.isVia():
                box = box_of(sbox)
                if overlaps(box, near):
                    shapes.append((sbox.getTechLayer().getName(), box, None, sbox.getWireShapeType() == "RING"))
                continue
            via = sbox.getBlockVia() or sbox.getTechVia()
            x, y = sbox.getViaXY()
            group = id(sbox)
            for shape in via.getBoxes():
                layer = shape.getTechLayer()
                if layer.getType() != "ROUTING":
                    continue
                box = (shape.xMin() + x, shape.yMin() + y, shape.xMax() + x, shape.yMax() + y)
                if overlaps(box, near):
                    shapes.append((layer.getName(), box, group, False))
    return shapes


def reaches_ring(pins, shapes):
    """Whether the net's shapes join a pad pin to the ring."""
    reached = [False] * len(shapes)
    todo = []
    for index, (layer, box, _, _) in enumerate(shapes):
        if any(layer == pin_layer and overlaps(box, pin) for pin_layer, pin in pins):
            reached[index] = True
            todo.append(index)
    while todo:
        layer, box, group, ring = shapes[todo.pop()]
        if ring:
            return True
        for index, (other_layer, other_box, other_group, _) in enumerate(shapes):
            if reached[index]:
                continue
            joined = (group is not None and other_group == group) or \
                (other_layer == layer and touches(other_box, box))
            if joined:
                reached[index] = True
                todo.append(index)
    return False


def bond_pad(block, pad, net):
    pad_box = box_of(pad.getBBox())
    for inst in block.getInsts():
        if inst.getMaster().getType() != "COVER" or not touches(box_of(inst.getBBox()), pad_box):
            continue
        for iterm in inst.getITerms():
            if iterm.getNet() == net:
                return max(iterm.getGeometries(), key=lambda shape: shape[0].getRoutingLevel())
    return None


def on_net(net, layer, x, y):
    boxes = [box_of(shape) for bterm in net.getBTerms() for bpin in bterm.getBPins()
             for shape in bpin.getBoxes() if shape.getTechLayer().getName() == layer]
    boxes += [box_of(sbox) for swire in net.getSWires() for sbox in swire.getWires()
              if not sbox.isVia() and sbox.getTechLayer().getName() == layer]
    return any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in boxes)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    reach = REACH_UM * dbu

    points = {}
    faults = []
    pads = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() in SUPPLY_PADS),
                  key=lambda inst: inst.getName())
    if not pads:
        sys.exit("no core supply pads in the database")

    for pad in pads:
        iterm = pad.findITerm(SUPPLY_PADS[pad.getMaster().getName()])
        net = iterm.getNet() if iterm else None
        if net is None:
            faults.append(f"{pad.getName()}: its supply pin has no net")
            continue

        # the supply bars at the core edge of the pad, not the landing of its bond pad
        pins = [(layer.getName(), (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))
                for layer, rect in iterm.getGeometries()
                if layer.getType() == "ROUTING" and min(rect.dx(), rect.dy()) >= 10 * dbu]
        box = box_of(pad.getBBox())
        near = (box[0] - reach, box[1] - reach, box[2] + reach, box[3] + reach)
        if not reaches_ring(pins, net_shapes(net, near)):
            faults.append(f"{pad.getName()}: no strap joins it to the {net.getName()} ring")
            continue

        found = bond_pad(block, pad, net)
        if found is None:
            faults.append(f"{pad.getName()}: no bond pad on {net.getName()}")
            continue
        layer, rect = found
        x, y = (rect.xMin() + rect.xMax()) // 2, (rect.yMin() + rect.yMax()) // 2
        if not on_net(net, layer.getName(), x, y):
            faults.append(f"{pad.getName()}: its bond pad holds no pin or wire of {net.getName()}")
            continue
        points.setdefault(net.getName(), []).append((layer.getName(), x / dbu, y / dbu))

    print(f"# feed points from scripts/power_sources.py on {args.database.split('/')[-1]}")
    for net_name in sorted(points):
        entries = ", ".join(f'["{layer}", {x:.3f}, {y:.3f}]' for layer, x, y in points[net_name])
        print(f"sources.{net_name} = [{entries}]")

    # A supply pad that is not strapped to the ring is a fault of the grid, so the
    # lines above are printed for inspection and the script still fails.
    for line in faults:
        print(f"FAIL {line}", file=sys.stderr)
    if faults:
        sys.exit(1)


main()
