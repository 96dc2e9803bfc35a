#!/bin/sh
# usage: breakdown.sh OUTDIR TOP "PRIMITIVE NAMES" FILES...
# Same synthesis with every module kept whole, for the LUT count per unit.
set -e
out=$1
top=$2
primitives=$3
shift 3

blackboxes=""
for name in $primitives; do
    blackboxes="$blackboxes --blackboxed-module $name"
done

mkdir -p "$out"
yosys -q -l "$out/synth.log" -p "
    read_slang $* --top $top --keep-hierarchy $blackboxes
    hierarchy -top $top
    setattr -mod -set keep_hierarchy 1 *
    setattr -mod -unset keep_hierarchy $top
    script flow/map_area.ys
    tee -q -o $out/stat.txt stat
"
