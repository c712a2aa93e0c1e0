// P2: 8x8 crossbar of 66-bit slots into original block order, built per bit column
module tcd_port_xbar (
  input  logic             core_clk,
  input  logic             core_flush,
  input  logic             scan_en,
  input  logic             p1_valid,
  input  logic             p1_chain_error,
  input  logic [2:0]       p1_trib,
  input  logic [7:0][65:0] p1_slot,
  input  logic [7:0][7:0]  p1_select,
  output logic             p2_valid,
  output logic             p2_chain_error,
  output logic [2:0]       p2_trib,
  output logic [7:0][65:0] p2_slot
);

  logic [7:0][65:0] ordered;
  logic slot_clk;

  // Bit columns
  for (genvar b = 0; b < 66; b++) begin : g_column
    logic [7:0] column;
    for (genvar r = 0; r < 8; r++) begin : g_row
      assign column[r] = p1_slot[r][b];
    end
    for (genvar p = 0; p < 8; p++) begin : g_position
      assign ordered[p][b] = |(column & p1_select[p]);
    end
  end

  // P2 register
  always_ff @(posedge core_clk) begin
    if (core_flush) begin
      p2_valid <= 1'b0;
    end else begin
      p2_valid <= p1_valid;
    end
  end

  tcd_clock_gate u_slot_gate (
    .clk(core_clk),
    .enable(p1_valid),
    .scan_en(scan_en),
    .gated_clk(slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    p2_slot <= ordered;
    p2_chain_error <= p1_chain_error;
    p2_trib <= p1_trib;
  end

endmodule
