--- /dev/null
+++ b/rtl/cde_timing_estimator.sv
@@ -0,0 +1,294 @@
+// Timing-error estimator of one engine, from roll-off bin pairs at the IFFT input.
+module cde_timing_estimator (
+  input  logic        clk,             // engine clock
+  input  logic        ifft_clk,        // one edge per IFFT advance step
+  input  logic        rst,
+  input  logic        scan_en,
+  input  logic        advance,         // IFFT steps at the end of this cycle
+  input  logic        ifft_in_start,   // m = 0 of a frame
+  input  logic        ifft_in_tag,
+  input  logic [23:0] ifft_in_data,    // reorder word m
+  input  logic        ifft_out_start,  // IFFT output step 0
+  input  logic        ifft_out_tag,
+  input  logic        timing_take,     // output unit takes the head value
+  output logic [23:0] timing_error,    // head of the queue
+  output logic [23:0] timing_level
+);
+
+  localparam int PAIRS = 32;
+  localparam int FIRST_BIN = 91;
+  localparam int SPACING = 43;
+  localparam int BIN_WIDTH = 8;
+  localparam int PAIR_WIDTH = 17;
+  localparam int SUM_WIDTH = 22;
+  localparam int ROTATED_WIDTH = 32;
+  localparam int OUTPUT_SHIFT = 8;
+  localparam int SIDE_WIDTH = 24;
+  localparam int ROTATION_BITS = 10;
+  localparam logic [ROTATION_BITS-1:0] ROTATION_SINE = 10'd887;   // q(sin 60), q(cos 60) is 512
+
+  // Step numbers of the IFFT input. The first bins are stored on their own
+  // steps, and each second bin meets its first one step after it arrives.
+  localparam logic [7:0] STORE_FIRST = 8'(FIRST_BIN);
+  localparam logic [7:0] STORE_LAST = 8'(FIRST_BIN + PAIRS - 1);
+  localparam logic [7:0] SECOND_FIRST = 8'(FIRST_BIN + SPACING);
+  localparam logic [7:0] SECOND_LAST = 8'(FIRST_BIN + SPACING + PAIRS - 1);
+  localparam logic [7:0] PAIR_FIRST = SECOND_FIRST + 8'd1;
+  localparam logic [7:0] PAIR_LAST = SECOND_LAST + 8'd1;
+
+  // STEP COUNT
+  logic [7:0] step_next;
+  logic [7:0] step;
+  logic [7:0] step_ahead;
+  logic       frame_real;
+
+  assign step = ifft_in_start ? 8'd0 : step_next;
+  assign step_ahead = step + 8'd1;
+
+  always_ff @(posedge ifft_clk) begin
+    if (rst) begin
+      step_next <= '0;
+      frame_real <= 1'b0;
+    end
+    else begin
+      step_next <= step_ahead;
+      if (ifft_in_start) begin
+        frame_real <= ifft_in_tag;
+      end
+    end
+  end
+
+  // BIN ROUNDING
+  // Rounds off four bits, half up, and saturates to eight.
+  function automatic logic [BIN_WIDTH-1:0] bin_round(input logic [11:0] value);
+    logic [12:0] sum;
+    logic [8:0]  shifted;
+    sum = {value[11], value} + 13'd8;
+    shifted = sum[12:4];
+    if (!value[11] && shifted[8:7] != 2'b00) begin
+      return 8'h7f;
+    end
+    else begin
+      return shifted[7:0];
+    end
+  endfunction
+
+  logic [2*BIN_WIDTH-1:0] bin;
+
+  assign bin = {bin_round(ifft_in_data[23:12]), bin_round(ifft_in_data[11:0])};
+
+  // WINDOW GATE
+  // The delay line shifts on the store and pair steps of a real frame only.
+  // The enable is a flop set one step ahead, since it drives a clock gate.
+  // The gate hangs from the engine clock beside the IFFT gate, not below it,
+  // so that no engine branch has gates three deep. The window lies inside
+  // the IFFT's 256 steps, so it opens on advance cycles only.
+  logic window_open;
+  logic window_enable;
+  logic window_clk;
+
+  always_ff @(posedge ifft_clk) begin
+    if (rst) begin
+      window_open <= 1'b0;
+    end
+    else begin
+      window_open <= frame_real
+                   & (((step_ahead >= STORE_FIRST) & (step_ahead <= STORE_LAST))
+                   | ((step_ahead >= PAIR_FIRST) & (step_ahead <= PAIR_LAST)));
+    end
+  end
+
+  assign window_enable = window_open | rst;
+
+  cde_clock_gate u_window_gate (
+    .clk         (clk),
+    .enable      (window_enable),
+    .test_enable (scan_en),
+    .gated_clk   (window_clk)
+  );
+
+  // DELAY LINE
+  // After the store steps the first bin of the first pair sits at the end of
+  // the line, and each pair step moves the next one there.
+  logic [2*BIN_WIDTH-1:0] line [PAIRS];
+
+  always_ff @(posedge window_clk) begin
+    line[0] <= bin;
+    for (int index = 1; index < PAIRS; index++) begin
+      line[index] <= line[index - 1];
+    end
+  end
+
+  // SECOND BIN
+  logic                        second_valid;
+  logic                        second_first;
+  logic                        second_last;
+  logic signed [BIN_WIDTH-1:0] second_real;
+  logic signed [BIN_WIDTH-1:0] second_imag;
+  logic signed [BIN_WIDTH-1:0] first_real;
+  logic signed [BIN_WIDTH-1:0] first_imag;
+
+  always_ff @(posedge ifft_clk) begin
+    if (rst) begin
+      second_valid <= 1'b0;
+    end
+    else begin
+      second_valid <= frame_real & (step >= SECOND_FIRST) & (step <= SECOND_LAST);
+    end
+  end
+
+  always_ff @(posedge ifft_clk) begin
+    second_first <= (step == SECOND_FIRST);
+    second_last <= (step == SECOND_LAST);
+    {second_real, second_imag} <= bin;
+  end
+
+  assign {first_real, first_imag} = line[PAIRS - 1];
+
+  // PAIR PRODUCT
+  // Second bin times the conjugate of the first.
+  logic                         pair_valid;
+  logic                         pair_first;
+  logic                         pair_last;
+  logic signed [PAIR_WIDTH-1:0] pair_real;
+  logic signed [PAIR_WIDTH-1:0] pair_imag;
+
+  always_ff @(posedge ifft_clk) begin
+    if (rst) begin
+      pair_valid <= 1'b0;
+    end
+    else begin
+      pair_valid <= second_valid;
+    end
+  end
+
+  always_ff @(posedge ifft_clk) begin
+    pair_first <= second_first;
+    pair_last <= second_last;
+    pair_real <= PAIR_WIDTH'(second_real) * PAIR_WIDTH'(first_real)
+               + PAIR_WIDTH'(second_imag) * PAIR_WIDTH'(first_imag);
+    pair_imag <= PAIR_WIDTH'(second_imag) * PAIR_WIDTH'(first_real)
+               - PAIR_WIDTH'(second_real) * PAIR_WIDTH'(first_imag);
+  end
+
+  // BLOCK SUM
+  logic                        sum_done;
+  logic signed [SUM_WIDTH-1:0] sum_real;
+  logic signed [SUM_WIDTH-1:0] sum_imag;
+
+  always_ff @(posedge ifft_clk) begin
+    if (rst) begin
+      sum_done <= 1'b0;
+    end
+    else begin
+      sum_done <= pair_valid & pair_last;
+    end
+  end
+
+  always_ff @(posedge ifft_clk) begin
+    if (pair_valid) begin
+      sum_real <= (pair_first ? '0 : sum_real) + SUM_WIDTH'(pair_real);
+      sum_imag <= (pair_first ? '0 : sum_imag) + SUM_WIDTH'(pair_imag);
+    end
+  end
+
+  // ROTATION
+  // The sum is multiplied by 512 + j887 one constant bit per step, most
+  // significant first. The cosine 512 has its only bit in the first step, so
+  // later steps add the sine terms alone. The rotated sum stays in place
+  // until the next real frame's rotation, after its block has been queued.
+  logic                            rotating;
+  logic                            rotation_first;
+  logic [3:0]                      rotation_count;
+  logic [ROTATION_BITS-1:0]        sine_bits;
+  logic signed [ROTATED_WIDTH-1:0] rotated_real;
+  logic signed [ROTATED_WIDTH-1:0] rotated_imag;
+  logic signed [ROTATED_WIDTH-1:0] base_real;
+  logic signed [ROTATED_WIDTH-1:0] base_imag;
+  logic signed [ROTATED_WIDTH-1:0] term_real;
+  logic signed [ROTATED_WIDTH-1:0] term_imag;
+
+  always_ff @(posedge ifft_clk) begin
+    if (rst) begin
+      rotating <= 1'b0;
+      rotation_first <= 1'b0;
+      rotation_count <= '0;
+    end
+    else begin
+      rotation_first <= sum_done;
+      if (sum_done) begin
+        rotating <= 1'b1;
+        rotation_count <= 4'(ROTATION_BITS - 1);
+      end
+      else if (rotating) begin
+        rotating <= (rotation_count != 4'd0);
+        rotation_count <= rotation_count - 4'd1;
+      end
+    end
+  end
+
+  always_ff @(posedge ifft_clk) begin
+    sine_bits <= sum_done ? ROTATION_SINE : (sine_bits << 1);
+  end
+
+  assign base_real = rotation_first ? ROTATED_WIDTH'(sum_real) : (rotated_real <<< 1);
+  assign base_imag = rotation_first ? ROTATED_WIDTH'(sum_imag) : (rotated_imag <<< 1);
+  assign term_real = sine_bits[ROTATION_BITS-1] ? ROTATED_WIDTH'(sum_imag) : '0;
+  assign term_imag = sine_bits[ROTATION_BITS-1] ? ROTATED_WIDTH'(sum_real) : '0;
+
+  always_ff @(posedge ifft_clk) begin
+    if (rotating) begin
+      rotated_real <= base_real - term_real;
+      rotated_imag <= base_imag + term_imag;
+    end
+  end
+
+  // SIDE QUEUE
+  // A block's value enters when the block's first IFFT output step is taken
+  // and leaves when the output unit issues the block's first FIFO read. The
+  // block holds an output FIFO half over that whole time, so two entries do.
+  // The rotated sum of full-scale bins stays below 2^31, so the rounded value
+  // always fits 24 bits.
+  logic                  stepped;
+  logic                  push;
+  logic [SIDE_WIDTH-1:0] rounded_error;
+  logic [SIDE_WIDTH-1:0] rounded_level;
+  logic [SIDE_WIDTH-1:0] queue_error [2];
+  logic [SIDE_WIDTH-1:0] queue_level [2];
+  logic                  write_slot;
+  logic                  read_slot;
+
+  assign push = stepped & ifft_out_start & ifft_out_tag;
+  assign rounded_error = SIDE_WIDTH'(rotated_imag[ROTATED_WIDTH-1:OUTPUT_SHIFT])
+                       + SIDE_WIDTH'(rotated_imag[OUTPUT_SHIFT-1]);
+  assign rounded_level = SIDE_WIDTH'(rotated_real[ROTATED_WIDTH-1:OUTPUT_SHIFT])
+                       + SIDE_WIDTH'(rotated_real[OUTPUT_SHIFT-1]);
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      stepped <= 1'b0;
+      write_slot <= 1'b0;
+      read_slot <= 1'b0;
+    end
+    else begin
+      stepped <= advance;
+      if (push) begin
+        write_slot <= ~write_slot;
+      end
+      if (timing_take) begin
+        read_slot <= ~read_slot;
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (push) begin
+      queue_error[write_slot] <= rounded_error;
+      queue_level[write_slot] <= rounded_level;
+    end
+  end
+
+  assign timing_error = queue_error[read_slot];
+  assign timing_level = queue_level[read_slot];
+
+endmodule
--- a/rtl/cde_engine.sv
+++ b/rtl/cde_engine.sv
@@ -1,4 +1,5 @@
-// One overlap-save engine: input buffer, FFT-320, coefficient multiply, reorder, IFFT-256 and output FIFO.
+// One overlap-save engine: input buffer, FFT-320, coefficient multiply, reorder, IFFT-256, timing-error estimator
+// and output FIFO.
 module cde_engine (
   input  logic        clk,
   input  logic        rst,
@@ -13,6 +14,9 @@
   input  logic        fifo_read,
   output logic        fifo_data_valid,
   output logic [59:0] fifo_data,
+  input  logic        timing_take,
+  output logic [23:0] timing_error,
+  output logic [23:0] timing_level,
   input  logic        coef_req,
   input  logic        coef_write,
   input  logic [7:0]  coef_addr,
@@ -193,6 +197,23 @@
     .out_data  (ifft_out_data)
   );
 
+  // TIMING-ERROR ESTIMATOR
+  cde_timing_estimator u_estimator (
+    .clk             (engine_clk),
+    .ifft_clk        (ifft_clk),
+    .rst             (rst),
+    .scan_en         (scan_en),
+    .advance         (advance),
+    .ifft_in_start   (ifft_in_start),
+    .ifft_in_tag     (ifft_in_tag),
+    .ifft_in_data    (ifft_in_data),
+    .ifft_out_start  (ifft_out_start),
+    .ifft_out_tag    (ifft_out_tag),
+    .timing_take     (timing_take),
+    .timing_error    (timing_error),
+    .timing_level    (timing_level)
+  );
+
   // OUTPUT FIFO
   cde_output_fifo u_fifo (
     .clk             (engine_clk),
--- a/rtl/cde_output.sv
+++ b/rtl/cde_output.sv
@@ -12,6 +12,11 @@
   input  logic [NUM_ENGINES-1:0]    fifo_data_valid,
   input  logic [60*NUM_ENGINES-1:0] fifo_data,
 
+  // TIMING VALUES
+  output logic [NUM_ENGINES-1:0]    timing_take,
+  input  logic [24*NUM_ENGINES-1:0] timing_error,
+  input  logic [24*NUM_ENGINES-1:0] timing_level,
+
   // OUTPUT BUS
   output logic [39:0]               out_data,
   output logic                      out_valid,
@@ -49,6 +54,7 @@
   logic [59:0]            head_word;
   logic [19:0]            next_sample;
   logic [39:0]            beat_data;
+  logic [23:0]            beat_side;
 
   // READ ISSUE
   assign issue = |(fifo_ready & turn) && reserved < COUNT_BITS'(DEPTH);
@@ -70,6 +76,43 @@
     end
   end
 
+  // TIMING VALUES
+  // The value of a block is taken with its first read. The next block's
+  // first read waits for this block's words to drain from the buffer, long
+  // after its beats 0 and 1 have gone out.
+  logic        block_first;
+  logic [23:0] block_error;
+  logic [23:0] block_level;
+  logic [23:0] error_or;
+  logic [23:0] level_or;
+
+  assign block_first = issue && words_issued == '0;
+
+  always_comb begin
+    error_or = '0;
+    level_or = '0;
+    for (int engine = 0; engine < NUM_ENGINES; engine++) begin
+      error_or = error_or | (timing_error[24*engine +: 24] & {24{turn[engine]}});
+      level_or = level_or | (timing_level[24*engine +: 24] & {24{turn[engine]}});
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      timing_take <= '0;
+    end
+    else begin
+      timing_take <= block_first ? turn : '0;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (block_first) begin
+      block_error <= error_or;
+      block_level <= level_or;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (rst) begin
       reserved <= '0;
@@ -155,23 +198,35 @@
     endcase
   end
 
+  always_comb begin
+    if (emit && beat_count == 7'd0) begin
+      beat_side = block_error;
+    end
+    else if (emit && beat_count == 7'd1) begin
+      beat_side = block_level;
+    end
+    else begin
+      beat_side = '0;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (rst) begin
       beat_count <= '0;
       out_valid <= 1'b0;
       out_start <= 1'b0;
       out_data <= '0;
+      out_side <= '0;
     end
     else begin
       out_valid <= emit;
       out_start <= emit && beat_count == '0;
       out_data <= emit ? beat_data : '0;
+      out_side <= beat_side;
       if (emit) begin
         beat_count <= beat_count == 7'(BEATS_PER_BLOCK - 1) ? '0 : beat_count + 1'b1;
       end
     end
   end
 
-  assign out_side = '0;
-
 endmodule
--- a/rtl/cde_slice.sv
+++ b/rtl/cde_slice.sv
@@ -77,6 +77,9 @@
   logic [NUM_ENGINES-1:0]    fifo_read;
   logic [NUM_ENGINES-1:0]    fifo_data_valid;
   logic [60*NUM_ENGINES-1:0] fifo_data;
+  logic [NUM_ENGINES-1:0]    timing_take;
+  logic [24*NUM_ENGINES-1:0] timing_error;
+  logic [24*NUM_ENGINES-1:0] timing_level;
   logic                      coef_req;
   logic                      coef_write;
   logic [7:0]                coef_addr;
@@ -102,6 +105,9 @@
       .fifo_read       (fifo_read[engine]),
       .fifo_data_valid (fifo_data_valid[engine]),
       .fifo_data       (fifo_data[60*engine +: 60]),
+      .timing_take     (timing_take[engine]),
+      .timing_error    (timing_error[24*engine +: 24]),
+      .timing_level    (timing_level[24*engine +: 24]),
       .coef_req        (coef_req),
       .coef_write      (coef_write),
       .coef_addr       (coef_addr),
@@ -126,6 +132,9 @@
     .fifo_read       (fifo_read),
     .fifo_data_valid (fifo_data_valid),
     .fifo_data       (fifo_data),
+    .timing_take     (timing_take),
+    .timing_error    (timing_error),
+    .timing_level    (timing_level),
     .out_data        (out_data),
     .out_valid       (out_valid),
     .out_start       (out_start),
--- a/design.json
+++ b/design.json
@@ -29,6 +29,7 @@
     "rtl/cde_sram_sp256x32.sv",
     "rtl/cde_sram_sp256x64.sv",
     "rtl/cde_sync.sv",
+    "rtl/cde_timing_estimator.sv",
     "rtl/cde_twiddle_rom.sv",
     "rtl/cde_twiddle_table.sv"
   ],
