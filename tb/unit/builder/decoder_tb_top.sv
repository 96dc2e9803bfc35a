// Two elink decoders of a pair on one shared datapath, with the checks of the shared resources.
module decoder_tb_top (
  input  logic             clk,
  input  logic             reset,
  input  logic [1:0]       in_valid,
  input  logic [1:0][83:0] in_data,
  input  logic [1:0]       in_deliver,
  input  logic [1:0]       in_first,
  input  logic [1:0]       in_uncorrectable,
  input  logic [1:0]       lane_lost,
  input  logic [1:0][1:0]  mode,
  input  logic [1:0]       sc_enable,
  output logic [1:0]       step_valid,
  output logic [1:0][1:0]  char_slot,
  output logic [1:0]       frame_tick,
  output logic [1:0]       slot_restart,
  output logic [1:0]       lane_realigned,
  output logic [1:0]       slot_realigned,
  output logic [1:0]       char_valid,
  output logic [1:0][7:0]  char_byte,
  output logic [1:0]       char_k,
  output logic [1:0]       char_error,
  output logic [1:0]       char_rs_bad,
  output logic [1:0]       sc_valid,
  output logic [1:0][63:0] sc_group,
  output logic [1:0][15:0] sc_count,
  output logic             turn,
  output logic [6:0]       shared_fault     // see pair_check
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
  logic             dp_aligned;
  logic             dp_comma;
  logic             dp_loss;
  logic [9:0]       dp_character;

  elink_datapath datapath (
    .clk, .reset, .dp_load, .dp_bits, .dp_load_slot, .dp_load_stale, .dp_search, .dp_decode,
    .dp_slot, .dp_stale, .dp_decoded, .dp_searched, .dp_turn(turn), .dp_aligned, .dp_comma,
    .dp_loss, .dp_character
  );

  for (genvar j = 0; j < 2; j++) begin : lanes
    elink_decoder decoder (
      .clk, .reset, .in_valid(in_valid[j]), .in_data(in_data[j]), .in_deliver(in_deliver[j]),
      .in_first(in_first[j]), .in_uncorrectable(in_uncorrectable[j]), .lane_lost(lane_lost[j]),
      .mode(mode[j]), .pair_lane(1'(j)), .step_valid(step_valid[j]), .char_slot(char_slot[j]),
      .frame_tick(frame_tick[j]), .slot_restart(slot_restart[j]),
      .lane_realigned(lane_realigned[j]), .slot_realigned(slot_realigned[j]),
      .char_valid(char_valid[j]), .char_byte(char_byte[j]), .char_k(char_k[j]),
      .char_error(char_error[j]), .char_rs_bad(char_rs_bad[j]), .sc_enable(sc_enable[j]),
      .sc_valid(sc_valid[j]), .sc_group(sc_group[j]), .sc_count(sc_count[j]),
      .dp_load(dp_load[j]), .dp_bits(dp_bits[j]), .dp_load_slot(dp_load_slot[j]),
      .dp_load_stale(dp_load_stale[j]), .dp_search(dp_search[j]), .dp_decode(dp_decode[j]),
      .dp_slot(dp_slot[j]), .dp_stale(dp_stale[j]), .dp_decoded(dp_decoded[j]),
      .dp_searched(dp_searched[j]), .dp_turn(turn), .dp_aligned, .dp_comma, .dp_loss,
      .dp_character
    );
  end

  pair_check check (
    .load(dp_load), .search(dp_search), .decode(dp_decode), .decoded(dp_decoded),
    .searched(dp_searched), .load_slot(dp_load_slot), .slot(dp_slot), .turn,
    .phase_write(datapath.phase_write), .alignment_write(datapath.alignment_write),
    .write_address(datapath.result_address), .load_address(datapath.load_address),
    .decode_address(datapath.decode_address), .fault(shared_fault)
  );

endmodule
