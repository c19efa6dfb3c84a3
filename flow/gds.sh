#!/usr/bin/env bash
# Stream a DEF of the flow (the final one by default) to GDS with the platform's layer map; the register files stay empty abstracts
set -euo pipefail

# Another DEF and GDS, for the views of an earlier stage or the spare ECO's result
def=$(realpath "${TRE_GDS_DEF:-build/tre_engine/final.def}")
gds=$PWD/${TRE_GDS_OUT:-build/tre_engine/final.gds}
build=$(dirname "$def")
tech=$PWD/build/tech
platform=$tech/platform/asap7

# The technology file's LEF paths count from the DEF's folder
"${PYTHON_EXE:-/opt/eda/bin/python3}" "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$platform/KLayout/asap7.lyt" --output "$build/klayout.lyt" \
  --lef-files "$tech/lef/asap7_tech_1x_201209.lef" "$tech/lef/asap7sc7p5t_28_L_1x_220121a.lef" \
    "$tech/lef/asap7sc7p5t_28_R_1x_220121a.lef" "$tech/lef/fakeregfile_128x64.lef" \
  --reference-dir "$build"

GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=tre_engine \
  -rd in_def="$def" \
  -rd in_files="$tech/gds/asap7sc7p5t_28_L_220121a.gds $tech/gds/asap7sc7p5t_28_R_220121a.gds" \
  -rd seal_file="" -rd out_file="$gds" \
  -rd tech_file="$build/klayout.lyt" -rd layer_map="" \
  -r "$FLOW_HOME/util/def2stream.py" 2>&1 | tee "$build/gds_stream.log"

# Every via and cell of the DEF must come through
if grep -i "error\|could not\|not found" "$build/gds_stream.log"; then
  echo "gds: the stream reports missing views" >&2
  exit 1
fi
ls -l "$gds"
