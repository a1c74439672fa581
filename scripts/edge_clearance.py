#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# edge_clearance.py : Metal1, well and device shapes nearest each die edge
# ----------------------------------------------------------------------------
#
# Usage: $PYTHON_EXE scripts/edge_clearance.py GDS

import sys
from pathlib import Path

import klayout.db as db

# IHP SG13G2 layers
LAYERS = [
    ("Metal1", 8, 0),
    ("Metal1.filler", 8, 22),
    ("NWell", 31, 0),
    ("nBuLay", 32, 0),
    ("PWell", 46, 0),
    ("PWell.block", 46, 21),
    ("Activ", 1, 0),
    ("Activ.filler", 1, 22),
    ("GatPoly", 5, 0),
    ("GatPoly.filler", 5, 22),
]
BOUNDARY = (189, 4)
EDGES = ("south", "east", "west", "north")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


if len(sys.argv) != 2 or not Path(sys.argv[1]).is_file():
    fail("no GDS: give one GDS file")

layout = db.Layout()
try:
    layout.read(sys.argv[1])
except RuntimeError as error:
    fail(f"{sys.argv[1]} does not read: {error}")
if len(layout.top_cells()) != 1:
    fail(f"{sys.argv[1]} has {len(layout.top_cells())} top cells")
top = layout.top_cell()

# Die from prBoundary
boundary = layout.find_layer(*BOUNDARY)
if boundary is None or top.shapes(boundary).is_empty():
    fail(f"no prBoundary {BOUNDARY[0]}/{BOUNDARY[1]} in top cell {top.name}")
die = db.DBox()
for shape in top.shapes(boundary).each():
    die += shape.dbbox()

# Per layer, the bounding box of all shapes in the hierarchy gives the least distance to each edge.
print(f"top cell {top.name}, die {die.left:.3f} {die.bottom:.3f} {die.right:.3f} {die.top:.3f}")
print(f"{'layer':<15} {'gds':<6} " + " ".join(f"{edge:>14}" for edge in EDGES))
least = {}
for name, number, datatype in LAYERS:
    index = layout.find_layer(number, datatype)
    gds = f"{number}/{datatype}"
    extent = db.DBox() if index is None else top.dbbox(index)
    if extent.empty():
        print(f"{name:<15} {gds:<6} {'none':>14}")
        continue
    distances = dict(zip(EDGES, (extent.bottom - die.bottom, die.right - extent.right,
                                 extent.left - die.left, die.top - extent.top)))
    print(f"{name:<15} {gds:<6} " + " ".join(f"{distances[edge]:14.3f}" for edge in EDGES))
    for edge in EDGES:
        if edge not in least or distances[edge] < least[edge][0]:
            least[edge] = (distances[edge], name)

if not least:
    fail(f"none of the layers is drawn in {sys.argv[1]}")
print(f"{'least':<22} " + " ".join(f"{least[edge][0]:14.3f}" for edge in EDGES))
print(f"{'set by':<22} " + " ".join(f"{least[edge][1]:>14}" for edge in EDGES))
