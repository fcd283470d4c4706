// =====================================================================
// register_bridge.sv  Register handshake, core_clk side
// =====================================================================

module register_bridge
  import wsi_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          cfg_rst_n,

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
  localparam int         SETTLE_W     = 4;

  logic                      request_sync;
  logic                      cfg_released;
  logic [SETTLE_W-1:0]       cfg_settle_q;
  logic                      cfg_settled;
  logic                      done_q;
  logic                      ack_q;
  logic                      pending_q;
  logic                      issued_q;
  logic                      orphan_q;
  logic                      stale_q;
  logic [3:0]                target_q;
  logic [SLICES-1:0]         csr_valid_q;
  logic                      write_q;
  logic [9:0]                addr_q;
  logic [31:0]               wdata_q;
  logic [31:0]               read_data_q;

  logic                      start;
  logic                      discard;
  logic                      dropped;
  logic                      done_next;
  logic                      target_ready;
  logic                      complete;
  logic [31:0]               target_rdata;

  function automatic logic [SLICES-1:0] slice_select(input logic [3:0] target);
    return target[3] ? '0 : SLICES'(1) << target[2:0];
  endfunction

  synchronizer u_request_sync (
    .clk        (clk),
    .level      (request),
    .level_sync (request_sync)
  );

  // ===================================================================
  // Release of the cfg reset
  // ===================================================================

  synchronizer u_cfg_reset_sync (
    .clk        (clk),
    .level      (cfg_rst_n),
    .level_sync (cfg_released)
  );

  // A held request was captured before power-up or before a cfg reset
  // that ended together with the core reset. The count tells such a
  // release from one well before the core reset ends, which must keep
  // the request.
  always_ff @(posedge clk) begin
    if (!cfg_released) begin
      cfg_settle_q <= '0;
    end else if (!cfg_settled) begin
      cfg_settle_q <= cfg_settle_q + 1'b1;
    end
  end

  assign cfg_settled = &cfg_settle_q;

  // ===================================================================
  // Access
  // ===================================================================

  // A request is captured during a core reset too, and is issued once
  // the reset ends. The pending flag therefore has no reset.
  assign start   = request_sync & ~done_q & ~pending_q & ~stale_q;
  assign discard = ~issued_q & ~cfg_settled;
  assign dropped = ~rst & ~start & discard & pending_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      issued_q    <= 1'b0;
      csr_valid_q <= '0;
      if (start) begin
        pending_q <= 1'b1;
      end
    end else if (start) begin
      pending_q   <= 1'b1;
      issued_q    <= 1'b1;
      csr_valid_q <= slice_select(hold_addr[15:12]);
    end else if (discard) begin
      pending_q   <= 1'b0;
      csr_valid_q <= '0;
    end else if (pending_q & ~issued_q) begin
      issued_q    <= 1'b1;
      csr_valid_q <= slice_select(target_q);
    end else begin
      csr_valid_q <= '0;
      if (complete) begin
        pending_q <= 1'b0;
        issued_q  <= 1'b0;
      end
    end
  end

  // A request whose level fell before it completed was cut by a cfg
  // reset. It is still performed, and the acknowledge level stays high
  // until then, so that the port accepts no new request before it.
  always_ff @(posedge clk) begin
    if (start | ~pending_q) begin
      orphan_q <= 1'b0;
    end else if (!request_sync) begin
      orphan_q <= 1'b1;
    end
  end

  // The level of a discarded request can still stand for a few cycles,
  // until the cfg reset that caused the discard clears it, and must not
  // be captured again
  always_ff @(posedge clk) begin
    if (dropped) begin
      stale_q <= 1'b1;
    end else if (!request_sync) begin
      stale_q <= 1'b0;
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

  assign complete     = pending_q & issued_q & target_ready & ~rst;
  assign spine_access = pending_q & issued_q & (target_q == TARGET_SPINE) & ~rst;

  // ===================================================================
  // Acknowledge and read data
  // ===================================================================

  // None of these registers is cleared by a core reset. An acknowledge
  // already raised survives with the data read before the reset, and one
  // not yet raised is raised by the access held through it. A request
  // cut by a cfg reset raises none, since its level has fallen.
  assign done_next = request_sync & (done_q | complete);

  always_ff @(posedge clk) begin
    done_q <= done_next;
    ack_q  <= done_next | (pending_q & orphan_q);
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
