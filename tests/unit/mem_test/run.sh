#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/../../.."

BUILD=${BUILD:-build/unit/mem_test}
RTL=${RTL:-rtl}
export PYTHONPATH=$PWD/model
mkdir -p "$BUILD"

# BUILD
verilator --binary -j 2 -Wno-INITIALDLY --timescale 1ns/1ps --top-module mem_test_tb -Mdir "$BUILD/obj" -o mem_test_tb \
  "$RTL/capture/cap_sync.sv" "$RTL/capture/cap_sdram.sv" "$RTL/taps/tap_select8.sv" "$RTL/capture/cap_memtest.sv" \
  tests/unit/mem_test/mem_test_tb.sv > "$BUILD/build.log" 2>&1 \
  || { tail -40 "$BUILD/build.log"; echo "mem_test: testbench does not build" >&2; exit 1; }

# MODEL CASES
# Words written with one seed and read with another, with the results that the
# model gives. The short ranges leave clean lines on every device, so a line
# given to the wrong bit or device shows.
CASES=$BUILD/model_cases.txt
/usr/bin/python3 - "$CASES" <<'MODEL'
import sys
from korat_model import patterns

cases = [(12000, 2, 0x0ACE1357, 0x00000777), (12100, 2, 0x2468ACE1, 0x13579BDF), (12200, 512, 0x0BADCAFE, 0x0000F00D)]
with open(sys.argv[1], "w") as out:
    for base, length, write_seed, read_seed in cases:
        errors = patterns.memory_errors(patterns.memory_words(write_seed, length), read_seed)
        lines = errors["lines"]
        short = length < 10
        if short and (not all(0 < mask < 0xFFFF for mask in lines) or len(set(lines)) != 4):
            sys.exit(f"mem_test: the model's masks {lines} for {length} words do not tell the lines apart")
        address, word = errors["first"]
        fields = [base, length, write_seed, read_seed, *lines, *errors["devices"],
                  1 << 31 | base + address, word & 0xFFFFFFFF, word >> 32]
        out.write(" ".join(f"{field:x}" for field in fields) + "\n")
MODEL

# RUN
run() {
  local log=$1; shift
  local status=0
  timeout 300 "$BUILD/obj/mem_test_tb" +model_cases="$CASES" "$@" > "$log" 2>&1 || status=$?
  local result
  result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" || true)
  if [ "$status" -ne 0 ] || [ -z "$result" ]; then
    echo "mem_test: no result in $log (exit $status)" >&2
    return 2
  fi
  [ "${result#* passed, }" = "0 failed" ] && [ "${result%% *}" -gt 0 ]
}

run "$BUILD/run.log" || { grep FAIL "$BUILD/run.log" | head; echo "mem_test: FAILED" >&2; exit 1; }

# PATTERN AGAINST THE MODEL
# The first four words written at the reset seed must be those that the
# pattern model prints for the interface table.
grep -E '^word [0-3] ' "$BUILD/run.log" | awk '{print toupper($3)}' | sed 's/^0X/0x/' > "$BUILD/words.txt"
/usr/bin/python3 -m korat_model.patterns memory | grep -oE '0x[0-9A-F]{16}' > "$BUILD/model_words.txt"
if [ "$(wc -l < "$BUILD/model_words.txt")" -ne 4 ] || ! diff -q "$BUILD/words.txt" "$BUILD/model_words.txt" > /dev/null; then
  echo "mem_test: written words differ from the pattern model" >&2
  paste "$BUILD/words.txt" "$BUILD/model_words.txt" >&2
  exit 1
fi

# CHECK OF THE CHECKER
# A line that fails unannounced in some words (DQ 37) must fail on the mask or
# count of its own device alone, and a column line that aliases two words must fail.
status=0
run "$BUILD/run_extra.log" +extra_line=37 > /dev/null || status=$?
if [ "$status" -ne 1 ] || ! grep -q '^FAIL .*device 2 mask' "$BUILD/run_extra.log" ||
   grep -q '^FAIL .*device [013] ' "$BUILD/run_extra.log"; then
  echo "mem_test: a DQ line failing unannounced was not caught on its own device" >&2
  exit 1
fi
status=0
run "$BUILD/run_alias.log" +alias_bit=3 > /dev/null || status=$?
if [ "$status" -ne 1 ] || ! grep -q '^FAIL first failing word' "$BUILD/run_alias.log"; then
  echo "mem_test: an address alias was not caught" >&2
  exit 1
fi
echo "mem_test: passed, words match the pattern model, and a DQ line failing unannounced and an address alias were caught"
