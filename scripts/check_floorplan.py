#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_floorplan.py    Floorplan and scan checks of a placed database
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

from odb_checks import Report

UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.005
ASPECT = 1.5
ASPECT_TOLERANCE = 0.01
# Frozen with the RTL
DIE_UM = (2146.56, 1428.84)
HALO_X_UM = 20.0
HALO_Y_UM = 40.0
TOP_LAYER = "TopMetal1"
BUS_LAYER = "Metal5"
GUIDE_DENSITY = 0.70
TILE_UM = 100.0
FILL = re.compile(r"^sg13g2_(fill|decap)_")
SPARE = re.compile(r"^spare_")
CHAINS = {"clk": 8, "pclk": 1}

SRAM_1P = "RM_IHPSG13_1P_256x32_c2_bm_bist"
SRAM_2P = "RM_IHPSG13_2P_256x32_c2_bm_bist"
ORIENT = {"patch0": "R0", "patch1": "MX", "patch2": "R0", "patch3": "MX",
          "patch4": "R0", "patch5": "MX", "patch6": "R0", "patch7": "MX",
          "bank0": "R0", "bank1": "MX"}


def bits(name, width):
    return [f"{name}[{i}]" for i in range(width)]


NORTH_CORE = ["clk", "rst_n", *bits("pix_data", 32), "pix_valid", "pix_frame_start",
              "pix_line_start"]
NORTH_APB = ["pclk", "presetn", *bits("paddr", 12), "psel", "penable", "pwrite",
             *bits("pwdata", 32), *bits("prdata", 32), "pready", "pslverr"]
SOUTH = [*bits("res_data", 34), "res_valid", "res_ready", "test_mode", "scan_en",
         *bits("scan_in", 9), *bits("scan_out", 9)]
BUS_FIELDS = [*bits("data", 128), *bits("strb", 16), *bits("addr", 32), "valid"]


def plain(name):
    return name.replace("\\", "")


def box(obj):
    b = obj.getBBox()
    return b.xMin(), b.yMin(), b.xMax(), b.yMax()


def overlaps(a, b):
    return a[0] < b[2] and a[2] > b[0] and a[1] < b[3] and a[3] > b[1]


def figure(block, name):
    prop = odb.dbDoubleProperty.find(block, name)
    return None if prop is None else prop.getValue()


# ------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------

def check_outline(report, block, um):
    core = block.getCoreArea()
    area = core.dx() * core.dy() / um ** 2
    utilization = figure(block, "floorplan_utilization")
    if utilization is None:
        report.check("starting utilization", False, "the database has no floorplan figures")
    else:
        report.check("starting utilization",
                     abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
                     f"{100 * utilization:.2f} % against {100 * UTILIZATION:.0f} %")
        recorded = figure(block, "floorplan_core_area")
        report.check("core area as floorplanned",
                     recorded is not None and abs(recorded - area) < 1.0,
                     f"{area:.0f} um2")
    aspect = core.dx() / core.dy()
    report.check("core aspect", abs(aspect - ASPECT) <= ASPECT_TOLERANCE, f"{aspect:.3f}")
    die = block.getDieArea()
    size = (die.dx() / um, die.dy() / um)
    report.check("die as frozen", all(abs(a - b) < 0.005 for a, b in zip(size, DIE_UM)),
                 f"{size[0]:.2f} x {size[1]:.2f} um against {DIE_UM[0]:.2f} x {DIE_UM[1]:.2f} um")


def find_srams(block):
    srams = {}
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        name = plain(inst.getName())
        patch = re.search(r"u_patch\[(\d+)\]", name)
        bank = re.search(r"u_capture\..*u_bank([01])", name)
        if master == SRAM_2P and patch:
            srams[f"patch{patch.group(1)}"] = inst
        elif master == SRAM_1P and bank:
            srams[f"bank{bank.group(1)}"] = inst
    return srams


