#!/usr/bin/env python3
"""Write small hand-off views of tre_engine's ports, one good set and its faulty variants, for the views check.

The views carry the block's ports, outline, pins and a functional model at SS, with no cells. The block's own
timing report takes its figures from the model with a small offset, and its slacks from the wrapper's timing
of the good set (the 'block' step, run after the wrapper), so that the good set passes exactly when the
check reads every file the way it was written.
"""

import argparse
import re
import sys
from pathlib import Path

WIDTH, HEIGHT, MARGIN = 240.138, 161.73, 2.16
PITCH = 0.144

# Name, direction, width and planned edge, as the interface lists them
PORTS = [
    ("clk", "input", 1, "north"), ("ring_clk", "input", 1, "north"), ("rst_n", "input", 1, "north"),
    ("ring_rst_n", "input", 1, "north"), ("scan_en", "input", 1, "north"), ("test_mode", "input", 1, "north"),
    ("scan_in", "input", 8, "north"), ("scan_out", "output", 8, "north"),
    ("ack0_valid", "input", 1, "west"), ("ack0_ready", "output", 1, "west"), ("ack0_data", "input", 96, "west"),
    ("ack1_valid", "input", 1, "west"), ("ack1_ready", "output", 1, "west"), ("ack1_data", "input", 96, "west"),
    ("rel_valid", "output", 1, "east"), ("rel_data", "output", 96, "east"), ("timebase", "input", 32, "east"),
    ("cmd_valid", "input", 1, "north"), ("cmd_ready", "output", 1, "north"), ("cmd_data", "input", 64, "north"),
    ("ring_in_valid", "input", 1, "north"), ("ring_in_data", "input", 48, "north"),
    ("ring_out_valid", "output", 1, "north"), ("ring_out_data", "output", 48, "north"),
]

# Model figures (ps) by port group: setup and hold of inputs, clock to output at 5 fF of outputs
FIGURES = {
    "ack0_valid": (-110.0, 200.0), "ack0_data": (-116.0, 208.0), "ack1_valid": (-110.0, 200.0),
    "ack1_data": (-116.0, 208.0), "timebase": (-96.0, 182.0), "cmd_valid": (-90.0, 180.0), "cmd_data": (-90.0, 180.0),
    "ring_in_valid": (60.0, 6.0), "ring_in_data": (62.0, 5.0), "scan_in": (-65.0, 5.0),
    "ack0_ready": 510.0, "ack1_ready": 510.0, "cmd_ready": 508.0, "rel_valid": 458.0, "rel_data": 458.0,
    "ring_out_valid": 202.0, "ring_out_data": 202.0, "scan_out": 553.0,
}
UNTIMED = {"rst_n", "ring_rst_n", "scan_en", "test_mode"}
RING = ("ring_in_", "ring_out_", "ring_rst_n")
OFFSET = 1.5
DERATE_COST = 10.0
CASES = ("good", "bad_liberty", "bad_hold", "bad_edge", "bad_shift", "bad_missing", "bad_supply", "bad_report")
# Model arcs moved in the faulty models: port, arc and change (ps)
CHANGES = {"bad_liberty": ("ack0_data[5]", "setup_rising", -100.0), "bad_hold": ("timebase[3]", "hold_rising", 10.0)}
CLOCKS = "clock clk 1241.200 274.500 254.600 294.300\nclock ring_clk 10000.000 56.500 52.000 61.000\n"


def bits():
    for name, direction, width, edge in PORTS:
        for bit in range(width):
            yield (f"{name}[{bit}]" if width > 1 else name), name, direction, edge


