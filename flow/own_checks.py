#!/usr/bin/env python3
"""Run the project's own sign-off scripts on the built design and judge them against signoff/pending."""

import argparse
import subprocess
import sys
import time
from pathlib import Path

STAGE_NETLISTS = ["synth.v", "3_scan.v", "4b_stitch.v", "4_place.v", "5_cts.v", "6b_route.v", "6c_eco.v", "6d_vt.v", "final.v"]


# Checks by key, on the final database of a build folder
def own_checks(build, final, spef, rtl):
    own = f"{build}/own"
    checks = {
        "vt": None,
        "scan_shift": ["python3", "flow/scan_shift_check.py", f"{build}/{final}.v", "--chains", "8",
                       "--report", f"{own}/scan_shift.txt"],
        "reset_x": ["python3", "flow/reset_x_check.py", "--work", f"build/reset_x/{Path(build).name}",
                    "--report", f"{own}/reset_x.txt"] + (["--rtl", rtl] if rtl else []),
        "floorplan": ["python3", "flow/check_floorplan.py", f"{build}/{final}.def", "--netlist", f"{build}/synth.v",
                      "--report", f"{own}/floorplan.txt"],
    }
    for corner in ("slow", "fast"):
        checks[f"clock_tree_{corner}"] = ["env", f"TRE_CLOCK_DB={build}/{final}.odb", f"TRE_CLOCK_SPEF={spef}",
                                          f"TRE_CLOCK_CORNER={corner}", f"TRE_CLOCK_REPORT={own}/clock_tree_{corner}.txt",
                                          "openroad", "-no_init", "-exit", "-threads", "4", "flow/clock_check.tcl"]
    return checks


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
    parser.add_argument("--build", default="build/tre_engine", help="build folder of the database; reports go to BUILD/own")
    parser.add_argument("--final", default="final", help="name of the final database, DEF and netlist in BUILD")
    parser.add_argument("--spef", help="extracted parasitics of the final database (default BUILD/FINAL.spef)")
    parser.add_argument("--netlists", nargs="+", help="netlists of the Vt report (default the flow's stages in BUILD)")
    parser.add_argument("--rtl", help="RTL folder of the reset check (default the checkout's)")
    args = parser.parse_args()
    spef = args.spef or f"{args.build}/{args.final}.spef"
    netlists = args.netlists or [f"{args.build}/{name}" for name in STAGE_NETLISTS]

    Path(f"{args.build}/own").mkdir(parents=True, exist_ok=True)
    open_items = pending_keys(args.pending)
    verdicts = {}
    for key, command in own_checks(args.build, args.final, spef, args.rtl).items():
        if args.only and key not in args.only:
            continue
        log = f"{args.build}/own/{key}.log"
        if key == "vt":
            code = 0
            with open(log, "w") as out:
                for netlist in netlists:
                    result = subprocess.run(["python3", "flow/vt_report.py", netlist],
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
