// Use of the shared elink datapath by the two lanes of a pair, one fault bit per rule.
module pair_check (
  input  logic [1:0]      load,
  input  logic [1:0]      search,
  input  logic [1:0]      decode,
  input  logic [1:0]      decoded,
  input  logic [1:0]      searched,
  input  logic [1:0][1:0] load_slot,
  input  logic [1:0][1:0] slot,
  input  logic            turn,
  input  logic            phase_write,      // memory ports of the datapath
  input  logic            alignment_write,
  input  logic [2:0]      write_address,
  input  logic [2:0]      load_address,
  input  logic [2:0]      decode_address,
  output logic [6:0]      fault
);

  // Results write the memories, the searched ones both of them.
  logic [1:0] writes;

  assign writes = decoded | searched;

  always_comb begin
    fault    = '0;
    fault[0] = &load;
    fault[1] = &search;
    fault[2] = &decode;
    fault[3] = &writes;
    for (int w = 0; w < 2; w++)
      for (int r = 0; r < 2; r++) begin
        if (searched[w] && load[r] && {1'(w), slot[w]} == {1'(r), load_slot[r]})
          fault[4] = 1'b1;
        if (writes[w] && decode[r] && {1'(w), slot[w]} == {1'(r), slot[r]})
          fault[4] = 1'b1;
      end
    if ((phase_write && write_address == load_address)
        || (alignment_write && write_address == decode_address))
      fault[4] = 1'b1;
    // Lane j loads and decodes while turn differs from j, and searches and
    // takes its results while turn equals j.
    for (int j = 0; j < 2; j++)
      if (((load[j] || decode[j]) && turn == 1'(j))
          || ((search[j] || writes[j]) && turn != 1'(j)))
        fault[5] = 1'b1;
    // A memory write is the result of one lane, in that lane's entries.
    if ((phase_write && !(|searched)) || (alignment_write && !(|writes)))
      fault[6] = 1'b1;
    for (int w = 0; w < 2; w++)
      if ((phase_write || alignment_write) && writes[w]
          && write_address != {1'(w), slot[w]})
        fault[6] = 1'b1;
    for (int w = 0; w < 2; w++)
      if ((searched[w] && !phase_write) || (writes[w] && !alignment_write))
        fault[6] = 1'b1;
  end

endmodule
