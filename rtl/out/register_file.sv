// Register file: configuration, status reads and reply records in command order.
module register_file
  import fla_pkg::*;
(
  input  logic              clk,               // core
  input  logic              power_on_reset,
  input  logic              reset,

  // COMMAND
  input  logic              cmd_valid,
  output logic              cmd_ready,
  input  logic [7:0]        cmd_opcode,
  input  logic [7:0]        cmd_tag,
  input  logic [15:0]       cmd_address,
  input  logic [31:0]       cmd_data,

  // REPLY RECORD
  output logic              reply_valid,
  output logic [127:0]      reply_record,      // byte k in bits 8k+7:8k
  input  logic              reply_ready,

  // LANE CONFIGURATION
  output logic [15:0][1:0]  lane_mode,
  output logic [15:0]       sc_enable,
  output logic [15:0]       lane_disable,
  output logic [15:0]       realign,           // one-cycle pulses
  output logic [15:0]       flush_frames,
  output logic [31:0]       busy_level,

  // STATUS
  input  logic [15:0][23:0] lane_status,       // as in the lane status register
  input  logic [15:0][63:0] sc_group           // last slow-control group per lane
);

  localparam int STATE_BITS = 168;

  // CONTENTS
  // Both resets act through the next state, so the copies have none of their own.
  logic [STATE_BITS-1:0] state_a, state_b, state_c, state, state_next;

  tmr_register #(.WIDTH(STATE_BITS)) copy_a (
    .clk, .reset(1'b0), .next(state_next), .state_q(state_a)
  );
  tmr_register #(.WIDTH(STATE_BITS)) copy_b (
    .clk, .reset(1'b0), .next(state_next), .state_q(state_b)
  );
  tmr_register #(.WIDTH(STATE_BITS)) copy_c (
    .clk, .reset(1'b0), .next(state_next), .state_q(state_c)
  );

  vote3 #(.WIDTH(STATE_BITS)) voter (.a(state_a), .b(state_b), .c(state_c), .q(state));

  logic [31:0]      scratch;
  logic [15:0]      flush_time;
  logic [15:0][3:0] lane_config;    // [3] disable, [2] slow control, [1:0] mode
  logic [1:0]       write_index, read_index;
  logic [2:0]       count;          // replies queued
  logic             pending;        // data of the newest reply still to write

  assign {pending, scratch, busy_level, flush_time, lane_config, realign, write_index, read_index,
          count} = state;
  assign reply_valid = (count != 3'd0) & ~(pending & (count == 3'd1));

  // WRITE DECODE
  logic accept, write, reply_taken;

  assign cmd_ready = (count != 3'd4) & ~reset;
  assign accept = cmd_valid & cmd_ready;
  assign reply_taken = reply_valid & reply_ready;
  assign write = accept & (cmd_opcode == 8'h02);

  always_comb begin
    logic [31:0]      scratch_next, busy_next;
    logic [15:0]      flush_next, realign_next;
    logic [15:0][3:0] config_next;
    logic [1:0]       write_index_next, read_index_next;
    logic [2:0]       count_next;

    scratch_next = scratch;
    busy_next = busy_level;
    flush_next = flush_time;
    config_next = lane_config;
    realign_next = '0;

    if (write) begin
      case (cmd_address)
        REG_SCRATCH: scratch_next = cmd_data;
        REG_FLUSH_TIME: flush_next = cmd_data[15:0];
        REG_BUSY_LEVEL: busy_next = cmd_data;
        default: ;
      endcase
      for (int lane = 0; lane < 16; lane++)
        if (cmd_address == REG_LANE_CONFIG + 16'(lane)) begin
          config_next[lane] = cmd_data[3:0];
          realign_next[lane] = cmd_data[4];
        end
    end

    write_index_next = write_index + 2'(accept);
    read_index_next = read_index + 2'(reply_taken);
    count_next = count + 3'(accept) - 3'(reply_taken);
    if (reset) begin
      write_index_next = '0;
      read_index_next = '0;
      count_next = '0;
    end

    if (power_on_reset) begin
      scratch_next = '0;
      busy_next = '0;
      flush_next = FLUSH_TIME_RESET;
      config_next = '0;
      realign_next = '0;
    end

    state_next = {accept & ~reset, scratch_next, busy_next, flush_next, config_next, realign_next,
                  write_index_next, read_index_next, count_next};
  end

  // LANE CONFIGURATION
  for (genvar lane = 0; lane < 16; lane++) begin : lanes
    assign lane_mode[lane] = lane_config[lane][1:0];
    assign sc_enable[lane] = lane_config[lane][2];
    assign lane_disable[lane] = lane_config[lane][3];
  end

  assign flush_frames = (flush_time < FLUSH_TIME_FLOOR) ? FLUSH_TIME_FLOOR : flush_time;

  // READ DECODE
  // Status 0 done, 1 unmapped, 2 unknown opcode, 3 write to a read-only register.
  // The monitor and flash ranges answer unmapped until those units exist.
  logic [7:0]  status;
  logic        read_only, mapped;

  always_comb begin
    mapped = 1'b1;
    read_only = 1'b1;
    case (cmd_address[15:4])
      12'h000: begin
        case (cmd_address[3:0])
          4'h0, 4'h1: ;
          4'h2, 4'h3, 4'h4: read_only = 1'b0;
          default: mapped = 1'b0;
        endcase
      end
      12'h001: read_only = 1'b0;
      12'h002, 12'h003, 12'h004: ;
      default: mapped = 1'b0;
    endcase

    if (cmd_opcode == 8'h01)
      status = mapped ? 8'd0 : 8'd1;
    else if (cmd_opcode == 8'h02)
      status = !mapped ? 8'd1 : (read_only ? 8'd3 : 8'd0);
    else
      status = 8'd2;
  end

  // READ DATA
  // Every readable register is sampled in the cycle the command is taken,
  // into a register of its own that is cleared for any other address, so the
  // reply data is a plain OR one cycle later and no sixteen-way select is
  // built. Write data takes the same path. These registers are data.
  logic              read;
  logic [15:0][23:0] status_taken;
  logic [15:0][31:0] group_low_taken, group_high_taken;
  logic [15:0][3:0]  config_taken;
  logic [31:0]       write_taken, constant_taken, scratch_taken, busy_taken;
  logic [15:0]       flush_taken;
  logic [31:0]       taken_data;

  assign read = (cmd_opcode == 8'h01);

  for (genvar index = 0; index < 16; index++) begin : takes
    always_ff @(posedge clk) begin
      config_taken[index] <= (read && cmd_address == REG_LANE_CONFIG + 16'(index))
                             ? lane_config[index] : '0;
      status_taken[index] <= (read && cmd_address == REG_LANE_STATUS + 16'(index))
                             ? lane_status[index] : '0;
      group_low_taken[index] <= (read && cmd_address == REG_SLOW_CONTROL_LOW + 16'(index))
                                ? sc_group[index][31:0] : '0;
      group_high_taken[index] <= (read && cmd_address == REG_SLOW_CONTROL_HIGH + 16'(index))
                                 ? sc_group[index][63:32] : '0;
    end
  end

  always_ff @(posedge clk) begin
    write_taken <= (cmd_opcode == 8'h02) ? cmd_data : '0;
    constant_taken <= (read && cmd_address == REG_ID) ? ID_VALUE
                      : ((read && cmd_address == REG_VERSION) ? VERSION_VALUE : '0);
    scratch_taken <= (read && cmd_address == REG_SCRATCH) ? scratch : '0;
    flush_taken <= (read && cmd_address == REG_FLUSH_TIME) ? flush_time : '0;
    busy_taken <= (read && cmd_address == REG_BUSY_LEVEL) ? busy_level : '0;
  end

  always_comb begin
    taken_data = write_taken | constant_taken | scratch_taken | 32'(flush_taken) | busy_taken;
    for (int index = 0; index < 16; index++)
      taken_data = taken_data | 32'(config_taken[index]) | 32'(status_taken[index])
                   | group_low_taken[index] | group_high_taken[index];
  end

  // REPLY QUEUE
  // The data field of a reply is written in the cycle after the rest, and
  // the reply is offered only from then on.
  logic [39:0] reply_head [4];    // address, opcode, status, tag
  logic [31:0] reply_data [4];

  always_ff @(posedge clk) begin
    if (accept)
      reply_head[write_index] <= {cmd_address, cmd_opcode, status, cmd_tag};
    if (pending)
      reply_data[write_index - 2'd1] <= taken_data;
  end

  assign reply_record = {32'd0, reply_data[read_index], reply_head[read_index], 8'd0, RECORD_REPLY,
                         8'd0};

endmodule
