#!/usr/bin/env python3
"""Scan shift simulation through every chain of a level's stitched netlist: scripts/scan_shift.py --help"""

import argparse
import hashlib
import json
import random
import re
import sys
import textwrap
import time
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist_sim  # noqa: E402
from netlist_sim import ROOT, CheckError  # noqa: E402

# The specification's chains: port number, clock, and whether the level's own flops make it up
CHAINS = {
    "ldpc_engine": [(port, "dec_clk", True) for port in range(10)],
    "ldpc_cluster": [(port, "dec_clk", False) for port in range(80)]
    + [(80, "dec_clk", True), (81, "dec_clk", True), (82, "dec_clk", True), (83, "fab_clk", True)],
}
CHAIN_LIMIT = 1000
PATTERN_HEAD = 64
CHECK_OUT = ROOT / "build/checks/scan_shift"

# Inputs held in shift mode; clocks toggle, everything else is 0
HELD = {"dec_rst_n": 1, "fab_rst_n": 1, "scan_en": 1}
CLOCK_HALF_NS = {"dec_clk": 5.0, "fab_clk": 5.0}

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},.;:=#]|\S")


# Netlist

class Netlist:
    def __init__(self):
        self.name = None
        self.ports = {}
        self.port_bits = []
        self.instances = {}
        self.aliases = {}

    def net(self, name):
        while name in self.aliases:
            name = self.aliases[name]
        return name


def bare(token):
    return token[1:] if token.startswith("\\") else token


def read_netlist(path):
    """Read the top module of a flat structural netlist as OpenROAD or Yosys writes it."""
    text = Path(path).read_text()
    matches = list(TOKEN.finditer(text))
    tokens = [match.group() for match in matches]
    netlist = Netlist()
    widths = {}
    position = 0

    def line():
        return text.count("\n", 0, matches[min(position, len(matches)) - 1].start()) + 1

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise CheckError(f"{path}: unexpected end of file")
        token = tokens[position]
        position += 1
        if expected is not None and token != expected:
            raise CheckError(f"{path}: expected '{expected}' on line {line()}, found '{token}'")
        return token

    def net_expression():
        """One net or constant, a bit select, or a concatenation; a list of bit names, MSB first."""
        token = take()
        if token == "{":
            bits = []
            while True:
                bits.extend(net_expression())
                token = take()
                if token == "}":
                    return bits
                if token != ",":
                    raise CheckError(f"{path}: bad concatenation on line {line()}")
        if "'" in token:
            return [f"const:{token}"] * int(token.split("'")[0])
        name = bare(token)
        if position < len(tokens) and tokens[position] == "[":
            take("[")
            high = take()
            if tokens[position] == ":":
                take(":")
                low = take()
                take("]")
                step = -1 if int(high) >= int(low) else 1
                return [f"{name}[{bit}]" for bit in range(int(high), int(low) + step, step)]
            take("]")
            return [f"{name}[{high}]"]
        if name in widths:
            high, low = widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    while position < len(tokens):
        token = take()
        if token == "module":
            if netlist.name is not None:
                break
            netlist.name = bare(take())
            while take() != ";":
                pass
        elif token in ("input", "output", "inout", "wire"):
            width = None
            if tokens[position] == "[":
                take("[")
                high = int(take())
                take(":")
                low = int(take())
                take("]")
                width = (high, low)
            while True:
                name = bare(take())
                if width is not None:
                    widths[name] = width
                if token != "wire":
                    netlist.ports[name] = token
                    if width is None:
                        netlist.port_bits.append((name, token))
                    else:
                        step = -1 if width[0] >= width[1] else 1
                        for bit in range(width[0], width[1] + step, step):
                            netlist.port_bits.append((f"{name}[{bit}]", token))
                separator = take()
                if separator == ";":
                    break
        elif token == "assign":
            left = net_expression()
            take("=")
            right = net_expression()
            take(";")
            if len(left) != len(right):
                raise CheckError(f"{path}: assignment of {len(right)} bits to {len(left)} on line {line()}")
            for target, source in zip(left, right):
                if target != source:
                    netlist.aliases[target] = source
        elif token == "endmodule":
            break
        else:
            cell = bare(token)
            if tokens[position] == "#":
                raise CheckError(f"{path}: parameterized instance of {cell}")
            name = bare(take())
            take("(")
            pins = {}
            while tokens[position] != ")":
                take(".")
                pin = bare(take())
                take("(")
                bits = [] if tokens[position] == ")" else net_expression()
                take(")")
                pins[pin] = bits
                if tokens[position] == ",":
                    take(",")
            take(")")
            take(";")
            netlist.instances[name] = (cell, pins)

    if netlist.name is None:
        raise CheckError(f"{path}: no module")
    return netlist


