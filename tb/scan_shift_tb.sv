// =====================================================================
// scan_shift_tb.sv    Scan shift through every chain of a netlist
// =====================================================================

module scan_shift_tb;

  import wsi_pkg::*;

`ifdef SCAN_TILE
  localparam int    CHAINS = TILE_CHAINS;
  localparam string LEVEL  = "tile";
`else
  localparam int    CHAINS = SLICE_CHAINS;
  localparam string LEVEL  = "slice";
`endif
  localparam int    MAX_CYCLES  = 2048;
  localparam time   HALF_PERIOD = 5ns;

  logic              core_clk = 1'b0;
  logic              cfg_clk  = 1'b0;
  logic [CHAINS-1:0] scan_in  = '0;
  logic [CHAINS-1:0] scan_out;

  int lengths    [CHAINS];
  int inversions [CHAINS];
  bit shifted_in  [CHAINS][MAX_CYCLES];
  bit shifted_out [CHAINS][MAX_CYCLES];

  // ===================================================================
  // Clocks
  // ===================================================================

  // Both clocks at 100 MHz in phase
  always #(HALF_PERIOD) begin
    core_clk = ~core_clk;
    cfg_clk  = ~cfg_clk;
  end

  // ===================================================================
  // Design in shift mode
  // ===================================================================

`ifdef SCAN_TILE
  wsi_tile dut (
    .core_clk    (core_clk),
    .core_rst_n  (1'b1),
    .cfg_clk     (cfg_clk),
    .cfg_rst_n   (1'b1),
    .link_flit   ('0),
    .link_valid  ('0),
    .link_credit (),
    .link_ready  (),
    .row_flit    (),
    .row_valid   (),
    .row_credit  ('0),
    .row_ready   (),
    .reg_req     (1'b0),
    .reg_write   (1'b0),
    .reg_addr    ('0),
    .reg_wdata   ('0),
    .reg_ack     (),
    .reg_rdata   (),
    .bist_mode   (1'b0),
    .bist_start  (1'b0),
    .bist_done   (),
    .bist_fail   (),
    .scan_enable (1'b1),
    .scan_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`else
  wsi_slice dut (
    .core_clk       (core_clk),
    .core_rst       (1'b0),
    .link_flit      ('0),
    .link_valid     (1'b0),
    .link_credit    (),
    .link_ready     (),
    .row_flit       (),
    .row_valid      (),
    .row_credit     (1'b0),
    .row_ready      (),
    .merge_announce (),
    .merge_credit   (),
    .merge_release  (1'b0),
    .csr_valid      (1'b0),
    .csr_write      (1'b0),
    .csr_addr       ('0),
    .csr_wdata      ('0),
    .csr_ready      (),
    .csr_rdata      (),
    .bist_mode      (1'b0),
    .bist_run       (1'b0),
    .bist_write     (1'b0),
    .bist_read      (1'b0),
    .bist_addr      ('0),
    .bist_data      (1'b0),
    .bist_check     (1'b0),
    .bist_expect    (1'b0),
    .bist_fail      (),
    .scan_enable    (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );
`endif

  // ===================================================================
  // Chain table
  // ===================================================================

  // One line a chain: index, length in flops, inversions

  function automatic int read_chains(string path);
    int    file;
    int    index;
    int    length;
    int    inverted;
    int    count = 0;
    int    longest = 0;
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "scan_shift_tb: cannot open the chain table %s", path);
    while ($fscanf(file, "%d %d %d", index, length, inverted) == 3) begin
      if (index < 0 || index >= CHAINS || length < 1)
        $fatal(1, "scan_shift_tb: chain table line %0d %0d %0d out of range", index, length, inverted);
      lengths[index]    = length;
      inversions[index] = inverted;
      longest = length > longest ? length : longest;
      count++;
    end
    $fclose(file);
    if (count != CHAINS)
      $fatal(1, "scan_shift_tb: %0d chains in %s, the %s has %0d", count, path, LEVEL, CHAINS);
    return longest;
  endfunction

  // Delay and polarity under which a chain's output repeats its input,
  // or -1, for the report of a failing chain
  function automatic int matching_delay(int chain, int cycles, output bit polarity);
    bit repeats;
    for (int delay = 0; delay < cycles / 2; delay++)
      for (int flip = 0; flip < 2; flip++) begin
        repeats = 1'b1;
        for (int cycle = delay; cycle < cycles && repeats; cycle++)
          repeats = shifted_out[chain][cycle] == (shifted_in[chain][cycle - delay] ^ bit'(flip));
        if (repeats) begin
          polarity = bit'(flip);
          return delay;
        end
      end
    return -1;
  endfunction

  // ===================================================================
  // Shift
  // ===================================================================

  initial begin
    string path;
    int    seed = 1;
    int    longest;
    int    cycles;
    int    failed = 0;
    int    mismatches;
    int    first_miss;
    bit    flip;
    int    delay;
    bit    polarity;

    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "scan_shift_tb: no +chains=FILE");
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    longest = read_chains(path);
    cycles  = 2 * longest + 64;
    if (cycles > MAX_CYCLES)
      $fatal(1, "scan_shift_tb: a chain of %0d flops is longer than the bench holds", longest);

    // A bit enters after each falling edge and is captured at the next
    // rising edge, so it leaves scan_out a chain length of falling edges
    // later.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        shifted_out[chain][cycle] = scan_out[chain];
        shifted_in[chain][cycle]  = 1'($urandom());
        scan_in[chain]            = shifted_in[chain][cycle];
      end
    end

    // Compare every bit that crossed the whole chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches = 0;
      first_miss = -1;
      flip       = bit'(inversions[chain] % 2);
      for (int cycle = lengths[chain]; cycle < cycles; cycle++)
        if (shifted_out[chain][cycle] != (shifted_in[chain][cycle - lengths[chain]] ^ flip)) begin
          mismatches++;
          if (first_miss < 0)
            first_miss = cycle;
        end
      if (mismatches == 0) begin
        $display("chain %3d  length %3d  %s  %0d bits  pass", chain, lengths[chain],
                 flip ? "inverted" : "true    ", cycles - lengths[chain]);
      end else begin
        delay = matching_delay(chain, cycles, polarity);
        failed++;
        $display("chain %3d  length %3d  %s  %0d of %0d bits wrong, first at cycle %0d, %s", chain,
                 lengths[chain], flip ? "inverted" : "true    ", mismatches, cycles - lengths[chain], first_miss,
                 delay < 0 ? "no delay repeats the input"
                           : $sformatf("the output repeats the input %0s after %0d cycles",
                                       polarity ? "inverted" : "true", delay));
      end
    end

    if (failed != 0)
      $fatal(1, "SCAN SHIFT FAIL %s: %0d of %0d chains", LEVEL, failed, CHAINS);
    $display("SCAN SHIFT PASS %s: %0d chains, %0d cycles", LEVEL, CHAINS, cycles);
    $finish;
  end

endmodule
