// Unit bench of the reset synchronizer and the two-flop synchronizer.
`timescale 1ns / 1ps
module regport_reset_sync_tb;

  logic clk = 0;
  logic rst_n = 0;
  logic rst;
  logic [3:0] async_word = 0;
  logic [3:0] sync_word;
  int   failures = 0;
  int   edges;
  int   asserted_cycles;
  real  offset;

  always #2.0 clk = ~clk;

  cde_reset_sync dut (
    .clk         (clk),
    .rst_n_async (rst_n),
    .rst         (rst)
  );

  cde_sync #(.WIDTH(4)) u_sync (
    .clk      (clk),
    .rst      (rst),
    .async_in (async_word),
    .sync_out (sync_word)
  );

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      failures++;
      $display("reset_sync: %s at %0t", what, $time);
    end
  endtask

  // Count rising edges from now until rst reaches the given level.
  task automatic edges_until(input logic level, output int count);
    count = 0;
    while (rst !== level && count < 20) begin
      @(posedge clk);
      #0.1;
      count++;
    end
  endtask

  initial begin
    // POWER-UP
    repeat (10) @(posedge clk);
    #0.1;
    check(rst === 1'b1, "reset not asserted from power-up");
    check(sync_word === 4'b0, "synchronizer not cleared in reset");

    // RELEASE AND ASSERTION LATENCY
    for (int trial = 0; trial < 8; trial++) begin
      offset = 0.3 + 0.45 * trial;
      #(offset);
      rst_n = 1;
      edges_until(1'b0, edges);
      check(edges == 6, $sformatf("release after %0d edges", edges));
      repeat (3) @(posedge clk);
      #(offset);
      rst_n = 0;
      edges_until(1'b1, edges);
      check(edges == 3, $sformatf("assertion after %0d edges", edges));
      repeat (5) @(posedge clk);
    end

    // SHORTEST PULSE
    // Two clock periods low, at several phases, must give a reset of at
    // least four cycles.
    rst_n = 1;
    repeat (10) @(posedge clk);
    for (int trial = 0; trial < 8; trial++) begin
      #(0.3 + 0.45 * trial);
      rst_n = 0;
      #8.0;
      rst_n = 1;
      asserted_cycles = 0;
      repeat (12) begin
        @(posedge clk);
        #0.1;
        if (rst === 1'b1) begin
          asserted_cycles++;
        end
      end
      check(asserted_cycles >= 4, $sformatf("short pulse gave %0d reset cycles", asserted_cycles));
      check(rst === 1'b0, "reset stuck after short pulse");
    end

    // SYNCHRONIZER DELAY
    @(negedge clk);
    async_word = 4'b1010;
    @(posedge clk);
    #0.1;
    check(sync_word === 4'b0000, "synchronizer passed a value after one edge");
    @(posedge clk);
    #0.1;
    check(sync_word === 4'b1010, "synchronizer value missing after two edges");

    if (failures == 0) begin
      $display("PASS regport_reset_sync");
    end
    else begin
      $display("FAIL regport_reset_sync (%0d errors)", failures);
    end
    $finish;
  end

endmodule
