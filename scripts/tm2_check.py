#!/usr/bin/env python3
import argparse
import json
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def layer_numbers(properties_file, name):
    """Every GDS layer and datatype that the kit's layer properties give under one layer name."""
    found = set()
    for entry in ElementTree.parse(properties_file).getroot().iter("properties"):
        label = entry.findtext("name") or ""
        source = entry.findtext("source") or ""
        if label.split(".")[0] == name and "/" in source:
            layer, datatype = source.split("@")[0].split("/")
            found.add((int(layer), int(datatype)))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", required=True, help="the partition's cell")
    parser.add_argument("--layers", required=True, help="the kit's KLayout layer properties (.lyp)")
    parser.add_argument("--rules", required=True, help="the kit's DRC rule values (.json)")
    arguments = parser.parse_args()
    failures = []

    # LAYERS AND RULE VALUES
    topmetal2 = layer_numbers(arguments.layers, "TopMetal2")
    topmetal1 = layer_numbers(arguments.layers, "TopMetal1")
    inductor = layer_numbers(arguments.layers, "IND")
    if not topmetal2 or not topmetal1:
        sys.exit(f"tm2_check: no TopMetal1 or TopMetal2 in {arguments.layers}")
    with open(arguments.rules) as rules_file:
        rules = json.load(rules_file)
    rules = rules.get("drc_rules", rules)
    try:
        space_um, width_um, run_um = (float(rules[key]) for key in ("TM2_bR", "TM2_bR_w", "TM2_bR_cr"))
    except KeyError as missing:
        sys.exit(f"tm2_check: no rule value {missing} in {arguments.rules}")

    # LAYOUT
    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"tm2_check: no cell {arguments.top} in {arguments.gds}")
    topmetal2_numbers = {layer for layer, datatype in topmetal2}

    def region(pairs):
        shapes = db.Region()
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if (info.layer, info.datatype) in pairs:
                shapes.insert(top.begin_shapes_rec(index))
        return shapes

    def count(numbers):
        total = 0
        for index in layout.layer_indexes():
            if layout.get_info(index).layer in numbers:
                total += sum(1 for _ in top.begin_shapes_rec(index).each())
        return total

    # TOPMETAL2 SHAPES
    # Every datatype of the layer counts: drawing, pin, label, fill and blockage.
    topmetal2_shapes = count(topmetal2_numbers)
    topmetal1_shapes = count({layer for layer, datatype in topmetal1})
    if topmetal2_shapes:
        failures.append(f"{topmetal2_shapes} TopMetal2 shapes")
    if topmetal1_shapes == 0:
        failures.append("no TopMetal1 shape, so the layout or the layer map is not the partition's")

    # TM2.bR
    # The kit's derivation: lines wider than TM2_bR_w are found by shrinking and growing by half that width,
    # then spaced against all TopMetal2 over a projection longer than TM2_bR_cr.
    drawn = region({(layer, 0) for layer, datatype in topmetal2 if datatype == 0})
    lines = drawn - region({(layer, 0) for layer, datatype in inductor if datatype == 0})
    half = int(round(width_um / 2 / layout.dbu))
    wide = lines.sized(-half).sized(half)
    violations = drawn.separation_check(wide, int(round(space_um / layout.dbu)), False, db.Region.Euclidian, None,
                                        int(round((run_um + 0.001) / layout.dbu)), None)
    if violations.count():
        failures.append(f"{violations.count()} TM2.bR violations")

    # REPORT
    print(f"layout: {arguments.gds} (top cell {top.name})")
    print(f"TopMetal1 shapes: {topmetal1_shapes}")
    print(f"TopMetal2 shapes, every datatype of layer {', '.join(str(n) for n in sorted(topmetal2_numbers))}: "
          f"{topmetal2_shapes}")
    print(f"TM2.bR ({space_um:g} um where one line is wider than {width_um:g} um over a run of more than {run_um:g} um): "
          f"{violations.count()} violations on {drawn.count()} TopMetal2 drawing shapes")
    for pair in list(violations.each())[:10]:
        box = pair.bbox()
        print(f"TM2.bR at {box.left * layout.dbu:.3f} {box.bottom * layout.dbu:.3f} "
              f"{box.right * layout.dbu:.3f} {box.top * layout.dbu:.3f} um, {pair.distance() * layout.dbu:.3f} um apart")
    for failure in failures:
        print(f"FAIL {failure}")
    print("TOPMETAL2 " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
