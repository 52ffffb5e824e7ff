#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/../../.."

BUILD=${BUILD:-build/unit/mem_regs}
RTL=${RTL:-rtl}
mkdir -p "$BUILD"

# BUILD
build() {
  local rtl=$1 obj=$2
  verilator --binary -j 2 -Wno-INITIALDLY -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC -Wno-MULTIDRIVEN --no-sched-zero-delay --timescale 1ns/1ps \
    --top-module mem_regs_tb -Mdir "$obj" -o mem_regs_tb "$RTL"/korat_pkg.sv "$RTL"/taps/tap_select8.sv \
    "$rtl"/capture/{cap_sync,cap_unit_reset,cap_xfifo,cap_rows,cap_core,cap_sdram,cap_offload,cap_phase,cap_memtest,capture}.sv \
    tests/unit/mem_regs/mem_regs_tb.sv > "$obj.log" 2>&1 \
    || { tail -40 "$obj.log"; echo "mem_regs: testbench does not build from $rtl" >&2; return 1; }
}

# RUN
run() {
  local binary=$1 log=$2
  local status=0
  timeout 300 "$binary" > "$log" 2>&1 || status=$?
  local result
  result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" || true)
  if [ "$status" -ne 0 ] || [ -z "$result" ]; then
    echo "mem_regs: no result in $log (exit $status)" >&2
    return 2
  fi
  [ "${result#* passed, }" = "0 failed" ] && [ "${result%% *}" -gt 0 ]
}

build "$RTL" "$BUILD/obj"
run "$BUILD/obj/mem_regs_tb" "$BUILD/run.log" || { grep FAIL "$BUILD/run.log" | head; echo "mem_regs: FAILED" >&2; exit 1; }

# CHECK OF THE CHECKER
# Three faulty copies of the RTL must fail: results shown while MEM_STATUS
# reads done, whatever the SDRAM reset did, and a word count or a failing-line
# mask with an asynchronous reset, which moves while the core shows it.
# The old text is a Python regular expression and the new text its replacement.
fault() {
  local name=$1 file=$2 old=$3 new=$4 expect=$5
  local copy=$BUILD/$name
  rm -rf "$copy"
  mkdir -p "$copy"
  cp -r "$RTL"/capture "$copy/"
  OLD=$old NEW=$new /usr/bin/python3 -c '
import os, re, sys
path = sys.argv[1]
text = open(path).read()
old = re.compile(os.environ["OLD"])
if len(old.findall(text)) != 1:
    sys.exit("mem_regs: the line of the planted fault is not found once in " + path)
open(path, "w").write(old.sub(os.environ["NEW"], text))
' "$copy/capture/$file"
  build "$copy" "$copy/obj"
  local status=0
  run "$copy/obj/mem_regs_tb" "$copy/run.log" || status=$?
  if [ "$status" -ne 1 ] || ! grep -q "^FAIL $expect" "$copy/run.log"; then
    echo "mem_regs: the planted fault $name was not caught" >&2
    exit 1
  fi
}

fault shown_on_done cap_core.sv "&& at_mem_result && mem_shown;" "&& at_mem_result && mem_done;" \
  "words after the next start\|device 2 after the SDRAM reset"
fault words_reset cap_memtest.sv "always_ff @\(posedge clk\)\n( *)if \(([^()]*)\) +words <= '0;" \
  "always_ff @(posedge clk or negedge rst_n)\n\\1if (!rst_n) words <= '0;\n\\1else if (\\2) words <= '0;" \
  "results moved while shown"
fault mask_reset cap_memtest.sv "always_ff @\(posedge clk\)\n( *)if \((clear_copy\[0\])\) fail_bits <= '0;" \
  "always_ff @(posedge clk or negedge rst_n)\n\\1if (!rst_n) fail_bits <= '0;\n\\1else if (\\2) fail_bits <= '0;" \
  "results moved while shown"
echo "mem_regs: passed, and results shown after an SDRAM reset and a count and a mask that move while shown were caught"
