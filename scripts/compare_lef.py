"""LEF abstract of a later vru database against the released one: outline, pins and obstructions.

    python3 scripts/compare_lef.py RELEASED.lef NEW.lef LISTING.txt
"""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_lef  # noqa: E402  (the abstract reader of the LEF check)

SUPPLY = ("VDD", "VSS")
# the abstract is written at 1000 database units per um
NM_PER_UM = 1000
HEADER = ("FOREIGN", "ORIGIN", "SYMMETRY", "CLASS", "SIZE", "DATABASE")

verdicts = []
details = []


def verdict(passed, text):
    line = f"COMPARE {'PASS' if passed else 'FAIL'} lef {text}"
    verdicts.append(line)
    print(line)
    return passed


def nm(value):
    return int(round(value * NM_PER_UM))


def shape_key(shape):
    layer, *corners = shape
    return (layer, *(nm(value) for value in corners))


def shape_text(key):
    layer, *corners = key
    return f"{layer} " + " ".join(f"{value / NM_PER_UM:.3f}" for value in corners)


def header_lines(path):
    with open(path) as lef:
        return [" ".join(line.split()) for line in lef if line.split() and line.split()[0] in HEADER]


def edge_order(pins, width, height):
    """Signal pin names along each edge, from the south-west corner."""
    edges = {"west": [], "east": [], "south": [], "north": []}
    for name, pin in pins.items():
        if name in SUPPLY or not pin["shapes"]:
            continue
        layer, x1, y1, x2, y2 = min(shape_key(shape) for shape in pin["shapes"])
        if x1 <= 1:
            edges["west"].append((y1, name))
        elif x2 >= width - 1:
            edges["east"].append((y1, name))
        elif y1 <= 1:
            edges["south"].append((x1, name))
        elif y2 >= height - 1:
            edges["north"].append((x1, name))
        else:
            edges.setdefault("inside", []).append((x1, name))
    return {edge: [name for _, name in sorted(members)] for edge, members in edges.items()}


def union_area(rects):
    """Area in nm^2 of the union of rectangles (x1, y1, x2, y2), by a sweep along x."""
    xs = sorted({x for x1, _, x2, _ in rects for x in (x1, x2)})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((y1, y2) for x1, y1, x2, y2 in rects if x1 <= left and x2 >= right)
        covered = 0
        top = None
        for y1, y2 in spans:
            if top is None or y1 > top:
                covered += y2 - y1
                top = y2
            elif y2 > top:
                covered += y2 - top
                top = y2
        area += covered * (right - left)
    return area


