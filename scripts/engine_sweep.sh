#!/usr/bin/env bash
# usage: SYNTHESIS=... scripts/engine_sweep.sh [COUNT ...]
set -u
cd "$(dirname "$0")/.."
counts=${*:-2 3 4}
sweep=build/engines
status=0

run_count() {
  local count=$1
  local work=$sweep/$count
  rm -rf "$work"
  mkdir -p "$work"
  cp -r rtl "$work/rtl"
  sed -i -E "s/(parameter PI_ENGINES = )[0-9]+/\1$count/" "$work/rtl/port/upsr_port.v"
  grep -q "parameter PI_ENGINES = $count\$" "$work/rtl/port/upsr_port.v" || { echo "engine count $count not set" > "$work/sweep.log"; return 1; }
  sed "s|^|$work/|" rtl/port/files.f > "$work/port.f"
  sed "s|^|$work/|" rtl/top/files.f > "$work/top.f"
  $SYNTHESIS upsr_port "$work/port.f" constraints/upsr_port.func.sdc "$work/synth" 4 sg13g2_slgcp_1 > "$work/synth.log" 2>&1 || return 1
  BENCH_BUILD=$work/bench BENCH_RTL=$work/top.f scripts/run_bench.sh workload paths resets offset idle lanes > "$work/bench.log" 2>&1
}

for count in $counts; do
  run_count "$count" &
done
wait

printf '%-7s %7s %7s %7s %9s %6s  %s\n' engines cells flops logic area_um2 beats bench
for count in $counts; do
  work=$sweep/$count
  cells=$(awk '$1 != "logic_cells" && $1 != "macros" {sum += $2; seen = 1} END {if (seen) print sum}' "$work/synth/synth.cells.txt" 2>/dev/null)
  flops=$(awk '$1 == "registers" {print $2}' "$work/synth/synth.cells.txt" 2>/dev/null)
  logic=$(awk '$1 == "logic" {print $2}' "$work/synth/synth.cells.txt" 2>/dev/null)
  area=$(awk '/Chip area for module/ {printf "%.0f", $NF}' "$work/synth/synth.counts.txt" 2>/dev/null)
  beats=$(grep -h '^FIGURE fabric_beats_per_frame' "$work/bench/verilator/workload.log" 2>/dev/null | awk '{print $3}')
  verdict=$(tail -1 "$work/bench.log" 2>/dev/null)
  if [[ -z $cells || -z $area || -z $beats || $verdict != "6 passed, 0 failed" ]]; then
    status=1
  fi
  printf '%-7s %7s %7s %7s %9s %6s  %s\n' "$count" "${cells:-none}" "${flops:-none}" "${logic:-none}" "${area:-none}" "${beats:-none}" "${verdict:-no bench}"
done
exit $status
