#!/usr/bin/env python3
"""SRAM access power of a sign-off run, counted from the wrappers' enable registers.

Usage: scripts/sram_access_power.py SIGNOFF_OUT

The sign-off's power takes each SRAM pin's probability as independent of the others, but
A_REN is A_MEN & ~A_WEN here, so its read and write states come out far too rare. We count
reads and writes from mem_en_q and mem_we_q and price them with the A_CLK energies of the
SRAM views that the sign-off used.
"""
import glob
import re
import sys


def clk_energies(lib_text):
    """Cell name -> {(men, wen, ren): rise energy in pJ} for pin A_CLK."""
    cells = {}
    for m in re.finditer(r'cell\((\w+)\)', lib_text):
        name = m.group(1)
        start = lib_text.find('pin(A_CLK)', m.end())
        end = lib_text.find('pin(A_DIN', start)
        if start < 0 or end < 0:
            raise SystemExit(f'no A_CLK pin block in {name}')
        table = {}
        block = lib_text[start:end]
        for w in re.finditer(r'when\s*:\s*"([^"]+)"\s*;\s*rise_power\("scalar"\)\s*\{\s*values\s*\(([-\d.]+)\)',
                             block):
            bits = []
            for pin in ('A_MEN', 'A_WEN', 'A_REN'):
                neg = re.search(r'!\s*' + pin + r'\b', w.group(1))
                bits.append(0 if neg else 1)
            table[tuple(bits)] = float(w.group(2))
        if (1, 1, 0) not in table or (1, 0, 1) not in table:
            raise SystemExit(f'{name}: no write or read energy on A_CLK')
        cells[name] = table
    return cells


def main():
    if len(sys.argv) != 2:
        raise SystemExit(__doc__)
    out = sys.argv[1]
    libs = sorted(glob.glob(f'{out}/power/macro*.lib'))
    if not libs:
        raise SystemExit(f'no SRAM views in {out}/power')
    energies = {}
    for lib in libs:
        energies.update(clk_energies(open(lib).read()))

    clock_hz = None
    prob = {}
    pat = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    for line in open(f'{out}/activity/activity.tcl'):
        m = pat.match(line)
        if not m:
            continue
        name = m.group(1).replace('\\', '')
        if name == 'core_clk':
            clock_hz = float(m.group(2)) / 2
        elif re.search(r'\.mem_(en|we)_q\$[^.]*\.Q$', name):
            prob[name] = float(m.group(3))
    if clock_hz is None:
        raise SystemExit('no core_clk activity')

    rows = []
    for line in open(f'{out}/power/instances.tsv'):
        f = line.rstrip('\n').split('\t')
        if len(f) == 6 and f[1] in energies:
            rows.append((f[0], f[1], float(f[2])))
    if len(rows) != 12:
        raise SystemExit(f'{len(rows)} SRAM instances in instances.tsv, 12 expected')

    total_expected = total_tool = 0.0
    print(f'core clock {clock_hz / 1e6:.2f} MHz')
    print('instance\taccesses/s\twrites/s\texpected_uW\tsignoff_internal_uW')
    for inst, cell, tool_w in rows:
        wrapper = inst.rsplit('/', 1)[0]
        en = [p for n, p in prob.items() if n.startswith(wrapper + '.mem_en_q')]
        we = [p for n, p in prob.items() if n.startswith(wrapper + '.mem_we_q')]
        if len(en) != 1 or len(we) != 1:
            raise SystemExit(f'{inst}: enable registers not found in the activity')
        writes = we[0] * clock_hz
        reads = max(en[0] - we[0], 0.0) * clock_hz
        e = energies[cell]
        watts = (writes * e[(1, 1, 0)] + reads * e[(1, 0, 1)]) * 1e-12
        total_expected += watts
        total_tool += tool_w
        print(f'{inst}\t{writes + reads:.4g}\t{writes:.4g}\t{watts * 1e6:.1f}\t{tool_w * 1e6:.1f}')
    print(f'FIGURE sram_access_power_mw {total_expected * 1e3:.3f}')
    print(f'FIGURE sram_signoff_internal_mw {total_tool * 1e3:.3f}')


if __name__ == '__main__':
    main()
