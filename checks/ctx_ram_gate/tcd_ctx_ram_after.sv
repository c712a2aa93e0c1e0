// One 64 x 64 context macro with whole-word writes and a gated clock on each port
module tcd_ctx_ram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data
);

  logic read_clk;
  logic write_clk;

  // Port clock gates
  // The macro's clock pins draw their full internal power on every edge, enabled or not, so
  // each port is clocked only in cycles that read or write. With its enable low a port does
  // nothing, so the gate leaves the function unchanged.
  tcd_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_enable),
    .scan_en(scan_en),
    .gated_clk(read_clk)
  );

  tcd_clock_gate u_write_gate (
    .clk(clk),
    .enable(write_enable),
    .scan_en(scan_en),
    .gated_clk(write_clk)
  );

  fakeregfile_64x64 u_macro (
    .rclk(read_clk),
    .ren_in(read_enable),
    .raddr_in(read_address),
    .rdata_out(read_data),
    .wclk(write_clk),
    .wen_in(write_enable),
    .waddr_in(write_address),
    .wdata_in(write_data),
    .wmask_in({64{1'b1}})
  );

endmodule
