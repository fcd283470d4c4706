diff -ruN a/model/wsi_reference.sv b/model/wsi_reference.sv
--- a/model/wsi_reference.sv
+++ b/model/wsi_reference.sv
@@ -84,6 +84,7 @@
 
   localparam logic [31:0] GROUP_MAP_RESET = 32'h00FA_C688;
   localparam int          STATUS_OVERRUN  = 17;
+  localparam int          GROUP_MAP_LOCK  = 31;
 
   typedef enum {
     REG_NONE,
@@ -140,8 +141,8 @@
     end else if (found.target == SPINE_TARGET) begin
       if (offset == SPINE_GROUP_MAP) begin
         found.kind        = REG_GROUP_MAP;
-        found.readable    = 32'h00FF_FFFF;
-        found.writable    = 32'h00FF_FFFF;
+        found.readable    = 32'h80FF_FFFF;
+        found.writable    = 32'h80FF_FFFF;
         found.reset_value = GROUP_MAP_RESET;
       end else if (offset == SPINE_BIST_STATUS) begin
         found.kind     = REG_BIST_STATUS;
@@ -525,10 +526,14 @@
   localparam int CREDIT_TO_ROW = 4;
   localparam int WEST_TO_EAST  = 9;
 
+  // MAP_LOCK, once written high, makes every later GROUP_MAP write
+  // change nothing until a core reset
   class release_reference;
     logic [23:0] group_map;
     logic [23:0] next_map;
     bit          map_changing;
+    bit          map_lock;
+    bit          next_lock;
     longint      usable     [SLICES];
     longint      delivered  [SLICES];
     bit          credit_line[SLICES][$];
@@ -541,6 +546,8 @@
       group_map    = GROUP_MAP_RESET[23:0];
       next_map     = GROUP_MAP_RESET[23:0];
       map_changing = 0;
+      map_lock     = 0;
+      next_lock    = 0;
       for (int row = 0; row < SLICES; row++) begin
         usable[row]    = 0;
         delivered[row] = 0;
@@ -561,16 +568,24 @@
       return total - delivered[row];
     endfunction
 
-    function void map_write_requested(logic [23:0] value);
-      next_map     = value;
+    function void map_write_requested(logic [31:0] value);
+      if (map_lock)
+        return;
+      next_map     = value[23:0];
+      next_lock    = value[GROUP_MAP_LOCK];
       map_changing = 1;
     endfunction
 
     function void map_write_settled();
       group_map    = next_map;
+      map_lock     = next_lock;
       map_changing = 0;
     endfunction
 
+    function logic [31:0] map_word();
+      return {map_lock, 7'h0, group_map};
+    endfunction
+
     // One cycle of decisions. A waiting row has an accepted flit old
     // enough to have been announced.
     function void step(logic [SLICES-1:0] pulses, logic [SLICES-1:0] delivering, logic [SLICES-1:0] waiting,
diff -ruN a/tb/tb_tile.sv b/tb/tb_tile.sv
--- a/tb/tb_tile.sv
+++ b/tb/tb_tile.sv
@@ -793,8 +793,12 @@
   endtask
 
   task automatic write_group_map(input logic [23:0] map);
-    spine_model.map_write_requested(map);
-    register_write(spine_address(SPINE_GROUP_MAP), {8'h00, map});
+    write_map_word({8'h00, map});
+  endtask
+
+  task automatic write_map_word(input logic [31:0] data);
+    spine_model.map_write_requested(data);
+    register_write(spine_address(SPINE_GROUP_MAP), data);
     repeat (6) @(posedge core_clk);
     spine_model.map_write_settled();
   endtask
@@ -1262,10 +1266,10 @@
       end
     end
     value = random32();
-    spine_model.map_write_requested(value[23:0]);
+    spine_model.map_write_requested(value);
     register_write(spine_address(SPINE_GROUP_MAP) | 16'h3, value);
     spine_model.map_write_settled();
-    expect_read(spine_address(SPINE_GROUP_MAP) | 16'h2, {8'h0, value[23:0]}, "GROUP_MAP access");
+    expect_read(spine_address(SPINE_GROUP_MAP) | 16'h2, spine_model.map_word(), "GROUP_MAP access");
     write_group_map(GROUP_MAP_RESET[23:0]);
 
     // Every slice's registers untouched by the others' writes
@@ -1350,7 +1354,7 @@
       row_space[row] = 5 + random_below(4);
     wait_cycles(50);
     write_group_map(24'o33221100);
-    expect_read(spine_address(SPINE_GROUP_MAP), 32'o33221100, "GROUP_MAP under traffic");
+    expect_read(spine_address(SPINE_GROUP_MAP), spine_model.map_word(), "GROUP_MAP under traffic");
     for (int slice = 0; slice < SLICES; slice += 3) begin
       register_read(slice_address(slice, SLICE_STATUS), data);
       if (data[7:0] > STAGE_DEPTH || data[11:8] > EB_DEPTH_PLANNED || data[31:12] != 0)
@@ -1618,7 +1622,7 @@
       @(posedge cfg_clk);
       cfg_delay++;
     end
-    if (reg_rdata !== {8'h0, spine_model.group_map})
+    if (reg_rdata !== spine_model.map_word())
       fail($sformatf("GROUP_MAP read at a cfg reset release returned %h", reg_rdata));
     reg_req <= 1'b0;
     while (reg_ack !== 1'b0)
@@ -2365,6 +2369,96 @@
   endtask
 
   // =====================================================================
+  // Map lock run
+  // =====================================================================
+
+  // GROUP_MAP held to the model, and the model to the rule
+  task automatic check_map(input logic [31:0] expected, input string what);
+    expect_read(spine_address(SPINE_GROUP_MAP), spine_model.map_word(), what);
+    if (spine_model.map_word() !== expected)
+      fail($sformatf("%s: the model gives %h where %h is expected", what, spine_model.map_word(), expected));
+  endtask
+
+  task automatic cfg_reset_alone();
+    @(negedge cfg_clk);
+    cfg_rst_n        = 1'b0;
+    cfg_reset_active = 1;
+    repeat (4) @(posedge cfg_clk);
+    @(negedge cfg_clk);
+    cfg_rst_n        = 1'b1;
+    cfg_reset_active = 0;
+  endtask
+
+  // The map in force is also held to the releases under traffic, so an
+  // ignored write must leave the groups as they were
+  task automatic run_map_lock();
+    logic [31:0] locked = {8'h80, 24'o00112233};
+    logic [31:0] reset_locked = GROUP_MAP_RESET | (32'h1 << GROUP_MAP_LOCK);
+
+    set_rows(8, 1);
+    set_traffic(100, 5, 2);
+    wait_cycles(50);
+
+    // Unlocked writes with bit 31 low
+    check_map(GROUP_MAP_RESET, "GROUP_MAP after the power-up reset");
+    write_map_word({8'h00, permuted_map(2)});
+    check_map({8'h00, permuted_map(2)}, "GROUP_MAP after an unlocked write");
+    write_map_word({8'h7F, 24'o01234567});
+    check_map({8'h00, 24'o01234567}, "GROUP_MAP after an unlocked write with bits 30:24 high");
+
+    // The locking write also writes the map, and later writes are ignored
+    write_map_word(locked | 32'h2A00_0000);
+    check_map(locked, "GROUP_MAP after the locking write");
+    wait_cycles(100);
+    write_map_word({8'h00, 24'o76543210});
+    check_map(locked, "GROUP_MAP after a locked write with bit 31 low");
+    write_map_word({8'h80, permuted_map(6)});
+    check_map(locked, "GROUP_MAP after a locked write with bit 31 high");
+    write_map_word(32'h0);
+    check_map(locked, "GROUP_MAP after a locked write of zero");
+    wait_cycles(200);
+
+    // A cfg reset alone keeps the lock and the map
+    cfg_reset_alone();
+    check_map(locked, "GROUP_MAP in the first cfg_clk cycle after a cfg reset");
+    write_map_word({8'h00, permuted_map(4)});
+    check_map(locked, "GROUP_MAP after a write following a cfg reset");
+
+    // A core reset clears the lock and restores the reset map
+    core_reset(16);
+    @(posedge cfg_clk);
+    check_map(GROUP_MAP_RESET, "GROUP_MAP in the first cfg_clk cycle after a core reset");
+    wait_running();
+    write_map_word({8'h00, permuted_map(5)});
+    check_map({8'h00, permuted_map(5)}, "GROUP_MAP after a write following a core reset");
+
+    // Locked on the reset map, then a core reset in mid-traffic
+    write_map_word(reset_locked);
+    check_map(reset_locked, "GROUP_MAP locked on the reset map");
+    write_map_word({8'h00, permuted_map(1)});
+    check_map(reset_locked, "GROUP_MAP after a write to the map locked on its reset value");
+    wait_cycles(100);
+    core_reset(4);
+    wait_running();
+    check_map(GROUP_MAP_RESET, "GROUP_MAP after a core reset in mid-traffic");
+    write_map_word({8'h00, permuted_map(1)});
+    check_map({8'h00, permuted_map(1)}, "GROUP_MAP after a write following a core reset in mid-traffic");
+
+    // A locking write in the first cfg_clk cycle after a core reset, once
+    // the bench has reset its models
+    core_reset(16);
+    @(posedge core_clk);
+    @(negedge core_clk);
+    write_map_word({8'h80, permuted_map(7)});
+    check_map({8'h80, permuted_map(7)}, "GROUP_MAP locked in the first cfg_clk cycle after a core reset");
+    write_map_word({8'h00, 24'o01234567});
+    check_map({8'h80, permuted_map(7)}, "GROUP_MAP after a write following the first-cycle lock");
+    wait_cycles(200);
+    drain();
+    check_rest_registers();
+  endtask
+
+  // =====================================================================
   // Random mixture run
   // =====================================================================
 
@@ -2464,6 +2558,7 @@
       "random":       run_random();
       "macro_faults": run_macro_faults();
       "overrun":      run_overrun();
+      "map_lock":     run_map_lock();
       "xprop": begin
         set_rows(8, 1);
         set_traffic(100, 10, 2);
