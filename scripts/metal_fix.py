#!/usr/bin/env python3
# ------------------------------------------------------------------
# metal_fix.py    Saturating counters on spare cells
# ------------------------------------------------------------------

import argparse
import itertools
import json
import os
import random
import re
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", *sys.argv])

COUNTERS = ("frames_skipped", "frames_abandoned", "results_dropped", "config_refused")
WIDTH = 16
SPARE = re.compile(r"^spare_(\d+)_(\w+)$")
TIE_NET = re.compile(r"^spare_(\d+)_low_\d$")
LIBERTY = "sg13g2_stdcell_typ_1p20V_25C.lib"
BUFFER_SPAN = 250      # um of wire from a driver to a detector gate before a spare buffer
SHIELD_SPAN = 150      # um of wire on the enable before a spare buffer beside its driver
HIGH_REACH = 1000      # um from the high register to the middle of its bits and to the full register


class Failure(Exception):
    pass


class Miss(Exception):
    pass


# ------------------------------------------------------------------
# Cell functions
# ------------------------------------------------------------------

def liberty_functions(path):
    functions = {}
    cell = pin = None
    with open(path) as file:
        for line in file:
            match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                cell, pin = match.group(1), None
                continue
            match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and cell and pin:
                text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                functions.setdefault(cell, {})[pin] = compile(text, cell, "eval")
    return functions


# ------------------------------------------------------------------
# Netlist access
# ------------------------------------------------------------------

def find_inst(block, name):
    escaped = name.replace("[", "\\[").replace("]", "\\]")
    return block.findInst(escaped) or block.findInst(name)


