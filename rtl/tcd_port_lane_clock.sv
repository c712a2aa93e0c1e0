// Forwarded lane clock, rising half a port cycle after the lane's data
module tcd_port_lane_clock (
  input  logic port_clk,
  input  logic port_flush,
  output logic lane_clk
);

  logic toggle;
  logic sample;

  always_ff @(posedge port_clk) begin
    if (port_flush) begin
      toggle <= 1'b0;
    end else begin
      toggle <= !toggle;
    end
  end

  // sample follows toggle half a cycle later, so it needs no reset of its own
  always_ff @(negedge port_clk) begin
    sample <= toggle;
  end

  // A kit cell keeps the clock path as drawn through synthesis
  XNOR2x1_ASAP7_75t_L u_xnor (
    .A(toggle),
    .B(sample),
    .Y(lane_clk)
  );

endmodule