def check_macros(report, block, tech, um):
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    srams = find_srams(block)
    report.check("SRAMs found by name", len(macros) == 10 and set(srams) == set(ORIENT),
                 f"{len(macros)} macros, roles {sorted(srams)}")

    core = block.getCoreArea()
    core_box = (core.xMin(), core.yMin(), core.xMax(), core.yMax())
    row = block.getRows()[0]
    site_width = row.getSite().getWidth()
    row_height = row.getSite().getHeight()
    grid = tech.getManufacturingGrid()
    rows = [box(r) for r in block.getRows()]

    for inst in macros:
        name = plain(inst.getName())
        b = box(inst)
        problems = []
        if inst.getOrient() not in ("R0", "MX"):
            problems.append(f"at {inst.getOrient()}")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            problems.append(inst.getPlacementStatus())
        if not (b[0] >= core_box[0] and b[1] >= core_box[1]
                and b[2] <= core_box[2] and b[3] <= core_box[3]):
            problems.append("outside the core")
        for other in macros:
            if other != inst and overlaps(b, box(other)):
                problems.append(f"overlaps {plain(other.getName())}")
        if b[0] % grid or b[1] % grid:
            problems.append("off the manufacturing grid")
        if (b[0] - core_box[0]) % site_width or (b[1] - core_box[1]) % row_height:
            problems.append("off the placement grid")
        halo = inst.getHalo()
        if halo is None:
            problems.append("no halo")
        else:
            sides = (halo.xMin(), halo.yMin(), halo.xMax(), halo.yMax())
            if min(sides[0], sides[2]) < HALO_X_UM * um or min(sides[1], sides[3]) < HALO_Y_UM * um:
                problems.append(f"halo {[s / um for s in sides]} um")
            kept = (b[0] - sides[0], b[1] - sides[1], b[2] + sides[2], b[3] + sides[3])
            if any(overlaps(kept, r) for r in rows):
                problems.append("rows inside the halo")
        report.check(f"macro {name}", not problems, ", ".join(problems))

    if set(srams) != set(ORIENT):
        return
    for role, orient in ORIENT.items():
        report.check(f"{role} orientation", srams[role].getOrient() == orient,
                     f"{srams[role].getOrient()}, plan {orient}")
    for column, edge in (("0123", "west"), ("4567", "east")):
        insts = [srams[f"patch{i}"] for i in column]
        ys = [box(inst)[1] for inst in insts]
        if edge == "west":
            flush = all(box(inst)[0] == core_box[0] for inst in insts)
        else:
            flush = all(core_box[2] - box(inst)[2] < site_width for inst in insts)
        report.check(f"{edge} column", flush and ys == sorted(ys, reverse=True),
                     "flush with the core edge, P" + " over P".join(column))
    report.check("capture banks stacked",
                 box(srams["bank0"])[1] > box(srams["bank1"])[3], "bank 0 over bank 1")


# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

def pin_shapes(bterm):
    shapes = []
    for bpin in bterm.getBPins():
        for shape in bpin.getBoxes():
            shapes.append((shape.getTechLayer().getName(),
                           (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())))
    return shapes


def check_pins(report, block, um):
    die = block.getDieArea()
    bterms = {b.getName(): b for b in block.getBTerms()
              if b.getSigType() not in ("POWER", "GROUND")}
    west = [f"thru_in_{f}" for f in BUS_FIELDS]
    east = [f"thru_out_{f}" for f in BUS_FIELDS]
    plan = {"north": NORTH_CORE + NORTH_APB, "south": SOUTH, "west": west, "east": east}

    listed = [name for names in plan.values() for name in names]
    unknown = sorted(set(bterms) - set(listed))
    missing = sorted(set(listed) - set(bterms))
    report.check("port list", not unknown and not missing,
                 f"unknown {unknown[:5]}, missing {missing[:5]}" if unknown or missing else
                 f"{len(listed)} ports")

    where = {}
    for edge, names in plan.items():
        wrong = []
        for name in names:
            if name not in bterms:
                continue
            shapes = pin_shapes(bterms[name])
            if not shapes:
                wrong.append(f"{name} unplaced")
                continue
            layer, (lx, ly, ux, uy) = shapes[0]
            on_edge = {"north": uy == die.yMax(), "south": ly == die.yMin(),
                       "west": lx == die.xMin(), "east": ux == die.xMax()}[edge]
            if not on_edge:
                wrong.append(f"{name} not on the {edge} edge")
            if edge in ("west", "east") and layer != BUS_LAYER:
                wrong.append(f"{name} on {layer}")
            where[name] = ((lx + ux) / 2, (ly + uy) / 2)
        report.check(f"{edge} pins", not wrong, ", ".join(wrong[:6]) or f"{len(names)} pins")

    if any(name not in where for name in west + east):
        return
    unequal = [f for f in BUS_FIELDS if where[f"thru_in_{f}"][1] != where[f"thru_out_{f}"][1]]
    report.check("through bus heights", not unequal,
                 f"differ: {unequal[:6]}" if unequal else "bit i at one height on both edges")
    by_height = [name[len("thru_in_"):] for name in sorted(west, key=lambda n: where[n][1])]
    report.check("through bus order", by_height == BUS_FIELDS,
                 "data, strb, addr, valid upwards, bit 0 first")

    band = (min(where[n][1] for n in west), max(where[n][1] for n in west))
    middle = (die.yMin() + die.yMax()) / 2
    srams = find_srams(block)
    if len(srams) == 10:
        gaps = [(box(srams[f"patch{lower}"])[3], box(srams[f"patch{upper}"])[1])
                for upper, lower in ((1, 2), (5, 6))]
        inside = all(low < band[0] and band[1] < high for low, high in gaps)
        report.check("through bus band", inside and abs((band[0] + band[1]) / 2 - middle) < 5 * um,
                     f"{band[0] / um:.2f} to {band[1] / um:.2f} um, between the second "
                     "and third SRAM of each column")
        centre = (box(srams["patch0"])[2], box(srams["patch4"])[0])
        half = (centre[0] + centre[1]) / 2
        core_ok = all(centre[0] <= where[n][0] <= half for n in NORTH_CORE if n in where)
        apb_ok = all(where[n][0] >= half for n in NORTH_APB if n in where)
        south_ok = all(centre[0] <= where[n][0] <= centre[1] for n in SOUTH if n in where)
        report.check("north pin groups", core_ok and apb_ok,
                     "clk, rst_n, pix_* over the west half of the centre column, APB east of it")
        report.check("south pin group", south_ok, "over the centre column")


