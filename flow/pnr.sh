#!/bin/bash
set -euo pipefail

seed=${1:?seed}
netlist=${NETLIST:-build/synth/korat_top.json}
device="--85k --package CABGA756 --speed 8"
used=("$(realpath --relative-to=. "${BASH_SOURCE[0]}")")   # scripts and constraint files, hashed into the run record

# RUN MODE
# Routing without timing weights and letting timing fail are for exploration only. Such runs
# get a folder of their own and their report says so.
explore=${EXPLORE:-0}
route_timing=${ROUTE_TIMING:-1}
allow_fail=${ALLOW_FAIL:-0}
if [ "$explore" != 1 ] && { [ "$route_timing" != 1 ] || [ "$allow_fail" != 0 ]; }; then
  echo "pnr: ROUTE_TIMING=0 and ALLOW_FAIL=1 are exploration settings and need EXPLORE=1" >&2
  exit 2
fi
mode=release
suffix=${RUN_TAG:+-$RUN_TAG}
if [ "$explore" = 1 ]; then
  mode=explore
  suffix=-explore$suffix
fi
out=${OUT:-build/pnr/seed$seed$suffix}
# REUSE_PLACEMENT=1 routes the placement of an earlier run of the same folder again, for a route
# that was cut short by something other than the router. The placement must be of the same seed
# and netlist, and its time is taken over.
reuse=${REUSE_PLACEMENT:-0}
if [ "$reuse" = 1 ]; then
  earlier=$(sed -n 's/^place_seconds=\([0-9]*\)$/\1/p' "$out/run.info" 2>/dev/null || true)
  if [ ! -f "$out/placed.json" ] || [ -z "$earlier" ] || ! grep -q "^place_status=0$" "$out/run.info"; then
    echo "pnr: no finished placement to reuse in $out" >&2
    exit 2
  fi
  if [ ! -f "$netlist" ] || ! grep -qx "seed=$seed" "$out/run.info" ||
     ! grep -qx "netlist_sha256=$(sha256sum "$netlist" | cut -c1-16)" "$out/run.info"; then
    echo "pnr: the placement in $out is not of seed $seed and $netlist" >&2
    exit 2
  fi
  rm -f "$out"/{run.info,route.log,report.json,routed.json,korat.config,korat.bit,placement.png} "$out"/heatmap_*.csv \
    "$out"/*_{router2,repaired}.* "$out"/{repair.log,crossing_repair.*,route_guard.txt,clock_arcs.*} "$out"/crossing*_routed.*
else
  mkdir -p "$out"
  rm -f "$out"/{run.info,place.log,placed.json,route.log,report.json,routed.json,korat.config,korat.bit,placement.png} "$out"/heatmap_*.csv \
    "$out"/*_{router2,repaired}.* "$out"/{repair.log,crossing_repair.*,route_guard.txt,clock_arcs.*} "$out"/crossing*_routed.*
fi

# Out-of-context units are timed against one target and have no pins or bitstream.
clocks=${CLOCKS:-}
if [ -n "${OOC_FREQ:-}" ]; then
  constraints="--out-of-context ${OOC_SDC:+--sdc $OOC_SDC} --freq $OOC_FREQ"
  if [ -n "${OOC_SDC:-}" ]; then used+=("$OOC_SDC"); fi
  pre_route=""
  if [ -n "${OOC_PRE_ROUTE:-}" ]; then
    if [ ! -f "$OOC_PRE_ROUTE" ]; then
      echo "pnr: pre-route script $OOC_PRE_ROUTE not found" >&2
      exit 2
    fi
    pre_route="--pre-route $OOC_PRE_ROUTE"
    used+=("$OOC_PRE_ROUTE")
  fi
  outputs=""
  clocks=${CLOCKS:-clk=$OOC_FREQ}
else
  lpf=${LPF:-constraints/korat.lpf}
  constraints="--lpf $lpf"
  pre_route="--pre-route flow/route_clocks.py"
  used+=("$lpf" flow/route_clocks.py)
  outputs="--textcfg $out/korat.config"
  export ROUTE_CLOCKS_LPF=$lpf
fi

# FLOORPLAN
# constraints/floorplan.py, when it exists, runs before placement. Its regions steer the placer
# only, because the route step takes every cell where the placed netlist puts it.
floorplan=${FLOORPLAN:-constraints/floorplan.py}
pre_place=""
if [ "$floorplan" != none ] && [ -f "$floorplan" ]; then
  pre_place="--pre-place $floorplan"
  used+=("$floorplan")
elif [ -n "${FLOORPLAN:-}" ] && [ "$floorplan" != none ]; then
  echo "pnr: floorplan $floorplan not found" >&2
  exit 2
fi

# SYNCHRONISER PAIRS
# With the default floorplan, constraints/synchronisers.py moves the first flop of every
# synchroniser in the crossing list next to its second flop after placement, before the route.
pairs=none
if [ -z "${OOC_FREQ:-}" ] && [ -z "${FLOORPLAN:-}" ]; then
  pairs=${SYNC_PAIRS:-constraints/synchronisers.py}
fi
if [ "$pairs" != none ]; then
  if [ ! -f "$pairs" ]; then
    echo "pnr: synchroniser script $pairs not found" >&2
    exit 2
  fi
  pre_route+=" --pre-route $pairs"
  used+=("$pairs" flow/check_crossings.py "${CROSSING_LIST:-doc/clocks.rst}")
fi

# PLACE
# nextpnr 0.11 computes HeAP's legalisation attempt limit as the square of the cell count in a
# 32-bit int, which wraps above 46,341 cells and leaves the minimum of 10,000 attempts. This
# design has more, and its placement then fails on a cell it could have placed, so the limit is
# turned off.
place_options="--placer heap --placer-heap-beta ${DENSITY:-0.7} --placer-heap-cell-placement-timeout 0"
place_options+="${TIMING_WEIGHT:+ --placer-heap-timingweight $TIMING_WEIGHT}"
place_options+="${CRITICALITY_EXPONENT:+ --placer-heap-critexp $CRITICALITY_EXPONENT}"
start=$SECONDS
place_status=0
if [ "$reuse" = 1 ]; then
  place_seconds=$earlier
else
  nextpnr-ecp5 $device $constraints --json "$netlist" $place_options $pre_place --seed "$seed" \
    --no-route --write "$out/placed.json" -l "$out/place.log" > /dev/null 2>&1 || place_status=$?
  place_seconds=$((SECONDS - start))
fi

# ROUTE
# router2 with timing weights, unless an exploration run turns them off. A route that has not
# converged by the time limit is stopped and reported with its overuse.
route_options="--router router2 --threads ${THREADS:-2}"
setting_options="--box-margin ${BOX_MARGIN:-8}"
if [ "$route_timing" != 1 ]; then
  route_options+=" --no-tmdriv"
  setting_options+=" --no-timing-driven"
fi
if [ "$allow_fail" = 1 ]; then setting_options+=" --allow-fail"; fi
# HEATMAP=1 writes router2's congestion map of every pass, which flow/route_heatmap.py reads.
if [ "${HEATMAP:-0}" = 1 ]; then route_options+=" --router2-heatmap $out/heatmap"; fi
route_status=skipped
route_seconds=0
if [ "$place_status" = 0 ]; then
  python3 flow/route_settings.py "$out/placed.json" "$out/placed_route.json" $setting_options
  used+=(flow/route_settings.py)
  start=$SECONDS
  route_status=0
  rm -f "$out/route.log.diverged"
  timeout "${ROUTE_LIMIT:-3600}" nextpnr-ecp5 $device $constraints --json "$out/placed_route.json" \
    --no-pack --no-place $route_options $pre_route \
    --report "$out/report.json" --detailed-timing-report \
    --write "$out/routed.json" $outputs \
    -l "$out/route.log" > /dev/null 2>&1 &
  route_pid=$!
  # flow/route_watch.py stops a route whose overuse has turned and grown again; see its rule.
  # ROUTE_WATCH=0 lets the route run on to router2's own end or the time limit.
  route_watch=${ROUTE_WATCH:-1}
  watch_pid=
  if [ "$route_watch" = 1 ]; then
    python3 flow/route_watch.py "$out/route.log" "$route_pid" &
    watch_pid=$!
    used+=(flow/route_watch.py)
  fi
  wait "$route_pid" || route_status=$?
  if [ -n "$watch_pid" ]; then wait "$watch_pid" || route_status=watch-failed; fi
  if [ -f "$out/route.log.diverged" ]; then route_status=diverged; fi
  route_seconds=$((SECONDS - start))
  rm -f "$out/placed_route.json"
fi

# CROSSING REPAIR
# flow/crossing_repair.sh reroutes the hops that router2 left over their bound in the crossing
# list, on free wires only, and times the design again. A repair that fails leaves router2's
# routing in place and fails the run.
repair_crossings=0
if [ -z "${OOC_FREQ:-}" ] && [ -z "${FLOORPLAN:-}" ]; then repair_crossings=${CROSSING_REPAIR:-1}; fi
crossing_repair=off
repair_seconds=0
if [ "$repair_crossings" = 1 ] && [ -f "$out/route.log" ] && grep -q "^Info: Routing complete" "$out/route.log"; then
  used+=(flow/crossing_repair.sh flow/clock_arcs.py flow/check_crossings.py "${CROSSING_LIST:-doc/clocks.rst}"
         flow/crossing_reroute.py flow/route_guard.py)
  start=$SECONDS
  LPF=$lpf bash flow/crossing_repair.sh "$out" $setting_options || true
  crossing_repair=$(cat "$out/crossing_repair.status" 2>/dev/null || echo "failed: no verdict")
  repair_seconds=$((SECONDS - start))
fi

# BITSTREAM
bitstream=none
if [ -z "${OOC_FREQ:-}" ] && [ -f "$out/korat.config" ] && grep -q "^Info: Routing complete" "$out/route.log"; then
  bitstream=failed
  ecppack --compress "$out/korat.config" "$out/korat.bit" && bitstream=$out/korat.bit
  python3 flow/placement_png.py "$out/routed.json" "$out/placement.png" ||
    echo "pnr: no placement picture for $out" >&2
fi

# RUN RECORD
# The host, the nextpnr binary, the first router pass and the content of every script and
# constraint file that the run used make two runs comparable (flow/compare_runs.py).
host_cpu=$(awk -F ': ' '/^model name/ { print $2; exit }' /proc/cpuinfo)
nextpnr=$(readlink -f "$(command -v nextpnr-ecp5)")
route_pass1=$(awk '/^Info:[[:space:]]+iter=1 / { sub(/^Info:[[:space:]]+/, ""); print; exit }' "$out/route.log" 2>/dev/null || true)
cat > "$out/run.info" <<EOF
name=${RUN_NAME:-seed $seed}
seed=$seed
mode=$mode
netlist=$netlist
netlist_sha256=$(sha256sum "$netlist" | cut -c1-16)
floorplan=${pre_place:+$floorplan}
synchronisers=${pairs/#none/}
place_options=$place_options
route_options=$route_options $setting_options
place_status=$place_status
place_seconds=$place_seconds
route_status=$route_status
route_seconds=$route_seconds
route_limit=${ROUTE_LIMIT:-3600}
route_watch=${route_watch:-1}
crossing_repair=$crossing_repair
repair_seconds=$repair_seconds
bitstream=$bitstream
host_cpu=$host_cpu
nextpnr=$nextpnr
nextpnr_sha256=$(sha256sum "$nextpnr" | cut -d' ' -f1)
nextpnr_version=$(nextpnr-ecp5 --version 2>&1 | awk 'NR == 1')
route_pass1=${route_pass1:-none}
EOF
printf '%s\n' "${used[@]}" | awk '!seen[$0]++' | while read -r file; do
  echo "sha256:$file=$(sha256sum "$file" | cut -d' ' -f1)" >> "$out/run.info"
done

if [ "$reuse" = 1 ]; then echo "placement=reused" >> "$out/run.info"; fi

python3 flow/report_pnr.py ${clocks:+--clocks "$clocks"} "$out"