def output_of(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def clock_root(net):
    """The first cell other than a buffer or inverter up a clock net, with the inversions."""
    inversions = 0
    for _ in range(64):
        source = driver(net)
        if source is None:
            for bterm in net.getBTerms():
                return (bterm.getName(), inversions % 2)
            return (net.getName(), inversions % 2)
        cell = source.getInst()
        master = cell.getMaster().getName()
        if not re.match(r"sg13g2_(buf|inv|clkbuf|clkinv)_", master):
            return (cell.getName(), inversions % 2)
        inversions += master.startswith(("sg13g2_inv", "sg13g2_clkinv"))
        inputs = [pin for pin in cell.getITerms() if pin.isInputSignal()]
        net = inputs[0].getNet()
    raise Failure(f"clock net {net.getName()}: no root within 64 cells")


def sequential(inst):
    master = inst.getMaster()
    return master.isSequential() or master.isBlock()


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


# ------------------------------------------------------------------
# Counter logic
# ------------------------------------------------------------------

class Counter:
    """A counter's registers, its next-state gates and their inputs."""

    def __init__(self, block, name):
        self.name = name
        self.flops = []
        for bit in range(WIDTH):
            inst = find_inst(block, f"u_sequencer.{name}[{bit}]_reg")
            if inst is None:
                raise Failure(f"register u_sequencer.{name}[{bit}] not found")
            self.flops.append(inst)
        self.q = [flop.findITerm("Q").getNet() for flop in self.flops]
        self.d = [flop.findITerm("D").getNet() for flop in self.flops]

        # Next-state cone up to registers and ports
        cone = {}
        stack = list(self.d)
        while stack:
            iterm = driver(stack.pop())
            if iterm is None or sequential(iterm.getInst()):
                continue
            gate = iterm.getInst()
            if gate.getName() in cone:
                continue
            cone[gate.getName()] = gate
            stack += [pin.getNet() for pin in gate.getITerms() if pin.isInputSignal() and pin.getNet()]

        # Gates that feed nothing but this counter
        d_pins = {(flop.getName(), "D") for flop in self.flops}
        own = dict(cone)
        changed = True
        while changed:
            changed = False
            for name, gate in list(own.items()):
                for load in output_of(gate).getNet().getITerms():
                    if load.isOutputSignal():
                        continue
                    key = (load.getInst().getName(), load.getMTerm().getName())
                    if load.getInst().getName() not in own and key not in d_pins:
                        del own[name]
                        changed = True
                        break
        self.gates = own

        # Inputs of those gates, each with its loads among them
        self.inputs = {}
        for gate in own.values():
            for pin in gate.getITerms():
                net = pin.getNet()
                if not pin.isInputSignal() or net is None:
                    continue
                source = driver(net)
                if source is None or source.getInst().getName() not in own:
                    self.inputs.setdefault(net.getName(), []).append(pin)

    def literal(self, net):
        """(bit, inverted) where the net is a register bit or its inverse."""
        for bit, q in enumerate(self.q):
            if net.getName() == q.getName():
                return bit, False
        source = driver(net)
        if source is not None and re.match(r"sg13g2_inv_", source.getInst().getMaster().getName()):
            for pin in source.getInst().getITerms():
                if pin.isInputSignal():
                    for bit, q in enumerate(self.q):
                        if pin.getNet().getName() == q.getName():
                            return bit, True
        return None

    def events(self):
        return sorted(name for name, pins in self.inputs.items()
                      if self.literal(pins[0].getNet()) is None)


def evaluate(gates, functions, values, mask):
    values = dict(values)
    pending = dict(gates)
    while pending:
        progress = False
        for name, gate in list(pending.items()):
            pins = {}
            for pin in gate.getITerms():
                if pin.isInputSignal() and pin.getNet():
                    net = pin.getNet().getName()
                    if net not in values:
                        break
                    pins[pin.getMTerm().getName()] = values[net]
            else:
                out = output_of(gate)
                code = functions[gate.getMaster().getName()][out.getMTerm().getName()]
                values[out.getNet().getName()] = eval(code, {}, pins) & mask
                del pending[name]
                progress = True
        if not progress:
            raise Failure("next-state logic has a loop or an undriven input")
    return values


def next_state(counter, functions, registers, events, lanes, extra=None):
    """Next register values for each lane (bit-parallel)."""
    mask = (1 << lanes) - 1
    values = dict(extra or {})
    for bit, q in enumerate(counter.q):
        word = 0
        for lane in range(lanes):
            word |= ((registers[lane] >> bit) & 1) << lane
        values[q.getName()] = word
        source = driver(q)
        for load in q.getITerms():
            gate = load.getInst()
            if re.match(r"sg13g2_inv_", gate.getMaster().getName()) and gate.getName() not in counter.gates:
                values[output_of(gate).getNet().getName()] = ~word & mask
    values.update(events)
    values = evaluate(counter.gates, functions, values, mask)
    result = [0] * lanes
    for bit, d in enumerate(counter.d):
        word = values[d.getName()]
        for lane in range(lanes):
            result[lane] |= ((word >> lane) & 1) << bit
    return result


# ------------------------------------------------------------------
# Event input
# ------------------------------------------------------------------

LANES = 256


def random_registers(seed):
    rng = random.Random(seed)
    registers = [rng.getrandbits(WIDTH) for _ in range(LANES)]
    registers[:4] = [0xFFFF, 0xFFFE, 0x7FFF, 0x0000]
    return registers


def gating_event(counter, functions):
    """The event input that holds the counter whenever it is low."""
    events = counter.events()
    registers = random_registers(1)
    full = (1 << LANES) - 1
    for event in events:
        holds = True
        for combo in range(1 << len(events)):
            values = {name: full if (combo >> index) & 1 else 0 for index, name in enumerate(events)}
            if values[event]:
                continue
            result = next_state(counter, functions, registers, values, LANES)
            holds = holds and result == registers
        if holds:
            return event
    raise Failure(f"{counter.name}: no single input among {events} gates the count")


# ------------------------------------------------------------------
# Wire layers
# ------------------------------------------------------------------

def wire_layers(net):
    layers = set()
    wire = net.getWire()
    if wire is None:
        return layers
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return layers
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
            layers.add(decoder.getLayer().getName())
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            via = decoder.getTechVia()
            layers |= {via.getBottomLayer().getName(), via.getTopLayer().getName()}
        elif opcode == odb.dbWireDecoder.VIA:
            via = decoder.getVia()
            layers |= {via.getBottomLayer().getName(), via.getTopLayer().getName()}


# ------------------------------------------------------------------
# Plan
# ------------------------------------------------------------------

# Merges of two signals by the spare gates, none with a tied input:
# (role, input domain, output domain, pins the two signals go to)
MERGES = (
    ("nand",  "T", "C", (("A",), ("B",))),
    ("mux",   "T", "T", (("S", "A0"), ("A1",))),
    ("nor",   "C", "T", (("A",), ("B",))),
    ("andor", "C", "C", (("A1", "A2"), ("B1",))),
    ("mux",   "C", "C", (("S", "A1"), ("A0",))),
)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


class Plan:
    def __init__(self, block, allowed_layers, reach, excluded=()):
        self.block = block
        self.reach = reach
        self.dbu = block.getDbUnitsPerMicron()
        self.allowed = set(allowed_layers)
        self.pool = {}
        self.clusters = {}
        for inst in block.getInsts():
            match = SPARE.match(inst.getName())
            if match and match.group(2) in ("nand", "nor", "mux", "andor", "inv", "buf", "flop") \
                    and inst.getName() not in excluded:
                self.pool.setdefault(match.group(2), []).append(inst)
            if match:
                self.clusters.setdefault(int(match.group(1)), []).append(centre(inst))
        self.centres = {inst.getName(): centre(inst) for insts in self.pool.values() for inst in insts}
        self.cluster_centre = {number: (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
                               for number, points in self.clusters.items()}
        self.points = {}       # net name: where its driver stands
        self.gates = []        # (counter, inst, role, {pin: net name}, output net name, function text)
        self.costs = []
        self.nets = []         # new nets
        self.moved = []        # (counter, instance, pin, old net, new net)
        self.reset_loads = {}  # reset net: loads that the plan adds
        self.reserved = {}     # counter: its enable's multiplexer, (cost, instance)
        self.unbuffered = []   # (counter, net, um) long NAND and NOR wires that no spare buffer serves
        self.index = 0

    def nearest(self, role, points):
        """The unused spare of a role nearest its inputs, within reach of each."""
        best = None
        for inst in self.pool.get(role, []):
            spans = [distance(self.centres[inst.getName()], point) for point in points]
            if max(spans) > self.reach * self.dbu:
                continue
            cost = sum(spans)
            if best is None or cost < best[0]:
                best = (cost, inst)
        return best

    def nearest_flop(self, counter, points, reach=None):
        """The nearest unused spare flip-flop clocked from the counter's clock root."""
        root = clock_root(counter.flops[0].findITerm("CLK").getNet())
        best = None
        for inst in self.pool.get("flop", []):
            if clock_root(inst.findITerm("CLK").getNet()) != root:
                continue
            spans = [distance(self.centres[inst.getName()], point) for point in points]
            if max(spans) > (reach or self.reach) * self.dbu:
                continue
            if best is None or sum(spans) < best[0]:
                best = (sum(spans), inst)
        return best

    def take(self, inst, role):
        self.pool[role].remove(inst)

    def reserve(self, targets):
        """The enables' multiplexers, taken before any count's trees.

        Each is in its count's increment path, which for the refusal count
        comes from the register file under the crossing's one-cycle bound:
        run M16 gave that count's nearest multiplexer to another count's
        tree and took one 356 um from the enable's driver, and setup missed
        by 0.717 ns. Among each count's six nearest, the assignment with the
        shortest longest span wins, then the shortest sum.
        """
        choices = []
        for counter, event, loads in targets:
            source = driver(self.block.findNet(event))
            if source is None:
                return
            points = [centre(pin.getInst()) for pin in loads] + [centre(source.getInst())]
            ranked = []
            for inst in self.pool.get("mux", []):
                spans = [distance(self.centres[inst.getName()], point) for point in points]
                if max(spans) <= self.reach * self.dbu:
                    ranked.append((max(spans), sum(spans), inst))
            ranked.sort(key=lambda item: (item[0], item[1], item[2].getName()))
            choices.append(ranked[:6])
        best = None
        for combo in itertools.product(*choices):
            if len({item[2].getName() for item in combo}) < len(combo):
                continue
            score = (max(item[0] for item in combo), sum(item[1] for item in combo))
            if best is None or score < best[0]:
                best = (score, combo)
        if best is None:
            return
        for (counter, event, loads), (longest, total, inst) in zip(targets, best[1]):
            self.take(inst, "mux")
            self.reserved[counter.name] = (total, inst)

    def um(self, value):
        return value / self.dbu

    def literal_options(self, counter, bit):
        options = [("T", counter.q[bit], centre(counter.flops[bit]))]
        for load in counter.q[bit].getITerms():
            gate = load.getInst()
            if load.isInputSignal() and re.match(r"sg13g2_inv_", gate.getMaster().getName()):
                options.append(("C", output_of(gate).getNet(), centre(gate)))
        # Nets routed only on the fix's layers first, since rerouting one
        # that reaches higher takes its wires off those layers too
        options.sort(key=lambda option: (not wire_layers(option[1]) <= self.allowed,
                                         len(wire_layers(option[1]) - self.allowed)))
        return options

    def counter(self, counter, event, loads):
        """The full-count register, its detector and the gated enable, on spares.

        The count reads 0xFFFF after this cycle when bits 15 to 1 are set and
        bit 0 is set or the count steps. Bit 0's next state d[0] is q[0] XOR
        the step, so q[0] | d[0] equals q[0] | step for every set of events,
        where an enable alone may not (the refusal count steps on three
        inputs). A second register holds AND(q[15:2]) of the cycle before,
        which equals the count's own bits 15 to 2 wherever bit 1 is set
        (specification section 15.1), so the register's detector is
        high & q[1] & (q[0] | d[0]). Its inverted output gates the enable.
        """
        self.index = 0
        points = [centre(pin.getInst()) for pin in loads]

        # The gate on the enable is in the increment's path, so it and the
        # register are chosen first, nearest the enable and bit 0
        source = driver(self.block.findNet(event))
        if source is None:
            raise Failure(f"{counter.name}: the enable {event} has no driver")
        event_point = centre(source.getInst())
        gate = self.reserved.pop(counter.name, None) or self.nearest("mux", points + [event_point])
        if gate is None:
            raise Miss(f"no multiplexer within {self.reach:.0f} um of the enable's driver and loads")
        if gate[1] in self.pool["mux"]:
            self.take(gate[1], "mux")
        # The full register stands by bit 0's next state, which ends the
        # longest path into it (the refusal count's enable comes from the
        # register file through the crossing's one-cycle bound)
        step = counter.d[0].getName()
        step_source = driver(counter.d[0])
        if step_source is None:
            raise Failure(f"{counter.name}: bit 0's next state {step} has no driver")
        step_point = centre(step_source.getInst())
        flop = self.nearest_flop(counter, [step_point, step_point, centre(counter.flops[0]), event_point])
        if flop is None:
            raise Miss(f"no spare flip-flop on the counter's clock within {self.reach:.0f} um of bit 0")
        self.take(flop[1], "flop")
        self.points[counter.q[0].getName()] = centre(counter.flops[0])
        self.points[event] = event_point
        flop_point = self.centres[flop[1].getName()]

        # Bit 0 and its next state join last: a nor and a nor after bit 1 and
        # the late register meet in a nand, or an OR and an AND after they
        # meet in a nor where bit 1 is read from an inverter. d[0] is the
        # end of bit 0's path, so this gate is chosen before the trees, by
        # bit 0's register, and takes d[0] through a buffer beside its
        # driver where the gate is far.
        self.points[step] = step_point
        high_q = self.literal(counter, 1)
        if high_q["domain"] == "T":
            leaf_role, leaf_pins, leaf_text = "nor", {"A": counter.q[0].getName(), "B": step}, "nor(q[0], d[0])"
        else:
            leaf_role, leaf_pins, leaf_text = "mux", {"S": counter.q[0].getName(), "A1": counter.q[0].getName(),
                                                      "A0": step}, "or(q[0], d[0])"
        found = self.nearest(leaf_role, (step_point, step_point, centre(counter.flops[0]), flop_point))
        if found is None:
            raise Miss(f"no {leaf_role} within {self.reach:.0f} um of q[0] and d[0]")
        leaf = self.new_net(counter)
        leaf_point = self.centres[found[1].getName()]
        shielded = self.shield(counter, step, leaf_point)
        leaf_pins = {pin: shielded if net == step else net for pin, net in leaf_pins.items()}
        self.use(counter, found[1], leaf_role, leaf_pins, leaf, leaf_text, found[0])

        # The last merge is on the same path, so it is chosen now, between
        # this gate and the register, before the trees take the spares
        # there; its other input has a whole cycle
        merge = self.nearest(leaf_role, (leaf_point, flop_point))
        if merge is None:
            raise Miss(f"no {leaf_role} within {self.reach:.0f} um of the full register and its last input")
        self.take(merge[1], leaf_role)

        # The late upper bits' register, nearest the middle of bits 15 to 2
        # and the full register that reads it, and its tree. Both its input
        # and its output have a whole cycle, so it may stand further off
        # than the gates, and the clusters near the counts hold six spare
        # flip-flops on their clock for the eight registers.
        upper = [centre(counter.flops[bit]) for bit in range(2, WIDTH)]
        middle = (sum(x for x, _ in upper) / len(upper), sum(y for _, y in upper) / len(upper))
        high = self.nearest_flop(counter, [middle, middle, flop_point], HIGH_REACH)
        if high is None:
            raise Miss(f"no second spare flip-flop on the counter's clock within {HIGH_REACH} um of its bits")
        self.take(high[1], "flop")
        signals = [self.literal(counter, bit) for bit in range(2, WIDTH)]
        high_point = self.centres[high[1].getName()]
        upper_tree = self.tree(counter, signals, "T", (high_point, high_point))
        high_pin = "Q" if high_q["domain"] == "T" else "Q_N"
        high_net = f"eco12_{counter.name}_high" + ("" if high_pin == "Q" else "_n")
        self.nets.append(high_net)
        self.points[high_net] = high_point
        high_gate = (counter.name, high[1], "flop",
                     {"D": self.feed(counter, upper_tree["net"], high_point), "RESET_B": self.reset(counter), "CLK": None},
                     high_net, f"high register of {upper_tree['text']}", high_pin)
        self.costs.append(high[0])

        # The late register and bit 1, then the last merge by the register
        late = {"domain": high_q["domain"], "net": high_net, "point": high_point,
                "text": "high" if high_pin == "Q" else "!high", "level": 0}
        tree = self.tree(counter, [late, high_q], "C" if high_q["domain"] == "T" else "T",
                         (flop_point, flop_point, leaf_point))
        found = merge
        self.pool[leaf_role].append(merge[1])
        net = self.new_net(counter)
        if leaf_role == "nor":
            pins, text = {"A": tree["net"], "B": leaf}, f"nor({tree['text']}, {leaf_text})"
        else:
            pins, text = {"S": tree["net"], "A0": tree["net"], "A1": leaf}, f"and({tree['text']}, {leaf_text})"
        self.use(counter, found[1], leaf_role, pins, net, text, found[0])

        # The two registers, then the enable gated by the full register's
        # inverted output. They go last in the plan, after the gates.
        self.gates.append(high_gate)
        full = f"eco12_{counter.name}_full_n"
        self.nets.append(full)
        data = self.feed(counter, net, flop_point)
        self.gates.append((counter.name, flop[1], "flop", {"D": data, "RESET_B": self.reset(counter), "CLK": None},
                           full, "full register", "Q_N"))
        self.costs.append(flop[0])
        enable = f"eco12_{counter.name}_enable"
        self.nets.append(enable)
        self.gates.append((counter.name, gate[1], "mux", {"S": full, "A0": full, "A1": event}, enable,
                           f"and({event}, not full)", None))
        self.costs.append(10 * gate[0])
        for pin in loads:
            self.moved.append((counter.name, pin.getInst().getName(), pin.getMTerm().getName(), event, enable))
        return f"{text}, high = {upper_tree['text']}"

    def reset(self, counter):
        """The count's reset net with the fewest loads, the plan's own included.

        The kit's fanout limit of 8 holds on the reset tree's buffers too.
        """
        resets = {flop_inst.findITerm("RESET_B").getNet() for flop_inst in counter.flops}

        def loads(net):
            return len([pin for pin in net.getITerms() if pin.isInputSignal()]) + self.reset_loads.get(net.getName(), 0)

        net = min(resets, key=lambda net: (loads(net), net.getName()))
        if loads(net) >= 8:
            raise Miss("every reset net of the count has its fanout limit of 8 loads")
        self.reset_loads[net.getName()] = self.reset_loads.get(net.getName(), 0) + 1
        return net.getName()

    def literal(self, counter, bit):
        """A register bit as a tree leaf: its own net or an inverter's that the netlist holds."""
        domain, net, point = self.literal_options(counter, bit)[0]
        self.points[net.getName()] = point
        return {"domain": domain, "net": net.getName(), "point": point,
                "text": f"{'' if domain == 'T' else '!'}q[{bit}]", "level": 0}

    def tree(self, counter, signals, want, last_points):
        """A balanced tree of two-input merges, the last one also near last_points.

        want is the root's polarity ("T" true, "C" inverted), or None for either.
        """
        signals = [dict(signal) for signal in signals]
        while len(signals) > 1:
            level = min(signal["level"] for signal in signals)
            group = [position for position, signal in enumerate(signals) if signal["level"] == level]
            if len(group) == 1:
                signals[group[0]]["level"] += 1
                continue
            last = len(signals) == 2
            best = None
            for first in group:
                for second in group:
                    a, b = signals[first], signals[second]
                    if second <= first or a["domain"] != b["domain"]:
                        continue
                    for role, domain_in, domain_out, pins in MERGES:
                        if domain_in != a["domain"] or (last and want and domain_out != want):
                            continue
                        found = self.nearest(role, (a["point"], b["point"]) + (last_points if last else ()))
                        if found and (best is None or found[0] < best[0]):
                            best = (found[0], found[1], role, domain_out, pins, first, second)
            if best is None:
                domains = {signals[position]["domain"] for position in group}
                if len(domains) == 1 or any(signals[first]["domain"] == signals[second]["domain"]
                                            for first in group for second in group if first < second):
                    raise Miss(f"no gate within {self.reach:.0f} um for a merge at level {level}")
                # Mixed domains: one signal goes through an inverter
                choices = []
                for position in group:
                    found = self.nearest("inv", (signals[position]["point"],))
                    if found:
                        choices.append((found[0], found[1], position))
                if not choices:
                    raise Miss(f"no merge or inverter within {self.reach:.0f} um at level {level}")
                cost, inst, position = min(choices, key=lambda item: item[0])
                signals[position] = self.invert(counter, signals[position], inst, cost)
                continue
            cost, inst, role, domain_out, pins, first, second = best
            a, b = signals[first], signals[second]
            connections = {pin: a["net"] for pin in pins[0]}
            connections.update({pin: b["net"] for pin in pins[1]})
            operator = {"nand": "nand", "nor": "nor", "andor": "or"}.get(role, "and" if domain_out == "T" else "or")
            text = f"{operator}({a['text']}, {b['text']})"
            net = self.new_net(counter)
            self.use(counter, inst, role, connections, net, text, cost)
            signals = [signal for position, signal in enumerate(signals) if position not in (first, second)]
            signals.append({"domain": domain_out, "net": net, "point": centre(inst), "text": text,
                            "level": level + 1})
        root = signals[0]
        if want and root["domain"] != want:
            found = self.nearest("inv", (root["point"],) + last_points)
            if found is None:
                raise Miss(f"no inverter within {self.reach:.0f} um of the tree's root")
            root = self.invert(counter, root, found[1], found[0])
        return root

    def invert(self, counter, signal, inst, cost):
        net = self.new_net(counter)
        text = f"!({signal['text']})"
        self.use(counter, inst, "inv", {"A": signal["net"]}, net, text, cost)
        return {"domain": "T" if signal["domain"] == "C" else "C", "net": net,
                "point": centre(inst), "text": text, "level": signal["level"]}

    def state(self):
        return ({role: list(insts) for role, insts in self.pool.items()}, list(self.gates), list(self.nets),
                list(self.moved), list(self.costs), dict(self.points), dict(self.reset_loads), dict(self.reserved),
                list(self.unbuffered))

    def restore(self, state):
        pool, gates, nets, moved, costs, points, reset_loads, reserved, unbuffered = state
        self.pool = {role: list(insts) for role, insts in pool.items()}
        self.gates, self.nets, self.moved, self.costs = list(gates), list(nets), list(moved), list(costs)
        self.points, self.reset_loads, self.reserved = dict(points), dict(reset_loads), dict(reserved)
        self.unbuffered = list(unbuffered)

    def new_net(self, counter):
        name = f"eco12_{counter.name}_{self.index}"
        self.index += 1
        self.nets.append(name)
        return name

    def use(self, counter, inst, role, connections, output, text, cost=0):
        self.take(inst, role)
        self.costs.append(cost)
        point = self.centres[inst.getName()]
        fed = {}
        for net in set(connections.values()):
            fed[net] = self.feed(counter, net, point)
        connections = {pin: fed[net] for pin, net in connections.items()}
        self.gates.append((counter.name, inst, role, connections, output, text, None))
        self.points[output] = point

    def feed(self, counter, net, point):
        """The net, or a spare buffer on it where the wire to the gate would be long.

        A buffer between the driver and the gate serves first. Failing
        that, a NAND or NOR gate, which has no output stage, gets the buffer
        nearest it, which then drives the long wire: in run
        M17 the router took two nets of 2-input NOR gates, 377 and 532 um
        apart, round held wires on 1,074 and 977 um of Metal2 and Metal3, and
        their transitions at slow read 2.79 and 2.59 ns against 2.51.
        """
        source = self.points.get(net)
        if source is None or distance(source, point) <= BUFFER_SPAN * self.dbu:
            return net
        found = self.nearest("buf", (source, point))
        if found is not None:
            buffer_point = self.centres[found[1].getName()]
            if max(distance(source, buffer_point), distance(buffer_point, point)) > 0.75 * distance(source, point):
                found = None
        if found is None:
            # Only the 2-input NAND and NOR gates have no output stage
            if not any(gate[4] == net and gate[2] in ("nand", "nor") for gate in self.gates):
                return net
            found = self.nearest("buf", (source,))
            if found is None or found[0] > BUFFER_SPAN * self.dbu:
                self.unbuffered.append((counter.name, net, distance(source, point) / self.dbu))
                return net
        buffer_point = self.centres[found[1].getName()]
        self.take(found[1], "buf")
        self.costs.append(found[0])
        name = f"eco12_{counter.name}_buffer_{len(self.nets)}"
        self.nets.append(name)
        self.gates.append((counter.name, found[1], "buf", {"A": net}, name, "buffer", None))
        self.points[name] = buffer_point
        return name


    def shield(self, counter, net, point):
        """The net, or a spare buffer beside its driver where the gate at point is far off.

        The enable is in the increment's path: a long wire on its driver
        would slow that path, where a buffer's input adds one pin.
        """
        source = self.points[net]
        if distance(source, point) <= SHIELD_SPAN * self.dbu:
            return net
        found = self.nearest("buf", (source,))
        if found is None or distance(source, self.centres[found[1].getName()]) > SHIELD_SPAN * self.dbu:
            return self.feed(counter, net, point)
        self.take(found[1], "buf")
        self.costs.append(found[0])
        name = f"eco12_{counter.name}_buffer_{len(self.nets)}"
        self.nets.append(name)
        self.gates.append((counter.name, found[1], "buf", {"A": net}, name, "buffer", None))
        self.points[name] = self.centres[found[1].getName()]
        return name


# ------------------------------------------------------------------
# Edit
# ------------------------------------------------------------------

def apply(block, plan):
    # Spares and their tie nets are dont_touch, which odb enforces on
    # every connection: lifted for the edit and set again after it
    held = [net for net in block.getNets() if net.isDoNotTouch()]
    for net in held:
        net.setDoNotTouch(False)
    touched = edit(block, plan)
    for net in held:
        net.setDoNotTouch(True)
    return touched


def edit(block, plan):
    touched = set()
    for name in plan.nets:
        if block.findNet(name) is not None:
            raise Failure(f"net {name} exists already")
        odb.dbNet_create(block, name)
        touched.add(name)

    for counter, inst, role, connections, output, text, output_pin in plan.gates:
        inst.setDoNotTouch(False)
        for iterm in inst.getITerms():
            if not iterm.isInputSignal():
                continue
            pin = iterm.getMTerm().getName()
            if pin not in connections:
                raise Failure(f"{inst.getName()}/{pin} is not given a net")
            if connections[pin] is None:
                continue
            if iterm.getNet() is not None:
                touched.add(iterm.getNet().getName())
                iterm.disconnect()
            net = block.findNet(connections[pin])
            iterm.connect(net)
            touched.add(net.getName())
        out = inst.findITerm(output_pin) if output_pin else output_of(inst)
        out.connect(block.findNet(output))
        inst.setDoNotTouch(True)

    for counter, inst_name, pin, old, new in plan.moved:
        iterm = block.findInst(inst_name).findITerm(pin)
        if iterm.getNet() is None or iterm.getNet().getName() != old:
            raise Failure(f"{inst_name}/{pin} is not on {old}")
        iterm.disconnect()
        iterm.connect(block.findNet(new))
        touched |= {old, new}
    return touched


# ------------------------------------------------------------------
# Function of the patched logic
# ------------------------------------------------------------------

def literal_values(counter, registers, mask):
    values = {}
    for bit, q in enumerate(counter.q):
        word = sum(((registers[lane] >> bit) & 1) << lane for lane in range(LANES))
        values[q.getName()] = word
        for load in q.getITerms():
            gate = load.getInst()
            if load.isInputSignal() and re.match(r"sg13g2_inv_", gate.getMaster().getName()):
                values[output_of(gate).getNet().getName()] = ~word & mask
    return values


def check_function(counter, functions, table, new_gates, event):
    """The two detectors against AND(q[15:2]) and high & q[1] & (q[0] | d[0]), the gated next state,
    and the full register's next state against the count's own, for every set of events."""
    mask = (1 << LANES) - 1
    step = counter.d[0].getName()
    enable = f"eco12_{counter.name}_enable"
    full_n = f"eco12_{counter.name}_full_n"
    flops = [gate for gate in new_gates if sequential(gate)]
    full = [gate for gate in flops if gate.findITerm("Q_N").getNet() and gate.findITerm("Q_N").getNet().getName() == full_n]
    high = [gate for gate in flops if gate not in full]
    if len(full) != 1 or len(high) != 1:
        raise Failure(f"{counter.name}: the fix has {len(flops)} flip-flops, not a full and a high register")
    full, high = full[0], high[0]
    full_d = full.findITerm("D").getNet().getName()
    high_pin = high.findITerm("Q") if high.findITerm("Q").getNet() else high.findITerm("Q_N")
    if high_pin.getNet() is None:
        raise Failure(f"{counter.name}: the high register drives nothing")
    gating = [gate for gate in new_gates if not sequential(gate) and output_of(gate).getNet().getName() == enable]
    tree = {gate.getName(): gate for gate in new_gates if gate not in flops and gate not in gating}
    rng = random.Random(2)
    for seed in range(8):
        registers = random_registers(rng.getrandbits(32))
        registers[4:8] = [0xFFFE, 0xFFFF, 0xFFFE, 0x7FFE]
        registers[8:12] = [0xFFFC, 0xFFFD, 0xFFF2, 0xFFFB]
        values = literal_values(counter, registers, mask)
        values[step] = rng.getrandbits(LANES)
        late = rng.getrandbits(LANES)
        late |= rng.getrandbits(LANES)
        values[high_pin.getNet().getName()] = late if high_pin.getMTerm().getName() == "Q" else ~late & mask
        result = evaluate(tree, functions, values, mask)
        upper = mask
        for bit in range(2, WIDTH):
            upper &= values[counter.q[bit].getName()]
        got = result[high.findITerm("D").getNet().getName()]
        if got != upper:
            lane = (got ^ upper).bit_length() - 1
            raise Failure(f"{counter.name}: the high register's detector is wrong from {registers[lane]:04x}")
        expected = late & values[counter.q[1].getName()] & (values[counter.q[0].getName()] | values[step])
        got = result[full.findITerm("D").getNet().getName()]
        if got != expected:
            lane = (got ^ expected).bit_length() - 1
            raise Failure(f"{counter.name}: the full register's detector is wrong from {registers[lane]:04x}")

    # Next state with the register clear counts as before, and holds with it set
    gates = dict(counter.gates)
    gates.update({gate.getName(): gate for gate in gating})
    patched = Counter.__new__(Counter)
    patched.__dict__.update(counter.__dict__)
    patched.gates = gates
    full = f"eco12_{counter.name}_full_n"
    for registers, combo, values, before in table:
        for held in (0, mask):
            after = next_state(patched, functions, registers, dict(values, **{full: mask ^ held}), LANES)
            for lane in range(LANES):
                expected = registers[lane] if held else before[lane]
                if after[lane] != expected:
                    raise Failure(f"{counter.name}: from {registers[lane]:04x} with events {combo:b} and the "
                                  f"register {'set' if held else 'clear'} the fix gives {after[lane]:04x}")

        # In a reachable state the full register is set exactly at 0xFFFF
        # and the late register holds AND(q[15:2]); its next state must then
        # be set exactly where the count's next state is 0xFFFF
        held = sum(1 << lane for lane in range(LANES) if registers[lane] == 0xFFFF)
        after = next_state(patched, functions, registers, dict(values, **{full: mask ^ held}), LANES)
        state = literal_values(counter, registers, mask)
        state.update(values)
        state[full] = mask ^ held
        state[step] = sum((after[lane] & 1) << lane for lane in range(LANES))
        upper = mask
        for bit in range(2, WIDTH):
            upper &= state[counter.q[bit].getName()]
        state[high_pin.getNet().getName()] = upper if high_pin.getMTerm().getName() == "Q" else ~upper & mask
        got = evaluate(tree, functions, state, mask)[full_d]
        wanted = sum(1 << lane for lane in range(LANES) if after[lane] == 0xFFFF)
        if got != wanted:
            lane = (got ^ wanted).bit_length() - 1
            raise Failure(f"{counter.name}: from {registers[lane]:04x} with events {combo:b} the full register "
                          f"reads {(got >> lane) & 1} where the count goes to {after[lane]:04x}")


def cases(counter, functions, events):
    """Next states of the unpatched logic from sampled registers and every event pattern."""
    full = (1 << LANES) - 1
    table = []
    for seed in range(4):
        registers = random_registers(seed)
        for combo in range(1 << len(events)):
            values = {name: full if (combo >> index) & 1 else 0 for index, name in enumerate(events)}
            table.append((registers, combo, values, next_state(counter, functions, registers, values, LANES)))
    return table


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("out")
    parser.add_argument("--layers", nargs="+", required=True)
    parser.add_argument("--reports", required=True)
    parser.add_argument("--reach", type=float, default=300.0)
    parser.add_argument("--plant-fault", nargs="?", type=int, const=1, metavar="GATE",
                        help="connect the first count's gate of this place in the plan (1 if not given) to a wrong bit")
    parser.add_argument("--exclude", help="spares that the plan must not use, one a line")
    parser.add_argument("--def", dest="def_out", help="also write the edited database as DEF")
    args = parser.parse_args()

    functions = liberty_functions(os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lib", LIBERTY))
    db = odb.dbDatabase.create()
    odb.read_db(db, args.start)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    excluded = set()
    if args.exclude and os.path.exists(args.exclude):
        with open(args.exclude) as file:
            excluded = {line.strip() for line in file if line.strip()}
    targets = []
    for name in COUNTERS:
        counter = Counter(block, name)
        event = gating_event(counter, functions)
        targets.append((counter, event, counter.inputs[event]))

    # The order that fits the most counters, then the least wire
    def attempt(order):
        plan = Plan(block, args.layers, args.reach, excluded)
        plan.reserve(sorted(order, key=lambda target: target[0].name))
        fitted, missed = [], []
        for counter, event, loads in order:
            state = plan.state()
            first = len(plan.gates)
            try:
                full = plan.counter(counter, event, loads)
                fitted.append((counter, event, loads, first, full))
            except Miss as miss:
                plan.restore(state)
                missed.append((counter.name, str(miss)))
        return (-len(fitted), sum(plan.costs)), plan, fitted, missed

    results = [attempt(order) for order in itertools.permutations(targets)]
    score, plan, fitted, missed = min(results, key=lambda result: result[0])
    fitted.sort(key=lambda item: item[3])
    lines = [f"{counter.name}: enable {event}, {len(loads)} loads moved, full = {full}"
             for counter, event, loads, first, full in fitted]
    lines += [f"{name}: not made, {reason}" for name, reason in missed]

    # A wrong bit in the first gate, to see the check below fail
    if args.plant_fault is not None:
        counter = fitted[0][0]
        name, inst, role, connections, output, text, output_pin = plan.gates[fitted[0][3] + args.plant_fault]
        pin = sorted(connections)[0]
        connections[pin] = counter.q[0].getName() if connections[pin] != counter.q[0].getName() \
            else counter.q[1].getName()
        print(f"metal_fix: planted fault: {inst.getName()}/{pin} on {connections[pin]}")

    # Edit, then the function of each counter from its own gates
    tables = [cases(counter, functions, counter.events()) for counter, event, loads, first, full in fitted]
    touched = apply(block, plan)
    for position, (counter, event, loads, first, full) in enumerate(fitted):
        last = fitted[position + 1][3] if position + 1 < len(fitted) else len(plan.gates)
        new_gates = [gate[1] for gate in plan.gates[first:last]]
        check_function(counter, functions, tables[position], new_gates, event)

    # Reports
    os.makedirs(args.reports, exist_ok=True)
    with open(os.path.join(args.reports, "spares_used.txt"), "w") as file:
        for gate in plan.gates:
            file.write(gate[1].getName() + "\n")
    with open(os.path.join(args.reports, "metal_plan.txt"), "w") as file:
        for line in lines:
            file.write(line + "\n")
        file.write("\n")
        file.write(f"{'counter':18} {'spare':18} {'master':16} {'cluster':>7} {'to inputs um':>12}  function\n")
        for name, inst, role, connections, output, text, output_pin in plan.gates:
            connections = {pin: net for pin, net in connections.items() if net is not None}
            number = int(SPARE.match(inst.getName()).group(1))
            point = centre(inst)
            reach = max(distance(point, centre_of_driver(block, net)) for net in set(connections.values())) / dbu
            file.write(f"{name:18} {inst.getName():18} {inst.getMaster().getName():16} {number:7d} {reach:12.1f}  "
                       f"{output} = {text}\n")
        for name, inst_name, pin, old, new in plan.moved:
            file.write(f"{name:18} load {inst_name}/{pin} moved from {old} to {new}\n")
        for name, net, span in plan.unbuffered:
            file.write(f"{name:18} net {net} of a NAND or NOR runs {span:.1f} um to a gate, no spare buffer in reach\n")
    with open(os.path.join(args.reports, "metal_touched.txt"), "w") as file:
        for name in sorted(touched):
            file.write(name + "\n")
    for line in lines:
        print(f"metal_fix: {line[:160]}")
    print(f"metal_fix: {len(plan.gates)} spares used, {len(plan.moved)} loads moved, {len(touched)} nets touched, "
          f"{len(plan.unbuffered)} long NAND or NOR wires without a buffer")
    odb.write_db(db, args.out)
    if args.def_out:
        odb.write_def(block, args.def_out)


def centre_of_driver(block, name):
    source = driver(block.findNet(name))
    return centre(source.getInst()) if source else (0, 0)


if __name__ == "__main__":
    try:
        main()
    except Failure as error:
        print(f"metal_fix: {error}")
        sys.exit(1)
