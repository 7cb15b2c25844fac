#!/usr/bin/env bash
# usage: scripts/xcheck_reset.sh rtl [RTL_FOLDER] | netlist
set -u
cd "$(dirname "$0")/.."

fourstate=${FOURSTATE:-tools/fourstate.sh}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
port_netlist=${PORT_NETLIST:-build/upsr_port/final.v}
top_netlist=${TOP_NETLIST:-build/sorata_upsr/final.v}
failed=0

# one design: name, work folder, sources
run_design() {
  local name=$1
  local work=$2
  shift 2
  mkdir -p "$work"
  {
    echo "-DFUNCTIONAL"
    printf '%s\n' "$@"
    echo "tests/xcheck/xcheck_pkg.sv"
    echo "tests/xcheck/xcheck_ram_probe.sv"
    echo "tests/xcheck/xcheck_reset_tb.sv"
    for model in sg13g2_stdcell/verilog/sg13g2_stdcell.v sg13g2_stdcell/verilog/sg13g2_udp.v \
        sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
        sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v; do
      echo "-v $kit/$model"
    done
  } > "$work/files.f"

  local start=$(date +%s)
  timeout 1200 $fourstate "$work/sim" xcheck_reset_tb "$work/files.f" > "$work/xcheck.log" 2>&1
  local status=$?
  local seconds=$(($(date +%s) - start))
  grep -E '^(PASS|FAIL) ' "$work/xcheck.log" | sed -E "s/^(PASS|FAIL) /\1 $name: /"
  if [ $status -eq 124 ]; then
    echo "FAIL $name: stopped after 1200 s, see $work/xcheck.log"
    failed=1
  elif ! grep -q '^XCHECK ' "$work/xcheck.log"; then
    echo "FAIL $name: ended with status $status and no verdict, see $work/xcheck.log"
    failed=1
  elif [ $status -ne 0 ] || ! grep -q '^XCHECK PASS' "$work/xcheck.log"; then
    echo "FAIL $name in $seconds s"
    failed=1
  else
    echo "PASS $name in $seconds s"
  fi
}

# top from the RTL copy, partitions from RTL or netlist
sources() {
  local folder=$1
  local partitions=$2
  local file
  for file in $(cat "$folder/top/files.f"); do
    file=$folder/${file#rtl/}
    if [ "$partitions" = rtl ] || [ "${file#$folder/port/}" = "$file" ]; then
      echo "$file"
    fi
  done
  if [ "$partitions" != rtl ]; then
    echo "$partitions"
  fi
}

case ${1:-} in
  rtl)
    folder=${2:-rtl}
    run_design rtl "${XCHECK_WORK:-build/checks_sim/xcheck_rtl}" $(sources "$folder" rtl)
    ;;
  netlist)
    if [ -s "$port_netlist" ]; then
      run_design "partition netlist" build/checks_sim/xcheck_port_netlist $(sources rtl "$port_netlist")
    else
      echo "FAIL partition netlist: $port_netlist missing"
      failed=1
    fi
    if [ -s "$top_netlist" ] && [ -s "$port_netlist" ]; then
      run_design "top netlist" build/checks_sim/xcheck_top_netlist "$port_netlist" "$top_netlist"
    else
      echo "FAIL top netlist: $top_netlist or $port_netlist missing"
      failed=1
    fi
    ;;
  *)
    echo "FAIL no design '${1:-}': rtl or netlist"
    exit 1
    ;;
esac

echo "XCHECK $([ $failed -eq 0 ] && echo PASS || echo FAIL)"
exit $failed
