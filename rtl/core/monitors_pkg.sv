// Event layout, counter encodings and schedule state of the statistics monitors.
package monitors_pkg;

  // LANE EVENTS
  localparam int EVENT_BITS      = 14;
  localparam int EVENT_FRAME     = 0;
  localparam int EVENT_HEADER    = 1;
  localparam int EVENT_CORRECTED = 2;    // 3 bits, 0 to 4 symbols
  localparam int EVENT_FAILED    = 5;    // 2 bits, 0 to 2 codewords
  localparam int EVENT_CHARACTER = 7;
  localparam int EVENT_LOST      = 8;
  localparam int EVENT_RELOCKED  = 9;
  localparam int EVENT_RECENTRED = 10;
  localparam int EVENT_CHUNK     = 11;
  localparam int EVENT_BLOCK     = 12;
  localparam int EVENT_OVERFLOW  = 13;

  localparam int LANE_ROWS    = 11;
  localparam int GLOBAL_ROW   = 15;
  localparam int UPSET_INPUTS = 11;     // global columns 4 to 14

  // SCHEDULE
  // A sweep visits the sixteen lanes in 18 positions, one lane frame. The
  // two spare positions carry the register reads and the scrubber, and a
  // round is six sweeps, one per word pair.
  localparam int POSITIONS    = 18;
  localparam int PAIRS        = 6;
  localparam int EARLY_SPARE  = 12;     // read slot, scrub slot in pair 5
  localparam int LATE_SPARE   = 16;     // read slot
  localparam int FOLDED_WORDS = PAIRS * 16;

  function automatic logic spare(input logic [4:0] position);
    return position == 5'(EARLY_SPARE) || position == 5'(LATE_SPARE);
  endfunction

  function automatic int position_of(input int lane);
    return lane < EARLY_SPARE ? lane : lane < LATE_SPARE - 1 ? lane + 1 : lane + 2;
  endfunction

  // Both are tables, so that they map to LUTs and not to carry chains.
  function automatic logic [3:0] lane_at(input logic [4:0] position);
    logic [3:0] lane;
    lane = '0;
    for (int k = 0; k < 16; k++)
      if (position == 5'(position_of(k))) lane = 4'(k);
    return lane;
  endfunction

  function automatic logic [4:0] position_plus(input logic [4:0] position, input int offset);
    logic [4:0] moved;
    moved = '0;
    for (int k = 0; k < POSITIONS; k++)
      if (position == 5'(k)) moved = 5'((k + offset + POSITIONS) % POSITIONS);
    return moved;
  endfunction

  // Words 96 to 511 are never folded.
  function automatic logic folded(input logic [8:0] address);
    return address < 9'(FOLDED_WORDS);
  endfunction

  // PRE-COUNTER ENCODINGS
  // Maximal XNOR shift registers count with one LUT per counter. They start
  // at zero, and all ones is the state they never reach.
  function automatic logic [2:0] step3(input logic [2:0] state);
    return {state[1:0], ~(state[2] ^ state[1])};
  endfunction

  function automatic logic [3:0] step4(input logic [3:0] state);
    return {state[2:0], ~(state[3] ^ state[2])};
  endfunction

  function automatic logic [4:0] step5(input logic [4:0] state);
    return {state[3:0], ~(state[4] ^ state[2])};
  endfunction

  function automatic logic [2:0] index3(input logic [2:0] state);
    logic [2:0] walk;
    logic [2:0] index;
    walk  = '0;
    index = '0;
    for (int k = 0; k < 7; k++) begin
      if (walk == state) index = 3'(k);
      walk = step3(walk);
    end
    return index;
  endfunction

  function automatic logic [3:0] index4(input logic [3:0] state);
    logic [3:0] walk;
    logic [3:0] index;
    walk  = '0;
    index = '0;
    for (int k = 0; k < 15; k++) begin
      if (walk == state) index = 4'(k);
      walk = step4(walk);
    end
    return index;
  endfunction

  function automatic logic [4:0] index5(input logic [4:0] state);
    logic [4:0] walk;
    logic [4:0] index;
    walk  = '0;
    index = '0;
    for (int k = 0; k < 31; k++) begin
      if (walk == state) index = 5'(k);
      walk = step5(walk);
    end
    return index;
  endfunction

  // Pre-counters of one lane
  typedef struct packed {
    logic       frame;         // toggles with every frame
    logic       header;        // of the last frame
    logic [2:0] corrected;
    logic [1:0] failed;
    logic [3:0] character;     // step4, modulo 15
    logic [2:0] chunk;         // step3, modulo 7
    logic [2:0] block;
    logic [2:0] overflow;
    logic       lost;          // toggles
    logic       relocked;
    logic       recentred;
  } lane_count_t;

  // Level-2 word of one lane and of the global counter in the same column.
  // A total holds the events since the last fold of its word, and a last
  // field the pre-counter index seen at the last visit.
  typedef struct packed {
    logic [11:0] global_count;      // {last, total[6:0]}, or total[10:0] in columns 2 and 3
    logic [2:0]  overflow_last;
    logic [2:0]  overflow_total;
    logic [2:0]  block_last;
    logic [2:0]  block_total;
    logic [2:0]  chunk_last;
    logic [4:0]  chunk_total;
    logic        recentred_last;
    logic        recentred_total;
    logic        relocked_last;
    logic        relocked_total;
    logic        lost_last;
    logic        lost_total;
    logic [3:0]  character_last;
    logic [5:0]  character_total;
    logic [3:0]  failed_total;
    logic [4:0]  corrected_total;
    logic [2:0]  header_total;
    logic [2:0]  frame_total;
    logic        frame_last;
  } level2_t;

  // CONTROL STATE
  typedef struct packed {
    logic [4:0] position;      // of the level-2 stage
    logic [3:0] lane;          // at that position, the level-2 read address
    logic [2:0] pair;          // of the level-2 stage
    logic [8:0] pointer;       // scrub address, clear address while clearing
    logic       clearing;
    logic       issued;        // a register read is in the pipeline
    logic       scrub_write;   // zero goes to the pointer word in this cycle
  } monitor_state_t;

  localparam int STATE_BITS = $bits(monitor_state_t);

  function automatic monitor_state_t monitor_reset();
    monitor_state_t value;
    value = '0;
    value.position = 5'(LATE_SPARE);
    value.pair     = 3'(PAIRS - 1);
    value.clearing = 1'b1;
    return value;
  endfunction

endpackage
