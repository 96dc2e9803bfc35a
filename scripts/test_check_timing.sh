#!/bin/sh
# usage: test_check_timing.sh
# check_timing.py must pass on met.json and fail with the expected message on
# the other hand-made reports.
set -u
cases=tests/cases/timing
clocks='$glbnet$clk_core $glbnet$sclk_out'
status=0

expect() {
    name=$1
    want=$2
    message=$3
    shift 3
    output=$(python3 scripts/check_timing.py "$cases/$name.json" "$@" 2>&1)
    result=$?
    if [ "$result" -ne "$want" ]; then
        echo "FAIL $name: exit status $result, expected $want"
        echo "$output" | sed 's/^/    /'
        status=1
    elif [ -n "$message" ] && ! echo "$output" | grep -qF -- "$message"; then
        echo "FAIL $name: message missing: $message"
        status=1
    else
        echo "ok   $name"
    fi
}

# shellcheck disable=SC2086
expect met 0 "" $clocks
# shellcheck disable=SC2086
expect missed 1 'FAULT clock $glbnet$clk_core reaches 71.90 MHz against 72.14' $clocks
expect no_fmax 1 "FAULT the report has no fmax section"
expect no_figure 1 'has no achieved or constraint figure'
expect met 1 'FAULT clock $glbnet$sclk_left is missing from the report' '$glbnet$sclk_left'
expect absent 1 "FAULT cannot read"
exit $status
