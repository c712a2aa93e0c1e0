// P1: header walk and rebuild of the eight rows into 66-bit slots. Control row i becomes the
// control block at position POS_i, and data row N + k becomes the data block at the k-th position
// that no control row names. We register a one-hot select of the row that feeds each position, so
// the crossbar in P2 is a plain AND-OR, and the order class of each row for the order check.
// A block that fails the package's chain rule is flagged here and becomes eight error blocks.
module tcd_port_rebuild (
  input  logic             core_clk,
  input  logic             core_flush,
  input  logic             scan_en,
  input  logic             p0_valid,
  input  logic [512:0]     p0_block,
  input  logic [2:0]       p0_trib,
  output logic             p1_valid,
  output logic             p1_chain_error,
  output logic [2:0]       p1_trib,
  output logic [7:0][65:0] p1_slot,
  output logic [7:0][1:0]  p1_class,
  output logic [7:0][7:0]  p1_select
);

  // One-hot length of a run of ones that starts at bit 0
  function automatic logic [8:0] run_end(input logic [7:0] run);
    run_end[0] = !run[0];
    for (int k = 1; k < 8; k++) begin
      run_end[k] = run[k - 1] && !run[k];
    end
    run_end[8] = run[7];
  endfunction

  // Only the pass flag of the chain rule is read, because the row count comes from FC below
  /* verilator lint_off UNUSEDSIGNAL */
  logic [4:0] chain;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0] control;
  logic [8:0] control_rows;
  logic [7:0][2:0] position;
  logic [7:0][65:0] slot;
  logic [7:0][1:0] row_class;
  logic [7:0][7:0] select;
  logic slot_clk;

  // Chain rule
  assign chain = tcd_pkg::chain_check(p0_block);

  // Control rows are the rows up to the first FC = 0. On every block that passes the chain rule
  // this is the rule's own walk, and the prefix of FC bits is far shorter.
  for (genvar r = 0; r < 8; r++) begin : g_control
    logic [r:0] flags;
    assign flags[0] = p0_block[512];
    for (genvar i = 0; i < r; i++) begin : g_flag
      assign flags[i + 1] = p0_block[511 - 64 * i];
    end
    assign control[r] = &flags;
  end

  assign control_rows = run_end(control);

  // Rows as 66-bit blocks
  for (genvar r = 0; r < 8; r++) begin : g_row
    logic [63:0] row;
    assign row = p0_block[511 - 64 * r -: 64];
    assign position[r] = row[62:60];
    assign slot[r] = control[r]
                   ? {tcd_pkg::SYNC_CONTROL, tcd_pkg::block_type(row[59:56]), row[55:0]}
                   : {tcd_pkg::SYNC_DATA, row};
    assign row_class[r] = control[r] ? tcd_pkg::code_class(row[59:56]) : tcd_pkg::CLASS_D;
  end

  // Row feeding each position. A control row feeds the position it names. Position p that no
  // row names takes data row p + G, where G counts the control rows naming a later position. POS
  // rises on a passing chain, so the control rows below p are again a run from row 0 and G is
  // the difference of two run lengths, taken here as one-hot codes to keep adders out of P1.
  for (genvar p = 0; p < 8; p++) begin : g_position
    logic [7:0] match;
    logic named;
    logic [7:0] below;
    logic [8:0] earlier;
    logic [8:0] later;

    for (genvar r = 0; r < 8; r++) begin : g_match
      assign match[r] = control[r] && position[r] == 3'(p);
    end

    assign named = |match;

    if (p == 0) begin : g_first
      assign below = 8'd0;
    end else begin : g_below
      for (genvar r = 0; r < 8; r++) begin : g_row
        assign below[r] = control[r] && position[r] < 3'(p);
      end
    end

    assign earlier = run_end(below);

    always_comb begin
      later = 9'd0;
      for (int k = 0; k <= 8; k++) begin
        for (int e = 0; e + k <= 8; e++) begin
          later[k] = later[k] || (earlier[e] && control_rows[e + k]);
        end
      end
    end

    for (genvar r = 0; r < 8; r++) begin : g_select
      if (r < p) begin : g_control_only
        assign select[p][r] = match[r];
      end else begin : g_either
        assign select[p][r] = match[r] || (!control[r] && !named && later[r - p]);
      end
    end
  end

  // P1 register
  always_ff @(posedge core_clk) begin
    if (core_flush) begin
      p1_valid <= 1'b0;
    end else begin
      p1_valid <= p0_valid;
    end
  end

  tcd_clock_gate u_slot_gate (
    .clk(core_clk),
    .enable(p0_valid),
    .scan_en(scan_en),
    .gated_clk(slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    p1_slot <= slot;
    p1_class <= row_class;
    p1_select <= select;
    p1_chain_error <= !chain[4];
    p1_trib <= p0_trib;
  end

endmodule
