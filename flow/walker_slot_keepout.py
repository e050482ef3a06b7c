"""Routing keep-outs of the walker slot route: on M2 to M7, everything outside the released abstract's obstructions.

    python3 flow/walker_slot_keepout.py [--held] RELEASED.lef KEEPOUT.txt

The abstract of release 1.1 keeps release 1.0's obstructions, so wiring that the ECO route lays on
M2 to M7 must stay inside them. This writes, layer by layer, the complement of the released
obstructions grown by a clearance (CLEARANCE) within the outline as rectangles in um
("LAYER x1 y1 x2 y2"), which
flow/walker_slot_route.tcl turns into routing obstructions for the route and removes before the
database is written. M1 is left out: the released abstract covers it nearly whole, and its wiring is
the cells' own. M8 and M9 carry only the supply straps, which the ECO does not touch.
"""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))
import check_lef  # noqa: E402  (the abstract reader of the LEF check)

LAYERS = ("M2", "M3", "M4", "M5", "M6", "M7")
# Distance in um between the released obstructions and the keep-outs. The router keeps a wire this far
# from a keep-out, so a wire next to it still lies inside the released obstructions, and a released
# wire on the obstructions' edge breaks no rule against it. On M4 to M7 it is the spacing of the
# kit's table to a shape wider than 0.025 or 0.033 um (0.072), which a keep-out is; on M2 and M3, with
# no table, one track pitch (0.036). The end-to-end spacing of 0.031 um there was too little: in run
# ws3a the router marked a released M3 line end 0.031 um from a keep-out. On M2 and M3 the router
# keeps only 0.018 um from a keep-out, so a new wire can end up to 0.018 um outside (run ws3: 3 nm).
CLEARANCE = {"M2": 0.036, "M3": 0.036, "M4": 0.072, "M5": 0.072, "M6": 0.072, "M7": 0.072}
# With --held, the route holds every released wire fixed (walker_slot_hold.py, WALKER_SLOT_HOLD=1),
# and the router checks no rule between two fixed shapes, so a keep-out may abut the released wiring
# and a new wire, keeping its spacing from the keep-out, stays inside the released obstructions
# (run ws4).
CLEARANCE_HELD = {layer: 0.0 for layer in CLEARANCE}
NM_PER_UM = 1000


def nm(value):
    return int(round(value * NM_PER_UM))


def free_rectangles(covered, width, height):
    """Rectangles that tile the outline less the union of the covered rectangles, by a sweep along x.

    In each slab between neighbouring x coordinates the free y intervals are found; a free interval
    that continues unchanged into the next slab widens the open rectangle instead of starting one.
    """
    xs = sorted({0, width} | {x for x1, _, x2, _ in covered for x in (x1, x2) if 0 < x < width})
    starts = {}
    for x1, y1, x2, y2 in covered:
        starts.setdefault(max(x1, 0), []).append((x2, y1, y2))
    active = []
    done = []
    open_rects = {}
    for left, right in zip(xs, xs[1:]):
        active = [span for span in active if span[0] > left] + starts.get(left, [])
        spans = sorted((max(y1, 0), min(y2, height)) for _, y1, y2 in active)
        gaps = []
        top = 0
        for y1, y2 in spans:
            if y1 > top:
                gaps.append((top, y1))
            top = max(top, y2)
        if top < height:
            gaps.append((top, height))
        now = {}
        for gap in gaps:
            now[gap] = open_rects.pop(gap, left)
        for (y1, y2), x1 in open_rects.items():
            done.append((x1, y1, left, y2))
        open_rects = now
    for (y1, y2), x1 in open_rects.items():
        done.append((x1, y1, width, y2))
    return done


def area(rects):
    return sum((x2 - x1) * (y2 - y1) for x1, y1, x2, y2 in rects)


def main(lef_path, out_path, clearance=CLEARANCE):
    try:
        macro = check_lef.read_lef(lef_path)
    except (OSError, check_lef.LefError, ValueError) as error:
        sys.exit(f"walker_slot_keepout.py: cannot read {lef_path}: {error}")
    if macro["size"] is None or not macro["obstructions"]:
        sys.exit(f"walker_slot_keepout.py: {lef_path} has no size or no obstructions")
    width, height = (nm(value) for value in macro["size"])
    lines = []
    summary = []
    for layer in LAYERS:
        grow = nm(clearance[layer])
        covered = [(nm(x1) - grow, nm(y1) - grow, nm(x2) + grow, nm(y2) + grow)
                   for shape_layer, x1, y1, x2, y2 in macro["obstructions"] if shape_layer == layer]
        if not covered:
            sys.exit(f"walker_slot_keepout.py: the released abstract has no {layer} obstructions")
        free = free_rectangles(covered, width, height)
        for x1, y1, x2, y2 in free:
            lines.append(f"{layer} {x1 / NM_PER_UM:.3f} {y1 / NM_PER_UM:.3f} {x2 / NM_PER_UM:.3f} {y2 / NM_PER_UM:.3f}")
        summary.append(f"{layer} {len(free)} rectangles, {area(free) / NM_PER_UM ** 2:.1f} um2 kept out of "
                       f"{width * height / NM_PER_UM ** 2:.1f}")
    with open(out_path, "w") as out:
        out.write(f"# keep-outs outside the obstructions of {os.path.basename(lef_path)}; "
                  "written by flow/walker_slot_keepout.py\n")
        out.write("\n".join(lines) + "\n")
    for line in summary:
        print(f"walker slot keep-out: {line}")


if __name__ == "__main__":
    arguments = sys.argv[1:]
    held = arguments[:1] == ["--held"]
    if held:
        arguments = arguments[1:]
    if len(arguments) != 2:
        sys.exit(__doc__)
    main(*arguments, clearance=CLEARANCE_HELD if held else CLEARANCE)
