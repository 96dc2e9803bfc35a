// Constants and state layout of the trigger decoder.
package trigger_pkg;

  localparam int ORBIT_CROSSINGS = 3564;
  localparam int IDLE_RUN = 64;                   // ones in a row that mark B
  localparam int QUEUE_DEPTH = 16;
  localparam int POINTER_BITS = 5;
  localparam int ENTRY_BITS = 124;                // record fields, then BCRs, frame errors, drops
  localparam int RECORD_BITS = ENTRY_BITS + 1;    // with the loaded flag on top
  localparam int CROSSING_BITS = POINTER_BITS + 2; // low state bits seen by the other side

  // TRIGGER-SIDE STATE, one copy
  localparam int ACKNOWLEDGE = 0;
  localparam int REQUEST = 1;
  localparam int WRITE_GRAY = 2;                  // 5 bits
  localparam int SHIFT = 7;                       // 14 bits after the start bit
  localparam int POSITION = 21;                   // 4 bits
  localparam int RECEIVING = 25;
  localparam int RUN_0 = 26;                      // 6 bits
  localparam int RUN_1 = 32;                      // 6 bits
  localparam int B_SELECT = 38;                   // 1: B in iddr_q[1]
  localparam int IDENTIFIED = 39;
  localparam int DROPPED = 40;                    // 16 bits
  localparam int FRAME_ERRORS = 56;               // 16 bits
  localparam int BCR_COUNT = 72;                  // 16 bits
  localparam int ORBIT = 88;                      // 32 bits
  localparam int BUNCH = 120;                     // 12 bits
  localparam int TRIGGER_COUNT = 132;             // 32 bits
  localparam int DECODER_BITS = 164;

  // CORE-SIDE STATE, one copy
  localparam int READ_ACKNOWLEDGE = 0;
  localparam int READ_REQUEST = 1;
  localparam int READ_GRAY = 2;                   // 5 bits
  localparam int HOLDING = 7;
  localparam int READER_BITS = 8;

  // Check bits h4..h0 of a broadcast command.
  function automatic logic [4:0] hamming(input logic [7:0] d);
    logic [4:0] h;
    h[0] = d[0] ^ d[1] ^ d[2] ^ d[3];
    h[1] = d[0] ^ d[4] ^ d[5] ^ d[6];
    h[2] = d[1] ^ d[2] ^ d[4] ^ d[5] ^ d[7];
    h[3] = d[1] ^ d[3] ^ d[4] ^ d[6] ^ d[7];
    h[4] = d[0] ^ d[2] ^ d[3] ^ d[5] ^ d[6] ^ d[7];
    return h;
  endfunction

  function automatic logic [POINTER_BITS-1:0] gray_next(input logic [POINTER_BITS-1:0] gray);
    logic [POINTER_BITS-1:0] binary;
    binary[POINTER_BITS-1] = gray[POINTER_BITS-1];
    for (int index = POINTER_BITS - 2; index >= 0; index--)
      binary[index] = binary[index + 1] ^ gray[index];
    binary = binary + 1'b1;
    return binary ^ (binary >> 1);
  endfunction

  // Queue slot of a gray pointer. Bit 3 is taken relative to bit 4, which
  // maps the pointer modulo 16 one to one onto the slots with a single XOR
  // in the block RAM address path.
  function automatic logic [POINTER_BITS-2:0] gray_slot(input logic [POINTER_BITS-1:0] gray);
    return {gray[POINTER_BITS-1] ^ gray[POINTER_BITS-2], gray[POINTER_BITS-3:0]};
  endfunction

endpackage
