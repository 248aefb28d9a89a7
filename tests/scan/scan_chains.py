#!/usr/bin/env python3
"""Traces the scan chains of a Brodnica-CES netlist and judges a shift run."""

import argparse
import glob
import json
import os
import re
import sys

CHAINS = 8
TEST_MODE_PORT = "test_mode"
SCAN_IN = "line_rx_data[{}]"
SCAN_OUT = "line_tx_data[{}]"
MINIMUM_COMPARED = 64

BUFFER = re.compile(r"sg13g2_(buf|dlygate)")
INVERTER = re.compile(r"sg13g2_inv_")
MUX = re.compile(r"sg13g2_mux2_")
SCAN_FLOP = re.compile(r"sg13g2_sdf")
PLAIN_FLOP = re.compile(r"sg13g2_df")
LOCKUP_LATCH = re.compile(r"sg13g2_dl[lh]")
CLOCK_GATE = re.compile(r"sg13g2_(s?lgcp)_")
INPUT_PAD = re.compile(r"sg13g2_IOPad(In|InOut)")
OUTPUT_PAD = re.compile(r"sg13g2_IOPad(Out|TriOut|InOut)")
BOND_PAD = re.compile(r"bondpad_")


class TraceError(Exception):
    pass


# kit models: which pins drive

