#!/usr/bin/env python3
"""Builds and runs the RTL benches in tests/ with Verilator; each run must end with its PASS line."""

import argparse
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MODELS = ["tb/models/fakeregfile_128x64.sv", "tb/models/ICGx1_ASAP7_75t_L.sv"]
RANDOM_STATE = ["+verilator+rand+reset+2"]

# Name, bench file, top module, extra Verilator options, and the runs. A run is its plusargs and, for a
# run that must fail, the line it must print.
BENCHES = [
    ("ring_reset_split", "tests/ring_reset_split_tb.sv", "ring_reset_split_tb", [], [([], None)]),
    ("ring_reset_delay", "tests/ring_reset_delay_tb.sv", "ring_reset_delay_tb", [], [([], None)]),
    ("lane_counters_one_lane", "tests/lane_counters_one_lane_tb.sv", "lane_counters_one_lane_tb", [], [([], None)]),
    ("calendar_power_up", "tests/calendar_power_up_tb.sv", "calendar_power_up_tb", ["--x-initial", "unique"],
     [(["+probe_assertion"], "Assertion failed in calendar_power_up_tb.probe")]
     + [(["+verilator+rand+reset+0"], None)]
     + [(RANDOM_STATE + [f"+verilator+seed+{seed}"], None) for seed in (1, 2, 3, 4, 5, 6, 7, 8)]),
]


def high_oom_score():
    # The router shares the machine, so the kernel must pick these first.
    with open("/proc/self/oom_score_adj", "w") as handle:
        handle.write("1000")


def run(command, log, timeout, cwd):
    """Exit code (None on a time-out), output and seconds. A time-out ends the command's own process group."""
    started = time.time()
    process = subprocess.Popen(command, cwd=cwd, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                               preexec_fn=high_oom_score, start_new_session=True)
    try:
        output, _ = process.communicate(timeout=timeout)
        code = process.returncode
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        output, _ = process.communicate()
        code = None
    log.write_text(output)
    return code, output, time.time() - started


def sources(rtl):
    design = json.loads((ROOT / "design.json").read_text())
    files = [rtl / Path(name).name for name in design["files"]]
    files += [ROOT / name for name in MODELS]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        raise FileNotFoundError(", ".join(missing))
    return [str(path) for path in files]


def judge(name, code, output, seconds, timeout):
    """The failure reason of one run, or None when it passed."""
    if code is None:
        return f"timed out after {timeout} s"
    fails = [line for line in output.splitlines() if line.startswith("FAIL") or "%Error" in line
             or "Assertion failed" in line]
    passes = [line for line in output.splitlines() if line.startswith(f"PASS {name}")]
    if fails:
        more = f" (and {len(fails) - 1} more FAIL or error lines)" if len(fails) > 1 else ""
        return fails[0].strip() + more
    if code != 0:
        return f"exit code {code}"
    if not passes:
        return f"no final 'PASS {name}' line"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", default=str(ROOT / "rtl"), help="folder of the RTL to test")
    parser.add_argument("--work", default=str(ROOT / "build/tests/rtl"))
    parser.add_argument("--only", nargs="*", help="bench names to run")
    parser.add_argument("--build-timeout", type=int, default=900)
    parser.add_argument("--run-timeout", type=int, default=120)
    args = parser.parse_args()

    failed = 0
    if not shutil.which("verilator"):
        print("FAIL rtl benches: verilator not found")
        return 1
    try:
        rtl_files = sources(Path(args.rtl).resolve())
    except FileNotFoundError as error:
        print(f"FAIL rtl benches: missing sources {error}")
        return 1

    selected = [bench for bench in BENCHES if not args.only or bench[0] in args.only]
    if args.only and len(selected) != len(args.only):
        print(f"FAIL rtl benches: unknown name in {args.only}")
        return 1
    for name, bench, top, options, runs in selected:
        work = Path(args.work).resolve() / name
        if work.exists():
            shutil.rmtree(work)
        work.mkdir(parents=True)
        command = ["verilator", "--binary", "--timing", "--assert", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "-j", "4", "--top-module", top, "--Mdir", str(work / "obj")] + options + rtl_files + [str(ROOT / bench)]
        code, output, seconds = run(command, work / "build.log", args.build_timeout, work)
        binary = work / "obj" / f"V{top}"
        if code != 0 or not binary.is_file():
            errors = [line for line in output.splitlines() if "%Error" in line]
            reason = errors[0] if errors else ("timed out" if code is None else f"exit code {code}")
            print(f"FAIL {name}: build failed, {reason} (see {work / 'build.log'})")
            failed += 1
            continue
        print(f"{name}: built in {seconds:.0f} s")
        for index, (plusargs, must_fail) in enumerate(runs):
            label = name + (" " + " ".join(plusargs) if plusargs else "")
            log = work / f"run{index}.log"
            code, output, seconds = run([str(binary)] + plusargs, log, args.run_timeout, work)
            reason = judge(name, code, output, seconds, args.run_timeout)
            if must_fail:
                line = next((line for line in output.splitlines() if must_fail in line), None)
                if code is None or code == 0 or not line:
                    print(f"FAIL {label}: this run must fail with '{must_fail}' ({seconds:.1f} s, see {log})")
                    failed += 1
                else:
                    print(f"PASS {label}: failed as it must, {line.strip()} ({seconds:.1f} s)")
            elif reason:
                print(f"{reason if reason.startswith('FAIL') else f'FAIL {label}: {reason}'} ({seconds:.1f} s, see {log})")
                failed += 1
            else:
                line = next(line for line in output.splitlines() if line.startswith(f"PASS {name}"))
                print(f"{line} ({' '.join(plusargs) + ', ' if plusargs else ''}{seconds:.1f} s)")
    print(f"RTL BENCHES {'FAIL' if failed else 'PASS'}: {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
