// Trigger channel decoder with its crossing into the core domain.
module trigger_decoder
  import trigger_pkg::*;
  import fla_pkg::vote3_bit;
(
  input  logic         clk_trigger,
  input  logic         rst_trigger,
  input  logic [1:0]   iddr_q,           // q[0] received first

  input  logic         clk_core,
  input  logic         rst_core,
  input  logic         por_core,
  output logic         record_valid,
  output logic [127:0] record,
  input  logic         record_ready,

  // REGISTERS 0x0005..0x000A, core domain
  output logic [5:0][31:0] counters
);

  logic [DECODER_BITS-1:0] decoder_a, decoder_b, decoder_c;
  logic [READER_BITS-1:0]  reader_a, reader_b, reader_c;

  // CROSSINGS, one synchroniser per copy
  logic [POINTER_BITS-1:0] write_gray_a, write_gray_b, write_gray_c;
  logic [POINTER_BITS-1:0] read_gray_a, read_gray_b, read_gray_c;
  logic [2:0]              write_request, write_acknowledge, read_request, read_acknowledge;

  sync_bit #(.WIDTH(CROSSING_BITS)) sync_write_a (
    .clk(clk_core), .d(decoder_a[CROSSING_BITS-1:0]),
    .q({write_gray_a, write_request[0], write_acknowledge[0]})
  );
  sync_bit #(.WIDTH(CROSSING_BITS)) sync_write_b (
    .clk(clk_core), .d(decoder_b[CROSSING_BITS-1:0]),
    .q({write_gray_b, write_request[1], write_acknowledge[1]})
  );
  sync_bit #(.WIDTH(CROSSING_BITS)) sync_write_c (
    .clk(clk_core), .d(decoder_c[CROSSING_BITS-1:0]),
    .q({write_gray_c, write_request[2], write_acknowledge[2]})
  );

  sync_bit #(.WIDTH(CROSSING_BITS)) sync_read_a (
    .clk(clk_trigger), .d(reader_a[CROSSING_BITS-1:0]),
    .q({read_gray_a, read_request[0], read_acknowledge[0]})
  );
  sync_bit #(.WIDTH(CROSSING_BITS)) sync_read_b (
    .clk(clk_trigger), .d(reader_b[CROSSING_BITS-1:0]),
    .q({read_gray_b, read_request[1], read_acknowledge[1]})
  );
  sync_bit #(.WIDTH(CROSSING_BITS)) sync_read_c (
    .clk(clk_trigger), .d(reader_c[CROSSING_BITS-1:0]),
    .q({read_gray_c, read_request[2], read_acknowledge[2]})
  );

  // TRIGGER-SIDE CONTROL
  logic                    previous_q1;
  logic [DECODER_BITS-1:0] decoder, decoder_next;
  logic [POINTER_BITS-1:0] read_gray;
  logic                    read_request_seen, read_acknowledge_seen;
  logic                    write_enable;

  always_ff @(posedge clk_trigger)
    previous_q1 <= iddr_q[1];

  tmr_register #(.WIDTH(DECODER_BITS)) copy_a (
    .clk(clk_trigger), .reset(1'b0), .next(decoder_next), .state_q(decoder_a)
  );
  tmr_register #(.WIDTH(DECODER_BITS)) copy_b (
    .clk(clk_trigger), .reset(1'b0), .next(decoder_next), .state_q(decoder_b)
  );
  tmr_register #(.WIDTH(DECODER_BITS)) copy_c (
    .clk(clk_trigger), .reset(1'b0), .next(decoder_next), .state_q(decoder_c)
  );

  vote3 #(.WIDTH(DECODER_BITS)) decoder_voter (
    .a(decoder_a), .b(decoder_b), .c(decoder_c), .q(decoder)
  );
  vote3 #(.WIDTH(POINTER_BITS)) read_gray_voter (
    .a(read_gray_a), .b(read_gray_b), .c(read_gray_c), .q(read_gray)
  );

  assign read_request_seen = vote3_bit(read_request[0], read_request[1], read_request[2]);
  assign read_acknowledge_seen =
    vote3_bit(read_acknowledge[0], read_acknowledge[1], read_acknowledge[2]);

  trigger_decoder_next decoder_logic (
    .reset(rst_trigger), .iddr_q, .previous_q1, .state(decoder), .read_gray,
    .remote_request_seen(read_request_seen), .remote_acknowledge_seen(read_acknowledge_seen),
    .next(decoder_next), .write(write_enable)
  );

  // CORE-SIDE CONTROL
  logic [READER_BITS-1:0]  reader, reader_next;
  logic [POINTER_BITS-1:0] write_gray;
  logic                    write_request_seen, write_acknowledge_seen;
  logic                    load;

  tmr_register #(.WIDTH(READER_BITS)) reader_copy_a (
    .clk(clk_core), .reset(1'b0), .next(reader_next), .state_q(reader_a)
  );
  tmr_register #(.WIDTH(READER_BITS)) reader_copy_b (
    .clk(clk_core), .reset(1'b0), .next(reader_next), .state_q(reader_b)
  );
  tmr_register #(.WIDTH(READER_BITS)) reader_copy_c (
    .clk(clk_core), .reset(1'b0), .next(reader_next), .state_q(reader_c)
  );

  vote3 #(.WIDTH(READER_BITS)) reader_voter (
    .a(reader_a), .b(reader_b), .c(reader_c), .q(reader)
  );
  vote3 #(.WIDTH(POINTER_BITS)) write_gray_voter (
    .a(write_gray_a), .b(write_gray_b), .c(write_gray_c), .q(write_gray)
  );

  assign write_request_seen = vote3_bit(write_request[0], write_request[1], write_request[2]);
  assign write_acknowledge_seen =
    vote3_bit(write_acknowledge[0], write_acknowledge[1], write_acknowledge[2]);

  trigger_record_next reader_logic (
    .reset(rst_core), .record_ready, .state(reader), .write_gray,
    .remote_request_seen(write_request_seen), .remote_acknowledge_seen(write_acknowledge_seen),
    .next(reader_next), .load, .record_valid
  );

  // QUEUE ENTRY AND ADDRESSES
  logic [ENTRY_BITS-1:0]   write_entry;
  logic [POINTER_BITS-1:0] write_address_gray, read_next_gray;

  assign write_entry = {decoder[TRIGGER_COUNT +: 32], decoder[BUNCH +: 12], decoder[ORBIT +: 32],
                        decoder[BCR_COUNT +: 16], decoder[FRAME_ERRORS +: 16], decoder[DROPPED +: 16]};
  assign write_address_gray = decoder[WRITE_GRAY +: POINTER_BITS];
  assign read_next_gray = reader_next[READ_GRAY +: POINTER_BITS];

  // QUEUE
  // Block RAM read on the core clock at the next read pointer, so the entry
  // at the pointer is on the output in the cycle that may load it. When the
  // queue is empty the entry at the pointer can be read while the trigger
  // side writes it, and that read is never loaded. A load needs the voted
  // write pointer past the entry, and its two synchroniser flops give that
  // no earlier than the second core edge after the write.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [125:0]          queue_word;   // bits 125:124 padding
  /* verilator lint_on UNUSEDSIGNAL */
  logic [ENTRY_BITS-1:0] queue_entry;

  ebr_simple #(.COLUMNS(7), .ADDRESS_BITS($clog2(QUEUE_DEPTH))) queue (
    .write_clk(clk_trigger), .write_enable, .write_address(gray_slot(write_address_gray)),
    .write_data(126'(write_entry)),
    .read_clk(clk_core), .read_enable(1'b1), .read_address(gray_slot(read_next_gray)),
    .read_data(queue_word)
  );

  assign queue_entry = queue_word[ENTRY_BITS-1:0];

  // RECORD REGISTER
  // Triplicated, because the counter registers read it. It keeps the last
  // entry through core resets, and only power-on clears it.
  logic [RECORD_BITS-1:0] held_a, held_b, held_c, held, held_next;

  assign held_next = por_core ? '0 : (load ? {1'b1, queue_entry} : held);

  tmr_register #(.WIDTH(RECORD_BITS)) record_copy_a (
    .clk(clk_core), .reset(1'b0), .next(held_next), .state_q(held_a)
  );
  tmr_register #(.WIDTH(RECORD_BITS)) record_copy_b (
    .clk(clk_core), .reset(1'b0), .next(held_next), .state_q(held_b)
  );
  tmr_register #(.WIDTH(RECORD_BITS)) record_copy_c (
    .clk(clk_core), .reset(1'b0), .next(held_next), .state_q(held_c)
  );

  vote3 #(.WIDTH(RECORD_BITS)) record_voter (.a(held_a), .b(held_b), .c(held_c), .q(held));

  // RECORD AND COUNTERS
  logic        loaded;
  logic [31:0] trigger_count, orbit;
  logic [11:0] bunch;
  logic [15:0] bcr_count, frame_errors, dropped;

  assign {loaded, trigger_count, bunch, orbit, bcr_count, frame_errors, dropped} = held;
  assign record = {16'd0, orbit, 4'd0, bunch, trigger_count, 16'd0, fla_pkg::RECORD_TRIGGER, 8'd0};

  assign counters[0] = loaded ? trigger_count + 32'd1 : 32'd0;
  assign counters[1] = 32'(bunch);
  assign counters[2] = orbit;
  assign counters[3] = 32'(bcr_count);
  assign counters[4] = 32'(frame_errors);
  assign counters[5] = 32'(dropped);

endmodule
