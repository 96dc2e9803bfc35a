#!/bin/sh
# usage: synth.sh OUTDIR TOP "PRIMITIVE NAMES" FILES...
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
    script flow/map_area.ys
    write_json $out/$top.json
    tee -q -o $out/stat.txt stat
"
grep -A60 "=== design hierarchy ===" "$out/stat.txt" > "$out/stat_summary.txt" || true
