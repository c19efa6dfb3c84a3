#!/usr/bin/env python3
"""Count cell instances and their area by threshold-voltage flavour and fail on any SLVT cell."""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
CELL = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")
MACRO = re.compile(r"^fake(regfile|ram)")
KEYWORDS = {
    "module", "endmodule", "input", "output", "inout", "wire", "reg", "assign",
    "supply0", "supply1", "tri", "parameter", "localparam", "defparam",
}


def verilog_instances(text):
    """(master, instance) for every cell instance of a structural netlist, hierarchy included."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    modules = set(re.findall(r"\bmodule\s+(\\\S+|\w+)", text))
    found = []
    for statement in text.split(";"):
        match = re.match(r"\s*(\\\S+|[A-Za-z_]\w*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w\[\]]*)\s*\(",
                         statement, flags=re.S)
        if not match or match.group(1) in KEYWORDS:
            continue
        if match.group(1) in modules:
            continue
        found.append((match.group(1), match.group(2)))
    return found


def def_instances(text):
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, flags=re.S | re.M)
    if not section:
        sys.exit("vt_report: DEF without a COMPONENTS section")
    found = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), flags=re.M)
    if len(found) != int(section.group(1)):
        sys.exit(f"vt_report: COMPONENTS declares {section.group(1)} instances, {len(found)} parsed")
    return [(master, name) for name, master in found]


def lef_areas(paths):
    """Area in um2 of every MACRO in the LEF files."""
    areas = {}
    for name in paths:
        path = Path(name)
        if not path.is_file():
            sys.exit(f"vt_report: {path} not found")
        text = path.read_text(errors="replace")
        for master, width, height in re.findall(r"^MACRO\s+(\S+)\s.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;",
                                               text, flags=re.S | re.M):
            areas[master] = float(width) * float(height)
    if not areas:
        sys.exit("vt_report: no MACRO with a SIZE in " + " ".join(paths))
    return areas


def classify(master):
    match = CELL.search(master)
    if match:
        return FLAVOURS[match.group(1)]
    if MACRO.match(master):
        return "macro"
    return "other"


def report(path, areas, listed):
    """Print one netlist's table; return its SLVT count, or exit when it can't be read."""
    if not path.is_file():
        sys.exit(f"vt_report: {path} not found")
    text = path.read_text(errors="replace")
    instances = def_instances(text) if path.suffix.lower() == ".def" else verilog_instances(text)
    if not instances:
        sys.exit(f"vt_report: no cell instance found in {path}")

    counts = Counter(classify(master) for master, _ in instances)
    total = sum(counts.values())
    area = Counter()
    if areas is not None:
        unknown = sorted({master for master, _ in instances if master not in areas})
        if unknown:
            sys.exit(f"vt_report: {path}: no LEF area for {len(unknown)} masters, such as {unknown[0]}")
        for master, _ in instances:
            area[classify(master)] += areas[master]
    total_area = sum(area.values())

    print(f"Vt report of {path}")
    heading = f"{'flavour':<8} {'instances':>10} {'share':>7}"
    print(heading + (f" {'area_um2':>12} {'share':>7}" if areas is not None else ""))
    for flavour in ("LVT", "RVT", "SLVT", "SRAM", "macro", "other"):
        line = f"{flavour:<8} {counts[flavour]:>10} {100.0 * counts[flavour] / total:>6.1f}%"
        if areas is not None:
            line += f" {area[flavour]:>12.3f} {100.0 * area[flavour] / total_area:>6.1f}%"
        print(line)
    print(f"{'total':<8} {total:>10}" + (f" {'':>7} {total_area:>12.3f}" if areas is not None else ""))

    others = sorted({master for master, _ in instances if classify(master) == "other"})
    if others:
        print("other masters: " + " ".join(others))

    slvt = [(master, name) for master, name in instances if classify(master) == "SLVT"]
    for master, name in slvt[:listed]:
        print(f"SLVT instance {name} ({master})")
    return len(slvt)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", help="structural Verilog or DEF, one per stage")
    parser.add_argument("--lef", action="append", help="LEF with the cells' sizes, for the area columns")
    parser.add_argument("--list", type=int, default=20, help="SLVT instances to print")
    args = parser.parse_args()

    areas = lef_areas(args.lef) if args.lef else None
    failed = []
    for name in args.netlists:
        slvt = report(Path(name), areas, args.list)
        if slvt:
            failed.append(f"{slvt} in {name}")
        print()
    if failed:
        print(f"VT FAIL: SLVT instances, {', '.join(failed)}")
        return 1
    print(f"VT PASS: no SLVT instance in {len(args.netlists)} netlists")
    return 0


if __name__ == "__main__":
    sys.exit(main())
