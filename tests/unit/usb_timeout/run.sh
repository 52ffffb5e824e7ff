#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/../../.."

BUILD=${BUILD:-build/unit/usb_timeout}
RTL=${RTL:-rtl}
mkdir -p "$BUILD"

# BUILD
for tool in iverilog vvp; do
  command -v "$tool" > /dev/null || { echo "usb_timeout: no $tool on PATH" >&2; exit 1; }
done
printf '`timescale 1ns/1ps\n' > "$BUILD/timescale.sv"

build() {
  local name=$1 bridge=$2
  iverilog -g2012 -o "$BUILD/$name.vvp" -s usb_timeout_tb "$BUILD/timescale.sv" "$RTL/korat_pkg.sv" "$bridge" \
    "$RTL/ctrl/reg_xing.sv" "$RTL/io/clock_monitor.sv" tests/unit/usb_timeout/usb_timeout_tb.sv > "$BUILD/$name.log" 2>&1
}

# RUN
# A run passes with no failed check and a trial of every case.
run() {
  local binary=$1 log=$2
  local status=0
  timeout 120 vvp -n "$binary" > "$log" 2>&1 || status=$?
  result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" || true)
  if [ "$status" -ne 0 ] || [ -z "$result" ]; then
    echo "usb_timeout: no result in $log (exit $status)" >&2
    return 2
  fi
  [ "${result#* passed, }" = "0 failed" ] && [ "${result%% *}" -gt 0 ]
}

build usb_timeout_tb "$RTL/ctrl/usb_bridge.sv" \
  || { tail -20 "$BUILD/usb_timeout_tb.log"; echo "usb_timeout: testbench does not build" >&2; exit 1; }
if ! run "$BUILD/usb_timeout_tb.vvp" "$BUILD/run.log"; then
  grep -E '^FAIL' "$BUILD/run.log" | head -20
  echo "usb_timeout: FAILED, see $BUILD/run.log" >&2
  exit 1
fi
grep '^covers:' "$BUILD/run.log"

# CHECK OF THE CHECKER
# Two faults planted in copies of the bridge, and the bridge of release 2.1,
# which expires in the strobe cycle in mode 0, must each fail with the
# message given.
git show 0082af9:rtl/ctrl/usb_bridge.sv > "$BUILD/usb_bridge_release.sv" 2> "$BUILD/release.log" \
  || { cat "$BUILD/release.log" >&2; echo "usb_timeout: no bridge of release 2.1" >&2; exit 1; }
plants=(
  "in_strobe|\&\& !progress \&\& wr_n;|\&\& !progress;|strobe in the cycle of the expiry"
  "taken_not_progress|\&\& !progress \&\& wr_n;|\&\& wr_n;|a whole answer counted in BRIDGE_TIMEOUTS"
)

pids=()
for plant in "${plants[@]}"; do
  IFS='|' read -r name pattern replacement message <<< "$plant"
  copy="$BUILD/usb_bridge_$name.sv"
  sed "s/$pattern/$replacement/" "$RTL/ctrl/usb_bridge.sv" > "$copy"
  if cmp -s "$copy" "$RTL/ctrl/usb_bridge.sv"; then
    echo "usb_timeout: fault $name does not apply to the bridge" >&2
    exit 1
  fi
  build "plant_$name" "$copy" || { echo "usb_timeout: the bridge with fault $name does not build" >&2; exit 1; }
done
build release "$BUILD/usb_bridge_release.sv" || { echo "usb_timeout: the release 2.1 bridge does not build" >&2; exit 1; }

judge() {
  local binary=$1 log=$2 message=$3
  local status=0
  run "$binary" "$log" > /dev/null 2>&1 || status=$?
  [ "$status" -eq 1 ] && grep -qE "$message" "$log"
}

for plant in "${plants[@]}"; do
  IFS='|' read -r name pattern replacement message <<< "$plant"
  judge "$BUILD/plant_$name.vvp" "$BUILD/plant_$name.log" "$message" & pids+=($!)
done
judge "$BUILD/release.vvp" "$BUILD/release_run.log" "mode 0, byte 5 +taken, BRIDGE_TIMEOUT 1024: a whole answer counted" &
release_pid=$!

missed=0
for index in "${!plants[@]}"; do
  IFS='|' read -r name pattern replacement message <<< "${plants[$index]}"
  if ! wait "${pids[$index]}"; then
    echo "usb_timeout: fault $name was not caught with '$message', see $BUILD/plant_$name.log" >&2
    missed=$((missed + 1))
  fi
done
if ! wait "$release_pid"; then
  echo "usb_timeout: the release 2.1 bridge did not count a whole answer in mode 0, see $BUILD/release_run.log" >&2
  missed=$((missed + 1))
fi
[ "$missed" -eq 0 ] || exit 1
echo "usb_timeout: $result, and ${#plants[@]} planted faults and the release 2.1 bridge were caught"
