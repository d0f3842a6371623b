#!/usr/bin/env python3
# ===========================================================================
# density_map.py  Cell density and routing overflow over the table
# ===========================================================================

import argparse
import re
import struct
import zlib

from layout_data import Def, Lef, turned_size

SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
SKIPPED = re.compile(r"(tapvpwrvgnd|fill|decap)")


def colour(density):
    # blue through green and yellow to red at full rows
    stops = [(0.0, (20, 20, 90)), (0.5, (30, 160, 60)), (0.8, (230, 210, 40)), (1.0, (220, 30, 30))]
    density = min(max(density, 0.0), 1.0)
    for (low, first), (high, second) in zip(stops, stops[1:]):
        if density <= high:
            share = (density - low) / (high - low)
            return tuple(int(a + (b - a) * share) for a, b in zip(first, second))
    return stops[-1][1]


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--congestion", help="global route congestion report")
    parser.add_argument("--bin", type=float, default=50.0)
    parser.add_argument("--png", required=True)
    args = parser.parse_args()

    layout = Def(args.layout)
    lef = Lef(args.lef)
    x0, y0, x1, y1 = layout.die
    columns = int((x1 - x0) / args.bin) + 1
    rows = int((y1 - y0) / args.bin) + 1
    area = [[0.0] * columns for _ in range(rows)]
    blocked = [[False] * columns for _ in range(rows)]
    row_area = [[0.0] * columns for _ in range(rows)]
    table = []

    # row area per bin, so that density is counted over placeable area only
    for rx, ry, rx1 in layout.rows:
        row = int((ry - y0) / args.bin)
        x = rx
        while x < rx1:
            column = int((x - x0) / args.bin)
            step = min(rx1, x0 + (column + 1) * args.bin) - x
            row_area[row][column] += step * 2.72
            x += step

    for name, (master, status, x, y, orient) in layout.components.items():
        if x is None or master not in lef.sizes:
            continue
        width, height = turned_size(orient, *lef.sizes[master])
        if master == SRAM:
            for row in range(int((y - y0) / args.bin), min(rows, int((y + height - y0) / args.bin) + 1)):
                for column in range(int((x - x0) / args.bin), min(columns, int((x + width - x0) / args.bin) + 1)):
                    blocked[row][column] = True
            continue
        if SKIPPED.search(master):
            continue
        area[int((y - y0) / args.bin)][int((x - x0) / args.bin)] += width * height
        if name.startswith("u_hazard_table."):
            table.append((x, y))

    density = [[area[r][c] / row_area[r][c] if row_area[r][c] > 0 else 0.0 for c in range(columns)]
               for r in range(rows)]
    filled = [density[r][c] for r in range(rows) for c in range(columns) if row_area[r][c] > args.bin * args.bin / 2]
    print("density: %d bins of %.0f um, mean %.2f, highest %.2f, %d bins above 0.80"
          % (len(filled), args.bin, sum(filled) / len(filled), max(filled), sum(value > 0.8 for value in filled)))

    # table extent: the middle 90% of its registers and gates
    xs = sorted(point[0] for point in table)
    ys = sorted(point[1] for point in table)
    box = (xs[len(xs) // 20], ys[len(ys) // 20], xs[-len(xs) // 20], ys[-len(ys) // 20])
    inside = [density[r][c] for r in range(rows) for c in range(columns)
              if row_area[r][c] > args.bin * args.bin / 2 and
              box[0] <= x0 + (c + 0.5) * args.bin <= box[2] and box[1] <= y0 + (r + 0.5) * args.bin <= box[3]]
    print("table: %d cells, middle 90%% in %.0f-%.0f x %.0f-%.0f um, density mean %.2f, highest %.2f"
          % (len(table), box[0], box[2], box[1], box[3], sum(inside) / len(inside), max(inside)))

    if args.congestion:
        with open(args.congestion) as handle:
            text = handle.read()
        total = 0
        over_table = 0
        cells = 0
        for match in re.finditer(r"congestion:(\d+)\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text):
            overflow = int(match.group(1))
            cx = (float(match.group(2)) + float(match.group(4))) / 2
            cy = (float(match.group(3)) + float(match.group(5))) / 2
            total += overflow
            if box[0] <= cx <= box[2] and box[1] <= cy <= box[3]:
                over_table += overflow
                cells += 1
        print("overflow: %d tracks in the report, %d of them over the table in %d routing cells"
              % (total, over_table, cells))

    scale = 8
    pixels = []
    for r in reversed(range(rows)):
        line = []
        for c in range(columns):
            if blocked[r][c] and density[r][c] == 0.0:
                pixel = (90, 90, 90)
            elif row_area[r][c] == 0.0:
                pixel = (0, 0, 0)
            else:
                pixel = colour(density[r][c])
            line.extend([pixel] * scale)
        pixels.extend([line] * scale)
    write_png(args.png, pixels, columns * scale, rows * scale)


if __name__ == "__main__":
    main()
