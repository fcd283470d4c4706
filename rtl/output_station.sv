// =====================================================================
// output_station.sv   Gated flit register with valid
// =====================================================================

module output_station
  import wsi_pkg::*;
(
  input  logic              clock,
  input  logic              reset,
  input  logic              scan_enable,

  input  logic              load,
  input  logic [FLIT_W-1:0] flit_in,

  output logic [FLIT_W-1:0] flit,
  output logic              valid
);

  logic station_clock;

  clock_gate station_gate (
    .clock       (clock),
    .enable      (load),
    .scan_enable (scan_enable),
    .gated_clock (station_clock)
  );

  // Flit
  always_ff @(posedge station_clock) begin
    flit <= flit_in;
  end

  // Valid
  always_ff @(posedge clock) begin
    if (reset)
      valid <= 1'b0;
    else
      valid <= load;
  end

endmodule
