#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/../../.."

BUILD=${BUILD:-build/unit/rx_link}
JOBS=${RX_LINK_JOBS:-4}
mkdir -p "$BUILD"

throttle() {
  while [ "$(jobs -rp | wc -l)" -ge "$JOBS" ]; do
    sleep 1
  done
}

# FAULTY COPIES OF THE CHECKER
# Each copy holds one fault of rx_link_check.sv that a group of checks must catch: the tag of an
# entry not compared, a clear that lets the word in the entry stage through to the counts, and
# a lock decided after live falls on a lane that is unlocked only at the fall.
faults=(tags clear live)

fault_edits() {
  case $1 in
    tags)  printf '%s\0' \
             "assign checked = entry_valid && entry_chain && check_tag_good && live;" \
             "assign checked = entry_valid && entry_chain && live;" ;;
    clear) printf '%s\0' \
             "assign counted = checked && !clear && (" \
             "assign counted = checked && (" ;;
    live)  printf '%s\0' \
             "decide        <= add_checked && add_last && live;" \
             "decide        <= add_checked && add_last;" \
             "      if (!live)
        locked <= '0;" \
             "      if (!live && live_last)
        locked <= '0;" ;;
  esac
}

for fault in "${faults[@]}"; do
  copy=$BUILD/fault_$fault
  rm -rf "$copy"
  mkdir -p "$copy/rtl"
  mkdir -p "$copy/rtl/taps"
  cp -r rtl/korat_pkg.sv rtl/io "$copy/rtl/"
  cp rtl/taps/tap_select8.sv "$copy/rtl/taps/"
  fault_edits "$fault" | /usr/bin/python3 -c '
import sys
path = sys.argv[1]
edits = sys.stdin.read().split("\0")[:-1]
text = open(path).read()
for old, new in zip(edits[0::2], edits[1::2]):
    if text.count(old) != 1:
        sys.exit("rx_link: the line of a planted fault is not found once in " + path + ": " + old)
    text = text.replace(old, new)
open(path, "w").write(text)
' "$copy/rtl/io/rx_link_check.sv"
done

# BUILD
# The real RTL and the faulty copies are built side by side, at most JOBS at a time.
sources=(rtl/korat_pkg.sv rtl/io/clock_monitor.sv rtl/io/elastic_buffer.sv rtl/io/rx_align.sv
         rtl/io/rx_group.sv rtl/io/rx_link_check.sv rtl/io/rx_restart.sv rtl/io/rx_side.sv
         rtl/taps/tap_select8.sv
         sim/ecp5/DELAYF.v sim/ecp5/IDDRX2F.v sim/ecp5/ECLKSYNCB.v sim/ecp5/ECLKBRIDGECS.v
         sim/ecp5/CLKDIVF.v tests/unit/rx_link/rx_side_tb.sv)

build() {
  local root=$1 rtl=$2
  verilator --binary --timing -j 1 --timescale 1ps/1ps --top-module rx_side_tb -Wno-fatal -Wno-lint \
    -Wno-style -Wno-TIMESCALEMOD -Wno-MULTIDRIVEN --sched-zero-delay -O3 -CFLAGS -O2 \
    -Mdir "$root/obj" -o rx_side_tb "${sources[@]/#rtl\//$rtl/}" > "$root/build.log" 2>&1 \
    || { tail -40 "$root/build.log"; echo "rx_link: testbench of $root does not build" >&2; return 1; }
}

build "$BUILD" rtl &
pids=($!)
for fault in "${faults[@]}"; do
  throttle
  build "$BUILD/fault_$fault" "$BUILD/fault_$fault/rtl" &
  pids+=($!)
done
for pid in "${pids[@]}"; do
  wait "$pid" || exit 1
done

# RUN
run() {
  local binary=$1 log=$2; shift 2
  local status=0
  timeout 900 "$binary" "$@" > "$log" 2>&1 || status=$?
  result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" || true)
  if [ "$status" -ne 0 ] || [ -z "$result" ]; then
    tail -5 "$log"
    echo "rx_link: no result in $log (exit $status)" >&2
    return 2
  fi
  [ "${result#* passed, }" = "0 failed" ] && [ "${result%% *}" -gt 0 ]
}

run "$BUILD/obj/rx_side_tb" "$BUILD/run.log" || {
  grep -E "^FAIL" "$BUILD/run.log" | head -20
  grep -E "^failures in" "$BUILD/run.log"
  echo "rx_link: FAILED, ${result:-no result}" >&2
  exit 1
}
echo "rx_link: $result"

# CHECK OF THE CHECKER
# Each group of checks is run once more with a wrong expectation planted in it, and must fail
# there. The link plant sends a wrong bit on the selected lane that the error count must show.
# Each faulty copy of the checker must fail in its own group. At most JOBS runs go side by side.
caught() {
  local binary=$1 log=$2 group=$3; shift 3
  local status=0
  run "$binary" "$log" "$@" > /dev/null || status=$?
  [ "$status" -eq 1 ] && grep -qE "^FAIL $group:" "$log"
}

names=()
pids=()
for pair in eye:eye reach:reach lane:lane errors:errors heads:heads words:words lock:lock lost:lost \
            status:status access:access select:select tags:tags clear:clear live:live link:errors; do
  plant=${pair%%:*}
  throttle
  caught "$BUILD/obj/rx_side_tb" "$BUILD/plant_$plant.log" "${pair#*:}" "+plant=$plant" &
  names+=("planted $plant fault")
  pids+=($!)
done
for fault in "${faults[@]}"; do
  throttle
  caught "$BUILD/fault_$fault/obj/rx_side_tb" "$BUILD/fault_$fault/run.log" "$fault" &
  names+=("faulty checker copy $fault")
  pids+=($!)
done
missed=0
for k in "${!pids[@]}"; do
  if ! wait "${pids[$k]}"; then
    echo "rx_link: the ${names[$k]} was not caught" >&2
    missed=1
  fi
done
[ "$missed" -eq 0 ] || exit 1
echo "rx_link: a planted fault was caught in each of the fourteen groups of checks, a wrong bit on the link," \
     "and a tag not compared, a clear that lets a word through and a lock set after live falls"
