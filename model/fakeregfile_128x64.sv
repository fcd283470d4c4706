// =====================================================================
// fakeregfile_128x64.sv  Simulation model of the staging macro
// =====================================================================

// Two ports on their own clocks. A read and a write of one address at
// the same instant give unknown read data, which both blocks check
// because their order within a time step is free.
module fakeregfile_128x64 (
  output logic [63:0] rdata_out,
  input  logic [6:0]  raddr_in,
  input  logic        ren_in,
  input  logic        rclk,
  input  logic [63:0] wdata_in,
  input  logic [6:0]  waddr_in,
  input  logic        wen_in,
  input  logic [63:0] wmask_in,
  input  logic        wclk
);

  localparam int WORDS = 128;

  logic [63:0] memory [WORDS];
  logic [63:0] read_word;
  logic [6:0]  read_address;
  logic [6:0]  write_address;
  logic        write_enable;
  realtime     read_time    = -1.0;
  realtime     write_time   = -1.0;
  realtime     spoiled_time = -2.0;

  // =================================================================
  // Read port
  // =================================================================

  always @(posedge rclk) begin
    if (ren_in !== 1'b0) begin
      read_time    = $realtime;
      read_address = raddr_in;
      if (ren_in !== 1'b1 || ^raddr_in === 1'bx)
        read_word <= 'x;
      else if (write_time == read_time && write_enable !== 1'b0 && (write_address == raddr_in) !== 1'b0)
        read_word <= 'x;
      else
        read_word <= memory[raddr_in];
    end
  end

  // =================================================================
  // Write port
  // =================================================================

  always @(posedge wclk) begin
    write_time    = $realtime;
    write_enable  = wen_in;
    write_address = waddr_in;
    if (wen_in !== 1'b0) begin
      if (^waddr_in === 1'bx) begin
        for (int word = 0; word < WORDS; word++) begin
          memory[word] <= 'x;
        end
      end else if (wen_in !== 1'b1) begin
        memory[waddr_in] <= 'x;
      end else begin
        memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      end
      if (read_time == write_time && (read_address == waddr_in) !== 1'b0)
        spoiled_time = write_time;
    end
  end

  // A read spoiled by a later write of the same instant stays unknown
  // until the next read.
  assign rdata_out = (spoiled_time == read_time) ? 'x : read_word;

endmodule
