#!/usr/bin/env bash
set -euo pipefail

top=$1
file_list=$2
database=$3
hints=$4
out_dir=$5
threads=$6
clocks=$7
shift 7
libraries=()
for library in "$@"; do
    libraries+=("$(realpath "$library")")
done

# eqcheck refuses a path through a symbolic link, and build/ is one, so it runs in the real folder.
# It also refuses inputs in its working folder, so they go one folder below.
mkdir -p "$out_dir"
work=$(realpath "$out_dir")
rm -rf "$work/in" "$work/run.log" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

# netlist of the placed database, and the copy that is checked
EQUIV_DATABASE=$(realpath "$database") EQUIV_NETLIST=$work/placed.v EQUIV_CHECKED=$work/in/net.v \
    laypnr -exit tools/equiv_netlist.tcl > "$work/netlist.log" 2>&1 || { tail -5 "$work/netlist.log"; exit 1; }

# reference from the RTL, without the scan outputs that the flow connects
sources=()
while read -r line; do
    [[ -z $line || $line == \#* ]] && continue
    sources+=("$line")
done < "$file_list"
library_options=()
for library in "${libraries[@]}"; do
    library_options+=(--lib "$library")
done
gatesyn ref --top "$top" "${library_options[@]}" --remove-port scan_out --threads "$threads" \
    --findings "$work/ref.findings" -o "$work/in/ref.v" "${sources[@]}" > "$work/ref.log" 2>&1 || { tail -5 "$work/ref.log"; exit 1; }
cp -r "$hints" "$work/in/hints"

# The two clocks are asynchronous, so control_rule is off and crossings are left to sign-off.
# scan_en is held low, since the RTL has no scan path.
quoted() {
    local items=()
    for item in "$@"; do
        items+=("'$item'")
    done
    local IFS=,
    echo "[${items[*]}]"
}
read -ra clock_list <<< "$clocks"
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: $(quoted "${libraries[@]}")
mode: replace
golden_x: free
coarse_cells: true
clock: $(quoted "${clock_list[@]}")
control_rule: off
clock_gates: as_enables
constants: {scan_en: 0}
hints: ['in/hints']
threads: $threads
budget_wall_s: 600
report_json: report.json
log_file: eqcheck.log
JOB

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep -h 'Verdict:' run.log | tail -1 || echo "no verdict, exit $status"
exit $status
