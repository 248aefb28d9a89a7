#!/usr/bin/env python3
"""Scan capture patterns, their expected unload from the cells' Liberty functions, and the judge."""

import argparse
import itertools
import json
import os
import random
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_chains  # noqa: E402

X = 2
CHAINS = scan_chains.CHAINS
DEFAULT_SEED = 2718

# held inputs, in the order of a vector line after scan_en and line_rx_data
HELD = [
    ("utp_in_data", 8),
    ("utp_in_soc", 1),
    ("utp_in_enb_n", 1),
    ("utp_out_enb_n", 1),
    ("spi_cs_n", 1),
    ("spi_mosi", 1),
    ("line_rx_clk", 8),
    ("line_rx_sync", 8),
]
# spi_cs_n stays high because it resets the SPI slave in functional mode. The clocks other
# than core_clk stay low, and rst_n and test_mode high, as in the shift test.
FIXED = {"spi_cs_n": 1, "utopia_clk": 0, "spi_sclk": 0, "rst_n": 1, "test_mode": 1}


# Liberty

def liberty_files():
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    return [
        os.path.join(kit, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib"),
        os.path.join(kit, "sg13g2_io", "lib", "sg13g2_io_typ_1p2V_3p3V_25C.lib"),
    ]


def read_liberty(paths):
    """Cells with their pins' directions and functions and their ff, latch and statetable groups."""
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = text.replace("\\\n", " ")
        stack = []
        for line in text.splitlines():
            line = line.strip()
            group = re.match(r"(\w+)\s*\(([^)]*)\)\s*\{", line)
            if group:
                kind, name = group.group(1), group.group(2).strip().strip('"')
                record = {"kind": kind, "name": name}
                if kind == "cell":
                    record.update(pins={}, ff=None, latch=None, statetable=None)
                    cells[name] = record
                elif stack and stack[-1]["kind"] == "cell":
                    cell = stack[-1]
                    if kind == "pin":
                        cell["pins"][name] = record
                    elif kind in ("ff", "latch"):
                        cell[kind] = record
                    elif kind == "statetable":
                        record["columns"] = [part.strip().strip('"') for part in name.split(",")]
                        cell["statetable"] = record
                stack.append(record)
                line = line[group.end():]
            attribute = re.match(r"(\w+)\s*:\s*(.*?)\s*;", line)
            if attribute and stack:
                stack[-1][attribute.group(1)] = attribute.group(2).strip('"').strip()
            stack_depth = line.count("}") - (line.count("{") if not group else 0)
            for _ in range(max(stack_depth, 0)):
                if stack:
                    stack.pop()
    return cells


# Liberty boolean functions

def tokenize(expression):
    return re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]", expression)


class Expression:
    """Recursive descent over + |, then * & and juxtaposition, then ^, then ! and '."""

    def __init__(self, text):
        self.tokens = tokenize(text)
        self.position = 0
        self.tree = self.parse_or()
        if self.position != len(self.tokens):
            raise ValueError(f"cannot parse '{text}'")
        self.names = sorted(set(token for token in self.tokens if re.match(r"[A-Za-z_]", token)))

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse_or(self):
        node = self.parse_and()
        while self.peek() in ("+", "|"):
            self.take()
            node = ("or", node, self.parse_and())
        return node

    def parse_and(self):
        node = self.parse_xor()
        while True:
            token = self.peek()
            if token in ("*", "&"):
                self.take()
            elif token is None or token in ("+", "|", ")", "^", "'"):
                return node
            node = ("and", node, self.parse_xor())

    def parse_xor(self):
        node = self.parse_unary()
        while self.peek() == "^":
            self.take()
            node = ("xor", node, self.parse_unary())
        return node

    def parse_unary(self):
        if self.peek() == "!":
            self.take()
            node = ("not", self.parse_unary())
        else:
            node = self.parse_atom()
        while self.peek() == "'":
            self.take()
            node = ("not", node)
        return node

    def parse_atom(self):
        token = self.take()
        if token == "(":
            node = self.parse_or()
            if self.take() != ")":
                raise ValueError("unbalanced parenthesis")
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        if token is None or not re.match(r"[A-Za-z_]", token):
            raise ValueError(f"unexpected '{token}'")
        return ("name", token)

    def binary(self, values, node=None):
        node = self.tree if node is None else node
        operator = node[0]
        if operator == "const":
            return node[1]
        if operator == "name":
            return values[node[1]]
        if operator == "not":
            return 1 - self.binary(values, node[1])
        left = self.binary(values, node[1])
        right = self.binary(values, node[2])
        if operator == "and":
            return left & right
        if operator == "or":
            return left | right
        return left ^ right