def pin_rects():
    """Pin rectangles along their edges: ack0 in the south half of the west edge, ack1 in the north half."""
    counters = {"west0": 60.0, "west1": 100.0, "east": 30.0, "north": 30.0}
    rects = {}
    for bit, name, direction, edge in bits():
        if edge == "west":
            key = "west0" if name.startswith("ack0") else "west1"
            y = counters[key]
            counters[key] += PITCH
            rects[bit] = ("M4", (0.0, y, 0.084, y + 0.024))
        elif edge == "east":
            y = counters["east"]
            counters["east"] += PITCH
            rects[bit] = ("M4", (WIDTH - 0.084, y, WIDTH, y + 0.024))
        else:
            x = counters["north"]
            counters["north"] += PITCH
            rects[bit] = ("M5", (x, HEIGHT - 0.084, x + 0.024, HEIGHT))
    return rects


def write_lef(path, rects, drop=None, move=None, supply_layer="M9"):
    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "", "MACRO tre_engine",
             "  CLASS BLOCK ;", "  FOREIGN tre_engine 0 0 ;", f"  SIZE {WIDTH} BY {HEIGHT} ;"]
    for bit, name, direction, edge in bits():
        if bit == drop:
            continue
        layer, rect = move[1] if move and move[0] == bit else rects[bit]
        lines += [f"  PIN {bit}", f"    DIRECTION {direction.upper()} ;", "    USE SIGNAL ;", "    PORT",
                  f"      LAYER {layer} ;", "        RECT  {:.3f} {:.3f} {:.3f} {:.3f} ;".format(*rect), "    END",
                  f"  END {bit}"]
    for supply, use, x in (("VDD", "POWER", 10.0), ("VSS", "GROUND", 13.571)):
        lines += [f"  PIN {supply}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT",
                  f"      LAYER {supply_layer} ;", f"        RECT  {x} 2.151 {x + 2} 159.579 ;", "    END", f"  END {supply}"]
    lines.append("  OBS")
    for number in range(1, 8):
        lines += [f"    LAYER M{number} ;", f"     RECT  {MARGIN} {MARGIN} {WIDTH - MARGIN:.3f} {HEIGHT - MARGIN:.3f} ;"]
    for number in (8, 9):
        lines += [f"    LAYER M{number} ;", f"     RECT  0 2.137 {WIDTH} {HEIGHT} ;"]
    lines += ["  END", "END tre_engine", "END LIBRARY", ""]
    Path(path).write_text("\n".join(lines))


def write_def(path, rects):
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN tre_engine ;",
             "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {round(WIDTH * 1000)} {round(HEIGHT * 1000)} ) ;",
             f"PINS {len(rects)} ;"]
    for bit, name, direction, edge in bits():
        layer, (x0, y0, x1, y1) = rects[bit]
        cx, cy = round((x0 + x1) * 500), round((y0 + y1) * 500)
        half_x, half_y = round((x1 - x0) * 500), round((y1 - y0) * 500)
        lines.append(f"    - {bit} + NET {bit} + DIRECTION {direction.upper()} + USE SIGNAL\n"
                     f"      + PORT\n        + LAYER {layer} ( {-half_x} {-half_y} ) ( {half_x} {half_y} )\n"
                     f"        + PLACED ( {cx} {cy} ) N ;")
    lines += ["END PINS", "END DESIGN", ""]
    Path(path).write_text("\n".join(lines))


def write_netlist(path):
    names = ",\n    ".join(name for name, *_ in PORTS)
    lines = [f"module tre_engine ({names});"]
    for name, direction, width, edge in PORTS:
        lines.append(f" {direction} {'[' + str(width - 1) + ':0] ' if width > 1 else ''}{name};")
    lines += ["endmodule", ""]
    Path(path).write_text("\n".join(lines))


def write_liberty(path, changed=None):
    loads = "2.88000, 5.00000, 11.52000"
    lines = ["library (tre_engine_func_ss) {", '  time_unit : "1ps";', "  capacitive_load_unit (1,fF);",
             '  voltage_unit : "1v";', '  current_unit : "1mA";', "  delay_model : table_lookup;",
             "  lu_table_template(template_1) {", "    variable_1 : total_output_net_capacitance;",
             f'    index_1("{loads}");', "  }"]
    for name, direction, width, edge in PORTS:
        if width > 1:
            lines += [f'  type ("{name}") {{', "    base_type : array;", "    data_type : bit;", f"    bit_width : {width};",
                      f"    bit_from : {width - 1};", "    bit_to : 0;", "  }"]
    lines += ['  cell ("tre_engine") {', "    area : 23246.7;"]
    for name, direction, width, edge in PORTS:
        if width > 1:
            lines += [f'    bus("{name}") {{', f"      bus_type : {name};", f"      direction : {direction};"]
        for bit in range(width):
            lines += pin_group(f"{name}[{bit}]" if width > 1 else name, name, direction, changed)
        if width > 1:
            lines.append("    }")
    lines += ["  }", "}", ""]
    Path(path).write_text("\n".join(lines))


