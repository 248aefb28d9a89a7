"""Holds a placed or routed Brodnica-CES database to the floorplan and scan targets.

Run inside OpenROAD: openroad -python scripts/check_floorplan.py DATABASE [--stage global|placed|routed]
"""

import argparse
import re
import os
import sys
from pathlib import Path

import odb
from openroad import Design, Tech

PROJECT = Path(__file__).resolve().parent.parent

# utilization target, with the spread allowed at each stage. Run 8 read 47.26% after
# global placement, 49.21% after repair and detailed placement and 53.33% routed, so a
# placed design may read up to 6 points under the routed figure, and one before repair 8.
TARGET_PCT = 52.0
TOLERANCE_PCT = {"global": (8.0, 2.0), "placed": (6.0, 2.0), "routed": (1.0, 1.0)}

KEEPOUT_UM = 350.0
CORRIDOR_UM = 40.0
SIDES = {
    "south": {f"{name}[{line}]" for line in range(4) for name in
              ("line_rx_clk", "line_rx_data", "line_rx_sync", "line_tx_clk", "line_tx_data")},
    "east": {f"{name}[{line}]" for line in range(4, 8) for name in
             ("line_rx_clk", "line_rx_data", "line_rx_sync", "line_tx_clk", "line_tx_data")},
    "west": {f"utp_in_data[{bit}]" for bit in range(8)}
    | {"utp_in_soc", "utp_in_enb_n", "utp_in_clav", "utopia_clk", "spi_sclk", "spi_cs_n", "spi_mosi", "spi_miso"},
    "north": {f"utp_out_data[{bit}]" for bit in range(8)}
    | {"utp_out_soc", "utp_out_clav", "utp_out_enb_n", "core_clk", "rst_n", "test_mode", "scan_en", "irq_n"},
}
SUPPLY_PADS = ("sg13g2_IOPadVdd", "sg13g2_IOPadVss", "sg13g2_IOPadIOVdd", "sg13g2_IOPadIOVss")
WEST_STACK = ["jb[0]", "jb[1]", "jb[2]", "jb[3]", "rxctx", "ab[0]", "ab[1]"]
EAST_STACK = ["jb[4]", "jb[5]", "jb[6]", "jb[7]"]
GRID_LAYERS = {"Metal1", "Metal5", "TopMetal1", "TopMetal2"}

failures = []


def check(condition, item, detail):
    print(f"{'PASS' if condition else 'FAIL'} {item}: {detail}")
    if not condition:
        failures.append(item)


def flow_setting(name):
    text = (PROJECT / "flow" / "config.mk").read_text()
    found = re.findall(rf"^export {name}\s*\??=\s*(\S+)", text, re.MULTILINE)
    return found[-1] if found else None


def rect(box):
    return odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())


def inside(inner, outer):
    return (outer.xMin() <= inner.xMin() and inner.xMax() <= outer.xMax()
            and outer.yMin() <= inner.yMin() and inner.yMax() <= outer.yMax())


def overlap(first, second):
    return (first.xMin() < second.xMax() and second.xMin() < first.xMax()
            and first.yMin() < second.yMax() and second.yMin() < first.yMax())


def plain(name):
    return name.replace("\\[", "[").replace("\\]", "]")


SCAN_FLOPS = {"sg13g2_sdfrbp_1", "sg13g2_sdfrbp_2", "sg13g2_sdfrbpq_1", "sg13g2_sdfrbpq_2"}
CLOCK_GATES = {"sg13g2_slgcp_1"}
LOCKUP_LATCH = "sg13g2_dllrq_1"
CLOCK_PORTS = {"core_clk": "core", "utopia_clk": "utopia", "spi_sclk": "spi"}
CORE_CHAINS = 7
BUFFER = re.compile(r"sg13g2_(buf|dlygate)")


def driver(net):
    return next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)


