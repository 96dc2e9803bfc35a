// One copy of a triplicated state register, loaded from next state computed once.
(* keep_hierarchy *)
module tmr_register #(
  parameter int               WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET = '0
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [WIDTH-1:0] next,
  output logic [WIDTH-1:0] state_q
);

  (* keep *) logic [WIDTH-1:0] state_reg;

  always_ff @(posedge clk)
    if (reset) state_reg <= RESET;
    else       state_reg <= next;

  assign state_q = state_reg;

endmodule
