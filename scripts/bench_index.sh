#!/usr/bin/env bash
# usage: scripts/bench_index.sh [RUN ...]
# BENCH_RTL names another list of the top's sources, INDEX_WORK another build folder.
set -u
cd "$(dirname "$0")/.."

runs=${*:-workload paths resets offset idle lanes directed adjust model}
work=${INDEX_WORK:-build/bench_index}
mkdir -p "$work"
rm -f "$work"/verilator/*.log "$work/bench.txt"

# every read of the selector's view, with the number of instances that hold it
reads=(
    "copy_lock[view_index]" 4
    "copy_ais[view_index]" 4
    "copy_lop[view_index]" 4
    "copy_sd[view_index]" 4
    "copy_reading[view_index]" 4
    "j1_seen[view_working]" 2
    "j1_seen[view_protection]" 2
    "path_ais[view_index]" 2
    "path_event[2*view_index +: 2]" 2
)

# The top region never leaves reset in these runs, so their checks have nothing to judge. Any other
# run without a checked edge fails.
held_in_reset=" idle model "

# bench with the index checks bound in
list=$work/files.f
printf -- '-f %s\ntb/view_index_check.sv\n' "${BENCH_RTL:-rtl/top/files.f}" > "$list"
BENCH_RTL=$list BENCH_BUILD=$work BENCH_THREADS=4 scripts/run_bench.sh $runs > "$work/bench.txt" 2>&1
bench_status=$?
cat "$work/bench.txt"

passed=0
failed=0
skipped=0
if ((bench_status != 0)) && ! grep -Eq '^[a-z]+ +(PASS|FAIL) ' "$work/bench.txt"; then
    echo "bench build failed"
    failed=$((failed + 1))
fi

pattern='^INDEX RESULT (.+) in ([^ ]+): ([0-9]+) checked, ([0-9]+) out of range, first at ([0-9.]+) ns value (-?[0-9]+)$'
for run in $runs; do
    log=$work/verilator/$run.log
    if ! grep -Eq "^$run +PASS " "$work/bench.txt"; then
        failed=$((failed + 1))
        printf '%-10s %-30s FAIL  the run did not end with BENCH PASS\n' "$run" bench
    fi

    # a result line that does not parse fails the run
    if [[ -f $log ]]; then
        while IFS= read -r line; do
            if ! [[ $line =~ $pattern ]]; then
                failed=$((failed + 1))
                printf '%-10s %-30s FAIL  unparsed line: %s\n' "$run" - "$line"
            fi
        done < <(grep '^INDEX RESULT' "$log")
    fi

    for ((i = 0; i < ${#reads[@]}; i += 2)); do
        read=${reads[i]}
        expected=${reads[i + 1]}
        instances=0
        unchecked=0
        checked=0
        fired=0
        first=""
        first_value=""
        first_instance=""
        if [[ -f $log ]]; then
            while IFS= read -r line; do
                [[ $line =~ $pattern ]] || continue
                [[ ${BASH_REMATCH[1]} == "$read" ]] || continue
                instances=$((instances + 1))
                ((BASH_REMATCH[3] == 0)) && unchecked=$((unchecked + 1))
                checked=$((checked + BASH_REMATCH[3]))
                if ((BASH_REMATCH[4] > 0)); then
                    fired=$((fired + BASH_REMATCH[4]))
                    if [[ -z $first ]] || (($(echo "${BASH_REMATCH[5]} < $first" | bc))); then
                        first=${BASH_REMATCH[5]}
                        first_value=${BASH_REMATCH[6]}
                        first_instance=${BASH_REMATCH[2]##*dut.}
                    fi
                fi
            done < <(grep '^INDEX RESULT' "$log")
        fi

        summary="$instances of $expected instances, $checked edges"
        if ((instances == expected && checked == 0)) && [[ $held_in_reset == *" $run "* ]]; then
            skipped=$((skipped + 1))
            printf '%-10s %-30s N/A   %s, the top region stays in reset\n' "$run" "$read" "$summary"
        elif ((instances != expected || unchecked > 0)); then
            failed=$((failed + 1))
            printf '%-10s %-30s FAIL  %s, %d instances never checked\n' "$run" "$read" "$summary" "$unchecked"
        elif ((fired > 0)); then
            failed=$((failed + 1))
            key=${read%%[*}
            case ${read#*[} in
                view_working*) key=${key}_working ;;
                view_protection*) key=${key}_protection ;;
            esac
            printf '%-10s %-30s FAIL  %s, %d out of range, first at %s ns value %s (%s), pending row bench_index_%s\n' \
                "$run" "$read" "$summary" "$fired" "$first" "$first_value" "$first_instance" "$key"
        else
            passed=$((passed + 1))
            printf '%-10s %-30s PASS  %s\n' "$run" "$read" "$summary"
        fi
    done
done

echo "$passed passed, $failed failed, $skipped not applicable"
((failed == 0))
