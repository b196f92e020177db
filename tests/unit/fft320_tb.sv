// Unit testbench of the FFT-320 against vectors from the reference model.
module fft320_tb;

  import cde_pkg::*;

  localparam int POINTS = 320;
  localparam int MAX_FRAMES = 64;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        in_start = 1'b0;
  logic        in_tag = 1'b0;
  logic [23:0] in_data = '0;
  logic        out_start;
  logic        out_tag;
  logic [23:0] out_data;

  always #1 clk = !clk;

  cde_fft320 u_dut (
    .clk       (clk),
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
    $readmemh({folder, "/fft320_in.hex"}, stimulus);
    $readmemh({folder, "/fft320_out.hex"}, expected);
  end

  // STIMULUS
  // Frames follow back to back, with the tag 1 except on frame 2.

  initial begin
    repeat (4) @(posedge clk);
    rst = 1'b0;
    repeat (5) @(posedge clk);
    for (int f = 0; f < frames; f++) begin
      for (int n = 0; n < POINTS; n++) begin
        in_start <= (n == 0);
        in_tag <= (n == 0) && (f != 2);
        in_data <= stimulus[f * POINTS + n];
        @(posedge clk);
      end
    end
    in_start <= 1'b0;
    in_data <= '0;
  end

  // CHECKS
  int cycle = 0;
  int in_frame = 0;
  int start_cycle [MAX_FRAMES];
  int frame = -1;
  int position = 0;
  int frame_errors = 0;
  int passed = 0;
  int failed = 0;

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (!rst && in_start === 1'b1) begin
      start_cycle[in_frame] = cycle;
      in_frame = in_frame + 1;
    end
    if (!rst && out_start === 1'b1) begin
      frame = frame + 1;
      position = 0;
      frame_errors = 0;
      if (frame < frames && cycle - start_cycle[frame] == FFT_LATENCY && out_tag === (frame != 2)) begin
        passed = passed + 1;
      end else begin
        $display("frame %0d: start after %0d cycles, expected %0d, tag %b", frame,
                 cycle - start_cycle[frame], FFT_LATENCY, out_tag);
        failed = failed + 1;
      end
    end
    if (!rst && frame >= 0 && frame < frames && position < POINTS) begin
      if (out_data !== expected[frame * POINTS + position]) begin
        if (frame_errors < 4) begin
          $display("frame %0d time %0d: %h, expected %h", frame, position, out_data,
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
    repeat (frames * POINTS + FFT_LATENCY + 40) @(posedge clk);
    if (frame + 1 != frames) begin
      $display("%0d of %0d frames seen", frame + 1, frames);
      failed = failed + 1;
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
