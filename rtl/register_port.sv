// =====================================================================
// register_port.sv    Register handshake, cfg_clk side
// =====================================================================

module register_port (
  input  logic        clk,
  input  logic        rst_n,

  // Requester
  input  logic        reg_req,
  input  logic        reg_write,
  // Bits 1:0 select a byte, which the word-wide map ignores
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] reg_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Core side
  output logic        request,
  output logic        hold_write,
  output logic [15:2] hold_addr,
  output logic [31:0] hold_wdata,
  input  logic        acknowledge,
  input  logic [31:0] read_data
);

  logic        ack_sync;
  logic        request_q;
  logic        reg_ack_q;
  logic        hold_write_q;
  logic [15:2] hold_addr_q;
  logic [31:0] hold_wdata_q;
  logic [31:0] reg_rdata_q;

  logic        accept;
  logic        complete;
  logic        finish;

  synchronizer u_ack_sync (
    .clk        (clk),
    .level      (acknowledge),
    .level_sync (ack_sync)
  );

  // A new request waits until the core has dropped the acknowledge of
  // the previous one, which a cfg reset can leave standing.
  assign accept   = reg_req & ~ack_sync & ~request_q & ~reg_ack_q;
  assign complete = request_q & ack_sync;
  assign finish   = reg_ack_q & ~reg_req & ~ack_sync;

  // Handshake levels
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_q <= 1'b0;
      reg_ack_q <= 1'b0;
    end else if (accept) begin
      request_q <= 1'b1;
    end else if (complete) begin
      request_q <= 1'b0;
      reg_ack_q <= 1'b1;
    end else if (finish) begin
      reg_ack_q <= 1'b0;
    end
  end

  // Held request, stable while the request level is high
  always_ff @(posedge clk) begin
    if (accept) begin
      hold_write_q <= reg_write;
      hold_addr_q  <= reg_addr[15:2];
      hold_wdata_q <= reg_wdata;
    end
  end

  // The core read data is stable from before the acknowledge rises
  // until the next request.
  always_ff @(posedge clk) begin
    if (complete) begin
      reg_rdata_q <= read_data;
    end
  end

  assign request    = request_q;
  assign hold_write = hold_write_q;
  assign hold_addr  = hold_addr_q;
  assign hold_wdata = hold_wdata_q;
  assign reg_ack    = reg_ack_q;
  assign reg_rdata  = reg_rdata_q;

endmodule
