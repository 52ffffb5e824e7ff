#!/usr/bin/env bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
jobs=${UNIT_JOBS:-4}
shopt -s nullglob

# SELECTION
# With names, only those units run, which is how a planted fault is checked against its own test.
scripts=()
if [ $# -gt 0 ]; then
  for unit in "$@"; do
    if [ ! -f "$here/$unit/run.sh" ]; then
      echo "unit: no test named $unit" >&2
      exit 1
    fi
    scripts+=("$here/$unit/run.sh")
  done
else
  # The longest suites start first, so that none of them waits for a free
  # slot behind the short ones. The others follow in name order.
  for unit in rx_link taps mem_meet tx_pattern usb_replay mem_phase; do
    [ -f "$here/$unit/run.sh" ] && scripts+=("$here/$unit/run.sh")
  done
  for script in "$here"/*/run.sh; do
    case " ${scripts[*]:-} " in
      *" $script "*) ;;
      *) scripts+=("$script") ;;
    esac
  done
fi
if [ ${#scripts[@]} -eq 0 ]; then
  echo "unit: no tests under $here" >&2
  exit 1
fi

# RUN SIDE BY SIDE
# Each unit builds into a folder of its own. Its output is kept and printed in name order once all
# have finished, and a unit that leaves no exit status counts as failed.
logs=$(mktemp -d)
for script in "${scripts[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  unit=$(basename "$(dirname "$script")")
  (
    start=$(date +%s)
    bash "$script" > "$logs/$unit.log" 2>&1
    echo $? > "$logs/$unit.status"
    echo $(( $(date +%s) - start )) > "$logs/$unit.time"
  ) &
done
wait

# REPORT
failed=()
mapfile -t sorted < <(printf '%s\n' "${scripts[@]}" | sort)
for script in "${sorted[@]}"; do
  unit=$(basename "$(dirname "$script")")
  echo "unit $unit ($(cat "$logs/$unit.time" 2>/dev/null || echo '?') s)"
  cat "$logs/$unit.log" 2>/dev/null
  status=$(cat "$logs/$unit.status" 2>/dev/null || echo missing)
  [ "$status" = 0 ] || failed+=("$unit")
done
rm -rf "$logs"

if [ ${#failed[@]} -ne 0 ]; then
  echo "unit: failed ${failed[*]}"
  exit 1
fi
echo "unit: ${#scripts[@]} passed"
