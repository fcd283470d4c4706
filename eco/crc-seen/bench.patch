diff -ruN a/model/wsi_reference.sv b/model/wsi_reference.sv
--- a/model/wsi_reference.sv
+++ b/model/wsi_reference.sv
@@ -84,6 +84,7 @@
 
   localparam logic [31:0] GROUP_MAP_RESET = 32'h00FA_C688;
   localparam int          STATUS_OVERRUN  = 17;
+  localparam int          STATUS_CRC_SEEN = 18;
 
   typedef enum {
     REG_NONE,
@@ -130,7 +131,7 @@
         found.writable = 32'hFFFF_FFFF;
       end else if (offset == SLICE_STATUS) begin
         found.kind     = REG_STATUS;
-        found.readable = 32'h0003_0FFF;
+        found.readable = 32'h0007_0FFF;
       end else if (offset >= SLICE_SEQ && offset < SLICE_SEQ + 4 * STREAMS) begin
         found.kind     = REG_SEQ;
         found.index    = (offset - SLICE_SEQ) / 4;
@@ -256,6 +257,8 @@
 
   // A flit sent past the link credits is decided by the staging model
   // at its drop decision edge, three edges after the west pins.
+  localparam int DECISION_EDGE = 3;
+
   typedef struct {
     flit_t  flit;
     longint sent;
@@ -292,6 +295,10 @@
     longint          clear_low;
     longint          clear_high;
 
+    // CRC_SEEN: the last clear's edges, set by the drops of drop_cycles
+    longint          seen_clear_low;
+    longint          seen_clear_high;
+
     function new(int index);
       slice = index;
       reset();
@@ -318,6 +325,8 @@
       overrun_edges.delete();
       clear_low              = -1;
       clear_high             = -1;
+      seen_clear_low         = -1;
+      seen_clear_high        = -1;
     endfunction
 
     function void account(inout link_record_t record);
@@ -498,6 +507,28 @@
       return !overrun_between(clear_high, low_edge - 1);
     endfunction
 
+    // A STATUS write with bit 18 high, acting at an edge between the two
+    function void crc_seen_cleared(longint low_edge, longint high_edge);
+      seen_clear_low  = low_edge;
+      seen_clear_high = high_edge;
+    endfunction
+
+    // A counted drop is decided at the edge of an overrun decision
+    function bit drop_between(longint first, longint last);
+      foreach (drop_cycles[index])
+        if (drop_cycles[index] + DECISION_EDGE >= first && drop_cycles[index] + DECISION_EDGE <= last)
+          return 1;
+      return 0;
+    endfunction
+
+    // Bit 18 follows the rule of bit 17, with counted drops in place of
+    // overruns
+    function bit crc_seen_readable(bit value, longint low_edge, longint high_edge);
+      if (value)
+        return drop_between(seen_clear_low, high_edge);
+      return !drop_between(seen_clear_high, low_edge - 1);
+    endfunction
+
     function int overruns();
       return overrun_edges.size();
     endfunction
@@ -641,7 +672,6 @@
     longint sent;
   } decision_t;
 
-  localparam int DECISION_EDGE  = 3;     // edges from the west pins to the drop decision
   localparam int RELEASE_TO_ROW = 3;     // edges from the release register to row_valid seen
   localparam int LOG_EDGES      = 1024;
 
diff -ruN a/tb/tb_tile.sv b/tb/tb_tile.sv
--- a/tb/tb_tile.sv
+++ b/tb/tb_tile.sv
@@ -202,6 +202,10 @@
   longint reserve_until     [SLICES];
   longint send_limit        [SLICES];
 
+  // One flit on a credit in a chosen cycle, one a slice
+  longint timed_flit_cycle  [SLICES];
+  bit     timed_flit_bad    [SLICES];
+
   // Row settings, one a row
   int     row_space      [SLICES];
   int     row_turnaround [SLICES];
@@ -318,6 +322,8 @@
       reserve_until[slice]     = 0;
       send_limit[slice]        = -1;
       row_grants[slice]        = 0;
+      timed_flit_cycle[slice]  = -1;
+      timed_flit_bad[slice]    = 0;
     end
   endfunction
 
@@ -449,6 +455,16 @@
       end
       if (leader[slice] >= 0 || !link_started[slice])
         continue;
+      if (timed_flit_cycle[slice] == cycle) begin
+        timed_flit_cycle[slice] = -1;
+        if (sender[slice].can_send()) begin
+          void'(sender[slice].send());
+          next_link_valid[slice] = 1'b1;
+          next_link_flit[slice*FLIT_W +: FLIT_W] = make_flit(slice, timed_flit_bad[slice]);
+        end else
+          fail($sformatf("link %0d has no credit for its flit of cycle %0d", slice, cycle));
+        continue;
+      end
       if (!sender[slice].can_send()) begin
         send_past_credits(slice, next_link_valid, next_link_past_credits, next_link_flit);
         continue;
@@ -908,17 +924,30 @@
                   $sformatf("ROW_STATE[%0d] at rest", row));
   endtask
 
