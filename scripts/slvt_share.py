#!/usr/bin/env python3
"""SLVT share of the standard cells of a netlist (.v) or database (.odb), against its limit.

    python3 scripts/slvt_share.py build/flow/results/asap7/vru/base/1_2_yosys.v
    openroad -python scripts/slvt_share.py build/flow/results/asap7/vru/base/3_3_place_gp.odb

Physical-only cells (taps, fillers, decaps) and macros are not counted. Exits 1 above the
limit, and 2 when the input can't be read or holds no standard cell.
"""

import collections
import os
import re
import sys

LIMIT_PCT = 28.0
CELL = re.compile(r"^[A-Za-z0-9]+_ASAP7_75t_(L|R|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def masters_from_netlist(path):
    pattern = re.compile(r"^\s*([A-Za-z0-9]+_ASAP7_75t_[A-Z]+)\s+\S+\s*\(")
    with open(path) as netlist:
        for line in netlist:
            match = pattern.match(line)
            if match:
                yield match.group(1)


def masters_from_database(path):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    for inst in db.getChip().getBlock().getInsts():
        yield inst.getMaster().getName()


def main(path):
    if not os.path.isfile(path):
        print(f"SLVT FAIL cannot read {path}: no such file")
        return 2
    read = masters_from_database if path.endswith(".odb") else masters_from_netlist
    flavours = collections.Counter()
    try:
        for name in read(path):
            match = CELL.match(name)
            if match and not PHYSICAL.match(name):
                flavours[match.group(1)] += 1
    except OSError as error:
        print(f"SLVT FAIL cannot read {path}: {error}")
        return 2
    total = sum(flavours.values())
    if total == 0:
        print(f"SLVT FAIL no standard cells in {path}")
        return 2
    share = 100.0 * flavours["SL"] / total
    counts = ", ".join(f"{flavour} {flavours[flavour]}" for flavour in ("L", "R", "SL", "SRAM") if flavours[flavour])
    verdict = "PASS" if share <= LIMIT_PCT else "FAIL"
    print(f"SLVT {verdict} {share:.1f}% of {total} cells (limit {LIMIT_PCT:.0f}%): {counts}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    sys.exit(main(sys.argv[1]))
