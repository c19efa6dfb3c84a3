#!/usr/bin/env bash
# Synthesize one small case as flow/synth.sh does, link it into a database and run the rtl check.
# Usage, from the repository root: tests/cases/rtl_pairing/run_case.sh CASE [swap|layout]
set -euo pipefail

name=$1
swap=${2:-}
cases=tests/cases/rtl_pairing
top=$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['top'])" $cases/$name.json)
rtl=$(python3 -c "import json, sys; import os; print(' '.join(os.path.abspath(f) for f in json.load(open(sys.argv[1]))['files']))" $cases/$name.json)
out=build/rtl_pairing/$name
rm -rf "$out"
mkdir -p "$out"

# ORFS synthesis with the project's settings and naming script
work=$PWD/$out/orfs
make -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$PWD/flow/synth.mk" WORK_HOME="$work" \
  DESIGN_NAME="$top" DESIGN_NICKNAME="$top" SDC_FILE="$PWD/$cases/pair.sdc" \
  TRE_RTL="$rtl" NUM_CORES=4 TMPDIR=/tmp \
  DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*" \
  "$work/results/asap7/$top/base/1_2_yosys.v" > "$out/synth.log" 2>&1
cp "$work/results/asap7/$top/base/1_2_yosys.v" "$out/synth.v"
grep -h "synth_names:" "$out/synth.log" || true

# Database for the check, with the scan swap of flow/scan_swap.tcl if asked
TRE_TOP=$top TRE_OUT=$out TRE_SWAP=$swap openroad -exit -no_init -threads 4 $cases/link_case.tcl \
  > "$out/link.log" 2>&1
grep -h "link_case:" "$out/link.log"

signoff run $cases/pairing.toml -D case="$name" --only rtl --out "build/signoff/pair_$name${swap:+_$swap}" \
  | tee "$out/signoff.log" | tail -20
