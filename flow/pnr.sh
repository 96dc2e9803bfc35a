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

# Router1 by default: on the 2a28e63 netlist it finished seed 1 in 21
# minutes with placement, where router2 was still at about 750 overused
# wires after 1 h 40 min on every seed, and router2 with its default weights
# diverged (runs/full-94c3d27).
router=${FLA_ROUTER:-router1}
router_options=""
if [ "$router" = router2 ]; then
    router_options="--router2-alt-weights"
fi
nextpnr-ecp5 --85k --package CABGA554 --speed 7 \
    --json "$netlist" --lpf "$lpf" --pre-place "$floorplan" \
    --placer "$placer" --router "$router" $router_options --seed "$seed" \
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