# ------------------------------------------------------------------
# Layers, guides and scan
# ------------------------------------------------------------------

def check_layers(report, block, tech):
    top = tech.findLayer(TOP_LAYER)
    above = [layer for layer in tech.getLayers()
             if layer.getType() == "ROUTING" and layer.getRoutingLevel() > top.getRoutingLevel()]
    names = {layer.getName() for layer in above}
    report.check("routing layer setting", block.getMaxRoutingLayer() <= top.getRoutingLevel(),
                 f"level {block.getMaxRoutingLayer()}, {TOP_LAYER} is {top.getRoutingLevel()}")
    report.check("no tracks above " + TOP_LAYER,
                 all(block.findTrackGrid(layer) is None for layer in above))

    found = set()
    for bterm in block.getBTerms():
        found |= {layer for layer, _ in pin_shapes(bterm)} & names
    for net in block.getNets():
        for swire in net.getSWires():
            for shape in swire.getWires():
                if not shape.isVia() and shape.getTechLayer().getName() in names:
                    found.add(shape.getTechLayer().getName())
        wire = net.getWire()
        if wire is not None:
            decoder = odb.dbWireDecoder()
            decoder.begin(wire)
            op = decoder.next()
            while op != odb.dbWireDecoder.END_DECODE:
                layer = decoder.getLayer()
                if layer is not None and layer.getName() in names:
                    found.add(layer.getName())
                op = decoder.next()
    report.check("nothing above " + TOP_LAYER, not found,
                 f"shapes on {sorted(found)}" if found else "pins, grid and wires")


def check_guides(report, block):
    guides = {}
    for prop in odb.dbProperty.getProperties(block):
        name = prop.getName()
        if name.startswith("guide_density_"):
            guides[name[len("guide_density_"):]] = odb.dbDoubleProperty.find(block, name).getValue()
    if not guides:
        report.note("guide regions", "none in this flow")
    for name, density in sorted(guides.items()):
        report.check(f"guide {name} density", density < GUIDE_DENSITY, f"{100 * density:.1f} %")


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


# Port that clocks a pin, through buffers, inverters and clock gates
def clock_root(iterm, seen=0):
    net = iterm.getNet()
    if net is None or seen > 64:
        return None
    for bterm in net.getBTerms():
        return bterm.getName()
    source = driver(net)
    if source is None:
        return None
    inst = source.getInst()
    inputs = [i for i in inst.getITerms() if i.isInputSignal() and i.getNet() is not None]
    clock = [i for i in inputs if i.getMTerm().getName() in ("CLK", "A")]
    return clock_root(clock[0], seen + 1) if clock else None


# Cells that may stand between two scan flops: buffers, inverters,
# delay cells and lockup latches, each with one data input
PASS_THROUGH = re.compile(r"sg13g2_(buf|inv|dlygate|dlhq|dllrq)")
FIRST_STAGE = re.compile(r"(^|\.)stage1(\\?\[\d+\\?\])?_reg$")


