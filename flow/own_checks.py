#!/usr/bin/env python3
"""Run the project's own sign-off scripts on the built design and judge them against signoff/pending."""

import argparse
import subprocess
import sys
import time
from pathlib import Path

BUILD = "build/tre_engine"
STAGE_NETLISTS = ["synth.v", "3_scan.v", "4b_stitch.v", "4_place.v", "5_cts.v", "6b_route.v", "6c_eco.v", "final.v"]

# key: command
CHECKS = {
    "vt": None,
    "scan_shift": ["python3", "flow/scan_shift_check.py", f"{BUILD}/final.v", "--chains", "8",
                   "--report", f"{BUILD}/own/scan_shift.txt"],
    "reset_x": ["python3", "flow/reset_x_check.py", "--report", f"{BUILD}/own/reset_x.txt"],
    "floorplan": ["python3", "flow/check_floorplan.py", f"{BUILD}/final.def", "--netlist", f"{BUILD}/synth.v",
                  "--report", f"{BUILD}/own/floorplan.txt"],
}
for corner in ("slow", "fast"):
    CHECKS[f"clock_tree_{corner}"] = ["env", f"TRE_CLOCK_CORNER={corner}", f"TRE_CLOCK_REPORT={BUILD}/own/clock_tree_{corner}.txt",
                                      "openroad", "-no_init", "-exit", "-threads", "4", "flow/clock_check.tcl"]


def pending_keys(path):
    keys = {}
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        key, _, reason = line.strip().partition(" ")
        if ":" not in key:
            keys[key] = reason.strip()
    return keys


def run(key, command, log):
    start = time.time()
    with open(log, "w") as out:
        try:
            code = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=3600).returncode
        except (OSError, subprocess.TimeoutExpired) as error:
            out.write(f"\n{key}: could not run: {error}\n")
            code = 1
    return code, time.time() - start


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--only", nargs="*", help="keys to run")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    Path(f"{BUILD}/own").mkdir(parents=True, exist_ok=True)
    open_items = pending_keys(args.pending)
    verdicts = {}
    for key, command in CHECKS.items():
        if args.only and key not in args.only:
            continue
        log = f"{BUILD}/own/{key}.log"
        if key == "vt":
            code = 0
            with open(log, "w") as out:
                for netlist in STAGE_NETLISTS:
                    result = subprocess.run(["python3", "flow/vt_report.py", f"{BUILD}/{netlist}"],
                                            stdout=out, stderr=subprocess.STDOUT)
                    code |= result.returncode
            seconds = 0.0
        else:
            code, seconds = run(key, command, log)
        passed = code == 0
        if passed and key in open_items:
            verdict = "FAIL (passes, but signoff/pending still lists it)"
        elif passed:
            verdict = "PASS"
        elif key in open_items:
            verdict = f"OPEN ({open_items[key]})"
        else:
            verdict = "FAIL"
        verdicts[key] = verdict
        print(f"{key:12s} {verdict}  [{seconds:.0f} s, {log}]")

    failed = [key for key, verdict in verdicts.items() if verdict.startswith("FAIL")]
    opened = [key for key, verdict in verdicts.items() if verdict.startswith("OPEN")]
    print("OWN CHECKS " + ("FAIL" if failed else "OPEN" if opened else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
