#!/bin/sh
# usage: planted.sh BUILD [NAME...]
# Each fault is planted in a copy of rtl/out and must make its bench fail.
build=$1
[ $# -gt 0 ] && shift
selected=" $* "
root=$(cd ../../.. && pwd)
status=0
mkdir -p "$build"

plant() {
    name=$1 file=$2 pattern=$3 replacement=$4 bench=$5 parameters=$6 arguments=$7
    [ "$selected" = "  " ] || case "$selected" in *" $name "*) ;; *) return ;; esac
    dir=$build/$name
    rm -rf "$dir"
    mkdir -p "$dir"
    cp -r "$root/rtl" "$dir/rtl"
    sed -i "s/$pattern/$replacement/" "$dir/rtl/out/$file"
    if cmp -s "$root/rtl/out/$file" "$dir/rtl/out/$file"; then
        echo "FAIL $name: pattern not found in $file"
        status=1
        return
    fi
    make -s -f "$root/tb/unit/out/Makefile" RTL="$dir/rtl" BUILD="$dir" "$dir/$bench/bench" > "$dir/make.log" 2>&1 || {
        echo "FAIL $name: bench does not build"
        status=1
        return
    }
    # Argument sets are separated by ';', and any failing run catches the fault.
    old_ifs=$IFS
    IFS=';'
    set -- $arguments
    IFS=$old_ifs
    [ "$#" -gt 0 ] || set -- ""
    for run in "$@"; do
        if ! "$dir/$bench/bench" $run | grep -q '^PASS'; then
            echo "caught $name by $bench $run"
            return
        fi
    done
    echo "FAIL $name: not caught by $bench"
    status=1
}

plant space_from_written_words async_fifo_write_next.sv \
    "assign fits = (reserve - remote_units)" \
    "assign fits = (UNIT_BITS'(pointer >> POSITION_BITS) - remote_units)" tb_block_fifo "" \
    "+seed=1;+seed=2;+seed=3"
plant count_before_tail async_fifo_write_next.sv \
    "localparam int DRAIN_LAST = 7;" "localparam int DRAIN_LAST = 0;" tb_block_fifo "" \
    "+seed=1;+seed=2;+seed=3"
plant single_reply register_file.sv \
    "assign room = (count != 3'd4)" "assign room = (count == 3'd0)" tb_command_receiver "" ""
plant present_ignored command_receiver_ctrl.sv \
    "assign take = edge_seen \& present_seen \& ~holding \& ~reset;" \
    "assign take = edge_seen \& ~holding \& ~reset;" tb_command_receiver "" "+reset_mid"
plant overwrite_waiting return_receiver_next.sv \
    "assign command_done = ending \& ~waiting \& ~reset;" \
    "assign command_done = ending \& ~reset;" tb_return_receiver "" "+overrun"
plant acknowledge_early command_receiver.sv \
    "vote3_bit(state_a\[1\], state_b\[1\], state_c\[1\])" \
    "vote3_bit(toggle[0], toggle[1], toggle[2])" tb_command_receiver "" ""
plant table_forms_swapped encode_8b10b_table.sv \
    "rd_middle ? character.four_positive : character.four_negative" \
    "rd_middle ? character.four_negative : character.four_positive" tb_encode_table "" ""
plant golden_not_refused flash_master.sv \
    "assign protected_target = word_address\[21\]" \
    "assign protected_target = 1'b0" tb_flash_master "" ""
plant no_leading_poll flash_master.sv \
    "step_next = WAIT;" "step_next = (code\[2:0\] == READ) ? MAIN : WAIT;" tb_flash_master "" ""
plant miso_one_bit_early flash_master.sv \
    "sck_next, mosi_next, flash_miso};" \
    "sck_next, mosi_next, flash_miso \& ~sck};" tb_flash_master "" ""
plant last_dropped_tag return_receiver_next.sv \
    "if (command_dropped \&\& dropped == 8'd0)" \
    "if (command_dropped)" tb_return_receiver "" "+overrun"
