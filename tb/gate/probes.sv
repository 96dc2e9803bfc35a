// Scopes that give the netlist the probe names of the top-level bench.
module gate_probe_stages (
  input logic [1:0] stages
);
endmodule

module gate_probe_reset (
  input logic [1:0] state_a,
  input logic [1:0] state_b,
  input logic [1:0] state_c
);
  gate_probe_stages copy_a (.stages(state_a));
  gate_probe_stages copy_b (.stages(state_b));
  gate_probe_stages copy_c (.stages(state_c));
endmodule

module gate_probe_align (
  input logic [6:0] tap
);
endmodule

module gate_probe_capture (
  input logic        wr_en,
  input logic [19:0] wr_word
);
endmodule

module gate_probe_slice (
  input logic [6:0]  tap,
  input logic        wr_en,
  input logic [19:0] wr_word
);
  gate_probe_align align (.tap);
  gate_probe_capture capture (.wr_en, .wr_word);
endmodule

module gate_probe_core (
  input logic             rst_left,
  input logic             rst_right,
  input logic             rst_out,
  input logic             cmd_toggle,
  input logic             cmd_valid,
  input logic [15:0][6:0] taps_a,
  input logic [15:0][6:0] taps_b,
  input logic [15:0][6:0] taps_c,
  input logic [15:0]       wr_en,
  input logic [15:0][19:0] wr_words
);
  for (genvar n = 0; n < 16; n++) begin : lanes
    gate_probe_slice slice (.tap((taps_a[n] & taps_b[n]) | (taps_a[n] & taps_c[n]) | (taps_b[n] & taps_c[n])),
                            .wr_en(wr_en[n]), .wr_word(wr_words[n]));
  end
endmodule