def read_lef_directions(paths):
    """Pin directions of every cell and macro in the LEF files."""
    directions = {}
    for path in paths:
        macro = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][re.sub(r"\[\d+\]$", "", pin)] = words[1].lower()
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return directions


def rtl_directions(module):
    """Port directions of an RTL module, for a hardened block seen as a macro."""
    text = (ROOT / "rtl" / f"{module}.sv").read_text()
    directions = {}
    for direction, name in re.findall(r"^\s*(input|output)\s+logic\s*(?:\[[^\]]*\])?\s*(\w+)", text, re.MULTILINE):
        directions[name] = direction
    if not directions:
        raise CheckError(f"no ports in rtl/{module}.sv")
    return directions


# Structure

class Design:
    """Drivers and loads of every net bit, with cell kinds."""

    def __init__(self, netlist, directions):
        self.netlist = netlist
        self.drivers = {}
        self.loads = defaultdict(list)
        self.kind = {}
        self.output_ports = defaultdict(list)
        self.input_ports = {}
        self.input_nets = defaultdict(list)

        for name, (cell, pins) in netlist.instances.items():
            master = re.sub(r"_ASAP7_75t_\w+$", "_ASAP7_75t_R", cell)
            if master not in directions:
                raise CheckError(f"no pin directions for {cell} ({name})")
            pin_directions = directions[master]
            self.kind[name] = self.classify(cell, pin_directions)
            for pin, bits in pins.items():
                if pin not in pin_directions:
                    raise CheckError(f"{cell} has no pin {pin} ({name})")
                width = len(bits)
                for index, bit in enumerate(bits):
                    if bit.startswith("const:"):
                        continue
                    net = netlist.net(bit)
                    label = pin if width == 1 else f"{pin}[{width - 1 - index}]"
                    if pin_directions[pin] == "output":
                        if net in self.drivers:
                            raise CheckError(f"net {net} has two drivers")
                        self.drivers[net] = (name, label)
                    else:
                        self.loads[net].append((name, label))
                        self.input_nets[name].append(net)

        for port, direction in netlist.port_bits:
            net = netlist.net(port)
            if direction == "input":
                self.input_ports[net] = port
            else:
                self.output_ports[net].append(port)

    @staticmethod
    def classify(cell, pins):
        inputs = [pin for pin, direction in pins.items() if direction == "input"]
        outputs = [pin for pin, direction in pins.items() if direction == "output"]
        if cell.startswith("SDF"):
            return "scan_flop"
        if cell.startswith(("DFF", "DHL", "DLL")):
            return "flop"
        if cell.startswith("ICG"):
            return "clock_gate"
        if len(inputs) == 1 and len(outputs) == 1 and inputs[0] == "A" and outputs[0] == "Y":
            return "inverter" if re.match(r"(CK)?INV", cell) else "buffer"
        if cell.startswith("TIE"):
            return "tie"
        if cell.startswith(("fakeram", "fakeregfile", "ldpc_engine")):
            return "block"
        return "logic"

    def pin_net(self, instance, pin):
        bits = self.netlist.instances[instance][1].get(pin)
        if not bits or len(bits) != 1 or bits[0].startswith("const:"):
            return None
        return self.netlist.net(bits[0])

    def bus_pin_net(self, instance, pin, bit):
        bits = self.netlist.instances[instance][1].get(pin)
        if not bits or bit >= len(bits):
            return None
        return self.netlist.net(bits[len(bits) - 1 - bit])

    def clock_root(self, instance, pin="CLK"):
        """Follow a clock pin back through buffers, inverters and clock gates to a port."""
        net = self.pin_net(instance, pin)
        for _ in range(64):
            if net is None:
                break
            if net in self.input_ports:
                return self.input_ports[net]
            if net not in self.drivers:
                break
            driver, _ = self.drivers[net]
            kind = self.kind[driver]
            if kind in ("buffer", "inverter"):
                net = self.pin_net(driver, "A")
            elif kind == "clock_gate":
                net = self.pin_net(driver, "CLK")
            else:
                break
        return None

    def through_buffers(self, net, inversions=0):
        """Loads reached from a net through buffers and inverters, with the inversions on the way."""
        reached = []
        pending = [(net, inversions)]
        seen = set()
        while pending:
            net, inversions = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for port in self.output_ports.get(net, []):
                reached.append(("port", port, inversions))
            for instance, pin in self.loads.get(net, []):
                kind = self.kind[instance]
                if kind in ("buffer", "inverter"):
                    output = self.pin_net(instance, "Y")
                    if output is not None:
                        pending.append((output, inversions + (kind == "inverter")))
                else:
                    reached.append((instance, pin, inversions))
        return reached