class TernaryFunction:
    """A boolean function over 0, 1 and X, exact at the cell: X only where the inputs' X decides."""

    def __init__(self, names, binary):
        self.names = names
        self.binary = binary
        self.memo = {}

    def __call__(self, values):
        key = tuple(values)
        if key in self.memo:
            return self.memo[key]
        unknown = [index for index, value in enumerate(key) if value == X]
        results = set()
        trial = list(key)
        for choice in itertools.product((0, 1), repeat=len(unknown)):
            for index, bit in zip(unknown, choice):
                trial[index] = bit
            results.add(self.binary(dict(zip(self.names, trial))))
            if len(results) > 1:
                break
        result = results.pop() if len(results) == 1 else X
        self.memo[key] = result
        return result


def ternary(text, extra_names=()):
    expression = Expression(text)
    names = sorted(set(expression.names) | set(extra_names))
    return TernaryFunction(names, expression.binary)


def statetable_next(table_record, clock_pin, clock_level):
    """The internal node of a clock gate's statetable with its clock held at one level."""
    inputs = table_record["columns"][0].split()
    rows = []
    for row in table_record["table"].split(","):
        fields = [field.split() for field in row.split(":")]
        rows.append((fields[0], fields[2][0]))
    others = [pin for pin in inputs if pin != clock_pin]
    level = "H" if clock_level else "L"

    def binary(values):
        for pattern, result in rows:
            if all(want == "-" or want == ("H" if (values[pin] if pin != clock_pin else clock_level) else "L")
                   for pin, want in zip(inputs, pattern)) and pattern[inputs.index(clock_pin)] in ("-", level):
                if result in ("H", "L"):
                    return 1 if result == "H" else 0
                raise ValueError(f"statetable row {pattern} holds its state with {clock_pin} at {level}")
        raise ValueError(f"no statetable row for {values}")

    return TernaryFunction(others, binary)


# cell models for the evaluator

class CellModel:
    def __init__(self, record):
        pins = record["pins"]
        self.inputs = [pin for pin, data in pins.items() if data.get("direction") == "input"]
        self.kind = "combinational"
        if record["ff"]:
            self.kind = "flop"
            ff = record["ff"]
            self.state_names = [part.strip() for part in ff["name"].split(",")]
            self.state = {key: ternary(ff[key]) for key in ("clocked_on", "next_state", "clear", "preset") if key in ff}
        elif record["latch"]:
            self.kind = "latch"
        elif record["statetable"]:
            self.kind = "clock_gate"
            clock_pin = next(pin for pin, data in pins.items() if data.get("clock_gate_clock_pin") == "true")
            self.enable = statetable_next(record["statetable"], clock_pin, 0)
            self.internal = record["statetable"]["columns"][1].split()[0]
        self.outputs = {}
        for pin, data in pins.items():
            text = data.get("function") or data.get("state_function")
            if data.get("direction") == "output" and text is not None:
                self.outputs[pin] = ternary(text)


# the netlist as a levelized evaluator

