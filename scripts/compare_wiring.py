"""Wiring of every released signal net against the released database, net by net.

    openroad -no_init -exit -python scripts/compare_wiring.py RELEASED.odb ECO.odb NAMED_LIST... OUTPUT.txt

A net's wiring is the sorted list of its wire's shapes (layer and rectangle). Each released signal
net whose wiring differs in the ECO database is listed, marked 'named' when one of the NAMED_LIST
files (the nets that the ECO's route was given) holds it and 'not named' otherwise. The check fails
on a released net that is missing from the ECO database, or on a changed net that was not named.
"""

import sys

import odb


def shapes(wire):
    found = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        shape = odb.dbWirePathShape()
        while paths.getNextShape(shape):
            box = shape.shape
            found.append((shape.layer.getName() if shape.layer else "", box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return sorted(found)


def wiring(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    nets = {}
    for net in block.getNets():
        if net.isSpecial():
            continue
        wire = net.getWire()
        nets[net.getName()] = shapes(wire) if wire is not None else []
    return nets


def main(released_path, eco_path, named_paths, output):
    named = set()
    for path in named_paths:
        with open(path) as handle:
            named |= {line.strip() for line in handle if line.strip()}
    released = wiring(released_path)
    eco = wiring(eco_path)
    missing = sorted(name for name in released if name not in eco)
    changed = sorted(name for name in released if name in eco and eco[name] != released[name])
    unnamed = [name for name in changed if name not in named]
    lines = [f"# wiring of {eco_path} against {released_path}; written by scripts/compare_wiring.py",
             f"# nets given to the route: {len(named)} names from {' '.join(named_paths)}"]
    verdict = "PASS" if not missing and not unnamed else "FAIL"
    lines.append(f"COMPARE {verdict} wiring: {len(released)} released signal nets, {len(changed)} with other wiring "
                 f"({len(changed) - len(unnamed)} named, {len(unnamed)} not named; limit 0), {len(missing)} missing "
                 f"(limit 0), {len(eco) - len(released) + len(missing)} new nets")
    lines += [f"  missing {name}" for name in missing]
    lines += [f"  {'named' if name in named else 'not named'} {name}" for name in changed]
    with open(output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(lines[2])
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    sys.exit(main(sys.argv[1], sys.argv[2], sys.argv[3:-1], sys.argv[-1]))
