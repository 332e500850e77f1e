#!/usr/bin/env python3
"""Failing setup endpoints grouped by start and end unit, from the files that path_groups.tcl writes."""
import collections
import json
import re
import sys

folder = sys.argv[1]
rtl_copy = sys.argv[2]
text = open(f"{folder}/paths.json").read()
checks = json.loads(text)["checks"]

lengths = {}
for line in open(f"{folder}/nets.tsv"):
    name, length = line.rstrip("\n").split("\t")
    lengths[name] = float(length)

# CONTROL STATE FIELDS
# Bits of own_state are named from the packed structure in the copy's RTL, first field highest.
body = re.search(r"typedef struct packed \{(.*?)\} ctrl_state_t;", open(rtl_copy).read(), re.S).group(1)
fields = []
for width, name in re.findall(r"logic\s*(?:\[(\d+):0\])?\s+(\w+);", body):
    fields.append((name, int(width) + 1 if width else 1))
top = sum(width for _, width in fields) - 1
state_field = {}
for name, width in fields:
    for bit in range(width):
        state_field[top - bit] = name
    top -= width

RAMS = {"0": "PRAM", "1": "XRAM", "2": "YRAM"}


def unit(pin):
    if "/" not in pin:
        return "port"
    parts = pin.split("/")
    if parts[0] == "u_ctrl" and parts[1].startswith("u_copy_"):
        found = re.search(r"own_state\[(\d+)\]", pin)
        return f"ctrl copy {state_field[int(found.group(1))]}" if found else "ctrl copy"
    found = re.match(r"g_ram\[(\d)\]\.u_ram", parts[0])
    if found:
        ram = RAMS[found.group(1)]
        if len(parts) > 3 and parts[2] in ("u_data", "u_check"):
            return f"{ram} {parts[2][2:]} macro"
        return f"{ram} wrapper"
    if parts[0] == "u_core" and len(parts) > 2:
        found = re.match(r"u_(\w+)|(\w+?)\[", parts[1])
        if found:
            return f"core {found.group(1) or found.group(2)}"
        return f"core {parts[1].split('_')[0]}"
    return parts[0][2:] if parts[0].startswith("u_") else "top"


def print_table(header, table):
    widths = [max(len(row[column]) for row in table + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(name.ljust(width) for name, width in zip(header, widths)))
    print(rule)
    for row in table:
        print("  ".join(value.ljust(width) for value, width in zip(row, widths)))
    print(rule)


groups = collections.defaultdict(list)
for check in checks:
    points = check["source_path"]
    start = points[0]
    end = points[-1]
    cell = wire = 0.0
    longest = (0.0, "", "")
    for previous, point in zip(points, points[1:]):
        step = point["arrival"] - previous["arrival"]
        if "capacitance" in point:
            cell += step
        else:
            wire += step
            net = point.get("net", "")
            if lengths.get(net, 0.0) > longest[0]:
                longest = (lengths[net], net, previous["cell"])
    key = (unit(start["pin"]), unit(end["pin"]))
    groups[key].append((check["slack"] * 1e9, cell * 1e9, wire * 1e9, longest))

print(f"{len(checks)} failing endpoints, TNS {sum(c['slack'] for c in checks) * 1e9:.1f} ns")
rows = sorted(groups.items(), key=lambda item: min(path[0] for path in item[1]))
header = ("start", "end", "count", "worst ns", "cell %", "wire %", "longest net um", "driver")
table = []
for (start, end), paths in rows:
    worst = min(paths)
    cell = sum(path[1] for path in paths)
    wire = sum(path[2] for path in paths)
    longest = max(path[3] for path in paths)
    table.append((start, end, str(len(paths)), f"{worst[0]:.3f}", f"{100 * cell / (cell + wire):.0f}",
                  f"{100 * wire / (cell + wire):.0f}", f"{longest[0]:.0f}", longest[2]))
print_table(header, table)

# BEFORE AND AFTER
# Given the table of an earlier run, the groups that are worst in either run are listed with both figures.
if len(sys.argv) > 3:
    earlier = {}
    for line in open(sys.argv[3]):
        parts = re.split(r"\s{2,}", line.strip())
        if len(parts) >= 4 and re.fullmatch(r"\d+", parts[2]):
            earlier[(parts[0], parts[1])] = (int(parts[2]), float(parts[3]))
    later = {key: (len(paths), min(paths)[0]) for key, paths in groups.items()}
    worst = sorted(set(sorted(earlier, key=lambda key: earlier[key][1])[:20]) |
                   set(sorted(later, key=lambda key: later[key][1])[:20]),
                   key=lambda key: min(earlier.get(key, (0, 0.0))[1], later.get(key, (0, 0.0))[1]))
    header = ("start", "end", "before", "after")
    table = []
    for key in worst:
        before = f"{earlier[key][0]} at {earlier[key][1]:.3f}" if key in earlier else "met"
        after = f"{later[key][0]} at {later[key][1]:.3f}" if key in later else "met"
        table.append((key[0], key[1], before, after))
    print()
    print_table(header, table)
