#!/usr/bin/env python3
"""The flow's own checks must pass the good inputs in tests/cases and reject the bad ones."""

import subprocess
import sys

SCAN = ["flow/scan_shift_check.py", "--chains", "2"]
RESET = ["--top", "reset_case", "--controls", "cmd_ready", "ring_out_valid", "--data", "ring_out_data", "--count"]

# Title, command, expected exit code and verdict
CASES = [
    ("Vt report rejects an SLVT cell", ["flow/vt_report.py", "tests/cases/vt_slvt.v"], 1, "VT FAIL"),
    ("floorplan check rejects a misplaced macro row and pin", ["flow/check_floorplan.py", "tests/cases/floorplan_bad.def"],
     1, "FLOORPLAN FAIL"),
    ("scan check passes two sound chains", SCAN + ["tests/cases/scan_good.v", "--work", "build/tests/scan_good"],
     0, "SCAN SHIFT PASS"),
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
]

failed = 0
for title, command, code, verdict in CASES:
    result = subprocess.run([sys.executable] + command, capture_output=True, text=True)
    output = result.stdout + result.stderr
    good = result.returncode == code and verdict in output
    failed += not good
    print(f"{'PASS' if good else 'FAIL'}: {title} (exit {result.returncode})")
    if not good:
        print(output)
sys.exit(1 if failed else 0)
