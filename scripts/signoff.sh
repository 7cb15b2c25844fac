#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

# Thread counts of every step. The sign-off runs take 13 threads and the idle simulation beside them
# 4, since at 2 its netlist build alone outlasted the partition's run. The own checks after them run
# four at a time on 4 threads each.
synthesis_threads=4
layout_threads=8
check_threads=4
signoff_threads=13
idle_simulation_threads=4
settings=(PORT_THREADS=$synthesis_threads TOP_SYNTH_THREADS=$synthesis_threads
    PORT_LAYOUT_THREADS=$layout_threads TOP_THREADS=$layout_threads)
threads=("${settings[@]}" CHECKS_THREADS=$check_threads)
idle_threads=("${settings[@]}" CHECKS_THREADS=$idle_simulation_threads)

# record: the layouts and the runs that renew runs/signoff.csv; release: the layouts, the release
# runs and the own checks
mode=${1:-release}
if [[ $mode != record && $mode != release ]]; then
    echo "usage: scripts/signoff.sh [record|release]" >&2
    exit 2
fi
record_checks=design,bench,size,placement,routing,power,ir,timing

# The run is named make_signoff_N after the last record of that name, unless make is given SIGNOFF_RUN.
# The clock table names it.
if [[ -z ${SIGNOFF_RUN:-} ]]; then
    last=$(ls runs 2>/dev/null | sed -n 's/^make_signoff_\([0-9]*\)\.rst$/\1/p' | sort -n | tail -1)
    SIGNOFF_RUN=make_signoff_$((${last:-0} + 1))
fi
export SIGNOFF_RUN
echo "run $SIGNOFF_RUN"

