#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/../../.."

BUILD=${BUILD:-build/unit/mem_meet}
RTL=${RTL:-rtl}
mkdir -p "$BUILD"

# BUILD
# The C++ is compiled without optimisation, which halves the build and costs
# about a second of run time.
build() {
  local rtl=$1 obj=$2
  verilator --binary -j 1 -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O0 \
    -Wno-INITIALDLY -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC -Wno-MULTIDRIVEN --no-sched-zero-delay --timescale 1ns/1ps \
    --top-module mem_meet_tb -Mdir "$obj" -o mem_meet_tb "$RTL"/korat_pkg.sv "$RTL"/taps/tap_select8.sv \
    "$rtl"/capture/{cap_sync,cap_unit_reset,cap_xfifo,cap_rows,cap_core,cap_sdram,cap_offload,cap_phase,cap_memtest,capture}.sv \
    tests/unit/mem_meet/mem_meet_tb.sv > "$obj.log" 2>&1 \
    || { tail -40 "$obj.log"; echo "mem_meet: testbench does not build from $rtl" >&2; return 2; }
}

# RUN
# 0 for a pass, 1 for failed checks, 2 for no result.
run() {
  local binary=$1 log=$2
  local status=0
  timeout 300 "$binary" > "$log" 2>&1 || status=$?
  local result
  result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" || true)
  if [ "$status" -ne 0 ] || [ -z "$result" ]; then
    echo "mem_meet: no result in $log (exit $status)" >&2
    return 2
  fi
  [ "${result#* passed, }" = "0 failed" ] && [ "${result%% *}" -gt 0 ] || return 1
}

# CHECK OF THE CHECKER
# Each fault goes into a copy of the capture RTL, and its run must fail with
# the check named. The copies build and run beside the real RTL, one compile
# job each.
plants=(
  "offload_wins|cap_core.sv|!mem_accept \&\& !mem_running \&\& !phase_moving;|!mem_running \&\& !phase_moving;|FAIL offload request 0 core cycles after MEM_START.*offload answer"
  "request_sync_low|cap_memtest.sv|cap_sync #(.INIT(1'b1)) u_req|cap_sync #(.INIT(1'b0)) u_req|FAIL SDRAM reset .*passes started after the reset"
  "reads_stop_for_bridge|cap_sdram.sv|assign read_stop = off_busy \&\& !test_read;|assign read_stop = off_busy;|FAIL bridge reset in a read pass"
)

plant() {
  local name=$1 file=$2 pattern=$3 replacement=$4
  local copy=$BUILD/$name
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r "$RTL"/capture "$copy/"
  sed "s|$pattern|$replacement|" "$RTL/capture/$file" > "$copy/capture/$file"
  if cmp -s "$copy/capture/$file" "$RTL/capture/$file"; then
    echo "mem_meet: fault $name does not apply to $file" >&2
    return 2
  fi
  build "$copy" "$copy/obj" && run "$copy/obj/mem_meet_tb" "$copy/run.log"
}

( build "$RTL" "$BUILD/obj" && run "$BUILD/obj/mem_meet_tb" "$BUILD/run.log" ) & real_pid=$!
pids=()
for entry in "${plants[@]}"; do
  IFS='|' read -r name file pattern replacement message <<< "$entry"
  plant "$name" "$file" "$pattern" "$replacement" > "$BUILD/$name.out" 2>&1 & pids+=($!)
done

real_status=0
wait "$real_pid" || real_status=$?
missed=0
for index in "${!plants[@]}"; do
  IFS='|' read -r name file pattern replacement message <<< "${plants[$index]}"
  status=0
  wait "${pids[$index]}" || status=$?
  if [ "$status" -ne 1 ] || ! grep -qE "$message" "$BUILD/$name/run.log"; then
    cat "$BUILD/$name.out" >&2
    echo "mem_meet: fault $name was not caught with '$message', see $BUILD/$name/run.log" >&2
    missed=$((missed + 1))
  fi
done

# RESULT
grep -E '^meet:' "$BUILD/run.log" 2> /dev/null
if [ "$real_status" -ne 0 ]; then
  grep FAIL "$BUILD/run.log" 2> /dev/null | head -20
  echo "mem_meet: FAILED on $RTL, see $BUILD/run.log" >&2
fi
[ "$missed" -eq 0 ] && echo "mem_meet: ${#plants[@]} planted faults caught"
[ "$real_status" -eq 0 ] && [ "$missed" -eq 0 ] || exit 1
echo "mem_meet: $(grep -E '^[0-9]+ passed' "$BUILD/run.log")"
