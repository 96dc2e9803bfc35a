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
  localparam logic JOB_IDLE = 1'b0;
  localparam logic JOB_SCAN = 1'b1;

  localparam logic [2:0] PHASE_OPEN    = 3'd0;
  localparam logic [2:0] PHASE_MOVE    = 3'd1;
  localparam logic [2:0] PHASE_MEASURE = 3'd2;
  localparam logic [2:0] PHASE_WINDOW  = 3'd3;   // scan window update
  localparam logic [2:0] PHASE_SPAN    = 3'd4;
  localparam logic [2:0] PHASE_BEST    = 3'd5;
  localparam logic [2:0] PHASE_PARK    = 3'd6;
  localparam logic [2:0] PHASE_LEAVE   = 3'd7;   // the relock goes out, then the lane is released

  // ALIGNER SETTINGS
  localparam logic [6:0] TAP_START     = 7'd64;      // DELAYF DEL_VALUE must match
  localparam logic [6:0] TAP_GUARD     = 7'd8;
  localparam logic [6:0] HALF_BIT_TAPS = 7'd42;
  localparam logic [6:0] OFFSETS       = 7'd120;
  localparam logic [3:0] RUN_IGNORE    = 4'd8;       // run values 8 to 15 count frames to ignore
  localparam logic [3:0] LOCK_RUN      = 4'd8;
  localparam logic [3:0] LOSS_RUN      = 4'd4;
  localparam logic [3:0] SETTLE_RUN    = 4'd11;      // ignore five frames after a move
  localparam logic [3:0] SLIP_RUN      = 4'd11;      // ignore five frames after a slip decided on the header
  localparam logic [6:0] SETTLE_FRAMES = 7'd5;
  localparam logic [6:0] SCAN_FIRST    = 7'd4;
  localparam logic [6:0] SCAN_STRIDE   = 7'd8;
  localparam logic [3:0] SCAN_LAST     = 4'd15;
  localparam logic [6:0] SCAN_FRAMES   = 7'd16;
  localparam logic [6:0] TRACK_STEP    = 7'd8;       // taps per tracking step
  localparam logic [2:0] TRACK_SETTLE  = 3'd7;       // frames left out after a step, for the move and the pipeline
  localparam logic [3:0] TRACK_TALLY   = 4'd10;      // net votes for a step on a noisy link
  localparam logic [5:0] TRACK_CALM    = 6'd4;       // 256-frame periods without a step or noise before one vote steps
  localparam logic [4:0] TRACK_DOUBT   = 5'd31;      // frames after such a step in which noise takes it back
  localparam logic [3:0] LOAD_WAIT     = 4'd10;      // core cycles until the capture side has loaded the tap
  localparam logic [2:0] VOTE_STEPS    = 3'd5;       // cycles from the RS result to the registered edge votes

  // RS FEEDBACK CODES
  localparam logic [1:0] FED_NONE   = 2'd0;
  localparam logic [1:0] FED_HEADER = 2'd1;        // bad header
  localparam logic [1:0] FED_CODE   = 2'd2;        // good header, a codeword beyond correction
  localparam logic [1:0] FED_GOOD   = 2'd3;

  // LANE STATE
  typedef struct packed {
    logic       stretch;    // this frame period reads one word more
    logic       request;    // re-centre toggle to the capture side
    logic       upward;     // direction of that re-centre
    logic [3:0] loading;    // cycles until the capture side has loaded the tap
    logic       lost;       // lock_lost pulse
    logic       loadn;      // DELAYF pins
    logic       move;
    logic       direction;
    logic [3:0] run;
    logic [6:0] count;      // offsets tried in the pass, taps left to move, load flag in START
    logic [6:0] tap;
    logic       slip;       // a request toggle slips the capture's words, no delay load
    logic [4:0] shift;      // capture slips modulo 20, up for a drop
    logic [2:0] slot;       // steps of the pass modulo 6, a slip after 5
    logic [4:0] cycle;
    logic [2:0] mode;
  } lane_state_t;

  localparam int LANE_BITS = $bits(lane_state_t);

  // LANE INPUT REGISTERS
  typedef struct packed {
    logic       half;       // FIFO level at FIFO_HALF or above
    logic [1:0] fed;        // RS feedback of the last frame, FED_NONE to FED_GOOD
    logic       usable;     // the frame being voted on was correctable
    logic       corrected;  // and RS corrected a symbol in it
    logic [2:0] judge;      // vote steps left for that frame, 1 once its votes are complete
    logic       leading;    // a corrected bit equal to the bit after it (early vote or steady)
    logic       trailing;   // a corrected bit equal to the bit before it (late vote or steady)
    logic       repaired;   // corrected, held with the flags for the engine
    logic       period;     // frame_count[7:0] was 0 when the flags were registered
    logic       pending;    // the flags wait for the engine's visit
    logic       serve;
    logic       relock;
    logic       toward;     // the engine's goal differs from the tap
    logic       below;      // and lies below it
    logic       waiting;    // the slice still holds the last locked record
  } lane_feed_t;

  localparam int FEED_BITS = $bits(lane_feed_t);

  // ENGINE STATE
  typedef struct packed {
    logic       job;
    logic [2:0] phase;
    logic [3:0] lane;
    logic       serve;
    logic       relock;      // pulse to the served lane
    logic [6:0] goal;
    logic [6:0] home;        // tap where the search locked
    logic [4:0] count;       // cycles since the goal was set, or results taken
    logic       dirty;       // a counted result of this scan step had an error
    logic [3:0] step;        // scan step
    logic       in_run;
    logic [3:0] run_start;
    logic       closing;     // a clean run ended at this scan step
    logic [3:0] close_start;
    logic [3:0] close_end;
    logic [3:0] width;
    logic [3:0] distance;    // of the run centre from mid-range, in half steps
    logic       best_valid;
    logic [4:0] best_centre; // sum of the first and last step of the best run
    logic [3:0] best_width;
    logic [3:0] best_distance;
  } engine_state_t;

  localparam int ENGINE_BITS = $bits(engine_state_t);

  // ENGINE INPUT REGISTERS
  typedef struct packed {
    logic [LANES-1:0] queued;
    logic             result;
    logic             error;       // that result had a bad header, a failed or a corrected codeword
    logic [6:0]       lane_tap;
  } engine_feed_t;

  localparam int ENGINE_FEED_BITS = $bits(engine_feed_t);

  // TRACKING ENTRY OF ONE LANE
  typedef struct packed {
    logic [4:0] doubt;      // frames in which noise takes back a step on one vote or the trend
    logic       recall;     // noise came, so that step is to be taken back
    logic [3:0] tally;      // net votes for the lean since the last step
    logic       lean;       // the tally counts early votes (step down)
    logic       trend;      // the last tracking step is recent, and heading holds it
    logic [5:0] age;        // 256-frame periods since that step or the last sign of noise
    logic [2:0] settle;     // frames to pass before votes count again
    logic       heading;    // direction of the last step, 1 for down
  } track_entry_t;

  localparam int TRACK_BITS = $bits(track_entry_t);

  // TRACKING REGISTERS OF THE ENGINE
  typedef struct packed {
    track_entry_t entry;      // entry of the lane visited in the cycle before
    logic [3:0]   visit;      // lane whose bus and entry are registered in this cycle
    logic         delivering; // bus of the lane visited in the cycle before
    logic         pending;
    logic         leading;
    logic         trailing;
    logic         repaired;
    logic         period;
    logic         idle;
    logic         low;
    logic         high;
    logic         step;       // command to the lane visited two cycles before
    logic         recentre;
    logic         down;
  } track_feed_t;

  localparam int TRACK_FEED_BITS = $bits(track_feed_t);

  // LANE TO ENGINE
  localparam int UP_QUEUE         = 0;    // locked, waiting for the scan
  localparam int UP_RESULT        = 1;    // RS feedback of one frame
  localparam int UP_HEADER_OK     = 2;
  localparam int UP_UNCORRECTABLE = 3;
  localparam int UP_CORRECTED     = 4;    // three bits
  localparam int UP_TAP           = 7;    // seven bits
  localparam int UP_DELIVERING    = 14;
  localparam int UP_PENDING       = 15;   // the votes of a delivered frame wait for the engine
  localparam int UP_LEADING       = 16;
  localparam int UP_TRAILING      = 17;
  localparam int UP_REPAIRED      = 18;   // that frame was correctable and RS corrected a symbol
  localparam int UP_PERIOD        = 19;
  localparam int UP_IDLE          = 20;   // no tap move or re-centre in progress
  localparam int UP_LOW           = 21;   // tap below 16
  localparam int UP_HIGH          = 22;   // tap above 111
  localparam int ENGINE_UP_BITS   = 23;

  // ENGINE TO LANE
  // A delivering lane reads the bits with their second meaning.
  localparam int DOWN_SERVE       = 0;    // or take, the lane is visited
  localparam int DOWN_RELOCK      = 1;    // or re-centre
  localparam int DOWN_TOWARD      = 2;    // move the tap towards the goal, or step 8 taps
  localparam int DOWN_BELOW       = 3;    // the goal is below the tap, or down
  localparam int ENGINE_DOWN_BITS = 4;

  /* verilator lint_on UNUSEDPARAM */

endpackage
