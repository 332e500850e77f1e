#!/usr/bin/env python3
"""Cells and area per unit of the top, from the hierarchical Yosys statistics of ORFS synthesis."""
import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("statistics", help="ORFS synth_stat.txt")
parser.add_argument("--depth", type=int, default=1, help="levels of instance names that make a unit")
arguments = parser.parse_args()

text = open(arguments.statistics).read()
blocks = re.split(r"^=== ", text, flags=re.M)[1:]
if not blocks:
    sys.exit(f"unit_cells: no module statistics in {arguments.statistics}")

# MODULES
# A module named with $ is one instance, and its name gives the instance path. Yosys keeps the adders that it
# builds for arithmetic as shared modules without a path, so their cells are counted once per instance.
local = {}
children = {}
for block in blocks:
    header = block.split("\n", 1)[0].strip(" =")
    if header == "design hierarchy":
        continue
    counts = collections.Counter()
    for count, cell_area, name in re.findall(r"^\s+(\d+)\s+(\S+)\s+(sg13g2_\w+|RM_\w+)$", block, re.M):
        counts[name] += int(count)
        counts[name + " area"] += float(cell_area)
    local[header] = counts
    children[header] = collections.Counter(
        {name: int(count) for count, name in re.findall(r"^\s+(\d+)\s+-   (\S+)$", block, re.M)})


def shared_total(module):
    total = collections.Counter(local[module])
    for child, count in children[module].items():
        if "$" not in child:
            for key, value in shared_total(child).items():
                total[key] += count * value
    return total


# UNITS
units = collections.defaultdict(collections.Counter)
for module in local:
    if "$" not in module and module != "oliveira_dsp":
        continue
    path = module.split("$", 1)[1].split(".")[1:] if "$" in module else []
    unit = ".".join(path[:arguments.depth]) if path else "(top)"
    units[re.sub(r"\[\d+\]", "[*]", unit)].update(shared_total(module))


def summary(counts):
    cells = sum(value for key, value in counts.items() if not key.endswith(" area"))
    macros = sum(value for key, value in counts.items() if key.startswith("RM_") and not key.endswith(" area"))
    buffers = sum(value for key, value in counts.items() if re.match(r"sg13g2_buf_\w+$", key))
    ties = counts["sg13g2_tiehi"] + counts["sg13g2_tielo"]
    flops = sum(value for key, value in counts.items() if re.match(r"sg13g2_s?df\w+$", key))
    area = sum(value for key, value in counts.items() if key.endswith(" area") and not key.startswith("RM_"))
    return cells - macros - buffers - ties, flops, buffers + ties, area


print(f"{'unit':<32} {'logic':>8} {'flops':>7} {'buf+tie':>8} {'area um2':>10}")
totals = [0, 0, 0, 0.0]
for unit in sorted(units, key=lambda name: -summary(units[name])[0]):
    row = summary(units[unit])
    totals = [total + value for total, value in zip(totals, row)]
    print(f"{unit:<32} {row[0]:>8} {row[1]:>7} {row[2]:>8} {row[3]:>10.0f}")
print(f"{'total':<32} {totals[0]:>8} {totals[1]:>7} {totals[2]:>8} {totals[3]:>10.0f}")
print("logic counts every cell but buffers, ties and macros; area is without macros")
