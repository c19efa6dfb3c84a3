#!/usr/bin/env python3
"""Run one flow stage when the content of its inputs has changed since its last good run."""

import argparse
import hashlib
import os
import re
import subprocess
import sys
import time
from pathlib import Path

# Lines that make a stage fail even when the tool exits 0: a constraint that matches nothing,
# and any tool error
FATAL = re.compile(r"^\[ERROR\b.*$|^Error:.*$|\bSTA-03[5-6]\d\b.*$|\bSTA-0471\b.*$", re.M)


def digest(inputs, command, variables):
    total = hashlib.sha256()
    for name in inputs:
        path = Path(name)
        if not path.is_file():
            sys.exit(f"run_stage: input {name} not found")
        total.update(name.encode() + b"\0" + hashlib.sha256(path.read_bytes()).digest())
    total.update("\0".join(command).encode())
    for name in variables:
        total.update(f"{name}={os.environ.get(name, '')}".encode())
    return total.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stage")
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("--env", nargs="*", default=[], help="environment variables that count as inputs")
    parser.add_argument("--log", required=True)
    if "--" not in sys.argv:
        sys.exit("run_stage: give the command after --")
    split = sys.argv.index("--")
    args = parser.parse_args(sys.argv[1:split])
    command = sys.argv[split + 1:]

    stamp = Path(args.log).with_suffix(".sha256")
    wanted = digest(args.inputs, command, args.env)
    if stamp.is_file() and stamp.read_text().strip() == wanted and all(Path(o).is_file() for o in args.outputs):
        print(f"{args.stage}: inputs unchanged, kept")
        return 0

    stamp.unlink(missing_ok=True)
    Path(args.log).parent.mkdir(parents=True, exist_ok=True)
    start = time.time()
    with open(args.log, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            sys.stdout.write(line)
        code = process.wait()
    seconds = time.time() - start
    text = Path(args.log).read_text(errors="replace")
    fatal = [match.group(0) for match in FATAL.finditer(text)]
    if code != 0 or fatal:
        reasons = f"exit {code}" if code else "; ".join(sorted(set(fatal))[:5])
        print(f"{args.stage}: FAILED ({reasons}) after {seconds:.0f} s, log {args.log}")
        return 1
    missing = [o for o in args.outputs if not Path(o).is_file()]
    if missing:
        print(f"{args.stage}: FAILED, no {' '.join(missing)}")
        return 1
    stamp.write_text(wanted + "\n")
    print(f"{args.stage}: done in {seconds:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
