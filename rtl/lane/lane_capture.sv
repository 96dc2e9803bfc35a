// Packs the IDDRX2F nibbles of one lane into 20-bit words for the elastic FIFO.
module lane_capture (
  input  logic        clk,          // sclk of this side, 120.24 MHz
  input  logic        reset,
  input  logic [3:0]  iddr_q,       // q[0] received first
  input  logic        recentre,     // toggle, core domain
  input  logic        recentre_up,  // core domain, steady before the toggle
  input  logic        slip,         // core domain, no delay load at that toggle
  output logic        delay_loadn,
  output logic        wr_en,
  output logic [19:0] wr_word       // bit 19 received first
);

  localparam logic [17:0] RESET_STATE = 18'h00040;  // load inactive
  localparam logic [1:0]  LOADED      = 2'd2;        // splice stage of lane_capture_next

  logic [17:0] state_a, state_b, state_c;
  logic [17:0] voted;
  logic [17:0] next;
  logic [1:0]  position;
  logic [1:0]  position_next;
  logic [6:0]  shift;
  logic [15:0] older;          // four nibbles, each cut at the position of the cycle after it
  logic [3:0]  newest;
  logic [3:0]  entering;
  logic        splice;         // position steps after this write

  // CONTROL COPIES
  lane_capture_next control (.recentre, .recentre_up, .slip, .state(voted), .next);

  tmr_register #(.WIDTH(18), .RESET(RESET_STATE)) copy_a (.clk, .reset, .next, .state_q(state_a));
  tmr_register #(.WIDTH(18), .RESET(RESET_STATE)) copy_b (.clk, .reset, .next, .state_q(state_b));
  tmr_register #(.WIDTH(18), .RESET(RESET_STATE)) copy_c (.clk, .reset, .next, .state_q(state_c));

  vote3 #(.WIDTH(18)) voter (.a(state_a), .b(state_b), .c(state_c), .q(voted));

  assign wr_en         = voted[3];
  assign position      = voted[5:4];
  assign delay_loadn   = voted[6];

  // The splice is decoded again here from the voted stage and direction
  // (bit 16), because the position from lane_capture_next put six LUT levels
  // in front of the nibble register.
  assign splice        = voted[8:7] == LOADED && wr_en;
  assign position_next = !splice ? position : voted[16] ? position - 2'd1 : position + 2'd1;

  // DATA
  // A word ends position samples before the newest one. Only its newest
  // nibble is selected in the cycle of the write. Each nibble before it was
  // selected in the cycle after it arrived, at the position of the following
  // cycle, so a position change at a write applies to the whole next word.
  always_ff @(posedge clk) shift <= {shift[2:0], iddr_q[0], iddr_q[1], iddr_q[2], iddr_q[3]};

  always_comb begin
    case (position)
      2'd0:    newest = shift[3:0];
      2'd1:    newest = shift[4:1];
      2'd2:    newest = shift[5:2];
      default: newest = shift[6:3];
    endcase
    case (position_next)
      2'd0:    entering = shift[3:0];
      2'd1:    entering = shift[4:1];
      2'd2:    entering = shift[5:2];
      default: entering = shift[6:3];
    endcase
  end

  always_ff @(posedge clk) older <= {older[11:0], entering};

  assign wr_word = {older, newest};

endmodule
