"""Outline and utilization of a vru database and of its synthesized netlist."""

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import variant  # noqa: E402

# the start utilization and placed ceiling of the layout in VRU_LAYOUT (flow/variants.toml)
LAYOUT_NAME = variant.layout_name()
LAYOUT = variant.load(LAYOUT_NAME)
START_PCT = tuple(LAYOUT["start_utilization_pct"])
PLACED_CEILING_PCT = LAYOUT["placed_ceiling_pct"]
ASPECT = 1.5
ASPECT_TOLERANCE = 0.05
PHYSICAL = re.compile(r"^(FILLER|DECAP)")
TAP = re.compile(r"^TAPCELL")

failures = 0


def verdict(name, passed, text):
    global failures
    print(f"{name} {'PASS' if passed else 'FAIL'} {text}")
    if not passed:
        failures += 1


def load(path):
    import odb

    if not os.path.isfile(path):
        return None
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    chip = db.getChip()
    return chip.getBlock() if chip else None


def areas(block):
    """Standard-cell, tap and macro area in um2."""
    scale = block.getDbUnitsPerMicron() ** 2
    cells = taps = macros = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if master.isBlock():
            macros += master.getArea()
        elif TAP.match(name):
            taps += master.getArea()
        elif not PHYSICAL.match(name):
            cells += master.getArea()
    return cells / scale, taps / scale, macros / scale


def main(path, synth_path):
    block = load(path)
    if block is None:
        verdict("OUTLINE", False, f"cannot read {path}")
        return 2
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    die = block.getDieArea()
    if core.dx() == 0 or core.dy() == 0:
        verdict("OUTLINE", False, f"{path} has no core area")
        return 2

    # outline
    aspect = core.dx() / core.dy()
    verdict("OUTLINE", abs(aspect - ASPECT) <= ASPECT_TOLERANCE,
            f"core {core.dx() / dbu:.2f} x {core.dy() / dbu:.2f} um, aspect {aspect:.3f} east-west, "
            f"die {die.dx() / dbu:.2f} x {die.dy() / dbu:.2f} um (limit 3:2 +-{ASPECT_TOLERANCE}, long side east-west)")

    core_um2 = core.area() / dbu / dbu
    cells, taps, macros = areas(block)
    free_um2 = core_um2 - macros

    # synthesized netlist in this floorplan
    synth = load(synth_path)
    if synth is None:
        verdict("UTILIZATION", False, f"cannot read the synthesized netlist {synth_path}")
    else:
        synth_cells, _, synth_macros = areas(synth)
        start = 100.0 * (synth_cells + synth_macros) / core_um2
        low, high = START_PCT
        verdict("UTILIZATION", synth_cells > 0 and low <= start <= high,
                f"synthesis {start:.1f}%: cells {synth_cells:,.0f} and macros {synth_macros:,.0f} um2 over "
                f"core {core_um2:,.0f} um2 (limit {low:g} to {high:g}% for {LAYOUT_NAME})")
        print(f"UTILIZATION REPORT synthesis cells over the core less macros "
              f"{100.0 * synth_cells / free_um2:.1f}% ({synth_cells:,.0f} of {free_um2:,.0f} um2, no limit)")

    # this database
    placed = 100.0 * (cells + taps + macros) / core_um2
    verdict("PLACED", placed <= PLACED_CEILING_PCT,
            f"{os.path.basename(path)} {placed:.1f}% of the core with taps and macros (ceiling "
            f"{PLACED_CEILING_PCT:g}% for {LAYOUT_NAME}: {LAYOUT['placed_ceiling_reason']})")
    print(f"UTILIZATION REPORT {os.path.basename(path)} cells over the core less macros {100.0 * cells / free_um2:.1f}% "
          f"({cells:,.0f} of {free_um2:,.0f} um2, taps {taps:,.0f} um2)")
    return 1 if failures else 0


if __name__ == "__main__":
    arguments = sys.argv[1:]
    if len(arguments) not in (1, 2):
        print("usage: openroad -no_init -exit -python scripts/utilization.py DATABASE.odb [SYNTH.odb]")
        sys.exit(2)
    default_synth = os.path.join(os.path.dirname(arguments[0]), "1_synth.odb")
    sys.exit(main(arguments[0], arguments[1] if len(arguments) == 2 else default_synth))