def source_domains(design, flop_domain):
    """For each net, the clock domains of the flops and blocks in its fan-in cone."""
    memo = {}

    def domains(start):
        stack = [(start, False)]
        while stack:
            net, expanded = stack.pop()
            if net in memo and memo[net] is not None:
                continue
            driver = design.drivers.get(net)
            if driver is None:
                memo[net] = frozenset()
                continue
            instance, _ = driver
            kind = design.kind[instance]
            if kind in ("flop", "scan_flop"):
                memo[net] = frozenset([flop_domain.get(instance)])
                continue
            if kind == "block":
                root = design.clock_root(instance, "clk") or design.clock_root(instance, "dec_clk")
                memo[net] = frozenset([root])
                continue
            if kind == "tie":
                memo[net] = frozenset()
                continue
            inputs = design.input_nets[instance]
            if not expanded:
                memo[net] = None
                stack.append((net, True))
                stack.extend((bit, False) for bit in inputs if bit not in memo)
            else:
                union = set()
                for bit in inputs:
                    union |= memo.get(bit) or set()
                memo[net] = frozenset(union)
        return memo[start]

    return domains


def nearby_flops(design, net, forward, depth=4):
    """Flops within a few gates of a net, and whether a port or block lies that near; scan_out is left out,
    since a chain's last flop drives it."""
    reached = set()
    other = False
    frontier = [net]
    for _ in range(depth):
        following = []
        for current in frontier:
            if forward:
                other |= any(not port.startswith("scan_out") for port in design.output_ports.get(current, []))
                steps = design.loads.get(current, [])
            else:
                other |= current in design.input_ports
                steps = [design.drivers[current]] if current in design.drivers else []
            for instance, pin in steps:
                kind = design.kind[instance]
                if kind in ("flop", "scan_flop"):
                    if not forward or pin == "D":
                        reached.add(instance)
                elif kind == "block":
                    other = True
                elif forward:
                    output = design.pin_net(instance, "Y")
                    if output is not None:
                        following.append(output)
                else:
                    following.extend(design.input_nets[instance])
        frontier = following
    return reached, other


def first_stage(design, flop, flop_domain, domains):
    """A synchronizer's first stage: a flop that takes another domain's signal and feeds only the next
    stage, which takes nothing else but at most a reset."""
    foreign = domains(design.pin_net(flop, "D")) - {flop_domain[flop], None}
    if not foreign:
        return False
    following, other = nearby_flops(design, design.pin_net(flop, "QN"), forward=True)
    if other or len(following) != 1:
        return False
    second = next(iter(following))
    inputs, _ = nearby_flops(design, design.pin_net(second, "D"), forward=False)
    return flop in inputs and len(inputs - {flop}) <= 1 and all(flop_domain[item] == flop_domain[second]
                                                                  for item in inputs - {flop})


# Checks

