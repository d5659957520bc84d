#!/usr/bin/env python3
# ------------------------------------------------------------------
# spare_copy.py    Broken spare clusters for the spare check
# ------------------------------------------------------------------

import argparse
import os
import re
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", *sys.argv])

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from check_spares import PASS_THROUGH, SPARE, centre, is_logic  # noqa: E402

CASES = ("cluster", "mux", "scan", "swap", "tie", "fix", "used_tied", "unused_connected")


def find(block, name):
    inst = block.findInst(name)
    if inst is None:
        sys.exit(f"spare_copy: no instance {name}")
    return inst


def tie_net(block, name):
    net = find(block, name).findITerm("L_LO").getNet()
    if net is None:
        sys.exit(f"spare_copy: {name} drives no net")
    return net


def move_pin(inst, pin, net):
    iterm = inst.findITerm(pin)
    iterm.disconnect()
    iterm.connect(net)
    return f"{inst.getName()}/{pin} onto {net.getName()}"


# Logic cells by distance from a spare, nearest first
def neighbours(block, spare):
    x, y = centre(spare)
    cells = [inst for inst in block.getInsts()
             if inst.isPlaced() and is_logic(inst) and not SPARE.match(inst.getName())
             and not inst.getMaster().getName().startswith("sg13g2_tie")]
    return sorted(cells, key=lambda inst: abs(centre(inst)[0] - x) + abs(centre(inst)[1] - y))


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None and iterm.getNet().getSigType() == "SIGNAL":
            return iterm.getNet()
    return None


# A net near the spare: a scan register's output, which also feeds the
# next scan input, or else a gate's
def source_net(block, spare, scan, taken):
    for inst in neighbours(block, spare):
        if inst.getMaster().getName().startswith("sg13g2_sdf") != scan:
            continue
        net = output_net(inst)
        if net is None or net.getName() in taken:
            continue
        if scan and not any(iterm.getMTerm().getName() == "SCD" for iterm in net.getITerms()):
            continue
        net.setDoNotTouch(False)
        return net
    sys.exit(f"spare_copy: no source net near {spare.getName()}")


# An input of a nearby gate, moved onto a new net that the spare drives.
# Registers, clock gates, buffers and inverters are passed over, as they
# may carry a clock that spare flip-flops hang from.
def take_load(block, spare, pin, taken):
    for inst in neighbours(block, spare):
        master = inst.getMaster().getName()
        if PASS_THROUGH.match(master) or re.match(r"^sg13g2_(sdf|df|s?lgcp)", master):
            continue
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if (iterm.isInputSignal() and net is not None and net.getSigType() == "SIGNAL"
                    and net.getName() not in taken):
                net.setDoNotTouch(False)
                iterm.disconnect()
                load = odb.dbNet_create(block, f"{spare.getName()}_out")
                iterm.connect(load)
                spare.findITerm(pin).connect(load)
                return f"{spare.getName()}/{pin} drives {inst.getName()}/{iterm.getMTerm().getName()}"
    sys.exit(f"spare_copy: no load near {spare.getName()}")


# A fix of the kind a metal ECO makes: both inputs of spare_0_nand cut
# from their tie and joined to logic nets, its output driving a gate
def fix(block, leave_tied):
    nand = find(block, "spare_0_nand")
    first = source_net(block, nand, True, set())
    second = source_net(block, nand, False, {first.getName()})
    changes = [move_pin(nand, "A", first)]
    if not leave_tied:
        changes.append(move_pin(nand, "B", second))
    changes.append(take_load(block, nand, "Y", {first.getName(), second.getName()}))
    return changes


# A cluster that is the only one within reach of some logic cell, so that
# taking it out leaves that cell uncovered. The last cluster is passed
# over so that the coverage fails and not only the numbering.
def lone_cluster(block, clusters, reach):
    centres = {}
    for number, cells in clusters.items():
        points = [centre(inst) for inst in cells]
        centres[number] = (sum(x for x, _ in points) / len(points),
                           sum(y for _, y in points) / len(points))
    last = max(clusters)
    for inst in sorted(block.getInsts(), key=lambda inst: inst.getName()):
        if SPARE.match(inst.getName()) or not inst.isPlaced() or not is_logic(inst):
            continue
        x, y = centre(inst)
        within = [number for number, (cx, cy) in centres.items()
                  if abs(x - cx) + abs(y - cy) <= reach]
        if len(within) == 1 and within[0] != last:
            return within[0], inst.getName()
    sys.exit("spare_copy: every logic cell has two clusters within reach")


def main():
    parser = argparse.ArgumentParser(description="Broken spare clusters for the spare check")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--case", required=True, choices=CASES)
    parser.add_argument("--distance", type=float, default=150.0, help="coverage distance, um")
    args = parser.parse_args(sys.argv[1:])

    db = odb.dbDatabase.create()
    odb.read_db(db, args.source)
    block = db.getChip().getBlock()
    clusters = {}
    for inst in block.getInsts():
        match = SPARE.match(inst.getName())
        if match:
            clusters.setdefault(int(match.group(1)), []).append(inst)
            inst.setDoNotTouch(False)
            for iterm in inst.getITerms():
                if iterm.getNet() is not None:
                    iterm.getNet().setDoNotTouch(False)
    names = [inst.getName() for cells in clusters.values() for inst in cells]
    if len(clusters) < 2:
        sys.exit(f"spare_copy: {args.source} has fewer than two spare clusters")

    if args.case == "cluster":
        number, cell = lone_cluster(block, clusters, args.distance * block.getDbUnitsPerMicron())
        ties = [tie_net(block, inst.getName()) for inst in clusters[number]
                if re.match(rf"spare_{number}_tielo_\d+$", inst.getName())]
        for inst in clusters[number]:
            odb.dbInst_destroy(inst)
        for net in ties:
            odb.dbNet_destroy(net)
        change = f"cluster {number} removed, the only one within reach of {cell}"
    elif args.case == "mux":
        odb.dbInst_destroy(find(block, "spare_0_mux"))
        change = "spare_0_mux removed"
    elif args.case == "scan":
        flop = min((inst for inst in block.getInsts()
                    if inst.getMaster().getName().startswith("sg13g2_sdf")
                    and inst.findITerm("SCE").getNet() is not None),
                   key=lambda inst: inst.getName())
        change = move_pin(find(block, "spare_0_nand"), "A", flop.findITerm("SCE").getNet())
    elif args.case == "swap":
        inst = find(block, "spare_0_buf")
        if not inst.swapMaster(db.findMaster("sg13g2_buf_1")):
            sys.exit("spare_copy: cannot swap spare_0_buf")
        change = "spare_0_buf swapped to sg13g2_buf_1"
    elif args.case == "tie":
        change = move_pin(find(block, "spare_0_nand"), "B", tie_net(block, "spare_1_tielo_0"))
    elif args.case in ("fix", "used_tied"):
        change = ", ".join(fix(block, args.case == "used_tied"))
    else:
        changes = fix(block, False)
        inverter = find(block, "spare_1_inv")
        changes.append(move_pin(inverter, "A", source_net(block, inverter, False, set())))
        changes.append(take_load(block, find(block, "spare_1_buf"), "X", {"spare_0_nand_out"}))
        change = ", ".join(changes)

    for name in names:
        inst = block.findInst(name)
        if inst is not None:
            inst.setDoNotTouch(True)
    odb.write_db(db, args.target)
    print(f"copy {args.target}: {change}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
