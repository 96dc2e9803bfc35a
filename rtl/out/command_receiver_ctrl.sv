// Command toggle edge detect and hold flag, one copy of three.
(* keep_hierarchy *)
module command_receiver_ctrl
  import fla_pkg::vote3_bit;
(
  input  logic       clk,
  input  logic       reset,
  input  logic [2:0] toggle,         // one synchroniser per copy
  input  logic [2:0] present,
  input  logic       cmd_ready,

  input  logic [1:0] state_a,
  input  logic [1:0] state_b,
  input  logic [1:0] state_c,
  output logic [1:0] state_q,

  output logic       take            // capture the held fields this cycle
);

  // STATE
  logic [1:0] state;
  logic       last_toggle, holding;

  vote3 #(.WIDTH(2)) voter (.a(state_a), .b(state_b), .c(state_c), .q(state));

  assign {last_toggle, holding} = state;

  // EDGE
  // cmd_present is low while the output domain is in reset. A toggle change
  // seen then is consumed without a command, which discards a command still
  // waiting there and acknowledges it to the restarted receiver. A command
  // edge waits while one is held, and also through a core reset, so that a
  // command arriving in the reset is taken in its first cycle after. The
  // reset still follows the toggle while cmd_present is low, which sets
  // last_toggle at power-on.
  logic toggle_seen, present_seen, edge_seen, consume;

  assign toggle_seen = vote3_bit(toggle[0], toggle[1], toggle[2]);
  assign present_seen = vote3_bit(present[0], present[1], present[2]);
  assign edge_seen = toggle_seen ^ last_toggle;
  assign take = edge_seen & present_seen & ~holding & ~reset;
  assign consume = take | (~present_seen & (reset | edge_seen));

  // NEXT STATE
  logic last_toggle_next, holding_next;

  assign last_toggle_next = consume ? toggle_seen : last_toggle;
  assign holding_next = ~reset & ((holding & ~cmd_ready) | take);

  (* keep *) logic [1:0] state_register;

  always_ff @(posedge clk)
    state_register <= {last_toggle_next, holding_next};

  assign state_q = state_register;

endmodule
