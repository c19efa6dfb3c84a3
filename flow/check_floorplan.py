#!/usr/bin/env python3
"""Hold a floorplanned or placed DEF and the flow settings to the floorplan targets."""

import argparse
import re
import sys
from pathlib import Path

ORIENT = {"N": "R0", "S": "R180", "W": "R90", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MXR90", "FE": "MYR90"}
TOLERANCE = 0.01


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", Path(path).read_text(), flags=re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    scale = lambda value: float(value) / units
    die = [scale(v) for v in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    rows = []
    for x, y, count_x, step_x in re.findall(
            r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\d+)\s+\d+", text, flags=re.M):
        rows.append((scale(x), scale(y), scale(x) + int(count_x) * scale(step_x)))
    components = []
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, flags=re.S | re.M)
    for entry in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, flags=re.S)
        if not match:
            continue
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", match.group(3))
        components.append({
            "name": match.group(1).replace("\\", ""), "master": match.group(2),
            "x": scale(place.group(2)) if place else None, "y": scale(place.group(3)) if place else None,
            "orient": ORIENT[place.group(4)] if place else None, "status": place.group(1) if place else "UNPLACED"})
    pins = []
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, flags=re.S | re.M)
    for entry in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)(.*)", entry, flags=re.S)
        if not match:
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)", match.group(2))
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(2))
        special = "+ SPECIAL" in match.group(2) or re.search(r"\+\s+USE\s+(POWER|GROUND)", match.group(2))
        pins.append({"name": match.group(1).replace("\\", ""), "layer": layer.group(1) if layer else None,
                     "x": scale(place.group(1)) if place else None, "y": scale(place.group(2)) if place else None,
                     "supply": bool(special)})
    blockages = []
    section = re.search(r"^BLOCKAGES\s+\d+\s*;(.*?)^END BLOCKAGES", text, flags=re.S | re.M)
    if section:
        for entry in section.group(1).split(";"):
            if "PLACEMENT" not in entry:
                continue
            rect = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            partial = re.search(r"\+\s+PARTIAL\s+([\d.]+)", entry)
            blockages.append({"box": [scale(v) for v in rect.groups()], "partial": float(partial.group(1)) if partial else None})
    return die, rows, components, pins, blockages


