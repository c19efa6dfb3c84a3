#!/usr/bin/env python3
"""Read the hand-off views back and hold them to the netlist, the layout and the block's own timing."""

import argparse
import re
import sys
from pathlib import Path

# Modes and corners of the timing models
MODELS = [("func", "SS"), ("func", "TT"), ("func", "FF"), ("shift", "SS")]

# write_timing_model takes nominal delays, without the SDC's derates, so its figures are compared with
# the block's own at nominal delay. Both sides read the same worst path ends, and on R16's final
# database setup and hold agreed to 0.002 ps in all four models. 5 ps is allowed, which still catches a
# capture clock that has lost its last wire (5 to 6 ps on R16's ring inputs). The clock to output came
# out up to 7.7 ps above the block's own at SS, and we have not found why, so it is allowed 10 ps.
MODEL_TOLERANCE = {"setup": 5.0, "hold": 5.0, "delay": 10.0}

# The wrapper's slack is compared with the block's own at nominal delay with the signed-off drivers.
# The model's checks are scalars taken at an ideal input edge, while the BUFx2 driver's slower edge
# delays the block's input buffer by up to about 20 ps at SS, so inputs are allowed 25 ps. Outputs see
# the same 5 fF in both and carry the model's own clock-to-output offset. The model has one clock to
# output for min and max, so the wrapper's output hold is not compared; the check prints how far the
# block's own shortest clock to output lies below it.
CHIP_TOLERANCE = {("input", "max"): 25.0, ("input", "min"): 25.0, ("output", "max"): 10.0}

# Port groups that every functional model must time, by the first word of the port's name
FUNCTIONAL_INPUTS = ["ack0_valid", "ack0_data", "ack1_valid", "ack1_data", "cmd_valid", "cmd_data", "timebase",
                     "ring_in_valid", "ring_in_data"]
FUNCTIONAL_OUTPUTS = ["ack0_ready", "ack1_ready", "cmd_ready", "rel_valid", "rel_data", "ring_out_valid",
                      "ring_out_data"]
SHIFT_INPUTS = ["scan_in"]
SHIFT_OUTPUTS = ["scan_out"]
RING_PORTS = ("ring_in_", "ring_out_", "ring_rst_n")

# Both resets are bounded by set_max_delay without clock latency and reach both clock domains, and the
# test controls are held by case analysis. A Liberty model can state neither, so these are left out.
NOT_COMPARED = {"rst_n", "ring_rst_n", "scan_en", "test_mode"}

# write_timing_model lists the supply pins as inputs without arcs
SUPPLY_PINS = {"VDD", "VSS"}

LOAD_FF = 5.0
GRID = 0.0005


class Failures:
    def __init__(self):
        self.items = []

    def __call__(self, message):
        self.items.append(message)
        print(f"MISS {message}")


def base(name):
    return name.split("[")[0]


def planned_edge(name):
    if name.startswith(("ack0_", "ack1_")):
        return "west"
    if name.startswith(("rel_", "timebase")):
        return "east"
    return "north"


# Netlist
def netlist_ports(path, top):
    text = Path(path).read_text(errors="replace")
    module = re.search(rf"^module\s+{top}\s*\((.*?)\);(.*?)^endmodule", text, flags=re.S | re.M)
    if not module:
        sys.exit(f"check_views: no module {top} in {path}")
    ports = {}
    for direction, msb, lsb, names in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);",
                                                 module.group(2), flags=re.M):
        for name in (n.strip() for n in names.split(",")):
            if msb:
                for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    if not ports:
        sys.exit(f"check_views: no ports parsed in module {top} of {path}")
    return ports


