#!/usr/bin/env python3
"""Trace the scan chains of a gate-level netlist and shift patterns through every chain in simulation."""

import argparse
import fnmatch
import os
import random
import re
import shutil
import subprocess
import sys
import time
from collections import deque
from pathlib import Path

KIT_MODELS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
PROJECT_MODELS = Path(__file__).resolve().parent.parent / "tb/models"
FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL)$")
BUFFER = re.compile(r"^(BUFx|HB\dxp)")
INVERTER = re.compile(r"^(INVx|CKINVDCx)")
SCAN_FLOP = re.compile(r"^SDF[HL]x")
CLOCK_GATE = re.compile(r"^ICGx")
TIE = re.compile(r"^TIE(HI|LO)x")
MACRO = re.compile(r"^fake(regfile|ram)")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
DIRECTIONS = ("input", "output", "inout")
CLOCK_TO_OUTPUT = "0.02"


class CheckError(Exception):
    pass


# Cell models

def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)


def module_blocks(text):
    """(name, text) of every module and primitive, in file order."""
    return [(match.group(2), match.group(0)) for match in
            re.finditer(r"^\s*(module|primitive)\s+(\w+)\b.*?^\s*end\1\b", text, flags=re.S | re.M)]


def port_directions(block):
    tokens = TOKEN.findall(strip_comments(block))
    directions = {}
    direction = None
    depth = 0
    for token in tokens[2:]:
        if token == "[":
            depth += 1
        elif token == "]":
            depth -= 1
        elif depth:
            continue
        elif token in DIRECTIONS:
            direction = token
        elif token in (";", ")"):
            direction = None
        elif direction and re.match(r"[A-Za-z_]\w*$", token) and token not in ("logic", "wire", "reg", "signed"):
            directions[token] = direction
    return directions


def read_models():
    kit_files = sorted(KIT_MODELS.glob("asap7sc7p5t_*.v")) + [KIT_MODELS / "empty.v"]
    project_files = sorted(PROJECT_MODELS.glob("*.sv")) + sorted(PROJECT_MODELS.glob("*.v"))
    for path in kit_files + project_files:
        if not path.is_file():
            raise CheckError(f"cell model {path} not found")
    kit, primitives, project = {}, {}, {}
    for path in kit_files:
        for name, block in module_blocks(path.read_text(errors="replace")):
            if block.lstrip().startswith("primitive"):
                primitives[name] = block
            else:
                kit[name] = block
    for path in project_files:
        for name, block in module_blocks(path.read_text(errors="replace")):
            project[name] = (path, block)
    return kit, primitives, project, project_files


def model_for(master, kit, project):
    if master in project:
        return project[master][1]
    if master in kit:
        return kit[master]
    flavour = FLAVOUR.search(master)
    if flavour:
        return kit.get(FLAVOUR.sub("_ASAP7_75t_R", master))
    return None


# Netlist

class Netlist:
    def __init__(self):
        self.top = None
        self.ports = {}
        self.port_bits = {}
        self.ranges = {}
        self.cells = {}
        self.parent = {}

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        # A constant or a port name stays the representative.
        if second.startswith("1'b") or second in self.port_bits:
            first, second = second, first
        self.parent[second] = first


def bits_of(name, ranges):
    if name not in ranges:
        return [name]
    high, low = ranges[name]
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def expression_bits(tokens, ranges, where):
    """Bits, most significant first, of a net expression given as tokens."""
    if not tokens:
        return []
    if tokens[0] == "{":
        if tokens[-1] != "}":
            raise CheckError(f"unparsed concatenation in {where}")
        bits, depth, part = [], 0, []
        for token in tokens[1:-1]:
            if token == "," and depth == 0:
                bits += expression_bits(part, ranges, where)
                part = []
                continue
            depth += token in "{[" and 1 or 0
            depth -= token in "}]" and 1 or 0
            part.append(token)
        return bits + expression_bits(part, ranges, where)
    constant = re.match(r"(\d*)'[bB]([01xXzZ_]+)$", tokens[0])
    if constant and len(tokens) == 1:
        digits = constant.group(2).replace("_", "")
        width = int(constant.group(1) or len(digits))
        digits = digits.rjust(width, "0")[-width:]
        return [f"1'b{digit.lower()}" for digit in digits]
    name = tokens[0].lstrip("\\")
    if len(tokens) == 1:
        return bits_of(name, ranges)
    if len(tokens) == 4 and tokens[1] == "[" and tokens[3] == "]" and tokens[2].isdigit():
        return [f"{name}[{tokens[2]}]"]
    if len(tokens) == 6 and tokens[1] == "[" and tokens[3] == ":" and tokens[5] == "]":
        high, low = int(tokens[2]), int(tokens[4])
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    raise CheckError(f"unparsed net expression '{' '.join(tokens)}' in {where}")


