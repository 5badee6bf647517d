"""Draw the overflow of a global route congestion report as a picture.

usage: python3 scripts/congestion_map.py REPORT FLOORPLAN OUT.png

REPORT is the router's congestion report and FLOORPLAN the floorplan stage's
reports/floorplan.txt. Each routing cell with overflow is drawn from green
(1) to red (6 or more), macros in grey. The router writes at most 20,000
cells to its report, so the picture shows the first of them only.
"""
import re
import subprocess
import sys

import numpy as np

GCELL = 6.9
MACRO = (683.1, 416.54)

report, floorplan, out = sys.argv[1:4]
text = open(floorplan).read()
width, height = map(float, re.search(r'die ([\d.]+) x ([\d.]+)', text).groups())
columns, rows = int(width / GCELL) + 1, int(height / GCELL) + 1

# overflow per routing cell
overflow = np.zeros((rows, columns))
pattern = r'overflow:(\d+)\s*\n\s*bbox = \(([\d.]+), ([\d.]+)\)'
for match in re.finditer(pattern, open(report).read()):
    value, x, y = int(match.group(1)), float(match.group(2)), float(match.group(3))
    overflow[int(y / GCELL), int(x / GCELL)] += value
if not overflow.any():
    sys.exit(f'{report}: no overflow entries read')

# macros, then the overflow over them
image = np.full((rows, columns, 3), 20, dtype=np.uint8)
for match in re.finditer(r'(?:R0|MX|MY|R180)\s+at\s+([\d.]+)\s+([\d.]+)', text):
    x0, y0 = float(match.group(1)), float(match.group(2))
    image[int(y0 / GCELL):int((y0 + MACRO[1]) / GCELL), int(x0 / GCELL):int((x0 + MACRO[0]) / GCELL)] = (90, 60, 70)
level = np.clip(overflow / 6.0, 0, 1)
mask = overflow > 0
image[mask, 0] = (80 + 175 * level[mask]).astype(np.uint8)
image[mask, 1] = (200 * (1 - level[mask])).astype(np.uint8)
image[mask, 2] = 0

raw = out + '.ppm'
with open(raw, 'wb') as handle:
    handle.write(f'P6 {columns} {rows} 255\n'.encode() + image[::-1].tobytes())
subprocess.run(['convert', raw, '-filter', 'point', '-resize', '200%', out], check=True)
print(f'{int(overflow.sum())} overflow in {int(mask.sum())} routing cells drawn to {out}')
