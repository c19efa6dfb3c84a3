#!/usr/bin/env bash
# Detailed route of an ECO's touched nets in two scratch windows, the south half of the die first and
# the north half on its result, each spliced into the DEF that the next one reads
set -euo pipefail
out=$1
python=${PYTHON_EXE:-/opt/eda/bin/python3}

python3 flow/eco_route_parts.py "$out" --split-y 80865
start=$out/eco_spare_patched.def
for part in south north; do
  dir=$out/part_$part
  cp "$start" "$dir/eco_spare_patched.def"

  # A half whose inputs have not changed since its last good route keeps its result
  key=$(cat "$dir/eco_spare_patched.def" "$dir/eco_spare_touched.txt" "$dir/eco_spare_touched.guide" \
    flow/eco_spare_route.tcl flow/eco_spare_splice.py | sha256sum | cut -d' ' -f1)
  if [ -f "$dir/eco_spare.def" ] && [ "$(cat "$dir/route.sha256" 2>/dev/null)" = "$key" ]; then
    echo "eco_scratch_route: $part inputs unchanged, its route kept"
    start=$dir/eco_spare.def
    continue
  fi
  rm -f "$dir/route.sha256" "$dir/eco_spare.def"

  # What earlier attempts on the same touched nets and guides learned (pins without access point, held
  # nets to route again) is kept, so that a route run again starts where the last one stopped; an entry
  # that no longer applies is passed over by the route script
  learned=$(cat "$dir/eco_spare_touched.txt" "$dir/eco_spare_touched.guide" flow/eco_spare_route.tcl | sha256sum | cut -d' ' -f1)
  if [ "$(cat "$dir/learned.sha256" 2>/dev/null)" != "$learned" ]; then
    : > "$dir/eco_spare_hidden.txt"
    : > "$dir/eco_spare_release.txt"
    echo "$learned" > "$dir/learned.sha256"
  fi

  # Three failures are answered in the next attempt. A pin without access point stops the router, also
  # on a net that the ECO left alone; that net is then left out of the window like the far nets, and the
  # DRC check of the result judges the new wiring against it. A violation that the router cannot remove
  # between a routed net and a held one, such as a held wire over a pin that a touched net must reach
  # again, and a held net that the router moved beyond the window, release the held net, which is then
  # routed again round its old wiring with the window widened to take it. A stopped attempt's log stays
  # in its own file, since the stage fails on any error line.
  for attempt in 1 2 3 4; do
    log=$dir/eco_spare_route_$attempt.log
    if env TRE_SPARE_OUT="$dir" openroad -no_init -exit -threads 4 flow/eco_spare_route.tcl > "$log" 2>&1; then
      cat "$log"
      break
    fi
    pins=$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$log")
    held=$( { sed -n 's/^eco_spare_route: violation on a routed net: .*srcs: \(.*\)bbox.*/\1/p' "$log" \
        | tr -s ' \t' '\n\n' | sed -n 's/^net://p'
      sed -n 's/.*held nets changed beyond the window: //p' "$log" | tr ' ' '\n'; } \
      | sort -u | grep -x -F -f "$dir/eco_spare_near.txt" || true)
    if { [ -z "$pins" ] && [ -z "$held" ]; } || [ "$attempt" = 4 ]; then
      grep -v '^\[ERROR\|^Error' "$log" | tail -40
      echo "eco_scratch_route: $part attempt $attempt failed, log $log" >&2
      exit 1
    fi
    if [ -n "$pins" ]; then
      echo "$pins" >> "$dir/eco_spare_hidden.txt"
      echo "eco_scratch_route: $part attempt $attempt stopped on pins without access point, left out next time:"
      echo "$pins" | sed 's/^/eco_scratch_route:   /'
    fi
    if [ -n "$held" ]; then
      echo "$held" >> "$dir/eco_spare_release.txt"
      echo "eco_scratch_route: $part attempt $attempt left violations with held nets, routed again next time:"
      echo "$held" | sed 's/^/eco_scratch_route:   /'
    fi
  done

  "$python" flow/eco_spare_splice.py splice --patched "$dir/eco_spare_patched.def" \
    --scratch "$dir/eco_spare_scratch.def" --touched "$dir/eco_spare_touched.txt" --held "$dir/eco_spare_near.txt" \
    --rerouted "$dir/eco_spare_rerouted.txt" --out "$dir/eco_spare.def"
  echo "$key" > "$dir/route.sha256"
  start=$dir/eco_spare.def
done
cp "$start" "$out/eco_spare.def"
sort -u "$out/part_south/eco_spare_rerouted.txt" "$out/part_north/eco_spare_rerouted.txt" > "$out/eco_spare_rerouted.txt"