class Report:
    def __init__(self, prefix=""):
        self.failures = []
        self.prefix = prefix

    def line(self, passed, label, detail):
        print(f"{self.prefix}{'PASS' if passed else 'FAIL'} {label}: {detail}")
        if not passed:
            self.failures.append(label)


def trace_chains(design, level, report):
    """Follow each chain from scan_in to scan_out; return the chains that the level's own flops make up."""
    flops = [name for name, kind in design.kind.items() if kind in ("flop", "scan_flop")]
    plain = [name for name in flops if design.kind[name] == "flop"]
    report.line(not plain, "scan flops", f"{len(flops) - len(plain)} of {len(flops)} flops have a scan input"
                + (f", not {', '.join(plain[:5])}" if plain else ""))

    flop_domain = {name: design.clock_root(name) for name in flops}
    unclocked = [name for name, root in flop_domain.items() if root is None]
    report.line(not unclocked, "clocks", "every flop's clock traced to a port" if not unclocked
                else f"{len(unclocked)} flops with no clock port, first {unclocked[0]}")

    scan_enable = design.netlist.net("scan_en")
    wrong_enable = []
    for name in flops:
        if design.kind[name] != "scan_flop":
            continue
        net = design.pin_net(name, "SE")
        while net is not None and net != scan_enable and net in design.drivers:
            driver, _ = design.drivers[net]
            if design.kind[driver] != "buffer":
                break
            net = design.pin_net(driver, "A")
        if net != scan_enable:
            wrong_enable.append(name)
    report.line(not wrong_enable, "scan enable", "every SE pin is on scan_en" if not wrong_enable
                else f"{len(wrong_enable)} SE pins elsewhere, first {wrong_enable[0]}")

    domains = source_domains(design, flop_domain)
    on_chain = {}
    chains = []
    for port, clock, own in CHAINS[level]:
        label = f"chain {port}"
        net = design.netlist.net(f"scan_in[{port}]")
        if own:
            members = []
            inversions = 0
            ending = None
            while True:
                reached = design.through_buffers(net, inversions)
                links = [item for item in reached if item[0] == "port" and item[1].startswith("scan_out")
                         or item[0] != "port" and design.kind.get(item[0]) == "scan_flop" and item[1] == "SI"]
                if len(links) != 1:
                    ending = f"{len(links)} links after {members[-1] if members else 'scan_in'}"
                    break
                target, pin, inversions = links[0]
                if target == "port":
                    ending = pin
                    break
                if target in on_chain or target in members:
                    ending = f"{target} is on a chain twice"
                    break
                members.append(target)
                inversions += 1
                net = design.pin_net(target, "QN")
                if net is None:
                    ending = f"{target} has no QN net"
                    break

            expected_end = f"scan_out[{port}]"
            clocks = sorted({str(flop_domain.get(name)) for name in members})
            last = members[-1] if members else None
            synchronizer = last is not None and first_stage(design, last, flop_domain, domains)

            report.line(ending == expected_end, f"{label} path",
                        f"{len(members)} flops from scan_in[{port}] to {ending}")
            report.line(0 < len(members) <= CHAIN_LIMIT, f"{label} length",
                        f"{len(members)} flops, limit {CHAIN_LIMIT}")
            report.line(clocks == [clock], f"{label} clock", f"{', '.join(clocks)} (expected {clock})")
            report.line(not synchronizer, f"{label} end",
                        f"ends on {last}" + (", a synchronizer's first stage" if synchronizer else ""))
            for name in members:
                on_chain[name] = port
            chains.append({"port": port, "clock": clock, "own": True, "members": members,
                           "inversions": inversions, "complete": ending == expected_end})
        else:
            # chains of a hardened block: the top only carries them to the block's pins and back
            reached = design.through_buffers(net)
            blocks = [item for item in reached if item[0] != "port" and design.kind.get(item[0]) == "block"]
            detail = "no block input"
            passed = False
            block = block_chain = None
            inversions = 0
            if len(blocks) == 1:
                block, pin, inversions = blocks[0]
                match = re.match(r"scan_in\[(\d+)\]", pin)
                block_chain = int(match.group(1)) if match else None
                out_net = design.bus_pin_net(block, "scan_out", block_chain) if match else None
                back = [item for item in design.through_buffers(out_net, inversions) if item[0] == "port"] if out_net else []
                passed = len(back) == 1 and back[0][1] == f"scan_out[{port}]" and back[0][2] % 2 == 0
                if len(back) == 1:
                    inversions = back[0][2]
                detail = f"through {block} {pin}" + (f" to {back[0][1]}" if len(back) == 1 else ", not back to a port")
            report.line(passed, f"{label} path", detail)
            chains.append({"port": port, "clock": clock, "own": False, "members": [], "inversions": inversions,
                           "complete": passed, "block": block, "block_chain": block_chain})

    strays = [name for name in flops if name not in on_chain]
    report.line(not strays, "coverage", f"{len(on_chain)} of {len(flops)} flops on the chains"
                + (f", not {', '.join(strays[:5])}" if strays else ""))
    return chains


