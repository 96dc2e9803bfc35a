// Applies one decoder step to the context of an elink, following the building rules.
module block_step
  import builder_pkg::*;
(
  input  logic [CONTEXT_BITS-1:0] context_in,
  input  step_plan_t              plan,
  input  logic [1:0]              slot,
  input  logic                    frame_tick,
  input  logic                    lane_realigned,
  input  logic                    slot_realigned,
  input  logic [7:0]              char_byte,
  input  logic                    char_rs_bad,
  input  logic                    space_none,       // no clean block beyond the filling one
  input  logic                    space_one,        // at most one
  input  logic                    near_end,         // open with 1020 or more bytes used
  input  logic                    last_byte,        // open with 1021 bytes used
  output logic [CONTEXT_BITS-1:0] context_out,
  output logic [7:0]              word_write,       // byte lanes of the word memory written
  output logic [7:0][7:0]         word_bytes,
  output logic [1:0]              lane0_entry,      // word memory entry of lane 0
  output logic [BUNDLE_BITS-1:0]  bundle,
  output logic                    overflow,
  output logic [15:0]             overflow_sequence,
  output logic                    chunk_end         // whole or last trailer after an EOP
);

  context_t c, n;
  bundle_t  b;

  assign c = context_t'(context_in);

  // BYTES OF THE BLOCK FOUND
  // A step writes at most three bytes into the block it finds (a data byte
  // and a split trailer, or one trailer), may then close that block, and
  // after a flush close may write one more trailer into a fresh block.
  localparam logic [1:0]  WHOLE = 2'd0, FIRST = 2'd1, MIDDLE = 2'd2, LAST = 2'd3;
  localparam logic [15:0] LATE_TRAILER = {4'b0100, LAST, 10'd0};

  logic        start, end_chunk, write_byte;
  logic        truncated, split, claim_fail;
  logic        in_chunk, continued, code_error, rs_bad, dropping;
  logic [9:0]  length;
  logic [10:0] base;                 // first byte position of the step
  logic [1:0]  count;                // bytes before the close
  logic [7:0]  byte0, byte1, byte2;
  logic        close, flushed;
  logic        late;                 // trailer into a fresh block after a flush
  logic        late_fail;
  logic [15:0] early_trailer;
  logic [10:0] used_after;
  logic [2:0]  position;             // byte lane of base
  logic [3:0]  reach;                // lane after the last byte, 8 and up in the next word

  always_comb begin
    start      = plan.start;
    dropping   = plan.dropping;
    end_chunk  = plan.end_chunk;
    write_byte = plan.write_byte;
    truncated  = plan.truncated;
    flushed    = plan.flushed;
    late       = plan.late;
    code_error = plan.code_error;
    rs_bad     = plan.rs_bad;
    in_chunk   = c.in_chunk;
    continued  = c.continued;
    length     = c.length;

    base       = {1'b0, c.used[9:0]};
    claim_fail = (end_chunk || write_byte) && !c.open && space_none;
    split      = write_byte && !claim_fail && last_byte;
    byte0      = char_byte;
    byte1      = '0;
    byte2      = '0;
    count      = 2'd0;
    early_trailer = '0;

    if (flushed && in_chunk) begin
      early_trailer = {2'b00, rs_bad, code_error, continued ? MIDDLE : FIRST, length};
      count = 2'd2;
    end else if (end_chunk && !claim_fail) begin
      early_trailer = {1'b0, truncated, rs_bad, code_error, continued ? LAST : WHOLE, length};
      count = 2'd2;
    end else if (write_byte && !claim_fail) begin
      early_trailer = {2'b00, rs_bad, code_error, continued ? MIDDLE : FIRST, length + 10'd1};
      count = split ? 2'd3 : 2'd1;
    end
    if (count == 2'd3) begin
      byte1 = early_trailer[7:0];
      byte2 = early_trailer[15:8];
    end else begin
      byte0 = early_trailer[7:0];
      byte1 = early_trailer[15:8];
    end
    if (count == 2'd1)
      byte0 = char_byte;

    position   = base[2:0];
    reach      = {1'b0, position} + {2'd0, count};
    used_after = {base[10:3] + {7'd0, reach[3]}, reach[2:0]};
    close      = flushed || split || (end_chunk && !claim_fail && near_end);

    late_fail  = late && space_one;
  end

  // BYTE LANES
  // The step's bytes go straight into the byte lanes of the word memory,
  // from the fill position on. Only lane 0 can take a byte of the next word,
  // and then it is written at the next entry. The late trailer of the step
  // before goes to lanes 0 and 1, which no byte of this step reaches.
  logic            complete;
  logic            pending;          // late trailer not yet written
  logic [7:0][7:0] placed;
  logic [2:0]      offset;

  assign pending = c.used[10];

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      offset = 3'(lane) - position;
      word_write[lane] = {1'b0, offset} < {2'd0, count};
      if (offset[1])
        placed[lane] = byte2;
      else
        placed[lane] = offset[0] ? byte1 : byte0;
    end
    word_bytes = placed;
    if (pending) begin
      word_write[1:0] = 2'b11;
      word_bytes[0]   = LATE_TRAILER[7:0];
      word_bytes[1]   = LATE_TRAILER[15:8];
    end
    lane0_entry = c.cursor + {1'b0, reach[3]};
    complete    = reach[3];
  end

  // ZERO FILL
  // Every tick of an open block writes zeros to word 127 - age unless data
  // has passed it. A block closes full or at an age of at least 802 frames,
  // so every word past its data is cleared before the header. The zero word
  // goes to the RAM ahead of the step's data word, which may share its index.
  logic [6:0] zero_index;
  logic       zero_write;

  assign zero_index = ~c.age[6:0];
  assign zero_write = frame_tick && c.open && c.age[15:7] == 9'd0
                      && zero_index >= c.used[9:3];

  // WRITES
  logic spill;
  logic late_open;

  assign late_open = late && !late_fail;

  assign spill = close && reach > 4'd8;

  always_comb begin
    b = '0;
    b.slot            = slot;
    b.cursor          = c.cursor;
    b.word_index      = base[9:3];
    b.word_valid      = complete || (close && reach != 4'd0);
    b.second_valid    = zero_write || spill;
    b.second_byte     = spill ? placed[0] : 8'd0;
    b.close           = close;
    b.flags           = {c.elink_flag, c.lane_flag, c.lost, flushed};
    b.sequence_number = c.sequence_number;
    b.used            = (zero_write && !close) ? {1'b0, zero_index, 3'd0} : used_after;
  end

  // NEXT CONTEXT
  always_comb begin
    n = c;
    n.sequence_number = c.sequence_number + {15'd0, close};
    n.used       = {1'b0, c.used[9:0]};
    n.cursor     = c.cursor + {1'b0, close ? reach != 4'd0 : reach[3]};
    n.dropping   = dropping;
    n.code_error = code_error;
    n.rs_bad     = rs_bad;

    n.age = c.age + {15'd0, frame_tick && c.open};

    if (count != 2'd0) begin
      n.open    = 1'b1;
      n.used    = used_after;
    end

    // chunk state
    if (write_byte && !claim_fail)
      n.length = c.length + 10'd1;
    if (count >= 2'd2) begin
      n.length     = '0;
      n.code_error = 1'b0;
      n.rs_bad     = 1'b0;
    end
    if (end_chunk && !claim_fail) begin
      n.in_chunk  = 1'b0;
      n.continued = 1'b0;
    end
    if (split || (flushed && in_chunk))
      n.continued = 1'b1;

    // ring full
    if (claim_fail || late_fail) begin
      n.dropping   = 1'b1;
      n.lost       = 1'b1;
      n.in_chunk   = 1'b0;
      n.continued  = 1'b0;
      n.length     = '0;
      n.code_error = 1'b0;
      n.rs_bad     = 1'b0;
    end
    if (start && !dropping) begin
      n.in_chunk = !claim_fail;
      n.rs_bad   = char_rs_bad;
    end

    // close
    if (close) begin
      n.open            = 1'b0;
      n.elink_flag      = 1'b0;
      n.lane_flag       = 1'b0;
      n.lost            = late_fail;
    end

    // truncating trailer in a fresh block
    if (late_open) begin
      n.open      = 1'b1;
      n.used      = {1'b1, 10'd10};
      n.in_chunk  = 1'b0;
      n.continued = 1'b0;
    end

    if (lane_realigned)
      n.lane_flag = 1'b1;
    if (slot_realigned)
      n.elink_flag = 1'b1;
  end

  assign context_out       = n;
  assign bundle            = b;
  assign overflow          = claim_fail || late_fail;
  assign overflow_sequence = n.sequence_number;
  assign chunk_end         = end_chunk && !truncated && !claim_fail;

endmodule
