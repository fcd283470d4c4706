diff -ruN a/rtl/sequence_stamper.sv b/rtl/sequence_stamper.sv
--- a/rtl/sequence_stamper.sv
+++ b/rtl/sequence_stamper.sv
@@ -13,6 +13,7 @@
   input  logic                          valid,
   input  logic                          crc_match,
   input  logic [STREAMS-1:0]            stream_select,
+  input  logic                          full,
 
   input  logic [STREAMS-1:0]            sequence_write,
   input  logic                          drop_count_write,
@@ -21,18 +22,24 @@
   output logic [FLIT_W-1:0]             stamped_flit,
   output logic                          write_enable,
   output logic                          drop,
+  output logic                          overrun,
 
   output logic [STREAMS-1:0][SEQ_W-1:0] sequence_count,
   output logic [31:0]                   drop_count
 );
 
+  logic             arrive;
   logic             accept;
   logic             reject;
   logic [SEQ_W-1:0] current;
   logic [SEQ_W-1:0] following;
 
-  assign accept = valid & crc_match;
-  assign reject = valid & ~crc_match;
+  // An overrun flit is discarded before any decision, so it neither
+  // writes, drops, counts nor advances its stream.
+  assign overrun = valid & full;
+  assign arrive  = valid & ~full;
+  assign accept  = arrive & crc_match;
+  assign reject  = arrive & ~crc_match;
 
   // Counter read
   always_comb begin
@@ -54,14 +61,15 @@
   // Stream counters
   // =================================================================
 
-  // Every flit advances its stream, dropped or not. A register write at
-  // the same edge takes priority and the increment is lost.
+  // Every flit but an overrun advances its stream, dropped or not. A
+  // register write at the same edge takes priority and the increment is
+  // lost.
   for (genvar n = 0; n < STREAMS; n++) begin : stream
     logic             load;
     logic             counter_clock;
     logic [SEQ_W-1:0] count;
 
-    assign load = reset | sequence_write[n] | (valid & stream_select[n]);
+    assign load = reset | sequence_write[n] | (arrive & stream_select[n]);
 
     clock_gate counter_gate (
       .clock       (clock),
diff -ruN a/rtl/slice_registers.sv b/rtl/slice_registers.sv
--- a/rtl/slice_registers.sv
+++ b/rtl/slice_registers.sv
@@ -20,6 +20,7 @@
   input  logic [STREAMS-1:0][SEQ_W-1:0] sequence_count,
   input  logic [7:0]                    occupancy,
   input  logic [3:0]                    buffer_entries,
+  input  logic                          overrun,
 
   output logic [STREAMS-1:0]            sequence_write,
   output logic                          drop_count_write,
@@ -38,6 +39,8 @@
   logic [STREAMS-1:0] sequence_select;
   logic               sequence_hit;
   logic [31:0]        read_value;
+  logic               overrun_clear;
+  logic               overrun_flag;
 
   // =================================================================
   // Pin registers
@@ -68,6 +71,20 @@
   end
 
   // =================================================================
+  // Overrun flag
+  // =================================================================
+
+  // Write one to clear. An overrun at the same edge wins.
+  assign overrun_clear = request & ~read_request & (request_address == STATUS_WORD) & write_data[17];
+
+  always_ff @(posedge clock) begin
+    if (reset)
+      overrun_flag <= 1'b0;
+    else
+      overrun_flag <= overrun | (overrun_flag & ~overrun_clear);
+  end
+
+  // =================================================================
   // Reads
   // =================================================================
 
@@ -78,7 +95,7 @@
     if (request_address == DROP_COUNT_WORD)
       read_value = drop_count;
     if (request_address == STATUS_WORD)
-      read_value = {15'd0, test_mode, 4'd0, buffer_entries, occupancy};
+      read_value = {14'd0, overrun_flag, test_mode, 4'd0, buffer_entries, occupancy};
     if (sequence_hit)
       read_value = {16'd0, sequence_count[request_address[3:0]]};
   end
diff -ruN a/rtl/staging_buffer.sv b/rtl/staging_buffer.sv
--- a/rtl/staging_buffer.sv
+++ b/rtl/staging_buffer.sv
@@ -19,6 +19,7 @@
   output logic                    merge_announce,
   output logic [FLIT_W-1:0]       read_flit,
   output logic [7:0]              occupancy,
+  output logic                    full,
 
   input  logic                    bist_run,
   input  logic                    bist_write,
@@ -90,6 +91,10 @@
       read_address <= read_address + STAGE_ADDR_W'(1);
   end
 
+  // No entry for a flit at the stamper's edge. A read at that edge is
+  // not counted, which keeps merge_release out of the decision.
+  assign full = occupancy[7] | ((occupancy[6:0] == 7'h7F) & write_enable);
+
   // =================================================================
   // Memory test pin registers
   // =================================================================
diff -ruN a/rtl/wsi_slice.sv b/rtl/wsi_slice.sv
--- a/rtl/wsi_slice.sv
+++ b/rtl/wsi_slice.sv
@@ -87,6 +87,8 @@
   logic [STREAMS-1:0]            sequence_write;
   logic                          drop_count_write;
   logic [31:0]                   register_data;
+  logic                          staging_full;
+  logic                          overrun;
 
   link_receiver receiver (
     .clock      (core_clk),
@@ -119,12 +121,14 @@
     .valid            (checked_valid),
     .crc_match        (crc_match),
     .stream_select    (stream_select),
+    .full             (staging_full),
     .sequence_write   (sequence_write),
     .drop_count_write (drop_count_write),
     .write_data       (register_data),
     .stamped_flit     (stamped_flit),
     .write_enable     (write_enable),
     .drop             (drop),
+    .overrun          (overrun),
     .sequence_count   (sequence_count),
     .drop_count       (drop_count)
   );
@@ -149,6 +153,7 @@
     .merge_announce (merge_announce),
     .read_flit      (read_flit),
     .occupancy      (occupancy),
+    .full           (staging_full),
     .bist_run       (bist_run),
     .bist_write     (bist_write),
     .bist_read      (bist_read),
@@ -231,6 +236,7 @@
     .sequence_count   (sequence_count),
     .occupancy        (occupancy),
     .buffer_entries   (buffer_entries),
+    .overrun          (overrun),
     .sequence_write   (sequence_write),
     .drop_count_write (drop_count_write),
     .write_data       (register_data)
