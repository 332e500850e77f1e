#!/usr/bin/env python3
"""Draws the placed cells of the partition coloured by unit, with the macros and a legend, to a PNG.

The cell list is the one that scripts/cell_kinds.tcl writes. Routing and fillers are left out.
"""
import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

# UNITS
# The first pattern that matches the instance name decides. Cells that the flow added are drawn by kind.
UNITS = [
    ("TMR copy A", "#e41a1c", r"^(u_ctrl/u_copy_a|u_apb_dispatch/u_copy_a|u_apb_bridge/u_hs_a)/"),
    ("TMR copy B", "#4daf4a", r"^(u_ctrl/u_copy_b|u_apb_dispatch/u_copy_b|u_apb_bridge/u_hs_b)/"),
    ("TMR copy C", "#377eb8", r"^(u_ctrl/u_copy_c|u_apb_dispatch/u_copy_c|u_apb_bridge/u_hs_c)/"),
    ("voters, shared control", "#f781bf", r"^u_ctrl/"),
    ("register file", "#a65628", r"^u_core/u_regfile/"),
    ("load/store, streams", "#c7c72a", r"^u_core/(u_load_store|u_load_align|u_stream|u_store_encode)/"),
    ("fetch, decode, execute", "#ff7f00", r"^u_core/"),
    ("dual MAC", "#984ea3", r"^u_dual_mac/"),
    ("RAM wrappers", "#1bb5c4", r"^g_ram\[\d\]\.u_ram/"),
    ("APB", "#8c6d31", r"^u_apb_(bridge|dispatch)/"),
    ("passing bus", "#1a1a6e", r"^u_passing_bus/"),
    ("scrubber", "#66c2a5", r"^u_scrubber/"),
]
CLOCK = ("clock tree", "#000000")
ADDED = ("repair, hold, ties, diodes", "#c8c8c8")
MACRO = ("SRAM macros", "#e8e8e8")
OTHER = ("other logic", "#7f7f7f")
RAM_NAMES = {"0": "PRAM", "1": "XRAM", "2": "YRAM"}


def unit_of(name, kind):
    if kind in ("clock_buffer", "clock_gate"):
        return CLOCK
    if kind in ("repair_buffer", "hold_buffer", "tie", "antenna"):
        return ADDED
    if kind == "macro":
        return MACRO
    for label, colour, pattern in UNITS:
        if re.match(pattern, name):
            return (label, colour)
    return OTHER


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cells", help="cell list of scripts/cell_kinds.tcl")
    parser.add_argument("picture", help="PNG to write")
    parser.add_argument("--height", type=int, default=600, help="picture height in pixels")
    parser.add_argument("--title", default="", help="line under the legend, such as the run")
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("oliveira_dsp")
    order = [MACRO, ADDED, OTHER] + [(label, colour) for label, colour, pattern in UNITS] + [CLOCK]
    layers = {entry: layout.layer(index + 1, 0) for index, entry in enumerate(order)}
    outline_layer = layout.layer(100, 0)
    text_layer = layout.layer(101, 0)

    # CELLS
    right = top_edge = 0.0
    used = set()
    macros = []
    with open(arguments.cells) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "master", "kind", "x0", "y0", "x1", "y1"]:
            sys.exit(f"unit_picture: {arguments.cells} is not a cell list of cell_kinds.tcl")
        for line in table:
            name, master, kind, *box = line.rstrip("\n").split("\t")
            x0, y0, x1, y1 = (float(value) for value in box)
            entry = unit_of(name, kind)
            used.add(entry)
            top.shapes(layers[entry]).insert(db.DBox(x0, y0, x1, y1))
            right, top_edge = max(right, x1), max(top_edge, y1)
            if kind == "macro":
                macros.append((name, master, x0, y0, x1, y1))
    if not macros or len(used) < 4:
        sys.exit(f"unit_picture: {arguments.cells} holds too few cells or no macros")

    # The cell list holds no die, so the outline is the bounding box of the cells, which fill the core.
    top.shapes(outline_layer).insert(db.DPath([db.DPoint(0, 0), db.DPoint(right, 0), db.DPoint(right, top_edge),
                                               db.DPoint(0, top_edge), db.DPoint(0, 0)], 4.0))
    for name, master, x0, y0, x1, y1 in macros:
        ram = RAM_NAMES.get(re.match(r"g_ram\[(\d)\]", name).group(1), "?") if name.startswith("g_ram") else name
        width = "32" if "512x32" in master else "16"
        top.shapes(text_layer).insert(db.DText(f"{ram} x{width}", db.DTrans(db.DVector(x0 + 12, (y0 + y1) / 2))))

    # LEGEND
    step = top_edge / 24
    left = right + 60
    listed = [(label, colour) for label, colour, pattern in UNITS] + [OTHER, CLOCK, ADDED, MACRO]
    entries = [entry for entry in listed if entry in used]
    for row, entry in enumerate(entries):
        y = top_edge - step * (row + 1)
        top.shapes(layers[entry]).insert(db.DBox(left, y, left + step * 0.8, y + step * 0.6))
        top.shapes(text_layer).insert(db.DText(entry[0], db.DTrans(db.DVector(left + step, y + step * 0.3))))
    if arguments.title:
        y = top_edge - step * (len(entries) + 2)
        top.shapes(text_layer).insert(db.DText(arguments.title, db.DTrans(db.DVector(left, y))))

    # PICTURE
    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-color", "#000000")
    view.set_config("default-text-size", "0.1")
    view.clear_layers()
    for entry in order:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{order.index(entry) + 1}/0"
        colour = int(entry[1][1:], 16)
        properties.fill_color = colour
        properties.frame_color = 0x808080 if entry == MACRO else colour
        properties.dither_pattern = 0
        properties.width = 1 if entry == MACRO else 0
        view.insert_layer(view.end_layers(), properties)
    for number, colour in ((100, 0x000000), (101, 0x000000)):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/0"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 1
        properties.width = 1 if number == 100 else 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    extent = db.DBox(-10, -10, left + step * 11, top_edge + 10)
    view.zoom_box(extent)
    width = round(arguments.height * extent.width() / extent.height())
    view.save_image(arguments.picture, width, arguments.height)
    print(f"wrote {arguments.picture}, {width} x {arguments.height}, {len(used)} groups")


main()