def read_netlist(path, directions_of):
    text = strip_comments(Path(path).read_text(errors="replace"))
    modules = re.findall(r"^\s*module\s+(\\\S+|\w+)", text, flags=re.M)
    if len(modules) != 1:
        raise CheckError(f"{path} holds {len(modules)} modules; the check reads one flat module")
    netlist = Netlist()
    netlist.top = modules[0]
    body = text[text.index("module"):]
    statements = body.split(";")
    header = TOKEN.findall(statements[0])
    for statement in statements[1:]:
        tokens = TOKEN.findall(statement)
        if not tokens or tokens == ["endmodule"]:
            continue
        keyword = tokens[0]
        if keyword in DIRECTIONS + ("wire", "tri", "supply0", "supply1"):
            rest = tokens[1:]
            if rest and rest[0] in ("wire", "logic", "reg"):
                rest = rest[1:]
            bounds = None
            if rest and rest[0] == "[":
                close = rest.index("]")
                bounds = (int(rest[1]), int(rest[3]))
                rest = rest[close + 1:]
            for name in (token.lstrip("\\") for token in rest if token != ","):
                if bounds:
                    netlist.ranges[name] = bounds
                if keyword in DIRECTIONS:
                    netlist.ports[name] = keyword
                    for bit in bits_of(name, netlist.ranges):
                        netlist.port_bits[bit] = (keyword, name)
            continue
        if keyword == "assign":
            equal = tokens.index("=")
            left = expression_bits(tokens[1:equal], netlist.ranges, "assign")
            right = expression_bits(tokens[equal + 1:], netlist.ranges, "assign")
            if len(left) != len(right):
                raise CheckError(f"assign of unequal widths: {' '.join(tokens)}")
            for first, second in zip(left, right):
                netlist.join(first, second)
            continue
        if len(tokens) >= 4 and tokens[2] == "(" and re.match(r"\\?[A-Za-z_]", tokens[0]):
            master, name = tokens[0].lstrip("\\"), tokens[1].lstrip("\\")
            directions = directions_of(master)
            if directions is None:
                raise CheckError(f"no model for cell {master} ({name})")
            pins = {}
            index = 3
            while index < len(tokens) - 1:
                if tokens[index] == ",":
                    index += 1
                    continue
                if tokens[index] != "." or tokens[index + 2] != "(":
                    raise CheckError(f"unparsed connection in cell {name}")
                pin = tokens[index + 1]
                depth, end = 0, index + 2
                while True:
                    depth += tokens[end] == "("
                    depth -= tokens[end] == ")"
                    if depth == 0:
                        break
                    end += 1
                bits = expression_bits(tokens[index + 3:end], netlist.ranges, f"cell {name}")
                if pin not in directions:
                    raise CheckError(f"cell {name} ({master}) has no pin {pin}")
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for position, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - position}]"] = bit
                index = end + 1
            netlist.cells[name] = (master, pins, directions)
            continue
        raise CheckError(f"unparsed statement '{' '.join(tokens[:8])}'")
    if [token.lstrip("\\") for token in header[:2]] != ["module", netlist.top.lstrip("\\")]:
        raise CheckError("unparsed module header")
    return netlist


def pin_direction(directions, pin):
    return directions.get(pin.split("[")[0])


# Structure

