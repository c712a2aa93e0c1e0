// Stage R6 launches each delivered block on the bus to the partitions, or drops it
module tcd_dispatch (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 scan_en,

  input  logic [7:0]           port_up,

  input  logic                 r5_valid,
  input  logic                 r5_word,
  input  logic                 r5_enable,
  input  logic [2:0]           r5_port,
  input  logic [2:0]           r5_local,
  input  logic                 r5_reserved,
  input  logic [512:0]         r5_block,
  input  logic                 deliver,

  output logic [512:0]         bus_block,
  output logic [2:0]           bus_trib,
  output logic [7:0]           bus_valid,
  output logic [7:0]           credit_return,
  output logic [7:0]           drop_pulse
);

  logic       send;
  logic       drop;
  logic       give_back;
  logic [7:0] port_select;
  logic       bus_clk;

  // Send or drop
  // A block goes out only on a credit reserved in R0 and with its port still up. One that took
  // no credit because its port was down stays dropped even if the port has come back since.
  assign send = deliver & r5_enable & r5_reserved & port_up[r5_port];
  assign drop = deliver & r5_enable & !send;
  assign give_back = r5_valid & r5_word & r5_reserved & !send;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      port_select[p] = r5_port == 3'(p);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bus_valid <= '0;
      credit_return <= '0;
      drop_pulse <= '0;
    end else begin
      bus_valid <= {8{send}} & port_select;
      credit_return <= {8{give_back}} & port_select;
      drop_pulse <= {8{drop}} & port_select;
    end
  end

  // Bus launch
  // The bus holds its last block between sends, so it runs on a clock gate.
  tcd_clock_gate u_bus_gate (
    .clk(clk),
    .enable(send),
    .scan_en(scan_en),
    .gated_clk(bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    bus_block <= r5_block;
    bus_trib <= r5_local;
  end

endmodule
