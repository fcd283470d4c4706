// =====================================================================
// scan_lockup_latch_cell.sv  Low-transparent latch model for scan shift
// =====================================================================

// The shift check copies this module under the name of every DLL cell
// in the netlists, in place of the generated model.
module scan_lockup_latch_cell (
  input  logic CLK,
  input  logic D,
  output logic Q
);

  always_latch
    if (!CLK)
      Q <= D;

endmodule
