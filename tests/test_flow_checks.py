#!/usr/bin/env python3
"""The flow's own checks must pass the good inputs in tests/cases and reject the bad ones."""

import os
import subprocess
import sys
import tempfile
from pathlib import Path

SCAN = ["flow/scan_shift_check.py", "--chains", "2"]
SPLICE = ["flow/eco_spare_splice.py", "splice", "--patched", "tests/cases/eco_splice_patched.def", "--touched",
          "tests/cases/eco_splice_touched.txt", "--scratch"]
RESET = ["--top", "reset_case", "--controls", "cmd_ready", "ring_out_valid", "--data", "ring_out_data", "--count"]

# Title, command, expected exit code and verdict
CASES = [
    ("Vt report rejects an SLVT cell", ["flow/vt_report.py", "tests/cases/vt_slvt.v"], 1, "VT FAIL"),
    ("Vt report fails on a cell without a LEF area",
     ["flow/vt_report.py", "tests/cases/vt_slvt.v", "--lef", "build/tech/lef/fakeregfile_128x64.lef"], 1, "no LEF area for 3 masters"),
    ("Vt report fails on a stage netlist that is missing", ["flow/vt_report.py", "tests/cases/vt_slvt.v", "tests/cases/missing.v"],
     1, "tests/cases/missing.v not found"),
    ("model SDC derivation rejects an SDC without set_driving_cell",
     ["flow/model_sdc.py", "constraints/tre_engine.flow.sdc", "--out", "build/tests/model.flow.sdc"], 1,
     "has no set_driving_cell"),
    ("floorplan check rejects a misplaced macro row and pin", ["flow/check_floorplan.py", "tests/cases/floorplan_bad.def"],
     1, "FLOORPLAN FAIL"),
    ("floorplan check rejects a core crowded with logic", ["flow/check_floorplan.py", "tests/cases/floorplan_crowded.def"],
     1, "placed utilization 74.9% above 70%"),
    ("floorplan check leaves fill and decap out of the utilization",
     ["flow/check_floorplan.py", "tests/cases/floorplan_filled.def"], 1, "placed utilization 14.1%", "above 70%"),
    ("floorplan check rejects a spare cell that is not fixed",
     ["flow/check_floorplan.py", "tests/cases/floorplan_spare_loose.def"], 1, "1 spare cells not fixed"),
    ("scan check passes two sound chains", SCAN + ["tests/cases/scan_good.v", "--work", "build/tests/scan_good"],
     0, "SCAN SHIFT PASS"),
    ("scan check leaves a spare flop with its clock tied off the chains",
     SCAN + ["tests/cases/scan_spare.v", "--work", "build/tests/scan_spare"], 0, "1 spares with their clocks tied off"),
    ("scan check rejects a spare flop on a live clock",
     SCAN + ["tests/cases/scan_spare_clocked.v", "--work", "build/tests/scan_spare_clocked"], 1,
     "1 scan flops on no chain"),
    ("scan check rejects a broken chain", SCAN + ["tests/cases/scan_broken.v", "--work", "build/tests/scan_broken"],
     1, "SCAN SHIFT FAIL"),
    ("scan check rejects a chain through two clocks",
     SCAN + ["tests/cases/scan_two_clocks.v", "--work", "build/tests/scan_two_clocks"], 1, "SCAN SHIFT FAIL"),
    ("scan check rejects a chain that ends on a synchronizer's first stage",
     SCAN + ["tests/cases/scan_sync_end.v", "--work", "build/tests/scan_sync_end"], 1, "SCAN SHIFT FAIL"),
    ("scan check rejects a flop shared by two chain paths",
     SCAN + ["tests/cases/scan_fork.v", "--work", "build/tests/scan_fork"], 1, "SCAN SHIFT FAIL"),
    ("scan shift simulation rejects a clock gate closed in shift mode",
     SCAN + ["tests/cases/scan_gate_closed.v", "--work", "build/tests/scan_gate_closed"], 1, "bits wrong"),
    ("scan-path simulation passes two sound chains",
     SCAN + ["tests/cases/scan_good.v", "--scope", "scan-paths", "--work", "build/tests/scan_good_paths"],
     0, "SCAN SHIFT PASS"),
    ("scan-path simulation rejects a clock gate closed in shift mode",
     SCAN + ["tests/cases/scan_gate_closed.v", "--scope", "scan-paths", "--work", "build/tests/scan_gate_closed_paths"],
     1, "bits wrong"),
    ("scan check fails on a missing netlist", SCAN + ["tests/cases/missing.v"], 1, "SCAN SHIFT FAIL"),
    ("reset check passes a design whose control registers are reset",
     ["flow/reset_x_check.py", "tests/cases/reset_x_good.sv", "rtl/tre_reset_sync.sv"] + RESET
     + ["--work", "build/tests/reset_good"], 0, "RESET X PASS"),
    ("reset check rejects an unreset control register",
     ["flow/reset_x_check.py", "tests/cases/reset_x_unreset.sv", "rtl/tre_reset_sync.sv"] + RESET
     + ["--work", "build/tests/reset_unreset"], 1, "ring_out_valid is unknown"),
    ("spare ECO splice puts the touched nets' wiring and the router's new via into the patched DEF",
     SPLICE + ["tests/cases/eco_splice_scratch_good.def", "--out", "build/tests/eco_splice_good.def"], 0,
     "2 touched nets spliced, 0 held nets changed by the router spliced, 1 via definitions added"),
    ("spare ECO splice rejects a scratch DEF that routed a held net",
     SPLICE + ["tests/cases/eco_splice_scratch_extra.def", "--out", "build/tests/eco_splice_extra.def"], 1,
     "routed net held, which the ECO did not touch"),
    ("spare ECO splice takes the wiring of a held net that the router changed",
     SPLICE + ["tests/cases/eco_splice_scratch_extra.def", "--held", "tests/cases/eco_splice_held.txt",
               "--rerouted", "build/tests/eco_splice_held_rerouted.txt", "--out", "build/tests/eco_splice_held.def"], 0,
     "2 touched nets spliced, 1 held nets changed by the router spliced: held"),
    ("spare ECO splice rejects a held net that lost its wiring in the scratch session",
     SPLICE + ["tests/cases/eco_splice_scratch_good.def", "--held", "tests/cases/eco_splice_held.txt",
               "--out", "build/tests/eco_splice_held_lost.def"], 1,
     "held net held has no wiring in the scratch DEF"),
    ("spare ECO splice rejects a touched net joined to other pins",
     SPLICE + ["tests/cases/eco_splice_scratch_rewired.def", "--out", "build/tests/eco_splice_rewired.def"], 1,
     "net touched_a connects other pins"),
]