plant sum_without_reader register_file.sv \
    "assign dropped_sum = dropped_total + 16'(cmd_dropped);" \
    "assign dropped_sum = dropped_total;" tb_register_file "" ""
plant scrub_band_ignored async_fifo_scrubber.sv \
    "assign in_band_next = offset < ADDRESS_BITS'(BAND_WORDS);" "assign in_band_next = 1'b0;" \
    tb_block_fifo "" "+seed=1"
plant scrub_cancel_ignored async_fifo_scrubber.sv \
    "assign hit = wr_en \&\& write_address == address;" "assign hit = 1'b0;" \
    tb_record_fifo "" "+seed=1"
plant scrub_words_skipped async_fifo_scrubber.sv \
    "address + ADDRESS_BITS'(done)," "address + ADDRESS_BITS'(2 * done)," \
    tb_block_fifo "" "+seed=1"
plant round_robin_repeats record_mux.sv \
    "after\[index\] = (index > int'(granted))" "after[index] = (index >= int'(granted))" \
    tb_record_mux "" ""
plant overflow_elink_unformed record_mux.sv \
    "lane_byte4 = {2'd0, lane, slot_or_count\[1:0\]};" "lane_byte4 = slot_or_count;" \
    tb_record_mux "" ""
plant lane_held_late record_mux.sv \
    "(granted == INDEX_BITS'(index)) \& (phase == LOW);" \
    "(granted == INDEX_BITS'(index)) \& (phase == HIGH);" tb_record_mux "" ""
plant block_space_written async_fifo_write_next.sv \
    "assign fits = (reserve - remote_units)" \
    "assign fits = (UNIT_BITS'(pointer >> POSITION_BITS) - remote_units)" tb_block_fifo "" \
    "+case=cex_block_space"
plant flush_count_early async_fifo_write_next.sv \
    "localparam int DRAIN_LAST = 7;" "localparam int DRAIN_LAST = 0;" tb_block_fifo "" \
    "+case=cex_flush_count"
plant read_restart_unacknowledged async_fifo_read_next.sv \
    "request_next = reset | (request" "request_next = reset | (1'b0" tb_block_fifo "" \
    "+case=cex_flush_restart"
plant group_sampled_late record_mux.sv \
    "\& (phase == READ_LOAD);" "\& (phase == READ_TAKE);" \
    tb_record_mux "" ""
plant held_source_in_read record_mux.sv \
    " \& (phase < READ_LOAD)}" "}" tb_record_mux "" ""
plant read_done_early record_mux.sv \
    "lane_read \& (phase == READ_DONE);" "lane_read \& (phase == READ_TAKE);" tb_record_mux "" ""
plant read_again_before_record record_mux.sv \
    "read_start = ~reset \& (phase == IDLE) \& lane_read;" \
    "read_start = ~reset \& ((phase == IDLE) \& lane_read | (phase == READ_DONE) \& found);" \
    tb_record_mux "" ""
plant reads_behind_records record_mux.sv \
    "read_start = ~reset \& (phase == IDLE) \& lane_read;" \
    "read_start = ~reset \& (phase == IDLE) \& lane_read \& ~(found \& record_space);" \
    tb_record_mux "" ""
plant read_moves_round_robin record_mux.sv \
    "state_next = {granted, READ_LOAD};" "state_next = {winner, READ_LOAD};" tb_record_mux "" ""
plant peek_in_reset record_mux.sv \
    "lane_peek\[index\] = ~reset \& " "lane_peek[index] = " tb_record_mux "" ""
plant group_read_on_writes register_file.sv \
    "\& (cmd_opcode == 8'h01);" "\& (cmd_opcode[7:2] == 6'd0);" tb_register_file "" ""
plant group_halves_swapped register_file.sv \
    "({32{select_low}} \& lane_read_data\[31:0\])" "({32{select_low}} \& lane_read_data[63:32])" \
    tb_register_file "" ""
plant reply_offered_unread register_file.sv \
    "assign reply_valid = (count != 3'd0) \& ~fresh;" "assign reply_valid = (count != 3'd0);" \
    tb_command_receiver "" "+reset_mid"
exit $status
