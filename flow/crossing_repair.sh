#!/bin/bash
set -euo pipefail

# router2 gives no weight to a hop between two clocks or from a synchroniser's first flop to its
# second, and may detour one past its bound in the crossing list (runs/047). This step takes a
# routed run folder, reroutes the nets of the hops over their bound on the fastest free wires
# (flow/crossing_reroute.py) and has nextpnr time the result with router1, which finds nothing
# left to route. router2's files are kept as *_router2.*. flow/route_guard.py fails the repair
# unless every other net keeps each wire and pip, and the crossing check must then find no hop
# over its bound. A failed repair puts router2's files back and exits with 1. The verdict goes to
# OUT/crossing_repair.status for the run record.
out=${1:?run folder}
shift
setting_options="$*"
device="--85k --package CABGA756 --speed 8"
lpf=${LPF:-constraints/korat.lpf}
crossing_list=${CROSSING_LIST:-doc/clocks.rst}
export ROUTE_CLOCKS_LPF=$lpf

rm -f "$out"/{routed_repaired.json,report_repaired.json,korat_repaired.config,repair_input.json,repair.log} \
  "$out"/{crossing_repair.json,crossing_repair.txt,crossing_repair.status,route_guard.txt,clock_arcs.json,clock_arcs.log} \
  "$out"/crossing*_{routed,repaired}.*
if [ ! -f "$out/routed.json" ] || [ ! -f "$out/report.json" ]; then
  echo "failed: $out holds no routed design" > "$out/crossing_repair.status"
  exit 1
fi
if [ -f "$out/routed_router2.json" ]; then
  echo "failed: $out was repaired before" > "$out/crossing_repair.status"
  exit 1
fi

check() {
  CLOCK_ARCS=$out/clock_arcs.json nextpnr-ecp5 $device --json "$out/routed.json" --no-pack \
    --run flow/clock_arcs.py -l "$out/clock_arcs.log" > /dev/null 2>&1 &&
  python3 flow/check_crossings.py "$out" --list "$crossing_list" --arcs "$out/clock_arcs.json" \
    --violations "$out/crossing_violations_$1.json" --out "$out/crossings_$1.txt" > /dev/null
}

count() {
  python3 -c 'import json, sys; print(len(json.load(open(sys.argv[1]))[sys.argv[2]]))' "$1" "$2" 2>/dev/null ||
    echo unread
}

finish() {
  echo "$1" > "$out/crossing_repair.status"
  if [ "${1%%:*}" != failed ]; then exit 0; fi

  # router2's files back, the repaired ones kept beside them
  for name in routed.json report.json korat.config; do
    if [ -f "$out/${name%.*}_router2.${name##*.}" ]; then
      if [ -f "$out/$name" ]; then mv "$out/$name" "$out/${name%.*}_repaired.${name##*.}"; fi
      mv "$out/${name%.*}_router2.${name##*.}" "$out/$name"
    fi
  done
  echo "crossing_repair: $1" >&2
  exit 1
}

# CHECK OF THE ROUTE
check routed || true
late=$(count "$out/crossing_violations_routed.json" violations)
if [ "$late" = unread ]; then finish "failed: the crossing check of the route did not run"; fi
if [ "$late" = 0 ]; then finish "not needed"; fi

# REROUTE AND TIME AGAIN
for name in routed.json report.json korat.config; do
  if [ -f "$out/$name" ]; then mv "$out/$name" "$out/${name%.*}_router2.${name##*.}"; fi
done
outputs=""
if [ -f "$out/korat_router2.config" ]; then outputs="--textcfg $out/korat.config"; fi
python3 flow/route_settings.py "$out/routed_router2.json" "$out/repair_input.json" --router router1 $setting_options
CROSSING_REPAIR=$out/crossing_violations_routed.json CROSSING_REPAIR_RESULT=$out/crossing_repair.json \
  nextpnr-ecp5 $device --lpf "$lpf" --json "$out/repair_input.json" --no-pack --no-place \
  --pre-route flow/route_clocks.py --pre-route flow/crossing_reroute.py \
  --report "$out/report.json" --detailed-timing-report \
  --write "$out/routed.json" $outputs -l "$out/repair.log" > /dev/null 2>&1 || true
rm -f "$out/repair_input.json"
if [ ! -f "$out/crossing_repair.json" ] || [ ! -f "$out/routed.json" ] || [ ! -f "$out/report.json" ]; then
  reason=$(tail -n 1 "$out/crossing_repair.txt" 2>/dev/null || echo "nextpnr stopped, see repair.log")
  finish "failed: ${reason#crossing_repair: FAIL: }"
fi

# GUARD AND CHECK OF THE REPAIR
if ! python3 flow/route_guard.py "$out/routed_router2.json" "$out/routed.json" \
       --repaired "$out/crossing_repair.json" --log "$out/repair.log" > "$out/route_guard.txt"; then
  finish "failed: $(tail -n 1 "$out/route_guard.txt")"
fi
check repaired || true
left=$(count "$out/crossing_violations_repaired.json" violations)
if [ "$left" = unread ]; then finish "failed: the crossing check of the repaired route did not run"; fi
if [ "$left" != 0 ]; then finish "failed: $left hops over their bound after the repair"; fi
finish "rerouted $(count "$out/crossing_repair.json" nets) nets"
