#!/usr/bin/env python3
"""The flow's own checks must reject the bad inputs in tests/cases."""

import subprocess
import sys

CASES = [
    ("Vt report rejects an SLVT cell", ["flow/vt_report.py", "tests/cases/vt_slvt.v"], "VT FAIL"),
    ("floorplan check rejects a misplaced macro row and pin", ["flow/check_floorplan.py", "tests/cases/floorplan_bad.def"],
     "FLOORPLAN FAIL"),
]

failed = 0
for title, command, verdict in CASES:
    result = subprocess.run([sys.executable] + command, capture_output=True, text=True)
    output = result.stdout + result.stderr
    good = result.returncode == 1 and verdict in output
    failed += not good
    print(f"{'PASS' if good else 'FAIL'}: {title} (exit {result.returncode})")
    if not good:
        print(output)
sys.exit(1 if failed else 0)
