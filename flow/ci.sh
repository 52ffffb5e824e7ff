#!/usr/bin/env bash
set -u
self=$(cd "$(dirname "$0")" && pwd)/$(basename "$0")
cd "$(dirname "$0")/.."

make=${MAKE:-make}
times=build/ci_times.txt
failures=build/ci/failed.txt

# A step prints its wall time and result, and adds both to the table.
step() {
  local name=$1 start status took
  start=$(date +%s)
  $make --no-print-directory "$name"
  status=$?
  took=$(( $(date +%s) - start ))
  echo "ci-time: $name $took s"
  if [ "$status" -eq 0 ]; then
    echo "$name $took passed" >> "$times"
  else
    echo "$name $took FAILED" >> "$times"
    echo "$name" >> "$failures"
    echo "ci: step $name failed after $took s"
  fi
}

# SHARED STEPS
# The planted faults and the model tests need no netlist and go to whichever
# lane is free first, which keeps the lanes even whatever the load.
shared() {
  local name
  for name in mutants model-test; do
    mkdir "build/ci/claim.$name" 2> /dev/null && step "$name"
  done
}

# NETLIST LANE
# Only the pin check, the pack and the crossing structure read the netlist.
if [ "${1:-}" = netlist ]; then
  step synth
  if grep -qx synth "$failures" 2> /dev/null; then
    echo "ci: pins-check, pack and crossings-packed need the netlist and did not run"
    printf '%s\n' pins-check pack crossings-packed >> "$failures"
  else
    step pins-check
    step pack
    step crossings-packed
  fi
  shared
  exit 0
fi

mkdir -p build/ci
rm -rf "$times" "$failures" build/ci/netlist.log build/ci/claim.*
ci_start=$(date +%s)

# The netlist lane starts first, in a process group of its own, which is
# stopped if CI ends early. Its output is printed once both lanes are done.
setsid bash "$self" netlist > build/ci/netlist.log 2>&1 &
lane_pid=$!
trap 'kill -- -"$lane_pid" 2> /dev/null' EXIT
echo "ci: the netlist lane (synth, pins-check, pack, crossings-packed) runs in the background (build/ci/netlist.log)"

# TEST LANE
# Every step runs, so that one failure does not hide another.
for name in lint unit-test sim-ci; do
  step "$name"
done
shared

wait "$lane_pid"
echo "ci: output of the background lane"
cat build/ci/netlist.log

# TABLE
echo "ci: step wall times (s), two lanes side by side"
awk '{ printf "  %-16s %5d  %s\n", $1, $2, $3 }' "$times"
echo "ci: wall time $(( $(date +%s) - ci_start )) s"
if [ -s "$failures" ]; then
  echo "ci: failed $(paste -sd " " "$failures")"
  exit 1
fi
echo "ci: every step passed"
