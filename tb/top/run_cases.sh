#!/bin/sh
# usage: run_cases.sh BENCH CASE_DIR RUN_DIR JOBS RUN...
# A run is case:plain, case:fault:FILE (the faulted run must equal the clean
# one) or case:differ:FILE (a planted fault that the comparison must catch).
# Runs of one case go in order after a single clean run, which is the plain
# run where that comes first, and different cases go side by side, at most
# JOBS at a time. Each run prints its own "name: N passed, N failed" line, in
# the order given, and the last line counts the runs.
bench=$1
cases=$2
runs=$3
jobs=$4
shift 4
mkdir -p "$runs"

# ONE CASE
if [ "$jobs" = --case ]; then
    name=$1
    shift
    cleaned=
    compared=
    for run in "$@"; do
        case $run in
            "$name":fault:* | "$name":differ:*) compared=yes ;;
        esac
    done
    for run in "$@"; do
        [ "${run%%:*}" = "$name" ] || continue
        rest=${run#*:}
        mode=${rest%%:*}
        extra=${rest#*:}
        case_file=$cases/$name.case
        log=$runs/$name.$mode.log
        if [ "$mode" = plain ] && [ -n "$compared" ] && [ -z "$cleaned" ]; then
            # A plain run ahead of fault runs is their clean run too.
            "$bench" "$case_file" --save "$runs/$name.words" > "$log" 2>&1
            status=$?
            cp "$log" "$runs/$name.clean.log"
            echo $status > "$runs/$name.clean.status"
            cleaned=yes
        elif [ "$mode" = plain ]; then
            "$bench" "$case_file" > "$log" 2>&1
            status=$?
        else
            log=$runs/$extra.log
            if [ -z "$cleaned" ]; then
                "$bench" "$case_file" --save "$runs/$name.words" > "$runs/$name.clean.log" 2>&1
                echo $? > "$runs/$name.clean.status"
                cleaned=yes
            fi
            status=$(cat "$runs/$name.clean.status")
            cat "$case_file" "$cases/$extra" > "$runs/$extra.case"
            "$bench" "$runs/$extra.case" --expect "$runs/$name.words" > "$log" 2>&1
            fault_status=$?
            if [ "$mode" = differ ]; then
                grep -q "^FAIL link words identical" "$log" || status=1
            else
                [ "$fault_status" -eq 0 ] || status=1
            fi
        fi
        report=$runs/$(echo "$run" | tr ':/' '__').report
        {
            [ "$mode" = plain ] || tail -1 "$runs/$name.clean.log"
            grep -E "^(FAIL|simulated|merge|compared|measured|pause started)" "$log"
            tail -1 "$log"
            [ "$status" -eq 0 ] || echo "run $run failed, log $log"
        } > "$report"
        echo "$status" > "$report.status"
    done
    exit 0
fi

# ALL CASES
for run in "$@"; do
    rm -f "$runs/$(echo "$run" | tr ':/' '__').report" "$runs/$(echo "$run" | tr ':/' '__').report.status"
done
names=
for run in "$@"; do
    case " $names " in
        *" ${run%%:*} "*) ;;
        *) names="$names ${run%%:*}" ;;
    esac
done
printf '%s\n' $names | xargs -P "$jobs" -I NAME "$0" "$bench" "$cases" "$runs" --case NAME "$@"

passed=0
failed=0
for run in "$@"; do
    report=$runs/$(echo "$run" | tr ':/' '__').report
    if [ -f "$report.status" ] && [ "$(cat "$report.status")" -eq 0 ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
    cat "$report" 2>/dev/null || echo "run $run left no result"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
