"""Abstract of a later vru database that keeps the released abstract's obstructions.

    python3 scripts/lef_keep_obstructions.py RELEASED.lef OWN.lef OUT.lef

OWN.lef is the abstract that scripts/handoff_lef.tcl wrote from the later database. Every one of its
obstructions must lie inside the released abstract's obstructions on the same layer; then OUT.lef is
OWN.lef with its OBS section replaced by the released one, so that the top sees the same
obstructions as before. Released obstruction area that the later wiring no longer uses is listed; it
stays obstructed. Any own obstruction area outside the released ones fails, and OUT.lef is not
written.
"""

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_lef  # noqa: E402  (the abstract reader of the LEF check)
from compare_lef import union_area  # noqa: E402

NM_PER_UM = 1000


def nm(value):
    return int(round(value * NM_PER_UM))


def obs_lines(path):
    """The lines of the one OBS section, from 'OBS' to its 'END', and where they stand."""
    with open(path) as lef:
        lines = lef.read().split("\n")
    starts = [n for n, line in enumerate(lines) if line.strip() == "OBS"]
    if len(starts) != 1:
        raise check_lef.LefError(f"{os.path.basename(path)} has {len(starts)} OBS sections, not one")
    end = next((n for n in range(starts[0] + 1, len(lines)) if lines[n].strip() == "END"), None)
    if end is None:
        raise check_lef.LefError(f"{os.path.basename(path)}: the OBS section has no END")
    return lines, starts[0], end


def main(released_path, own_path, out_path):
    def verdict(passed, text):
        print(f"COMPARE {'PASS' if passed else 'FAIL'} lef {text}")
        return passed

    try:
        released = check_lef.read_lef(released_path)
        own = check_lef.read_lef(own_path)
        released_lines, released_start, released_end = obs_lines(released_path)
        own_lines, own_start, own_end = obs_lines(own_path)
    except (OSError, check_lef.LefError, ValueError) as error:
        verdict(False, f"obstructions kept: cannot read the abstracts: {error}")
        return 2
    if released["size"] != own["size"] or released["name"] != own["name"]:
        verdict(False, f"obstructions kept: cannot compare {own['name']} {own['size']} with "
                       f"{released['name']} {released['size']}")
        return 2

    layers = {}
    for role, macro in (("released", released), ("own", own)):
        for layer, *corners in macro["obstructions"]:
            layers.setdefault(layer, {"released": [], "own": []})[role].append(tuple(nm(v) for v in corners))
    outside_total = 0
    rows = []
    for layer in sorted(layers):
        old, now = layers[layer]["released"], layers[layer]["own"]
        both = union_area(old + now)
        outside, unused = both - union_area(old), both - union_area(now)
        outside_total += outside
        rows.append(f"  {layer:<4} {len(old):>6} {len(now):>6} {outside / NM_PER_UM ** 2:>14.3f} "
                    f"{unused / NM_PER_UM ** 2:>14.3f}")
        if outside:
            print(f"  {layer}: {outside / NM_PER_UM ** 2:.3f} um2 of the own obstructions outside the released ones")
    print("  layer  released  own  own outside (um2)  released unused (um2)")
    print("\n".join(rows))
    passed = verdict(outside_total == 0,
                     f"obstructions kept: {outside_total / NM_PER_UM ** 2:.3f} um2 of {len(own['obstructions'])} own "
                     f"obstruction shapes outside the {len(released['obstructions'])} released ones (limit 0)")
    if not passed:
        return 1
    note = (f"# obstructions: those of the released abstract {os.path.basename(released_path)}, which hold every "
            f"obstruction of this database (scripts/lef_keep_obstructions.py)")
    merged = own_lines[:own_start] + released_lines[released_start:released_end + 1] + own_lines[own_end + 1:]
    first_comment = next((n for n, line in enumerate(merged) if line.startswith("#")), 0)
    merged.insert(first_comment + 1, note)
    with open(out_path, "w") as out:
        out.write("\n".join(merged))
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    sys.exit(main(*sys.argv[1:]))
