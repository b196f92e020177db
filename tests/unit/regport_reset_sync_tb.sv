// Unit bench of the reset synchronizer and the two-flop synchronizer.
`timescale 1ns / 1ps
module regport_reset_sync_tb;

  logic clk = 0;
  logic rst_n = 0;
  logic [1:0] rst;      // without and with ASYNC_ASSERT
  logic [3:0] async_word = 0;
  logic [3:0] sync_word;
  int   failures = 0;
  int   edges;
  int   asserted_cycles;
  int   async_cycles;
  int   total_cycles;
  real  offset;

  always #2.0 clk = ~clk;

  cde_reset_sync #(
    .ASYNC_ASSERT (1'b0)
  ) dut (
    .clk         (clk),
    .rst_n_async (rst_n),
    .rst         (rst[0])
  );

  cde_reset_sync #(
    .ASYNC_ASSERT (1'b1)
  ) u_async_assert (
    .clk         (clk),
    .rst_n_async (rst_n),
    .rst         (rst[1])
  );

  cde_sync #(.WIDTH(4)) u_sync (
    .clk      (clk),
    .rst      (rst[0]),
    .async_in (async_word),
    .sync_out (sync_word)
  );

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      failures++;
      $display("reset_sync: %s at %0t", what, $time);
    end
  endtask

  // Count rising edges from now until one reset output reaches the given level.
  task automatic edges_until(input int select, input logic level, output int count);
    count = 0;
    while (rst[select] !== level && count < 20) begin
      @(posedge clk);
      #0.1;
      count++;
    end
  endtask

  initial begin
    // POWER-UP
    repeat (10) @(posedge clk);
    #0.1;
    check(rst === 2'b11, "reset not asserted from power-up");
    check(sync_word === 4'b0, "synchronizer not cleared in reset");

    // RELEASE AND ASSERTION LATENCY
    for (int trial = 0; trial < 8; trial++) begin
      offset = 0.3 + 0.45 * trial;
      #(offset);
      rst_n = 1;
      fork
        begin
          int release_edges;
          edges_until(0, 1'b0, release_edges);
          check(release_edges == 6, $sformatf("release after %0d edges", release_edges));
        end
        begin
          int release_edges;
          edges_until(1, 1'b0, release_edges);
          check(release_edges == 6, $sformatf("asynchronous assertion: release after %0d edges",
                                              release_edges));
        end
      join
      repeat (3) @(posedge clk);
      #(offset);
      rst_n = 0;
      #0.05;
      check(rst === 2'b10, "asynchronous assertion: output not at once");
      edges_until(0, 1'b1, edges);
      check(edges == 3, $sformatf("assertion after %0d edges", edges));
      check(rst[1] === 1'b1, "asynchronous assertion: output dropped");
      repeat (5) @(posedge clk);
    end

    // SHORTEST PULSE
    // Two clock periods low, at several phases, must give a reset of at
    // least four cycles. With ASYNC_ASSERT it must also hold from the fall
    // until the last of those cycles.
    rst_n = 1;
    repeat (10) @(posedge clk);
    for (int trial = 0; trial < 8; trial++) begin
      #(0.3 + 0.45 * trial);
      rst_n = 0;
      #0.05;
      check(rst[1] === 1'b1, "asynchronous assertion: short pulse not seen at once");
      asserted_cycles = 0;
      async_cycles = 0;
      total_cycles = 0;
      fork
        begin
          #7.95;
          rst_n = 1;
        end
        repeat (14) begin
          @(posedge clk);
          #0.1;
          if (rst[0] === 1'b1) begin
            asserted_cycles++;
          end
          if (rst[1] === 1'b1) begin
            check(async_cycles == total_cycles, "asynchronous assertion: short pulse output not continuous");
            async_cycles++;
          end
          total_cycles++;
        end
      join
      check(asserted_cycles >= 4, $sformatf("short pulse gave %0d reset cycles", asserted_cycles));
      check(async_cycles == asserted_cycles + 2,
            $sformatf("asynchronous assertion: short pulse gave %0d reset cycles, expected %0d",
                      async_cycles, asserted_cycles + 2));
      check(rst === 2'b00, "reset stuck after short pulse");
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
