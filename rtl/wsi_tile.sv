// =====================================================================
// wsi_tile.sv         Weight-streaming ingress tile top level
// =====================================================================

module wsi_tile
  import wsi_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        core_rst_n,
  input  logic                        cfg_clk,
  input  logic                        cfg_rst_n,

  // West links
  input  logic [SLICES*FLIT_W-1:0]    link_flit,
  input  logic [SLICES-1:0]           link_valid,
  output logic [SLICES-1:0]           link_credit,
  output logic [SLICES-1:0]           link_ready,

  // East rows
  output logic [SLICES*FLIT_W-1:0]    row_flit,
  output logic [SLICES-1:0]           row_valid,
  input  logic [SLICES-1:0]           row_credit,
  output logic [SLICES-1:0]           row_ready,

  // Register port
  input  logic                        reg_req,
  input  logic                        reg_write,
  input  logic [15:0]                 reg_addr,
  input  logic [31:0]                 reg_wdata,
  output logic                        reg_ack,
  output logic [31:0]                 reg_rdata,

  // Memory test
  input  logic                        bist_mode,
  input  logic                        bist_start,
  output logic                        bist_done,
  output logic                        bist_fail,

  // Scan
  input  logic                        scan_enable,
  input  logic                        scan_mode,
  input  logic [TILE_CHAINS-1:0]      scan_in,
  output logic [TILE_CHAINS-1:0]      scan_out
);

  logic [SLICES-1:0]                  slice_core_rst;
  logic [SLICES-1:0]                  slice_bist_mode;
  logic [SLICES-1:0]                  merge_announce;
  logic [SLICES-1:0]                  merge_credit;
  logic [SLICES-1:0]                  merge_release;

  logic [SLICES-1:0]                  csr_valid;
  logic                               csr_write;
  logic [9:0]                         csr_addr;
  logic [31:0]                        csr_wdata;
  logic [SLICES-1:0]                  csr_ready;
  logic [SLICES-1:0][31:0]            csr_rdata;

  logic                               bist_run;
  logic                               bist_write;
  logic                               bist_read;
  logic [STAGE_ADDR_W-1:0]            bist_addr;
  logic                               bist_data;
  logic                               bist_check;
  logic                               bist_expect;
  logic [SLICES-1:0][MACROS-1:0]      slice_bist_fail;

  // ===================================================================
  // Spine
  // ===================================================================

  wsi_spine u_spine (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .cfg_clk         (cfg_clk),
    .cfg_rst_n       (cfg_rst_n),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .bist_mode       (bist_mode),
    .bist_start      (bist_start),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in[TILE_CHAINS-1 -: SPINE_CHAINS]),
    .scan_out        (scan_out[TILE_CHAINS-1 -: SPINE_CHAINS]),
    .slice_core_rst  (slice_core_rst),
    .slice_bist_mode (slice_bist_mode),
    .merge_announce  (merge_announce),
    .merge_credit    (merge_credit),
    .merge_release   (merge_release),
    .csr_valid       (csr_valid),
    .csr_write       (csr_write),
    .csr_addr        (csr_addr),
    .csr_wdata       (csr_wdata),
    .csr_ready       (csr_ready),
    .csr_rdata       (csr_rdata),
    .bist_run        (bist_run),
    .bist_write      (bist_write),
    .bist_read       (bist_read),
    .bist_addr       (bist_addr),
    .bist_data       (bist_data),
    .bist_check      (bist_check),
    .bist_expect     (bist_expect),
    .slice_bist_fail (slice_bist_fail)
  );

  // ===================================================================
  // Slices
  // ===================================================================

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    wsi_slice u_slice (
      .core_clk       (core_clk),
      .core_rst       (slice_core_rst[s]),
      .link_flit      (link_flit[s*FLIT_W +: FLIT_W]),
      .link_valid     (link_valid[s]),
      .link_credit    (link_credit[s]),
      .link_ready     (link_ready[s]),
      .row_flit       (row_flit[s*FLIT_W +: FLIT_W]),
      .row_valid      (row_valid[s]),
      .row_credit     (row_credit[s]),
      .row_ready      (row_ready[s]),
      .merge_announce (merge_announce[s]),
      .merge_credit   (merge_credit[s]),
      .merge_release  (merge_release[s]),
      .csr_valid      (csr_valid[s]),
      .csr_write      (csr_write),
      .csr_addr       (csr_addr),
      .csr_wdata      (csr_wdata),
      .csr_ready      (csr_ready[s]),
      .csr_rdata      (csr_rdata[s]),
      .bist_mode      (slice_bist_mode[s]),
      .bist_run       (bist_run),
      .bist_write     (bist_write),
      .bist_read      (bist_read),
      .bist_addr      (bist_addr),
      .bist_data      (bist_data),
      .bist_check     (bist_check),
      .bist_expect    (bist_expect),
      .bist_fail      (slice_bist_fail[s]),
      .scan_enable    (scan_enable),
      .scan_in        (scan_in[s*SLICE_CHAINS +: SLICE_CHAINS]),
      .scan_out       (scan_out[s*SLICE_CHAINS +: SLICE_CHAINS])
    );
  end

endmodule