class Graph:
    def __init__(self, netlist):
        self.netlist = netlist
        self.driver = {}
        self.loads = {}
        for name, (master, pins, directions) in netlist.cells.items():
            for pin, net in pins.items():
                root = netlist.find(net)
                if pin_direction(directions, pin) == "output":
                    if root in self.driver and not root.startswith("1'b"):
                        raise CheckError(f"net {root} has two drivers: {self.driver[root]} and {name}.{pin}")
                    self.driver[root] = (name, pin)
                else:
                    self.loads.setdefault(root, []).append((name, pin))
        for bit, (direction, _) in netlist.port_bits.items():
            root = netlist.find(bit)
            if direction == "input":
                self.driver.setdefault(root, (None, bit))
            else:
                self.loads.setdefault(root, []).append((None, bit))
        self.domains = {}

    def net(self, cell, pin):
        """Net on a cell pin, or None when the pin is left open."""
        bit = self.netlist.cells[cell][1].get(pin)
        return self.netlist.find(bit) if bit is not None else None

    def master(self, cell):
        return self.netlist.cells[cell][0]

    def through_buffers(self, net):
        """Source net of a net through buffers and inverters, and the number of inversions."""
        inversions = 0
        for _ in range(10000):
            if net is None:
                return None, inversions
            cell, pin = self.driver.get(net, (None, None))
            if cell is None:
                return net, inversions
            master = self.master(cell)
            if BUFFER.match(master) or INVERTER.match(master):
                inversions += bool(INVERTER.match(master))
                net = self.net(cell, "A")
                continue
            return net, inversions
        raise CheckError(f"buffer loop at net {net}")

    def clock_domain(self, net):
        """Clock port behind a clock pin, through buffers, inverters and clock gates."""
        start = net
        if start in self.domains:
            return self.domains[start]
        seen = set()
        while True:
            if net is None:
                domain = "open"
                break
            if net in seen:
                domain = "loop"
                break
            seen.add(net)
            cell, pin = self.driver.get(net, (None, None))
            if cell is None:
                domain = self.netlist.port_bits[pin][1] if pin in self.netlist.port_bits else "undriven"
                break
            master = self.master(cell)
            if BUFFER.match(master) or INVERTER.match(master):
                net = self.net(cell, "A")
            elif CLOCK_GATE.match(master):
                net = self.net(cell, "CLK")
            else:
                domain = f"logic ({cell})"
                break
        self.domains[start] = domain
        return domain

    def tied_clock(self, cell):
        """Whether a cell's clock pin is on a tie cell."""
        driver, _ = self.driver.get(self.net(cell, "CLK"), (None, None))
        return driver is not None and bool(TIE.match(self.master(driver)))

    def cell_domain(self, cell):
        master, pins, _ = self.netlist.cells[cell]
        for pin in ("CLK", "rclk", "clk", "wclk"):
            if pin in pins:
                return self.clock_domain(self.netlist.find(pins[pin]))
        return "none"

    def scan_targets(self, net):
        """Scan inputs and output ports reached from a net through buffers and inverters."""
        targets = []
        queue = deque([(net, 0)])
        seen = {net}
        while queue:
            current, inversions = queue.popleft()
            for cell, pin in self.loads.get(current, []) if current is not None else []:
                if cell is None:
                    if pin.startswith("scan_out["):
                        targets.append(("port", pin, inversions))
                    continue
                master = self.master(cell)
                if BUFFER.match(master) or INVERTER.match(master):
                    output = self.net(cell, "Y")
                    if output not in seen:
                        seen.add(output)
                        queue.append((output, inversions + bool(INVERTER.match(master))))
                elif SCAN_FLOP.match(master) and pin == "SI":
                    targets.append(("flop", cell, inversions))
        return targets

    def input_sources(self, net, limit=200000):
        """Sequential cells and input ports in the combinational fan-in of a net."""
        sources = set()
        queue = deque([net] if net is not None else [])
        seen = {net}
        while queue:
            if len(seen) > limit:
                raise CheckError(f"fan-in of {net} larger than {limit} nets")
            current = queue.popleft()
            cell, pin = self.driver.get(current, (None, None))
            if cell is None:
                if pin in self.netlist.port_bits:
                    sources.add(("port", pin))
                continue
            master, pins, directions = self.netlist.cells[cell]
            combinational = not (SCAN_FLOP.match(master) or CLOCK_GATE.match(master) or MACRO.match(master)
                                 or re.match(r"^(DFF|DHL|DLL)", master))
            if not combinational:
                sources.add(("cell", cell))
                continue
            for other, bit in pins.items():
                if pin_direction(directions, other) == "input":
                    root = self.netlist.find(bit)
                    if root not in seen and not root.startswith("1'b"):
                        seen.add(root)
                        queue.append(root)
        return sources


