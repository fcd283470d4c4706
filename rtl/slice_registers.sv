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
  input  logic                          overrun,

  output logic [STREAMS-1:0]            sequence_write,
  output logic                          drop_count_write,
  output logic [31:0]                   write_data
);

  // Register words
  localparam logic [9:0] DROP_COUNT_WORD = 10'd0;
  localparam logic [9:0] STATUS_WORD     = 10'd1;
  localparam logic [5:0] SEQ_BLOCK       = 6'd1;

  logic               request;
  logic               read_request;
  logic [9:0]         request_address;
  logic               write_request;
  logic [STREAMS-1:0] sequence_select;
  logic               sequence_hit;
  logic [31:0]        read_value;
  logic               overrun_clear;
  logic               overrun_flag;

  // =================================================================
  // Pin registers
  // =================================================================

  // Write strobes are decoded ahead of the pin registers, so that each
  // counter write leaves a register before its fanout.
  assign write_request   = csr_valid & csr_write;
  assign sequence_select = STREAMS'(1) << csr_addr[3:0];

  always_ff @(posedge clock) begin
    if (reset) begin
      request          <= 1'b0;
      read_request     <= 1'b0;
      drop_count_write <= 1'b0;
      sequence_write   <= '0;
    end else begin
      request          <= csr_valid;
      read_request     <= csr_valid & ~csr_write;
      drop_count_write <= write_request & (csr_addr == DROP_COUNT_WORD);
      sequence_write   <= {STREAMS{write_request & (csr_addr[9:4] == SEQ_BLOCK)}} & sequence_select;
    end
  end

  always_ff @(posedge clock) begin
    request_address <= csr_addr;
    write_data      <= csr_wdata;
  end

  // =================================================================
  // Overrun flag
  // =================================================================

  // Write one to clear. An overrun at the same edge wins.
  assign overrun_clear = request & ~read_request & (request_address == STATUS_WORD) & write_data[17];

  always_ff @(posedge clock) begin
    if (reset)
      overrun_flag <= 1'b0;
    else
      overrun_flag <= overrun | (overrun_flag & ~overrun_clear);
  end

  // =================================================================
  // Reads
  // =================================================================

  assign sequence_hit = request_address[9:4] == SEQ_BLOCK;

  always_comb begin
    read_value = '0;
    if (request_address == DROP_COUNT_WORD)
      read_value = drop_count;
    if (request_address == STATUS_WORD)
      read_value = {14'd0, overrun_flag, test_mode, 4'd0, buffer_entries, occupancy};
    if (sequence_hit)
      read_value = {16'd0, sequence_count[request_address[3:0]]};
  end

  // Read data is zero outside a read response
  always_ff @(posedge clock) begin
    if (read_request)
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
