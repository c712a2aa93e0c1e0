// Partition resets and port_up. Both reset pins are synchronized into both clock domains, so
// either reset flushes the whole partition. port_up rises once both sides run, the FIFO is
// empty and 16 core cycles have passed, and it falls on the first core edge that sees a reset.
module tcd_port_link (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic port_clk,
  input  logic port_rst_n,
  input  logic test_mode,
  input  logic core_empty,
  output logic core_flush,
  output logic port_flush,
  output logic port_up
);

  logic core_reset_core_n;
  logic port_reset_core_n;
  logic port_reset_port_n;
  logic core_reset_port_n;
  logic port_running;
  logic port_running_core;
  logic [4:0] low_cycles;

  // Reset synchronizers
  tcd_reset_sync u_core_reset_core (
    .clk(core_clk),
    .rst_n_in(core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_reset_core_n)
  );

  tcd_reset_sync u_port_reset_core (
    .clk(core_clk),
    .rst_n_in(port_rst_n),
    .test_mode(test_mode),
    .rst_n_out(port_reset_core_n)
  );

  tcd_reset_sync u_port_reset_port (
    .clk(port_clk),
    .rst_n_in(port_rst_n),
    .test_mode(test_mode),
    .rst_n_out(port_reset_port_n)
  );

  tcd_reset_sync u_core_reset_port (
    .clk(port_clk),
    .rst_n_in(core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_reset_port_n)
  );

  assign core_flush = !(core_reset_core_n && port_reset_core_n);
  assign port_flush = !(port_reset_port_n && core_reset_port_n);

  // Port side release, seen on core_clk
  always_ff @(posedge port_clk) begin
    port_running <= !port_flush;
  end

  tcd_sync u_port_running_sync (
    .clk(core_clk),
    .d(port_running),
    .q(port_running_core)
  );

  // port_up
  always_ff @(posedge core_clk) begin
    if (core_flush) begin
      low_cycles <= 5'd0;
      port_up <= 1'b0;
    end else if (!port_up) begin
      if (low_cycles != 5'd16) begin
        low_cycles <= low_cycles + 5'd1;
      end
      if (low_cycles == 5'd16 && port_running_core && core_empty) begin
        port_up <= 1'b1;
      end
    end
  end

endmodule