def port_clock(port, rules, async_ports):
    base = port.split("[")[0]
    if base in async_ports:
        return "asynchronous"
    for pattern, clock in rules:
        if fnmatch.fnmatch(base, pattern):
            return clock
    return "unknown"


def trace_chains(graph, chains, args):
    netlist = graph.netlist
    failures, lines, results = [], [], []
    for port in ("scan_in", "scan_out"):
        width = len(bits_of(port, netlist.ranges)) if port in netlist.ports else 0
        if width != chains:
            raise CheckError(f"{port} has {width} bits, expected {chains}")
    owner = {}
    for index in range(chains):
        start = netlist.find(f"scan_in[{index}]")
        flops, inversions, net, end = [], 0, start, None
        problem = None
        while True:
            targets = graph.scan_targets(net)
            if not targets:
                where = flops[-1] if flops else f"scan_in[{index}]"
                problem = f"broken after {where}: no scan input or scan_out reached"
                break
            if len(targets) > 1:
                names = ", ".join(target[1] for target in targets[:4])
                problem = f"forks after {flops[-1] if flops else f'scan_in[{index}]'} into {names}"
                break
            kind, target, stage_inversions = targets[0]
            inversions += stage_inversions
            if kind == "port":
                end = target
                break
            if target in flops:
                problem = f"loops back to {target}"
                break
            if target in owner:
                problem = f"shares flop {target} with chain {owner[target]}"
                break
            owner[target] = index
            flops.append(target)
            inversions += 1
            net = graph.net(target, "QN")
            if net is None:
                problem = f"broken at {target}, whose QN is open"
                break
        if not problem and end != f"scan_out[{index}]":
            problem = f"ends on {end}, not scan_out[{index}]"
        if not problem and not flops:
            problem = "holds no flop"
        domain = graph.cell_domain(flops[0]) if flops else "none"
        if not problem and flops:
            strangers = [flop for flop in flops if graph.cell_domain(flop) != domain]
            if strangers:
                problem = (f"{len(strangers)} flops on another clock than {domain}, such as {strangers[0]} "
                           f"on {graph.cell_domain(strangers[0])}")
            elif domain not in netlist.ports:
                problem = f"first flop clocked from {domain}"
        if not problem:
            for flop in flops:
                source, parity = graph.through_buffers(graph.net(flop, "SE"))
                if source != netlist.find(args.scan_enable) or parity % 2:
                    problem = f"scan enable of {flop} does not come from {args.scan_enable}"
                    break
        if not problem and flops:
            last = flops[-1]
            sources = graph.input_sources(graph.net(last, "D"))
            foreign = []
            for kind, source in sorted(sources):
                if kind == "cell":
                    source_domain = graph.cell_domain(source)
                    if source_domain != domain:
                        foreign.append(f"{source} on {source_domain}")
                else:
                    clock = port_clock(source, args.port_clock, args.async_ports)
                    if clock != domain:
                        foreign.append(f"port {source} ({clock})")
            if foreign:
                problem = f"ends on synchronizer first stage {last}, whose D comes from {foreign[0]}"
            elif args.sync_name and args.sync_name in last:
                problem = f"ends on {last}, named as a synchronizer first stage"
        results.append({"index": index, "flops": flops, "inversions": inversions, "domain": domain,
                        "problem": problem})
        last = flops[-1] if flops else "none"
        line = (f"chain {index}: {len(flops)} flops, clock {domain}, {inversions} inversions, last flop {last}")
        if problem:
            line += f": {problem}"
            failures.append(f"chain {index} {problem}")
        lines.append(line)

    scan_flops = [name for name, (master, _, _) in netlist.cells.items() if SCAN_FLOP.match(master)]
    loose = [name for name in scan_flops if name not in owner]
    # A spare flop for metal-only changes stays off the chains while its clock is on a tie cell
    spares = [name for name in loose if name.startswith(args.spare_prefix) and graph.tied_clock(name)]
    loose = [name for name in loose if name not in spares]
    others = [name for name, (master, _, _) in netlist.cells.items() if re.match(r"^(DFF|DHL|DLL)", master)]
    lines.append(f"{len(scan_flops)} scan flops, {len(owner)} on chains, {len(spares)} spares with their clocks tied off; "
                 f"{len(others)} flops without scan stay off the chains")
    if loose:
        failures.append(f"{len(loose)} scan flops on no chain, such as {loose[0]}")
    for domain in sorted({result["domain"] for result in results}):
        lengths = [len(result["flops"]) for result in results if result["domain"] == domain]
        lines.append(f"clock {domain}: {len(lengths)} chains, {min(lengths)} to {max(lengths)} flops")
    return results, lines, failures


