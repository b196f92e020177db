// Random access check of one single-port RAM wrapper against a reference array.
module sram_single_port_check #(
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

  localparam int DEPTH = 256;

  logic             en;
  logic             we;
  logic [7:0]       addr;
  logic [WIDTH-1:0] wr_data;
  logic [WIDTH-1:0] rd_data;

  logic [WIDTH-1:0] reference [DEPTH];
  logic [WIDTH-1:0] pending_data;
  logic [WIDTH-1:0] expected;
  logic             pending_valid;
  logic             expected_known;
  int               fill_index;
  int               clock_edges;
  int               enabled_cycles;
  int unsigned      state;

  // DUT
  if (WIDTH == 64) begin : g_sp64
    cde_sram_sp256x64 dut (.*);
    always @(posedge dut.macro_clk) clock_edges <= clock_edges + 1;
  end
  else begin : g_sp32
    cde_sram_sp256x32 dut (.*);
    always @(posedge dut.macro_clk) clock_edges <= clock_edges + 1;
  end

  function automatic logic [31:0] random_word();
    state = state * 1103515245 + 12345;
    return {state[30:16], state[14:0], state[31], state[15]};
  endfunction

  // STIMULUS
  initial begin
    state = SEED;
    en = 0;
    we = 0;
    addr = '0;
    wr_data = '0;
    fill_index = 0;
  end

  always @(posedge clk) begin
    if (!run) begin
      en <= 0;
      we <= 0;
    end
    else if (fill_index < DEPTH) begin
      en <= 1;
      we <= 1;
      addr <= fill_index[7:0];
      wr_data <= WIDTH'({random_word(), random_word()});
      fill_index <= fill_index + 1;
    end
    else begin
      en <= random_word() % 4 != 0;
      we <= random_word() % 3 == 0;
      addr <= 8'(random_word() % DEPTH);
      wr_data <= WIDTH'({random_word(), random_word()});
    end
  end

  // REFERENCE
  initial begin
    pending_valid = 0;
    expected_known = 0;
    errors = 0;
    reads = 0;
    clock_edges = 0;
    enabled_cycles = 0;
  end

  always @(posedge clk) begin
    if (pending_valid) begin
      expected <= pending_data;
      expected_known <= 1;
    end
    pending_valid <= en && !we;
    pending_data <= reference[addr];
    if (en && we) begin
      reference[addr] <= wr_data;
    end
    if (en || scan_en) begin
      enabled_cycles <= enabled_cycles + 1;
    end
  end

  // CHECKS
  always @(negedge clk) begin
    if (expected_known) begin
      if (rd_data !== expected) begin
        errors <= errors + 1;
        $display("sp256x%0d: read %h, expected %h at %0t", WIDTH, rd_data, expected, $time);
      end
    end
    if (pending_valid) begin
      reads <= reads + 1;
    end
  end

  assign gate_mismatch = clock_edges != enabled_cycles;

endmodule
