diff -ru a/rtl/backpressure_merge.sv b/rtl/backpressure_merge.sv
--- a/rtl/backpressure_merge.sv
+++ b/rtl/backpressure_merge.sv
@@ -17,6 +17,8 @@
   // Register access
   input  logic                                       map_write,
   input  logic [SLICES*GROUP_W-1:0]                  map_wdata,
+  input  logic                                       map_lock_wdata,
+  output logic                                       map_lock,
   output logic [SLICES*GROUP_W-1:0]                  group_map,
   output logic [SLICES-1:0][ROW_CREDIT_W-1:0]        credit_count,
   output logic [SLICES-1:0][ANNOUNCE_W-1:0]          announce_count
@@ -26,6 +28,7 @@
   localparam logic [SLICES*GROUP_W-1:0] GROUP_MAP_RESET = 24'hFAC688;
 
   logic [SLICES*GROUP_W-1:0]                 group_map_q;
+  logic                                      map_lock_q;
   logic [SLICES-1:0][ROW_CREDIT_W-1:0]       credit_count_q;
   logic [SLICES-1:0][ANNOUNCE_W-1:0]         announce_count_q;
   logic [SLICES-1:0]                         merge_release_q;
@@ -106,13 +109,23 @@
   always_ff @(posedge clk) begin
     if (rst) begin
       group_map_q <= GROUP_MAP_RESET;
-    end else if (map_write) begin
+    end else if (map_write & ~map_lock_q) begin
       group_map_q <= map_wdata;
     end
   end
 
+  // The write that sets the lock still writes the map
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      map_lock_q <= 1'b0;
+    end else if (map_write & map_lock_wdata) begin
+      map_lock_q <= 1'b1;
+    end
+  end
+
   assign merge_release  = merge_release_q;
   assign group_map      = group_map_q;
+  assign map_lock       = map_lock_q;
   assign credit_count   = credit_count_q;
   assign announce_count = announce_count_q;
 
diff -ru a/rtl/spine_registers.sv b/rtl/spine_registers.sv
--- a/rtl/spine_registers.sv
+++ b/rtl/spine_registers.sv
@@ -13,6 +13,7 @@
 
   // Register contents
   input  logic [SLICES*GROUP_W-1:0]             group_map,
+  input  logic                                  map_lock,
   input  logic                                  bist_done,
   input  logic                                  bist_fail,
   input  logic                                  bist_running,
@@ -34,6 +35,7 @@
 
     if (addr == GROUP_MAP_WORD) begin
       read_data[SLICES*GROUP_W-1:0] = group_map;
+      read_data[31]                 = map_lock;
     end
 
     if (addr == BIST_STATUS_WORD) begin
diff -ru a/rtl/wsi_spine.sv b/rtl/wsi_spine.sv
--- a/rtl/wsi_spine.sv
+++ b/rtl/wsi_spine.sv
@@ -79,6 +79,7 @@
   logic [31:0]                           spine_rdata;
   logic                                  map_write;
   logic [SLICES*GROUP_W-1:0]             group_map;
+  logic                                  map_lock;
   logic [SLICES-1:0][ROW_CREDIT_W-1:0]   credit_count;
   logic [SLICES-1:0][ANNOUNCE_W-1:0]     announce_count;
   logic                                  bist_running;
@@ -166,6 +167,7 @@
     .read_data       (spine_rdata),
     .map_write       (map_write),
     .group_map       (group_map),
+    .map_lock        (map_lock),
     .bist_done       (bist_done),
     .bist_fail       (bist_fail),
     .bist_running    (bist_running),
@@ -187,6 +189,8 @@
     .merge_release  (merge_release),
     .map_write      (map_write),
     .map_wdata      (csr_wdata[SLICES*GROUP_W-1:0]),
+    .map_lock_wdata (csr_wdata[31]),
+    .map_lock       (map_lock),
     .group_map      (group_map),
     .credit_count   (credit_count),
     .announce_count (announce_count)