# What drives a pin through pass-through cells: a port name, a scan flop,
# or None for anything else
def scan_source(iterm):
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        source = driver(net)
        if source is None:
            return None
        inst = source.getInst()
        master = inst.getMaster().getName()
        if master.startswith("sg13g2_sdf") and source.getMTerm().getName() == "Q":
            return inst
        if not PASS_THROUGH.match(master):
            return None
        inputs = [i for i in inst.getITerms()
                  if i.isInputSignal() and i.getMTerm().getName() in ("A", "D")]
        net = inputs[0].getNet() if len(inputs) == 1 else None
    return None


def drives_load(inst):
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if not iterm.isOutputSignal() or net is None:
            continue
        if net.getBTerms() or any(load.isInputSignal() for load in net.getITerms()):
            return True
    return False


def check_scan(report, block, require):
    flops = [inst for inst in block.getInsts()
             if inst.getMaster().getName().startswith("sg13g2_sdf")]
    # Unused spare flops stay off the chains by design. A spare whose
    # output drives a load serves the function and needs scan like any other.
    plain_flops = [inst for inst in block.getInsts()
                   if inst.getMaster().getName().startswith("sg13g2_df")]
    spare_flops = [inst for inst in plain_flops if SPARE.match(inst.getName()) and not drives_load(inst)]
    plain_flops = [inst for inst in plain_flops if inst not in spare_flops]
    named = ", ".join(sorted(inst.getName() for inst in plain_flops)[:10])
    report.check("scan flops", bool(flops) and not plain_flops,
                 f"{len(flops)} scan flops, {len(plain_flops)} flip-flops without scan"
                 f"{' (' + named + ')' if named else ''}, {len(spare_flops)} unused spare flip-flops")

    # Each flop's SCD is traced back to the flop or scan_in port before it.
    # A flop whose SCD comes from its own Q is a chain of one, as the
    # floorplan leaves them before stitching.
    following = {}
    unstitched = 0
    broken = []
    for inst in flops:
        source = scan_source(inst.findITerm("SCD"))
        if not isinstance(source, str) and source is not None and source.getName() == inst.getName():
            unstitched += 1
        elif source is None:
            broken.append(inst.getName())
        else:
            key = source if isinstance(source, str) else source.getName()
            if key in following:
                broken.append(inst.getName())
            following[key] = inst
    if unstitched == len(flops):
        report.note("scan chains", "not stitched yet")
        report.check("scan chains stitched", not require, "required" if require else "not required")
        return

    # Ends: what drives each scan_out port
    ends = {}
    for bterm in block.getBTerms():
        match = re.fullmatch(r"scan_out\[(\d+)\]", bterm.getName())
        if match and bterm.getNet() is not None:
            source = driver(bterm.getNet())
            if source is not None:
                ends[int(match.group(1))] = scan_source(source.getInst().findITerm("A")) \
                    if PASS_THROUGH.match(source.getInst().getMaster().getName()) else source.getInst()
    chains = []
    chained = set()
    for index in range(sum(CHAINS.values())):
        members = []
        inst = following.get(f"scan_in[{index}]")
        while inst is not None and inst.getName() not in chained:
            members.append(inst)
            chained.add(inst.getName())
            inst = following.get(inst.getName())
        domains = {clock_root(member.findITerm("CLK")) for member in members}
        end = ends.get(index)
        closed = bool(members) and end is not None and not isinstance(end, str) \
            and end.getName() == members[-1].getName()
        chains.append((index, members, domains, closed))

    counts = {clock: 0 for clock in CHAINS}
    mixed = []
    for index, members, domains, _ in chains:
        if len(domains) == 1 and next(iter(domains)) in counts:
            counts[next(iter(domains))] += 1
        else:
            mixed.append(index)
    open_ends = [index for index, _, _, closed in chains if not closed]
    report.check("scan chain ends", not open_ends and not broken,
                 f"chains not reaching their scan_out: {open_ends}, flops with a foreign SCD: {broken[:5]}")
    report.check("scan chain count", len(chained) == len(flops),
                 f"{len(chains)} chains, {len(chained)} of {len(flops)} flops")
    report.check("scan chain clocks", counts == CHAINS and not mixed,
                 f"{counts}, mixed or unknown: {mixed}")
    clk_lengths = [len(members) for _, members, domains, _ in chains if domains == {"clk"}]
    report.check("scan chain balance", bool(clk_lengths) and max(clk_lengths) - min(clk_lengths) <= 1,
                 f"clk chains of {min(clk_lengths, default=0)} to {max(clk_lengths, default=0)} flops")
    last = [members[-1].getName() for _, members, _, _ in chains
            if members and FIRST_STAGE.search(members[-1].getName())]
    report.check("scan chain last flops", not last,
                 f"ending on a synchronizer's first stage: {last}")


