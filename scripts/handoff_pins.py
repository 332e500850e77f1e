#!/usr/bin/env python3
"""Pins of the hand-off LEF and GDS against the netlist's ports and the floorplan's pin table."""
import argparse
import re
import sys

import klayout.db as db

SIGNAL_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
SUPPLIES = ("VDD", "VSS")
TOPMETAL1_SPACING = 1.64  # um, the kit's minimum TopMetal1 spacing


def expected_edge(port):
    if port.startswith("pass_in_"):
        return "west", "Metal3"
    if port.startswith("pass_out_"):
        return "east", "Metal3"
    if port.startswith("smp_"):
        return "south", "Metal4"
    return "north", "Metal4"


def netlist_ports(path, top):
    text = open(path).read()
    module = re.search(rf"^module {top} \(.*?^endmodule", text, re.M | re.S)
    if not module:
        sys.exit(f"handoff_pins: no module {top} in {path}")
    ports = []
    for width, name in re.findall(r"^\s*(?:input|output)\s+(?:\[(\d+):0\]\s+)?(\w+);", module[0], re.M):
        ports += [f"{name}[{bit}]" for bit in range(int(width) + 1)] if width else [name]
    return ports


def layer_numbers(path):
    """{(layer, purpose): (number, datatype)} from the platform's layer map"""
    numbers = {}
    for line in open(path):
        fields = line.split()
        if len(fields) != 4 or not fields[2].isdigit():
            continue
        name, purposes, number, datatype = fields
        if name == "NAME":
            name, purposes = purposes.split("/")[0], "LABEL"
        for purpose in purposes.split(","):
            numbers.setdefault((name, purpose), (int(number), int(datatype)))
    return numbers


def lef_pins(layout, cell):
    """{name: [(layer, box)]} from the pin name that KLayout keeps on each LEF pin shape"""
    found = {}
    for index in layout.layer_indexes():
        name = layout.get_info(index).name
        if name.endswith(".PIN"):
            for shape in cell.shapes(index).each():
                found.setdefault(shape.property("pin"), []).append((name[:-4], shape.box))
    return found


