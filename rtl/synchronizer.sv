// =====================================================================
// synchronizer.sv     Two-flop level synchronizer
// =====================================================================

module synchronizer (
  input  logic clk,
  input  logic level,
  output logic level_sync
);

  logic stage1_q;
  logic stage2_q;

  always_ff @(posedge clk) begin
    stage1_q <= level;
    stage2_q <= stage1_q;
  end

  assign level_sync = stage2_q;

endmodule
