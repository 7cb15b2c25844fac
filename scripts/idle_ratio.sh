#!/usr/bin/env bash
# usage: scripts/idle_ratio.sh SIMULATION RUN ACTIVITY_FILE RTL_LOG
set -u
simulation=$1
run=$2
activity=$3
rtl_log=$4
log=$(dirname "$activity")/$run.log

# idle: the bench's idle window; workload: its frames of plain traffic at full load
case $run in
  idle) label=idle ;;
  workload) label=load ;;
  *)
    echo "FAIL $run: the bench gives no activity window for this run"
    exit 1
    ;;
esac

# The window comes from the same run on the RTL, which is cycle for cycle the
# netlist's, so that one pass on the netlist is enough. That pass must print
# the same window again.
window() {
  local from to
  from=$(sed -n "s/^$label: window from \([0-9]*\) ns\$/\1/p" "$1")
  to=$(sed -n "s/^$label: window to \([0-9]*\) ns\$/\1/p" "$1")
  if [ -z "$from" ] || [ -z "$to" ] || [ "$(echo "$from" | wc -l)" -ne 1 ] || [ "$(echo "$to" | wc -l)" -ne 1 ]; then
    return 1
  fi
  echo "$from $to"
}
if [ "$(grep -E '^BENCH (PASS|FAIL)' "$rtl_log" 2>/dev/null | tail -1)" != "BENCH PASS" ] || grep -q '^BENCH FAIL' "$rtl_log"; then
  echo "FAIL $run run on the RTL: no BENCH PASS in $rtl_log"
  exit 1
fi
if ! rtl_window=$(window "$rtl_log"); then
  echo "FAIL $run run on the RTL: no single '$label: window' pair in $rtl_log"
  exit 1
fi
read -r from to <<< "$rtl_window"
if [ "$to" -le "$from" ]; then
  echo "FAIL $run run on the RTL: the window from $from to $to ns in $rtl_log is empty"
  exit 1
fi

rm -f "$activity"
status=0
"$simulation" +test=$run +period_ns=7.348 +activity_file="$activity" \
  +activity_from_ns="$from" +activity_to_ns="$to" > "$log" 2>&1 || status=$?
if ((status != 0)) || ! tail -3 "$log" | grep -q '^BENCH PASS' || grep -q '^BENCH FAIL' "$log"; then
  echo "FAIL $run run on the netlist: $(grep -m1 'BENCH FAIL\|Error' "$log" || echo no verdict), see $log"
  exit 1
fi
if [ "$(window "$log")" != "$from $to" ]; then
  echo "FAIL $run run on the netlist: its window differs from the RTL's, $from to $to ns, see $log"
  exit 1
fi
if ! grep -q '^ACTIVITY end ' "$log" || grep -q '^ACTIVITY window' "$log"; then
  echo "FAIL $run activity: the window was cut or the run did not end, see $log"
  exit 1
fi
if [ ! -s "$activity" ]; then
  echo "FAIL $run activity: the run wrote no activity to $activity, see $log"
  exit 1
fi
echo "PASS $run run on the netlist: BENCH PASS, activity from $from to $to ns in $activity"
