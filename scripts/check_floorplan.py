"""Placed vru against its floorplan and scan targets, run by `make flow-checks` through ORFS.

PLACED_ODB may name another database. Exit 1 on a failed rule, 2 on a missing input or setting.
"""

import math
import os
import re
import sys

import odb

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import variant  # noqa: E402

# outline and utilization of the layout in VRU_LAYOUT, fixed when its synthesis sized it
# (specification, sections RTL freeze and Compact derivative), in um and percent
LAYOUT_NAME = variant.layout_name()
LAYOUT = variant.load(LAYOUT_NAME)
FROZEN_DIE_UM = tuple(LAYOUT["die"])
FROZEN_CORE_UM = tuple(LAYOUT["core"])
START_UTILIZATION_PCT = tuple(LAYOUT["start_utilization_pct"])
PLACED_UTILIZATION_MAX_PCT = LAYOUT["placed_ceiling_pct"]
ASPECT = 1.5
ASPECT_TOLERANCE = 0.05
FLUSH_UM = 0.1
RESERVED_M7_SHARE = 1.0 / 3.0
RESERVED_TOLERANCE = 0.01
CHAINS = 16
CHAIN_BALANCE = 0.02

# macro, orientation; the row runs west to east in this order
LOOKUP_ROW = [("u_key_hi_0", "MY"), ("u_key_hi_1", "R0"),
              ("u_state_0", "MY"), ("u_state_1", "R0"),
              ("u_bitmap_0", "MY"), ("u_bitmap_1", "R0")]
STACKED = {"u_key_lo_0": ("u_state_0", "MY"), "u_key_lo_1": ("u_state_1", "R0")}
HOLD_PAIR = [("u_hold_0", "MY"), ("u_hold_1", "R0")]
CHANNELS = {("u_key_hi_0", "u_key_hi_1"): "key", ("u_state_0", "u_state_1"): "state",
            ("u_bitmap_0", "u_bitmap_1"): "bitmap", ("u_hold_0", "u_hold_1"): "hold"}
CHANNEL_TOLERANCE_UM = 1.0
STACK_GAP_UM = 0.048

PIN_SIDES = [("frag_", "W"), ("acl_", "N"), ("egr_", "E"), ("free_", "E"), ("axi_", "S"),
             ("scan_", "S"), ("test_mode", "S"), ("tck", "S"), ("tms", "S"), ("tdi", "S"),
             ("tdo", "S"), ("trst_n", "S"), ("core_clk", "S"), ("ctrl_clk", "S"),
             ("core_rst_n", "S"), ("ctrl_rst_n", "S")]

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
    return condition


def setting(name):
    if name not in os.environ:
        print(f"CHECK FAIL setting {name} is not in the environment; run through the flow's make target")
        sys.exit(2)
    return os.environ[name]


def load(path):
    if not os.path.exists(path):
        print(f"CHECK FAIL {path} not found")
        sys.exit(2)
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def area_um2(block, insts):
    dbu = block.getDbUnitsPerMicron()
    return sum(inst.getMaster().getArea() for inst in insts) / dbu / dbu


def find_macros(block):
    macros = {}
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        match = re.search(r"(u_[a-z_]+_[01])[./\\]+u_macro$", inst.getName())
        if match:
            macros[match.group(1)] = inst
    return macros


def check_outline(block, synth_block):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    die = block.getDieArea()
    for name, rect, frozen in (("die", die, FROZEN_DIE_UM), ("core", core, FROZEN_CORE_UM)):
        actual = (rect.xMin() / dbu, rect.yMin() / dbu, rect.xMax() / dbu, rect.yMax() / dbu)
        check(all(abs(a - f) <= 1.0 / dbu for a, f in zip(actual, frozen)),
              f"outline: {name} is {actual}, not the frozen {frozen}")
    aspect = core.dx() / core.dy()
    check(abs(aspect - ASPECT) <= ASPECT_TOLERANCE,
          f"outline: core is {core.dx() / dbu:.1f} x {core.dy() / dbu:.1f} um, aspect {aspect:.3f}, not {ASPECT} east-west")
    core_um2 = core.area() / dbu / dbu
    start = 100.0 * area_um2(synth_block, synth_block.getInsts()) / core_um2
    low, high = START_UTILIZATION_PCT
    check(low <= start <= high,
          f"utilization: synthesized netlist fills {start:.1f}% of the core, not {low} to {high}% ({LAYOUT_NAME})")
    physical = re.compile(r"^(FILLER|DECAP)")
    placed = 100.0 * area_um2(block, [inst for inst in block.getInsts()
                                      if not physical.match(inst.getMaster().getName())]) / core_um2
    check(placed <= PLACED_UTILIZATION_MAX_PCT,
          f"utilization: placed design fills {placed:.1f}% of the core, over {PLACED_UTILIZATION_MAX_PCT}% "
          f"({LAYOUT['placed_ceiling_reason']})")
    print(f"outline of {LAYOUT_NAME} {core.dx() / dbu:.2f} x {core.dy() / dbu:.2f} um, utilization {start:.1f}% "
          f"synthesized, {placed:.1f}% placed (ceiling {PLACED_UTILIZATION_MAX_PCT}%)")