def pin_group(bit, name, direction, changed):
    lines = [f'    pin("{bit}") {{', f"      direction : {direction};"]
    if name in ("clk", "ring_clk"):
        lines += ["      clock : true;", "      capacitance : 20.0;"]
        for kind, value in (("min_clock_tree_path", 220.0), ("max_clock_tree_path", 310.0)):
            lines += ["      timing() {", "        timing_sense : positive_unate;", f"        timing_type : {kind};",
                      f'        cell_rise(scalar) {{ values("{value:.3f}"); }}',
                      f'        cell_fall(scalar) {{ values("{value + 5:.3f}"); }}', "      }"]
        return lines + ["    }"]
    lines.append("      capacitance : 1.3;")
    clock = "ring_clk" if name.startswith(RING) or bit in ("scan_in[7]", "scan_out[7]") else "clk"
    if name not in UNTIMED and direction == "input":
        setup, hold = FIGURES[name]
        for kind, value in (("hold_rising", hold), ("setup_rising", setup)):
            if changed and changed[:2] == (bit, kind):
                value += changed[2]
            lines += ["      timing() {", f'        related_pin : "{clock}";', f"        timing_type : {kind};",
                      f'        rise_constraint(scalar) {{ values("{value:.3f}"); }}',
                      f'        fall_constraint(scalar) {{ values("{value - 10:.3f}"); }}', "      }"]
    elif name not in UNTIMED:
        delay = FIGURES[name]
        values = f"{delay - 3.0:.3f}, {delay:.3f}, {delay + 9.0:.3f}"
        lines += ["      timing() {", f'        related_pin : "{clock}";', "        timing_type : rising_edge;"]
        for table in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
            row = values if table.startswith("cell") else "20.0, 30.0, 50.0"
            lines += [f"        {table}(template_1) {{", '          index_1("2.88000, 5.00000, 11.52000");',
                      f'          values("{row}");', "        }"]
        lines.append("      }")
    return lines + ["    }"]


def write_block(path, chip_path, short=False):
    """The block's own report: the model's figures moved by OFFSET, and the good wrapper's slacks, less
    DERATE_COST for the signed-off ones; with short, a port line cut off."""
    clocks = {}
    for line in CLOCKS.splitlines():
        words = line.split()
        clocks[words[1]] = (float(words[4]), float(words[5]))
    chip = {}
    for line in Path(chip_path).read_text().splitlines():
        words = line.split()
        if words and words[0] == "port":
            chip[words[1]] = words[3:5]
    lines = ["# views case", CLOCKS.rstrip()]
    for bit, name, direction, edge in bits():
        if name in ("clk", "ring_clk"):
            continue
        clock = "ring_clk" if name.startswith(RING) or bit in ("scan_in[7]", "scan_out[7]") else "clk"
        if name in UNTIMED:
            lines.append(f"port {bit} {direction} - - - - - - -")
            continue
        early, late = clocks[clock]
        if bit not in chip or "-" in chip[bit]:
            sys.exit(f"make_views_cases: the wrapper did not time {bit}")
        slack_max, slack_min = (float(v) for v in chip[bit])
        if direction == "input":
            setup, hold = FIGURES[name]
            figures = (setup + OFFSET, hold + OFFSET)
            slacks = (slack_max - late, slack_min + early)
        else:
            figures = (FIGURES[name] + OFFSET, FIGURES[name] - 40.0)
            slacks = (slack_max + late, slack_min - early)
        lines.append(f"port {bit} {direction} {clock} {figures[0]:.3f} {figures[1]:.3f} {slacks[0]:.3f} {slacks[1]:.3f} "
                     f"{slacks[0] - DERATE_COST:.3f} {slacks[1] - DERATE_COST:.3f}")
    if short:
        lines.append("port ack0_data[5] input clk -113.000")
    Path(path).write_text("\n".join(lines) + "\n")