# Simulation

def bench(design, chains, patterns, cycles):
    """A bench that holds shift mode, drives each chain's pattern and prints what comes out."""
    netlist = design.netlist
    lines = ["// Generated by scripts/scan_shift.py", "`timescale 1ns / 1ps", "", "module scan_shift_tb;", ""]
    for name, direction in netlist.ports.items():
        bits = [bit for bit, _ in netlist.port_bits if bit == name or bit.startswith(name + "[")]
        width = f"[{len(bits) - 1}:0] " if len(bits) > 1 or bits[0] != name else ""
        kind = "logic" if direction == "input" else "wire"
        lines.append(f"    {kind} {width}{name};")
    lines.append("")
    for name, direction in netlist.ports.items():
        if direction != "input" or name == "scan_in":
            continue
        if name in CLOCK_HALF_NS:
            lines.append(f"    initial begin {name} = 1'b0; forever #{CLOCK_HALF_NS[name]} {name} = !{name}; end")
        else:
            lines.append(f"    initial {name} = '{HELD.get(name, 0)};")
    lines.append("")
    lines.append(f"    {netlist.name} dut (")
    lines.append(",\n".join(f"        .{name}({name})" for name in netlist.ports))
    lines.append("    );")
    lines.append("")
    for chain in chains:
        port = chain["port"]
        lines.append(f"    localparam logic [{cycles - 1}:0] PATTERN_{port} = {cycles}'b{patterns[port][::-1]};")
    lines.append(f"    logic [{cycles - 1}:0] seen [0:{max(chain['port'] for chain in chains)}];")
    lines.append("    initial scan_in = '0;")
    lines.append("")
    lines.append("    // sample and drive while the clocks are low, so that sample n follows n shifts")
    lines.append("    initial begin")
    lines.append("        #1;")
    lines.append(f"        for (int cycle = 0; cycle < {cycles}; cycle++) begin")
    for chain in chains:
        port = chain["port"]
        lines.append(f"            seen[{port}][cycle] = scan_out[{port}];")
        lines.append(f"            scan_in[{port}] = PATTERN_{port}[cycle];")
    lines.append("            @(negedge dec_clk);")
    lines.append("        end")
    for chain in chains:
        port = chain["port"]
        lines.append(f"        $write(\"SCAN out {port} \");")
        lines.append(f"        for (int cycle = 0; cycle < {cycles}; cycle++) $write(\"%b\", seen[{port}][cycle]);")
        lines.append("        $write(\"\\n\");")
    lines.append("        $display(\"SCAN end\");")
    lines.append("        $finish;")
    lines.append("    end")
    lines.append("")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def engine_stub():
    """The engine as an empty block, for the top's own chains."""
    text = (ROOT / "rtl/ldpc_engine.sv").read_text()
    ports = re.findall(r"^\s*(input|output)\s+logic\s*(\[[^\]]*\])?\s*(\w+)", text, re.MULTILINE)
    lines = ["// Generated by scripts/scan_shift.py", "module ldpc_engine ("]
    lines.append(",\n".join(f"    {direction} wire {width or ''} {name}" for direction, width, name in ports))
    lines.append(");")
    for direction, width, name in ports:
        if direction == "output":
            lines.append(f"    assign {name} = '0;")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def compare(chains, patterns, output, cycles, report):
    seen = dict(re.findall(r"^SCAN out (\d+) ([01xz]+)$", output, re.MULTILINE))
    if "SCAN end" not in output:
        raise CheckError("the bench printed no end line")
    for chain in chains:
        port = chain["port"]
        label = f"chain {port} shift"
        if str(port) not in seen or len(seen[str(port)]) != cycles:
            raise CheckError(f"no output line for chain {port}")
        observed = seen[str(port)]
        length = len(chain["members"])
        flip = chain["inversions"] % 2
        expected = "x" * length + "".join(str(int(bit) ^ flip) for bit in patterns[port][:cycles - length])
        known = next((index for index, bit in enumerate(observed) if bit in "01"), cycles)
        mismatches = sum(1 for have, want in zip(observed, expected) if have != want)
        report.line(mismatches == 0, label,
                    f"pattern out after {known} shifts, {'inverted' if flip else 'true'}, {length} expected"
                    + (f", {mismatches} of {cycles} samples differ" if mismatches else ""))


