// Random access check of one two-port register file wrapper against a reference array.
module sram_two_port_check #(
  parameter int DEPTH = 128,
  parameter int WIDTH = 64,
  parameter int SEED = 1
) (
  input  logic clk,
  input  logic scan_en,
  input  logic run,
  output int   errors,
  output int   reads,
  output logic gate_mismatch
);

  localparam int ADDR_BITS = $clog2(DEPTH);

  logic                 wr_en;
  logic [ADDR_BITS-1:0] wr_addr;
  logic [WIDTH-1:0]     wr_data;
  logic [WIDTH-1:0]     wr_mask;
  logic                 rd_en;
  logic [ADDR_BITS-1:0] rd_addr;
  logic [WIDTH-1:0]     rd_data;

  logic [WIDTH-1:0] reference [DEPTH];
  logic [WIDTH-1:0] pending_data;
  logic [WIDTH-1:0] expected;
  logic             pending_valid;
  logic             expected_known;
  int               fill_index;
  int               write_edges;
  int               write_cycles;
  int               read_edges;
  int               read_cycles;
  int unsigned      state;

  // DUT
  if (DEPTH == 128) begin : g_rf128
    cde_sram_rf128x64 dut (.*);
  end
  else if (DEPTH == 64) begin : g_rf64
    cde_sram_rf64x64 dut (.*);
  end
  else begin : g_rf32
    cde_sram_rf32x46 dut (.*);
  end

  function automatic logic [31:0] random_word();
    state = state * 1103515245 + 12345;
    return {state[30:16], state[14:0], state[31], state[15]};
  endfunction

  function automatic logic [WIDTH-1:0] random_wide();
    logic [127:0] wide;
    wide = {random_word(), random_word(), random_word(), random_word()};
    return wide[WIDTH-1:0];
  endfunction

  // STIMULUS
  // Fill every word first, then mix random masked writes and reads, keeping
  // a read off the address written in the same cycle.
  initial begin
    state = SEED;
    wr_en = 0;
    rd_en = 0;
    wr_addr = '0;
    rd_addr = '0;
    wr_data = '0;
    wr_mask = '0;
    fill_index = 0;
  end

  always @(posedge clk) begin
    if (!run) begin
      wr_en <= 0;
      rd_en <= 0;
    end
    else if (fill_index < DEPTH) begin
      wr_en <= 1;
      wr_addr <= fill_index[ADDR_BITS-1:0];
      wr_data <= random_wide();
      wr_mask <= '1;
      rd_en <= 0;
      fill_index <= fill_index + 1;
    end
    else begin
      logic [ADDR_BITS-1:0] next_write;
      logic [ADDR_BITS-1:0] next_read;
      logic next_wr_en;
      logic next_rd_en;
      next_write = ADDR_BITS'(random_word() % DEPTH);
      next_read = ADDR_BITS'(random_word() % DEPTH);
      next_wr_en = random_word() % 3 == 0;
      next_rd_en = random_word() % 2 == 0;
      if (next_wr_en && next_rd_en && next_write == next_read) begin
        next_read = next_read + 1'b1;
      end
      wr_en <= next_wr_en;
      wr_addr <= next_write;
      wr_data <= random_wide();
      wr_mask <= random_wide();
      rd_en <= next_rd_en;
      rd_addr <= next_read;
    end
  end

  // REFERENCE
  initial begin
    pending_valid = 0;
    expected_known = 0;
    errors = 0;
    reads = 0;
    write_edges = 0;
    write_cycles = 0;
    read_edges = 0;
    read_cycles = 0;
  end

  always @(posedge clk) begin
    if (pending_valid) begin
      expected <= pending_data;
      expected_known <= 1;
    end
    pending_valid <= rd_en;
    pending_data <= reference[rd_addr];
    if (wr_en) begin
      reference[wr_addr] <= (reference[wr_addr] & ~wr_mask) | (wr_data & wr_mask);
    end
    if (wr_en || scan_en) begin
      write_cycles <= write_cycles + 1;
    end
    if (rd_en || scan_en) begin
      read_cycles <= read_cycles + 1;
    end
  end

  // CHECKS
  always @(negedge clk) begin
    if (expected_known) begin
      if (rd_data !== expected) begin
        errors <= errors + 1;
        $display("rf%0dx%0d: read %h, expected %h at %0t", DEPTH, WIDTH, rd_data, expected, $time);
      end
    end
    if (pending_valid) begin
      reads <= reads + 1;
    end
  end

  if (DEPTH == 128) begin : g_edges128
    always @(posedge g_rf128.dut.write_clk) write_edges <= write_edges + 1;
    always @(posedge g_rf128.dut.read_clk) read_edges <= read_edges + 1;
  end
  else if (DEPTH == 64) begin : g_edges64
    always @(posedge g_rf64.dut.write_clk) write_edges <= write_edges + 1;
    always @(posedge g_rf64.dut.read_clk) read_edges <= read_edges + 1;
  end
  else begin : g_edges32
    always @(posedge g_rf32.dut.write_clk) write_edges <= write_edges + 1;
    always @(posedge g_rf32.dut.read_clk) read_edges <= read_edges + 1;
  end

  assign gate_mismatch = write_edges != write_cycles || read_edges != read_cycles;

endmodule
