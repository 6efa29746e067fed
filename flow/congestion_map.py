#!/usr/bin/env python3
"""Draw global-route overflow over the macros of a level: congestion_map.py REPORT DEF PNG."""

import re
import subprocess
import sys

report_path, def_path, png_path = sys.argv[1:4]
scale = 2.0  # pixels per um

with open(def_path) as handle:
    text = handle.read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
x0, y0, x1, y1 = (float(v) / units for v in re.search(
    r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups())
width, height = int((x1 - x0) * scale) + 1, int((y1 - y0) * scale) + 1

# macros and blocks, from the components that are FIXED
macros = []
lef_sizes = {}
for match in re.finditer(r"^\s*- (\S+) (\S+) \+ FIXED \( (-?\d+) (-?\d+) \) (\S+)", text, re.M):
    macros.append((match.group(2), float(match.group(3)) / units, float(match.group(4)) / units, match.group(5)))

image = [[(0, 0, 0)] * width for _ in range(height)]


def paint(x, y, colour):
    column, row = int((x - x0) * scale), height - 1 - int((y - y0) * scale)
    if 0 <= column < width and 0 <= row < height:
        image[row][column] = colour


# overflowing gcell edges, brighter for more tracks over
with open(report_path) as handle:
    report = handle.read()
pattern = re.compile(r"violation type: (\w+) congestion.*?congestion:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", re.S)
total = 0
for kind, over, left, bottom, right, top in pattern.findall(report):
    over = int(over)
    total += over
    level = min(255, 80 + 40 * over)
    colour = (level, 0, 0) if kind == "Horizontal" else (level, level // 2, 0)
    x = float(left)
    while x < float(right):
        y = float(bottom)
        while y < float(top):
            paint(x, y, colour)
            y += 1 / scale
        x += 1 / scale

# die edge and block outlines in grey, from the sizes that the LEF files give
for path in sys.argv[4:]:
    with open(path) as handle:
        for name, size_x, size_y in re.findall(r"^MACRO (\S+)\s.*?SIZE ([\d.]+) BY ([\d.]+)", handle.read(), re.S | re.M):
            lef_sizes[name] = (float(size_x), float(size_y))
for master, left, bottom, orientation in macros:
    if master not in lef_sizes:
        continue
    size_x, size_y = lef_sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        size_x, size_y = size_y, size_x
    for step in range(int(size_x * scale)):
        paint(left + step / scale, bottom, (128, 128, 128))
        paint(left + step / scale, bottom + size_y, (128, 128, 128))
    for step in range(int(size_y * scale)):
        paint(left, bottom + step / scale, (128, 128, 128))
        paint(left + size_x, bottom + step / scale, (128, 128, 128))

header = f"P6 {width} {height} 255\n".encode()
body = bytes(value for row in image for pixel in row for value in pixel)
subprocess.run(["magick", "ppm:-", png_path], input=header + body, check=True)
print(f"congestion map: {total} tracks over capacity, drawn in {png_path}")
