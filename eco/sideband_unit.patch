--- a/tests/unit/regport_tb.sv
+++ b/tests/unit/regport_tb.sv
@@ -4,8 +4,8 @@
   parameter bit REGISTER_ASYNC_ASSERT = 1'b1
 );
 
-  localparam int NUM_ENGINES = 2;
-  localparam logic [31:0] ID_VALUE = 32'h0CDE_0000 | 32'(NUM_ENGINES);
+  localparam int NUM_ENGINES = 3;
+  localparam logic [31:0] ID_VALUE = 32'h0CDE_0103;
 
   logic        clk = 0;
   logic        reg_clk = 0;
@@ -34,6 +34,7 @@
   logic                   err_start_missing = 0;
   logic                   err_overflow = 0;
   logic                   block_accepted = 0;
+  logic                   sideband_enable;
 
   int          failures = 0;
   int          checks = 0;
@@ -151,7 +152,7 @@
   realtime sampled_rise [2] = '{-1.0, -1.0};
 
   always @(posedge clk) begin
-    if (dut.u_core.state == dut.u_core.EXECUTE || dut.u_core.state == dut.u_core.COEF_WAIT) begin
+    if (dut.u_core.u_probe.execute || dut.u_core.u_probe.coef_wait) begin
       last_rdata_change = $realtime;
     end
   end
