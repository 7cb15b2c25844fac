#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

# The function checks and the flow run side by side, on 12 and 3 threads of the 15. Each level's
# bench, coverage and mutants build the bench apart, and at 4 threads the sign-off command held the
# partition's third build back until one of the first two was done, so each level gets 6.
port_threads=6
top_threads=6
flow_threads=3
flow_settings=(PORT_THREADS=$flow_threads PORT_LAYOUT_THREADS=$flow_threads TOP_SYNTH_THREADS=$flow_threads
    TOP_THREADS=$flow_threads EQUIV_THREADS=$flow_threads)
build=build/ci
mkdir -p "$build"
rm -f "$build"/*.result

# name, the step it needs or -, command
step() {
    local name=$1
    local needs=$2
    shift 2
    local log=$build/$name.log
    local start=$SECONDS
    local status=0
    if [[ $needs != - && $(cat "$build/$needs.result" 2>/dev/null) != PASS ]]; then
        echo "not run, since $needs did not pass" > "$log"
        status=1
    else
        "$@" > "$log" 2>&1 < /dev/null || status=$?
    fi
    local result=FAIL
    ((status == 0)) && result=PASS
    echo "$result" > "$build/$name.result"
    printf '%-4s  %-14s %5d s  %s\n' "$result" "$name" $((SECONDS - start)) "$log"
}

# function of both levels, with coverage since the RTL freeze and mutants
function_checks="lock,design,bench,coverage,mutants"
port_function() {
    step port_function - signoff run signoff/upsr_port.toml -j $port_threads --only $function_checks --out $build/port_function
}
top_function() {
    step top_function - signoff run signoff/sorata_upsr.toml -j $top_threads --only $function_checks --out $build/top_function
}

# The partition goes through global placement, with its checks, equivalence and early sign-off. The
# top reads the partition's abstract and its timing views of every corner, so make then takes the
# partition through routing.
flow() {
    step port_place - make "${flow_settings[@]}" port-place
    step port_check port_place make "${flow_settings[@]}" port-check port-check-test
    step port_equiv port_place make "${flow_settings[@]}" port-equiv
    step port_early port_place signoff run signoff/upsr_port.toml -j $flow_threads --early build/upsr_port/placed.def --out $build/port_early
    step top_synth - make "${flow_settings[@]}" port-views top-synth
    step top_early top_synth signoff run signoff/sorata_upsr.toml -j $flow_threads --early build/sorata_upsr/synth.v --out $build/top_early
    step top_check top_synth make "${flow_settings[@]}" top-check
}

start=$SECONDS
port_function &
top_function &
flow &
wait
echo "all steps in $((SECONDS - start)) s"

passed=$(grep -lx PASS "$build"/*.result | wc -l)
failed=$(grep -Lx PASS "$build"/*.result | wc -l)
echo "$passed passed, $failed failed"
((passed == 9 && failed == 0))
