// =====================================================================
// wsi_spine.sv        Tile spine logic between the slices
// =====================================================================

module wsi_spine
  import wsi_pkg::*;
(
  input  logic                                  core_clk,
  input  logic                                  core_rst_n,
  input  logic                                  cfg_clk,
  input  logic                                  cfg_rst_n,

  // Register port
  input  logic                                  reg_req,
  input  logic                                  reg_write,
  input  logic [15:0]                           reg_addr,
  input  logic [31:0]                           reg_wdata,
  output logic                                  reg_ack,
  output logic [31:0]                           reg_rdata,

  // Memory test pins
  input  logic                                  bist_mode,
  input  logic                                  bist_start,
  output logic                                  bist_done,
  output logic                                  bist_fail,

  // Scan
  input  logic                                  scan_mode,
  // Chains are stitched into the netlist after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SPINE_CHAINS-1:0]               scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SPINE_CHAINS-1:0]               scan_out,

  // Slice control
  output logic [SLICES-1:0]                     slice_core_rst,
  output logic [SLICES-1:0]                     slice_bist_mode,

  // Merge
  input  logic [SLICES-1:0]                     merge_announce,
  input  logic [SLICES-1:0]                     merge_credit,
  output logic [SLICES-1:0]                     merge_release,

  // Slice register bus
  output logic [SLICES-1:0]                     csr_valid,
  output logic                                  csr_write,
  output logic [9:0]                            csr_addr,
  output logic [31:0]                           csr_wdata,
  input  logic [SLICES-1:0]                     csr_ready,
  input  logic [SLICES-1:0][31:0]               csr_rdata,

  // Memory test bus
  output logic                                  bist_run,
  output logic                                  bist_write,
  output logic                                  bist_read,
  output logic [STAGE_ADDR_W-1:0]               bist_addr,
  output logic                                  bist_data,
  output logic                                  bist_check,
  output logic                                  bist_expect,
  input  logic [SLICES-1:0][MACROS-1:0]         slice_bist_fail
);

  logic                                  core_rst_sync_n;
  logic                                  cfg_rst_sync_n;
  logic [SLICES-1:0]                     slice_core_rst_q;
  logic                                  spine_rst_stage_q;
  logic                                  spine_rst_q;
  logic [SLICES-1:0]                     slice_bist_mode_q;
  logic                                  bist_mode_q;

  logic                                  request;
  logic                                  hold_write;
  logic [15:2]                           hold_addr;
  logic [31:0]                           hold_wdata;
  logic                                  acknowledge;
  logic [31:0]                           read_data;

  logic                                  spine_access;
  logic [31:0]                           spine_rdata;
  logic                                  map_write;
  logic [SLICES*GROUP_W-1:0]             group_map;
  logic [SLICES-1:0][ROW_CREDIT_W-1:0]   credit_count;
  logic [SLICES-1:0][ANNOUNCE_W-1:0]     announce_count;
  logic                                  bist_running;

  // ===================================================================
  // Resets and mode
  // ===================================================================

  reset_synchronizer u_core_rst_sync (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (core_rst_sync_n)
  );

  reset_synchronizer u_cfg_rst_sync (
    .clk        (cfg_clk),
    .rst_n      (cfg_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (cfg_rst_sync_n)
  );

  // Each slice registers core_rst again at its pin, so the spine's own
  // logic takes its reset through two stages to leave reset on the
  // same edge as the slices. One stage a slice keeps the fanout local.
  always_ff @(posedge core_clk) begin
    slice_core_rst_q  <= {SLICES{~core_rst_sync_n}};
    spine_rst_stage_q <= ~core_rst_sync_n;
    spine_rst_q       <= spine_rst_stage_q;
  end

  // Static memory test mode, one copy a slice
  always_ff @(posedge core_clk) begin
    slice_bist_mode_q <= {SLICES{bist_mode}};
    bist_mode_q       <= bist_mode;
  end

  assign slice_core_rst  = slice_core_rst_q;
  assign slice_bist_mode = slice_bist_mode_q;

  // ===================================================================
  // Register port
  // ===================================================================

  register_port u_register_port (
    .clk         (cfg_clk),
    .rst_n       (cfg_rst_sync_n),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .request     (request),
    .hold_write  (hold_write),
    .hold_addr   (hold_addr),
    .hold_wdata  (hold_wdata),
    .acknowledge (acknowledge),
    .read_data   (read_data)
  );

  register_bridge u_register_bridge (
    .clk          (core_clk),
    .rst          (spine_rst_q),
    .cfg_rst_n    (cfg_rst_n),
    .request      (request),
    .hold_write   (hold_write),
    .hold_addr    (hold_addr),
    .hold_wdata   (hold_wdata),
    .acknowledge  (acknowledge),
    .read_data    (read_data),
    .csr_valid    (csr_valid),
    .csr_write    (csr_write),
    .csr_addr     (csr_addr),
    .csr_wdata    (csr_wdata),
    .csr_ready    (csr_ready),
    .csr_rdata    (csr_rdata),
    .spine_access (spine_access),
    .spine_rdata  (spine_rdata)
  );

  spine_registers u_spine_registers (
    .access          (spine_access),
    .write           (csr_write),
    .addr            (csr_addr),
    .read_data       (spine_rdata),
    .map_write       (map_write),
    .group_map       (group_map),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .bist_running    (bist_running),
    .bist_fail_flags (slice_bist_fail),
    .credit_count    (credit_count),
    .announce_count  (announce_count)
  );

  // ===================================================================
  // Merge
  // ===================================================================

  backpressure_merge u_backpressure_merge (
    .clk            (core_clk),
    .rst            (spine_rst_q),
    .bist_mode      (bist_mode_q),
    .merge_announce (merge_announce),
    .merge_credit   (merge_credit),
    .merge_release  (merge_release),
    .map_write      (map_write),
    .map_wdata      (csr_wdata[SLICES*GROUP_W-1:0]),
    .group_map      (group_map),
    .credit_count   (credit_count),
    .announce_count (announce_count)
  );

  // ===================================================================
  // Memory test
  // ===================================================================

  bist_controller u_bist_controller (
    .clk          (core_clk),
    .rst          (spine_rst_q),
    .bist_mode    (bist_mode_q),
    .bist_start   (bist_start),
    .bist_run     (bist_run),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_check   (bist_check),
    .bist_expect  (bist_expect),
    .fail_flags   (slice_bist_fail),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail),
    .bist_running (bist_running)
  );

  assign scan_out = '0;

endmodule
