"""Nets whose lower-layer wiring crosses a cell that an ECO step placed, for its incremental route.

Reads STAGE.odb and STAGE.cells (one cell name a line) in RESULTS_DIR, with STAGE from
ECO_CROSSING_STAGE, and writes the names of the crossing nets to STAGE.crossing. No cells
give an empty list.
"""
import os
import sys

import odb

LAYERS = {"M1", "V1", "M2"}

results = os.environ["RESULTS_DIR"]
stage = os.environ["ECO_CROSSING_STAGE"]
db = odb.dbDatabase.create()
odb.read_db(db, os.path.join(results, f"{stage}.odb"))
block = db.getChip().getBlock()

with open(os.path.join(results, f"{stage}.cells")) as handle:
    names = [line.strip() for line in handle if line.strip()]
boxes = []
for name in names:
    inst = block.findInst(name)
    if inst is None:
        sys.exit(f"eco_crossing.py: no cell {name} in {stage}.odb")
    boxes.append(inst.getBBox())

crossing = set()
if boxes:
    x_min = min(box.xMin() for box in boxes)
    y_min = min(box.yMin() for box in boxes)
    x_max = max(box.xMax() for box in boxes)
    y_max = max(box.yMax() for box in boxes)
    for net in block.getNets():
        wire = net.getWire()
        if net.isSpecial() or wire is None:
            continue
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        while paths.getNextPath(path) and net.getName() not in crossing:
            shape = odb.dbWirePathShape()
            while paths.getNextShape(shape):
                rect = shape.shape
                if shape.layer is None or shape.layer.getName() not in LAYERS:
                    continue
                if rect.xMax() <= x_min or rect.xMin() >= x_max or rect.yMax() <= y_min or rect.yMin() >= y_max:
                    continue
                if any(rect.xMin() < box.xMax() and box.xMin() < rect.xMax()
                       and rect.yMin() < box.yMax() and box.yMin() < rect.yMax() for box in boxes):
                    crossing.add(net.getName())
                    break

with open(os.path.join(results, f"{stage}.crossing"), "w") as handle:
    handle.write("".join(f"{name}\n" for name in sorted(crossing)))
print(f"ECO crossing: {len(crossing)} nets cross the {len(boxes)} placed cells on {', '.join(sorted(LAYERS))}")
