// State layouts and step schedule of the elink decoder and block builder.
package builder_pkg;

  localparam logic [4:0] FRAME_CYCLES = 5'd18;

  // ELINK DECODER SEQUENCING
  // The alignment of each elink is held in the pair's two small memories
  // (elink_datapath), and a restart marks every slot stale until its next
  // decode.
  typedef struct packed {
    logic [3:0]      stale;       // slot restarted, reads as unaligned with floor 9
    logic [1:0]      mode;        // mode of this frame time
    logic            lost;        // lane lock lost since the frame time began
    logic            restart;     // elinks restarted in this frame time
    logic            first;       // first delivered frame after lock
    logic            frame;       // a delivered frame is being decoded
    logic            decoded;     // a character waits for its result cycle
    logic            searched;    // an unaligned decode waits for its result cycle
    logic            realigned;   // a comma was taken in the last cycle
    logic            held;        // a frame held off the wrong parity starts in this cycle
    logic            late;        // the frame time started with a held frame
    logic            lost_late;   // a loss in a held start, taken in this cycle
    logic [1:0]      due;         // slot whose next frame tick ages it
    logic [1:0]      load_slot;   // slot of a load in this cycle
    logic [1:0]      decode_slot; // slot of a decode or result in this cycle
    logic [4:0]      cycle;
  } decoder_state_t;

  localparam int DECODER_BITS = $bits(decoder_state_t);

  // Per-slot alignment, one entry per slot
  typedef struct packed {
    logic            aligned;
    logic            disparity;   // 1 is positive
    logic [1:0]      violations;  // consecutive code violations, 0 to 3
  } alignment_t;

  // Unaligned elinks search only the bits of the next frame.
  function automatic decoder_state_t decoder_reset();
    decoder_state_t value;
    value = '0;
    value.stale = 4'hF;
    return value;
  endfunction

  // SLOW CONTROL
  typedef struct packed {
    logic [15:0] count;           // complete groups since reset
    logic [3:0]  index;           // frame within the group
  } slow_control_state_t;

  localparam int SLOW_CONTROL_BITS = $bits(slow_control_state_t);

  // ELINK CONTEXT
  // Control fields of one elink, held in three copies. The bytes of its
  // words are data and live in the word memory at entry cursor.
  typedef struct packed {
    logic [15:0] sequence_number; // blocks closed since reset, bits 2:0 the fill pointer
    logic [15:0] age;             // frames since the first byte of the block
    logic [10:0] used;            // next byte position, bit 10 the late trailer still to write
    logic [9:0]  length;          // subchunk data bytes so far
    logic [1:0]  cursor;          // word memory entry of the word at used
    logic        in_chunk;
    logic        continued;       // the chunk began in an earlier block
    logic        code_error;
    logic        rs_bad;
    logic        open;
    logic        elink_flag;      // header bit 11 of the next block
    logic        lane_flag;       // header bit 10
    logic        lost;            // header bit 9
    logic        dropping;        // ring was full, waiting for space and a SOP
  } context_t;

  localparam int CONTEXT_BITS = $bits(context_t);

  // STEP PLAN
  // What a step's character does to the chunk depends only on the character
  // and the chunk flags of the context, so it is decided in the cycle of the
  // context read and registered for block_step, which places the bytes.
  typedef struct packed {
    logic       start;            // SOP taken
    logic       dropping;         // still dropping after the character
    logic       write_byte;
    logic       end_chunk;
    logic       truncated;        // the chunk ends without EOP
    logic       flushed;          // flush of an aging block
    logic       late;             // truncating trailer into a fresh block after the flush
    logic       code_error;       // subchunk flags after the character
    logic       rs_bad;
  } step_plan_t;

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic step_plan_t plan_step(
    input context_t c,
    input logic     frame_tick,
    input logic     slot_restart,
    input logic     char_valid,
    input logic     char_k,
    input logic     char_error,
    input logic     char_rs_bad,
    input logic     char_start,       // SOP without error
    input logic     char_end,         // EOP
    input logic     char_idle,        // K28.5
    input logic     space_none,       // no clean block beyond the filling one
    input logic     flush_due         // age + 1 reaches the flush limit
  );
    step_plan_t p;
    logic       in_chunk, restart_end;
    p = '0;
    in_chunk     = c.in_chunk;
    p.start      = char_valid && char_start;
    p.dropping   = c.dropping && !(p.start && !space_none);
    p.code_error = c.code_error;
    p.rs_bad     = c.rs_bad || (c.in_chunk && char_valid && char_rs_bad);

    // character
    if (char_valid && !p.dropping) begin
      if (char_error) begin
        p.code_error = p.code_error || in_chunk;
      end else if (p.start) begin
        p.end_chunk = in_chunk;
        p.truncated = in_chunk;
      end else if (char_end) begin
        p.end_chunk = in_chunk;
      end else if (char_k) begin
        p.code_error = p.code_error || (in_chunk && !char_idle);
      end else begin
        p.write_byte = in_chunk;
      end
    end

    // flush of an aging block
    p.flushed = frame_tick && c.open && flush_due;

    // restart, which after a flush goes into a fresh block
    restart_end = slot_restart && in_chunk && !p.end_chunk && !p.write_byte;
    if (restart_end && !p.flushed) begin
      p.end_chunk = 1'b1;
      p.truncated = 1'b1;
    end
    p.late = restart_end && p.flushed;
    return p;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // One step's writes to the lane buffer: a completed word, a second word
  // holding one byte at most, and the header of a closed block. The second
  // word is either the byte that a flush trailer spills over or a zero fill
  // word, whose index is carried in used[9:3]. The bytes of the data word
  // stay in the word memory. The fields that steer port A come first.
  typedef struct packed {
    logic [1:0]  slot;
    logic [1:0]  cursor;          // word memory entry of the data word
    logic        word_valid;
    logic        second_valid;
    logic        close;
    logic [6:0]  word_index;
    logic [7:0]  second_byte;
    logic [3:0]  flags;           // header bits 11:8
    logic [15:0] sequence_number;
    logic [10:0] used;
  } bundle_t;

  localparam int BUNDLE_BITS = $bits(bundle_t);
  localparam int QUEUE_STEER_BITS = 7;                              // slot to close
  localparam int QUEUE_DATA_BITS = BUNDLE_BITS - QUEUE_STEER_BITS;  // word index to used

  // PORT A AND RINGS
  // Scrub phases in Gray order, which decodes in fewer LUTs than a binary count
  localparam logic [3:0] SCRUB_IDLE = 4'd0, SCRUB_ISSUE = 4'd1, SCRUB_READ = 4'd3,
                         SCRUB_LATCH = 4'd2, SCRUB_LOAD = 4'd6, SCRUB_CHECK = 4'd7,
                         SCRUB_ENCODE = 4'd5, SCRUB_DECIDE = 4'd4, SCRUB_HOLD = 4'd12,
                         SCRUB_NEXT = 4'd13;

  // The scrub timer is an LFSR (x^8 + x^6 + x^5 + x^4 + 1), which steps
  // without a carry chain. From SCRUB_START it reaches SCRUB_DUE in 175
  // steps, so the next read is due 176 cycles after a read, and it holds
  // there.
  localparam logic [7:0] SCRUB_START = 8'hFF, SCRUB_DUE = 8'h53;

  typedef struct packed {
    logic [3:0][2:0] wr_ptr;
    logic [3:0]      fresh;         // context not written since reset
    logic [4:0]      head;          // write queue
    logic [4:0]      tail;
    logic            front_valid;   // the entry before head is the front bundle
    logic            front_held;    // a header of the front bundle's slot is in flight
    logic [1:0]      part;          // parts of the front bundle already written
    logic            header_one;    // header decided in the last cycle
    logic            header_two;    // header on the RAM port
    logic [3:0]      scrub_phase;
    logic            scrub_cancelled;
    logic            write_hit;     // builder write to the scrubbed word in the last cycle
    logic [10:0]     scrub_address;
    logic [7:0]      scrub_timer;   // read due at SCRUB_DUE
  } builder_state_t;

  localparam int BUILDER_BITS = $bits(builder_state_t);

  // Port A uses of one cycle
  localparam logic [2:0] PORT_IDLE = 3'd0, PORT_WORD = 3'd1, PORT_SECOND = 3'd2,
                         PORT_HEADER = 3'd3, PORT_SCRUB_READ = 3'd5, PORT_SCRUB_WRITE = 3'd6;

  function automatic builder_state_t builder_reset();
    builder_state_t value;
    value = '0;
    value.fresh = 4'hF;
    value.scrub_timer = SCRUB_DUE;
    return value;
  endfunction

  // STEP SCHEDULE
  // Step g of a frame decodes character g in cycle 3 + 2g and applies the
  // result in 4 + 2g, which for the last step is cycle 0 of the next frame
  // time. Mode 3 decodes as mode 0.
  function automatic logic [2:0] decode_step(input logic [4:0] cycle);
    return 3'((cycle - 5'd3) >> 1);
  endfunction

  function automatic logic [2:0] result_step(input logic [4:0] cycle);
    return (cycle == 5'd0) ? 3'd7 : 3'((cycle - 5'd4) >> 1);
  endfunction

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [1:0] step_slot(input logic [1:0] mode, input logic [2:0] step);
    case (mode)
      2'd1:    return {1'b0, step[2]};
      2'd2:    return 2'd0;
      default: return step[2:1];
    endcase
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic logic step_opens_slot(input logic [1:0] mode, input logic [2:0] step);
    case (mode)
      2'd1:    return step[1:0] == 2'd0;
      2'd2:    return step == 3'd0;
      default: return !step[0];
    endcase
  endfunction

  function automatic logic step_closes_slot(input logic [1:0] mode, input logic [2:0] step);
    case (mode)
      2'd1:    return step[1:0] == 2'd3;
      2'd2:    return step == 3'd7;
      default: return step[0];
    endcase
  endfunction

endpackage
