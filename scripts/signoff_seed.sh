#!/bin/sh
# usage: signoff_seed.sh SEEDDIR REGIONS CLOCK...
# Every check of one routed seed runs, and the seed passes only if all do:
# each clock met, copies in their regions, crossings bounded, hold met.
set -u
dir=$1
regions=$2
shift 2
clocks="$*"
status=0

for file in fla_top.config routed.json report.json; do
    if [ ! -s "$dir/$file" ]; then
        echo "FAULT $dir/$file not found, route the seed first"
        exit 1
    fi
done
if [ -z "$clocks" ]; then
    echo "FAULT no clocks named"
    exit 1
fi

check() {
    name=$1
    shift
    if "$@" > "$dir/signoff-$name.txt" 2>&1; then
        echo "passed $name"
    else
        echo "FAILED $name, $dir/signoff-$name.txt:"
        tail -n 5 "$dir/signoff-$name.txt" | sed 's/^/    /'
        status=1
    fi
}

# shellcheck disable=SC2086
check timing python3 scripts/check_timing.py "$dir/report.json" $clocks
check regions python3 scripts/check_regions.py "$dir/routed.json" "$regions"
check crossings python3 scripts/check_crossings.py "$dir/routed.json" "$dir/report.json" constraints/crossings.txt
check hold python3 scripts/check_hold.py "$dir/routed.json" "$dir/report.json"

echo "seed folder $dir: $([ $status -eq 0 ] && echo 'signed off' || echo 'not signed off')"
exit $status
