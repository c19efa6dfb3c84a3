# Placement picture with each lane's units in their own colours:
# klayout -zz -r flow/unit_image.py -rd def_file=DEF -rd png_file=PNG [-rd report=TXT] [-rd width=PIXELS]
#
# Flip-flops and macros are named after their unit. Every other cell takes the unit of the nearest
# register or macro input that it feeds, found by a breadth-first walk back from those inputs.
import collections
import os
import re

import pya

lefs = ["build/tech/lef/asap7sc7p5t_28_L_1x_220121a.lef", "build/tech/lef/asap7sc7p5t_28_R_1x_220121a.lef",
        "build/tech/lef/fakeregfile_128x64.lef"]

# unit patterns, first match wins
units = [
    ("ack capture", r"\.ack_in\.", "#e6194b"),
    ("window and RTT update", r"\.(window_update|window_update_ahead|rtt|banks)\.", "#3cb44b"),
    ("grant", r"\.grant\.", "#ffe119"),
    ("pacing", r"\.pacing\.", "#f58231"),
    ("flags", r"\.flags\.", "#4363d8"),
    ("due set", r"\.due_set\.", "#911eb4"),
    ("calendar", r"\.calendar\.", "#42d4f4"),
    ("pop", r"\.lane_pop\.", "#f032e6"),
    ("lane pipeline", r"^lane_slice\[\d\]\.lane_unit\.", "#bfef45"),
    ("merge and formatter", r"^merge\.", "#800000"),
    ("commands", r"^commands\.", "#9a6324"),
    ("ring and registers", r"^(ring_node|ring_bridge|registers)\.", "#469990"),
    ("time base and resets", r"^(time_base|core_reset|ring_reset|core_reset_in_ring|ring_reset_in_core)\.", "#808000"),
]
other_colour = "#d0d0d0"


def read_lef(paths):
    sizes, outputs = {}, collections.defaultdict(set)
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin and words[1].startswith("OUTPUT"):
                outputs[macro].add(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = pin = None
    return sizes, outputs


def read_def(path):
    text = open(path).read()
    units_per_um = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units_per_um for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S).group(1)
    components = {}
    for record in section.split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", record, re.S)
        if found:
            name, master, x, y, orient = found.groups()
            components[name.replace("\\", "")] = (master, float(x) / units_per_um, float(y) / units_per_um, orient)
    section = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S).group(1)
    nets = []
    for record in section.split(";"):
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", record.split("+")[0])
        if pins:
            nets.append([(inst.replace("\\", ""), pin) for inst, pin in pins if inst != "PIN"])
    return die, components, nets


def unit_of(name):
    for index, (_, pattern, _) in enumerate(units):
        if re.search(pattern, name):
            return index
    return None


sizes, outputs = read_lef(lefs)
die, components, nets = read_def(def_file)
sequential = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG|fakeregfile)")

# drivers of each cell's inputs
drivers = collections.defaultdict(set)
for net in nets:
    source = [inst for inst, pin in net if inst in components and pin in outputs[components[inst][0]]]
    if len(source) != 1:
        continue
    for inst, pin in net:
        if inst in components and pin not in outputs[components[inst][0]]:
            drivers[inst].add(source[0])

# seeds: named registers and macros; walk back through logic
label = {}
queue = collections.deque()
for name, (master, _, _, _) in components.items():
    if sequential.match(master):
        unit = unit_of(name)
        if unit is not None:
            lane = re.match(r"^lane_slice\[(\d)\]", name)
            label[name] = (unit, lane.group(1) if lane else "-")
            queue.append(name)
while queue:
    name = queue.popleft()
    for source in drivers[name]:
        if source not in label and not sequential.match(components[source][0]):
            label[source] = label[name]
            queue.append(source)

# layout: one layer for each unit of each lane
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("units")
layer_of = {}
counts = collections.Counter()
for name, (master, x, y, orient) in components.items():
    if master not in sizes or master.startswith(("TAPCELL", "FILLER", "DECAP")):
        continue
    cell_width, cell_height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        cell_width, cell_height = cell_height, cell_width
    key = label.get(name, (None, "-"))
    counts[key] += 1
    if key not in layer_of:
        layer_of[key] = layout.layer(len(layer_of) + 1, 0)
    top.shapes(layer_of[key]).insert(pya.DBox(x, y, x + cell_width, y + cell_height))
outline = layout.layer(100, 0)
top.shapes(outline).insert(pya.DPath([pya.DPoint(die[0], die[1]), pya.DPoint(die[2], die[1]),
                                      pya.DPoint(die[2], die[3]), pya.DPoint(die[0], die[3]),
                                      pya.DPoint(die[0], die[1])], 0.3))

# legend on the right
legend = layout.layer(101, 0)
row = die[3] - 6
for index, (title, _, colour) in enumerate(units):
    key_layer = layout.layer(200 + index, 0)
    top.shapes(key_layer).insert(pya.DBox(die[2] + 4, row, die[2] + 10, row + 4))
    top.shapes(legend).insert(pya.DText(title, pya.DTrans(die[2] + 12, row + 0.5)))
    row -= 7

path = os.path.splitext(png_file)[0] + ".gds"
layout.write(path)
view = pya.LayoutView()
view.load_layout(path, True)
view.clear_layers()


def add_layer(layer, colour, lighter=False):
    node = pya.LayerPropertiesNode()
    node.source = f"{layer}/0"
    value = int(colour[1:], 16)
    if lighter:
        value = ((((value >> 16) + 255) // 2) << 16) | (((((value >> 8) & 255) + 255) // 2) << 8) | (((value & 255) + 255) // 2)
    node.fill_color = value
    node.frame_color = value
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)


for (unit, lane), layer in layer_of.items():
    colour = units[unit][2] if unit is not None else other_colour
    # lane 1 is drawn lighter, so the two lanes' copies of a unit can be told apart
    add_layer(layout.get_info(layer).layer, colour, lighter=(lane == "1"))
for index, (_, _, colour) in enumerate(units):
    add_layer(200 + index, colour)
add_layer(100, "#000000")
add_layer(101, "#000000")
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("default-text-size", "4")
view.set_config("text-font", "0")
view.max_hier()
view.zoom_box(pya.DBox(die[0] - 2, die[1] - 2, die[2] + 55, die[3] + 2))
width = int(globals().get("width", 1800))
height = round(width * (die[3] - die[1] + 4) / (die[2] - die[0] + 57))
print(f"unit_image: {width} x {height} pixels")
view.save_image(png_file, width, height)
os.remove(path)

# where each unit sits: centre of its cells and their spread
if globals().get("report"):
    with open(report, "w") as out:
        out.write("unit, lane, cells, centre x, centre y, x range (10-90%), y range (10-90%) um\n")
        spots = collections.defaultdict(list)
        for name, (master, x, y, _) in components.items():
            if name in label and master in sizes:
                unit, lane = label[name]
                spots[(units[unit][0], lane)].append((x, y))
        for (title, lane), points in sorted(spots.items()):
            xs, ys = sorted(p[0] for p in points), sorted(p[1] for p in points)
            low, high = len(xs) // 10, (len(xs) * 9) // 10
            out.write(f"{title}, {lane}, {len(points)}, {sum(xs) / len(xs):.1f}, {sum(ys) / len(ys):.1f}, "
                      f"{xs[low]:.1f}-{xs[high]:.1f}, {ys[low]:.1f}-{ys[high]:.1f}\n")
print(f"unit_image: wrote {png_file}, {sum(counts.values())} cells, {len(label)} with a unit")