-  // STATUS with bit 17 as the model allows it between the request and
-  // the acknowledge, and the other fields as given
+  // STATUS with bits 17 and 18 as the model allows them between the
+  // request and the acknowledge, and the other fields as given
   task automatic check_status(input int slice, input int occupancy, input int entries, input string what);
     logic [31:0] data;
     logic [31:0] expected;
     register_read(slice_address(slice, SLICE_STATUS), data);
-    expected = {14'h0, data[STATUS_OVERRUN], memory_mode, 4'h0, 4'(entries), 8'(occupancy)};
+    expected = {13'h0, data[STATUS_CRC_SEEN], data[STATUS_OVERRUN], memory_mode, 4'h0, 4'(entries), 8'(occupancy)};
     if (data !== expected)
       fail($sformatf("%s: read %h, expected %h", what, data, expected));
     if (!slice_model[slice].overrun_readable(data[STATUS_OVERRUN], last_raise_cycle, last_ack_cycle))
       fail($sformatf("%s: OVERRUN reads %b, which the model does not allow", what, data[STATUS_OVERRUN]));
+    if (!slice_model[slice].crc_seen_readable(data[STATUS_CRC_SEEN], last_raise_cycle, last_ack_cycle))
+      fail($sformatf("%s: CRC_SEEN reads %b, which the model does not allow", what, data[STATUS_CRC_SEEN]));
+  endtask
+
+  // STATUS under traffic, with CRC_SEEN as the model allows it
+  task automatic check_status_traffic(input int slice);
+    logic [31:0] data;
+    register_read(slice_address(slice, SLICE_STATUS), data);
+    if (data[7:0] > STAGE_DEPTH || data[11:8] > EB_DEPTH_PLANNED || data[31:19] != 0 || data[17:12] != 0)
+      fail($sformatf("slice %0d STATUS under traffic reads %h", slice, data));
+    if (!slice_model[slice].crc_seen_readable(data[STATUS_CRC_SEEN], last_raise_cycle, last_ack_cycle))
+      fail($sformatf("slice %0d STATUS under traffic: CRC_SEEN reads %b, which the model does not allow", slice,
+                     data[STATUS_CRC_SEEN]));
   endtask
 
   task automatic check_sequence_registers(input int slice);
