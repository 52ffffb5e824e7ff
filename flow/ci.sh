#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

make=${MAKE:-make}
times=build/ci_times.txt
mkdir -p build/ci
rm -f "$times" build/ci/synth.log
ci_start=$(date +%s)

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
    echo "ci: step $name failed after $took s"
  fi
  return "$status"
}

# SYNTHESIS IN THE BACKGROUND
# Only the pin check and the pack read the netlist, so synthesis starts first
# in a process group of its own, which is stopped if CI ends early. Its
# output is printed once it has finished.
synth_start=$(date +%s)
setsid $make --no-print-directory synth > build/ci/synth.log 2>&1 &
synth_pid=$!
trap 'kill -- -"$synth_pid" 2> /dev/null' EXIT
echo "ci: synth runs in the background (build/ci/synth.log)"

# STEPS BESIDE IT
# Every step runs, so that one failure does not hide another.
failed=()
for name in lint model-test unit-test sim-ci mutants; do
  step "$name" || failed+=("$name")
done

# STEPS ON THE NETLIST
synth_status=0
wait "$synth_pid" || synth_status=$?
took=$(( $(date +%s) - synth_start ))
cat build/ci/synth.log
echo "ci-time: synth $took s"
if [ "$synth_status" -eq 0 ]; then
  echo "synth $took passed" >> "$times"
  for name in pins-check pack; do
    step "$name" || failed+=("$name")
  done
else
  echo "synth $took FAILED" >> "$times"
  echo "ci: step synth failed after $took s, so pins-check and pack did not run"
  failed+=(synth pins-check pack)
fi

# TABLE
echo "ci: step wall times (s), synth beside the first five"
awk '{ printf "  %-12s %5d  %s\n", $1, $2, $3 }' "$times"
echo "ci: wall time $(( $(date +%s) - ci_start )) s"
if [ ${#failed[@]} -ne 0 ]; then
  echo "ci: failed ${failed[*]}"
  exit 1
fi
echo "ci: every step passed"
