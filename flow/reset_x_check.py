#!/usr/bin/env python3
"""Four-state reset check: after both resets, no control output of the RTL may be unknown."""

import argparse
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CORE_PERIOD_PS = 1241.2
RING_PERIOD_PS = 10000.0
RESET_RING_CYCLES = 6


class CheckError(Exception):
    pass


def default_sources(folder):
    rtl = sorted(Path(folder).resolve().glob("*.sv"))
    package = [path for path in rtl if path.name.endswith("_pkg.sv")]
    models = sorted((ROOT / "tb/models").glob("*.sv"))
    return [str(path) for path in package + [path for path in rtl if path not in package] + models]


def top_ports(sources, top):
    for source in sources:
        text = re.sub(r"//[^\n]*", " ", Path(source).read_text(errors="replace"))
        header = re.search(rf"\bmodule\s+{re.escape(top)}\b(.*?)\)\s*;", text, flags=re.S)
        if not header:
            continue
        body = header.group(1)
        if "#(" in body:
            body = body[body.index("#("):]
            body = body[body.index(")") + 1:] if ")" in body else body
        ports = []
        for direction, high, low, name in re.findall(
                r"\b(input|output)\s+(?:logic|wire|reg)?\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(\w+)", body):
            width = int(high) - int(low) + 1 if high else 1
            ports.append((direction, name, width))
        if not ports:
            # A netlist declares its ports in the body.
            for direction, high, low, names in re.findall(
                    r"^\s*(input|output)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([\w\s,]+);", text, flags=re.M):
                width = int(high) - int(low) + 1 if high else 1
                ports += [(direction, name.strip(), width) for name in names.split(",")]
        if not ports:
            raise CheckError(f"no ports parsed in the header of {top} in {source}")
        for name in re.findall(r"\b(?:input|output)\s+(?:logic|wire|reg)?\s*\[([^\]]*[A-Za-z_][^\]]*)\]", body):
            raise CheckError(f"port width [{name}] of {top} is not a number")
        return ports
    raise CheckError(f"module {top} not found in the sources")


def cell_models(netlist_path, work):
    """The kit's models of the netlist's cells, written under work, and the project's models that it uses."""
    import scan_shift_check as scan
    try:
        kit, primitives, project, project_files = scan.read_models()
        directions = {}

        def directions_of(master):
            if master not in directions:
                block = scan.model_for(master, kit, project)
                directions[master] = scan.port_directions(block) if block else None
            return directions[master]

        netlist = scan.read_netlist(netlist_path, directions_of)
    except scan.CheckError as error:
        raise CheckError(str(error))
    masters = {master for master, _, _ in netlist.cells.values()}
    scan.write_models(work / "cells.v", masters, kit, primitives, project)
    used = [str(path) for path in project_files
            if any(name in masters for name, _ in scan.module_blocks(path.read_text(errors="replace")))]
    return [str(work / "cells.v")] + used


def release_moment(ring_phase):
    """First falling core edge after the minimum reset length that keeps 200 ps from ring edges."""
    edge = 0
    while True:
        moment = edge * CORE_PERIOD_PS
        ring = (moment - ring_phase) % (RING_PERIOD_PS / 2)
        if moment >= RESET_RING_CYCLES * RING_PERIOD_PS and 200.0 <= ring <= RING_PERIOD_PS / 2 - 200.0:
            return round(moment, 1)
        edge += 1


def write_bench(path, top, ports, args):
    names = {name for _, name, _ in ports}
    for name in args.controls + args.data + [args.core_clock, args.ring_clock] + args.resets:
        if name not in names:
            raise CheckError(f"{top} has no port {name}")
    declarations, connections, drives = [], [], []
    for direction, name, width in ports:
        kind = "logic" if direction == "input" else "wire"
        declarations.append(f"  {kind} [{width - 1}:0] {name};")
        connections.append(f".{name}({name})")
        if direction == "input" and name not in [args.core_clock, args.ring_clock] + args.resets:
            if name in args.count:
                drives.append(f"  always @(posedge {args.core_clock}) {name} <= {name} + 1'b1;")
                drives.append(f"  initial {name} = '0;")
            else:
                drives.append(f"  initial {name} = '0;")

    def is_ring(name):
        return name.startswith(args.ring_prefix)

    monitors = []
    for name in args.controls + args.data:
        clock = args.ring_clock if is_ring(name) else args.core_clock
        monitors.append(f"""
  int samples_{name} = 0;
  int unknown_{name} = 0;
  realtime first_unknown_{name} = -1.0;
  realtime last_unknown_{name} = -1.0;
  always @(negedge {clock}) begin
    if (checking) begin
      samples_{name}++;
      if ($isunknown({name})) begin
        unknown_{name}++;
        if (first_unknown_{name} < 0.0) first_unknown_{name} = $realtime;
        last_unknown_{name} = $realtime;
      end
    end
  end""")
    results = "\n".join(
        f'    $display("result {name} %0d %0d %0.1f %0.1f", samples_{name}, unknown_{name}, '
        f"first_unknown_{name}, last_unknown_{name});" for name in args.controls + args.data)
    resets = "\n".join(f"    {name} = 1'b0;" for name in args.resets)
    releases = "\n".join(f"    {name} = 1'b1;" for name in args.resets)
    release_time = release_moment(args.ring_phase)
    text = f"""`timescale 1ps/100fs
module reset_x_bench;
{chr(10).join(declarations)}
  logic checking = 1'b0;
  realtime released = 0.0;

  {top} dut (
    {(',' + chr(10) + '    ').join(connections)}
  );

  // clocks, the ring clock out of phase with the core clock
  initial {args.core_clock} = 1'b0;
  always #({CORE_PERIOD_PS / 2}) {args.core_clock} = !{args.core_clock};
  initial begin
    {args.ring_clock} = 1'b0;
    #{args.ring_phase};
    forever #({RING_PERIOD_PS / 2}) {args.ring_clock} = !{args.ring_clock};
  end

  // idle inputs
{chr(10).join(drives)}
{"".join(monitors)}

  // Both resets low from time 0 for at least the minimum length, released together on a falling
  // core clock edge that is at least 200 ps away from every ring clock edge
  initial begin
{resets}
    #({release_time});
{releases}
    released = $realtime;
    checking = 1'b1;
    repeat ({args.cycles}) @(posedge {args.core_clock});
    checking = 1'b0;
    $display("released at %0.1f ps, checked for {args.cycles} core cycles", released);
{results}
    $display("reset check done");
    $finish;
  end
endmodule
"""
    Path(path).write_text(text)


