// Two-port register file wrapper around the kit macro fakeregfile_64x64.
module cde_sram_rf64x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        wr_en,
  input  logic [5:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic [63:0] wr_mask,   // 1 writes the bit
  input  logic        rd_en,
  input  logic [5:0]  rd_addr,
  output logic [63:0] rd_data
);

  logic write_clk;
  logic read_clk;
  logic [63:0] macro_rdata;
  logic read_pending;         // macro output holds a new word

  // CLOCK GATES
  cde_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (wr_en),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  cde_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (rd_en),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  // MACRO
  fakeregfile_64x64 u_macro (
    .wclk      (write_clk),
    .wen_in    (wr_en),
    .waddr_in  (wr_addr),
    .wdata_in  (wr_data),
    .wmask_in  (wr_mask),
    .rclk      (read_clk),
    .ren_in    (rd_en),
    .raddr_in  (rd_addr),
    .rdata_out (macro_rdata)
  );

  // READ REGISTER
  always_ff @(posedge clk) begin
    read_pending <= rd_en;
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      rd_data <= macro_rdata;
    end
  end

endmodule
