#!/usr/bin/env python3
"""TMR spacing report: three copies of every voted flip-flop, and every pair of copies apart."""
import argparse
import collections
import math
import re
import sys

COPY = re.compile(r"(^|[/.])u_(copy|hs)_([abc])([/.])")
FLOP = re.compile(r"^sg13g2_s?df")


def read_cells(path):
    cells = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["name", "master", "llx", "lly", "urx", "ury", "placed", "copy", "source"]:
            sys.exit(f"tmr_spacing: {path} has no cell table header")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 9 or fields[7] not in ("a", "b", "c") or fields[8] not in ("hierarchy", "fanout"):
                sys.exit(f"tmr_spacing: {path}:{number} cannot be read")
            name, master, copy, source = fields[0], fields[1], fields[7], fields[8]
            match = COPY.search(name)
            relative = None
            if source == "hierarchy":
                if not match or match[3] != copy:
                    sys.exit(f"tmr_spacing: {path}:{number} is not in copy {copy}: {name}")
                relative = COPY.sub(lambda found: f"{found[1]}u_{found[2]}_*{found[4]}", name, count=1)
            try:
                box = tuple(float(value) for value in fields[2:6])
            except ValueError:
                sys.exit(f"tmr_spacing: {path}:{number} cannot be read")
            cells.append((name, master, box, fields[6] == "1", copy, relative, source))
    return cells


def read_voters(path):
    with open(path) as table:
        if table.readline().rstrip("\n").split("\t") != ["flop", "voter"]:
            sys.exit(f"tmr_spacing: {path} has no voter table header")
        voters = []
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                sys.exit(f"tmr_spacing: {path}:{number} cannot be read")
            voters.append(fields)
    return voters


def closest_pair(boxes):
    """(distance, copies) of the closest two boxes of different copies, from [(copy, box)]"""
    best = (float("inf"), "")
    for first, (copy, box) in enumerate(boxes):
        for other_copy, other_box in boxes[first + 1:]:
            if other_copy != copy:
                best = min(best, (gap(box, other_box), "-".join(sorted((copy.upper(), other_copy.upper())))))
    return best


def readable(name):
    return re.sub(r"\$_\w+_$", "", name).replace("\\", "")


def voted_flops(cells):
    flops = collections.defaultdict(set)
    for name, master, box, placed, copy, relative, source in cells:
        if relative and FLOP.match(master):
            flops[relative].add(copy)
    return flops


def gap(one, two):
    dx = max(0.0, max(one[0], two[0]) - min(one[2], two[2]))
    dy = max(0.0, max(one[1], two[1]) - min(one[3], two[3]))
    return math.hypot(dx, dy)


