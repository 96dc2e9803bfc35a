// Two-stage synchroniser of the lane FIFO write pointer, one per write copy, and its vote.
(* keep_hierarchy *)
module lane_fifo_crossing (
  input  logic       clk,
  input  logic       reset,
  input  logic [5:0] pointer_a,   // {quiet, gray} of the write copies
  input  logic [5:0] pointer_b,
  input  logic [5:0] pointer_c,
  output logic [5:0] pointer      // voted {quiet, gray}
);

  (* async_reg, keep *) logic [5:0] first_a;
  (* async_reg, keep *) logic [5:0] first_b;
  (* async_reg, keep *) logic [5:0] first_c;
  (* async_reg, keep *) logic [5:0] second_a;
  (* async_reg, keep *) logic [5:0] second_b;
  (* async_reg, keep *) logic [5:0] second_c;

  always_ff @(posedge clk) begin
    if (reset) begin
      first_a  <= '0;
      first_b  <= '0;
      first_c  <= '0;
      second_a <= '0;
      second_b <= '0;
      second_c <= '0;
    end else begin
      first_a  <= pointer_a;
      first_b  <= pointer_b;
      first_c  <= pointer_c;
      second_a <= first_a;
      second_b <= first_b;
      second_c <= first_c;
    end
  end

  // The vote is taken in Gray code, so one copy in error cannot move the
  // count by more than the step the other two may disagree on.
  vote3 #(.WIDTH(6)) voter (.a(second_a), .b(second_b), .c(second_c), .q(pointer));

endmodule
