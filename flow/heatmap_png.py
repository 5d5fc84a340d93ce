#!/usr/bin/env python3
"""Render a heat map dumped by OpenROAD (x0,y0,x1,y1,value) as a small PNG."""
import csv
import subprocess
import sys

source, target = sys.argv[1], sys.argv[2]
rows = []
with open(source) as handle:
    for x0, y0, x1, y1, value in list(csv.reader(handle))[1:]:
        rows.append((float(x0), float(y0), float(x1), float(y1), float(value)))

width = max(r[2] for r in rows)
height = max(r[3] for r in rows)
# average over 2 um tiles, drawn 3 pixels to the tile
tile = 2.0
zoom = 3
columns, lines = int(width / tile) + 1, int(height / tile) + 1
sums = [[0.0] * columns for _ in range(lines)]
counts = [[0] * columns for _ in range(lines)]
for x0, y0, x1, y1, value in rows:
    x, y = int((x0 + x1) / 2 / tile), int((y0 + y1) / 2 / tile)
    sums[lines - 1 - y][x] += value
    counts[lines - 1 - y][x] += 1
pixels = []
for sum_line, count_line in zip(sums, counts):
    line = [s / c if c else 0.0 for s, c in zip(sum_line, count_line)]
    line = [v for v in line for _ in range(zoom)]
    pixels.extend([line] * zoom)
columns, lines = columns * zoom, lines * zoom


def colour(value):
    # blue below 50%, through green and yellow to red at 100% and above
    level = min(max(value / 100.0, 0.0), 1.0)
    if level < 0.5:
        return (0, int(255 * level * 2), int(255 * (1 - level * 2)))
    return (int(255 * (level - 0.5) * 2), int(255 * (1 - (level - 0.5) * 2)), 0)


ppm = target + ".ppm"
with open(ppm, "w") as out:
    out.write(f"P3\n{columns} {lines}\n255\n")
    for line in pixels:
        out.write(" ".join("%d %d %d" % colour(v) for v in line) + "\n")
subprocess.run(["convert", ppm, target], check=True)
subprocess.run(["rm", ppm], check=True)
print(f"{target}: {len(rows)} bins, peak {max(r[4] for r in rows):.0f}%")
