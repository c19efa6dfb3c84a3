#!/usr/bin/env python3
"""Pin map of tre_engine by edge, layer and position, from a DEF of the layout."""

import argparse
import re
import sys

PIN_START = re.compile(r"^- (\S+) \+ NET (\S+)(?: \+ SPECIAL)? \+ DIRECTION (INPUT|OUTPUT|INOUT) \+ USE (SIGNAL|POWER|GROUND|CLOCK)(?: ;)?$")
PORT = re.compile(r"^\+ PORT$")
LAYER = re.compile(r"^\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)$")
PLACEMENT = re.compile(r"^\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (N|S|E|W|FN|FS|FE|FW) ;$")
BUS = re.compile(r"^(\S+)\[(\d+)\]$")
BEGIN = ".. begin pin map"
END = ".. end pin map"
EDGES = ["west", "north", "east", "south"]


def fail(text):
    sys.exit(f"pin_map: {text}")


def read_pins(path):
    with open(path) as handle:
        lines = [line.strip() for line in handle]

    units = None
    die = None
    for line in lines:
        match = re.match(r"^UNITS DISTANCE MICRONS (\d+) ;$", line)
        if match:
            units = int(match.group(1))
        match = re.match(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;$", line)
        if match:
            die = tuple(int(value) for value in match.groups())
        if units and die:
            break
    if not units or not die:
        fail(f"{path} has no UNITS or rectangular DIEAREA line")

    starts = [index for index, line in enumerate(lines) if re.match(r"^PINS \d+ ;$", line)]
    if len(starts) != 1:
        fail(f"{path} has {len(starts)} PINS sections")
    start = starts[0]
    declared = int(lines[start].split()[1])

    pins = []
    index = start + 1
    while lines[index] != "END PINS":
        line = lines[index]
        match = PIN_START.match(line)
        if match:
            pins.append({"name": match.group(1), "direction": match.group(3).lower(),
                         "use": match.group(4).lower(), "shapes": [], "origin": None})
        elif not pins:
            fail(f"line {index + 1}: '{line}' before the first pin")
        elif PORT.match(line):
            pass
        elif LAYER.match(line):
            match = LAYER.match(line)
            pins[-1]["shapes"].append((match.group(1), *(int(value) for value in match.groups()[1:])))
        elif PLACEMENT.match(line):
            match = PLACEMENT.match(line)
            if match.group(4) != "N":
                fail(f"line {index + 1}: pin {pins[-1]['name']} in orientation {match.group(4)}")
            pins[-1]["origin"] = (int(match.group(2)), int(match.group(3)))
        else:
            fail(f"line {index + 1}: cannot read '{line}'")
        index += 1
        if index >= len(lines):
            fail("PINS section has no end")

    if len(pins) != declared:
        fail(f"PINS declares {declared} pins and holds {len(pins)}")
    for pin in pins:
        if pin["origin"] is None or not pin["shapes"]:
            fail(f"pin {pin['name']} is not placed or has no shape")
    return units, die, pins


def signal_pin(pin, units, die):
    layers = {shape[0] for shape in pin["shapes"]}
    if len(layers) != 1 or len(pin["shapes"]) != 1:
        fail(f"signal pin {pin['name']} has {len(pin['shapes'])} shapes on {sorted(layers)}")
    layer, x0, y0, x1, y1 = pin["shapes"][0]
    x = pin["origin"][0] + (x0 + x1) / 2
    y = pin["origin"][1] + (y0 + y1) / 2
    left = pin["origin"][0] + x0
    right = pin["origin"][0] + x1
    bottom = pin["origin"][1] + y0
    top = pin["origin"][1] + y1
    if left == die[0]:
        edge, position = "west", y
    elif right == die[2]:
        edge, position = "east", y
    elif top == die[3]:
        edge, position = "north", x
    elif bottom == die[1]:
        edge, position = "south", x
    else:
        fail(f"pin {pin['name']} at ({x / units}, {y / units}) touches no die edge")
    return {"name": pin["name"], "direction": pin["direction"], "layer": layer, "edge": edge,
            "position": position / units, "x": x / units, "y": y / units,
            "width": (x1 - x0) / units, "height": (y1 - y0) / units}


def groups_of(signals):
    groups = {}
    for signal in signals:
        match = BUS.match(signal["name"])
        base, bit = (match.group(1), int(match.group(2))) if match else (signal["name"], None)
        groups.setdefault(base, []).append((bit, signal))
    rows = []
    for base, members in groups.items():
        bits = [bit for bit, _ in members]
        if None in bits and len(members) > 1:
            fail(f"{base} is both a bus and a single pin")
        edges = {signal["edge"] for _, signal in members}
        layers = {signal["layer"] for _, signal in members}
        directions = {signal["direction"] for _, signal in members}
        if len(edges) != 1 or len(layers) != 1 or len(directions) != 1:
            fail(f"{base} spans edges {sorted(edges)}, layers {sorted(layers)}, directions {sorted(directions)}")
        positions = [signal["position"] for _, signal in sorted(members, key=lambda member: member[0] or 0)]
        if bits == [None]:
            name, order = f"``{base}``", ""
        else:
            if sorted(bits) != list(range(len(bits))):
                fail(f"{base} has bits {sorted(bits)}")
            name = f"``{base}[{len(bits) - 1}:0]``"
            steps = [later - earlier for earlier, later in zip(positions, positions[1:])]
            if all(step > 0 for step in steps):
                order = "ascending"
            elif all(step < 0 for step in steps):
                order = "descending"
            else:
                order = "mixed"
        rows.append({"edge": edges.pop(), "name": name, "direction": directions.pop(), "layer": layers.pop(),
                     "count": len(members), "low": min(positions), "high": max(positions), "order": order})
    rows.sort(key=lambda row: (EDGES.index(row["edge"]), row["low"]))
    return rows


def supply_rows(pins, units):
    rows = []
    for pin in pins:
        if pin["use"] not in ("power", "ground"):
            continue
        layers = {shape[0] for shape in pin["shapes"]}
        if len(layers) != 1:
            fail(f"supply pin {pin['name']} on {sorted(layers)}")
        centres = sorted((pin["origin"][0] + (shape[1] + shape[3]) / 2) / units for shape in pin["shapes"])
        widths = {(shape[3] - shape[1]) / units for shape in pin["shapes"]}
        lengths = {(shape[4] - shape[2]) / units for shape in pin["shapes"]}
        if len(widths) != 1 or len(lengths) != 1:
            fail(f"supply pin {pin['name']} has straps of several sizes")
        pitches = {round(later - earlier, 3) for earlier, later in zip(centres, centres[1:])}
        rows.append({"name": pin["name"], "layer": layers.pop(), "count": len(centres), "first": centres[0],
                     "last": centres[-1], "width": widths.pop(), "length": lengths.pop(),
                     "pitch": min(pitches) if pitches else 0.0, "pitches": pitches})
    return rows


def table(header, widths, rows):
    text = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(width) for width in widths)}", ""]
    for row in [header] + rows:
        text.append(f"   * - {row[0]}")
        text.extend(f"     - {cell}" for cell in row[1:])
    return text