def report_bits(cells, voters, nearest):
    by_name = {cell[0]: cell for cell in cells}
    flops = collections.defaultdict(list)
    for name, master, box, placed, copy, relative, source in cells:
        if relative and FLOP.match(master):
            flops[relative].append((copy, box, name))
    read_by = collections.defaultdict(list)
    for flop, voter in voters:
        if flop in by_name and voter in by_name and by_name[flop][5]:
            read_by[by_name[flop][5]].append((by_name[voter][4], by_name[voter][2]))

    print()
    print(f"voted bits: {len(flops)}")
    print("A voter is a logic cell of a copy that reads a copy of the bit; '-' means the bit is voted outside the copies.")
    print(f"{'bit':<56} {'copies':<7} {'closest flip-flops':<20} closest voters")
    for relative in sorted(flops, key=readable):
        copies = "".join(sorted(copy for copy, box, name in flops[relative]))
        distance, pair = closest_pair([(copy, box) for copy, box, name in flops[relative]])
        shown = f"{pair} {distance:7.2f} um" if pair else "-"
        voter_distance, voter_pair = closest_pair(sorted(set(read_by.get(relative, []))))
        voter_shown = f"{voter_pair} {voter_distance:7.2f} um" if voter_pair else "-"
        print(f"{readable(relative):<56} {copies:<7} {shown:<20} {voter_shown}")

    print()
    print("closest ten pairs of cells in different copies")
    for (first, second), (distance, pair) in sorted(nearest.items(), key=lambda item: item[1][0])[:10]:
        print(f"{distance:7.2f} um  {pair[0].upper()}-{pair[1].upper()}  {first}  {second}")
    print()
    return len(read_by)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cells")
    parser.add_argument("--min-um", type=float, default=10.0)
    parser.add_argument("--min-flops", type=int, default=1)
    parser.add_argument("--reference", help="cell table of the synthesized netlist")
    parser.add_argument("--database", default="-")
    parser.add_argument("--voters", help="voter table; with it the report lists every voted bit and the closest pairs")
    arguments = parser.parse_args()

    cells = read_cells(arguments.cells)
    failures = []

    # COUNT OF COPIES
    for name, master, box, placed, copy, relative, source in cells:
        if not placed:
            failures.append(f"unplaced {name}")
    flops = voted_flops(cells)
    missing = sorted(relative for relative, copies in flops.items() if copies != {"a", "b", "c"})
    for relative in missing:
        failures.append(f"copies {''.join(sorted(flops[relative]))} only: {relative}")
    triples = len(flops) - len(missing)
    if triples < arguments.min_flops:
        failures.append(f"{triples} voted flip-flops with three copies, expected at least {arguments.min_flops}")
    if arguments.reference:
        expected = voted_flops(read_cells(arguments.reference))
        lost = sorted(relative for relative, copies in expected.items()
                      if copies == {"a", "b", "c"} and flops.get(relative) != {"a", "b", "c"})
        for relative in lost:
            failures.append(f"three copies at synthesis, not here: {relative}")

    # SPACING
    bucket_um = max(arguments.min_um, 20.0)
    reach = int(math.ceil(arguments.min_um / bucket_um))
    grid = collections.defaultdict(list)
    for cell in cells:
        box = cell[2]
        for column in range(int(box[0] // bucket_um), int(box[2] // bucket_um) + 1):
            for row in range(int(box[1] // bucket_um), int(box[3] // bucket_um) + 1):
                grid[(column, row)].append(cell)
    closest = {}
    close = {}
    nearest = {}
    for cell in cells:
        box, copy = cell[2], cell[4]
        for column in range(int(box[0] // bucket_um) - reach, int(box[2] // bucket_um) + reach + 1):
            for row in range(int(box[1] // bucket_um) - reach, int(box[3] // bucket_um) + reach + 1):
                for other in grid.get((column, row), ()):
                    if other[4] <= copy:
                        continue
                    pair = copy + other[4]
                    distance = gap(box, other[2])
                    if pair not in closest or distance < closest[pair][0]:
                        closest[pair] = (distance, cell[0], other[0])
                    if distance < arguments.min_um:
                        close[(cell[0], other[0])] = (distance, pair)
                    if arguments.voters and distance < bucket_um:
                        nearest[(cell[0], other[0])] = (distance, pair)

    # REPORT
    traced = collections.Counter(cell[4] for cell in cells if cell[6] == "fanout")
    print(f"database: {arguments.database}")
    if arguments.reference:
        print(f"voted flip-flops at synthesis: {sum(copies == {'a', 'b', 'c'} for copies in expected.values())}")
    print(f"voted flip-flops with three copies: {triples}")
    print(f"cells in copies: {len(cells)}")
    print(f"cells outside the copies that serve one copy: {sum(traced.values())}"
          f" (A {traced['a']}, B {traced['b']}, C {traced['c']})")
    for pair in ("ab", "ac", "bc"):
        distance, first, second = closest.get(pair, (float("inf"), "-", "-"))
        shown = f"none within {arguments.min_um:g} um" if distance == float("inf") else f"{distance:.2f} um"
        print(f"closest {pair[0].upper()}-{pair[1].upper()}: {shown} ({first}, {second})")
    print(f"pairs of cells in different copies under {arguments.min_um:g} um: {len(close)}")
    if arguments.voters and report_bits(cells, read_voters(arguments.voters), nearest) == 0:
        failures.append(f"no voter of any bit in {arguments.voters}")
    for (first, second), (distance, pair) in sorted(close.items(), key=lambda item: item[1][0]):
        failures.append(f"copies {pair[0].upper()} and {pair[1].upper()} {distance:.2f} um apart: {first}, {second}")

    for failure in failures[:50]:
        print(f"FAIL {failure}")
    if len(failures) > 50:
        print(f"FAIL ... {len(failures) - 50} more")
    print("TMR SPACING " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
