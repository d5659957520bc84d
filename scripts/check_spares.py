#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_spares.py    Spare cell clusters of a placed database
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

from odb_checks import Failure, Report, probe, read_banned

REQUIRED = ("sg13g2_nand2_1", "sg13g2_nor2_1", "sg13g2_xor2_1", "sg13g2_mux2_1",
            "sg13g2_a21o_1", "sg13g2_inv_2", "sg13g2_buf_2", "sg13g2_dfrbp_1")
TIE_MASTER = "sg13g2_tielo"
TIE_FANOUT = 8
CLOCK_PORTS = ("clk", "pclk")
SPARE = re.compile(r"^spare_(\d+)_(\w+)$")
SPARE_TIE = re.compile(r"^spare_(\d+)_tielo_\d+$")
FILL = re.compile(r"^sg13g2_(fill|decap)_")
PASS_THROUGH = re.compile(r"^sg13g2_(buf|inv|dlygate)")
MAX_CHAIN = 64
LISTED = 10


def listed(items):
    text = ", ".join(items[:LISTED])
    return text + (f" and {len(items) - LISTED} more" if len(items) > LISTED else "")


# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------

def read_block(path):
    if not os.path.isfile(path):
        raise Failure(f"database {path} not found")
    problem = probe(path)
    if problem:
        raise Failure(f"cannot read database {path}: {problem}")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def read_used(path):
    if not os.path.isfile(path):
        raise Failure(f"used spare list {path} not found")
    with open(path) as file:
        names = {line.split("#", 1)[0].strip() for line in file}
    names.discard("")
    if not names:
        raise Failure(f"used spare list {path} names no spare")
    return names


# ------------------------------------------------------------------
# Netlist tracing
# ------------------------------------------------------------------

def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def signal_inputs(inst):
    return [iterm for iterm in inst.getITerms()
            if iterm.isInputSignal() and iterm.getSigType() not in ("POWER", "GROUND")]


# Port that clocks a pin, through buffers, inverters and clock gates
def clock_root(iterm, seen=0):
    net = iterm.getNet()
    if net is None or seen > MAX_CHAIN:
        return None
    for bterm in net.getBTerms():
        return bterm.getName()
    source = driver(net)
    if source is None:
        return None
    inputs = [i for i in signal_inputs(source.getInst()) if i.getNet() is not None]
    clock = [i for i in inputs if i.getMTerm().getName() in ("CLK", "A")]
    return clock_root(clock[0], seen + 1) if clock else None


# Nets on a scan path: those on a scan flop's SCD or SCE pin or on a
# scan_* port, and every net that feeds one through buffers or inverters
def scan_nets(block, spares):
    nets = {}
    for inst in block.getInsts():
        if inst.getName() in spares or not inst.getMaster().getName().startswith("sg13g2_sdf"):
            continue
        for pin in ("SCD", "SCE"):
            iterm = inst.findITerm(pin)
            if iterm is not None and iterm.getNet() is not None:
                nets[iterm.getNet().getName()] = iterm.getNet()
    for bterm in block.getBTerms():
        if bterm.getName().startswith("scan_") and bterm.getNet() is not None:
            nets[bterm.getNet().getName()] = bterm.getNet()
    frontier = list(nets.values())
    while frontier:
        source = driver(frontier.pop())
        if source is None or not PASS_THROUGH.match(source.getInst().getMaster().getName()):
            continue
        for iterm in signal_inputs(source.getInst()):
            net = iterm.getNet()
            if net is not None and net.getName() not in nets:
                nets[net.getName()] = net
                frontier.append(net)
    return set(nets)


# ------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------

def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def area(inst):
    master = inst.getMaster()
    return master.getWidth() * master.getHeight()


def is_logic(inst):
    master = inst.getMaster()
    kind = master.getType()
    return not (master.isBlock() or FILL.match(master.getName())
                or kind in ("CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL")
                or kind.startswith("ENDCAP"))


class Cluster:
    def __init__(self, number):
        self.number = number
        self.cells = []
        self.ties = []

    def centre(self):
        points = [centre(inst) for inst in self.cells]
        return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

