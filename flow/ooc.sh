#!/bin/sh
# usage: ooc.sh OUTDIR "PRIMITIVE NAMES" PRIMITIVE_MODELS... -- RTL...
# Units and their targets come from flow/ooc_units.txt; runs go side by side.
# OOC_UNITS limits the units, OOC_SEEDS gives the seeds (seed 1 by default),
# and a seed other than 1 writes below its unit, in seedN.
set -e
out=$1
primitives=$2
shift 2
models=""
while [ "$#" -gt 0 ] && [ "$1" != "--" ]; do
    models="$models $1"
    shift
done
[ "$#" -gt 0 ] && shift
rtl="$*"

blackboxes=""
for name in $primitives; do
    blackboxes="$blackboxes --blackboxed-module $name"
done

run_unit() {
    unit=$1
    target=$2
    dir="$out/$unit"
    mkdir -p "$dir"
    yosys -q -l "$dir/synth.log" -p "
        read_slang $models $rtl --top $unit --keep-hierarchy $blackboxes
        script flow/map_area.ys
        write_json $dir/$unit.json
        tee -q -o $dir/stat.txt stat
    " || { echo "$unit synthesis failed" > "$dir/result.txt"; return; }
    echo "$unit target $target MHz" > "$dir/result.txt"
    # Block RAM sites where the unit has a script for them
    preplace=""
    [ -f "flow/ooc_place/$unit.py" ] && preplace="--pre-place flow/ooc_place/$unit.py"
    for seed in ${OOC_SEEDS:-1}; do
        place="$dir"
        [ "$seed" = 1 ] || place="$dir/seed$seed"
        mkdir -p "$place"
        nextpnr-ecp5 --85k --package CABGA554 --speed 7 --json "$dir/$unit.json" \
            --out-of-context --freq "$target" --placer static --seed "$seed" $preplace \
            --report "$place/report.json" --log "$place/pnr.log" > /dev/null 2>&1 &
    done
    wait
    for seed in ${OOC_SEEDS:-1}; do
        place="$dir"
        [ "$seed" = 1 ] || place="$dir/seed$seed"
        echo "seed $seed" >> "$dir/result.txt"
        grep "Max frequency for clock" "$place/pnr.log" | tail -n 20 | sed 's/^Info: //' >> "$dir/result.txt"
    done
}

units=$(grep -v '^#' flow/ooc_units.txt | tr '\n' ' ')
set -- $units
while [ "$#" -ge 2 ]; do
    case " ${OOC_UNITS:-$1} " in
        *" $1 "*) run_unit "$1" "$2" & ;;
    esac
    shift 2
done
wait
cat "$out"/*/result.txt
