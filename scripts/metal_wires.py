#!/usr/bin/env python3
# ------------------------------------------------------------------
# metal_wires.py    Scratch routing and wire splice of a metal ECO
# ------------------------------------------------------------------

import argparse
import json
import os
import re
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", *sys.argv])

Decoder = odb.dbWireDecoder
SPARE = re.compile(r"^spare_(\d+)_(\w+)$")


class Failure(Exception):
    pass


def read_block(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def read_names(path):
    with open(path) as file:
        return [line.strip() for line in file if line.strip()]


def def_patches(path):
    """Patches of each regular net in a DEF, in wire order: (layer, x, y, dx1, dy1, dx2, dy2).

    The wire decoder does not hand patch offsets to Python, so they are
    read from the DEF that the same database wrote.
    """
    with open(path) as file:
        text = file.read()
    start = re.search(r"^NETS \d+ ;", text, re.M)
    end = re.search(r"^END NETS", text, re.M)
    if not (start and end):
        raise Failure(f"{path} has no NETS section")
    patches = {}
    pattern = re.compile(r"(?:NEW|ROUTED) (\S+) \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)")
    for entry in re.split(r"^\s*- ", text[start.end():end.start()], flags=re.M)[1:]:
        name = entry.split(None, 1)[0]
        found = [(match.group(1), *map(int, match.groups()[1:])) for match in pattern.finditer(entry)]
        if found:
            patches[name] = found
    return patches


# ------------------------------------------------------------------
# Wire geometry
# ------------------------------------------------------------------

def wire_shapes(net, patches):
    """Boxes (layer, x1, y1, x2, y2) and vias (layer, via, x, y) of a routed net."""
    boxes, vias = [], []
    wire = net.getWire()
    if wire is None:
        return boxes, vias
    decoder = Decoder()
    decoder.begin(wire)
    layer = width = None
    previous = None
    while True:
        opcode = decoder.next()
        if opcode == Decoder.END_DECODE:
            return boxes, vias
        if opcode in (Decoder.PATH, Decoder.JUNCTION, Decoder.SHORT, Decoder.VWIRE):
            layer = decoder.getLayer()
            width = layer.getWidth()
            previous = None
        elif opcode == Decoder.RULE:
            width = decoder.getRule().getWidth()
        elif opcode in (Decoder.POINT, Decoder.POINT_EXT):
            if opcode == Decoder.POINT:
                x, y = decoder.getPoint()
                extension = width // 2
            else:
                x, y, extension = decoder.getPoint_ext()
            point = (x, y, extension)
            if previous is not None and (previous[0], previous[1]) != (x, y):
                (x1, y1, e1), (x2, y2, e2) = sorted([previous, point])
                half = width // 2
                if y1 == y2:
                    boxes.append((layer.getName(), x1 - e1, y1 - half, x2 + e2, y1 + half))
                elif x1 == x2:
                    boxes.append((layer.getName(), x1 - half, y1 - e1, x1 + half, y2 + e2))
                else:
                    raise Failure(f"{net.getName()}: diagonal wire")
            previous = point
        elif opcode in (Decoder.VIA, Decoder.TECH_VIA):
            via = decoder.getVia() if opcode == Decoder.VIA else decoder.getTechVia()
            vias.append((layer.getName(), via.getName(), previous[0], previous[1]))
            layer = via.getTopLayer() if via.getBottomLayer().getName() == layer.getName() else via.getBottomLayer()
            width = layer.getWidth()
            previous = (previous[0], previous[1], width // 2)
        elif opcode == Decoder.RECT:
            if not patches:
                raise Failure(f"{net.getName()}: more patches in the wire than in the DEF")
            name, x, y, dx1, dy1, dx2, dy2 = patches.pop(0)
            boxes.append((name, x + dx1, y + dy1, x + dx2, y + dy2))


def wire_layers(net):
    layers = set()
    if net.getWire() is None:
        return layers
    decoder = Decoder()
    decoder.begin(net.getWire())
    while True:
        opcode = decoder.next()
        if opcode == Decoder.END_DECODE:
            return layers
        if opcode in (Decoder.PATH, Decoder.JUNCTION, Decoder.SHORT):
            layers.add(decoder.getLayer().getName())
        elif opcode in (Decoder.VIA, Decoder.TECH_VIA):
            via = decoder.getVia() if opcode == Decoder.VIA else decoder.getTechVia()
            layers |= {via.getBottomLayer().getName(), via.getTopLayer().getName()}
            for box in via.getBoxes():
                if box.getTechLayer() is not None:
                    layers.add(box.getTechLayer().getName())


def connections(net):
    pins = [f"( PIN {bterm.getName()} )" for bterm in net.getBTerms()]
    pins += [f"( {iterm.getInst().getName()} {iterm.getMTerm().getName()} )" for iterm in net.getITerms()]
    return pins


# ------------------------------------------------------------------
# Wire records: each path of a routed wire with its shapes
# ------------------------------------------------------------------

class Record:
    def __init__(self):
        self.ops = []
        self.boxes = []        # (layer, x1, y1, x2, y2)
        self.vias = []         # (layer, via, x, y)
        self.segment = None    # (layer, x1, y1, x2, y2, width) of a single straight piece
        self.rects = []        # patches (layer, x1, y1, x2, y2)
        self.cuts = []         # each via: (op index, its boxes, layer after it)


def wire_records(net, patches):
    """The paths of a wire as the router writes them, or None for any other form."""
    records = []
    wire = net.getWire()
    if wire is None:
        return records
    decoder = Decoder()
    decoder.begin(wire)
    record = layer = width = previous = None
    while True:
        opcode = decoder.next()
        if opcode == Decoder.END_DECODE:
            return records
        if opcode == Decoder.PATH:
            record = Record()
            records.append(record)
            layer = decoder.getLayer()
            width = layer.getWidth()
            previous = None
            record.ops.append(("path", layer.getName(), decoder.getWireType()))
        elif opcode == Decoder.RULE:
            width = decoder.getRule().getWidth()
        elif opcode in (Decoder.POINT, Decoder.POINT_EXT):
            if opcode == Decoder.POINT:
                x, y = decoder.getPoint()
                extension = width // 2
                record.ops.append(("point", x, y))
            else:
                x, y, extension = decoder.getPoint_ext()
                record.ops.append(("point", x, y, extension))
            point = (x, y, extension)
            if previous is not None and (previous[0], previous[1]) != (x, y):
                if record.segment is not None:
                    return None
                (x1, y1, e1), (x2, y2, e2) = sorted([previous, point])
                half = width // 2
                if y1 == y2:
                    box = (layer.getName(), x1 - e1, y1 - half, x2 + e2, y1 + half)
                elif x1 == x2:
                    box = (layer.getName(), x1 - half, y1 - e1, x1 + half, y2 + e2)
                else:
                    return None
                record.boxes.append(box)
                record.segment = box + (width,)
            previous = point
        elif opcode in (Decoder.VIA, Decoder.TECH_VIA):
            via = decoder.getVia() if opcode == Decoder.VIA else decoder.getTechVia()
            record.ops.append(("via" if opcode == Decoder.VIA else "tech_via", via.getName()))
            record.vias.append((layer.getName(), via.getName(), previous[0], previous[1]))
            via_boxes = [(box.getTechLayer().getName(), previous[0] + box.xMin(), previous[1] + box.yMin(),
                          previous[0] + box.xMax(), previous[1] + box.yMax())
                         for box in via.getBoxes() if box.getTechLayer() is not None]
            record.boxes += via_boxes
            layer = via.getTopLayer() if via.getBottomLayer().getName() == layer.getName() else via.getBottomLayer()
            record.cuts.append((len(record.ops) - 1, via_boxes, layer.getName()))
            width = layer.getWidth()
            previous = (previous[0], previous[1], width // 2)
        elif opcode == Decoder.RECT:
            if not patches:
                raise Failure(f"{net.getName()}: more patches in the wire than in the DEF")
            name, x, y, dx1, dy1, dx2, dy2 = patches.pop(0)
            record.ops.append(("rect", dx1, dy1, dx2, dy2))
            record.boxes.append((name, x + dx1, y + dy1, x + dx2, y + dy2))
            record.rects.append((name, x + dx1, y + dy1, x + dx2, y + dy2))
        else:
            return None


def touch(first, second):
    return (first[0] == second[0] and first[1] <= second[3] and second[1] <= first[3]
            and first[2] <= second[4] and second[2] <= first[4])


def zone(box, layer, margin=400):
    """A pin's box on a layer, grown by the margin that a new wire needs to reach it."""
    return (layer, box[1] - margin, box[2] - margin, box[3] + margin, box[4] + margin)


def pin_box(iterm):
    box = iterm.getBBox()
    return ("Metal1", box.xMin(), box.yMin(), box.xMax(), box.yMax())


def cut_vias(records, hit, any_layer=False):
    """Take each via at an end of a record for which hit(its boxes) holds, and
    the patches beyond it, out of the records.

    A via ends a record when only patches follow it, or starts one when one
    point on a path of its own comes before it. With any_layer unset, the
    second form is taken only from Metal1, as for a via onto a pin. Returns
    the records that hold nothing else.
    """
    emptied = set()
    for index, record in enumerate(records):
        for position, (op_index, via_boxes, after) in reversed(list(enumerate(record.cuts))):
            if not hit(via_boxes):
                continue
            ops = record.ops
            rect_ops = [i for i, op in enumerate(ops) if op[0] == "rect"]
            points = [i for i, op in enumerate(ops[:op_index]) if op[0] == "point"]
            if all(op[0] == "rect" for op in ops[op_index + 1:]):
                # The via ends the record: it and the patches after it go
                drop = {op_index} | {i for i in rect_ops if i > op_index}
                new_ops = [op for i, op in enumerate(ops) if i not in drop]
            elif len(points) == 1 and ops[0][0] == "path" and (any_layer or ops[0][1] == "Metal1"):
                # The record starts below the via and climbs: it starts above
                drop = {0, op_index} | {i for i in rect_ops if i < op_index}
                new_ops = [("path", after, ops[0][2])] + [op for i, op in enumerate(ops) if i not in drop]
            else:
                continue
            gone = list(via_boxes) + [record.rects[k] for k, i in enumerate(rect_ops) if i in drop]
            record.rects = [box for k, box in enumerate(record.rects) if rect_ops[k] not in drop]
            boxes = list(record.boxes)
            for box in gone:
                boxes.remove(box)
            record.boxes = boxes
            record.ops = new_ops
            del record.vias[position]
            del record.cuts[position]
        if not record.boxes or not any(op[0] in ("via", "tech_via", "rect") for op in record.ops) \
                and record.segment is None:
            emptied.add(index)
    return emptied


def cut_pins(records, pins):
    """Take the vias down to removed pins, and the Metal1 patches on them, out of the records.

    A piece on Metal2 that passes over a pin which now belongs to another
    net keeps its path, so that the pieces on either side stay joined; only
    the via that lands on the pin and the patches beside it go.
    """
    return cut_vias(records, lambda boxes: any(box[0] == "Metal1" and touch(box, pin)
                                               for box in boxes for pin in pins))


def loose_vias(records, alive, terminals):
    """The cut boxes of vias at a record's end whose far side meets nothing kept.

    Pruning can take the piece that a via led to and leave the via, whose
    landing alone is under the layer's minimum area.
    """
    loose = []
    for index in sorted(alive):
        record = records[index]
        for op_index, via_boxes, after in record.cuts:
            ops = record.ops
            points = [i for i, op in enumerate(ops[:op_index]) if op[0] == "point"]
            ends = []
            if all(op[0] == "rect" for op in ops[op_index + 1:]):
                ends.append(after)
            if len(points) == 1 and ops[0][0] == "path":
                ends.append(ops[0][1])
            others = [box for j in alive if j != index for box in records[j].boxes] + list(terminals)
            if any(not any(touch(box, other) for box in via_boxes if box[0] == end for other in others)
                   for end in ends):
                loose.append([box for box in via_boxes if box[0].startswith(("Via", "TopVia"))])
    return loose


def prune(records, terminals, removed=(), dropped=(), allowed=()):
    """The records that stay when the pieces near removed pins go, in their joined groups.

    A removed pin now belongs to another net, whose new wire must reach it,
    so the pieces on the fix's layers near it go and are routed again. A
    group that then reaches no terminal and holds nothing above the fix's
    layers goes as well. Returns the records left, their groups, and the
    terminals that no group reaches.
    """
    alive = {index for index in range(len(records)) if index not in dropped
             and not any(touch(box, pin) for box in records[index].boxes for pin in removed)}
    near = {index: [j for j in range(len(records)) if j != index and any(
        touch(a, b) for a in records[index].boxes for b in records[j].boxes)] for index in range(len(records))}

    def on_terminal(index):
        return any(touch(box, terminal) for box in records[index].boxes for terminal in terminals)

    def low(index):
        return all(box[0] in allowed for box in records[index].boxes)

    groups = []
    for index in sorted(alive):
        if any(index in group for group in groups):
            continue
        group = {index}
        stack = [index]
        while stack:
            for j in near[stack.pop()]:
                if j in alive and j not in group:
                    group.add(j)
                    stack.append(j)
        if any(on_terminal(j) for j in group) or not all(low(j) for j in group):
            groups.append(group)

    # Groups on one terminal are joined through the pin
    merged = []
    for group in groups:
        pins = {position for position, terminal in enumerate(terminals)
                if any(touch(box, terminal) for index in group for box in records[index].boxes)}
        for other in [item for item in merged if item[1] & pins]:
            merged.remove(other)
            group, pins = group | other[0], pins | other[1]
        merged.append((group, pins))
    groups = [group for group, pins in merged]
    alive = set().union(*groups) if groups else set()
    unreached = [position for position, terminal in enumerate(terminals)
                 if not any(touch(box, terminal) for index in alive for box in records[index].boxes)]
    return alive, groups, unreached


# ------------------------------------------------------------------
# Scratch DEF: changed nets open, every other net held as special wiring
# ------------------------------------------------------------------

TAP_HALF = 250
REROUTE_ABOVE = {"Via3", "Metal4"}   # layers above the fix's from which a held wire may be taken
NEAR_PIN = 400         # dbu around a removed pin in which kept pieces on the fix's layers go
TAP_GAP = 300
TAP_END = 800
GRID = 10


def pin_key(iterm):
    return (iterm.getInst().getName(), iterm.getMTerm().getName())


def special_entry(name, pins, vias, boxes):
    lines = [f"- {name} " + " ".join(pins)]
    first = True
    for layer, via, x, y in vias:
        lines.append(f"  {'+ ROUTED' if first else 'NEW'} {layer} 0 ( {x} {y} ) {via}")
        first = False
    for layer, x1, y1, x2, y2 in boxes:
        lines.append(f"  + RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )")
    lines.append("  + USE SIGNAL ;")
    return "\n".join(lines)


def choose_tap(records, alive, targets, layers, avoid=()):
    """A point on a straight Metal2 or Metal3 piece of the kept wire, nearest the new pins."""
    cx = sum(x for x, _ in targets) / len(targets)
    cy = sum(y for _, y in targets) / len(targets)
    best = None
    for index in sorted(alive):
        segment = records[index].segment
        if segment is None or segment[0] not in layers or segment[0] == "Metal1" or index in avoid:
            continue
        layer, x1, y1, x2, y2, width = segment
        horizontal = x2 - x1 > y2 - y1
        lo, hi = (x1, x2) if horizontal else (y1, y2)
        if hi - lo < 2 * TAP_END:
            continue
        along = min(max(cx if horizontal else cy, lo + TAP_END), hi - TAP_END)
        along = int(along) // GRID * GRID
        point = (along, (y1 + y2) // 2) if horizontal else ((x1 + x2) // 2, along)
        cost = abs(point[0] - cx) + abs(point[1] - cy)
        if best is None or cost < best[0]:
            best = (cost, index, int(point[0]), int(point[1]), horizontal)
    return best


def scratch(args):
    db, block = read_block(args.odb)
    start_db, start_block = read_block(args.start) if args.start else (None, None)
    allowed = fix_layers(db.getTech(), args.layers)
    touched = set(read_names(args.touched))
    whole = set(read_names(args.whole)) if args.whole and os.path.exists(args.whole) else set()
    avoid = {}
    if args.avoid and os.path.exists(args.avoid):
        for line in read_names(args.avoid):
            name, index = line.rsplit(None, 1)
            avoid.setdefault(name, set()).add(int(index))
    patches = def_patches(args.full_def)
    with open(args.full_def) as file:
        text = file.read()

    nets_start = re.search(r"^NETS \d+ ;", text, re.M)
    nets_end = re.search(r"^END NETS", text, re.M)
    special_end = re.search(r"^END SPECIALNETS", text, re.M)
    special_count = re.search(r"^SPECIALNETS (\d+) ;", text, re.M)
    pins_count = re.search(r"^PINS (\d+) ;", text, re.M)
    pins_end = re.search(r"^END PINS", text, re.M)
    if not (nets_start and nets_end and special_end and special_count and pins_count and pins_end):
        raise Failure(f"{args.full_def} lacks a PINS, NETS or SPECIALNETS section")

    # A changed net whose wire lies on the fix's layers alone is routed
    # again whole, since those layers change anyway. One whose wire reaches
    # above them keeps it, so that no higher layer changes: it reaches its
    # new pins by a branch to a tap pin cut into one of its Metal2 or
    # Metal3 pieces, and what hangs off its removed pins is cut away.
    regular, held, taps, kept = [], [], [], {}
    for net in block.getNets():
        if net.isSpecial():
            continue
        name = net.getName()
        pins = connections(net)
        if name in touched:
            old = start_block.findNet(name) if start_block is not None else None
            plan = None
            if args.kept and old is not None and name not in whole:
                before = {pin_key(iterm) for iterm in old.getITerms()}
                after = {pin_key(iterm) for iterm in net.getITerms()}
                added = after - before
                records = wire_records(net, list(patches.get(name, [])))
                # A tap's branch ends beside its own net's wire, which the
                # router counts as a short or a notch until the splice, and a
                # moved tap makes new markers: only a net that must keep a
                # higher layer gets one
                losing = bool(before - after)
                if not wire_layers(net) - allowed:
                    records = None
                if losing and list(net.getBTerms()):
                    records = None
                if (losing or added) and records:
                    own = [(pin, iterm) for pin, iterm in zip(pins[len(list(net.getBTerms())):], net.getITerms())
                           if pin_key(iterm) not in added]
                    terminals = [pin_box(iterm) for pin, iterm in own]
                    removed_pins = [pin_box(block.findInst(inst).findITerm(pin))
                                    for inst, pin in sorted(before - after)]
                    emptied = cut_pins(records, removed_pins)
                    gone = [zone(box, layer, NEAR_PIN) for box in removed_pins for layer in sorted(allowed)]
                    alive, groups, unreached = prune(records, terminals, gone, emptied, allowed)
                    loose = loose_vias(records, alive, terminals)
                    alive -= cut_vias(records, lambda boxes: any(box in boxes for cut in loose for box in cut),
                                      True)
                    groups = [group & alive for group in groups if group & alive]
                    targets = [((iterm.getBBox().xMin() + iterm.getBBox().xMax()) / 2,
                                (iterm.getBBox().yMin() + iterm.getBBox().yMax()) / 2)
                               for iterm in net.getITerms() if pin_key(iterm) in added]
                    targets += [((terminals[position][1] + terminals[position][3]) / 2,
                                 (terminals[position][2] + terminals[position][4]) / 2) for position in unreached]
                    targets = targets or [((box[1] + box[3]) / 2, (box[2] + box[4]) / 2) for box in removed_pins]
                    chosen = []
                    if added or unreached or len(groups) > 1:
                        for group in groups:
                            tap = choose_tap(records, group, targets, allowed, avoid.get(name, ()))
                            if tap is None:
                                chosen = None
                                break
                            chosen.append(tap)
                    if groups and chosen is not None:
                        unreached_pins = [own[position][0] for position in unreached]
                        plan = (records, alive, chosen, added, removed_pins, unreached_pins, loose)
            if plan is None:
                regular.append(f"- {name} " + " ".join(pins) + " + USE SIGNAL ;")
                continue

            # The kept pieces as special wiring of the net, each tap's piece
            # cut open around it, and the taps, the new pins and the pins
            # that no kept piece reaches as one net for the router
            records, alive, chosen, added, removed_pins, unreached_pins, loose = plan
            cut_at = {tap[1]: tap for tap in chosen}
            vias, boxes = [], []
            for index in sorted(alive):
                record = records[index]
                vias += record.vias
                boxes += record.rects
                if record.segment is None:
                    continue
                layer, x1, y1, x2, y2, width = record.segment
                tap = cut_at.get(index)
                if tap is None:
                    boxes.append((layer, x1, y1, x2, y2))
                elif tap[4]:
                    boxes += [(layer, x1, y1, tap[2] - TAP_HALF - TAP_GAP, y2),
                              (layer, tap[2] + TAP_HALF + TAP_GAP, y1, x2, y2)]
                else:
                    boxes += [(layer, x1, y1, x2, tap[3] - TAP_HALF - TAP_GAP),
                              (layer, x1, tap[3] + TAP_HALF + TAP_GAP, x2, y2)]
            bterm_pins = pins[:len(list(net.getBTerms()))]
            routed_pins = [pin for pin, iterm in zip(pins[len(bterm_pins):], net.getITerms())
                           if pin_key(iterm) in added] + unreached_pins
            kept_pins = [pin for pin, iterm in zip(pins[len(bterm_pins):], net.getITerms())
                         if pin_key(iterm) not in added and pin not in unreached_pins]
            held.append(special_entry(name, bterm_pins + kept_pins, vias, boxes))
            entry = {"keep": sorted(alive), "cut_pins": [list(box) for box in removed_pins],
                     "cut_vias": [[list(box) for box in cut] for cut in loose]}
            if chosen:
                tap_net = f"eco12_tap_{len(taps)}"
                tap_pins = []
                for position, tap in enumerate(chosen):
                    tap_pin = tap_net if position == 0 else f"{tap_net}_{position}"
                    layer, x1, y1, x2, y2, width = records[tap[1]].segment
                    half = width // 2
                    shape = (f"( -{TAP_HALF} -{half} ) ( {TAP_HALF} {half} )" if tap[4]
                             else f"( -{half} -{TAP_HALF} ) ( {half} {TAP_HALF} )")
                    taps.append(f"- {tap_pin} + NET {tap_net} + DIRECTION INPUT + USE SIGNAL\n"
                                f"  + PORT\n    + LAYER {layer} {shape}\n    + FIXED ( {tap[2]} {tap[3]} ) N ;")
                    tap_pins.append(f"( PIN {tap_pin} )")
                regular.append(f"- {tap_net} " + " ".join(tap_pins + routed_pins) + " + USE SIGNAL ;")
                entry["tap"] = tap_net
                entry["taps"] = [[tap[1], list(records[tap[1]].segment[:5])] for tap in chosen]
            kept[name] = entry
            continue
        boxes, vias = wire_shapes(net, patches.get(name, []))
        held.append(special_entry(name, pins, vias, boxes))

    routed = {entry.split()[1] for entry in regular} | set(kept)
    missing = touched - routed
    if missing:
        raise Failure(f"changed nets not in the database: {sorted(missing)[:5]}")

    special_total = int(special_count.group(1)) + len(held)
    out = (text[:pins_count.start()] + f"PINS {int(pins_count.group(1)) + len(taps)} ;"
           + text[pins_count.end():pins_end.start()] + "".join(entry + "\n" for entry in taps)
           + text[pins_end.start():special_count.start()] + f"SPECIALNETS {special_total} ;"
           + text[special_count.end():special_end.start()] + "\n".join(held) + "\n"
           + text[special_end.start():nets_start.start()]
           + f"NETS {len(regular)} ;\n" + "\n".join(regular) + "\n"
           + text[nets_end.start():])
    with open(args.out, "w") as file:
        file.write(out)
    if args.kept:
        with open(args.kept, "w") as file:
            json.dump(kept, file, indent=1)
        with open(os.path.splitext(args.kept)[0] + "_taps.txt", "w") as file:
            for name, entry in kept.items():
                if "tap" in entry:
                    file.write(f"{entry['tap']} {name}\n")
    print(f"metal_wires: {len(regular)} nets to route, {len(kept)} changed nets keep their wires "
          f"({len(taps)} with a tap), {len(held) - len(kept)} held as special wiring")


# ------------------------------------------------------------------
# Splice: the changed nets' new wires into the edited database
# ------------------------------------------------------------------

def replay(encoder, net, patches, tech, block):
    """Encode the paths of a routed net's wire into another wire."""
    junctions = {}
    decoder = Decoder()
    decoder.begin(net.getWire())
    name = net.getName()
    while True:
        opcode = decoder.next()
        if opcode == Decoder.END_DECODE:
            return
        if opcode == Decoder.PATH:
            encoder.newPath(tech.findLayer(decoder.getLayer().getName()), decoder.getWireType())
        elif opcode == Decoder.JUNCTION:
            encoder.newPath(junctions[decoder.getJunctionValue()], decoder.getWireType())
        elif opcode == Decoder.SHORT:
            encoder.newPathShort(junctions[decoder.getJunctionValue()],
                                 tech.findLayer(decoder.getLayer().getName()), decoder.getWireType())
        elif opcode == Decoder.POINT:
            x, y = decoder.getPoint()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y)
        elif opcode == Decoder.POINT_EXT:
            x, y, extension = decoder.getPoint_ext()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y, extension)
        elif opcode == Decoder.TECH_VIA:
            junctions[decoder.getJunctionId()] = encoder.addTechVia(tech.findVia(decoder.getTechVia().getName()))
        elif opcode == Decoder.VIA:
            via = block.findVia(decoder.getVia().getName())
            if via is None:
                raise Failure(f"{name}: block via {decoder.getVia().getName()} not in the database")
            junctions[decoder.getJunctionId()] = encoder.addVia(via)
        elif opcode == Decoder.RECT:
            if not patches:
                raise Failure(f"{name}: more patches in the wire than in the routed DEF")
            encoder.addRect(*patches.pop(0)[3:])
        elif opcode == Decoder.ITERM:
            iterm = decoder.getITerm()
            encoder.addITerm(block.findInst(iterm.getInst().getName()).findITerm(iterm.getMTerm().getName()))
        elif opcode == Decoder.BTERM:
            encoder.addBTerm(block.findBTerm(decoder.getBTerm().getName()))
        else:
            raise Failure(f"{name}: wire opcode {opcode} not handled")


def replay_records(encoder, records, keep, tech, block):
    for index in keep:
        for op in records[index].ops:
            if op[0] == "path":
                encoder.newPath(tech.findLayer(op[1]), op[2])
            elif op[0] == "point":
                encoder.addPoint(*op[1:])
            elif op[0] == "tech_via":
                encoder.addTechVia(tech.findVia(op[1]))
            elif op[0] == "via":
                encoder.addVia(block.findVia(op[1]))
            elif op[0] == "rect":
                encoder.addRect(*op[1:])


def splice(args):
    db, block = read_block(args.odb)
    routed_db, routed = read_block(args.routed)
    patches = def_patches(args.routed_def)
    old_patches = def_patches(args.edit_def) if args.edit_def else {}
    kept = {}
    if args.kept:
        with open(args.kept) as file:
            kept = json.load(file)
    tech = db.getTech()
    count = 0
    removed, added = set(), set()
    for name in read_names(args.touched):
        target = block.findNet(name)
        if target is None:
            raise Failure(f"net {name} missing after routing")
        plan = kept.get(name)
        records = wire_records(target, list(old_patches.get(name, []))) if plan else None
        if plan and records is None:
            raise Failure(f"net {name}: its wire is not in the router's form")
        if plan:
            cut_pins(records, [tuple(box) for box in plan.get("cut_pins", [])])
            loose = [[tuple(box) for box in cut] for cut in plan.get("cut_vias", [])]
            cut_vias(records, lambda boxes: any(box in boxes for cut in loose for box in cut), True)
        removed |= wire_layers(target)
        source = routed.findNet(plan["tap"] if plan and "tap" in plan else name) if not plan or "tap" in plan else None
        if target.getWire() is not None:
            odb.dbWire_destroy(target.getWire())
        if plan is None and source is None:
            raise Failure(f"net {name} missing after routing")
        if plan is None and source.getWire() is None:
            if len(connections(target)) > 1:
                raise Failure(f"net {name} has {len(connections(target))} pins and no wire after routing")
            continue
        encoder = odb.dbWireEncoder()
        encoder.begin(odb.dbWire_create(target))
        if plan is not None:
            replay_records(encoder, records, plan["keep"], tech, block)
        if source is not None:
            if source.getWire() is None:
                raise Failure(f"net {source.getName()} has no wire after routing")
            replay(encoder, source, patches.get(source.getName(), []), tech, block)
        encoder.end()
        added |= wire_layers(target)
        count += 1
    odb.write_db(db, args.out)
    print(f"metal_wires: {count} nets spliced, {len(kept)} of them on their kept wires")
    print(f"metal_wires: layers of the wires removed: {' '.join(sorted(removed))}")
    print(f"metal_wires: layers of the wires written: {' '.join(sorted(added))}")


# ------------------------------------------------------------------
# Triage of the router's markers after a round
# ------------------------------------------------------------------

def fix_layers(tech, names):
    allowed = set(names)
    routing = [layer for layer in tech.getLayers() if layer.getType() in ("ROUTING", "CUT")]
    for position, layer in enumerate(routing[1:-1], 1):
        if layer.getType() == "CUT" and routing[position - 1].getName() in names \
                and routing[position + 1].getName() in names:
            allowed.add(layer.getName())
    return allowed


def nearest_tap(tap_pieces, box):
    """The record of the tap piece nearest a marker's box."""
    def gap(piece):
        return max(piece[1] - box[3], box[1] - piece[3], 0) + max(piece[2] - box[4], box[2] - piece[4], 0)
    return min(tap_pieces, key=lambda item: gap(item[1]))[0]


def triage(args):
    """A branch that touches its own net's wire is no marker, since both are
    one net after the splice, but one that comes too near it, or leaves a
    notch in itself, moves its tap.
    A held net in a marker, or a kept one, is routed again when its wire
    stays on the fix's layers; otherwise the spare whose pin it blocks is
    left out of the next plan, or a branch beside it takes another tap.
    With neither, a wire that reaches no higher than Metal4 is routed again
    on the fix's layers, so that Via3 and Metal4 lose its pieces there, and
    one that reaches higher stays, with the marker."""
    db, block = read_block(args.odb)
    allowed = fix_layers(db.getTech(), args.layers)
    touched = set(read_names(args.touched))
    parents, pieces = {}, {}
    with open(args.kept) as file:
        kept_entries = json.load(file)
    kept_parents = set(kept_entries)
    whole = []
    for parent, entry in kept_entries.items():
        if "tap" in entry:
            parents[entry["tap"]] = parent
            pieces[entry["tap"]] = entry["taps"]
    with open(args.report) as file:
        text = file.read()
    markers = re.findall(r"violation type: ([^\n]+)\n\s*srcs:([^\n]*)\n\s*bbox = \(\s*([-\d.]+),\s*([-\d.]+)\)"
                         r" - \(\s*([-\d.]+),\s*([-\d.]+)\) on Layer (\S+)", text)
    if text.count("violation type") != len(markers):
        raise Failure(f"{args.report}: {text.count('violation type')} markers, {len(markers)} read")
    dbu = block.getDbUnitsPerMicron()
    real, added, excluded, moved = 0, [], [], []
    for kind, sources, x1, y1, x2, y2, layer in markers:
        nets = re.findall(r"net:(\S+)", sources)
        own = len(nets) == 2 and (parents.get(nets[0]) == nets[1] or parents.get(nets[1]) == nets[0])
        if own and "Short" in kind:
            continue
        # Near its own net's wire inside a piece that a tap cut open is no
        # notch, since that piece is whole again after the splice
        marker = (layer, round(float(x1) * dbu), round(float(y1) * dbu), round(float(x2) * dbu),
                  round(float(y2) * dbu))
        if own:
            tap_pieces = pieces[nets[0] if nets[0] in parents else nets[1]]
            if any(marker[0] == piece[0] and piece[1] <= marker[1] and marker[3] <= piece[3]
                   and piece[2] <= marker[2] and marker[4] <= piece[4] for record, piece in tap_pieces):
                continue
        real += 1
        # A branch's notch against itself: the branch takes another tap
        if len(nets) == 1 and nets[0] in parents:
            entry = f"{parents[nets[0]]} {nearest_tap(pieces[nets[0]], marker)}"
            if entry not in moved:
                moved.append(entry)
            continue
        if own:
            # A branch too near its own net's wire leaves a notch, which
            # the deck counts as spacing: the branch takes another tap
            tap = nets[0] if nets[0] in parents else nets[1]
            entry = f"{parents[tap]} {nearest_tap(pieces[tap], marker)}"
            if entry not in moved:
                moved.append(entry)
            continue
        # A kept wire against the fix is routed whole if it reaches no higher
        # than Metal4; one that reaches higher stays, as a held wire does,
        # and the fix gives way to it
        kept_nets = [name for name in nets if name in kept_parents and name not in parents]
        held_kept = None
        if len(nets) == 2 and kept_nets and any(other.startswith("eco12_") or other in touched
                                                for other in nets if other not in kept_nets):
            if not wire_layers(block.findNet(kept_nets[0])) - allowed - REROUTE_ABOVE:
                if kept_nets[0] not in whole:
                    whole.append(kept_nets[0])
                continue
            held_kept = kept_nets[0]
        centre_point = ((float(x1) + float(x2)) / 2 * dbu, (float(y1) + float(y2)) / 2 * dbu)
        for name in nets:
            if name != held_kept and (name.startswith("eco12_") or name in touched or name in added
                                      or name in ("VDD", "VSS")):
                continue
            net = block.findNet(name)
            if net is None or (name != held_kept and not wire_layers(net) - allowed):
                added.append(name)
                continue
            # The spare nearest the marker on the other net gives way
            spares = []
            for other in nets:
                found = block.findNet(parents.get(other, other)) if other != name else None
                for iterm in (found.getITerms() if found else []):
                    if SPARE.match(iterm.getInst().getName()):
                        box = iterm.getBBox()
                        spares.append((abs((box.xMin() + box.xMax()) / 2 - centre_point[0])
                                       + abs((box.yMin() + box.yMax()) / 2 - centre_point[1]),
                                       iterm.getInst().getName()))
            taps = [other for other in nets if other in parents]
            if spares and min(spares)[0] < 5 * dbu:
                if min(spares)[1] not in excluded:
                    excluded.append(min(spares)[1])
            elif taps:
                moved.append(f"{parents[taps[0]]} {nearest_tap(pieces[taps[0]], marker)}")
            elif name != held_kept and not wire_layers(net) - allowed - REROUTE_ABOVE:
                added.append(name)
            # Otherwise no action: routing a wire on Via4 or above again
            # would change a kept layer, so the marker stays and the stage
            # stops
    with open(args.out, "w") as file:
        file.write(f"markers {real}\n")
        for name in added:
            file.write(f"route {name}\n")
        for name in excluded:
            file.write(f"exclude {name}\n")
        for entry in moved:
            file.write(f"avoid {entry}\n")
        for name in whole:
            file.write(f"whole {name}\n")
    print(f"metal_wires: {real} markers apart from branches on their own nets, {len(added)} held nets to route, "
          f"{len(excluded)} spares to leave out, {len(moved)} taps to move, {len(whole)} kept nets to route whole")


# ------------------------------------------------------------------
# Layers that the change touched
# ------------------------------------------------------------------

def signature(net):
    """Each path of a wire by the layers it lies on, for a comparison of two databases."""
    shapes = set()
    if net.getWire() is None:
        return shapes
    decoder = Decoder()
    decoder.begin(net.getWire())
    layer = previous = None
    while True:
        opcode = decoder.next()
        if opcode == Decoder.END_DECODE:
            return shapes
        if opcode in (Decoder.PATH, Decoder.JUNCTION, Decoder.SHORT):
            layer = decoder.getLayer().getName()
            previous = None
        elif opcode in (Decoder.POINT, Decoder.POINT_EXT):
            point = tuple(decoder.getPoint() if opcode == Decoder.POINT else decoder.getPoint_ext())
            if previous is not None and previous[:2] != point[:2]:
                shapes.add((layer, "segment", previous, point))
            previous = point
        elif opcode in (Decoder.VIA, Decoder.TECH_VIA):
            via = decoder.getVia() if opcode == Decoder.VIA else decoder.getTechVia()
            for box in via.getBoxes():
                if box.getTechLayer() is not None:
                    shapes.add((box.getTechLayer().getName(), via.getName(), previous[:2]))
            layer = via.getTopLayer().getName() if via.getBottomLayer().getName() == layer else \
                via.getBottomLayer().getName()
        elif opcode == Decoder.RECT:
            shapes.add((layer, "patch", previous[:2]))


def compare(args):
    start_db, start = read_block(args.start)
    db, block = read_block(args.odb)
    changed = {}
    for net in block.getNets():
        if net.isSpecial():
            continue
        old = start.findNet(net.getName())
        before = signature(old) if old is not None else set()
        after = signature(net)
        for shape in before ^ after:
            changed.setdefault(shape[0], set()).add(net.getName())
    with open(args.report, "w") as file:
        for layer in sorted(changed):
            file.write(f"{layer:10} {len(changed[layer]):5d} nets\n")
    print(f"metal_wires: layers with changed wires: {' '.join(sorted(changed)) or 'none'}")
    for layer in sorted(changed):
        print(f"metal_wires:   {layer:10} {len(changed[layer]):5d} nets")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("scratch")
    command.add_argument("odb")
    command.add_argument("full_def")
    command.add_argument("touched")
    command.add_argument("out")
    command.add_argument("--start")
    command.add_argument("--layers", nargs="+", default=["Metal1", "Metal2", "Metal3"])
    command.add_argument("--kept")
    command.add_argument("--avoid", help="tap pieces to leave alone, a net and a piece on each line")
    command.add_argument("--whole", help="changed nets to route whole, one a line")
    command = commands.add_parser("splice")
    command.add_argument("odb")
    command.add_argument("routed")
    command.add_argument("routed_def")
    command.add_argument("touched")
    command.add_argument("out")
    command.add_argument("--edit-def")
    command.add_argument("--kept")
    command = commands.add_parser("triage")
    command.add_argument("odb")
    command.add_argument("report")
    command.add_argument("touched")
    command.add_argument("kept")
    command.add_argument("out")
    command.add_argument("--layers", nargs="+", default=["Metal1", "Metal2", "Metal3"])
    command = commands.add_parser("compare")
    command.add_argument("start")
    command.add_argument("odb")
    command.add_argument("report")
    args = parser.parse_args()
    {"scratch": scratch, "splice": splice, "triage": triage, "compare": compare}[args.command](args)


if __name__ == "__main__":
    try:
        main()
    except Failure as error:
        print(f"metal_wires: {error}")
        sys.exit(1)
