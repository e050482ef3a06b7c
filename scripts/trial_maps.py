"""Cell density and routing demand of a placed or globally routed vru, as pictures and a table:
openroad -no_init -exit -python scripts/trial_maps.py ODB OUT_PREFIX [BIN_UM]

Density is the standard-cell area (fill, decap and taps left out) over the row area of each bin.
Demand is the length of the global route's guides in each bin over the length of its tracks, for the
horizontal (M2, M4, M6) and vertical (M3, M5, M7) layers, with macro and M7 band obstructions taken
off the tracks. A guide is one gcell wide, and one on a via stack counts as a gcell of wire, so demand
reads high where pins crowd.
"""

import struct
import sys
import zlib

import odb

HORIZONTAL = ("M2", "M4", "M6")
VERTICAL = ("M3", "M5", "M7")


def write_png(path, grid, scale, colour):
    rows, cols = len(grid), len(grid[0])
    height, width = rows * scale, cols * scale
    lines = []
    for r in range(rows - 1, -1, -1):
        line = bytearray()
        for c in range(cols):
            line += bytes(colour(grid[r][c])) * scale
        lines += [line] * scale
    raw = b"".join(b"\x00" + bytes(line) for line in lines)
    chunks = [(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)),
              (b"IDAT", zlib.compress(raw, 9)), (b"IEND", b"")]
    with open(path, "wb") as picture:
        picture.write(b"\x89PNG\r\n\x1a\n")
        for kind, data in chunks:
            picture.write(struct.pack(">I", len(data)) + kind + data)
            picture.write(struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))


def heat(value):
    """White below 40%, then yellow to red at 100%, black above."""
    if value is None:
        return (160, 160, 160)
    if value > 1.0:
        return (0, 0, 0)
    if value < 0.4:
        return (255, 255, 255)
    t = (value - 0.4) / 0.6
    return (255, int(255 * (1.0 - t)), int(128 * (1.0 - t)))


def overlap(a0, a1, b0, b1):
    return max(0, min(a1, b1) - max(a0, b0))


def main(path, prefix, bin_um="5"):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    step = round(float(bin_um) * dbu)
    cols = (core.dx() + step - 1) // step
    rows = (core.dy() + step - 1) // step

    def bins(box):
        c0 = max(0, (box.xMin() - core.xMin()) // step)
        c1 = min(cols - 1, (box.xMax() - 1 - core.xMin()) // step)
        r0 = max(0, (box.yMin() - core.yMin()) // step)
        r1 = min(rows - 1, (box.yMax() - 1 - core.yMin()) // step)
        for r in range(r0, r1 + 1):
            for c in range(c0, c1 + 1):
                x0 = core.xMin() + c * step
                y0 = core.yMin() + r * step
                yield r, c, overlap(box.xMin(), box.xMax(), x0, x0 + step) * overlap(box.yMin(), box.yMax(), y0, y0 + step)

    # density
    row_area = [[0] * cols for _ in range(rows)]
    cell_area = [[0] * cols for _ in range(rows)]
    for row in block.getRows():
        for r, c, area in bins(row.getBBox()):
            row_area[r][c] += area
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not inst.isPlaced() or master.getType() in ("CORE_WELLTAP", "CORE_SPACER") \
                or master.getName().startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        for r, c, area in bins(inst.getBBox()):
            cell_area[r][c] += area
    density = [[cell_area[r][c] / row_area[r][c] if row_area[r][c] > 0.25 * step * step else None
                for c in range(cols)] for r in range(rows)]
    write_png(f"{prefix}_density.png", density, 8, heat)
    values = sorted(v for line in density for v in line if v is not None)
    print(f"MAP density over {len(values)} bins of {bin_um} um: median {100 * values[len(values) // 2]:.0f}%, "
          f"90th percentile {100 * values[int(0.9 * len(values))]:.0f}%, highest {100 * values[-1]:.0f}%, "
          f"bins over 80%: {sum(v > 0.8 for v in values)}")

    # routing demand
    guides = {name: [[0] * cols for _ in range(rows)] for name in HORIZONTAL + VERTICAL}
    count = 0
    for net in block.getNets():
        for guide in net.getGuides():
            layer = guide.getLayer().getName()
            if layer not in guides:
                continue
            count += 1
            box = guide.getBox()
            across = box.dy() if layer in HORIZONTAL else box.dx()
            for r, c, area in bins(box):
                guides[layer][r][c] += area / across / step
    if count == 0:
        print("MAP demand: no global route guides in this database")
        return 0
    capacity = {}
    for name in HORIZONTAL + VERTICAL:
        layer = tech.findLayer(name)
        grid = block.findTrackGrid(layer)
        tracks = list(grid.getGridY() if name in HORIZONTAL else grid.getGridX())
        blocked = []
        for inst in block.getInsts():
            if inst.getMaster().isBlock() and name in ("M2", "M3", "M4"):
                blocked.append(inst.getBBox())
        for obstruction in block.getObstructions():
            box = obstruction.getBBox()
            if box.getTechLayer() == layer:
                blocked.append(box)
        cap = [[0] * cols for _ in range(rows)]
        for r in range(rows):
            for c in range(cols):
                x0, y0 = core.xMin() + c * step, core.yMin() + r * step
                low, high = (y0, y0 + step) if name in HORIZONTAL else (x0, x0 + step)
                free = 0
                for t in tracks:
                    if not low <= t < high:
                        continue
                    inside = False
                    for box in blocked:
                        if name in HORIZONTAL and box.yMin() <= t <= box.yMax() and box.xMin() <= x0 and x0 + step <= box.xMax():
                            inside = True
                        elif name in VERTICAL and box.xMin() <= t <= box.xMax() and box.yMin() <= y0 and y0 + step <= box.yMax():
                            inside = True
                    free += not inside
                cap[r][c] = free
        capacity[name] = cap
    for direction, names in (("horizontal", HORIZONTAL), ("vertical", VERTICAL)):
        demand = [[None] * cols for _ in range(rows)]
        for r in range(rows):
            for c in range(cols):
                total_cap = sum(capacity[name][r][c] for name in names)
                if total_cap:
                    demand[r][c] = sum(guides[name][r][c] for name in names) / total_cap
        write_png(f"{prefix}_{direction}.png", demand, 8, heat)
        values = sorted(v for line in demand for v in line if v is not None)
        print(f"MAP {direction} demand over {len(values)} bins: median {100 * values[len(values) // 2]:.0f}%, "
              f"90th percentile {100 * values[int(0.9 * len(values))]:.0f}%, highest {100 * values[-1]:.0f}%, "
              f"bins over 90%: {sum(v > 0.9 for v in values)}")
    return 0


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:4]))
