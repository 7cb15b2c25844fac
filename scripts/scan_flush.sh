#!/usr/bin/env bash
# usage: scripts/scan_flush.sh port|top [NETLIST ...]
set -u
cd "$(dirname "$0")/.."

level=${1:-}
shift
case $level in
  port)
    top=upsr_port
    netlists=${*:-build/upsr_port/final.v}
    ;;
  top)
    top=sorata_upsr
    netlists=${*:-build/upsr_port/final.v build/sorata_upsr/final.v}
    ;;
  *)
    echo "FAIL no level '$level': port or top"
    exit 1
    ;;
esac

fourstate=${FOURSTATE:-tools/fourstate.sh}
trace=${NETLIST_TRACE:-openroad -no_init -exit}
work=${SCAN_WORK:-build/checks_sim/${level}_scan}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$work"
rm -f "$work"/chains.txt "$work"/gates.txt "$work"/gates.svh

give_up() {
  echo "FAIL $*"
  echo "SCAN FLUSH FAIL $top"
  exit 1
}

for netlist in $netlists; do
  [ -s "$netlist" ] || give_up "$top: netlist $netlist missing"
done

# chains, scan flops and clock gates
start=$(date +%s)
SCAN_NETLISTS="$netlists" SCAN_TOP=$top SCAN_DIR=$work $trace scripts/scan_flush.tcl > "$work/trace.log" 2>&1
trace_status=$?
grep -E '^(PASS|FAIL) ' "$work/trace.log"
if [ ! -s "$work/chains.txt" ] || [ ! -s "$work/gates.svh" ]; then
  give_up "$top: chain trace ended with status $trace_status before its tables, see $work/trace.log"
fi

{
  echo "-DFUNCTIONAL"
  echo "+incdir+tb/scan"
  echo "+incdir+$work"
  echo "tb/scan/${top}_scan_tb.sv"
  printf '%s\n' $netlists
  for model in sg13g2_stdcell/verilog/sg13g2_stdcell.v sg13g2_stdcell/verilog/sg13g2_udp.v \
      sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
      sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v; do
    echo "-v $kit/$model"
  done
} > "$work/files.f"

# the flush
timeout 1200 $fourstate "$work/sim" ${top}_scan_tb "$work/files.f" +scan_dir=$work > "$work/flush.log" 2>&1
sim_status=$?
seconds=$(($(date +%s) - start))
grep -E '^(PASS|FAIL) ' "$work/flush.log"
if [ $sim_status -eq 124 ]; then
  give_up "$top: flush stopped after 1200 s, see $work/flush.log"
fi
if ! grep -q '^SCAN FLUSH ' "$work/flush.log"; then
  give_up "$top: flush ended with status $sim_status and no verdict, see $work/flush.log"
fi

if [ $trace_status -eq 0 ] && [ $sim_status -eq 0 ] && grep -q '^SCAN FLUSH PASS' "$work/flush.log" \
    && ! grep -q '^FAIL ' "$work/trace.log" "$work/flush.log"; then
  echo "SCAN FLUSH PASS $top in $seconds s"
  exit 0
fi
echo "SCAN FLUSH FAIL $top in $seconds s"
exit 1
