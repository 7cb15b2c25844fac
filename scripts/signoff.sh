#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

threads=${SIGNOFF_THREADS:-8}
build=build/signoff
mkdir -p "$build"
passed=0
failed=0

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
    printf '%-4s  %-16s %6d s  %s\n' "$result" "$name" $((SECONDS - start)) "$log"
}

# both levels to GDS, the partition's views first since the top reads them
step layout make port-gds port-views top-gds

# the sign-off command, one level at a time, partition first; a level counts only with SIGNOFF PASS,
# not with the OPEN that its pending rows allow
level() {
    signoff run "signoff/$1.toml" -j "$threads" --out "$build/$1"
    tail -n 5 "$build/$1.log" | grep -q '^SIGNOFF PASS'
}
step upsr_port level upsr_port
step sorata_upsr level sorata_upsr

# the project's own checks on the signed-off layouts
step scan_flush make port-scan-flush top-scan-flush
step xcheck_reset make xcheck-rtl xcheck-netlist
step clock_table make clock-table
step flat_timing make flat-timing
step ir_share make ir-share
step idle_ratio make idle-ratio

echo "$passed passed, $failed failed"
((failed == 0))
