#!/bin/sh
# usage: test_check_tmr.sh OUTDIR "PRIMITIVE NAMES" FILES...
# The triplication check must pass on a unit synthesised by the flow's own
# script and fail on the same unit synthesised with its keep attributes removed.
set -e
out=$1
primitives=$2
shift 2
unit=lane_align
mkdir -p "$out"

echo "$unit 1" > "$out/units.txt"

flow/synth.sh "$out/kept" "$unit" "$primitives" "$@"
python3 scripts/check_tmr.py "$out/kept/$unit.json" "$out/units.txt"

blackboxes=""
for name in $primitives; do
    blackboxes="$blackboxes --blackboxed-module $name"
done
yosys -q -l "$out/stripped.log" -p "
    read_slang $* --top $unit --keep-hierarchy $blackboxes
    setattr -mod -unset keep_hierarchy
    setattr -unset keep
    synth_ecp5 -top $unit -nowidelut -json $out/stripped.json
"
if python3 scripts/check_tmr.py "$out/stripped.json" "$out/units.txt" > "$out/stripped.txt"; then
    echo "triplication check passed a netlist without keep attributes"
    exit 1
fi
tail -3 "$out/stripped.txt"
echo "triplication check rejects the netlist without keep attributes, as it must"
