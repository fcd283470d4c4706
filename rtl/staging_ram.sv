// =====================================================================
// staging_ram.sv      Staging register file macro wrapper
// =====================================================================

module staging_ram
  import wsi_pkg::*;
(
  input  logic                    clock,

  input  logic                    write_enable,
  input  logic [STAGE_ADDR_W-1:0] write_address,
  input  logic [MACRO_W-1:0]      write_data,

  input  logic                    read_enable,
  input  logic [STAGE_ADDR_W-1:0] read_address,
  output logic [MACRO_W-1:0]      read_data
);

  fakeregfile_128x64 macro (
    .rdata_out (read_data),
    .raddr_in  (read_address),
    .ren_in    (read_enable),
    .rclk      (clock),
    .wdata_in  (write_data),
    .waddr_in  (write_address),
    .wen_in    (write_enable),
    .wmask_in  ({MACRO_W{1'b1}}),
    .wclk      (clock)
  );

endmodule