def kit_models():
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    return [
        os.path.join(kit, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v"),
        os.path.join(kit, "sg13g2_io", "verilog", "sg13g2_io.v"),
    ] + sorted(glob.glob(os.path.join(kit, "sg13g2_sram", "verilog", "RM_*.v")))


def read_output_pins(model_files):
    outputs = {}
    module = None
    for path in model_files:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*module\s+(\w+)", line)
                if match:
                    module = match.group(1)
                    outputs.setdefault(module, set())
                    continue
                match = re.match(r"\s*output\s+(\[[^\]]*\]\s*)?([\w\s,]+);", line)
                if match and module:
                    for pin in match.group(2).split(","):
                        outputs[module].add(pin.strip())
    return outputs


# netlist

def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def net_name(expression):
    expression = expression.strip()
    if expression.startswith("\\"):
        parts = expression[1:].split(None, 1)
        name = parts[0]
        if len(parts) > 1:
            name += parts[1].replace(" ", "")
        return name
    return expression.replace(" ", "")


def split_top_level(text, separator):
    items = []
    depth = 0
    current = []
    index = 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            current.append(text[index:end])
            index = end
            continue
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        if char == separator and depth == 0:
            items.append("".join(current))
            current = []
        else:
            current.append(char)
        index += 1
    if "".join(current).strip():
        items.append("".join(current))
    return items


def parse_connections(body):
    connections = {}
    for item in split_top_level(body, ","):
        match = re.match(r"\s*\.(\w+)\s*\((.*)\)\s*$", item, re.S)
        if not match:
            continue
        pin, expression = match.group(1), match.group(2).strip()
        if not expression:
            continue
        if expression.startswith("{"):
            bits = split_top_level(expression.strip()[1:-1], ",")
            for position, bit in enumerate(bits):
                connections[f"{pin}[{len(bits) - 1 - position}]"] = net_name(bit)
        else:
            connections[pin] = net_name(expression)
    return connections


def read_netlist(path, top):
    with open(path) as handle:
        text = strip_comments(handle.read())
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise TraceError(f"module {top} not found in {path}")
    instances = {}
    aliases = {}
    for statement in split_top_level(match.group(1), ";"):
        statement = statement.strip()
        if not statement or re.match(r"(input|output|inout|wire|reg|parameter|localparam)\b", statement):
            continue
        assign = re.match(r"assign\s+(.*?)\s*=\s*(.*)$", statement, re.S)
        if assign:
            aliases[net_name(assign.group(1))] = net_name(assign.group(2))
            continue
        instance = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
        if instance:
            name = instance.group(2).lstrip("\\")
            instances[name] = (instance.group(1), parse_connections(instance.group(3)))
    return instances, aliases


class Netlist:
    def __init__(self, path, top, model_files):
        self.instances, aliases = read_netlist(path, top)
        outputs = read_output_pins(model_files)
        self.driver = {}
        for name, (cell, connections) in self.instances.items():
            if BOND_PAD.match(cell):
                continue
            if cell not in outputs:
                raise TraceError(f"no kit model for cell {cell} ({name})")
            for pin, net in connections.items():
                base = pin.split("[")[0]
                drives = base in outputs[cell] or (base == "pad" and OUTPUT_PAD.match(cell))
                if drives:
                    self.driver[self.resolve(net, aliases)] = (name, pin)
        self.aliases = aliases

    def resolve(self, net, aliases=None):
        aliases = self.aliases if aliases is None else aliases
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    def cell(self, name):
        return self.instances[name][0]

    def pin(self, name, pin):
        connections = self.instances[name][1]
        if pin not in connections:
            raise TraceError(f"{name} ({self.cell(name)}) has no connection on {pin}")
        return self.resolve(connections[pin])

    def source(self, net):
        net = self.resolve(net)
        if net not in self.driver:
            raise TraceError(f"net {net} has no driver")
        return self.driver[net]

    def through_buffers(self, net):
        """Driver of a net past buffers and inverters, with the inversion parity."""
        parity = 0
        for _ in range(10000):
            name, pin = self.source(net)
            cell = self.cell(name)
            if BUFFER.match(cell):
                net = self.pin(name, "A")
            elif INVERTER.match(cell):
                parity ^= 1
                net = self.pin(name, "A")
            else:
                return name, pin, parity
        raise TraceError(f"buffer loop at {net}")

    def input_pad_port(self, name):
        if not INPUT_PAD.match(self.cell(name)):
            return None
        return self.pin(name, "pad")

    def output_pad(self, port):
        for name, (cell, connections) in self.instances.items():
            if OUTPUT_PAD.match(cell) and self.resolve(connections.get("pad", "")) == port:
                return name
        raise TraceError(f"no output pad drives {port}")

    def is_test_mode(self, net):
        name, _pin, parity = self.through_buffers(net)
        return parity == 0 and self.input_pad_port(name) == TEST_MODE_PORT

    def clock_domain(self, net):
        """Functional clock port of a clock tree and whether the net is inverted.

        A clock mux selected by test_mode starts its own tree, so the functional
        port behind its A0 input names a tree as well as a domain."""
        parity = 0
        for _ in range(10000):
            name, _pin, flip = self.through_buffers(net)
            parity ^= flip
            cell = self.cell(name)
            if CLOCK_GATE.match(cell):
                net = self.pin(name, "CLK")
            elif MUX.match(cell) and self.is_test_mode(self.pin(name, "S")):
                functional, _pin, _flip = self.through_buffers(self.pin(name, "A0"))
                if not self.input_pad_port(functional):
                    raise TraceError(f"clock mux {name} has no clock port on A0")
                return self.input_pad_port(functional), parity
            elif self.input_pad_port(name):
                return self.input_pad_port(name), parity
            else:
                raise TraceError(f"clock net {net} comes from {cell} {name}")
        raise TraceError(f"clock loop at {net}")


# chains from the netlist, traced from each scan-out pin back to its scan-in pin

def trace_chain(netlist, chain):
    pad = netlist.output_pad(SCAN_OUT.format(chain))
    name, _pin, parity = netlist.through_buffers(netlist.pin(pad, "c2p"))
    if not (MUX.match(netlist.cell(name)) and netlist.is_test_mode(netlist.pin(name, "S"))):
        raise TraceError(f"chain {chain}: {SCAN_OUT.format(chain)} is not behind a test_mode mux ({name})")
    net = netlist.pin(name, "A1")

    elements = []
    seen = set()
    while True:
        name, pin, flip = netlist.through_buffers(net)
        parity ^= flip
        cell = netlist.cell(name)
        if name in seen:
            raise TraceError(f"chain {chain}: loop through {name}")
        seen.add(name)
        if SCAN_FLOP.match(cell):
            if pin == "Q_N":
                parity ^= 1
            elif pin != "Q":
                raise TraceError(f"chain {chain}: {name} drives the chain from {pin}")
            elements.append(("flop", name))
            net = netlist.pin(name, "SCD")
        elif LOCKUP_LATCH.match(cell):
            if pin == "Q_N":
                parity ^= 1
            elements.append(("latch", name))
            net = netlist.pin(name, "D")
        elif netlist.input_pad_port(name):
            port = netlist.input_pad_port(name)
            if port != SCAN_IN.format(chain):
                raise TraceError(f"chain {chain}: starts on {port}, not {SCAN_IN.format(chain)}")
            break
        else:
            where = elements[-1][1] if elements else SCAN_OUT.format(chain)
            raise TraceError(f"chain {chain}: the scan path into {where} comes from {cell} {name}.{pin}")
    elements.reverse()
    return elements, parity


def check_domains(netlist, chain, elements):
    """Clock domains along a chain; a change of domain needs a lockup latch in between."""
    problems = []
    segments = []
    domains = []
    previous_root = None
    latch_since = False
    for kind, name in elements:
        if kind == "latch":
            # the latch must be open while the clock before it is low
            low_open = netlist.cell(name).startswith("sg13g2_dll")
            gate_root, gate_inverted = netlist.clock_domain(netlist.pin(name, "GATE_N" if low_open else "GATE"))
            if gate_root != previous_root or gate_inverted == low_open:
                problems.append(f"chain {chain}: lockup latch {name} is not open while {previous_root} is low "
                                f"(gate on {gate_root}{', inverted' if gate_inverted else ''})")
            latch_since = True
            segments.append(["latch", 1])
            domains.append(("latch", name))
            continue
        root, inverted = netlist.clock_domain(netlist.pin(name, "CLK"))
        if inverted:
            problems.append(f"chain {chain}: {name} is clocked on the falling edge")
        if previous_root is not None and root != previous_root and not latch_since:
            problems.append(f"chain {chain}: {name} on {root} follows a flop on {previous_root} without a lockup latch")
        if segments and segments[-1][0] == root:
            segments[-1][1] += 1
        else:
            segments.append([root, 1])
        previous_root = root
        latch_since = False
        domains.append((root, name))
    return domains, segments, problems


def uncontrolled_resets(netlist, elements):
    """Chain elements whose asynchronous reset rst_n does not hold off in test mode.

    Accepted sources are a tie cell, the rst_n pad and a test_mode mux that selects the
    rst_n pad. Anything else is reported as a likely cause of a failing shift."""
    found = []
    for _kind, name in elements:
        connections = netlist.instances[name][1]
        if "RESET_B" not in connections:
            continue
        net = netlist.pin(name, "RESET_B")
        if net.startswith("1'"):
            continue
        source, _pin, parity = netlist.through_buffers(net)
        cell = netlist.cell(source)
        if parity == 0 and cell.startswith("sg13g2_tiehi"):
            continue
        if parity == 0 and netlist.input_pad_port(source) == "rst_n":
            continue
        if parity == 0 and MUX.match(cell) and netlist.is_test_mode(netlist.pin(source, "S")):
            selected, _pin, flip = netlist.through_buffers(netlist.pin(source, "A1"))
            if flip == 0 and netlist.input_pad_port(selected) == "rst_n":
                continue
        found.append(f"{name} (reset from {cell} {source})")
    return found


# the stitcher's list

# Lines read "chain position domain instance", position 0 next to the scan input. The
# database escapes brackets in instance names, which the netlist does not.
LIST_DOMAINS = {"core_clk": "core", "utopia_clk": "utopia", "spi_sclk": "spi", "latch": "lockup"}


def read_chain_list(path):
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            fields = line.split()
            if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
                raise TraceError(f"{path}:{number}: cannot read '{line}'")
            name = re.sub(r"\\(.)", r"\1", fields[3].lstrip("\\"))
            chains.setdefault(int(fields[0]), []).append((int(fields[1]), fields[2], name))
    for chain, entries in chains.items():
        entries.sort()
        if [position for position, _domain, _name in entries] != list(range(len(entries))):
            raise TraceError(f"{path}: the positions of chain {chain} are not 0 to {len(entries) - 1}")
    return chains


def compare(chain, traced, listed):
    listed_names = [name for _position, _domain, name in listed]
    traced_names = [name for _domain, name in traced]
    for index, (got, want) in enumerate(zip(traced_names, listed_names)):
        if got != want:
            return (f"chain {chain}: element {index} is {got} in the netlist and {want} in the list "
                    f"({len(traced_names)} against {len(listed_names)} elements)")
    if len(traced_names) != len(listed_names):
        return f"chain {chain}: {len(traced_names)} elements in the netlist, {len(listed_names)} in the list"
    for (domain, name), (_position, listed_domain, _name) in zip(traced, listed):
        if LIST_DOMAINS.get(domain) != listed_domain:
            return f"chain {chain}: {name} is on {domain} in the netlist and {listed_domain} in the list"
    return None


def trace_netlist(args):
    netlist = Netlist(args.netlist, args.top, kit_models())
    listed = read_chain_list(args.chains)

    problems = []
    summary = []
    on_chains = set()
    for chain in range(CHAINS):
        try:
            elements, parity = trace_chain(netlist, chain)
            domains, segments, domain_problems = check_domains(netlist, chain, elements)
            resets = uncontrolled_resets(netlist, elements)
        except TraceError as error:
            problems.append(str(error))
            summary.append({"chain": chain, "length": 0, "inverted": 0, "segments": []})
            continue
        problems += domain_problems
        mismatch = compare(chain, domains, listed.get(chain, []))
        if mismatch:
            problems.append(mismatch)
        for reset in resets:
            print(f"note: chain {chain}: {reset} may be reset during shift")
        flops = [name for kind, name in elements if kind == "flop"]
        on_chains.update(flops)
        summary.append({"chain": chain, "length": len(flops), "inverted": parity,
                        "segments": segments})
    for chain in sorted(set(listed) - set(range(CHAINS))):
        problems.append(f"the list names chain {chain}, which has no scan pins")

    scan_flops = {name for name, (cell, _c) in netlist.instances.items() if SCAN_FLOP.match(cell)}
    plain_flops = sorted(name for name, (cell, _c) in netlist.instances.items() if PLAIN_FLOP.match(cell))
    off_chains = sorted(scan_flops - on_chains)
    if off_chains:
        problems.append(f"{len(off_chains)} scan flops are on no chain, e.g. {off_chains[0]}")
    if plain_flops:
        problems.append(f"{len(plain_flops)} flops have no scan input, e.g. {plain_flops[0]}")

    for entry in summary:
        parts = ", ".join(f"{count} {root}" for root, count in entry["segments"])
        print(f"chain {entry['chain']}: {entry['length']} flops ({parts})"
              + (", inverted" if entry["inverted"] else ""))
    print(f"scan flops: {len(scan_flops)}, on chains: {len(on_chains)}")

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "chains.json"), "w") as handle:
        json.dump({"chains": summary, "problems": problems}, handle, indent=1)
    for problem in problems:
        print(f"FAIL {problem}")
    return 1 if problems else 0