# Clock tree layouts of tests/cases/clock_tree.v: one compact placement and its faulty variants, and a
# crowded core. Cells start in a cluster and are legalized; a variant moves one register or the clock pin.
LAYOUT = """
read_lef build/tech/lef/asap7_tech_1x_201209.lef
read_lef build/tech/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_verilog tests/cases/clock_tree.v
link_design clock_tree_case
initialize_floorplan -die_area {{{die}}} -core_area {{{core}}} -site asap7sc7p5t
source build/tech/platform/asap7/openRoad/make_tracks.tcl
set block [ord::get_db_block]

set x {pin_x}
foreach name [lsort [lmap bterm [$block getBTerms] {{$bterm getName}}]] {{
  place_pin -pin_name $name -layer M5 -location [list $x {pin_y}] -pin_size {{0.048 0.5}} -force_to_die_boundary
  set x [expr {{$x + {pin_step}}}]
}}

set index 0
foreach inst [$block getInsts] {{
  set x [expr {{{cell_x} + ($index % 6) * 2.0}}]
  set y [expr {{{cell_y} + ($index / 6) * 1.08}}]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  incr index
}}
detailed_placement
check_placement
{variants}
"""

VARIANTS = """
write_db {folder}/good.odb

proc move_to {{name x}} {{
  set inst [[ord::get_db_block] findInst $name]
  set origin [$inst getLocation]
  $inst setLocation [ord::microns_to_dbu $x] [lindex $origin 1]
  detailed_placement
  return [list $inst {{*}}$origin]
}}
foreach {{variant name x}} {{skew stage_timebase_reg 300 offset rel_valid_reg 210}} {{
  lassign [move_to $name $x] inst x0 y0
  write_db {folder}/$variant.odb
  $inst setLocation $x0 $y0
}}

set spare [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R] spare_00_00_sdfh_r_1]
foreach pin {{CLK D SE SI}} {{ [$spare findITerm $pin] connect [[ord::get_db_block] findNet low] }}
$spare setLocation [ord::microns_to_dbu 40] [ord::microns_to_dbu 6]
$spare setPlacementStatus PLACED
detailed_placement
write_db {folder}/spare.odb
$spare rename loose_flop
write_db {folder}/unclocked.odb
odb::dbInst_destroy $spare

place_pin -pin_name clk -layer M5 -location {{590 20}} -pin_size {{0.048 0.5}} -force_to_die_boundary
write_db {folder}/insertion.odb
"""

