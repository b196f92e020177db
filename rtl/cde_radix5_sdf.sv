// Radix-5 single-delay-feedback stage of the FFT-320 with its W320 twiddle.
module cde_radix5_sdf (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        in_start,
  input  logic        in_tag,
  input  logic [23:0] in_data,
  output logic        out_start,
  output logic        out_tag,
  output logic [23:0] out_data
);

  import cde_pkg::*;

  localparam int LAST = 6;                  // last register before the writes

  // POSITION n = 64 n1 + n2
  logic [2:0] group;                        // n1 of the value in x_pipe[0]
  logic [5:0] index;                        // n2
  logic       pending;
  logic       pending_tag;
  logic       first_output;

  assign first_output = pending && (group == 3'd4) && (index == 6'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      group <= '0;
      index <= '0;
      pending <= 1'b0;
      pending_tag <= 1'b0;
    end else begin
      if (in_start) begin
        group <= '0;
        index <= '0;
      end else begin
        index <= index + 6'd1;
        if (index == 6'd63) begin
          group <= (group == 3'd4) ? 3'd0 : group + 3'd1;
        end
      end

      if (in_start) begin
        pending <= 1'b1;
        pending_tag <= in_tag;
      end else if (first_output) begin
        pending <= 1'b0;
      end
    end
  end

  // CONTROL PIPELINE
  logic [2:0] group_pipe [1:LAST];
  logic [5:0] index_pipe [1:LAST];
  logic       start_pipe [1:LAST];
  logic       tag_pipe [1:LAST];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 1; i <= LAST; i++) begin
        group_pipe[i] <= '0;
        index_pipe[i] <= '0;
        start_pipe[i] <= 1'b0;
        tag_pipe[i] <= 1'b0;
      end
    end else begin
      group_pipe[1] <= group;
      index_pipe[1] <= index;
      start_pipe[1] <= first_output;
      tag_pipe[1] <= first_output ? pending_tag : tag_pipe[1];
      for (int i = 2; i <= LAST; i++) begin
        group_pipe[i] <= group_pipe[i-1];
        index_pipe[i] <= index_pipe[i-1];
        start_pipe[i] <= start_pipe[i-1];
        tag_pipe[i] <= tag_pipe[i-1];
      end
    end
  end

  // TWIDDLE EXPONENT
  // The exponent k1 n2 of the value in group_pipe[3] is kept as a multiple
  // of 40 (octant) and a remainder, stepping by k1 along each group.
  logic [2:0] octant;
  logic [5:0] offset;
  logic [2:0] next_group;
  logic [2:0] next_k1;
  logic [6:0] offset_step;

  assign next_group = group_pipe[2];
  assign next_k1 = (next_group == 3'd4) ? 3'd0 : next_group + 3'd1;
  assign offset_step = 7'(offset) + 7'(next_k1);

  always_ff @(posedge clk) begin
    if (rst) begin
      octant <= '0;
      offset <= '0;
    end else if (index_pipe[2] == 6'd0) begin
      octant <= '0;
      offset <= '0;
    end else if (offset_step >= 7'd40) begin
      octant <= octant + 3'd1;
      offset <= 6'(offset_step - 7'd40);
    end else begin
      offset <= 6'(offset_step);
    end
  end

  // INPUT DELAY
  // Inputs are written at the same pipeline register as the butterfly
  // results, so a macro never takes two writes in one cycle.
  logic [23:0] x_pipe [0:LAST];

  always_ff @(posedge clk) begin
    x_pipe[0] <= in_data;
    for (int i = 1; i <= LAST; i++) begin
      x_pipe[i] <= x_pipe[i-1];
    end
  end

  // DELAY LINES
  // Macro 0 holds lines 0 and 1, macro 1 lines 2 and 3, even line in the
  // low half. Line n1 takes input n1 and later y(n1 + 1) of the same n2.
  logic        read_enable [2];
  logic [5:0]  read_address;
  logic        write_enable [2];
  logic [5:0]  write_address;
  logic [47:0] write_data [2];
  logic        write_low;                   // half-word write enables
  logic        write_high;
  logic [63:0] macro_data [2];
  logic [63:0] macro_mask [2];
  logic [63:0] read_data [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      read_enable[0] <= 1'b0;
      read_enable[1] <= 1'b0;
    end else begin
      read_enable[0] <= (group == 3'd4) || !group[1];
      read_enable[1] <= (group == 3'd4) || group[1];
    end
  end

  always_ff @(posedge clk) begin
    read_address <= index;
  end

  for (genvar m = 0; m < 2; m++) begin : g_macro
    assign macro_data[m] = {16'd0, write_data[m]};
    assign macro_mask[m] = {16'd0, {24{write_high}}, {24{write_low}}};

    cde_sram_rf64x64 u_line (
      .clk     (clk),
      .scan_en (scan_en),
      .wr_en   (write_enable[m]),
      .wr_addr (write_address),
      .wr_data (macro_data[m]),
      .wr_mask (macro_mask[m]),
      .rd_en   (read_enable[m]),
      .rd_addr (read_address),
      .rd_data (read_data[m])
    );
  end

  // SUMS AND DIFFERENCES
  logic signed [11:0] a_real [5];
  logic signed [11:0] a_imag [5];
  logic signed [12:0] t_real [1:4];
  logic signed [12:0] t_imag [1:4];
  logic signed [11:0] a0_real_4;
  logic signed [11:0] a0_imag_4;
  logic [23:0]        line_3;
  logic [23:0]        line_4;

  assign a_real[0] = read_data[0][23:12];
  assign a_imag[0] = read_data[0][11:0];
  assign a_real[1] = read_data[0][47:36];
  assign a_imag[1] = read_data[0][35:24];
  assign a_real[2] = read_data[1][23:12];
  assign a_imag[2] = read_data[1][11:0];
  assign a_real[3] = read_data[1][47:36];
  assign a_imag[3] = read_data[1][35:24];
  assign a_real[4] = x_pipe[3][23:12];
  assign a_imag[4] = x_pipe[3][11:0];

  always_comb begin
    case (group_pipe[3][1:0])
      2'd0: line_3 = read_data[0][23:0];
      2'd1: line_3 = read_data[0][47:24];
      2'd2: line_3 = read_data[1][23:0];
      default: line_3 = read_data[1][47:24];
    endcase
  end

  always_ff @(posedge clk) begin
    t_real[1] <= 13'(a_real[1]) + 13'(a_real[4]);
    t_imag[1] <= 13'(a_imag[1]) + 13'(a_imag[4]);
    t_real[2] <= 13'(a_real[2]) + 13'(a_real[3]);
    t_imag[2] <= 13'(a_imag[2]) + 13'(a_imag[3]);
    t_real[3] <= 13'(a_real[1]) - 13'(a_real[4]);
    t_imag[3] <= 13'(a_imag[1]) - 13'(a_imag[4]);
    t_real[4] <= 13'(a_real[2]) - 13'(a_real[3]);
    t_imag[4] <= 13'(a_imag[2]) - 13'(a_imag[3]);
    a0_real_4 <= a_real[0];
    a0_imag_4 <= a_imag[0];
    line_4 <= line_3;
  end

  // PARTIAL SUMS
  // The constant products are split over two stages of at most three terms,
  // so that each stage holds one carry-save row and one carry-propagate add.
  // C2 = -(C1 + 512), and the rounding constant is the 4 in e and f.
  //   A = 512 e + 4 m1 - 4 m2      C = 512 f - 4 m1 + 4 m2
  //   B = 32 r - 16 s - 2 p        D = 16 r + 32 s - 2 q
  logic signed [14:0] e_real;                    // 2 a0 - t2 + 4
  logic signed [14:0] e_imag;
  logic signed [14:0] f_real;                    // 2 a0 - t1 + 4
  logic signed [14:0] f_imag;
  logic signed [19:0] m1_real;                   // 79 t1
  logic signed [19:0] m1_imag;
  logic signed [19:0] m2_real;                   // 79 t2
  logic signed [19:0] m2_imag;
  logic signed [14:0] p_real;                    // t3 + 3 t4
  logic signed [14:0] p_imag;
  logic signed [14:0] q_real;                    // 3 t3 - t4
  logic signed [14:0] q_imag;
  logic signed [18:0] r_real;                    // 32 t3 + 3 t4
  logic signed [18:0] r_imag;
  logic signed [18:0] s_real;                    // 3 t3 - 32 t4
  logic signed [18:0] s_imag;
  logic signed [14:0] y0_real_5;                 // a0 + t1 + t2 + 2
  logic signed [14:0] y0_imag_5;
  logic [23:0]        line_5;

  always_ff @(posedge clk) begin
    e_real <= (15'(a0_real_4) <<< 1) - 15'(t_real[2]) + 15'sd4;
    e_imag <= (15'(a0_imag_4) <<< 1) - 15'(t_imag[2]) + 15'sd4;
    f_real <= (15'(a0_real_4) <<< 1) - 15'(t_real[1]) + 15'sd4;
    f_imag <= (15'(a0_imag_4) <<< 1) - 15'(t_imag[1]) + 15'sd4;
    m1_real <= (20'(t_real[1]) <<< 6) + (20'(t_real[1]) <<< 4) - 20'(t_real[1]);
    m1_imag <= (20'(t_imag[1]) <<< 6) + (20'(t_imag[1]) <<< 4) - 20'(t_imag[1]);
    m2_real <= (20'(t_real[2]) <<< 6) + (20'(t_real[2]) <<< 4) - 20'(t_real[2]);
    m2_imag <= (20'(t_imag[2]) <<< 6) + (20'(t_imag[2]) <<< 4) - 20'(t_imag[2]);
    p_real <= 15'(t_real[3]) + (15'(t_real[4]) <<< 1) + 15'(t_real[4]);
    p_imag <= 15'(t_imag[3]) + (15'(t_imag[4]) <<< 1) + 15'(t_imag[4]);
    q_real <= (15'(t_real[3]) <<< 1) + 15'(t_real[3]) - 15'(t_real[4]);
    q_imag <= (15'(t_imag[3]) <<< 1) + 15'(t_imag[3]) - 15'(t_imag[4]);
    r_real <= (19'(t_real[3]) <<< 5) + (19'(t_real[4]) <<< 1) + 19'(t_real[4]);
    r_imag <= (19'(t_imag[3]) <<< 5) + (19'(t_imag[4]) <<< 1) + 19'(t_imag[4]);
    s_real <= (19'(t_real[3]) <<< 1) + 19'(t_real[3]) - (19'(t_real[4]) <<< 5);
    s_imag <= (19'(t_imag[3]) <<< 1) + 19'(t_imag[3]) - (19'(t_imag[4]) <<< 5);
    y0_real_5 <= 15'(a0_real_4) + 15'(t_real[1]) + 15'(t_real[2]) + 15'sd2;
    y0_imag_5 <= 15'(a0_imag_4) + 15'(t_imag[1]) + 15'(t_imag[2]) + 15'sd2;
    line_5 <= line_4;
  end

  // BUTTERFLY SUMS
  // C1 = 316, C2 = -828, S1 = 974, S2 = 602 in units of 1/1024
  logic signed [23:0] big_a_real;                // 1024 a0 + C1 t1 + C2 t2 + 2048
  logic signed [23:0] big_a_imag;
  logic signed [23:0] big_c_real;                // 1024 a0 + C2 t1 + C1 t2 + 2048
  logic signed [23:0] big_c_imag;
  logic signed [23:0] big_b_real;                // S1 t3 + S2 t4
  logic signed [23:0] big_b_imag;
  logic signed [23:0] big_d_real;                // S2 t3 - S1 t4
  logic signed [23:0] big_d_imag;
  logic [11:0]        y0_real_saturated;
  logic [11:0]        y0_imag_saturated;
  logic [23:0]        radix_out;

  always_ff @(posedge clk) begin
    big_a_real <= (24'(e_real) <<< 9) + (24'(m1_real) <<< 2) - (24'(m2_real) <<< 2);
    big_a_imag <= (24'(e_imag) <<< 9) + (24'(m1_imag) <<< 2) - (24'(m2_imag) <<< 2);
    big_c_real <= (24'(f_real) <<< 9) - (24'(m1_real) <<< 2) + (24'(m2_real) <<< 2);
    big_c_imag <= (24'(f_imag) <<< 9) - (24'(m1_imag) <<< 2) + (24'(m2_imag) <<< 2);
    big_b_real <= (24'(r_real) <<< 5) - (24'(s_real) <<< 4) - (24'(p_real) <<< 1);
    big_b_imag <= (24'(r_imag) <<< 5) - (24'(s_imag) <<< 4) - (24'(p_imag) <<< 1);
    big_d_real <= (24'(r_real) <<< 4) + (24'(s_real) <<< 5) - (24'(q_real) <<< 1);
    big_d_imag <= (24'(r_imag) <<< 4) + (24'(s_imag) <<< 5) - (24'(q_imag) <<< 1);
  end

  cde_saturate #(.IN_WIDTH(13), .OUT_WIDTH(12)) u_y0_real_saturate (
    .value_in  (y0_real_5[14:2]),
    .value_out (y0_real_saturated)
  );

  cde_saturate #(.IN_WIDTH(13), .OUT_WIDTH(12)) u_y0_imag_saturate (
    .value_in  (y0_imag_5[14:2]),
    .value_out (y0_imag_saturated)
  );

  always_ff @(posedge clk) begin
    radix_out <= (group_pipe[5] == 3'd4) ? {y0_real_saturated, y0_imag_saturated} : line_5;
  end

  // WRITE REGISTERS
  // y1 = A - jB, y4 = A + jB, y2 = C - jD and y3 = C + jD. The last add,
  // the rounding shift and the clamp share the stage before the writes.
  logic signed [24:0] y_full_real [1:4];
  logic signed [24:0] y_full_imag [1:4];
  logic [11:0]        y_real_saturated [1:4];
  logic [11:0]        y_imag_saturated [1:4];
  logic [23:0]        y_word [1:4];

  assign y_full_real[1] = 25'(big_a_real) + 25'(big_b_imag);
  assign y_full_imag[1] = 25'(big_a_imag) - 25'(big_b_real);
  assign y_full_real[4] = 25'(big_a_real) - 25'(big_b_imag);
  assign y_full_imag[4] = 25'(big_a_imag) + 25'(big_b_real);
  assign y_full_real[2] = 25'(big_c_real) + 25'(big_d_imag);
  assign y_full_imag[2] = 25'(big_c_imag) - 25'(big_d_real);
  assign y_full_real[3] = 25'(big_c_real) - 25'(big_d_imag);
  assign y_full_imag[3] = 25'(big_c_imag) + 25'(big_d_real);

  for (genvar k = 1; k <= 4; k++) begin : g_y_saturate
    cde_saturate #(.IN_WIDTH(13), .OUT_WIDTH(12)) u_real_saturate (
      .value_in  (y_full_real[k][24:12]),
      .value_out (y_real_saturated[k])
    );

    cde_saturate #(.IN_WIDTH(13), .OUT_WIDTH(12)) u_imag_saturate (
      .value_in  (y_full_imag[k][24:12]),
      .value_out (y_imag_saturated[k])
    );

    assign y_word[k] = {y_real_saturated[k], y_imag_saturated[k]};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_enable[0] <= 1'b0;
      write_enable[1] <= 1'b0;
    end else begin
      write_enable[0] <= (group_pipe[6] == 3'd4) || !group_pipe[6][1];
      write_enable[1] <= (group_pipe[6] == 3'd4) || group_pipe[6][1];
    end
  end

  always_ff @(posedge clk) begin
    write_address <= index_pipe[6];
    if (group_pipe[6] == 3'd4) begin
      write_data[0] <= {y_word[2], y_word[1]};
      write_data[1] <= {y_word[4], y_word[3]};
    end else begin
      write_data[0] <= {x_pipe[6], x_pipe[6]};
      write_data[1] <= {x_pipe[6], x_pipe[6]};
    end
    write_low <= (group_pipe[6] == 3'd4) || !group_pipe[6][0];
    write_high <= (group_pipe[6] == 3'd4) || group_pipe[6][0];
  end

  // W320 TWIDDLE
  logic [11:0] term0;
  logic [11:0] term1;
  logic [11:0] term2;
  logic [CMUL3_LATENCY-1:0] start_delay;
  logic [CMUL3_LATENCY-1:0] tag_delay;

  cde_twiddle_rom #(.POINTS(320), .INVERSE(1'b0)) u_rom (
    .clk    (clk),
    .octant (octant),
    .offset (offset),
    .term0  (term0),
    .term1  (term1),
    .term2  (term2)
  );

  cde_cmul3 #(.DATA_WIDTH(12), .TERM_WIDTH(12), .SHIFT(TWIDDLE_SHIFT)) u_multiply (
    .clk      (clk),
    .data_in  (radix_out),
    .term0    (term0),
    .term1    (term1),
    .term2    (term2),
    .data_out (out_data)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      start_delay <= '0;
      tag_delay <= '0;
    end else begin
      start_delay <= {start_delay[CMUL3_LATENCY-2:0], start_pipe[LAST]};
      tag_delay <= {tag_delay[CMUL3_LATENCY-2:0], tag_pipe[LAST]};
    end
  end

  assign out_start = start_delay[CMUL3_LATENCY-1];
  assign out_tag = tag_delay[CMUL3_LATENCY-1];

endmodule
