// =====================================================================
// wsi_slice.sv        Tupungato-WSI slice partition
// =====================================================================

module wsi_slice
  import wsi_pkg::*;
#(
  parameter int EB_DEPTH = EB_DEPTH_PLANNED
) (
  input  logic                    core_clk,
  input  logic                    core_rst,

  // West link
  input  logic [FLIT_W-1:0]       link_flit,
  input  logic                    link_valid,
  output logic                    link_credit,
  output logic                    link_ready,

  // East row
  output logic [FLIT_W-1:0]       row_flit,
  output logic                    row_valid,
  input  logic                    row_credit,
  output logic                    row_ready,

  // Backpressure merge
  output logic                    merge_announce,
  output logic                    merge_credit,
  input  logic                    merge_release,

  // Register access
  input  logic                    csr_valid,
  input  logic                    csr_write,
  input  logic [9:0]              csr_addr,
  input  logic [31:0]             csr_wdata,
  output logic                    csr_ready,
  output logic [31:0]             csr_rdata,

  // Memory test
  input  logic                    bist_mode,
  input  logic                    bist_run,
  input  logic                    bist_write,
  input  logic                    bist_read,
  input  logic [STAGE_ADDR_W-1:0] bist_addr,
  input  logic                    bist_data,
  input  logic                    bist_check,
  input  logic                    bist_expect,
  output logic [MACROS-1:0]       bist_fail,

  // Scan
  input  logic                    scan_enable,
  /* verilator lint_off UNUSEDSIGNAL */
  // Chains are stitched after placement, so scan_in has no load here.
  input  logic [SLICE_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SLICE_CHAINS-1:0] scan_out
);

  assign scan_out = '0;

  // =================================================================
  // Reset and mode pin registers
  // =================================================================

  logic reset;
  logic test_mode;

  always_ff @(posedge core_clk) begin
    reset     <= core_rst;
    test_mode <= bist_mode;
  end

  // =================================================================
  // Receive, check and stamp
  // =================================================================

  logic [FLIT_W-1:0]             link_register;
  logic                          link_register_valid;
  logic [FLIT_W-1:0]             checked_flit;
  logic                          checked_valid;
  logic                          crc_match;
  logic [STREAMS-1:0]            stream_select;
  logic [FLIT_W-1:0]             stamped_flit;
  logic                          write_enable;
  logic                          drop;
  logic [STREAMS-1:0][SEQ_W-1:0] sequence_count;
  logic [31:0]                   drop_count;
  logic [STREAMS-1:0]            sequence_write;
  logic                          drop_count_write;
  logic [31:0]                   register_data;
  logic                          staging_full;
  logic                          overrun;

  link_receiver receiver (
    .clock      (core_clk),
    .reset      (reset),
    .test_mode  (test_mode),
    .link_flit  (link_flit),
    .link_valid (link_valid),
    .link_ready (link_ready),
    .flit       (link_register),
    .valid      (link_register_valid)
  );

  crc_checker checking (
    .clock         (core_clk),
    .reset         (reset),
    .scan_enable   (scan_enable),
    .flit_in       (link_register),
    .valid_in      (link_register_valid),
    .flit          (checked_flit),
    .valid         (checked_valid),
    .crc_match     (crc_match),
    .stream_select (stream_select)
  );

  sequence_stamper stamper (
    .clock            (core_clk),
    .reset            (reset),
    .scan_enable      (scan_enable),
    .flit             (checked_flit),
    .valid            (checked_valid),
    .crc_match        (crc_match),
    .stream_select    (stream_select),
    .full             (staging_full),
    .sequence_write   (sequence_write),
    .drop_count_write (drop_count_write),
    .write_data       (register_data),
    .stamped_flit     (stamped_flit),
    .write_enable     (write_enable),
    .drop             (drop),
    .overrun          (overrun),
    .sequence_count   (sequence_count),
    .drop_count       (drop_count)
  );

  // =================================================================
  // Staging
  // =================================================================

  logic [FLIT_W-1:0] read_flit;
  logic [7:0]        occupancy;

  staging_buffer #(
    .EB_DEPTH (EB_DEPTH)
  ) staging (
    .clock          (core_clk),
    .reset          (reset),
    .scan_enable    (scan_enable),
    .test_mode      (test_mode),
    .write_flit     (stamped_flit),
    .write_enable   (write_enable),
    .merge_release  (merge_release),
    .merge_announce (merge_announce),
    .read_flit      (read_flit),
    .occupancy      (occupancy),
    .full           (staging_full),
    .bist_run       (bist_run),
    .bist_write     (bist_write),
    .bist_read      (bist_read),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_check     (bist_check),
    .bist_expect    (bist_expect),
    .bist_fail      (bist_fail)
  );

  // =================================================================
  // Elastic buffer and output stations
  // =================================================================

  logic [FLIT_W-1:0] next_flit;
  logic [3:0]        buffer_entries;
  logic [FLIT_W-1:0] station_flit;
  logic              station_valid;

  elastic_buffer #(
    .DEPTH (EB_DEPTH)
  ) buffer (
    .clock        (core_clk),
    .reset        (reset),
    .scan_enable  (scan_enable),
    .read_sampled (merge_announce),
    .read_flit    (read_flit),
    .release_flit (merge_release),
    .next_flit    (next_flit),
    .entries      (buffer_entries)
  );

  output_station first_station (
    .clock       (core_clk),
    .reset       (reset),
    .scan_enable (scan_enable),
    .load        (merge_release),
    .flit_in     (next_flit),
    .flit        (station_flit),
    .valid       (station_valid)
  );

  output_station second_station (
    .clock       (core_clk),
    .reset       (reset),
    .scan_enable (scan_enable),
    .load        (station_valid),
    .flit_in     (station_flit),
    .flit        (row_flit),
    .valid       (row_valid)
  );

  // =================================================================
  // Credits and registers
  // =================================================================

  credit_return credits (
    .clock        (core_clk),
    .reset        (reset),
    .test_mode    (test_mode),
    .read_credit  (merge_announce),
    .drop_credit  (drop),
    .link_credit  (link_credit),
    .row_credit   (row_credit),
    .row_ready    (row_ready),
    .merge_credit (merge_credit)
  );

  slice_registers registers (
    .clock            (core_clk),
    .reset            (reset),
    .test_mode        (test_mode),
    .csr_valid        (csr_valid),
    .csr_write        (csr_write),
    .csr_addr         (csr_addr),
    .csr_wdata        (csr_wdata),
    .csr_ready        (csr_ready),
    .csr_rdata        (csr_rdata),
    .drop_count       (drop_count),
    .sequence_count   (sequence_count),
    .occupancy        (occupancy),
    .buffer_entries   (buffer_entries),
    .overrun          (overrun),
    .sequence_write   (sequence_write),
    .drop_count_write (drop_count_write),
    .write_data       (register_data)
  );

endmodule
