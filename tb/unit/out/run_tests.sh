#!/bin/sh
# usage: run_tests.sh BUILD "SEEDS"
build=$1
seeds=$2
status=0
log=$build/results.txt
: > "$log"

run() {
    name=$1
    shift
    out=$("$build/$name/bench" "$@" 2>&1 | grep -E '^(PASS|FAIL)' | tail -n 1)
    [ -n "$out" ] || out="FAIL $name $* (no verdict)"
    echo "$out" | tee -a "$log"
    case "$out" in PASS*) ;; *) status=1 ;; esac
}

for seed in $seeds; do
    run tb_block_fifo +seed=$seed &
    run tb_record_fifo +seed=$seed &
    wait
done
run tb_transmitter &
run tb_transmitter +upsets &
run tb_return_receiver &
run tb_return_receiver +overrun &
run tb_return_restart &
run tb_register_file &
run tb_record_mux &
run tb_command_receiver +reset_mid &
run tb_encode_table &
run tb_flash_master &
run tb_flash_master +upsets &
run tb_block_fifo +case=cex_block_space &
run tb_block_fifo +case=cex_flush_count &
run tb_block_fifo +case=cex_flush_restart &
wait

grep -q '^FAIL' "$log" && status=1
[ "$(grep -c '^PASS' "$log")" -eq $((2 * $(echo $seeds | wc -w) + 14)) ] || status=1
exit $status
