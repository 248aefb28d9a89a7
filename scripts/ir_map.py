#!/usr/bin/env python3
"""Static IR drop map of a sign-off run, as a PNG.

Usage: scripts/ir_map.py SIGNOFF_OUT NET OUT.png [--die UM] [--size PX] [--vdd V]

Reads the sign-off's instance voltages (SIGNOFF_OUT/ir/NET.voltage.csv), bins the die into
SIZE x SIZE squares, and colours each square by the worst drop of the instances in it: dark
blue for none, through green and yellow, to red at the worst drop of the net. Squares without
an instance stay black. The worst drop and the scale are printed, since the picture carries no
text. A file without a voltage line, or a line that does not parse, is an error.
"""
import argparse
import csv
import struct
import sys
import zlib


def colour(f):
    """0..1 to RGB: blue, cyan, green, yellow, red."""
    stops = [(0.0, (20, 30, 140)), (0.25, (0, 170, 220)), (0.5, (40, 190, 60)),
             (0.75, (240, 220, 30)), (1.0, (220, 30, 30))]
    for (f0, c0), (f1, c1) in zip(stops, stops[1:]):
        if f <= f1:
            t = 0.0 if f1 == f0 else (f - f0) / (f1 - f0)
            return tuple(int(a + (b - a) * t) for a, b in zip(c0, c1))
    return stops[-1][1]


def write_png(path, rows):
    height = len(rows)
    width = len(rows[0])
    raw = b''.join(b'\x00' + bytes(v for px in row for v in px) for row in rows)

    def chunk(tag, data):
        body = tag + data
        return struct.pack('>I', len(data)) + body + struct.pack('>I', zlib.crc32(body) & 0xffffffff)

    with open(path, 'wb') as out:
        out.write(b'\x89PNG\r\n\x1a\n')
        out.write(chunk(b'IHDR', struct.pack('>IIBBBBB', width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b'IDAT', zlib.compress(raw, 9)))
        out.write(chunk(b'IEND', b''))


def main():
    ap = argparse.ArgumentParser()
    ap.add_argument('signoff_out')
    ap.add_argument('net')
    ap.add_argument('out')
    ap.add_argument('--die', type=float, default=3289.44, help='die width and height, um')
    ap.add_argument('--size', type=int, default=400, help='picture width and height, pixels')
    ap.add_argument('--vdd', type=float, default=1.2, help='nominal supply, V')
    args = ap.parse_args()

    path = f'{args.signoff_out}/ir/{args.net}.voltage.csv'
    n = args.size
    worst = [[None] * n for _ in range(n)]
    count = 0
    top = 0.0
    with open(path, newline='') as f:
        for line, row in enumerate(csv.DictReader(f), start=2):
            try:
                x = float(row['X location'])
                y = float(row['Y location'])
                v = float(row['Voltage'])
            except (KeyError, TypeError, ValueError):
                sys.exit(f'{path}:{line}: not a voltage line: {row}')
            drop = v if args.net.upper().startswith('VSS') else args.vdd - v
            i = min(n - 1, max(0, int(x / args.die * n)))
            j = min(n - 1, max(0, int((args.die - y) / args.die * n)))
            if worst[j][i] is None or drop > worst[j][i]:
                worst[j][i] = drop
            top = max(top, drop)
            count += 1
    if count == 0:
        sys.exit(f'{path}: no voltage line')
    scale = top if top > 0 else 1.0
    rows = [[(0, 0, 0) if d is None else colour(max(0.0, d) / scale) for d in r] for r in worst]
    write_png(args.out, rows)
    print(f'{args.net}: {count} instances, worst drop {top * 1000:.2f} mV '
          f'({top / args.vdd * 100:.3f}%), red = {scale * 1000:.2f} mV, blue = 0; written to {args.out}')


if __name__ == '__main__':
    main()