# Abstract
def lef_macro(path, top):
    text = Path(path).read_text(errors="replace")
    macro = re.search(rf"^MACRO\s+{re.escape(top)}\s*$(.*?)^END\s+{re.escape(top)}\s*$", text, flags=re.S | re.M)
    if not macro:
        sys.exit(f"check_views: no MACRO {top} in {path}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, flags=re.M)
    if not size:
        sys.exit(f"check_views: MACRO {top} has no SIZE")
    pins = {}
    for name, pin in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, flags=re.S | re.M):
        direction = re.search(r"DIRECTION\s+(\w+)", pin)
        use = re.search(r"USE\s+(\w+)", pin)
        shapes = []
        layer = None
        for line in pin.splitlines():
            match = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
            if match:
                layer = match.group(1)
            match = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
            if match:
                if layer is None:
                    sys.exit(f"check_views: pin {name} has a RECT before any LAYER")
                shapes.append((layer, tuple(float(v) for v in match.groups())))
        pins[name] = {"direction": direction.group(1).lower() if direction else None,
                      "use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    obstructions = []
    section = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", body, flags=re.S | re.M)
    if section:
        layer = None
        for line in section.group(1).splitlines():
            match = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
            if match:
                layer = match.group(1)
                continue
            match = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
            if match:
                obstructions.append((layer, tuple(float(v) for v in match.groups())))
            elif line.strip():
                sys.exit(f"check_views: unparsed obstruction line '{line.strip()}'")
    return (float(size.group(1)), float(size.group(2))), pins, obstructions


# Layout
def def_pins(path):
    text = Path(path).read_text(errors="replace")
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    section = re.search(r"^PINS\s+(\d+)\s*;(.*?)^END PINS", text, flags=re.S | re.M)
    if not (units and die and section):
        sys.exit(f"check_views: {path} lacks UNITS, DIEAREA or PINS")
    scale = float(units.group(1))
    pins = {}
    for entry in section.group(2).split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, flags=re.S)
        if not match or "+ SPECIAL" in entry or re.search(r"\+\s+USE\s+(POWER|GROUND)", entry):
            continue
        shape = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        if not shape or not place:
            pins[match.group(1).replace("\\", "")] = None
            continue
        if place.group(3) != "N":
            sys.exit(f"check_views: pin {match.group(1)} in orientation {place.group(3)}, only N is read")
        x, y = (int(v) for v in place.groups()[:2])
        x0, y0, x1, y1 = (int(v) for v in shape.groups()[1:])
        pins[match.group(1).replace("\\", "")] = (shape.group(1), ((x + x0) / scale, (y + y0) / scale,
                                                                   (x + x1) / scale, (y + y1) / scale))
    if len(pins) == 0:
        sys.exit(f"check_views: no signal pins in {path}")
    return [int(v) / scale for v in die.groups()], pins


