#!/usr/bin/env bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
out=${PROTOCOL_BUILD:-$here/../../build/protocol}
limit=${PROTOCOL_TIMEOUT:-300}
threads=${PROTOCOL_THREADS:-3}
mkdir -p "$out"

for tool in rumur cc timeout sed awk; do
  if ! command -v "$tool" > /dev/null; then
    echo "run.sh: $tool not found" >&2
    exit 2
  fi
done

# VARIANTS
# Every variant must give its expected result. A planted bug must be caught.
variants=(
  "reg_access          reg_access.m  pass"
  "reg_access_stretch  reg_access.m  pass  BRIDGE_RESET=1"
  "reg_access_short    reg_access.m  fail  BRIDGE_RESET=2"
  "reg_access_plant1   reg_access.m  fail  PLANT=1"
  "reg_access_plant2   reg_access.m  fail  PLANT=2"
  "reg_xing            reg_xing.m    pass"
  "reg_xing_deep       reg_xing.m    pass  RESETS=3 ACCESSES=4"
  "reg_xing_stretch    reg_xing.m    pass  BRIDGE_RESET=1"
  "reg_xing_short      reg_xing.m    fail  BRIDGE_RESET=2"
  "reg_xing_core_short reg_xing.m    fail  CORE_RESET=1"
  "reg_xing_plant1     reg_xing.m    fail  PLANT=1"
  "reg_xing_plant2     reg_xing.m    fail  PLANT=2"
  "reg_xing_plant3     reg_xing.m    fail  PLANT=3"
  "fifo_capture        fifo_reset.m  pass"
  "fifo_capture_wrap   fifo_reset.m  pass  WORDS=0 LIVE=0"
  "fifo_capture_clock  fifo_reset.m  pass  RESET_CLOCK=1 LIVE=0"
  "fifo_offload        fifo_reset.m  pass  RUN_W=3 RUN_R=1 FLUSH_W=0 FLUSH_R=1"
  "fifo_offload_wrap   fifo_reset.m  pass  RUN_W=3 RUN_R=1 FLUSH_W=0 FLUSH_R=1 WORDS=0 LIVE=0"
  "fifo_plant1         fifo_reset.m  fail  PLANT=1"
  "fifo_plant2         fifo_reset.m  fail  PLANT=2"
  "fifo_plant3         fifo_reset.m  fail  PLANT=3"
  "fifo_plant4         fifo_reset.m  fail  PLANT=4 WORDS=0 LIVE=0"
  "fifo_plant5         fifo_reset.m  fail  PLANT=5"
  "fifo_plant6         fifo_reset.m  fail  DWELL=5"
  "fifo_plant7         fifo_reset.m  fail  PLANT=7"
  "usb_replay          usb_replay.m  pass"
  "usb_replay_lag2     usb_replay.m  pass  LAG=2 MIN_HIGH=3"
  "usb_replay_present  usb_replay.m  pass  SPACING=2 GATE=0 MIN_HIGH=1"
  "usb_replay_pulse    usb_replay.m  fail  MIN_HIGH=1"
  "usb_replay_pulse2   usb_replay.m  fail  LAG=2 MIN_HIGH=2"
  "usb_replay_ungated  usb_replay.m  fail  GATE=0"
  "usb_replay_plant1   usb_replay.m  fail  PLANT=1"
  "usb_replay_plant2   usb_replay.m  fail  PLANT=2"
  "usb_replay_plant3   usb_replay.m  fail  PLANT=3"
  "usb_replay_plant4   usb_replay.m  fail  PLANT=4"
  "usb_replay_plant5   usb_replay.m  fail  PLANT=5"
)

# SELECTION
# Arguments name variants to run, and a name that matches none is an error.
if [ "$#" -gt 0 ]; then
  selected=()
  for wanted in "$@"; do
    found=0
    for line in "${variants[@]}"; do
      read -r name _ <<< "$line"
      if [ "$name" = "$wanted" ]; then
        selected+=("$line")
        found=1
      fi
    done
    if [ "$found" -eq 0 ]; then
      echo "run.sh: no variant $wanted" >&2
      exit 2
    fi
  done
  variants=("${selected[@]}")
fi

failures=0
printf '%-20s %-6s %-6s %12s %8s  %s\n' variant expect result states seconds message

for line in "${variants[@]}"; do
  read -r name model expect settings <<< "$line"
  source_file=$here/$model
  variant_file=$out/$name.m
  log=$out/$name.log

  # CONSTANTS
  cp "$source_file" "$variant_file"
  for setting in $settings; do
    key=${setting%%=*}
    value=${setting#*=}
    if ! grep -q "^  $key: " "$variant_file"; then
      echo "run.sh: $model has no constant $key" >&2
      exit 2
    fi
    sed -i "s/^  $key: [^;]*;/  $key: $value;/" "$variant_file"
    if ! grep -q "^  $key: $value;" "$variant_file"; then
      echo "run.sh: $model: $key was not set to $value" >&2
      exit 2
    fi
  done

  # BUILD
  if ! rumur --threads "$threads" --deadlock-detection stuck --colour off \
         --output "$out/$name.c" "$variant_file" > "$out/$name.rumur.log" 2>&1 \
     || ! cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread \
         > "$out/$name.cc.log" 2>&1; then
    printf '%-20s %-6s %-6s %12s %8s  %s\n' "$name" "$expect" BUILD - - "see $out/$name.*.log"
    failures=$((failures + 1))
    continue
  fi

  # CHECK
  start=$(date +%s.%N)
  timeout "$limit" "$out/$name" > "$log" 2>&1
  code=$?
  seconds=$(awk -v a="$start" -v b="$(date +%s.%N)" 'BEGIN { print b - a }')
  states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, .*/\1/p' "$log" | tail -1)
  message=$(awk '/error trace for the error/ { found = 1; next }
                 /liveness property .* violated/ && !shown { print; shown = 1 }
                 found && NF { print; found = 0; shown = 1 }' "$log" | head -1 | sed -e 's/^[[:space:]]*//' -e 's/^Assertion failed: [^ ]*: //')

  if [ "$code" -eq 124 ]; then
    result=TIMEOUT
  elif [ -z "$states" ]; then
    result=NOSTATS
  elif grep -q -E 'read of undefined value|overflow|not hit' "$log"; then
    # A model fault or a cover that was never reached proves nothing.
    result=CRASH
  elif [ "$code" -eq 0 ] && grep -q 'No error found' "$log"; then
    result=pass
  elif [ "$code" -eq 1 ] && grep -q -E 'error\(s\) found' "$log"; then
    result=fail
  else
    result=CRASH
  fi

  printf '%-20s %-6s %-6s %12s %8.1f  %s\n' "$name" "$expect" "$result" "${states:--}" "$seconds" "$message"
  if [ "$result" != "$expect" ]; then
    failures=$((failures + 1))
  fi
done

if [ "$failures" -ne 0 ]; then
  echo "run.sh: $failures variant(s) did not give the expected result" >&2
  exit 1
fi
echo "run.sh: every variant gave the expected result"
