#!/usr/bin/env python3
# ------------------------------------------------------------------
# spare_sites.py    Spare cluster centres covering the cell rows
# ------------------------------------------------------------------

import argparse
import heapq
import os
import sys

try:
    import odb
except ImportError:
    # The database API comes with openroad, which runs this script again.
    os.execvp("openroad", ["openroad", "-python", "-exit", *sys.argv])

SAMPLE_X_UM = 8.0
SAMPLE_ROWS = 1
CANDIDATE_X_UM = 20.0
CANDIDATE_ROWS = 5
CLUSTER_HALF_UM = 14.0
DENSE = 0.70
DENSE_WEIGHT = 0.01
BIN_UM = 20.0
TILE_UM = 100.0
HALO_X_UM = 20.0
HALO_Y_UM = 40.0
PARTIAL_TILE = 0.75
OFFSET_UM = 20.0
LATTICE = 0.95


def row_spans(block, um):
    rows = {}
    for row in block.getRows():
        box = row.getBBox()
        rows.setdefault(box.yMin(), []).append((box.xMin() / um, box.xMax() / um))
    return [(y / um, sorted(spans)) for y, spans in sorted(rows.items())]


def inside(spans, x0, x1):
    return any(lx <= x0 and x1 <= ux for lx, ux in spans)


