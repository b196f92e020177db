// Complex product with three real multipliers and a rounded, saturated output.
module cde_cmul3 #(
  parameter int DATA_WIDTH = 12,
  parameter int TERM_WIDTH = 12,
  parameter int SHIFT = 10
) (
  input  logic                         clk,
  input  logic [2*DATA_WIDTH-1:0]      data_in,      // {a, b} for a + jb
  input  logic signed [TERM_WIDTH-1:0] term0,        // c
  input  logic signed [TERM_WIDTH-1:0] term1,        // s - c
  input  logic signed [TERM_WIDTH-1:0] term2,        // c + s
  output logic [23:0]                  data_out
);

  localparam int SUM_WIDTH = DATA_WIDTH + 1;
  localparam int LOW_BITS = SUM_WIDTH / 2;
  localparam int LOW_PRODUCT_WIDTH = TERM_WIDTH + LOW_BITS + 1;
  localparam int HIGH_PRODUCT_WIDTH = TERM_WIDTH + SUM_WIDTH - LOW_BITS;
  localparam int FULL_WIDTH = SUM_WIDTH + TERM_WIDTH + 2;
  localparam int OUT_WIDTH = FULL_WIDTH - SHIFT;
  localparam logic signed [FULL_WIDTH-1:0] ROUND = (SHIFT > 0) ? (FULL_WIDTH'(1) <<< (SHIFT - 1)) : '0;

  // PRE-ADD
  logic signed [DATA_WIDTH-1:0] real_in;
  logic signed [DATA_WIDTH-1:0] imag_in;
  logic signed [DATA_WIDTH-1:0] real_1;
  logic signed [DATA_WIDTH-1:0] imag_1;
  logic signed [SUM_WIDTH-1:0]  sum_1;
  logic signed [TERM_WIDTH-1:0] term0_1;
  logic signed [TERM_WIDTH-1:0] term1_1;
  logic signed [TERM_WIDTH-1:0] term2_1;

  assign real_in = data_in[2*DATA_WIDTH-1:DATA_WIDTH];
  assign imag_in = data_in[DATA_WIDTH-1:0];

  always_ff @(posedge clk) begin
    real_1 <= real_in;
    imag_1 <= imag_in;
    sum_1 <= SUM_WIDTH'(real_in) + SUM_WIDTH'(imag_in);
    term0_1 <= term0;
    term1_1 <= term1;
    term2_1 <= term2;
  end

  // PARTIAL PRODUCTS
  // The data operand of each product is split at LOW_BITS into an unsigned
  // low part and a signed high part, to keep half a multiplier in a stage.
  logic signed [LOW_BITS:0]                  sum_low;
  logic signed [SUM_WIDTH-LOW_BITS-1:0]      sum_high;
  logic signed [LOW_BITS:0]                  real_low;
  logic signed [DATA_WIDTH-LOW_BITS-1:0]     real_high;
  logic signed [LOW_BITS:0]                  imag_low;
  logic signed [DATA_WIDTH-LOW_BITS-1:0]     imag_high;
  logic signed [LOW_PRODUCT_WIDTH-1:0]       k1_low_2;
  logic signed [HIGH_PRODUCT_WIDTH-1:0]      k1_high_2;
  logic signed [LOW_PRODUCT_WIDTH-1:0]       k2_low_2;
  logic signed [HIGH_PRODUCT_WIDTH-1:0]      k2_high_2;
  logic signed [LOW_PRODUCT_WIDTH-1:0]       k3_low_2;
  logic signed [HIGH_PRODUCT_WIDTH-1:0]      k3_high_2;

  assign sum_low = {1'b0, sum_1[LOW_BITS-1:0]};
  assign sum_high = sum_1[SUM_WIDTH-1:LOW_BITS];
  assign real_low = {1'b0, real_1[LOW_BITS-1:0]};
  assign real_high = real_1[DATA_WIDTH-1:LOW_BITS];
  assign imag_low = {1'b0, imag_1[LOW_BITS-1:0]};
  assign imag_high = imag_1[DATA_WIDTH-1:LOW_BITS];

  always_ff @(posedge clk) begin
    k1_low_2 <= LOW_PRODUCT_WIDTH'(term0_1) * LOW_PRODUCT_WIDTH'(sum_low);
    k1_high_2 <= HIGH_PRODUCT_WIDTH'(term0_1) * HIGH_PRODUCT_WIDTH'(sum_high);
    k2_low_2 <= LOW_PRODUCT_WIDTH'(term1_1) * LOW_PRODUCT_WIDTH'(real_low);
    k2_high_2 <= HIGH_PRODUCT_WIDTH'(term1_1) * HIGH_PRODUCT_WIDTH'(real_high);
    k3_low_2 <= LOW_PRODUCT_WIDTH'(term2_1) * LOW_PRODUCT_WIDTH'(imag_low);
    k3_high_2 <= HIGH_PRODUCT_WIDTH'(term2_1) * HIGH_PRODUCT_WIDTH'(imag_high);
  end

  // SUMS AND ROUNDING
  logic signed [FULL_WIDTH-1:0] k1;
  logic signed [FULL_WIDTH-1:0] k2;
  logic signed [FULL_WIDTH-1:0] k3;
  logic signed [FULL_WIDTH-1:0] real_full;
  logic signed [FULL_WIDTH-1:0] imag_full;
  logic signed [OUT_WIDTH-1:0]  real_shifted;
  logic signed [OUT_WIDTH-1:0]  imag_shifted;
  logic [11:0]                  real_saturated;
  logic [11:0]                  imag_saturated;

  assign k1 = FULL_WIDTH'(k1_low_2) + (FULL_WIDTH'(k1_high_2) <<< LOW_BITS);
  assign k2 = FULL_WIDTH'(k2_low_2) + (FULL_WIDTH'(k2_high_2) <<< LOW_BITS);
  assign k3 = FULL_WIDTH'(k3_low_2) + (FULL_WIDTH'(k3_high_2) <<< LOW_BITS);
  assign real_full = k1 - k3 + ROUND;
  assign imag_full = k1 + k2 + ROUND;
  assign real_shifted = real_full[FULL_WIDTH-1:SHIFT];
  assign imag_shifted = imag_full[FULL_WIDTH-1:SHIFT];

  cde_saturate #(.IN_WIDTH(OUT_WIDTH), .OUT_WIDTH(12)) u_real_saturate (
    .value_in  (real_shifted),
    .value_out (real_saturated)
  );

  cde_saturate #(.IN_WIDTH(OUT_WIDTH), .OUT_WIDTH(12)) u_imag_saturate (
    .value_in  (imag_shifted),
    .value_out (imag_saturated)
  );

  always_ff @(posedge clk) begin
    data_out <= {real_saturated, imag_saturated};
  end

endmodule
