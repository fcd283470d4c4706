// =====================================================================
// credit_return.sv    Link credit queue and row credit register
// =====================================================================

module credit_return (
  input  logic clock,
  input  logic reset,
  input  logic test_mode,

  input  logic read_credit,
  input  logic drop_credit,
  output logic link_credit,

  input  logic row_credit,
  output logic row_ready,
  output logic merge_credit
);

  // Holds every one of the 128 link credits
  logic [7:0] pending;
  logic       send;

  assign send = pending != 8'd0;

  // =================================================================
  // Link credits
  // =================================================================

  always_ff @(posedge clock) begin
    if (reset)
      pending <= '0;
    else
      pending <= pending + 8'(read_credit) + 8'(drop_credit) - 8'(send);
  end

  always_ff @(posedge clock) begin
    if (reset)
      link_credit <= 1'b0;
    else
      link_credit <= send;
  end

  // =================================================================
  // Row credits
  // =================================================================

  always_ff @(posedge clock) begin
    if (reset)
      row_ready <= 1'b0;
    else
      row_ready <= ~test_mode;
  end

  always_ff @(posedge clock) begin
    if (reset)
      merge_credit <= 1'b0;
    else
      merge_credit <= row_credit & row_ready;
  end

endmodule