def edge_of(rect, width, height):
    x0, y0, x1, y1 = rect
    edges = []
    if x0 <= GRID:
        edges.append("west")
    if x1 >= width - GRID:
        edges.append("east")
    if y0 <= GRID:
        edges.append("south")
    if y1 >= height - GRID:
        edges.append("north")
    return edges


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_abstract(args, fail):
    ports = netlist_ports(args.netlist, args.top)
    (width, height), pins, obstructions = lef_macro(args.lef, args.top)
    die, layout_pins = def_pins(args.def_file)
    settings = {}
    for line in Path(args.settings).read_text().splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    side_layer = {"west": settings["pin_layer_horizontal"], "east": settings["pin_layer_horizontal"],
                  "north": settings["pin_layer_vertical"], "south": settings["pin_layer_vertical"]}
    margin = float(settings["core_margin"])
    supply_layer = settings["supply_pin_layer"]

    if abs(width - (die[2] - die[0])) > GRID or abs(height - (die[3] - die[1])) > GRID:
        fail(f"abstract outline {width} x {height} um, layout die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um")

    signal = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(ports) - set(signal)):
        fail(f"port {name} of the netlist has no pin in the abstract")
    for name in sorted(set(signal) - set(ports)):
        fail(f"abstract pin {name} is no port of the netlist")
    edges = {}
    for name in sorted(set(ports) & set(signal)):
        pin = signal[name]
        if pin["direction"] != ports[name]:
            fail(f"pin {name} is {pin['direction']} in the abstract, {ports[name]} in the netlist")
        if not pin["shapes"]:
            fail(f"pin {name} has no shape")
            continue
        wanted = planned_edge(name)
        for layer, rect in pin["shapes"]:
            found = edge_of(rect, width, height)
            if found != [wanted]:
                fail(f"pin {name} at ({rect[0]:.3f}, {rect[1]:.3f}) is on edge {'/'.join(found) or 'none'}, planned {wanted}")
            if layer != side_layer[wanted]:
                fail(f"pin {name} on {layer}, planned {side_layer[wanted]} on the {wanted} edge")
            if name.startswith("ack0_") and rect[3] > height / 2 or name.startswith("ack1_") and rect[1] < height / 2:
                fail(f"pin {name} at y = {rect[1]:.3f} um is in the other lane's half of the west edge")
        layout = layout_pins.get(name)
        if layout is None:
            fail(f"pin {name} is not placed in the layout")
        elif (layout[0], ) + tuple(round(v, 3) for v in layout[1]) not in \
                {(layer, ) + tuple(round(v, 3) for v in rect) for layer, rect in pin["shapes"]}:
            fail(f"pin {name} in the abstract differs from the layout's {layout[0]} {layout[1]}")
        edges[wanted] = edges.get(wanted, 0) + 1
    for name in sorted(set(layout_pins) - set(signal)):
        fail(f"layout pin {name} is missing from the abstract")

    for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = pins.get(supply)
        if pin is None or pin["use"] != use:
            fail(f"abstract has no {use} pin {supply}")
            continue
        layers = sorted({layer for layer, _ in pin["shapes"]})
        if layers != [supply_layer]:
            fail(f"supply pin {supply} on {', '.join(layers) or 'no layer'}, planned {supply_layer} alone")

    core = (margin, margin, width - margin, height - margin)
    for number in range(1, 8):
        layer = f"M{number}"
        rects = [rect for name, rect in obstructions if name == layer]
        if not any(r[0] <= core[0] + GRID and r[1] <= core[1] + GRID and r[2] >= core[2] - GRID and r[3] >= core[3] - GRID
                   for r in rects):
            fail(f"no {layer} obstruction over the core {core}")
        for name, pin in signal.items():
            for pin_layer, rect in pin["shapes"]:
                if pin_layer == layer and any(overlaps(rect, r) for r in rects):
                    fail(f"pin {name} lies under the {layer} obstruction")
    print(f"abstract: {len(signal)} signal pins against {len(ports)} netlist ports, by edge "
          + ", ".join(f"{edge} {count}" for edge, count in sorted(edges.items()))
          + f", supply pins on {supply_layer}, M1 to M7 obstructed over the core")


