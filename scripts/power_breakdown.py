#!/usr/bin/env python3
"""Break the sign-off's power down by kind of cell and by unit.

Reads the per-instance table that the sign-off's power check writes (power/instances.tsv in
its output folder: instance, cell, internal_w, switching_w, leakage_w, total_w) and prints
the total of each group in mW. With two tables (for example the workload's peak window and
the BIST window) it prints both columns and their ratio.

Kinds come from the cell's name: SRAM, pad, flop, clock gate, delay, buffer or inverter,
decap or fill, and other logic. Buffers and inverters whose instance names the clock-tree step
gives (clkbuf_, clkload, line_sync_clk_) count as the clock tree. Units come from the
instance's hierarchical name, to the depth given by --depth (u_core.u_rx at depth 2); the
clock tree is a unit of its own, and the synthesized logic cells and the repair buffers have
flat names (_123456_, wire123) and count as "(flat logic)". The clock tree is also broken
down by the clock net that each of its buffers serves, which the tree step writes into the
buffer's name (clkbuf_3_5_0_NET).

A line that does not parse, a missing column or an empty table is an error.
"""

import argparse
import re
import sys
from collections import defaultdict

CLOCK_TREE_NAME = re.compile(r"^(clkbuf_|clkload|line_sync_clk_)")


def kind_of(inst, cell):
    if cell.startswith("RM_IHPSG13"):
        return "sram"
    if cell.startswith("sg13g2_IOPad"):
        return "pad"
    base = cell[len("sg13g2_"):] if cell.startswith("sg13g2_") else cell
    if re.match(r"^(s?dfr|s?dfrbp|sdfrbp|dfrbp|sdfbb|dfrbpq|sdfrbpq|dllrq|dlhq|dllq)", base):
        return "flop"
    if re.match(r"^s?lgcp", base):
        return "clock gate"
    if base.startswith("dlygate"):
        return "delay"
    if re.match(r"^(buf|inv)_", base):
        return "clock tree" if CLOCK_TREE_NAME.match(inst) else "buffer or inverter"
    if re.match(r"^(decap|fill|antennanp|tiehi|tielo)", base):
        return "decap, fill, tie, diode"
    return "other logic"


def unit_of(inst, kind, depth):
    # Hierarchical names use '.' between levels; a macro's pin suffix follows '/'.
    if kind == "clock tree":
        return "(clock tree)"
    name = inst.split("/")[0]
    if "." not in name:
        return "(flat logic)"
    parts = name.split(".")
    keep = [re.sub(r"\[\d+\]", "[*]", p) for p in parts[:depth]]
    if len(parts) <= depth:
        keep = keep[:-1] or keep
    return ".".join(keep)


def read_table(path):
    rows = []
    with open(path) as f:
        header = f.readline().rstrip("\n").split("\t")
        need = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != need:
            sys.exit(f"{path}: header {header} is not {need}")
        for n, line in enumerate(f, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"{path}:{n}: {len(fields)} fields, not 6")
            try:
                values = [float(x) for x in fields[2:]]
            except ValueError:
                sys.exit(f"{path}:{n}: a power figure does not parse")
            rows.append((fields[0], fields[1], *values))
    if not rows:
        sys.exit(f"{path}: no instances")
    return rows


def clock_net_of(inst):
    # clkbuf_<level>_<index>_<n>_<net>, clkbuf_<level>_<index>__f_<net>, clkbuf_leaf_<n>_<net>,
    # clkbuf_<n>_<net> (a one-buffer tree), clkbuf_regs_<n>_<net>
    m = re.match(r"^clkbuf_(?:leaf_\d+_|\d+_\d+_(?:\d+_|_f_)|regs_\d+_|\d+_)(.+)$", inst)
    if m:
        return re.sub(r"\[\d+\]", "[*]", m.group(1))
    if inst.startswith("clkload"):
        return "(clkload: the tree's dummy loads)"
    if inst.startswith("line_sync_clk_"):
        return "(line synchronizer branches)"
    sys.exit(f"clock-tree buffer {inst}: no clock net in its name")


def groups(rows, depth):
    by_kind = defaultdict(float)
    by_unit = defaultdict(float)
    by_clock = defaultdict(float)
    by_sram = defaultdict(float)
    total = 0.0
    for inst, cell, _i, _s, _l, tot in rows:
        kind = kind_of(inst, cell)
        by_kind[kind] += tot
        by_unit[unit_of(inst, kind, depth)] += tot
        if kind == "clock tree":
            by_clock[clock_net_of(inst)] += tot
        if kind == "sram":
            by_sram[inst] += tot
        total += tot
    return by_kind, by_unit, by_clock, by_sram, total


def show(title, tables, labels):
    keys = sorted(set().union(*[t.keys() for t in tables]),
                  key=lambda k: -max(t.get(k, 0.0) for t in tables))
    print(title)
    head = f"  {'':54s}" + "".join(f"{l:>14s}" for l in labels)
    if len(tables) == 2:
        head += f"{'ratio':>9s}"
    print(head)
    for k in keys:
        vals = [t.get(k, 0.0) * 1e3 for t in tables]
        line = f"  {k:54s}" + "".join(f"{v:14.3f}" for v in vals)
        if len(tables) == 2:
            line += f"{(vals[1] / vals[0]) if vals[0] else float('inf'):9.2f}"
        print(line)


def main():
    ap = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    ap.add_argument("tables", nargs="+", help="power/instances.tsv of one or two sign-off runs")
    ap.add_argument("--labels", nargs="+", help="column names (default: the file names)")
    ap.add_argument("--depth", type=int, default=2, help="hierarchy depth of the units")
    args = ap.parse_args()
    if len(args.tables) > 2:
        sys.exit("one or two tables")
    labels = args.labels or args.tables
    if len(labels) != len(args.tables):
        sys.exit("one label per table")
    results = [groups(read_table(p), args.depth) for p in args.tables]
    print("mW, total: " + ", ".join(f"{l} {r[4] * 1e3:.3f}" for l, r in zip(labels, results)))
    show("by kind of cell", [r[0] for r in results], labels)
    show("by unit (hierarchical names)", [r[1] for r in results], labels)
    show("clock tree by the net that it buffers", [r[2] for r in results], labels)
    show("SRAMs", [r[3] for r in results], labels)


if __name__ == "__main__":
    main()
