#!/usr/bin/env bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=${UNIT_BUILD:-$root/build/unit}/taps
case_timeout=${CASE_TIMEOUT:-120}
export PYTHONPATH=$root/model${PYTHONPATH:+:$PYTHONPATH}

# SOURCES
shopt -s nullglob
if [ -n "${TAPS_RTL:-}" ]; then
  read -r -a engine <<< "$TAPS_RTL"
else
  engine=("$root"/rtl/taps/*.sv)
fi
if [ ${#engine[@]} -eq 0 ]; then
  echo "taps: no tap engine sources in rtl/taps" >&2
  exit 1
fi
mkdir -p "$out"

# BUILD
build() {
  local name=$1; shift
  rm -rf "$out/$name"
  verilator --binary -j "${BUILD_JOBS:-2}" -Wno-fatal -Wno-lint -Wno-style "$@" \
    --top-module tap_engine_tb -Mdir "$out/$name" -o tap_engine_tb \
    "$root/rtl/korat_pkg.sv" "${engine[@]}" "$root/sim/ecp5/MULT18X18D.v" "$here/tap_engine_tb.sv" > "$out/$name.log" 2>&1
}

build obj_wide -GLANES=9 -GTAP_LIMIT=104 || { echo "taps: build failed, see $out/obj_wide.log" >&2; exit 1; }
build obj_flops -GLANES=9 -GTAP_LIMIT=104 -DTAP_FLOP_LINES || { echo "taps: build failed, see $out/obj_flops.log" >&2; exit 1; }

# CASES
cases=$(python3 "$here/make_vectors.py" --list) || exit 1
failures=0
for name in $cases; do
  if ! python3 "$here/make_vectors.py" "$name" --out "$out/vectors" > "$out/$name.vectors.log" 2>&1; then
    echo "taps $name: vector writer failed, see $out/$name.vectors.log"
    failures=$((failures + 1))
    continue
  fi

  read -r lanes limit < "$out/vectors/$name/params.txt"
  if [ "$lanes $limit" != "9 104" ]; then
    echo "taps $name: no build for $lanes lanes and $limit taps"
    failures=$((failures + 1))
    continue
  fi

  # Every case runs again with the update lines in flip-flops.
  for run in "$name:$out/obj_wide/tap_engine_tb" "${name}_flops:$out/obj_flops/tap_engine_tb"; do
    label=${run%%:*}
    timeout "$case_timeout" "${run#*:}" +vectors="$out/vectors/$name" > "$out/$label.log" 2>&1
    code=$?
    summary=$(tail -n 1 "$out/$label.log")
    if [ $code -eq 0 ] && [[ $summary =~ ^[1-9][0-9]*\ passed,\ 0\ failed$ ]]; then
      echo "taps $label: $summary"
    else
      [ $code -eq 124 ] && summary="time-out after $case_timeout s"
      echo "taps $label: FAILED (exit $code): $summary, see $out/$label.log"
      failures=$((failures + 1))
    fi
  done
done

# CHECK OF THE CHECKER
# One flipped bit in the expected sums must fail exactly one word.
python3 "$here/make_vectors.py" ramp_9 --out "$out/flipped" --flip 1500 > "$out/flipped.vectors.log" 2>&1
timeout "$case_timeout" "$out/obj_wide/tap_engine_tb" +vectors="$out/flipped/ramp_9" > "$out/flipped.log" 2>&1
code=$?
if [ $code -eq 0 ] || ! tail -n 1 "$out/flipped.log" | grep -qE '^[0-9]+ passed, 1 failed$'; then
  echo "taps: a flipped expected bit was not caught, see $out/flipped.log"
  failures=$((failures + 1))
else
  echo "taps: a flipped expected bit was caught"
fi

[ $failures -eq 0 ] || { echo "taps: $failures checks failed"; exit 1; }
echo "taps: every case passed"
