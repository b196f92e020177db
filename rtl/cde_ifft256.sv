// IFFT-256 as eight radix-2 stages with conjugate twiddles.
module cde_ifft256 (
  input  logic        clk,           // gated, one edge per advance step
  input  logic        rst,
  input  logic        scan_en,
  input  logic        in_start,      // m = 0 of a frame
  input  logic        in_tag,        // 1 for a real frame, with in_start
  input  logic [23:0] in_data,
  output logic        out_start,     // step 0, sample 0
  output logic        out_tag,       // held from out_start
  output logic [23:0] out_data
);

  import cde_pkg::*;

  localparam int DELAY [IFFT_STAGES] = '{128, 64, 32, 16, 8, 4, 2, 1};

  logic        start [IFFT_STAGES+1];
  logic        tag [IFFT_STAGES+1];
  logic [23:0] data [IFFT_STAGES+1];

  assign start[0] = in_start;
  assign tag[0] = in_tag;
  assign data[0] = in_data;

  // RADIX-2 STAGES
  // W256 multipliers follow stages 1 to 6 and the +j swap stage 7.
  for (genvar s = 0; s < IFFT_STAGES; s++) begin : g_stage
    cde_radix2_sdf #(
      .DELAY          (DELAY[s]),
      .SHIFT          (IFFT_SHIFT[s]),
      .TWIDDLE_POINTS ((s < 6) ? 256 : 0),
      .ROTATE         (s == 6),
      .INVERSE        (1'b1)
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

  assign out_start = start[IFFT_STAGES];
  assign out_tag = tag[IFFT_STAGES];
  assign out_data = data[IFFT_STAGES];

endmodule
