// Synthesizable reference of the context macro for the clock gate proof
//
// It follows models/fakeregfile_64x64.sv except on a read and a write of one entry at the same
// edge, where that model returns X in the written bits and this one returns the old entry. The
// proof can leave the X out because the change cannot move it. A gated port clock rises on
// exactly the core_clk edges where its own enable or scan_en is high, and the model flags a
// collision only where both enables are high at one edge, so both wrappers see a collision in
// the same cycle, at the same address and in the same bits.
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

  logic [63:0] memory [64];

  // Write port
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Read port
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

endmodule