def netlist_area(path, sizes):
    text = Path(path).read_text(errors="replace")
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    masters = re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", text, flags=re.M)
    return sum(sizes[m][0] * sizes[m][1] for m in masters if m in sizes)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--lef", nargs="*", default=sorted(str(p) for p in Path("build/tech/lef").glob("*.lef")))
    parser.add_argument("--netlist", help="synthesized netlist that sized the core")
    parser.add_argument("--max-placed-utilization", type=float, default=0.70)
    parser.add_argument("--floorplan", action="store_true", help="cells may still be unplaced")
    parser.add_argument("--report")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    sizes = read_lef_sizes(args.lef)
    die, rows, components, pins, blockages = read_def(args.def_file)
    lines, failures = [], []
    note = lines.append
    fail = lambda message: failures.append(message)

    # Outline
    if not rows:
        fail("no rows in the DEF")
        rows = [(die[0], die[1], die[2])]
    core = [min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows),
            max(r[1] for r in rows) + sizes.get("TAPCELL_ASAP7_75t_L", (0, 0.27))[1]]
    width, height = core[2] - core[0], core[3] - core[1]
    aspect = width / height
    note(f"core {width:.3f} x {height:.3f} um, aspect {aspect:.3f}, die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um")
    if abs(aspect - float(settings["aspect_ratio"])) > TOLERANCE * float(settings["aspect_ratio"]):
        fail(f"core aspect {aspect:.3f}, target {settings['aspect_ratio']}")
    if "core_width" in settings and (abs(width - float(settings["core_width"])) > 0.001
                                     or abs(height - float(settings["core_height"])) > 0.001):
        fail(f"core {width:.3f} x {height:.3f} um, planned {settings['core_width']} x {settings['core_height']} um")

    # Utilization
    missing = sorted({c["master"] for c in components if c["master"] not in sizes})
    if missing:
        fail("no LEF size for " + " ".join(missing[:5]))
    area = lambda c: sizes[c["master"]][0] * sizes[c["master"]][1] if c["master"] in sizes else 0.0
    macros = [c for c in components if c["master"] == settings["macro_master"]]
    macro_area = sum(area(c) for c in macros)
    # Fill and decap cells are row fill, not logic: they are counted apart and left out of the utilization
    filler = lambda c: c["master"].startswith(("FILLER", "DECAP"))
    fill_area = sum(area(c) for c in components if filler(c))
    placed_area = sum(area(c) for c in components if not filler(c))
    core_area = width * height
    placed = placed_area / core_area
    note(f"placed utilization {100 * placed:.1f}% (cells, taps and macros over the core), ceiling {100 * args.max_placed_utilization:.0f}%")
    note(f"fill and decap {100 * fill_area / core_area:.1f}% of the core, in "
         f"{sum(1 for c in components if filler(c))} cells, left out of the utilization")
    if placed > args.max_placed_utilization:
        fail(f"placed utilization {100 * placed:.1f}% above {100 * args.max_placed_utilization:.0f}%")
    if args.netlist:
        sized = netlist_area(args.netlist, sizes) / core_area
        # 54% is the figure that fixed the outline at RTL freeze. The outline is held above, so a later
        # netlist only reports its own utilization against it; the placed ceiling bounds its growth.
        note(f"synthesized utilization {100 * sized:.1f}%, against {100 * float(settings['utilization']):.0f}% at RTL freeze")
    # Spare cells count as placed cells; each must stay fixed on the site that the placement stage gave it
    spares = [c for c in components if c["name"].startswith("spare_")]
    if spares:
        middle_y = (core[1] + core[3]) / 2
        south = sum(1 for c in spares if c["y"] is not None and c["y"] < middle_y)
        note(f"{len(spares)} spare cells, {sum(area(c) for c in spares):.1f} um2 "
             f"({100 * sum(area(c) for c in spares) / core_area:.2f}% of the core), lane 0 {south}, lane 1 {len(spares) - south}")
        loose = [c["name"] for c in spares if c["status"] not in ("FIXED", "FIRM")]
        if loose:
            fail(f"{len(loose)} spare cells not fixed, such as {loose[0]}")
    unplaced = [c["name"] for c in components if c["status"] == "UNPLACED"]
    if unplaced and not args.floorplan:
        fail(f"{len(unplaced)} instances unplaced, such as {unplaced[0]}")
    taps = sum(1 for c in components if c["master"].startswith("TAPCELL"))
    note(f"{taps} tap cells")
    if not taps:
        fail("no tap cells")

    # Macros: rows along the south (lane 0) and north (lane 1) core edges from the west corner
    note(f"{len(macros)} macros, {macro_area:.1f} um2")
    if len(macros) not in (5, 10):
        fail(f"{len(macros)} macros, expected 5 per lane")
    channel = float(settings["macro_channel"])
    halo = float(settings["macro_halo"])
    lanes = {}
    for macro in macros:
        lane = re.search(r"lane_slice\[(\d)\]", macro["name"])
        if not lane:
            fail(f"macro {macro['name']} belongs to no lane")
            continue
        lanes.setdefault(int(lane.group(1)), []).append(macro)
        calendar = "calendar" in macro["name"]
        wanted = settings["calendar_orientation"] if calendar else settings["state_orientation"]
        if macro["orient"] != wanted:
            fail(f"macro {macro['name']} is {macro['orient']}, planned {wanted}")
        if macro["status"] not in ("FIXED", "FIRM", "COVER"):
            fail(f"macro {macro['name']} is not fixed")
    for lane, row in sorted(lanes.items()):
        row.sort(key=lambda m: m["x"])
        macro_width, macro_height = sizes[settings["macro_master"]]
        for macro in row:
            top = macro["y"] + macro_height
            if lane == 0 and abs(macro["y"] - core[1]) > 1e-3:
                fail(f"lane 0 macro {macro['name']} is not on the south core edge")
            if lane == 1 and not 0 <= core[3] - top < 2.16 + 1e-3:
                fail(f"lane 1 macro {macro['name']} is not on the north core edge")
        if abs(row[0]["x"] - core[0]) > 1e-3:
            fail(f"lane {lane} row does not start at the west core edge")
        if "calendar" not in row[-1]["name"]:
            fail(f"lane {lane} calendar is not east of its state macros")
        for left, right in zip(row, row[1:]):
            gap = right["x"] - left["x"] - macro_width
            if gap < channel - 1e-3:
                fail(f"channel of {gap:.2f} um between {left['name']} and {right['name']}, planned {channel}")
        east_gap = core[2] - row[-1]["x"] - macro_width
        if 1e-3 < east_gap < channel:
            fail(f"lane {lane} calendar leaves {east_gap:.2f} um to the east core edge")
        note(f"lane {lane}: " + ", ".join(f"{m['name'].split('.')[-2]} {m['orient']} at ({m['x']:.2f}, {m['y']:.2f})" for m in row))

    # Keep-outs: a hard halo round every macro, and no partial blockage, which the detailed placer
    # treats as a hard limit that global placement does not see
    for macro in macros:
        macro_width, macro_height = sizes[settings["macro_master"]]
        wanted = [max(macro["x"] - halo, core[0]), max(macro["y"] - halo, core[1]),
                  min(macro["x"] + macro_width + halo, core[2]), min(macro["y"] + macro_height + halo, core[3])]
        hard = [b for b in blockages if b["partial"] is None
                and all(abs(a - w) < 1e-3 for a, w in zip(b["box"], wanted))]
        if not hard:
            fail(f"macro {macro['name']} has no {halo} um halo")
    partial = [b for b in blockages if b["partial"] is not None]
    if partial:
        fail(f"{len(partial)} partial blockages, such as one at {partial[0]['box']}")

    # Pins by edge
    middle = (die[1] + die[3]) / 2
    sides = {"west": lambda p: abs(p["x"] - die[0]) < 0.5, "east": lambda p: abs(p["x"] - die[2]) < 0.5,
             "north": lambda p: abs(p["y"] - die[3]) < 0.5, "south": lambda p: abs(p["y"] - die[1]) < 0.5}
    pin_layers = {settings["pin_layer_horizontal"], settings["pin_layer_vertical"]}
    counts = {}
    for pin in pins:
        if pin["supply"]:
            continue
        name = pin["name"]
        if pin["x"] is None:
            fail(f"pin {name} unplaced")
            continue
        if name.startswith("ack0_"):
            side, half = "west", lambda p: p["y"] < middle
        elif name.startswith("ack1_"):
            side, half = "west", lambda p: p["y"] > middle
        elif name.startswith(("rel_", "timebase")):
            side, half = "east", None
        else:
            side, half = "north", None
        if not sides[side](pin) or (half and not half(pin)):
            fail(f"pin {name} at ({pin['x']:.2f}, {pin['y']:.2f}) is off its planned edge ({side})")
        if pin["layer"] not in pin_layers:
            fail(f"pin {name} on {pin['layer']}")
        counts[side] = counts.get(side, 0) + 1
    note("pins: " + ", ".join(f"{side} {count}" for side, count in sorted(counts.items())))

    # Routing layers
    number = lambda layer: int(layer.lstrip("M"))
    for key in ("signal_layers", "clock_layers"):
        low, high = settings[key].split("-")
        if number(low) < 1 or number(high) > 7:
            fail(f"{key} {settings[key]} reaches beyond M1 to M7")
    if settings["supply_pin_layer"] != "M9":
        fail(f"supply pins on {settings['supply_pin_layer']}, planned M9")
    note(f"routing: signal {settings['signal_layers']}, clock {settings['clock_layers']}, supply pins {settings['supply_pin_layer']}")

    for line in lines:
        print(line)
    for message in failures:
        print(f"violation: {message}")
    verdict = f"FLOORPLAN {'FAIL' if failures else 'PASS'}: {len(failures)} violations"
    print(verdict)
    if args.report:
        Path(args.report).write_text("\n".join(lines + [f"violation: {m}" for m in failures] + [verdict]) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