def check_types(report, clusters):
    numbers = sorted(clusters)
    gaps = sorted(set(range(numbers[-1] + 1)) - set(numbers))
    report.check("cluster numbers", not gaps,
                 f"missing {listed([str(n) for n in gaps])}" if gaps else
                 f"0 to {numbers[-1]} without a gap")
    lacking = []
    for number in numbers:
        masters = {inst.getMaster().getName() for inst in clusters[number].cells}
        missing = [name for name in REQUIRED if name not in masters]
        if missing:
            lacking.append(f"cluster {number} lacks {' '.join(missing)}")
        if not clusters[number].ties:
            lacking.append(f"cluster {number} has no {TIE_MASTER}")
    report.check("cluster cell types", not lacking,
                 listed(lacking) if lacking else
                 f"each of {len(numbers)} clusters holds {', '.join(REQUIRED)} and {TIE_MASTER}")


# Distance from each logic cell to its nearest cluster centre
def coverage(block, clusters, spares, um):
    centres = [(number, *cluster.centre()) for number, cluster in sorted(clusters.items())]
    distances = []
    for inst in block.getInsts():
        if inst.getName() in spares or not inst.isPlaced() or not is_logic(inst):
            continue
        x, y = centre(inst)
        distance, number = min((abs(x - cx) + abs(y - cy), n) for n, cx, cy in centres)
        distances.append((distance / um, inst, number))
    return distances


def check_coverage(report, distances, limit):
    if not distances:
        report.check("cluster coverage", False, "no placed logic cell")
        return
    distance, inst, number = max(distances, key=lambda item: item[0])
    beyond = sum(1 for item in distances if item[0] > limit)
    where = (f"{distance:.1f} um at {inst.getName()} ({inst.getMaster().getName()}), "
             f"nearest cluster {number}")
    report.check("cluster coverage", beyond == 0,
                 f"{beyond} logic cells beyond {limit:g} um, worst {where}" if beyond else
                 f"every logic cell within {limit:g} um of a cluster centre, worst {distance:.1f} um")


# A used spare may read a register's output, which nearly always feeds
# the next scan input too, so only its outputs are held off scan nets.
def check_scan(report, block, spares, used):
    masters = sorted(f"{name} ({inst.getMaster().getName()})" for name, inst in spares.items()
                     if inst.getMaster().getName().startswith("sg13g2_sdf"))
    report.check("spare masters without scan", not masters,
                 f"scan flops: {listed(masters)}" if masters else "no sg13g2_sdf* spare")
    nets = scan_nets(block, spares)
    on_chain = []
    for name, inst in sorted(spares.items()):
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if name in used and not iterm.isOutputSignal():
                continue
            if net is not None and net.getName() in nets:
                on_chain.append(f"{name}/{iterm.getMTerm().getName()} on {net.getName()}")
    scope = ", outputs only for used spares" if used else ""
    report.check("spare pins off the scan chains", not on_chain,
                 f"on scan nets: {listed(on_chain)}" if on_chain else f"{len(nets)} scan nets{scope}")


def check_banned(report, spares, banned):
    if banned is None:
        report.note("banned spare masters", "no banned list given")
        return
    found = sorted(f"{name} ({inst.getMaster().getName()})" for name, inst in spares.items()
                   if inst.getMaster().getName() in banned)
    report.check("banned spare masters", not found,
                 listed(found) if found else f"none of {len(banned)} banned cells")