# Scan-path netlist

def scan_path_cells(graph, results):
    """Chain flops and every buffer, inverter and clock gate on their scan, clock and enable paths."""
    keep = set()
    pending = []
    for result in results:
        for flop in result["flops"]:
            keep.add(flop)
            pending += [graph.net(flop, pin) for pin in ("SI", "CLK", "SE")]
    pending += [graph.netlist.find(f"scan_out[{result['index']}]") for result in results]
    seen = set()
    while pending:
        net = pending.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        cell, _ = graph.driver.get(net, (None, None))
        if cell is None or cell in keep and SCAN_FLOP.match(graph.master(cell)):
            continue
        master = graph.master(cell)
        if BUFFER.match(master) or INVERTER.match(master):
            keep.add(cell)
            pending.append(graph.net(cell, "A"))
        elif CLOCK_GATE.match(master):
            keep.add(cell)
            pending += [graph.net(cell, "CLK"), graph.net(cell, "SE")]
        else:
            raise CheckError(f"scan path through {cell} ({master}), which the scan-path simulation does not model")
    return keep


def verilog_net(name):
    if name.startswith("1'b") or re.match(r"^[A-Za-z_]\w*(\[\d+\])?$", name):
        return name
    return f"\\{name} "


def write_scan_paths(path, netlist, keep):
    """The netlist cut down to the kept cells. Functional inputs of flops and gates are tied low."""
    lines = [f"module {netlist.top} ({', '.join(netlist.ports)});"]
    for port, direction in netlist.ports.items():
        bounds = netlist.ranges.get(port)
        lines.append(f"  {direction} {f'[{bounds[0]}:{bounds[1]}] ' if bounds else ''}{port};")
    wires, cells = set(), []
    for name in sorted(keep):
        master, pins, directions = netlist.cells[name]
        connections = []
        for pin, bit in pins.items():
            net = netlist.find(bit)
            if (SCAN_FLOP.match(master) and pin == "D") or (CLOCK_GATE.match(master) and pin == "ENA"):
                net = "1'b0"
            if net not in netlist.port_bits and not net.startswith("1'b"):
                wires.add(net)
            connections.append(f".{pin}({verilog_net(net)})")
        cells.append(f"  {master} {verilog_net(name)} ({', '.join(connections)});")
    lines += [f"  wire {verilog_net(net)};" for net in sorted(wires)] + cells
    for bit, (direction, _) in netlist.port_bits.items():
        root = netlist.find(bit)
        if direction == "output" and root != bit:
            lines.append(f"  assign {verilog_net(bit)} = {verilog_net(root)};")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


# Simulation

def write_models(path, masters, kit, primitives, project):
    blocks = ["`timescale 1ns/1ps"]
    blocks += primitives.values()
    for master in sorted(masters):
        if master in project or MACRO.match(master):
            continue
        block = model_for(master, kit, {})
        if block is None:
            raise CheckError(f"no model for cell {master}")
        kit_name = FLAVOUR.sub("_ASAP7_75t_R", master)
        block = re.sub(rf"\bmodule\s+{kit_name}\b", f"module {master}", block)
        # The clock tree is simulated without delay, so a flop behind more buffers than its
        # neighbour would take the neighbour's new output. A small clock-to-output delay keeps
        # every flop sampling before any output moves.
        if re.match(r"^(DFF|SDF|DHL|DLL)", master):
            block = re.sub(r"\bbuf\s*\((QN?),", rf"buf #({CLOCK_TO_OUTPUT}) (\1,", block)
        # The gates under this label only form conditions of the timing checks, which are not
        # simulated. Dropping them halves the events of every flop.
        block = re.sub(r"// Additional timing gates.*?(?=\bspecify\b)", "", block, flags=re.S)
        blocks.append(block)
    Path(path).write_text("\n\n".join(blocks) + "\n")


