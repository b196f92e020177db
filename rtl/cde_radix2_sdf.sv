// Radix-2 decimation-in-frequency single-delay-feedback stage with its twiddle.
module cde_radix2_sdf #(
  parameter int DELAY = 1,
  parameter int SHIFT = 0,
  parameter int TWIDDLE_POINTS = 0,     // 0 for no twiddle multiplier
  parameter bit ROTATE = 1'b0,          // difference 1 times -j (+j when INVERSE)
  parameter bit INVERSE = 1'b0
) (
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

  localparam int COUNT_WIDTH = $clog2(2 * DELAY);
  localparam logic [COUNT_WIDTH-1:0] FIRST_SUM = COUNT_WIDTH'(DELAY);
  localparam logic signed [13:0] ROUND = (SHIFT > 0) ? 14'sd1 : 14'sd0;

  // POSITION IN THE GROUP OF 2 x DELAY
  logic [COUNT_WIDTH-1:0] position_last;
  logic [COUNT_WIDTH-1:0] position;
  logic                   second_half;

  assign position = in_start ? '0 : position_last + 1'b1;
  assign second_half = position[COUNT_WIDTH-1];

  always_ff @(posedge clk) begin
    if (rst) begin
      position_last <= '0;
    end else begin
      position_last <= position;
    end
  end

  // BUTTERFLY
  // The delay line holds 13-bit values: inputs during the first half and
  // unrounded differences during the second, rounded when they leave.
  logic signed [11:0] in_real;
  logic signed [11:0] in_imag;
  logic signed [12:0] delayed_real;
  logic signed [12:0] delayed_imag;
  logic signed [12:0] push_real;
  logic signed [12:0] push_imag;
  logic signed [13:0] sum_real;
  logic signed [13:0] sum_imag;
  logic [11:0]        saturated_real;
  logic [11:0]        saturated_imag;
  logic [23:0]        butterfly_out;

  assign in_real = in_data[23:12];
  assign in_imag = in_data[11:0];
  assign push_real = second_half ? delayed_real - 13'(in_real) : 13'(in_real);
  assign push_imag = second_half ? delayed_imag - 13'(in_imag) : 13'(in_imag);
  assign sum_real = 14'(delayed_real) + (second_half ? 14'(in_real) : 14'sd0) + ROUND;
  assign sum_imag = 14'(delayed_imag) + (second_half ? 14'(in_imag) : 14'sd0) + ROUND;

  cde_saturate #(.IN_WIDTH(14 - SHIFT), .OUT_WIDTH(12)) u_real_saturate (
    .value_in  (sum_real[13:SHIFT]),
    .value_out (saturated_real)
  );

  cde_saturate #(.IN_WIDTH(14 - SHIFT), .OUT_WIDTH(12)) u_imag_saturate (
    .value_in  (sum_imag[13:SHIFT]),
    .value_out (saturated_imag)
  );

  always_ff @(posedge clk) begin
    butterfly_out <= {saturated_real, saturated_imag};
  end

  // DELAY LINE
  generate
    if (DELAY <= 16) begin : g_flops
      logic [25:0] line [DELAY];

      always_ff @(posedge clk) begin
        line[0] <= {push_real, push_imag};
        for (int i = 1; i < DELAY; i++) begin
          line[i] <= line[i-1];
        end
      end

      assign delayed_real = line[DELAY-1][25:13];
      assign delayed_imag = line[DELAY-1][12:0];
    end else begin : g_sram
      // A value pushed in cycle t is written in t + 1 and read from
      // t + DELAY - 2, so the read address runs three ahead of the write.
      localparam int ADDRESS_WIDTH = $clog2(DELAY);
      localparam int MACRO_WIDTH = (DELAY == 32) ? 46 : 64;

      logic                     write_enable;
      logic                     read_enable;
      logic [ADDRESS_WIDTH-1:0] write_address;
      logic [ADDRESS_WIDTH-1:0] read_address;
      logic [25:0]              write_data;
      logic [MACRO_WIDTH-1:0]   macro_data;
      logic [MACRO_WIDTH-1:0]   macro_mask;
      logic [MACRO_WIDTH-1:0]   read_data;

      assign macro_data = MACRO_WIDTH'(write_data);
      assign macro_mask = {{(MACRO_WIDTH-26){1'b0}}, {26{1'b1}}};

      always_ff @(posedge clk) begin
        if (rst) begin
          write_enable <= 1'b0;
          read_enable <= 1'b0;
          write_address <= '0;
          read_address <= ADDRESS_WIDTH'(3);
        end else begin
          write_enable <= 1'b1;
          read_enable <= 1'b1;
          write_address <= write_address + 1'b1;
          read_address <= read_address + 1'b1;
        end
      end

      always_ff @(posedge clk) begin
        write_data <= {push_real, push_imag};
      end

      if (DELAY == 32) begin : g_rf32
        cde_sram_rf32x46 u_line (
          .clk     (clk),
          .scan_en (scan_en),
          .wr_en   (write_enable),
          .wr_addr (write_address),
          .wr_data (macro_data),
          .wr_mask (macro_mask),
          .rd_en   (read_enable),
          .rd_addr (read_address),
          .rd_data (read_data)
        );
      end else if (DELAY == 64) begin : g_rf64
        cde_sram_rf64x64 u_line (
          .clk     (clk),
          .scan_en (scan_en),
          .wr_en   (write_enable),
          .wr_addr (write_address),
          .wr_data (macro_data),
          .wr_mask (macro_mask),
          .rd_en   (read_enable),
          .rd_addr (read_address),
          .rd_data (read_data)
        );
      end else begin : g_rf128
        cde_sram_rf128x64 u_line (
          .clk     (clk),
          .scan_en (scan_en),
          .wr_en   (write_enable),
          .wr_addr (write_address),
          .wr_data (macro_data),
          .wr_mask (macro_mask),
          .rd_en   (read_enable),
          .rd_addr (read_address),
          .rd_data (read_data)
        );
      end

      assign delayed_real = read_data[25:13];
      assign delayed_imag = read_data[12:0];
    end
  endgenerate

  // FRAME START AND TAG
  logic pending;
  logic pending_tag;
  logic start_now;
  logic butterfly_start;
  logic butterfly_tag;

  assign start_now = pending && (position == FIRST_SUM);

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
      pending_tag <= 1'b0;
      butterfly_start <= 1'b0;
      butterfly_tag <= 1'b0;
    end else begin
      if (in_start) begin
        pending <= 1'b1;
        pending_tag <= in_tag;
      end else if (start_now) begin
        pending <= 1'b0;
      end
      butterfly_start <= start_now;
      if (start_now) begin
        butterfly_tag <= pending_tag;
      end
    end
  end

  // OUTPUT
  generate
    if (TWIDDLE_POINTS > 0) begin : g_twiddle
      logic [CMUL3_LATENCY-1:0] start_delay;
      logic [CMUL3_LATENCY-1:0] tag_delay;

      if (DELAY == 4 || DELAY == 8) begin : g_constant
        // Stages of delay 4 and 8 see only W8 or W16 twiddles, which are
        // cheaper as constant multiples than as a table and three products.
        // The exponent is registered beside the butterfly output.
        logic [COUNT_WIDTH-2:0] exponent;

        always_ff @(posedge clk) begin
          exponent <= second_half ? '0 : position[COUNT_WIDTH-2:0];
        end

        cde_constant_twiddle #(.POINTS(2 * DELAY), .INVERSE(INVERSE)) u_multiply (
          .clk      (clk),
          .index    (exponent),
          .data_in  (butterfly_out),
          .data_out (out_data)
        );
      end else begin : g_table
        // The exponent is looked up TWIDDLE_LATENCY positions ahead of the
        // butterfly output, so the terms meet the value at the multiplier.
        // The lookahead count restarts with in_start, which is early enough
        // because a frame opens with DELAY sums that take exponent 0.
        localparam int STEP = TWIDDLE_POINTS / (2 * DELAY);
        localparam int EIGHTH = TWIDDLE_POINTS / 8;
        localparam int EXPONENT_WIDTH = $clog2(TWIDDLE_POINTS);
        localparam int OFFSET_WIDTH = $clog2(EIGHTH);

        logic [COUNT_WIDTH-1:0]    ahead_last;
        logic [COUNT_WIDTH-1:0]    ahead;
        logic [EXPONENT_WIDTH-1:0] exponent;
        logic [2:0]                octant;
        logic [5:0]                offset;
        logic [11:0]               term0;
        logic [11:0]               term1;
        logic [11:0]               term2;

        assign ahead = in_start ? COUNT_WIDTH'(TWIDDLE_LATENCY) : ahead_last + 1'b1;
        assign exponent = ahead[COUNT_WIDTH-1] ? '0 : EXPONENT_WIDTH'(ahead) * EXPONENT_WIDTH'(STEP);

        always_ff @(posedge clk) begin
          if (rst) begin
            ahead_last <= '0;
          end else begin
            ahead_last <= ahead;
          end
        end

        always_ff @(posedge clk) begin
          octant <= exponent[EXPONENT_WIDTH-1:OFFSET_WIDTH];
          offset <= 6'(exponent[OFFSET_WIDTH-1:0]);
        end

        cde_twiddle_rom #(.POINTS(TWIDDLE_POINTS), .INVERSE(INVERSE)) u_rom (
          .clk    (clk),
          .octant (octant),
          .offset (offset),
          .term0  (term0),
          .term1  (term1),
          .term2  (term2)
        );

        cde_cmul3 #(.DATA_WIDTH(12), .TERM_WIDTH(12), .SHIFT(TWIDDLE_SHIFT)) u_multiply (
          .clk      (clk),
          .data_in  (butterfly_out),
          .term0    (term0),
          .term1    (term1),
          .term2    (term2),
          .data_out (out_data)
        );
      end

      always_ff @(posedge clk) begin
        if (rst) begin
          start_delay <= '0;
          tag_delay <= '0;
        end else begin
          start_delay <= {start_delay[CMUL3_LATENCY-2:0], butterfly_start};
          tag_delay <= {tag_delay[CMUL3_LATENCY-2:0], butterfly_tag};
        end
      end

      assign out_start = start_delay[CMUL3_LATENCY-1];
      assign out_tag = tag_delay[CMUL3_LATENCY-1];
    end else if (ROTATE) begin : g_rotate
      logic               rotate;
      logic signed [11:0] butterfly_real;
      logic signed [11:0] butterfly_imag;
      logic [11:0]        negated_real;
      logic [11:0]        negated_imag;
      logic [23:0]        rotated;

      always_ff @(posedge clk) begin
        rotate <= (position == COUNT_WIDTH'(1));
      end

      assign butterfly_real = butterfly_out[23:12];
      assign butterfly_imag = butterfly_out[11:0];

      cde_saturate #(.IN_WIDTH(13), .OUT_WIDTH(12)) u_negate_real (
        .value_in  (-13'(butterfly_real)),
        .value_out (negated_real)
      );

      cde_saturate #(.IN_WIDTH(13), .OUT_WIDTH(12)) u_negate_imag (
        .value_in  (-13'(butterfly_imag)),
        .value_out (negated_imag)
      );

      assign rotated = INVERSE ? {negated_imag, butterfly_real} : {butterfly_imag, negated_real};

      always_ff @(posedge clk) begin
        out_data <= rotate ? rotated : butterfly_out;
      end

      always_ff @(posedge clk) begin
        if (rst) begin
          out_start <= 1'b0;
          out_tag <= 1'b0;
        end else begin
          out_start <= butterfly_start;
          out_tag <= butterfly_tag;
        end
      end
    end else begin : g_direct
      assign out_data = butterfly_out;
      assign out_start = butterfly_start;
      assign out_tag = butterfly_tag;
    end
  endgenerate

endmodule
