// =====================================================================
// bist_controller.sv  March C- sequencer for the staging macros
// =====================================================================

module bist_controller
  import wsi_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            bist_mode,
  input  logic                            bist_start,

  // Broadcast to the collars
  output logic                            bist_run,
  output logic                            bist_write,
  output logic                            bist_read,
  output logic [STAGE_ADDR_W-1:0]         bist_addr,
  output logic                            bist_data,
  output logic                            bist_check,
  output logic                            bist_expect,
  input  logic [SLICES*MACROS-1:0]        fail_flags,

  // Status
  output logic                            bist_done,
  output logic                            bist_fail,
  output logic                            bist_running
);

  // March elements: any(w0), up(r0,w1), up(r1,w0), down(r0,w1),
  // down(r1,w0), any(r0), then the drain
  localparam logic [2:0] ELEMENT_W0         = 3'd0;
  localparam logic [2:0] ELEMENT_UP_R0_W1   = 3'd1;
  localparam logic [2:0] ELEMENT_UP_R1_W0   = 3'd2;
  localparam logic [2:0] ELEMENT_DOWN_R0_W1 = 3'd3;
  localparam logic [2:0] ELEMENT_DOWN_R1_W0 = 3'd4;
  localparam logic [2:0] ELEMENT_R0         = 3'd5;
  localparam logic [2:0] ELEMENT_DRAIN      = 3'd6;

  localparam logic [STAGE_ADDR_W-1:0] ADDRESS_LAST = STAGE_ADDR_W'(STAGE_DEPTH - 1);

  logic                      start_sync;
  logic                      start_prev_q;
  logic                      start;

  logic                      running_q;
  logic                      done_q;
  logic                      fail_q;
  logic [2:0]                element_q;
  logic [STAGE_ADDR_W-1:0]   address_q;
  logic                      read_q;
  logic                      write_q;
  logic                      pattern_q;
  logic [3:0]                drain_q;

  logic                      descending;
  logic                      single_op;
  logic                      address_end;
  logic                      address_complete;
  logic                      drain_complete;

  logic [2:0]                element_next;
  logic [STAGE_ADDR_W-1:0]   address_next;
  logic                      read_next;
  logic                      write_next;
  logic                      pattern_next;

  // ===================================================================
  // Start
  // ===================================================================

  synchronizer u_start_sync (
    .clk        (clk),
    .level      (bist_start),
    .level_sync (start_sync)
  );

  always_ff @(posedge clk) begin
    start_prev_q <= start_sync;
  end

  assign start = start_sync & ~start_prev_q & bist_mode & ~running_q;

  // ===================================================================
  // Sequence
  // ===================================================================

  assign descending       = (element_q == ELEMENT_DOWN_R0_W1) | (element_q == ELEMENT_DOWN_R1_W0);
  assign single_op        = (element_q == ELEMENT_W0) | (element_q == ELEMENT_R0);
  assign address_end      = descending ? (address_q == '0) : (address_q == ADDRESS_LAST);
  assign address_complete = single_op | write_q;
  assign drain_complete   = running_q & (element_q == ELEMENT_DRAIN) & (drain_q == '1);

  // Next operation on the bus. The write of an address follows its
  // read with the opposite background.
  always_comb begin
    element_next = element_q;
    address_next = address_q;
    read_next    = 1'b0;
    write_next   = 1'b1;
    pattern_next = ~pattern_q;

    if (address_complete) begin
      if (address_end) begin
        element_next = element_q + 3'd1;
        address_next = (element_next == ELEMENT_DOWN_R0_W1 || element_next == ELEMENT_DOWN_R1_W0) ? ADDRESS_LAST : '0;
      end else if (descending) begin
        address_next = address_q - 1'b1;
      end else begin
        address_next = address_q + 1'b1;
      end

      read_next    = element_next inside {ELEMENT_UP_R0_W1, ELEMENT_UP_R1_W0, ELEMENT_DOWN_R0_W1, ELEMENT_DOWN_R1_W0, ELEMENT_R0};
      write_next   = element_next == ELEMENT_W0;
      pattern_next = (element_next == ELEMENT_UP_R1_W0) | (element_next == ELEMENT_DOWN_R1_W0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      running_q <= 1'b0;
      read_q    <= 1'b0;
      write_q   <= 1'b0;
    end else if (start) begin
      running_q <= 1'b1;
      read_q    <= 1'b0;
      write_q   <= 1'b1;
    end else if (drain_complete) begin
      running_q <= 1'b0;
    end else if (running_q && element_q != ELEMENT_DRAIN) begin
      read_q    <= read_next;
      write_q   <= write_next;
    end
  end

  // Sequence state has no reset, since it is loaded at the start and
  // read only while running.
  always_ff @(posedge clk) begin
    if (start) begin
      element_q <= ELEMENT_W0;
      address_q <= '0;
      pattern_q <= 1'b0;
      drain_q   <= '0;
    end else if (running_q && element_q == ELEMENT_DRAIN) begin
      drain_q   <= drain_q + 1'b1;
    end else if (running_q) begin
      element_q <= element_next;
      address_q <= address_next;
      pattern_q <= pattern_next;
    end
  end

  // ===================================================================
  // Result
  // ===================================================================

  // The drain of 16 cycles covers the slice pin register and the
  // collars' 8 cycles from pin to fail flag.
  always_ff @(posedge clk) begin
    if (rst || start) begin
      done_q <= 1'b0;
      fail_q <= 1'b0;
    end else if (drain_complete) begin
      done_q <= 1'b1;
      fail_q <= |fail_flags;
    end
  end

  // Every March C- read is compared, and a cycle carries either a
  // write or a read, so one background register serves both lines.
  assign bist_run     = running_q;
  assign bist_write   = write_q;
  assign bist_read    = read_q;
  assign bist_addr    = address_q;
  assign bist_data    = pattern_q;
  assign bist_check   = read_q;
  assign bist_expect  = pattern_q;

  assign bist_done    = done_q;
  assign bist_fail    = fail_q;
  assign bist_running = running_q;

endmodule
