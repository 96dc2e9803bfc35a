// Dual-clock FIFO testbench: random stalls, one-sided resets and flush counts.
`timescale 1fs/1fs
module tb_fifo #(
  parameter int BLOCK = 1,        // 1: output_fifo, 0: record_fifo
  parameter int SEED = 1
);

  localparam int UNIT = BLOCK ? 128 : 2;
  localparam int DEPTH = BLOCK ? 2048 : 1024;
  localparam realtime SCRUB_LIMIT = 10.0e12;   // every word visited within 10 ms
  localparam realtime WRITE_HALF = 6930555.0;  // 72.144 MHz
  localparam realtime READ_HALF = 4990020.0;   // 100.2 MHz

  logic wr_clk = 1'b0, rd_clk = 1'b0;
  logic wr_reset = 1'b1, rd_reset = 1'b1;
  bit   wr_reset_request = 1'b1, rd_reset_request = 1'b1;   // applied by the writer and reader

  always #(WRITE_HALF) wr_clk = ~wr_clk;
  always #(READ_HALF) rd_clk = ~rd_clk;

  logic        wr_en = 1'b0;
  logic [63:0] wr_payload = '0;
  logic [71:0] wr_data;
  logic        unit_space;
  logic        flushing;
  logic        flushed_valid;
  logic [15:0] flushed_units;
  logic        flushed_ready = 1'b0;
  logic        rd_en = 1'b0;
  logic [71:0] rd_data;
  logic        unit_ready;

  secded72_encode encoder (.data(wr_payload), .word(wr_data));

  // DEVICE UNDER TEST
  // Probes of the scrubber and pointers, and single-bit upsets in the block
  // RAM models.
  logic        scrub_corrected;
  logic        probe_scrub_read, probe_scrub_write, probe_write_enable, probe_cancel;
  logic [2:0]  probe_phase;
  logic [10:0] probe_scrub_address, probe_write_address, probe_read_address;
  int          flip_address, flip_bit;
  event        flip_now;

  if (BLOCK) begin : block_dut
    output_fifo dut (
      .wr_clk, .wr_reset, .grant, .wr_en, .wr_data, .block_space(unit_space), .flushing,
      .flushed_valid, .flushed_blocks(flushed_units), .flushed_ready,
      .rd_clk, .rd_reset, .rd_en, .rd_data, .block_ready(unit_ready), .scrub_corrected
    );

    assign probe_scrub_address = dut.fifo.scrub_address;
    assign probe_write_address = dut.fifo.write_pointer[10:0];
    assign probe_read_address = dut.fifo.read_pointer[10:0];

    for (genvar column = 0; column < 8; column++) begin : flips
      always @(flip_now)
        if (flip_bit / 9 == column)
          dut.fifo.memory.x9.columns[column].block.memory[flip_address][flip_bit % 9] ^= 1'b1;
    end
  end else begin : record_dut
    record_fifo dut (
      .wr_clk, .wr_reset, .wr_en, .wr_data, .record_space(unit_space),
      .rd_clk, .rd_reset, .rd_en, .rd_data, .record_ready(unit_ready), .scrub_corrected
    );
    assign flushing = 1'b0;
    assign flushed_valid = 1'b0;
    assign flushed_units = '0;

    assign probe_scrub_address = 11'(dut.fifo.scrub_address);
    assign probe_write_address = 11'(dut.fifo.write_pointer[9:0]);
    assign probe_read_address = 11'(dut.fifo.read_pointer[9:0]);

    for (genvar column = 0; column < 4; column++) begin : flips
      always @(flip_now)
        if (flip_bit / 18 == column)
          dut.fifo.memory.x18.columns[column].block.memory[flip_address][flip_bit % 18] ^= 1'b1;
    end
  end

  if (BLOCK) begin : block_probes
    assign probe_scrub_read = block_dut.dut.fifo.scrub_read;
    assign probe_scrub_write = block_dut.dut.fifo.scrub_write;
    assign probe_write_enable = block_dut.dut.fifo.write_enable;
    assign probe_phase = block_dut.dut.fifo.scrubber.phase;
    assign probe_cancel = block_dut.dut.fifo.scrubber.cancel;

  end else begin : record_probes
    assign probe_scrub_read = record_dut.dut.fifo.scrub_read;
    assign probe_scrub_write = record_dut.dut.fifo.scrub_write;
    assign probe_write_enable = record_dut.dut.fifo.write_enable;
    assign probe_phase = record_dut.dut.fifo.scrubber.phase;
    assign probe_cancel = record_dut.dut.fifo.scrubber.cancel;

  end

  logic [63:0] rd_payload;
  logic        rd_corrected, rd_uncorrectable;

  secded72_decode decoder (
    .word(rd_data), .data(rd_payload), .corrected(rd_corrected), .uncorrectable(rd_uncorrectable)
  );

  // SCOREBOARD
  int errors = 0;
  int blocks_begun = 0;      // per phase
  int blocks_read = 0;       // per phase
  int reported = 0;          // per phase
  int events = 0;
  int stale_limit = -1;      // no block at or below this id may start after a flush
  int reader_starts = 0;     // first words issued
  realtime start_times[$];   // issue time of each first word
  realtime flush_time = 0.0; // blocks started after this may not be stale
  bit writer_run = 1'b0;
  int read_stall = 20;       // percent, 100 stops the reader
  int write_hold = -1;       // the writer leaves this address unwritten while set
  bit planted [DEPTH];       // word holds an injected upset
  int corrected_reads = 0;
  int scrubbed = 0;
  string phase_name = "reset phases";
  int write_stall = 20;
  bit junk_writes = 1'b0;    // writes during a write-side reset

  task automatic fail(input string message);
    errors++;
    if (errors < 20)
      $display("%0t ERROR %s", $realtime, message);
  endtask

  // UPSETS
  // An upset is flipped into the RAM model between clock edges. The word may
  // then be read corrected once, until the writer writes it again. The task
  // waits 1 fs so that the flip has landed before the next one is asked for.
  task automatic flip(input int address, input int bit_index);
    flip_address = address;
    flip_bit = bit_index;
    ->flip_now;
    planted[address] = 1'b1;
    #1;
  endtask

  // address of the next word the writer writes, taken at a write clock edge
  function automatic int next_write_address();
    return (int'(probe_write_address) + int'(probe_write_enable)) % DEPTH;
  endfunction

  always @(posedge wr_clk) begin
    if (probe_write_enable)
      planted[probe_write_address] = 1'b0;
    if (scrub_corrected)
      scrubbed++;
  end

  // A write-back must never reach a word the reader is at or is about to
  // read, because port B reads its pointer in every cycle and would return
  // undefined data.
  always @(posedge wr_clk)
    if (probe_scrub_write && !wr_reset && 11'(probe_scrub_address - probe_read_address) % DEPTH < 8)
      fail($sformatf("scrub write-back to word %0d with the reader at word %0d",
                     probe_scrub_address, probe_read_address));

  // WRITER (the merge or the record mux)
  // The block writer behaves as the merge: it grants the next block while the
  // current one streams, writes 128 words without gaps, leaves random gaps
  // between blocks as the merge does when no block waits, and, when it sees
  // flushing, finishes a block with at most four words to go and abandons
  // any other. Abandoned and granted blocks are sent again later. The merge
  // still writes four words after its first flush cycle, from the reads
  // already in its read path.
  int next_id = 0;
  bit writing = 1'b0;
  int write_index = 0;
  int write_id = 0;
  bit wr_reset_q = 1'b1;
  bit granted = 1'b0;        // a block granted and not yet started
  int granted_id = 0;
  int retry[$];
  int tail = 0;              // words still written after an abandon
  bit flush_seen = 1'b0;
  int flush_word = -1;       // words of the current block written when flushing was seen
  int flush_id = -1;         // and the block it was
  int tail_flushes = 0;      // timed resets seen with a released block still arriving
  int committed = 0;         // per phase, blocks whose last word was written

  logic grant = 1'b0;

  function automatic int take_id();
    if (retry.size() > 0)
      return retry.pop_front();
    next_id++;
    return next_id - 1;
  endfunction

  task automatic give_back(input int id);
    retry.push_back(id);
    retry.sort();
    if (id <= stale_limit)
      stale_limit = id - 1;
  endtask

  always @(posedge wr_clk) begin
    wr_reset <= wr_reset_request;
    wr_reset_q <= wr_reset_request;
    wr_en <= 1'b0;
    grant <= 1'b0;
    flushed_ready <= ($urandom_range(99) < 70);

    if (flushed_valid && flushed_ready) begin
      reported += flushed_units;
      events++;
    end

    if (BLOCK) begin
      if (wr_reset_request) begin
        writing = 1'b0;
        granted = 1'b0;
        tail = 0;
        retry.delete();
        if (junk_writes && $urandom_range(1)) begin
          wr_en <= 1'b1;
          wr_payload <= 64'hDEAD_0000_0000_0000;
        end
      end else if (wr_reset_q) begin
        // a word with no grant in the first cycle after reset must be refused
        wr_en <= 1'b1;
        wr_payload <= 64'hDEAD_0000_0000_0001;
      end else begin
        if (flushing && !flush_seen) begin
          flush_word = writing ? write_index : -1;
          flush_id = write_id;
          if (granted) begin
            give_back(granted_id);
            granted = 1'b0;
          end
          if (writing && UNIT - write_index > 4) begin
            writing = 1'b0;
            give_back(write_id);
            tail = $urandom_range(4);
          end
        end
        flush_seen = flushing;

        if (!writing && granted && $urandom_range(99) >= write_stall) begin
          writing = 1'b1;
          granted = 1'b0;
          write_index = 0;
          write_id = granted_id;
          blocks_begun++;
        end
        if (writing && next_write_address() != write_hold) begin
          wr_en <= 1'b1;
          wr_payload <= {16'hB10C, 16'(write_id), 16'(write_index), 8'h5A, 8'(write_id >> 16)};
          write_index++;
          if (write_index == UNIT) begin
            writing = 1'b0;
            committed++;
          end
        end else if (writing) begin
        end else if (tail > 0) begin
          wr_en <= 1'b1;
          wr_payload <= {16'hB10C, 16'(write_id), 16'(write_index), 8'h5A, 8'(write_id >> 16)};
          write_index++;
          tail--;
        end
        if (!granted && writer_run && unit_space && !flushing && tail == 0 && !grant) begin
          grant <= 1'b1;
          granted = 1'b1;
          granted_id = take_id();
        end
      end
    end else begin
      if (wr_reset_request) begin
        writing = 1'b0;
        if (junk_writes && $urandom_range(1)) begin
          wr_en <= 1'b1;
          wr_payload <= 64'hDEAD_0000_0000_0000;
        end
      end else begin
        // a record starts in the first cycle after reset, without looking at the space
        if (!writing && writer_run && ((unit_space && !wr_en) || wr_reset_q)) begin
          writing = 1'b1;
          write_index = 0;
          write_id = take_id();
          blocks_begun++;
        end
        if (writing && $urandom_range(99) >= write_stall && next_write_address() != write_hold) begin
          wr_en <= 1'b1;
          wr_payload <= {16'hB10C, 16'(write_id), 16'(write_index), 8'h5A, 8'(write_id >> 16)};
          write_index++;
          if (write_index == UNIT) begin
            writing = 1'b0;
            committed++;
          end
        end
      end
    end
  end

  // READER (the transmitter)
  // The first read of a unit is gated by unit_ready in the same cycle, as the
  // transmitter does it.
  bit reading = 1'b0;
  int read_index = 0;
  int read_id = -1;
  int last_id = -1;
  logic [2:0] issued = '0;
  int issued_address [3];
  bit rd_reset_q = 1'b1;
  bit read_request = 1'b0;
  bit read_first = 1'b0;
  bit read_deliberate = 1'b0;  // refused read in the first cycle after reset
  bit flush_on_read_end = 1'b0;  // reset right after the last read of a block

  assign rd_en = read_request & (~read_first | unit_ready);

  always @(posedge rd_clk) begin
    logic issue;
    issue = rd_en && !rd_reset && !read_deliberate;
    if (flush_on_read_end && issue && read_index == UNIT - 1) begin
      flush_on_read_end = 1'b0;
      rd_reset_request = 1'b1;
    end
    rd_reset <= rd_reset_request;
    rd_reset_q <= rd_reset_request;

    if (issue) begin
      if (read_index == 0) begin
        reader_starts++;
        start_times.push_back($realtime);
      end
      read_index++;
      if (read_index == UNIT) begin
        reading = 1'b0;
        blocks_read++;
      end
    end

    read_request <= 1'b0;
    read_first <= 1'b0;
    read_deliberate <= 1'b0;
    if (rd_reset_request) begin
      reading = 1'b0;
      read_index = 0;
      read_request <= $urandom_range(1);
    end else if (rd_reset_q) begin
      read_request <= 1'b1;
      read_deliberate <= 1'b1;
      if (unit_ready)
        fail("unit ready in the first cycle after a read-side reset");
    end else begin
      if (!reading && $urandom_range(99) >= read_stall) begin
        reading = 1'b1;
        read_index = 0;
      end
      if (reading && $urandom_range(99) >= read_stall) begin
        read_request <= 1'b1;
        read_first <= (read_index == 0);
      end
    end
    issued <= {issued[1:0], issue};
    issued_address[2] <= issued_address[1];
    issued_address[1] <= issued_address[0];
    issued_address[0] <= int'(probe_read_address);
  end

  // read data two cycles after the read
  int word_expected = 0;
  int first_after_flush = -1;   // first block started after flush_time

  always @(posedge rd_clk) begin
    if (issued[1]) begin
      int id, index;
      id = int'({rd_payload[7:0], rd_payload[47:32]});
      index = int'(rd_payload[31:16]);
      if (rd_uncorrectable || (rd_corrected && !planted[issued_address[1]]))
        fail($sformatf("SECDED error on read of word %0d, %h", issued_address[1], rd_data));
      if (rd_corrected)
        corrected_reads++;
      if (rd_payload[63:48] != 16'hB10C || rd_payload[15:8] != 8'h5A)
        fail($sformatf("foreign word %h", rd_payload));
      if (index == 0) begin
        if (first_after_flush < 0 && $realtime > flush_time)
          first_after_flush = id;
        if (id <= last_id)
          fail($sformatf("block %0d after block %0d (duplicate or reordered)", id, last_id));
        if (id <= stale_limit && start_times.size() > 0 && start_times[0] > flush_time)
          fail($sformatf("stale block %0d after a flush (limit %0d)", id, stale_limit));
        if (start_times.size() > 0)
          void'(start_times.pop_front());
        read_id = id;
        last_id = id;
        word_expected = 1;
      end else begin
        if (id != read_id || index != word_expected)
          fail($sformatf("word %0d of block %0d, expected word %0d of block %0d",
                         index, id, word_expected, read_id));
        word_expected++;
      end
    end
  end

  // STATE CHECKS DURING RESET
  always @(posedge wr_clk)
    if (wr_reset && unit_space)
      fail("write side shows space during its reset");

  // The read side learns of a write-side reset through the synchroniser, one
  // write cycle and up to three read cycles after the reset.
  int write_reset_age = 0;

  always @(posedge rd_clk) begin
    write_reset_age <= wr_reset ? write_reset_age + 1 : 0;
    if (rd_reset && unit_ready)
      fail("read side shows data during its reset");
    if (write_reset_age > 6 && unit_ready)
      fail("read side shows data while the write side is in reset");
  end

`ifdef DEBUG_FIFO
  realtime debug_from = 0.0, debug_to = 0.0;
  initial begin
    longint from_ns, to_ns;
    if ($value$plusargs("debug_from=%d", from_ns)) debug_from = from_ns * 1.0e6;
    if ($value$plusargs("debug_to=%d", to_ns)) debug_to = to_ns * 1.0e6;
  end
  always @(posedge wr_clk) begin
    if (block_dut.dut.fifo.count_start)
      $display("%0t count start held %0d open %b wptr %0d rptr %0d", $realtime,
               block_dut.dut.fifo.units_held, block_dut.dut.fifo.count_open,
               block_dut.dut.fifo.write_pointer, block_dut.dut.fifo.read_pointer_seen);
    if (block_dut.dut.fifo.count_drop)
      $display("%0t count drop", $realtime);
  end
  always @(posedge wr_clk)
    if (wr_reset_request && !wr_reset)
      $display("%0t write reset, rptr %0d wptr %0d reader_starts %0d", $realtime,
               block_dut.dut.fifo.read_pointer, block_dut.dut.fifo.write_pointer, reader_starts);
  always @(posedge rd_clk)
    if (rd_reset_request && !rd_reset)
      $display("%0t read reset, reader at %0d of a block, reading %b, rptr %0d", $realtime, read_index,
               reading, block_dut.dut.fifo.read_pointer);
  always @(posedge wr_clk)
    if ($realtime > debug_from && $realtime < debug_to)
      $display("%0t W rst %b en %b acc %b ptr %0d data %0d/%0d state %h", $realtime, wr_reset, wr_en,
               block_dut.dut.fifo.write_enable, block_dut.dut.fifo.write_pointer,
               wr_payload[47:32], wr_payload[31:16], block_dut.dut.fifo.write_state[3:0]);
  always @(posedge rd_clk)
    if ($realtime > debug_from && $realtime < debug_to)
      $display("%0t R rst %b en %b acc %b ptr %0d ready %b state %h", $realtime, rd_reset, rd_en,
               block_dut.dut.fifo.read_enable, block_dut.dut.fifo.read_pointer, unit_ready,
               block_dut.dut.fifo.read_state[1:0]);