def main(released_path, new_path, listing_path):
    macros = {}
    for role, path in (("released", released_path), ("new", new_path)):
        if not os.path.isfile(path):
            verdict(False, f"cannot read {path}: no such file")
            return 2
        try:
            macros[role] = check_lef.read_lef(path)
        except (check_lef.LefError, ValueError) as error:
            verdict(False, f"cannot read {path}: {error}")
            return 2
        if macros[role]["size"] is None or not macros[role]["pins"]:
            verdict(False, f"cannot read {path}: no size or no pins")
            return 2
    released, new = macros["released"], macros["new"]
    details.append(f"released {released_path}")
    details.append(f"new      {new_path}")

    # outline
    released_header, new_header = header_lines(released_path), header_lines(new_path)
    outline_same = released["name"] == new["name"] and released_header == new_header
    details.append("")
    details.append("outline")
    for old, now in zip(released_header, new_header):
        details.append(f"  {old:<40} {now:<40} {'same' if old == now else 'CHANGED'}")
    if len(released_header) != len(new_header):
        details.append(f"  {len(released_header)} header lines against {len(new_header)}")
    width, height = (nm(value) for value in released["size"])
    verdict(outline_same,
            f"outline: macro {new['name']} {new['size'][0]} x {new['size'][1]} um against "
            f"{released['name']} {released['size'][0]} x {released['size'][1]} um, "
            f"{sum(old != now for old, now in zip(released_header, new_header))} header lines changed (limit 0)")

    # pins
    names = sorted(set(released["pins"]) | set(new["pins"]))
    changed = []
    details.append("")
    details.append("pins: every pin whose direction, use or shapes differ")
    for name in names:
        old, now = released["pins"].get(name), new["pins"].get(name)
        if old is None or now is None:
            changed.append(name)
            details.append(f"  {name}: only in the {'new' if old is None else 'released'} abstract")
            continue
        notes = []
        for field in ("direction", "use"):
            if old[field] != now[field]:
                notes.append(f"{field} {old[field]} -> {now[field]}")
        old_shapes = sorted(shape_key(shape) for shape in old["shapes"])
        new_shapes = sorted(shape_key(shape) for shape in now["shapes"])
        if old_shapes != new_shapes:
            gone = [key for key in old_shapes if key not in new_shapes]
            added = [key for key in new_shapes if key not in old_shapes]
            notes.append(f"{len(gone)} of {len(old_shapes)} shapes moved or removed, {len(added)} new")
            for key in gone[:4]:
                notes.append(f"    was {shape_text(key)}")
            for key in added[:4]:
                notes.append(f"    now {shape_text(key)}")
        if notes:
            changed.append(name)
            details.append(f"  {name}: {notes[0]}")
            details.extend(f"  {' ' * len(name)}  {note}" for note in notes[1:])
    if not changed:
        details.append("  none")
    signal = [name for name in names if name not in SUPPLY]
    verdict(not changed,
            f"pins: {len(changed)} of {len(names)} pins differ in layer, shape, direction or use "
            f"({len(signal)} signal pins, {' and '.join(SUPPLY)}; limit 0)"
            + (f": {', '.join(changed[:6])}" if changed else ""))

    # order along each edge
    old_order = edge_order(released["pins"], width, height)
    new_order = edge_order(new["pins"], width, height)
    out_of_order = []
    details.append("")
    details.append("pin order along each edge, from the south-west corner")
    for edge in sorted(set(old_order) | set(new_order)):
        old, now = old_order.get(edge, []), new_order.get(edge, [])
        if old == now:
            details.append(f"  {edge}: {len(now)} pins, same order")
            continue
        first = next((n for n, (a, b) in enumerate(zip(old, now)) if a != b), min(len(old), len(now)))
        out_of_order.append(edge)
        details.append(f"  {edge}: {len(old)} pins against {len(now)}, first difference at position {first + 1}: "
                       f"{old[first] if first < len(old) else 'none'} -> {now[first] if first < len(now) else 'none'}")
    verdict(not out_of_order,
            f"pin order: {len(out_of_order)} edges with another order or count of signal pins (limit 0)"
            + (f": {', '.join(out_of_order)}" if out_of_order else ""))

    # obstructions
    old_layers, new_layers = {}, {}
    for obstructions, layers in ((released["obstructions"], old_layers), (new["obstructions"], new_layers)):
        for shape in obstructions:
            key = shape_key(shape)
            layers.setdefault(key[0], set()).add(key[1:])
    differing = []
    details.append("")
    details.append("obstructions by layer: shapes, and the area of each abstract's shapes outside the other's (um^2)")
    details.append(f"  {'layer':<6} {'released':>9} {'new':>9} {'only released':>14} {'only new':>9} "
                   f"{'released outside new':>21} {'new outside released':>21}")
    for layer in sorted(set(old_layers) | set(new_layers)):
        old, now = old_layers.get(layer, set()), new_layers.get(layer, set())
        only_old, only_new = old - now, now - old
        old_outside = new_outside = 0
        if only_old or only_new:
            old_area, new_area = union_area(list(old)), union_area(list(now))
            both = union_area(list(old | now))
            old_outside, new_outside = both - new_area, both - old_area
        # The same area cut into other rectangles counts as the same obstruction.
        if old_outside or new_outside:
            differing.append(layer)
        outside = f"{old_outside / NM_PER_UM ** 2:>21.3f} {new_outside / NM_PER_UM ** 2:>21.3f}"
        details.append(f"  {layer:<6} {len(old):>9} {len(now):>9} {len(only_old):>14} {len(only_new):>9} {outside}")
        for key in sorted(only_old)[:3]:
            details.append(f"         only released {shape_text((layer, *key))}")
        for key in sorted(only_new)[:3]:
            details.append(f"         only new      {shape_text((layer, *key))}")
    verdict(not differing,
            f"obstructions: {sum(len(shapes) for shapes in new_layers.values())} shapes against "
            f"{sum(len(shapes) for shapes in old_layers.values())}, {len(differing)} layers with area covered by "
            f"one abstract only (limit 0)"
            + (f": {', '.join(differing)}" if differing else ""))

    os.makedirs(os.path.dirname(os.path.abspath(listing_path)), exist_ok=True)
    with open(listing_path, "w") as listing:
        listing.write("# LEF abstract against the released one; written by scripts/compare_lef.py\n")
        listing.write("\n".join(verdicts + [""] + details) + "\n")
    return 1 if any(line.startswith("COMPARE FAIL") for line in verdicts) else 0


if __name__ == "__main__":
    if len(sys.argv) != 4:
        print(__doc__)
        sys.exit(2)
    sys.exit(main(*sys.argv[1:]))
