#!/usr/bin/env bash
# Timing ECO: sizing and buffering in one session, then detailed routing in sessions of its own
set -euo pipefail
folder=${TRE_ECO_DIR:-build/tre_engine}

openroad -no_init -exit -threads 8 flow/eco.tcl

# A pin without access point stops the router, also on nets that the ECO left alone. Its cell's nets
# then lose their wires too, and routing starts again from the edited database.
strip=$folder/eco_strip.txt
: > "$strip"
# A stopped attempt's log stays in its own file, since the stage fails on any error line in its output.
for attempt in 1 2 3 4; do
  log=$folder/eco_route_$attempt.log
  if TRE_ECO_STRIP=$strip openroad -no_init -exit -threads 8 flow/eco_route.tcl > "$log" 2>&1; then
    cat "$log"
    exit 0
  fi
  pins=$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$log")
  if [ -z "$pins" ] || [ "$attempt" = 4 ]; then
    cat "$log"
    exit 1
  fi
  for pin in $pins; do
    echo "${pin%/*}" >> "$strip"
  done
  echo "eco: attempt $attempt stopped on $(echo "$pins" | wc -l) pins without access point, log $log:"
  echo "$pins" | sed 's/^/eco:   /'
done
