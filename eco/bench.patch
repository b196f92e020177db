--- a/tb/cde_tb.sv
+++ b/tb/cde_tb.sv
@@ -138,6 +138,9 @@
   logic [19:0] blocks_out_alt [0:BLOCKS*OUTPUT_LENGTH-1];
   logic [15:0] stress_in [0:STRESS_BLOCKS*BLOCK_LENGTH-1];
   logic [19:0] stress_out [0:STRESS_BLOCKS*OUTPUT_LENGTH-1];
+  logic [23:0] blocks_side [0:BLOCKS*2-1];
+  logic [23:0] blocks_side_alt [0:BLOCKS*2-1];
+  logic [23:0] stress_side [0:STRESS_BLOCKS*2-1];
   logic [63:0] coef_main [0:COEFFICIENTS-1];
   logic [63:0] coef_alt [0:COEFFICIENTS-1];
   logic [63:0] coef_stress [0:COEFFICIENTS-1];
@@ -151,6 +154,31 @@
     return coef_main[index];
   endfunction
 
+  // expected out_side of a beat
+  function automatic logic [23:0] expected_side(input int set, input int block, input int beat);
+    if (beat > 1)
+      return 24'h000000;
+    if (set == SET_ALT)
+      return blocks_side_alt[block*2+beat];
+    if (set == SET_STRESS)
+      return stress_side[block*2+beat];
+    return blocks_side[block*2+beat];
+  endfunction
+
+  // A set whose words are all zero was not read, and would pass a slice that drives no sideband.
+  function automatic bit side_loaded(input int set, input int blocks);
+    bit nonzero;
+    nonzero = 1'b0;
+    for (int block = 0; block < blocks; block++)
+      for (int beat = 0; beat < 2; beat++) begin
+        if ($isunknown(expected_side(set, block, beat)))
+          return 1'b0;
+        if (expected_side(set, block, beat) != 24'h000000)
+          nonzero = 1'b1;
+      end
+    return nonzero;
+  endfunction
+
   function automatic logic [19:0] expected_sample(input int set, input int block, input int index);
     if (set == SET_ALT)
       return blocks_out_alt[block*OUTPUT_LENGTH+index];
@@ -221,9 +249,6 @@
         overdue_reported = 1'b0;
       end
 
-      if (out_side !== 24'h000000)
-        fail($sformatf("out_side is %06h", out_side));
-
       if (out_valid === 1'b1) begin
         if (out_start === 1'b1) begin
           if (block_open)
@@ -258,8 +283,13 @@
             if (out_data !== {expected_high, expected_low})
               fail($sformatf("block %0d beat %0d: out_data %010h, expected %010h", open_block, beat_index,
                              out_data, {expected_high, expected_low}));
-          end else if ($isunknown(out_data)) begin
-            fail($sformatf("block %0d beat %0d: out_data unknown", open_block, beat_index));
+            if (out_side !== expected_side(open_set, open_block, beat_index))
+              fail($sformatf("block %0d beat %0d: out_side %06h, expected %06h", open_block, beat_index,
+                             out_side, expected_side(open_set, open_block, beat_index)));
+          end else if ($isunknown(out_data) || $isunknown(out_side)) begin
+            fail($sformatf("block %0d beat %0d: out_data or out_side unknown", open_block, beat_index));
+          end else if (beat_index > 1 && out_side !== 24'h000000) begin
+            fail($sformatf("block %0d beat %0d: out_side %06h", open_block, beat_index, out_side));
           end
           beat_index++;
           if (beat_index == OUTPUT_BEATS) begin
@@ -274,6 +304,8 @@
           fail("out_start without out_valid");
         if (out_data !== 40'h0)
           fail($sformatf("out_data %010h between beats", out_data));
+        if (out_side !== 24'h000000)
+          fail($sformatf("out_side %06h between beats", out_side));
       end
 
       if (!block_open && !overdue_reported && expected_block.size() != 0
@@ -282,6 +314,9 @@
                        latency_limit));
         overdue_reported = 1'b1;
       end
+    end else if (cycle >= RESET_ACT_CYCLES && out_side !== 24'h000000) begin
+      // the first core reset has acted, but the checks above start only later in it
+      fail($sformatf("out_side %06h under the first core reset", out_side));
     end
   end
 
@@ -1416,9 +1451,14 @@
     $readmemh("tests/cases/blocks_out_alt.hex", blocks_out_alt);
     $readmemh("tests/cases/blocks_stress_in.hex", stress_in);
     $readmemh("tests/cases/blocks_stress_out.hex", stress_out);
+    $readmemh("tests/cases/blocks_side.hex", blocks_side);
+    $readmemh("tests/cases/blocks_side_alt.hex", blocks_side_alt);
+    $readmemh("tests/cases/blocks_stress_side.hex", stress_side);
     $readmemh("tests/cases/coef.hex", coef_main);
     $readmemh("tests/cases/coef_alt.hex", coef_alt);
     $readmemh("tests/cases/coef_stress.hex", coef_stress);
+    if (!side_loaded(SET_MAIN, BLOCKS) || !side_loaded(SET_ALT, BLOCKS) || !side_loaded(SET_STRESS, STRESS_BLOCKS))
+      fail("expected out_side words missing from tests/cases");
     for (int index = 0; index < COEFFICIENTS; index++)
       coef_model[index] = '0;
     for (int index = 0; index < RESULT_SLOTS; index++) begin
--- a/tests/unit/engine_tb.sv
+++ b/tests/unit/engine_tb.sv
@@ -32,6 +32,9 @@
   logic [NUM_ENGINES-1:0]    fifo_read = '0;
   logic [NUM_ENGINES-1:0]    fifo_data_valid;
   logic [59:0]               fifo_data [NUM_ENGINES];
+  logic [NUM_ENGINES-1:0]    timing_take = '0;
+  logic [23:0]               timing_error [NUM_ENGINES];
+  logic [23:0]               timing_level [NUM_ENGINES];
   logic                      coef_req = 1'b0;
   logic                      coef_write = 1'b0;
   logic [7:0]                coef_addr = '0;
@@ -77,6 +80,9 @@
       .fifo_read       (fifo_read[engine]),
       .fifo_data_valid (fifo_data_valid[engine]),
       .fifo_data       (fifo_data[engine]),
+      .timing_take     (timing_take[engine]),
+      .timing_error    (timing_error[engine]),
+      .timing_level    (timing_level[engine]),
       .coef_req        (coef_req),
       .coef_write      (coef_write),
       .coef_addr       (coef_addr),
@@ -93,6 +99,7 @@
   logic [15:0] samples_in [MAX_BLOCKS * BLOCK_LENGTH];
   logic [19:0] samples_out [MAX_BLOCKS * OUTPUT_LENGTH];
   logic [63:0] coefficients [256];
+  logic [23:0] side_out [MAX_BLOCKS * 2];
   string       folder;
   string       test;
   int          block_total;
@@ -107,6 +114,7 @@
     $readmemh({folder, "/", prefix, "_in.hex"}, samples_in);
     $readmemh({folder, "/", out_name, ".hex"}, samples_out);
     $readmemh({folder, "/", coef_name, ".hex"}, coefficients);
+    $readmemh({folder, "/", prefix, "_side.hex"}, side_out);
     block_total = set == "stress" ? 12 : 60;
   endtask
 
@@ -164,6 +172,7 @@
 
   always @(posedge clk) begin
     fifo_read <= '0;
+    timing_take <= '0;
     reader_pause <= 1'b0;
     if (rst) begin
       reader_engine <= 0;
@@ -178,6 +187,10 @@
       end
       else if (!reader_pause) begin
         fifo_read[reader_engine] <= 1'b1;
+        if (reader_word == 0) begin
+          timing_take[reader_engine] <= 1'b1;
+          check_timing(reader_engine);
+        end
         reader_pause <= reader_word[0];
         reader_word <= reader_word + 1;
         if (reader_word == 63) begin
@@ -253,6 +266,27 @@
     end
   endfunction
 
+  // TIMING VALUES
+  // The engine's head value belongs to the block whose first word is read.
+  int timing_checked = 0;
+  int timing_errors = 0;
+
+  function automatic void check_timing(int engine);
+    int block;
+    if (pending(engine) == 0) begin
+      return;
+    end
+    block = expected_block[engine][expected_head[engine] % QUEUE_DEPTH];
+    timing_checked++;
+    if ({timing_error[engine], timing_level[engine]} !== {side_out[2 * block], side_out[2 * block + 1]}) begin
+      timing_errors++;
+      if (timing_errors <= 3) begin
+        $display("%0d: engine %0d block %0d timing %h %h, expected %h %h", cycle, engine, block,
+                 timing_error[engine], timing_level[engine], side_out[2 * block], side_out[2 * block + 1]);
+      end
+    end
+  endfunction
+
   // PIPELINE CHECKS
   // A running engine may stop only at a frame end, the IFFT takes 256 steps
   // a frame, and the FIFO never overwrites a block that is still unread.
@@ -628,8 +662,9 @@
     check(coef_step_errors == 0, "coefficient accesses done in every engine at once");
     check(latency_errors == 0, "FIFO data three cycles after each read");
     check(invariant_errors == 0, "pipeline checks");
-    $display("%s: %0d blocks checked, %0d late, coefficient access worst %0d running, %0d stopped",
-             test, blocks_checked, late_blocks, worst_running, worst_stopped);
+    check(timing_errors == 0 && timing_checked == blocks_checked, "timing values of every block");
+    $display("%s: %0d blocks checked, %0d timing values, %0d late, coefficient access worst %0d running, %0d stopped",
+             test, blocks_checked, timing_checked, late_blocks, worst_running, worst_stopped);
     $display("%0d passed, %0d failed", passed, failed);
     $finish;
   end
--- a/tests/unit/output_tb.sv
+++ b/tests/unit/output_tb.sv
@@ -14,6 +14,9 @@
   logic [NUM_ENGINES-1:0]    fifo_read;
   logic [NUM_ENGINES-1:0]    fifo_data_valid;
   logic [60*NUM_ENGINES-1:0] fifo_data;
+  logic [NUM_ENGINES-1:0]    timing_take;
+  logic [24*NUM_ENGINES-1:0] timing_error;
+  logic [24*NUM_ENGINES-1:0] timing_level;
   logic [39:0]               out_data;
   logic                      out_valid;
   logic                      out_start;
@@ -44,6 +47,11 @@
     return mixed[19:0];
   endfunction
 
+  // Timing value of that block, error when part is 0 and level when it is 1.
+  function automatic logic [23:0] side(input int engine, input int block, input int part);
+    return sample(engine + 7, block, 1000 + part) ^ {sample(engine + 11, block, 2000 + part), 4'h0};
+  endfunction
+
   task automatic fail(input string what);
     failures++;
     if (failures < 20) begin
@@ -74,6 +82,7 @@
   for (genvar engine = 0; engine < NUM_ENGINES; engine++) begin : g_engine
     int   words_read;
     int   ready_delay;
+    int   blocks_taken;
     logic [59:0] pipe_data [READ_LATENCY];
     logic        pipe_valid [READ_LATENCY];
 
@@ -83,6 +92,7 @@
         blocks_read[engine] <= 0;
         words_read <= 0;
         ready_delay <= 0;
+        blocks_taken <= 0;
         for (int stage = 0; stage < READ_LATENCY; stage++) begin
           pipe_valid[stage] <= 1'b0;
         end
@@ -98,6 +108,15 @@
           ready_delay <= ready_delay - 1;
         end
         pipe_valid[0] <= fifo_read[engine];
+        if (timing_take[engine]) begin
+          blocks_taken <= blocks_taken + 1;
+          if (!fifo_read[engine] || words_read != 0 || blocks_taken != blocks_read[engine]) begin
+            fail($sformatf("engine %0d timing value taken away from a block's first read", engine));
+          end
+        end
+        else if (fifo_read[engine] && words_read == 0) begin
+          fail($sformatf("engine %0d first read without taking its timing value", engine));
+        end
         if (fifo_read[engine]) begin
           if (blocks_written[engine] == blocks_read[engine] || ready_delay > 0) begin
             fail($sformatf("engine %0d read without a ready block", engine));
@@ -126,6 +145,8 @@
     assign fifo_ready[engine] = !rst && (blocks_written[engine] > blocks_read[engine] || ready_delay > 0);
     assign fifo_data_valid[engine] = pipe_valid[READ_LATENCY - 1];
     assign fifo_data[60 * engine +: 60] = pipe_valid[READ_LATENCY - 1] ? pipe_data[READ_LATENCY - 1] : 60'bx;
+    assign timing_error[24 * engine +: 24] = side(engine, blocks_taken, 0);
+    assign timing_level[24 * engine +: 24] = side(engine, blocks_taken, 1);
   end
 
   // OUTPUT CHECK
@@ -136,12 +157,9 @@
 
   always @(posedge clk) begin
     if (!rst) begin
-      if (out_side !== 24'b0) begin
-        fail("out_side not zero");
-      end
       if (!out_valid) begin
-        if (out_data !== 40'b0 || out_start !== 1'b0) begin
-          fail("out_data or out_start not zero between beats");
+        if (out_data !== 40'b0 || out_start !== 1'b0 || out_side !== 24'b0) begin
+          fail("out_data, out_start or out_side not zero between beats");
         end
       end
       else begin
@@ -153,6 +171,10 @@
           fail($sformatf("beat %0d of engine %0d block %0d carries %h", beat, expected_engine,
                          expected_block, out_data));
         end
+        if (out_side !== (beat < 2 ? side(expected_engine, expected_block, beat) : 24'b0)) begin
+          fail($sformatf("beat %0d of engine %0d block %0d carries out_side %h", beat, expected_engine,
+                         expected_block, out_side));
+        end
         beats_total++;
         if (beat == 95) begin
           beat = 0;
@@ -205,7 +227,7 @@
     expected_block = 0;
     beat = 0;
     @(posedge clk);
-    if (out_valid !== 1'b0 || out_data !== 40'b0) begin
+    if (out_valid !== 1'b0 || out_data !== 40'b0 || out_side !== 24'b0) begin
       fail("outputs not cleared by reset");
     end
     repeat (10 * FRAME) @(posedge clk);
--- /dev/null
+++ b/tests/unit/estimator_tb.sv
@@ -0,0 +1,303 @@
+// Unit bench of the timing-error estimator against the reference model's values.
+module estimator_tb;
+
+  localparam int FRAMES = 24;
+  localparam int FRAME_LENGTH = 320;
+  localparam int IFFT_LATENCY = 282;
+  localparam int ROUNDS = 3;
+  localparam int WINDOW_STEPS = 64;
+
+  logic clk = 1'b0;
+  logic rst = 1'b1;
+
+  always #1 clk = !clk;
+
+  // CLOCKS
+  // The engine gate and the IFFT gate as the engine builds them.
+  logic run = 1'b1;
+  logic engine_clk;
+  logic ifft_clk;
+  logic advance;
+
+  cde_clock_gate u_engine_gate (
+    .clk         (clk),
+    .enable      (run | rst),
+    .test_enable (1'b0),
+    .gated_clk   (engine_clk)
+  );
+
+  cde_clock_gate u_ifft_gate (
+    .clk         (engine_clk),
+    .enable      (advance | rst),
+    .test_enable (1'b0),
+    .gated_clk   (ifft_clk)
+  );
+
+  // VECTORS
+  logic [23:0] frames_in [FRAMES * 256];
+  logic [23:0] values_out [FRAMES * 2];
+
+  // FRAME SCHEDULE
+  // The IFFT reads word m in frame cycle m + 2, as the reorder presents it.
+  int          phase = FRAME_LENGTH - 1;
+  logic        frame_tag = 1'b0;
+  int          frame_vector = 0;
+  logic        ifft_in_start;
+  logic [23:0] ifft_in_data;
+  logic [23:0] junk = '0;
+
+  assign advance = !rst && phase >= 2 && phase < 258;
+  assign ifft_in_start = !rst && phase == 2;
+  assign ifft_in_data = advance ? (frame_tag ? frames_in[frame_vector * 256 + phase - 2] : junk) : junk;
+
+  always @(posedge engine_clk) begin
+    junk <= 24'($urandom);
+    if (rst) begin
+      phase <= FRAME_LENGTH - 1;
+    end
+    else begin
+      phase <= (phase == FRAME_LENGTH - 1) ? 0 : phase + 1;
+    end
+  end
+
+  // IFFT OUTPUT
+  // Start and tag come out IFFT_LATENCY steps after they went in.
+  logic [1:0] pipe [IFFT_LATENCY];
+  logic       ifft_out_start;
+  logic       ifft_out_tag;
+
+  always @(posedge ifft_clk) begin
+    if (rst) begin
+      for (int index = 0; index < IFFT_LATENCY; index++) begin
+        pipe[index] <= '0;
+      end
+    end
+    else begin
+      pipe[0] <= {ifft_in_start, frame_tag};
+      for (int index = 1; index < IFFT_LATENCY; index++) begin
+        pipe[index] <= pipe[index - 1];
+      end
+    end
+  end
+
+  assign ifft_out_start = pipe[IFFT_LATENCY - 1][1];
+  assign ifft_out_tag = pipe[IFFT_LATENCY - 1][0];
+
+  // DESIGN
+  logic        timing_take = 1'b0;
+  logic [23:0] timing_error;
+  logic [23:0] timing_level;
+
+  cde_timing_estimator u_dut (
+    .clk            (engine_clk),
+    .ifft_clk       (ifft_clk),
+    .rst            (rst),
+    .scan_en        (1'b0),
+    .advance        (advance),
+    .ifft_in_start  (ifft_in_start),
+    .ifft_in_tag    (frame_tag),
+    .ifft_in_data   (ifft_in_data),
+    .ifft_out_start (ifft_out_start),
+    .ifft_out_tag   (ifft_out_tag),
+    .timing_take    (timing_take),
+    .timing_error   (timing_error),
+    .timing_level   (timing_level)
+  );
+
+  // RESULTS
+  int passed = 0;
+  int failed = 0;
+  int cycle = 0;
+
+  always @(posedge clk) begin
+    cycle <= cycle + 1;
+  end
+
+  task automatic check(bit condition, string what);
+    if (condition) begin
+      passed++;
+    end
+    else begin
+      failed++;
+      $display("%0d: FAIL %s", cycle, what);
+    end
+  endtask
+
+  // BLOCKS IN FLIGHT
+  // Vector numbers of real frames in the order they entered the IFFT, and the
+  // cycle at which each value entered the queue.
+  int sent [$];
+  int entered [$];
+  int wait_limit [$];
+  int queued = 0;
+  int queued_most = 0;
+  int taken = 0;
+  int value_errors = 0;
+  logic stepped = 1'b0;
+
+  always @(posedge engine_clk) begin
+    stepped <= rst ? 1'b0 : advance;
+  end
+
+  always @(posedge engine_clk) begin
+    timing_take <= 1'b0;
+    if (rst) begin
+      queued = 0;
+      entered.delete();
+      wait_limit.delete();
+    end
+    else begin
+      if (stepped && ifft_out_start && ifft_out_tag) begin
+        queued++;
+        entered.push_back(cycle);
+        wait_limit.push_back($urandom_range(600));
+        if (queued > queued_most) begin
+          queued_most = queued;
+        end
+      end
+      if (queued > 0 && !timing_take && cycle >= entered[0] + wait_limit[0]) begin
+        if ({timing_error, timing_level} !== {values_out[2 * sent[0]], values_out[2 * sent[0] + 1]}) begin
+          value_errors++;
+          if (value_errors <= 5) begin
+            $display("%0d: vector %0d gives %h %h, expected %h %h", cycle, sent[0], timing_error, timing_level,
+                     values_out[2 * sent[0]], values_out[2 * sent[0] + 1]);
+          end
+        end
+        timing_take <= 1'b1;
+        void'(sent.pop_front());
+        void'(entered.pop_front());
+        void'(wait_limit.pop_front());
+        queued--;
+        taken++;
+      end
+    end
+  end
+
+  // WINDOW GATE
+  // The delay line clock runs 64 edges in a real frame and none in an empty one.
+  int window_edges = 0;
+  int window_errors = 0;
+
+  always @(posedge u_dut.window_clk) begin
+    if (rst) begin
+      window_edges = 0;
+    end
+    else begin
+      window_edges++;
+    end
+  end
+
+  always @(posedge engine_clk) begin
+    if (!rst && phase == FRAME_LENGTH - 1) begin
+      if (window_edges != (frame_tag ? WINDOW_STEPS : 0)) begin
+        window_errors++;
+        $display("%0d: %0d delay line edges in a frame with tag %0d", cycle, window_edges, frame_tag);
+      end
+      window_edges = 0;
+    end
+  end
+
+  // FRAMES
+  // Picks the content of the next frame at its boundary: a real frame with
+  // the next vector, or an empty one.
+  int next_vector = 0;
+  int empty_percent = 25;
+  int real_frames = 0;
+
+  always @(posedge engine_clk) begin
+    if (!rst && phase == FRAME_LENGTH - 1) begin
+      if (next_vector < ROUNDS * FRAMES && $urandom_range(99) >= empty_percent) begin
+        frame_tag <= 1'b1;
+        frame_vector <= next_vector % FRAMES;
+        sent.push_back(next_vector % FRAMES);
+        next_vector++;
+        real_frames++;
+      end
+      else begin
+        frame_tag <= 1'b0;
+      end
+    end
+  end
+
+  // ENGINE STOPS
+  // The engine clock stops at a frame end once no block is in flight, as the
+  // block control does, and wakes a while later.
+  task automatic idle_stop(int cycles);
+    @(posedge clk);
+    while (!(phase == FRAME_LENGTH - 1 && sent.size() == 0 && !frame_tag)) begin
+      @(posedge clk);
+    end
+    run <= 1'b0;
+    repeat (cycles) @(posedge clk);
+    run <= 1'b1;
+  endtask
+
+  task automatic wait_vectors(int count);
+    while (next_vector < count) begin
+      @(posedge clk);
+    end
+  endtask
+
+  task automatic drain();
+    int waited = 0;
+    while (sent.size() != 0 && waited < 20000) begin
+      @(posedge clk);
+      waited++;
+    end
+    check(sent.size() == 0, "every real frame gave a value");
+  endtask
+
+  initial begin
+    string folder;
+    if (!$value$plusargs("vectors=%s", folder)) begin
+      folder = ".";
+    end
+    $readmemh({folder, "/estimator_in.hex"}, frames_in);
+    $readmemh({folder, "/estimator_out.hex"}, values_out);
+
+    // Reset changes at falling edges, so that the gates forced on by it give
+    // no extra edge at its release.
+    repeat (6) @(negedge clk);
+    rst <= 1'b0;
+
+    // back-to-back frames with empty ones among them
+    wait_vectors(FRAMES);
+    drain();
+    idle_stop(500);
+
+    // a core reset with blocks in flight
+    wait_vectors(FRAMES + 5);
+    repeat (400) @(negedge clk);
+    rst <= 1'b1;
+    repeat (4) @(negedge clk);
+    sent.delete();
+    frame_tag <= 1'b0;
+    rst <= 1'b0;
+
+    // full rate, then stops between single frames
+    empty_percent = 0;
+    wait_vectors(2 * FRAMES);
+    drain();
+    empty_percent = 50;
+    while (next_vector < ROUNDS * FRAMES) begin
+      idle_stop($urandom_range(300) + 1);
+    end
+    drain();
+
+    check(value_errors == 0, "values against the model");
+    check(window_errors == 0, "delay line clock edges per frame");
+    check(queued_most == 2, "queue held two values at most and at times");
+    check(taken >= 2 * FRAMES, "values taken");
+    $display("%0d real frames, %0d values taken, queue depth %0d", real_frames, taken, queued_most);
+    $display("%0d passed, %0d failed", passed, failed);
+    $finish;
+  end
+
+  initial begin
+    #3000000;
+    $display("%0d: FAIL time limit", cycle);
+    $display("%0d passed, %0d failed", passed, failed + 1);
+    $finish;
+  end
+
+endmodule
--- /dev/null
+++ b/tests/unit/estimator_vectors.py
@@ -0,0 +1,60 @@
+#!/usr/bin/env python3
+
+import pathlib
+import sys
+
+import numpy as np
+
+sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))
+
+import cde_model  # noqa: E402
+import snr  # noqa: E402
+
+FRAMES = 24
+
+
+def engine_frames(count, delay, seed, words):
+    signal, _ = snr.received_signal(count * snr.BLOCK_ADVANCE + snr.BLOCK_OVERLAP, 50, 16, seed, delay)
+    samples, _ = snr.quantize_input(signal)
+    blocks = snr.make_blocks(samples, count)
+    return cde_model.select_in_band(cde_model.fft320(8 * blocks), words)
+
+
+def corner_frame(generator):
+    """Every pair at the same full-scale corners, which gives the largest sums."""
+    frame = generator.integers(-2048, 2048, size=(256, 2))
+    first, second = cde_model.estimator_pairs()
+    frame[first] = generator.choice((-2048, 2047), size=2)
+    frame[second] = generator.choice((-2048, 2047), size=2)
+    return frame
+
+
+def frames(generator):
+    words = cde_model.coefficient_words(snr.equalizer_response(50))
+    result = list(engine_frames(4, 0.0, 3, words))
+    result += list(engine_frames(2, 0.2, 4, words))
+    result += list(engine_frames(2, -0.15, 5, words))
+    stress_words = cde_model.coefficient_words(7.9 * np.exp(2j * np.pi * generator.random(256)))
+    result += list(cde_model.select_in_band(cde_model.fft320(8 * generator.integers(-128, 128, size=(3, 320, 2))),
+                                            stress_words))
+    result += [corner_frame(generator) for _ in range(6)]
+    result += [generator.integers(-2048, 2048, size=(256, 2)) for _ in range(4)]
+    result += [generator.integers(-40, 41, size=(256, 2)) for _ in range(3)]
+    assert len(result) == FRAMES
+    return np.array(result)
+
+
+def main():
+    folder = pathlib.Path(sys.argv[1])
+    seed = int(sys.argv[2]) if len(sys.argv) > 2 else 1
+    folder.mkdir(parents=True, exist_ok=True)
+    data = frames(np.random.default_rng(seed))
+    error, level = cde_model.timing_estimate(data)
+    words = ["%06x" % cde_model.pack_sample(sample, 12) for frame in data for sample in frame]
+    (folder / "estimator_in.hex").write_text("\n".join(words) + "\n")
+    expected = ["%06x" % word for pair in zip(error, level) for word in cde_model.side_beats(*pair)]
+    (folder / "estimator_out.hex").write_text("\n".join(expected) + "\n")
+
+
+if __name__ == "__main__":
+    main()
--- /dev/null
+++ b/tests/unit/run_estimator.sh
@@ -0,0 +1,28 @@
+#!/bin/sh
+set -e
+
+ROOT=$(cd "$(dirname "$0")/../.." && pwd)
+BUILD=${BUILD:-$ROOT/build/unit/estimator}
+SEED=${SEED:-1}
+
+mkdir -p "$BUILD"
+python3 "$ROOT/tests/unit/estimator_vectors.py" "$BUILD" "$SEED"
+
+name=estimator
+result=""
+if verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module estimator_tb \
+    --Mdir "$BUILD/$name" -o "$name" \
+    "$ROOT/tests/unit/estimator_tb.sv" "$ROOT/rtl/cde_timing_estimator.sv" "$ROOT/rtl/cde_clock_gate.sv" \
+    "$ROOT/tests/unit/sram_clock_gate_cell.v" > "$BUILD/$name.build.log" 2>&1; then
+  "$BUILD/$name/$name" +vectors="$BUILD" > "$BUILD/$name.log" 2>&1 || true
+  result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$BUILD/$name.log" | tail -n 1)
+fi
+
+if [ -z "$result" ]; then
+  echo "$name: no result, see $BUILD/$name.build.log and $BUILD/$name.log"
+  echo "0 passed, 1 failed"
+  exit 1
+fi
+echo "$name: $result"
+echo "$result"
+test "$(echo "$result" | cut -d ' ' -f 3)" -eq 0
