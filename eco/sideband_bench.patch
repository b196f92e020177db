--- a/design.json
+++ b/design.json
@@ -73,7 +73,7 @@
       "+test=coef +seed=1",
       "+test=gaps +seed=1",
       "+test=gaps +seed=2",
-      "+test=drain",
+      "+test=drain +then=sideband",
       "+test=framing +seed=3",
       "+test=core_reset +seed=4",
       "+test=reg_reset +seed=5",
--- a/tb/cde_tb.sv
+++ b/tb/cde_tb.sv
@@ -24,8 +24,10 @@
   localparam logic [11:0] ADDR_ERROR_COUNT = 12'h003;
   localparam logic [11:0] ADDR_BLOCK_COUNT = 12'h004;
   localparam logic [11:0] ADDR_SCRATCH = 12'h005;
+  localparam logic [11:0] ADDR_SIDEBAND = 12'h006;
   localparam logic [11:0] ADDR_COEF = 12'h800;
-  localparam logic [31:0] ID_VALUE = 32'h0CDE_0000 | 32'(NUM_ENGINES);
+  localparam logic [3:0] METAL_REVISION = 4'd1;
+  localparam logic [31:0] ID_VALUE = 32'h0CDE_0000 | {20'h0, METAL_REVISION, 8'h0} | 32'(NUM_ENGINES);
   localparam logic [31:0] START_EARLY = 32'h1;
   localparam logic [31:0] START_MISSING = 32'h2;
   localparam logic [31:0] OVERFLOW = 32'h4;
@@ -38,14 +40,24 @@
   localparam int SET_STRESS = 2;
   localparam int SET_UNCHECKED = -1;
 
+  // SIDEBAND STATES OF A BLOCK
+  localparam int SIDE_OFF = 0;
+  localparam int SIDE_ON = 1;
+  localparam int SIDE_EITHER = 2;
+
   // LIMITS
   localparam int RESET_ACT_CYCLES = 5;     // the core reset acts about 3 cycles after rst_n falls
   localparam int ACK_LIMIT = 12;           // reg_clk cycles for an access
   localparam int ACK_LIMIT_RESET = 40;     // reg_clk cycles for an access that a reset meets
   localparam int ERROR_LIMIT = 10;
+  localparam int LOAD_LEAD_MIN = 7;        // clk cycles from a block's load to its beat 0
+  localparam int LOAD_LEAD_MAX = 20;
+  localparam int SIDEBAND_SETTLE = 20;     // clk cycles from the reg_ack edge of a SIDEBAND write
+  localparam int ACK_AFTER_WRITE = 12;     // clk cycles in two reg_clk cycles
 
   // RUN SETTINGS
   string test_name = "workload";
+  string then_name = "";             // a second test in the same run
   int seed = 1;
   real period_ns = 0.6667;
   int error_count = 0;
@@ -73,7 +85,12 @@
     end
   end
 
-  // The register clock starts 1.3 ns in so that its edges mostly miss the core clock's.
+  // The register clock starts 1.3 ns in so that its edges mostly miss the core clock's. A test may hold it
+  // low until a given clk cycle; it then rises 0.3 ns after that cycle's edge, and the host presents its next
+  // request at the falling edge three clk cycles later, so that the request meets the core in a known cycle.
+  int reg_clk_release = -1;
+  event reg_clk_held;
+
   initial begin : register_clock
     #1.3;
     forever begin
@@ -81,6 +98,14 @@
       #2.0;
       reg_clk = 1'b0;
       #2.0;
+      if (reg_clk_release >= 0) begin
+        -> reg_clk_held;
+        do begin
+          @(posedge clk);
+          #0.3;
+        end while (cycle < reg_clk_release);
+        reg_clk_release = -1;
+      end
     end
   end
 
@@ -232,6 +257,11 @@
   int core_reset_handled = 0;
   int core_reset_fall_cycle = 0;
   realtime core_reset_fall_time = 0.0;