def unbuffered(net):
    """The net ahead of any buffers that drive this one."""
    while net is not None and driver(net) is not None and BUFFER.match(driver(net).getInst().getMaster().getName()):
        net = driver(net).getInst().findITerm("A").getNet()
    return net


def sinks(net):
    """Input pins that a net reaches through buffers, antenna diodes left out."""
    found = []
    nets = [net]
    while nets:
        for iterm in nets.pop().getITerms():
            master = iterm.getInst().getMaster().getName()
            if not iterm.isInputSignal() or "antenna" in master:
                continue
            if BUFFER.match(master):
                output = iterm.getInst().findITerm("X").getNet()
                if output is not None:
                    nets.append(output)
            else:
                found.append(iterm)
    return found


def pad_net(block, port, pin):
    bterm = block.findBTerm(port)
    if bterm is None or bterm.getNet() is None:
        return None
    for iterm in bterm.getNet().getITerms():
        if iterm.getInst().getMaster().getType().startswith("PAD"):
            return iterm.getInst().findITerm(pin).getNet()
    return None


def clock_source(net, cache):
    """Port and inversion behind a clock net, or None and the reason."""
    start = net.getName()
    if start in cache:
        return cache[start]
    inverted = False
    result = (None, f"no port within 64 cells of {plain(start)}")
    for _ in range(64):
        if net.getBTerms():
            result = (net.getBTerms()[0].getName(), inverted)
            break
        source = driver(net)
        if source is None:
            result = (None, f"{plain(net.getName())} has no driver")
            break
        inst = source.getInst()
        master = inst.getMaster().getName()
        if inst.getMaster().getType() == "PAD_INPUT":
            pin = "pad"
        elif BUFFER.match(master):
            pin = "A"
        elif master.startswith("sg13g2_inv_"):
            pin = "A"
            inverted = not inverted
        elif re.match(r"sg13g2_s?lgcp", master):
            pin = "CLK"
        elif master.startswith("sg13g2_mux2") and "clock_mux" in inst.getName():
            pin = "A0"
        else:
            result = (None, f"{plain(inst.getName())} ({master}) drives the clock")
            break
        net = inst.findITerm(pin).getNet()
        if net is None:
            result = (None, f"{plain(inst.getName())} {pin} is unconnected")
            break
    cache[start] = result
    return result


