// =====================================================================
// elastic_buffer.sv   Flits read from staging and awaiting release
// =====================================================================

module elastic_buffer
  import wsi_pkg::*;
#(
  parameter int DEPTH = EB_DEPTH_PLANNED
) (
  input  logic              clock,
  input  logic              reset,
  input  logic              scan_enable,

  input  logic              read_sampled,
  input  logic [FLIT_W-1:0] read_flit,
  input  logic              release_flit,

  output logic [FLIT_W-1:0] next_flit,
  output logic [3:0]        entries
);

  localparam int COUNT_W = (DEPTH < 4) ? 2 : 3;

  logic                            read_valid;
  logic [COUNT_W-1:0]              count;
  logic                            empty;
  logic                            push;
  logic                            pop;
  logic [DEPTH-1:0]                tail;
  logic [DEPTH-1:0]                head;
  logic [DEPTH-1:0][FLIT_W-1:0]    entry;
  logic [FLIT_W-1:0]               head_flit;

  // The read register holds a flit in the cycle after its read is sampled.
  always_ff @(posedge clock) begin
    if (reset)
      read_valid <= 1'b0;
    else
      read_valid <= read_sampled;
  end

  // A release pops the head, or takes the read register past an empty buffer.
  assign empty = count == '0;
  assign push  = read_valid & ~(release_flit & empty);
  assign pop   = release_flit & ~empty;

  // =================================================================
  // Count and pointers
  // =================================================================

  always_ff @(posedge clock) begin
    if (reset)
      count <= '0;
    else if (push & ~pop)
      count <= count + COUNT_W'(1);
    else if (~push & pop)
      count <= count - COUNT_W'(1);
  end

  always_ff @(posedge clock) begin
    if (reset)
      tail <= DEPTH'(1);
    else if (push)
      tail <= {tail[DEPTH-2:0], tail[DEPTH-1]};
  end

  always_ff @(posedge clock) begin
    if (reset)
      head <= DEPTH'(1);
    else if (pop)
      head <= {head[DEPTH-2:0], head[DEPTH-1]};
  end

  assign entries = 4'(count);

  // =================================================================
  // Entries
  // =================================================================

  for (genvar i = 0; i < DEPTH; i++) begin : slot
    logic              entry_clock;
    logic [FLIT_W-1:0] held_flit;

    clock_gate entry_gate (
      .clock       (clock),
      .enable      (push & tail[i]),
      .scan_enable (scan_enable),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      held_flit <= read_flit;
    end

    assign entry[i] = held_flit;
  end

  always_comb begin
    head_flit = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_flit = head_flit | (entry[i] & {FLIT_W{head[i]}});
    end
  end

  assign next_flit = empty ? read_flit : head_flit;

endmodule
