#!/usr/bin/env python3
# ------------------------------------------------------------------
# chains.py    Scan chain trace and shift result report
# ------------------------------------------------------------------

import argparse
import json
import os
import re
import sys
from collections import defaultdict

CLK_CHAINS = 8
CHAINS = 9
DOMAINS = ["clk"] * CLK_CHAINS + ["pclk"]

SCAN_FLOP = re.compile(r"sg13g2_sdf")
FOLLOW = re.compile(r"sg13g2_(buf_|dlygate|inv_)")
INVERTER = re.compile(r"sg13g2_inv_")
FIRST_STAGE = re.compile(r"(^|\.)stage1(\[[0-9]+\])?_reg$")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")

KIT_CELLS = "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
KIT_SRAM = "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"


# ------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------

def kit_outputs():
    """Output pin names of every kit cell and SRAM macro"""
    root = os.environ["PDK_ROOT"]
    files = [os.path.join(root, KIT_CELLS)]
    sram = os.path.join(root, KIT_SRAM)
    files += [os.path.join(sram, name) for name in sorted(os.listdir(sram))]
    outputs = defaultdict(set)
    for path in files:
        module = None
        for line in open(path, errors="replace"):
            match = re.match(r"\s*module\s+(\w+)", line)
            if match:
                module = match.group(1)
                continue
            match = re.match(r"\s*output\s+(?:reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+)", line)
            if match and module:
                for name in match.group(1).replace(";", "").split(","):
                    if name.strip():
                        outputs[module].add(name.strip())
    return outputs


