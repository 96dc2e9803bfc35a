#!/bin/sh
# usage: run_tests.sh BENCH quick|full
bench=$1
mode=$2
failed=0

run() {
    echo "== $*"
    "$bench" "$@" || failed=$((failed + 1))
}

case "$mode" in
quick)
    run --test random --seed 1 --cycles 200000
    run --test finding2 --phases 6
    run --test idle --cycles 100000
    run --test flip --seed 2 --cycles 100000 --flips 2000
    run --test flush --seed 4 --cycles 300000
    run --test reset --seed 3
    run --test cex_next_grant
    run --test cex_release_early
    ;;
full)
    for seed in 1 2 3 4; do
        run --test random --seed "$seed" --cycles 2000000
    done
    run --test finding2 --phases 48
    run --test idle --cycles 1000000
    run --test flip --seed 5 --cycles 1000000 --flips 20000
    run --test flush --seed 7 --cycles 2000000
    run --test reset --seed 6
    run --test cex_next_grant
    run --test cex_release_early
    ;;
*)
    echo "unknown mode $mode"
    exit 2
    ;;
esac

if [ "$failed" -ne 0 ]; then
    echo "FAIL $failed test runs"
    exit 1
fi
echo "PASS all test runs"