def pattern_bits(index, length):
    """Runs of 1 to 8 equal bits, a walking one, a walking zero, then a pseudo-random tail."""
    bits = []
    run = 1
    value = index % 2
    while len(bits) < min(72, length):
        bits += [value] * run
        value ^= 1
        run = run % 8 + 1
    for width in (5, 9, 13):
        bits += [1] + [0] * width + [0] + [1] * width
    generator = random.Random(1000 + index)
    while len(bits) < length:
        bits.append(generator.getrandbits(1))
    return bits[:length]


def write_bench(path, netlist, chains, cycles, args):
    clocks = [port for port in args.clocks if port in netlist.ports]
    connections = []
    declarations = []
    for port, direction in netlist.ports.items():
        width = len(bits_of(port, netlist.ranges))
        if port == "scan_in":
            connections.append(f".scan_in(scan_in)")
        elif port == "scan_out":
            connections.append(f".scan_out(scan_out)")
        elif direction == "output":
            declarations.append(f"  wire [{width - 1}:0] {port};")
            connections.append(f".{port}({port})")
        elif port in clocks:
            connections.append(f".{port}(clock)")
        elif port in (args.scan_enable, args.test_mode) or port in args.async_ports:
            connections.append(f".{port}({width}'b{'1' * width})")
        else:
            connections.append(f".{port}({width}'b0)")
    top = netlist.top if not netlist.top.startswith("\\") else netlist.top + " "
    text = f"""`timescale 1ns/1ps
module scan_shift_bench;
  reg clock = 1'b0;
  reg [{chains - 1}:0] scan_in = '0;
  wire [{chains - 1}:0] scan_out;
  reg [{chains - 1}:0] pattern [0:{cycles - 1}];
  integer cycle;
{chr(10).join(declarations)}

  {top} dut (
    {(','+chr(10)+'    ').join(connections)}
  );

  // Each cycle: new scan input at the falling edge, scan_out sampled 1 ns before the rising edge
  initial begin
    $readmemb("pattern.mem", pattern);
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      scan_in = pattern[cycle];
      #4;
      $display("out %0d %b", cycle, scan_out);
      #1 clock = 1'b1;
      #5 clock = 1'b0;
    end
    $display("shift done");
    $finish;
  end
endmodule
"""
    Path(path).write_text(text)


