// Elink decoders, block builders and lane buffers of a lane pair, driven with corrected frames.
module builder_tb_top (
  input  logic            clk,
  input  logic            reset,

  // LANE 0
  input  logic            frame_valid,
  input  logic [83:0]     frame_data,
  input  logic            deliver,
  input  logic            first,
  input  logic            uncorrectable,
  input  logic            lane_lost,
  input  logic [1:0]      mode,
  input  logic            sc_enable,
  input  logic [15:0]     flush_frames,     // both lanes
  input  logic [3:0]      lane_index,
  input  logic [3:0][2:0] rd_ptr,
  input  logic            b_en,
  input  logic [10:0]     b_addr,
  output logic [71:0]     b_rdata,
  output logic [3:0][2:0] wr_ptr_a,
  output logic [3:0][2:0] wr_ptr_b,
  output logic [3:0][2:0] wr_ptr_c,
  output logic            overflow_valid,
  output logic [5:0]      overflow_elink,
  output logic [15:0]     overflow_sequence,
  output logic            ecc_corrected,
  output logic            ecc_uncorrectable,
  output logic            sc_valid,
  output logic [63:0]     sc_group,
  output logic [15:0]     sc_count,
  input  logic            upsets,           // both lanes
  output logic            upset_single,
  output logic            upset_double,
  output logic            queue_collision,
  output logic [4:0]      queue_level,
  input  logic            inject_read,      // upset in the next port-A read of inject_address
  input  logic            inject_write,     // upset stored with the next write to it
  input  logic [10:0]     inject_address,
  input  logic [6:0]      inject_bit,
  output logic            port_a_en,
  output logic            port_a_we,
  output logic [10:0]     port_a_addr,
  output logic [71:0]     port_a_wdata,
  output logic [71:0]     port_a_rdata,     // as stored, before any upset on the way out
  output logic            word_collision,
  output logic [4:0]      word_slack,
  output logic            late_trailer,
  output logic [7:0]      word_margin,      // cycles from a word's port read to its entry's next write
  output logic [7:0]      word_wait,        // cycles from a word's queue write to its port read

  // LANE 1
  input  logic            partner_frame_valid,
  input  logic [83:0]     partner_frame_data,
  input  logic            partner_deliver,
  input  logic            partner_first,
  input  logic            partner_uncorrectable,
  input  logic            partner_lane_lost,
  input  logic [1:0]      partner_mode,
  input  logic            partner_sc_enable,
  input  logic [3:0]      partner_lane_index,
  input  logic [3:0][2:0] partner_rd_ptr,
  input  logic            partner_b_en,
  input  logic [10:0]     partner_b_addr,
  output logic [71:0]     partner_b_rdata,
  output logic [3:0][2:0] partner_wr_ptr_a,
  output logic [3:0][2:0] partner_wr_ptr_b,
  output logic [3:0][2:0] partner_wr_ptr_c,
  output logic            partner_overflow_valid,
  output logic [5:0]      partner_overflow_elink,
  output logic [15:0]     partner_overflow_sequence,
  output logic            partner_ecc_corrected,
  output logic            partner_ecc_uncorrectable,
  output logic            partner_sc_valid,
  output logic [63:0]     partner_sc_group,
  output logic [15:0]     partner_sc_count,
  output logic            partner_upset_single,
  output logic            partner_upset_double,
  output logic            partner_queue_collision,
  output logic            partner_word_collision,

  // PAIR
  output logic [1:0]      step_valid,
  output logic [1:0][1:0] char_slot,
  output logic            turn,
  output logic [6:0]      shared_fault      // see pair_check
);

  logic [15:0]      flush_limit_less_one;
  logic [1:0]       dp_load;
  logic [1:0][18:0] dp_bits;
  logic [1:0][1:0]  dp_load_slot;
  logic [1:0]       dp_load_stale;
  logic [1:0]       dp_search;
  logic [1:0]       dp_decode;
  logic [1:0][1:0]  dp_slot;
  logic [1:0]       dp_stale;
  logic [1:0]       dp_decoded;
  logic [1:0]       dp_searched;
  logic             dp_aligned;
  logic             dp_comma;
  logic             dp_loss;
  logic [9:0]       dp_character;

  // Registered as in the core.
  always_ff @(posedge clk)
    flush_limit_less_one <= ((flush_frames < 16'd802) ? 16'd802 : flush_frames) - 16'd1;

  elink_datapath datapath (
    .clk, .reset, .dp_load, .dp_bits, .dp_load_slot, .dp_load_stale, .dp_search, .dp_decode,
    .dp_slot, .dp_stale, .dp_decoded, .dp_searched, .dp_turn(turn), .dp_aligned, .dp_comma,
    .dp_loss, .dp_character
  );

  builder_lane_tb lane0 (
    .clk, .reset, .frame_valid, .frame_data, .deliver, .first, .uncorrectable, .lane_lost,
    .mode, .sc_enable, .flush_limit_less_one, .lane_index, .rd_ptr, .b_en, .b_addr, .b_rdata,
    .wr_ptr_a, .wr_ptr_b, .wr_ptr_c, .overflow_valid, .overflow_elink, .overflow_sequence,
    .ecc_corrected, .ecc_uncorrectable, .sc_valid, .sc_group, .sc_count, .upsets,
    .upset_single, .upset_double, .queue_collision, .queue_level, .inject_read, .inject_write,
    .inject_address, .inject_bit, .port_a_en, .port_a_we, .port_a_addr, .port_a_wdata,
    .port_a_rdata, .word_collision, .word_slack, .late_trailer, .word_margin, .word_wait,
    .pair_lane(1'b0), .dp_load(dp_load[0]), .dp_bits(dp_bits[0]),
    .dp_load_slot(dp_load_slot[0]), .dp_load_stale(dp_load_stale[0]),
    .dp_search(dp_search[0]), .dp_decode(dp_decode[0]), .dp_slot(dp_slot[0]),
    .dp_stale(dp_stale[0]), .dp_decoded(dp_decoded[0]), .dp_searched(dp_searched[0]),
    .dp_turn(turn), .dp_aligned, .dp_comma, .dp_loss, .dp_character,
    .step_valid(step_valid[0]), .char_slot(char_slot[0])
  );

  // The partner's port A is not probed and takes no targeted upsets.
  logic        partner_port_a_en, partner_port_a_we, partner_late_trailer;
  logic [10:0] partner_port_a_addr;
  logic [71:0] partner_port_a_wdata, partner_port_a_rdata;
  logic [4:0]  partner_queue_level, partner_word_slack;
  logic [7:0]  partner_word_margin, partner_word_wait;

  builder_lane_tb lane1 (
    .clk, .reset, .frame_valid(partner_frame_valid), .frame_data(partner_frame_data),
    .deliver(partner_deliver), .first(partner_first), .uncorrectable(partner_uncorrectable),
    .lane_lost(partner_lane_lost), .mode(partner_mode), .sc_enable(partner_sc_enable),
    .flush_limit_less_one, .lane_index(partner_lane_index), .rd_ptr(partner_rd_ptr),
    .b_en(partner_b_en), .b_addr(partner_b_addr), .b_rdata(partner_b_rdata),
    .wr_ptr_a(partner_wr_ptr_a), .wr_ptr_b(partner_wr_ptr_b), .wr_ptr_c(partner_wr_ptr_c),
    .overflow_valid(partner_overflow_valid), .overflow_elink(partner_overflow_elink),
    .overflow_sequence(partner_overflow_sequence), .ecc_corrected(partner_ecc_corrected),
    .ecc_uncorrectable(partner_ecc_uncorrectable), .sc_valid(partner_sc_valid),
    .sc_group(partner_sc_group), .sc_count(partner_sc_count), .upsets,
    .upset_single(partner_upset_single), .upset_double(partner_upset_double),
    .queue_collision(partner_queue_collision), .queue_level(partner_queue_level),
    .inject_read(1'b0), .inject_write(1'b0), .inject_address(11'd0), .inject_bit(7'd0),
    .port_a_en(partner_port_a_en), .port_a_we(partner_port_a_we),
    .port_a_addr(partner_port_a_addr), .port_a_wdata(partner_port_a_wdata),
    .port_a_rdata(partner_port_a_rdata), .word_collision(partner_word_collision),
    .word_slack(partner_word_slack), .late_trailer(partner_late_trailer),
    .word_margin(partner_word_margin), .word_wait(partner_word_wait),
    .pair_lane(1'b1), .dp_load(dp_load[1]), .dp_bits(dp_bits[1]),
    .dp_load_slot(dp_load_slot[1]), .dp_load_stale(dp_load_stale[1]),
    .dp_search(dp_search[1]), .dp_decode(dp_decode[1]), .dp_slot(dp_slot[1]),
    .dp_stale(dp_stale[1]), .dp_decoded(dp_decoded[1]), .dp_searched(dp_searched[1]),
    .dp_turn(turn), .dp_aligned, .dp_comma, .dp_loss, .dp_character,
    .step_valid(step_valid[1]), .char_slot(char_slot[1])
  );

  pair_check check (
    .load(dp_load), .search(dp_search), .decode(dp_decode), .decoded(dp_decoded),
    .searched(dp_searched), .load_slot(dp_load_slot), .slot(dp_slot), .turn,
    .phase_write(datapath.phase_write), .alignment_write(datapath.alignment_write),
    .write_address(datapath.result_address), .load_address(datapath.load_address),
    .decode_address(datapath.decode_address), .fault(shared_fault)
  );

endmodule
