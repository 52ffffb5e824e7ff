#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/../../.."

BUILD=${BUILD:-build/unit/select}
SOURCE=${SELECT_RTL:-rtl/taps/tap_select8.sv}
mkdir -p "$BUILD"

# TOOLS AND FILES
for tool in yosys iverilog vvp; do
  command -v "$tool" > /dev/null || { echo "select: no $tool on PATH" >&2; exit 1; }
done
share=$(cd "$(dirname "$(command -v yosys)")/../share/yosys" && pwd)
for file in "$SOURCE" "$share/lattice/cells_bb_ecp5.v" "$share/lattice/common_sim.vh" flow/instantiated_cells.v; do
  [ -f "$file" ] || { echo "select: missing $file" >&2; exit 1; }
done

# SYNTHESIS
# The cell counts are asserted because synth_ecp5 must keep the slice structure
# as instantiated rather than map the select again.
yosys -q -l "$BUILD/synth.log" -p "
  read_slang -D SYNTHESIS --top tap_select8 $SOURCE $share/lattice/cells_bb_ecp5.v flow/instantiated_cells.v
  hierarchy -top tap_select8
  synth_ecp5 -nowidelut -top tap_select8
  tee -o $BUILD/stat.txt stat
  select -assert-count 4 t:LUT4
  select -assert-count 2 t:PFUMX
  select -assert-count 1 t:L6MUX21
  select -assert-none t:* t:LUT4 t:PFUMX t:L6MUX21 %u %u %d
  write_verilog -noattr $BUILD/netlist.v
" > /dev/null 2>&1 || {
  grep -m 1 "ERROR" "$BUILD/synth.log" >&2 || tail -20 "$BUILD/synth.log" >&2
  echo "select: synthesis failed, see $BUILD/synth.log" >&2
  exit 1
}

# SIMULATION
# The flip-flop and I/O wrappers that common_sim.vh would include are not needed.
printf '`define NO_INCLUDES\n`include "%s"\n' "$share/lattice/common_sim.vh" > "$BUILD/cells.v"
iverilog -g2012 -o "$BUILD/select_tb.vvp" -s select_tb "$BUILD/cells.v" "$BUILD/netlist.v" \
  tests/unit/select/select_tb.sv > "$BUILD/build.log" 2>&1 \
  || { tail -20 "$BUILD/build.log"; echo "select: testbench does not build" >&2; exit 1; }

run() {
  local log=$1; shift
  local status=0
  vvp -n "$BUILD/select_tb.vvp" "$@" > "$log" 2>&1 || status=$?
  grep -E "^FAIL" "$log" | head -10
  result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" || true)
  if [ "$status" -ne 0 ] || [ -z "$result" ]; then
    echo "select: no result in $log (exit $status)" >&2
    return 2
  fi
  [ "$result" = "2048 passed, 0 failed" ]
}

run "$BUILD/run.log" || { echo "select: FAILED, $result" >&2; exit 1; }
echo "select: $result, netlist of 4 LUT4, 2 PFUMX and 1 L6MUX21"

# CHECK OF THE CHECKER
# One inverted expected bit must fail exactly one combination.
status=0
run "$BUILD/run_flip.log" +flip=1234 > /dev/null || status=$?
if [ "$status" -ne 1 ] || [ "$result" != "2047 passed, 1 failed" ]; then
  echo "select: an inverted expected bit was not caught" >&2
  exit 1
fi
echo "select: an inverted expected bit was caught"
