// Elink decoder, block builder and lane buffer of one lane of a pair, driven with corrected frames.
module builder_lane_tb (
  input  logic            clk,
  input  logic            reset,
  input  logic            frame_valid,
  input  logic [83:0]     frame_data,
  input  logic            deliver,
  input  logic            first,
  input  logic            uncorrectable,
  input  logic            lane_lost,
  input  logic [1:0]      mode,
  input  logic            sc_enable,
  input  logic [15:0]     flush_limit_less_one,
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
  input  logic            upsets,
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

  // PAIR DATAPATH
  input  logic            pair_lane,
  output logic            dp_load,
  output logic [18:0]     dp_bits,
  output logic [1:0]      dp_load_slot,
  output logic            dp_load_stale,
  output logic            dp_search,
  output logic            dp_decode,
  output logic [1:0]      dp_slot,
  output logic            dp_stale,
  output logic            dp_decoded,
  output logic            dp_searched,
  input  logic            dp_turn,
  input  logic            dp_aligned,
  input  logic            dp_comma,
  input  logic            dp_loss,
  input  logic [9:0]      dp_character,
  output logic            step_valid,
  output logic [1:0]      char_slot
);

  logic        frame_tick;
  logic        slot_restart;
  logic        lane_realigned;
  logic        slot_realigned;
  logic        char_valid;
  logic [7:0]  char_byte;
  logic        char_k;
  logic        char_error;
  logic        char_rs_bad;
  logic        a_en;
  logic        a_we;
  logic [10:0] a_addr;
  logic [71:0] a_wdata;
  logic [71:0] a_rdata;
  logic [71:0] a_rdata_ram;
  logic [71:0] a_wdata_ram;

  elink_decoder decoder (
    .clk, .reset, .in_valid(frame_valid), .in_data(frame_data), .in_deliver(deliver), .in_first(first),
    .in_uncorrectable(uncorrectable), .lane_lost,
    .mode, .pair_lane, .step_valid, .char_slot, .frame_tick, .slot_restart, .lane_realigned,
    .slot_realigned, .char_valid, .char_byte, .char_k, .char_error, .char_rs_bad, .sc_enable,
    .sc_valid, .sc_group, .sc_count, .dp_load, .dp_bits, .dp_load_slot, .dp_load_stale,
    .dp_search, .dp_decode, .dp_slot, .dp_stale, .dp_decoded, .dp_searched, .dp_turn,
    .dp_aligned, .dp_comma, .dp_loss, .dp_character
  );

  block_builder builder (
    .clk, .reset, .lane_index, .flush_limit_less_one, .step_valid, .char_slot, .frame_tick,
    .slot_restart, .lane_realigned, .slot_realigned, .char_valid, .char_byte, .char_k,
    .char_error, .char_rs_bad, .a_en, .a_we, .a_addr, .a_wdata, .wr_ptr_a, .wr_ptr_b,
    .wr_ptr_c, .rd_ptr_a(rd_ptr), .rd_ptr_b(rd_ptr), .rd_ptr_c(rd_ptr),
    .a_rdata, .ecc_corrected, .ecc_uncorrectable, .overflow_valid, .overflow_elink,
    .overflow_sequence
  );

  ebr_dual #(.DEPTH(2048)) buffer (
    .a_clk(clk), .a_en, .a_we, .a_addr, .a_wdata(a_wdata_ram), .a_rdata(a_rdata_ram),
    .b_clk(clk), .b_en, .b_we(1'b0), .b_addr, .b_wdata(72'd0), .b_rdata
  );

  // TARGETED UPSETS
  // inject_write stores a word with one bit flipped, as an upset at the edge
  // that ends its write. inject_read flips the bit in the word that port A
  // returns, while the RAM keeps the stored word.
  logic inject_read_q;

  assign a_wdata_ram = (inject_write && a_we && a_addr == inject_address)
                       ? a_wdata ^ (72'd1 << inject_bit) : a_wdata;

  always_ff @(posedge clk)
    inject_read_q <= inject_read && a_en && !a_we && a_addr == inject_address;

  assign port_a_en    = a_en;
  assign port_a_we    = a_we;
  assign port_a_addr  = a_addr;
  assign port_a_wdata = a_wdata;
  assign port_a_rdata = a_rdata_ram;

  // SCRUB UPSETS
  // Only the scrubber reads port A. With upsets set, a word read at an
  // address that is 1 modulo 7 comes back with two bits flipped, and one at
  // a multiple of 3 with one bit flipped, while the RAM keeps the good word.
  logic        read_q;
  logic [10:0] read_address_q;
  int          flip;

  always_ff @(posedge clk) begin
    read_q         <= a_en && !a_we;
    read_address_q <= a_addr;
  end

  assign flip         = int'(read_address_q) % 72;
  assign upset_double = upsets && read_q && read_address_q % 11'd7 == 11'd1;
  assign upset_single = upsets && read_q && !upset_double && read_address_q % 11'd3 == 11'd0;

  always_comb begin
    a_rdata = a_rdata_ram;
    if (upset_single || upset_double)
      a_rdata[flip] = !a_rdata_ram[flip];
    if (upset_double)
      a_rdata[(flip + 5) % 72] = !a_rdata_ram[(flip + 5) % 72];
    if (inject_read_q)
      a_rdata[inject_bit] = !a_rdata_ram[inject_bit];
  end

  // WRITE QUEUE
  // The queue memories have no collision logic, so an entry must never be
  // written while it is taken or while it is the front bundle.
  assign queue_collision = builder.queue_write
                           && ((builder.queue_take && builder.write_entry == builder.s.head[3:0])
                               || (builder.s.front_valid
                                   && builder.write_entry == builder.front_entry));
  assign queue_level     = builder.s.tail - builder.s.head;

  // WORD MEMORY
  // A queued data word is read from its word memory entry when port A takes
  // it, so no step may write that entry in between. The slack is the fewest
  // steps of its slot that a queued word has left before the slot's cursor
  // reaches its entry again.
  logic [4:0]  word_pending [16];
  logic [3:0]  lane_entry [8];
  logic [3:0]  pushed_entry;
  logic [15:0] entry_waits;

  assign pushed_entry = {builder.s3_fields.slot, builder.s3_fields.cursor};

  always_comb begin
    for (int lane = 0; lane < 8; lane++)
      lane_entry[lane] = {builder.s2_slot, (lane == 0) ? builder.lane0_entry
                                                       : builder.s2_control.cursor};
    word_collision = 1'b0;
    for (int lane = 0; lane < 8; lane++)
      if (builder.context_write && builder.word_write[lane]
          && word_pending[lane_entry[lane]] != 5'd0)
        word_collision = 1'b1;
    for (int entry = 0; entry < 16; entry++)
      entry_waits[entry] = word_pending[entry] != 5'd0;
  end

  always_ff @(posedge clk)
    if (reset) begin
      for (int entry = 0; entry < 16; entry++)
        word_pending[entry] <= 5'd0;
    end else begin
      for (int entry = 0; entry < 16; entry++)
        word_pending[entry] <= word_pending[entry]
          + 5'((builder.queue_write && builder.s3_fields.word_valid
                && pushed_entry == 4'(entry)) ? 1 : 0)
          - 5'((builder.port_use == builder_pkg::PORT_WORD && builder.word_entry == 4'(entry))
               ? 1 : 0);
    end

  // Entries of the stepped slot still waiting, counted from the cursor on
  always_comb begin
    word_slack = 5'd31;
    if (builder.context_write)
      for (int ahead = 3; ahead >= 1; ahead--)
        if (entry_waits[{builder.s2_slot, 2'(builder.s2_control.cursor + 2'(ahead))}])
          word_slack = 5'(ahead);
  end

  assign late_trailer = builder.context_write && builder.step.late_open;

  // Margin of the word memory rule: at the first write to an entry after
  // port A read its queued word, the cycles since that read, and at each
  // read, the cycles since the word was queued.
  logic [7:0]  since_read [16];
  logic [7:0]  since_push [16];
  logic [15:0] read_seen;
  logic [15:0] entry_written;

  always_comb begin
    entry_written = '0;
    for (int lane = 0; lane < 8; lane++)
      if (builder.context_write && builder.word_write[lane])
        entry_written[lane_entry[lane]] = 1'b1;
    word_margin = 8'd255;
    for (int entry = 0; entry < 16; entry++)
      if (entry_written[entry] && read_seen[entry] && since_read[entry] < word_margin)
        word_margin = since_read[entry];
    word_wait = 8'd0;
    if (builder.port_use == builder_pkg::PORT_WORD)
      word_wait = since_push[builder.word_entry];
  end

  always_ff @(posedge clk)
    for (int entry = 0; entry < 16; entry++) begin
      if (since_read[entry] != 8'd255)
        since_read[entry] <= since_read[entry] + 8'd1;
      if (since_push[entry] != 8'd255)
        since_push[entry] <= since_push[entry] + 8'd1;
      if (entry_written[entry])
        read_seen[entry] <= 1'b0;
      if (builder.port_use == builder_pkg::PORT_WORD && builder.word_entry == 4'(entry)) begin
        since_read[entry] <= 8'd0;
        read_seen[entry]  <= 1'b1;
      end
      if (builder.queue_write && builder.s3_fields.word_valid && pushed_entry == 4'(entry))
        since_push[entry] <= 8'd0;
      if (reset) begin
        since_read[entry] <= 8'd255;
        since_push[entry] <= 8'd255;
        read_seen[entry]  <= 1'b0;
      end
    end

endmodule
