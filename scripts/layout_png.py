"""Placed layout picture: openroad -python scripts/layout_png.py ODB PNG

Macros are grey, halos and blockages pale, and standard cells are coloured by the unit they
belong to, so the picture shows where each unit landed against the floorplan.
"""

import struct
import sys
import zlib

import odb

SCALE = 4  # pixels per micron

UNITS = [("u_ctx.", (214, 39, 40)), ("u_hold.", (31, 119, 180)), ("u_policy.", (44, 160, 44)),
         ("u_egress.", (255, 127, 14)), ("u_ingress.", (148, 103, 189)), ("u_hash.", (140, 86, 75)),
         ("u_csr.", (227, 119, 194)), ("u_tap.", (23, 190, 207)), ("u_mbist.", (23, 190, 207)),
         ("g_way", (188, 189, 34)), ("u_walker.", (127, 127, 127)), ("u_verdict.", (0, 0, 128)),
         ("u_sched.", (128, 0, 0))]
OTHER = (90, 90, 90)
TAP = (200, 200, 200)


def colour(name):
    for prefix, rgb in UNITS:
        if name.startswith(prefix):
            return rgb
    return OTHER


db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
unit = block.getDbUnitsPerMicron()
die = block.getDieArea()
width = int(die.dx() / unit * SCALE) + 1
height = int(die.dy() / unit * SCALE) + 1
pixels = [bytearray(b"\xff" * (width * 3)) for _ in range(height)]


def fill(box, rgb):
    x0 = int((box.xMin() - die.xMin()) / unit * SCALE)
    x1 = max(x0 + 1, int((box.xMax() - die.xMin()) / unit * SCALE))
    y0 = int((box.yMin() - die.yMin()) / unit * SCALE)
    y1 = max(y0 + 1, int((box.yMax() - die.yMin()) / unit * SCALE))
    for y in range(max(0, y0), min(height, y1)):
        row = pixels[height - 1 - y]
        for x in range(max(0, x0), min(width, x1)):
            row[3 * x:3 * x + 3] = bytes(rgb)


# core outline
fill(block.getCoreArea(), (245, 245, 250))

# placement blockages and macros
for blockage in block.getBlockages():
    fill(blockage.getBBox(), (225, 225, 235))
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        fill(inst.getBBox(), (150, 150, 150))

# standard cells by unit
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or not inst.isPlaced():
        continue
    if master.getType() == "CORE_WELLTAP":
        fill(inst.getBBox(), TAP)
        continue
    # fill and decap stay background
    if master.getType() == "CORE_SPACER" or master.getName().startswith(("FILLER", "DECAP")):
        continue
    fill(inst.getBBox(), colour(inst.getName()))

# pins
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in bterm.getBPins():
        fill(pin.getBBox(), (0, 0, 0))

raw = b"".join(b"\x00" + bytes(row) for row in pixels)
chunks = [(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)),
          (b"IDAT", zlib.compress(raw, 9)), (b"IEND", b"")]
with open(sys.argv[2], "wb") as picture:
    picture.write(b"\x89PNG\r\n\x1a\n")
    for kind, data in chunks:
        picture.write(struct.pack(">I", len(data)) + kind + data)
        picture.write(struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))
print(f"layout picture {sys.argv[2]}: {width} x {height} pixels")
