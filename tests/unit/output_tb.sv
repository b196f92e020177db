// Unit bench of the output unit with behavioural engine output FIFOs.
`timescale 1ns / 1ps
module output_tb #(
  parameter int NUM_ENGINES  = 2,
  parameter int READ_LATENCY = 3
);

  localparam int FRAME = 320;

  logic clk = 0;
  logic rst = 1;

  logic [NUM_ENGINES-1:0]    fifo_ready;
  logic [NUM_ENGINES-1:0]    fifo_read;
  logic [NUM_ENGINES-1:0]    fifo_data_valid;
  logic [60*NUM_ENGINES-1:0] fifo_data;
  logic [39:0]               out_data;
  logic                      out_valid;
  logic                      out_start;
  logic [23:0]               out_side;

  int          failures = 0;
  int unsigned state = 5;
  logic        full_rate = 1;        // a new group of blocks every frame
  int          frame_cycle = 0;

  always #0.3334 clk = ~clk;

  cde_output #(
    .NUM_ENGINES  (NUM_ENGINES),
    .READ_LATENCY (READ_LATENCY)
  ) dut (.*);

  function automatic logic [31:0] random_word();
    state = state * 1103515245 + 12345;
    return {state[30:16], state[14:0], state[31], state[15]};
  endfunction

  // Sample p of the block that engine e receives as its k-th block.
  function automatic logic [19:0] sample(input int engine, input int block, input int position);
    logic [31:0] mixed;
    mixed = (engine * 32'h9E37_79B9) ^ (block * 32'h85EB_CA6B) ^ (position * 32'hC2B2_AE35);
    mixed = mixed ^ (mixed >> 15);
    return mixed[19:0];
  endfunction

  task automatic fail(input string what);
    failures++;
    if (failures < 20) begin
      $display("output: %s at %0t", what, $time);
    end
  endtask

  // ENGINE FIFOS
  // Two blocks deep. A block arrives in every engine at once, either every
  // frame or at random. fifo_ready falls a few cycles after the last read.
  int blocks_written [NUM_ENGINES];
  int blocks_read [NUM_ENGINES];
  int max_stored = 0;

  logic new_group;

  always @(posedge clk) begin
    if (rst) begin
      frame_cycle <= 0;
      new_group <= 1'b0;
    end
    else begin
      frame_cycle <= frame_cycle == FRAME - 1 ? 0 : frame_cycle + 1;
      new_group <= frame_cycle == 100 && (full_rate || random_word() % 3 == 0);
    end
  end

  for (genvar engine = 0; engine < NUM_ENGINES; engine++) begin : g_engine
    int   words_read;
    int   ready_delay;
    logic [59:0] pipe_data [READ_LATENCY];
    logic        pipe_valid [READ_LATENCY];

    always @(posedge clk) begin
      if (rst) begin
        blocks_written[engine] <= 0;
        blocks_read[engine] <= 0;
        words_read <= 0;
        ready_delay <= 0;
        for (int stage = 0; stage < READ_LATENCY; stage++) begin
          pipe_valid[stage] <= 1'b0;
        end
      end
      else begin
        if (new_group) begin
          blocks_written[engine] <= blocks_written[engine] + 1;
          if (blocks_written[engine] - blocks_read[engine] >= 2) begin
            fail($sformatf("engine %0d FIFO overflow", engine));
          end
        end
        if (ready_delay > 0) begin
          ready_delay <= ready_delay - 1;
        end
        pipe_valid[0] <= fifo_read[engine];
        if (fifo_read[engine]) begin
          if (blocks_written[engine] == blocks_read[engine] || ready_delay > 0) begin
            fail($sformatf("engine %0d read without a ready block", engine));
          end
          for (int lane = 0; lane < 3; lane++) begin
            pipe_data[0][20 * lane +: 20] <= sample(engine, blocks_read[engine], 3 * words_read + lane);
          end
          if (words_read == 63) begin
            words_read <= 0;
            blocks_read[engine] <= blocks_read[engine] + 1;
            ready_delay <= 3;
          end
          else begin
            words_read <= words_read + 1;
          end
        end
        for (int stage = 1; stage < READ_LATENCY; stage++) begin
          pipe_valid[stage] <= pipe_valid[stage - 1];
          pipe_data[stage] <= pipe_data[stage - 1];
        end
      end
    end

    // The stand-in keeps fifo_ready high for a few cycles after the last
    // read, as an engine with a registered flag would.
    assign fifo_ready[engine] = !rst && (blocks_written[engine] > blocks_read[engine] || ready_delay > 0);
    assign fifo_data_valid[engine] = pipe_valid[READ_LATENCY - 1];
    assign fifo_data[60 * engine +: 60] = pipe_valid[READ_LATENCY - 1] ? pipe_data[READ_LATENCY - 1] : 60'bx;
  end

  // OUTPUT CHECK
  int expected_engine = 0;
  int expected_block = 0;
  int beat = 0;
  int beats_total = 0;

  always @(posedge clk) begin
    if (!rst) begin
      if (out_side !== 24'b0) begin
        fail("out_side not zero");
      end
      if (!out_valid) begin
        if (out_data !== 40'b0 || out_start !== 1'b0) begin
          fail("out_data or out_start not zero between beats");
        end
      end
      else begin
        if (out_start !== (beat == 0)) begin
          fail($sformatf("out_start %b on beat %0d", out_start, beat));
        end
        if (out_data !== {sample(expected_engine, expected_block, 2 * beat + 1),
                          sample(expected_engine, expected_block, 2 * beat)}) begin
          fail($sformatf("beat %0d of engine %0d block %0d carries %h", beat, expected_engine,
                         expected_block, out_data));
        end
        beats_total++;
        if (beat == 95) begin
          beat = 0;
          if (expected_engine == NUM_ENGINES - 1) begin
            expected_engine = 0;
            expected_block++;
          end
          else begin
            expected_engine++;
          end
        end
        else begin
          beat++;
        end
      end
    end
  end

  // SEQUENCE
  int beats_before;
  int frames;

  initial begin
    repeat (5) @(posedge clk);
    #0.1;
    rst = 0;

    // Full rate, a group every frame: every group must leave within the frame.
    frames = 40;
    repeat (FRAME) @(posedge clk);
    beats_before = beats_total;
    repeat (frames * FRAME) @(posedge clk);
    $display("output: %0d beats in %0d frames at full rate, latency %0d", beats_total - beats_before,
             frames, READ_LATENCY);
    if (beats_total - beats_before != frames * 96 * NUM_ENGINES) begin
      fail("output does not keep up at full rate");
    end

    // Random arrivals, then a reset in mid-block and a restart.
    full_rate = 0;
    repeat (30 * FRAME) @(posedge clk);
    full_rate = 1;
    repeat (2 * FRAME + 150) @(posedge clk);
    #0.1;
    rst = 1;
    repeat (3) @(posedge clk);
    #0.1;
    rst = 0;
    expected_engine = 0;
    expected_block = 0;
    beat = 0;
    @(posedge clk);
    if (out_valid !== 1'b0 || out_data !== 40'b0) begin
      fail("outputs not cleared by reset");
    end
    repeat (10 * FRAME) @(posedge clk);
    if (expected_block < 8) begin
      fail("output stalled after reset");
    end

    if (failures == 0) begin
      $display("PASS output_latency%0d_engines%0d (%0d beats)", READ_LATENCY, NUM_ENGINES, beats_total);
    end
    else begin
      $display("FAIL output_latency%0d_engines%0d (%0d errors)", READ_LATENCY, NUM_ENGINES, failures);
    end
    $finish;
  end

endmodule
