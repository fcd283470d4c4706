// =====================================================================
// tb_tile.sv          Tupungato-WSI self-checking tile testbench
// =====================================================================

module tb_tile;

  import wsi_pkg::*;
  import wsi_reference::*;

  // =====================================================================
  // Tile ports
  // =====================================================================

  logic                     core_clk;
  logic                     core_rst_n;
  logic                     cfg_clk;
  logic                     cfg_rst_n;
  logic [SLICES*FLIT_W-1:0] link_flit;
  logic [SLICES-1:0]        link_valid;
  logic [SLICES-1:0]        link_credit;
  logic [SLICES-1:0]        link_ready;
  logic [SLICES*FLIT_W-1:0] row_flit;
  logic [SLICES-1:0]        row_valid;
  logic [SLICES-1:0]        row_credit;
  logic [SLICES-1:0]        row_ready;
  logic                     reg_req;
  logic                     reg_write;
  logic [15:0]              reg_addr;
  logic [31:0]              reg_wdata;
  logic                     reg_ack;
  logic [31:0]              reg_rdata;
  logic                     bist_mode;
  logic                     bist_start;
  logic                     bist_done;
  logic                     bist_fail;
  logic                     scan_enable;
  logic                     scan_mode;
  logic [TILE_CHAINS-1:0]   scan_in;
  logic [TILE_CHAINS-1:0]   scan_out;

  wsi_tile dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .cfg_clk     (cfg_clk),
    .cfg_rst_n   (cfg_rst_n),
    .link_flit   (link_flit),
    .link_valid  (link_valid),
    .link_credit (link_credit),
    .link_ready  (link_ready),
    .row_flit    (row_flit),
    .row_valid   (row_valid),
    .row_credit  (row_credit),
    .row_ready   (row_ready),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .bist_mode   (bist_mode),
    .bist_start  (bist_start),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail),
    .scan_enable (scan_enable),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // =====================================================================
  // Run settings
  // =====================================================================

  localparam real CFG_PERIOD_NS  = 10.0;
  localparam int  RESET_ACTS     = 3;    // sampling edges from core_rst_n sampled low to quiet outputs
  localparam int  READY_RISE     = 7;    // sampling edges from core_rst_n sampled high to ready seen
  localparam int  ACK_CFG_CYCLES = 9;    // sampling edges from reg_req sampled to reg_ack seen
  localparam int  BIST_LIMIT     = 3000;
  localparam int  MARCH_READS    = 5 * 128;  // March C- elements M1 to M5, 128 words
  localparam int  MARCH_WRITES   = 5 * 128;  // March C- elements M0 to M4, 128 words
  localparam int  LOG_LIMIT      = 30;

  real    core_period_ns;
  real    cfg_phase_ns;
  string  test_name;
  int     seed;
  bit     clocks_running;

  initial begin
    core_period_ns = 1.0;
    test_name      = "workload";
    seed           = 1;
    clocks_running = 0;
  end

  // =====================================================================
  // Pseudo-random numbers
  // =====================================================================

  bit [63:0] random_state;

  function automatic bit [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32] ^ random_state[31:0];
  endfunction

  function automatic int random_below(int bound);
    return bound <= 1 ? 0 : int'(random32() % 32'(bound));
  endfunction

  function automatic bit random_percent(int percent);
    return random_below(100) < percent;
  endfunction

  // =====================================================================
  // Clocks
  // =====================================================================

  initial begin
    core_clk = 1'b0;
    wait (clocks_running);
    forever begin
      #(core_period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    cfg_clk = 1'b0;
    wait (clocks_running);
    #(cfg_phase_ns);
    forever begin
      #(CFG_PERIOD_NS / 2.0);
      cfg_clk = ~cfg_clk;
    end
  end

  // =====================================================================
  // Errors and verdict
  // =====================================================================

  int     error_count;
  int     errors_before_case;
  longint cycle;

  initial begin
    error_count        = 0;
    errors_before_case = 0;
  end

  function automatic void fail(string message);
    error_count++;
    if (error_count - errors_before_case <= LOG_LIMIT)
      $display("ERROR cycle %0d (%0t): %s", cycle, $time, message);
  endfunction

  function automatic void note(string message);
    $display("NOTE %s", message);
  endfunction

  // =====================================================================
  // Models and stimulus state
  // =====================================================================

  slice_reference   slice_model  [SLICES];
  link_credit_model sender       [SLICES];
  release_reference spine_model;
  staging_timing    staging_model;

  typedef enum {IN_RESET, WAIT_READY, RUNNING} core_state_e;

  core_state_e core_state;
  int          ready_delay;
  longint      reset_fall_cycle;
  longint      release_cycle;
  int          core_reset_count;
  bit          memory_mode;
  bit          reset_acted;

  // Link traffic settings, one a slice
  int  send_percent   [SLICES];
  int  drop_percent   [SLICES];
  int  drop_burst     [SLICES];
  int  burst_left     [SLICES];
  int  fixed_stream   [SLICES];
  int  leader         [SLICES];
  int  leader_delay   [SLICES];
  int  payload_kind   [SLICES];
  bit  send_on_ready  [SLICES];
  bit  link_started   [SLICES];
  bit [63:0] send_history [SLICES];
  bit [63:0] drop_history [SLICES];

  // Sending past the credits and holding credits back, one a slice
  int     past_credit_flits [SLICES];
  int     past_credit_wait  [SLICES];
  longint past_credit_cycle [SLICES];
  bit     past_credit_bad   [SLICES];
  int     credit_reserve    [SLICES];
  longint reserve_until     [SLICES];
  longint send_limit        [SLICES];

  // Row settings, one a row
  int     row_space      [SLICES];
  int     row_turnaround [SLICES];
  bit     row_hold       [SLICES];
  bit     row_started    [SLICES];
  int     row_free       [SLICES];
  int     row_space_used [SLICES];
  longint row_returns    [SLICES][$];
  int     row_grants     [SLICES];
  longint row_grant_cycle[SLICES];

  // Flits and row credits offered on every link and row whose ready
  // output has not been seen high, in core reset and in memory test mode
  bit offer_while_not_ready;

  // Observation
  bit        measuring;
  longint    measure_from;
  longint    measure_to;
  longint    delivery_log [SLICES][$];
  int        measured_latency;
  bit        pair_check;
  int        pair_first;
  int        pair_second;
  longint    row_deliveries [SLICES];
  longint    last_delivery  [SLICES];
  longint    sender_empty_since [SLICES];
  bit        timing_check;

  logic [SLICES-1:0]        link_past_credits;
  logic [SLICES-1:0]        next_link_valid;
  logic [SLICES-1:0]        next_link_past_credits;
  logic [SLICES*FLIT_W-1:0] next_link_flit;
  logic [SLICES-1:0]        next_row_credit;

  initial begin
    for (int index = 0; index < SLICES; index++) begin
      slice_model[index] = new(index);
      sender[index]      = new();
      send_percent[index]   = 0;
      drop_percent[index]   = 0;
      drop_burst[index]     = 1;
      burst_left[index]     = 0;
      fixed_stream[index]   = -1;
      leader[index]         = -1;
      leader_delay[index]   = 0;
      payload_kind[index]   = 0;
      send_on_ready[index]  = 0;
      link_started[index]   = 0;
      send_history[index]   = '0;
      drop_history[index]   = '0;
      row_space[index]      = 8;
      row_turnaround[index] = 1;
      row_hold[index]       = 0;
      row_started[index]    = 0;
      row_free[index]       = 0;
      row_space_used[index] = 0;
      row_deliveries[index] = 0;
      last_delivery[index]  = -1;
      sender_empty_since[index] = -1;
      row_grant_cycle[index] = 0;
    end
    clear_overrun_knobs();
    spine_model           = new();
    staging_model         = new();
    timing_check          = 0;
    link_past_credits     = '0;
    core_state            = IN_RESET;
    ready_delay           = 0;
    reset_fall_cycle      = 0;
    release_cycle         = 0;
    core_reset_count      = 0;
    memory_mode           = 0;
    reset_acted           = 0;
    offer_while_not_ready = 0;
    measuring             = 0;
    measure_from          = 0;
    measure_to            = 0;
    measured_latency      = 0;
    pair_check            = 0;
    pair_first            = 0;
    pair_second           = 1;
    cycle                 = 0;
  end

  // =====================================================================
  // Flit generation
  // =====================================================================

  function automatic flit_t make_flit(int slice, bit bad);
    flit_t flit;
    int    stream;
    for (int word = 0; word < FLIT_W / 32; word++)
      flit[32*word +: 32] = random32();
    if (payload_kind[slice] == 1)
      flit[PAYLOAD_W-1:0] = '0;
    stream = fixed_stream[slice] >= 0 ? fixed_stream[slice] : random_below(STREAMS);
    flit[STREAM_LSB +: STREAM_W] = STREAM_W'(stream);
    flit[CRC_LSB +: 32] = crc32_engine::compute(flit[PAYLOAD_W-1:0]);
    if (bad) begin
      int position = random_below(PAYLOAD_W + 32);
      flit[position] = ~flit[position];
    end
    return flit;
  endfunction

  function automatic void clear_overrun_knobs();
    for (int slice = 0; slice < SLICES; slice++) begin
      past_credit_flits[slice] = 0;
      past_credit_wait[slice]  = 0;
      past_credit_cycle[slice] = -1;
      past_credit_bad[slice]   = 0;
      credit_reserve[slice]    = 0;
      reserve_until[slice]     = 0;
      send_limit[slice]        = -1;
      row_grants[slice]        = 0;
    end
  endfunction

  function automatic bit choose_drop(int slice);
    if (burst_left[slice] > 0) begin
      burst_left[slice]--;
      return 1;
    end
    if (random_percent(drop_percent[slice])) begin
      burst_left[slice] = random_below(drop_burst[slice]);
      return 1;
    end
    return 0;
  endfunction

  // =====================================================================
  // Core clock monitor and driver
  // =====================================================================

  function automatic void reset_models();
    for (int index = 0; index < SLICES; index++) begin
      slice_model[index].reset();
      sender[index].stop();
      link_started[index]   = 0;
      row_started[index]    = 0;
      row_free[index]       = 0;
      row_space_used[index] = 0;
      row_returns[index].delete();
      burst_left[index]     = 0;
      send_history[index]   = '0;
      drop_history[index]   = '0;
      sender_empty_since[index] = -1;
    end
    spine_model.reset();
    staging_model.reset();
  endfunction

  function automatic void check_quiet_outputs();
    logic [4*SLICES+1:0] controls;
    controls = {link_credit, link_ready, row_valid, row_ready, bist_done, bist_fail};
    if ($isunknown(controls))
      fail($sformatf("control outputs unknown during core reset: %b", controls));
    else if (controls != '0)
      fail($sformatf("control outputs not low during core reset: credit %b ready %b row_valid %b row_ready %b done %b fail %b",
                     link_credit, link_ready, row_valid, row_ready, bist_done, bist_fail));
  endfunction

  function automatic void check_known_outputs();
    logic [4*SLICES+1:0] controls;
    controls = {link_credit, link_ready, row_valid, row_ready, bist_done, bist_fail};
    if ($isunknown(controls))
      fail($sformatf("control outputs unknown: %b", controls));
  endfunction

  // Row stimulus: a row grants free buffer slots, and a slot frees
  // row_turnaround cycles after the flit that used it is seen.
  function automatic logic [SLICES-1:0] drive_rows();
    logic [SLICES-1:0] next_row_credit;
    for (int row = 0; row < SLICES; row++) begin
      next_row_credit[row] = 1'b0;
      if (offer_while_not_ready && !row_started[row]) begin
        next_row_credit[row] = random32() % 2;
        continue;
      end
      if (!row_started[row])
        continue;
      if (row_space[row] != row_space_used[row]) begin
        row_free[row] += row_space[row] - row_space_used[row];
        row_space_used[row] = row_space[row];
      end
      while (row_returns[row].size() > 0 && row_returns[row][0] <= cycle + 1) begin
        void'(row_returns[row].pop_front());
        row_free[row]++;
      end
      if (row_hold[row] && row_grants[row] > 0 && cycle >= row_grant_cycle[row]) begin
        row_grants[row]--;
        next_row_credit[row] = 1'b1;
      end else if (!row_hold[row] && row_free[row] > 0) begin
        row_free[row]--;
        next_row_credit[row] = 1'b1;
      end
    end
    return next_row_credit;
  endfunction

  // A link of an overrun case sends past its credits, a set number of
  // cycles after they ran out or in one chosen cycle
  function automatic void send_past_credits(int slice, inout logic [SLICES-1:0] next_link_valid,
                                            inout logic [SLICES-1:0] next_link_past_credits,
                                            inout logic [SLICES*FLIT_W-1:0] next_link_flit);
    if (past_credit_flits[slice] == 0)
      return;
    if (past_credit_cycle[slice] >= 0 && cycle != past_credit_cycle[slice])
      return;
    if (past_credit_cycle[slice] < 0 && past_credit_wait[slice] > 0) begin
      past_credit_wait[slice]--;
      return;
    end
    past_credit_flits[slice]--;
    sender[slice].send_past_credits();
    next_link_valid[slice]        = 1'b1;
    next_link_past_credits[slice] = 1'b1;
    next_link_flit[slice*FLIT_W +: FLIT_W] = make_flit(slice, past_credit_bad[slice]);
  endfunction

  function automatic bit holding_credits(int slice);
    if (cycle < reserve_until[slice] && sender[slice].credits <= credit_reserve[slice])
      return 1;
    return send_limit[slice] >= 0 && sender[slice].sent >= send_limit[slice];
  endfunction

  function automatic void drive_links(output logic [SLICES-1:0] next_link_valid,
                                      output logic [SLICES-1:0] next_link_past_credits,
                                      inout logic [SLICES*FLIT_W-1:0] next_link_flit);

    // Leaders first
    next_link_past_credits = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      bit send = 0;
      bit bad  = 0;
      next_link_valid[slice] = 1'b0;
      if (offer_while_not_ready && !link_started[slice]) begin
        if (random32() % 2) begin
          bad = random_percent(drop_percent[slice]);
          next_link_valid[slice] = 1'b1;
          next_link_flit[slice*FLIT_W +: FLIT_W] = make_flit(slice, bad);
        end
        continue;
      end
      if (leader[slice] >= 0 || !link_started[slice])
        continue;
      if (!sender[slice].can_send()) begin
        send_past_credits(slice, next_link_valid, next_link_past_credits, next_link_flit);
        continue;
      end
      if (holding_credits(slice))
        continue;
      if (send_on_ready[slice] && sender[slice].sent == 0)
        send = 1;
      else begin
        send = random_percent(send_percent[slice]);
        bad  = send && choose_drop(slice);
      end
      if (send) begin
        void'(sender[slice].send());
        next_link_valid[slice] = 1'b1;
        next_link_flit[slice*FLIT_W +: FLIT_W] = make_flit(slice, bad);
      end
    end

    // History bit d is the send of d cycles before the next cycle
    for (int slice = 0; slice < SLICES; slice++) begin
      send_history[slice] = {send_history[slice][62:0], next_link_valid[slice]};
      drop_history[slice] = {drop_history[slice][62:0],
                             next_link_valid[slice] && !crc_passes(next_link_flit[slice*FLIT_W +: FLIT_W])};
    end

    // Followers repeat their leader's pattern leader_delay cycles later
    for (int slice = 0; slice < SLICES; slice++) begin
      if (leader[slice] < 0 || !link_started[slice] || !sender[slice].can_send())
        continue;
      if (send_history[leader[slice]][leader_delay[slice]]) begin
        bit bad = drop_history[leader[slice]][leader_delay[slice]];
        void'(sender[slice].send());
        next_link_valid[slice] = 1'b1;
        next_link_flit[slice*FLIT_W +: FLIT_W] = make_flit(slice, bad);
        send_history[slice][0] = 1'b1;
        drop_history[slice][0] = bad;
      end
    end
  endfunction

  function automatic void observe_functional();
    logic [SLICES-1:0] waiting;
    string             faults [$];

    // Link credits and link flits
    for (int slice = 0; slice < SLICES; slice++) begin
      if (link_credit[slice]) begin
        string problem = sender[slice].credit();
        if (problem != "")
          fail($sformatf("link %0d: %s", slice, problem));
      end
      if (link_valid[slice] && link_started[slice])
        slice_model[slice].link_flit(link_flit[slice*FLIT_W +: FLIT_W], cycle, link_past_credits[slice]);
      if (link_started[slice] && sender[slice].credits == 0) begin
        if (sender_empty_since[slice] < 0)
          sender_empty_since[slice] = cycle;
      end else
        sender_empty_since[slice] = -1;
    end

    // Rows that had a flit old enough to be announced before this cycle
    for (int row = 0; row < SLICES; row++) begin
      longint oldest = slice_model[row].oldest_waiting_sent();
      waiting[row] = oldest >= 0 && oldest <= cycle - WEST_TO_EAST;
    end

    // Row flits
    for (int row = 0; row < SLICES; row++) begin
      if (row_valid[row]) begin
        int    latency;
        string problem;
        if (!row_started[row])
          fail($sformatf("row %0d: flit delivered before the row was ready", row));
        problem = slice_model[row].row_flit(row_flit[row*FLIT_W +: FLIT_W], cycle, latency);
        if (problem != "")
          fail($sformatf("row %0d: %s", row, problem));
        row_returns[row].push_back(cycle + row_turnaround[row]);
        row_deliveries[row]++;
        last_delivery[row] = cycle;
        if (measuring && cycle >= measure_from && cycle <= measure_to) begin
          delivery_log[row].push_back(cycle);
          if (latency > measured_latency)
            measured_latency = latency;
        end
      end
    end

    if (pair_check && row_valid[pair_first] != row_valid[pair_second])
      fail($sformatf("rows %0d and %0d of one group and one traffic pattern delivered in different cycles",
                     pair_first, pair_second));

    spine_model.step(row_credit & row_ready, row_valid, waiting, faults);
    foreach (faults[index])
      fail(faults[index]);

    step_staging();
  endfunction

  // Flits sent past the credits are decided here, and with the timing
  // check on every row flit must come in the cycle the model gives
  function automatic void step_staging();
    decision_t         decisions [SLICES];
    logic [SLICES-1:0] taken;
    logic [SLICES-1:0] crc_ok;
    for (int slice = 0; slice < SLICES; slice++) begin
      taken[slice]  = link_valid[slice] && link_started[slice];
      crc_ok[slice] = taken[slice] && crc_passes(link_flit[slice*FLIT_W +: FLIT_W]);
    end
    staging_model.step(cycle, taken, crc_ok, link_past_credits & taken, row_credit & row_ready, spine_model.group_map,
                       decisions);

    for (int slice = 0; slice < SLICES; slice++) begin
      string problem;
      if (decisions[slice].valid && decisions[slice].past_credits) begin
        problem = slice_model[slice].decide(decisions[slice].sent, decisions[slice].overrun, cycle);
        if (problem != "")
          fail($sformatf("slice %0d: %s", slice, problem));
        if (decisions[slice].overrun)
          sender[slice].flit_discarded();
      end else if (timing_check && decisions[slice].valid && decisions[slice].full)
        fail($sformatf("slice %0d: the flit sent with a credit in cycle %0d finds a full staging buffer in the model",
                       slice, decisions[slice].sent));
      problem = staging_model.row_check(slice, row_valid[slice], cycle);
      if (timing_check && problem != "")
        fail($sformatf("row %0d: %s", slice, problem));
    end
  endfunction

  always @(posedge core_clk) begin
    cycle++;
    next_link_valid = '0;
    next_link_flit  = link_flit;
    next_row_credit = '0;

    // Core reset state
    if (core_rst_n !== 1'b1) begin
      if (core_state != IN_RESET) begin
        core_state       = IN_RESET;
        reset_fall_cycle = cycle;
        reset_acted      = 0;
        core_reset_count++;
        for (int index = 0; index < SLICES; index++) begin
          sender[index].stop();
          link_started[index] = 0;
          row_started[index]  = 0;
        end
      end
      // At power-up core_rst_n has no falling edge, so the synchronizer
      // clears on clock edges alone and takes longer
      if (cycle - reset_fall_cycle >= (core_reset_count > 0 ? RESET_ACTS : 2 * RESET_ACTS + 2)) begin
        reset_acted = 1;
        check_quiet_outputs();
      end else if (reset_acted || core_reset_count > 0) begin
        // Flits already on their way out may still appear, in order
        for (int row = 0; row < SLICES; row++)
          if (row_valid[row] === 1'b1) begin
            int    latency;
            string problem;
            problem = slice_model[row].row_flit(row_flit[row*FLIT_W +: FLIT_W], cycle, latency);
            if (problem != "")
              fail($sformatf("row %0d during reset entry: %s", row, problem));
          end
      end
      if (offer_while_not_ready) begin
        drive_links(next_link_valid, next_link_past_credits, next_link_flit);
        next_row_credit = drive_rows();
      end
    end else begin
      if (core_state == IN_RESET) begin
        if (!reset_acted)
          fail("core reset released before it could act");
        core_state    = WAIT_READY;
        release_cycle = cycle;
        memory_mode   = bist_mode;
        reset_models();
      end
      check_known_outputs();

      // Ready outputs
      for (int index = 0; index < SLICES; index++) begin
        if (memory_mode) begin
          if (link_ready[index] || row_ready[index])
            fail($sformatf("slice %0d ready in memory test mode", index));
          continue;
        end
        // A flit or credit offered blind is taken when it meets the
        // rising ready output
        if (link_ready[index] && !link_started[index]) begin
          link_started[index] = 1;
          sender[index].start();
          if (link_valid[index])
            void'(sender[index].send());
        end else if (!link_ready[index] && link_started[index])
          fail($sformatf("link_ready[%0d] fell outside reset", index));
        if (row_ready[index] && !row_started[index]) begin
          row_started[index]    = 1;
          row_free[index]       = row_space[index] - int'(row_credit[index]);
          row_space_used[index] = row_space[index];
        end else if (!row_ready[index] && row_started[index])
          fail($sformatf("row_ready[%0d] fell outside reset", index));
        if (cycle - release_cycle >= READY_RISE && (!link_started[index] || !row_started[index]))
          fail($sformatf("slice %0d not ready %0d cycles after core_rst_n was sampled high", index, READY_RISE));
      end
      if (core_state == WAIT_READY && (memory_mode || (&link_ready && &row_ready))) begin
        core_state  = RUNNING;
        ready_delay = int'(cycle - release_cycle);
      end

      if (memory_mode) begin
        if (link_credit != '0)
          fail($sformatf("link credit %b returned in memory test mode", link_credit));
        if (row_valid != '0)
          fail($sformatf("row flit %b delivered in memory test mode", row_valid));
      end else
        observe_functional();

      drive_links(next_link_valid, next_link_past_credits, next_link_flit);
      next_row_credit = drive_rows();
    end

    link_valid        <= next_link_valid;
    link_past_credits <= next_link_past_credits;
    link_flit         <= next_link_flit;
    row_credit        <= next_row_credit;
  end

  // =====================================================================
  // Register port
  // =====================================================================

  longint last_ack_cycle;
  longint last_request_cycle;
  longint last_raise_cycle;
  event   request_raised;
  bit     cfg_reset_active;
  int     access_count;

  initial begin
    last_ack_cycle     = 0;
    last_request_cycle = 0;
    cfg_reset_active   = 0;
    access_count       = 0;
  end

  // reg_ack known once the power-up cfg reset has acted, and low in a cfg reset
  int cfg_reset_edges;
  bit cfg_reset_done;

  initial begin
    cfg_reset_edges = 0;
    cfg_reset_done  = 0;
  end

  always @(posedge cfg_clk) begin
    if (cfg_rst_n !== 1'b1) begin
      cfg_reset_edges++;
      if (cfg_reset_edges >= 4) begin
        cfg_reset_done = 1;
        if (reg_ack !== 1'b0)
          fail($sformatf("reg_ack is %b during a cfg reset", reg_ack));
      end
    end else begin
      cfg_reset_edges = 0;
      if (cfg_reset_done && $isunknown(reg_ack))
        fail("reg_ack unknown");
    end
  end

  task automatic register_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data);
    int     waited;
    int     resets_before;
    bit     core_settled;
    @(posedge cfg_clk);
    while (reg_ack !== 1'b0)
      @(posedge cfg_clk);
    reg_write <= write;
    reg_addr  <= address;
    reg_wdata <= data;
    reg_req   <= 1'b1;
    last_raise_cycle = cycle;
    -> request_raised;
    resets_before = core_reset_count;
    core_settled  = core_state == RUNNING && cycle - release_cycle > 20;
    @(posedge cfg_clk);
    last_request_cycle = cycle;
    waited = 0;
    while (reg_ack !== 1'b1) begin
      @(posedge cfg_clk);
      waited++;
      if (waited > 2000) begin
        fail($sformatf("no reg_ack for the access to %h", address));
        break;
      end
    end
    last_ack_cycle = cycle;
    read_data = reg_rdata;
    if (core_settled && core_reset_count == resets_before && core_rst_n === 1'b1 && waited > ACK_CFG_CYCLES)
      fail($sformatf("reg_ack came %0d cfg_clk cycles after the request to %h", waited, address));
    if (write && read_data !== 32'h0)
      fail($sformatf("reg_rdata %h during a write acknowledge, expected zero", read_data));
    if (!write && $isunknown(read_data))
      fail($sformatf("reg_rdata unknown for the read of %h", address));

    // The acknowledge and its data stay until the request falls, however
    // long the requester takes
    repeat (access_count % 3) begin
      @(posedge cfg_clk);
      if (reg_ack !== 1'b1 || reg_rdata !== read_data)
        fail($sformatf("reg_ack %b and reg_rdata %h while the request to %h is still high, expected 1 and %h",
                       reg_ack, reg_rdata, address, read_data));
    end
    access_count++;
    reg_req <= 1'b0;
    @(posedge cfg_clk);
    waited = 0;
    while (reg_ack !== 1'b0) begin
      @(posedge cfg_clk);
      waited++;
      if (waited > 2000) begin
        fail($sformatf("reg_ack stayed high after the access to %h", address));
        break;
      end
    end
  endtask

  task automatic register_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    register_access(1, address, data, ignored);
  endtask

  task automatic register_read(input logic [15:0] address, output logic [31:0] data);
    register_access(0, address, '0, data);
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    register_read(address, data);
    if (data !== expected)
      fail($sformatf("%s: read %h from %h, expected %h", what, data, address, expected));
  endtask

  task automatic write_group_map(input logic [23:0] map);
    spine_model.map_write_requested(map);
    register_write(spine_address(SPINE_GROUP_MAP), {8'h00, map});
    repeat (6) @(posedge core_clk);
    spine_model.map_write_settled();
  endtask

  task automatic write_sequence_quiet(input int slice, input int stream, input logic [SEQ_W-1:0] value);
    register_write(slice_address(slice, SLICE_SEQ + 4 * stream), {16'h0, value});
    slice_model[slice].seq_write_quiet(stream, value);
  endtask

  // SEQ[n] write under traffic on stream n
  task automatic write_sequence_live(input int slice, input int stream, input logic [SEQ_W-1:0] value);
    slice_model[slice].seq_write_requested(stream, value);
    register_write(slice_address(slice, SLICE_SEQ + 4 * stream), {16'h0, value});
    slice_model[slice].seq_write_acknowledged(stream, last_ack_cycle);
  endtask

  // =====================================================================
  // Common sequences
  // =====================================================================

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_running();
    int waited = 0;
    while (core_state != RUNNING) begin
      @(posedge core_clk);
      waited++;
      if (waited > 200) begin
        fail("the tile never became ready");
        break;
      end
    end
    wait_cycles(2);
  endtask

  task automatic core_reset(input int length);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    wait_cycles(length);
    @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic set_traffic(input int percent, input int drops, input int burst);
    for (int slice = 0; slice < SLICES; slice++) begin
      send_percent[slice] = percent;
      drop_percent[slice] = drops;
      drop_burst[slice]   = burst;
      fixed_stream[slice] = -1;
      leader[slice]       = -1;
      payload_kind[slice] = 0;
    end
  endtask

  task automatic set_rows(input int space, input int turnaround);
    for (int row = 0; row < SLICES; row++) begin
      row_space[row]      = space;
      row_turnaround[row] = turnaround;
      row_hold[row]       = 0;
    end
  endtask

  // Stops the links, frees the rows and waits for every flit and credit
  task automatic drain();
    int waited = 0;
    bit busy;
    set_traffic(0, 0, 1);
    clear_overrun_knobs();
    for (int row = 0; row < SLICES; row++) begin
      row_hold[row] = 0;
      if (row_space[row] < 1)
        row_space[row] = 1;
    end
    do begin
      @(posedge core_clk);
      waited++;
      busy = 0;
      for (int slice = 0; slice < SLICES; slice++)
        if (slice_model[slice].has_accepted_pending() ||
            (link_started[slice] && !sender[slice].settled()))
          busy = 1;
    end while (busy && waited < 3000);
    wait_cycles(20);
  endtask

  task automatic final_checks();
    for (int slice = 0; slice < SLICES; slice++) begin
      string problem = sender[slice].final_check();
      if (problem != "")
        fail($sformatf("link %0d: %s", slice, problem));
      problem = slice_model[slice].final_check();
      if (problem != "")
        fail($sformatf("slice %0d: %s", slice, problem));
    end
  endtask

  // Register values at rest, every flit out and every credit back
  task automatic check_rest_registers();
    for (int slice = 0; slice < SLICES; slice++) begin
      logic [31:0] data;
      register_read(slice_address(slice, SLICE_DROP_COUNT), data);
      if (data < slice_model[slice].drop_count_low() || data > slice_model[slice].drop_count_high())
        fail($sformatf("slice %0d DROP_COUNT %h, expected %h to %h", slice, data,
                       slice_model[slice].drop_count_low(), slice_model[slice].drop_count_high()));
      check_status(slice, 0, 0, $sformatf("slice %0d STATUS at rest", slice));
    end
    for (int row = 0; row < SLICES; row++)
      expect_read(spine_address(SPINE_ROW_STATE + 4 * row), {24'h0, 8'(spine_model.outstanding(row))},
                  $sformatf("ROW_STATE[%0d] at rest", row));
  endtask

  // STATUS with bit 17 as the model allows it between the request and
  // the acknowledge, and the other fields as given
  task automatic check_status(input int slice, input int occupancy, input int entries, input string what);
    logic [31:0] data;
    logic [31:0] expected;
    register_read(slice_address(slice, SLICE_STATUS), data);
    expected = {14'h0, data[STATUS_OVERRUN], memory_mode, 4'h0, 4'(entries), 8'(occupancy)};
    if (data !== expected)
      fail($sformatf("%s: read %h, expected %h", what, data, expected));
    if (!slice_model[slice].overrun_readable(data[STATUS_OVERRUN], last_raise_cycle, last_ack_cycle))
      fail($sformatf("%s: OVERRUN reads %b, which the model does not allow", what, data[STATUS_OVERRUN]));
  endtask

  task automatic check_sequence_registers(input int slice);
    for (int stream = 0; stream < STREAMS; stream++)
      expect_read(slice_address(slice, SLICE_SEQ + 4 * stream), {16'h0, slice_model[slice].sequence_now(stream)},
                  $sformatf("slice %0d SEQ[%0d]", slice, stream));
  endtask

  // Fewest deliveries of any slice in 1,000 consecutive measured cycles
  function automatic int fewest_per_kcycle();
    int fewest = 1000;
    if (measure_to - measure_from + 1 < 1000)
      return 0;
    for (int row = 0; row < SLICES; row++) begin
      int     first = 0;
      int     last  = 0;
      for (longint start = measure_from; start + 999 <= measure_to; start++) begin
        while (first < delivery_log[row].size() && delivery_log[row][first] < start)
          first++;
        while (last < delivery_log[row].size() && delivery_log[row][last] <= start + 999)
          last++;
        if (last - first < fewest)
          fewest = last - first;
      end
    end
    return fewest;
  endfunction

  task automatic measure(input int length);
    for (int row = 0; row < SLICES; row++)
      delivery_log[row].delete();
    measured_latency = 0;
    measure_from     = cycle + 1;
    measure_to       = cycle + length;
    measuring        = 1;
    wait_cycles(length + 1);
    measuring        = 0;
  endtask

  function automatic int deliveries_between(int row, longint first, longint last);
    int count = 0;
    for (int index = 0; index < delivery_log[row].size(); index++)
      if (delivery_log[row][index] >= first && delivery_log[row][index] <= last)
        count++;
    return count;
  endfunction

  // =====================================================================
  // Workload run
  // =====================================================================

  task automatic run_workload();
    int fewest;
    set_rows(8, 1);
    set_traffic(100, 0, 1);
    wait_cycles(40);
    measure(4000);
    fewest = fewest_per_kcycle();
    $display("FIGURE flits_per_kcycle %0d", fewest);
    $display("FIGURE latency_cycles %0d", measured_latency);
    if (fewest < 1000)
      fail($sformatf("sustained workload gave %0d flits in some 1,000 cycles, below one a cycle", fewest));
    if (measured_latency > 12)
      fail($sformatf("west-to-east latency of %0d cycles without backpressure", measured_latency));
    drain();
  endtask

  // =====================================================================
  // CRC check and drop run
  // =====================================================================

  task automatic run_crc();
    logic [31:0] data;

    // Back-to-back failures under full traffic, rows with and without backlog
    set_rows(8, 1);
    set_traffic(100, 30, 6);
    row_space[2] = 2;
    row_space[5] = 3;
    wait_cycles(1500);
    set_traffic(70, 50, 10);
    wait_cycles(800);
    drain();

    for (int slice = 0; slice < SLICES; slice++)
      expect_read(slice_address(slice, SLICE_DROP_COUNT), slice_model[slice].drop_count_low(),
                  $sformatf("slice %0d DROP_COUNT after drops", slice));
    check_sequence_registers(1);

    // All-zero payloads, good and bad
    payload_kind[4] = 1;
    send_percent[4] = 100;
    drop_percent[4] = 50;
    wait_cycles(200);
    drain();
    expect_read(slice_address(4, SLICE_DROP_COUNT), slice_model[4].drop_count_low(), "slice 4 DROP_COUNT after zero payloads");

    // Saturation
    register_write(slice_address(6, SLICE_DROP_COUNT), 32'hFFFF_FFF0);
    slice_model[6].drop_count_written(32'hFFFF_FFF0, cycle, cycle);
    send_percent[6] = 100;
    drop_percent[6] = 100;
    wait_cycles(60);
    drain();
    expect_read(slice_address(6, SLICE_DROP_COUNT), 32'hFFFF_FFFF, "slice 6 DROP_COUNT saturated");
    check_sequence_registers(6);
  endtask

  // =====================================================================
  // Backpressure run
  // =====================================================================

  task automatic run_backpressure();
    logic [31:0] data;
    longint      hold_start;
    longint      first_after;
    int          waited;
    int          deliveries;

    set_rows(8, 1);
    set_traffic(100, 0, 1);
    wait_cycles(200);

    // Row 0 held off until the staging buffer is full and read back
    row_hold[0] = 1;
    hold_start  = cycle;
    waited = 0;
    while ((sender_empty_since[0] < 0 || cycle - sender_empty_since[0] < 20) && waited < 1000) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= 1000)
      fail("link 0 never ran out of credits while row 0 was held");
    expect_read(slice_address(0, SLICE_STATUS), {20'h0, 4'(EB_DEPTH_PLANNED), 8'(STAGE_DEPTH)}, "slice 0 STATUS with row 0 held");
    expect_read(spine_address(SPINE_ROW_STATE), {21'h0, 3'(EB_DEPTH_PLANNED), 8'h00}, "ROW_STATE[0] with row 0 held");
    while (cycle - hold_start < 300)
      @(posedge core_clk);
    if (last_delivery[0] > hold_start + 20)
      fail($sformatf("row 0 delivered in cycle %0d, after its credits ran out", last_delivery[0]));

    // Released: one flit a cycle from the first delivery on
    for (int row = 0; row < SLICES; row++)
      delivery_log[row].delete();
    measure_from = cycle + 1;
    measure_to   = cycle + 400;
    measuring    = 1;
    row_hold[0]  = 0;
    wait_cycles(401);
    measuring = 0;
    first_after = delivery_log[0].size() > 0 ? delivery_log[0][0] : measure_to;
    deliveries  = deliveries_between(0, first_after, first_after + 299);
    $display("NOTE row 0 delivered %0d flits in the 300 cycles after its first release", deliveries);
    if (first_after > measure_from + 8)
      fail($sformatf("row 0 took %0d cycles to deliver after its credits returned", first_after - measure_from));
    if (deliveries != 300)
      fail($sformatf("row 0 delivered %0d flits in 300 cycles after release, expected one a cycle", deliveries));

    // Row credit sizing: four credits, five, and five plus turnaround
    row_space[0] = 4;
    row_space[1] = 5;
    for (int row = 2; row < SLICES; row++)
      row_space[row] = 6;
    wait_cycles(300);
    measure(1000);
    for (int row = 0; row < SLICES; row++) begin
      int count = delivery_log[row].size();
      $display("NOTE row %0d with %0d credits and turnaround 1 delivered %0d flits in 1,000 cycles",
               row, row_space[row], count);
      if (row == 0 && (count < 795 || count > 805))
        fail($sformatf("row 0 with four credits delivered %0d flits in 1,000 cycles, expected 800", count));
      if (row >= 2 && count != 1000)
        fail($sformatf("row %0d with six credits delivered %0d flits in 1,000 cycles, expected 1000", row, count));
    end
    drain();
  endtask

  // =====================================================================
  // Broadcast group run
  // =====================================================================

  task automatic run_groups();
    longint mark;
    logic [31:0] data;
    int waited;

    set_rows(8, 1);
    set_traffic(100, 0, 1);

    // Rows 0 and 1 in group 0, link 1 idle
    send_percent[1] = 0;
    write_group_map(GROUP_MAP_RESET[23:0] & ~24'h000038);
    wait_cycles(30);
    measure(300);
    if (delivery_log[0].size() != 300 || measured_latency > 12)
      fail($sformatf("row 0 with an idle group partner delivered %0d flits in 300 cycles, latency %0d",
                     delivery_log[0].size(), measured_latency));

    // Link 1 eight cycles behind link 0
    leader[1]       = 0;
    leader_delay[1] = 8;
    wait_cycles(30);
    measure(300);
    if (delivery_log[0].size() != 300 || delivery_log[1].size() != 300 || measured_latency > 12)
      fail($sformatf("rows 0 and 1, link 1 eight cycles behind, delivered %0d and %0d flits in 300 cycles, latency %0d",
                     delivery_log[0].size(), delivery_log[1].size(), measured_latency));
    leader[1] = -1;

    // Rows 2 and 3 in one group with one traffic pattern, then row 3 starved
    drain();
    write_group_map(GROUP_MAP_RESET[23:0] & ~24'h000E00 | 24'h000400);
    set_traffic(100, 0, 1);
    leader[3]       = 2;
    leader_delay[3] = 0;
    pair_first      = 2;
    pair_second     = 3;
    wait_cycles(20);
    pair_check = 1;
    wait_cycles(200);
    row_hold[3] = 1;
    mark = cycle;
    wait_cycles(40);
    if (last_delivery[2] > mark + 30)
      fail("row 2 kept delivering after row 3 of its group ran out of credits");
    mark = cycle;
    waited = 0;
    while ((sender_empty_since[2] < 0 || cycle - sender_empty_since[2] < 20) && waited < 1000) begin
      @(posedge core_clk);
      waited++;
    end
    expect_read(spine_address(SPINE_ROW_STATE + 4 * 3), {21'h0, 3'(EB_DEPTH_PLANNED), 8'h00}, "ROW_STATE[3] starved");
    expect_read(spine_address(SPINE_ROW_STATE + 4 * 2), {21'h0, 3'(EB_DEPTH_PLANNED), 8'(spine_model.outstanding(2))},
                "ROW_STATE[2] behind a starved row");
    if (last_delivery[2] > mark)
      fail("row 2 delivered while row 3 of its group was starved");
    row_hold[3] = 0;
    wait_cycles(300);
    pair_check = 0;
    leader[3]  = -1;
    drain();

    // Map changes under traffic
    set_traffic(100, 10, 3);
    for (int change = 0; change < 6; change++) begin
      logic [23:0] map;
      for (int row = 0; row < SLICES; row++)
        map[GROUP_W*row +: GROUP_W] = GROUP_W'(random_below(4));
      for (int row = 0; row < SLICES; row++)
        row_space[row] = 5 + random_below(6);
      write_group_map(map);
      expect_read(spine_address(SPINE_GROUP_MAP), {8'h0, map}, "GROUP_MAP after a write under traffic");
      wait_cycles(100 + random_below(100));
    end
    drain();
    write_group_map(GROUP_MAP_RESET[23:0]);
  endtask

  // =====================================================================
  // Register run
  // =====================================================================

  task automatic check_reset_values();
    for (int slice = 0; slice < SLICES; slice++) begin
      expect_read(slice_address(slice, SLICE_DROP_COUNT), 32'h0, "DROP_COUNT reset value");
      expect_read(slice_address(slice, SLICE_STATUS), 32'h0, "STATUS reset value");
      for (int stream = 0; stream < STREAMS; stream++)
        expect_read(slice_address(slice, SLICE_SEQ + 4 * stream), 32'h0, "SEQ reset value");
    end
    expect_read(spine_address(SPINE_GROUP_MAP), GROUP_MAP_RESET, "GROUP_MAP reset value");
    expect_read(spine_address(SPINE_BIST_STATUS), 32'h0, "BIST_STATUS reset value");
    for (int slice = 0; slice < SLICES; slice++) begin
      expect_read(spine_address(SPINE_BIST_FAIL + 4 * slice), 32'h0, "BIST_FAIL reset value");
      expect_read(spine_address(SPINE_ROW_STATE + 4 * slice), 32'h0, "ROW_STATE reset value");
    end
  endtask

  // Empty offsets one address bit away from a register must read zero
  // while the registers hold nonzero values, or a stuck address bit
  // could pass unseen.
  task automatic check_neighbours(input int target);
    bit checked [int];
    for (int offset = 0; offset < 'h1000; offset += 4) begin
      if (decode(16'((target << 12) | offset)).kind == REG_NONE)
        continue;
      for (int bit_index = 2; bit_index < 12; bit_index++) begin
        int other = offset ^ (1 << bit_index);
        if (decode(16'((target << 12) | other)).kind != REG_NONE || checked.exists(other))
          continue;
        checked[other] = 1;
        expect_read(16'((target << 12) | other), 32'h0, "empty offset next to a register");
      end
    end
  endtask

  task automatic run_registers();
    logic [31:0] data;
    logic [31:0] value;
    logic [15:0] address;
    longint      request_cycle;
    int          empty_offsets [6] = '{'h008, 'h00C, 'h03C, 'h080, 'h800, 'hFFC};

    // Reset values, before any row grants a credit
    check_reset_values();

    // Unmapped targets and offsets read zero and change nothing
    for (int target = 9; target < 16; target++) begin
      register_write(16'((target << 12) | (random_below(1024) * 4)), 32'hFFFF_FFFF);
      register_write(16'(target << 12), 32'hFFFF_FFFF);
      expect_read(16'(target << 12), 32'h0, "unmapped target");
      expect_read(16'((target << 12) | 'h040), 32'h0, "unmapped target");
    end
    foreach (empty_offsets[index]) begin
      register_write(slice_address(index, empty_offsets[index]), 32'hFFFF_FFFF);
      expect_read(slice_address(index, empty_offsets[index]), 32'h0, "empty slice offset");
      register_write(spine_address(empty_offsets[index]), 32'hFFFF_FFFF);
      expect_read(spine_address(empty_offsets[index]), 32'h0, "empty spine offset");
    end
    expect_read(spine_address(SPINE_BIST_FAIL - 4), 32'h0, "empty spine offset");
    expect_read(spine_address(SPINE_ROW_STATE + 4 * SLICES), 32'h0, "empty spine offset");
    expect_read(slice_address(3, SLICE_SEQ + 4 * STREAMS), 32'h0, "empty slice offset");

    // Read-only registers ignore writes
    register_write(slice_address(5, SLICE_STATUS), 32'hFFFF_FFFF);
    register_write(spine_address(SPINE_BIST_STATUS), 32'hFFFF_FFFF);
    register_write(spine_address(SPINE_BIST_FAIL + 4 * 2), 32'hFFFF_FFFF);
    register_write(spine_address(SPINE_ROW_STATE + 4 * 6), 32'hFFFF_FFFF);
    check_reset_values();

    // Read and write access, address bits 1:0 ignored
    for (int slice = 0; slice < SLICES; slice++) begin
      value = random32();
      register_write(slice_address(slice, SLICE_DROP_COUNT) | 16'(slice % 4), value);
      expect_read(slice_address(slice, SLICE_DROP_COUNT) | 16'((slice + 1) % 4), value, "DROP_COUNT access");
      slice_model[slice].drop_count_written(value, cycle, cycle);
      for (int stream = 0; stream < STREAMS; stream++) begin
        if (slice != 0 && slice != SLICES - 1 && stream != slice)
          continue;
        value = random32();
        register_write(slice_address(slice, SLICE_SEQ + 4 * stream) | 16'(stream % 4), value);
        expect_read(slice_address(slice, SLICE_SEQ + 4 * stream), {16'h0, value[15:0]}, "SEQ access");
        slice_model[slice].seq_write_quiet(stream, value[15:0]);
      end
    end
    value = random32();
    spine_model.map_write_requested(value[23:0]);
    register_write(spine_address(SPINE_GROUP_MAP) | 16'h3, value);
    spine_model.map_write_settled();
    expect_read(spine_address(SPINE_GROUP_MAP) | 16'h2, {8'h0, value[23:0]}, "GROUP_MAP access");
    write_group_map(GROUP_MAP_RESET[23:0]);

    // Every slice's registers untouched by the others' writes
    for (int slice = 0; slice < SLICES; slice++)
      expect_read(slice_address(slice, SLICE_DROP_COUNT), slice_model[slice].drop_count_low(), "DROP_COUNT kept");
    check_sequence_registers(0);
    check_sequence_registers(SLICES - 1);
    check_neighbours(0);

    // Traffic, and SEQ wrapping past 65,535
    set_rows(8, 1);
    wait_cycles(20);
    write_sequence_quiet(3, 5, 16'hFFFE);
    fixed_stream[3] = 5;
    send_percent[3] = 100;
    wait_cycles(6);
    send_percent[3] = 0;
    drain();
    check_sequence_registers(3);

    // Every counter of every slice through its top bits and its wrap
    for (int slice = 0; slice < SLICES; slice++)
      for (int stream = 0; stream < STREAMS; stream++)
        write_sequence_quiet(slice, stream, 16'hFFFF - 16'(random_below(4)));
    set_traffic(100, 0, 1);
    wait_cycles(150);
    drain();

    // SEQ[n] writes meeting stamps of stream n
    for (int trial = 0; trial < 4; trial++) begin
      int slice  = (trial * 3 + 1) % SLICES;
      int stream = (trial * 5 + 7) % STREAMS;
      set_traffic(100, 0, 1);
      fixed_stream[slice] = stream;
      wait_cycles(30 + random_below(20));
      value[15:0] = slice_model[slice].sequence_count[stream] + 16'h8000 + 16'(random_below(1000));
      write_sequence_live(slice, stream, value[15:0]);
      wait_cycles(40);
      if (slice_model[slice].jumps_seen[stream] != 1)
        fail($sformatf("SEQ[%0d] write on slice %0d under traffic showed %0d jumps, expected one",
                       stream, slice, slice_model[slice].jumps_seen[stream]));
      slice_model[slice].jumps_seen[stream] = 0;

      // A read under traffic returns a value between those at request and acknowledge
      request_cycle = cycle;
      begin
        logic [SEQ_W-1:0] low;
        logic [SEQ_W-1:0] span;
        low = slice_model[slice].sequence_count[stream];
        register_read(slice_address(slice, SLICE_SEQ + 4 * stream), data);
        span = slice_model[slice].sequence_count[stream] + SEQ_W'(slice_model[slice].stream_pending(stream)) - low;
        if (SEQ_W'(data[15:0] - low) > span || data[31:16] != 0)
          fail($sformatf("SEQ[%0d] read under traffic gave %h, outside %h to %h", stream, data, low, low + span));
      end
      drain();
    end

    // DROP_COUNT write meeting drops
    set_traffic(0, 0, 1);
    send_percent[4] = 100;
    drop_percent[4] = 100;
    wait_cycles(40);
    value = 32'h1000_0000 + random32() % 32'h1000;
    request_cycle = cycle;
    register_write(slice_address(4, SLICE_DROP_COUNT), value);
    slice_model[4].drop_count_written(value, request_cycle - 4, last_ack_cycle);
    wait_cycles(50);
    register_read(slice_address(4, SLICE_DROP_COUNT), data);
    if (data < value || data > value + 32'd200)
      fail($sformatf("DROP_COUNT read under drops gave %h after writing %h", data, value));
    wait_cycles(50);
    drain();
    register_read(slice_address(4, SLICE_DROP_COUNT), data);
    if (data < slice_model[4].drop_count_low() || data > slice_model[4].drop_count_high())
      fail($sformatf("DROP_COUNT after a write meeting drops is %h, expected %h to %h", data,
                     slice_model[4].drop_count_low(), slice_model[4].drop_count_high()));
    slice_model[4].drop_count_written(data, cycle, cycle);

    // GROUP_MAP writes meeting releases, STATUS under traffic
    set_traffic(100, 5, 2);
    for (int row = 0; row < SLICES; row++)
      row_space[row] = 5 + random_below(4);
    wait_cycles(50);
    write_group_map(24'o33221100);
    expect_read(spine_address(SPINE_GROUP_MAP), 32'o33221100, "GROUP_MAP under traffic");
    for (int slice = 0; slice < SLICES; slice += 3) begin
      register_read(slice_address(slice, SLICE_STATUS), data);
      if (data[7:0] > STAGE_DEPTH || data[11:8] > EB_DEPTH_PLANNED || data[31:12] != 0)
        fail($sformatf("slice %0d STATUS under traffic reads %h", slice, data));
    end
    write_group_map(24'o76543210);
    drain();
    check_rest_registers();
    check_neighbours(SPINE_TARGET);
  endtask

  // =====================================================================
  // Core reset run
  // =====================================================================

  // A permutation keeps every row in a group of its own
  function automatic logic [23:0] permuted_map(int shift);
    logic [23:0] map;
    for (int row = 0; row < SLICES; row++)
      map[GROUP_W*row +: GROUP_W] = GROUP_W'((row + shift) % GROUPS);
    return map;
  endfunction

  task automatic run_core_reset();
    logic [31:0] data;
    logic [31:0] probe_read;
    longint      started;
    int          latency_ns;
    int          before_count = 0;
    int          after_count  = 0;

    set_rows(8, 1);
    set_traffic(60, 10, 3);
    for (int slice = 0; slice < SLICES; slice++)
      send_on_ready[slice] = 1;
    wait_cycles(50);

    // Request to acknowledge time of an undisturbed read
    started = cycle;
    register_read(spine_address(SPINE_GROUP_MAP), data);
    latency_ns = int'(real'(last_ack_cycle - started) * core_period_ns) + 20;

    // Reads swept across the acknowledge
    for (int offset = 0; offset <= latency_ns; offset += 3) begin
      logic [23:0] map = permuted_map(1 + offset % 7);
      write_group_map(map);
      @(posedge cfg_clk);
      fork
        register_read(spine_address(SPINE_GROUP_MAP), probe_read);
        begin
          #(offset * 1.0 + 0.3);
          core_rst_n = 1'b0;
          wait_cycles(16 + random_below(4));
          @(negedge core_clk);
          core_rst_n = 1'b1;
        end
      join
      if (probe_read === {8'h0, map})
        before_count++;
      else if (probe_read === GROUP_MAP_RESET)
        after_count++;
      else
        fail($sformatf("read of GROUP_MAP across a core reset at %0d ns returned %h, neither %h nor %h",
                       offset, probe_read, map, GROUP_MAP_RESET));
      wait_running();
      expect_read(spine_address(SPINE_GROUP_MAP), GROUP_MAP_RESET, "GROUP_MAP after a core reset");
    end
    $display("NOTE core reset across reads: %0d returned the data read before the reset, %0d were performed after it",
             before_count, after_count);
    if (before_count == 0 || after_count == 0)
      fail("the core reset sweep did not reach both outcomes of a read");

    // Writes swept across the acknowledge
    before_count = 0;
    after_count  = 0;
    for (int offset = 1; offset <= latency_ns; offset += 3) begin
      logic [23:0] map = permuted_map(1 + offset % 7);
      @(posedge cfg_clk);
      fork
        register_write(spine_address(SPINE_GROUP_MAP), {8'h0, map});
        begin
          #(offset * 1.0 + 0.6);
          core_rst_n = 1'b0;
          wait_cycles(16);
          @(negedge core_clk);
          core_rst_n = 1'b1;
        end
      join
      wait_running();
      register_read(spine_address(SPINE_GROUP_MAP), data);
      if (data === {8'h0, map})
        after_count++;
      else if (data === GROUP_MAP_RESET)
        before_count++;
      else
        fail($sformatf("GROUP_MAP after a write across a core reset at %0d ns is %h, neither %h nor %h",
                       offset, data, map, GROUP_MAP_RESET));
      write_group_map(GROUP_MAP_RESET[23:0]);
    end
    $display("NOTE core reset across writes: %0d undone by the reset, %0d performed after it", before_count, after_count);

    // A request made during the reset, and one in the first cycle after it
    write_group_map(permuted_map(3));
    @(negedge core_clk);
    core_rst_n = 1'b0;
    wait_cycles(8);
    fork
      expect_read(spine_address(SPINE_GROUP_MAP), GROUP_MAP_RESET, "read requested during a core reset");
      begin
        wait_cycles(12);
        @(negedge core_clk);
        core_rst_n = 1'b1;
      end
    join
    write_group_map(permuted_map(5));
    core_reset(16);
    @(posedge cfg_clk);
    expect_read(spine_address(SPINE_GROUP_MAP), GROUP_MAP_RESET, "read in the first cfg_clk cycle after a core reset");
    wait_running();

    // A write made during a core reset and cut by a cfg reset before the
    // core reset ends is in flight, so it is performed once after the
    // core reset and not undone
    begin
      logic [23:0] held_map;
      held_map = permuted_map(6);
      @(negedge core_clk);
      core_rst_n = 1'b0;
      wait_cycles(8);
      @(posedge cfg_clk);
      reg_write <= 1'b1;
      reg_addr  <= spine_address(SPINE_GROUP_MAP);
      reg_wdata <= {8'h0, held_map};
      reg_req   <= 1'b1;
      repeat (4) @(posedge cfg_clk);
      #1.0;
      cfg_rst_n = 1'b0;
      cfg_reset_active = 1;
      reg_req <= 1'b0;
      repeat (3) @(posedge cfg_clk);
      #1.0;
      cfg_rst_n = 1'b1;
      cfg_reset_active = 0;
      wait_cycles(20);
      @(negedge core_clk);
      core_rst_n = 1'b1;
      wait (core_state != IN_RESET);
      spine_model.map_write_requested(held_map);
      wait_running();
      repeat (6) @(posedge core_clk);
      spine_model.map_write_settled();
      expect_read(spine_address(SPINE_GROUP_MAP), {8'h0, held_map},
                  "write made during a core reset and cut by a cfg reset before the core reset ended");
      write_group_map(GROUP_MAP_RESET[23:0]);
    end

    // The shortest core reset, in mid-traffic
    set_traffic(100, 10, 3);
    wait_cycles(100);
    core_reset(4);
    wait_running();
    wait_cycles(200);

    // Flits and row credits offered through a core reset in mid-traffic,
    // and until the ready outputs rise, are ignored
    for (int trial = 0; trial < 2; trial++) begin
      set_traffic(100, 20, 3);
      wait_cycles(100);
      offer_while_not_ready = 1;
      core_reset(trial == 0 ? 4 : 16);
      wait_running();
      offer_while_not_ready = 0;
      wait_cycles(200);
      drain();
      check_rest_registers();
    end
    check_sequence_registers(2);

    // One credit and one flit in the first permitted cycle
    drain();
    set_traffic(0, 0, 1);
    set_rows(1, 1);
    core_reset(16);
    wait_running();
    for (int slice = 0; slice < SLICES; slice++)
      if (sender[slice].sent != 1)
        fail($sformatf("link %0d did not send in the first permitted cycle", slice));
    wait_cycles(30);
    for (int slice = 0; slice < SLICES; slice++)
      if (slice_model[slice].delivered != 1)
        fail($sformatf("the flit and credit of the first permitted cycle on slice %0d did not get through", slice));
    for (int slice = 0; slice < SLICES; slice++)
      send_on_ready[slice] = 0;
    set_rows(8, 1);
    drain();
    check_rest_registers();
  endtask

  // =====================================================================
  // Cfg reset run
  // =====================================================================

  task automatic run_cfg_reset();
    logic [31:0] data;
    int          waited;

    set_rows(8, 1);
    set_traffic(100, 10, 2);
    drop_percent[2] = 0;
    fixed_stream[2] = 9;
    wait_cycles(50);

    for (int offset = 0; offset < 12; offset++) begin
      logic [SEQ_W-1:0] value;
      value = slice_model[2].sequence_count[9] + 16'h4000 + 16'(random_below(4096));
      slice_model[2].seq_write_requested(9, value);
      @(posedge cfg_clk);
      reg_write <= 1'b1;
      reg_addr  <= slice_address(2, SLICE_SEQ + 4 * 9);
      reg_wdata <= {16'h0, value};
      reg_req   <= 1'b1;
      @(posedge cfg_clk);
      #(offset * 3.0 + 1.3);
      if (reg_ack === 1'b1)
        note($sformatf("cfg reset offset %0d ns came after the acknowledge", offset * 3));
      cfg_rst_n = 1'b0;
      cfg_reset_active = 1;
      reg_req <= 1'b0;
      repeat (2) @(posedge cfg_clk);
      if (reg_ack !== 1'b0)
        fail("reg_ack not low during cfg reset");
      @(posedge cfg_clk);
      #1.0;
      cfg_rst_n = 1'b1;
      cfg_reset_active = 0;
      slice_model[2].seq_write_acknowledged(9, cycle + 40);

      // An access in the first cycle after the reset
      expect_read(spine_address(SPINE_GROUP_MAP), GROUP_MAP_RESET, "read in the first cfg_clk cycle after a cfg reset");
      wait_cycles(60);
      if (slice_model[2].jumps_seen[9] != 1)
        fail($sformatf("SEQ write cut by a cfg reset at offset %0d ns appeared %0d times in the stream",
                       offset * 3, slice_model[2].jumps_seen[9]));
      slice_model[2].jumps_seen[9] = 0;
    end

    // Scan mode takes both reset pins around their synchronizers, so the
    // logic must leave reset sooner than in functional mode
    begin
      int core_functional;
      int cfg_functional;
      int core_scan;
      int cfg_scan;
      set_traffic(0, 0, 1);
      drain();
      reset_path_delays(0, core_functional, cfg_functional);
      reset_path_delays(1, core_scan, cfg_scan);
      reset_path_delays(0, core_functional, cfg_functional);
      $display("NOTE reset to ready %0d cycles, cfg reset to acknowledge %0d cfg_clk cycles, in scan mode %0d and %0d",
               core_functional, cfg_functional, core_scan, cfg_scan);
      if (core_scan >= core_functional)
        fail("core_rst_n does not reach the logic around its synchronizer in scan mode");
      if (cfg_scan >= cfg_functional)
        fail("cfg_rst_n does not reach the logic around its synchronizer in scan mode");
      set_traffic(100, 10, 2);
      wait_cycles(200);
    end

    // A write completed after the cfg resets, and the traffic kept going
    write_group_map(24'o01234567);
    expect_read(spine_address(SPINE_GROUP_MAP), 32'o01234567, "GROUP_MAP after cfg resets");
    drain();
    check_sequence_registers(2);
    check_rest_registers();
  endtask

  // scan_mode changes only while the core domain is in reset. The cfg
  // delay counts cfg_clk edges from the reset release, with a request
  // raised at the release, to the acknowledge.
  task automatic reset_path_delays(input bit scan, output int core_delay, output int cfg_delay);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    wait_cycles(8);
    scan_mode = scan;
    wait_cycles(8);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    wait_running();
    core_delay = ready_delay;

    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    repeat (4) @(posedge cfg_clk);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    reg_write = 1'b0;
    reg_addr  = spine_address(SPINE_GROUP_MAP);
    reg_req   = 1'b1;
    cfg_delay = 0;
    while (reg_ack !== 1'b1 && cfg_delay < 100) begin
      @(posedge cfg_clk);
      cfg_delay++;
    end
    if (reg_rdata !== {8'h0, spine_model.group_map})
      fail($sformatf("GROUP_MAP read at a cfg reset release returned %h", reg_rdata));
    reg_req <= 1'b0;
    while (reg_ack !== 1'b0)
      @(posedge cfg_clk);
  endtask

  // =====================================================================
  // Memory test run
  // =====================================================================

  // Macro operations of whole tests
  function automatic void check_macro_operations(int tests, string what);
    int macros = 0;
    foreach (macro_operations::reads[name]) begin
      macros++;
      if (macro_operations::reads[name] != tests * MARCH_READS || macro_operations::writes[name] != tests * MARCH_WRITES)
        fail($sformatf("%s: macro %s made %0d reads and %0d writes, expected %0d and %0d", what, name,
                       macro_operations::reads[name], macro_operations::writes[name],
                       tests * MARCH_READS, tests * MARCH_WRITES));
    end
    if (macros != SLICES * MACROS)
      fail($sformatf("%s: %0d macros counted their operations, expected %0d", what, macros, SLICES * MACROS));
  endfunction

  task automatic pulse_bist_start();
    @(negedge core_clk);
    bist_start = 1'b1;
    wait_cycles(5);
    @(negedge core_clk);
    bist_start = 1'b0;
  endtask

  task automatic timed_memory_test(output int length, input bit second_start, input int second_at);
    longint started;
    bit     second_done = 0;
    @(negedge core_clk);
    bist_start = 1'b1;
    @(posedge core_clk);
    started = cycle;
    wait_cycles(5);
    @(negedge core_clk);
    bist_start = 1'b0;
    while (bist_done !== 1'b0 && cycle - started < 20)
      @(posedge core_clk);
    if (bist_done !== 1'b0)
      fail("bist_done not cleared by a new start");
    while (bist_done !== 1'b1 && cycle - started < BIST_LIMIT + 500) begin
      if (second_start && !second_done && cycle - started >= second_at) begin
        second_done = 1;
        @(negedge core_clk);
        bist_start = 1'b1;
        wait_cycles(5);
        @(negedge core_clk);
        bist_start = 1'b0;
      end
      @(posedge core_clk);
    end
    length = int'(cycle - started);
    if (bist_done !== 1'b1)
      fail("bist_done never rose");
  endtask

  task automatic run_memory_test();
    logic [31:0] data;
    int          first_length;
    int          second_length;
    longint      mark;

    // A start outside memory test mode is ignored
    set_rows(8, 1);
    set_traffic(100, 5, 2);
    wait_cycles(50);
    pulse_bist_start();
    mark = cycle;
    while (cycle - mark < 400) begin
      @(posedge core_clk);
      if (bist_done !== 1'b0) begin
        fail("bist_done rose after a start outside memory test mode");
        break;
      end
    end
    expect_read(spine_address(SPINE_BIST_STATUS), 32'h0, "BIST_STATUS after a start outside memory test mode");
    drain();

    // Memory test mode, set during reset, with traffic offered and ignored.
    // The macro counts start with the mode, so that a macro operation
    // during the reset or the resets below counts against the test.
    @(negedge core_clk);
    core_rst_n = 1'b0;
    wait_cycles(4);
    bist_mode = 1'b1;
    macro_operations::clear();
    wait_cycles(12);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    wait_cycles(10);
    offer_while_not_ready = 1;

    // STATUS is the only nonzero slice register here, so its empty
    // neighbours one address bit away must read zero
    for (int slice = 0; slice < SLICES; slice++) begin
      expect_read(slice_address(slice, SLICE_STATUS), 32'h0001_0000, "STATUS in memory test mode");
      for (int bit_index = 2; bit_index < 12; bit_index++)
        if (decode(slice_address(slice, SLICE_STATUS ^ (1 << bit_index))).kind == REG_NONE)
          expect_read(slice_address(slice, SLICE_STATUS ^ (1 << bit_index)), 32'h0, "empty offset next to STATUS");
    end

    // A read held through a long core reset completes in the first
    // cycles after it, and must still see the slice's own STATUS
    for (int slice = 0; slice < SLICES; slice++) begin
      @(negedge core_clk);
      core_rst_n = 1'b0;
      wait_cycles(4);
      fork
        expect_read(slice_address(slice, SLICE_STATUS), 32'h0001_0000, "STATUS read requested during a core reset");
        begin
          wait_cycles(40);
          @(negedge core_clk);
          core_rst_n = 1'b1;
        end
      join
      wait_running();
    end

    expect_read(spine_address(SPINE_BIST_STATUS), 32'h0, "BIST_STATUS before the memory test");
    for (int slice = 0; slice < SLICES; slice++)
      expect_read(spine_address(SPINE_BIST_FAIL + 4 * slice), 32'h0, "BIST_FAIL before the memory test");

    fork
      timed_memory_test(first_length, 0, 0);
      begin
        wait_cycles(100);
        expect_read(spine_address(SPINE_BIST_STATUS), 32'h4, "BIST_STATUS while the memory test runs");
      end
    join
    $display("FIGURE bist_cycles %0d", first_length);
    if (first_length > BIST_LIMIT)
      fail($sformatf("memory test took %0d cycles, over %0d", first_length, BIST_LIMIT));
    if (first_length < 1280)
      fail($sformatf("memory test finished in %0d cycles, fewer than the 1,280 operations of March C-", first_length));
    if (bist_fail !== 1'b0)
      fail("bist_fail set on fault-free macros");
    check_macro_operations(1, "memory test");
    expect_read(spine_address(SPINE_BIST_STATUS), 32'h1, "BIST_STATUS after the memory test");
    for (int slice = 0; slice < SLICES; slice++)
      expect_read(spine_address(SPINE_BIST_FAIL + 4 * slice), 32'h0, "BIST_FAIL after the memory test");
    if (bist_done !== 1'b1)
      fail("bist_done fell before the next start");

    // A second start while the test runs is ignored
    timed_memory_test(second_length, 1, first_length / 2);
    $display("NOTE memory test with a second start at cycle %0d took %0d cycles, against %0d",
             first_length / 2, second_length, first_length);
    if (second_length > first_length + 1 || second_length < first_length - 1)
      fail($sformatf("a start during the memory test changed its length from %0d to %0d cycles", first_length, second_length));
    if (bist_fail !== 1'b0)
      fail("bist_fail set on fault-free macros in the second test");
    check_macro_operations(2, "memory test with a second start");
    offer_while_not_ready = 0;

    // Back to functional operation
    @(negedge core_clk);
    core_rst_n = 1'b0;
    wait_cycles(4);
    bist_mode = 1'b0;
    wait_cycles(12);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    wait_running();
    if (bist_done !== 1'b0)
      fail("bist_done still high after a core reset");
    expect_read(spine_address(SPINE_BIST_STATUS), 32'h0, "BIST_STATUS after a core reset");
    set_rows(8, 1);
    set_traffic(100, 10, 3);
    wait_cycles(300);
    drain();
    check_rest_registers();
  endtask

  // =====================================================================
  // Planted macro fault run
  // =====================================================================

  // bist_mode changes only while the core domain is in reset. The macro
  // counts restart here, so that an operation during the reset counts.
  task automatic reset_into_mode(input bit mode);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    wait_cycles(4);
    bist_mode = mode;
    macro_operations::clear();
    wait_cycles(12);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    wait_running();
  endtask

  // The bench names macro m of slice s g_slice[s].column[m], so a
  // pattern such as *g_slice[2]*column[3]* selects one macro both here
  // and in the model's instance path.
  function automatic string macro_name(int slice, int macro);
    return $sformatf("g_slice[%0d].column[%0d]", slice, macro);
  endfunction

  task automatic check_memory_result(input logic [MACROS-1:0] expected [SLICES], input string what);
    bit any = 0;
    foreach (expected[slice])
      any |= |expected[slice];
    if (bist_done !== 1'b1 || bist_fail !== any)
      fail($sformatf("%s: bist_done %b and bist_fail %b, expected 1 and %b", what, bist_done, bist_fail, any));
    expect_read(spine_address(SPINE_BIST_STATUS), {30'h0, any, 1'b1}, $sformatf("BIST_STATUS %s", what));
    for (int slice = 0; slice < SLICES; slice++)
      expect_read(spine_address(SPINE_BIST_FAIL + 4 * slice), {27'h0, expected[slice]},
                  $sformatf("BIST_FAIL[%0d] %s", slice, what));
  endtask

  task automatic run_macro_faults();
    string                fault_list;
    string                problem;
    macro_faults::fault_t faults [$];
    logic [MACROS-1:0]    expected [SLICES];
    int                   last_step = 0;
    int                   listed    = 0;
    int                   length;

    // Faults of the run, each in a step of its own from 1 on
    if (!$value$plusargs("macro_fault=%s", fault_list) || !macro_faults::parse(fault_list, faults, problem)) begin
      fail($sformatf("the run needs a readable +macro_fault list %s", problem));
      return;
    end
    foreach (faults[index]) begin
      if (faults[index].step < 1)
        fail($sformatf("fault %s has no step, so no clean test can follow it", faults[index].pattern));
      if (faults[index].step > last_step)
        last_step = faults[index].step;
      for (int slice = 0; slice < SLICES; slice++)
        for (int macro = 0; macro < MACROS; macro++)
          listed += macro_faults::name_matches(faults[index].pattern, macro_name(slice, macro));
    end
    if (macro_faults::planted != listed)
      fail($sformatf("the macro model planted %0d faults where the patterns name %0d", macro_faults::planted, listed));

    // One memory test a step, without a reset between them
    reset_into_mode(1);
    offer_while_not_ready = 1;
    for (int step = 1; step <= last_step; step++) begin
      foreach (expected[slice])
        expected[slice] = '0;
      foreach (faults[index])
        for (int slice = 0; slice < SLICES; slice++)
          for (int macro = 0; macro < MACROS; macro++)
            if (faults[index].step == step && macro_faults::name_matches(faults[index].pattern, macro_name(slice, macro)))
              expected[slice][macro] = 1'b1;
      macro_faults::step = step;
      timed_memory_test(length, 0, 0);
      $display("NOTE memory test with the faults of step %0d took %0d cycles", step, length);
      if (length > BIST_LIMIT)
        fail($sformatf("memory test with planted faults took %0d cycles, over %0d", length, BIST_LIMIT));
      check_memory_result(expected, $sformatf("with the faults of step %0d", step));
      check_macro_operations(step, $sformatf("memory tests up to step %0d", step));
    end

    // Fault-free macros after a core reset
    macro_faults::step = 0;
    foreach (expected[slice])
      expected[slice] = '0;
    reset_into_mode(1);
    if (bist_done !== 1'b0 || bist_fail !== 1'b0)
      fail("bist_done or bist_fail still high after a core reset");
    expect_read(spine_address(SPINE_BIST_STATUS), 32'h0, "BIST_STATUS after a core reset");
    for (int slice = 0; slice < SLICES; slice++)
      expect_read(spine_address(SPINE_BIST_FAIL + 4 * slice), 32'h0, "BIST_FAIL after a core reset");
    timed_memory_test(length, 0, 0);
    if (length > BIST_LIMIT)
      fail($sformatf("memory test after the faults took %0d cycles, over %0d", length, BIST_LIMIT));
    check_memory_result(expected, "on fault-free macros");
    check_macro_operations(1, "memory test after the faults");
    offer_while_not_ready = 0;

    // Back to functional operation
    reset_into_mode(0);
    set_rows(8, 1);
    set_traffic(100, 10, 3);
    wait_cycles(300);
    drain();
    check_rest_registers();
  endtask

  // =====================================================================
  // Overrun case files
  // =====================================================================

  string case_file;
  string case_words [string][$];

  // Spaces and control characters separate words, and # starts a comment
  function automatic void split_words(string text, ref string words [$]);
    string word = "";
    for (int index = 0; index < text.len(); index++) begin
      byte code = text[index];
      if (code == "#")
        break;
      if (code <= 8'd32) begin
        if (word != "")
          words.push_back(word);
        word = "";
      end else
        word = {word, text.substr(index, index)};
    end
    if (word != "")
      words.push_back(word);
  endfunction

  task automatic read_case();
    int    file;
    string line;
    case_words.delete();
    file = $fopen(case_file, "r");
    if (file == 0) begin
      fail($sformatf("cannot open the case file %s", case_file));
      return;
    end
    while ($fgets(line, file) > 0) begin
      string words [$];
      split_words(line, words);
      if (words.size() > 0)
        case_words[words[0]] = words[1:$];
    end
    $fclose(file);
  endtask

  // One case path a line
  task automatic read_case_list(input string list_file, ref string files [$]);
    int    file;
    string line;
    file = $fopen(list_file, "r");
    if (file == 0) begin
      fail($sformatf("cannot open the case list %s", list_file));
      return;
    end
    while ($fgets(line, file) > 0) begin
      string words [$];
      split_words(line, words);
      foreach (words[index])
        files.push_back(words[index]);
    end
    $fclose(file);
  endtask

  function automatic int case_count(string key);
    return case_words.exists(key) ? case_words[key].size() : 0;
  endfunction

  function automatic string case_text(string key, int index = 0);
    if (index >= case_count(key)) begin
      fail($sformatf("case %s has no word %0d for %s", case_file, index, key));
      return "";
    end
    return case_words[key][index];
  endfunction

  function automatic int case_number(string key, int index = 0);
    int value = 0;
    if (case_text(key, index) != "" && $sscanf(case_words[key][index], "%d", value) != 1)
      fail($sformatf("case %s: %s is not a number", case_file, key));
    return value;
  endfunction

  function automatic logic [31:0] case_data(string key, int index);
    logic [31:0] value = '0;
    if (case_text(key, index) != "" && $sscanf(case_words[key][index], "%h", value) != 1)
      fail($sformatf("case %s: %s is not hexadecimal", case_file, key));
    return value;
  endfunction

  // 0, 1, or -1 for x, either value
  function automatic int case_bit(string key, int index);
    string word = case_text(key, index);
    if (word == "x")
      return -1;
    return case_number(key, index);
  endfunction

  function automatic string bit_text(int value);
    return value < 0 ? "either value" : $sformatf("%0d", value);
  endfunction

  // =====================================================================
  // Overrun run
  // =====================================================================

  // Bit 17 that the model allows for a read between two edges, or -1
  // when it allows both
  function automatic int model_overrun(int slice, longint low_edge, longint high_edge);
    bit one  = slice_model[slice].overrun_readable(1, low_edge, high_edge);
    bit zero = slice_model[slice].overrun_readable(0, low_edge, high_edge);
    return one && zero ? -1 : int'(one);
  endfunction

  function automatic void compare_case(int model_value, int case_value, string what);
    if (model_value != case_value)
      fail($sformatf("%s: the model gives OVERRUN %s where the case expects %s", what, bit_text(model_value),
                     bit_text(case_value)));
  endfunction

  // STATUS of a settled slice, held to the model and the model to the case
  task automatic check_overrun(input int slice, input int expected, input string what);
    check_status(slice, staging_model.occupancy[slice], staging_model.outstanding[slice], what);
    compare_case(model_overrun(slice, last_raise_cycle, last_ack_cycle), expected, what);
  endtask

  task automatic check_discards(input int slice, input int earlier, input int expected, input string what);
    int found = slice_model[slice].overruns() - earlier;
    if (found != expected)
      fail($sformatf("%s: the model discarded %0d flits where the case expects %0d", what, found, expected));
  endtask

  task automatic clear_overrun(input int slice);
    register_write(slice_address(slice, SLICE_STATUS), 32'h1 << STATUS_OVERRUN);
    slice_model[slice].overrun_cleared(last_raise_cycle, last_ack_cycle);
    check_overrun(slice, 0, "STATUS after a clear");
  endtask

  // The link, its credits and the row quiet for 20 cycles, and nothing
  // scheduled
  task automatic wait_settled(input int slice);
    int quiet  = 0;
    int waited = 0;
    while (quiet < 20 && waited < 3000) begin
      @(posedge core_clk);
      waited++;
      if (link_valid[slice] || link_credit[slice] || row_valid[slice] || row_credit[slice] ||
          past_credit_flits[slice] > 0 || row_grants[slice] > 0)
        quiet = 0;
      else
        quiet++;
    end
    if (waited >= 3000)
      fail($sformatf("slice %0d did not settle in 3,000 cycles", slice));
  endtask

  // With the row held the staging buffer fills as far as the credits go
  task automatic fill_staging(input int slice);
    send_percent[slice] = 100;
    wait_settled(slice);
    send_percent[slice] = 0;
  endtask

  task automatic check_sent(input int slice, input string what);
    if (past_credit_flits[slice] != 0)
      fail($sformatf("%s: link %0d did not send its flit past the credits", what, slice));
  endtask

  // One flit past the credits a trial, each trial after a core reset
  task automatic run_past_credits(input int slice);
    for (int trial = 0; trial < case_count("gap"); trial++) begin
      int    gap = case_number("gap", trial);
      string what = $sformatf("gap %0d", gap);
      if (trial > 0) begin
        core_reset(16);
        wait_running();
      end
      past_credit_flits[slice] = 1;
      past_credit_wait[slice]  = gap;
      past_credit_bad[slice]   = case_number("bad");
      fill_staging(slice);
      check_sent(slice, what);
      check_discards(slice, 0, case_number("discard", trial), what);
      check_overrun(slice, case_bit("value", trial), $sformatf("STATUS, %s", what));
      if (slice_model[slice].drop_count_low() != 32'(case_number("drops", trial)))
        fail($sformatf("%s: the model counts %0d drops where the case expects %0d", what,
                       slice_model[slice].drop_count_low(), case_number("drops", trial)));
      expect_read(slice_address(slice, SLICE_DROP_COUNT), slice_model[slice].drop_count_low(),
                  $sformatf("DROP_COUNT, %s", what));
      $display("NOTE %s: %0d discarded, %0d sent, %0d credits back", what, slice_model[slice].overruns(),
               sender[slice].sent, sender[slice].returned);

      // Every staged flit leaves intact and in order
      row_hold[slice] = 0;
      wait_settled(slice);
      row_hold[slice] = 1;
      check_overrun(slice, case_bit("value", trial), $sformatf("STATUS after the staged flits left, %s", what));
      check_sequence_registers(slice);
    end
  endtask

  // A link that keeps to its credits with the row held
  task automatic run_compliant(input int slice);
    send_limit[slice] = case_number("send");
    fill_staging(slice);
    if (sender[slice].sent != send_limit[slice])
      fail($sformatf("link %0d sent %0d flits on its credits, the case needs %0d", slice, sender[slice].sent,
                     send_limit[slice]));
    check_discards(slice, 0, case_number("discard"), "row held");
    check_overrun(slice, case_bit("value", 0), "STATUS with the row held");
    row_hold[slice] = 0;
    wait_settled(slice);
    row_hold[slice] = 1;
    check_overrun(slice, case_bit("value", 0), "STATUS after the flits left");
  endtask

  // The last credit is spent in cycle t and the row grants again from
  // t + offset, for every offset of the window
  task automatic run_compliant_sweep(input int slice);
    int first = case_number("offset", 0);
    int last  = case_number("offset", 1);
    credit_reserve[slice] = 1;
    reserve_until[slice]  = cycle + 1_000_000;
    fill_staging(slice);
    if (sender[slice].credits != 1)
      fail($sformatf("link %0d holds %0d credits before the sweep, expected 1", slice, sender[slice].credits));
    for (int offset = first; offset <= last; offset++) begin
      longint spend = cycle + 4;
      reserve_until[slice]   = spend;
      row_grants[slice]      = case_number("burst");
      row_grant_cycle[slice] = spend + offset;
      send_percent[slice]    = 100;
      wait_settled(slice);

      // One credit held back again for the next offset
      reserve_until[slice]   = cycle + 1_000_000;
      row_grants[slice]      = 1;
      row_grant_cycle[slice] = cycle;
      wait_settled(slice);
      send_percent[slice] = 0;
    end
    $display("NOTE offsets %0d to %0d: %0d sent, %0d discarded", first, last, sender[slice].sent,
             slice_model[slice].overruns());
    check_discards(slice, 0, case_number("discard"), "sweep");
    check_overrun(slice, case_bit("value", 0), "STATUS after the sweep");
  endtask

  // The flit past the credits is decided at edge send + 4, and a row
  // credit driven in cycle g has its read sampled at g + 3
  task automatic run_read_meeting(input int slice);
    fill_staging(slice);
    check_overrun(slice, 0, "STATUS with the staging buffer full");
    for (int trial = 0; trial < case_count("offset"); trial++) begin
      int     offset = case_number("offset", trial);
      string  what   = $sformatf("read offset %0d", offset);
      int     earlier = slice_model[slice].overruns();
      longint send   = cycle + 4;
      past_credit_flits[slice] = 1;
      past_credit_cycle[slice] = send;
      row_grants[slice]        = 1;
      row_grant_cycle[slice]   = send + 1 + offset;
      wait_settled(slice);
      check_sent(slice, what);
      check_discards(slice, earlier, case_number("discard", trial), what);
      check_overrun(slice, case_bit("value", trial), $sformatf("STATUS, %s", what));
      $display("NOTE %s: %0d discarded", what, slice_model[slice].overruns() - earlier);
      clear_overrun(slice);

      // An entry freed by the read is taken by a flit past the credits
      if (staging_model.occupancy[slice] < STAGE_DEPTH) begin
        past_credit_flits[slice] = 1;
        past_credit_cycle[slice] = -1;
        wait_settled(slice);
        check_discards(slice, earlier + case_number("discard", trial), 0, $sformatf("refill, %s", what));
      end
    end
  endtask

  // A STATUS read while the staging buffer fills one entry a cycle gives
  // the edge at which the slice acts on a request, counted from the
  // cfg_clk edge that raises reg_req. Each trial then places the overrun
  // decision at that edge plus the offset.
  task automatic run_register_meeting(input int slice);
    string       access = case_text("access");
    logic [31:0] data;
    longint      found;
    int          delay;

    send_percent[slice] = 100;
    while (staging_model.occupancy[slice] < 16)
      @(posedge core_clk);
    register_read(slice_address(slice, SLICE_STATUS), data);
    found = staging_model.read_edge(slice, int'(data[7:0]));
    wait_settled(slice);
    send_percent[slice] = 0;
    if (found < 0) begin
      fail($sformatf("the STATUS read of occupancy %0d matches no single edge of the fill", data[7:0]));
      return;
    end
    delay = int'(found - last_raise_cycle);
    $display("NOTE slice %0d acts on a request %0d core edges after reg_req rises", slice, delay);

    for (int trial = 0; trial < case_count("offset"); trial++) begin
      int     offset = case_number("offset", trial);
      string  what   = $sformatf("%s offset %0d", access, offset);
      longint acting;
      if (model_overrun(slice, cycle, cycle) != 0)
        clear_overrun(slice);
      repeat (3) @(posedge cfg_clk);
      fork
        if (access == "clear")
          register_write(slice_address(slice, SLICE_STATUS), 32'h1 << STATUS_OVERRUN);
        else
          register_read(slice_address(slice, SLICE_STATUS), data);
        begin
          @(request_raised);
          staging_model.request_acts(slice, last_raise_cycle + delay, access == "clear");
          past_credit_cycle[slice] = last_raise_cycle + delay + offset - 4;
          past_credit_flits[slice] = 1;
          if (past_credit_cycle[slice] <= cycle)
            fail($sformatf("%s: the flit would have to be sent before the request", what));
        end
      join
      acting = last_raise_cycle + delay;
      wait_settled(slice);
      check_sent(slice, what);
      if (access == "clear") begin
        slice_model[slice].overrun_cleared(acting, acting);
        check_overrun(slice, case_bit("value", trial), $sformatf("STATUS after the %s", what));
      end else begin
        $display("NOTE %s: OVERRUN read %b", what, data[STATUS_OVERRUN]);
        if (!slice_model[slice].overrun_readable(data[STATUS_OVERRUN], acting, acting))
          fail($sformatf("%s: OVERRUN reads %b, which the model does not allow", what, data[STATUS_OVERRUN]));
        compare_case(model_overrun(slice, acting, acting), case_bit("value", trial), what);
        for (int later = 0; later < 2; later++)
          check_overrun(slice, case_bit("later", trial), $sformatf("STATUS read %0d after the %s", later + 1, what));
      end
    end
  endtask

  // Writes of STATUS with OVERRUN set, each followed by a read
  task automatic run_status_write(input int slice);
    fill_staging(slice);
    for (int trial = 0; trial < case_count("data"); trial++) begin
      logic [31:0] data = case_data("data", trial);
      if (model_overrun(slice, cycle, cycle) != 1) begin
        past_credit_flits[slice] = 1;
        wait_settled(slice);
        check_sent(slice, "overrun before a write");
        check_overrun(slice, 1, "STATUS after an overrun");
      end
      register_write(slice_address(slice, SLICE_STATUS), data);
      if (data[STATUS_OVERRUN])
        slice_model[slice].overrun_cleared(last_raise_cycle, last_ack_cycle);
      check_overrun(slice, case_bit("value", trial), $sformatf("STATUS after writing %h", data));
    end
  endtask

  // OVERRUN set, then a core reset, then traffic on a full set of credits
  task automatic run_status_reset(input int slice);
    fill_staging(slice);
    past_credit_flits[slice] = 1;
    wait_settled(slice);
    check_sent(slice, "overrun before the reset");
    check_overrun(slice, case_bit("value", 0), "STATUS before the core reset");
    core_reset(16);
    @(posedge cfg_clk);
    check_overrun(slice, case_bit("value", 1), "STATUS in the first cfg_clk cycle after the core reset");
    wait_running();
    row_hold[slice]     = 0;
    send_percent[slice] = 100;
    wait_cycles(300);
    send_percent[slice] = 0;
    wait_settled(slice);
    if (sender[slice].sent < 300 - 20)
      fail($sformatf("link %0d sent %0d flits in 300 cycles after the core reset", slice, sender[slice].sent));
    check_overrun(slice, case_bit("value", 1), "STATUS after traffic");
  endtask

  // The sweep must reach its meeting at one edge of the staging model
  function automatic void check_cover(int slice, string meeting, int earlier);
    int count;
    if (meeting == "none")
      return;
    count = staging_model.meetings(slice, meeting);
    if (count < 0) begin
      fail($sformatf("unknown meeting %s", meeting));
      return;
    end
    $display("NOTE the %s meeting came at %0d edges", meeting, count - earlier);
    if (count == earlier)
      fail($sformatf("the %s meeting never happened in any trial", meeting));
  endfunction

  task automatic run_case();
    string mode;
    int    slice;
    int    earlier;
    read_case();
    if (error_count > errors_before_case)
      return;
    mode    = case_text("mode");
    slice   = case_number("slice");
    earlier = staging_model.meetings(slice, case_text("cover"));
    $display("NOTE case %s, %s on slice %0d", case_file, mode, slice);
    set_rows(8, 1);
    set_traffic(0, 0, 1);
    row_hold[slice] = 1;
    timing_check    = 1;
    wait_settled(slice);
    case (mode)
      "past_credits":     run_past_credits(slice);
      "compliant":        run_compliant(slice);
      "compliant_sweep":  run_compliant_sweep(slice);
      "read_meeting":     run_read_meeting(slice);
      "register_meeting": run_register_meeting(slice);
      "status_write":     run_status_write(slice);
      "status_reset":     run_status_reset(slice);
      default:            fail($sformatf("unknown case mode %s", mode));
    endcase
    drain();
    check_sequence_registers(slice);
    check_rest_registers();
    check_cover(slice, case_text("cover"), earlier);
    final_checks();
  endtask

  // One case from +case=FILE, or every case of the list in +cases=FILE
  // with a core reset before each but the first
  task automatic run_overrun();
    string list_file;
    string files [$];
    int    passed = 0;
    if ($value$plusargs("cases=%s", list_file))
      read_case_list(list_file, files);
    else if ($value$plusargs("case=%s", case_file))
      files.push_back(case_file);
    if (files.size() == 0) begin
      fail("the overrun test needs +case=FILE or +cases=LIST");
      return;
    end

    foreach (files[index]) begin
      if (index > 0) begin
        core_reset(16);
        wait_running();
      end
      errors_before_case = error_count;
      case_file          = files[index];
      run_case();
      if (error_count == errors_before_case) begin
        passed++;
        $display("CASE %s pass", case_file);
      end else
        $display("CASE %s FAIL, error count %0d", case_file, error_count - errors_before_case);
    end
    errors_before_case = error_count;
    $display("NOTE %0d of %0d cases passed", passed, files.size());
  endtask

  // =====================================================================
  // Random mixture run
  // =====================================================================

  task automatic run_random();
    logic [31:0] data;
    for (int phase = 0; phase < 12; phase++) begin
      for (int slice = 0; slice < SLICES; slice++) begin
        send_percent[slice]   = random_below(4) == 0 ? 100 : random_below(101);
        drop_percent[slice]   = random_below(3) == 0 ? 0 : random_below(40);
        drop_burst[slice]     = 1 + random_below(8);
        fixed_stream[slice]   = random_below(3) == 0 ? random_below(STREAMS) : -1;
        payload_kind[slice]   = random_below(10) == 0;
        row_space[slice]      = 1 + random_below(12);
        row_turnaround[slice] = 1 + random_below(3);
        row_hold[slice]       = random_below(8) == 0;
      end
      case (random_below(4))
        0: write_group_map(permuted_map(random_below(8)));
        1: begin
          logic [23:0] map;
          for (int row = 0; row < SLICES; row++)
            map[GROUP_W*row +: GROUP_W] = GROUP_W'(random_below(3));
          write_group_map(map);
        end
        2: begin
          register_read(slice_address(random_below(SLICES), SLICE_STATUS), data);
          if (data[7:0] > STAGE_DEPTH || data[11:8] > EB_DEPTH_PLANNED || data[31:12] != 0)
            fail($sformatf("STATUS under traffic reads %h", data));
        end
        default: wait_cycles(50);
      endcase
      wait_cycles(150 + random_below(300));
      for (int row = 0; row < SLICES; row++)
        row_hold[row] = 0;
    end
    drain();
    for (int slice = 0; slice < SLICES; slice += 5)
      check_sequence_registers(slice);
    check_rest_registers();
  endtask

  // =====================================================================
  // Sequence of a run
  // =====================================================================

  initial begin
    logic [31:0] data;

    core_rst_n  = 1'b0;
    cfg_rst_n   = 1'b0;
    link_flit   = '0;
    link_valid  = '0;
    row_credit  = '0;
    reg_req     = 1'b0;
    reg_write   = 1'b0;
    reg_addr    = '0;
    reg_wdata   = '0;
    bist_mode   = 1'b0;
    bist_start  = 1'b0;
    scan_enable = 1'b0;
    scan_mode   = 1'b0;
    scan_in     = '0;
    #0;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    if (random_state == 0)
      random_state = 1;
    cfg_phase_ns = 0.13 + real'(random_below(8)) / 10.0;
    if (crc32_engine::compute('0) != ZERO_PAYLOAD_CRC)
      fail("reference CRC of the zero payload is wrong");
    $display("NOTE test %s seed %0d core_clk %.3f ns EB_DEPTH %0d", test_name, seed, core_period_ns, EB_DEPTH_PLANNED);
    clocks_running = 1;

    // Rows of the register run grant nothing until the reset values are read
    if (test_name == "registers")
      set_rows(0, 1);

    // Both resets together at power-up, over several cfg_clk cycles
    wait_cycles(50 + random_below(5));
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    wait_running();

    case (test_name)
      "workload":     run_workload();
      "crc":          run_crc();
      "backpressure": run_backpressure();
      "groups":       run_groups();
      "registers":    run_registers();
      "core_reset":   run_core_reset();
      "cfg_reset":    run_cfg_reset();
      "memory_test":  run_memory_test();
      "random":       run_random();
      "macro_faults": run_macro_faults();
      "overrun":      run_overrun();
      "xprop": begin
        set_rows(8, 1);
        set_traffic(100, 10, 2);
        wait_cycles(200);
        expect_read(spine_address(SPINE_GROUP_MAP), GROUP_MAP_RESET, "GROUP_MAP");
        core_reset(16);
        wait_running();
        wait_cycles(100);
        expect_read(spine_address(SPINE_GROUP_MAP), GROUP_MAP_RESET, "GROUP_MAP after a core reset");
        drain();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    drain();
    final_checks();
    finish_run();
  end

  task automatic finish_run();
    if (error_count > 0) begin
      $display("BENCH FAIL %0d errors in test %s", error_count, test_name);
      $error("tile testbench failed");
    end else begin
      $display("NOTE %0d core cycles, %.1f ns", cycle, $realtime);
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // Watchdog
  initial begin
    #400_000;
    fail("watchdog: the run did not finish");
    finish_run();
  end

endmodule
