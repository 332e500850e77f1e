#!/usr/bin/env python3
import pathlib
import sys

import klayout.db as db

METAL1 = (8, 0)
TOPMETAL1 = (126, 0)
TOPMETAL2 = (134, 0)
TOPMETAL2_FILL = (134, 22)


def write(path, shapes):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("oliveira_dsp")
    for layer, boxes in shapes.items():
        index = layout.layer(*layer)
        for box in boxes:
            top.shapes(index).insert(db.DBox(*box))
    layout.write(str(path))


# CLEAN PARTITION
# A Metal1 rail and two TopMetal1 supply straps, nothing above.
clean = {
    METAL1: [(0.0, 0.0, 200.0, 0.3)],
    TOPMETAL1: [(20.0, 0.0, 30.0, 200.0), (60.0, 0.0, 70.0, 200.0)],
}

# TOPMETAL2 ON THE PARTITION
# Only the first pair breaks TM2.bR: a 10 um line with a 3 um line 3 um beside it over 120 um. The others
# keep 6 um, run side by side for only 40 um, or are both 4 um wide. The fill shape counts as TopMetal2 too.
bad = dict(clean)
bad[TOPMETAL2] = [
    (100.0, 0.0, 110.0, 120.0), (113.0, 0.0, 116.0, 120.0),
    (200.0, 0.0, 210.0, 120.0), (216.0, 0.0, 219.0, 120.0),
    (300.0, 0.0, 310.0, 40.0), (313.0, 0.0, 316.0, 40.0),
    (400.0, 0.0, 404.0, 120.0), (407.0, 0.0, 411.0, 120.0),
]
bad[TOPMETAL2_FILL] = [(150.0, 150.0, 155.0, 155.0)]

folder = pathlib.Path(sys.argv[1])
folder.mkdir(parents=True, exist_ok=True)
write(folder / "tm2_clean.gds", clean)
write(folder / "tm2_bad.gds", bad)