def gds_pins(layout, cell, pin_layers, failures):
    """{name: [(layer, box)]}, each label joined to the pin shape under it"""
    found = {}
    for layer, (pin_index, label_index) in pin_layers.items():
        shapes = [shape.box for shape in cell.shapes(pin_index).each() if shape.is_box()]
        for label in cell.shapes(label_index).each(db.Shapes.STexts):
            under = [box for box in shapes if box.contains(label.text.trans.disp)]
            if not under:
                failures.append(f"GDS: label {label.text.string} on {layer} has no pin shape under it")
                continue
            found.setdefault(label.text.string, []).append((layer, under[0]))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--map", required=True, help="the platform's layer map")
    parser.add_argument("--top", default="oliveira_dsp")
    arguments = parser.parse_args()
    failures = []
    ports = netlist_ports(arguments.netlist, arguments.top)

    # LEF
    lef = db.Layout()
    options = db.LoadLayoutOptions()
    options.lefdef_config.pin_property_name = "pin"
    lef.read(arguments.lef, options)
    lef_cell = lef.cell(arguments.top)
    if lef_cell is None:
        sys.exit(f"handoff_pins: no macro {arguments.top} in {arguments.lef}")
    lef_layers = {lef.get_info(index).name: index for index in lef.layer_indexes()}
    outline = lef_cell.bbox_per_layer(lef_layers["OUTLINE"])
    lef_found = lef_pins(lef, lef_cell)
    for name in lef_layers:
        if name.startswith("TopMetal2"):
            failures.append(f"LEF: shapes on {name}")

    # Obstructions cover the block and leave every pin open
    die_area = outline.area()
    for layer in SIGNAL_LAYERS:
        obstruction = db.Region(lef_cell.begin_shapes_rec(lef_layers[f"{layer}.OBS"])) \
            if f"{layer}.OBS" in lef_layers else db.Region()
        covered = obstruction.merged().area() / die_area
        if covered < 0.99:
            failures.append(f"LEF: obstructions cover {100 * covered:.1f}% of {layer}")
        blocked = [name for name, shapes in lef_found.items() for pin_layer, box in shapes
                   if pin_layer == layer and not (obstruction & db.Region(box)).is_empty()]
        if blocked:
            failures.append(f"LEF: {len(blocked)} pins under obstructions on {layer}, the first: {blocked[0]}")
        print(f"LEF obstructions on {layer}: {100 * covered:.2f}% of the block")

    # TopMetal1 is covered except for the supply straps and one spacing round them
    straps = db.Region()
    for supply in SUPPLIES:
        for layer, box in lef_found.get(supply, []):
            if layer == "TopMetal1":
                straps.insert(box)
    obstruction = db.Region(lef_cell.begin_shapes_rec(lef_layers["TopMetal1.OBS"])) \
        if "TopMetal1.OBS" in lef_layers else db.Region()
    clearance = round(TOPMETAL1_SPACING / lef.dbu) + 1
    uncovered = (db.Region(outline) - obstruction - straps.sized(clearance)).merged().area() * lef.dbu ** 2
    if uncovered > 0:
        failures.append(f"LEF: TopMetal1 open outside the supply straps over {uncovered:.1f} um2")
    blocked = (obstruction & straps).merged().count()
    if blocked:
        failures.append(f"LEF: supply straps under obstructions on TopMetal1 in {blocked} places")
    covered = obstruction.merged().area() / die_area
    print(f"LEF obstructions on TopMetal1: {100 * covered:.2f}% of the block, {uncovered:.1f} um2 open beside no strap")

    # GDS
    numbers = layer_numbers(arguments.map)
    gds = db.Layout()
    gds.read(arguments.gds)
    gds_cell = gds.cell(arguments.top)
    if gds_cell is None:
        sys.exit(f"handoff_pins: no cell {arguments.top} in {arguments.gds}")
    if gds.dbu != lef.dbu:
        sys.exit(f"handoff_pins: the GDS has a unit of {gds.dbu} um, the LEF {lef.dbu} um")
    gds_layers = {}
    for layer in SIGNAL_LAYERS + ("TopMetal1",):
        gds_layers[layer] = (gds.layer(*numbers[(layer, "PIN")]), gds.layer(*numbers[(layer, "LABEL")]))
    gds_found = gds_pins(gds, gds_cell, gds_layers, failures)
    gds_straps = sorted({str(shape.box) for shape in gds_cell.shapes(gds_layers["TopMetal1"][0]).each() if shape.is_box()})
    for purpose in ("NET", "PIN", "FILL", "LEFOBS", "LABEL"):
        index = gds.find_layer(*numbers[("TopMetal2", purpose)])
        if index is not None and not gds_cell.begin_shapes_rec(index).at_end():
            failures.append(f"GDS: shapes on TopMetal2 {purpose}")
    fill = sum(1 for layer in SIGNAL_LAYERS + ("TopMetal1",) if (layer, "FILL") in numbers
               and gds.find_layer(*numbers[(layer, "FILL")]) is not None
               and not gds_cell.begin_shapes_rec(gds.find_layer(*numbers[(layer, "FILL")])).at_end())
    print(f"GDS metal layers with fill: {fill}")

    # PORTS
    edges = {"west": lambda box: box.left == outline.left, "east": lambda box: box.right == outline.right,
             "south": lambda box: box.bottom == outline.bottom, "north": lambda box: box.top == outline.top}
    for view, found in (("LEF", lef_found), ("GDS", gds_found)):
        for name in sorted(set(found) - set(ports) - set(SUPPLIES)):
            failures.append(f"{view}: pin {name} is no port of the netlist")
        for port in ports:
            shapes = found.get(port, [])
            if len(shapes) != 1:
                failures.append(f"{view}: port {port} found {len(shapes)} times")
                continue
            layer, box = shapes[0]
            edge, expected_layer = expected_edge(port)
            if layer != expected_layer or not edges[edge](box):
                failures.append(f"{view}: port {port} on {layer} at {box}, expected on {expected_layer} at the {edge} edge")
    for port in ports:
        if port in lef_found and port in gds_found and lef_found[port] != gds_found[port]:
            failures.append(f"LEF and GDS differ at {port}: {lef_found[port][0]} against {gds_found[port][0]}")

    # The supply straps are the same in both, and each supply's label in the GDS sits on one of its own
    lef_straps = []
    for supply in SUPPLIES:
        straps = lef_found.get(supply, [])
        if not straps or any(layer != "TopMetal1" for layer, box in straps):
            failures.append(f"LEF: supply {supply} is not on TopMetal1 straps alone")
        lef_straps += [str(box) for layer, box in straps]
        labels = gds_found.get(supply, [])
        if len(labels) != 1 or labels[0] not in straps:
            failures.append(f"GDS: supply {supply} is labelled {len(labels)} times, not once on one of its straps")
    if sorted(lef_straps) != gds_straps:
        failures.append(f"LEF and GDS differ in the TopMetal1 straps: {len(lef_straps)} against {len(gds_straps)}")

    # The passing bus leaves at exactly the heights where it enters
    for port in ports:
        if port.startswith("pass_in_") and len(lef_found.get(port, [])) == 1:
            twin = lef_found.get("pass_out_" + port[len("pass_in_"):], [])
            box = lef_found[port][0][1]
            if len(twin) == 1 and (twin[0][1].bottom, twin[0][1].top) != (box.bottom, box.top):
                failures.append(f"LEF: {port} and its pass_out twin at different heights")

    print(f"ports of the netlist: {len(ports)}")
    print(f"pins in the LEF: {len(lef_found)}, in the GDS: {len(gds_found)}")
    for supply in SUPPLIES:
        print(f"{supply} straps on TopMetal1 in the LEF: {len(lef_found.get(supply, []))}")
    print(f"TopMetal1 pin shapes in the GDS: {len(gds_straps)}")
    for failure in failures[:50]:
        print(f"FAIL {failure}")
    if len(failures) > 50:
        print(f"FAIL ... {len(failures) - 50} more")
    print("HANDOFF PINS " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
