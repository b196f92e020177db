// Output FIFO of one engine, two blocks of 64 words of three output samples.
module cde_output_fifo (
  input  logic        clk,            // engine clock
  input  logic        rst,
  input  logic        scan_en,
  input  logic        advance,        // IFFT steps at the end of this cycle
  input  logic        ifft_start,
  input  logic        ifft_tag,
  input  logic [23:0] ifft_data,
  output logic        fifo_ready,
  input  logic        fifo_read,
  output logic        fifo_data_valid,
  output logic [59:0] fifo_data,
  output logic        block_retired
);

  localparam int KEEP_FIRST = 32;
  localparam int KEEP_COUNT = 192;
  localparam int BLOCK_WORDS = 64;

  // Step j of the IFFT carries sample bitrev8(j), kept at position p = n - 32
  // as word floor(p/3) and lane p mod 3.
  function automatic logic [8:0] placement(input logic [7:0] step);
    logic [7:0] sample;
    logic [7:0] position;
    logic       keep;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      sample[bit_index] = step[7 - bit_index];
    end
    keep = (sample >= 8'(KEEP_FIRST)) && (sample < 8'(KEEP_FIRST + KEEP_COUNT));
    position = sample - 8'(KEEP_FIRST);
    return {keep, 6'(position / 8'd3), 2'(position % 8'd3)};
  endfunction

  // Rounds off one bit, half up, and saturates to 10 bits.
  function automatic logic [9:0] output_round(input logic [11:0] value);
    logic [12:0] sum;
    logic [11:0] shifted;
    sum = {value[11], value} + 13'd1;
    shifted = sum[12:1];
    if (!shifted[11] && shifted[10:9] != 2'b00) begin
      return 10'h1ff;
    end
    else if (shifted[11] && shifted[10:9] != 2'b11) begin
      return 10'h200;
    end
    else begin
      return shifted[9:0];
    end
  endfunction

  // IFFT OUTPUT CAPTURE
  // The IFFT output changes only after an advance edge, so each step is
  // taken exactly once, in the cycle after it.
  logic        stepped;
  logic        capture_valid;
  logic        capture_tag;
  logic [7:0]  capture_step;
  logic [19:0] capture_sample;
  logic [7:0]  step_next;
  logic        tag_held;
  logic [7:0]  step;
  logic        step_tag;

  assign step = ifft_start ? 8'd0 : step_next;
  assign step_tag = ifft_start ? ifft_tag : tag_held;

  always_ff @(posedge clk) begin
    if (rst) begin
      stepped <= 1'b0;
      capture_valid <= 1'b0;
      tag_held <= 1'b0;
      step_next <= '0;
    end
    else begin
      stepped <= advance;
      capture_valid <= stepped;
      if (stepped) begin
        step_next <= step + 8'd1;
        tag_held <= step_tag;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stepped) begin
      capture_step <= step;
      capture_tag <= step_tag;
      capture_sample <= {output_round(ifft_data[23:12]), output_round(ifft_data[11:0])};
    end
  end

  // WRITE REQUEST
  logic        write_half;
  logic        wr_en;
  logic [6:0]  wr_addr;
  logic [19:0] wr_sample;
  logic [2:0]  wr_lane;       // one-hot
  logic [63:0] wr_data;
  logic [63:0] wr_mask;
  logic [8:0]  place;
  logic        block_written;

  assign place = placement(capture_step);

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_en <= 1'b0;
      write_half <= 1'b0;
      block_written <= 1'b0;
    end
    else begin
      wr_en <= capture_valid & capture_tag & place[8];
      block_written <= capture_valid & capture_tag & (capture_step == 8'd255);
      if (capture_valid && capture_tag && capture_step == 8'd255) begin
        write_half <= ~write_half;
      end
    end
  end

  // The sample is offered in all three lanes and the mask picks one. Each
  // data and lane flop fans out to its pins directly, which still drives the
  // macro straight from registers.
  always_ff @(posedge clk) begin
    if (capture_valid) begin
      wr_addr <= {write_half, place[7:2]};
      wr_sample <= capture_sample;
      wr_lane <= 3'b001 << place[1:0];
    end
  end

  assign wr_data = {4'd0, wr_sample, wr_sample, wr_sample};
  assign wr_mask = {4'd0, {20{wr_lane[2]}}, {20{wr_lane[1]}}, {20{wr_lane[0]}}};

  // READ REQUEST
  logic       rd_en;
  logic [6:0] rd_addr;
  logic [5:0] read_word;
  logic       read_half;
  logic       read_last;
  logic       request_last;
  logic       returning;
  logic       returning_last;
  logic [63:0] rd_data;

  assign read_last = fifo_read & (read_word == 6'(BLOCK_WORDS - 1));

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_en <= 1'b0;
      read_word <= '0;
      read_half <= 1'b0;
      request_last <= 1'b0;
      returning <= 1'b0;
      returning_last <= 1'b0;
      fifo_data_valid <= 1'b0;
      block_retired <= 1'b0;
    end
    else begin
      rd_en <= fifo_read;
      request_last <= read_last;
      returning <= rd_en;
      returning_last <= request_last;
      fifo_data_valid <= returning;
      block_retired <= returning_last;
      if (fifo_read) begin
        read_word <= read_word + 6'd1;
      end
      if (read_last) begin
        read_half <= ~read_half;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_read) begin
      rd_addr <= {read_half, read_word};
    end
  end

  // MACRO
  cde_sram_rf128x64 u_fifo (
    .clk     (clk),
    .scan_en (scan_en),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (wr_data),
    .wr_mask (wr_mask),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (rd_data)
  );

  assign fifo_data = rd_data[59:0];

  // READY COUNT
  logic [1:0] ready_count;
  logic [1:0] ready_count_next;

  assign ready_count_next = ready_count + 2'(block_written) - 2'(read_last);

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_count <= '0;
      fifo_ready <= 1'b0;
    end
    else begin
      ready_count <= ready_count_next;
      fifo_ready <= (ready_count_next != 2'd0);
    end
  end

endmodule
