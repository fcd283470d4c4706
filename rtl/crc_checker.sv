// =====================================================================
// crc_checker.sv      Two-stage payload CRC-32 check
// =====================================================================

module crc_checker
  import wsi_pkg::*;
(
  input  logic               clock,
  input  logic               reset,
  input  logic               scan_enable,

  input  logic [FLIT_W-1:0]  flit_in,
  input  logic               valid_in,

  output logic [FLIT_W-1:0]  flit,
  output logic               valid,
  output logic               crc_match,
  output logic [STREAMS-1:0] stream_select
);

  localparam int          CRC_W      = 32;
  localparam int          PARTS      = 4;
  localparam int          PART_W     = PAYLOAD_W / PARTS;

  // IEEE 802.3 polynomial, bit-reversed
  localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;

  typedef logic [CRC_W-1:0][PAYLOAD_W-1:0] crc_matrix_t;

  // =================================================================
  // CRC as a linear function of the payload
  // =================================================================

  // Row j marks the payload bits whose XOR, with the all-zero payload's
  // CRC, gives CRC bit j. Bits enter least significant first, byte 0 first.
  function automatic crc_matrix_t crc_rows();
    crc_matrix_t          state;
    logic [PAYLOAD_W-1:0] feedback;

    state = '0;
    for (int i = 0; i < PAYLOAD_W; i++) begin
      feedback    = state[0];
      feedback[i] = ~feedback[i];
      for (int j = 0; j < CRC_W - 1; j++) begin
        state[j] = state[j+1];
      end
      state[CRC_W-1] = '0;
      for (int j = 0; j < CRC_W; j++) begin
        if (POLYNOMIAL[j])
          state[j] = state[j] ^ feedback;
      end
    end
    return state;
  endfunction

  // Initial value 0xFFFFFFFF and final inversion
  function automatic logic [CRC_W-1:0] zero_payload_crc();
    logic [CRC_W-1:0] state;
    logic             feedback;

    state = '1;
    for (int i = 0; i < PAYLOAD_W; i++) begin
      feedback = state[0];
      state    = state >> 1;
      if (feedback)
        state = state ^ POLYNOMIAL;
    end
    return ~state;
  endfunction

  localparam crc_matrix_t      ROWS     = crc_rows();
  localparam logic [CRC_W-1:0] ZERO_CRC = zero_payload_crc();

  // =================================================================
  // Stage 2: partial sums
  // =================================================================

  logic [PARTS-1:0][CRC_W-1:0] partial_next;
  logic [PARTS-1:0][CRC_W-1:0] partial;
  logic [FLIT_W-1:0]           sum_flit;
  logic                        sum_valid;
  logic                        sum_clock;

  always_comb begin
    for (int p = 0; p < PARTS; p++) begin
      for (int j = 0; j < CRC_W; j++) begin
        partial_next[p][j] = ^(flit_in[p*PART_W +: PART_W] & ROWS[j][p*PART_W +: PART_W]);
      end
    end
  end

  clock_gate sum_gate (
    .clock       (clock),
    .enable      (valid_in),
    .scan_enable (scan_enable),
    .gated_clock (sum_clock)
  );

  always_ff @(posedge sum_clock) begin
    partial  <= partial_next;
    sum_flit <= flit_in;
  end

  always_ff @(posedge clock) begin
    if (reset)
      sum_valid <= 1'b0;
    else
      sum_valid <= valid_in;
  end

  // =================================================================
  // Stage 3: combine, compare and decode the stream
  // =================================================================

  logic [CRC_W-1:0] crc;
  logic             check_clock;

  always_comb begin
    crc = ZERO_CRC;
    for (int p = 0; p < PARTS; p++) begin
      crc = crc ^ partial[p];
    end
  end

  clock_gate check_gate (
    .clock       (clock),
    .enable      (sum_valid),
    .scan_enable (scan_enable),
    .gated_clock (check_clock)
  );

  always_ff @(posedge check_clock) begin
    flit          <= sum_flit;
    crc_match     <= crc == sum_flit[CRC_LSB +: CRC_W];
    stream_select <= STREAMS'(1) << sum_flit[STREAM_LSB +: STREAM_W];
  end

  always_ff @(posedge clock) begin
    if (reset)
      valid <= 1'b0;
    else
      valid <= sum_valid;
  end

endmodule
