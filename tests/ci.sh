#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

# the bench passes at both levels, so mutants run with it; their open figures stand in signoff/pending
CI_MUTANTS=",mutants"

threads=4
function_threads=12
build=build/ci
mkdir -p "$build"

declare -A results
passed=0
failed=0

# name, the step it needs or -, command
step() {
    local name=$1
    local needs=$2
    shift 2
    local log=$build/$name.log
    local start=$SECONDS
    local status=0
    if [[ $needs != - && ${results[$needs]:-} != PASS ]]; then
        echo "not run, since $needs did not pass" > "$log"
        status=1
    else
        "$@" > "$log" 2>&1 < /dev/null || status=$?
    fi
    if ((status == 0)); then
        results[$name]=PASS
        passed=$((passed + 1))
    else
        results[$name]=FAIL
        failed=$((failed + 1))
    fi
    printf '%-4s  %-14s %5d s  %s\n' "${results[$name]}" "$name" $((SECONDS - start)) "$log"
}

# function of both levels, with coverage since the RTL freeze
step port_function - signoff run signoff/upsr_port.toml -j $function_threads --only lock,design,bench,coverage$CI_MUTANTS --out $build/port_function
step top_function - signoff run signoff/sorata_upsr.toml -j $function_threads --only lock,design,bench,coverage$CI_MUTANTS --out $build/top_function

# partition through global placement
step port_place - make port-place
step port_check port_place make port-check port-check-test
step port_equiv port_place make port-equiv
step port_early port_place signoff run signoff/upsr_port.toml -j $threads --early build/upsr_port/placed.def --out $build/port_early

# The top reads the partition's abstract and its timing views of every corner, so make first takes
# the partition through routing.
step top_synth - make port-views top-synth
step top_early top_synth signoff run signoff/sorata_upsr.toml -j $threads --early build/sorata_upsr/synth.v --out $build/top_early
step top_check top_synth make top-check

echo "$passed passed, $failed failed"
((failed == 0))
