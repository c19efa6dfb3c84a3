#!/usr/bin/env bash
# ORFS synthesis of tre_engine; leaves build/tre_engine/synth.v and its cell count
set -euo pipefail

work=$PWD/build/tre_engine/orfs
results=$work/results/asap7/tre_engine/base
orfs=(make -f "$FLOW_HOME/Makefile" DESIGN_CONFIG="$PWD/flow/synth.mk" WORK_HOME="$work"
      NUM_CORES=4 TMPDIR=/tmp
      DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*")
[ -n "${TRE_RTL:-}" ] && orfs+=(TRE_RTL="$(realpath $TRE_RTL)")

# the ORFS make rules go by file dates, so start synthesis afresh
"${orfs[@]}" clean_synth
"${orfs[@]}" "$results/1_2_yosys.v"

cp "$results/1_2_yosys.v" build/tre_engine/synth.v
cp "$work/reports/asap7/tre_engine/base/synth_stat.txt" build/tre_engine/synth_stat.txt
grep -E "cells|Chip area" build/tre_engine/synth_stat.txt | tail -4
python3 flow/vt_report.py build/tre_engine/synth.v | tee build/tre_engine/synth_vt.txt