def check_ties(report, clusters, used):
    loose = []
    fanout = []
    for number, cluster in sorted(clusters.items()):
        own = {inst.getName() for inst in cluster.ties}
        for inst in cluster.cells:
            if inst.getName() in used:
                continue
            for iterm in signal_inputs(inst):
                pin = f"{inst.getName()}/{iterm.getMTerm().getName()}"
                net = iterm.getNet()
                source = driver(net) if net is not None else None
                tie = source.getInst() if source is not None else None
                role = iterm.getMTerm().getName()
                if role == "CLK":
                    if clock_root(iterm) not in CLOCK_PORTS:
                        loose.append(f"{pin} not on the clk or pclk clock tree")
                elif tie is None or tie.getName() not in own:
                    loose.append(f"{pin} not tied by a {TIE_MASTER} of cluster {number}")
            if used and inst.getName() not in own:
                for iterm in inst.getITerms():
                    if iterm.isOutputSignal() and iterm.getNet() is not None:
                        loose.append(f"{inst.getName()}/{iterm.getMTerm().getName()} "
                                     f"drives {iterm.getNet().getName()}")
        for tie in cluster.ties:
            output = [iterm for iterm in tie.getITerms() if iterm.isOutputSignal()]
            if tie.getMaster().getName() != TIE_MASTER or len(output) != 1:
                fanout.append(f"{tie.getName()} is a {tie.getMaster().getName()}")
                continue
            net = output[0].getNet()
            loads = [] if net is None else [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
            foreign = [iterm for iterm in loads
                       if SPARE.match(iterm.getInst().getName()) is None
                       or int(SPARE.match(iterm.getInst().getName()).group(1)) != number]
            if len(loads) > TIE_FANOUT or foreign or (net is not None and net.getBTerms()):
                fanout.append(f"{tie.getName()} drives {len(loads)} inputs, "
                              f"{len(foreign)} outside its cluster")
    if used:
        report.check("unused spares tied and open", not loose,
                     f"not in the used list: {listed(loose)}" if loose else
                     f"inputs on their own cluster's {TIE_MASTER}, flop CLK on clk or pclk, "
                     "outputs open")
    else:
        report.check("spare inputs tied low", not loose,
                     listed(loose) if loose else
                     f"each by its own cluster's {TIE_MASTER}, flop CLK on clk or pclk")
    report.check("spare tie cells", not fanout,
                 listed(fanout) if fanout else
                 f"each drives at most {TIE_FANOUT} inputs of its own cluster")


def check_used(report, block, clusters, spares, used):
    unknown = sorted(name for name in used if name not in spares or SPARE.match(name) is None)
    report.check("used spare list", not unknown,
                 f"not a spare of a cluster: {listed(unknown)}" if unknown else
                 f"{len(used)} listed, in {len({SPARE.match(name).group(1) for name in used})} "
                 f"of {len(clusters)} clusters")
    tie_nets = set()
    for cluster in clusters.values():
        for tie in cluster.ties:
            for iterm in tie.getITerms():
                if iterm.isOutputSignal() and iterm.getNet() is not None:
                    tie_nets.add(iterm.getNet().getName())
    faults = []
    for name in sorted(set(used) - set(unknown)):
        inst = block.findInst(name)
        if SPARE_TIE.match(name):
            continue
        for iterm in signal_inputs(inst):
            pin = f"{name}/{iterm.getMTerm().getName()}"
            net = iterm.getNet()
            if net is None:
                faults.append(f"{pin} open")
            elif net.getName() in tie_nets:
                faults.append(f"{pin} on {net.getName()}")
            elif driver(net) is None and not net.getBTerms():
                faults.append(f"{pin} on {net.getName()}, which nothing drives")
        outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
        loaded = [iterm for iterm in outputs if iterm.getNet() is not None
                  and (iterm.getNet().getBTerms()
                       or any(load.isInputSignal() for load in iterm.getNet().getITerms()))]
        if not loaded:
            faults.append(f"{name} drives no load")
    report.check("used spares cut from ties", not faults,
                 listed(faults) if faults else
                 "every input off the tie nets and driven, every used spare loaded")


# Distance from each logic cell to the nearest cluster that the fix left whole
def note_whole_coverage(report, block, clusters, spares, used, um):
    whole = {number: cluster for number, cluster in clusters.items()
             if not any(inst.getName() in used for inst in cluster.cells)}
    if not whole:
        report.note("whole cluster coverage", "no cluster is left whole")
        return
    distances = coverage(block, whole, spares, um)
    if not distances:
        report.note("whole cluster coverage", "no placed logic cell")
        return
    distance, inst, number = max(distances, key=lambda item: item[0])
    report.note("whole cluster coverage",
                f"{len(whole)} of {len(clusters)} clusters unused, worst {distance:.1f} um at "
                f"{inst.getName()} ({inst.getMaster().getName()}), nearest whole cluster {number}")


# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Spare cell clusters of a placed database")
    parser.add_argument("odb", help="placed or routed database")
    parser.add_argument("--banned", help="banned cell list, one cell and kind a line")
    parser.add_argument("--distance", type=float, default=150.0,
                        help="coverage distance from a logic cell to a cluster centre, um")
    parser.add_argument("--area-limit", type=float, default=2.0,
                        help="spare area limit, percent of the standard-cell area")
    parser.add_argument("--used", help="spares that a fix uses, one instance name a line")
    args = parser.parse_args(sys.argv[1:])

    try:
        banned = read_banned(args.banned) if args.banned else None
        used = read_used(args.used) if args.used else set()
        db, block = read_block(args.odb)
    except Failure as failure:
        print(f"FAIL  {failure}")
        print("FAIL")
        return 1
    um = block.getDbUnitsPerMicron()
    report = Report()
    print(f"Database  {args.odb}")
    if args.used:
        print(f"Used      {args.used}")
    print()

    # Spares by cluster
    spares = {}
    clusters = {}
    strays = []
    cell_area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or FILL.match(master.getName()):
            continue
        cell_area += area(inst)
        name = inst.getName()
        if not name.startswith("spare_"):
            continue
        spares[name] = inst
        match = SPARE.match(name)
        if match is None:
            strays.append(name)
            continue
        cluster = clusters.setdefault(int(match.group(1)), Cluster(int(match.group(1))))
        cluster.cells.append(inst)
        if SPARE_TIE.match(name):
            cluster.ties.append(inst)
    spare_area = sum(area(inst) for inst in spares.values())
    share = 100.0 * spare_area / cell_area if cell_area else 100.0

    unplaced = sorted(name for name, inst in spares.items() if not inst.isPlaced())
    distances = coverage(block, clusters, spares, um) if clusters and not unplaced else []
    print(f"{'Clusters':<24} {len(clusters):>9}")
    print(f"{'Spare cells':<24} {len(spares):>9}")
    print(f"{'Spare area':<24} {spare_area / um ** 2:>9.1f} um2, {share:.2f} % of "
          f"{cell_area / um ** 2:.0f} um2")
    if distances:
        distance, inst, number = max(distances, key=lambda item: item[0])
        print(f"{'Logic cells':<24} {len(distances):>9}")
        print(f"{'Worst coverage':<24} {distance:>9.1f} um at {inst.getName()} "
              f"({inst.getMaster().getName()}), nearest cluster {number}")
    print()

    if not spares:
        report.check("spare cells", False, "no spare_* instance in the database")
        print("FAIL")
        return 1
    report.check("spare names", not strays,
                 f"not spare_<cluster>_<role>: {listed(sorted(strays))}" if strays else
                 "spare_<cluster>_<role>")
    report.check("spares placed", not unplaced, listed(unplaced) if unplaced else
                 f"{len(spares)} spare cells")
    touchable = sum(1 for inst in spares.values() if not inst.isDoNotTouch())
    report.note("spares without dont_touch", f"{touchable} of {len(spares)}")
    if clusters:
        check_types(report, clusters)
        if used:
            check_used(report, block, clusters, spares, used)
            if not unplaced:
                note_whole_coverage(report, block, clusters, spares, used, um)
        elif not unplaced:
            check_coverage(report, distances, args.distance)
        check_ties(report, clusters, used)
    else:
        report.check("clusters", False, "no spare named spare_<cluster>_<role>")
    check_scan(report, block, spares, used)
    check_banned(report, spares, banned)
    report.check("spare area", share <= args.area_limit,
                 f"{share:.2f} % of the standard-cell area, limit {args.area_limit:g} %")
    print("FAIL" if report.failed else "PASS")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
