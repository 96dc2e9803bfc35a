#!/bin/sh
# usage: run_tests.sh BUILD "SEEDS"
# Clean runs, also from random start values, must pass. Each planted run
# must fail: a schedule expected one cycle late, an input beyond its
# pre-counter width, and a statistics RAM upset left out of the prediction.
build=$1
seeds=$2
status=0

for seed in $seeds; do
    if "$build/bench" +seed=$seed > "$build/seed$seed.log" 2>&1 && grep -q '^PASS' "$build/seed$seed.log"; then
        echo "monitors seed $seed passed: $(grep 'fold slots checked' "$build/seed$seed.log")"
    else
        echo "monitors seed $seed FAILED"
        tail -n 20 "$build/seed$seed.log"
        status=1
    fi
done

# Random start values in every register and RAM output, as after configuration
for seed in $seeds; do
    log=$build/random$seed.log
    if "$build/bench" +seed=$seed +verilator+rand+reset+2 +verilator+seed+$seed > "$log" 2>&1 && grep -q '^PASS' "$log"; then
        echo "monitors seed $seed from random start values passed: $(grep 'fold slots checked' "$log")"
    else
        echo "monitors seed $seed from random start values FAILED"
        tail -n 20 "$log"
        status=1
    fi
done

for plant in 1 2 3; do
    if "$build/bench" +seed=1 +plant=$plant > "$build/plant$plant.log" 2>&1 || ! grep -q 'FAIL\|wrapped' "$build/plant$plant.log"; then
        if grep -q '^PASS' "$build/plant$plant.log"; then
            echo "planted fault $plant was not caught"
            status=1
            continue
        fi
    fi
    if grep -q 'FAIL\|wrapped' "$build/plant$plant.log"; then
        echo "planted fault $plant caught: $(grep -m1 'FAIL\|wrapped' "$build/plant$plant.log")"
    else
        echo "planted fault $plant gave no failure message"
        status=1
    fi
done
exit $status