def run(command, log, cwd, timeout):
    started = time.monotonic()
    try:
        result = subprocess.run(command, cwd=cwd, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{command[0]} timed out after {timeout} s")
    except FileNotFoundError:
        raise CheckError(f"{command[0]} not found")
    Path(log).write_text(" ".join(command) + "\n" + result.stdout + result.stderr)
    if result.returncode != 0:
        tail = "\n".join((result.stdout + result.stderr).strip().splitlines()[-10:])
        raise CheckError(f"{command[0]} exited {result.returncode}, see {log}:\n{tail}")
    return result.stdout, time.monotonic() - started


def simulate(netlist_path, netlist, results, chains, args, kit, primitives, project, project_files):
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    longest = max(len(result["flops"]) for result in results)
    length = longest + args.margin
    cycles = length + longest
    patterns = [pattern_bits(index, length) + [0] * longest for index in range(chains)]
    rows = ["".join(str(patterns[index][cycle]) for index in reversed(range(chains))) for cycle in range(cycles)]
    (work / "pattern.mem").write_text("\n".join(rows) + "\n")

    design = str(Path(netlist_path).resolve())
    cells = set(netlist.cells)
    if args.scope == "scan-paths":
        cells = scan_path_cells(Graph(netlist), results)
        design = str(work / "scan_paths.v")
        write_scan_paths(design, netlist, cells)
    masters = {netlist.cells[name][0] for name in cells}
    write_models(work / "cells.v", masters, kit, primitives, project)
    write_bench(work / "bench.v", netlist, chains, cycles, args)
    used_project = [str(path) for path in project_files
                    if any(name in masters for name, _ in module_blocks(path.read_text(errors="replace")))]
    sources = [str(work / "bench.v"), str(work / "cells.v"), design] + used_project
    for tool in ("iverilog", "vvp"):
        if not shutil.which(tool):
            raise CheckError(f"{tool} not found")
    _, compile_time = run(["iverilog", "-g2012", "-s", "scan_shift_bench", "-o", str(work / "bench.vvp")] + sources,
                          work / "compile.log", work, args.timeout)
    output, run_time = run(["vvp", "-n", str(work / "bench.vvp")], work / "simulate.log", work, args.timeout)

    samples = {}
    for line in output.splitlines():
        match = re.match(r"out (\d+) ([01xXzZ]+)$", line)
        if match:
            samples[int(match.group(1))] = match.group(2)[::-1]
    if "shift done" not in output or len(samples) != cycles:
        raise CheckError(f"simulation gave {len(samples)} of {cycles} samples")

    lines, failures = [], []
    for result in results:
        index, depth = result["index"], len(result["flops"])
        flip = result["inversions"] % 2
        wrong = []
        for cycle in range(depth, depth + length):
            expected = str(patterns[index][cycle - depth] ^ flip)
            if samples[cycle][index] != expected:
                wrong.append((cycle, samples[cycle][index], expected))
        line = f"shift chain {index}: {length} bits out after {depth} cycles, inverted {'yes' if flip else 'no'}"
        if wrong:
            cycle, seen, expected = wrong[0]
            line += f": {len(wrong)} bits wrong, first at cycle {cycle} ({seen}, expected {expected})"
            failures.append(f"shift chain {index}: {len(wrong)} bits wrong")
        else:
            line += ": exact"
        lines.append(line)
    lines.append(f"simulation ({args.scope}): {len(cells)} of {len(netlist.cells)} cells, {cycles} cycles, "
                 f"Icarus compile {compile_time:.1f} s, run {run_time:.1f} s")
    return lines, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--report")
    parser.add_argument("--work", help="simulation folder (default build/scan_shift/NETLIST)")
    parser.add_argument("--clocks", nargs="*", default=["clk", "ring_clk"])
    parser.add_argument("--async-ports", nargs="*", default=["rst_n", "ring_rst_n"],
                        help="inputs without a clock; held inactive (1) in the simulation")
    parser.add_argument("--port-clock", nargs="*", default=["ring_*=ring_clk", "*=clk"],
                        help="GLOB=CLOCK rules giving the clock of each synchronous input")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--test-mode", default="test_mode")
    parser.add_argument("--sync-name", default="first_stage", help="name part of a synchronizer's first flop")
    parser.add_argument("--spare-prefix", default="spare_", help="name prefix of spare cells")
    parser.add_argument("--margin", type=int, default=160, help="pattern bits beyond the longest chain")
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--structure-only", action="store_true", help="trace the chains without simulating")
    parser.add_argument("--scope", choices=["full", "scan-paths"], default="full",
                        help="simulate every cell, or only the chains with their clock and scan enable trees")
    args = parser.parse_args()
    args.port_clock = [rule.split("=", 1) for rule in args.port_clock]
    if not args.work:
        args.work = str(Path("build/scan_shift") / Path(args.netlist).stem)

    lines, failures = [], []
    verdict = "SCAN STRUCTURE" if args.structure_only else "SCAN SHIFT"
    try:
        path = Path(args.netlist)
        if not path.is_file():
            raise CheckError(f"{path} not found")
        kit, primitives, project, project_files = read_models()
        directions = {}

        def directions_of(master):
            if master not in directions:
                block = model_for(master, kit, project)
                directions[master] = port_directions(block) if block else None
            return directions[master]

        started = time.monotonic()
        netlist = read_netlist(path, directions_of)
        graph = Graph(netlist)
        results, trace_lines, trace_failures = trace_chains(graph, args.chains, args)
        lines += trace_lines
        lines.append(f"structure: {len(netlist.cells)} cells read and traced in {time.monotonic() - started:.1f} s")
        failures += trace_failures
        if trace_failures:
            lines.append("simulation: not run, the chains are not sound")
        elif args.structure_only:
            lines.append("simulation: not run (--structure-only)")
        else:
            simulation_lines, simulation_failures = simulate(path, netlist, results, args.chains, args,
                                                             kit, primitives, project, project_files)
            lines += simulation_lines
            failures += simulation_failures
    except CheckError as error:
        failures.append(str(error))

    for message in failures:
        lines.append(f"failure: {message}")
    lines.append(f"{verdict} FAIL" if failures else f"{verdict} PASS")
    print("\n".join(lines))
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text("\n".join(lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
