// P0: bus capture register
module tcd_port_input (
  input  logic         core_clk,
  input  logic         core_flush,
  input  logic         scan_en,
  input  logic         port_up,
  input  logic [512:0] bus_block,
  input  logic [2:0]   bus_trib,
  input  logic         bus_valid,
  output logic         p0_valid,
  output logic [512:0] p0_block,
  output logic [2:0]   p0_trib
);

  logic capture;
  logic capture_clk;

  // Blocks are discarded while the port is down
  assign capture = bus_valid && port_up;

  always_ff @(posedge core_clk) begin
    if (core_flush) begin
      p0_valid <= 1'b0;
    end else begin
      p0_valid <= capture;
    end
  end

  tcd_clock_gate u_capture_gate (
    .clk(core_clk),
    .enable(capture),
    .scan_en(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    p0_block <= bus_block;
    p0_trib <= bus_trib;
  end

endmodule