@@ -1351,11 +1380,8 @@
     wait_cycles(50);
     write_group_map(24'o33221100);
     expect_read(spine_address(SPINE_GROUP_MAP), 32'o33221100, "GROUP_MAP under traffic");
-    for (int slice = 0; slice < SLICES; slice += 3) begin
-      register_read(slice_address(slice, SLICE_STATUS), data);
-      if (data[7:0] > STAGE_DEPTH || data[11:8] > EB_DEPTH_PLANNED || data[31:12] != 0)
-        fail($sformatf("slice %0d STATUS under traffic reads %h", slice, data));
-    end
+    for (int slice = 0; slice < SLICES; slice += 3)
+      check_status_traffic(slice);
     write_group_map(24'o76543210);
     drain();
     check_rest_registers();
@@ -2036,6 +2062,15 @@
       fail($sformatf("%s: the model discarded %0d flits where the case expects %0d", what, found, expected));
   endtask
 
+  // A STATUS write and the flags that it clears in the model
+  task automatic write_status(input int slice, input logic [31:0] data);
+    register_write(slice_address(slice, SLICE_STATUS), data);
+    if (data[STATUS_OVERRUN])
+      slice_model[slice].overrun_cleared(last_raise_cycle, last_ack_cycle);
+    if (data[STATUS_CRC_SEEN])
+      slice_model[slice].crc_seen_cleared(last_raise_cycle, last_ack_cycle);
+  endtask
+
   task automatic clear_overrun(input int slice);
     register_write(slice_address(slice, SLICE_STATUS), 32'h1 << STATUS_OVERRUN);
     slice_model[slice].overrun_cleared(last_raise_cycle, last_ack_cycle);
@@ -2051,7 +2086,7 @@
       @(posedge core_clk);
       waited++;
       if (link_valid[slice] || link_credit[slice] || row_valid[slice] || row_credit[slice] ||
-          past_credit_flits[slice] > 0 || row_grants[slice] > 0)
+          past_credit_flits[slice] > 0 || row_grants[slice] > 0 || timed_flit_cycle[slice] >= 0)
         quiet = 0;
       else
         quiet++;
@@ -2182,16 +2217,13 @@
     end
   endtask
 
-  // A STATUS read while the staging buffer fills one entry a cycle gives
-  // the edge at which the slice acts on a request, counted from the
-  // cfg_clk edge that raises reg_req. Each trial then places the overrun
-  // decision at that edge plus the offset.
-  task automatic run_register_meeting(input int slice);
-    string       access = case_text("access");
+  // A STATUS read while the staging buffer of a held row fills one entry
+  // a cycle gives the edge at which the slice acts on a request, counted
+  // from the cfg_clk edge that raises reg_req, or -1
+  task automatic measure_request_delay(input int slice, output int delay);
     logic [31:0] data;
     longint      found;
-    int          delay;
-
+    delay = -1;
     send_percent[slice] = 100;
     while (staging_model.occupancy[slice] < 16)
       @(posedge core_clk);
@@ -2205,6 +2237,18 @@
     end
     delay = int'(found - last_raise_cycle);
     $display("NOTE slice %0d acts on a request %0d core edges after reg_req rises", slice, delay);
+  endtask
+
+  // Each trial places the overrun decision at the measured edge plus the
+  // offset
+  task automatic run_register_meeting(input int slice);
+    string       access = case_text("access");
+    logic [31:0] data;
+    int          delay;
+
+    measure_request_delay(slice, delay);
+    if (delay < 0)
+      return;
 
     for (int trial = 0; trial < case_count("offset"); trial++) begin
       int     offset = case_number("offset", trial);
@@ -2255,9 +2299,7 @@
         check_sent(slice, "overrun before a write");
         check_overrun(slice, 1, "STATUS after an overrun");
       end
-      register_write(slice_address(slice, SLICE_STATUS), data);
-      if (data[STATUS_OVERRUN])
-        slice_model[slice].overrun_cleared(last_raise_cycle, last_ack_cycle);
+      write_status(slice, data);
       check_overrun(slice, case_bit("value", trial), $sformatf("STATUS after writing %h", data));
     end
   endtask
@@ -2365,6 +2407,246 @@
   endtask
 
   // =====================================================================
+  // CRC seen run
+  // =====================================================================
+
+  // Bit 18 that the model allows for a read between two edges, or -1
+  // when it allows both
+  function automatic int model_crc_seen(int slice, longint low_edge, longint high_edge);
+    bit one  = slice_model[slice].crc_seen_readable(1, low_edge, high_edge);
+    bit zero = slice_model[slice].crc_seen_readable(0, low_edge, high_edge);
+    return one && zero ? -1 : int'(one);
+  endfunction
+
+  function automatic void compare_crc_seen(int model_value, int expected, string what);
+    if (model_value != expected)
+      fail($sformatf("%s: the model gives CRC_SEEN %s where %s is expected", what, bit_text(model_value),
+                     bit_text(expected)));
+  endfunction
+
+  // STATUS of a settled slice held to the model, and the model to the rule
+  task automatic check_crc_seen(input int slice, input int expected, input string what);
+    check_status(slice, staging_model.occupancy[slice], staging_model.outstanding[slice], what);
+    compare_crc_seen(model_crc_seen(slice, last_raise_cycle, last_ack_cycle), expected, what);
+  endtask
+
+  task automatic check_drop_count(input int slice, input string what);
+    expect_read(slice_address(slice, SLICE_DROP_COUNT), slice_model[slice].drop_count_low(),
+                $sformatf("slice %0d DROP_COUNT %s", slice, what));
+  endtask
+
+  // One flit on a credit, two cycles on
+  task automatic send_flit(input int slice, input bit bad);
+    timed_flit_cycle[slice] = cycle + 2;
+    timed_flit_bad[slice]   = bad;
+    wait_settled(slice);
+  endtask
+
+  // Set, kept and cleared on one slice
+  task automatic crc_seen_basics(input int slice);
+    string       name = $sformatf("slice %0d", slice);
+    logic [31:0] data;
+    logic [31:0] kept [3] = '{32'h0, 32'h1 << STATUS_OVERRUN, ~(32'h1 << STATUS_CRC_SEEN)};
+    int          stream = slice % STREAMS;
+
+    check_crc_seen(slice, 0, {name, " STATUS after the core reset"});
+    send_percent[slice] = 100;
+    wait_cycles(60);
+    send_percent[slice] = 0;
+    wait_settled(slice);
+    check_crc_seen(slice, 0, {name, " STATUS after good flits"});
+
+    send_flit(slice, 1);
+    check_drop_count(slice, "after one drop");
+    check_crc_seen(slice, 1, {name, " STATUS after one drop"});
+    check_crc_seen(slice, 1, {name, " STATUS read again"});
+    register_access(0, slice_address(slice, SLICE_STATUS), 32'hFFFF_FFFF, data);
+    check_crc_seen(slice, 1, {name, " STATUS after a read with write data ffffffff"});
+
+    // Writes without bit 18, and bit 18 written to the other registers
+    foreach (kept[index]) begin
+      write_status(slice, kept[index]);
+      check_crc_seen(slice, 1, $sformatf("%s STATUS after writing %h", name, kept[index]));
+    end
+    register_write(slice_address(slice, SLICE_DROP_COUNT), 32'h1 << STATUS_CRC_SEEN);
+    slice_model[slice].drop_count_written(32'h1 << STATUS_CRC_SEEN, cycle, cycle);
+    register_write(slice_address(slice, SLICE_SEQ + 4 * stream), {16'hFFFF, slice_model[slice].sequence_now(stream)});
+    register_write(slice_address(slice, 'h008), 32'hFFFF_FFFF);
+    check_crc_seen(slice, 1, {name, " STATUS after writes of bit 18 to other offsets"});
+    check_drop_count(slice, "written");
+
+    // Write one to clear, alone and with every other bit
+    write_status(slice, 32'h1 << STATUS_CRC_SEEN);
+    check_crc_seen(slice, 0, {name, " STATUS after writing bit 18"});
+    send_flit(slice, 1);
+    check_crc_seen(slice, 1, {name, " STATUS after a second drop"});
+    write_status(slice, 32'hFFFF_FFFF);
+    check_crc_seen(slice, 0, {name, " STATUS after writing ffffffff"});
+    check_drop_count(slice, "after two drops");
+  endtask
+
+  // A flit past the credits that fails its CRC is an overrun, not a drop
+  task automatic crc_seen_overrun(input int slice);
+    string name = $sformatf("slice %0d", slice);
+    row_hold[slice] = 1;
+    fill_staging(slice);
+    past_credit_flits[slice] = 1;
+    past_credit_bad[slice]   = 1;
+    wait_settled(slice);
+    check_sent(slice, {name, " overrun with a bad CRC"});
+    past_credit_bad[slice] = 0;
+    check_crc_seen(slice, 0, {name, " STATUS after an overrun with a bad CRC"});
+    compare_case(model_overrun(slice, last_raise_cycle, last_ack_cycle), 1, {name, " STATUS after an overrun with a bad CRC"});
+    check_drop_count(slice, "after an overrun with a bad CRC");
+    row_hold[slice] = 0;
+    wait_settled(slice);
+    clear_overrun(slice);
+    check_crc_seen(slice, 0, {name, " STATUS after the staged flits left"});
+  endtask
+
+  // Drops into a DROP_COUNT that saturates
+  task automatic crc_seen_saturated(input int slice);
+    string name = $sformatf("slice %0d", slice);
+    register_write(slice_address(slice, SLICE_DROP_COUNT), 32'hFFFF_FFFE);
+    slice_model[slice].drop_count_written(32'hFFFF_FFFE, cycle, cycle);
+    for (int drop = 0; drop < 2; drop++) begin
+      string what = $sformatf("%s drop %0d into a DROP_COUNT of fffffffe", name, drop + 1);
+      send_flit(slice, 1);
+      if (slice_model[slice].drop_count_low() != 32'hFFFF_FFFF)
+        fail($sformatf("%s: the model counts %h drops", what, slice_model[slice].drop_count_low()));
+      expect_read(slice_address(slice, SLICE_DROP_COUNT), 32'hFFFF_FFFF, what);
+      check_crc_seen(slice, 1, {what, ", STATUS"});
+      write_status(slice, 32'h1 << STATUS_CRC_SEEN);
+      check_crc_seen(slice, 0, {what, ", STATUS after the clear"});
+    end
+  endtask
+
+  // A drop swept across a STATUS access that acts at the edge found by
+  // measure_request_delay. The drop of a flit driven in cycle c comes at
+  // edge c + 4.
+  task automatic crc_seen_meeting(input int slice, input int delay, input bit clear);
+    string       access = clear ? "clear" : "read";
+    logic [31:0] data;
+    int          met = 0;
+
+    for (int offset = -3; offset <= 3; offset++) begin
+      string  what = $sformatf("slice %0d drop at %s offset %0d", slice, access, offset);
+      longint acting;
+
+      // The flag set before a clear and clear before a read
+      if (clear && model_crc_seen(slice, cycle, cycle) != 1) begin
+        send_flit(slice, 1);
+        check_crc_seen(slice, 1, {what, ", STATUS before the clear"});
+      end
+      if (!clear && model_crc_seen(slice, cycle, cycle) != 0) begin
+        write_status(slice, 32'h1 << STATUS_CRC_SEEN);
+        check_crc_seen(slice, 0, {what, ", STATUS before the read"});
+      end
+
+      repeat (3) @(posedge cfg_clk);
+      fork
+        if (clear)
+          register_write(slice_address(slice, SLICE_STATUS), 32'h1 << STATUS_CRC_SEEN);
+        else
+          register_read(slice_address(slice, SLICE_STATUS), data);
+        begin
+          @(request_raised);
+          timed_flit_cycle[slice] = last_raise_cycle + delay + offset - 4;
+          timed_flit_bad[slice]   = 1;
+          if (timed_flit_cycle[slice] <= cycle)
+            fail($sformatf("%s: the flit would have to be sent before the request", what));
+        end
+      join
+      acting = last_raise_cycle + delay;
+      wait_settled(slice);
+      if (slice_model[slice].drop_between(acting, acting))
+        met++;
+
+      if (clear) begin
+        slice_model[slice].crc_seen_cleared(acting, acting);
+        check_crc_seen(slice, offset >= 0, {what, ", STATUS"});
+      end else begin
+        $display("NOTE %s: CRC_SEEN read %b", what, data[STATUS_CRC_SEEN]);
+        if ({data[31:STATUS_CRC_SEEN+1], data[STATUS_CRC_SEEN-1:0]} !== {memory_mode, 16'h0})
+          fail($sformatf("%s: read %h", what, data));
+        if (!slice_model[slice].crc_seen_readable(data[STATUS_CRC_SEEN], acting, acting))
+          fail($sformatf("%s: CRC_SEEN reads %b, which the model does not allow", what, data[STATUS_CRC_SEEN]));
+        compare_crc_seen(model_crc_seen(slice, acting, acting), offset < 0 ? 1 : offset == 0 ? -1 : 0, what);
+        for (int later = 0; later < 2; later++)
+          check_crc_seen(slice, 1, $sformatf("%s, STATUS read %0d after it", what, later + 1));
+      end
+    end
+    if (met != 1)
+      fail($sformatf("slice %0d: %0d drops met a %s at its edge, expected one", slice, met, access));
+  endtask
+
+  task automatic run_crc_seen();
+    int delay;
+
+    set_rows(8, 1);
+    set_traffic(0, 0, 1);
+    wait_cycles(20);
+
+    for (int slice = 0; slice < SLICES; slice++) begin
+      crc_seen_basics(slice);
+      crc_seen_overrun(slice);
+    end
+    crc_seen_saturated(0);
+    crc_seen_saturated(SLICES - 1);
+
+    // Meetings on slice 0, with the staging model held to the row flits
+    timing_check    = 1;
+    row_hold[0]     = 1;
+    measure_request_delay(0, delay);
+    row_hold[0]     = 0;
+    wait_settled(0);
+    if (delay >= 0) begin
+      crc_seen_meeting(0, delay, 1);
+      crc_seen_meeting(0, delay, 0);
+    end
+    drain();
+    timing_check = 0;
+
+    // Core reset with the flag set on every slice
+    for (int slice = 0; slice < SLICES; slice++) begin
+      timed_flit_cycle[slice] = cycle + 2 + slice;
+      timed_flit_bad[slice]   = 1;
+    end
+    for (int slice = 0; slice < SLICES; slice++)
+      wait_settled(slice);
+    for (int slice = 0; slice < SLICES; slice++)
+      check_crc_seen(slice, 1, $sformatf("slice %0d STATUS before a core reset", slice));
+    core_reset(16);
+    @(posedge cfg_clk);
+    check_crc_seen(0, 0, "slice 0 STATUS in the first cfg_clk cycle after a core reset");
+    wait_running();
+    for (int slice = 1; slice < SLICES; slice++)
+      check_crc_seen(slice, 0, $sformatf("slice %0d STATUS after a core reset", slice));
+
+    // Good traffic leaves it, drops under traffic set it
+    set_traffic(100, 0, 1);
+    wait_cycles(200);
+    drain();
+    for (int slice = 0; slice < SLICES; slice++)
+      check_crc_seen(slice, 0, $sformatf("slice %0d STATUS after good traffic", slice));
+    set_traffic(100, 10, 3);
+    wait_cycles(300);
+    drain();
+    for (int slice = 0; slice < SLICES; slice++)
+      check_crc_seen(slice, 1, $sformatf("slice %0d STATUS after traffic with drops", slice));
+
+    // A core reset in mid-traffic with drops
+    set_traffic(100, 20, 3);
+    wait_cycles(100);
+    core_reset(4);
+    set_traffic(0, 0, 1);
+    wait_running();
+    for (int slice = 0; slice < SLICES; slice++)
+      check_crc_seen(slice, 0, $sformatf("slice %0d STATUS after a core reset in mid-traffic", slice));
+    check_rest_registers();
+  endtask
+
+  // =====================================================================
   // Random mixture run
   // =====================================================================
 
@@ -2389,11 +2671,7 @@
             map[GROUP_W*row +: GROUP_W] = GROUP_W'(random_below(3));
           write_group_map(map);
         end
-        2: begin
-          register_read(slice_address(random_below(SLICES), SLICE_STATUS), data);
-          if (data[7:0] > STAGE_DEPTH || data[11:8] > EB_DEPTH_PLANNED || data[31:12] != 0)
-            fail($sformatf("STATUS under traffic reads %h", data));
-        end
+        2: check_status_traffic(random_below(SLICES));
         default: wait_cycles(50);
       endcase
       wait_cycles(150 + random_below(300));
@@ -2464,6 +2742,7 @@
       "random":       run_random();
       "macro_faults": run_macro_faults();
       "overrun":      run_overrun();
+      "crc_seen":     run_crc_seen();
       "xprop": begin
         set_rows(8, 1);
         set_traffic(100, 10, 2);