build=build/signoff
mkdir -p "$build"
rm -f "$build"/*.result
started=$SECONDS

# name, command
# Steps also run in the background, so each result is kept in a file and counted at the end.
step() {
    local name=$1
    shift
    local log=$build/$name.log
    local start=$SECONDS
    local status=0
    "$@" > "$log" 2>&1 < /dev/null || status=$?
    local result=FAIL
    ((status == 0)) && result=PASS
    echo "$result" > "$build/$name.result"
    printf '%-4s  %-18s %6d s  %s\n' "$result" "$name" $((SECONDS - start)) "$log"
    return $status
}

# name, command
# A step that fails only on items that each name a row of signoff/pending is open, as the sign-off
# command counts such a run.
open_step() {
    local name=$1
    step "$@" && return 0
    local log=$build/$name.log
    local fails listed
    fails=$(grep -c ' FAIL ' "$log")
    listed=$(sed -n 's/.* FAIL .*, pending row \([a-z0-9_]*\)$/\1/p' "$log" | while read -r key; do
        grep -q "^$key " signoff/pending && echo "$key"
    done | wc -l)
    if ((fails > 0 && listed == fails)); then
        echo OPEN > "$build/$name.result"
        printf 'OPEN  %-18s %6s    %d failing items, each listed in signoff/pending\n' "$name" - "$fails"
    fi
    return 1
}

# name, reason
not_run() {
    echo FAIL > "$build/$1.result"
    printf 'FAIL  %-18s %6s    not run, %s\n' "$1" - "$2"
}

# Both levels to GDS, one stage at a time in the order of the chain, so that each stage's wall time
# is printed. The partition's views come first, since the top reads them. Once a stage fails, the
# stages after it are counted as failed without being run.
stages=(
    port_synth build/upsr_port/synth.v
    port_floorplan build/upsr_port/1_floorplan.odb
    port_macros build/upsr_port/2_macros.odb
    port_pins build/upsr_port/3_pins.odb
    port_scan_replace build/upsr_port/4_scan.odb
    port_grid build/upsr_port/5_grid.odb
    port_place build/upsr_port/6_place.odb
    port_scan_stitch build/upsr_port/7_stitch.odb
    port_report build/upsr_port/placed.odb
    port_cts build/upsr_port/8_cts.odb
    port_grt build/upsr_port/9_grt.odb
    port_route build/upsr_port/10_route.odb
    port_eco build/upsr_port/11_eco.odb
    port_final build/upsr_port/final.odb
    port_abstract build/upsr_port/upsr_port.lef
    port_views_slow build/upsr_port/upsr_port_slow.lib
    port_views_typ build/upsr_port/upsr_port_typ.lib
    port_views_fast build/upsr_port/upsr_port_fast.lib
    port_gds build/upsr_port/upsr_port.gds
    top_synth build/sorata_upsr/synth.v
    top_floorplan build/sorata_upsr/floorplan.odb
    top_place build/sorata_upsr/placed.odb
    top_place_check build/sorata_upsr/floorplan_placed.rpt
    top_cts build/sorata_upsr/cts.odb
    top_grt build/sorata_upsr/grt.odb
    top_route build/sorata_upsr/route.odb
    top_eco build/sorata_upsr/eco.odb
    top_final build/sorata_upsr/final.odb
    top_final_check build/sorata_upsr/floorplan_final.rpt
    top_final_shift build/sorata_upsr/final_shift.rpt
    top_views_slow build/sorata_upsr/sorata_upsr_slow.lib
    top_views_fast build/sorata_upsr/sorata_upsr_fast.lib
    top_gds build/sorata_upsr/final.gds
)
layout_failed=0
for ((i = 0; i < ${#stages[@]}; i += 2)); do
    name=${stages[i]}
    if ((layout_failed)); then
        not_run "$name" "an earlier stage failed"
        continue
    fi
    step "$name" make "${threads[@]}" "${stages[i + 1]}" || layout_failed=1
done

# The idle ratio's simulation needs only both final layouts, so it starts now and runs beside the
# sign-off runs. After a failed stage it is not run, so that make does not start the layout again.
if ((layout_failed)); then
    not_run idle_simulation "a layout stage failed"
elif [[ $mode == release ]]; then
    step idle_simulation make "${idle_threads[@]}" idle-simulation &
fi

# The sign-off command, one level at a time, partition first, with the release bars. A release
# compares its figures with runs/signoff.csv and cannot write it, so the record is renewed by the
# record mode beforehand, in runs of the checks that give those figures. A level counts only with
# SIGNOFF PASS.
level() {
    signoff run "signoff/$1.toml" -j "$signoff_threads" --release --out "$build/$1"
    tail -n 5 "$build/$1.log" | grep -q '^SIGNOFF PASS'
}
# The top's power counts each partition's from the partition's run in its usual folder, so the
# partition is recorded there first.
record() {
    signoff run "signoff/$1.toml" -j "$signoff_threads" --only "$record_checks" --record --out "$build/$1"
    tail -n 5 "$build/record_$1.log" | grep -q '^SIGNOFF PARTIAL'
}
if [[ $mode == record ]]; then
    step record_upsr_port record upsr_port
    step record_sorata_upsr record sorata_upsr
    passed=$(grep -lx PASS "$build"/*.result | wc -l)
    failed=$(grep -Lx PASS "$build"/*.result | wc -l)
    echo "wall time $((SECONDS - started)) s"
    echo "$passed passed, $failed failed"
    ((failed == 0))
    exit
fi
# The top counts each partition's power only from a whole run of the partition that passed, so the
# top's power figure of the record is renewed once the partition's release run is in place. The
# top's fault of the idle ratio reads the simulation's activity, so the top also waits for it.
power_record() {
    signoff run signoff/sorata_upsr.toml -j "$signoff_threads" --only power --record --out "$build/record_power"
    tail -n 5 "$build/record_power.log" | grep -q '^SIGNOFF PARTIAL'
}
step upsr_port level upsr_port
step record_power power_record
wait
step sorata_upsr level sorata_upsr

# the project's own checks on the signed-off layouts
# Both levels' parasitics are stitched first for every corner. The clock table, the flat timing and
# the view latency share the slow corner's stamp, which two make calls at once could both rewrite,
# so they run one after the other, beside the scan and reset checks, the hand-off set with its view
# check, the IR share and the idle ratio.
stitched=build/checks_sta/stitched
step stitch make -j 3 "${threads[@]}" $stitched/slow_1p08V_125C.spef $stitched/fast_1p32V_m40C.spef \
    $stitched/typ_1p20V_25C.spef
stitch_failed=$?

simulation() {
    step scan_flush make "${threads[@]}" port-scan-flush top-scan-flush
    step xcheck_reset make "${threads[@]}" xcheck-rtl xcheck-netlist
    open_step bench_index make "${threads[@]}" bench-index
}
timing() {
    if ((stitch_failed)); then
        not_run clock_table "the parasitics were not stitched"
        not_run flat_timing "the parasitics were not stitched"
        not_run view_latency "the parasitics were not stitched"
        return
    fi
    step clock_table make "${threads[@]}" clock-table
    step flat_timing make "${threads[@]}" flat-timing
    step view_latency make "${threads[@]}" view-latency
}
views() {
    step handoff make "${threads[@]}" handoff
    if ((stitch_failed)); then
        not_run view_check "the parasitics were not stitched"
        return
    fi
    step view_check make "${threads[@]}" view-check
}
simulation &
timing &
views &
step ir_share make "${threads[@]}" ir-share &
if ((stitch_failed)) || [[ $(cat "$build/idle_simulation.result") != PASS ]]; then
    not_run idle_ratio "the parasitics or the netlist runs are missing"
else
    step idle_ratio make "${threads[@]}" idle-ratio &
fi
wait

passed=$(grep -lx PASS "$build"/*.result | wc -l)
open=$(grep -lx OPEN "$build"/*.result | wc -l)
failed=$(grep -Lx 'PASS\|OPEN' "$build"/*.result | wc -l)
echo "wall time $((SECONDS - started)) s"
echo "$passed passed, $open open, $failed failed"
((failed == 0))
