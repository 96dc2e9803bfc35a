#!/bin/sh
# usage: planted.sh [NAME...]
# Each planted fault must make the unit test fail.
set -u
root=$(cd ../../.. && pwd)
build=${BUILD:-$root/build/builder}/planted
selected=" $* "
status=0

plant() {
    name=$1; file=$2; from=$3; to=$4; target=$5; arguments=${6:-}
    [ "$selected" = "  " ] || case "$selected" in *" $name "*) ;; *) return ;; esac
    dir=$build/$name
    rm -rf "$dir"
    mkdir -p "$dir/rtl"
    cp -r "$root/rtl/." "$dir/rtl/"
    if ! grep -qF -- "$from" "$dir/rtl/$file"; then
        echo "planted $name: pattern not found in $file"
        status=1
        return
    fi
    sed -i "s|$(printf '%s' "$from" | sed 's/[][\.*^$|]/\\&/g')|$to|" "$dir/rtl/$file"
    if cmp -s "$root/rtl/$file" "$dir/rtl/$file"; then
        echo "planted $name: $file unchanged"
        status=1
        return
    fi
    if ! make -s RTL="$dir/rtl" BUILD="$dir" "$dir/$target" > "$dir/log" 2>&1; then
        echo "planted $name: does not build"
        status=1
    elif "$dir/$target" $arguments > "$dir/run.log" 2>&1; then
        echo "planted $name: NOT caught"
        status=1
    else
        echo "planted $name: caught, $(grep -c FAIL "$dir/run.log") failing lines"
    fi
}

plant comma_disparity builder/elink_datapath.sv "{comma_found_r, comma_negative_r," "{comma_found_r, !comma_negative_r," decoder/Vdecoder_tb_top
plant descrambler_tap builder/elink_decoder.sv "tail[j + 13]" "tail[j + 12]" decoder/Vdecoder_tb_top
plant tail_reload builder/elink_decoder.sv "tail <= {frame_data[18:0]," "tail <= {frame_data[19:1]," bench/Vbuilder_tb_top
plant nibble_tap builder/elink_decoder.sv "frame_data[19 + b]" "frame_data[18 + b]" decoder/Vdecoder_tb_top
plant group_nibble builder/slow_control.sv "complete[8*b + 4 +: 4] = shifted[63" "complete[8*b + 4 +: 4] = shifted[59" decoder/Vdecoder_tb_top
plant trailer_type builder/block_step.sv "continued ? LAST : WHOLE" "continued ? MIDDLE : WHOLE" bench/Vbuilder_tb_top
plant split_position builder/block_builder.sv "read_fields.used[1:0] == 2'b01" "read_fields.used[1:0] == 2'b00" bench/Vbuilder_tb_top
plant zero_fill builder/block_step.sv "c.age[15:7] == 9'd0" "c.age[15:7] == 9'd511" bench/Vbuilder_tb_top
plant scrub_writeback builder/block_builder.sv "(scrub_data[8*lane +: 8] & {8{scrub_select}})" "(scrub_word[8*lane +: 8] \& {8{scrub_select}})" bench/Vbuilder_tb_top
plant queue_bypass builder/block_builder.sv "assign queue_take = s.head != s.tail" "assign queue_take = (s.head != s.tail \|\| s3_valid \&\& s3_push)" bench/Vbuilder_tb_top
plant writeback_unheld builder/block_builder.sv "scrub_blocked <= scrub_closed || header_busy[scrub_slot];" "scrub_blocked <= header_busy[scrub_slot];" bench/Vbuilder_tb_top cex_writeback_unheld
plant writeback_port_b builder/block_builder.sv "scrub_blocked <= scrub_closed || header_busy[scrub_slot];" "scrub_blocked <= header_busy[scrub_slot] \|\| (builder_tb_top.b_en \&\& builder_tb_top.b_addr[10:7] == s.scrub_address[10:7]);" bench/Vbuilder_tb_top cex_writeback_port_b
plant writeback_no_cancel builder/block_builder.sv "assign scrub_hit = late_hit;" "assign scrub_hit = 1'b0;" bench/Vbuilder_tb_top cex_no_cancel
plant late_trailer builder/block_step.sv "word_write[1:0] = 2'b11;" "word_write[1:0] = 2'b00;" bench/Vbuilder_tb_top
plant word_cursor builder/block_step.sv "close ? reach != 4'd0 : reach[3]}" "close ? reach != 4'd0 : 1'b0}" bench/Vbuilder_tb_top
plant never_held builder/elink_decoder.sv "assign own_turn    = dp_turn == pair_lane;" "assign own_turn    = 1'b1;" decoder/Vdecoder_tb_top sweep
plant decode_cycle_write builder/elink_decoder.sv "assign dp_searched   = s.searched;" "assign dp_searched   = decode_unaligned;" decoder/Vdecoder_tb_top sweep
plant held_cycle_tick builder/elink_decoder.sv "end else if (!start && !holding) begin" "end else if (!start) begin" decoder/Vdecoder_tb_top sweep
plant held_start_loss builder/elink_decoder.sv "n.lost      = s.lost || loss;" "n.lost      = s.lost \|\| lane_lost;" decoder/Vdecoder_tb_top loss_held
plant raw_loss_groups builder/elink_decoder.sv ".lane_lost(loss)" ".lane_lost(lane_lost)" bench/Vbuilder_tb_top "loss_after_group held"
plant raw_loss_blocks builder/elink_decoder.sv "n.lost      = s.lost || loss;" "n.lost      = s.lost \|\| lane_lost;" bench/Vbuilder_tb_top "loss_after_group held"
plant stale_result_clear builder/elink_decoder.sv "      next_stale = 4'hF;" "      next_stale = 4'hF \& ~(4'(s.searched) << step_decode_slot);" decoder/Vdecoder_tb_top stale
plant search_tick builder/elink_decoder.sv "assign holding     = frame_arrived && !own_turn && deliver;" "assign holding     = frame_arrived \&\& !own_turn;" frame_time/run
exit $status
