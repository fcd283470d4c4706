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
        found.readable = 32'h0001_0FFF;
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
  // flit and must never see more credits than flits it has sent.
  class link_credit_model;
    int  credits;
    bit  active;
    longint sent;
    longint returned;

    function new();
      credits  = 0;
      active   = 0;
      sent     = 0;
      returned = 0;
    endfunction

    function void start();
      credits  = LINK_CREDITS;
      active   = 1;
      sent     = 0;
      returned = 0;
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

    function string credit();
      if (!active)
        return "link credit returned while the link is not ready";
      if (credits >= LINK_CREDITS)
        return $sformatf("link credit beyond the flits sent (%0d sent, %0d returned)", sent, returned + 1);
      credits++;
      returned++;
      return "";
    endfunction

    function string final_check();
      if (active && credits != LINK_CREDITS)
        return $sformatf("%0d of %0d link credits not returned", LINK_CREDITS - credits, LINK_CREDITS);
      return "";
    endfunction
  endclass

  // =====================================================================
  // Slice scoreboard of checks, stamps, order and drops
  // =====================================================================

  typedef struct {
    flit_t  flit;
    longint sent;
    bit     accepted;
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
    endfunction

    // Link side
    function void link_flit(flit_t flit, longint cycle);
      link_record_t record;
      record.flit     = flit;
      record.sent     = cycle;
      record.accepted = crc_passes(flit);
      pending.push_back(record);
      stream_sent[stream_field(flit)]++;
      if (record.accepted)
        accepted_sent++;
      else begin
        drops_sent++;
        drop_cycles.push_back(cycle);
      end
    endfunction

    // A dropped flit advances its stream without leaving the tile
    function void retire_drops();
      while (pending.size() > 0 && !pending[0].accepted) begin
        int stream = stream_field(pending[0].flit);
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

endpackage
