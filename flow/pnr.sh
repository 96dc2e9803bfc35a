#!/bin/sh
# usage: pnr.sh OUTDIR NETLIST LPF SEED [FLOORPLAN]
# A run that routes but misses a clock still leaves its configuration, so the
# design can be packed. The miss is judged afterwards by check_timing.py.
set -e
out=$1
netlist=$2
lpf=$3
seed=$4
floorplan=${5:-constraints/floorplan.py}

mkdir -p "$out"
rm -f "$out/fla_top.config" "$out/routed.json" "$out/report.json"
start=$(date +%s)
status=0
# The static placer by default: on the f35903b netlist it left router2 at
# about 3,900 overused wires where HeAP left about 9,500, and HeAP aborts
# with the copy regions bound (runs/full-dd8fb8e). Above about 90 % of the
# logic cells its strict legaliser did not finish (runs/full-99b59a4).
placer=${FLA_PLACER:-static}
nextpnr-ecp5 --85k --package CABGA554 --speed 7 \
    --json "$netlist" --lpf "$lpf" --pre-place "$floorplan" \
    --placer "$placer" --router router2 --router2-alt-weights --seed "$seed" \
    --report "$out/report.json" --detailed-timing-report \
    --textcfg "$out/fla_top.config" --write "$out/routed.json" \
    --log "$out/pnr.log" || status=$?
echo "seed $seed status $status seconds $(( $(date +%s) - start ))" > "$out/summary.txt"

# Routed with only clock misses
if [ "$status" -ne 0 ] && [ -s "$out/fla_top.config" ] && [ -s "$out/report.json" ] \
        && grep -q '^ERROR: Max frequency for clock' "$out/pnr.log" \
        && ! grep '^ERROR' "$out/pnr.log" | grep -qv '^ERROR: Max frequency for clock'; then
    echo "seed $seed routed, clocks missed, see check_timing.py"
    exit 0
fi
exit $status
