#!/usr/bin/env python3
# ------------------------------------------------------------------
# hold_share.py    Hold-fix cells by kind against cell area
# ------------------------------------------------------------------

import argparse
import os
import re
import sys

try:
    import odb
except ImportError:
    # The database API comes with openroad, which runs this script again.
    os.execvp("openroad", ["openroad", "-python", "-exit", *sys.argv])

LIMIT = 0.08

# repair_timing names its hold buffers holdN, the flow's own delay cells
# in front of pins are hold_delay_N, and those of the ECO eco_hold_N.
HOLD_NAME = re.compile(r"^(hold(_delay_)?|eco_hold_|eco_kit_hold_)\d+$")
FILL = re.compile(r"^sg13g2_(fill|decap)_")


def main():
    parser = argparse.ArgumentParser(description="Hold-fix cell share of a routed database")
    parser.add_argument("odb", help="routed database, e.g. build/lbp_tracker/final.odb")
    args = parser.parse_args()
    if not os.path.exists(args.odb):
        print(f"FAIL  database {args.odb} not found")
        return 1

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    um2 = block.getDbUnitsPerMicron() ** 2

    cell_area = 0.0
    hold_area = 0.0
    kinds = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or FILL.match(master.getName()):
            continue
        area = master.getWidth() * master.getHeight() / um2
        cell_area += area
        if HOLD_NAME.match(inst.getName()):
            count, total = kinds.get(master.getName(), (0, 0.0))
            kinds[master.getName()] = (count + 1, total + area)
            hold_area += area
    if cell_area == 0:
        print("FAIL  no standard cells in the database")
        return 1

    print(f"{'Kind':<24} {'Cells':>7} {'Area um2':>10}")
    for name, (count, area) in sorted(kinds.items()):
        print(f"{name:<24} {count:>7} {area:>10.0f}")
    print(f"{'total':<24} {sum(c for c, _ in kinds.values()):>7} {hold_area:>10.0f}")
    share = hold_area / cell_area
    ok = share < LIMIT
    print(f"{'PASS' if ok else 'FAIL'}  hold-fix share {100 * share:.2f} % of {cell_area:.0f} um2 "
          f"of cells, limit {100 * LIMIT:.0f} %")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