`endif

  // PHASES
  task automatic drain();
    int quiet;
    writer_run = 1'b0;
    wait (!writing && !granted && tail == 0);
    quiet = 0;
    while (quiet < 300) begin
      @(posedge rd_clk);
      quiet = (read_index != 0 || unit_ready) ? 0 : quiet + 1;
    end
  endtask

  task automatic start_phase();
    blocks_begun = 0;
    committed = 0;
    blocks_read = 0;
    reported = 0;
    events = 0;
    read_stall = $urandom_range(10, 85);
    write_stall = $urandom_range(0, 40);
    writer_run = 1'b1;
  endtask

  task automatic read_reset_phase(input int number);
    int lost;
    start_phase();
    repeat ($urandom_range(300, 4000)) @(posedge wr_clk);
    @(posedge rd_clk);
    stale_limit = next_id - 1;
    flush_time = $realtime;
    rd_reset_request = 1'b1;
    repeat ($urandom_range(1, 20)) @(posedge rd_clk);
    rd_reset_request = 1'b0;
    repeat ($urandom_range(200, 3000)) @(posedge wr_clk);
    drain();
    repeat (20) @(posedge wr_clk);
    lost = committed - blocks_read;
    if (BLOCK && reported != lost)
      fail($sformatf("read reset %0d: %0d blocks lost, %0d reported", number, lost, reported));
    if (BLOCK && events != 1)
      fail($sformatf("read reset %0d: %0d flush events", number, events));
    $display("read-side reset %0d: begun %0d read %0d lost %0d reported %0d",
             number, blocks_begun, blocks_read, lost, reported);
  endtask

  // READ-SIDE RESET AGAINST A BLOCK END
  // A reset started from the writer's word index reaches the write side while
  // the last words of a released block are still arriving. One started right
  // after the reader's last word of a block sends the frozen read pointer
  // only one read cycle ahead of the request.
  task automatic timed_reset_phase(input string name, input int word);
    int lost;
    start_phase();
    repeat ($urandom_range(200, 800)) @(posedge wr_clk);
    flush_word = -1;
    if (word < 0) begin
      flush_on_read_end = 1'b1;
      wait (rd_reset_request);
    end else begin
      wait (writing && write_index == word);
      repeat ($urandom_range(1, 2)) @(posedge rd_clk);
      rd_reset_request = 1'b1;
    end
    stale_limit = next_id - 1;
    flush_time = $realtime;
    repeat ($urandom_range(1, 8)) @(posedge rd_clk);
    rd_reset_request = 1'b0;
    repeat ($urandom_range(100, 400)) @(posedge wr_clk);
    drain();
    repeat (20) @(posedge wr_clk);
    lost = committed - blocks_read;
    if (reported != lost)
      fail($sformatf("%s: %0d blocks lost, %0d reported", name, lost, reported));
    if (events != 1)
      fail($sformatf("%s: %0d flush events", name, events));
    if (flush_word >= UNIT - 4)
      tail_flushes++;
    $display("%s: flushing seen at word %0d, lost %0d reported %0d", name, flush_word, lost,
             reported);
  endtask

  task automatic write_reset_phase(input int number);
    start_phase();
    junk_writes = 1'b1;
    repeat ($urandom_range(300, 4000)) @(posedge wr_clk);
    @(posedge wr_clk);
    stale_limit = next_id - 1;
    flush_time = $realtime + 8 * 2 * READ_HALF;
    wr_reset_request = 1'b1;
    repeat ($urandom_range(1, 20)) @(posedge wr_clk);
    wr_reset_request = 1'b0;
    repeat ($urandom_range(200, 3000)) @(posedge wr_clk);
    drain();
    junk_writes = 1'b0;
    if (events != 0)
      fail($sformatf("write reset %0d: flush event reported", number));
    $display("write-side reset %0d: begun %0d read %0d lost %0d",
             number, blocks_begun, blocks_read, blocks_begun - blocks_read);
  endtask

  // SCRUB VISITS
  // Traffic with random stalls and an upset every 50 us for 11 ms, without a
  // reset. The block writer leaves 4 to 13 % of the write cycles free, as the
  // merge does at full occupancy. Every word must be read by the scrubber
  // within 10 ms of the start and of its previous visit.
  realtime last_visit [DEPTH];
  realtime worst_visit = 0.0;
  bit      visits_on = 1'b0;

  always @(posedge wr_clk)
    if (visits_on && probe_scrub_read) begin
      if ($realtime - last_visit[probe_scrub_address] > worst_visit)
        worst_visit = $realtime - last_visit[probe_scrub_address];
      last_visit[probe_scrub_address] = $realtime;
    end

  task automatic visit_phase();
    realtime start;
    int scrubbed_at_start;
    phase_name = "visit run";
    start = $realtime;
    scrubbed_at_start = scrubbed;
    foreach (last_visit[address])
      last_visit[address] = start;
    worst_visit = 0.0;
    visits_on = 1'b1;
    start_phase();
    write_stall = $urandom_range(85, 95);
    while ($realtime - start < 11.0e12) begin
      repeat (3608) @(posedge wr_clk);
      @(negedge wr_clk);
      flip($urandom_range(DEPTH - 1), $urandom_range(71));
    end
    visits_on = 1'b0;
    foreach (last_visit[address])
      if ($realtime - last_visit[address] > worst_visit)
        worst_visit = $realtime - last_visit[address];
    drain();
    if (worst_visit > SCRUB_LIMIT)
      fail($sformatf("a word went %.3f ms without a scrub visit", worst_visit / 1.0e12));
    $display("visit run: longest time without a visit %.3f ms, %0d words written back",
             worst_visit / 1.0e12, scrubbed - scrubbed_at_start);
  endtask

  // GUARD BAND
  // The reader stops just before the word the scrubber reads next, and the
  // words from there on get upsets. None of them may be written back while
  // the reader stands there, and each is read corrected afterwards.
  task automatic band_phase(input int number);
    int reader_at;
    phase_name = $sformatf("band %0d", number);
    start_phase();
    read_stall = 60;
    write_stall = 0;
    do
      @(posedge wr_clk);
    while (!(probe_phase == 3'd0 && 11'(probe_scrub_address - probe_read_address) % DEPTH <= 2
             && 11'(probe_write_address - probe_read_address) % DEPTH >= 48));
    read_stall = 100;
    repeat (8) @(posedge rd_clk);
    @(negedge wr_clk);
    reader_at = int'(probe_read_address);
    for (int word = 0; word < 16; word++)
      flip((reader_at + word) % DEPTH, $urandom_range(71));
    repeat (20 * 176) @(posedge wr_clk);
    read_stall = 20;
    drain();
    $display("band %0d: reader held at word %0d", number, reader_at);
  endtask

  // WRITE-BACK RACE
  // The writer stops before word X, 64 words ahead of the scrubber, which
  // holds stale data with an upset, until the scrubber has read X, and then
  // writes X after DELAY cycles, in
  // the capture, check, fix or first hold cycle of the scrubber. The new word
  // gets an upset at the moment it is written. The write-back must be
  // cancelled, and the reader must see the new word, corrected.
  int race_target = -1;
  int race_held = 0;

  always @(posedge wr_clk)
    if (probe_phase == 3'd5 && int'(probe_scrub_address) == race_target)
      race_held++;


  task automatic race_phase(input int number, input int delay);
    int target, written_back, held;
    phase_name = $sformatf("race %0d", number);
    start_phase();
    read_stall = 10;
    write_stall = 30;
    do
      @(posedge wr_clk);
    while (!(11'(probe_scrub_address + 64 - probe_write_address) % DEPTH >= 8
             && 11'(probe_scrub_address + 64 - probe_write_address) % DEPTH <= 60
             && 11'(probe_write_address - probe_read_address) % DEPTH < DEPTH - 300));
    target = (int'(probe_scrub_address) + 64) % DEPTH;
    read_stall = 100;
    write_hold = target;
    race_target = target;
    race_held = 0;
    @(negedge wr_clk);
    flip(target, $urandom_range(71));
    while (!(probe_scrub_read && int'(probe_scrub_address) == target))
      @(posedge wr_clk);
    if (int'(probe_write_address) != target)
      fail($sformatf("race %0d: writer at word %0d, not at word %0d, at the scrub read", number,
                     probe_write_address, target));
    repeat (delay) @(posedge wr_clk);
    write_hold = -1;
    while (!(probe_write_enable && int'(probe_write_address) == target))
      @(posedge wr_clk);
    #1;
    flip(target, $urandom_range(71));
    written_back = 0;
    repeat (20) begin
      @(posedge wr_clk);
      if (probe_scrub_write && int'(probe_scrub_address) == target)
        written_back++;
    end
    held = race_held;
    race_target = -1;
    if (written_back != 0)
      fail($sformatf("race %0d: word %0d written back after the writer wrote it", number, target));
    if (held == 0)
      fail($sformatf("race %0d: the scrubber never held word %0d", number, target));
    read_stall = 20;
    drain();
    $display("race %0d: word %0d written %0d cycles after its scrub read", number, target, delay);
  endtask

  // UPSET AT THE WRITE-BACK
  // A live word with an upset is written back, and a second upset lands in
  // it at the edge of that write. The reader must see it corrected.
  task automatic writeback_flip_phase(input int number);
    int target;
    phase_name = $sformatf("write-back upset %0d", number);
    start_phase();
    read_stall = 60;
    write_stall = 0;
    do
      @(posedge wr_clk);
    while (!(probe_phase == 3'd0
             && 11'(probe_scrub_address - probe_read_address) % DEPTH >= 40
             && 11'(probe_scrub_address - probe_read_address) % DEPTH < DEPTH / 2
             && 11'(probe_write_address - probe_scrub_address) % DEPTH >= 8
             && 11'(probe_write_address - probe_scrub_address) % DEPTH < DEPTH / 2));
    target = int'(probe_scrub_address);
    read_stall = 100;
    @(negedge wr_clk);
    flip(target, $urandom_range(71));
    @(posedge wr_clk);
    while (!(probe_scrub_write && int'(probe_scrub_address) == target))
      @(posedge wr_clk);
    #1;
    flip(target, $urandom_range(71));
    read_stall = 20;
    drain();
    $display("write-back upset %0d: word %0d", number, target);
  endtask

  // PROTOCOL COUNTEREXAMPLES
  // Each case starts from an empty FIFO after the first reset and replaces
  // the random sequence (+case=name).
  int grants = 0;

  always @(posedge wr_clk)
    if (grant)
      grants++;

  // cex_block_space: the transmitter is paused (XOFF) and the merge grants
  // and streams blocks back to back. The sixteenth grant comes while the
  // fifteenth block streams, and block_space must then stay low until the
  // reader has taken a block after XON. The writer never holds more than the
  // FIFO's 2048 words unread.
  bit space_watch = 1'b0;

  always @(negedge wr_clk) begin
    if (space_watch && grant && grants == 15 && !(writing && write_id == 14))
      fail($sformatf("sixteenth grant not decided while the fifteenth block streams (block %0d, writing %0b)",
                     write_id, writing));
    if (space_watch && grants >= 16 && blocks_read == 0 && unit_space)
      fail($sformatf("block_space with %0d blocks granted and none read", grants));
    if (space_watch && (committed - blocks_read) * UNIT + (writing ? write_index : 0) > DEPTH)
      fail($sformatf("%0d blocks written, %0d read: a block not yet sent is overwritten",
                     committed + (writing ? 1 : 0), blocks_read));
  end

  task automatic cex_block_space();
    int granted_at_pause;
    phase_name = "cex_block_space";
    start_phase();
    read_stall = 100;
    write_stall = 0;
    grants = 0;
    space_watch = 1'b1;
    repeat (3608) @(posedge wr_clk);
    granted_at_pause = grants;
    if (grants != 16)
      fail($sformatf("%0d grants while the reader is paused, expected 16", grants));
    read_stall = 0;
    wait (blocks_read > 0);
    repeat (20) @(posedge wr_clk);
    if (grants == granted_at_pause)
      fail("no grant after the reader took a block");
    drain();
    space_watch = 1'b0;
    if (committed != blocks_read || blocks_read < 17)
      fail($sformatf("cex_block_space: written %0d read %0d", committed, blocks_read));
    $display("cex_block_space: %0d grants in the pause, %0d blocks through", granted_at_pause,
             blocks_read);
  endtask

  // cex_flush_count: the read side is reset while the last words of a block
  // the merge has released are still on their way to the FIFO. The counter
  // example resets one core cycle after the release, with word 125 at the
  // write port, but here the request takes three to four core cycles to be
  // seen and the tail has landed by then. The reset is therefore swept from
  // word 112 to word 125, and some resets must be seen with the tail still
  // to come. A released block must be finished, discarded and reported, and
  // the next block must be the first one read. A block cut before its release
  // is abandoned, sent again and not reported.
  task automatic cex_flush_count();
    int tail_runs = 0;
    for (int word = UNIT - 16; word < UNIT - 2; word++) begin
      int target;
      bit released;
      phase_name = $sformatf("cex_flush_count word %0d", word);
      start_phase();
      read_stall = 0;
      write_stall = 0;
      flush_word = -1;
      flush_id = -1;
      wait (writing && write_index == 1);
      target = write_id;
      wait (writing && write_index == word + 1);
      @(posedge rd_clk);
      stale_limit = next_id - 1;
      flush_time = $realtime;
      first_after_flush = -1;
      rd_reset_request = 1'b1;
      repeat (4) @(posedge rd_clk);
      rd_reset_request = 1'b0;
      repeat (400) @(posedge wr_clk);
      drain();
      repeat (20) @(posedge wr_clk);
      released = !(flush_id == target && flush_word >= 0 && flush_word < UNIT - 4);
      if (flush_id == target && flush_word >= UNIT - 4)
        tail_runs++;
      if (released && reported != 1)
        fail($sformatf("%s: block %0d released, %0d reported", phase_name, target, reported));
      if (!released && reported != 0)
        fail($sformatf("%s: block %0d abandoned, %0d reported", phase_name, target, reported));
      if (first_after_flush != (released ? target + 1 : target))
        fail($sformatf("%s: block %0d read first after the flush, expected %0d", phase_name,
                       first_after_flush, released ? target + 1 : target));
      if (events != 1)
        fail($sformatf("%s: %0d flush events", phase_name, events));
      $display("%s: flushing seen at word %0d of block %0d, reported %0d, then block %0d",
               phase_name, flush_word, flush_id, reported, first_after_flush);
    end
    if (tail_runs == 0)
      fail("cex_flush_count: no reset met the tail of a released block");
  endtask

  // cex_flush_restart: the read side is reset in the output cycle after the
  // merge wrote the last word of a block, before the write pointer has
  // crossed. From its reset until the write side has ended the flush the read
  // side must show no block, the flushed block is reported, and the next
  // block written after the reset is the first one read.
  bit restart_watch = 1'b0;
  bit restart_flushing_seen = 1'b0;

  always @(posedge rd_clk)
    if (restart_watch) begin
      if (flushing)
        restart_flushing_seen = 1'b1;
      else if (restart_flushing_seen)
        restart_watch = 1'b0;
      if (restart_watch && unit_ready)
        fail("read side shows a block before the write side has ended the flush");
    end

  task automatic cex_flush_restart();
    int target;
    phase_name = "cex_flush_restart";
    start_phase();
    read_stall = 0;
    write_stall = 0;
    wait (grant);
    writer_run = 1'b0;
    target = granted_id;
    wait (committed == 1);
    @(posedge rd_clk);
    stale_limit = next_id - 1;
    flush_time = $realtime;
    first_after_flush = -1;
    restart_flushing_seen = 1'b0;
    restart_watch = 1'b1;
    rd_reset_request = 1'b1;
    repeat (4) @(posedge rd_clk);
    rd_reset_request = 1'b0;
    repeat (100) @(posedge wr_clk);
    if (restart_watch)
      fail("write side never ended a flush after the read-side reset");
    writer_run = 1'b1;
    wait (grant);
    writer_run = 1'b0;
    drain();
    repeat (20) @(posedge wr_clk);
    if (reported != 1 || events != 1)
      fail($sformatf("cex_flush_restart: %0d events reporting %0d blocks, expected one of 1",
                     events, reported));
    if (first_after_flush != target + 1 || blocks_read != 1)
      fail($sformatf("cex_flush_restart: %0d blocks read, block %0d first, expected block %0d only",
                     blocks_read, first_after_flush, target + 1));
    $display("cex_flush_restart: block %0d flushed, %0d reported, block %0d read after", target,
             reported, first_after_flush);
  endtask

  int seed = SEED;
  string case_name;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    repeat (30) @(posedge wr_clk);
    wr_reset_request = 1'b0;
    repeat (10) @(posedge rd_clk);
    rd_reset_request = 1'b0;
    repeat (50) @(posedge wr_clk);

    if ($value$plusargs("case=%s", case_name)) begin
      case (case_name)
        "cex_block_space":   cex_block_space();
        "cex_flush_count":   cex_flush_count();
        "cex_flush_restart": cex_flush_restart();
        default:             fail($sformatf("unknown case %s", case_name));
      endcase
      if (!BLOCK)
        fail("the protocol cases need the block FIFO");
      if (errors == 0)
        $display("PASS tb_fifo %s", case_name);
      else
        $display("FAIL tb_fifo %s, %0d errors", case_name, errors);
      $finish;
    end

    // clean traffic
    start_phase();
    repeat (20000) @(posedge wr_clk);
    drain();
    if (committed != blocks_read || committed == 0)
      fail($sformatf("clean run: written %0d read %0d", committed, blocks_read));
    $display("clean run: %0d units through", blocks_read);

    for (int round = 0; round < 8; round++) begin
      read_reset_phase(round);
      write_reset_phase(round);
    end

    if (BLOCK) begin
      for (int word = UNIT - 16; word < UNIT; word++)
        repeat (2) timed_reset_phase($sformatf("read reset at word %0d", word), word);
      repeat (16) timed_reset_phase("read reset after a block read", -1);

      // The sweep is only worth its time if it meets the words after a release.
      if (tail_flushes < 4)
        fail($sformatf("%0d timed resets met the end of a released block", tail_flushes));
    end

    // both sides at once
    start_phase();
    repeat (2000) @(posedge wr_clk);
    stale_limit = next_id - 1;
    flush_time = $realtime + 8 * 2 * READ_HALF;
    wr_reset_request = 1'b1;
    rd_reset_request = 1'b1;
    repeat (7) @(posedge wr_clk);
    wr_reset_request = 1'b0;
    repeat (3) @(posedge rd_clk);
    rd_reset_request = 1'b0;
    repeat (2000) @(posedge wr_clk);
    drain();
    if (events != 0)
      fail("flush event after a reset of both sides");

    // clean traffic after everything
    start_phase();
    repeat (10000) @(posedge wr_clk);
    drain();
    if (committed != blocks_read || committed == 0)
      fail($sformatf("final run: written %0d read %0d", committed, blocks_read));

    // scrubber
    visit_phase();
    for (int round = 0; round < 3; round++)
      band_phase(round);
    for (int round = 0; round < 8; round++)
      race_phase(round, round % 4);
    for (int round = 0; round < 3; round++)
      writeback_flip_phase(round);
    start_phase();
    repeat (5000) @(posedge wr_clk);
    drain();
    $display("scrubber: %0d words written back, %0d corrected reads", scrubbed, corrected_reads);

    if (errors == 0)
      $display("PASS tb_fifo unit %0d seed %0d, %0d units written", UNIT, seed, next_id);
    else
      $display("FAIL tb_fifo unit %0d seed %0d, %0d errors", UNIT, seed, errors);
    $finish;
  end

  initial begin
    if ($test$plusargs("case="))
      #(64'd20_000_000_000_000);
    else
      #(64'd400_000_000_000_000);
    $display("FAIL tb_fifo timeout in %s", phase_name);
    $finish;
  end

endmodule
