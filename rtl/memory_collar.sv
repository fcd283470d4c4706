// =====================================================================
// memory_collar.sv    Staging macro collar with memory test compare
// =====================================================================

module memory_collar
  import wsi_pkg::*;
(
  input  logic                    clock,
  input  logic                    reset,
  input  logic                    scan_enable,
  input  logic                    test_mode,

  input  logic                    write_enable,
  input  logic [STAGE_ADDR_W-1:0] write_address,
  input  logic [MACRO_W-1:0]      write_data,
  input  logic                    read_enable,
  input  logic [STAGE_ADDR_W-1:0] read_address,
  output logic [MACRO_W-1:0]      read_data,

  input  logic                    test_start,
  input  logic                    test_write,
  input  logic                    test_read,
  input  logic [STAGE_ADDR_W-1:0] test_address,
  input  logic                    test_data,
  input  logic                    test_check,
  input  logic                    test_expect,
  output logic                    test_fail
);

  logic                    test_clock;
  logic                    command_write;
  logic                    command_read;
  logic [STAGE_ADDR_W-1:0] command_address;
  logic                    command_check;
  logic                    command_expect;
  logic                    sampled_check;
  logic                    sampled_expect;
  logic                    loaded_check;
  logic                    loaded_expect;

  logic                    ram_write_enable;
  logic [STAGE_ADDR_W-1:0] ram_write_address;
  logic [MACRO_W-1:0]      ram_write_data;
  logic                    ram_read_enable;
  logic [STAGE_ADDR_W-1:0] ram_read_address;
  logic [MACRO_W-1:0]      ram_read_data;
  logic                    read_done;
  logic                    read_clock;

  // =================================================================
  // Test command stage
  // =================================================================

  // The test logic runs only in memory test mode. Reset opens the gate
  // so that the synchronous reset reaches these registers.
  clock_gate test_gate (
    .clock       (clock),
    .enable      (reset | test_mode),
    .scan_enable (scan_enable),
    .gated_clock (test_clock)
  );

  always_ff @(posedge test_clock) begin
    if (reset) begin
      command_write <= 1'b0;
      command_read  <= 1'b0;
      command_check <= 1'b0;
    end else begin
      command_write <= test_write;
      command_read  <= test_read;
      command_check <= test_check;
    end
  end

  always_ff @(posedge test_clock) begin
    command_address <= test_address;
    command_expect  <= test_expect;
  end

  // =================================================================
  // Macro inputs
  // =================================================================

  // Write data register, loaded every cycle
  always_ff @(posedge clock) begin
    if (test_mode)
      ram_write_data <= {MACRO_W{test_data}};
    else
      ram_write_data <= write_data;
  end

  // The select is the static test mode, so no timing path runs through it.
  assign ram_write_enable  = test_mode ? command_write   : write_enable;
  assign ram_write_address = test_mode ? command_address : write_address;
  assign ram_read_enable   = test_mode ? command_read    : read_enable;
  assign ram_read_address  = test_mode ? command_address : read_address;

  staging_ram ram (
    .clock         (clock),
    .write_enable  (ram_write_enable),
    .write_address (ram_write_address),
    .write_data    (ram_write_data),
    .read_enable   (ram_read_enable),
    .read_address  (ram_read_address),
    .read_data     (ram_read_data)
  );

  // =================================================================
  // Read register
  // =================================================================

  always_ff @(posedge clock) begin
    if (reset)
      read_done <= 1'b0;
    else
      read_done <= ram_read_enable;
  end

  clock_gate read_gate (
    .clock       (clock),
    .enable      (read_done),
    .scan_enable (scan_enable),
    .gated_clock (read_clock)
  );

  // No logic between the macro output and this register
  always_ff @(posedge read_clock) begin
    read_data <= ram_read_data;
  end

  // =================================================================
  // Expected data and fail flag
  // =================================================================

  // A read at the slice pins in cycle t reaches test_fail in cycle t+5:
  // pin register, command register, macro read, read register, compare.
  always_ff @(posedge test_clock) begin
    if (reset) begin
      sampled_check <= 1'b0;
      loaded_check  <= 1'b0;
    end else begin
      sampled_check <= command_check;
      loaded_check  <= sampled_check;
    end
  end

  always_ff @(posedge test_clock) begin
    sampled_expect <= command_expect;
    loaded_expect  <= sampled_expect;
  end

  always_ff @(posedge test_clock) begin
    if (reset | test_start)
      test_fail <= 1'b0;
    else if (loaded_check & (read_data != {MACRO_W{loaded_expect}}))
      test_fail <= 1'b1;
  end

endmodule
