#!/usr/bin/env python3
"""Cells and area per unit of the top, from the hierarchical Yosys statistics of ORFS synthesis."""
import collections
import re
import sys

path = sys.argv[1]
text = open(path).read()
modules = re.split(r"^=== ", text, flags=re.M)[1:]
if not modules:
    sys.exit(f"unit_cells: no module statistics in {path}")

cells = collections.Counter()
area = collections.Counter()
buffers = collections.Counter()
for block in modules:
    header = block.split("\n", 1)[0].strip(" =")
    if header == "design hierarchy":
        continue
    instance = header.split("$", 1)[1] if "$" in header else "oliveira_dsp"
    parts = instance.split(".")
    unit = parts[1] if len(parts) > 1 else "(top)"
    unit = re.sub(r"\[\d+\]", "[*]", unit)
    for count, cell_area, name in re.findall(r"^\s+(\d+)\s+(\S+)\s+(sg13g2_\w+|RM_\w+)$", block, re.M):
        cells[unit] += int(count)
        area[unit] += float(cell_area)
        if re.match(r"sg13g2_buf_", name):
            buffers[unit] += int(count)

print(f"{'unit':<20} {'cells':>8} {'buffers':>8} {'area um2':>11}")
for unit in sorted(cells, key=lambda name: -cells[name]):
    print(f"{unit:<20} {cells[unit]:>8} {buffers[unit]:>8} {area[unit]:>11.0f}")
print(f"{'total':<20} {sum(cells.values()):>8} {sum(buffers.values()):>8} {sum(area.values()):>11.0f}")
