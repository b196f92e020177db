--- a/rtl/cde_output.sv
+++ b/rtl/cde_output.sv
@@ -16,6 +16,7 @@
   output logic [NUM_ENGINES-1:0]    timing_take,
   input  logic [24*NUM_ENGINES-1:0] timing_error,
   input  logic [24*NUM_ENGINES-1:0] timing_level,
+  input  logic                      sideband_enable,
 
   // OUTPUT BUS
   output logic [39:0]               out_data,
@@ -83,6 +84,7 @@
   logic        block_first;
   logic [23:0] block_error;
   logic [23:0] block_level;
+  logic        block_enable;     // the sideband enable as the block's words were loaded
   logic [23:0] error_or;
   logic [23:0] level_or;
 
@@ -110,6 +112,7 @@
     if (block_first) begin
       block_error <= error_or;
       block_level <= level_or;
+      block_enable <= sideband_enable;
     end
   end
 
@@ -199,10 +202,10 @@
   end
 
   always_comb begin
-    if (emit && beat_count == 7'd0) begin
+    if (emit && beat_count == 7'd0 && block_enable) begin
       beat_side = block_error;
     end
-    else if (emit && beat_count == 7'd1) begin
+    else if (emit && beat_count == 7'd1 && block_enable) begin
       beat_side = block_level;
     end
     else begin
--- a/rtl/cde_regport.sv
+++ b/rtl/cde_regport.sv
@@ -27,7 +27,8 @@
   input  logic                   err_start_early,
   input  logic                   err_start_missing,
   input  logic                   err_overflow,
-  input  logic                   block_accepted
+  input  logic                   block_accepted,
+  output logic                   sideband_enable
 );
 
   logic        request;
@@ -83,7 +84,8 @@
     .err_start_early   (err_start_early),
     .err_start_missing (err_start_missing),
     .err_overflow      (err_overflow),
-    .block_accepted    (block_accepted)
+    .block_accepted    (block_accepted),
+    .sideband_enable   (sideband_enable)
   );
 
 endmodule
--- a/rtl/cde_regport_core.sv
+++ b/rtl/cde_regport_core.sv
@@ -30,10 +30,14 @@
   input  logic                   err_start_early,
   input  logic                   err_start_missing,
   input  logic                   err_overflow,
-  input  logic                   block_accepted
+  input  logic                   block_accepted,
+
+  // SIDEBAND
+  output logic                   sideband_enable
 );
 
   localparam logic [31:0] ID_VALUE = 32'h0CDE_0000 | 32'(NUM_ENGINES);
+  localparam logic [31:0] METAL_REVISION = 32'h0000_0100;   // ID[11:8]
 
   typedef enum logic [2:0] {
     IDLE,
@@ -62,6 +66,7 @@
   logic                   select_error_count;
   logic                   select_block_count;
   logic                   select_scratch;
+  logic                   select_sideband;
 
   logic [NUM_ENGINES-1:0] done_seen;
   logic                   all_done;
@@ -80,6 +85,7 @@
   logic                   write_error_count;
   logic                   write_block_count;
   logic                   write_scratch;
+  logic                   write_sideband;
   logic [31:0]            register_value;
 
   // REQUEST SYNCHRONIZER
@@ -182,6 +188,7 @@
       select_error_count <= access_addr == 12'h003;
       select_block_count <= access_addr == 12'h004;
       select_scratch <= access_addr == 12'h005;
+      select_sideband <= access_addr == 12'h006;
     end
   end
 
@@ -220,9 +227,13 @@
     end
   end
 
+  // The metal revision's number and SIDEBAND join the read data at its
+  // register, which the fix in the metal layers reaches without the read
+  // multiplexer.
   always_ff @(posedge clk) begin
     if (state == EXECUTE) begin
-      core_rdata <= access_write ? 32'b0 : register_value;
+      core_rdata <= access_write ? 32'b0 : register_value | (select_id ? METAL_REVISION : 32'b0)
+                    | {31'b0, select_sideband & sideband_enable};
     end
     else if (state == COEF_WAIT && coef_done[0] && !access_write) begin
       core_rdata <= select_coef_high ? coef_rdata[63:32] : coef_rdata[31:0];
@@ -248,6 +259,7 @@
   assign write_error_count = state == EXECUTE && access_write && select_error_count;
   assign write_block_count = state == EXECUTE && access_write && select_block_count;
   assign write_scratch = state == EXECUTE && access_write && select_scratch;
+  assign write_sideband = state == EXECUTE && access_write && select_sideband;
 
   assign error_increment = 2'(error_events[0]) + 2'(error_events[1]) + 2'(error_events[2]);
   assign error_sum = {1'b0, error_count} + 17'(error_increment);
@@ -292,4 +304,15 @@
     end
   end
 
+  // SIDEBAND ENABLE
+  // The register reset leaves it alone, since it runs on clk.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      sideband_enable <= 1'b1;
+    end
+    else if (write_sideband) begin
+      sideband_enable <= access_wdata[0];
+    end
+  end
+
 endmodule
--- a/rtl/cde_slice3.sv
+++ b/rtl/cde_slice3.sv
@@ -89,6 +89,7 @@
   logic [NUM_ENGINES-1:0]    engine_busy;
   logic [NUM_ENGINES-1:0]    engine_waiting;
   logic [NUM_ENGINES-1:0]    engine_running;
+  logic                      sideband_enable;
 
   for (genvar engine = 0; engine < NUM_ENGINES; engine++) begin : g_engine
     cde_engine u_engine (
@@ -135,6 +136,7 @@
     .timing_take     (timing_take),
     .timing_error    (timing_error),
     .timing_level    (timing_level),
+    .sideband_enable (sideband_enable),
     .out_data        (out_data),
     .out_valid       (out_valid),
     .out_start       (out_start),
@@ -168,7 +170,8 @@
     .err_start_early   (err_start_early),
     .err_start_missing (err_start_missing),
     .err_overflow      (err_overflow),
-    .block_accepted    (block_accepted)
+    .block_accepted    (block_accepted),
+    .sideband_enable   (sideband_enable)
   );
 
   // SCAN
