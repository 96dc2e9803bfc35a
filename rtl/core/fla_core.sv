// Fabric of the aggregator: sixteen lane slices, merge, FIFOs, records, registers and the link.
module fla_core
  import fla_pkg::*;
  import lane_pkg::ENGINE_UP_BITS;
  import lane_pkg::ENGINE_DOWN_BITS;
(
  // Each reset comes as its three synchroniser copies, low in reset
  input  logic         clk_core,
  input  logic [2:0]   rst_core_n,
  input  logic [2:0]   por_core_n,        // power-on class reset, core domain
  input  logic         clk_left,
  input  logic [2:0]   rst_left_n,
  input  logic         clk_right,
  input  logic [2:0]   rst_right_n,
  input  logic         clk_out,
  input  logic [2:0]   rst_out_n,

  // LANE PINS
  input  logic [63:0]  lane_q,
  output logic [15:0]  delay_loadn,
  output logic [15:0]  delay_move,
  output logic [15:0]  delay_direction,

  // RETURN AND OUTPUT LINK
  input  logic [3:0]   return_q,
  output logic [63:0]  pair_data,
  output logic [3:0]   clock_data,

  // TRIGGER RECORDS, CORE DOMAIN
  input  logic         trigger_record_valid,
  input  logic [127:0] trigger_record,
  output logic         trigger_record_ready,
  input  logic [5:0][31:0] trigger_counters,   // registers 0x0005..0x000A

  // SUPERVISOR EVENTS, CORE DOMAIN
  input  logic         clock_lost_event,
  input  logic         clock_returned_event,

  output logic         busy,
  output logic [15:0]  lanes_locked,
  output logic         flash_sck,
  output logic         flash_cs_n,
  output logic         flash_mosi,
  input  logic         flash_miso
);

  // CONFIGURATION
  logic [15:0][1:0]  lane_mode;
  logic [15:0]       sc_enable;
  logic [15:0]       lane_disable;
  logic [15:0]       realign;
  logic [15:0]       flush_frames;
  logic [31:0]       busy_level;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0][31:0] lane_status;         // bits 31:24 are zero
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0][23:0] lane_status_short;

  // FLUSH LIMIT
  // Registered once for every builder, as limit - 1, so the flush test after
  // the context decoder is a single compare. The register is triplicated
  // because one upset would flush open blocks early in every lane.
  logic [15:0] flush_limit_less_one, flush_limit_next;
  logic [15:0] flush_limit_a, flush_limit_b, flush_limit_c;

  assign flush_limit_next = ((flush_frames < FLUSH_TIME_FLOOR) ? FLUSH_TIME_FLOOR : flush_frames)
                            - 16'd1;

  tmr_register #(.WIDTH(16)) flush_copy_a (.clk(clk_core), .reset(1'b0), .next(flush_limit_next),
                                           .state_q(flush_limit_a));
  tmr_register #(.WIDTH(16)) flush_copy_b (.clk(clk_core), .reset(1'b0), .next(flush_limit_next),
                                           .state_q(flush_limit_b));
  tmr_register #(.WIDTH(16)) flush_copy_c (.clk(clk_core), .reset(1'b0), .next(flush_limit_next),
                                           .state_q(flush_limit_c));

  vote3 #(.WIDTH(16)) flush_voter (.a(flush_limit_a), .b(flush_limit_b), .c(flush_limit_c),
                                   .q(flush_limit_less_one));

  // LANE SLICES
  localparam int ELINK_POINTER_BITS = LANES * SLOTS * 3;

  logic [15:0]                         lane_record_valid;
  logic [15:0][127:0]                  lane_record;
  logic [15:0][63:0]                   lane_record_group;
  logic [15:0]                         lane_record_load;
  logic [15:0]                         lane_record_hold;
  logic [15:0]                         lane_record_peek;
  logic [ELINK_POINTER_BITS-1:0]       wr_ptr_a, wr_ptr_b, wr_ptr_c;
  logic [ELINK_POINTER_BITS-1:0]       rd_ptr_a, rd_ptr_b, rd_ptr_c;
  logic [15:0]                         b_en;
  logic [10:0]                         b_addr;
  logic [16*72-1:0]                    b_rdata;
  logic [16*ENGINE_UP_BITS-1:0]        engine_up;
  logic [16*ENGINE_DOWN_BITS-1:0]      engine_down;
  logic [15:0][monitors_pkg::EVENT_BITS-1:0] lane_events;
  logic [15:0]                         buffer_corrected;
  logic [15:0]                         buffer_uncorrectable;
  logic [15:0]                         dp_load;
  logic [15:0][18:0]                   dp_bits;
  logic [15:0][1:0]                    dp_load_slot;
  logic [15:0]                         dp_load_stale;
  logic [15:0]                         dp_search;
  logic [15:0]                         dp_decode;
  logic [15:0][1:0]                    dp_slot;
  logic [15:0]                         dp_stale;
  logic [15:0]                         dp_decoded;
  logic [15:0]                         dp_searched;
  logic [7:0]                          dp_turn;
  logic [7:0]                          dp_aligned;
  logic [7:0]                          dp_comma;
  logic [7:0]                          dp_loss;
  logic [7:0][9:0]                     dp_character;

  logic [15:0] lane_rst_capture;
  logic [15:0] lane_rst_core;

  genvar n;

  for (n = 0; n < LANES; n++) begin : lanes
    reset_stage capture_stage (.clk(n < 8 ? clk_left : clk_right), .reset_n(n < 8 ? rst_left_n : rst_right_n),
                               .reset(lane_rst_capture[n]));
    reset_stage core_stage (.clk(clk_core), .reset_n(rst_core_n), .reset(lane_rst_core[n]));

    lane_slice slice (
      .clk_capture(n < 8 ? clk_left : clk_right),
      .rst_capture(lane_rst_capture[n]),
      .iddr_q(lane_q[4*n +: 4]),
      .delay_loadn(delay_loadn[n]),
      .delay_move(delay_move[n]),
      .delay_direction(delay_direction[n]),
      .clk_core,
      .rst_core(lane_rst_core[n]),
      .mode(lane_mode[n]),
      .sc_enable(sc_enable[n]),
      .lane_disable(lane_disable[n]),
      .realign(realign[n]),
      .flush_limit_less_one,
      .lane_index(4'(n)),
      .status(lane_status[n]),
      .events(lane_events[n]),
      .ecc_corrected(buffer_corrected[n]),
      .ecc_uncorrectable(buffer_uncorrectable[n]),
      .record_valid(lane_record_valid[n]),
      .record(lane_record[n]),
      .record_group(lane_record_group[n]),
      .record_load(lane_record_load[n]),
      .record_hold(lane_record_hold[n]),
      .record_peek(lane_record_peek[n]),
      .engine_up(engine_up[n*ENGINE_UP_BITS +: ENGINE_UP_BITS]),
      .engine_down(engine_down[n*ENGINE_DOWN_BITS +: ENGINE_DOWN_BITS]),
      .wr_ptr_a(wr_ptr_a[n*12 +: 12]),
      .wr_ptr_b(wr_ptr_b[n*12 +: 12]),
      .wr_ptr_c(wr_ptr_c[n*12 +: 12]),
      .rd_ptr_a(rd_ptr_a[n*12 +: 12]),
      .rd_ptr_b(rd_ptr_b[n*12 +: 12]),
      .rd_ptr_c(rd_ptr_c[n*12 +: 12]),
      .b_en(b_en[n]),
      .b_addr,
      .b_rdata(b_rdata[n*72 +: 72]),
      .dp_load(dp_load[n]),
      .dp_bits(dp_bits[n]),
      .dp_load_slot(dp_load_slot[n]),
      .dp_load_stale(dp_load_stale[n]),
      .dp_search(dp_search[n]),
      .dp_decode(dp_decode[n]),
      .dp_slot(dp_slot[n]),
      .dp_stale(dp_stale[n]),
      .dp_decoded(dp_decoded[n]),
      .dp_searched(dp_searched[n]),
      .dp_turn(dp_turn[n / 2]),
      .dp_aligned(dp_aligned[n / 2]),
      .dp_comma(dp_comma[n / 2]),
      .dp_loss(dp_loss[n / 2]),
      .dp_character(dp_character[n / 2])
    );

    assign lanes_locked[n] = lane_status[n][0];

    // Status reads take a copy a cycle old, so the aligner's offset adder is
    // not in the path across the die into the reply data.
    always_ff @(posedge clk_core)
      lane_status_short[n] <= lane_status[n][23:0];
  end

  // ELINK DATAPATHS
  // Lanes 2k and 2k + 1 decode their elinks in one datapath, each in the
  // cycles of its own parity.
  genvar k;

  for (k = 0; k < LANES / 2; k++) begin : elink_pairs
    logic rst_pair;

    reset_stage core_stage (.clk(clk_core), .reset_n(rst_core_n), .reset(rst_pair));

    elink_datapath datapath (
      .clk(clk_core),
      .reset(rst_pair),
      .dp_load(dp_load[2*k +: 2]),
      .dp_bits(dp_bits[2*k +: 2]),
      .dp_load_slot(dp_load_slot[2*k +: 2]),
      .dp_load_stale(dp_load_stale[2*k +: 2]),
      .dp_search(dp_search[2*k +: 2]),
      .dp_decode(dp_decode[2*k +: 2]),
      .dp_slot(dp_slot[2*k +: 2]),
      .dp_stale(dp_stale[2*k +: 2]),
      .dp_decoded(dp_decoded[2*k +: 2]),
      .dp_searched(dp_searched[2*k +: 2]),
      .dp_turn(dp_turn[k]),
      .dp_aligned(dp_aligned[k]),
      .dp_comma(dp_comma[k]),
      .dp_loss(dp_loss[k]),
      .dp_character(dp_character[k])
    );
  end

  // ALIGNMENT ENGINE
  logic rst_engine;

  reset_stage engine_stage (.clk(clk_core), .reset_n(rst_core_n), .reset(rst_engine));

  align_engine engine (
    .clk(clk_core),
    .reset(rst_engine),
    .lanes_up(engine_up),
    .lanes_down(engine_down)
  );

  // MERGE
  logic        of_block_space;
  logic        of_flushing;
  logic        of_grant;
  logic        of_wr_en;
  logic [71:0] of_wr_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] merge_idle_cycles;         // read by the testbench
  logic [31:0] merge_blocks;
  logic        reading_valid;             // for the lane scrubbers
  logic [3:0]  reading_lane;
  logic [1:0]  reading_slot;
  logic [1:0]  reading_block;
  /* verilator lint_on UNUSEDSIGNAL */

  logic rst_merge;

  reset_stage merge_stage (.clk(clk_core), .reset_n(rst_core_n), .reset(rst_merge));

  merge merge (
    .clk(clk_core),
    .rst(rst_merge),
    .wr_ptr_a,
    .wr_ptr_b,
    .wr_ptr_c,
    .rd_ptr_a,
    .rd_ptr_b,
    .rd_ptr_c,
    .b_en,
    .b_addr,
    .b_rdata,
    .of_block_space,
    .of_flush(of_flushing),
    .of_grant,
    .of_wr_en,
    .of_wr_data,
    .idle_cycles(merge_idle_cycles),
    .blocks_merged(merge_blocks),
    .reading_valid,
    .reading_lane,
    .reading_slot,
    .reading_block
  );

  // OUTPUT FIFO
  logic        flushed_valid;
  logic [15:0] flushed_blocks;
  logic        flushed_ready;
  logic        of_rd_en;
  logic [71:0] of_rd_data;
  logic        of_block_ready;
  logic        of_scrub_corrected;
  logic        rf_scrub_corrected;
  logic        rst_output_fifo_write;
  logic        rst_output_fifo_read;

  reset_stage output_fifo_write_stage (.clk(clk_core), .reset_n(rst_core_n), .reset(rst_output_fifo_write));
  reset_stage output_fifo_read_stage (.clk(clk_out), .reset_n(rst_out_n), .reset(rst_output_fifo_read));

  output_fifo output_fifo (
    .wr_clk(clk_core),
    .wr_reset(rst_output_fifo_write),
    .grant(of_grant),
    .wr_en(of_wr_en),
    .wr_data(of_wr_data),
    .block_space(of_block_space),
    .flushing(of_flushing),
    .flushed_valid,
    .flushed_blocks,
    .flushed_ready,
    .rd_clk(clk_out),
    .rd_reset(rst_output_fifo_read),
    .rd_en(of_rd_en),
    .rd_data(of_rd_data),
    .block_ready(of_block_ready),
    .scrub_corrected(of_scrub_corrected)
  );

  // CORE EVENTS
  logic         event_valid;
  logic [127:0] event_record;
  logic         event_ready;

  // Clock events arrive around a core reset, so only power-on clears them.
  logic por_events;

  reset_stage events_stage (.clk(clk_core), .reset_n(por_core_n), .reset(por_events));

  core_events core_events (
    .clk(clk_core),
    .reset(por_events),
    .clock_lost(clock_lost_event),
    .clock_returned(clock_returned_event),
    .flushed_valid,
    .flushed_blocks,
    .flushed_ready,
    .record_valid(event_valid),
    .record(event_record),
    .record_ready(event_ready)
  );

  // REGISTERS
  logic         cmd_valid;
  logic [7:0]   cmd_opcode;
  logic [7:0]   cmd_tag;
  logic [15:0]  cmd_address;
  logic [31:0]  cmd_data;
  logic [7:0]   cmd_dropped;
  logic [7:0]   cmd_first_dropped;
  logic [7:0]   cmd_errors;
  logic         cmd_ready;
  logic         reply_valid;
  logic [127:0] reply_record;
  logic         reply_ready;

  // PERIPHERALS
  logic        monitor_request;
  logic        monitor_done;
  logic [31:0] monitor_read_data;
  logic [7:0]  monitor_status;
  logic        flash_request, flash_done;
  logic [31:0] flash_read_data;
  logic [7:0]  flash_status;
  logic        lane_read, lane_read_done;
  logic [3:0]  lane_read_index;
  logic [63:0] lane_read_data;

  logic        rst_registers;
  logic        por_registers;

  reset_stage registers_stage (.clk(clk_core), .reset_n(rst_core_n), .reset(rst_registers));
  reset_stage registers_power_on_stage (.clk(clk_core), .reset_n(por_core_n), .reset(por_registers));

  register_file registers (
    .clk(clk_core),
    .power_on_reset(por_registers),
    .reset(rst_registers),
    .cmd_valid,
    .cmd_ready,
    .cmd_opcode,
    .cmd_tag,
    .cmd_address,
    .cmd_data,
    .cmd_dropped,
    .cmd_first_dropped,
    .cmd_errors,
    .reply_valid,
    .reply_record,
    .reply_ready,
    .lane_mode,
    .sc_enable,
    .lane_disable,
    .realign,
    .flush_frames,
    .busy_level,
    .lane_status(lane_status_short),
    .counters({160'd0, trigger_counters}),
    .counters_mapped(11'b000_0011_1111),
    .monitor_request,
    .monitor_done,
    .monitor_read_data,
    .monitor_status,
    .flash_request,
    .flash_done,
    .flash_read_data,
    .flash_status,
    .lane_read,
    .lane_read_index,
    .lane_read_done,
    .lane_read_data
  );

  // FLASH
  logic rst_flash;

  reset_stage flash_stage (.clk(clk_core), .reset_n(rst_core_n), .reset(rst_flash));

  flash_master flash (
    .clk(clk_core),
    .reset(rst_flash),
    .request(flash_request),
    .opcode(cmd_opcode),
    .address(cmd_address[3:0]),
    .write_data(cmd_data),
    .done(flash_done),
    .read_data(flash_read_data),
    .reply_status(flash_status),
    .flash_sck,
    .flash_cs_n,
    .flash_mosi,
    .flash_miso
  );

  // MONITORS
  // The upset pulses of the FIFOs, the transmitter and the voter groups of
  // the other units are not brought out yet and count nothing.
  logic por_monitors;

  reset_stage monitors_stage (.clk(clk_core), .reset_n(por_core_n), .reset(por_monitors));

  monitors monitors (
    .clk(clk_core),
    .power_on_reset(por_monitors),
    .lane_events,
    .buffer_corrected,
    .buffer_uncorrectable,
    .upset_events({9'd0, rf_scrub_corrected, of_scrub_corrected}),
    .request(monitor_request),
    .opcode(cmd_opcode),
    .address(cmd_address[7:0]),
    .done(monitor_done),
    .read_data(monitor_read_data),
    .status(monitor_status)
  );

  // RECORDS
  // Lanes first, then replies, core events and trigger records.
  logic [2:0]        source_valid;
  logic [2:0][127:0] source_record;
  logic [2:0]        source_ready;
  logic              rf_wr_en;
  logic [71:0]       rf_wr_data;
  logic              rf_record_space;

  assign source_valid = {trigger_record_valid, event_valid, reply_valid};
  assign source_record = {trigger_record, event_record, reply_record};
  assign {trigger_record_ready, event_ready, reply_ready} = source_ready;

  logic rst_record_mux;

  reset_stage record_mux_stage (.clk(clk_core), .reset_n(rst_core_n), .reset(rst_record_mux));

  record_mux #(.LANES(LANES), .SOURCES(3)) record_mux (
    .clk(clk_core),
    .reset(rst_record_mux),
    .lane_valid(lane_record_valid),
    .lane_record,
    .lane_group(lane_record_group),
    .lane_load(lane_record_load),
    .lane_hold(lane_record_hold),
    .lane_peek(lane_record_peek),
    .source_valid,
    .source_record,
    .source_ready,
    .lane_read,
    .lane_read_index,
    .lane_read_done,
    .lane_read_data,
    .wr_en(rf_wr_en),
    .wr_data(rf_wr_data),
    .record_space(rf_record_space)
  );

  logic        rf_rd_en;
  logic [71:0] rf_rd_data;
  logic        rf_record_ready;
  logic        rst_record_fifo_write;
  logic        rst_record_fifo_read;

  reset_stage record_fifo_write_stage (.clk(clk_core), .reset_n(rst_core_n), .reset(rst_record_fifo_write));
  reset_stage record_fifo_read_stage (.clk(clk_out), .reset_n(rst_out_n), .reset(rst_record_fifo_read));

  record_fifo record_fifo (
    .wr_clk(clk_core),
    .wr_reset(rst_record_fifo_write),
    .wr_en(rf_wr_en),
    .wr_data(rf_wr_data),
    .record_space(rf_record_space),
    .rd_clk(clk_out),
    .rd_reset(rst_record_fifo_read),
    .rd_en(rf_rd_en),
    .rd_data(rf_rd_data),
    .record_ready(rf_record_ready),
    .scrub_corrected(rf_scrub_corrected)
  );

  // RETURN LINK
  logic        xoff;
  logic        cmd_toggle;
  logic        cmd_present;
  logic [7:0]  held_opcode;
  logic [7:0]  held_tag;
  logic [15:0] held_address;
  logic [31:0] held_data;
  logic [7:0]  held_dropped;
  logic [7:0]  held_first_dropped;
  logic [7:0]  held_errors;
  logic        cmd_acknowledge;
  logic        rst_return;
  logic        rst_command;

  reset_stage return_stage (.clk(clk_out), .reset_n(rst_out_n), .reset(rst_return));
  reset_stage command_stage (.clk(clk_core), .reset_n(rst_core_n), .reset(rst_command));

  return_receiver return_receiver (
    .clk(clk_out),
    .reset(rst_return),
    .iddr_q(return_q),
    .xoff,
    .cmd_toggle,
    .cmd_present,
    .cmd_opcode(held_opcode),
    .cmd_tag(held_tag),
    .cmd_address(held_address),
    .cmd_data(held_data),
    .cmd_dropped(held_dropped),
    .cmd_first_dropped(held_first_dropped),
    .cmd_errors(held_errors),
    .cmd_acknowledge
  );

  command_receiver command_receiver (
    .clk(clk_core),
    .reset(rst_command),
    .cmd_toggle,
    .cmd_present,
    .held_opcode,
    .held_tag,
    .held_address,
    .held_data,
    .held_dropped,
    .held_first_dropped,
    .held_errors,
    .cmd_acknowledge,
    .cmd_valid,
    .cmd_ready,
    .cmd_opcode,
    .cmd_tag,
    .cmd_address,
    .cmd_data,
    .cmd_dropped,
    .cmd_first_dropped,
    .cmd_errors
  );

  // TRANSMITTER
  logic [15:0][3:0] pairs;
  /* verilator lint_off UNUSEDSIGNAL */
  logic             tx_corrected;         // monitor counters come later
  logic             tx_uncorrectable;
  /* verilator lint_on UNUSEDSIGNAL */
  logic             rst_transmitter;

  reset_stage transmitter_stage (.clk(clk_out), .reset_n(rst_out_n), .reset(rst_transmitter));

  transmitter transmitter (
    .clk(clk_out),
    .reset(rst_transmitter),
    .xoff,
    .of_rd_en,
    .of_rd_data,
    .of_block_ready,
    .rf_rd_en,
    .rf_rd_data,
    .rf_record_ready,
    .pair_data(pairs),
    .clock_data,
    .corrected(tx_corrected),
    .uncorrectable(tx_uncorrectable)
  );

  assign pair_data = pairs;

  // WATCHED RESETS
  // The testbench watches one stage of each domain here. Every stage of a
  // domain gives the same waveform.
  /* verilator lint_off UNUSEDSIGNAL */
  logic rst_left;
  logic rst_right;
  logic rst_out;
  /* verilator lint_on UNUSEDSIGNAL */

  assign rst_left = lane_rst_capture[0];
  assign rst_right = lane_rst_capture[8];
  assign rst_out = rst_transmitter;

  // NOT BUILT YET
  // The busy output follows in the next step and is held low.
  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_inputs;
  assign unused_inputs = ^busy_level;
  /* verilator lint_on UNUSEDSIGNAL */
  assign busy = 1'b0;

endmodule
