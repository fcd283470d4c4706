// =====================================================================
// link_receiver.sv    West link input register and ready
// =====================================================================

module link_receiver
  import wsi_pkg::*;
(
  input  logic              clock,
  input  logic              reset,
  input  logic              test_mode,

  input  logic [FLIT_W-1:0] link_flit,
  input  logic              link_valid,
  output logic              link_ready,

  output logic [FLIT_W-1:0] flit,
  output logic              valid
);

  // Ready
  always_ff @(posedge clock) begin
    if (reset)
      link_ready <= 1'b0;
    else
      link_ready <= ~test_mode;
  end

  // A flit offered while ready is low is dropped here and returns no credit.
  always_ff @(posedge clock) begin
    if (reset)
      valid <= 1'b0;
    else
      valid <= link_valid & link_ready;
  end

  // Input register
  always_ff @(posedge clock) begin
    flit <= link_flit;
  end

endmodule
