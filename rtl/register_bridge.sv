// =====================================================================
// register_bridge.sv  Register handshake, core_clk side
// =====================================================================

module register_bridge
  import wsi_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,

  // Register port
  input  logic                          request,
  input  logic                          hold_write,
  input  logic [15:2]                   hold_addr,
  input  logic [31:0]                   hold_wdata,
  output logic                          acknowledge,
  output logic [31:0]                   read_data,

  // Slice register bus
  output logic [SLICES-1:0]             csr_valid,
  output logic                          csr_write,
  output logic [9:0]                    csr_addr,
  output logic [31:0]                   csr_wdata,
  input  logic [SLICES-1:0]             csr_ready,
  input  logic [SLICES-1:0][31:0]       csr_rdata,

  // Spine registers
  output logic                          spine_access,
  input  logic [31:0]                   spine_rdata
);

  // Targets 9 to 15 have no registers
  localparam logic [3:0] TARGET_SPINE = 4'd8;

  logic                      request_sync;
  logic                      ack_q;
  logic                      pending_q;
  logic [3:0]                target_q;
  logic [SLICES-1:0]         csr_valid_q;
  logic                      write_q;
  logic [9:0]                addr_q;
  logic [31:0]               wdata_q;
  logic [31:0]               read_data_q;

  logic                      start;
  logic                      target_ready;
  logic                      complete;
  logic [31:0]               target_rdata;

  synchronizer u_request_sync (
    .clk        (clk),
    .level      (request),
    .level_sync (request_sync)
  );

  assign start = request_sync & ~ack_q & ~pending_q;

  // ===================================================================
  // Access
  // ===================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_q   <= 1'b0;
      csr_valid_q <= '0;
    end else if (start) begin
      pending_q   <= 1'b1;
      csr_valid_q <= (hold_addr[15] == 1'b0) ? SLICES'(1) << hold_addr[14:12] : '0;
    end else begin
      csr_valid_q <= '0;
      if (complete) begin
        pending_q <= 1'b0;
      end
    end
  end

  // The held request is stable while the synchronized level is high
  always_ff @(posedge clk) begin
    if (start) begin
      target_q <= hold_addr[15:12];
      write_q  <= hold_write;
      addr_q   <= hold_addr[11:2];
      wdata_q  <= hold_wdata;
    end
  end

  // The spine and the empty targets complete in their first cycle
  always_comb begin
    if (target_q[3]) begin
      target_ready = 1'b1;
      target_rdata = (target_q == TARGET_SPINE) ? spine_rdata : '0;
    end else begin
      target_ready = csr_ready[target_q[2:0]];
      target_rdata = csr_rdata[target_q[2:0]];
    end
  end

  assign complete     = pending_q & target_ready & ~rst;
  assign spine_access = pending_q & (target_q == TARGET_SPINE) & ~rst;

  // ===================================================================
  // Acknowledge and read data
  // ===================================================================

  // Neither register is cleared by a core reset. An acknowledge already
  // raised survives with the data read before the reset, and one not yet
  // raised is raised by the repeated access after it.
  always_ff @(posedge clk) begin
    ack_q <= request_sync & (ack_q | complete);
  end

  always_ff @(posedge clk) begin
    if (complete) begin
      read_data_q <= write_q ? '0 : target_rdata;
    end
  end

  assign acknowledge = ack_q;
  assign read_data   = read_data_q;
  assign csr_valid   = csr_valid_q;
  assign csr_write   = write_q;
  assign csr_addr    = addr_q;
  assign csr_wdata   = wdata_q;

endmodule
