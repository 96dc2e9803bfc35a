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
  input  logic [7:0]        cmd_dropped,       // carried with the command
  input  logic [7:0]        cmd_first_dropped,
  input  logic [7:0]        cmd_errors,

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
  input  logic [10:0][31:0] counters,          // 0x0005..0x000F, but 0x000B and 0x000C
  input  logic [10:0]       counters_mapped,

  // PERIPHERALS
  // A request stays high with the command held until its done pulse, which
  // accepts the command in the same cycle.
  output logic              monitor_request,   // 0x0100..0x01FF
  input  logic              monitor_done,
  input  logic [31:0]       monitor_read_data,
  input  logic [7:0]        monitor_status,
  output logic              flash_request,     // 0x0200..0x020F
  input  logic              flash_done,
  input  logic [31:0]       flash_read_data,
  input  logic [7:0]        flash_status,
  output logic              lane_read,         // 0x0030..0x004F, read only
  output logic [3:0]        lane_read_index,
  input  logic              lane_read_done,
  input  logic [63:0]       lane_read_data     // last slow-control group of the lane
);

  localparam int STATE_BITS = 202;

  // CONTENTS
  // Power-on reset clears the copies through their own reset, and a core
  // reset empties the reply queue through the next state.
  localparam logic [STATE_BITS-1:0] POWER_ON = {99'd0, FLUSH_TIME_RESET, 87'd0};

  logic [STATE_BITS-1:0] state_a, state_b, state_c, state, state_next;

  tmr_register #(.WIDTH(STATE_BITS), .RESET(POWER_ON)) copy_a (
    .clk, .reset(power_on_reset), .next(state_next), .state_q(state_a)
  );
  tmr_register #(.WIDTH(STATE_BITS), .RESET(POWER_ON)) copy_b (
    .clk, .reset(power_on_reset), .next(state_next), .state_q(state_b)
  );
  tmr_register #(.WIDTH(STATE_BITS), .RESET(POWER_ON)) copy_c (
    .clk, .reset(power_on_reset), .next(state_next), .state_q(state_c)
  );

  vote3 #(.WIDTH(STATE_BITS)) voter (.a(state_a), .b(state_b), .c(state_c), .q(state));

  logic             taken;          // a command was accepted at the last edge
  logic             fresh;          // the head was written at the last edge and is not yet read
  logic             decoded;        // the selects below belong to the held command
  logic [15:0]      error_total, dropped_total;
  logic [31:0]      scratch;
  logic [15:0]      flush_time;
  logic [15:0][3:0] lane_config;    // [3] disable, [2] slow control, [1:0] mode
  logic [1:0]       write_index, read_index;
  logic [2:0]       count;          // replies queued

  assign {taken, fresh, decoded, error_total, dropped_total, scratch, busy_level, flush_time, lane_config, realign,
          write_index, read_index, count} = state;
  assign reply_valid = (count != 3'd0) & ~fresh;

  // COMMAND HANDSHAKE
  // A command is taken no earlier than its second cycle, once its selects
  // have been decoded. cmd_valid is low for at least a cycle between two
  // commands, so decoded never carries over to the next one.
  logic accept, write, reply_taken;
  logic room, monitor_range, flash_range, lane_range;

  assign room = (count != 3'd4) & ~reset;
  assign monitor_range = (cmd_address[15:8] == 8'h01) & ((cmd_opcode == 8'h01) | (cmd_opcode == 8'h02));
  assign flash_range = (cmd_address[15:4] == 12'h020) & ((cmd_opcode == 8'h01) | (cmd_opcode == 8'h02));

  // A group read is answered by the record mux. A write to the range is
  // answered here as read-only.
  assign lane_range = (cmd_address[15:7] == 9'd0) & ((cmd_address[6:4] == 3'd3) | (cmd_address[6:4] == 3'd4))
                      & (cmd_opcode == 8'h01);

  // The handshake reads the ranges from registers, so the address decode is
  // not in the path from the held command through the peripherals' done
  // back to the next state. A registered range is that of the held command
  // whenever decoded is set, because a command is taken only while none is
  // held.
  logic monitor_held, flash_held, lane_held;

  always_ff @(posedge clk) begin
    monitor_held <= monitor_range;
    flash_held <= flash_range;
    lane_held <= lane_range;
  end

`ifndef SYNTHESIS
  always @(posedge clk)
    if (decoded && {monitor_held, flash_held, lane_held} != {monitor_range, flash_range, lane_range})
      $error("registered ranges differ from those of the held command");
`endif

  assign lane_read = cmd_valid & room & decoded & lane_held;
  assign lane_read_index = cmd_address[3:0];
  assign monitor_request = cmd_valid & room & decoded & monitor_held;
  assign flash_request = cmd_valid & room & decoded & flash_held;
  assign cmd_ready = room & decoded & (monitor_held ? monitor_done : (flash_held ? flash_done :
                                                                       (lane_held ? lane_read_done : 1'b1)));
  assign accept = cmd_valid & cmd_ready;
  assign reply_taken = reply_valid & reply_ready;

  // Writes and the link counters are applied in the cycle after the accept,
  // from the command fields, which are still held then. The next command is
  // accepted two cycles later at the earliest, so no read sees the delay, and
  // accept no longer reaches every configuration bit of the three copies.
  assign write = taken & (cmd_opcode == 8'h02);

  // RETURN-LINK COUNTERS
  // A read includes the counts that the read command itself carries.
  logic [15:0] error_sum, dropped_sum;

  assign error_sum = error_total + 16'(cmd_errors);
  assign dropped_sum = dropped_total + 16'(cmd_dropped);

  // NEXT STATE
  logic [1:0] read_index_next;    // also the read address of the reply queue

  always_comb begin
    logic [31:0]      scratch_next, busy_next;
    logic [15:0]      flush_next, realign_next;
    logic [15:0][3:0] config_next;
    logic [1:0]       write_index_next;
    logic [2:0]       count_next;
    logic [15:0]      error_next, dropped_next;
    logic             decoded_next, fresh_next;

    error_next = taken ? error_sum : error_total;
    dropped_next = taken ? dropped_sum : dropped_total;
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
    decoded_next = cmd_valid & ~accept;
    fresh_next = accept & (write_index == read_index_next);
    if (reset) begin
      write_index_next = '0;
      read_index_next = '0;
      count_next = '0;
      decoded_next = 1'b0;
      fresh_next = 1'b0;
    end

    state_next = {accept, fresh_next, decoded_next, error_next, dropped_next, scratch_next, busy_next, flush_next,
                  config_next, realign_next, write_index_next, read_index_next, count_next};
  end

  // LANE CONFIGURATION
  for (genvar lane = 0; lane < 16; lane++) begin : lanes
    assign lane_mode[lane] = lane_config[lane][1:0];
    assign sc_enable[lane] = lane_config[lane][2];
    assign lane_disable[lane] = lane_config[lane][3];
  end

  assign flush_frames = (flush_time < FLUSH_TIME_FLOOR) ? FLUSH_TIME_FLOOR : flush_time;

  // READ SELECTS
  // One line per source, decoded from the held command a cycle ahead, so
  // that the reply data is a plain AND-OR of the sources in the cycle the
  // command is taken. They are data, rebuilt every cycle, and not voted.
  logic [15:0] select_status, select_config;
  logic [10:0] select_counter;
  logic        select_low, select_high;   // bytes 0..3 or 4..7 of the slow-control group
  logic        select_id, select_version, select_scratch, select_flush, select_busy;
  logic        select_errors, select_dropped, select_echo, select_monitor, select_flash;
  logic [1:0]  code;           // own status: 0 done, 1 unmapped, 2 unknown opcode, 3 read-only

  always_ff @(posedge clk) begin
    logic read, mapped, read_only;

    read = (cmd_opcode == 8'h01);
    for (int lane = 0; lane < 16; lane++) begin
      select_status[lane] <= read & (cmd_address == REG_LANE_STATUS + 16'(lane));
      select_config[lane] <= read & (cmd_address == REG_LANE_CONFIG + 16'(lane));
    end
    select_low <= lane_range & ~cmd_address[6];
    select_high <= lane_range & cmd_address[6];
    for (int index = 0; index < 11; index++)
      select_counter[index] <= read & counters_mapped[index] & (cmd_address == 16'h0005 + 16'(index));
    select_id <= read & (cmd_address == REG_ID);
    select_version <= read & (cmd_address == REG_VERSION);
    select_scratch <= read & (cmd_address == REG_SCRATCH);
    select_flush <= read & (cmd_address == REG_FLUSH_TIME);
    select_busy <= read & (cmd_address == REG_BUSY_LEVEL);
    select_errors <= read & (cmd_address == 16'h000B);
    select_dropped <= read & (cmd_address == 16'h000C);
    select_echo <= (cmd_opcode == 8'h02);
    select_monitor <= read & monitor_range;
    select_flash <= read & flash_range;

    mapped = 1'b1;
    read_only = 1'b1;
    case (cmd_address[15:4])
      12'h000:
        case (cmd_address[3:0])
          4'h0, 4'h1, 4'hB, 4'hC: ;
          4'h2, 4'h3, 4'h4: read_only = 1'b0;
          default: mapped = counters_mapped[cmd_address[3:0] - 4'h5];
        endcase
      12'h001: read_only = 1'b0;
      12'h002, 12'h003, 12'h004: ;
      default: mapped = 1'b0;
    endcase

    if (cmd_opcode == 8'h01)
      code <= mapped ? 2'd0 : 2'd1;
    else if (cmd_opcode == 8'h02)
      code <= !mapped ? 2'd1 : (read_only ? 2'd3 : 2'd0);
    else
      code <= 2'd2;
  end

  // REPLY DATA
  logic [31:0]   reply_data;
  logic [7:0]    status;
  logic [383:0]  status_flat;
  logic [63:0]   config_flat;
  logic [351:0]  counters_flat;

  assign status_flat = lane_status;
  assign config_flat = lane_config;
  assign counters_flat = counters;

  always_comb begin
    reply_data = ({32{select_id}} & ID_VALUE) | ({32{select_version}} & VERSION_VALUE)
               | ({32{select_scratch}} & scratch) | ({32{select_flush}} & 32'(flush_time))
               | ({32{select_busy}} & busy_level) | ({32{select_errors}} & 32'(error_sum))
               | ({32{select_dropped}} & 32'(dropped_sum)) | ({32{select_echo}} & cmd_data)
               | ({32{select_monitor}} & monitor_read_data) | ({32{select_flash}} & flash_read_data)
               | ({32{select_low}} & lane_read_data[31:0]) | ({32{select_high}} & lane_read_data[63:32]);
    for (int lane = 0; lane < 16; lane++)
      reply_data |= ({32{select_status[lane]}} & 32'(status_flat[24*lane +: 24]))
                   | ({32{select_config[lane]}} & 32'(config_flat[4*lane +: 4]));
    for (int index = 0; index < 11; index++)
      reply_data |= {32{select_counter[index]}} & counters_flat[32*index +: 32];
  end

  always_comb
    if (monitor_range)
      status = monitor_status;
    else if (flash_range)
      status = flash_status;
    else
      status = 8'(code);

  // REPLY QUEUE
  // Block RAM read at the next read index, so the head is on reply_record in
  // the cycle it becomes the head. A reply that becomes the head in the edge
  // that writes it is not read in that edge, because a read meeting the
  // write returns undefined data. It is read at the next edge, and fresh
  // holds reply_valid low until then.
  logic         reply_read;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [107:0] reply_word;       // bits 107:96 padding
  /* verilator lint_on UNUSEDSIGNAL */

  assign reply_read = ~(accept & (write_index == read_index_next));

  ebr_simple #(.COLUMNS(6), .ADDRESS_BITS(2)) replies (
    .write_clk(clk), .write_enable(accept), .write_address(write_index),
    .write_data(108'({cmd_errors, cmd_first_dropped, cmd_dropped, reply_data, cmd_address, cmd_opcode,
                      status, cmd_tag})),
    .read_clk(clk), .read_enable(reply_read), .read_address(read_index_next), .read_data(reply_word)
  );

  assign reply_record = {8'd0, reply_word[95:0], 8'd0, RECORD_REPLY, 8'd0};

endmodule
