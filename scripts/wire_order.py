# ------------------------------------------------------------------
# wire_order.py    Re-stores wires that extract in several parts
# ------------------------------------------------------------------

import os
import shutil
import sys
import time
from collections import Counter, deque

import odb
from openroad import Design, Tech

ODB_IN  = os.environ["ODB_IN"]
ODB_OUT = os.environ["ODB_OUT"]

OPCODE_MASK  = 0x1F
RAW_PATH     = 0
RAW_SHORT    = 1
RAW_JUNCTION = 2
RAW_VWIRE    = 13
RAW_RECT     = 14

started = time.time()


class WireError(Exception):
    pass


def say(text):
    print(f"wire order: {text}", flush=True)


def signal_nets(block):
    return [net for net in block.getNets()
            if net.getSigType() not in ("POWER", "GROUND") and net.getWire() is not None]


def term_name(term):
    if isinstance(term, odb.dbITerm):
        return f"{term.getInst().getName()}/{term.getMTerm().getName()}"
    return term.getName()


# ------------------------------------------------------------------
# Parts of an ordered wire
# ------------------------------------------------------------------

# A PATH opcode starts a new part, a JUNCTION stays in the part it
# branches from.
def wire_parts(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    parts = []
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode == odb.dbWireDecoder.PATH:
            parts.append([])
        elif opcode == odb.dbWireDecoder.ITERM:
            parts[-1].append(term_name(decoder.getITerm()))
        elif opcode == odb.dbWireDecoder.BTERM:
            parts[-1].append(term_name(decoder.getBTerm()))
    return [part for part in parts if part]


def show_parts(parts):
    return " | ".join(" ".join(part) for part in parts)


# ------------------------------------------------------------------
# Stored wire as items
# ------------------------------------------------------------------

# Raw wire entries cut at every path start, so two wires can be compared
# path by path whatever order the paths are stored in.
def raw_paths(wire):
    paths = []
    for index in range(wire.length()):
        opcode = wire.getOpcode(index)
        if (opcode & OPCODE_MASK) in (RAW_PATH, RAW_SHORT, RAW_JUNCTION, RAW_VWIRE) or not paths:
            paths.append([])
        paths[-1].append((opcode, wire.getData(index)))
    return Counter(tuple(path) for path in paths)


# The Python decoder cannot hand back a RECT's offsets, so they are read
# from the raw entries, which hold them in the same order as the decoder.
def raw_rects(wire):
    rects = []
    for index in range(wire.length()):
        if (wire.getOpcode(index) & OPCODE_MASK) == RAW_RECT:
            rects.append(tuple(wire.getData(index + step) for step in range(4)))
    return rects


# Item: (kind, layer, wire type, points, via, rect offsets). The router
# stores one wire segment, via or patch per path, and only that form is
# taken, so that every item is re-encoded exactly as it was stored.
def stored_items(net):
    wire = net.getWire()
    rects = deque(raw_rects(wire))
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    paths = []
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode == odb.dbWireDecoder.PATH:
            paths.append({"layer": decoder.getLayer().getName(), "type": decoder.getWireType(),
                          "points": [], "via": None, "rect": None, "extra": []})
        elif not paths or opcode in (odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                                     odb.dbWireDecoder.VWIRE, odb.dbWireDecoder.RULE,
                                     odb.dbWireDecoder.ITERM, odb.dbWireDecoder.BTERM):
            raise WireError(f"{net.getName()}: stored wire holds opcode {opcode}, not handled")
        elif opcode == odb.dbWireDecoder.POINT:
            paths[-1]["points"].append(tuple(decoder.getPoint()))
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            paths[-1]["points"].append(tuple(decoder.getPoint_ext()))
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            paths[-1]["via"] = ("tech", decoder.getTechVia().getName())
        elif opcode == odb.dbWireDecoder.VIA:
            paths[-1]["via"] = ("block", decoder.getVia().getName())
        elif opcode == odb.dbWireDecoder.RECT:
            paths[-1]["rect"] = rects.popleft()

    items = []
    for path in paths:
        points, via, rect = path["points"], path["via"], path["rect"]
        if len(points) == 2 and via is None and rect is None:
            kind = "wire"
        elif len(points) == 1 and via is not None and rect is None:
            kind = "via"
        elif len(points) == 1 and via is None and rect is not None:
            kind = "patch"
        else:
            raise WireError(f"{net.getName()}: path on {path['layer']} at {points[:1]} "
                            "is not one segment, via or patch")
        items.append((kind, path["layer"], path["type"], tuple(points), via, rect))
    return items


def encode(block, net, items):
    tech = block.getTech()
    odb.dbWire_destroy(net.getWire())
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    for kind, layer, wire_type, points, via, rect in items:
        encoder.newPath(tech.findLayer(layer), wire_type)
        for point in points:
            encoder.addPoint(*point)
        if kind == "via" and via[0] == "tech":
            encoder.addTechVia(tech.findVia(via[1]))
        elif kind == "via":
            encoder.addVia(block.findVia(via[1]))
        elif kind == "patch":
            encoder.addRect(*rect)
    encoder.end()
    return wire


# ------------------------------------------------------------------
# Walk from the driver
# ------------------------------------------------------------------

def driver_shapes(net):
    iterms = list(net.getITerms())
    bterms = list(net.getBTerms())
    candidates = ([term for term in iterms if term.getIoType() == "OUTPUT"] +
                  [term for term in bterms if term.getIoType() == "INPUT"] +
                  [term for term in iterms + bterms if term.getIoType() == "INOUT"])
    if not candidates:
        raise WireError(f"{net.getName()}: no driver pin")
    driver = candidates[0]
    if isinstance(driver, odb.dbITerm):
        shapes = [(layer.getName(), (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))
                  for layer, rect in driver.getGeometries()]
    else:
        shapes = [(box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                  for pin in driver.getBPins() for box in pin.getBoxes()]
    return term_name(driver), shapes


# Centre lines of segments, landing points of vias, boxes of patches
def item_shapes(block, item):
    kind, layer, _, points, via, rect = item
    x, y = points[0][:2]
    if kind == "wire":
        x2, y2 = points[1][:2]
        return [(layer, (min(x, x2), min(y, y2), max(x, x2), max(y, y2)))]
    if kind == "patch":
        return [(layer, (x + rect[0], y + rect[1], x + rect[2], y + rect[3]))]
    tech = block.getTech()
    via_object = tech.findVia(via[1]) if via[0] == "tech" else block.findVia(via[1])
    return [(via_object.getBottomLayer().getName(), (x, y, x, y)),
            (via_object.getTopLayer().getName(), (x, y, x, y))]


def touch(shapes, others):
    for layer, (x1, y1, x2, y2) in shapes:
        for other_layer, (u1, v1, u2, v2) in others:
            if layer == other_layer and x1 <= u2 and u1 <= x2 and y1 <= v2 and v1 <= y2:
                return True
    return False


def walk_order(block, net, items):
    driver, pin_shapes = driver_shapes(net)
    shapes = [item_shapes(block, item) for item in items]
    listed = [index for index in range(len(items)) if touch(shapes[index], pin_shapes)]
    if not listed:
        raise WireError(f"{net.getName()}: no stored item touches driver {driver}")

    queue = deque(listed)
    seen = set(listed)
    while queue:
        current = queue.popleft()
        for index in range(len(items)):
            if index not in seen and touch(shapes[index], shapes[current]):
                seen.add(index)
                listed.append(index)
                queue.append(index)

    # Items the walk cannot reach keep their stored order at the end. They
    # are not dropped, and the check with orderWires decides the outcome.
    stray = [index for index in range(len(items)) if index not in seen]
    return driver, [items[index] for index in listed + stray], len(stray)


# ------------------------------------------------------------------
# Load two copies
# ------------------------------------------------------------------

if not os.path.isfile(ODB_IN):
    say(f"error: {ODB_IN} not found, no database written")
    sys.exit(1)

# orderWires rewrites every wire in memory, so it is run on a second
# copy only, and the copy that is written keeps the stored form.
tech = Tech()
design = Design(tech)
design.readDb(ODB_IN)
block = design.getBlock()
logger = design.getLogger()

check_db = odb.dbDatabase.create()
odb.read_db(check_db, ODB_IN)
check_block = check_db.getChip().getBlock()

# ------------------------------------------------------------------
# Find split nets
# ------------------------------------------------------------------

odb.orderWires(logger, check_block)
routed = signal_nets(check_block)
split = {}
for net in routed:
    parts = wire_parts(net.getWire())
    if len(parts) > 1:
        split[net.getName()] = parts
        say(f"split     {net.getName():20s} {len(parts)} parts: {show_parts(parts)}")

if not split:
    shutil.copyfile(ODB_IN, ODB_OUT)
    say(f"0 split nets, {ODB_IN} copied to {ODB_OUT} ({time.time() - started:.1f} s)")
    say(f"{len(routed)} routed signal nets, 0 split, 0 re-stored, 0 left")
    sys.exit(0)

# ------------------------------------------------------------------
# Re-store in walk order
# ------------------------------------------------------------------

failed = {}
restored = {}
for name in split:
    net = block.findNet(name)
    try:
        items = stored_items(net)
        driver, ordered, stray = walk_order(block, net, items)
        before = raw_paths(net.getWire())
        wire = encode(block, net, ordered)
        if Counter(stored_items(net)) != Counter(items) or raw_paths(wire) != before:
            raise WireError(f"{name}: re-encoded wire does not hold the stored items")

        restored[name] = ordered
        note = f", {stray} not reached from the driver" if stray else ""
        say(f"re-stored {name:20s} {len(items)} items from {driver}{note}")
    except WireError as error:
        failed[name] = str(error)
        say(f"error: {error}")

# ------------------------------------------------------------------
# Check with orderWires
# ------------------------------------------------------------------

# Only nets marked unordered are ordered again, so the second call
# touches the re-stored nets alone.
for name, ordered in restored.items():
    net = check_block.findNet(name)
    encode(check_block, net, ordered)
    net.setWireOrdered(False)
odb.orderWires(logger, check_block)

for name in restored:
    parts = wire_parts(check_block.findNet(name).getWire())
    if len(parts) == 1:
        say(f"checked   {name:20s} 1 part: {show_parts(parts)}")
    else:
        failed[name] = f"{name}: still {len(parts)} parts after re-storing: {show_parts(parts)}"
        say(f"error: {failed[name]}")

# ------------------------------------------------------------------
# Write and summarize
# ------------------------------------------------------------------

summary = (f"{len(routed)} routed signal nets, {len(split)} split, "
           f"{len(restored)} re-stored, {len(failed)} left")
if failed:
    say(f"no database written, nets left split: {' '.join(failed)}")
    say(summary)
    sys.exit(1)

design.writeDb(ODB_OUT)
say(f"{ODB_OUT} written ({time.time() - started:.1f} s)")
say(summary)