def check_scan_chains(block):
    """Eight chains from line_rx_data[k] to line_tx_data[k]: chains 0 to 6 core-clock flops of
    nearly equal length, chain 7 UTOPIA flops, one lockup latch, then SPI flops."""
    dbu = block.getDbUnitsPerMicron()
    flops = []
    latches = 0
    unknown = []
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if master in SCAN_FLOPS:
            flops.append(inst)
        elif master == LOCKUP_LATCH:
            latches += 1
        elif re.match(r"sg13g2_(s?df|dl[hl]|s?lgcp)", master) and master not in CLOCK_GATES:
            unknown.append(f"{plain(inst.getName())} ({master})")
    check(not unknown and flops and latches == 1, "scan_cells",
          f"{len(flops)} scan flops, {latches} lockup latches, {len(unknown)} other sequential cells"
          + (f", e.g. {unknown[0]}" if unknown else ""))

    # clock domain of every flop
    cache = {}
    domain = {}
    faults = []
    for flop in flops:
        clock = flop.findITerm("CLK").getNet()
        port, detail = clock_source(clock, cache) if clock is not None else (None, "no clock net")
        if port not in CLOCK_PORTS:
            faults.append(f"{plain(flop.getName())}: {detail if port is None else 'clocked from ' + port}")
        elif detail:
            faults.append(f"{plain(flop.getName())}: inverted clock from {port}")
        else:
            domain[flop.getName()] = CLOCK_PORTS[port]
    check(not faults, "scan_clock_domains", f"{len(domain)} of {len(flops)} flops in a domain"
          + (f", e.g. {faults[0]}" if faults else ""))

    test_mode = pad_net(block, "test_mode", "p2c")
    chains = []
    first_stages = 0
    for chain in range(8):
        elements = []
        fault = None
        net = pad_net(block, f"line_rx_data[{chain}]", "p2c")
        out_net = pad_net(block, f"line_tx_data[{chain}]", "c2p")
        mux = driver(unbuffered(out_net)) if out_net is not None else None
        if net is None or mux is None or not mux.getInst().getMaster().getName().startswith("sg13g2_mux2") \
                or unbuffered(mux.getInst().findITerm("S").getNet()) != test_mode:
            fault = "no scan input pad or no test_mode mux at the scan output"
        else:
            scan_out = (mux.getInst().getName(), "A1")
            seen = set()
            while fault is None:
                reached = sinks(net)
                successors = [iterm for iterm in reached
                              if (iterm.getInst().getMaster().getName() in SCAN_FLOPS and iterm.getMTerm().getName() == "SCD")
                              or (iterm.getInst().getMaster().getName() == LOCKUP_LATCH and iterm.getMTerm().getName() == "D")]
                if not successors:
                    if scan_out not in {(iterm.getInst().getName(), iterm.getMTerm().getName()) for iterm in reached}:
                        fault = f"ends on {plain(net.getName())}, not at the line_tx_data[{chain}] mux"
                    break
                if len(successors) > 1 or successors[0].getInst().getName() in seen:
                    fault = f"forks or loops at {plain(net.getName())}"
                    break
                inst = successors[0].getInst()
                seen.add(inst.getName())
                elements.append(inst)
                net = inst.findITerm("Q").getNet()
                if net is None:
                    fault = f"{plain(inst.getName())} Q is unconnected"
        kinds = [domain.get(inst.getName(), "latch" if inst.getMaster().getName() == LOCKUP_LATCH else "unknown")
                 for inst in elements]
        if fault is None and chain < CORE_CHAINS and set(kinds) != {"core"}:
            fault = f"holds {', '.join(sorted(set(kinds) - {'core'}))} elements"
        if fault is None and chain == CORE_CHAINS:
            runs = [kind for index, kind in enumerate(kinds) if index == 0 or kinds[index - 1] != kind]
            if runs != ["utopia", "latch", "spi"]:
                fault = f"domain order {' '.join(runs)}, not utopia latch spi"
            else:
                latch = elements[kinds.index("latch")]
                gate = latch.findITerm("GATE_N").getNet()
                reset = latch.findITerm("RESET_B").getNet()
                tie = driver(unbuffered(reset)) if reset is not None else None
                if gate is None or clock_source(gate, cache) != ("utopia_clk", False):
                    fault = "lockup latch is not gated by the UTOPIA clock"
                elif tie is None or tie.getInst().getMaster().getName() != "sg13g2_tiehi":
                    fault = "lockup latch reset is not tied high"
        # a synchronizer's first stage is followed by its own second stage, its only load
        for index, inst in enumerate(elements):
            if ".stage1_q" not in inst.getName():
                continue
            first_stages += 1
            loads = {(iterm.getInst().getName(), iterm.getMTerm().getName()) for iterm in sinks(inst.findITerm("Q").getNet())}
            following = elements[index + 1] if index + 1 < len(elements) else None
            if fault is None and (following is None or {name for name, _ in loads} != {following.getName()}
                                  or (following.getName(), "D") not in loads):
                fault = f"synchronizer first stage {plain(inst.getName())} is not followed by its second stage alone"
        wire = sum(abs(first.getLocation()[0] - second.getLocation()[0]) + abs(first.getLocation()[1] - second.getLocation()[1])
                   for first, second in zip(elements, elements[1:])) / dbu / 1000
        check(fault is None, f"scan_chain_{chain}", f"{len(elements)} elements, {wire:.1f} mm between them"
              + (f", {fault}" if fault else ""))
        chains.append(elements)

    chained = [inst.getName() for elements in chains for inst in elements if inst.getMaster().getName() in SCAN_FLOPS]
    check(len(chained) == len(set(chained)) == len(flops), "scan_coverage",
          f"{len(set(chained))} of {len(flops)} scan flops chained, {len(chained) - len(set(chained))} twice")
    check(first_stages > 0, "scan_synchronizers", f"{first_stages} synchronizer first stages in the chains")
    lengths = [len(elements) for elements in chains[:CORE_CHAINS]]
    check(max(lengths) - min(lengths) <= 2, "scan_balance", f"core chains {min(lengths)} to {max(lengths)} flops")
    print(f"FIGURE scan_longest_chain {max(len(elements) for elements in chains)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--stage", choices=TOLERANCE_PCT, default="placed")
    args = parser.parse_args()

    if args.stage == "global":
        tech = Tech()
        design = Design(tech)
        design.readDb(args.database)
        db = design.getDb()
    else:
        db = odb.dbDatabase.create()
        odb.read_db(db, args.database)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    um = lambda value: value / dbu

    # keep-out: a placement blockage at the northeast core corner, and the same
    # box obstructed on every routing layer
    keepout = None
    for blockage in block.getBlockages():
        box = rect(blockage.getBBox())
        if box.xMax() == core.xMax() and box.yMax() == core.yMax():
            keepout = box
    check(keepout is not None, "keepout", "placement blockage at the northeast core corner")
    if keepout is None:
        sys.exit(1)
    size = (um(keepout.dx()), um(keepout.dy()))
    check(all(abs(side - KEEPOUT_UM) < 1.0 for side in size), "keepout_size", f"{size[0]:.1f} x {size[1]:.1f} um")
    routing_layers = {layer.getName() for layer in db.getTech().getLayers() if layer.getType() == "ROUTING"}
    obstructed = {obstruction.getBBox().getTechLayer().getName() for obstruction in block.getObstructions()
                  if obstruction.getBBox().getTechLayer() and inside(keepout, rect(obstruction.getBBox()))}
    check(obstructed == routing_layers, "keepout_layers", f"routing blocked on {len(obstructed)} of {len(routing_layers)} layers")
    def intruders():
        return [inst.getName() for inst in block.getInsts()
                if inst.isPlaced() and overlap(rect(inst.getBBox()), keepout) and not inst.getMaster().isPad()
                and not inst.getMaster().getType().startswith("PAD")]

    unlegalized = ""
    if args.stage == "global":
        # Global placement leaves cells overlapping, now and then one over the keep-out's
        # edge. We legalize in memory first, as detailed placement will, and judge the legal places.
        unlegalized = f" after legalization ({len(intruders())} at global placement)"
        if design.evalTclString("catch {detailed_placement} message") != "0":
            check(False, "legalization", design.evalTclString("set message"))
    found = intruders()
    check(not found, "keepout_cells", f"{len(found)} instances inside{unlegalized}" + (f", e.g. {found[0]}" if found else ""))
    supply_shapes = 0
    for net in block.getNets():
        for swire in net.getSWires():
            for shape in swire.getWires():
                if overlap(rect(shape), keepout):
                    supply_shapes += 1
    check(supply_shapes == 0, "keepout_grid", f"{supply_shapes} supply shapes inside")

    # utilization: standard cells without fill and decap, plus SRAMs, over the core less the keep-out
    cell_area = 0
    macro_area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        kind = master.getType()
        area = master.getWidth() * master.getHeight()
        if master.isBlock():
            macro_area += area
        elif kind.startswith("CORE") and kind != "CORE_SPACER" and not re.match(r"sg13g2_(fill|decap)", master.getName()):
            cell_area += area
    free_area = core.area() - keepout.area()
    utilization = 100.0 * (cell_area + macro_area) / free_area
    below, above = TOLERANCE_PCT[args.stage]
    check(TARGET_PCT - below <= utilization <= TARGET_PCT + above, "utilization",
          f"{utilization:.1f}% ({um(um(cell_area)):.0f} um2 cells, {um(um(macro_area)):.0f} um2 SRAM), "
          f"target {TARGET_PCT}% from -{below} to +{above} points at stage {args.stage}")
    print(f"FIGURE utilization_pct {utilization:.2f}")
    print(f"FIGURE utilization_whole_core_pct {100.0 * (cell_area + macro_area) / core.area():.2f}")

    # pads: signal pads on their sides, and each side's supply pads with the core pair at mid-edge
    die = block.getDieArea()
    pads = [inst for inst in block.getInsts() if inst.getMaster().getType().startswith("PAD")
            and inst.getMaster().getType() != "PAD_SPACER"]
    check(len(pads) == 88, "pads", f"{len(pads)} pads")

    def side_of(inst):
        box = rect(inst.getBBox())
        if box.yMax() <= core.yMin():
            return "south"
        if box.yMin() >= core.yMax():
            return "north"
        if box.xMax() <= core.xMin():
            return "west"
        return "east"

    along = lambda inst, side: (rect(inst.getBBox()).xCenter() if side in ("south", "north") else rect(inst.getBBox()).yCenter())
    for side, expected in SIDES.items():
        found = set()
        supplies = {}
        for inst in pads:
            if side_of(inst) != side:
                continue
            if inst.getMaster().getName() in SUPPLY_PADS:
                supplies.setdefault(inst.getMaster().getName(), []).append(inst)
                continue
            for iterm in inst.getITerms():
                net = iterm.getNet()
                if iterm.getMTerm().getName() == "pad" and net is not None:
                    found.update(plain(bterm.getName()) for bterm in net.getBTerms())
        check(found == expected, f"pads_{side}", f"{len(found)} signal pads" +
              (f", missing {sorted(expected - found)}, extra {sorted(found - expected)}" if found != expected else ""))
        check(all(len(supplies.get(master, [])) == 1 for master in SUPPLY_PADS), f"supply_pads_{side}",
              ", ".join(f"{master[12:]} {len(supplies.get(master, []))}" for master in SUPPLY_PADS))
        if all(len(supplies.get(master, [])) == 1 for master in ("sg13g2_IOPadVdd", "sg13g2_IOPadVss")):
            vdd = supplies["sg13g2_IOPadVdd"][0]
            vss = supplies["sg13g2_IOPadVss"][0]
            middle = (die.xCenter() if side in ("south", "north") else die.yCenter())
            pair = (along(vdd, side) + along(vss, side)) / 2
            between = [inst for inst in pads if side_of(inst) == side and
                       min(along(vdd, side), along(vss, side)) < along(inst, side) < max(along(vdd, side), along(vss, side))]
            check(abs(pair - middle) <= 100 * dbu and not between, f"core_supply_{side}",
                  f"VDD/VSS pair {um(pair - middle):+.1f} um from mid-edge, {len(between)} pads between them")

    # SRAMs: R0 or MX, stacks in order bottom up, facing pairs, u_tsmap at the south centre
    srams = {}
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            check(inst.getOrient() in ("R0", "MX"), "sram_orient", f"{plain(inst.getName())} {inst.getOrient()}")
            for wrapper in WEST_STACK + EAST_STACK + ["tsmap"]:
                if re.search(re.escape(wrapper) + r"[./].*u_mem$", plain(inst.getName())):
                    srams[wrapper] = inst
    check(len(srams) == 12, "srams", f"{len(srams)} of 12 found by name")
    for name, stack, edge in (("west", WEST_STACK, core.xMin()), ("east", EAST_STACK, core.xMax())):
        insts = [srams[wrapper] for wrapper in stack if wrapper in srams]
        if len(insts) != len(stack):
            continue
        inset = [um(rect(inst.getBBox()).xMin() - edge) if name == "west" else um(edge - rect(inst.getBBox()).xMax()) for inst in insts]
        at_edge = all(abs(distance - CORRIDOR_UM) < 1.0 for distance in inset)
        ordered = all(rect(lower.getBBox()).yMax() <= rect(upper.getBBox()).yMin() for lower, upper in zip(insts, insts[1:]))
        facing = all(inst.getOrient() == ("MX" if index % 2 == 0 else "R0") for index, inst in enumerate(insts))
        gaps = [um(rect(upper.getBBox()).yMin() - rect(lower.getBBox()).yMax()) for lower, upper in zip(insts, insts[1:])]
        channels_ok = all((85 <= gap <= 95) if index % 2 == 0 else (19 <= gap <= 24) for index, gap in enumerate(gaps))
        bands = (um(rect(insts[0].getBBox()).yMin() - core.yMin()), um(core.yMax() - rect(insts[-1].getBBox()).yMax()))
        top_limit = keepout.yMin() if name == "east" else core.yMax()
        check(at_edge and ordered and facing and channels_ok and bands[0] >= 240 and rect(insts[-1].getBBox()).yMax() <= top_limit,
              f"stack_{name}", f"{CORRIDOR_UM:.0f} um from the edge {at_edge}, order {ordered}, facing pairs {facing}, gaps {', '.join(f'{gap:.1f}' for gap in gaps)} um, "
              f"south band {bands[0]:.0f} um")
    if "tsmap" in srams:
        box = rect(srams["tsmap"].getBBox())
        check(abs(box.xCenter() - core.xCenter()) < 100 * dbu and box.yMax() < core.yMin() + core.dy() // 4,
              "tsmap", f"centre {um(box.xCenter() - core.xMin()):.0f}, {um(box.yCenter() - core.yMin()):.0f} um in the core")

    # scan: no plain flop left after the swap
    plain_flops = [inst.getName() for inst in block.getInsts() if re.match(r"sg13g2_dfrbp", inst.getMaster().getName())]
    scan_flops = sum(1 for inst in block.getInsts() if re.match(r"sg13g2_sdf", inst.getMaster().getName()))
    check(not plain_flops and scan_flops > 0, "scan_flops",
          f"{scan_flops} scan flops, {len(plain_flops)} plain" + (f", e.g. {plain(plain_flops[0])}" if plain_flops else ""))

    check_scan_chains(block)

    # routing layers: signals up to Metal5 by the flow's setting, the grid on Metal1 rails and Metal5, TopMetal1, TopMetal2
    check(flow_setting("MAX_ROUTING_LAYER") == "Metal5", "max_routing_layer", f"{flow_setting('MAX_ROUTING_LAYER')}")
    grid_layers = set()
    metal5_off_sram = 0
    # The SRAM grid's stripes may overhang their SRAM by up to 10 um at the ends, since
    # pdngen shifts them to its own grid (4.3 um past the west stack's outer edge and 8.5 um
    # past the east stack's inner edge), and the rail via stacks leave small Metal5 landings,
    # under 2 um on each side, outside the SRAMs.
    halo = 2 * dbu
    overhang = 10 * dbu
    sram_boxes = [odb.Rect(box.xMin() - overhang, box.yMin() - halo, box.xMax() + overhang, box.yMax() + halo)
                  for box in (rect(inst.getBBox()) for inst in srams.values())]
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for shape in swire.getWires():
                if shape.isVia() or shape.getWireShapeType() == "DRCFILL":
                    continue
                layer = shape.getTechLayer().getName()
                grid_layers.add(layer)
                landing = shape.getDX() < halo and shape.getDY() < halo
                if layer == "Metal5" and not landing and not any(inside(rect(shape), sram) for sram in sram_boxes):
                    metal5_off_sram += 1
    check(grid_layers == GRID_LAYERS, "grid_layers", ", ".join(sorted(grid_layers)))
    check(metal5_off_sram == 0, "grid_metal5", f"{metal5_off_sram} Metal5 supply shapes outside the SRAMs")

    print(f"{len(failures)} failed" if failures else "FLOORPLAN PASS")
    # openroad -python reports a SystemExit as an error, so leave through os._exit
    sys.stdout.flush()
    os._exit(1 if failures else 0)


main()