def render(units, die, pins, source):
    signals = [signal_pin(pin, units, die) for pin in pins if pin["use"] not in ("power", "ground")]
    counts = {edge: sum(1 for signal in signals if signal["edge"] == edge) for edge in EDGES}
    sizes = {(signal["layer"], signal["width"], signal["height"]) for signal in signals}
    lines = [BEGIN, f".. Generated by flow/pin_map.py from {source}. Edit the script, not this table.", ""]
    lines.append(f"Die {die[2] / units:.3f} x {die[3] / units:.3f} um, signal pins: "
                 + ", ".join(f"{edge} {counts[edge]}" for edge in EDGES) + ". Pin shapes: "
                 + ", ".join(f"{layer} {width:.3f} x {height:.3f} um" for layer, width, height in sorted(sizes)) + ".")
    lines.append("")
    rows = [[row["edge"], row["name"], row["direction"], row["layer"], str(row["count"]),
             f"{row['low']:.3f}" if row["count"] == 1 else f"{row['low']:.3f} to {row['high']:.3f}", row["order"]]
            for row in groups_of(signals)]
    lines += table(["Edge", "Port", "Dir", "Layer", "Pins", "Position (um)", "Bit order"],
                   [10, 26, 8, 8, 8, 24, 16], rows)
    lines.append("")
    supplies = supply_rows(pins, units)
    rows = [[row["name"], row["layer"], str(row["count"]), f"{row['width']:.3f} x {row['length']:.3f}",
             f"{row['first']:.3f} to {row['last']:.3f}", f"{row['pitch']:.3f}"] for row in supplies]
    lines += table(["Supply", "Layer", "Straps", "Strap (um)", "Centres in x (um)", "Pitch (um)"],
                   [12, 10, 10, 22, 28, 18], rows)
    lines += ["", END]
    return lines


def main():
    parser = argparse.ArgumentParser(description="Pin map of tre_engine from a DEF")
    parser.add_argument("def_file")
    parser.add_argument("--source", required=True, help="the layout and commit the DEF comes from, as the table names it")
    parser.add_argument("--update", help="document whose pin map block is replaced")
    parser.add_argument("--pins", action="store_true", help="list every signal pin instead of the table")
    arguments = parser.parse_args()

    units, die, pins = read_pins(arguments.def_file)
    if arguments.pins:
        print("name\tdirection\tedge\tlayer\tx_um\ty_um")
        for pin in pins:
            if pin["use"] in ("power", "ground"):
                continue
            signal = signal_pin(pin, units, die)
            print(f"{signal['name']}\t{signal['direction']}\t{signal['edge']}\t{signal['layer']}\t"
                  f"{signal['x']:.3f}\t{signal['y']:.3f}")
        return

    lines = render(units, die, pins, arguments.source)
    if not arguments.update:
        print("\n".join(lines))
        return
    with open(arguments.update) as handle:
        text = handle.read().split("\n")
    if text.count(BEGIN) != 1 or text.count(END) != 1 or text.index(BEGIN) > text.index(END):
        fail(f"{arguments.update} needs one '{BEGIN}' line and one '{END}' line after it")
    text = text[:text.index(BEGIN)] + lines + text[text.index(END) + 1:]
    with open(arguments.update, "w") as handle:
        handle.write("\n".join(text))


if __name__ == "__main__":
    main()