# Standard cells that count towards a tile's density. Fill, decap, well
# taps, end caps and spacers are left out, ties, antenna diodes and spare
# cells count.
def dense(inst):
    master = inst.getMaster()
    kind = master.getType()
    return not (master.isBlock() or FILL.match(master.getName())
                or kind in ("CORE_SPACER", "CORE_WELLTAP") or kind.startswith("ENDCAP"))


def check_centre_density(report, block, um, require):
    """Densest 100 um tile of the centre column, macros and their halos left out."""
    core = block.getCoreArea()
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    edge = 10 * um
    west = max(m.getBBox().xMax() for m in macros if m.getBBox().xMin() < core.xMin() + edge)
    east = min(m.getBBox().xMin() for m in macros if m.getBBox().xMax() > core.xMax() - edge)
    tile = int(TILE_UM * um)

    # Cell area clipped to each tile it covers
    used = {}
    for inst in block.getInsts():
        if not inst.isPlaced() or not dense(inst):
            continue
        bbox = inst.getBBox()
        x0, x1 = max(bbox.xMin(), west), min(bbox.xMax(), east)
        y0, y1 = max(bbox.yMin(), core.yMin()), min(bbox.yMax(), core.yMax())
        if x0 >= x1 or y0 >= y1:
            continue
        for column in range((x0 - west) // tile, (x1 - 1 - west) // tile + 1):
            for row in range((y0 - core.yMin()) // tile, (y1 - 1 - core.yMin()) // tile + 1):
                left = west + column * tile
                bottom = core.yMin() + row * tile
                dx = min(x1, left + tile) - max(x0, left)
                dy = min(y1, bottom + tile) - max(y0, bottom)
                used[(column, row)] = used.get((column, row), 0) + dx * dy

    # Free area of a tile: the tile less its overlap with macros and halos
    def free(column, row):
        x0 = west + column * tile
        y0 = core.yMin() + row * tile
        x1 = min(x0 + tile, east)
        y1 = min(y0 + tile, core.yMax())
        area = (x1 - x0) * (y1 - y0)
        for macro in macros:
            box = macro.getBBox()
            halo_x = int(HALO_X_UM * um)
            halo_y = int(HALO_Y_UM * um)
            dx = min(x1, box.xMax() + halo_x) - max(x0, box.xMin() - halo_x)
            dy = min(y1, box.yMax() + halo_y) - max(y0, box.yMin() - halo_y)
            area -= max(0, dx) * max(0, dy)
        return area

    worst = (0.0, None)
    for (column, row), area in used.items():
        room = free(column, row)
        if room > tile * tile // 2:
            worst = max(worst, (area / room, (column, row)))
    density, place = worst
    detail = f"{100 * density:.1f} % at tile {place} of {TILE_UM:.0f} um, limit {100 * GUIDE_DENSITY:.0f} %"
    if require:
        report.check("centre column tile density", density < GUIDE_DENSITY, detail)
    else:
        report.note("centre column tile density", detail)


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan checks of a placed database")
    parser.add_argument("odb", help="placed database, e.g. build/lbp_tracker/4_place.odb")
    parser.add_argument("--require-chains", action="store_true",
                        help="fail while the scan chains are not stitched")
    parser.add_argument("--require-density", action="store_true",
                        help="fail when a centre column tile is over the guide density limit")
    args = parser.parse_args()

    if not os.path.exists(args.odb):
        print(f"FAIL  database {args.odb} not found")
        return 1
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    tech = db.getTech()
    um = block.getDbUnitsPerMicron()

    report = Report()
    check_outline(report, block, um)
    check_macros(report, block, tech, um)
    check_pins(report, block, um)
    check_layers(report, block, tech)
    check_guides(report, block)
    check_centre_density(report, block, um, args.require_density)
    check_scan(report, block, args.require_chains)
    print(f"{'FAILED' if report.failed else 'PASSED'}: {report.failed} checks failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
