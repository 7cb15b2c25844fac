#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

# thread counts of every step
synthesis_threads=4
layout_threads=8
check_threads=4
signoff_threads=13
threads=(PORT_THREADS=$synthesis_threads TOP_SYNTH_THREADS=$synthesis_threads
    PORT_LAYOUT_THREADS=$layout_threads TOP_THREADS=$layout_threads CHECKS_THREADS=$check_threads)

build=build/signoff
mkdir -p "$build"
passed=0
failed=0
started=$SECONDS

# name, command
step() {
    local name=$1
    shift
    local log=$build/$name.log
    local start=$SECONDS
    local status=0
    "$@" > "$log" 2>&1 < /dev/null || status=$?
    if ((status == 0)); then
        result=PASS
        passed=$((passed + 1))
    else
        result=FAIL
        failed=$((failed + 1))
    fi
    printf '%-4s  %-18s %6d s  %s\n' "$result" "$name" $((SECONDS - start)) "$log"
    return $status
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
    top_cts build/sorata_upsr/cts.odb
    top_grt build/sorata_upsr/grt.odb
    top_route build/sorata_upsr/route.odb
    top_eco build/sorata_upsr/eco.odb
    top_final build/sorata_upsr/final.odb
    top_final_shift build/sorata_upsr/final_shift.rpt
    top_views_slow build/sorata_upsr/sorata_upsr_slow.lib
    top_views_fast build/sorata_upsr/sorata_upsr_fast.lib
    top_gds build/sorata_upsr/final.gds
)
layout_failed=0
for ((i = 0; i < ${#stages[@]}; i += 2)); do
    name=${stages[i]}
    if ((layout_failed)); then
        printf 'FAIL  %-18s %6s    not run, an earlier stage failed\n' "$name" -
        failed=$((failed + 1))
        continue
    fi
    step "$name" make "${threads[@]}" "${stages[i + 1]}" || layout_failed=1
done

# the sign-off command, one level at a time, partition first; a level counts only with SIGNOFF PASS,
# not with the OPEN that its pending rows allow
level() {
    signoff run "signoff/$1.toml" -j "$signoff_threads" --record --out "$build/$1"
    tail -n 5 "$build/$1.log" | grep -q '^SIGNOFF PASS'
}
step upsr_port level upsr_port
step sorata_upsr level sorata_upsr

# the project's own checks on the signed-off layouts
step scan_flush make "${threads[@]}" port-scan-flush top-scan-flush
step xcheck_reset make "${threads[@]}" xcheck-rtl xcheck-netlist
step clock_table make "${threads[@]}" clock-table
step flat_timing make "${threads[@]}" flat-timing
step handoff make "${threads[@]}" handoff
step view_check make "${threads[@]}" view-check
step ir_share make "${threads[@]}" ir-share
step idle_ratio make "${threads[@]}" idle-ratio

echo "wall time $((SECONDS - started)) s"
echo "$passed passed, $failed failed"
((failed == 0))
