// Simulation model of the 64 x 64 two-port register file macro
module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  timeunit 1ps;
  timeprecision 1ps;

  logic [63:0] memory [64];

  realtime     read_time;
  logic [5:0]  read_address;
  logic        read_seen;
  realtime     write_time;
  logic [5:0]  write_address;
  logic [63:0] write_mask;
  logic        write_seen;

  initial begin
    read_seen = 1'b0;
    write_seen = 1'b0;
  end

  // Same-edge collisions
  // A read of the entry that a write updates on the same edge returns X in the written bits. Both
  // ports record the time of their last edge, so the check holds in whichever order the two
  // processes run. The times are kept in picoseconds because whole nanoseconds merge the edges of
  // a 0.941 ns clock.

  // Write port
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      write_time = $realtime;
      write_address = waddr_in;
      write_mask = wmask_in;
      write_seen = 1'b1;
      if (read_seen && read_time == $realtime && read_address == waddr_in) begin
        for (int b = 0; b < 64; b++) begin
          if (wmask_in[b]) rdata_out[b] <= 1'bx;
        end
      end
    end
  end

  // Read port
  always @(posedge rclk) begin
    if (ren_in) begin
      read_time = $realtime;
      read_address = raddr_in;
      read_seen = 1'b1;
      if (write_seen && write_time == $realtime && write_address == raddr_in) begin
        for (int b = 0; b < 64; b++) begin
          rdata_out[b] <= write_mask[b] ? 1'bx : memory[raddr_in][b];
        end
      end else begin
        rdata_out <= memory[raddr_in];
      end
    end
  end

endmodule
