// =====================================================================
// scan_clock_gate_cell.sv  Clock gate cell model for scan shift
// =====================================================================

// The shift check copies this module under the name of every clock
// gate cell in the netlists. The cell model generator leaves the gate
// out, since the Liberty gives it as a state table.
module scan_clock_gate_cell (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enabled;

  // Enable latch, open while the clock is low
  always_latch
    if (!CLK)
      enabled <= ENA | SE;

  assign GCLK = CLK & enabled;

endmodule
