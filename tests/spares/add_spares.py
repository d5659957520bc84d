#!/usr/bin/env python3
# ------------------------------------------------------------------
# add_spares.py    Spare clusters on a copy of a placed database
# ------------------------------------------------------------------

import argparse
import bisect
import os
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", *sys.argv])

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from check_spares import clock_root, is_logic  # noqa: E402

ROLES = [
    ("flop",   "sg13g2_dfrbp_1"),
    ("mux",    "sg13g2_mux2_1"),
    ("xor",    "sg13g2_xor2_1"),
    ("andor",  "sg13g2_a21o_1"),
    ("buf",    "sg13g2_buf_2"),
    ("nand",   "sg13g2_nand2_1"),
    ("nor",    "sg13g2_nor2_1"),
    ("inv",    "sg13g2_inv_2"),
]
TIE_MASTER = "sg13g2_tielo"
TIE_FANOUT = 8
SPREAD_UM = 20.0


# ------------------------------------------------------------------
# Free sites
# ------------------------------------------------------------------

class Rows:
    def __init__(self, block):
        self.segments = {}
        for row in block.getRows():
            box = row.getBBox()
            site = row.getSite()
            self.segments.setdefault(box.yMin(), []).append(
                (box.xMin(), box.xMax(), site.getWidth(), row.getOrient()))
        self.height = block.getRows()[0].getSite().getHeight()
        self.used = {y: [] for y in self.segments}
        for inst in block.getInsts():
            if inst.isPlaced():
                self.take(inst.getBBox())

    def take(self, box):
        for y in self.used:
            if box.yMin() <= y < box.yMax():
                bisect.insort(self.used[y], (box.xMin(), box.xMax()))

    def gaps(self, y, start, end):
        edge = start
        for low, high in self.used[y]:
            if high <= edge:
                continue
            if low >= end:
                break
            if low > edge:
                yield edge, low
            edge = max(edge, high)
        if edge < end:
            yield edge, end

    # Nearest free spot for a cell of this width, by Manhattan distance
    # from the cell centre to the target, or nearest site when crowded
    def nearest(self, width, target_x, target_y, crowded=False):
        best = None
        for y in sorted(self.segments, key=lambda row_y: abs(row_y + self.height / 2 - target_y)):
            rise = abs(y + self.height / 2 - target_y)
            if best is not None and rise >= best[0]:
                break
            for start, end, site, orient in self.segments[y]:
                for low, high in ([(start, end)] if crowded else self.gaps(y, start, end)):
                    if high - low < width:
                        continue
                    x = min(max(target_x - width / 2, low), high - width)
                    x = start + int((x - start) // site) * site
                    if x < low:
                        x += site
                    if x + width > high:
                        continue
                    cost = abs(x + width / 2 - target_x) + rise
                    if best is None or cost < best[0]:
                        best = (cost, x, y, orient)
        return best


# ------------------------------------------------------------------
# Clusters
# ------------------------------------------------------------------

# Where the rows are full near the target, the cell goes onto the nearest
# site over other cells. Legality is no concern of the spare check, and a
# cluster spread far along a full row would leave the cells it is for.
def place(block, rows, master, name, x, y):
    spot = rows.nearest(master.getWidth(), x, y)
    if spot is None or spot[0] > SPREAD_UM * block.getDbUnitsPerMicron():
        spot = rows.nearest(master.getWidth(), x, y, crowded=True)
    _, cell_x, cell_y, orient = spot
    inst = odb.dbInst_create(block, master, name)
    inst.setOrient(orient)
    inst.setLocation(int(cell_x), int(cell_y))
    inst.setPlacementStatus("PLACED")
    rows.take(inst.getBBox())
    return inst


# Cells, then ties for their inputs; returns the cluster centre
def cluster(block, rows, masters, number, x, y, clock):
    inputs = []
    cells = []
    for role, name in ROLES:
        inst = place(block, rows, masters[name], f"spare_{number}_{role}", x, y)
        cells.append(inst)
        for iterm in inst.getITerms():
            if not iterm.isInputSignal() or iterm.getSigType() in ("POWER", "GROUND"):
                continue
            pin = iterm.getMTerm().getName()
            if pin == "CLK":
                iterm.connect(clock)
            else:
                inputs.append(iterm)
    for index in range((len(inputs) + TIE_FANOUT - 1) // TIE_FANOUT):
        tie = place(block, rows, masters[TIE_MASTER], f"spare_{number}_tielo_{index}", x, y)
        cells.append(tie)
        net = odb.dbNet_create(block, f"spare_{number}_low_{index}")
        next(iterm for iterm in tie.getITerms() if iterm.isOutputSignal()).connect(net)
        for iterm in inputs[index * TIE_FANOUT:(index + 1) * TIE_FANOUT]:
            iterm.connect(net)
    boxes = [inst.getBBox() for inst in cells]
    return (sum(box.xMin() + box.xMax() for box in boxes) / 2 / len(boxes),
            sum(box.yMin() + box.yMax() for box in boxes) / 2 / len(boxes))


def reference_flop(block):
    for inst in sorted(block.getInsts(), key=lambda inst: inst.getName()):
        if not inst.getMaster().getName().startswith("sg13g2_sdf"):
            continue
        clock = inst.findITerm("CLK")
        if clock is not None and clock_root(clock) == "clk":
            return clock.getNet()
    sys.exit("add_spares: no scan flop clocked by clk")


def main():
    parser = argparse.ArgumentParser(description="Spare clusters on a copy of a placed database")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--reach", type=float, default=140.0,
                        help="largest distance from a logic cell to a cluster centre, um")
    args = parser.parse_args(sys.argv[1:])

    db = odb.dbDatabase.create()
    odb.read_db(db, args.source)
    block = db.getChip().getBlock()
    um = block.getDbUnitsPerMicron()
    if any(inst.getName().startswith("spare_") for inst in block.getInsts()):
        sys.exit(f"add_spares: {args.source} already has spare cells")
    masters = {name: db.findMaster(name) for _, name in ROLES}
    masters[TIE_MASTER] = db.findMaster(TIE_MASTER)
    missing = [name for name, master in masters.items() if not master]
    if missing:
        sys.exit(f"add_spares: no master {' '.join(missing)}")

    logic = []
    for inst in block.getInsts():
        if inst.isPlaced() and is_logic(inst):
            box = inst.getBBox()
            logic.append(((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2))
    clock = reference_flop(block)
    rows = Rows(block)

    # Clusters are added from the west edge on. Each goes to the cell
    # nearest the mean of those still out of reach within one reach of the
    # first of them, so that it leans into the block yet stays on rows
    # clear of the macros. The cell is taken within 80 % of the reach, as
    # the cluster's own cells spread around it.
    reach = args.reach * um
    outside = sorted(logic)
    centres = []
    while outside:
        seed_x, seed_y = outside[0]
        near = [(x, y) for x, y in outside if abs(x - seed_x) + abs(y - seed_y) <= reach]
        mean_x = sum(x for x, _ in near) / len(near)
        mean_y = sum(y for _, y in near) / len(near)
        sites = [(x, y) for x, y in near if abs(x - seed_x) + abs(y - seed_y) <= 0.8 * reach]
        x, y = min(sites, key=lambda cell: abs(cell[0] - mean_x) + abs(cell[1] - mean_y))
        centre_x, centre_y = cluster(block, rows, masters, len(centres), x, y, clock)
        if abs(seed_x - centre_x) + abs(seed_y - centre_y) > reach:
            sys.exit(f"add_spares: cluster {len(centres)} misses {seed_x / um:.1f} {seed_y / um:.1f} um")
        centres.append((centre_x, centre_y))
        outside = [(x, y) for x, y in outside if abs(x - centre_x) + abs(y - centre_y) > reach]

    # Marked last, as a dont_touch cell's pins can no longer be connected
    spares = [inst for inst in block.getInsts() if inst.getName().startswith("spare_")]
    for inst in spares:
        inst.setDoNotTouch(True)

    odb.write_db(db, args.target)
    cells = len(spares)
    print(f"spares {args.target}: {len(centres)} clusters, {cells} cells, "
          f"reach {args.reach:g} um, clock net {clock.getName()}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
