// Unit testbench of the IFFT-256 on a gated clock against the reference model.
module ifft256_tb;

  import cde_pkg::*;

  localparam int POINTS = 256;
  localparam int MAX_FRAMES = 64;

  logic        clk = 1'b0;
  logic        advance = 1'b0;
  logic        advance_latched = 1'b0;
  logic        step_clk;
  logic        rst = 1'b1;
  logic        in_start = 1'b0;
  logic        in_tag = 1'b0;
  logic [23:0] in_data = '0;
  logic        out_start;
  logic        out_tag;
  logic [23:0] out_data;

  always #1 clk = !clk;

  // GATED CLOCK
  // The clock stops for 64 of every 320 cycles and for single cycles in
  // between, so the bench counts steps on step_clk only.
  int free_cycle = 0;

  always @(posedge clk) begin
    free_cycle <= free_cycle + 1;
    advance <= rst || ((free_cycle % 320) < 256 && (free_cycle % 11) != 5);
  end

  always @(negedge clk) begin
    advance_latched <= advance;
  end

  assign step_clk = clk && advance_latched;

  cde_ifft256 u_dut (
    .clk       (step_clk),
    .rst       (rst),
    .scan_en   (1'b0),
    .in_start  (in_start),
    .in_tag    (in_tag),
    .in_data   (in_data),
    .out_start (out_start),
    .out_tag   (out_tag),
    .out_data  (out_data)
  );

  // VECTORS
  logic [23:0] stimulus [MAX_FRAMES * POINTS];
  logic [23:0] expected [MAX_FRAMES * POINTS];
  string       folder;
  int          frames;

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = ".";
    end
    if (!$value$plusargs("frames=%d", frames)) begin
      frames = 6;
    end
    $readmemh({folder, "/ifft256_in.hex"}, stimulus);
    $readmemh({folder, "/ifft256_out.hex"}, expected);
  end

  // STIMULUS
  // Frames follow back to back in steps, with the tag 1 except on frame 2.
  initial begin
    repeat (4) @(posedge step_clk);
    rst = 1'b0;
    repeat (5) @(posedge step_clk);
    for (int f = 0; f < frames; f++) begin
      for (int n = 0; n < POINTS; n++) begin
        in_start <= (n == 0);
        in_tag <= (n == 0) && (f != 2);
        in_data <= stimulus[f * POINTS + n];
        @(posedge step_clk);
      end
    end
    in_start <= 1'b0;
    in_data <= '0;
  end

  // CHECKS
  int step = 0;
  int in_frame = 0;
  int start_step [MAX_FRAMES];
  int frame = -1;
  int position = 0;
  int frame_errors = 0;
  int passed = 0;
  int failed = 0;

  always @(posedge step_clk) begin
    step = step + 1;
    if (!rst && in_start === 1'b1) begin
      start_step[in_frame] = step;
      in_frame = in_frame + 1;
    end
    if (!rst && out_start === 1'b1) begin
      frame = frame + 1;
      position = 0;
      frame_errors = 0;
      if (frame < frames && step - start_step[frame] == IFFT_LATENCY && out_tag === (frame != 2)) begin
        passed = passed + 1;
      end else begin
        $display("frame %0d: start after %0d steps, expected %0d, tag %b", frame,
                 step - start_step[frame], IFFT_LATENCY, out_tag);
        failed = failed + 1;
      end
    end
    if (!rst && frame >= 0 && frame < frames && position < POINTS) begin
      if (out_data !== expected[frame * POINTS + position]) begin
        if (frame_errors < 4) begin
          $display("frame %0d step %0d: %h, expected %h", frame, position, out_data,
                   expected[frame * POINTS + position]);
        end
        frame_errors = frame_errors + 1;
      end
      position = position + 1;
      if (position == POINTS) begin
        if (frame_errors == 0) begin
          passed = passed + 1;
        end else begin
          failed = failed + 1;
        end
      end
    end
  end

  initial begin
    wait (!rst);
    repeat (frames * POINTS + IFFT_LATENCY + 40) @(posedge step_clk);
    if (frame + 1 != frames) begin
      $display("%0d of %0d frames seen", frame + 1, frames);
      failed = failed + 1;
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
