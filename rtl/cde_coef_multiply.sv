// Coefficient RAM with its register access slot, and the in-band multiply.
module cde_coef_multiply
  import cde_pkg::*;
(
  input  logic        clk,            // engine clock
  input  logic        coef_clk,       // RAM branch, also on while an access is pending
  input  logic        rst,
  input  logic        scan_en,
  input  logic        engine_run,     // engine clock edge at the end of this cycle
  input  logic        fft_start,
  input  logic        fft_tag,
  input  logic [23:0] fft_data,
  input  logic        coef_req,
  input  logic        coef_write,
  input  logic [7:0]  coef_addr,
  input  logic [63:0] coef_wdata,
  output logic        coef_done,
  output logic [63:0] coef_rdata,
  output logic        coef_active,    // access under way, keeps coef_clk on
  output logic        product_valid,  // in-band bin
  output logic [7:0]  product_index,  // IFFT index m
  output logic        product_start,  // FFT output time 0
  output logic        product_tag,
  output logic [23:0] product_data
);

  // Bin index at stage 1, RAM request at stage 2, RAM data and the FFT
  // sample meet at the multiplier input at stage 4.
  localparam int DATA_DELAY = 4;
  localparam int PRODUCT_DELAY = DATA_DELAY + CMUL3_LATENCY;

  // BIN INDEX
  // FFT output time 64 k1 + j carries bin k1 + 5 bitrev6(j).
  logic [2:0] next_group;     // k1 of the next output
  logic [5:0] next_offset;    // j of the next output
  logic [5:0] offset_reversed;
  logic       synced;         // an FFT frame start has been seen
  logic [8:0] bin;

  always_comb begin
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      offset_reversed[bit_index] = next_offset[5 - bit_index];
    end
  end

  always_ff @(posedge clk) begin
    if (fft_start) begin
      next_offset <= 6'd1;
      next_group <= 3'd0;
    end
    else begin
      next_offset <= next_offset + 6'd1;
      if (next_offset == 6'd63) begin
        next_group <= (next_group == 3'd4) ? 3'd0 : next_group + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      synced <= 1'b0;
    end
    else begin
      synced <= synced | fft_start;
    end
  end

  // Output time 0 is bin 0, so out_start only clears the sum at its end.
  always_ff @(posedge clk) begin
    if (fft_start) begin
      bin <= '0;
    end
    else begin
      bin <= 9'(next_group) + {1'b0, offset_reversed, 2'b00} + 9'(offset_reversed);
    end
  end

  // IN-BAND SELECTION
  logic       in_band;
  logic [7:0] bin_index;

  assign in_band = synced & ((bin < 9'd128) | (bin >= 9'd192));
  assign bin_index = (bin >= 9'd192) ? 8'(bin - 9'd64) : bin[7:0];

  // ACCESS SLOT
  // The multiply owns the RAM on in-band cycles of a running engine, and a
  // register access takes the first other cycle. With the engine stopped
  // every cycle is free.
  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_WAIT,
    ACCESS_RELEASE
  } access_state_t;

  access_state_t access_state;
  logic [1:0]    access_count;
  logic          access_read;
  logic          multiply_read;
  logic          grant;

  assign multiply_read = in_band & engine_run;
  assign grant = (access_state == ACCESS_IDLE) & coef_req & ~multiply_read;
  assign coef_active = (access_state != ACCESS_IDLE);

  // RAM REQUEST
  logic        ram_en;
  logic        ram_we;
  logic [7:0]  ram_addr;
  logic [63:0] ram_wdata;
  logic [63:0] ram_rdata;

  always_ff @(posedge coef_clk) begin
    if (rst) begin
      ram_en <= 1'b0;
      ram_we <= 1'b0;
    end
    else begin
      ram_en <= multiply_read | grant;
      ram_we <= grant & coef_write;
    end
  end

  // The write data is held by the register port for the whole access, so it
  // is loaded on every edge and needs no enable.
  always_ff @(posedge coef_clk) begin
    ram_addr <= grant ? coef_addr : bin_index;
    ram_wdata <= coef_wdata;
  end

  cde_sram_sp256x64 u_coefficients (
    .clk     (coef_clk),
    .scan_en (scan_en),
    .en      (ram_en),
    .we      (ram_we),
    .addr    (ram_addr),
    .wr_data (ram_wdata),
    .rd_data (ram_rdata)
  );

  // ACCESS HANDSHAKE
  // Read data is back two cycles after the request, and done is given for
  // writes at the same point. A new request is taken only after coef_req
  // has dropped, so a level still high after done is never served twice.
  always_ff @(posedge coef_clk) begin
    if (rst) begin
      access_state <= ACCESS_IDLE;
      access_count <= '0;
      coef_done <= 1'b0;
    end
    else begin
      coef_done <= 1'b0;
      case (access_state)
        ACCESS_IDLE: begin
          if (grant) begin
            access_state <= ACCESS_WAIT;
            access_count <= '0;
          end
        end
        ACCESS_WAIT: begin
          access_count <= access_count + 2'd1;
          if (access_count == 2'd2) begin
            access_state <= ACCESS_RELEASE;
            coef_done <= 1'b1;
          end
        end
        default: begin
          if (!coef_req) begin
            access_state <= ACCESS_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge coef_clk) begin
    if (grant) begin
      access_read <= ~coef_write;
    end
    if (access_state == ACCESS_WAIT && access_count == 2'd2 && access_read) begin
      coef_rdata <= ram_rdata;
    end
  end

  // ALIGNMENT
  logic [23:0] data_delay [DATA_DELAY];
  logic        valid_delay [PRODUCT_DELAY - 1];
  logic [7:0]  index_delay [PRODUCT_DELAY - 1];
  logic        start_delay [PRODUCT_DELAY];
  logic        tag_delay [PRODUCT_DELAY];

  always_ff @(posedge clk) begin
    data_delay[0] <= fft_data;
    for (int stage = 1; stage < DATA_DELAY; stage++) begin
      data_delay[stage] <= data_delay[stage - 1];
    end
  end

  always_ff @(posedge clk) begin
    index_delay[0] <= bin_index;
    for (int stage = 1; stage < PRODUCT_DELAY - 1; stage++) begin
      index_delay[stage] <= index_delay[stage - 1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int stage = 0; stage < PRODUCT_DELAY - 1; stage++) begin
        valid_delay[stage] <= 1'b0;
      end
    end
    else begin
      valid_delay[0] <= in_band;
      for (int stage = 1; stage < PRODUCT_DELAY - 1; stage++) begin
        valid_delay[stage] <= valid_delay[stage - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int stage = 0; stage < PRODUCT_DELAY; stage++) begin
        start_delay[stage] <= 1'b0;
        tag_delay[stage] <= 1'b0;
      end
    end
    else begin
      start_delay[0] <= fft_start;
      tag_delay[0] <= fft_tag;
      for (int stage = 1; stage < PRODUCT_DELAY; stage++) begin
        start_delay[stage] <= start_delay[stage - 1];
        tag_delay[stage] <= tag_delay[stage - 1];
      end
    end
  end

  // MULTIPLY
  cde_cmul3 #(
    .DATA_WIDTH (SAMPLE_WIDTH),
    .TERM_WIDTH (COEFFICIENT_WIDTH),
    .SHIFT      (COEFFICIENT_SHIFT)
  ) u_multiply (
    .clk      (clk),
    .data_in  (data_delay[DATA_DELAY - 1]),
    .term0    (ram_rdata[20:0]),
    .term1    (ram_rdata[41:21]),
    .term2    (ram_rdata[62:42]),
    .data_out (product_data)
  );

  assign product_valid = valid_delay[PRODUCT_DELAY - 2];
  assign product_index = index_delay[PRODUCT_DELAY - 2];
  assign product_start = start_delay[PRODUCT_DELAY - 1];
  assign product_tag = tag_delay[PRODUCT_DELAY - 1];

endmodule
