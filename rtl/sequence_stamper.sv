// =====================================================================
// sequence_stamper.sv  Drop decision, stream counters and stamping
// =====================================================================

module sequence_stamper
  import wsi_pkg::*;
(
  input  logic                          clock,
  input  logic                          reset,
  input  logic                          scan_enable,

  input  logic [FLIT_W-1:0]             flit,
  input  logic                          valid,
  input  logic                          crc_match,
  input  logic [STREAMS-1:0]            stream_select,
  input  logic                          full,

  input  logic [STREAMS-1:0]            sequence_write,
  input  logic                          drop_count_write,
  input  logic [31:0]                   write_data,

  output logic [FLIT_W-1:0]             stamped_flit,
  output logic                          write_enable,
  output logic                          drop,
  output logic                          overrun,

  output logic [STREAMS-1:0][SEQ_W-1:0] sequence_count,
  output logic [31:0]                   drop_count
);

  logic             arrive;
  logic             accept;
  logic             reject;
  logic [SEQ_W-1:0] current;
  logic [SEQ_W-1:0] following;

  // An overrun flit is discarded before any decision, so it neither
  // writes, drops, counts nor advances its stream.
  assign overrun = valid & full;
  assign arrive  = valid & ~full;
  assign accept  = arrive & crc_match;
  assign reject  = arrive & ~crc_match;

  // Counter read
  always_comb begin
    current = '0;
    for (int n = 0; n < STREAMS; n++) begin
      current = current | (sequence_count[n] & {SEQ_W{stream_select[n]}});
    end
  end

  assign following = current + SEQ_W'(1);

  // Stamp
  always_comb begin
    stamped_flit                   = flit;
    stamped_flit[SEQ_LSB +: SEQ_W] = current;
  end

  // =================================================================
  // Stream counters
  // =================================================================

  // Every flit but an overrun advances its stream, dropped or not. A
  // register write at the same edge takes priority and the increment is
  // lost.
  for (genvar n = 0; n < STREAMS; n++) begin : stream
    logic             load;
    logic             counter_clock;
    logic [SEQ_W-1:0] count;

    assign load = reset | sequence_write[n] | (arrive & stream_select[n]);

    clock_gate counter_gate (
      .clock       (clock),
      .enable      (load),
      .scan_enable (scan_enable),
      .gated_clock (counter_clock)
    );

    always_ff @(posedge counter_clock) begin
      if (reset)
        count <= '0;
      else if (sequence_write[n])
        count <= write_data[SEQ_W-1:0];
      else
        count <= following;
    end

    assign sequence_count[n] = count;
  end

  // =================================================================
  // Drop counter
  // =================================================================

  always_ff @(posedge clock) begin
    if (reset)
      drop_count <= '0;
    else if (drop_count_write)
      drop_count <= write_data;
    else if (reject & ~&drop_count)
      drop_count <= drop_count + 32'd1;
  end

  // Write and credit requests
  always_ff @(posedge clock) begin
    if (reset) begin
      write_enable <= 1'b0;
      drop         <= 1'b0;
    end else begin
      write_enable <= accept;
      drop         <= reject;
    end
  end

endmodule
