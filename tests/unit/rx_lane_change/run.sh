#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/../../.."

BUILD=${BUILD:-build/unit/rx_lane_change}
PYTHON=${PYTHON:-/usr/bin/python3}
JOBS=${RX_LANE_JOBS:-4}
mkdir -p "$BUILD"

# TOOLS AND FILES
for tool in verilator "$PYTHON"; do
  command -v "$tool" > /dev/null || { echo "rx_lane_change: no $tool on PATH" >&2; exit 1; }
done
for file in rtl/io/rx_link_check.sv rtl/taps/tap_select8.sv; do
  [ -f "$file" ] || { echo "rx_lane_change: missing $file" >&2; exit 1; }
done
if ! grep -q "input  logic             lane_change" rtl/io/rx_link_check.sv; then
  echo "rx_lane_change: rtl/io/rx_link_check.sv has no lane_change input, so there is no lane to test" >&2
  exit 1
fi

# MODEL WORDS
# Lane k, index j of one marker period on line 256k + j, from the bit-exact model.
PYTHONPATH=$PWD/model "$PYTHON" -c "
from korat_model import patterns
for lane in range(patterns.LINK_LANES):
    for word in patterns.link_words(lane):
        print(f'{word:06X}')
" > "$BUILD/link_words.hex"
[ "$(wc -l < "$BUILD/link_words.hex")" -eq 2048 ] || { echo "rx_lane_change: the model gave no words" >&2; exit 1; }

# BUILD AND RUN
build() {
  local name=$1 checker=$2
  verilator --binary --timing -j 1 --timescale 1ns/1ps --top-module rx_lane_change_tb -Wno-fatal -Wno-lint \
    -Wno-style -CFLAGS -O1 -Mdir "$BUILD/obj_$name" -o rx_lane_change_tb rtl/taps/tap_select8.sv "$checker" \
    tests/unit/rx_lane_change/rx_lane_change_tb.sv > "$BUILD/build_$name.log" 2>&1 \
    || { tail -30 "$BUILD/build_$name.log"; echo "rx_lane_change: testbench $name does not build" >&2; return 2; }
}

# 0 for a pass, 1 for failed checks, 2 for no result.
run() {
  local name=$1 status=0 result
  timeout 600 "$BUILD/obj_$name/rx_lane_change_tb" +words="$BUILD/link_words.hex" > "$BUILD/run_$name.log" 2>&1 \
    || status=$?
  result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$BUILD/run_$name.log" || true)
  if [ "$status" -ne 0 ] || [ -z "$result" ] || grep -q "time-out" "$BUILD/run_$name.log"; then
    tail -5 "$BUILD/run_$name.log" >&2
    echo "rx_lane_change: no result in $BUILD/run_$name.log (exit $status)" >&2
    return 2
  fi
  [ "${result#* passed, }" = "0 failed" ] && [ "${result%% *}" -gt 0 ] || return 1
}

# CHECK OF THE CHECKER
# Each copy of the checker leaves out one term of the lane change and must fail the checks
# named with it: the lane writes at every offset, or live falling in the cycle of the write.
faults=$(cat <<'EOF'
read_chain@lane @      if (lane_change)\n        read_chain <= 1'b0;\n@
entry_chain@lane @entry_chain <= read_chain && !lane_change;@entry_chain <= read_chain;
chain@lane @|| (behind && !moved) || lane_change)@|| (behind && !moved))
stage_checked@lane @        stage_checked <= 1'b0;\n        add_checked   <= 1'b0;@        add_checked   <= 1'b0;
add_checked@lane @        add_checked   <= 1'b0;\n        decide        <= 1'b0;@        decide        <= 1'b0;
decide@lane @        add_checked   <= 1'b0;\n        decide        <= 1'b0;@        add_checked   <= 1'b0;
locked@lane @        locked <= 1'b0;\n        lost   <= 1'b0;@        lost   <= 1'b0;
lost@live falls 0 cycles after a write@        locked <= 1'b0;\n        lost   <= 1'b0;@        locked <= 1'b0;
EOF
)

plant() {
  local name=$1 group=$2 from=$3 to=$4 copy=$BUILD/fault_$name/rx_link_check.sv status=0
  mkdir -p "$BUILD/fault_$name"
  rm -f "$BUILD/fault_$name/caught"
  FROM=$from TO=$to "$PYTHON" -c '
import os, sys
text = open(sys.argv[1]).read()
old = os.environ["FROM"].replace("\\n", "\n")
new = os.environ["TO"].replace("\\n", "\n")
if text.count(old) != 1:
    sys.exit(f"the line of fault {sys.argv[3]} is found {text.count(old)} times")
open(sys.argv[2], "w").write(text.replace(old, new))
' rtl/io/rx_link_check.sv "$copy" "$name" || return 1
  build "fault_$name" "$copy" && run "fault_$name" || status=$?
  if [ "$status" -eq 1 ] && grep -q "^FAIL $group" "$BUILD/run_fault_$name.log"; then
    echo "rx_lane_change: checker without the $name term of the lane change caught ($(grep -m1 "^FAIL $group" \
      "$BUILD/run_fault_$name.log" | cut -c6-120))"
    touch "$BUILD/fault_$name/caught"
  else
    echo "rx_lane_change: checker without the $name term of the lane change NOT caught (exit $status)" >&2
  fi
}

build real rtl/io/rx_link_check.sv &
pids=($!)
names=()
while IFS='@' read -r name group from to; do
  while [ "$(jobs -rp | wc -l)" -ge "$JOBS" ]; do sleep 1; done
  plant "$name" "$group" "$from" "$to" &
  names+=("$name")
done <<< "$faults"

wait "${pids[0]}" || { wait; exit 1; }
status=0
run real || status=$?
wait

if [ "$status" -ne 0 ]; then
  grep -E '^FAIL' "$BUILD/run_real.log" | head -20 >&2
  echo "rx_lane_change: FAILED, $(grep -E '^[0-9]+ passed' "$BUILD/run_real.log")" >&2
  exit 1
fi
missed=0
for name in "${names[@]}"; do
  [ -f "$BUILD/fault_$name/caught" ] || missed=1
done
[ "${#names[@]}" -eq 8 ] && [ "$missed" -eq 0 ] || { echo "rx_lane_change: a planted fault was missed" >&2; exit 1; }
echo "rx_lane_change: $(grep -E '^[0-9]+ passed' "$BUILD/run_real.log"), and each of the eight checker copies" \
     "without one term of the lane change was caught"