# Bad input

def cut_link(netlist_path, chains, target):
    """A copy of the netlist with the SI pin of one flop in the middle of a chain tied low."""
    chain = max(chains, key=lambda item: len(item["members"]))
    victim = chain["members"][len(chain["members"]) // 2]
    text = netlist_path.read_text()
    name = re.escape(victim if re.fullmatch(r"\w+", victim) else "\\" + victim + " ")
    match = re.search(rf"\s{name}\s*\((.*?)\);", text, re.DOTALL)
    if match is None:
        raise CheckError(f"self-test: {victim} not found in {netlist_path}")
    body = match.group(1)
    cut = re.sub(r"\.SI\([^)]*\)", ".SI(1'b0)", body, count=1)
    if cut == body:
        raise CheckError(f"self-test: {victim} has no SI pin")
    target.write_text(text[:match.start(1)] + cut + text[match.end(1):])
    return chain["port"], victim


# Chain table

def sha256(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


def write_results(build, level, netlist_path, chains, report):
    """What a run found, for the chain table: each chain's clock, length and polarity."""
    rows = []
    for chain in chains:
        row = {key: chain[key] for key in ("port", "clock", "own", "inversions", "complete")}
        if chain["own"]:
            row["flops"] = len(chain["members"])
        else:
            row["block"] = chain["block"]
            row["block_chain"] = chain["block_chain"]
        rows.append(row)
    results = {"level": level, "netlist": str(Path(netlist_path).absolute()), "sha256": sha256(netlist_path),
               "failures": report.failures, "chains": rows}
    (build / "chains.json").write_text(json.dumps(results, indent=1) + "\n")


def read_results(level):
    path = CHECK_OUT / level / "chains.json"
    if not path.is_file():
        raise CheckError(f"no results of the {level} check in {path}")
    results = json.loads(path.read_text())
    if results["failures"]:
        raise CheckError(f"the last {level} check failed ({', '.join(results['failures'][:3])})")
    netlist = Path(results["netlist"])
    if not netlist.is_file() or sha256(netlist) != results["sha256"]:
        raise CheckError(f"{netlist} has changed since the {level} check, which must run again")
    return results


def chain_rows():
    """The chains as seen at the top's ports, grouped by clock, length and polarity."""
    engine = {chain["port"]: chain for chain in read_results("ldpc_engine")["chains"]}
    cluster = read_results("ldpc_cluster")["chains"]

    # Engine n carries its chain k between ports 10n + k of the top.
    seen = {}
    for chain in cluster:
        if chain["own"]:
            continue
        port = chain["port"]
        number, index = divmod(port, 10)
        if chain["block"] != f"u_engine{number}" or chain["block_chain"] != index:
            raise CheckError(f"port {port} reaches {chain['block']} chain {chain['block_chain']}, "
                             f"not u_engine{number} chain {index}")
        inner = engine.get(index)
        if inner is None:
            raise CheckError(f"the engine has no chain {index}")
        key = (inner["clock"], inner["flops"], (inner["inversions"] + chain["inversions"]) % 2)
        if seen.setdefault(index, key) != key:
            raise CheckError(f"chain {index} differs between engines at port {port}")
    engine_groups = defaultdict(list)
    for index, key in seen.items():
        engine_groups[key].append(index)

    cluster_groups = defaultdict(list)
    for chain in cluster:
        if chain["own"]:
            cluster_groups[(chain["clock"], chain["flops"], chain["inversions"] % 2)].append(chain["port"])

    rows = []
    for groups, owner, label in ((engine_groups, "engine n", lambda index: "10n" if index == 0 else f"10n + {index}"),
                                 (cluster_groups, "top", str)):
        for (clock, flops, inverted), ports in sorted(groups.items(), key=lambda item: min(item[1])):
            ports = ", ".join(label(port) for port in sorted(ports))
            rows.append((f"{ports} ({owner})", clock, str(flops), "inverted" if inverted else "true"))
    return rows


def table_lines(rows):
    header = ("ports", "clock", "flops", "output")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()

    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def write_doc(path, run, table):
    """Put the table and the run that it comes from into the Scan section of the integration notes."""
    lines = path.read_text().splitlines()
    heading = next((index for index in range(len(lines) - 1)
                    if lines[index] == "Scan" and re.fullmatch(r"-{4,}", lines[index + 1])), None)
    if heading is None:
        raise CheckError(f"no section Scan in {path}")
    start = next((index for index in range(heading + 2, len(lines))
                  if lines[index].startswith("The chain table") and not lines[index - 1].strip()), None)
    following = next((index for index in range(heading + 2, len(lines) - 1)
                      if lines[index].strip() and re.fullmatch(r"([-=~^])\1{3,}", lines[index + 1])), len(lines))
    if start is None or start > following:
        raise CheckError(f"no paragraph on the chain table in the Scan section of {path}")
    end = start
    while end < len(lines) and lines[end].strip():
        end += 1
    if end + 1 < len(lines) and lines[end + 1].startswith("="):
        borders = 0
        end += 1
        while end < len(lines) and borders < 3:
            borders += lines[end].startswith("=")
            end += 1
        if borders < 3:
            raise CheckError(f"the chain table in {path} does not end")
    paragraph = textwrap.wrap(f"The chain table below is generated by ``scripts/scan_shift.py`` (``make scan-table``) "
                              f"from the final netlists of run *{run}*.", 112)
    lines[start:end] = paragraph + [""] + table
    path.write_text("\n".join(lines) + "\n")


def make_table(run, doc):
    if doc and not run:
        raise CheckError("the run that the table comes from must be named")
    netlists = [Path(read_results(level)["netlist"]) for level in ("ldpc_engine", "ldpc_cluster")]
    if doc:
        for level, netlist in zip(("ldpc_engine", "ldpc_cluster"), netlists):
            final = ROOT / "build/flow" / level / "final.v"
            if netlist.resolve() != final.resolve():
                raise CheckError(f"the {level} check ran on {netlist}, not on the final netlist {final}")
    table = table_lines(chain_rows())
    target = CHECK_OUT / "scan_chains.rst"
    target.write_text(f".. Generated by scripts/scan_shift.py --table from {' and '.join(map(str, netlists))}\n\n"
                      + "\n".join(table) + "\n")
    print("\n".join(table))
    print(f"INFO table written to {target}")
    if doc:
        write_doc(Path(doc), run, table)
        print(f"INFO table written to {doc}")


# Main

def check(level, netlist_path, build, report, timeout):
    """Trace the chains, then shift a pattern through each one; return the traced chains."""
    started = time.monotonic()
    if not Path(netlist_path).is_file():
        raise CheckError(f"missing netlist {netlist_path}")
    directions = read_lef_directions(netlist_sim.cell_lefs())
    directions["ldpc_engine"] = rtl_directions("ldpc_engine")
    netlist = read_netlist(netlist_path)
    if netlist.name != level:
        raise CheckError(f"{netlist_path} holds {netlist.name}, not {level}")
    design = Design(netlist, directions)
    chains = trace_chains(design, level, report)
    print(f"INFO read and traced in {time.monotonic() - started:.1f} s")

    # A broken chain is shifted too, up to where the trace lost it.
    own = [chain for chain in chains if chain["members"]]
    if not own:
        raise CheckError("no chain of the level's own flops")
    # A random head and a constant tail: once the head has passed, the chains stop toggling, which
    # keeps the simulation to about a tenth of the time that a random pattern throughout takes.
    cycles = max(len(chain["members"]) for chain in own) + PATTERN_HEAD
    generator = random.Random(1)
    patterns = {}
    for chain in own:
        head = "".join(generator.choice("01") for _ in range(PATTERN_HEAD))
        patterns[chain["port"]] = head + "0" * (cycles - PATTERN_HEAD)
    models = netlist_sim.cell_models()
    simulated = netlist_sim.copy_netlist(netlist_path, build / "netlist_rvt.v", models)
    (build / "scan_shift_tb.sv").write_text(bench(design, own, patterns, cycles))
    sources = [simulated, build / "scan_shift_tb.sv"] + models
    if level == "ldpc_cluster":
        (build / "ldpc_engine_stub.v").write_text(engine_stub())
        sources.append(build / "ldpc_engine_stub.v")
    started = time.monotonic()
    output = netlist_sim.icarus(sources, "scan_shift_tb", build, timeout)
    print(f"INFO simulated {cycles} shift cycles in {time.monotonic() - started:.1f} s")
    compare(own, patterns, output, cycles, report)
    return chains


def main():
    parser = argparse.ArgumentParser(description="Trace and shift every scan chain of a level's netlist.")
    parser.add_argument("--level", default="ldpc_engine", choices=sorted(CHAINS))
    parser.add_argument("--netlist", help="the netlist to check (default: the level's final netlist)")
    parser.add_argument("--odb", help="a database to write the netlist from instead")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each of compile and simulation")
    parser.add_argument("--selftest", action="store_true",
                        help="also cut one chain link in a copy and require the check to fail on it")
    parser.add_argument("--table", action="store_true",
                        help="write the chain table of both levels from their last checks, and check nothing")
    parser.add_argument("--run", help="the run that the table comes from, for --doc")
    parser.add_argument("--doc", help="also write the table into this document's Scan section")
    arguments = parser.parse_args()

    if arguments.table:
        try:
            make_table(arguments.run, arguments.doc)
        except CheckError as error:
            print(f"SCAN TABLE FAIL: {error}")
            return 1
        return 0

    build = CHECK_OUT / arguments.level
    build.mkdir(parents=True, exist_ok=True)
    (build / "chains.json").unlink(missing_ok=True)
    started = time.monotonic()
    report = Report()
    try:
        if arguments.odb:
            odb = Path(arguments.odb)
            print(f"INFO database {odb}")
            netlist_path = netlist_sim.write_netlist(odb, build / f"{odb.stem}.v", build / "write_verilog.log")
        else:
            netlist_path = Path(arguments.netlist or ROOT / "build/flow" / arguments.level / "final.v")
        print(f"INFO netlist {netlist_path}")
        chains = check(arguments.level, netlist_path, build, report, arguments.timeout)
        write_results(build, arguments.level, netlist_path, chains, report)

        if arguments.selftest:
            print("INFO self-test on a copy with one link cut")
            bad = build / "selftest"
            bad.mkdir(exist_ok=True)
            port, victim = cut_link(netlist_path, [chain for chain in chains if chain["members"]], bad / "cut.v")
            print(f"INFO cut the scan input of {victim} on chain {port}")
            bad_report = Report("  bad input: ")
            try:
                check(arguments.level, bad / "cut.v", bad, bad_report, arguments.timeout)
            except CheckError as error:
                bad_report.line(False, "bad input", str(error))
            caught = any(label.startswith(f"chain {port} ") for label in bad_report.failures)
            report.line(caught, "self-test", f"the cut on chain {port} was " + ("caught" if caught else "missed"))
    except CheckError as error:
        report.line(False, "scan shift", f"cannot run: {error}")

    print(f"INFO {time.monotonic() - started:.0f} s in all")
    print(f"SCAN SHIFT {'FAIL' if report.failures else 'PASS'} ({len(report.failures)} failures)")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
