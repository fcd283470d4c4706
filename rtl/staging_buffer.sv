// =====================================================================
// staging_buffer.sv   Staging pointers, read rule and macro collars
// =====================================================================

module staging_buffer
  import wsi_pkg::*;
#(
  parameter int EB_DEPTH = EB_DEPTH_PLANNED
) (
  input  logic                    clock,
  input  logic                    reset,
  input  logic                    scan_enable,
  input  logic                    test_mode,

  input  logic [FLIT_W-1:0]       write_flit,
  input  logic                    write_enable,

  input  logic                    merge_release,
  output logic                    merge_announce,
  output logic [FLIT_W-1:0]       read_flit,
  output logic [7:0]              occupancy,
  output logic                    full,

  input  logic                    bist_run,
  input  logic                    bist_write,
  input  logic                    bist_read,
  input  logic [STAGE_ADDR_W-1:0] bist_addr,
  input  logic                    bist_data,
  input  logic                    bist_check,
  input  logic                    bist_expect,
  output logic [MACROS-1:0]       bist_fail
);

  localparam int OUTSTANDING_W = (EB_DEPTH < 4) ? 2 : 3;

  logic [STAGE_ADDR_W-1:0]  write_address;
  logic [STAGE_ADDR_W-1:0]  read_address;
  logic [OUTSTANDING_W-1:0] outstanding;
  logic                     read_enable;

  // =================================================================
  // Read rule
  // =================================================================

  // Flits read and not yet in the first output station, less the one
  // released at this edge, must leave an elastic buffer entry free. Only
  // the release is late, so it enters the last gate before the macros.
  assign read_enable = (occupancy != 8'd0) & ((outstanding < OUTSTANDING_W'(EB_DEPTH)) | merge_release);

  always_ff @(posedge clock) begin
    if (reset)
      merge_announce <= 1'b0;
    else
      merge_announce <= read_enable;
  end

  always_ff @(posedge clock) begin
    if (reset)
      outstanding <= '0;
    else if (read_enable & ~merge_release)
      outstanding <= outstanding + OUTSTANDING_W'(1);
    else if (~read_enable & merge_release)
      outstanding <= outstanding - OUTSTANDING_W'(1);
  end

  // =================================================================
  // Pointers and occupancy
  // =================================================================

  // A flit counts from the edge at which the macros sample its write.
  always_ff @(posedge clock) begin
    if (reset)
      occupancy <= '0;
    else if (write_enable & ~read_enable)
      occupancy <= occupancy + 8'd1;
    else if (~write_enable & read_enable)
      occupancy <= occupancy - 8'd1;
  end

  always_ff @(posedge clock) begin
    if (reset)
      write_address <= '0;
    else if (write_enable)
      write_address <= write_address + STAGE_ADDR_W'(1);
  end

  always_ff @(posedge clock) begin
    if (reset)
      read_address <= '0;
    else if (read_enable)
      read_address <= read_address + STAGE_ADDR_W'(1);
  end

  // No entry for a flit at the stamper's edge. A read at that edge is
  // not counted, which keeps merge_release out of the decision.
  assign full = occupancy[7] | ((occupancy[6:0] == 7'h7F) & write_enable);

  // =================================================================
  // Memory test pin registers
  // =================================================================

  logic                    test_run;
  logic                    test_run_last;
  logic                    test_write;
  logic                    test_read;
  logic [STAGE_ADDR_W-1:0] test_address;
  logic                    test_data;
  logic                    test_check;
  logic                    test_expect;
  logic                    test_start;

  always_ff @(posedge clock) begin
    if (reset) begin
      test_run      <= 1'b0;
      test_run_last <= 1'b0;
      test_write    <= 1'b0;
      test_read     <= 1'b0;
      test_check    <= 1'b0;
    end else begin
      test_run      <= bist_run;
      test_run_last <= test_run;
      test_write    <= bist_write;
      test_read     <= bist_read;
      test_check    <= bist_check;
    end
  end

  always_ff @(posedge clock) begin
    test_address <= bist_addr;
    test_data    <= bist_data;
    test_expect  <= bist_expect;
  end

  // A new test clears the fail flags
  assign test_start = test_run & ~test_run_last;

  // =================================================================
  // Macro columns
  // =================================================================

  for (genvar m = 0; m < MACROS; m++) begin : column
    memory_collar collar (
      .clock         (clock),
      .reset         (reset),
      .scan_enable   (scan_enable),
      .test_mode     (test_mode),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_flit[m*MACRO_W +: MACRO_W]),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (read_flit[m*MACRO_W +: MACRO_W]),
      .test_start    (test_start),
      .test_write    (test_write),
      .test_read     (test_read),
      .test_address  (test_address),
      .test_data     (test_data),
      .test_check    (test_check),
      .test_expect   (test_expect),
      .test_fail     (bist_fail[m])
    );
  end

endmodule
