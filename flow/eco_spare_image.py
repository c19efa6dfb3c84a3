# Picture of an ECO: the placement with only the touched nets' wiring, in a window of 28 x 19 um
# centred on the cells of the map (the spares used, or the new cells), or round all of them with
# -rd extent=cells.
# klayout -zz -r flow/eco_spare_image.py -rd def_file=DEF -rd touched=LIST -rd spare_map=MAP -rd png_file=PNG
#   [-rd width=PIXELS] [-rd extent=cells]
import os
import sys

import pya

lefs = ["build/tech/lef/asap7_tech_1x_201209.lef", "build/tech/lef/asap7sc7p5t_28_L_1x_220121a.lef",
        "build/tech/lef/asap7sc7p5t_28_R_1x_220121a.lef", "build/tech/lef/fakeregfile_128x64.lef"]


def fail(message):
    print(f"eco_spare_image: ERROR {message}")
    sys.exit(1)


with open(touched) as handle:
    names = {line.strip().replace("\\", "") for line in handle if line.strip()}
if not names:
    fail(f"{touched} names no net")

# A DEF of the components and the touched nets only, beside the PNG
lines = open(def_file).read().split("\n")
kept = []
section = None
entry = []
count = 0
current = False
for line in lines:
    words = line.split()
    if section is None and words[:1] in (["NETS"], ["SPECIALNETS"]):
        section = words[0]
        continue
    if section is not None:
        if words[:2] == ["END", section]:
            if section == "NETS":
                kept.append(f"NETS {count} ;")
                kept.extend(entry)
                kept.append("END NETS")
            section = None
            entry = []
            continue
        if section == "NETS":
            if words[:1] == ["-"]:
                current = words[1].replace("\\", "") in names
                if current:
                    count += 1
            if current:
                entry.append(line)
        continue
    kept.append(line)
if count != len(names):
    fail(f"{len(names) - count} touched nets not in {def_file}")
reduced = os.path.splitext(png_file)[0] + "_nets.def"
with open(reduced, "w") as handle:
    handle.write("\n".join(kept))

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.abspath(path) for path in lefs]
lefdef.read_lef_with_def = False
lefdef.produce_cell_outlines = True
lefdef.cell_outline_layer = "OUTLINE (200/0)"
lefdef.macro_resolution_mode = 1
# Cells as outlines only, so that the wiring shows
lefdef.produce_lef_pins = False
lefdef.produce_obstructions = False

view = pya.LayoutView()
view.load_layout(reduced, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# The window, centred on the spares of the map (columns x_um and y_um)
with open(spare_map) as handle:
    rows = [line.rstrip("\n").split("\t") for line in handle if line.strip()]
header = rows[0]
if "x_um" not in header or "y_um" not in header or len(rows) < 2:
    fail(f"{spare_map} has no spare positions")
xs = [float(row[header.index("x_um")]) for row in rows[1:]]
ys = [float(row[header.index("y_um")]) for row in rows[1:]]
x, y = sum(xs) / len(xs), sum(ys) / len(ys)
box = (x - 14, y - 9.45, x + 14, y + 9.45)
if globals().get("extent") == "cells":
    half_width = max((max(xs) - min(xs)) / 2 + 5, (max(ys) - min(ys)) / 2 / 0.675 + 5)
    x, y = (max(xs) + min(xs)) / 2, (max(ys) + min(ys)) / 2
    box = (x - half_width, y - half_width * 0.675, x + half_width, y + half_width * 0.675)
view.zoom_box(pya.DBox(*box))
width = int(globals().get("width", 1600))
view.save_image(png_file, width, round(width * 0.675))
print(f"eco_spare_image: wrote {png_file}, {count} nets, window {box[0]:.1f} {box[1]:.1f} {box[2]:.1f} {box[3]:.1f} um")
