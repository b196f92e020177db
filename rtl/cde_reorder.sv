// Reorder ping-pong between the multiply and the IFFT, and the IFFT advance schedule.
module cde_reorder (
  input  logic        clk,            // engine clock
  input  logic        rst,
  input  logic        scan_en,
  input  logic        product_valid,
  input  logic [7:0]  product_index,
  input  logic        product_start,
  input  logic        product_tag,
  input  logic [23:0] product_data,
  output logic        advance,        // IFFT clock enable
  output logic        ifft_start,
  output logic        ifft_tag,
  output logic [23:0] ifft_data
);

  localparam int FRAME_LENGTH = 320;
  localparam int IFFT_LENGTH = 256;
  localparam int READ_LATENCY = 2;

  // FRAME COUNTER
  // Cycle 0 is the write request of FFT output time 0. The multiply fills one
  // bank over the whole frame while the other bank is read in the first 256
  // cycles, each word two cycles ahead of the IFFT step that takes it.
  logic [8:0] cycle;
  logic [8:0] cycle_ahead;    // cycle + 1
  logic       cycle_last;     // cycle 319
  logic       wrap;
  logic [8:0] cycle_next;
  logic       synced;
  logic       write_bank;
  logic       bank_next;
  logic       read_tag;       // tag of the frame in the read bank
  logic       write_tag;

  assign wrap = product_start | cycle_last;
  assign cycle_next = wrap ? 9'd0 : cycle_ahead;
  assign bank_next = wrap ? ~write_bank : write_bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      cycle <= 9'(FRAME_LENGTH - 1);
      cycle_ahead <= 9'(FRAME_LENGTH);
      cycle_last <= 1'b1;
      synced <= 1'b0;
      write_bank <= 1'b0;
      read_tag <= 1'b0;
      write_tag <= 1'b0;
    end
    else begin
      cycle <= cycle_next;
      cycle_ahead <= wrap ? 9'd1 : cycle_ahead + 9'd1;
      cycle_last <= ~wrap & (cycle == 9'(FRAME_LENGTH - 2));
      synced <= synced | product_start;
      write_bank <= bank_next;
      if (wrap) begin
        read_tag <= write_tag;
        write_tag <= product_tag & product_start;
      end
    end
  end

  // RAM REQUESTS
  logic        reading_next;
  logic        ram_en [2];
  logic        ram_we [2];
  logic [7:0]  ram_addr [2];
  logic [31:0] ram_wdata;
  logic [31:0] ram_rdata [2];

  // Decodes look at this cycle's count rather than the next one, to keep the
  // incrementer out of their paths.
  assign reading_next = (synced | product_start) & (wrap | (cycle < 9'(IFFT_LENGTH - 1)));

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic writing;
    logic reading;

    assign writing = product_valid & (bank_next == 1'(bank));
    assign reading = reading_next & (bank_next != 1'(bank));

    always_ff @(posedge clk) begin
      if (rst) begin
        ram_en[bank] <= 1'b0;
        ram_we[bank] <= 1'b0;
      end
      else begin
        ram_en[bank] <= writing | reading;
        ram_we[bank] <= writing;
      end
    end

    always_ff @(posedge clk) begin
      ram_addr[bank] <= writing ? product_index : cycle_next[7:0];
    end

    cde_sram_sp256x32 u_bank (
      .clk     (clk),
      .scan_en (scan_en),
      .en      (ram_en[bank]),
      .we      (ram_we[bank]),
      .addr    (ram_addr[bank]),
      .wr_data (ram_wdata),
      .rd_data (ram_rdata[bank])
    );
  end

  always_ff @(posedge clk) begin
    if (product_valid) begin
      ram_wdata <= {8'd0, product_data};
    end
  end

  // IFFT INPUT
  // The advance enable is a flop, since it drives the IFFT clock gate. The
  // IFFT holds from cycle 258 to cycle 1, and nothing is read meanwhile.
  logic stepping_next;
  logic starting_next;

  assign stepping_next = synced & ~wrap
                       & (cycle >= 9'(READ_LATENCY - 1))
                       & (cycle < 9'(IFFT_LENGTH + READ_LATENCY - 1));
  assign starting_next = synced & ~wrap & (cycle == 9'(READ_LATENCY - 1));

  always_ff @(posedge clk) begin
    if (rst) begin
      advance <= 1'b0;
      ifft_start <= 1'b0;
      ifft_tag <= 1'b0;
    end
    else begin
      advance <= stepping_next;
      ifft_start <= starting_next;
      if (starting_next) begin
        ifft_tag <= read_tag;
      end
    end
  end

  assign ifft_data = write_bank ? ram_rdata[0][23:0] : ram_rdata[1][23:0];

endmodule
