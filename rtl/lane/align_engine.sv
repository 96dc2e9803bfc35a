// Shared eye scan and tracking decisions for the sixteen lane aligners.
module align_engine
  import lane_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset,
  input  logic [LANES*ENGINE_UP_BITS-1:0]   lanes_up,
  output logic [LANES*ENGINE_DOWN_BITS-1:0] lanes_down
);

  localparam int COPY_BITS = TRACK_FEED_BITS + ENGINE_FEED_BITS + ENGINE_BITS;

  logic [COPY_BITS-1:0]      state_a, state_b, state_c;
  logic [COPY_BITS-1:0]      voted;
  logic [COPY_BITS-1:0]      next;
  engine_state_t             s;
  engine_state_t             n;
  engine_feed_t              feed;
  engine_feed_t              feed_next;
  track_feed_t               t;
  track_feed_t               t_next;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [ENGINE_UP_BITS-1:0] selected;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [LANES-1:0]          queue_up;
  logic [LANES-1:0]          queued;

  // CONTROL COPIES
  tmr_register #(.WIDTH(COPY_BITS)) copy_a (.clk, .reset, .next, .state_q(state_a));
  tmr_register #(.WIDTH(COPY_BITS)) copy_b (.clk, .reset, .next, .state_q(state_b));
  tmr_register #(.WIDTH(COPY_BITS)) copy_c (.clk, .reset, .next, .state_q(state_c));

  vote3 #(.WIDTH(COPY_BITS)) voter (.a(state_a), .b(state_b), .c(state_c), .q(voted));

  assign {t, feed, s} = voted;
  assign next         = {t_next, feed_next, n};

  // LANE REQUESTS
  // The requests and the bus of the served lane are registered inside the
  // copies, so an upset there is outvoted like one in the state.
  for (genvar b = UP_RESULT; b < UP_DELIVERING; b++) begin : served
    logic [LANES-1:0] column;
    for (genvar k = 0; k < LANES; k++) begin : lanes
      assign column[k] = lanes_up[k*ENGINE_UP_BITS + b];
    end
    lane_pick pick (.lanes(column), .lane(s.lane), .picked(selected[b]));
  end
  assign selected[UP_QUEUE] = 1'b0;
  assign selected[ENGINE_UP_BITS-1:UP_DELIVERING] = '0;

  always_comb begin
    for (int k = 0; k < LANES; k++) queue_up[k] = lanes_up[k*ENGINE_UP_BITS + UP_QUEUE];
  end

  always_comb begin
    feed_next.queued   = queue_up;
    feed_next.result   = selected[UP_RESULT];
    // Low without a result, so that the copies hold no unknown bits before
    // the first RS result. The three-bit error count is kept as it was
    // summed, wrap included.
    feed_next.error    = selected[UP_RESULT] && ({2'd0, !selected[UP_HEADER_OK]}
                       + {2'd0, selected[UP_UNCORRECTABLE]} + selected[UP_CORRECTED +: 3]) != 3'd0;
    feed_next.lane_tap = selected[UP_TAP +: 7];
  end

  // NEXT STATE
  logic       wanted;
  logic       gone;
  logic       ready;
  logic       last;
  logic       clean;
  logic [4:0] centre;
  logic       better;
  logic [6:0] park;
  logic       release_lane;

  assign queued = feed.queued;
  assign wanted = queued[s.lane];

  // The lane answers a new goal or command about four cycles later, so the
  // tap and the lane mode are judged only from the eighth cycle on.
  assign ready = s.count[3] && feed.lane_tap == s.goal;

  // A served lane that has left the queue is dropped.
  assign gone = !wanted;

  // MEASUREMENT
  // The first results after a move belong to frames sampled before or
  // during it and are skipped.
  assign last = s.count == 5'(SETTLE_FRAMES + SCAN_FRAMES - 7'd1);

  // SCAN WINDOW
  // The widest run of clean steps wins, and of two equally wide runs the one
  // whose centre is nearer mid-range.
  assign clean  = !s.dirty;
  assign centre = {1'b0, s.close_start} + {1'b0, s.close_end};
  assign better = !s.best_valid || s.width > s.best_width
                || (s.width == s.best_width && s.distance < s.best_distance);
  assign park   = {s.best_centre, 2'b00} + 7'd4;

  always_comb begin
    n            = s;
    n.relock     = 1'b0;
    release_lane = 1'b0;

    if ((s.phase == PHASE_MOVE || s.phase == PHASE_PARK) && !s.count[3]) n.count = s.count + 5'd1;

    case (s.job)

      JOB_IDLE: begin
        if (wanted) begin
          n.job   = JOB_SCAN;
          n.phase = PHASE_OPEN;
        end else begin
          n.lane = s.lane + 4'd1;
        end
      end

      default: begin
        case (s.phase)

          PHASE_OPEN: begin
            n.serve      = 1'b1;
            n.home       = feed.lane_tap;
            n.count      = 5'd0;
            n.dirty      = 1'b0;
            n.step       = 4'd0;
            n.goal       = SCAN_FIRST;
            n.phase      = PHASE_MOVE;
            n.best_valid = 1'b0;
            n.in_run     = 1'b0;
          end

          PHASE_MOVE: begin
            if (ready) begin
              n.count = 5'd0;
              n.dirty = 1'b0;
              n.phase = PHASE_MEASURE;
            end
          end

          PHASE_MEASURE: begin
            if (feed.result) begin
              n.count = s.count + 5'd1;
              if (s.count >= 5'(SETTLE_FRAMES) && feed.error) n.dirty = 1'b1;
              if (last) n.phase = PHASE_WINDOW;
            end
          end

          PHASE_WINDOW: begin
            n.dirty       = 1'b0;
            n.phase       = PHASE_SPAN;
            n.closing     = 1'b0;
            n.close_start = s.in_run ? s.run_start : s.step;
            n.close_end   = s.step;
            if (clean && s.step == SCAN_LAST) begin
              n.closing = 1'b1;
            end else if (!clean && s.in_run) begin
              n.closing   = 1'b1;
              n.close_end = s.step - 4'd1;
            end
            if (clean && !s.in_run) begin
              n.in_run    = 1'b1;
              n.run_start = s.step;
            end
            if (!clean) n.in_run = 1'b0;
          end

          PHASE_SPAN: begin
            n.phase    = PHASE_BEST;
            n.width    = s.close_end - s.close_start;
            n.distance = 4'((centre >= 5'd15) ? centre - 5'd15 : 5'd15 - centre);
          end

          PHASE_BEST: begin
            if (s.closing && better) begin
              n.best_valid    = 1'b1;
              n.best_centre   = centre;
              n.best_width    = s.width;
              n.best_distance = s.distance;
            end
            n.count = 5'd0;
            if (s.step == SCAN_LAST) begin
              n.phase = PHASE_PARK;
            end else begin
              n.step  = s.step + 4'd1;
              n.goal  = s.goal + SCAN_STRIDE;
              n.phase = PHASE_MOVE;
            end
          end

          PHASE_PARK: begin
            // the goal is settled one cycle after the window decision
            if (s.count == 5'd0) n.goal = s.best_valid ? park : s.home;
            if (ready) begin
              n.relock = 1'b1;
              n.phase  = PHASE_LEAVE;
            end
          end

          default: release_lane = 1'b1;
        endcase

        if (s.phase != PHASE_OPEN && s.phase != PHASE_LEAVE && gone && (s.phase == PHASE_MEASURE || s.count[3])) begin
          n.relock     = 1'b0;
          release_lane = 1'b1;
        end
      end
    endcase

    if (release_lane) begin
      n.serve = 1'b0;
      n.job   = JOB_IDLE;
      n.phase = PHASE_OPEN;
      n.lane  = s.lane + 4'd1;
    end
  end

  // TRACKING
  // visit steps through the lanes, one a cycle, and every delivering lane
  // has at most one result in 18 cycles, so each result is visited once.
  // The bus and the voted entry of the visited lane are registered, and in
  // the next cycle the decision is written back to all three copies. The
  // entry is registered because the read, the decision and the write did not
  // fit in one core cycle. The memories read through their output registers,
  // two cycles ahead of the visit, because a block without one takes about
  // 5 ns from the clock to its outputs.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [ENGINE_UP_BITS-1:0] visited;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                      entry_write;
  logic [3:0]                written;            // lane visited in the cycle before
  logic [3:0]                ahead;              // lane visited two cycles later
  logic [35:0]               stored;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [35:0]               word_a, word_b, word_c;
  /* verilator lint_on UNUSEDSIGNAL */
  track_entry_t              entry_a, entry_b, entry_c;
  track_entry_t              entry_read;
  track_entry_t              entry;
  track_entry_t              entry_next;
  logic                      step;
  logic                      recentre;
  logic                      down;

  for (genvar b = UP_DELIVERING; b < ENGINE_UP_BITS; b++) begin : visits
    logic [LANES-1:0] column;
    for (genvar k = 0; k < LANES; k++) begin : lanes
      assign column[k] = lanes_up[k*ENGINE_UP_BITS + b];
    end
    lane_pick pick (.lanes(column), .lane(t.visit), .picked(visited[b]));
  end
  assign visited[UP_DELIVERING-1:0] = '0;
  assign entry_write = !reset;
  assign written     = t.visit - 4'd1;
  assign ahead       = reset ? 4'd1 : t.visit + 4'd2;
  assign stored      = {(36 - TRACK_BITS)'(0), entry_next};
  assign entry       = t.entry;

  (* keep_hierarchy *)
  ebr_simple #(.COLUMNS(2), .ADDRESS_BITS(4), .OUTPUT_REGISTER(1'b1)) track_copy_a (
    .write_clk(clk), .write_enable(entry_write), .write_address(written), .write_data(stored),
    .read_clk(clk), .read_enable(1'b1), .read_address(ahead), .read_data(word_a));
  (* keep_hierarchy *)
  ebr_simple #(.COLUMNS(2), .ADDRESS_BITS(4), .OUTPUT_REGISTER(1'b1)) track_copy_b (
    .write_clk(clk), .write_enable(entry_write), .write_address(written), .write_data(stored),
    .read_clk(clk), .read_enable(1'b1), .read_address(ahead), .read_data(word_b));
  (* keep_hierarchy *)
  ebr_simple #(.COLUMNS(2), .ADDRESS_BITS(4), .OUTPUT_REGISTER(1'b1)) track_copy_c (
    .write_clk(clk), .write_enable(entry_write), .write_address(written), .write_data(stored),
    .read_clk(clk), .read_enable(1'b1), .read_address(ahead), .read_data(word_c));

  assign entry_a = word_a[TRACK_BITS-1:0];
  assign entry_b = word_b[TRACK_BITS-1:0];
  assign entry_c = word_c[TRACK_BITS-1:0];

  vote3 #(.WIDTH(TRACK_BITS)) track_voter (.a(entry_a), .b(entry_b), .c(entry_c), .q(entry_read));

  // Random errors vote early and late alike and also hit steady bits, while
  // a drifting sampling point votes one way only. The tally therefore gains
  // one for a vote its way and loses two for a contrary vote or a sign of
  // noise, and a step needs TRACK_TALLY net. On a calm link, with no step and
  // no noise for TRACK_CALM periods, one vote asks for a step, and once a step
  // has shown the direction of the drift a correction without a contrary vote
  // counts for that direction too, because corrections come about twice as
  // often as votes. Noise within TRACK_DOUBT frames of such a step takes
  // it back, since the first errors of a noisy link look like a vote. The
  // trend lapses after 64 x 256 frames without a step, long before a drift
  // could carry the sampling point across the eye to the other edge.
  logic       judged;
  logic       noise;
  logic       calm;
  logic       vote_up;
  logic       vote_down;
  logic       agrees;
  logic       opposes;
  logic       tally_full;
  logic       step_up;
  logic       step_down;
  logic       recalling;
  logic       settling;
  logic       stepping;
  logic       rest;
  logic       lowering;
  logic       turning;
  logic       raising;
  logic       guarded;      // the step would leave the tap range, so the lane re-centres
  logic       ageing;

  assign judged     = t.delivering && t.pending;
  assign noise      = t.leading && t.trailing;
  assign vote_up    = t.trailing && !t.leading;
  assign vote_down  = t.leading && !t.trailing;
  assign calm       = entry.age >= TRACK_CALM;
  assign agrees     = entry.lean ? vote_down : vote_up;
  assign opposes    = entry.lean ? vote_up : vote_down;
  assign tally_full = agrees && entry.tally == TRACK_TALLY - 4'd1;
  assign step_up    = (tally_full && !entry.lean)
                   || (calm && (vote_up || (entry.trend && !entry.heading && t.repaired && !t.leading)));
  assign step_down  = (tally_full && entry.lean)
                   || (calm && (vote_down || (entry.trend && entry.heading && t.repaired && !t.trailing)));

  // The rules are tried in order: a recall, the settling count, a step, and
  // the tally. Each branch is decoded on its own, so that every field is
  // chosen by one multiplexer.
  assign recalling  = entry.recall && t.idle;
  assign settling   = !recalling && entry.settle != 3'd0;
  assign stepping   = !recalling && entry.settle == 3'd0 && t.idle && (step_up || step_down);
  assign rest       = !recalling && entry.settle == 3'd0 && !stepping;
  assign lowering   = rest && (noise || (opposes && entry.tally != 4'd0));
  assign turning    = rest && !noise && opposes && entry.tally == 4'd0;
  assign raising    = rest && agrees && entry.tally != TRACK_TALLY - 4'd1;
  assign guarded    = step_down ? t.low : t.high;
  assign ageing     = t.period && entry.age != 6'd63;

  always_comb begin
    entry_next = entry;
    if (judged) begin
      entry_next.doubt   = stepping ? ((!guarded && calm && !tally_full) ? TRACK_DOUBT : 5'd0)
                         : (noise || entry.doubt == 5'd0) ? 5'd0 : entry.doubt - 5'd1;
      entry_next.recall  = !recalling && (entry.recall || (noise && entry.doubt != 5'd0));
      entry_next.tally   = stepping ? 4'd0
                         : lowering ? ((entry.tally > 4'd2) ? entry.tally - 4'd2 : 4'd0)
                         : turning  ? 4'd1
                         : raising  ? entry.tally + 4'd1
                         : entry.tally;
      entry_next.lean    = turning ? !entry.lean : entry.lean;
      entry_next.trend   = stepping || (entry.trend && !noise && !(t.period && entry.age == 6'd63));
      entry_next.age     = (stepping || noise) ? 6'd0 : ageing ? entry.age + 6'd1 : entry.age;
      entry_next.settle  = (recalling || stepping) ? TRACK_SETTLE : settling ? entry.settle - 3'd1 : entry.settle;
      entry_next.heading = recalling ? !entry.heading : stepping ? step_down : entry.heading;
    end

    // a lane that does not deliver starts from a clear entry
    if (!t.delivering) entry_next = '0;
  end

  // A recall steps back against the heading. At either end of the tap range
  // a step re-centres instead, down meaning from the top.
  assign step     = judged && (recalling || (stepping && !guarded));
  assign recentre = judged && stepping && guarded;
  assign down     = judged && (recalling ? !entry.heading : stepping && (step_down ? !t.low : t.high));

  always_comb begin
    t_next            = t;
    t_next.entry      = entry_read;
    t_next.visit      = t.visit + 4'd1;
    t_next.delivering = visited[UP_DELIVERING];
    t_next.pending    = visited[UP_PENDING];
    t_next.leading    = visited[UP_LEADING];
    t_next.trailing   = visited[UP_TRAILING];
    t_next.repaired   = visited[UP_REPAIRED];
    t_next.period     = visited[UP_PERIOD];
    t_next.idle       = visited[UP_IDLE];
    t_next.low        = visited[UP_LOW];
    t_next.high       = visited[UP_HIGH];
    t_next.step       = step;
    t_next.recentre   = recentre;
    t_next.down       = down;
  end

  // COMMANDS TO THE LANES
  // Every lane gets take at its visit, from the pointer alone, and a command
  // two cycles later. Only a delivering lane reads them so, and the engine
  // never serves a delivering lane. A queued lane takes the take pulse for
  // serve and stays put, because toward is low for every lane but the served.
  logic [LANES-1:0] at_visit;
  logic [LANES-1:0] commanded;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      at_visit[k]  = t.visit == 4'(k);
      commanded[k] = t.visit == 4'((k + 2) % LANES);
    end
  end

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      lanes_down[k*ENGINE_DOWN_BITS + DOWN_SERVE]  = (s.serve && s.lane == 4'(k)) || at_visit[k];
      lanes_down[k*ENGINE_DOWN_BITS + DOWN_RELOCK] = (s.relock && s.lane == 4'(k)) || (t.recentre && commanded[k]);
      lanes_down[k*ENGINE_DOWN_BITS + DOWN_TOWARD] = (s.serve && s.lane == 4'(k) && feed.lane_tap != s.goal)
                                                  || (t.step && commanded[k]);
      lanes_down[k*ENGINE_DOWN_BITS + DOWN_BELOW]  = (s.serve && s.lane == 4'(k) && s.goal < feed.lane_tap)
                                                  || (t.down && commanded[k]);
    end
  end

endmodule
