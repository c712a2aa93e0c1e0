// Rockling-TCD port partition
module tcd_port (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic [512:0] bus_block,
  input  logic [2:0]   bus_trib,
  input  logic         bus_valid,
  output logic         credit,
  output logic         port_up,
  output logic [3:0]   type_errors,
  input  logic         port_clk,
  input  logic         port_rst_n,
  output logic [17:0]  lane0_data,
  output logic [17:0]  lane1_data,
  output logic [17:0]  lane2_data,
  output logic [17:0]  lane3_data,
  output logic         lane0_clk,
  output logic         lane1_clk,
  output logic         lane2_clk,
  output logic         lane3_clk,
  input  logic         scan_en,
  input  logic         test_mode,
  // Scan chains are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]   scan_out
);

  logic core_flush;
  logic port_flush;
  logic core_empty;

  logic p0_valid;
  logic [512:0] p0_block;
  logic [2:0] p0_trib;

  logic p1_valid;
  logic p1_chain_error;
  logic [2:0] p1_trib;
  logic [7:0][65:0] p1_slot;
  logic [7:0][1:0] p1_class;
  logic [7:0][7:0] p1_select;

  logic p2_valid;
  logic p2_chain_error;
  logic [2:0] p2_trib;
  logic [7:0][65:0] p2_slot;

  logic p3_valid;
  logic [tcd_pkg::ENTRY_BITS-1:0] p3_entry;

  logic port_empty;
  logic [2:0] read_slot;
  logic read_free;
  logic [65:0] read_block;
  logic [2:0] read_trib;
  logic [71:0] lane_word;

  // Resets and port_up
  tcd_port_link u_link (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .port_clk(port_clk),
    .port_rst_n(port_rst_n),
    .test_mode(test_mode),
    .core_empty(core_empty),
    .core_flush(core_flush),
    .port_flush(port_flush),
    .port_up(port_up)
  );

  // Core side pipeline
  tcd_port_input u_input (
    .core_clk(core_clk),
    .core_flush(core_flush),
    .scan_en(scan_en),
    .port_up(port_up),
    .bus_block(bus_block),
    .bus_trib(bus_trib),
    .bus_valid(bus_valid),
    .p0_valid(p0_valid),
    .p0_block(p0_block),
    .p0_trib(p0_trib)
  );

  tcd_port_rebuild u_rebuild (
    .core_clk(core_clk),
    .core_flush(core_flush),
    .scan_en(scan_en),
    .p0_valid(p0_valid),
    .p0_block(p0_block),
    .p0_trib(p0_trib),
    .p1_valid(p1_valid),
    .p1_chain_error(p1_chain_error),
    .p1_trib(p1_trib),
    .p1_slot(p1_slot),
    .p1_class(p1_class),
    .p1_select(p1_select)
  );

  tcd_port_xbar u_xbar (
    .core_clk(core_clk),
    .core_flush(core_flush),
    .scan_en(scan_en),
    .p1_valid(p1_valid),
    .p1_chain_error(p1_chain_error),
    .p1_trib(p1_trib),
    .p1_slot(p1_slot),
    .p1_select(p1_select),
    .p2_valid(p2_valid),
    .p2_chain_error(p2_chain_error),
    .p2_trib(p2_trib),
    .p2_slot(p2_slot)
  );

  tcd_port_check u_check (
    .core_clk(core_clk),
    .core_flush(core_flush),
    .scan_en(scan_en),
    .p1_select(p1_select),
    .p1_class(p1_class),
    .p2_valid(p2_valid),
    .p2_chain_error(p2_chain_error),
    .p2_trib(p2_trib),
    .p2_slot(p2_slot),
    .p3_valid(p3_valid),
    .p3_entry(p3_entry),
    .type_errors(type_errors)
  );

  // Clock crossing
  tcd_port_fifo u_fifo (
    .core_clk(core_clk),
    .core_flush(core_flush),
    .scan_en(scan_en),
    .port_up(port_up),
    .write(p3_valid),
    .write_data(p3_entry),
    .core_empty(core_empty),
    .credit(credit),
    .port_clk(port_clk),
    .port_flush(port_flush),
    .read_slot(read_slot),
    .read_free(read_free),
    .port_empty(port_empty),
    .read_block(read_block),
    .read_trib(read_trib)
  );

  // Port side
  tcd_port_output u_output (
    .port_clk(port_clk),
    .port_flush(port_flush),
    .port_empty(port_empty),
    .read_slot(read_slot),
    .read_free(read_free),
    .read_block(read_block),
    .read_trib(read_trib),
    .lane_word(lane_word)
  );

  assign lane0_data = lane_word[17:0];
  assign lane1_data = lane_word[35:18];
  assign lane2_data = lane_word[53:36];
  assign lane3_data = lane_word[71:54];

  // Forwarded clocks, one per lane
  tcd_port_lane_clock u_lane0_clock (
    .port_clk(port_clk),
    .port_flush(port_flush),
    .lane_clk(lane0_clk)
  );

  tcd_port_lane_clock u_lane1_clock (
    .port_clk(port_clk),
    .port_flush(port_flush),
    .lane_clk(lane1_clk)
  );

  tcd_port_lane_clock u_lane2_clock (
    .port_clk(port_clk),
    .port_flush(port_flush),
    .lane_clk(lane2_clk)
  );

  tcd_port_lane_clock u_lane3_clock (
    .port_clk(port_clk),
    .port_flush(port_flush),
    .lane_clk(lane3_clk)
  );

  assign scan_out = 2'b00;

endmodule
