// FFT-320 as a radix-5 stage and a 64-point radix-2 pipeline.
module cde_fft320 (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        in_start,      // sample 0 of a frame
  input  logic        in_tag,        // 1 for a real frame, with in_start
  input  logic [23:0] in_data,
  output logic        out_start,     // output time 0 of a frame
  output logic        out_tag,       // held from out_start
  output logic [23:0] out_data
);

  import cde_pkg::*;

  localparam int DELAY [FFT_STAGES] = '{32, 16, 8, 4, 2, 1};

  logic        start [FFT_STAGES+1];
  logic        tag [FFT_STAGES+1];
  logic [23:0] data [FFT_STAGES+1];

  // RADIX-5 AND W320
  cde_radix5_sdf u_radix5 (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_start  (in_start),
    .in_tag    (in_tag),
    .in_data   (in_data),
    .out_start (start[0]),
    .out_tag   (tag[0]),
    .out_data  (data[0])
  );

  // RADIX-2 STAGES
  // W64 multipliers follow stages 1 to 4 and the -j swap stage 5.
  for (genvar s = 0; s < FFT_STAGES; s++) begin : g_stage
    cde_radix2_sdf #(
      .DELAY          (DELAY[s]),
      .SHIFT          (FFT_SHIFT[s]),
      .TWIDDLE_POINTS ((s < 4) ? 64 : 0),
      .ROTATE         (s == 4),
      .INVERSE        (1'b0)
    ) u_radix2 (
      .clk       (clk),
      .rst       (rst),
      .scan_en   (scan_en),
      .in_start  (start[s]),
      .in_tag    (tag[s]),
      .in_data   (data[s]),
      .out_start (start[s+1]),
      .out_tag   (tag[s+1]),
      .out_data  (data[s+1])
    );
  end

  assign out_start = start[FFT_STAGES];
  assign out_tag = tag[FFT_STAGES];
  assign out_data = data[FFT_STAGES];

endmodule
