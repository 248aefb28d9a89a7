"""Pin list of a Brodnica-CES database, held to the pin table of doc/interface.rst.

Run inside OpenROAD: openroad -python scripts/pin_list.py DATABASE --run "run 8" --out doc/pin_list.rst
"""

import argparse
import os
import re
import sys
import tempfile
import textwrap
from pathlib import Path

from openroad import Design, Tech

PROJECT = Path(__file__).resolve().parent.parent
SIDES = ("south", "east", "north", "west")
SIDE_CODES = {"S": "south", "E": "east", "N": "north", "W": "west"}
DIRECTIONS = {"in": "INPUT", "out": "OUTPUT", "inout": "INOUT"}
SHORT_DIRECTION = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}


def fail(message):
    # OpenROAD prints a traceback for SystemExit, so the process ends here
    print(f"pin list: {message}", file=sys.stderr)
    sys.stdout.flush()
    sys.stderr.flush()
    os._exit(1)


def plain(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def centre(box):
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


# Interface document

def list_tables(text):
    """Every list-table as a list of rows, each a list of cell texts."""
    tables = []
    lines = text.splitlines()
    index = 0
    while index < len(lines):
        if not lines[index].strip().startswith(".. list-table::"):
            index += 1
            continue
        index += 1
        rows = []
        while index < len(lines) and (not lines[index].strip() or lines[index].startswith(" ")):
            line = lines[index].strip()
            if line.startswith("* - "):
                rows.append([line[4:]])
            elif line.startswith("- ") and rows:
                rows[-1].append(line[2:])
            elif line and rows and not line.startswith(":"):
                rows[-1][-1] += " " + line
            index += 1
        tables.append([[cell.strip() for cell in row] for row in rows])
    return tables


def read_interface(path):
    """Pins as {port: (direction, side)}, the supply nets and the pad counts that the document states."""
    if not path.is_file():
        fail(f"{path} does not exist")
    text = path.read_text()
    flat = " ".join(text.split())

    table = next((rows for rows in list_tables(text)
                  if rows and [cell.lower() for cell in rows[0][:3]] == ["pin", "dir", "side"]), None)
    if table is None:
        fail(f"no pin table (Pin, Dir, Side) in {path}")

    lines = re.search(r"[Bb]its (\d+) to (\d+) of the line buses .*? on the (\w+) side "
                      r"and bits (\d+) to (\d+) .*? on the (\w+) side", flat)
    signals = re.search(r"All (\d+) signal pins", flat)
    supplies = re.search(r"one core (\w+)/(\w+) pair at mid-edge and one (\w+)/(\w+) pair, (\d+) pads in all", flat)
    for found, what in ((lines, "the sides of the line buses"), (signals, "the signal pin count"),
                        (supplies, "the supply pads and the pad count")):
        if found is None:
            fail(f"{path} does not state {what} in the form this script reads")
    line_sides = {}
    for first, last, side in ((lines[1], lines[2], lines[3]), (lines[4], lines[5], lines[6])):
        for bit in range(int(first), int(last) + 1):
            line_sides[bit] = side.lower()

    pins = {}
    problems = []
    for row in table[1:]:
        if len(row) < 3:
            problems.append(f"pin table row {row} has fewer than three cells")
            continue
        name, direction, side = row[0].strip("`"), row[1].lower(), row[2]
        match = re.fullmatch(r"(\w+)(?:\[(\d+):(\d+)\]|\[(k)\])?", name)
        if match is None or direction not in DIRECTIONS:
            problems.append(f"pin table row {row[:3]} cannot be read")
            continue
        sides = [SIDE_CODES.get(code.strip(), code.strip().lower()) for code in side.split("/")]
        if match[4]:
            if set(sides) != set(line_sides.values()):
                problems.append(f"{name} is on {side} in the table, "
                                f"but the line buses are on {sorted(set(line_sides.values()))}")
            ports = {f"{match[1]}[{bit}]": line_sides[bit] for bit in line_sides}
        elif len(sides) != 1:
            problems.append(f"{name} has more than one side ({side})")
            continue
        elif match[2]:
            high, low = int(match[2]), int(match[3])
            ports = {f"{match[1]}[{bit}]": sides[0] for bit in range(min(low, high), max(low, high) + 1)}
        else:
            ports = {match[1]: sides[0]}
        for port, port_side in ports.items():
            if port in pins:
                problems.append(f"{port} is listed twice")
            pins[port] = (DIRECTIONS[direction], port_side)

    if len(pins) != int(signals[1]):
        problems.append(f"the pin table holds {len(pins)} signal pins, the text says {signals[1]}")
    return pins, (supplies[1], supplies[2]), (supplies[3], supplies[4]), int(supplies[5]), problems


# Timing constraints as the timer reads them

def read_constraints(design, sdc):
    """Clock or function of each port in the given mode, from the timer's own copy of the SDC."""
    if not sdc.is_file():
        fail(f"{sdc} does not exist")
    with tempfile.TemporaryDirectory() as folder:
        written = Path(folder) / "mode.sdc"
        errors = Path(folder) / "errors.txt"
        here = os.getcwd()
        os.chdir(PROJECT)

        # A Tcl error in the SDC goes to a file, since evalTclString does not pass it on
        try:
            design.evalTclString(f"if {{[catch {{read_sdc {sdc}}} message]}} "
                                 f"{{set stream [open {errors} w]; puts $stream $message; close $stream}}")
            design.evalTclString(f"write_sdc -no_timestamp {written}")
        finally:
            os.chdir(here)
        if errors.is_file():
            fail(f"{sdc} cannot be read: {errors.read_text().strip()}")
        if not written.is_file():
            fail(f"the timer wrote no constraints for {sdc}")
        statements = written.read_text().replace("\\\n", " ").splitlines()

    ports = lambda text: [plain(name) for group in re.findall(r"get_ports \{([^}]*)\}", text) for name in group.split()]
    clocks = {}
    delays = {}
    cases = {}
    bounds = {}
    multicycles = {}
    for statement in statements:
        words = statement.split()
        if not words:
            continue
        if words[0] == "create_clock":
            name = re.search(r"-name (\S+)", statement)[1]
            period = float(re.search(r"-period (\S+)", statement)[1])
            for port in ports(statement):
                clocks[port] = f"clock {name}, {period:g} ns"
        elif words[0] in ("set_input_delay", "set_output_delay") and "-max" in words:
            clock = re.search(r"-clock \[get_clocks \{(\S+)\}\]", statement)
            kind = "in" if words[0] == "set_input_delay" else "out"
            for port in ports(statement):
                delays.setdefault(port, []).append(f"{clock[1] if clock else 'no clock'}, {kind} {float(words[1]):g} ns")
        elif words[0] == "set_case_analysis":
            for port in ports(statement):
                cases[port] = f"held at {words[1]}"
        elif words[0] == "set_multicycle_path" and "-setup" in words:
            for port in ports(statement):
                multicycles[port] = f"multicycle {words[-1]}"
        elif words[0] == "set_max_delay":
            value = float(words[-1])
            sources, _, targets = statement.partition(" -to ")
            for port in ports(sources) + ports(targets):
                bounds[port] = f"asynchronous, bound {value:g} ns"

    function = {}
    for port in set(clocks) | set(delays) | set(cases) | set(bounds):
        if port in clocks:
            function[port] = clocks[port]
        elif port in delays:
            function[port] = "; ".join(sorted(set(delays[port])) + ([multicycles[port]] if port in multicycles else []))
        elif port in cases:
            function[port] = cases[port]
        else:
            function[port] = bounds[port]
    return function


# Database

def read_pads(block):
    core = block.getCoreArea()
    dbu = block.getDbUnitsPerMicron()

    def side_of(box):
        if box.yMax() <= core.yMin():
            return "south"
        if box.yMin() >= core.yMax():
            return "north"
        if box.xMax() <= core.xMin():
            return "west"
        if box.xMin() >= core.xMax():
            return "east"
        return None

    def along(box, side):
        x, y = centre(box)
        return x if side in ("south", "north") else y

    bond_pads = {}
    for inst in block.getInsts():
        if inst.getMaster().getType() == "COVER":
            nets = {iterm.getNet().getName() for iterm in inst.getITerms() if iterm.getNet() is not None}
            if len(nets) == 1:
                bond_pads.setdefault(side_of(inst.getBBox()), []).append((inst, nets.pop()))

    pads = []
    problems = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.getType().startswith("PAD") or master.getType() == "PAD_SPACER":
            continue
        box = inst.getBBox()
        side = side_of(box)
        name = plain(inst.getName())
        if side is None:
            problems.append(f"pad {name} lies inside the core outline")
            continue

        supply = {}
        signal = None
        for iterm in inst.getITerms():
            mterm = iterm.getMTerm()
            net = iterm.getNet()
            if mterm.getSigType() in ("POWER", "GROUND"):
                supply[mterm.getName()] = net.getName() if net is not None else "unconnected"
            elif mterm.getName() == "pad" and net is not None:
                signal = net

        # the bond pad straight out from the pad, on a net of the pad
        width = min(box.getDX(), box.getDY())
        candidates = [(abs(along(bond.getBBox(), side) - along(box, side)), bond, net)
                      for bond, net in bond_pads.get(side, [])]
        candidates = [item for item in candidates if item[0] < width / 2]
        if len(candidates) != 1:
            problems.append(f"pad {name} has {len(candidates)} bond pads in line with it")
            continue
        _, bond, bond_net = candidates[0]
        bond_box = bond.getBBox()

        if signal is not None:
            bterms = signal.getBTerms()
            if len(bterms) != 1:
                problems.append(f"pad {name} reaches {len(bterms)} ports")
                continue
            port = plain(bterms[0].getName())
            direction = bterms[0].getIoType()
            kind = "signal"
            function = None
            if bond_net != signal.getName():
                problems.append(f"bond pad of {name} is on {bond_net}, not on {port}")
        else:
            pins = [pin for pin, net in supply.items() if net == bond_net]
            if not pins:
                problems.append(f"supply pad {name} has a bond pad on {bond_net}, which none of its pins carries")
                continue
            port = bond_net
            direction = block.findNet(bond_net).getSigType()
            kind = "supply"
            function = "I/O supply" if pins[0].startswith("io") else "core supply"

        core_pair = "/".join(supply[pin] for pin in sorted(supply) if not pin.startswith("io"))
        io_pair = "/".join(supply[pin] for pin in sorted(supply) if pin.startswith("io"))
        x, y = centre(bond_box)
        pads.append({
            "instance": name,
            "side": side,
            "along": along(box, side),
            "x": x / dbu,
            "y": y / dbu,
            "cell": master.getName(),
            "kind": kind,
            "port": port,
            "direction": direction,
            "function": function,
            "supply": ", ".join(pair for pair in (core_pair, io_pair) if pair),
        })

    for side in SIDES:
        ordered = sorted((pad for pad in pads if pad["side"] == side), key=lambda pad: pad["along"])
        for number, pad in enumerate(ordered, 1):
            pad["order"] = number
    return pads, problems


def compare(pads, block, interface):
    pins, core_pair, io_pair, total, problems = interface
    die = block.getDieArea()
    found = {pad["port"]: pad for pad in pads if pad["kind"] == "signal"}

    for port in sorted(set(pins) - set(found)):
        problems.append(f"{port} is in the interface's pin table but has no pad")
    for port in sorted(set(found) - set(pins)):
        problems.append(f"{port} has pad {found[port]['instance']} but is not in the interface's pin table")
    for port in sorted(set(pins) & set(found)):
        direction, side = pins[port]
        pad = found[port]
        if pad["direction"] != direction:
            problems.append(f"{port}: {SHORT_DIRECTION.get(pad['direction'], pad['direction'])} on the pad, "
                            f"{SHORT_DIRECTION[direction]} in the interface")
        if pad["side"] != side:
            problems.append(f"{port}: on the {pad['side']} side, {side} in the interface")

    if len(pads) != total:
        problems.append(f"{len(pads)} pads, the interface states {total}")
    for side in SIDES:
        on_side = [pad for pad in pads if pad["side"] == side]
        for net in core_pair + io_pair:
            count = sum(1 for pad in on_side if pad["kind"] == "supply" and pad["port"] == net)
            if count != 1:
                problems.append(f"{count} {net} pads on the {side} side, the interface states one")
        pair = [pad for pad in on_side if pad["kind"] == "supply" and pad["port"] in core_pair]
        if len(pair) == 2:
            middle = (die.xMin() + die.xMax()) / 2 if side in ("south", "north") else (die.yMin() + die.yMax()) / 2
            low, high = sorted(pad["along"] for pad in pair)
            between = [pad for pad in on_side if low < pad["along"] < high]
            if not low < middle < high or between:
                problems.append(f"the {'/'.join(core_pair)} pair of the {side} side is not at mid-edge "
                                f"({len(between)} pads between them)")
    return problems


# Output

def simple_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    border = "  ".join("=" * width for width in widths)
    line = lambda row: "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
    return [border, line(header), border] + [line(row) for row in rows] + [border]


def write_list(path, pads, block, database, run, interface, sdc):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()
    um = lambda value: f"{value / dbu:,.2f}"
    source = "/".join(Path(database).parts[-3:])

    paragraphs = [
        f"This list is generated by scripts/pin_list.py from the final database of {run} ({source}). "
        f"The script holds every pad to the pin table of the interface document ({interface}) and "
        "writes the list only when they agree.",
        f"The die is {um(die.dx())} x {um(die.dy())} um, and the core runs from ({um(core.xMin())}, "
        f"{um(core.yMin())}) to ({um(core.xMax())}, {um(core.yMax())}) um. Coordinates are the centres "
        "of the bond pads in um from the die's lower left corner. Pads are numbered along each side, "
        "from west to east on the south and north sides and from south to north on the east and west sides.",
        f"The clock or function column is read from the func mode's constraints ({sdc}) as the timer "
        "sees them on this database. A clocked pin is given with its maximum input or output delay, and "
        "an asynchronous pin with the bound of its set_max_delay.",
    ]
    lines = [
        f".. Generated by scripts/pin_list.py from the final database of {run} ({source}).",
        ".. Regenerate it from the next final database rather than editing it.",
        "",
        "Brodnica-CES pin list",
        "=====================",
        "",
    ]
    for paragraph in paragraphs:
        lines += textwrap.wrap(paragraph, 96) + [""]

    counts = [[side,
               sum(1 for pad in pads if pad["side"] == side and pad["kind"] == "signal"),
               sum(1 for pad in pads if pad["side"] == side and pad["kind"] == "supply")]
              for side in SIDES]
    counts.append(["all", sum(row[1] for row in counts), sum(row[2] for row in counts)])
    lines += simple_table(["Side", "Signal pads", "Supply pads"], counts) + [""]

    header = ["Pad instance", "Side", "No.", "X", "Y", "Cell", "Signal", "Dir", "Clock or function", "Supply pair"]
    rows = []
    for pad in sorted(pads, key=lambda pad: (SIDES.index(pad["side"]), pad["order"])):
        rows.append([pad["instance"], pad["side"], pad["order"], f"{pad['x']:.2f}", f"{pad['y']:.2f}",
                     pad["cell"], pad["port"], SHORT_DIRECTION.get(pad["direction"], pad["direction"].lower()),
                     pad["function"], pad["supply"]])
    lines += simple_table(header, rows)
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--run", required=True, help="the run that made the database, for the header")
    parser.add_argument("--out", required=True)
    parser.add_argument("--interface", default=str(PROJECT / "doc/interface.rst"))
    parser.add_argument("--sdc", default=str(PROJECT / "constraints/func.sdc"))
    args = parser.parse_args()

    database = Path(args.database).resolve()
    interface_path = Path(args.interface).resolve()
    sdc = Path(args.sdc).resolve()
    if not database.is_file():
        fail(f"{database} does not exist")
    interface = read_interface(interface_path)

    # The slow corner's views, enough for the timer to read the SDC
    kit = Path(os.environ.get("PDK_ROOT", "")) / "ihp-sg13g2" / "libs.ref"
    libraries = [kit / "sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib",
                 kit / "sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]
    tech = Tech()
    design = Design(tech)
    design.readDb(str(database))
    block = design.getBlock()
    macros = sorted({inst.getMaster().getName() for inst in block.getInsts() if inst.getMaster().isBlock()})
    libraries += [kit / f"sg13g2_sram/lib/{macro}_slow_1p08V_125C.lib" for macro in macros]
    for library in libraries:
        if not library.is_file():
            fail(f"{library} does not exist")
        design.evalTclString(f"read_liberty {library}")

    pads, problems = read_pads(block)
    problems += compare(pads, block, interface)
    if problems:
        for problem in problems:
            print(f"DIFF {problem}")
        fail(f"{len(problems)} differences between {database} and {interface_path}; no list written")

    function = read_constraints(design, sdc)
    for pad in pads:
        if pad["kind"] == "signal":
            pad["function"] = function.get(pad["port"], "unconstrained")

    relative = lambda path: os.path.relpath(path, PROJECT) if str(path).startswith(str(PROJECT)) else str(path)
    write_list(args.out, pads, block, str(database), args.run, relative(interface_path), relative(sdc))
    print(f"pin list: {len(pads)} pads agree with {relative(interface_path)}; written to {args.out}")


main()