# Parasitics of the ring clock net alone, written at run time
PARTIAL_SPEF = """*SPEF "IEEE 1481-1998"
*DESIGN "clock_tree_case"
*DATE ""
*VENDOR ""
*PROGRAM ""
*VERSION ""
*DESIGN_FLOW "NETLIST_TYPE_VERILOG"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 KOHM
*L_UNIT 1 UH

*D_NET ring_clock 2.0
*CONN
*I ring_clock_buffer:Y O
*I ring_in_valid_reg:CLK I
*I ring_in_data_reg:CLK I
*I ring_out_valid_reg:CLK I
*I ring_out_data_reg:CLK I
*CAP
1 ring_clock_buffer:Y 0.4
2 ring_in_valid_reg:CLK 0.4
3 ring_in_data_reg:CLK 0.4
4 ring_out_valid_reg:CLK 0.4
5 ring_out_data_reg:CLK 0.4
*RES
1 ring_clock_buffer:Y ring_in_valid_reg:CLK 0.1
2 ring_clock_buffer:Y ring_in_data_reg:CLK 0.1
3 ring_clock_buffer:Y ring_out_valid_reg:CLK 0.1
4 ring_clock_buffer:Y ring_out_data_reg:CLK 0.1
*END
"""


# The flow's constraint check on a small netlist, as the stages call it
CONSTRAINED = """
source flow/checks.tcl
read_lef build/tech/lef/asap7_tech_1x_201209.lef
read_lef build/tech/lef/asap7sc7p5t_28_L_1x_220121a.lef
foreach lib [glob build/tech/lib/asap7sc7p5t_*LVT_SS_nldm_*.lib] {{ read_liberty $lib }}
read_verilog {netlist}
link_design constrained_case
create_clock -name clk -period 1241.2 [get_ports clk]
set_input_delay -clock clk 0 [get_ports data_in]
set_output_delay -clock clk 0 [get_ports data_out]
check_constrained
"""


def constrained_check(folder, netlist):
    script = Path(folder, Path(netlist).stem + ".tcl")
    script.write_text(CONSTRAINED.format(netlist=netlist))
    return ["openroad", "-no_init", "-exit", str(script)]


# Views case: port registers with bracketed names, one behind a clock gate and one 170 um from its clock buffer
VIEWS_LAYOUT = """
read_lef build/tech/lef/asap7_tech_1x_201209.lef
read_lef build/tech/lef/asap7sc7p5t_28_R_1x_220121a.lef
foreach lib [lsort [glob build/tech/lib/asap7sc7p5t_*RVT_SS_nldm_*.lib]] { read_liberty $lib }
read_verilog tests/cases/views_paths.v
link_design tre_engine
initialize_floorplan -die_area {0 0 200 20} -core_area {2.16 2.16 197.84 17.82} -site asap7sc7p5t
source build/tech/platform/asap7/openRoad/make_tracks.tcl
set block [ord::get_db_block]

set x 10.0
foreach name [lsort [lmap bterm [$block getBTerms] {$bterm getName}]] {
  place_pin -pin_name $name -layer M5 -location [list $x 20] -pin_size {0.048 0.5} -force_to_die_boundary
  set x [expr {$x + 1.0}]
}

set places {tie_low 12 core_clock_buffer 14 ring_clock_buffer 16 enable_reg 18 counter_clock_buffer 22 scan_out_buffer 26
  ring_out_buffer 28}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set x [expr {[dict exists $places $name] ? [dict get $places $name] : ([string match *ring_node* $name] ? 186 : 20)}]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu 6.48]
  $inst setPlacementStatus PLACED
}
detailed_placement
check_placement

source build/tech/platform/asap7/setRC.tcl
estimate_parasitics -placement -spef_file $::env(TRE_VIEWS)/tre_engine.estimate.spef
write_db $::env(TRE_VIEWS_DB)
"""