# judging a shift run

def judge(args):
    with open(os.path.join(args.out, "chains.json")) as handle:
        summary = json.load(handle)["chains"]
    inputs = [[] for _ in range(CHAINS)]
    outputs = [[] for _ in range(CHAINS)]
    with open(args.dump) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 2:
                continue
            for chain in range(CHAINS):
                inputs[chain].append(fields[0][CHAINS - 1 - chain])
                outputs[chain].append(fields[1][CHAINS - 1 - chain])
    cycles = len(inputs[0])
    failed = 0
    for entry in summary:
        chain, length = entry["chain"], entry["length"]
        sent = "".join(inputs[chain])
        if entry["inverted"]:
            sent = sent.translate(str.maketrans("01", "10"))
        seen = "".join(outputs[chain])
        compared = seen[length:]
        expected = sent[:cycles - length]
        unknown = sum(1 for bit in compared if bit not in "01")
        wrong = sum(1 for got, want in zip(compared, expected) if got in "01" and got != want)
        measured = [delay for delay in range(1, cycles - MINIMUM_COMPARED)
                    if seen[delay:] == sent[:cycles - delay]]
        found = f"{measured[0]}" if measured else "none"
        verdict = "PASS" if length > 0 and not unknown and not wrong and measured == [length] else "FAIL"
        failed += verdict == "FAIL"
        print(f"{verdict} chain {chain}: length {length}, measured {found}, "
              f"{len(compared)} bits compared, {wrong} wrong, {unknown} unknown")
    print(f"{cycles} shift clocks")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    trace = commands.add_parser("trace")
    trace.add_argument("netlist")
    trace.add_argument("chains")
    trace.add_argument("--top", default="brodnica_ces")
    trace.add_argument("--out", required=True)
    run = commands.add_parser("judge")
    run.add_argument("dump")
    run.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        return trace_netlist(args) if args.command == "trace" else judge(args)
    except TraceError as error:
        print(f"FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
