// =====================================================================
// backpressure_merge.sv  Row credits, broadcast groups and release
// =====================================================================

module backpressure_merge
  import wsi_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst,
  input  logic                                       bist_mode,

  // Slice interface
  input  logic [SLICES-1:0]                          merge_announce,
  input  logic [SLICES-1:0]                          merge_credit,
  output logic [SLICES-1:0]                          merge_release,

  // Register access
  input  logic                                       map_write,
  input  logic [SLICES*GROUP_W-1:0]                  map_wdata,
  output logic [SLICES*GROUP_W-1:0]                  group_map,
  output logic [SLICES-1:0][ROW_CREDIT_W-1:0]        credit_count,
  output logic [SLICES-1:0][ANNOUNCE_W-1:0]          announce_count
);

  // Row r in group r
  localparam logic [SLICES*GROUP_W-1:0] GROUP_MAP_RESET = 24'hFAC688;

  logic [SLICES*GROUP_W-1:0]                 group_map_q;
  logic [SLICES-1:0][ROW_CREDIT_W-1:0]       credit_count_q;
  logic [SLICES-1:0][ANNOUNCE_W-1:0]         announce_count_q;
  logic [SLICES-1:0]                         merge_release_q;
  logic [SLICES-1:0]                         credit_nonzero_q;
  logic [SLICES-1:0]                         announce_nonzero_q;

  logic [SLICES-1:0]                         has_credit;
  logic [SLICES-1:0]                         has_flit;
  logic [SLICES-1:0][SLICES-1:0]             same_group;
  logic [SLICES-1:0]                         group_ready;
  logic [SLICES-1:0]                         release_next;

  // ===================================================================
  // Release decision
  // ===================================================================

  // Pulses of this cycle count towards the decision. The map and the
  // nonzero flags are registers, so only the pulses from the slices
  // travel the full depth of the decision.
  assign has_credit = merge_credit | credit_nonzero_q;
  assign has_flit   = merge_announce | announce_nonzero_q;

  always_comb begin
    for (int row = 0; row < SLICES; row++) begin
      for (int other = 0; other < SLICES; other++) begin
        same_group[row][other] = group_map_q[row*GROUP_W +: GROUP_W] == group_map_q[other*GROUP_W +: GROUP_W];
      end
    end
  end

  always_comb begin
    for (int row = 0; row < SLICES; row++) begin
      group_ready[row] = &(has_credit | ~same_group[row]);
    end
  end

  assign release_next = has_flit & group_ready & {SLICES{~bist_mode}};

  // ===================================================================
  // Counts and release registers
  // ===================================================================

  // Each count keeps a flag of being nonzero, so that the decision
  // does not wait for a wide OR of the count.
  always_ff @(posedge clk) begin
    if (rst) begin
      credit_count_q     <= '0;
      credit_nonzero_q   <= '0;
      announce_count_q   <= '0;
      announce_nonzero_q <= '0;
      merge_release_q    <= '0;
    end else begin
      for (int row = 0; row < SLICES; row++) begin
        if (merge_credit[row] && !release_next[row]) begin
          credit_count_q[row]   <= credit_count_q[row] + 1'b1;
          credit_nonzero_q[row] <= 1'b1;
        end else if (!merge_credit[row] && release_next[row]) begin
          credit_count_q[row]   <= credit_count_q[row] - 1'b1;
          credit_nonzero_q[row] <= |credit_count_q[row][ROW_CREDIT_W-1:1];
        end

        if (merge_announce[row] && !release_next[row]) begin
          announce_count_q[row]   <= announce_count_q[row] + 1'b1;
          announce_nonzero_q[row] <= 1'b1;
        end else if (!merge_announce[row] && release_next[row]) begin
          announce_count_q[row]   <= announce_count_q[row] - 1'b1;
          announce_nonzero_q[row] <= |announce_count_q[row][ANNOUNCE_W-1:1];
        end
      end
      merge_release_q <= release_next;
    end
  end

  // ===================================================================
  // Group map
  // ===================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      group_map_q <= GROUP_MAP_RESET;
    end else if (map_write) begin
      group_map_q <= map_wdata;
    end
  end

  assign merge_release  = merge_release_q;
  assign group_map      = group_map_q;
  assign credit_count   = credit_count_q;
  assign announce_count = announce_count_q;

endmodule