def build_layouts(folder):
    sparse = LAYOUT.format(die="0 0 600 20", core="2.16 2.16 597.84 17.82", pin_x=10.0, pin_y=20, pin_step=1.0,
                           cell_x=12.0, cell_y=6.0, variants=VARIANTS.format(folder=folder))
    crowded = LAYOUT.format(die="0 0 17 5.13", core="2.16 2.16 14.85 2.97", pin_x=0.8, pin_y=5.13, pin_step=0.8,
                            cell_x=2.16, cell_y=2.16, variants=f"write_db {folder}/crowded.odb")
    for name, script in (("sparse", sparse), ("crowded", crowded)):
        Path(folder, f"{name}.tcl").write_text(script)
        result = subprocess.run(["openroad", "-no_init", "-exit", f"{folder}/{name}.tcl"], capture_output=True, text=True,
                                timeout=60)
        if result.returncode:
            print(result.stdout + result.stderr)
            raise RuntimeError(f"the {name} clock tree layout was not built")
    Path(folder, "partial.spef").write_text(PARTIAL_SPEF)


def clock_check(folder, layout, parasitics="estimate"):
    environment = {"TRE_CLOCK_DB": f"{folder}/{layout}.odb", "TRE_CLOCK_SPEF": parasitics,
                   "TRE_CLOCK_SDC": "tests/cases/clock_tree.sdc", "TRE_CLOCK_REPORT": f"{folder}/{layout}.txt"}
    return ["env"] + [f"{key}={value}" for key, value in environment.items()] + \
        ["openroad", "-no_init", "-exit", "-threads", "4", "flow/clock_check.tcl"]


def views_chip(case, report):
    """The views check's wrapper session on one case of tests/cases/make_views_cases.py."""
    environment = {"TRE_VIEWS": f"{case}/views", "TRE_VIEWS_WORK": f"{case}/work", "TRE_VIEWS_MODE": "func",
                   "TRE_VIEWS_CORNER": "SS", "TRE_VIEWS_REPORT": f"{case}/work/{report}"}
    return ["env"] + [f"{key}={value}" for key, value in environment.items()] + \
        ["openroad", "-no_init", "-exit", "flow/check_views_chip.tcl"]


def views_check(case, models="func:SS"):
    return [sys.executable, "flow/check_views.py", "--views", f"{case}/views", "--work", f"{case}/work",
            "--def", f"{case}/tre_engine.def", "--models", models]


def views_paths(folder):
    """The views check's block figures against write_timing_model's own on the views case; the misses."""
    case = Path(folder, "paths")
    Path(case, "views").mkdir(parents=True)
    Path(case, "work").mkdir()
    Path(case, "layout.tcl").write_text(VIEWS_LAYOUT)
    environment = dict(os.environ, TRE_VIEWS_SOURCE="final", TRE_VIEWS_DB=f"{case}/final.odb", TRE_VIEWS=f"{case}/views",
                       TRE_VIEWS_WORK=f"{case}/work", TRE_VIEWS_MODE="func", TRE_VIEWS_CORNER="SS",
                       TRE_VIEWS_REPORT=f"{case}/work/block.func.SS.txt")
    steps = [["openroad", "-no_init", "-exit", f"{case}/layout.tcl"],
             [sys.executable, "flow/model_sdc.py", "tests/cases/views_paths.sdc", "--out", f"{case}/work/model.func.sdc",
              "--drivers", f"{case}/work/model.func.drivers.sdc"],
             ["openroad", "-no_init", "-exit", "flow/timing_model.tcl"],
             ["openroad", "-no_init", "-exit", "flow/check_views.tcl"]]
    for step in steps:
        try:
            result = subprocess.run(step, capture_output=True, text=True, timeout=120, env=environment)
        except (OSError, subprocess.TimeoutExpired) as error:
            return [f"{' '.join(step)} could not run: {error}"]
        if result.returncode:
            return [f"{' '.join(step)} failed\n{result.stdout[-2000:]}{result.stderr[-2000:]}"]
    sys.path.insert(0, "flow")
    import check_views
    try:
        model = check_views.model_figures(check_views.liberty_cell(Path(case, "views", "tre_engine_func_ss.lib"),
                                                                   "tre_engine"))
        _, block = check_views.read_block(Path(case, "work", "block.func.SS.txt"))
    except SystemExit as error:
        return [str(error)]
    misses = []
    for port in ("scan_in[3]", "ring_in_data[35]"):
        for model_key, block_key in (("setup", "figure_max"), ("hold", "figure_min")):
            theirs = model.get(port, {}).get(model_key)
            ours = block.get(port, {}).get(block_key)
            # Both sides read the same path ends, so they must agree to the report's rounding
            if theirs is None or ours is None or abs(theirs - ours) > 0.1:
                misses.append(f"{port} {model_key} {theirs} ps in the model, {ours} ps in the block")
    return misses