class Evaluator:
    def __init__(self, netlist, models):
        instances = netlist.instances
        self.aliases = netlist.aliases
        self.instances = instances
        self.models = models
        self.unmodelled = {}
        self.driver = {}
        self.flops = []
        self.latches = []
        combinational = []
        for name, (cell, connections) in instances.items():
            model = models.get(cell)
            if model is None:
                self.unmodelled[cell] = self.unmodelled.get(cell, 0) + 1
                continue
            for pin in model.outputs:
                if pin in connections:
                    self.driver[self.resolve(connections[pin])] = name
            if model.kind == "flop":
                self.flops.append(name)
            elif model.kind == "latch":
                self.latches.append(name)
            else:
                combinational.append(name)
        self.order = self.levelize(combinational)

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net

    def pin_net(self, name, pin):
        connections = self.instances[name][1]
        return self.resolve(connections[pin]) if pin in connections else None

    def levelize(self, names):
        """Combinational cells in an order where every driver comes before its loads."""
        pending = {}
        loads = {}
        for name in names:
            cell, _connections = self.instances[name]
            model = self.models[cell]
            count = 0
            for pin in model.inputs:
                net = self.pin_net(name, pin)
                source = self.driver.get(net) if net else None
                if source is not None and self.models[self.instances[source][0]].kind in ("combinational", "clock_gate"):
                    loads.setdefault(source, []).append(name)
                    count += 1
            pending[name] = count
        ready = [name for name, count in pending.items() if count == 0]
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for load in loads.get(name, []):
                pending[load] -= 1
                if pending[load] == 0:
                    ready.append(load)
        if len(order) != len(names):
            stuck = sorted(name for name, count in pending.items() if count > 0)
            raise scan_chains.TraceError(f"{len(stuck)} combinational cells sit on a loop, e.g. {stuck[0]}")
        return order

    def value(self, values, net):
        if net is None:
            return X
        if net in ("1'b0", "1'h0"):
            return 0
        if net in ("1'b1", "1'h1"):
            return 1
        return values.get(net, X)

    def evaluate(self, ports, state, enables=None):
        """Every net with the flops at their state; enables, when given, hold the clock gates' latches."""
        values = dict(ports)
        for name in self.flops:
            cell, connections = self.instances[name]
            model = self.models[cell]
            stored = state.get(name, X)
            for pin, function in model.outputs.items():
                if pin in connections:
                    values[self.resolve(connections[pin])] = self.flop_output(model, function, stored)
        latched = {}
        for name in self.order:
            cell, connections = self.instances[name]
            model = self.models[cell]
            inputs = {pin: self.value(values, self.pin_net(name, pin)) for pin in model.inputs}
            if model.kind == "clock_gate":
                if enables is None:
                    internal = model.enable([inputs[pin] for pin in model.enable.names])
                else:
                    internal = enables[name]
                latched[name] = internal
                inputs[model.internal] = internal
            for pin, function in model.outputs.items():
                if pin in connections:
                    values[self.resolve(connections[pin])] = function([inputs.get(arg, X) for arg in function.names])
        return values, latched

    @staticmethod
    def flop_output(model, function, stored):
        true_name, complement_name = model.state_names
        environment = {true_name: stored, complement_name: X if stored == X else 1 - stored}
        return function([environment.get(arg, X) for arg in function.names])

    def capture(self, ports, state):
        """Flop states after one rising edge of core_clk, from the low phase before it."""
        low_ports = dict(ports, core_clk=0)
        high_ports = dict(ports, core_clk=1)
        low, enables = self.evaluate(low_ports, state)
        high, _ = self.evaluate(high_ports, state, enables)
        result = {}
        counts = {"clocked": 0, "held": 0, "unknown_clock": 0, "raced": 0}
        for name in self.flops:
            cell, _connections = self.instances[name]
            model = self.models[cell]
            functions = model.state

            def pins_of(values, function):
                return [self.value(values, self.pin_net(name, pin)) for pin in function.names]

            clock_low = functions["clocked_on"](pins_of(low, functions["clocked_on"]))
            clock_high = functions["clocked_on"](pins_of(high, functions["clocked_on"]))
            old = state.get(name, X)
            next_state = functions["next_state"](pins_of(low, functions["next_state"]))
            if pins_of(low, functions["next_state"]) != pins_of(high, functions["next_state"]):
                next_state = X
                counts["raced"] += 1
            if (clock_low, clock_high) == (0, 1):
                new = next_state
                counts["clocked"] += 1
            elif clock_low == clock_high and clock_low != X or (clock_low, clock_high) == (1, 0):
                new = old
                counts["held"] += 1
            else:
                new = next_state if next_state == old else X
                counts["unknown_clock"] += 1
            clear = functions["clear"](pins_of(low, functions["clear"])) if "clear" in functions else 0
            preset = functions["preset"](pins_of(low, functions["preset"])) if "preset" in functions else 0
            if clear != 0 and preset != 0:
                new = X
            elif clear == 1 or preset == 1:
                new = preset
            elif clear == X and new != 0 or preset == X and new != 1:
                new = X
            result[name] = new
        return result, counts