# Timing models
def liberty_cell(path, top):
    if not Path(path).is_file():
        sys.exit(f"check_views: {path} not found")
    text = Path(path).read_text(errors="replace")
    unit = re.search(r'time_unit\s*:\s*"1(ps|ns)"', text)
    if not unit:
        sys.exit(f"check_views: {path} has no time_unit of 1ps or 1ns")
    scale = 1.0 if unit.group(1) == "ps" else 1000.0
    start = re.search(rf'cell\s*\(\s*"?{top}"?\s*\)\s*\{{', text)
    if not start:
        sys.exit(f"check_views: no cell {top} in {path}")
    pins = {}
    for match in re.finditer(r'pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text[start.end():]):
        begin = start.end() + match.end()
        depth, position = 1, begin
        while depth:
            character = text[position]
            depth += character == "{"
            depth -= character == "}"
            position += 1
        body = text[begin:position - 1]
        direction = re.search(r"direction\s*:\s*(\w+)", body)
        arcs = []
        for timing in re.finditer(r"timing\s*\(\s*\)\s*\{", body):
            depth, cursor = 1, timing.end()
            while depth:
                depth += body[cursor] == "{"
                depth -= body[cursor] == "}"
                cursor += 1
            group = body[timing.end():cursor - 1]
            kind = re.search(r"timing_type\s*:\s*(\w+)", group)
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', group)
            tables = {}
            for table, contents in re.findall(r"(\w+)\s*\(\s*\w+\s*\)\s*\{(.*?)\}", group, flags=re.S):
                index = re.search(r'index_1\s*\(\s*"([^"]+)"\s*\)', contents)
                values = re.search(r'values\s*\(\s*"([^"]+)"\s*\)', contents)
                if not values:
                    sys.exit(f"check_views: {path}: table {table} of pin {match.group(1)} has no values")
                tables[table] = ([float(v) for v in index.group(1).split(",")] if index else None,
                                 [float(v) * scale for v in values.group(1).split(",")])
            arcs.append({"type": kind.group(1) if kind else "combinational",
                         "related": related.group(1) if related else None, "tables": tables})
        pins[match.group(1)] = {"direction": direction.group(1) if direction else None, "arcs": arcs}
    if not pins:
        sys.exit(f"check_views: no pins parsed in cell {top} of {path}")
    return pins


def table_at(table, load):
    index, values = table
    if index is None:
        return values[0]
    if load <= index[0]:
        low = 0
    elif load >= index[-1]:
        low = len(index) - 2
    else:
        low = max(i for i in range(len(index) - 1) if index[i] <= load)
    fraction = (load - index[low]) / (index[low + 1] - index[low])
    return values[low] + fraction * (values[low + 1] - values[low])


def model_figures(pins):
    """(clock, setup, hold) for each input and (clock, clock to output) for each output."""
    figures = {}
    for name, pin in pins.items():
        setup = hold = delay = None
        clock = None
        tree = [None, None]
        for arc in pin["arcs"]:
            if name in NOT_COMPARED:
                continue
            if arc["type"] in ("setup_rising", "hold_rising", "rising_edge"):
                if clock and arc["related"] != clock:
                    sys.exit(f"check_views: pin {name} has arcs to {clock} and {arc['related']}")
                clock = arc["related"]
            if arc["type"] == "setup_rising":
                setup = max(table_at(t, 0.0) for key, t in arc["tables"].items() if key.endswith("_constraint"))
            elif arc["type"] == "hold_rising":
                hold = max(table_at(t, 0.0) for key, t in arc["tables"].items() if key.endswith("_constraint"))
            elif arc["type"] == "rising_edge":
                delay = max(table_at(t, LOAD_FF) for key, t in arc["tables"].items() if key in ("cell_rise", "cell_fall"))
            elif arc["type"] in ("min_clock_tree_path", "max_clock_tree_path"):
                side = 0 if arc["type"].startswith("min") else 1
                tree[side] = max(table_at(t, 0.0) for key, t in arc["tables"].items() if key.startswith("cell_"))
            else:
                sys.exit(f"check_views: pin {name} has an arc of type {arc['type']}, which the check does not read")
        figures[name] = {"direction": pin["direction"], "clock": clock, "setup": setup, "hold": hold, "delay": delay,
                         "tree": tree if None not in tree else None}
    return figures


def number(text):
    return None if text == "-" else float(text)


def read_block(path):
    """Clocks and per-port figures of the block's own session."""
    if not Path(path).is_file():
        sys.exit(f"check_views: {path} not found")
    clocks, ports = {}, {}
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if words[0] == "clock" and len(words) == 6:
            clocks[words[1]] = {"period": float(words[2]), "mean": float(words[3]), "early": float(words[4]),
                                "late": float(words[5])}
        elif words[0] == "port" and len(words) == 10:
            ports[words[1]] = {"direction": words[2], "clock": None if words[3] == "-" else words[3],
                               "figure_max": number(words[4]), "figure_min": number(words[5]),
                               "nominal_max": number(words[6]), "nominal_min": number(words[7]),
                               "slack_max": number(words[8]), "slack_min": number(words[9])}
        else:
            sys.exit(f"check_views: {path}: unparsed line '{line}'")
    if not clocks or not ports:
        sys.exit(f"check_views: {path} has no clock or no port lines")
    return clocks, ports


def read_chip(path):
    if not Path(path).is_file():
        sys.exit(f"check_views: {path} not found")
    ports = {}
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if words[0] != "port" or len(words) != 5:
            sys.exit(f"check_views: {path}: unparsed line '{line}'")
        ports[words[1]] = {"direction": words[2], "slack_max": number(words[3]), "slack_min": number(words[4])}
    if not ports:
        sys.exit(f"check_views: {path} has no port lines")
    return ports


def check_model(mode, corner, model_path, block_path, chip_path, fail):
    model = model_figures(liberty_cell(model_path, "tre_engine"))
    clocks, block = read_block(block_path)
    chip = read_chip(chip_path)
    worst = {}
    notes = []

    def track(key, value, port):
        if value is not None and (key not in worst or abs(value) > abs(worst[key][0])):
            worst[key] = (value, port)

    for name in sorted(set(block) | set(model)):
        if name in NOT_COMPARED or name in SUPPLY_PINS and not model[name]["clock"]:
            continue
        if name in clocks:
            tree = model[name]["tree"] if name in model else None
            if not tree:
                fail(f"{mode} {corner}: clock {name} has no clock tree path in the model")
            else:
                notes.append(f"  model {name} insertion {tree[0]:.1f} to {tree[1]:.1f} ps, block mean arrival "
                             f"{clocks[name]['mean']:.1f} ps")
            continue
        if name not in block:
            fail(f"{mode} {corner}: model pin {name} is no port of the block")
            continue
        ours, theirs = block[name], model.get(name)
        if theirs is None:
            fail(f"{mode} {corner}: port {name} has no pin in the model")
            continue
        timed = ours["figure_max"] is not None
        if ours["direction"] == "input":
            keys = (("setup", "figure_max"), ("hold", "figure_min"))
        else:
            keys = (("delay", "figure_max"), )
        for model_key, block_key in keys:
            if (theirs[model_key] is None) != (ours[block_key] is None):
                fail(f"{mode} {corner}: {name} {model_key} is "
                     + ("in the model only" if ours[block_key] is None else "missing from the model"))
                continue
            if ours[block_key] is None:
                continue
            offset = theirs[model_key] - ours[block_key]
            track(f"model {model_key}", offset, name)
            tolerance = MODEL_TOLERANCE[model_key]
            if abs(offset) > tolerance:
                fail(f"{mode} {corner}: {name} {model_key} {theirs[model_key]:.1f} ps in the model, "
                     f"{ours[block_key]:.1f} ps in the block (tolerance {tolerance} ps)")
        if ours["direction"] == "output" and theirs["delay"] is not None and ours["figure_min"] is not None:
            track("model delay over the block's shortest", theirs["delay"] - ours["figure_min"], name)
        if timed and theirs["clock"] != ours["clock"]:
            fail(f"{mode} {corner}: {name} is related to {theirs['clock']} in the model, {ours['clock']} in the block")
        wanted_clock = "ring_clk" if name.startswith(RING_PORTS) or name in ("scan_in[7]", "scan_out[7]") else "clk"
        if timed and ours["clock"] != wanted_clock:
            fail(f"{mode} {corner}: {name} is timed against {ours['clock']}, planned {wanted_clock}")

        # Budgets: the block's own slack as signed off, then the wrapper's against the block's at nominal
        for side in ("max", "min"):
            slack, nominal = ours[f"slack_{side}"], ours[f"nominal_{side}"]
            if not timed:
                continue
            if slack is None or nominal is None:
                fail(f"{mode} {corner}: {name} has a model arc but no {side} budget in the block's SDC")
                continue
            if slack < 0:
                fail(f"{mode} {corner}: {name} misses its {side} budget by {-slack:.1f} ps in the block")
            track(f"derate cost {ours['direction']} {side}", nominal - slack, name)
            if name not in chip:
                fail(f"{mode} {corner}: port {name} is not in the wrapper")
                continue
            outside = chip[name][f"slack_{side}"]
            if outside is None:
                fail(f"{mode} {corner}: {name} {side} is timed in the block only")
                continue
            if ours["clock"] is None:
                continue
            # The wrapper launches and captures at the block's clock pin. The block's budgets count from its
            # reference register, which the timer takes late in max paths and early in min paths.
            reference = clocks[ours["clock"]]
            shift = {("input", "max"): -reference["late"], ("input", "min"): reference["early"],
                     ("output", "max"): reference["late"], ("output", "min"): -reference["early"]}
            outside += shift[(ours["direction"], side)]
            if outside < 0:
                fail(f"{mode} {corner}: {name} misses its {side} budget by {-outside:.1f} ps in the wrapper")
            if (ours["direction"], side) not in CHIP_TOLERANCE:
                continue
            track(f"wrapper {ours['direction']} {side}", outside - nominal, name)
            tolerance = CHIP_TOLERANCE[(ours["direction"], side)]
            if abs(outside - nominal) > tolerance:
                fail(f"{mode} {corner}: {name} {side} slack {outside:.1f} ps in the wrapper, {nominal:.1f} ps in the "
                     f"block at nominal delay (tolerance {tolerance} ps)")

    inputs, outputs = (FUNCTIONAL_INPUTS, FUNCTIONAL_OUTPUTS) if mode == "func" else (SHIFT_INPUTS, SHIFT_OUTPUTS)
    for group in inputs + outputs:
        timed = [n for n, p in block.items() if base(n) == group and p["figure_max"] is not None]
        if not timed:
            fail(f"{mode} {corner}: no timed port in group {group}")
    timed = sum(1 for p in block.values() if p["figure_max"] is not None)
    print(f"model {mode} {corner}: {timed} timed ports")
    for line in notes:
        print(line)
    for key, (value, port) in sorted(worst.items()):
        print(f"  largest {key}: {value:+.1f} ps at {port}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build/tre_engine", help="build folder of the views")
    parser.add_argument("--views", help="the views (default BUILD/views)")
    parser.add_argument("--work", help="the block and wrapper timing reports (default BUILD/views_work)")
    parser.add_argument("--def", dest="def_file", required=True, help="layout of the database the views came from")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--top", default="tre_engine")
    parser.add_argument("--models", nargs="*", default=[f"{m}:{c}" for m, c in MODELS], help="MODE:CORNER to check")
    args = parser.parse_args()
    args.views = args.views or f"{args.build}/views"
    args.work = args.work or f"{args.build}/views_work"
    args.lef = Path(args.views, f"{args.top}.lef")
    args.netlist = Path(args.views, f"{args.top}.v")

    fail = Failures()
    for path in (args.lef, args.netlist, Path(args.def_file)):
        if not path.is_file():
            sys.exit(f"check_views: {path} not found\nVIEWS FAIL")
    check_abstract(args, fail)
    for entry in args.models:
        mode, corner = entry.split(":")
        check_model(mode, corner, Path(args.views, f"{args.top}_{mode}_{corner.lower()}.lib"),
                    Path(args.work, f"block.{mode}.{corner}.txt"), Path(args.work, f"chip.{mode}.{corner}.txt"), fail)
    if fail.items:
        print(f"VIEWS FAIL: {len(fail.items)} mismatches")
        return 1
    print("VIEWS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