def power_sources(def_file, out, check=False):
    return [sys.executable, "flow/power_sources.py", def_file, "--out", out] + (["--check"] if check else [])


def run(title, command, code, verdict, absent=None):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=60)
        output = result.stdout + result.stderr
        exit_code = result.returncode
    except (OSError, subprocess.TimeoutExpired) as error:
        output = f"could not run: {error}"
        exit_code = None
    good = exit_code == code and verdict in output and not (absent and absent in output)
    print(f"{'PASS' if good else 'FAIL'}: {title} (exit {exit_code})")
    if not good:
        print(output)
    return not good


failed = 0
for title, command, code, verdict, *absent in CASES:
    failed += run(title, [sys.executable] + command, code, verdict, *absent)

with tempfile.TemporaryDirectory() as folder:
    try:
        build_layouts(folder)
        built = True
    except (OSError, RuntimeError, subprocess.TimeoutExpired) as error:
        print(f"FAIL: clock tree layouts: {error}")
        failed += 1
        built = False
    if built:
        failed += run("clock check passes a compact tree", clock_check(folder, "good"), 0, "CLOCK TREE PASS")
        failed += run("clock check rejects a register far from its clock buffer", clock_check(folder, "skew"),
                      1, "MISS clk skew", absent="MISS clk port register")
        failed += run("clock check rejects a port register clocked late", clock_check(folder, "offset"),
                      1, "MISS clk port register rel_valid_reg", absent="MISS clk skew")
        failed += run("clock check rejects a clock pin far from the tree", clock_check(folder, "insertion"),
                      1, "MISS clk insertion", absent="MISS clk skew")
        failed += run("clock check rejects a crowded core", clock_check(folder, "crowded"), 1, "MISS utilization")
        failed += run("clock check leaves a spare flop with its clock tied off out", clock_check(folder, "spare"),
                      0, "1 spare flops with their clocks tied off")
        failed += run("clock check rejects an unclocked flop that is not a spare", clock_check(folder, "unclocked"),
                      1, "MISS loose_flop/CLK has 0 clocks")
        failed += run("clock check fails on a SPEF that leaves nets unannotated",
                      clock_check(folder, "good", f"{folder}/partial.spef"), 1, "loaded drivers unannotated")
        failed += run("clock check fails on a missing SPEF", clock_check(folder, "good", f"{folder}/missing.spef"),
                      1, "cannot read file")

    failed += run("constraint check passes a spare flop with its clock tied off",
                  constrained_check(folder, "tests/cases/constrained_spare.v"), 0, "1 spare flops with their clocks tied off")
    failed += run("constraint check rejects an unclocked flop that is not a spare",
                  constrained_check(folder, "tests/cases/constrained_unclocked.v"), 1, "unclocked, such as loose_flop/CLK")

    sources = f"{folder}/power_sources.toml"
    failed += run("power sources are written for M9 straps on two ports", power_sources("tests/cases/power_pins.def", sources),
                  0, "48 points written")
    failed += run("power sources check passes the file that its DEF gives",
                  power_sources("tests/cases/power_pins.def", sources, check=True), 0, "matches")
    failed += run("power sources check rejects a file made before a strap moved",
                  power_sources("tests/cases/power_pins_moved.def", sources, check=True), 1, "is not the one")
    failed += run("power sources reject a DEF without M9 supply pins",
                  power_sources("tests/cases/power_pins_m8.def", f"{folder}/m8.toml"), 1, "no M9 pin on VDD")
    # Hand-off views: a good set of tre_engine's ports and its faulty variants
    views = f"{folder}/views"
    prepared = True
    steps = [[sys.executable, "tests/cases/make_views_cases.py", "views", views]]
    for case in ("good", "bad_liberty", "bad_missing"):
        steps.append([sys.executable, "flow/model_sdc.py", "constraints/tre_engine.func.sdc",
                      "--out", f"{views}/{case}/work/model.func.sdc", "--drivers", f"{views}/{case}/work/model.func.drivers.sdc"])
    steps += [views_chip(f"{views}/good", "chip.func.SS.txt"), views_chip(f"{views}/bad_liberty", "chip.func.SS.txt"),
              [sys.executable, "tests/cases/make_views_cases.py", "block", views]]
    for step in steps:
        result = subprocess.run(step, capture_output=True, text=True, timeout=120)
        if result.returncode:
            print(f"FAIL: views cases not prepared at {' '.join(step[:4])}\n{result.stdout}{result.stderr}")
            failed += 1
            prepared = False
            break
    if prepared:
        failed += run("views check passes a consistent set", views_check(f"{views}/good"), 0, "VIEWS PASS")
        failed += run("views check rejects a model arc changed by 100 ps", views_check(f"{views}/bad_liberty"), 1,
                      "ack0_data[5] setup")
        failed += run("views check rejects a model hold changed by 10 ps", views_check(f"{views}/bad_hold"), 1,
                      "timebase[3] hold 192.0 ps in the model, 183.5 ps in the block")
        failed += run("views check rejects the wrapper's slack on a changed model arc",
                      views_check(f"{views}/bad_liberty"), 1, "ack0_data[5] max slack")
        failed += run("views check rejects a pin moved to another edge", views_check(f"{views}/bad_edge"), 1,
                      "pin rel_valid at (200.000, 161.646) is on edge north, planned east")
        failed += run("views check rejects a pin moved along its edge", views_check(f"{views}/bad_shift"), 1,
                      "pin ack1_data[3] in the abstract differs from the layout")
        failed += run("views check rejects a port left out of the abstract", views_check(f"{views}/bad_missing"), 1,
                      "port cmd_ready of the netlist has no pin in the abstract")
        failed += run("wrapper session rejects a model pin that the abstract lacks",
                      views_chip(f"{views}/bad_missing", "chip_bad.txt"), 1, "model pin cmd_ready is not in the abstract")
        failed += run("views check rejects supply pins on M8", views_check(f"{views}/bad_supply"), 1,
                      "supply pin VDD on M8")
        failed += run("views check fails on a cut-off line of the block's timing", views_check(f"{views}/bad_report"), 1,
                      "unparsed line")
        failed += run("views check fails on a missing timing model", views_check(f"{views}/good", "func:TT"), 1,
                      "tre_engine_func_tt.lib not found")

    # Block session against the model on a placed case
    misses = views_paths(folder)
    print(f"{'FAIL' if misses else 'PASS'}: views check times a port register behind a clock gate and a long clock wire "
          "as the model does")
    for line in misses:
        print(f"  {line}")
    failed += bool(misses)
    # GDS cell list, in the Python that carries the klayout module
    python = os.environ.get("PYTHON_EXE", "/opt/eda/bin/python3")
    result = subprocess.run([python, "tests/cases/make_views_cases.py", "gds", f"{folder}/gds"], capture_output=True,
                            text=True, timeout=60)
    if result.returncode:
        print(f"FAIL: GDS cases not written\n{result.stdout}{result.stderr}")
        failed += 1
    else:
        failed += run("GDS cell list passes a drawn cell beside the empty register file",
                      [python, "flow/gds_cells.py", f"{folder}/gds/gds_good.gds"], 0,
                      "the chip must fill fakeregfile_128x64 (1 placed)")
        failed += run("GDS cell list rejects an empty standard cell", [python, "flow/gds_cells.py", f"{folder}/gds/gds_hollow.gds"],
                      1, "GDS CELLS FAIL: 1 cells without layout, such as INVx1_ASAP7_75t_R")
sys.exit(1 if failed else 0)
