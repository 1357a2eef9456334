diff --git a/rtl/apb_registers.sv b/rtl/apb_registers.sv
index ab92d90..9afa1a5 100644
--- a/rtl/apb_registers.sv
+++ b/rtl/apb_registers.sv
@@ -40,7 +40,7 @@ module apb_registers
   localparam logic [11:0] ADDR_DROPPED      = 12'h044;
   localparam logic [11:0] ADDR_SPLIT        = 12'h048;
 
-  localparam logic [31:0] ID_VALUE = 32'h5654_5801;
+  localparam logic [31:0] ID_VALUE = 32'h5654_5802;
 
   // DEFAULT CONFIGURATION
   localparam logic [10:0]      D0_MAX_DEFAULT         = 11'd400;
diff --git a/rtl/ingest.sv b/rtl/ingest.sv
index 192c2bb..1a7806a 100644
--- a/rtl/ingest.sv
+++ b/rtl/ingest.sv
@@ -98,7 +98,11 @@ module ingest
   assign dropped_now[1] = present[1] & ~stored[1];
 
   // The drops are registered before the count, to keep the port handshake off the 32-bit carry.
-  logic [1:0] dropped_held;
+  // The count saturates, so the carry out of bit 31 selects all ones.
+  logic [1:0]  dropped_held;
+  logic [32:0] dropped_sum;
+
+  assign dropped_sum = {1'b0, dropped_count} + 33'(dropped_held[0]) + 33'(dropped_held[1]);
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -106,7 +110,7 @@ module ingest
       dropped_count <= '0;
     end else begin
       dropped_held <= dropped_now;
-      dropped_count <= dropped_count + 32'(dropped_held[0]) + 32'(dropped_held[1]);
+      dropped_count <= dropped_sum[32] ? '1 : dropped_sum[31:0];
     end
   end
 
diff --git a/rtl/output_buffer.sv b/rtl/output_buffer.sv
index be9c08d..2672f61 100644
--- a/rtl/output_buffer.sv
+++ b/rtl/output_buffer.sv
@@ -133,6 +133,7 @@ module output_buffer (
 
   // COUNTERS
   // The completion is registered before the count, to keep vertex_ready off the 32-bit carry.
+  // The event count wraps, and the split count holds at all ones.
   logic completed;
 
   always_ff @(posedge clk) begin
@@ -145,7 +146,7 @@ module output_buffer (
       completed <= move && vertex_last;
       if (completed)
         events_count <= events_count + 32'd1;
-      if (split)
+      if (split && split_count != '1)
         split_count <= split_count + 32'd1;
       status_update <= completed;
     end
