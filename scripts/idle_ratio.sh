#!/usr/bin/env bash
# usage: scripts/idle_ratio.sh SIMULATION RUN ACTIVITY_FILE
set -u
simulation=$1
run=$2
activity=$3
log_folder=$(dirname "$activity")

# The first pass finds the window, the second writes its activity.
first=$log_folder/$run.first.log
second=$log_folder/$run.log
"$simulation" +test=$run +period_ns=7.348 > "$first" 2>&1
if ! tail -3 "$first" | grep -q '^BENCH PASS'; then
  echo "FAIL $run run on the netlist: $(grep -m1 'BENCH FAIL\|Error' "$first" || echo no verdict), see $first"
  exit 1
fi
end=$(sed -n 's/^ACTIVITY end \([0-9]*\) ns$/\1/p' "$first")

# idle: the bench's idle window; workload: its frames of plain traffic at full load
case $run in
  idle) label=idle ;;
  workload) label=load ;;
  *)
    echo "FAIL $run: the bench gives no activity window for this run"
    exit 1
    ;;
esac
from=$(sed -n "s/^$label: window from \([0-9]*\) ns\$/\1/p" "$first")
to=$(sed -n "s/^$label: window to \([0-9]*\) ns\$/\1/p" "$first")
if [ -z "$from" ] || [ -z "$to" ] || [ "$(echo "$from" | wc -l)" -ne 1 ] || [ "$(echo "$to" | wc -l)" -ne 1 ]; then
  echo "FAIL $run run on the netlist: no single '$label: window' pair in $first"
  exit 1
fi
if [ "$to" -le "$from" ]; then
  echo "FAIL $run run on the netlist: the window from $from to $to ns in $first is empty"
  exit 1
fi

"$simulation" +test=$run +period_ns=7.348 +activity_file="$activity" \
  +activity_from_ns="$from" +activity_to_ns="$to" > "$second" 2>&1
if ! grep -q '^BENCH PASS' "$second" || ! grep -q "^ACTIVITY end $end ns" "$second" || grep -q '^ACTIVITY window' "$second"; then
  echo "FAIL $run activity: the second run differs from the first or its window was cut, see $second"
  exit 1
fi
echo "PASS $run run on the netlist: BENCH PASS twice, activity from $from to $to ns in $activity"