def run(command, log, timeout):
    started = time.monotonic()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{command[0]} timed out after {timeout} s")
    Path(log).write_text(" ".join(command) + "\n" + result.stdout + result.stderr)
    return result, time.monotonic() - started


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sources", nargs="*", help="SystemVerilog sources (default: the --rtl folder and tb/models/)")
    parser.add_argument("--rtl", default=str(ROOT / "rtl"), help="RTL folder of the default sources")
    parser.add_argument("--top", default="tre_engine")
    parser.add_argument("--controls", nargs="*",
                        default=["ack0_ready", "ack1_ready", "rel_valid", "cmd_ready", "ring_out_valid", "scan_out"])
    parser.add_argument("--data", nargs="*", default=["rel_data", "ring_out_data"],
                        help="outputs that are reported but may be unknown while their valid is 0")
    parser.add_argument("--core-clock", default="clk")
    parser.add_argument("--ring-clock", default="ring_clk")
    parser.add_argument("--ring-prefix", default="ring_", help="outputs sampled on the ring clock")
    parser.add_argument("--resets", nargs="*", default=["rst_n", "ring_rst_n"])
    parser.add_argument("--count", nargs="*", default=["timebase"], help="inputs that count up each core cycle")
    parser.add_argument("--ring-phase", type=float, default=1730.0, help="ring clock offset in ps")
    parser.add_argument("--cycles", type=int, default=400, help="core cycles checked after the release")
    parser.add_argument("--netlist", help="gate-level netlist to check in place of the RTL, with the kit's cell models")
    parser.add_argument("--work", default="build/reset_x/tre_engine")
    parser.add_argument("--report")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    sources = [str(Path(source).resolve()) for source in args.sources] or default_sources(args.rtl)
    if args.netlist:
        sources = [str(Path(args.netlist).resolve())]

    lines, failures = [], []
    try:
        for source in sources:
            if not Path(source).is_file():
                raise CheckError(f"{source} not found")
        for tool in ("iverilog", "vvp"):
            if not shutil.which(tool):
                raise CheckError(f"{tool} not found")
        work = Path(args.work).resolve()
        work.mkdir(parents=True, exist_ok=True)
        if args.netlist:
            sources = cell_models(sources[0], work) + sources
        ports = top_ports(sources, args.top)
        write_bench(work / "bench.sv", args.top, ports, args)

        result, compile_time = run(["iverilog", "-g2012", "-s", "reset_x_bench", "-o", str(work / "bench.vvp"),
                                    str(work / "bench.sv")] + sources, work / "compile.log", args.timeout)
        messages = (result.stdout + result.stderr).splitlines()
        errors = sorted({line for line in messages if re.search(r":\d+: error:", line)})
        sorry = sorted({re.sub(r" \(the process.*", "", line) for line in messages if "sorry:" in line})
        lines.append(f"Icarus compile: {compile_time:.1f} s, {len(errors)} errors, "
                     f"{len(sorry)} distinct 'sorry' notes (see {work / 'compile.log'})")
        for line in errors:
            lines.append(f"  {line}")
        if result.returncode != 0 or errors:
            raise CheckError(f"Icarus cannot compile the sources ({len(errors)} errors)")

        result, run_time = run(["vvp", "-n", str(work / "bench.vvp")], work / "simulate.log", args.timeout)
        output = result.stdout + result.stderr
        if result.returncode != 0 or "reset check done" not in output:
            raise CheckError(f"simulation did not finish, see {work / 'simulate.log'}")
        lines.append(f"simulation: {run_time:.1f} s; "
                     + next(line for line in output.splitlines() if line.startswith("released")))
        found = {}
        for line in output.splitlines():
            match = re.match(r"result (\w+) (\d+) (\d+) (-?[\d.]+) (-?[\d.]+)$", line)
            if match:
                found[match.group(1)] = (int(match.group(2)), int(match.group(3)),
                                         float(match.group(4)), float(match.group(5)))
        for name in args.controls + args.data:
            if name not in found:
                raise CheckError(f"no result for {name}")
            samples, unknown, first, last = found[name]
            role = "control" if name in args.controls else "data, not judged"
            state = "never unknown" if not unknown else \
                f"unknown in {unknown} samples, {first / 1000:.3f} to {last / 1000:.3f} ns"
            lines.append(f"{name:<16} {role:<17} {samples:>5} samples: {state}")
            if name in args.controls and (unknown or not samples):
                failures.append(f"{name} is unknown after reset" if unknown else f"{name} was never sampled")
    except CheckError as error:
        failures.append(str(error))

    for message in failures:
        lines.append(f"failure: {message}")
    lines.append("RESET X FAIL" if failures else "RESET X PASS")
    print("\n".join(lines))
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).write_text("\n".join(lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