class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.cells = {}
        self.pins = {}
        self.parse(path)

    def parse(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = TOKEN.findall(text)
        position = 0

        def take():
            nonlocal position
            position += 1
            return tokens[position - 1]

        def name(token):
            return token[1:] if token.startswith("\\") else token

        def reference():
            token = take()
            if token == "{":
                nets = []
                while True:
                    nets += reference()
                    token = take()
                    if token == "}":
                        return nets
            if re.match(r"\d+'", token):
                return ["'" + token]
            net = name(token)
            if tokens[position] == "[":
                take()
                net += "[" + take() + "]"
                take()
            return [net]

        while position < len(tokens):
            token = take()
            if token in ("module", "input", "output", "inout", "wire"):
                direction = token
                width = None
                names = []
                while True:
                    token = take()
                    if token == ";":
                        break
                    if token == "[":
                        msb = int(take())
                        take()
                        lsb = int(take())
                        take()
                        width = (msb, lsb)
                    elif token not in (",", "(", ")"):
                        names.append(name(token))
                if direction in ("input", "output"):
                    for port in names:
                        if width:
                            step = 1 if width[0] < width[1] else -1
                            for bit in range(width[0], width[1] + step, step):
                                self.ports[f"{port}[{bit}]"] = direction
                        else:
                            self.ports[port] = direction
            elif token == "assign":
                target = reference()
                take()
                source = reference()
                take()
                if len(target) != len(source):
                    raise SystemExit(f"cannot read assign to {target[0]}")
                for bit_target, bit_source in zip(target, source):
                    instance = f"assign {bit_target}"
                    self.cells[instance] = "assign"
                    self.pins[instance] = {"A": [bit_source], "X": [bit_target]}
            elif token == "endmodule":
                continue
            else:
                cell = token
                instance = name(take())
                if take() != "(":
                    raise SystemExit(f"cannot read instance {instance} of {cell}")
                pins = {}
                while True:
                    token = take()
                    if token == ")":
                        break
                    if token != ".":
                        continue
                    pin = take()
                    take()
                    if tokens[position] == ")":
                        pins[pin] = []
                    else:
                        pins[pin] = reference()
                    take()
                take()
                self.cells[instance] = cell
                self.pins[instance] = pins

    def connect(self, outputs):
        """Driver and load lists of every net"""
        self.driver = {}
        self.loads = defaultdict(list)
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("port", port)
            else:
                self.loads[port].append(("port", port))
        for instance, pins in self.pins.items():
            cell = self.cells[instance]
            for pin, nets in pins.items():
                for net in nets:
                    if cell == "assign" and pin == "X" or pin in outputs.get(cell, ()):
                        self.driver[net] = (instance, pin)
                    else:
                        self.loads[net].append((instance, pin))

    def net(self, instance, pin):
        nets = self.pins[instance].get(pin, [])
        return nets[0] if nets else None


# ------------------------------------------------------------------
# Trace
# ------------------------------------------------------------------

def root(netlist, net, memo):
    """Input port behind a net, back through buffers, inverters and clock gates"""
    path = []
    while net not in memo:
        path.append(net)
        driver = netlist.driver.get(net)
        if driver is None:
            memo[net] = "undriven"
            break
        instance, pin = driver
        if instance == "port":
            memo[net] = pin
            break
        source = None
        for input_pin in ("CLK", "A"):
            source = netlist.net(instance, input_pin)
            if source:
                break
        if source is None or source in path:
            memo[net] = netlist.cells[instance]
            break
        net = source
    for step in path:
        memo[step] = memo[net]
    return memo[net]


def follow(netlist, net):
    """Scan inputs and output ports reached from a net through buffers"""
    reached = []
    ports = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, parity = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in netlist.loads.get(net, []):
            if instance == "port":
                ports.append((pin, parity))
                continue
            cell = netlist.cells[instance]
            if pin == "SCD" and SCAN_FLOP.match(cell):
                reached.append((instance, parity))
            elif pin == "A" and (FOLLOW.match(cell) or cell == "assign"):
                output = netlist.net(instance, "X") or netlist.net(instance, "Y")
                if output:
                    pending.append((output, parity ^ bool(INVERTER.match(cell))))
    return reached, ports


def trace(path):
    netlist = Netlist(path)
    netlist.connect(kit_outputs())
    memo = {}
    flops = sorted(i for i, cell in netlist.cells.items() if SCAN_FLOP.match(cell))
    problems = []

    wrong_enable = [f for f in flops if root(netlist, netlist.net(f, "SCE"), memo) != "scan_en"]
    gates = [i for i, cell in netlist.cells.items() if cell.startswith("sg13g2_slgcp")]
    wrong_enable += [g for g in gates if root(netlist, netlist.net(g, "SCE"), memo) != "scan_en"]
    if wrong_enable:
        problems.append(f"{len(wrong_enable)} scan enables not from scan_en, first {wrong_enable[0]}")

    chains = []
    owner = {}
    for index in range(CHAINS):
        chain = {"index": index, "domain": DOMAINS[index], "flops": [], "problems": []}
        chains.append(chain)
        net = f"scan_in[{index}]"
        parity = 0
        if net not in netlist.ports:
            chain["problems"].append(f"no port {net}")
            continue
        while True:
            reached, ports = follow(netlist, net)
            ports = [(port, bit) for port, bit in ports if port.startswith("scan_out")]
            count = len(chain["flops"])
            if len(reached) == 1 and not ports:
                flop, bit = reached[0]
                if flop in owner:
                    chain["problems"].append(f"reaches {flop} of chain {owner[flop]} again")
                    break
                owner[flop] = index
                parity ^= bit
                chain["flops"].append(flop)
                net = netlist.net(flop, "Q")
                continue
            if not reached and len(ports) == 1 and ports[0][0] == f"scan_out[{index}]":
                parity ^= ports[0][1]
                break
            chain["problems"].append(
                f"breaks after {count} flops at net {net} "
                f"({len(reached)} scan inputs, ports {[p for p, _ in ports] or 'none'})")
            break

        clocks = defaultdict(int)
        for flop in chain["flops"]:
            clocks[root(netlist, netlist.net(flop, "CLK"), memo)] += 1
        chain["clocks"] = dict(clocks)
        strangers = sum(n for clock, n in clocks.items() if clock != chain["domain"])
        if strangers:
            chain["problems"].append(f"{strangers} flops not clocked by {chain['domain']}")
        if parity:
            chain["problems"].append("inverts the data")
        if chain["flops"] and FIRST_STAGE.search(chain["flops"][-1]):
            chain["problems"].append(f"ends on synchronizer first stage {chain['flops'][-1]}")

    # Share of each domain
    domain_count = defaultdict(int)
    for flop in flops:
        domain_count[root(netlist, netlist.net(flop, "CLK"), memo)] += 1
    for clock in sorted(domain_count):
        if clock not in ("clk", "pclk"):
            problems.append(f"{domain_count[clock]} scan flops clocked from {clock}")
    for chain in chains:
        domain = chain["domain"]
        share = DOMAINS.count(domain)
        low = domain_count[domain] // share
        high = -(-domain_count[domain] // share)
        chain["share"] = [low, high]
        if not low <= len(chain["flops"]) <= high:
            chain["problems"].append(f"holds {len(chain['flops'])} flops, "
                                     f"its share of {domain} is {low}..{high}")

    lengths = [len(chain["flops"]) for chain in chains]
    clk_lengths = lengths[:CLK_CHAINS]
    if sum(lengths) != len(flops):
        problems.append(f"chains hold {sum(lengths)} of {len(flops)} scan flops")
    if max(clk_lengths) - min(clk_lengths) > 1:
        problems.append(f"clk chains hold {min(clk_lengths)} to {max(clk_lengths)} flops")
    orphans = [flop for flop in flops if flop not in owner]
    if orphans:
        problems.append(f"{len(orphans)} scan flops in no chain, first {orphans[0]}")

    return {"netlist": path, "flops": len(flops), "domains": dict(domain_count),
            "chains": chains, "problems": problems}


# ------------------------------------------------------------------
# Commands
# ------------------------------------------------------------------

def command_trace(arguments):
    result = trace(arguments.netlist)
    with open(arguments.json, "w") as stream:
        json.dump(result, stream, indent=1)
    print(f"scan flops {result['flops']}  domains {result['domains']}")
    for chain in result["chains"]:
        flops = chain["flops"]
        ends = f"{flops[0]} .. {flops[-1]}" if flops else "-"
        print(f"chain {chain['index']} {chain['domain']:<5} {len(flops):5d} flops  {ends}")
        for problem in chain["problems"]:
            print(f"chain {chain['index']}: {problem}")
    for problem in result["problems"]:
        print(problem)


def instance_lines(lines, instance):
    """Line numbers of one instance's statement"""
    head = re.compile(rf"\s*sg13g2_sdf\w+\s+\\?{re.escape(instance)}\s+\(")
    for number, line in enumerate(lines):
        if head.match(line):
            last = number
            while not lines[last].rstrip().endswith(";"):
                last += 1
            return range(number, last + 1)
    raise SystemExit(f"{instance} not found in the netlist")


def pin_text(lines, block, pin):
    """Net of a pin as written, and the line that holds it"""
    for number in block:
        match = re.search(rf"\.{pin}\((\\\S+ |[^)]*)\)", lines[number])
        if match:
            return match.group(1), number
    raise SystemExit(f"pin {pin} not found")


def command_victim(arguments):
    """Line and new SCD net that break one chain of a traced netlist"""
    result = json.load(open(arguments.json))
    flops = result["chains"][arguments.chain]["flops"]
    if len(flops) < 3:
        raise SystemExit(f"chain {arguments.chain} holds {len(flops)} flops, nothing to break")
    middle = len(flops) // 2
    victim = flops[middle]
    source = victim if arguments.kind == "loop" else flops[middle - 2]
    lines = open(result["netlist"]).read().split("\n")
    _, line = pin_text(lines, instance_lines(lines, victim), "SCD")
    net, _ = pin_text(lines, instance_lines(lines, source), "Q")
    replacement = net.replace("\\", "\\\\").replace("&", "\\&").replace("|", "\\|")
    print(line + 1, replacement, victim, sep="\t")


def command_plusargs(arguments):
    """Flush window and pattern length for the testbench"""
    result = json.load(open(arguments.json))
    longest = max([16] + [len(chain["flops"]) for chain in result["chains"]])
    print(f"+window={longest * 3 // 2 + 64} +pattern={3 * longest}")


def command_report(arguments):
    result = json.load(open(arguments.json))
    measured = {}
    finished = False
    if os.path.exists(arguments.log):
        for line in open(arguments.log):
            match = re.match(r"chain (\d+) length (-?\d+) compared (\d+) errors (\d+)", line)
            if match:
                measured[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
            if line.strip() == "shift done":
                finished = True

    verdict = finished
    print("chain  clock  netlist  measured  compared  errors  result")
    for chain in result["chains"]:
        index = chain["index"]
        flops = len(chain["flops"])
        length, compared, errors = measured.get(index, [-1, 0, 0])
        good = (not chain["problems"] and length == flops and flops > 0
                and compared >= 2 * flops and errors == 0)
        verdict &= good
        shown = str(length) if length >= 0 else "-"
        print(f"{index:5d}  {chain['domain']:<5}  {flops:7d}  {shown:>8}  {compared:8d}  "
              f"{errors:6d}  {'ok' if good else 'FAIL'}")
    for chain in result["chains"]:
        for problem in chain["problems"]:
            print(f"chain {chain['index']}: {problem}")
    for problem in result["problems"]:
        print(problem)
    verdict &= not result["problems"]
    if not finished:
        print("shift simulation did not finish")
    total = sum(len(chain["flops"]) for chain in result["chains"])
    print(f"{total} of {result['flops']} scan flops in chains")
    print("PASS" if verdict else "FAIL")
    return 0 if verdict else 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("trace")
    command.add_argument("netlist")
    command.add_argument("json")
    command = commands.add_parser("victim")
    command.add_argument("json")
    command.add_argument("--chain", type=int, default=3)
    command.add_argument("--kind", choices=["loop", "skip"], default="loop")
    command = commands.add_parser("plusargs")
    command.add_argument("json")
    command = commands.add_parser("report")
    command.add_argument("json")
    command.add_argument("log")
    arguments = parser.parse_args()
    if arguments.command == "trace":
        command_trace(arguments)
    elif arguments.command == "victim":
        command_victim(arguments)
    elif arguments.command == "plusargs":
        command_plusargs(arguments)
    else:
        sys.exit(command_report(arguments))


if __name__ == "__main__":
    main()