# chains with the inversion from each flop to its scan-out pin

def trace_chains(netlist):
    chains = []
    for chain in range(CHAINS):
        elements, total = scan_chains.trace_chain(netlist, chain)
        # inversion from each element's output to the next element's scan input, then to the pin
        out_parity = [0] * len(elements)
        pad = netlist.output_pad(scan_chains.SCAN_OUT.format(chain))
        mux, _pin, parity = netlist.through_buffers(netlist.pin(pad, "c2p"))
        net = netlist.pin(mux, "A1")
        for index in range(len(elements) - 1, -1, -1):
            kind, name = elements[index]
            driver, pin, flip = netlist.through_buffers(net)
            if driver != name:
                raise scan_chains.TraceError(f"chain {chain}: retrace reached {driver}, not {name}")
            parity ^= flip ^ (pin == "Q_N")
            out_parity[index] = parity
            net = netlist.pin(name, "SCD" if kind == "flop" else "D")
        flops = [(name, out_parity[index]) for index, (kind, name) in enumerate(elements) if kind == "flop"]
        chains.append({"chain": chain, "inverted": total,
                       "flops": [{"name": name, "out": out, "in": total ^ out} for name, out in flops]})
    return chains


# patterns and vectors

def held_bits(held):
    return " ".join(format(held[port], f"0{width}b") for port, width in HELD)


def make_patterns(chains, count, seed):
    generator = random.Random(seed)
    length = max(len(chain["flops"]) for chain in chains)
    # one pattern more than asked, whose shift fills the last unload
    patterns = []
    for _ in range(count + 1):
        shift = [[generator.getrandbits(1) for _ in range(length)] for _ in range(CHAINS)]
        held = {port: generator.getrandbits(width) for port, width in HELD}
        held.update({port: value for port, value in FIXED.items() if port in held})
        capture_in = generator.getrandbits(CHAINS)
        patterns.append({"shift": shift, "held": held, "capture_in": capture_in})
    return length, patterns


def write_vectors(path, length, patterns):
    with open(path, "w") as handle:
        for index, pattern in enumerate(patterns):
            held = held_bits(pattern["held"])
            for cycle in range(length):
                bits = "".join(str(pattern["shift"][chain][cycle]) for chain in reversed(range(CHAINS)))
                handle.write(f"1 {bits} {held}\n")
            if index < len(patterns) - 1:
                handle.write(f"0 {pattern['capture_in']:08b} {held}\n")


def loaded_state(chains, length, pattern):
    state = {}
    for chain in chains:
        flops = chain["flops"]
        for position, flop in enumerate(flops):
            state[flop["name"]] = pattern["shift"][chain["chain"]][length - 1 - position] ^ flop["in"]
    return state


def port_values(pattern):
    ports = dict(FIXED)
    ports["scan_en"] = 0
    for port, width in HELD:
        value = pattern["held"][port]
        if width == 1:
            ports[port] = value
        else:
            for bit in range(width):
                ports[f"{port}[{bit}]"] = (value >> bit) & 1
    for bit in range(CHAINS):
        ports[f"line_rx_data[{bit}]"] = (pattern["capture_in"] >> bit) & 1
    return ports


