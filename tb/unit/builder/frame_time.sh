#!/bin/sh
# usage: run [VVP]
# Undelivered frames 18 and 21 cycles apart, lane 1 at offsets of both parities.
vvp=${1:-$(dirname "$0")/frame_time.vvp}
for spacing in 18 21; do
    for offset in 0 1 8; do
        if ! vvp -n "$vvp" +spacing=$spacing +offset=$offset | grep -q '^PASS'; then
            echo "FAIL frame time at spacing $spacing, lane 1 offset $offset"
            exit 1
        fi
    done
done
echo "frame time: pass at 18 and 21 cycles, lane 1 at offsets 0, 1 and 8"
