// Device top level: pins, clocks, resets and the fabric.
/* verilator lint_off PINCONNECTEMPTY */
module fla_top (
  input  logic        bc_clk,
  input  logic [15:0] lane,
  input  logic        trigger_in,
  input  logic        return_in,
  output logic [15:0] out_data,
  output logic        out_clock,
  output logic        busy_out,
  output logic        flash_cs_n,
  output logic        flash_mosi,
  input  logic        flash_miso,
  output logic        flash_wp_n,
  output logic        flash_hold_n,
  input  logic        reset_n,
  output logic [3:0]  led
);

  // CLOCKS
  logic       eclk_stop;
  logic       divider_reset;
  logic [2:0] pll_lock;
  logic       bc_activity;
  logic       clk_osc;
  logic       eclk_left;
  logic       sclk_left;
  logic       clk_core;
  logic       clk_trigger;
  logic       eclk_right;
  logic       sclk_right;
  logic       eclk_out;
  logic       sclk_out;

  fla_clocks clocks (
    .bc_clk(bc_clk),
    .eclk_stop(eclk_stop),
    .divider_reset(divider_reset),
    .pll_lock(pll_lock),
    .bc_activity(bc_activity),
    .clk_osc(clk_osc),
    .eclk_left(eclk_left),
    .sclk_left(sclk_left),
    .clk_core(clk_core),
    .clk_trigger(clk_trigger),
    .eclk_right(eclk_right),
    .sclk_right(sclk_right),
    .eclk_out(eclk_out),
    .sclk_out(sclk_out)
  );

  // SUPERVISOR
  logic [2:0] release_capture;
  logic [2:0] release_core;
  logic [2:0] release_output;
  logic [2:0] release_trigger;
  logic       lost_toggle;
  logic       returned_toggle;
  logic       running;
  logic [2:0] powered;

  supervisor supervisor (
    .clk_osc(clk_osc),
    .reset_n(reset_n),
    .bc_activity(bc_activity),
    .pll_lock(pll_lock),
    .eclk_stop(eclk_stop),
    .divider_reset(divider_reset),
    .release_capture(release_capture),
    .release_core(release_core),
    .release_output(release_output),
    .release_trigger(release_trigger),
    .lost_toggle(lost_toggle),
    .returned_toggle(returned_toggle),
    .running(running),
    .powered(powered)
  );

  // DOMAIN RESETS
  // The three copies of each synchroniser go unvoted to a reset_stage beside
  // every unit, so each unit leaves reset one cycle after the synchroniser.
  logic [2:0] rst_left_n;
  logic [2:0] rst_right_n;
  logic [2:0] rst_core_n;
  logic [2:0] rst_out_n;
  logic [2:0] rst_trigger_n;

  reset_sync left_reset (
    .clk(sclk_left),
    .released(release_capture),
    .reset_n(rst_left_n)
  );

  reset_sync right_reset (
    .clk(sclk_right),
    .released(release_capture),
    .reset_n(rst_right_n)
  );

  reset_sync core_reset (
    .clk(clk_core),
    .released(release_core),
    .reset_n(rst_core_n)
  );

  reset_sync out_reset (
    .clk(sclk_out),
    .released(release_output),
    .reset_n(rst_out_n)
  );

  // Configuration registers are cleared only from reset_n until the first
  // start after it, not by the clock-loss resets above. The request lasts
  // until the core clock runs, however short the reset_n pulse.
  logic [2:0] por_core_n;

  reset_sync power_on_reset (
    .clk(clk_core),
    .released(powered),
    .reset_n(por_core_n)
  );

  reset_sync trigger_reset (
    .clk(clk_trigger),
    .released(release_trigger),
    .reset_n(rst_trigger_n)
  );

  // LANE INPUTS
  logic [63:0] lane_q;
  logic [15:0] delay_loadn;
  logic [15:0] delay_move;
  logic [15:0] delay_direction;

  genvar n;

  for (n = 0; n < 16; n++) begin : lane_inputs
    lane_input lane_cell (
      .pin(lane[n]),
      .eclk(n < 8 ? eclk_left : eclk_right),
      .sclk(n < 8 ? sclk_left : sclk_right),
      .gearbox_reset(divider_reset),
      .delay_loadn(delay_loadn[n]),
      .delay_move(delay_move[n]),
      .delay_direction(delay_direction[n]),
      .q(lane_q[4*n +: 4])
    );
  end

  // RETURN INPUT
  logic [3:0] return_q;

  return_input return_cell (
    .pin(return_in),
    .eclk(eclk_out),
    .sclk(sclk_out),
    .gearbox_reset(divider_reset),
    .q(return_q)
  );

  // TRIGGER INPUT
  logic [1:0]   trigger_q;
  logic         trigger_record_valid;
  logic [127:0] trigger_record;
  logic         trigger_record_ready;
  logic [5:0][31:0] trigger_counters;

  trigger_input trigger_cell (
    .pin(trigger_in),
    .clk(clk_trigger),
    .q(trigger_q)
  );

  // The testbench watches these three as the trigger, core and power-on
  // resets. Every other stage of a domain gives the same waveform.
  logic rst_trigger;
  logic rst_core;
  logic por_core;

  reset_stage trigger_stage (.clk(clk_trigger), .reset_n(rst_trigger_n), .reset(rst_trigger));
  reset_stage trigger_core_stage (.clk(clk_core), .reset_n(rst_core_n), .reset(rst_core));
  reset_stage trigger_power_on_stage (.clk(clk_core), .reset_n(por_core_n), .reset(por_core));

  trigger_decoder trigger_decoder (
    .clk_trigger(clk_trigger),
    .rst_trigger(rst_trigger),
    .iddr_q(trigger_q),
    .clk_core(clk_core),
    .rst_core(rst_core),
    .por_core(por_core),
    .record_valid(trigger_record_valid),
    .record(trigger_record),
    .record_ready(trigger_record_ready),
    .counters(trigger_counters)
  );

  // CLOCK EVENTS INTO THE CORE
  logic [1:0] clock_event;

  flag_sync #(.WIDTH(2)) clock_events (
    .clk(clk_core),
    .flag({lost_toggle, returned_toggle}),
    .level(),
    .change(clock_event)
  );

  // FABRIC
  logic [63:0] pair_data;
  logic [3:0]  clock_data;
  logic        busy;
  logic [15:0] lanes_locked;
  logic        flash_sck;

  fla_core core (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .por_core_n(por_core_n),
    .clk_left(sclk_left),
    .rst_left_n(rst_left_n),
    .clk_right(sclk_right),
    .rst_right_n(rst_right_n),
    .clk_out(sclk_out),
    .rst_out_n(rst_out_n),
    .lane_q(lane_q),
    .delay_loadn(delay_loadn),
    .delay_move(delay_move),
    .delay_direction(delay_direction),
    .return_q(return_q),
    .pair_data(pair_data),
    .clock_data(clock_data),
    .trigger_record_valid(trigger_record_valid),
    .trigger_record(trigger_record),
    .trigger_record_ready(trigger_record_ready),
    .trigger_counters(trigger_counters),
    .clock_lost_event(clock_event[1]),
    .clock_returned_event(clock_event[0]),
    .busy(busy),
    .lanes_locked(lanes_locked),
    .flash_sck(flash_sck),
    .flash_cs_n(flash_cs_n),
    .flash_mosi(flash_mosi),
    .flash_miso(flash_miso)
  );

  // OUTPUT PAIRS
  genvar p;

  for (p = 0; p < 16; p++) begin : output_pairs
    output_pair pair_cell (
      .eclk(eclk_out),
      .sclk(sclk_out),
      .gearbox_reset(divider_reset),
      .d(pair_data[4*p +: 4]),
      .pin(out_data[p])
    );
  end

  output_pair clock_cell (
    .eclk(eclk_out),
    .sclk(sclk_out),
    .gearbox_reset(divider_reset),
    .d(clock_data),
    .pin(out_clock)
  );

  // BUSY
  // Busy leaves on the left, so it is moved into the left capture domain and
  // sent through the left edge clock.
  logic busy_left;

  flag_sync #(.WIDTH(1)) busy_sync (
    .clk(sclk_left),
    .flag(busy),
    .level(busy_left),
    .change()
  );

  output_pair busy_cell (
    .eclk(eclk_left),
    .sclk(sclk_left),
    .gearbox_reset(divider_reset),
    .d({4{busy_left}}),
    .pin(busy_out)
  );

  // FLASH
  USRMCLK flash_clock (
    .USRMCLKI(flash_sck),
    .USRMCLKTS(1'b0)
  );

  assign flash_wp_n = 1'b1;
  assign flash_hold_n = 1'b1;

  // LEDS
  assign led[0] = running;
  assign led[1] = &pll_lock;
  assign led[2] = |lanes_locked;
  assign led[3] = busy;

endmodule
