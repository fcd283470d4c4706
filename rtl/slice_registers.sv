// =====================================================================
// slice_registers.sv  Slice register decode and read data
// =====================================================================

module slice_registers
  import wsi_pkg::*;
(
  input  logic                          clock,
  input  logic                          reset,
  input  logic                          test_mode,

  input  logic                          csr_valid,
  input  logic                          csr_write,
  input  logic [9:0]                    csr_addr,
  input  logic [31:0]                   csr_wdata,
  output logic                          csr_ready,
  output logic [31:0]                   csr_rdata,

  input  logic [31:0]                   drop_count,
  input  logic [STREAMS-1:0][SEQ_W-1:0] sequence_count,
  input  logic [7:0]                    occupancy,
  input  logic [3:0]                    buffer_entries,

  output logic [STREAMS-1:0]            sequence_write,
  output logic                          drop_count_write,
  output logic [31:0]                   write_data
);

  // Register words
  localparam logic [9:0] DROP_COUNT_WORD = 10'd0;
  localparam logic [9:0] STATUS_WORD     = 10'd1;
  localparam logic [5:0] SEQ_BLOCK       = 6'd1;

  logic        request;
  logic        request_write;
  logic [9:0]  request_address;
  logic        sequence_hit;
  logic [31:0] read_value;

  // =================================================================
  // Pin registers
  // =================================================================

  always_ff @(posedge clock) begin
    if (reset)
      request <= 1'b0;
    else
      request <= csr_valid;
  end

  always_ff @(posedge clock) begin
    request_write   <= csr_write;
    request_address <= csr_addr;
    write_data      <= csr_wdata;
  end

  // =================================================================
  // Writes
  // =================================================================

  assign sequence_hit     = request_address[9:4] == SEQ_BLOCK;
  assign drop_count_write = request & request_write & (request_address == DROP_COUNT_WORD);

  for (genvar n = 0; n < STREAMS; n++) begin : stream
    assign sequence_write[n] = request & request_write & sequence_hit & (request_address[3:0] == 4'(n));
  end

  // =================================================================
  // Reads
  // =================================================================

  always_comb begin
    read_value = '0;
    if (request_address == DROP_COUNT_WORD)
      read_value = drop_count;
    if (request_address == STATUS_WORD)
      read_value = {15'd0, test_mode, 4'd0, buffer_entries, occupancy};
    if (sequence_hit)
      read_value = {16'd0, sequence_count[request_address[3:0]]};
  end

  // Read data is zero outside a read response
  always_ff @(posedge clock) begin
    if (request & ~request_write)
      csr_rdata <= read_value;
    else
      csr_rdata <= '0;
  end

  always_ff @(posedge clock) begin
    if (reset)
      csr_ready <= 1'b0;
    else
      csr_ready <= request;
  end

endmodule