def prepare(args):
    models = {name: CellModel(record) for name, record in read_liberty(liberty_files()).items()}
    netlist = scan_chains.Netlist(args.netlist, args.top, scan_chains.kit_models())
    chains = trace_chains(netlist)
    evaluator = Evaluator(netlist, models)
    on_chains = {flop["name"] for chain in chains for flop in chain["flops"]}
    if set(evaluator.flops) != on_chains:
        print(f"CAPTURE FAIL: {len(set(evaluator.flops) ^ on_chains)} flops differ between the chains and the netlist")
        return 1

    length, patterns = make_patterns(chains, args.patterns, args.seed)
    os.makedirs(args.out, exist_ok=True)
    write_vectors(os.path.join(args.out, "vectors.txt"), length, patterns)

    expected = []
    totals = {"clocked": 0, "held": 0, "unknown_clock": 0, "raced": 0}
    changed = 0
    for index in range(args.patterns):
        state = loaded_state(chains, length, patterns[index])
        captured, counts = evaluator.capture(port_values(patterns[index]), state)
        for key in totals:
            totals[key] += counts[key]
        changed += sum(1 for name, value in captured.items() if value != X and value != state[name])
        unload = []
        for chain in chains:
            bits = []
            for flop in reversed(chain["flops"]):
                value = captured[flop["name"]]
                bits.append("x" if value == X else str(value ^ flop["out"]))
            unload.append("".join(bits))
        expected.append(unload)

    with open(os.path.join(args.out, "expected.json"), "w") as handle:
        json.dump({"length": length, "patterns": args.patterns, "seed": args.seed, "unload": expected}, handle,
                  indent=1)
    unknown_outputs = sum(evaluator.unmodelled.values())
    print(f"capture model: {len(evaluator.flops)} flops, {len(evaluator.order)} combinational cells, "
          f"{len(evaluator.latches)} latches, {unknown_outputs} cells without a Liberty function "
          f"({', '.join(f'{count} {cell}' for cell, count in sorted(evaluator.unmodelled.items()))}), outputs taken as X")
    print(f"capture model: over {args.patterns} patterns, {totals['clocked']} flop captures clocked, "
          f"{totals['held']} held by their clock gate, {totals['unknown_clock']} with an unknown clock, "
          f"{totals['raced']} with data that follows the clock; {changed} known captures differ from the loaded bit")
    unknown = sum(bits.count("x") for unload in expected for bits in unload)
    total = sum(len(bits) for unload in expected for bits in unload)
    print(f"capture model: {total - unknown} captured bits known, {unknown} unknown (X) and left out")
    return 0


# judging the capture run

def judge(args):
    with open(os.path.join(args.out, "expected.json")) as handle:
        expected = json.load(handle)
    length = expected["length"]
    seen = []
    with open(args.dump) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 2:
                seen.append(fields[1])
    needed = expected["patterns"] * (length + 1) + length
    if len(seen) != needed:
        print(f"CAPTURE FAIL: {len(seen)} cycles in {args.dump}, expected {needed}")
        return 1

    compared = wrong = unknown = excluded = 0
    examples = []
    for pattern, unload in enumerate(expected["unload"]):
        capture_cycle = pattern * (length + 1) + length
        for chain, bits in enumerate(unload):
            for shift, want in enumerate(bits):
                got = seen[capture_cycle + 1 + shift][CHAINS - 1 - chain]
                if want == "x":
                    excluded += 1
                    continue
                compared += 1
                if got not in "01":
                    unknown += 1
                elif got != want:
                    wrong += 1
                else:
                    continue
                if len(examples) < 10:
                    position = len(bits) - 1 - shift
                    examples.append(f"pattern {pattern} chain {chain} position {position}: got {got}, expected {want}")
    for example in examples:
        print(f"mismatch {example}")
    verdict = "PASS" if compared and not wrong and not unknown else "FAIL"
    print(f"CAPTURE {verdict}: {expected['patterns']} patterns, {compared} captured bits compared, {wrong} wrong, "
          f"{unknown} unknown in the simulation, {excluded} left out for an unknown expectation")
    return 0 if verdict == "PASS" else 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    prepare_command = commands.add_parser("prepare")
    prepare_command.add_argument("netlist")
    prepare_command.add_argument("--top", default="brodnica_ces")
    prepare_command.add_argument("--patterns", type=int, default=2)
    prepare_command.add_argument("--seed", type=int, default=DEFAULT_SEED)
    prepare_command.add_argument("--out", required=True)
    judge_command = commands.add_parser("judge")
    judge_command.add_argument("dump")
    judge_command.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        return prepare(args) if args.command == "prepare" else judge(args)
    except (scan_chains.TraceError, ValueError, KeyError) as error:
        print(f"CAPTURE FAIL: {type(error).__name__} {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
