// Exact product by the W8 or W16 twiddles from shift-and-add constant multiples.
module cde_constant_twiddle
  import cde_pkg::*;
#(
  parameter int POINTS = 16,                        // 8 or 16
  parameter bit INVERSE = 1'b0
) (
  input  logic                          clk,
  input  logic [$clog2(POINTS/2)-1:0]   index,      // exponent, with data_in
  input  logic [23:0]                   data_in,    // {a, b} for a + jb
  output logic [23:0]                   data_out
);

  localparam int INDEX_WIDTH = $clog2(POINTS / 2);
  localparam int P_ZEROS = (POINTS == 16) ? 1 : 2;  // low bits of P that are always 0
  localparam int Q_ZEROS = 2;
  localparam logic signed [22:0] ROUND = 23'sd1 <<< (TWIDDLE_SHIFT - 1);

  // EXPONENT DECODE
  // Each output is alpha a + beta b, with {|alpha|, |beta|} one of {1024, 0},
  // {946, 392} and {724, 724}. The larger magnitude goes to the product P of
  // x and the smaller to Q of y, and both signs wait for the last stage.
  localparam int COSINE [8] = '{1024, 946, 724, 392, 0, -392, -724, -946};   // q(cos(pi t / 8))
  localparam int SINE [8] = '{0, 392, 724, 946, 1024, 946, 724, 392};        // q(sin(pi t / 8))

  typedef struct packed {
    logic [1:0] pair;         // 0, 1, 2 for 1024, 946 and 724 in P
    logic [1:0] take_b;       // x = b and y = a, for {re, im}
    logic [1:0] negate_p;
    logic [1:0] negate_q;
  } control_t;

  function automatic control_t decode(int exponent);
    control_t control;
    int       turn;
    int       cosine;
    int       sine;
    int       alpha;
    int       beta;
    int       larger;
    int       smaller;

    turn = exponent * 16 / POINTS;
    cosine = COSINE[turn];
    sine = INVERSE ? SINE[turn] : -SINE[turn];
    control = '0;
    for (int part = 0; part < 2; part++) begin
      // re = c a - s b and im = s a + c b
      alpha = (part == 1) ? cosine : sine;
      beta = (part == 1) ? -sine : cosine;
      if ((alpha < 0 ? -alpha : alpha) >= (beta < 0 ? -beta : beta)) begin
        larger = alpha;
        smaller = beta;
      end else begin
        larger = beta;
        smaller = alpha;
        control.take_b[part] = 1'b1;
      end
      control.negate_p[part] = (larger < 0);
      control.negate_q[part] = (smaller < 0);
      if (part == 1) begin
        control.pair = (larger == 1024 || larger == -1024) ? 2'd0
                     : (larger == 946 || larger == -946) ? 2'd1 : 2'd2;
      end
    end
    return control;
  endfunction

  control_t control_table [POINTS/2];

  for (genvar i = 0; i < POINTS / 2; i++) begin : g_control
    assign control_table[i] = decode(i);
  end

  // FIVE TIMES A AND B
  // 5a = 4 (a + floor(a / 4)) + a mod 4, so only the upper 13 bits of each
  // multiple are registered.
  logic signed [11:0]      real_in;
  logic signed [11:0]      imag_in;
  logic signed [11:0]      real_1;
  logic signed [11:0]      imag_1;
  logic signed [12:0]      real_quarter_1;
  logic signed [12:0]      imag_quarter_1;
  logic [INDEX_WIDTH-1:0]  index_1;

  assign real_in = data_in[23:12];
  assign imag_in = data_in[11:0];

  always_ff @(posedge clk) begin
    real_1 <= real_in;
    imag_1 <= imag_in;
    real_quarter_1 <= 13'(real_in) + 13'(real_in >>> 2);
    imag_quarter_1 <= 13'(imag_in) + 13'(imag_in >>> 2);
    index_1 <= index;
  end

  // CONSTANT MULTIPLES
  // 946 x = 1024 x - 80 x + 2 x, 724 x = 640 x + 80 x + 4 x and
  // 392 y = 320 y + 64 y + 8 y, each a sum of three terms.
  control_t               control_1;
  logic signed [14:0]     real_five;
  logic signed [14:0]     imag_five;
  logic [INDEX_WIDTH-1:0] index_2;

  assign control_1 = control_table[index_1];
  assign real_five = {real_quarter_1, real_1[1:0]};
  assign imag_five = {imag_quarter_1, imag_1[1:0]};

  always_ff @(posedge clk) begin
    index_2 <= index_1;
  end

  logic signed [21-P_ZEROS:0] p_2 [2];
  logic signed [21-Q_ZEROS:0] q_2 [2];

  for (genvar part = 0; part < 2; part++) begin : g_multiple
    logic signed [11:0] x;
    logic signed [11:0] y;
    logic signed [14:0] x_five;
    logic signed [14:0] y_five;
    logic signed [21:0] p_first;
    logic signed [21:0] p_second;
    logic signed [21:0] p_third;
    logic signed [21:0] q_first;
    logic signed [21:0] q_second;
    logic signed [21:0] q_third;
    logic               subtract;
    logic signed [21:0] p;
    logic signed [21:0] q;

    assign x = control_1.take_b[part] ? imag_1 : real_1;
    assign y = control_1.take_b[part] ? real_1 : imag_1;
    assign x_five = control_1.take_b[part] ? imag_five : real_five;
    assign y_five = control_1.take_b[part] ? real_five : imag_five;

    always_comb begin
      case (control_1.pair)
        2'd0: begin
          p_first = 22'(x) <<< 10;
          p_second = '0;
          p_third = '0;
          q_first = '0;
          q_second = '0;
          q_third = '0;
        end
        2'd1: begin
          p_first = 22'(x) <<< 10;
          p_second = 22'(x_five) <<< 4;
          p_third = 22'(x) <<< 1;
          q_first = 22'(y_five) <<< 6;
          q_second = 22'(y) <<< 6;
          q_third = 22'(y) <<< 3;
        end
        default: begin
          p_first = 22'(x_five) <<< 7;
          p_second = 22'(x_five) <<< 4;
          p_third = 22'(x) <<< 2;
          q_first = 22'(y_five) <<< 7;
          q_second = 22'(y_five) <<< 4;
          q_third = 22'(y) <<< 2;
        end
      endcase
    end

    // The middle term of 946 x is subtracted as its complement plus one.
    assign subtract = (control_1.pair == 2'd1);
    assign p = p_first + (subtract ? ~p_second : p_second) + 22'(subtract) + p_third;
    assign q = q_first + q_second + q_third;

    always_ff @(posedge clk) begin
      p_2[part] <= p[21:P_ZEROS];
      q_2[part] <= q[21:Q_ZEROS];
    end
  end

  // SIGNS, ROUNDING AND SATURATION
  control_t    control_2;
  logic [11:0] saturated [2];

  assign control_2 = control_table[index_2];

  for (genvar part = 0; part < 2; part++) begin : g_output
    logic                       negate_p;
    logic                       negate_q;
    logic signed [21-P_ZEROS:0] p_flipped;
    logic signed [21-Q_ZEROS:0] q_flipped;
    logic signed [22:0]         p_term;
    logic signed [22:0]         q_term;
    logic signed [22:0]         full;

    // A negated product is its complement plus one at its lowest kept bit.
    assign negate_p = control_2.negate_p[part];
    assign negate_q = control_2.negate_q[part];
    assign p_flipped = negate_p ? ~p_2[part] : p_2[part];
    assign q_flipped = negate_q ? ~q_2[part] : q_2[part];
    assign p_term = 23'(p_flipped) <<< P_ZEROS;
    assign q_term = 23'(q_flipped) <<< Q_ZEROS;
    assign full = p_term + q_term + (23'(negate_p) <<< P_ZEROS) + (23'(negate_q) <<< Q_ZEROS) + ROUND;

    cde_saturate #(.IN_WIDTH(23 - TWIDDLE_SHIFT), .OUT_WIDTH(12)) u_saturate (
      .value_in  (full[22:TWIDDLE_SHIFT]),
      .value_out (saturated[part])
    );
  end

  always_ff @(posedge clk) begin
    data_out <= {saturated[1], saturated[0]};
  end

endmodule
