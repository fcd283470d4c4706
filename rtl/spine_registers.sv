// =====================================================================
// spine_registers.sv  Spine register decode and read data
// =====================================================================

module spine_registers
  import wsi_pkg::*;
(
  input  logic                                  access,
  input  logic                                  write,
  input  logic [9:0]                            addr,
  output logic [31:0]                           read_data,
  output logic                                  map_write,

  // Register contents
  input  logic [SLICES*GROUP_W-1:0]             group_map,
  input  logic                                  bist_done,
  input  logic                                  bist_fail,
  input  logic                                  bist_running,
  input  logic [SLICES-1:0][MACROS-1:0]         bist_fail_flags,
  input  logic [SLICES-1:0][ROW_CREDIT_W-1:0]   credit_count,
  input  logic [SLICES-1:0][ANNOUNCE_W-1:0]     announce_count
);

  // Word offsets
  localparam logic [9:0] GROUP_MAP_WORD   = 10'h000;
  localparam logic [9:0] BIST_STATUS_WORD = 10'h001;
  localparam logic [9:0] BIST_FAIL_WORD   = 10'h008;
  localparam logic [9:0] ROW_STATE_WORD   = 10'h010;

  assign map_write = access & write & (addr == GROUP_MAP_WORD);

  always_comb begin
    read_data = '0;

    if (addr == GROUP_MAP_WORD) begin
      read_data[SLICES*GROUP_W-1:0] = group_map;
    end

    if (addr == BIST_STATUS_WORD) begin
      read_data[2:0] = {bist_running, bist_fail, bist_done};
    end

    for (int slice = 0; slice < SLICES; slice++) begin
      if (addr == BIST_FAIL_WORD + 10'(slice)) begin
        read_data[MACROS-1:0] = bist_fail_flags[slice];
      end
    end

    for (int row = 0; row < SLICES; row++) begin
      if (addr == ROW_STATE_WORD + 10'(row)) begin
        read_data[ROW_CREDIT_W+ANNOUNCE_W-1:0] = {announce_count[row], credit_count[row]};
      end
    end
  end

endmodule
