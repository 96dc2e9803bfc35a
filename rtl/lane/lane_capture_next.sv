// Next state of the lane capture control: word cadence, re-centre splice and slip.
(* keep_hierarchy *)
module lane_capture_next (
  input  logic        recentre,      // toggle from the core domain
  input  logic        recentre_up,
  input  logic        slip,          // splice without the delay load
  input  logic [17:0] state,         // voted
  output logic [17:0] next
);

  localparam logic [1:0] IDLE    = 2'd0;
  localparam logic [1:0] PENDING = 2'd1;   // waiting for the load cycle
  localparam logic [1:0] LOADED  = 2'd2;   // splice at the next write

  /* verilator lint_off UNUSEDSIGNAL */
  logic [17:0] unused_state;                // strobe and load are outputs only
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2:0]  phase;
  logic [1:0]  position;
  logic [1:0]  stage;
  logic        seen;
  logic [1:0]  warm;
  logic [2:0]  first;                       // slip, direction, toggle
  logic [2:0]  second;
  logic [2:0]  phase_next;
  logic [1:0]  position_next;
  logic [1:0]  stage_next;
  logic        seen_next;
  logic        loadn_next;

  // State layout, low bits first: phase (3, cycles to the next write), write
  // strobe, word position (2), delay load (active low), splice stage (2),
  // request seen, warm-up count (2), first and second synchroniser stages of
  // the request toggle, direction and slip (3 + 3).
  assign unused_state = state;
  assign phase        = state[2:0];
  assign position     = state[5:4];
  assign stage        = state[8:7];
  assign seen         = state[9];
  assign warm         = state[11:10];
  assign first        = state[14:12];
  assign second       = state[17:15];

  // The load is pulsed in the cycle before the last one of a word, so the
  // first samples taken with the new tap start the next word. That word
  // then loses its first sample (tap up, one bit is sampled twice) or repeats
  // the last one of the word before (tap down, one bit is skipped). A slip
  // makes the same splice with the tap left as it is, so the word boundary
  // moves by one sample against the stream.
  always_comb begin
    phase_next    = (phase == 3'd0) ? 3'd4 : phase - 3'd1;
    position_next = position;
    stage_next    = stage;
    seen_next     = seen;
    loadn_next    = 1'b1;

    // the synchroniser fills for two cycles after reset
    if (warm != 2'd3) begin
      seen_next = second[0];
    end else if (stage == IDLE && second[0] != seen) begin
      seen_next  = second[0];
      stage_next = PENDING;
    end

    if (stage == PENDING && phase == 3'd2) begin
      loadn_next = second[2];
      stage_next = LOADED;
    end

    if (stage == LOADED && phase == 3'd0) begin
      stage_next = IDLE;
      if (second[1]) begin
        position_next = position - 2'd1;
        if (position == 2'd0) phase_next = 3'd5;
      end else begin
        position_next = position + 2'd1;
        if (position == 2'd3) phase_next = 3'd3;
      end
    end
  end

  // Every copy's first stage samples the request on its own, and the second
  // stage takes their vote.
  assign next = {first, slip, recentre_up, recentre, (warm == 2'd3) ? warm : warm + 2'd1, seen_next,
                 stage_next, loadn_next, position_next, phase_next == 3'd0, phase_next};

endmodule
