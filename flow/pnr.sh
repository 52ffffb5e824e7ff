#!/bin/bash
set -euo pipefail

seed=${1:?seed}
placer=${PLACER:-heap}
density=${DENSITY:-0.7}
out=build/pnr/seed$seed${RUN_TAG:+-$RUN_TAG}
device="--85k --package CABGA756 --speed 8"
mkdir -p "$out"

# PLACE
nextpnr-ecp5 $device --json build/synth/korat_top.json --lpf constraints/korat.lpf \
  --placer "$placer" --placer-heap-beta "$density" ${PLACER_ARGS:-} --seed "$seed" --no-route \
  --write "$out/placed.json" -l "$out/place.log" > /dev/null 2>&1 || status=$?
if [ "${status:-0}" -ne 0 ]; then
  grep -E "^ERROR" "$out/place.log" | tail -5
  exit "$status"
fi
grep -E "Max frequency" "$out/place.log" | tail -8 | sed 's/^Info: /placement estimate: /'

# ROUTE
python3 flow/route_settings.py "$out/placed.json" "$out/placed_route.json"
nextpnr-ecp5 $device --json "$out/placed_route.json" --lpf constraints/korat.lpf \
  --no-pack --no-place --router router2 --no-tmdriv --threads "${THREADS:-4}" --timing-allow-fail \
  --pre-route flow/route_clocks.py \
  --report "$out/report.json" --detailed-timing-report \
  --write "$out/routed.json" --textcfg "$out/korat.config" \
  -l "$out/route.log" > /dev/null 2>&1 || status=$?
rm -f "$out/placed_route.json"

python3 flow/placement_png.py "$out/routed.json" "$out/placement.png" || true
if [ "${status:-0}" -ne 0 ]; then
  grep -E "^ERROR|Max frequency" "$out/route.log" | tail -20
  exit "$status"
fi

ecppack --compress "$out/korat.config" "$out/korat.bit"
grep -E "Max frequency|Max delay" "$out/route.log" | tail -20
