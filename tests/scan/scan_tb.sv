`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 4096;
  localparam int TAIL = 256;          // pattern bits seen after the longest chain has filled
  localparam real PERIOD_NS = 10.0;

  // SETTINGS
  int length [CHAINS];
  int longest = 0;
  int cycles;
  int seed = 1;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $error("FAIL chain %0d: no +length%0d given", chain, chain);
        $finish;
      end
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $error("FAIL chain %0d: length %0d out of range", chain, length[chain]);
        $finish;
      end
      if (length[chain] > longest)
        longest = length[chain];
    end
    cycles = longest + TAIL;
  end

  // CLOCKS
  // Both clocks shift at the same period and phase. No chain mixes them, so their alignment does not matter.
  logic clk = 1'b0;
  logic reg_clk = 1'b0;

  always begin
    #(PERIOD_NS / 2);
    clk = ~clk;
    reg_clk = ~reg_clk;
  end

  // DESIGN
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;
  wire [39:0] out_data;
  wire out_valid;
  wire out_start;
  wire [23:0] out_side;
  wire reg_ack;
  wire [31:0] reg_rdata;

  cde_slice dut (
    .clk(clk),
    .rst_n(1'b0),
    .smp_data('0),
    .smp_valid(1'b0),
    .smp_start(1'b0),
    .out_data(out_data),
    .out_valid(out_valid),
    .out_start(out_start),
    .out_side(out_side),
    .reg_clk(reg_clk),
    .reg_rst_n(1'b0),
    .reg_req(1'b0),
    .reg_write(1'b0),
    .reg_addr(12'h0),
    .reg_wdata(32'h0),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // SHIFT
  // Each falling edge first records scan_out and then presents the next input bit, so sent[k] is captured at
  // rising edge k + 1 and comes out of a chain of n stages as seen[k + n], inverted when n is odd.
  logic sent [CHAINS][MAX_LENGTH + TAIL];
  logic seen [CHAINS][MAX_LENGTH + TAIL];

  initial begin
    int passed;
    int failed;

    void'($urandom(seed));
    #1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        sent[chain][cycle] = 1'($urandom);
        scan_in[chain] = sent[chain][cycle];
      end
    end

    // CHECKS
    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (follows(chain, length[chain], length[chain] % 2 == 1)) begin
        $display("PASS chain %0d: %0d stages, %0d bits", chain, length[chain], cycles - length[chain]);
        passed++;
      end
      else begin
        report_chain(chain);
        failed++;
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  function automatic bit follows(input int chain, input int stages, input bit inverted);
    for (int cycle = stages; cycle < cycles; cycle++) begin
      if (seen[chain][cycle] !== (sent[chain][cycle - stages] ^ inverted))
        return 1'b0;
    end
    return 1'b1;
  endfunction

  // A failing chain is searched for the delay and polarity at which the pattern does come out.
  function automatic void report_chain(input int chain);
    string expected;
    expected = $sformatf("%0d stages%s", length[chain], length[chain] % 2 == 1 ? ", inverted" : "");
    for (int stages = 1; stages <= cycles - TAIL; stages++) begin
      for (int inverted = 0; inverted < 2; inverted++) begin
        if (follows(chain, stages, inverted[0])) begin
          $error("FAIL chain %0d: expected %s, the pattern comes out after %0d stages%s", chain, expected, stages,
                 inverted ? ", inverted" : "");
          return;
        end
      end
    end
    $error("FAIL chain %0d: expected %s, the pattern never comes out", chain, expected);
  endfunction

endmodule
