// Settings, state layouts and engine bus fields of the lane aligner.
package lane_pkg;

  /* verilator lint_off UNUSEDPARAM */

  localparam int LANES = 16;
  localparam logic [4:0] FIFO_HALF = 5'd8;

  // LANE MODES
  localparam logic [2:0] MODE_OFF    = 3'd0;
  localparam logic [2:0] MODE_START  = 3'd1;
  localparam logic [2:0] MODE_SEARCH = 3'd2;
  localparam logic [2:0] MODE_RETRY  = 3'd3;   // half-bit move after a pass without lock
  localparam logic [2:0] MODE_QUEUE  = 3'd4;   // locked, waiting for or served by the engine
  localparam logic [2:0] MODE_RELOCK = 3'd5;
  localparam logic [2:0] MODE_FIRST  = 3'd6;   // next frame is the first delivered
  localparam logic [2:0] MODE_TRACK  = 3'd7;

  // ENGINE JOBS AND PHASES
  localparam logic [1:0] JOB_IDLE  = 2'd0;
  localparam logic [1:0] JOB_SCAN  = 2'd1;
  localparam logic [1:0] JOB_TRACK = 2'd2;

  localparam logic [2:0] PHASE_OPEN    = 3'd0;
  localparam logic [2:0] PHASE_MOVE    = 3'd1;
  localparam logic [2:0] PHASE_MEASURE = 3'd2;
  localparam logic [2:0] PHASE_WINDOW  = 3'd3;   // scan window update, or the dither decision
  localparam logic [2:0] PHASE_SPAN    = 3'd4;
  localparam logic [2:0] PHASE_BEST    = 3'd5;
  localparam logic [2:0] PHASE_PARK    = 3'd6;
  localparam logic [2:0] PHASE_LEAVE   = 3'd7;   // the command goes out, then the lane is released

  // ENGINE COMMANDS
  localparam logic [1:0] COMMAND_NONE          = 2'd0;
  localparam logic [1:0] COMMAND_RELOCK        = 2'd1;
  localparam logic [1:0] COMMAND_RECENTRE_UP   = 2'd2;   // tap and offset go up
  localparam logic [1:0] COMMAND_RECENTRE_DOWN = 2'd3;

  // ALIGNER SETTINGS
  localparam logic [6:0] TAP_START     = 7'd64;      // DELAYF DEL_VALUE must match
  localparam logic [6:0] TAP_GUARD     = 7'd8;
  localparam logic [6:0] HALF_BIT_TAPS = 7'd42;
  localparam logic [6:0] BIT_TAPS      = 7'd83;
  localparam logic [6:0] OFFSETS       = 7'd120;
  localparam logic [3:0] RUN_IGNORE    = 4'd8;       // run values 8 to 15 count frames to ignore
  localparam logic [3:0] LOCK_RUN      = 4'd8;
  localparam logic [3:0] LOSS_RUN      = 4'd4;
  localparam logic [3:0] SETTLE_RUN    = 4'd11;      // ignore five frames after a move
  localparam logic [6:0] SETTLE_FRAMES = 7'd5;
  localparam logic [6:0] SCAN_FIRST    = 7'd4;
  localparam logic [6:0] SCAN_STRIDE   = 7'd8;
  localparam logic [3:0] SCAN_LAST     = 4'd15;
  localparam logic [6:0] SCAN_FRAMES   = 7'd16;
  localparam logic [6:0] TRACK_FRAMES  = 7'd64;

  // LANE STATE
  typedef struct packed {
    logic       lost;       // lock_lost pulse
    logic       loadn;      // DELAYF pins
    logic       move;
    logic       direction;
    logic [3:0] run;
    logic [6:0] count;      // offsets tried in the pass, taps left to move, load flag in START
    logic [6:0] tap;
    logic [4:0] shift;      // bit offset inside the word
    logic [2:0] slot;       // word offset inside the frame
    logic [4:0] cycle;
    logic [2:0] mode;
  } lane_state_t;

  localparam int LANE_BITS = $bits(lane_state_t);

  // LANE INPUT REGISTERS
  typedef struct packed {
    logic       fed;        // RS feedback of the last frame
    logic       fed_header;
    logic       fed_good;
    logic       serve;
    logic [1:0] command;
    logic [6:0] goal;
  } lane_feed_t;

  localparam int FEED_BITS = $bits(lane_feed_t);

  // ENGINE STATE
  typedef struct packed {
    logic [1:0] job;
    logic [2:0] phase;
    logic [3:0] lane;
    logic       serve;
    logic [1:0] command;     // pulse to the served lane
    logic [6:0] goal;
    logic [6:0] home;        // tap where the search locked, or the tracking centre
    logic [6:0] count;       // cycles since the goal was set, or results taken
    logic [7:0] sum;
    logic [7:0] low;         // errors on the low side of the dither
    logic [3:0] step;        // scan step, or dither phase
    logic [1:0] rounds;      // dither steps in this visit
    logic       again;
    logic       in_run;
    logic [3:0] run_start;
    logic       closing;     // a clean run ended at this scan step
    logic [3:0] close_start;
    logic [3:0] close_end;
    logic [3:0] width;
    logic [4:0] distance;    // of the run centre from mid-range, in half steps
    logic       best_valid;
    logic [3:0] best_start;
    logic [3:0] best_end;
    logic [3:0] best_width;
    logic [4:0] best_distance;
  } engine_state_t;

  localparam int ENGINE_BITS = $bits(engine_state_t);

  // ENGINE INPUT REGISTERS
  typedef struct packed {
    logic [LANES-1:0] queued;
    logic [LANES-1:0] tracking;
    logic             result;
    logic [2:0]       errors;
    logic [6:0]       lane_tap;
  } engine_feed_t;

  localparam int ENGINE_FEED_BITS = $bits(engine_feed_t);

  // LANE TO ENGINE
  localparam int UP_QUEUE         = 0;    // locked, waiting for the scan
  localparam int UP_TRACK         = 1;    // delivering
  localparam int UP_RESULT        = 2;    // RS feedback of one frame
  localparam int UP_HEADER_OK     = 3;
  localparam int UP_UNCORRECTABLE = 4;
  localparam int UP_CORRECTED     = 5;    // three bits
  localparam int UP_TAP           = 8;    // seven bits
  localparam int ENGINE_UP_BITS   = 15;

  // ENGINE TO LANE
  localparam int DOWN_SERVE       = 0;
  localparam int DOWN_COMMAND     = 1;    // two bits
  localparam int DOWN_GOAL        = 3;    // seven bits
  localparam int ENGINE_DOWN_BITS = 10;

  /* verilator lint_on UNUSEDPARAM */

endpackage