def check_macros(block, halo_x, halo_y):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    macros = find_macros(block)
    expected = dict(LOOKUP_ROW + HOLD_PAIR + [(name, orient) for name, (_, orient) in STACKED.items()])
    for name in expected:
        if not check(name in macros, f"macros: {name} not found"):
            return
    for name, orientation in expected.items():
        inst = macros[name]
        box = inst.getBBox()
        check(inst.getOrient() == orientation, f"macros: {name} is {inst.getOrient()}, not {orientation}")
        check(inst.getPlacementStatus() in ("FIRM", "LOCKED"), f"macros: {name} is not fixed")
        check(core.xMin() <= box.xMin() and box.xMax() <= core.xMax()
              and core.yMin() <= box.yMin() and box.yMax() <= core.yMax(), f"macros: {name} is outside the core")

    flush = FLUSH_UM * dbu
    row = [macros[name].getBBox() for name, _ in LOOKUP_ROW]
    for (name, _), box in zip(LOOKUP_ROW, row):
        check(box.yMin() - core.yMin() <= flush, f"macros: {name} is not on the south core edge")
    check(core.xMax() - row[-1].xMax() <= flush, "macros: the lookup row does not reach the east core edge")
    for (west, _), (east, _), west_box, east_box in zip(LOOKUP_ROW, LOOKUP_ROW[1:], row, row[1:]):
        check(west_box.xMax() <= east_box.xMin(), f"macros: {west} is not west of {east}")
    for upper, (lower, _) in STACKED.items():
        upper_box, lower_box = macros[upper].getBBox(), macros[lower].getBBox()
        gap = (upper_box.yMin() - lower_box.yMax()) / dbu
        check(upper_box.xMin() == lower_box.xMin() and abs(gap - STACK_GAP_UM) <= 1.0 / dbu,
              f"macros: {upper} stands {gap:.3f} um above {lower}, not {STACK_GAP_UM}")
    row_top = max(box.yMax() for box in row)
    for name, _ in HOLD_PAIR:
        box = macros[name].getBBox()
        check(box.yMin() >= row_top and box.xMin() >= core.xMin() + core.dx() // 2,
              f"macros: {name} is not above the row in the east")
        if LAYOUT["hold_pair"] == "north":
            check(core.yMax() - box.yMax() <= flush, f"macros: {name} is not on the north core edge")
    for (west, east), channel in CHANNELS.items():
        width = variant.channel_um(LAYOUT, channel, halo_x / dbu)
        gap = (macros[east].getBBox().xMin() - macros[west].getBBox().xMax()) / dbu
        check(abs(gap - width) <= CHANNEL_TOLERANCE_UM, f"macros: channel {west}-{east} is {gap:.2f} um, not {width}")

    # keep-outs: no row inside a macro's halo, a soft reserve at each pin edge, no cell centre inside
    keepouts = []
    for name, inst in macros.items():
        box = inst.getBBox()
        keepouts.append((name, odb.Rect(box.xMin() - halo_x, box.yMin() - halo_y,
                                        box.xMax() + halo_x, box.yMax() + halo_y)))
    for row_obj in block.getRows():
        rect = row_obj.getBBox()
        for name, keepout in keepouts:
            if rect.xMin() < keepout.xMax() and keepout.xMin() < rect.xMax() \
                    and rect.yMin() < keepout.yMax() and keepout.yMin() < rect.yMax():
                check(False, f"keep-outs: row {row_obj.getName()} enters the halo of {name}")
    soft = [blockage.getBBox() for blockage in block.getBlockages() if blockage.isSoft()]
    for name, inst in macros.items():
        box = inst.getBBox()
        pin_edge = box.xMax() if inst.getOrient() == "MY" else box.xMin()
        near = [rect for rect in soft
                if min(rect.yMax(), box.yMax()) - max(rect.yMin(), box.yMin()) >= 0.9 * (box.yMax() - box.yMin())
                and min(abs(rect.xMin() - pin_edge), abs(rect.xMax() - pin_edge)) <= halo_x]
        check(near, f"keep-outs: no hold-buffer reserve at the pin edge of {name}")

    # Global placement leaves cells overlapping macros until legalization, so cells are held
    # to the halos only once every cell stands on a row.
    rows = [row_obj.getBBox() for row_obj in block.getRows()]
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock() and inst.isPlaced()]
    legal = all(any(rect.xMin() <= inst.getLocation()[0] < rect.xMax() and inst.getLocation()[1] == rect.yMin()
                    for rect in rows) for inst in cells[:2000])
    if legal:
        inside = 0
        for inst in cells:
            x, y = inst.getLocation()
            cx = x + inst.getMaster().getWidth() // 2
            cy = y + inst.getMaster().getHeight() // 2
            if any(k.xMin() < cx < k.xMax() and k.yMin() < cy < k.yMax() for _, k in keepouts):
                inside += 1
        check(inside == 0, f"keep-outs: {inside} cells placed inside macro halos")
    else:
        print("keep-outs held by the rows; cells are not legalized yet")
    print(f"macros {len(macros)}, keep-out {halo_x / dbu:.1f} x {halo_y / dbu:.1f} um, {len(soft)} hold-buffer reserves")


