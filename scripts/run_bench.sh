#!/usr/bin/env bash
# usage: scripts/run_bench.sh [--four-state] [RUN ...]
# BENCH_RTL names another list of the top's sources, BENCH_BUILD another build folder, BENCH_THREADS
# the build's thread count (4).
set -u
cd "$(dirname "$0")/.."

simulator=verilator
if [ "${1:-}" = "--four-state" ]; then
  simulator=fourstate
  shift
fi
runs=${*:-workload paths resets offset idle lanes model}

build=${BENCH_BUILD:-build/bench}/$simulator
mkdir -p "$build"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cat > "$build/files.f" <<LIST
-f ${BENCH_RTL:-rtl/top/files.f}
-f tb/files.f
+incdir+tb
-DFUNCTIONAL
-v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
-v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v
-v $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v
-v $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
-v $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
LIST

# build once for Verilator, as the sign-off bench check does
if [ "$simulator" = verilator ]; then
  verilator --binary --timing -j ${BENCH_THREADS:-4} --top-module sorata_upsr_tb -Wno-fatal -Wno-lint -Wno-style \
    -f "$build/files.f" -Mdir "$build/obj" -o bench > "$build/build.log" 2>&1
  if [ $? -ne 0 ]; then
    tail -20 "$build/build.log"
    echo "0 passed, 1 failed"
    exit 1
  fi
fi

passed=0
failed=0
for run in $runs; do
  log=$build/$run.log
  start=$(date +%s.%N)
  if [ "$simulator" = verilator ]; then
    "$build/obj/bench" +test=$run +period_ns=7.348 > "$log" 2>&1
  else
    tools/fourstate.sh "$build" sorata_upsr_tb "$build/files.f" +test=$run +period_ns=7.348 > "$log" 2>&1
  fi
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
  if [ "$verdict" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' "$log"; then
    passed=$((passed + 1))
    printf '%-10s PASS %6.1f s\n' "$run" "$seconds"
  else
    failed=$((failed + 1))
    printf '%-10s FAIL %6.1f s  %s\n' "$run" "$seconds" "${verdict:-no verdict}"
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
