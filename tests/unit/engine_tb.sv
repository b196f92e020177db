// Testbench of the input unit and the engines against the reference model's block vectors.
module engine_tb #(
  parameter int NUM_ENGINES = 2
);

  localparam int BLOCK_LENGTH = 320;
  localparam int OUTPUT_LENGTH = 192;
  localparam int MAX_BLOCKS = 64;
  localparam int QUEUE_DEPTH = 64;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = !clk;

  // INPUT UNIT AND ENGINES
  logic [16*NUM_ENGINES-1:0] smp_data = '0;
  logic                      smp_valid = 1'b0;
  logic                      smp_start = 1'b0;
  logic [NUM_ENGINES-1:0]    wr_en;
  logic [8*NUM_ENGINES-1:0]  wr_addr;
  logic [64*NUM_ENGINES-1:0] wr_data;
  logic [NUM_ENGINES-1:0]    done;
  logic [2*NUM_ENGINES-1:0]  done_slot;
  logic [3*NUM_ENGINES-1:0]  slot_busy;
  logic                      err_start_early;
  logic                      err_start_missing;
  logic                      err_overflow;
  logic                      block_accepted;

  logic [NUM_ENGINES-1:0]    fifo_ready;
  logic [NUM_ENGINES-1:0]    fifo_read = '0;
  logic [NUM_ENGINES-1:0]    fifo_data_valid;
  logic [59:0]               fifo_data [NUM_ENGINES];
  logic                      coef_req = 1'b0;
  logic                      coef_write = 1'b0;
  logic [7:0]                coef_addr = '0;
  logic [63:0]               coef_wdata = '0;
  logic [NUM_ENGINES-1:0]    coef_done;
  logic [63:0]               coef_rdata [NUM_ENGINES];
  logic [NUM_ENGINES-1:0]    busy;
  logic [NUM_ENGINES-1:0]    waiting;
  logic [NUM_ENGINES-1:0]    running;
  logic [NUM_ENGINES-1:0]    active;
  logic                      group_active;

  cde_input #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_input (
    .clk               (clk),
    .rst               (rst),
    .smp_data          (smp_data),
    .smp_valid         (smp_valid),
    .smp_start         (smp_start),
    .wr_en             (wr_en),
    .wr_addr           (wr_addr),
    .wr_data           (wr_data),
    .done              (done),
    .done_slot         (done_slot),
    .slot_busy         (slot_busy),
    .err_start_early   (err_start_early),
    .err_start_missing (err_start_missing),
    .err_overflow      (err_overflow),
    .block_accepted    (block_accepted)
  );

  for (genvar engine = 0; engine < NUM_ENGINES; engine++) begin : g_engine
    cde_engine u_engine (
      .clk             (clk),
      .rst             (rst),
      .scan_en         (1'b0),
      .in_wr_en        (wr_en[engine]),
      .in_wr_addr      (wr_addr[8*engine +: 8]),
      .in_wr_data      (wr_data[64*engine +: 64]),
      .in_done         (done[engine]),
      .in_done_slot    (done_slot[2*engine +: 2]),
      .in_slot_busy    (slot_busy[3*engine +: 3]),
      .fifo_ready      (fifo_ready[engine]),
      .fifo_read       (fifo_read[engine]),
      .fifo_data_valid (fifo_data_valid[engine]),
      .fifo_data       (fifo_data[engine]),
      .coef_req        (coef_req),
      .coef_write      (coef_write),
      .coef_addr       (coef_addr),
      .coef_wdata      (coef_wdata),
      .coef_done       (coef_done[engine]),
      .coef_rdata      (coef_rdata[engine]),
      .busy            (busy[engine]),
      .waiting         (waiting[engine]),
      .running         (running[engine]),
      .active          (active[engine]),
      .group_active    (group_active)
    );
  end

  assign group_active = |active;

  // VECTORS
  logic [15:0] samples_in [MAX_BLOCKS * BLOCK_LENGTH];
  logic [19:0] samples_out [MAX_BLOCKS * OUTPUT_LENGTH];
  logic [63:0] coefficients [256];
  string       folder;
  string       test;
  int          block_total;

  task automatic load_vectors(string set);
    string prefix;
    string coef_name;
    string out_name;
    prefix = set == "stress" ? "blocks_stress" : "blocks";
    coef_name = set == "main" ? "coef" : {"coef_", set};
    out_name = set == "alt" ? "blocks_out_alt" : {prefix, "_out"};
    $readmemh({folder, "/", prefix, "_in.hex"}, samples_in);
    $readmemh({folder, "/", out_name, ".hex"}, samples_out);
    $readmemh({folder, "/", coef_name, ".hex"}, coefficients);
    block_total = set == "stress" ? 12 : 60;
  endtask

  // RESULTS
  int passed = 0;
  int failed = 0;
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic check(bit condition, string what);
    if (condition) begin
      passed++;
    end
    else begin
      failed++;
      $display("%0d: FAIL %s", cycle, what);
    end
  endtask

  // EXPECTED BLOCKS
  // One ring of block numbers per engine, in the order the blocks were sent.
  int expected_block [NUM_ENGINES][QUEUE_DEPTH];
  int expected_head [NUM_ENGINES];
  int expected_tail [NUM_ENGINES];
  int blocks_checked = 0;

  function automatic int pending(int engine);
    return expected_tail[engine] - expected_head[engine];
  endfunction

  function automatic int pending_total();
    int total = 0;
    for (int engine = 0; engine < NUM_ENGINES; engine++) begin
      total += pending(engine);
    end
    return total;
  endfunction

  function automatic void forget_expected();
    for (int engine = 0; engine < NUM_ENGINES; engine++) begin
      expected_head[engine] = expected_tail[engine];
    end
  endfunction

  // OUTPUT READER
  // Engines are read in turn, two words in three cycles, as the output unit does.
  logic reader_enable = 1'b1;
  int   reader_engine = 0;
  int   reader_word = 0;
  logic reader_active = 1'b0;
  logic reader_pause = 1'b0;

  always @(posedge clk) begin
    fifo_read <= '0;
    reader_pause <= 1'b0;
    if (rst) begin
      reader_engine <= 0;
      reader_active <= 1'b0;
    end
    else if (reader_enable) begin
      if (!reader_active) begin
        if (fifo_ready[reader_engine]) begin
          reader_active <= 1'b1;
          reader_word <= 0;
        end
      end
      else if (!reader_pause) begin
        fifo_read[reader_engine] <= 1'b1;
        reader_pause <= reader_word[0];
        reader_word <= reader_word + 1;
        if (reader_word == 63) begin
          reader_active <= 1'b0;
          reader_engine <= (reader_engine + 1) % NUM_ENGINES;
        end
      end
    end
  end

  // OUTPUT CHECK
  logic [NUM_ENGINES-1:0] read_delay [3];
  logic [59:0]            words [NUM_ENGINES][64];
  int                     words_seen [NUM_ENGINES];
  int                     latency_errors = 0;

  always @(posedge clk) begin
    read_delay[0] <= fifo_read;
    read_delay[1] <= read_delay[0];
    read_delay[2] <= read_delay[1];
  end

  always @(posedge clk) begin
    if (rst) begin
      for (int engine = 0; engine < NUM_ENGINES; engine++) begin
        words_seen[engine] = 0;
      end
    end
    else begin
      for (int engine = 0; engine < NUM_ENGINES; engine++) begin
        if (fifo_data_valid[engine] !== read_delay[2][engine]) begin
          latency_errors++;
        end
        if (fifo_data_valid[engine] === 1'b1) begin
          words[engine][words_seen[engine]] = fifo_data[engine];
          words_seen[engine]++;
          if (words_seen[engine] == 64) begin
            words_seen[engine] = 0;
            check_block(engine);
          end
        end
      end
    end
  end

  function automatic void check_block(int engine);
    int block;
    int mismatches = 0;
    logic [19:0] sample;
    if (pending(engine) == 0) begin
      failed++;
      $display("%0d: FAIL engine %0d sent a block that was never accepted", cycle, engine);
      return;
    end
    block = expected_block[engine][expected_head[engine] % QUEUE_DEPTH];
    expected_head[engine]++;
    for (int position = 0; position < OUTPUT_LENGTH; position++) begin
      sample = words[engine][position / 3][20 * (position % 3) +: 20];
      if (sample !== samples_out[block * OUTPUT_LENGTH + position]) begin
        if (mismatches < 3) begin
          $display("%0d: engine %0d block %0d sample %0d is %h, expected %h", cycle, engine, block,
                   position, sample, samples_out[block * OUTPUT_LENGTH + position]);
        end
        mismatches++;
      end
    end
    blocks_checked++;
    if (mismatches == 0) begin
      passed++;
    end
    else begin
      failed++;
    end
  endfunction

  // PIPELINE CHECKS
  // A running engine may stop only at a frame end, the IFFT takes 256 steps
  // a frame, and the FIFO never overwrites a block that is still unread.
  int invariant_errors = 0;
  int ifft_steps [NUM_ENGINES];

  for (genvar engine = 0; engine < NUM_ENGINES; engine++) begin : g_watch
    always @(posedge clk) begin
      if (!rst) begin
        if (g_engine[engine].u_engine.u_control.in_flight != 0
            && !g_engine[engine].u_engine.u_control.run
            && !g_engine[engine].u_engine.u_control.phase_end) begin
          $display("%0d: engine %0d stopped inside a frame", cycle, engine);
          invariant_errors++;
        end
        if (g_engine[engine].u_engine.u_fifo.wr_en
            && g_engine[engine].u_engine.u_fifo.ready_count != 0
            && g_engine[engine].u_engine.u_fifo.write_half == g_engine[engine].u_engine.u_fifo.read_half) begin
          $display("%0d: engine %0d FIFO overwrites an unread block", cycle, engine);
          invariant_errors++;
        end
      end
    end

    always @(posedge g_engine[engine].u_engine.ifft_clk) begin
      if (rst) begin
        ifft_steps[engine] = 0;
      end
      else if (g_engine[engine].u_engine.ifft_in_start) begin
        if (ifft_steps[engine] != 0 && ifft_steps[engine] != 256) begin
          $display("%0d: engine %0d IFFT frame of %0d steps", cycle, engine, ifft_steps[engine]);
          invariant_errors++;
        end
        ifft_steps[engine] = 1;
      end
      else if (ifft_steps[engine] != 0) begin
        ifft_steps[engine]++;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst && cycle > 16
        && $isunknown({fifo_ready, fifo_data_valid, coef_done, busy, waiting, running, slot_busy,
                       wr_en, done, err_start_early, err_start_missing, err_overflow, block_accepted})) begin
      $display("%0d: unknown control output", cycle);
      invariant_errors++;
    end
  end

  // ERROR COUNTS
  int count_early = 0;
  int count_missing = 0;
  int count_overflow = 0;
  int count_accepted = 0;

  always @(posedge clk) begin
    if (!rst) begin
      count_early += int'(err_start_early);
      count_missing += int'(err_start_missing);
      count_overflow += int'(err_overflow);
      count_accepted += int'(block_accepted);
    end
  end

  // LATE BLOCKS
  // Counts blocks of engine 0 that waited more than 300 cycles for a frame.
  int done_cycle [QUEUE_DEPTH];
  int done_count = 0;
  int take_count = 0;
  int late_blocks = 0;

  always @(posedge clk) begin
    if (rst) begin
      done_count = 0;
      take_count = 0;
    end
    else begin
      if (g_engine[0].u_engine.u_control.take) begin
        if (cycle - done_cycle[take_count % QUEUE_DEPTH] > 300) begin
          late_blocks++;
        end
        take_count++;
      end
      if (done[0]) begin
        done_cycle[done_count % QUEUE_DEPTH] = cycle;
        done_count++;
      end
    end
  end

  // COEFFICIENT ACCESS TIMING
  // Cycles from the first cycle with coef_req to the cycle of the RAM access.
  int request_age = 0;
  int worst_running = 0;
  int worst_stopped = 0;

  always @(posedge clk) begin
    if (coef_req && g_engine[0].u_engine.u_multiply.access_state == 0) begin
      request_age <= request_age + 1;
      if (g_engine[0].u_engine.u_multiply.grant) begin
        if (running[0] && request_age + 1 > worst_running) begin
          worst_running <= request_age + 1;
        end
        if (!running[0] && request_age + 1 > worst_stopped) begin
          worst_stopped <= request_age + 1;
        end
      end
    end
    else begin
      request_age <= 0;
    end
  end

  // SAMPLE BUS
  int next_block = 0;

  task automatic idle(int cycles);
    repeat (cycles) begin
      @(posedge clk);
      smp_valid <= 1'b0;
      smp_start <= 1'b0;
      smp_data <= 'x;
    end
  endtask

  // Sends one group of blocks, one per lane. A gap of gap_cycles idle cycles
  // goes before beat gap_beat, and the group is cut off before beat cut_beat.
  task automatic send_group(int gap_beat, int gap_cycles, int random_gaps, int cut_beat);
    int block [NUM_ENGINES];
    for (int engine = 0; engine < NUM_ENGINES; engine++) begin
      block[engine] = next_block;
      next_block = (next_block + 1) % block_total;
    end
    for (int beat = 0; beat < BLOCK_LENGTH; beat++) begin
      if (beat == cut_beat) begin
        return;
      end
      if (beat == gap_beat) begin
        idle(gap_cycles);
      end
      if (random_gaps > 0 && $urandom_range(99) < random_gaps) begin
        idle($urandom_range(3) + 1);
      end
      @(posedge clk);
      for (int engine = 0; engine < NUM_ENGINES; engine++) begin
        smp_data[16*engine +: 16] <= samples_in[block[engine] * BLOCK_LENGTH + beat];
      end
      smp_valid <= 1'b1;
      smp_start <= (beat == 0);
    end
    for (int engine = 0; engine < NUM_ENGINES; engine++) begin
      expected_block[engine][expected_tail[engine] % QUEUE_DEPTH] = block[engine];
      expected_tail[engine]++;
    end
  endtask

  task automatic stray_beats(int count);
    for (int beat = 0; beat < count; beat++) begin
      @(posedge clk);
      smp_data <= '1;
      smp_valid <= 1'b1;
      smp_start <= 1'b0;
    end
  endtask

  // COEFFICIENT ACCESS
  int coef_step_errors = 0;   // engines done in different cycles

  task automatic coef_access(bit write, int index, logic [63:0] value, output logic [63:0] result);
    @(posedge clk);
    coef_req <= 1'b1;
    coef_write <= write;
    coef_addr <= 8'(index);
    coef_wdata <= value;
    do begin
      @(posedge clk);
    end while (coef_done[0] !== 1'b1);
    if (coef_done !== '1) begin
      coef_step_errors++;
    end
    result = coef_rdata[0];
    coef_req <= 1'b0;
  endtask

  task automatic load_coefficients();
    logic [63:0] result;
    int wrong = 0;
    for (int index = 0; index < 256; index++) begin
      coef_access(1'b1, index, coefficients[index], result);
    end
    for (int index = 0; index < 256; index++) begin
      coef_access(1'b0, index, '0, result);
      for (int engine = 0; engine < NUM_ENGINES; engine++) begin
        if (coef_rdata[engine] !== coefficients[index]) begin
          wrong++;
        end
      end
    end
    check(wrong == 0, "coefficients read back");
  endtask

  // Rewrites stored words and reads them back while blocks run.
  task automatic coefficient_traffic(int accesses);
    logic [63:0] result;
    int index;
    int wrong = 0;
    for (int access = 0; access < accesses; access++) begin
      index = $urandom_range(255);
      repeat ($urandom_range(40)) @(posedge clk);
      coef_access(1'b1, index, coefficients[index], result);
      coef_access(1'b0, index, '0, result);
      if (result !== coefficients[index]) begin
        wrong++;
      end
    end
    check(wrong == 0, "coefficients read back under traffic");
  endtask

  // DRAIN AND RESET
  task automatic drain();
    int waited = 0;
    idle(1);
    while ((pending_total() != 0 || busy != '0 || waiting != '0) && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    check(pending_total() == 0, "every accepted block sent");
    waited = 0;
    while (running != '0 && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    check(running == '0, "engine clocks stopped after the drain");
  endtask

  task automatic core_reset(int cycles);
    @(posedge clk);
    rst <= 1'b1;
    repeat (cycles) @(posedge clk);
    rst <= 1'b0;
    forget_expected();
  endtask

  // SCENARIOS
  initial begin
    if (!$value$plusargs("cases=%s", folder)) begin
      folder = "tests/cases";
    end
    if (!$value$plusargs("test=%s", test)) begin
      test = "burst";
    end
    load_vectors(test == "stress" ? "stress" : "main");

    repeat (6) @(posedge clk);
    rst <= 1'b0;
    repeat (4) @(posedge clk);
    load_coefficients();
    check(worst_stopped <= 2, "coefficient access within 2 cycles with the engines stopped");

    case (test)
      // Two bursts at full rate with a pause between them.
      "burst": begin
        for (int round = 0; round < 2; round++) begin
          for (int group = 0; group < 10; group++) begin
            send_group(-1, 0, 0, -1);
          end
          drain();
          idle(1500);
        end
      end

      // Random gaps inside and between blocks.
      "gaps": begin
        for (int group = 0; group < 16; group++) begin
          send_group(-1, 0, 3, -1);
          idle($urandom_range(3) == 0 ? $urandom_range(700) : $urandom_range(3));
        end
        drain();
      end

      // Gaps of 0 to 8 cycles in the second block move its completion across
      // the frame boundary of the engines woken by the first, then a long run
      // with one or two cycle gaps walks the phase.
      "late": begin
        for (int gap = 0; gap <= 8; gap++) begin
          for (int group = 0; group < 5; group++) begin
            send_group(group == 1 ? 200 : -1, group == 1 ? gap : 0, 0, -1);
          end
          drain();
          idle(100);
        end
        for (int group = 0; group < 30; group++) begin
          send_group((group * 37) % BLOCK_LENGTH, 1 + group % 2, 0, -1);
        end
        drain();
        check(late_blocks > 0, "some block waited a frame");
        check(count_overflow == 0, "no overflow at full rate");
      end

      // Framing errors: a block cut short by a start, stray beats, and a
      // block with its last beat missing.
      "errors": begin
        send_group(-1, 0, 0, -1);
        send_group(-1, 0, 0, 100);
        send_group(-1, 0, 0, -1);
        stray_beats(5);
        idle(3);
        send_group(-1, 0, 0, -1);
        send_group(-1, 0, 0, BLOCK_LENGTH - 1);
        send_group(-1, 0, 0, -1);
        drain();
        check(count_early == 2, "two blocks cut short by a start");
        check(count_missing == 5, "five beats without a start");
        check(count_overflow == 0, "no overflow");
        check(count_accepted == 4, "four block groups accepted");
      end

      // Coefficient accesses against running blocks.
      "coef": begin
        fork
          begin
            for (int group = 0; group < 12; group++) begin
              send_group(-1, 0, 1, -1);
            end
          end
          coefficient_traffic(60);
        join
        drain();
        check(worst_running <= 8, "coefficient access within 8 cycles in a running frame");
      end

      // Core resets: with a block unread in the FIFO, with the engines stopped
      // and a block partly received, and in the middle of a burst.
      "reset": begin
        reader_enable = 1'b0;
        send_group(-1, 0, 0, -1);
        idle(2600);
        check(fifo_ready == '1, "block waiting in every FIFO before the reset");
        core_reset(4);
        reader_enable = 1'b1;
        idle(20);
        send_group(-1, 0, 0, 150);
        idle(10);
        check(running == '0, "engines stopped with a block partly received");
        core_reset(4);
        idle(20);
        send_group(-1, 0, 0, -1);
        send_group(-1, 0, 0, -1);
        send_group(-1, 0, 0, 200);
        core_reset(5);
        idle(20);
        for (int group = 0; group < 4; group++) begin
          send_group(-1, 0, 0, -1);
        end
        drain();
        check(blocks_checked == 4 * NUM_ENGINES, "only blocks sent after the last reset come out");
      end

      // Full-scale blocks that saturate every stage.
      "stress": begin
        for (int group = 0; group < 4; group++) begin
          send_group(-1, 0, 0, -1);
        end
        drain();
      end

      default: begin
        check(1'b0, {"known test ", test});
      end
    endcase

    check(coef_step_errors == 0, "coefficient accesses done in every engine at once");
    check(latency_errors == 0, "FIFO data three cycles after each read");
    check(invariant_errors == 0, "pipeline checks");
    $display("%s: %0d blocks checked, %0d late, coefficient access worst %0d running, %0d stopped",
             test, blocks_checked, late_blocks, worst_running, worst_stopped);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #4000000;
    $display("%0d: FAIL time limit", cycle);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
