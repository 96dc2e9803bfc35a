// Elink decoder of one lane with its pair's datapath, the other lane of the pair idle.
module decoder_tb_top #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        in_valid,
  input  logic [83:0] in_data,
  input  logic        in_deliver,
  input  logic        in_first,
  input  logic        in_uncorrectable,
  input  logic        lane_lost,
  input  logic [1:0]  mode,
  output logic        step_valid,
  output logic [1:0]  char_slot,
  output logic        frame_tick,
  output logic        slot_restart,
  output logic        lane_realigned,
  output logic        slot_realigned,
  output logic        char_valid,
  output logic [7:0]  char_byte,
  output logic        char_k,
  output logic        char_error,
  output logic        char_rs_bad,
  input  logic        sc_enable,
  output logic        sc_valid,
  output logic [63:0] sc_group,
  output logic [15:0] sc_count
);

  logic [1:0]       dp_load;
  logic [1:0][18:0] dp_bits;
  logic [1:0][1:0]  dp_load_slot;
  logic [1:0]       dp_load_stale;
  logic [1:0]       dp_search;
  logic [1:0]       dp_decode;
  logic [1:0][1:0]  dp_slot;
  logic [1:0]       dp_stale;
  logic [1:0]       dp_decoded;
  logic [1:0]       dp_searched;
  logic             dp_turn;
  logic             dp_aligned;
  logic             dp_comma;
  logic             dp_loss;
  logic [9:0]       dp_character;

  elink_decoder decoder (
    .clk, .reset, .in_valid, .in_data, .in_deliver, .in_first, .in_uncorrectable, .lane_lost,
    .mode, .pair_lane(1'(LANE)), .step_valid, .char_slot, .frame_tick, .slot_restart,
    .lane_realigned, .slot_realigned, .char_valid, .char_byte, .char_k, .char_error,
    .char_rs_bad, .sc_enable, .sc_valid, .sc_group, .sc_count,
    .dp_load(dp_load[LANE]), .dp_bits(dp_bits[LANE]), .dp_load_slot(dp_load_slot[LANE]),
    .dp_load_stale(dp_load_stale[LANE]), .dp_search(dp_search[LANE]),
    .dp_decode(dp_decode[LANE]), .dp_slot(dp_slot[LANE]), .dp_stale(dp_stale[LANE]),
    .dp_decoded(dp_decoded[LANE]), .dp_searched(dp_searched[LANE]), .dp_turn, .dp_aligned,
    .dp_comma, .dp_loss, .dp_character
  );

  // IDLE PARTNER
  assign dp_load[1 - LANE]       = 1'b0;
  assign dp_bits[1 - LANE]       = '0;
  assign dp_load_slot[1 - LANE]  = '0;
  assign dp_load_stale[1 - LANE] = 1'b0;
  assign dp_search[1 - LANE]     = 1'b0;
  assign dp_decode[1 - LANE]     = 1'b0;
  assign dp_slot[1 - LANE]       = '0;
  assign dp_stale[1 - LANE]      = 1'b0;
  assign dp_decoded[1 - LANE]    = 1'b0;
  assign dp_searched[1 - LANE]   = 1'b0;

  elink_datapath datapath (
    .clk, .reset, .dp_load, .dp_bits, .dp_load_slot, .dp_load_stale, .dp_search, .dp_decode,
    .dp_slot, .dp_stale, .dp_decoded, .dp_searched, .dp_turn, .dp_aligned, .dp_comma, .dp_loss,
    .dp_character
  );

endmodule
