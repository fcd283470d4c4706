// =====================================================================
// wsi_reference.sv    Tupungato-WSI reference model and scoreboard
// =====================================================================

package wsi_reference;

  import wsi_pkg::*;

  typedef logic [FLIT_W-1:0]    flit_t;
  typedef logic [PAYLOAD_W-1:0] payload_t;

  // =====================================================================
  // Flit fields
  // =====================================================================

  localparam int TYPE_LSB     = 308;
  localparam int RESERVED_LSB = 312;

  localparam logic [31:0] ZERO_PAYLOAD_CRC = 32'h190A_55AD;

  function automatic logic [31:0] crc_field(flit_t flit);
    return flit[CRC_LSB +: 32];
  endfunction

  function automatic logic [SEQ_W-1:0] sequence_field(flit_t flit);
    return flit[SEQ_LSB +: SEQ_W];
  endfunction

  function automatic int stream_field(flit_t flit);
    return int'(flit[STREAM_LSB +: STREAM_W]);
  endfunction

  function automatic flit_t with_sequence(flit_t flit, logic [SEQ_W-1:0] value);
    flit_t result = flit;
    result[SEQ_LSB +: SEQ_W] = value;
    return result;
  endfunction

  // =====================================================================
  // CRC-32 (IEEE 802.3, reflected, as zlib)
  // =====================================================================

  class crc32_engine;
    static bit [31:0] table_entries [256];
    static bit        table_ready = 0;

    static function void build();
      for (int value = 0; value < 256; value++) begin
        bit [31:0] remainder = 32'(value);
        for (int step = 0; step < 8; step++)
          remainder = remainder[0] ? (remainder >> 1) ^ 32'hEDB8_8320 : remainder >> 1;
        table_entries[value] = remainder;
      end
      table_ready = 1;
    endfunction

    // Byte 0 is payload bits 7:0
    static function bit [31:0] compute(payload_t payload);
      bit [31:0] remainder = 32'hFFFF_FFFF;
      if (!table_ready)
        build();
      for (int index = 0; index < PAYLOAD_W / 8; index++)
        remainder = table_entries[(remainder[7:0] ^ payload[8*index +: 8])] ^ (remainder >> 8);
      return ~remainder;
    endfunction
  endclass

  function automatic bit crc_passes(flit_t flit);
    return crc_field(flit) === crc32_engine::compute(flit[PAYLOAD_W-1:0]);
  endfunction

  // =====================================================================
  // Register map
  // =====================================================================

  localparam int SPINE_TARGET      = 8;
  localparam int SLICE_DROP_COUNT  = 'h000;
  localparam int SLICE_STATUS      = 'h004;
  localparam int SLICE_SEQ         = 'h040;
  localparam int SPINE_GROUP_MAP   = 'h000;
  localparam int SPINE_BIST_STATUS = 'h004;
  localparam int SPINE_BIST_FAIL   = 'h020;
  localparam int SPINE_ROW_STATE   = 'h040;

  localparam logic [31:0] GROUP_MAP_RESET = 32'h00FA_C688;
  localparam int          STATUS_OVERRUN  = 17;

  typedef enum {
    REG_NONE,
    REG_DROP_COUNT,
    REG_STATUS,
    REG_SEQ,
    REG_GROUP_MAP,
    REG_BIST_STATUS,
    REG_BIST_FAIL,
    REG_ROW_STATE
  } register_kind_e;

  typedef struct {
    register_kind_e kind;
    int             target;
    int             index;
    logic [31:0]    readable;
    logic [31:0]    writable;
    logic [31:0]    reset_value;
  } register_t;

  function automatic logic [15:0] slice_address(int slice, int offset);
    return 16'((slice << 12) | offset);
  endfunction

  function automatic logic [15:0] spine_address(int offset);
    return 16'((SPINE_TARGET << 12) | offset);
  endfunction

  // Bits 1:0 of the address are ignored
  function automatic register_t decode(logic [15:0] address);
    register_t found;
    int offset = int'({address[11:2], 2'b00});
    found.kind        = REG_NONE;
    found.target      = int'(address[15:12]);
    found.index       = 0;
    found.readable    = '0;
    found.writable    = '0;
    found.reset_value = '0;
    if (found.target < SLICES) begin
      if (offset == SLICE_DROP_COUNT) begin
        found.kind     = REG_DROP_COUNT;
        found.readable = 32'hFFFF_FFFF;
        found.writable = 32'hFFFF_FFFF;
      end else if (offset == SLICE_STATUS) begin
        found.kind     = REG_STATUS;
        found.readable = 32'h0003_0FFF;
      end else if (offset >= SLICE_SEQ && offset < SLICE_SEQ + 4 * STREAMS) begin
        found.kind     = REG_SEQ;
        found.index    = (offset - SLICE_SEQ) / 4;
        found.readable = 32'h0000_FFFF;
        found.writable = 32'h0000_FFFF;
      end
    end else if (found.target == SPINE_TARGET) begin
      if (offset == SPINE_GROUP_MAP) begin
        found.kind        = REG_GROUP_MAP;
        found.readable    = 32'h00FF_FFFF;
        found.writable    = 32'h00FF_FFFF;
        found.reset_value = GROUP_MAP_RESET;
      end else if (offset == SPINE_BIST_STATUS) begin
        found.kind     = REG_BIST_STATUS;
        found.readable = 32'h0000_0007;
      end else if (offset >= SPINE_BIST_FAIL && offset < SPINE_BIST_FAIL + 4 * SLICES) begin
        found.kind     = REG_BIST_FAIL;
        found.index    = (offset - SPINE_BIST_FAIL) / 4;
        found.readable = 32'h0000_001F;
      end else if (offset >= SPINE_ROW_STATE && offset < SPINE_ROW_STATE + 4 * SLICES) begin
        found.kind     = REG_ROW_STATE;
        found.index    = (offset - SPINE_ROW_STATE) / 4;
        found.readable = 32'h0000_07FF;
      end
    end
    return found;
  endfunction

  function automatic int group_of(logic [23:0] map, int row);
    return int'(map[GROUP_W*row +: GROUP_W]);
  endfunction

  function automatic logic [31:0] saturating_add(logic [31:0] base, longint amount);
    longint sum = longint'(base) + amount;
    return sum > 64'hFFFF_FFFF ? 32'hFFFF_FFFF : 32'(sum);
  endfunction

  // =====================================================================
  // Link sender credits
  // =====================================================================

  // The sender holds LINK_CREDITS once the slice is ready, spends one a
  // flit and must never see more credits than flits it has sent. A flit
  // sent past the credits and discarded as an overrun is never credited,
  // so the sender keeps one credit fewer until the next core reset.
  class link_credit_model;
    int  credits;
    bit  active;
    longint sent;
    longint returned;
    longint discarded;

    function new();
      credits   = 0;
      active    = 0;
      sent      = 0;
      returned  = 0;
      discarded = 0;
    endfunction

    function void start();
      credits   = LINK_CREDITS;
      active    = 1;
      sent      = 0;
      returned  = 0;
      discarded = 0;
    endfunction

    function void stop();
      active  = 0;
      credits = 0;
    endfunction

    function bit can_send();
      return active && credits > 0;
    endfunction

    function string send();
      if (!active || credits == 0)
        return "flit sent without a link credit";
      credits--;
      sent++;
      return "";
    endfunction

    function void send_past_credits();
      credits--;
      sent++;
    endfunction

    function void flit_discarded();
      discarded++;
    endfunction

    function bit settled();
      return credits == LINK_CREDITS - discarded;
    endfunction

    function string credit();
      if (!active)
        return "link credit returned while the link is not ready";
      if (credits >= LINK_CREDITS)
        return $sformatf("link credit beyond the flits sent (%0d sent, %0d returned)", sent, returned + 1);
      if (credits >= LINK_CREDITS - discarded)
        return $sformatf("link credit for a discarded flit (%0d sent, %0d discarded, %0d returned)",
                         sent, discarded, returned + 1);
      credits++;
      returned++;
      return "";
    endfunction

    function string final_check();
      if (active && !settled())
        return $sformatf("%0d of %0d link credits not returned, %0d flits discarded", LINK_CREDITS - credits - discarded,
                         LINK_CREDITS - discarded, discarded);
      return "";
    endfunction
  endclass

  // =====================================================================
  // Slice scoreboard of checks, stamps, order and drops
  // =====================================================================

  // A flit sent past the link credits is decided by the staging model
  // at its drop decision edge, three edges after the west pins.
  typedef struct {
    flit_t  flit;
    longint sent;
    bit     accepted;
    bit     decided;
    bit     overrun;
  } link_record_t;

  class slice_reference;
    int              slice;
    link_record_t    pending [$];
    logic [SEQ_W-1:0] sequence_count [STREAMS];
    longint          stream_sent [STREAMS];

    // A SEQ[n] write in flight shows as one jump to the written value
    bit              jump_armed    [STREAMS];
    logic [SEQ_W-1:0] jump_value   [STREAMS];
    longint          jump_deadline [STREAMS];
    int              jumps_seen    [STREAMS];

    // DROP_COUNT is base plus the drops after the base was set
    logic [31:0]     drop_base;
    longint          drops_sent;
    longint          drops_before_base_low;
    longint          drops_before_base_high;
    longint          drop_cycles [$];

    longint          delivered;
    longint          accepted_sent;
    int              worst_latency;

    // OVERRUN: decision edges since reset and the last clear's edges
    longint          overrun_edges [$];
    longint          clear_low;
    longint          clear_high;

    function new(int index);
      slice = index;
      reset();
    endfunction

    function void reset();
      pending.delete();
      drop_cycles.delete();
      for (int stream = 0; stream < STREAMS; stream++) begin
        sequence_count[stream] = '0;
        stream_sent[stream]    = 0;
        jump_armed[stream]     = 0;
        jump_value[stream]     = '0;
        jump_deadline[stream]  = -1;
        jumps_seen[stream]     = 0;
      end
      drop_base              = '0;
      drops_sent             = 0;
      drops_before_base_low  = 0;
      drops_before_base_high = 0;
      delivered              = 0;
      accepted_sent          = 0;
      worst_latency          = 0;
      overrun_edges.delete();
      clear_low              = -1;
      clear_high             = -1;
    endfunction

    function void account(inout link_record_t record);
      record.decided = 1;
      if (record.overrun)
        record.accepted = 0;
      else if (crc_passes(record.flit)) begin
        record.accepted = 1;
        accepted_sent++;
      end else begin
        record.accepted = 0;
        drops_sent++;
        drop_cycles.push_back(record.sent);
      end
    endfunction

    // Link side
    function void link_flit(flit_t flit, longint cycle, bit past_credits);
      link_record_t record;
      record.flit     = flit;
      record.sent     = cycle;
      record.accepted = 0;
      record.decided  = 0;
      record.overrun  = 0;
      stream_sent[stream_field(flit)]++;
      if (!past_credits)
        account(record);
      pending.push_back(record);
    endfunction

    // Decision of a flit sent past the credits, an empty string when found
    function string decide(longint sent, bit overrun, longint decision_cycle);
      for (int index = pending.size() - 1; index >= 0; index--)
        if (pending[index].sent == sent && !pending[index].decided) begin
          link_record_t record = pending[index];
          record.overrun = overrun;
          account(record);
          pending[index] = record;
          if (overrun)
            overrun_edges.push_back(decision_cycle);
          return "";
        end
      return $sformatf("no undecided flit sent in cycle %0d", sent);
    endfunction

    // A dropped flit advances its stream without leaving the tile, and
    // an overrun leaves no trace but OVERRUN
    function void retire_drops();
      while (pending.size() > 0 && pending[0].decided && !pending[0].accepted) begin
        int stream = stream_field(pending[0].flit);
        if (!pending[0].overrun)
          sequence_count[stream]++;
        void'(pending.pop_front());
      end
    endfunction

    function longint oldest_waiting_sent();
      retire_drops();
      return pending.size() > 0 ? pending[0].sent : -1;
    endfunction

    function bit has_accepted_pending();
      retire_drops();
      return pending.size() > 0;
    endfunction

    // Row side, an empty string on a match
    function string row_flit(flit_t flit, longint cycle, output int latency);
      link_record_t record;
      int stream;
      logic [SEQ_W-1:0] carried;
      logic [SEQ_W-1:0] expected;
      latency = 0;
      retire_drops();
      if (pending.size() == 0)
        return "row flit with no accepted flit outstanding on its link";
      record  = pending.pop_front();
      stream  = stream_field(record.flit);
      carried = sequence_field(flit);
      expected = sequence_count[stream];
      if (with_sequence(flit, '0) !== with_sequence(record.flit, '0))
        return $sformatf("row flit differs from the next accepted link flit (sent in cycle %0d): got %h, expected %h",
                         record.sent, flit, with_sequence(record.flit, expected));
      if (jump_armed[stream] && carried === jump_value[stream] && carried !== expected) begin
        jump_armed[stream] = 0;
        jumps_seen[stream]++;
        expected = carried;
      end else if (jump_armed[stream] && jump_deadline[stream] >= 0 && record.sent >= jump_deadline[stream])
        return $sformatf("stream %0d flit sent in cycle %0d carries %h, after the SEQ write of %h was acknowledged",
                         stream, record.sent, carried, jump_value[stream]);
      if (carried !== expected)
        return $sformatf("stream %0d flit sent in cycle %0d carries sequence %h, expected %h",
                         stream, record.sent, carried, expected);
      sequence_count[stream] = expected + 1'b1;
      latency = int'(cycle - record.sent);
      if (latency > worst_latency)
        worst_latency = latency;
      delivered++;
      return "";
    endfunction

    // SEQ[n] write armed at the request and bounded by its acknowledge
    function void seq_write_requested(int stream, logic [SEQ_W-1:0] value);
      jump_armed[stream]    = 1;
      jump_value[stream]    = value;
      jump_deadline[stream] = -1;
    endfunction

    function void seq_write_acknowledged(int stream, longint cycle);
      if (jump_armed[stream])
        jump_deadline[stream] = cycle;
    endfunction

    // SEQ[n] written with no traffic on the stream
    function void seq_write_quiet(int stream, logic [SEQ_W-1:0] value);
      retire_drops();
      sequence_count[stream] = value;
      jump_armed[stream]     = 0;
    endfunction

    function longint drops_up_to(longint cycle);
      longint count = 0;
      foreach (drop_cycles[index])
        if (drop_cycles[index] <= cycle)
          count++;
      return count;
    endfunction

    // The drops that a DROP_COUNT write discards lie between two bounds
    function void drop_count_written(logic [31:0] value, longint low_cycle, longint high_cycle);
      drop_base              = value;
      drops_before_base_low  = drops_up_to(low_cycle);
      drops_before_base_high = drops_up_to(high_cycle);
    endfunction

    function logic [31:0] drop_count_low();
      return saturating_add(drop_base, drops_sent - drops_before_base_high);
    endfunction

    function logic [31:0] drop_count_high();
      return saturating_add(drop_base, drops_sent - drops_before_base_low);
    endfunction

    // Quiet SEQ value of a stream, all drops retired
    function logic [SEQ_W-1:0] sequence_now(int stream);
      retire_drops();
      return sequence_count[stream];
    endfunction

    // Accepted flits of one stream still inside the tile
    function int stream_pending(int stream);
      int count = 0;
      foreach (pending[index])
        if (stream_field(pending[index].flit) == stream)
          count++;
      return count;
    endfunction

    // A STATUS write with bit 17 high, acting at an edge between the two
    function void overrun_cleared(longint low_edge, longint high_edge);
      clear_low  = low_edge;
      clear_high = high_edge;
    endfunction

    function bit overrun_between(longint first, longint last);
      foreach (overrun_edges[index])
        if (overrun_edges[index] >= first && overrun_edges[index] <= last)
          return 1;
      return 0;
    endfunction

    // Whether bit 17 of a STATUS read sampled at an edge between the two
    // may hold the value. A read and an overrun at one edge may return
    // either value, and an overrun at the edge of a clear survives it.
    function bit overrun_readable(bit value, longint low_edge, longint high_edge);
      if (value)
        return overrun_between(clear_low, high_edge);
      return !overrun_between(clear_high, low_edge - 1);
    endfunction

    function int overruns();
      return overrun_edges.size();
    endfunction

    function string final_check();
      retire_drops();
      foreach (jump_armed[stream])
        if (jump_armed[stream])
          return $sformatf("the SEQ[%0d] write of %h never appeared in the stream", stream, jump_value[stream]);
      if (pending.size() > 0)
        return $sformatf("%0d accepted flits never left row %0d, the first sent in cycle %0d",
                         pending.size(), slice, pending[0].sent);
      return "";
    endfunction
  endclass

  // =====================================================================
  // Spine row credits and group release
  // =====================================================================

  // Cycle numbers are those of the bench's sampling edges. A row_credit
  // pulse sampled at cycle c can release a flit seen on the east pins at
  // c + 4, and a flit sampled on the west pins at s is announced in time
  // for a release seen at s + 9.
  localparam int CREDIT_TO_ROW = 4;
  localparam int WEST_TO_EAST  = 9;

  class release_reference;
    logic [23:0] group_map;
    logic [23:0] next_map;
    bit          map_changing;
    longint      usable     [SLICES];
    longint      delivered  [SLICES];
    bit          credit_line[SLICES][$];

    function new();
      reset();
    endfunction

    function void reset();
      group_map    = GROUP_MAP_RESET[23:0];
      next_map     = GROUP_MAP_RESET[23:0];
      map_changing = 0;
      for (int row = 0; row < SLICES; row++) begin
        usable[row]    = 0;
        delivered[row] = 0;
        credit_line[row].delete();
      end
    endfunction

    // Credits that the spine holds for a row in the given cycle's decision
    function longint credit(int row);
      return usable[row] - delivered[row];
    endfunction

    // Credits granted and not yet used, as ROW_STATE reports them at rest
    function longint outstanding(int row);
      longint total = usable[row];
      for (int index = 0; index < credit_line[row].size(); index++)
        total += credit_line[row][index];
      return total - delivered[row];
    endfunction

    function void map_write_requested(logic [23:0] value);
      next_map     = value;
      map_changing = 1;
    endfunction

    function void map_write_settled();
      group_map    = next_map;
      map_changing = 0;
    endfunction

    // One cycle of decisions. A waiting row has an accepted flit old
    // enough to have been announced.
    function void step(logic [SLICES-1:0] pulses, logic [SLICES-1:0] delivering, logic [SLICES-1:0] waiting,
                       ref string faults [$]);
      for (int row = 0; row < SLICES; row++)
        if (delivering[row] && credit(row) < 1)
          faults.push_back($sformatf("row %0d delivered a flit with no row credit", row));

      if (!map_changing) begin
        for (int group = 0; group < GROUPS; group++) begin
          bit members_present = 0;
          bit all_credit      = 1;
          for (int row = 0; row < SLICES; row++)
            if (group_of(group_map, row) == group) begin
              members_present = 1;
              if (credit(row) < 1)
                all_credit = 0;
            end
          if (!members_present)
            continue;
          for (int row = 0; row < SLICES; row++) begin
            if (group_of(group_map, row) != group)
              continue;
            if (delivering[row] && !all_credit)
              faults.push_back($sformatf("row %0d delivered while a row of group %0d had no credit", row, group));
            if (all_credit && waiting[row] && !delivering[row])
              faults.push_back($sformatf("row %0d held a waiting flit while every row of group %0d had credit", row, group));
          end
        end
      end

      for (int row = 0; row < SLICES; row++) begin
        if (delivering[row])
          delivered[row]++;
        credit_line[row].push_back(pulses[row]);
        if (credit_line[row].size() >= CREDIT_TO_ROW)
          usable[row] += credit_line[row].pop_front();
      end
    endfunction
  endclass

  // =====================================================================
  // Staging occupancy and read timing
  // =====================================================================

  // Edge by edge from the slice stages: decision at edge 4, macro write
  // at edge 5, and a read sampled while the occupancy is above zero and
  // O - P + 1 <= EB_DEPTH. The release register of a row loads at the
  // edge after a cycle in which its whole group has a credit and it has
  // an announced flit, counting the pulses of that cycle. step() runs at
  // the bench's sampling edge N on the pin values that the tile samples
  // there, and the state between calls is that of cycle N. The tile's row
  // flits and STATUS reads are held to this model edge by edge, so an
  // overrun that meets a read or a register request here meets it in the
  // tile as well.
  typedef struct {
    bit     valid;
    bit     past_credits;
    bit     crc_ok;
    longint sent;
  } stage_t;

  typedef struct {
    bit     valid;
    bit     past_credits;
    bit     full;
    bit     overrun;
    longint sent;
  } decision_t;

  localparam int DECISION_EDGE  = 3;     // edges from the west pins to the drop decision
  localparam int RELEASE_TO_ROW = 3;     // edges from the release register to row_valid seen
  localparam int LOG_EDGES      = 1024;

  class staging_timing;
    int     occupancy   [SLICES];
    int     outstanding [SLICES];
    bit     write_held  [SLICES];
    bit     releasing   [SLICES];
    bit     announcing  [SLICES];
    bit     crediting   [SLICES];
    int     row_credits [SLICES];
    int     announced   [SLICES];
    stage_t stages      [SLICES][DECISION_EDGE];
    longint arrivals    [SLICES][$];
    longint occupancy_edge [SLICES][$];
    int     occupancy_log  [SLICES][$];

    // STATUS request expected to act at one edge
    longint request_edge  [SLICES];
    bit     request_clear [SLICES];

    // Overrun meetings, kept over core resets
    int     read_meetings   [SLICES];
    int     crc_meetings    [SLICES];
    int     clear_meetings  [SLICES];
    int     status_meetings [SLICES];

    function new();
      for (int slice = 0; slice < SLICES; slice++) begin
        read_meetings[slice]   = 0;
        crc_meetings[slice]    = 0;
        clear_meetings[slice]  = 0;
        status_meetings[slice] = 0;
      end
      reset();
    endfunction

    function void reset();
      for (int slice = 0; slice < SLICES; slice++) begin
        occupancy[slice]   = 0;
        outstanding[slice] = 0;
        write_held[slice]  = 0;
        releasing[slice]   = 0;
        announcing[slice]  = 0;
        crediting[slice]   = 0;
        row_credits[slice] = 0;
        announced[slice]   = 0;
        request_edge[slice]  = -1;
        request_clear[slice] = 0;
        for (int stage = 0; stage < DECISION_EDGE; stage++)
          stages[slice][stage] = '{default: 0};
        arrivals[slice].delete();
        occupancy_edge[slice].delete();
        occupancy_log[slice].delete();
      end
    endfunction

    function void step(longint cycle, logic [SLICES-1:0] link_valid, logic [SLICES-1:0] crc_ok,
                       logic [SLICES-1:0] past_credits, logic [SLICES-1:0] credit_pins, logic [23:0] group_map,
                       output decision_t decisions [SLICES]);
      bit read       [SLICES];
      bit accept     [SLICES];
      bit release_on [SLICES];
      bit group_ready[GROUPS];

      // Drop decision and read rule, from the state of the cycle before
      for (int slice = 0; slice < SLICES; slice++) begin
        stage_t deciding = stages[slice][DECISION_EDGE-1];
        decisions[slice].valid        = deciding.valid;
        decisions[slice].past_credits = deciding.past_credits;
        decisions[slice].sent         = deciding.sent;
        decisions[slice].full         = occupancy[slice] >= STAGE_DEPTH ||
                                        (occupancy[slice] == STAGE_DEPTH - 1 && write_held[slice]);
        decisions[slice].overrun      = deciding.valid && deciding.past_credits && decisions[slice].full;
        accept[slice] = deciding.valid && !decisions[slice].overrun && deciding.crc_ok;
        read[slice]   = occupancy[slice] > 0 && outstanding[slice] - int'(releasing[slice]) + 1 <= EB_DEPTH_PLANNED;

        // Meetings at this edge
        if (decisions[slice].overrun) begin
          if (read[slice])
            read_meetings[slice]++;
          if (!deciding.crc_ok)
            crc_meetings[slice]++;
          if (request_edge[slice] == cycle && request_clear[slice])
            clear_meetings[slice]++;
          if (request_edge[slice] == cycle && !request_clear[slice])
            status_meetings[slice]++;
        end
      end

      // Group release decided in the cycle before
      for (int group = 0; group < GROUPS; group++)
        group_ready[group] = 1;
      for (int row = 0; row < SLICES; row++)
        if (row_credits[row] + int'(crediting[row]) < 1)
          group_ready[group_of(group_map, row)] = 0;
      for (int row = 0; row < SLICES; row++)
        release_on[row] = group_ready[group_of(group_map, row)] && announced[row] + int'(announcing[row]) >= 1;

      // State of cycle N
      for (int slice = 0; slice < SLICES; slice++) begin
        occupancy[slice]   += int'(write_held[slice]) - int'(read[slice]);
        outstanding[slice] += int'(read[slice]) - int'(releasing[slice]);
        write_held[slice]   = accept[slice];
        row_credits[slice] += int'(crediting[slice]) - int'(release_on[slice]);
        announced[slice]   += int'(announcing[slice]) - int'(release_on[slice]);
        releasing[slice]    = release_on[slice];
        announcing[slice]   = read[slice];
        crediting[slice]    = credit_pins[slice];
        if (release_on[slice])
          arrivals[slice].push_back(cycle + RELEASE_TO_ROW);
        for (int stage = DECISION_EDGE - 1; stage > 0; stage--)
          stages[slice][stage] = stages[slice][stage-1];
        stages[slice][0].valid        = link_valid[slice];
        stages[slice][0].past_credits = past_credits[slice];
        stages[slice][0].crc_ok       = crc_ok[slice];
        stages[slice][0].sent         = cycle;
        occupancy_edge[slice].push_back(cycle);
        occupancy_log[slice].push_back(occupancy[slice]);
        if (occupancy_log[slice].size() > LOG_EDGES) begin
          void'(occupancy_edge[slice].pop_front());
          void'(occupancy_log[slice].pop_front());
        end
      end
    endfunction

    // A STATUS read, or a write with bit 17 high, acting at the edge
    function void request_acts(int slice, longint acting, bit clear);
      request_edge[slice]  = acting;
      request_clear[slice] = clear;
    endfunction

    function int meetings(int slice, string meeting);
      case (meeting)
        "read":   return read_meetings[slice];
        "crc":    return crc_meetings[slice];
        "clear":  return clear_meetings[slice];
        "status": return status_meetings[slice];
        default:  return -1;
      endcase
    endfunction

    // Row flit expected at this sampling cycle, an empty string when the
    // row agrees
    function string row_check(int row, bit row_valid, longint cycle);
      bit expected;
      if (arrivals[row].size() > 0 && arrivals[row][0] < cycle)
        return $sformatf("the staging model's row flit of cycle %0d was never checked", arrivals[row].pop_front());
      expected = arrivals[row].size() > 0 && arrivals[row][0] == cycle;
      if (expected)
        void'(arrivals[row].pop_front());
      if (row_valid && !expected)
        return $sformatf("row flit at cycle %0d, the staging model expected %s", cycle,
                         arrivals[row].size() > 0 ? $sformatf("the next at cycle %0d", arrivals[row][0]) : "none");
      if (!row_valid && expected)
        return $sformatf("no row flit at cycle %0d, where the staging model expected one", cycle);
      return "";
    endfunction

    // Edge whose read returned this occupancy, or -1 when the value was
    // held over more than one cycle or not seen
    function longint read_edge(int slice, int value);
      longint found = -1;
      for (int index = 0; index < occupancy_log[slice].size(); index++)
        if (occupancy_log[slice][index] == value) begin
          if (found >= 0)
            return -1;
          found = occupancy_edge[slice][index] + 1;
        end
      return found;
    endfunction
  endclass

endpackage
