// Packs the IDDRX2F nibbles of one lane into 20-bit words for the elastic FIFO.
module lane_capture (
  input  logic        clk,          // sclk of this side, 120.24 MHz
  input  logic        reset,
  input  logic [3:0]  iddr_q,       // q[0] received first
  input  logic        recentre,     // toggle, core domain
  input  logic        recentre_up,  // core domain, steady before the toggle
  output logic        delay_loadn,
  output logic        wr_en,
  output logic [19:0] wr_word       // bit 19 received first
);

  localparam logic [15:0] RESET_STATE = 16'h0040;   // load inactive

  logic [15:0] state_a, state_b, state_c;
  logic [15:0] voted;
  logic [15:0] next;
  logic [1:0]  position;
  logic [22:0] shift;

  // CONTROL COPIES
  lane_capture_next control (.recentre, .recentre_up, .state(voted), .next);

  tmr_register #(.WIDTH(16), .RESET(RESET_STATE)) copy_a (.clk, .reset, .next, .state_q(state_a));
  tmr_register #(.WIDTH(16), .RESET(RESET_STATE)) copy_b (.clk, .reset, .next, .state_q(state_b));
  tmr_register #(.WIDTH(16), .RESET(RESET_STATE)) copy_c (.clk, .reset, .next, .state_q(state_c));

  vote3 #(.WIDTH(16)) voter (.a(state_a), .b(state_b), .c(state_c), .q(voted));

  assign wr_en       = voted[3];
  assign position    = voted[5:4];
  assign delay_loadn = voted[6];

  // DATA
  // A word ends position samples before the newest one.
  always_ff @(posedge clk) shift <= {shift[18:0], iddr_q[0], iddr_q[1], iddr_q[2], iddr_q[3]};

  always_comb begin
    case (position)
      2'd0:    wr_word = shift[19:0];
      2'd1:    wr_word = shift[20:1];
      2'd2:    wr_word = shift[21:2];
      default: wr_word = shift[22:3];
    endcase
  end

endmodule
