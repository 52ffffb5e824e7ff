#!/usr/bin/env bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${UNIT_BUILD:-$root/build/unit}/list
timeout=${CASE_TIMEOUT:-120}

# SOURCES
# LIST_RTL names another tap_list source, which is how a planted fault is run.
source_file=${LIST_RTL:-$root/rtl/taps/tap_list.sv}
for file in "$root/rtl/korat_pkg.sv" "$root/rtl/taps/tap_dpram.sv" "$source_file" "$here/list_tb.sv"; do
  [ -f "$file" ] || { echo "list: missing $file" >&2; exit 1; }
done
command -v verilator > /dev/null || { echo "list: no verilator on PATH" >&2; exit 1; }
mkdir -p "$out"

# BUILD
rm -rf "$out/obj"
if ! verilator --binary --timing -j "${BUILD_JOBS:-2}" -Wno-fatal -Wno-lint -Wno-style ${LIST_DEFINES:-} \
     --top-module list_tb -Mdir "$out/obj" -o list_tb \
     "$root/rtl/korat_pkg.sv" "$root/rtl/taps/tap_dpram.sv" "$source_file" "$here/list_tb.sv" > "$out/build.log" 2>&1; then
  echo "list: build failed, see $out/build.log" >&2
  exit 1
fi

# RUN
run() {
  local log=$1; shift
  timeout "$timeout" "$out/obj/list_tb" "$@" > "$log" 2>&1
  code=$?
  summary=$(tail -n 1 "$log")
}

run "$out/run.log"
if [ $code -ne 0 ] || ! [[ $summary =~ ^[1-9][0-9]*\ passed,\ 0\ failed$ ]]; then
  [ $code -eq 124 ] && summary="time-out after $timeout s"
  grep -m 10 -E "^FAIL|fatal" "$out/run.log"
  echo "list: FAILED (exit $code): $summary, see $out/run.log"
  exit 1
fi
grep -E "^read at swap|^answer cycles" "$out/run.log"
echo "list: $summary"

# CHECK OF THE CHECKER
# One inverted expected value must fail exactly one check.
run "$out/flipped.log" +flip=500
if [ $code -eq 0 ] || ! [[ $summary =~ ^[0-9]+\ passed,\ 1\ failed$ ]]; then
  echo "list: an inverted check was not caught, see $out/flipped.log"
  exit 1
fi
echo "list: an inverted check was caught"