+  bit side_allow_on = 1'b1;
+  bit side_allow_off = 1'b0;
+  logic [23:0] side_error_word = '0;
+  int side_state [0:1023];           // per started block: SIDE_OFF, SIDE_ON or SIDE_EITHER
+  int side_block [0:1023];
 
   always @(negedge clk) begin : output_monitor
     logic [19:0] expected_low;
@@ -247,6 +277,7 @@
         expected_due.delete();
         block_open = 1'b0;
         overdue_reported = 1'b0;
+        sideband_core_reset();
       end
 
       if (out_valid === 1'b1) begin
@@ -265,7 +296,11 @@
             if (latency > latency_max)
               latency_max = latency;
             output_start_cycle[blocks_started%1024] = cycle;
+            side_block[blocks_started%1024] = open_block;
+            side_state[blocks_started%1024] = SIDE_EITHER;
+            sideband_allowed(cycle, side_allow_on, side_allow_off);
             blocks_started++;
+            -> block_started;
             block_open = 1'b1;
             beat_index = 0;
             overdue_reported = 1'b0;
@@ -283,14 +318,21 @@
             if (out_data !== {expected_high, expected_low})
               fail($sformatf("block %0d beat %0d: out_data %010h, expected %010h", open_block, beat_index,
                              out_data, {expected_high, expected_low}));
-            if (out_side !== expected_side(open_set, open_block, beat_index))
-              fail($sformatf("block %0d beat %0d: out_side %06h, expected %06h", open_block, beat_index,
-                             out_side, expected_side(open_set, open_block, beat_index)));
+            if (beat_index == 1)
+              side_pair(open_set, open_block, side_error_word, out_side);
+            else if (beat_index > 1 && out_side !== 24'h000000)
+              fail($sformatf("block %0d beat %0d: out_side %06h, expected 000000", open_block, beat_index,
+                             out_side));
           end else if ($isunknown(out_data) || $isunknown(out_side)) begin
             fail($sformatf("block %0d beat %0d: out_data or out_side unknown", open_block, beat_index));
+          end else if (beat_index == 1 && !side_allow_on && (side_error_word !== 24'h0 || out_side !== 24'h0)) begin
+            fail($sformatf("block %0d: out_side %06h then %06h with the sideband off", open_block, side_error_word,
+                           out_side));
           end else if (beat_index > 1 && out_side !== 24'h000000) begin
             fail($sformatf("block %0d beat %0d: out_side %06h", open_block, beat_index, out_side));
           end
+          if (beat_index == 0)
+            side_error_word = out_side;
           beat_index++;
           if (beat_index == OUTPUT_BEATS) begin
             block_open = 1'b0;
@@ -340,6 +382,8 @@
   realtime host_ack_time [0:RESULT_SLOTS-1];
   int host_present_cycle [0:RESULT_SLOTS-1];
   int host_ack_cycle [0:RESULT_SLOTS-1];
+  int host_ack_edge_cycle [0:RESULT_SLOTS-1];  // clk cycle at the rising reg_clk edge that samples reg_ack
+  int ack_edge_slot = -1;
   bit reg_monitor_active = 1'b0;
   bit reg_idle_junk = 1'b1;
   int reg_gap_max = 0;
@@ -399,6 +443,8 @@
         host_result[slot] = reg_rdata;
         host_ack_time[slot] = $realtime;
         host_ack_cycle[slot] = cycle;
+        host_ack_edge_cycle[slot] = -1;
+        ack_edge_slot = slot;
         if (!host_extended && host_waited > ack_latency_max)
           ack_latency_max = host_waited;
         host_active = 1'b0;
@@ -449,6 +495,13 @@
     end
   end
 
+  always @(posedge reg_clk) begin : ack_edge
+    if (ack_edge_slot >= 0) begin
+      host_ack_edge_cycle[ack_edge_slot] = cycle;
+      ack_edge_slot = -1;
+    end
+  end
+
   task automatic reg_post(input logic write, input logic [11:0] addr, input logic [31:0] data, output int id);
     id = host_posted;
     host_posted++;
@@ -506,6 +559,121 @@
       @(host_done);
   endtask
 
+  // SIDEBAND ENABLE
+  // A write is kept until every later block must carry it. A block whose beat 0 leaves less than
+  // LOAD_LEAD_MIN cycles after the request rose was loaded before the core could perform the write, and
+  // every block whose beat 0 leaves SIDEBAND_SETTLE cycles or more after the edge that sampled reg_ack was
+  // loaded after it. A block in between may carry either value, both words alike, and once a block shows
+  // a written value, no later block shows an earlier one.
+  int side_write_id [$];
+  bit side_write_value [$];
+  bit side_settled = 1'b1;           // the enable before the first write kept
+  bit sideband_model = 1'b1;         // the enable once every write has landed
+  event block_started;
+
+  function automatic int side_first(input int index);
+    int id;
+    id = side_write_id[index];
+    if (host_started <= id)
+      return 32'h7FFF_FFFF;
+    return host_present_cycle[id%RESULT_SLOTS] + LOAD_LEAD_MIN;
+  endfunction
+
+  // One cycle more than the bound, since the reg_clk edge falls between two clk edges.
+  function automatic int side_last(input int index);
+    int id;
+    id = side_write_id[index];
+    if (host_finished <= id || host_abandoned[id%RESULT_SLOTS] || host_ack_edge_cycle[id%RESULT_SLOTS] < 0)
+      return 32'h7FFF_FFFF;
+    return host_ack_edge_cycle[id%RESULT_SLOTS] + SIDEBAND_SETTLE + 1;
+  endfunction
+
+  function automatic void side_settle(input int count);
+    repeat (count) begin
+      side_settled = side_write_value.pop_front();
+      void'(side_write_id.pop_front());
+    end
+  endfunction
+
+  function automatic void sideband_allowed(input int at, output bit allow_on, output bit allow_off);
+    while (side_write_id.size() != 0 && side_last(0) <= at)
+      side_settle(1);
+    allow_on = side_settled;
+    allow_off = !side_settled;
+    foreach (side_write_id[index])
+      if (side_first(index) <= at) begin
+        if (side_write_value[index])
+          allow_on = 1'b1;
+        else
+          allow_off = 1'b1;
+      end
+  endfunction
+
+  function automatic void sideband_seen(input bit value);
+    int index;
+    if (value == side_settled)
+      return;
+    index = 0;
+    while (index < side_write_id.size() && side_write_value[index] != value)
+      index++;
+    if (index < side_write_id.size())
+      side_settle(index + 1);
+  endfunction
+
+  // The core reset sets the enable. A write still waiting for its acknowledge is performed after the reset.
+  function automatic void sideband_core_reset();
+    side_settled = 1'b1;
+    while (side_write_id.size() != 0 && host_finished > side_write_id[0]) begin
+      void'(side_write_value.pop_front());
+      void'(side_write_id.pop_front());
+    end
+  endfunction
+
+  // A block carries both of its words or zero on both beats, as the enable allows.
+  function automatic void side_pair(input int set, input int block, input logic [23:0] error_word,
+                                    input logic [23:0] level_word);
+    logic [23:0] error_expected;
+    logic [23:0] level_expected;
+    bit carried;
+    bit cleared;
+    int state;
+    error_expected = expected_side(set, block, 0);
+    level_expected = expected_side(set, block, 1);
+    carried = error_word === error_expected && level_word === level_expected;
+    cleared = error_word === 24'h0 && level_word === 24'h0;
+    if (!carried && !cleared)
+      fail($sformatf("block %0d: out_side %06h then %06h, expected %06h then %06h or zero on both", block, error_word,
+                     level_word, error_expected, level_expected));
+    else if (!cleared && !side_allow_on)
+      fail($sformatf("block %0d: out_side %06h then %06h with the sideband off", block, error_word, level_word));
+    else if (!carried && !side_allow_off)
+      fail($sformatf("block %0d: out_side zero on beats 0 and 1 with the sideband on", block));
+    state = carried == cleared ? SIDE_EITHER : carried ? SIDE_ON : SIDE_OFF;
+    side_state[(blocks_started-1)%1024] = state;
+    if (state != SIDE_EITHER)
+      sideband_seen(state == SIDE_ON);
+  endfunction
+
+  task automatic sideband_post(input logic [31:0] data, output int id);
+    reg_post(1'b1, ADDR_SIDEBAND, data, id);
+    side_write_id.push_back(id);
+    side_write_value.push_back(data[0]);
+  endtask
+
+  task automatic sideband_write(input logic [31:0] data);
+    int id;
+    sideband_post(data, id);
+    reg_wait(id);
+    if (host_abandoned[id%RESULT_SLOTS])
+      fail("SIDEBAND write abandoned");
+    sideband_model = data[0];
+  endtask
+
+  task automatic wait_started(input int index);
+    while (blocks_started <= index)
+      @(block_started);
+  endtask
+
   // COEFFICIENT ACCESS
   function automatic logic [11:0] coef_low(input int index);
     return ADDR_COEF + 12'(2 * index);
@@ -652,6 +820,7 @@
     bit last;
     @(negedge clk);
     rst_n = 1'b0;
+    sideband_model = 1'b1;
     core_reset_falls++;
     core_reset_fall_cycle = cycle;
     core_reset_fall_time = $realtime;
@@ -725,7 +894,7 @@
     int index;
     logic [31:0] value;
     while (traffic_running) begin
-      case ($urandom_range(4, 0))
+      case ($urandom_range(5, 0))
         0: reg_expect(ADDR_ID, ID_VALUE, "ID during traffic");
         1: reg_expect(ADDR_SCRATCH, scratch_model, "SCRATCH during traffic");
         2: begin
@@ -737,11 +906,12 @@
           index = $urandom_range(COEFFICIENTS - 1, 0);
           check_coefficient(index);
         end
-        default: begin
+        4: begin
           reg_read_word(ADDR_STATUS, value);
           if (value[31:3] != 0)
             fail($sformatf("STATUS %08h during traffic", value));
         end
+        default: reg_expect(ADDR_SIDEBAND, {31'h0, sideband_model}, "SIDEBAND during traffic");
       endcase
     end
   endtask
@@ -985,7 +1155,12 @@
     int write_id;
     int read_id;
     int scratch_id;
+    int sideband_id;
     int group;
+    int started;
+    int reset_block;
+    int off_blocks;
+    int on_blocks;
     logic [31:0] value;
     logic [31:0] written;
     realtime fall;
@@ -1071,6 +1246,42 @@
     check_result(scratch_id, 0, "SCRATCH read in the first cycle after the reset");
     wait_drained();
     check_counters(0, 0, "core reset");
+
+    // sideband off, reset with the output running
+    sideband_write(32'h0);
+    started = blocks_started;
+    for (group = 16; group < 22; group++)
+      send_group(group, 0, 0);
+    wait_started(started + 1);
+    send_beats(SET_MAIN, 22, 0, $urandom_range(300, 20), 1'b1, 0, 0);
+    fork
+      core_reset(1.4, 1'b1);
+      begin
+        wait (!rst_n);
+        wait (rst_n);
+        reg_post(1'b0, ADDR_SIDEBAND, 32'h0, sideband_id);
+      end
+    join
+    reset_block = blocks_started;
+    send_group(23, 0, 0);
+    send_group(24, 0, 0);
+    check_result(sideband_id, 32'h1, "SIDEBAND read in the first cycle after the core reset");
+    wait_drained();
+    // a block cut by the reset before its beat 1 shows neither state
+    off_blocks = 0;
+    on_blocks = 0;
+    for (int index = started; index < reset_block; index++) begin
+      if (side_state[index%1024] == SIDE_OFF)
+        off_blocks++;
+      if (side_state[index%1024] == SIDE_ON)
+        on_blocks++;
+    end
+    if (off_blocks == 0 || on_blocks != 0)
+      fail($sformatf("%0d blocks before the core reset carried zero with the sideband off, %0d their words",
+                     off_blocks, on_blocks));
+    if (blocks_started == reset_block || side_state[reset_block%1024] != SIDE_ON)
+      fail("the first block after the core reset did not carry its estimate");
+    check_counters(0, 0, "core reset with the sideband off");
     for (int index = 0; index < 8; index++)
       check_coefficient($urandom_range(COEFFICIENTS - 1, 0));
   endtask
@@ -1080,6 +1291,10 @@
     int index;
     int id;
     int read_id;
+    int sideband_id;
+    int first_off;
+    int last_off;
+    int off_blocks;
     int high_id;
     int low_id;
     logic [31:0] written;
@@ -1161,20 +1376,35 @@
         reg_reset(12.0);
         check_coefficient(index);
 
-        // no access pending
+        // no access pending, sideband off
         wait_host_idle();
+        sideband_write(32'h0);
+        first_off = blocks_started + 1;
+        wait_started(first_off);
         fork
           reg_reset(8.0);
           begin
             wait (!reg_rst_n);
+            reg_post(1'b0, ADDR_SIDEBAND, 32'h0, sideband_id);
             reg_post(1'b0, ADDR_SCRATCH, 32'h0, read_id);
           end
         join
+        check_result(sideband_id, 32'h0, "SIDEBAND in the first cycle after the register reset");
         check_result(read_id, scratch_model, "SCRATCH after a register reset");
+        wait_started(blocks_started);
+        last_off = blocks_started - 1;
+        sideband_write(32'h1);
         register_activity();
       end
     join
     wait_drained();
+    off_blocks = 0;
+    for (int block = first_off; block <= last_off; block++)
+      if (side_state[block%1024] == SIDE_OFF)
+        off_blocks++;
+    if (off_blocks != last_off - first_off + 1)
+      fail($sformatf("%0d of %0d blocks around the register reset carried zero with the sideband off", off_blocks,
+                     last_off - first_off + 1));
     check_counters(0, 0, "register reset");
     wait_cycles(3 * FRAME);
     reg_expect(ADDR_STATUS, 0, "STATUS after the traffic");
@@ -1280,7 +1510,7 @@
     int count_low;
     int count_high;
     logic [31:0] value;
-    logic [11:0] unmapped [17];
+    logic [11:0] unmapped [24];
     int ids [8];
     logic [31:0] values [8];
 
@@ -1289,6 +1519,7 @@
     reg_expect(ADDR_ID, ID_VALUE, "ID");
     reg_expect(ADDR_STATUS, 0, "STATUS after reset");
     reg_expect(ADDR_SCRATCH, 0, "SCRATCH after reset");
+    reg_expect(ADDR_SIDEBAND, 32'h1, "SIDEBAND after reset");
     check_counters(0, 0, "after reset");
 
     // read-only registers
@@ -1305,6 +1536,17 @@
       reg_expect(ADDR_SCRATCH, ~(32'h1 << bit_index), "SCRATCH walking zero");
     end
 
+    // SIDEBAND bits
+    sideband_write(32'h0);
+    reg_expect(ADDR_SIDEBAND, 32'h0, "SIDEBAND after writing 0");
+    sideband_write(32'h1);
+    reg_expect(ADDR_SIDEBAND, 32'h1, "SIDEBAND after writing 1");
+    sideband_write(32'hFFFF_FFFE);
+    reg_expect(ADDR_SIDEBAND, 32'h0, "SIDEBAND after writing FFFFFFFE");
+    sideband_write(32'hFFFF_FFFF);
+    reg_expect(ADDR_SIDEBAND, 32'h1, "SIDEBAND after writing FFFFFFFF");
+    reg_expect(ADDR_SCRATCH, ~(32'h1 << 31), "SCRATCH after the SIDEBAND writes");
+
     // back-to-back requests
     for (int index = 0; index < 8; index++) begin
       values[index] = $urandom;
@@ -1328,14 +1570,16 @@
     check_counters(START_EARLY | START_MISSING, strays + 1, "errors");
 
     // unmapped addresses
-    unmapped = '{12'h006, 12'h007, 12'h00D, 12'h015, 12'h025, 12'h045, 12'h085, 12'h105, 12'h205,
-                 12'h405, 12'h7FF, 12'hA00, 12'hA01, 12'hC05, 12'hE00, 12'hBFF, 12'hFFF};
+    unmapped = '{12'h007, 12'h00D, 12'h00E, 12'h015, 12'h016, 12'h025, 12'h026, 12'h045, 12'h046, 12'h085,
+                 12'h086, 12'h105, 12'h106, 12'h205, 12'h206, 12'h405, 12'h406, 12'h7FF, 12'hA00, 12'hA01, 12'hC05,
+                 12'hE00, 12'hBFF, 12'hFFF};
     foreach (unmapped[index])
       reg_write_word(unmapped[index], $urandom);
     foreach (unmapped[index])
       reg_expect(unmapped[index], 0, "unmapped address");
     reg_expect(ADDR_ID, ID_VALUE, "ID after unmapped writes");
     reg_expect(ADDR_SCRATCH, scratch_model, "SCRATCH after unmapped writes");
+    reg_expect(ADDR_SIDEBAND, 32'h1, "SIDEBAND after unmapped writes");
     check_counters(START_EARLY | START_MISSING, strays + 1, "after unmapped writes");
     check_coefficient(0);
     check_coefficient(2);
@@ -1403,6 +1647,161 @@
     reg_expect(ADDR_STATUS, 0, "STATUS when idle");
   endtask
 
+  // SIDEBAND SWITCHING
+  // Groups go out back to back at full rate. The sideband goes off for one block and then for one frame; each
+  // engine's queue of estimates has two slots, so a longer window of whole frames could hide a take that
+  // follows the enable. Then each block is aimed at by a write that toggles the enable, presented one clk
+  // cycle nearer to the block's beat 0 than the write before, so that writes meet the core in every cycle
+  // from before the block's load to after its beat 1. The aimed beat 0 is taken one frame after that of the
+  // block three earlier.
+  localparam int SIDEBAND_WARMUP = 3;      // blocks before the output runs at full rate
+  localparam int WINDOW_LEAD = 10;         // clk cycles from a beat 0 to the request that opens or closes a window
+  localparam int SWEEP_FARTHEST = 30;      // clk cycles from a request to the aimed beat 0
+  localparam int SWEEP_NEAREST = 0;
+
+  function automatic bit coefficients_loaded(input int set);
+    for (int index = 0; index < COEFFICIENTS; index++)
+      if (coef_model[index] !== coefficient(set, index))
+        return 1'b0;
+    return 1'b1;
+  endfunction
+
+  // The sideband is off from block first on, for the given number of blocks.
+  task automatic sideband_window(input int first, input int blocks);
+    wait_started(first - 1);
+    wait_cycles(WINDOW_LEAD);
+    sideband_write(32'h0);
+    wait_started(first + blocks - 1);
+    wait_cycles(WINDOW_LEAD);
+    sideband_write(32'h1);
+  endtask
+
+  function automatic string side_name(input int state);
+    case (state)
+      SIDE_ON: return "its words";
+      SIDE_OFF: return "zero";
+      default: return "neither";
+    endcase
+  endfunction
+
+  function automatic void check_window(input int first, input int blocks, input string what);
+    int expected;
+    for (int index = first - 1; index <= first + blocks; index++) begin
+      expected = index >= first && index < first + blocks ? SIDE_OFF : SIDE_ON;
+      if (side_state[index%1024] != expected)
+        fail($sformatf("sideband off for %s: block %0d carried %s, expected %s", what, side_block[index%1024],
+                       side_name(side_state[index%1024]), side_name(expected)));
+    end
+  endfunction
+
+  task automatic test_sideband();
+    int base;
+    int aim;
+    int predicted;
+    int id;
+    int slot;
+    int beat_zero;
+    int distance;
+    int ack_distance;
+    int landed;
+    bit value;
+    string outcome;
+    int sweep_id [$];
+    int sweep_aim [$];
+    bit sweep_value [$];
+    bit covered [SWEEP_NEAREST:SWEEP_FARTHEST];
+    reg_gap_max = 0;
+    if (!coefficients_loaded(SET_MAIN))
+      load_coefficients(SET_MAIN);
+    wait_drained();
+    reg_expect(ADDR_SIDEBAND, {31'h0, sideband_model}, "SIDEBAND before the traffic");
+    if (!sideband_model)
+      sideband_write(32'h1);
+    base = blocks_started;
+    traffic_running = 1'b1;
+    fork
+      begin
+        for (int group = 0; group < GROUPS; group++)
+          send_group(group, 0, 0);
+        traffic_running = 1'b0;
+      end
+      begin
+        sideband_window(base + SIDEBAND_WARMUP + 1, 1);
+        sideband_window(base + SIDEBAND_WARMUP + 5, LANES);
+
+        // sweep
+        aim = base + SIDEBAND_WARMUP + 5 + LANES + 1;
+        value = 1'b0;
+        for (distance = SWEEP_FARTHEST; distance >= SWEEP_NEAREST; distance--) begin
+          wait_host_idle();
+          if (aim < blocks_started)
+            aim = blocks_started;
+          wait_started(aim - LANES);
+          predicted = output_start_cycle[(aim-LANES)%1024] + FRAME;
+          reg_clk_release = predicted - distance - 3;
+          @(reg_clk_held);
+          sideband_post({31'h0, value}, id);
+          reg_wait(id);
+          @(posedge reg_clk);
+          if (host_abandoned[id%RESULT_SLOTS])
+            fail("SIDEBAND write of the sweep abandoned");
+          sideband_model = value;
+          sweep_id.push_back(id);
+          sweep_aim.push_back(aim);
+          sweep_value.push_back(value);
+          value = !value;
+          aim++;
+        end
+        if (!sideband_model)
+          sideband_write(32'h1);
+      end
+    join
+    wait_drained();
+    reg_expect(ADDR_SIDEBAND, 32'h1, "SIDEBAND after the traffic");
+    check_counters(0, 0, "sideband");
+
+    check_window(base + SIDEBAND_WARMUP + 1, 1, "one block");
+    check_window(base + SIDEBAND_WARMUP + 5, LANES, "one frame");
+
+    // where the sweep's writes met the blocks
+    foreach (covered[index])
+      covered[index] = 1'b0;
+    landed = 0;
+    foreach (sweep_id[index]) begin
+      slot = sweep_id[index] % RESULT_SLOTS;
+      aim = sweep_aim[index];
+      beat_zero = output_start_cycle[aim%1024];
+      distance = beat_zero - host_present_cycle[slot];
+      ack_distance = host_ack_edge_cycle[slot] - beat_zero;
+      if (distance >= SWEEP_NEAREST && distance <= SWEEP_FARTHEST)
+        covered[distance] = 1'b1;
+      if (side_state[aim%1024] == (sweep_value[index] ? SIDE_ON : SIDE_OFF)) begin
+        outcome = "the block took the new enable";
+      end else if (side_state[aim%1024] == SIDE_EITHER) begin
+        outcome = "the block carried neither";
+      end else begin
+        outcome = "the block kept the old enable";
+        // so the core took the write in or after the block's load, and two reg_clk cycles or more before the
+        // edge with reg_ack
+        if (ack_distance <= ACK_AFTER_WRITE) begin
+          landed++;
+          outcome = $sformatf("%s, so the write landed after its load, %0d to %0d cycles before beat 0", outcome,
+                              ACK_AFTER_WRITE - ack_distance,
+                              distance - 1 < LOAD_LEAD_MAX ? distance - 1 : LOAD_LEAD_MAX);
+        end
+      end
+      $display("sideband write of %0d: request %0d cycles before beat 0 of block %0d, reg_ack edge %0d after; %s",
+               sweep_value[index], distance, side_block[aim%1024], ack_distance, outcome);
+    end
+    foreach (covered[index])
+      if (!covered[index])
+        fail($sformatf("sideband sweep: no write requested %0d cycles before the aimed beat 0", index));
+    if (landed == 0)
+      fail("sideband sweep: no write shown to land between a block's load and its beat 0");
+    $display("sideband sweep: %0d writes, %0d shown to land between a block's load and its beat 0", sweep_id.size(),
+             landed);
+  endtask
+
   // STRESS
   // Every stress block passes every engine.
   task automatic test_stress();
@@ -1441,9 +1840,28 @@
     $finish;
   endtask
 
+  task automatic run_test(input string name);
+    case (name)
+      "workload": test_workload();
+      "coef": test_coef();
+      "gaps": test_gaps();
+      "drain": test_drain();
+      "framing": test_framing();
+      "core_reset": test_core_reset();
+      "reg_reset": test_reg_reset();
+      "stale": test_stale();
+      "coef_change": test_coef_change();
+      "registers": test_registers();
+      "stress": test_stress();
+      "sideband": test_sideband();
+      default: fail($sformatf("unknown test %s", name));
+    endcase
+  endtask
+
   initial begin : main
     real watchdog_us;
     void'($value$plusargs("test=%s", test_name));
+    void'($value$plusargs("then=%s", then_name));
     void'($value$plusargs("seed=%d", seed));
     void'($urandom(seed));
     $readmemh("tests/cases/blocks_in.hex", blocks_in);
@@ -1467,12 +1885,16 @@
       host_ack_time[index] = 0.0;
       host_present_cycle[index] = 0;
       host_ack_cycle[index] = 0;
+      host_ack_edge_cycle[index] = 0;
     end
     for (int index = 0; index < 1024; index++) begin
       output_start_cycle[index] = 0;
       group_start_cycle[index] = 0;
+      side_state[index] = SIDE_EITHER;
+      side_block[index] = 0;
     end
-    $display("test %s, seed %0d, clk period %0.4f ns", test_name, seed, period_ns);
+    $display("test %s%s, seed %0d, clk period %0.4f ns", test_name, then_name != "" ? {" then ", then_name} : "", seed,
+             period_ns);
 
     case (test_name)
       "registers": watchdog_us = 400.0;
@@ -1488,20 +1910,9 @@
     join_none
 
     initial_reset();
-    case (test_name)
-      "workload": test_workload();
-      "coef": test_coef();
-      "gaps": test_gaps();
-      "drain": test_drain();
-      "framing": test_framing();
-      "core_reset": test_core_reset();
-      "reg_reset": test_reg_reset();
-      "stale": test_stale();
-      "coef_change": test_coef_change();
-      "registers": test_registers();
-      "stress": test_stress();
-      default: fail($sformatf("unknown test %s", test_name));
-    endcase
+    run_test(test_name);
+    if (then_name != "")
+      run_test(then_name);
     finish_run();
   end
 
--- a/tests/xcheck/xcheck_tb.sv
+++ b/tests/xcheck/xcheck_tb.sv
@@ -15,6 +15,7 @@
   localparam logic [11:0] ADDR_ID = 12'h000;
   localparam logic [11:0] ADDR_STATUS = 12'h001;
   localparam logic [11:0] ADDR_SCRATCH = 12'h005;
+  localparam logic [11:0] ADDR_SIDEBAND = 12'h006;
   localparam logic [11:0] ADDR_COEF = 12'h800;
 
   string cases = "tests/cases";
@@ -195,6 +196,7 @@
 
     // REGISTERS
     access(1'b0, ADDR_ID, '0, word);
+    access(1'b0, ADDR_SIDEBAND, '0, word);
     access(1'b1, ADDR_SCRATCH, 32'h5A5A_A5A5, word);
     access(1'b0, ADDR_SCRATCH, '0, word);
     for (int index = 0; index < COEFFICIENTS; index++) begin
