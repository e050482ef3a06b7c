"""Released wiring held fixed around the walker slot route, and set back to routed after it
(make's WALKER_SLOT_HOLD=1, the default; runs ws4 in runs/walker_slot3.rst and ws5 in
runs/walker_slot4.rst).

    WALKER_SLOT_HOLD_STEP=fix:     IN.odb -> IN_held.odb, the wire of every signal net that the route
                                   keeps is re-encoded as FIXED; their names go to IN_held.nets
    WALKER_SLOT_HOLD_STEP=release: OUT.odb -> OUT.odb, the nets of IN_held.nets routed again

The detailed router reroutes a held wire of type ROUTED when it stands in the way of a net that it
routes, and in runs ws2 and ws3 it changed 64 and 91 released nets that the ECO had not named, among
them the core_clk trunk and a tck leaf. A FIXED wire it leaves alone. Re-encoding keeps every path,
point, via, rectangle, terminal and rule of the wire (the kit's wiring has no mask colours; the
empty colour entries that the router writes are left out, and a wire with a colour stops the step); only the wire type of each path changes, and the shapes of each
re-encoded wire are compared with those before.
"""

import os
import sys

import odb

results = os.environ["RESULTS_DIR"]
step = os.environ["WALKER_SLOT_HOLD_STEP"]
stage_in = os.environ["WALKER_SLOT_ROUTE_IN"]


# opcodes of the wire's raw data that carry a mask colour; the router writes one with colour 0 (none)
# after each via of the kit's wiring, and the re-encoded wire leaves them out. A wire with another
# colour would lose it here, so it stops the step.
COLOR_OPCODES = (16, 17)


def decode(wire):
    """The wire's operations as a list, junction references by the decoder's shape ids."""
    for index in range(wire.length()):
        if wire.getOpcode(index) & 0x1F in COLOR_OPCODES and wire.getData(index) != 0:
            raise RuntimeError(f"the wire of {wire.getNet().getName()} has mask colours, which are not handled")
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    ops = []
    op = decoder.next()
    while op != odb.dbWireDecoder.END_DECODE:
        if op == odb.dbWireDecoder.PATH:
            ops.append(["PATH", decoder.getLayer(), None])
        elif op == odb.dbWireDecoder.JUNCTION:
            ops.append(["JUNCTION", decoder.getLayer(), None, decoder.getJunctionValue()])
        elif op == odb.dbWireDecoder.SHORT:
            ops.append(["SHORT", decoder.getLayer(), None, decoder.getJunctionValue()])
        elif op == odb.dbWireDecoder.VWIRE:
            ops.append(["VWIRE", decoder.getLayer(), None, decoder.getJunctionValue()])
        elif op == odb.dbWireDecoder.RULE:
            if not ops or ops[-1][0] not in ("PATH", "JUNCTION", "SHORT", "VWIRE"):
                raise RuntimeError("a rule without its path")
            ops[-1][2] = decoder.getRule()
        elif op == odb.dbWireDecoder.POINT:
            ops.append(["POINT", decoder.getJunctionId(), decoder.getPoint()])
        elif op == odb.dbWireDecoder.POINT_EXT:
            ops.append(["POINT_EXT", decoder.getJunctionId(), decoder.getPoint_ext()])
        elif op == odb.dbWireDecoder.VIA:
            ops.append(["VIA", decoder.getJunctionId(), decoder.getVia()])
        elif op == odb.dbWireDecoder.TECH_VIA:
            ops.append(["TECH_VIA", decoder.getJunctionId(), decoder.getTechVia()])
        elif op == odb.dbWireDecoder.RECT:
            # The binding cannot return the offsets, which are the RECT entry's operand and the three
            # operands after it in the wire's data.
            index = decoder.getJunctionId()
            ops.append(["RECT", index, [wire.getData(index + k) for k in range(4)]])
        elif op == odb.dbWireDecoder.ITERM:
            ops.append(["ITERM", decoder.getITerm()])
        elif op == odb.dbWireDecoder.BTERM:
            ops.append(["BTERM", decoder.getBTerm()])
        else:
            raise RuntimeError(f"opcode {op} is not handled")
        op = decoder.next()
    return ops


def encode(wire, ops, wire_type):
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    ids = {}
    for entry in ops:
        kind = entry[0]
        if kind in ("PATH", "JUNCTION", "SHORT", "VWIRE"):
            layer, rule = entry[1], entry[2]
            extra = [rule] if rule is not None else []
            if kind == "PATH":
                encoder.newPath(layer, wire_type, *extra)
            elif kind == "JUNCTION":
                encoder.newPath(ids[entry[3]], wire_type, *extra)
            elif kind == "SHORT":
                encoder.newPathShort(ids[entry[3]], layer, wire_type, *extra)
            else:
                encoder.newPathVirtualWire(ids[entry[3]], layer, wire_type, *extra)
        elif kind in ("POINT", "POINT_EXT"):
            ids[entry[1]] = encoder.addPoint(*entry[2])
        elif kind in ("VIA", "TECH_VIA"):
            ids[entry[1]] = encoder.addVia(entry[2]) if kind == "VIA" else encoder.addTechVia(entry[2])
        elif kind == "RECT":
            ids[entry[1]] = encoder.addRect(*entry[2])
        elif kind == "ITERM":
            encoder.addITerm(entry[1])
        elif kind == "BTERM":
            encoder.addBTerm(entry[1])
    encoder.end()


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


def retype(net, wire_type):
    wire = net.getWire()
    before = shapes(wire)
    encode(wire, decode(wire), wire_type)
    if shapes(wire) != before:
        sys.exit(f"walker_slot_hold.py: re-encoding changed the wiring of {net.getName()}")


db = odb.dbDatabase.create()
if step == "fix":
    odb.read_db(db, os.path.join(results, f"{stage_in}.odb"))
    block = db.getChip().getBlock()
    rerouted = set()
    for suffix in ("nets", "crossing"):
        with open(os.path.join(results, f"{stage_in}.{suffix}")) as handle:
            rerouted |= {line.strip() for line in handle if line.strip()}
    held = []
    for net in block.getNets():
        if net.isSpecial() or net.getWire() is None or net.getName() in rerouted:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        decoder.next()
        if decoder.getWireType() == "FIXED":
            continue
        retype(net, "FIXED")
        held.append(net.getName())
    odb.write_db(db, os.path.join(results, f"{stage_in}_held.odb"))
    with open(os.path.join(results, f"{stage_in}_held.nets"), "w") as handle:
        handle.write("".join(f"{name}\n" for name in held))
    print(f"walker slot hold: wires of {len(held)} nets held fixed, {len(rerouted)} nets left to the route")
elif step == "release":
    stage_out = os.environ["WALKER_SLOT_ROUTE_OUT"]
    odb.read_db(db, os.path.join(results, f"{stage_out}.odb"))
    block = db.getChip().getBlock()
    with open(os.path.join(results, f"{stage_in}_held.nets")) as handle:
        held = [line.strip() for line in handle if line.strip()]
    for name in held:
        net = block.findNet(name)
        if net is None or net.getWire() is None:
            sys.exit(f"walker_slot_hold.py: held net {name} has no wiring in {stage_out}.odb")
        retype(net, "ROUTED")
    odb.write_db(db, os.path.join(results, f"{stage_out}.odb"))
    print(f"walker slot hold: wires of {len(held)} held nets set back to routed in {stage_out}.odb")
else:
    sys.exit(f"walker_slot_hold.py: WALKER_SLOT_HOLD_STEP must be fix or release, not '{step}'")
