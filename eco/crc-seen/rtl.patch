diff -ru a/rtl/sequence_stamper.sv b/rtl/sequence_stamper.sv
--- a/rtl/sequence_stamper.sv
+++ b/rtl/sequence_stamper.sv
@@ -23,6 +23,7 @@
   output logic                          write_enable,
   output logic                          drop,
   output logic                          overrun,
+  output logic                          crc_drop,
 
   output logic [STREAMS-1:0][SEQ_W-1:0] sequence_count,
   output logic [31:0]                   drop_count
@@ -41,6 +42,8 @@
   assign accept  = arrive & crc_match;
   assign reject  = arrive & ~crc_match;
 
+  assign crc_drop = reject;
+
   // Counter read
   always_comb begin
     current = '0;
diff -ru a/rtl/slice_registers.sv b/rtl/slice_registers.sv
--- a/rtl/slice_registers.sv
+++ b/rtl/slice_registers.sv
@@ -21,6 +21,7 @@
   input  logic [7:0]                    occupancy,
   input  logic [3:0]                    buffer_entries,
   input  logic                          overrun,
+  input  logic                          crc_drop,
 
   output logic [STREAMS-1:0]            sequence_write,
   output logic                          drop_count_write,
@@ -41,6 +42,8 @@
   logic [31:0]        read_value;
   logic               overrun_clear;
   logic               overrun_flag;
+  logic               crc_seen_clear;
+  logic               crc_seen;
 
   // =================================================================
   // Pin registers
@@ -85,6 +88,20 @@
   end
 
   // =================================================================
+  // CRC seen flag
+  // =================================================================
+
+  // Write one to clear. A counted drop at the same edge wins.
+  assign crc_seen_clear = request & ~read_request & (request_address == STATUS_WORD) & write_data[18];
+
+  always_ff @(posedge clock) begin
+    if (reset)
+      crc_seen <= 1'b0;
+    else
+      crc_seen <= crc_drop | (crc_seen & ~crc_seen_clear);
+  end
+
+  // =================================================================
   // Reads
   // =================================================================
 
@@ -95,7 +112,7 @@
     if (request_address == DROP_COUNT_WORD)
       read_value = drop_count;
     if (request_address == STATUS_WORD)
-      read_value = {14'd0, overrun_flag, test_mode, 4'd0, buffer_entries, occupancy};
+      read_value = {13'd0, crc_seen, overrun_flag, test_mode, 4'd0, buffer_entries, occupancy};
     if (sequence_hit)
       read_value = {16'd0, sequence_count[request_address[3:0]]};
   end
diff -ru a/rtl/wsi_slice.sv b/rtl/wsi_slice.sv
--- a/rtl/wsi_slice.sv
+++ b/rtl/wsi_slice.sv
@@ -89,6 +89,7 @@
   logic [31:0]                   register_data;
   logic                          staging_full;
   logic                          overrun;
+  logic                          crc_drop;
 
   link_receiver receiver (
     .clock      (core_clk),
@@ -129,6 +130,7 @@
     .write_enable     (write_enable),
     .drop             (drop),
     .overrun          (overrun),
+    .crc_drop         (crc_drop),
     .sequence_count   (sequence_count),
     .drop_count       (drop_count)
   );
@@ -237,6 +239,7 @@
     .occupancy        (occupancy),
     .buffer_entries   (buffer_entries),
     .overrun          (overrun),
+    .crc_drop         (crc_drop),
     .sequence_write   (sequence_write),
     .drop_count_write (drop_count_write),
     .write_data       (register_data)
