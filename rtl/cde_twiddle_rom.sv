// Twiddle terms from a first-octant table folded by octant symmetry.
module cde_twiddle_rom #(
  parameter int POINTS = 64,
  parameter bit INVERSE = 1'b0
) (
  input  logic        clk,
  input  logic [2:0]  octant,        // exponent / (POINTS / 8)
  input  logic [5:0]  offset,        // exponent mod (POINTS / 8)
  output logic [11:0] term0,         // c
  output logic [11:0] term1,         // s - c
  output logic [11:0] term2          // c + s
);

  localparam logic [5:0] EIGHTH = 6'(POINTS / 8);

  // TABLE LOOKUP
  logic [5:0]  table_index;
  logic [10:0] table_cosine;
  logic [9:0]  table_sine;
  logic [2:0]  octant_1;
  logic [10:0] cosine_1;
  logic [9:0]  sine_1;

  assign table_index = octant[0] ? EIGHTH - offset : offset;

  cde_twiddle_table #(.POINTS(POINTS)) u_table (
    .index  (table_index),
    .cosine (table_cosine),
    .sine   (table_sine)
  );

  always_ff @(posedge clk) begin
    octant_1 <= octant;
    cosine_1 <= table_cosine;
    sine_1 <= table_sine;
  end

  // OCTANT FOLD
  logic               swap;
  logic               negate_cosine;
  logic               negate_sine;
  logic signed [11:0] cosine_magnitude;
  logic signed [11:0] sine_magnitude;
  logic signed [11:0] cosine_2;
  logic signed [11:0] sine_2;

  assign swap = octant_1[0] ^ octant_1[1];
  assign negate_cosine = octant_1[2] ^ octant_1[1];
  assign negate_sine = octant_1[2] ^ !INVERSE;
  assign cosine_magnitude = swap ? 12'(sine_1) : 12'(cosine_1);
  assign sine_magnitude = swap ? 12'(cosine_1) : 12'(sine_1);

  always_ff @(posedge clk) begin
    cosine_2 <= negate_cosine ? -cosine_magnitude : cosine_magnitude;
    sine_2 <= negate_sine ? -sine_magnitude : sine_magnitude;
  end

  // THREE TERMS
  always_ff @(posedge clk) begin
    term0 <= cosine_2;
    term1 <= sine_2 - cosine_2;
    term2 <= cosine_2 + sine_2;
  end

endmodule
