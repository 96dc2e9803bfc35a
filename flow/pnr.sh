#!/bin/sh
# usage: pnr.sh OUTDIR NETLIST LPF SEED
set -e
out=$1
netlist=$2
lpf=$3
seed=$4

mkdir -p "$out"
start=$(date +%s)
status=0
nextpnr-ecp5 --85k --package CABGA554 --speed 7 \
    --json "$netlist" --lpf "$lpf" \
    --placer static --no-tmdriv --router router2 --router2-alt-weights --seed "$seed" \
    --report "$out/report.json" --detailed-timing-report \
    --textcfg "$out/fla_top.config" --write "$out/routed.json" \
    --log "$out/pnr.log" || status=$?
echo "seed $seed status $status seconds $(( $(date +%s) - start ))" > "$out/summary.txt"
exit $status
