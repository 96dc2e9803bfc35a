// First synchroniser stage of the lane FIFO write pointer, one flop per write copy, and its vote.
(* keep_hierarchy *)
module lane_fifo_crossing (
  input  logic       clk,
  input  logic       reset,
  input  logic [5:0] pointer_a,   // {quiet, gray} of the write copies
  input  logic [5:0] pointer_b,
  input  logic [5:0] pointer_c,
  output logic [5:0] pointer
);

  (* async_reg, keep *) logic [5:0] first_a;
  (* async_reg, keep *) logic [5:0] first_b;
  (* async_reg, keep *) logic [5:0] first_c;

  always_ff @(posedge clk) begin
    if (reset) begin
      first_a <= '0;
      first_b <= '0;
      first_c <= '0;
    end else begin
      first_a <= pointer_a;
      first_b <= pointer_b;
      first_c <= pointer_c;
    end
  end

  vote3 #(.WIDTH(6)) voter (.a(first_a), .b(first_b), .c(first_c), .q(pointer));

endmodule