def check_pins(block):
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    max_level = block.getTech().findLayer(setting("MAX_ROUTING_LAYER")).getRoutingLevel()
    wrong = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        side = next((side for prefix, side in PIN_SIDES if name == prefix or name.startswith(prefix)), None)
        if not check(side is not None, f"pins: {name} has no edge in the floorplan"):
            continue
        pins = bterm.getBPins()
        if not check(pins and pins[0].getPlacementStatus() != "NONE", f"pins: {name} is not placed"):
            continue
        box = pins[0].getBoxes()[0]
        actual = {box.xMin() <= die.xMin(): "W", box.xMax() >= die.xMax(): "E",
                  box.yMin() <= die.yMin(): "S", box.yMax() >= die.yMax(): "N"}.get(True)
        if actual != side:
            wrong.append(f"{name} ({actual} for {side})")
        check(box.getTechLayer().getRoutingLevel() <= max_level, f"pins: {name} is above the routing layers")
    check(not wrong, f"pins: {len(wrong)} on the wrong edge: {' '.join(wrong[:8])}")
    print(f"pins {len(block.getBTerms())} checked for edge and layer")


def check_layers(block):
    tech = block.getTech()
    min_layer, max_layer = setting("MIN_ROUTING_LAYER"), setting("MAX_ROUTING_LAYER")
    check(max_layer == "M7", f"layers: MAX_ROUTING_LAYER is {max_layer}, not M7")
    max_level = tech.findLayer(max_layer).getRoutingLevel()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        levels = {shape.getTechLayer().getRoutingLevel() for shape in wire.getShapes() if not shape.isVia()}
        check(not levels or max(levels) <= max_level, f"layers: signal net {net.getName()} is routed above {max_layer}")
    for name in ("VDD", "VSS"):
        net = block.findNet(name)
        if not check(net is not None, f"supply: no {name} net"):
            continue
        layers = {box.getTechLayer().getName() for wire in net.getSWires() for box in wire.getWires() if not box.isVia()}
        check({"M8", "M9"} <= layers, f"supply: {name} has no M8 and M9 straps")
        pin_layers = {box.getTechLayer().getName() for bterm in net.getBTerms()
                      for pin in bterm.getBPins() for box in pin.getBoxes()}
        check(pin_layers == {"M9"}, f"supply: {name} pins are on {sorted(pin_layers)}, not M9")

    m7 = tech.findLayer("M7")
    origins = list(block.findTrackGrid(m7).getGridX())
    bands = sorted((obstruction.getBBox().xMin(), obstruction.getBBox().xMax())
                   for obstruction in block.getObstructions() if obstruction.getBBox().getTechLayer() == m7)
    covered = sum(1 for x in origins if any(x1 <= x <= x2 for x1, x2 in bands))
    share = covered / len(origins)
    check(abs(share - RESERVED_M7_SHARE) <= RESERVED_TOLERANCE,
          f"layers: reserved bands cover {100 * share:.1f}% of the M7 tracks, not a third")
    pitches = {b[0] - a[0] for a, b in zip(bands, bands[1:])}
    check(len(bands) > 1 and max(pitches) - min(pitches) <= origins[1] - origins[0],
          "layers: the reserved M7 bands are not evenly spaced")
    print(f"layers {min_layer}-{max_layer} for signals, M7 {100 * share:.1f}% reserved in {len(bands)} bands")


def chain_next(net):
    """The scan input that a chain net feeds: (instance, pin), through buffers."""
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            continue
        inst, pin = iterm.getInst(), iterm.getMTerm().getName()
        cell = inst.getMaster().getName()
        if pin == "SI" or (pin == "D" and cell.startswith("DLL")):
            return inst, pin
        if re.match(r"^(BUF|HB)", cell):
            out = next(term for term in inst.getITerms() if term.isOutputSignal())
            if out.getNet() is not None:
                found = chain_next(out.getNet())
                if found:
                    return found
    return None


