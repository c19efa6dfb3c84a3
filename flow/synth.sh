#!/usr/bin/env bash
# ORFS synthesis of tre_engine; leaves synth.v and its cell count in build/tre_engine
set -euo pipefail

# Another output folder, for an ECO's RTL
out=$PWD/${TRE_SYNTH_OUT:-build/tre_engine}
work=$out/orfs
results=$work/results/asap7/tre_engine/base
orfs=(make -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$PWD/flow/synth.mk" WORK_HOME="$work"
      NUM_CORES=4 TMPDIR=/tmp
      DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*")
# realpath gives one file a line, and make takes the newlines into the file names
[ -n "${TRE_RTL:-}" ] && orfs+=(TRE_RTL="$(realpath $TRE_RTL | tr '\n' ' ')")

# the ORFS make rules go by file dates, so start synthesis afresh
"${orfs[@]}" clean_synth
"${orfs[@]}" "$results/1_2_yosys.v"

cp "$results/1_2_yosys.v" "$out/synth.v"
cp "$work/reports/asap7/tre_engine/base/synth_stat.txt" "$out/synth_stat.txt"
grep -E "cells|Chip area" "$out/synth_stat.txt" | tail -4
python3 flow/vt_report.py "$out/synth.v" | tee "$out/synth_vt.txt"