def local_density(block, um, rows, height):
    """Cell area over row area in the 60 um square around a point"""
    area = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        key = (int(box.xMin() / um // BIN_UM), int(box.yMin() / um // BIN_UM))
        area[key] = area.get(key, 0.0) + box.getDX() * box.getDY() / um / um
    room = {}
    for y, spans in rows:
        row = int(y // BIN_UM)
        for lx, ux in spans:
            column = int(lx // BIN_UM)
            while column * BIN_UM < ux:
                overlap = min(ux, (column + 1) * BIN_UM) - max(lx, column * BIN_UM)
                room[(column, row)] = room.get((column, row), 0.0) + overlap * height
                column += 1

    def density(x, y):
        column, row = int(x // BIN_UM), int(y // BIN_UM)
        window = [(column + i, row + j) for i in (-1, 0, 1) for j in (-1, 0, 1)]
        total = sum(room.get(key, 0.0) for key in window)
        return sum(area.get(key, 0.0) for key in window) / total if total else 1.0
    return density


def cover(start, covers, weights, footprints, conflicts, size):
    """Greedy completion of a start set, then removal of redundant clusters"""
    covered = [False] * size
    left = size
    chosen = []
    used = set()
    blocked = set()

    def weight(k):
        return DENSE_WEIGHT * weights[k] if used.intersection(footprints[k]) else weights[k]

    def take(k):
        nonlocal left
        chosen.append(k)
        used.update(footprints[k])
        blocked.update(conflicts[k])
        for number in covers[k]:
            if not covered[number]:
                covered[number] = True
                left -= 1

    for k in start:
        if k not in blocked and not used.intersection(footprints[k]):
            take(k)
    queue = [(-weight(k) * len(covers[k]), k) for k in range(len(covers))]
    heapq.heapify(queue)
    while left and queue:
        score, k = heapq.heappop(queue)
        fresh = sum(1 for number in covers[k] if not covered[number])
        if fresh == 0 or k in blocked:
            continue
        current = -weight(k) * fresh
        if queue and current > queue[0][0]:
            heapq.heappush(queue, (current, k))
            continue
        take(k)
    if left:
        return None

    count = [0] * size
    for k in chosen:
        for number in covers[k]:
            count[number] += 1
    kept = []
    for k in reversed(chosen):
        if all(count[number] > 1 for number in covers[k]):
            for number in covers[k]:
                count[number] -= 1
        else:
            kept.append(k)
    return kept


def fixed_boxes(block, um):
    boxes = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or inst.getPlacementStatus() in ("PLACED", "UNPLACED", "NONE"):
            continue
        box = inst.getBBox()
        boxes.append((box.xMin() / um, box.yMin() / um, box.xMax() / um, box.yMax() / um))
    return boxes


def density_tiles(block, um):
    """The centre column's density tiles as the floorplan check reads them:
    judged tiles under a box, and the partly free ones among them"""
    core = block.getCoreArea()
    macros = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]
    edge = 10 * um
    west = max(box.xMax() for box in macros if box.xMin() < core.xMin() + edge) / um
    east = min(box.xMin() for box in macros if box.xMax() > core.xMax() - edge) / um
    bottom, top = core.yMin() / um, core.yMax() / um

    def free(column, row):
        x0, y0 = west + column * TILE_UM, bottom + row * TILE_UM
        x1, y1 = min(x0 + TILE_UM, east), min(y0 + TILE_UM, top)
        area = (x1 - x0) * (y1 - y0)
        for box in macros:
            dx = min(x1, box.xMax() / um + HALO_X_UM) - max(x0, box.xMin() / um - HALO_X_UM)
            dy = min(y1, box.yMax() / um + HALO_Y_UM) - max(y0, box.yMin() / um - HALO_Y_UM)
            area -= max(0.0, dx) * max(0.0, dy)
        return area

    rooms = {}

    def tiles(x0, y0, x1, y1):
        found = []
        if x1 <= west or x0 >= east:
            return found
        for column in range(int((max(x0, west) - west) // TILE_UM), int((min(x1, east) - west - 1e-6) // TILE_UM) + 1):
            for row in range(int((y0 - bottom) // TILE_UM), int((y1 - bottom - 1e-6) // TILE_UM) + 1):
                if (column, row) not in rooms:
                    rooms[(column, row)] = free(column, row)
                if rooms[(column, row)] > TILE_UM * TILE_UM / 2:
                    found.append((column, row))
        return found

    def partial(key):
        return rooms[key] < PARTIAL_TILE * TILE_UM * TILE_UM
    return tiles, partial


def main():
    parser = argparse.ArgumentParser(description="Spare cluster centres for a globally placed database")
    parser.add_argument("odb")
    parser.add_argument("output")
    parser.add_argument("--distance", type=float, default=142.0, help="planned coverage radius, um")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    um = block.getDbUnitsPerMicron()
    rows = row_spans(block, um)
    if len(rows) < 2:
        print(f"FAIL  {args.odb} has {len(rows)} rows")
        return 1
    height = rows[1][0] - rows[0][0]
    density = local_density(block, um, rows, height)

    # Sample points on every row, every 8 um. Rows far from logic are
    # sampled too, because repair puts repeaters where global placement
    # put none, such as the strips between the SRAMs at the die's edges.
    samples = []
    for index in range(0, len(rows), SAMPLE_ROWS):
        y, spans = rows[index]
        for lx, ux in spans:
            x = lx + SAMPLE_X_UM / 2
            while x < ux:
                samples.append((x, y + height / 2))
                x += SAMPLE_X_UM
    grid = {}
    cell = args.distance
    for number, (x, y) in enumerate(samples):
        grid.setdefault((int(x // cell), int(y // cell)), []).append(number)

    # Candidate centres: two rows of room for a 28 um cluster, clear of
    # fixed cells such as the through-bus stages
    fixed = fixed_boxes(block, um)
    candidates = []
    for index in range(0, len(rows) - 1, CANDIDATE_ROWS):
        y, spans = rows[index]
        upper = rows[index + 1][1]
        for lx, ux in spans:
            x = lx + CLUSTER_HALF_UM
            while x + CLUSTER_HALF_UM <= ux:
                lx0, ly0 = x - CLUSTER_HALF_UM, y
                lx1, ly1 = x + CLUSTER_HALF_UM, y + 2 * height
                clear = not any(bx0 < lx1 and lx0 < bx1 and by0 < ly1 and ly0 < by1
                                for bx0, by0, bx1, by1 in fixed)
                if clear and inside(upper, x - CLUSTER_HALF_UM, x + CLUSTER_HALF_UM):
                    candidates.append((x, y + height))
                x += CANDIDATE_X_UM

    covers = []
    for x, y in candidates:
        found = []
        column, row = int(x // cell), int(y // cell)
        for i in (-1, 0, 1):
            for j in (-1, 0, 1):
                for number in grid.get((column + i, row + j), ()):
                    sx, sy = samples[number]
                    if abs(sx - x) + abs(sy - y) <= args.distance:
                        found.append(number)
        covers.append(found)
    # Crowded rows and density tiles that halos cut down are left to the
    # last, since a cluster there moves the most cells and takes over 2%
    # of the tile that the floorplan check judges. Tiles already holding a
    # cluster are left to the last as well, because two clusters can take
    # a tile of the array close to the check's 70% limit.
    tiles, partial = density_tiles(block, um)
    footprints = [tiles(x - CLUSTER_HALF_UM, y - height, x + CLUSTER_HALF_UM, y + height)
                  for x, y in candidates]
    weights = [DENSE_WEIGHT if density(x, y) > DENSE or any(partial(key) for key in footprint) else 1.0
               for (x, y), footprint in zip(candidates, footprints)]

    # Candidates whose clusters would overlap, since both are FIRM
    rows_at = {}
    for k, (x, y) in enumerate(candidates):
        rows_at.setdefault(y, []).append((x, k))
    conflicts = [[j for other, j in rows_at[y] if j != k and abs(other - x) < 2 * CLUSTER_HALF_UM + 2.0]
                 for k, (x, y) in enumerate(candidates)]

    # A checkerboard lattice of pitch equal to the radius covers the plane.
    # Its points go to the nearest candidate, the greedy cover fills what
    # the macros leave, and redundant clusters go. The offset with the
    # fewest clusters is kept.
    finder = {}
    for k, (x, y) in enumerate(candidates):
        finder.setdefault((int(x // cell), int(y // cell)), []).append(k)

    def nearest(x, y):
        best = None
        column, row = int(x // cell), int(y // cell)
        for i in (-1, 0, 1):
            for j in (-1, 0, 1):
                for k in finder.get((column + i, row + j), ()):
                    if weights[k] < 1.0:
                        continue
                    cx, cy = candidates[k]
                    distance = abs(cx - x) + abs(cy - y)
                    if distance <= args.distance / 2 and (best is None or distance < best[0]):
                        best = (distance, k)
        return None if best is None else best[1]

    xs = [x for x, _ in samples]
    ys = [y for _, y in samples]
    lx, ly, ux, uy = min(xs), min(ys), max(xs), max(ys)
    best = None
    steps = int(args.distance // OFFSET_UM)
    for i in range(steps):
        for j in range(steps):
            ox, oy = lx + i * OFFSET_UM - args.distance, ly + j * OFFSET_UM - args.distance
            start = set()
            pitch = LATTICE * args.distance
            column = 0
            while ox + column * pitch <= ux + args.distance:
                row = 0
                while oy + row * pitch <= uy + args.distance:
                    if (column + row) % 2 == 0:
                        k = nearest(ox + column * pitch, oy + row * pitch)
                        if k is not None and covers[k]:
                            start.add(k)
                    row += 1
                column += 1
            chosen = cover(sorted(start), covers, weights, footprints, conflicts, len(samples))
            if chosen is not None and (best is None or len(chosen) < len(best)):
                best = chosen
    if best is None:
        print(f"FAIL  row points left without a cluster within {args.distance} um")
        return 1
    kept = best

    sites = sorted((candidates[k][1], candidates[k][0]) for k in kept)
    with open(args.output, "w") as file:
        for y, x in sites:
            file.write(f"{x:.2f} {y:.2f}\n")
    print(f"Spare clusters: {len(sites)} covering {len(samples)} row points within {args.distance} um, "
          f"{sum(1 for k in kept if weights[k] < 1.0)} in dense places")
    return 0


if __name__ == "__main__":
    sys.exit(main())
