// Single-port RAM wrapper around the kit macro fakeram7_256x32.
module cde_sram_sp256x32 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        en,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wr_data,
  output logic [31:0] rd_data
);

  logic macro_clk;
  logic [31:0] macro_rdata;
  logic read_pending;         // macro output holds a new word

  // CLOCK GATE
  cde_clock_gate u_gate (
    .clk         (clk),
    .enable      (en),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  // MACRO
  fakeram7_256x32 u_macro (
    .clk     (macro_clk),
    .ce_in   (en),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wr_data),
    .rd_out  (macro_rdata)
  );

  // READ REGISTER
  always_ff @(posedge clk) begin
    read_pending <= en & ~we;
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      rd_data <= macro_rdata;
    end
  end

endmodule