def reaches_port(net, port):
    """Whether a chain net reaches the port, through buffers that repair may have added."""
    if any(bterm.getName() == port for bterm in net.getBTerms()):
        return True
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if not iterm.isOutputSignal() and re.match(r"^(BUF|HB)", inst.getMaster().getName()):
            out = next(term for term in inst.getITerms() if term.isOutputSignal())
            if out.getNet() is not None and reaches_port(out.getNet(), port):
                return True
    return False


def check_scan(block):
    flops = [inst for inst in block.getInsts() if re.match(r"^SDF[HL]x", inst.getMaster().getName())]
    stitched = [inst for inst in flops if inst.findITerm("SI").getNet() is not None]
    if not check(flops, "scan: no scan flops"):
        return
    if not stitched:
        print(f"scan {len(flops)} flops, not stitched yet")
        return
    check(len(stitched) == len(flops), f"scan: {len(flops) - len(stitched)} of {len(flops)} scan flops have no SI")
    lengths = []
    on_chain = set()
    for chain in range(CHAINS):
        scan_in = block.findBTerm(f"scan_in[{chain}]")
        scan_out = block.findBTerm(f"scan_out[{chain}]")
        if not check(scan_in and scan_out and scan_in.getNet(), f"scan: chain {chain} has no ports"):
            continue
        net, length, clock, crossings, latched = scan_in.getNet(), 0, None, 0, 0
        while True:
            found = chain_next(net)
            if found is None:
                break
            inst, pin = found
            if pin == "D":
                latched += 1
                net = inst.findITerm("Q").getNet()
                continue
            if inst.getName() in on_chain:
                check(False, f"scan: chain {chain} loops at {inst.getName()}")
                break
            on_chain.add(inst.getName())
            flop_clock = inst.findITerm("CLK").getNet()
            root = clock_root(flop_clock)
            if clock is not None and root != clock:
                crossings += 1
            clock = root
            length += 1
            net = inst.findITerm("QN").getNet()
            if net is None:
                break
        check(net is not None and reaches_port(net, scan_out.getName()),
              f"scan: chain {chain} does not end on scan_out[{chain}]")
        check(latched >= crossings, f"scan: chain {chain} changes clock {crossings} times with {latched} lockup latches")
        lengths.append(length)
    check(len(on_chain) == len(flops), f"scan: {len(flops) - len(on_chain)} scan flops are on no chain")
    if lengths:
        spread = (max(lengths) - min(lengths)) / max(lengths)
        check(spread <= CHAIN_BALANCE, f"scan: chain lengths {min(lengths)} to {max(lengths)} differ by {100 * spread:.1f}%")
        print(f"scan {len(lengths)} chains of {min(lengths)} to {max(lengths)} flops")


def clock_root(net):
    for _ in range(64):
        if net is None:
            return None
        for bterm in net.getBTerms():
            return bterm.getName()
        driver = next((term for term in net.getITerms() if term.isOutputSignal()), None)
        if driver is None:
            return None
        inst = driver.getInst()
        source = "CLK" if inst.getMaster().getName().startswith("ICG") else "A"
        term = inst.findITerm(source)
        net = term.getNet() if term else None
    return None


def main(placed_path, synth_path):
    _, block = load(placed_path)
    _, synth_block = load(synth_path)
    dbu = block.getDbUnitsPerMicron()
    halo_x = round(float(setting("MACRO_ROWS_HALO_X")) * dbu)
    halo_y = round(float(setting("MACRO_ROWS_HALO_Y")) * dbu)
    for name, frozen in (("DIE_AREA", FROZEN_DIE_UM), ("CORE_AREA", FROZEN_CORE_UM)):
        given = [float(value) for value in setting(name).split()]
        check(len(given) == 4 and all(math.isclose(a, f) for a, f in zip(given, frozen)),
              f"settings: {name} is {setting(name)}, not the frozen {frozen}")

    check_outline(block, synth_block)
    check_macros(block, halo_x, halo_y)
    check_pins(block)
    check_layers(block)
    check_scan(block)

    for failure in failures:
        print(f"CHECK FAIL {failure}")
    if failures:
        return 1
    print(f"CHECK PASS floorplan and scan of {placed_path}")
    return 0


if __name__ == "__main__":
    results = setting("RESULTS_DIR")
    sys.exit(main(os.environ.get("PLACED_ODB", os.path.join(results, "3_3_place_gp.odb")),
                  os.path.join(results, "1_synth.odb")))