@@ -484,6 +485,63 @@
     expect_read(12'h000, ID_VALUE, "ID after a cut access");
   endtask
 
+  // SIDEBAND ENABLE CHANGES
+  // The enable may change only on the clk edge that ends a perform cycle,
+  // and it is 1 from the first edge of the core reset. Failures here are
+  // counted apart from the phases, since any phase can cause them.
+  int      enable_failures = 0;
+  logic    enable_sampled = 1'bx;
+  logic    perform_sampled = 1'b0;
+  logic    core_reset_sampled = 1'b0;
+  realtime perform_end = 0;
+  realtime ack_sampled = 0;
+
+  always @(posedge clk) begin
+    if (core_reset_sampled === 1'b1) begin
+      if (sideband_enable !== 1'b1) begin
+        enable_failures++;
+        $display("regport: SIDEBAND enable %b in the core reset at %0t", sideband_enable, $time);
+      end
+    end
+    else if (sideband_enable !== enable_sampled && perform_sampled !== 1'b1) begin
+      enable_failures++;
+      $display("regport: SIDEBAND enable changed to %b outside a perform at %0t", sideband_enable, $time);
+    end
+    if (dut.u_core.u_probe.execute) begin
+      perform_end = $realtime;
+    end
+    enable_sampled <= sideband_enable;
+    perform_sampled <= dut.u_core.u_probe.execute;
+    core_reset_sampled <= rst;
+  end
+
+  always @(posedge reg_clk) begin
+    if (reg_ack === 1'b1) begin
+      ack_sampled = $realtime;
+    end
+  end
+
+  logic enable_reference = 1'b1;
+
+  task automatic expect_sideband(input logic enable, input string what);
+    expect_read(12'h006, {31'b0, enable}, what);
+    enable_reference = enable;
+  endtask
+
+  // The host must see the acknowledge at least two reg_clk cycles after
+  // the edge that ends the perform, on the rising edge that samples it.
+  task automatic write_sideband(input logic [31:0] value, input string what);
+    write(12'h006, value);
+    checks++;
+    if (sideband_enable !== value[0]) begin
+      fail($sformatf("%s: enable %b after writing %h", what, sideband_enable, value));
+    end
+    if (ack_sampled - perform_end < 8.0) begin
+      fail($sformatf("%s: acknowledged %0.3f ns after the perform", what, ack_sampled - perform_end));
+    end
+    expect_sideband(value[0], what);
+  endtask
+
   // SEQUENCE
   string phase_names [$];
   int    phase_failures [$];
@@ -528,7 +586,7 @@
     uncertain_scratch = 0;
     for (int index = 0; index < 6; index++) begin
       logic [11:0] unused_addr;
-      unused_addr = index == 0 ? 12'h006 : index == 1 ? 12'h7FF : index == 2 ? 12'hA00 :
+      unused_addr = index == 0 ? 12'h007 : index == 1 ? 12'h7FF : index == 2 ? 12'hA00 :
                     index == 3 ? 12'hFFF : index == 4 ? 12'h400 : 12'h00D;
       write(unused_addr, 32'hFFFF_FFFF);
       expect_read(unused_addr, 32'h0, "unused address");
@@ -538,6 +596,59 @@
     expect_read(12'h000, ID_VALUE, "ID after write");
     phase_end("regport_registers");
 
+    // SIDEBAND
+    phase_begin();
+    checks++;
+    if (sideband_enable !== 1'b1) begin
+      fail("SIDEBAND enable not 1 after reset");
+    end
+    expect_sideband(1'b1, "SIDEBAND after reset");
+    write_sideband(32'h0000_0000, "SIDEBAND write 0");
+    write_sideband(32'h0000_0001, "SIDEBAND write 1");
+    write_sideband(32'hFFFF_FFFE, "SIDEBAND upper bits without bit 0");
+    write_sideband(32'hFFFF_FFFF, "SIDEBAND all ones");
+    write_sideband(32'h0000_0002, "SIDEBAND bit 1 alone");
+    write_sideband(32'h8000_0001, "SIDEBAND bits 31 and 0");
+    for (int index = 0; index < 20; index++) begin
+      write_sideband(random_word(), "SIDEBAND random write");
+    end
+    for (int index = 0; index < 4; index++) begin
+      expect_sideband(enable_reference, "SIDEBAND read again");
+    end
+
+    // Writes elsewhere, first against enable 0 with all ones, then against
+    // enable 1 with zeros, must leave the enable alone.
+    for (int pass = 0; pass < 2; pass++) begin
+      write_sideband(32'(pass), "SIDEBAND before writes elsewhere");
+      for (int index = 0; index < 9; index++) begin
+        logic [11:0] other_addr;
+        other_addr = index == 0 ? 12'h000 : index == 1 ? 12'h002 : index == 2 ? 12'h003 :
+                     index == 3 ? 12'h004 : index == 4 ? 12'h005 : index == 5 ? 12'h007 :
+                     index == 6 ? 12'h00E : index == 7 ? 12'h106 : 12'h806;
+        write(other_addr, pass == 0 ? 32'hFFFF_FFFF : 32'h0);
+        expect_sideband(1'(pass), $sformatf("SIDEBAND after a write to %h", other_addr));
+      end
+      staging = pass == 0 ? 32'hFFFF_FFFF : 32'h0;
+      reference_scratch = staging;
+    end
+    expect_read(12'h002, 32'h0, "ERRORS after SIDEBAND checks");
+    expect_read(12'h003, 32'h0, "ERROR_COUNT after SIDEBAND checks");
+    expect_read(12'h004, 32'h0, "BLOCK_COUNT after SIDEBAND checks");
+    expect_read(12'h000, ID_VALUE, "ID after SIDEBAND checks");
+
+    // Back-to-back writes and reads
+    for (int index = 0; index < 10; index++) begin
+      value = random_word();
+      write(12'h006, value);
+      access(1'b0, 12'h006, 32'b0, data);
+      checks++;
+      if (data !== {31'b0, value[0]}) begin
+        fail($sformatf("back-to-back SIDEBAND read %h after writing %h", data, value));
+      end
+    end
+    write_sideband(32'h1, "SIDEBAND restored");
+    phase_end("regport_sideband");
+
     // STATUS
     phase_begin();
     for (int pattern = 0; pattern < 8; pattern++) begin
@@ -785,7 +896,7 @@
       reg_write = 1'b1;
       reg_addr = 12'h801 + 12'(2 * m);
       reg_wdata = value;
-      @(posedge clk iff dut.u_core.state == dut.u_core.COEF_WAIT);
+      @(posedge clk iff dut.u_core.u_probe.coef_wait);
       reg_rst_n = 0;
       repeat (2) @(negedge reg_clk);
       reg_req = 1'b0;
@@ -845,6 +956,148 @@
     end
     phase_end("regport_core_reset_clears");
 
+    // SIDEBAND ACROSS A CORE RESET
+    phase_begin();
+    write_sideband(32'h0, "SIDEBAND before a core reset");
+    rst_n = 0;
+    core_cycles(3);
+    rst_n = 1;
+    expect_sideband(1'b1, "SIDEBAND first read after a core reset");
+    write_sideband(32'h0, "SIDEBAND before a long core reset");
+    rst_n = 0;
+    repeat (10) @(posedge reg_clk);
+    rst_n = 1;
+    expect_sideband(1'b1, "SIDEBAND after a long core reset");
+
+    // A write waiting for the reset to end is performed after it.
+    for (int trial = 0; trial < 4; trial++) begin
+      rst_n = 0;
+      core_cycles(4);
+      fork
+        begin
+          core_cycles(2);
+          rst_n = 1;
+        end
+        begin
+          write(12'h006, 32'h0);
+        end
+      join
+      expect_sideband(1'b0, "SIDEBAND write waiting for the core reset");
+    end
+
+    // Random resets against SIDEBAND accesses. A write performed before the
+    // reset is undone by it, so either value may follow.
+    for (int trial = 0; trial < 60; trial++) begin
+      int  kind;
+      real reset_delay;
+      if (enable_reference) begin
+        write_sideband(32'h0, "SIDEBAND cleared before a reset trial");
+      end
+      kind = random_word() % 2;
+      value = random_word() & 32'hFFFF_FFFE;
+      reset_delay = (random_word() % 400) * 0.1;
+      fork
+        begin
+          #(reset_delay);
+          rst_n = 0;
+          #(1.4 + (random_word() % 20) * 0.2);
+          rst_n = 1;
+        end
+        begin
+          if (kind == 0) begin
+            access(1'b1, 12'h006, value, data);
+          end
+          else begin
+            access(1'b0, 12'h006, 32'b0, data);
+            checks++;
+            if (data !== 32'h0 && data !== 32'h1) begin
+              fail($sformatf("SIDEBAND read %h across a core reset", data));
+            end
+          end
+        end
+      join
+      repeat (6) @(posedge reg_clk);
+      #0.2;
+      access(1'b0, 12'h006, 32'b0, data);
+      checks++;
+      if (data !== 32'h1 && !(kind == 0 && data === 32'h0)) begin
+        fail($sformatf("SIDEBAND read %h after a core reset against a %s", data, kind == 0 ? "write" : "read"));
+      end
+      enable_reference = data[0];
+    end
+    reference_scratch = 0;
+    uncertain_scratch = 0;
+    phase_end("regport_sideband_core_reset");
+
+    // SIDEBAND ACROSS A REGISTER RESET
+    phase_begin();
+    for (int trial = 0; trial < 4; trial++) begin
+      write_sideband(32'(trial % 2), "SIDEBAND before a register reset");
+      reg_rst_n = 0;
+      repeat (3) @(posedge reg_clk);
+      reg_rst_n = 1;
+      @(negedge reg_rst);
+      #0.2;
+      expect_sideband(1'(trial % 2), "SIDEBAND first read after a register reset");
+    end
+
+    // A write that the core has performed lands although the register reset
+    // cuts its acknowledge.
+    for (int trial = 0; trial < 4; trial++) begin
+      value = 32'(!enable_reference);
+      reg_req = 1'b1;
+      reg_write = 1'b1;
+      reg_addr = 12'h006;
+      reg_wdata = value;
+      @(posedge clk iff dut.u_core.u_probe.acknowledge);
+      reg_rst_n = 0;
+      repeat (2) @(negedge reg_clk);
+      reg_req = 1'b0;
+      repeat (2) @(posedge reg_clk);
+      reg_rst_n = 1;
+      @(negedge reg_rst);
+      #0.2;
+      expect_sideband(value[0], "SIDEBAND write performed before a register reset");
+    end
+
+    // Register resets at random points of a write
+    for (int trial = 0; trial < 40; trial++) begin
+      int   delay_cycles;
+      logic acknowledged;
+      logic old_enable;
+      old_enable = enable_reference;
+      value = (random_word() & 32'hFFFF_FFFE) | 32'(!old_enable);
+      delay_cycles = random_word() % 8;
+      acknowledged = 0;
+      reg_req = 1'b1;
+      reg_write = 1'b1;
+      reg_addr = 12'h006;
+      reg_wdata = value;
+      repeat (delay_cycles) begin
+        @(negedge reg_clk);
+        if (reg_ack === 1'b1) begin
+          acknowledged = 1;
+        end
+      end
+      reg_rst_n = 0;
+      repeat (2) @(negedge reg_clk);
+      reg_req = 1'b0;
+      repeat (3) @(posedge reg_clk);
+      reg_rst_n = 1;
+      @(negedge reg_rst);
+      #0.2;
+      access(1'b0, 12'h006, 32'b0, data);
+      checks++;
+      if (data !== {31'b0, value[0]} && (acknowledged || data !== {31'b0, old_enable})) begin
+        fail($sformatf("SIDEBAND read %h after a register reset cut a write of %h", data, value));
+      end
+      enable_reference = data[0];
+      if (sideband_enable !== enable_reference) begin
+        fail("SIDEBAND enable differs from its read value");
+      end
+    end
+    phase_end("regport_sideband_register_reset");
+
     for (int index = 0; index < phase_names.size(); index++) begin
       if (phase_failures[index] == 0) begin
         $display("PASS %s", phase_names[index]);
@@ -853,6 +1106,12 @@
         $display("FAIL %s (%0d errors)", phase_names[index], phase_failures[index]);
       end
     end
+    if (enable_failures == 0) begin
+      $display("PASS regport_sideband_enable_changes");
+    end
+    else begin
+      $display("FAIL regport_sideband_enable_changes (%0d errors)", enable_failures);
+    end
     $display("regport: %0d checked reads", checks);
     $finish;
   end
@@ -864,3 +1123,19 @@
   end
 
 endmodule
+
+// The simulator cannot compare the core's state with its enum items from
+// outside once the module is specialized for three engines, so the bench
+// reads the states through this probe, bound inside the core.
+module regport_core_probe (
+  input logic execute,
+  input logic coef_wait,
+  input logic acknowledge
+);
+endmodule
+
+bind cde_regport_core regport_core_probe u_probe (
+  .execute     (state == EXECUTE),
+  .coef_wait   (state == COEF_WAIT),
+  .acknowledge (state == ACK)
+);
--- a/tests/unit/output_tb.sv
+++ b/tests/unit/output_tb.sv
@@ -21,11 +21,14 @@
   logic                      out_valid;
   logic                      out_start;
   logic [23:0]               out_side;
+  logic                      sideband_enable = 1'b1;
 
   int          failures = 0;
   int unsigned state = 5;
   logic        full_rate = 1;        // a new group of blocks every frame
   int          frame_cycle = 0;
+  int          sideband_failures = 0;
+  int          enable_mode = 0;      // 0 held, 1 inverted after every load, 2 random
 
   always #0.3334 clk = ~clk;
 
@@ -59,6 +62,13 @@
     end
   endtask
 
+  task automatic fail_sideband(input string what);
+    sideband_failures++;
+    if (sideband_failures < 20) begin
+      $display("output: %s at %0t", what, $time);
+    end
+  endtask
+
   // ENGINE FIFOS
   // Two blocks deep. A block arrives in every engine at once, either every
   // frame or at random. fifo_ready falls a few cycles after the last read.
@@ -149,11 +159,48 @@
     assign timing_level[24 * engine +: 24] = side(engine, blocks_taken, 1);
   end
 
+  // BLOCK LOADS
+  // The FIFO stand-in sees a first read one edge after the output unit
+  // launches it, and the launching edge is the block's load. The enable
+  // recorded is therefore the one sampled on the edge before.
+  int   edge_count = 0;
+  int   reads_seen = 0;
+  logic enable_before = 1'b1;
+  logic load_enable [$];
+  int   load_edge [$];
+
+  always @(posedge clk) begin
+    edge_count <= edge_count + 1;
+    enable_before <= sideband_enable;
+    if (rst) begin
+      reads_seen = 0;
+      load_enable.delete();
+      load_edge.delete();
+    end
+    else if (|fifo_read) begin
+      if (reads_seen % 64 == 0) begin
+        load_enable.push_back(enable_before);
+        load_edge.push_back(edge_count - 1);
+        if (enable_mode == 1) begin
+          sideband_enable <= !sideband_enable;
+        end
+      end
+      reads_seen++;
+    end
+    if (enable_mode == 2 && random_word() % 3 == 0) begin
+      sideband_enable <= !sideband_enable;
+    end
+  end
+
   // OUTPUT CHECK
-  int expected_engine = 0;
-  int expected_block = 0;
-  int beat = 0;
-  int beats_total = 0;
+  int   expected_engine = 0;
+  int   expected_block = 0;
+  int   beat = 0;
+  int   beats_total = 0;
+  logic block_enable = 1'b1;
+  int   load_lead;
+  int   blocks_with_words = 0;
+  int   blocks_without_words = 0;
 
   always @(posedge clk) begin
     if (!rst) begin
@@ -163,6 +210,27 @@
         end
       end
       else begin
+        if (beat == 0) begin
+          if (load_enable.size() == 0) begin
+            fail_sideband($sformatf("beat 0 of engine %0d block %0d without a load", expected_engine,
+                                    expected_block));
+          end
+          else begin
+            block_enable = load_enable.pop_front();
+            load_lead = edge_count - 1 - load_edge.pop_front();
+            // The bounds on the load are given for the slice's own setting.
+            if (NUM_ENGINES == 3 && READ_LATENCY == 3 && (load_lead < 6 || load_lead > 20)) begin
+              fail_sideband($sformatf("engine %0d block %0d loaded %0d edges before its beat 0", expected_engine,
+                                      expected_block, load_lead));
+            end
+            if (block_enable) begin
+              blocks_with_words++;
+            end
+            else begin
+              blocks_without_words++;
+            end
+          end
+        end
         if (out_start !== (beat == 0)) begin
           fail($sformatf("out_start %b on beat %0d", out_start, beat));
         end
@@ -171,9 +239,9 @@
           fail($sformatf("beat %0d of engine %0d block %0d carries %h", beat, expected_engine,
                          expected_block, out_data));
         end
-        if (out_side !== (beat < 2 ? side(expected_engine, expected_block, beat) : 24'b0)) begin
-          fail($sformatf("beat %0d of engine %0d block %0d carries out_side %h", beat, expected_engine,
-                         expected_block, out_side));
+        if (out_side !== (block_enable && beat < 2 ? side(expected_engine, expected_block, beat) : 24'b0)) begin
+          fail_sideband($sformatf("beat %0d of engine %0d block %0d loaded with enable %b carries out_side %h",
+                                  beat, expected_engine, expected_block, block_enable, out_side));
         end
         beats_total++;
         if (beat == 95) begin
@@ -235,12 +303,50 @@
       fail("output stalled after reset");
     end
 
+    // SIDEBAND ENABLE
+    // Inverted after every load, so that the beats of each block go out with
+    // the other value, at full rate and then with random arrivals.
+    #0.1;
+    enable_mode = 1;
+    repeat (12 * FRAME) @(posedge clk);
+    full_rate = 0;
+    repeat (24 * FRAME) @(posedge clk);
+
+    // Random changes
+    #0.1;
+    enable_mode = 2;
+    repeat (24 * FRAME) @(posedge clk);
+    full_rate = 1;
+    repeat (12 * FRAME) @(posedge clk);
+
+    // Held low over several blocks per engine, then high again. The first
+    // blocks loaded after the rise must carry their own estimates.
+    #0.1;
+    enable_mode = 0;
+    sideband_enable = 1'b0;
+    repeat (8 * FRAME) @(posedge clk);
+    #0.1;
+    sideband_enable = 1'b1;
+    repeat (6 * FRAME) @(posedge clk);
+    if (blocks_with_words < 40 || blocks_without_words < 40) begin
+      fail_sideband($sformatf("only %0d blocks with words and %0d without", blocks_with_words,
+                              blocks_without_words));
+    end
+
     if (failures == 0) begin
       $display("PASS output_latency%0d_engines%0d (%0d beats)", READ_LATENCY, NUM_ENGINES, beats_total);
     end
     else begin
       $display("FAIL output_latency%0d_engines%0d (%0d errors)", READ_LATENCY, NUM_ENGINES, failures);
     end
+    if (sideband_failures == 0) begin
+      $display("PASS output_sideband_latency%0d_engines%0d (%0d blocks with words, %0d without)", READ_LATENCY,
+               NUM_ENGINES, blocks_with_words, blocks_without_words);
+    end
+    else begin
+      $display("FAIL output_sideband_latency%0d_engines%0d (%0d errors)", READ_LATENCY, NUM_ENGINES,
+               sideband_failures);
+    end
     $finish;
   end
 
