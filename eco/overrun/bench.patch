diff -ruN a/model/wsi_reference.sv b/model/wsi_reference.sv
--- a/model/wsi_reference.sv
+++ b/model/wsi_reference.sv
@@ -83,6 +83,7 @@
   localparam int SPINE_ROW_STATE   = 'h040;
 
   localparam logic [31:0] GROUP_MAP_RESET = 32'h00FA_C688;
+  localparam int          STATUS_OVERRUN  = 17;
 
   typedef enum {
     REG_NONE,
@@ -129,7 +130,7 @@
         found.writable = 32'hFFFF_FFFF;
       end else if (offset == SLICE_STATUS) begin
         found.kind     = REG_STATUS;
-        found.readable = 32'h0001_0FFF;
+        found.readable = 32'h0003_0FFF;
       end else if (offset >= SLICE_SEQ && offset < SLICE_SEQ + 4 * STREAMS) begin
         found.kind     = REG_SEQ;
         found.index    = (offset - SLICE_SEQ) / 4;
@@ -172,25 +173,30 @@
   // =====================================================================
 
   // The sender holds LINK_CREDITS once the slice is ready, spends one a
-  // flit and must never see more credits than flits it has sent.
+  // flit and must never see more credits than flits it has sent. A flit
+  // sent past the credits and discarded as an overrun is never credited,
+  // so the sender keeps one credit fewer until the next core reset.
   class link_credit_model;
     int  credits;
     bit  active;
     longint sent;
     longint returned;
+    longint discarded;
 
     function new();
-      credits  = 0;
-      active   = 0;
-      sent     = 0;
-      returned = 0;
+      credits   = 0;
+      active    = 0;
+      sent      = 0;
+      returned  = 0;
+      discarded = 0;
     endfunction
 
     function void start();
-      credits  = LINK_CREDITS;
-      active   = 1;
-      sent     = 0;
-      returned = 0;
+      credits   = LINK_CREDITS;
+      active    = 1;
+      sent      = 0;
+      returned  = 0;
+      discarded = 0;
     endfunction
 
     function void stop();
@@ -210,19 +216,36 @@
       return "";
     endfunction
 
+    function void send_past_credits();
+      credits--;
+      sent++;
+    endfunction
+
+    function void flit_discarded();
+      discarded++;
+    endfunction
+
+    function bit settled();
+      return credits == LINK_CREDITS - discarded;
+    endfunction
+
     function string credit();
       if (!active)
         return "link credit returned while the link is not ready";
       if (credits >= LINK_CREDITS)
         return $sformatf("link credit beyond the flits sent (%0d sent, %0d returned)", sent, returned + 1);
+      if (credits >= LINK_CREDITS - discarded)
+        return $sformatf("link credit for a discarded flit (%0d sent, %0d discarded, %0d returned)",
+                         sent, discarded, returned + 1);
       credits++;
       returned++;
       return "";
     endfunction
 
     function string final_check();
-      if (active && credits != LINK_CREDITS)
-        return $sformatf("%0d of %0d link credits not returned", LINK_CREDITS - credits, LINK_CREDITS);
+      if (active && !settled())
+        return $sformatf("%0d of %0d link credits not returned, %0d flits discarded", LINK_CREDITS - credits - discarded,
+                         LINK_CREDITS - discarded, discarded);
       return "";
     endfunction
   endclass
@@ -231,10 +254,14 @@
   // Slice scoreboard of checks, stamps, order and drops
   // =====================================================================
 
+  // A flit sent past the link credits is decided by the staging model
+  // at its drop decision edge, three edges after the west pins.
   typedef struct {
     flit_t  flit;
     longint sent;
     bit     accepted;
+    bit     decided;
+    bit     overrun;
   } link_record_t;
 
   class slice_reference;
@@ -260,6 +287,11 @@
     longint          accepted_sent;
     int              worst_latency;
 
+    // OVERRUN: decision edges since reset and the last clear's edges
+    longint          overrun_edges [$];
+    longint          clear_low;
+    longint          clear_high;
+
     function new(int index);
       slice = index;
       reset();
@@ -283,29 +315,61 @@
       delivered              = 0;
       accepted_sent          = 0;
       worst_latency          = 0;
+      overrun_edges.delete();
+      clear_low              = -1;
+      clear_high             = -1;
+    endfunction
+
+    function void account(inout link_record_t record);
+      record.decided = 1;
+      if (record.overrun)
+        record.accepted = 0;
+      else if (crc_passes(record.flit)) begin
+        record.accepted = 1;
+        accepted_sent++;
+      end else begin
+        record.accepted = 0;
+        drops_sent++;
+        drop_cycles.push_back(record.sent);
+      end
     endfunction
 
     // Link side
-    function void link_flit(flit_t flit, longint cycle);
+    function void link_flit(flit_t flit, longint cycle, bit past_credits);
       link_record_t record;
       record.flit     = flit;
       record.sent     = cycle;
-      record.accepted = crc_passes(flit);
-      pending.push_back(record);
+      record.accepted = 0;
+      record.decided  = 0;
+      record.overrun  = 0;
       stream_sent[stream_field(flit)]++;
-      if (record.accepted)
-        accepted_sent++;
-      else begin
-        drops_sent++;
-        drop_cycles.push_back(cycle);
-      end
+      if (!past_credits)
+        account(record);
+      pending.push_back(record);
+    endfunction
+
+    // Decision of a flit sent past the credits, an empty string when found
+    function string decide(longint sent, bit overrun, longint decision_cycle);
+      for (int index = pending.size() - 1; index >= 0; index--)
+        if (pending[index].sent == sent && !pending[index].decided) begin
+          link_record_t record = pending[index];
+          record.overrun = overrun;
+          account(record);
+          pending[index] = record;
+          if (overrun)
+            overrun_edges.push_back(decision_cycle);
+          return "";
+        end
+      return $sformatf("no undecided flit sent in cycle %0d", sent);
     endfunction
 
-    // A dropped flit advances its stream without leaving the tile
+    // A dropped flit advances its stream without leaving the tile, and
+    // an overrun leaves no trace but OVERRUN
     function void retire_drops();
-      while (pending.size() > 0 && !pending[0].accepted) begin
+      while (pending.size() > 0 && pending[0].decided && !pending[0].accepted) begin
         int stream = stream_field(pending[0].flit);
-        sequence_count[stream]++;
+        if (!pending[0].overrun)
+          sequence_count[stream]++;
         void'(pending.pop_front());
       end
     endfunction
@@ -412,6 +476,32 @@
       return count;
     endfunction
 
+    // A STATUS write with bit 17 high, acting at an edge between the two
+    function void overrun_cleared(longint low_edge, longint high_edge);
+      clear_low  = low_edge;
+      clear_high = high_edge;
+    endfunction
+
+    function bit overrun_between(longint first, longint last);
+      foreach (overrun_edges[index])
+        if (overrun_edges[index] >= first && overrun_edges[index] <= last)
+          return 1;
+      return 0;
+    endfunction
+
+    // Whether bit 17 of a STATUS read sampled at an edge between the two
+    // may hold the value. A read and an overrun at one edge may return
+    // either value, and an overrun at the edge of a clear survives it.
+    function bit overrun_readable(bit value, longint low_edge, longint high_edge);
+      if (value)
+        return overrun_between(clear_low, high_edge);
+      return !overrun_between(clear_high, low_edge - 1);
+    endfunction
+
+    function int overruns();
+      return overrun_edges.size();
+    endfunction
+
     function string final_check();
       retire_drops();
       foreach (jump_armed[stream])
@@ -522,4 +612,207 @@
     endfunction
   endclass
 
+  // =====================================================================
+  // Staging occupancy and read timing
+  // =====================================================================
+
+  // Edge by edge from the slice stages: decision at edge 4, macro write
+  // at edge 5, and a read sampled while the occupancy is above zero and
+  // O - P + 1 <= EB_DEPTH. The release register of a row loads at the
+  // edge after a cycle in which its whole group has a credit and it has
+  // an announced flit, counting the pulses of that cycle. step() runs at
+  // the bench's sampling edge N on the pin values that the tile samples
+  // there, and the state between calls is that of cycle N. The tile's row
+  // flits and STATUS reads are held to this model edge by edge, so an
+  // overrun that meets a read or a register request here meets it in the
+  // tile as well.
+  typedef struct {
+    bit     valid;
+    bit     past_credits;
+    bit     crc_ok;
+    longint sent;
+  } stage_t;
+
+  typedef struct {
+    bit     valid;
+    bit     past_credits;
+    bit     full;
+    bit     overrun;
+    longint sent;
+  } decision_t;
+
+  localparam int DECISION_EDGE  = 3;     // edges from the west pins to the drop decision
+  localparam int RELEASE_TO_ROW = 3;     // edges from the release register to row_valid seen
+  localparam int LOG_EDGES      = 1024;
+
+  class staging_timing;
+    int     occupancy   [SLICES];
+    int     outstanding [SLICES];
+    bit     write_held  [SLICES];
+    bit     releasing   [SLICES];
+    bit     announcing  [SLICES];
+    bit     crediting   [SLICES];
+    int     row_credits [SLICES];
+    int     announced   [SLICES];
+    stage_t stages      [SLICES][DECISION_EDGE];
+    longint arrivals    [SLICES][$];
+    longint occupancy_edge [SLICES][$];
+    int     occupancy_log  [SLICES][$];
+
+    // STATUS request expected to act at one edge
+    longint request_edge  [SLICES];
+    bit     request_clear [SLICES];
+
+    // Overrun meetings, kept over core resets
+    int     read_meetings   [SLICES];
+    int     crc_meetings    [SLICES];
+    int     clear_meetings  [SLICES];
+    int     status_meetings [SLICES];
+
+    function new();
+      for (int slice = 0; slice < SLICES; slice++) begin
+        read_meetings[slice]   = 0;
+        crc_meetings[slice]    = 0;
+        clear_meetings[slice]  = 0;
+        status_meetings[slice] = 0;
+      end
+      reset();
+    endfunction
+
+    function void reset();
+      for (int slice = 0; slice < SLICES; slice++) begin
+        occupancy[slice]   = 0;
+        outstanding[slice] = 0;
+        write_held[slice]  = 0;
+        releasing[slice]   = 0;
+        announcing[slice]  = 0;
+        crediting[slice]   = 0;
+        row_credits[slice] = 0;
+        announced[slice]   = 0;
+        request_edge[slice]  = -1;
+        request_clear[slice] = 0;
+        for (int stage = 0; stage < DECISION_EDGE; stage++)
+          stages[slice][stage] = '{default: 0};
+        arrivals[slice].delete();
+        occupancy_edge[slice].delete();
+        occupancy_log[slice].delete();
+      end
+    endfunction
+
+    function void step(longint cycle, logic [SLICES-1:0] link_valid, logic [SLICES-1:0] crc_ok,
+                       logic [SLICES-1:0] past_credits, logic [SLICES-1:0] credit_pins, logic [23:0] group_map,
+                       output decision_t decisions [SLICES]);
+      bit read       [SLICES];
+      bit accept     [SLICES];
+      bit release_on [SLICES];
+      bit group_ready[GROUPS];
+
+      // Drop decision and read rule, from the state of the cycle before
+      for (int slice = 0; slice < SLICES; slice++) begin
+        stage_t deciding = stages[slice][DECISION_EDGE-1];
+        decisions[slice].valid        = deciding.valid;
+        decisions[slice].past_credits = deciding.past_credits;
+        decisions[slice].sent         = deciding.sent;
+        decisions[slice].full         = occupancy[slice] >= STAGE_DEPTH ||
+                                        (occupancy[slice] == STAGE_DEPTH - 1 && write_held[slice]);
+        decisions[slice].overrun      = deciding.valid && deciding.past_credits && decisions[slice].full;
+        accept[slice] = deciding.valid && !decisions[slice].overrun && deciding.crc_ok;
+        read[slice]   = occupancy[slice] > 0 && outstanding[slice] - int'(releasing[slice]) + 1 <= EB_DEPTH_PLANNED;
+
+        // Meetings at this edge
+        if (decisions[slice].overrun) begin
+          if (read[slice])
+            read_meetings[slice]++;
+          if (!deciding.crc_ok)
+            crc_meetings[slice]++;
+          if (request_edge[slice] == cycle && request_clear[slice])
+            clear_meetings[slice]++;
+          if (request_edge[slice] == cycle && !request_clear[slice])
+            status_meetings[slice]++;
+        end
+      end
+
+      // Group release decided in the cycle before
+      for (int group = 0; group < GROUPS; group++)
+        group_ready[group] = 1;
+      for (int row = 0; row < SLICES; row++)
+        if (row_credits[row] + int'(crediting[row]) < 1)
+          group_ready[group_of(group_map, row)] = 0;
+      for (int row = 0; row < SLICES; row++)
+        release_on[row] = group_ready[group_of(group_map, row)] && announced[row] + int'(announcing[row]) >= 1;
+
+      // State of cycle N
+      for (int slice = 0; slice < SLICES; slice++) begin
+        occupancy[slice]   += int'(write_held[slice]) - int'(read[slice]);
+        outstanding[slice] += int'(read[slice]) - int'(releasing[slice]);
+        write_held[slice]   = accept[slice];
+        row_credits[slice] += int'(crediting[slice]) - int'(release_on[slice]);
+        announced[slice]   += int'(announcing[slice]) - int'(release_on[slice]);
+        releasing[slice]    = release_on[slice];
+        announcing[slice]   = read[slice];
+        crediting[slice]    = credit_pins[slice];
+        if (release_on[slice])
+          arrivals[slice].push_back(cycle + RELEASE_TO_ROW);
+        for (int stage = DECISION_EDGE - 1; stage > 0; stage--)
+          stages[slice][stage] = stages[slice][stage-1];
+        stages[slice][0].valid        = link_valid[slice];
+        stages[slice][0].past_credits = past_credits[slice];
+        stages[slice][0].crc_ok       = crc_ok[slice];
+        stages[slice][0].sent         = cycle;
+        occupancy_edge[slice].push_back(cycle);
+        occupancy_log[slice].push_back(occupancy[slice]);
+        if (occupancy_log[slice].size() > LOG_EDGES) begin
+          void'(occupancy_edge[slice].pop_front());
+          void'(occupancy_log[slice].pop_front());
+        end
+      end
+    endfunction
+
+    // A STATUS read, or a write with bit 17 high, acting at the edge
+    function void request_acts(int slice, longint acting, bit clear);
+      request_edge[slice]  = acting;
+      request_clear[slice] = clear;
+    endfunction
+
+    function int meetings(int slice, string meeting);
+      case (meeting)
+        "read":   return read_meetings[slice];
+        "crc":    return crc_meetings[slice];
+        "clear":  return clear_meetings[slice];
+        "status": return status_meetings[slice];
+        default:  return -1;
+      endcase
+    endfunction
+
+    // Row flit expected at this sampling cycle, an empty string when the
+    // row agrees
+    function string row_check(int row, bit row_valid, longint cycle);
+      bit expected;
+      if (arrivals[row].size() > 0 && arrivals[row][0] < cycle)
+        return $sformatf("the staging model's row flit of cycle %0d was never checked", arrivals[row].pop_front());
+      expected = arrivals[row].size() > 0 && arrivals[row][0] == cycle;
+      if (expected)
+        void'(arrivals[row].pop_front());
+      if (row_valid && !expected)
+        return $sformatf("row flit at cycle %0d, the staging model expected %s", cycle,
+                         arrivals[row].size() > 0 ? $sformatf("the next at cycle %0d", arrivals[row][0]) : "none");
+      if (!row_valid && expected)
+        return $sformatf("no row flit at cycle %0d, where the staging model expected one", cycle);
+      return "";
+    endfunction
+
+    // Edge whose read returned this occupancy, or -1 when the value was
+    // held over more than one cycle or not seen
+    function longint read_edge(int slice, int value);
+      longint found = -1;
+      for (int index = 0; index < occupancy_log[slice].size(); index++)
+        if (occupancy_log[slice][index] == value) begin
+          if (found >= 0)
+            return -1;
+          found = occupancy_edge[slice][index] + 1;
+        end
+      return found;
+    endfunction
+  endclass
+
 endpackage
diff -ruN a/tb/tb_tile.sv b/tb/tb_tile.sv
--- a/tb/tb_tile.sv
+++ b/tb/tb_tile.sv
@@ -142,15 +142,17 @@
   // =====================================================================
 
   int     error_count;
+  int     errors_before_case;
   longint cycle;
 
   initial begin
-    error_count = 0;
+    error_count        = 0;
+    errors_before_case = 0;
   end
 
   function automatic void fail(string message);
     error_count++;
-    if (error_count <= LOG_LIMIT)
+    if (error_count - errors_before_case <= LOG_LIMIT)
       $display("ERROR cycle %0d (%0t): %s", cycle, $time, message);
   endfunction
 
@@ -165,6 +167,7 @@
   slice_reference   slice_model  [SLICES];
   link_credit_model sender       [SLICES];
   release_reference spine_model;
+  staging_timing    staging_model;
 
   typedef enum {IN_RESET, WAIT_READY, RUNNING} core_state_e;
 
@@ -190,6 +193,15 @@
   bit [63:0] send_history [SLICES];
   bit [63:0] drop_history [SLICES];
 
+  // Sending past the credits and holding credits back, one a slice
+  int     past_credit_flits [SLICES];
+  int     past_credit_wait  [SLICES];
+  longint past_credit_cycle [SLICES];
+  bit     past_credit_bad   [SLICES];
+  int     credit_reserve    [SLICES];
+  longint reserve_until     [SLICES];
+  longint send_limit        [SLICES];
+
   // Row settings, one a row
   int     row_space      [SLICES];
   int     row_turnaround [SLICES];
@@ -198,6 +210,8 @@
   int     row_free       [SLICES];
   int     row_space_used [SLICES];
   longint row_returns    [SLICES][$];
+  int     row_grants     [SLICES];
+  longint row_grant_cycle[SLICES];
 
   // Flits and row credits offered on every link and row whose ready
   // output has not been seen high, in core reset and in memory test mode
@@ -215,8 +229,11 @@
   longint    row_deliveries [SLICES];
   longint    last_delivery  [SLICES];
   longint    sender_empty_since [SLICES];
+  bit        timing_check;
 
+  logic [SLICES-1:0]        link_past_credits;
   logic [SLICES-1:0]        next_link_valid;
+  logic [SLICES-1:0]        next_link_past_credits;
   logic [SLICES*FLIT_W-1:0] next_link_flit;
   logic [SLICES-1:0]        next_row_credit;
 
@@ -245,8 +262,13 @@
       row_deliveries[index] = 0;
       last_delivery[index]  = -1;
       sender_empty_since[index] = -1;
+      row_grant_cycle[index] = 0;
     end
+    clear_overrun_knobs();
     spine_model           = new();
+    staging_model         = new();
+    timing_check          = 0;
+    link_past_credits     = '0;
     core_state            = IN_RESET;
     ready_delay           = 0;
     reset_fall_cycle      = 0;
@@ -286,6 +308,19 @@
     return flit;
   endfunction
 
+  function automatic void clear_overrun_knobs();
+    for (int slice = 0; slice < SLICES; slice++) begin
+      past_credit_flits[slice] = 0;
+      past_credit_wait[slice]  = 0;
+      past_credit_cycle[slice] = -1;
+      past_credit_bad[slice]   = 0;
+      credit_reserve[slice]    = 0;
+      reserve_until[slice]     = 0;
+      send_limit[slice]        = -1;
+      row_grants[slice]        = 0;
+    end
+  endfunction
+
   function automatic bit choose_drop(int slice);
     if (burst_left[slice] > 0) begin
       burst_left[slice]--;
@@ -317,6 +352,7 @@
       sender_empty_since[index] = -1;
     end
     spine_model.reset();
+    staging_model.reset();
   endfunction
 
   function automatic void check_quiet_outputs();
@@ -356,7 +392,10 @@
         void'(row_returns[row].pop_front());
         row_free[row]++;
       end
-      if (!row_hold[row] && row_free[row] > 0) begin
+      if (row_hold[row] && row_grants[row] > 0 && cycle >= row_grant_cycle[row]) begin
+        row_grants[row]--;
+        next_row_credit[row] = 1'b1;
+      end else if (!row_hold[row] && row_free[row] > 0) begin
         row_free[row]--;
         next_row_credit[row] = 1'b1;
       end
@@ -364,10 +403,38 @@
     return next_row_credit;
   endfunction
 
+  // A link of an overrun case sends past its credits, a set number of
+  // cycles after they ran out or in one chosen cycle
+  function automatic void send_past_credits(int slice, inout logic [SLICES-1:0] next_link_valid,
+                                            inout logic [SLICES-1:0] next_link_past_credits,
+                                            inout logic [SLICES*FLIT_W-1:0] next_link_flit);
+    if (past_credit_flits[slice] == 0)
+      return;
+    if (past_credit_cycle[slice] >= 0 && cycle != past_credit_cycle[slice])
+      return;
+    if (past_credit_cycle[slice] < 0 && past_credit_wait[slice] > 0) begin
+      past_credit_wait[slice]--;
+      return;
+    end
+    past_credit_flits[slice]--;
+    sender[slice].send_past_credits();
+    next_link_valid[slice]        = 1'b1;
+    next_link_past_credits[slice] = 1'b1;
+    next_link_flit[slice*FLIT_W +: FLIT_W] = make_flit(slice, past_credit_bad[slice]);
+  endfunction
+
+  function automatic bit holding_credits(int slice);
+    if (cycle < reserve_until[slice] && sender[slice].credits <= credit_reserve[slice])
+      return 1;
+    return send_limit[slice] >= 0 && sender[slice].sent >= send_limit[slice];
+  endfunction
+
   function automatic void drive_links(output logic [SLICES-1:0] next_link_valid,
+                                      output logic [SLICES-1:0] next_link_past_credits,
                                       inout logic [SLICES*FLIT_W-1:0] next_link_flit);
 
     // Leaders first
+    next_link_past_credits = '0;
     for (int slice = 0; slice < SLICES; slice++) begin
       bit send = 0;
       bit bad  = 0;
@@ -380,7 +447,13 @@
         end
         continue;
       end
-      if (leader[slice] >= 0 || !link_started[slice] || !sender[slice].can_send())
+      if (leader[slice] >= 0 || !link_started[slice])
+        continue;
+      if (!sender[slice].can_send()) begin
+        send_past_credits(slice, next_link_valid, next_link_past_credits, next_link_flit);
+        continue;
+      end
+      if (holding_credits(slice))
         continue;
       if (send_on_ready[slice] && sender[slice].sent == 0)
         send = 1;
@@ -429,7 +502,7 @@
           fail($sformatf("link %0d: %s", slice, problem));
       end
       if (link_valid[slice] && link_started[slice])
-        slice_model[slice].link_flit(link_flit[slice*FLIT_W +: FLIT_W], cycle);
+        slice_model[slice].link_flit(link_flit[slice*FLIT_W +: FLIT_W], cycle, link_past_credits[slice]);
       if (link_started[slice] && sender[slice].credits == 0) begin
         if (sender_empty_since[slice] < 0)
           sender_empty_since[slice] = cycle;
@@ -471,6 +544,38 @@
     spine_model.step(row_credit & row_ready, row_valid, waiting, faults);
     foreach (faults[index])
       fail(faults[index]);
+
+    step_staging();
+  endfunction
+
+  // Flits sent past the credits are decided here, and with the timing
+  // check on every row flit must come in the cycle the model gives
+  function automatic void step_staging();
+    decision_t         decisions [SLICES];
+    logic [SLICES-1:0] taken;
+    logic [SLICES-1:0] crc_ok;
+    for (int slice = 0; slice < SLICES; slice++) begin
+      taken[slice]  = link_valid[slice] && link_started[slice];
+      crc_ok[slice] = taken[slice] && crc_passes(link_flit[slice*FLIT_W +: FLIT_W]);
+    end
+    staging_model.step(cycle, taken, crc_ok, link_past_credits & taken, row_credit & row_ready, spine_model.group_map,
+                       decisions);
+
+    for (int slice = 0; slice < SLICES; slice++) begin
+      string problem;
+      if (decisions[slice].valid && decisions[slice].past_credits) begin
+        problem = slice_model[slice].decide(decisions[slice].sent, decisions[slice].overrun, cycle);
+        if (problem != "")
+          fail($sformatf("slice %0d: %s", slice, problem));
+        if (decisions[slice].overrun)
+          sender[slice].flit_discarded();
+      end else if (timing_check && decisions[slice].valid && decisions[slice].full)
+        fail($sformatf("slice %0d: the flit sent with a credit in cycle %0d finds a full staging buffer in the model",
+                       slice, decisions[slice].sent));
+      problem = staging_model.row_check(slice, row_valid[slice], cycle);
+      if (timing_check && problem != "")
+        fail($sformatf("row %0d: %s", slice, problem));
+    end
   endfunction
 
   always @(posedge core_clk) begin
@@ -509,7 +614,7 @@
           end
       end
       if (offer_while_not_ready) begin
-        drive_links(next_link_valid, next_link_flit);
+        drive_links(next_link_valid, next_link_past_credits, next_link_flit);
         next_row_credit = drive_rows();
       end
     end else begin
@@ -561,13 +666,14 @@
       end else
         observe_functional();
 
-      drive_links(next_link_valid, next_link_flit);
+      drive_links(next_link_valid, next_link_past_credits, next_link_flit);
       next_row_credit = drive_rows();
     end
 
-    link_valid <= next_link_valid;
-    link_flit  <= next_link_flit;
-    row_credit <= next_row_credit;
+    link_valid        <= next_link_valid;
+    link_past_credits <= next_link_past_credits;
+    link_flit         <= next_link_flit;
+    row_credit        <= next_row_credit;
   end
 
   // =====================================================================
@@ -576,6 +682,8 @@
 
   longint last_ack_cycle;
   longint last_request_cycle;
+  longint last_raise_cycle;
+  event   request_raised;
   bit     cfg_reset_active;
   int     access_count;
 
@@ -622,6 +730,8 @@
     reg_addr  <= address;
     reg_wdata <= data;
     reg_req   <= 1'b1;
+    last_raise_cycle = cycle;
+    -> request_raised;
     resets_before = core_reset_count;
     core_settled  = core_state == RUNNING && cycle - release_cycle > 20;
     @(posedge cfg_clk);
@@ -754,6 +864,7 @@
     int waited = 0;
     bit busy;
     set_traffic(0, 0, 1);
+    clear_overrun_knobs();
     for (int row = 0; row < SLICES; row++) begin
       row_hold[row] = 0;
       if (row_space[row] < 1)
@@ -765,7 +876,7 @@
       busy = 0;
       for (int slice = 0; slice < SLICES; slice++)
         if (slice_model[slice].has_accepted_pending() ||
-            (link_started[slice] && sender[slice].credits != LINK_CREDITS))
+            (link_started[slice] && !sender[slice].settled()))
           busy = 1;
     end while (busy && waited < 3000);
     wait_cycles(20);
@@ -790,13 +901,26 @@
       if (data < slice_model[slice].drop_count_low() || data > slice_model[slice].drop_count_high())
         fail($sformatf("slice %0d DROP_COUNT %h, expected %h to %h", slice, data,
                        slice_model[slice].drop_count_low(), slice_model[slice].drop_count_high()));
-      expect_read(slice_address(slice, SLICE_STATUS), {15'h0, memory_mode, 16'h0}, $sformatf("slice %0d STATUS at rest", slice));
+      check_status(slice, 0, 0, $sformatf("slice %0d STATUS at rest", slice));
     end
     for (int row = 0; row < SLICES; row++)
       expect_read(spine_address(SPINE_ROW_STATE + 4 * row), {24'h0, 8'(spine_model.outstanding(row))},
                   $sformatf("ROW_STATE[%0d] at rest", row));
   endtask
 
+  // STATUS with bit 17 as the model allows it between the request and
+  // the acknowledge, and the other fields as given
+  task automatic check_status(input int slice, input int occupancy, input int entries, input string what);
+    logic [31:0] data;
+    logic [31:0] expected;
+    register_read(slice_address(slice, SLICE_STATUS), data);
+    expected = {14'h0, data[STATUS_OVERRUN], memory_mode, 4'h0, 4'(entries), 8'(occupancy)};
+    if (data !== expected)
+      fail($sformatf("%s: read %h, expected %h", what, data, expected));
+    if (!slice_model[slice].overrun_readable(data[STATUS_OVERRUN], last_raise_cycle, last_ack_cycle))
+      fail($sformatf("%s: OVERRUN reads %b, which the model does not allow", what, data[STATUS_OVERRUN]));
+  endtask
+
   task automatic check_sequence_registers(input int slice);
     for (int stream = 0; stream < STREAMS; stream++)
       expect_read(slice_address(slice, SLICE_SEQ + 4 * stream), {16'h0, slice_model[slice].sequence_now(stream)},
@@ -1784,6 +1908,463 @@
   endtask
 
   // =====================================================================
+  // Overrun case files
+  // =====================================================================
+
+  string case_file;
+  string case_words [string][$];
+
+  // Spaces and control characters separate words, and # starts a comment
+  function automatic void split_words(string text, ref string words [$]);
+    string word = "";
+    for (int index = 0; index < text.len(); index++) begin
+      byte code = text[index];
+      if (code == "#")
+        break;
+      if (code <= 8'd32) begin
+        if (word != "")
+          words.push_back(word);
+        word = "";
+      end else
+        word = {word, text.substr(index, index)};
+    end
+    if (word != "")
+      words.push_back(word);
+  endfunction
+
+  task automatic read_case();
+    int    file;
+    string line;
+    case_words.delete();
+    file = $fopen(case_file, "r");
+    if (file == 0) begin
+      fail($sformatf("cannot open the case file %s", case_file));
+      return;
+    end
+    while ($fgets(line, file) > 0) begin
+      string words [$];
+      split_words(line, words);
+      if (words.size() > 0)
+        case_words[words[0]] = words[1:$];
+    end
+    $fclose(file);
+  endtask
+
+  // One case path a line
+  task automatic read_case_list(input string list_file, ref string files [$]);
+    int    file;
+    string line;
+    file = $fopen(list_file, "r");
+    if (file == 0) begin
+      fail($sformatf("cannot open the case list %s", list_file));
+      return;
+    end
+    while ($fgets(line, file) > 0) begin
+      string words [$];
+      split_words(line, words);
+      foreach (words[index])
+        files.push_back(words[index]);
+    end
+    $fclose(file);
+  endtask
+
+  function automatic int case_count(string key);
+    return case_words.exists(key) ? case_words[key].size() : 0;
+  endfunction
+
+  function automatic string case_text(string key, int index = 0);
+    if (index >= case_count(key)) begin
+      fail($sformatf("case %s has no word %0d for %s", case_file, index, key));
+      return "";
+    end
+    return case_words[key][index];
+  endfunction
+
+  function automatic int case_number(string key, int index = 0);
+    int value = 0;
+    if (case_text(key, index) != "" && $sscanf(case_words[key][index], "%d", value) != 1)
+      fail($sformatf("case %s: %s is not a number", case_file, key));
+    return value;
+  endfunction
+
+  function automatic logic [31:0] case_data(string key, int index);
+    logic [31:0] value = '0;
+    if (case_text(key, index) != "" && $sscanf(case_words[key][index], "%h", value) != 1)
+      fail($sformatf("case %s: %s is not hexadecimal", case_file, key));
+    return value;
+  endfunction
+
+  // 0, 1, or -1 for x, either value
+  function automatic int case_bit(string key, int index);
+    string word = case_text(key, index);
+    if (word == "x")
+      return -1;
+    return case_number(key, index);
+  endfunction
+
+  function automatic string bit_text(int value);
+    return value < 0 ? "either value" : $sformatf("%0d", value);
+  endfunction
+
+  // =====================================================================
+  // Overrun run
+  // =====================================================================
+
+  // Bit 17 that the model allows for a read between two edges, or -1
+  // when it allows both
+  function automatic int model_overrun(int slice, longint low_edge, longint high_edge);
+    bit one  = slice_model[slice].overrun_readable(1, low_edge, high_edge);
+    bit zero = slice_model[slice].overrun_readable(0, low_edge, high_edge);
+    return one && zero ? -1 : int'(one);
+  endfunction
+
+  function automatic void compare_case(int model_value, int case_value, string what);
+    if (model_value != case_value)
+      fail($sformatf("%s: the model gives OVERRUN %s where the case expects %s", what, bit_text(model_value),
+                     bit_text(case_value)));
+  endfunction
+
+  // STATUS of a settled slice, held to the model and the model to the case
+  task automatic check_overrun(input int slice, input int expected, input string what);
+    check_status(slice, staging_model.occupancy[slice], staging_model.outstanding[slice], what);
+    compare_case(model_overrun(slice, last_raise_cycle, last_ack_cycle), expected, what);
+  endtask
+
+  task automatic check_discards(input int slice, input int earlier, input int expected, input string what);
+    int found = slice_model[slice].overruns() - earlier;
+    if (found != expected)
+      fail($sformatf("%s: the model discarded %0d flits where the case expects %0d", what, found, expected));
+  endtask
+
+  task automatic clear_overrun(input int slice);
+    register_write(slice_address(slice, SLICE_STATUS), 32'h1 << STATUS_OVERRUN);
+    slice_model[slice].overrun_cleared(last_raise_cycle, last_ack_cycle);
+    check_overrun(slice, 0, "STATUS after a clear");
+  endtask
+
+  // The link, its credits and the row quiet for 20 cycles, and nothing
+  // scheduled
+  task automatic wait_settled(input int slice);
+    int quiet  = 0;
+    int waited = 0;
+    while (quiet < 20 && waited < 3000) begin
+      @(posedge core_clk);
+      waited++;
+      if (link_valid[slice] || link_credit[slice] || row_valid[slice] || row_credit[slice] ||
+          past_credit_flits[slice] > 0 || row_grants[slice] > 0)
+        quiet = 0;
+      else
+        quiet++;
+    end
+    if (waited >= 3000)
+      fail($sformatf("slice %0d did not settle in 3,000 cycles", slice));
+  endtask
+
+  // With the row held the staging buffer fills as far as the credits go
+  task automatic fill_staging(input int slice);
+    send_percent[slice] = 100;
+    wait_settled(slice);
+    send_percent[slice] = 0;
+  endtask
+
+  task automatic check_sent(input int slice, input string what);
+    if (past_credit_flits[slice] != 0)
+      fail($sformatf("%s: link %0d did not send its flit past the credits", what, slice));
+  endtask
+
+  // One flit past the credits a trial, each trial after a core reset
+  task automatic run_past_credits(input int slice);
+    for (int trial = 0; trial < case_count("gap"); trial++) begin
+      int    gap = case_number("gap", trial);
+      string what = $sformatf("gap %0d", gap);
+      if (trial > 0) begin
+        core_reset(16);
+        wait_running();
+      end
+      past_credit_flits[slice] = 1;
+      past_credit_wait[slice]  = gap;
+      past_credit_bad[slice]   = case_number("bad");
+      fill_staging(slice);
+      check_sent(slice, what);
+      check_discards(slice, 0, case_number("discard", trial), what);
+      check_overrun(slice, case_bit("value", trial), $sformatf("STATUS, %s", what));
+      if (slice_model[slice].drop_count_low() != 32'(case_number("drops", trial)))
+        fail($sformatf("%s: the model counts %0d drops where the case expects %0d", what,
+                       slice_model[slice].drop_count_low(), case_number("drops", trial)));
+      expect_read(slice_address(slice, SLICE_DROP_COUNT), slice_model[slice].drop_count_low(),
+                  $sformatf("DROP_COUNT, %s", what));
+      $display("NOTE %s: %0d discarded, %0d sent, %0d credits back", what, slice_model[slice].overruns(),
+               sender[slice].sent, sender[slice].returned);
+
+      // Every staged flit leaves intact and in order
+      row_hold[slice] = 0;
+      wait_settled(slice);
+      row_hold[slice] = 1;
+      check_overrun(slice, case_bit("value", trial), $sformatf("STATUS after the staged flits left, %s", what));
+      check_sequence_registers(slice);
+    end
+  endtask
+
+  // A link that keeps to its credits with the row held
+  task automatic run_compliant(input int slice);
+    send_limit[slice] = case_number("send");
+    fill_staging(slice);
+    if (sender[slice].sent != send_limit[slice])
+      fail($sformatf("link %0d sent %0d flits on its credits, the case needs %0d", slice, sender[slice].sent,
+                     send_limit[slice]));
+    check_discards(slice, 0, case_number("discard"), "row held");
+    check_overrun(slice, case_bit("value", 0), "STATUS with the row held");
+    row_hold[slice] = 0;
+    wait_settled(slice);
+    row_hold[slice] = 1;
+    check_overrun(slice, case_bit("value", 0), "STATUS after the flits left");
+  endtask
+
+  // The last credit is spent in cycle t and the row grants again from
+  // t + offset, for every offset of the window
+  task automatic run_compliant_sweep(input int slice);
+    int first = case_number("offset", 0);
+    int last  = case_number("offset", 1);
+    credit_reserve[slice] = 1;
+    reserve_until[slice]  = cycle + 1_000_000;
+    fill_staging(slice);
+    if (sender[slice].credits != 1)
+      fail($sformatf("link %0d holds %0d credits before the sweep, expected 1", slice, sender[slice].credits));
+    for (int offset = first; offset <= last; offset++) begin
+      longint spend = cycle + 4;
+      reserve_until[slice]   = spend;
+      row_grants[slice]      = case_number("burst");
+      row_grant_cycle[slice] = spend + offset;
+      send_percent[slice]    = 100;
+      wait_settled(slice);
+
+      // One credit held back again for the next offset
+      reserve_until[slice]   = cycle + 1_000_000;
+      row_grants[slice]      = 1;
+      row_grant_cycle[slice] = cycle;
+      wait_settled(slice);
+      send_percent[slice] = 0;
+    end
+    $display("NOTE offsets %0d to %0d: %0d sent, %0d discarded", first, last, sender[slice].sent,
+             slice_model[slice].overruns());
+    check_discards(slice, 0, case_number("discard"), "sweep");
+    check_overrun(slice, case_bit("value", 0), "STATUS after the sweep");
+  endtask
+
+  // The flit past the credits is decided at edge send + 4, and a row
+  // credit driven in cycle g has its read sampled at g + 3
+  task automatic run_read_meeting(input int slice);
+    fill_staging(slice);
+    check_overrun(slice, 0, "STATUS with the staging buffer full");
+    for (int trial = 0; trial < case_count("offset"); trial++) begin
+      int     offset = case_number("offset", trial);
+      string  what   = $sformatf("read offset %0d", offset);
+      int     earlier = slice_model[slice].overruns();
+      longint send   = cycle + 4;
+      past_credit_flits[slice] = 1;
+      past_credit_cycle[slice] = send;
+      row_grants[slice]        = 1;
+      row_grant_cycle[slice]   = send + 1 + offset;
+      wait_settled(slice);
+      check_sent(slice, what);
+      check_discards(slice, earlier, case_number("discard", trial), what);
+      check_overrun(slice, case_bit("value", trial), $sformatf("STATUS, %s", what));
+      $display("NOTE %s: %0d discarded", what, slice_model[slice].overruns() - earlier);
+      clear_overrun(slice);
+
+      // An entry freed by the read is taken by a flit past the credits
+      if (staging_model.occupancy[slice] < STAGE_DEPTH) begin
+        past_credit_flits[slice] = 1;
+        past_credit_cycle[slice] = -1;
+        wait_settled(slice);
+        check_discards(slice, earlier + case_number("discard", trial), 0, $sformatf("refill, %s", what));
+      end
+    end
+  endtask
+
+  // A STATUS read while the staging buffer fills one entry a cycle gives
+  // the edge at which the slice acts on a request, counted from the
+  // cfg_clk edge that raises reg_req. Each trial then places the overrun
+  // decision at that edge plus the offset.
+  task automatic run_register_meeting(input int slice);
+    string       access = case_text("access");
+    logic [31:0] data;
+    longint      found;
+    int          delay;
+
+    send_percent[slice] = 100;
+    while (staging_model.occupancy[slice] < 16)
+      @(posedge core_clk);
+    register_read(slice_address(slice, SLICE_STATUS), data);
+    found = staging_model.read_edge(slice, int'(data[7:0]));
+    wait_settled(slice);
+    send_percent[slice] = 0;
+    if (found < 0) begin
+      fail($sformatf("the STATUS read of occupancy %0d matches no single edge of the fill", data[7:0]));
+      return;
+    end
+    delay = int'(found - last_raise_cycle);
+    $display("NOTE slice %0d acts on a request %0d core edges after reg_req rises", slice, delay);
+
+    for (int trial = 0; trial < case_count("offset"); trial++) begin
+      int     offset = case_number("offset", trial);
+      string  what   = $sformatf("%s offset %0d", access, offset);
+      longint acting;
+      if (model_overrun(slice, cycle, cycle) != 0)
+        clear_overrun(slice);
+      repeat (3) @(posedge cfg_clk);
+      fork
+        if (access == "clear")
+          register_write(slice_address(slice, SLICE_STATUS), 32'h1 << STATUS_OVERRUN);
+        else
+          register_read(slice_address(slice, SLICE_STATUS), data);
+        begin
+          @(request_raised);
+          staging_model.request_acts(slice, last_raise_cycle + delay, access == "clear");
+          past_credit_cycle[slice] = last_raise_cycle + delay + offset - 4;
+          past_credit_flits[slice] = 1;
+          if (past_credit_cycle[slice] <= cycle)
+            fail($sformatf("%s: the flit would have to be sent before the request", what));
+        end
+      join
+      acting = last_raise_cycle + delay;
+      wait_settled(slice);
+      check_sent(slice, what);
+      if (access == "clear") begin
+        slice_model[slice].overrun_cleared(acting, acting);
+        check_overrun(slice, case_bit("value", trial), $sformatf("STATUS after the %s", what));
+      end else begin
+        $display("NOTE %s: OVERRUN read %b", what, data[STATUS_OVERRUN]);
+        if (!slice_model[slice].overrun_readable(data[STATUS_OVERRUN], acting, acting))
+          fail($sformatf("%s: OVERRUN reads %b, which the model does not allow", what, data[STATUS_OVERRUN]));
+        compare_case(model_overrun(slice, acting, acting), case_bit("value", trial), what);
+        for (int later = 0; later < 2; later++)
+          check_overrun(slice, case_bit("later", trial), $sformatf("STATUS read %0d after the %s", later + 1, what));
+      end
+    end
+  endtask
+
+  // Writes of STATUS with OVERRUN set, each followed by a read
+  task automatic run_status_write(input int slice);
+    fill_staging(slice);
+    for (int trial = 0; trial < case_count("data"); trial++) begin
+      logic [31:0] data = case_data("data", trial);
+      if (model_overrun(slice, cycle, cycle) != 1) begin
+        past_credit_flits[slice] = 1;
+        wait_settled(slice);
+        check_sent(slice, "overrun before a write");
+        check_overrun(slice, 1, "STATUS after an overrun");
+      end
+      register_write(slice_address(slice, SLICE_STATUS), data);
+      if (data[STATUS_OVERRUN])
+        slice_model[slice].overrun_cleared(last_raise_cycle, last_ack_cycle);
+      check_overrun(slice, case_bit("value", trial), $sformatf("STATUS after writing %h", data));
+    end
+  endtask
+
+  // OVERRUN set, then a core reset, then traffic on a full set of credits
+  task automatic run_status_reset(input int slice);
+    fill_staging(slice);
+    past_credit_flits[slice] = 1;
+    wait_settled(slice);
+    check_sent(slice, "overrun before the reset");
+    check_overrun(slice, case_bit("value", 0), "STATUS before the core reset");
+    core_reset(16);
+    @(posedge cfg_clk);
+    check_overrun(slice, case_bit("value", 1), "STATUS in the first cfg_clk cycle after the core reset");
+    wait_running();
+    row_hold[slice]     = 0;
+    send_percent[slice] = 100;
+    wait_cycles(300);
+    send_percent[slice] = 0;
+    wait_settled(slice);
+    if (sender[slice].sent < 300 - 20)
+      fail($sformatf("link %0d sent %0d flits in 300 cycles after the core reset", slice, sender[slice].sent));
+    check_overrun(slice, case_bit("value", 1), "STATUS after traffic");
+  endtask
+
+  // The sweep must reach its meeting at one edge of the staging model
+  function automatic void check_cover(int slice, string meeting, int earlier);
+    int count;
+    if (meeting == "none")
+      return;
+    count = staging_model.meetings(slice, meeting);
+    if (count < 0) begin
+      fail($sformatf("unknown meeting %s", meeting));
+      return;
+    end
+    $display("NOTE the %s meeting came at %0d edges", meeting, count - earlier);
+    if (count == earlier)
+      fail($sformatf("the %s meeting never happened in any trial", meeting));
+  endfunction
+
+  task automatic run_case();
+    string mode;
+    int    slice;
+    int    earlier;
+    read_case();
+    if (error_count > errors_before_case)
+      return;
+    mode    = case_text("mode");
+    slice   = case_number("slice");
+    earlier = staging_model.meetings(slice, case_text("cover"));
+    $display("NOTE case %s, %s on slice %0d", case_file, mode, slice);
+    set_rows(8, 1);
+    set_traffic(0, 0, 1);
+    row_hold[slice] = 1;
+    timing_check    = 1;
+    wait_settled(slice);
+    case (mode)
+      "past_credits":     run_past_credits(slice);
+      "compliant":        run_compliant(slice);
+      "compliant_sweep":  run_compliant_sweep(slice);
+      "read_meeting":     run_read_meeting(slice);
+      "register_meeting": run_register_meeting(slice);
+      "status_write":     run_status_write(slice);
+      "status_reset":     run_status_reset(slice);
+      default:            fail($sformatf("unknown case mode %s", mode));
+    endcase
+    drain();
+    check_sequence_registers(slice);
+    check_rest_registers();
+    check_cover(slice, case_text("cover"), earlier);
+    final_checks();
+  endtask
+
+  // One case from +case=FILE, or every case of the list in +cases=FILE
+  // with a core reset before each but the first
+  task automatic run_overrun();
+    string list_file;
+    string files [$];
+    int    passed = 0;
+    if ($value$plusargs("cases=%s", list_file))
+      read_case_list(list_file, files);
+    else if ($value$plusargs("case=%s", case_file))
+      files.push_back(case_file);
+    if (files.size() == 0) begin
+      fail("the overrun test needs +case=FILE or +cases=LIST");
+      return;
+    end
+
+    foreach (files[index]) begin
+      if (index > 0) begin
+        core_reset(16);
+        wait_running();
+      end
+      errors_before_case = error_count;
+      case_file          = files[index];
+      run_case();
+      if (error_count == errors_before_case) begin
+        passed++;
+        $display("CASE %s pass", case_file);
+      end else
+        $display("CASE %s FAIL, error count %0d", case_file, error_count - errors_before_case);
+    end
+    errors_before_case = error_count;
+    $display("NOTE %0d of %0d cases passed", passed, files.size());
+  endtask
+
+  // =====================================================================
   // Random mixture run
   // =====================================================================
 
@@ -1882,6 +2463,7 @@
       "memory_test":  run_memory_test();
       "random":       run_random();
       "macro_faults": run_macro_faults();
+      "overrun":      run_overrun();
       "xprop": begin
         set_rows(8, 1);
         set_traffic(100, 10, 2);