def write_gds(folder):
    """A top with one drawn cell and the empty register file, and a copy with an empty inverter too."""
    import klayout.db as db

    for name, empty in (("gds_good.gds", ["fakeregfile_128x64"]), ("gds_hollow.gds", ["fakeregfile_128x64", "INVx1_ASAP7_75t_R"])):
        layout = db.Layout()
        layout.dbu = 0.00025
        top = layout.create_cell("tre_engine")
        drawn = layout.create_cell("BUFx2_ASAP7_75t_R")
        drawn.shapes(layout.layer(11, 0)).insert(db.Box(0, 0, 400, 1080))
        top.insert(db.CellInstArray(drawn.cell_index(), db.Trans(db.Point(0, 0))))
        for index, cell_name in enumerate(empty):
            cell = layout.create_cell(cell_name)
            top.insert(db.CellInstArray(cell.cell_index(), db.Trans(db.Point(2000 * (index + 1), 0))))
        layout.write(str(Path(folder, name)))
    print(f"make_views_cases: GDS cases written under {folder}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("step", choices=["views", "block", "gds"])
    parser.add_argument("folder")
    args = parser.parse_args()
    folder = Path(args.folder)
    if args.step == "gds":
        folder.mkdir(parents=True, exist_ok=True)
        write_gds(folder)
        return 0
    for name in CASES:
        Path(folder, name, "views").mkdir(parents=True, exist_ok=True)
        Path(folder, name, "work").mkdir(parents=True, exist_ok=True)

    rects = pin_rects()
    if args.step == "views":
        for name in CASES:
            views = Path(folder, name, "views")
            write_netlist(views / "tre_engine.v")
            write_def(Path(folder, name, "tre_engine.def"), rects)
            write_liberty(views / "tre_engine_func_ss.lib", changed=CHANGES.get(name))
        write_lef(Path(folder, "good", "views", "tre_engine.lef"), rects)
        write_lef(Path(folder, "bad_liberty", "views", "tre_engine.lef"), rects)
        write_lef(Path(folder, "bad_hold", "views", "tre_engine.lef"), rects)
        write_lef(Path(folder, "bad_report", "views", "tre_engine.lef"), rects)
        # rel_valid moved to the north edge, ack1_data[3] moved along its edge, and cmd_ready left out
        x = 200.0
        write_lef(Path(folder, "bad_edge", "views", "tre_engine.lef"), rects,
                  move=("rel_valid", ("M5", (x, HEIGHT - 0.084, x + 0.024, HEIGHT))))
        layer, rect = rects["ack1_data[3]"]
        write_lef(Path(folder, "bad_shift", "views", "tre_engine.lef"), rects,
                  move=("ack1_data[3]", (layer, (rect[0], rect[1] + 1.44, rect[2], rect[3] + 1.44))))
        write_lef(Path(folder, "bad_missing", "views", "tre_engine.lef"), rects, drop="cmd_ready")
        write_lef(Path(folder, "bad_supply", "views", "tre_engine.lef"), rects, supply_layer="M8")
        print(f"make_views_cases: views written under {folder}")
    else:
        good_chip = Path(folder, "good", "work", "chip.func.SS.txt")
        for name in CASES:
            write_block(Path(folder, name, "work", "block.func.SS.txt"), good_chip, short=name == "bad_report")
            if name not in ("good", "bad_liberty"):
                Path(folder, name, "work", "chip.func.SS.txt").write_text(good_chip.read_text())
        print(f"make_views_cases: block reports written under {folder}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
