// Control unit: AHB-Lite register interface, configuration and per-port counters
//
// The AHB slave on hclk holds only the handshake. Every register lives on core_clk, reached
// through a request and acknowledge toggle pair with the request and the answer held behind
// them. Both toggles are cleared by either reset, each reset being synchronized into the other
// domain, so a reset of one side alone leaves the pair equal and the configuration unchanged.
module tcd_ctrl
  import tcd_pkg::*;
(
  input  logic                      hclk,
  input  logic                      hrst_n,
  input  logic                      core_clk,
  input  logic                      core_rst_n,
  input  logic                      core_reset_n,
  input  logic                      test_mode,
  input  logic                      scan_en,
  input  logic                      ahb_hsel,
  input  logic [11:0]               ahb_haddr,
  // SEQ and NONSEQ transfers are handled alike
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]                ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                      ahb_hwrite,
  input  logic [2:0]                ahb_hsize,
  // No register has a field above bit 12
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]               ahb_hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                      ahb_hready,
  output logic [31:0]               ahb_hrdata,
  output logic                      ahb_hreadyout,
  output logic                      ahb_hresp,
  output logic [NUM_TRIBS-1:0]      bind_enable,
  output logic [NUM_TRIBS-1:0][2:0] bind_port,
  output logic [NUM_TRIBS-1:0][2:0] bind_local,
  output logic [6:0]                lock_count,
  output logic [4:0]                unlock_count,
  output logic                      slot_valid,
  output logic [1:0]                slot_op,
  output logic [5:0]                slot_trib,
  input  logic                      slot_ready,
  input  logic                      slot_done,
  input  logic [31:0]               slot_data,
  input  logic                      init_done,
  input  logic [NUM_PORTS-1:0]      port_up,
  input  logic [NUM_PORTS-1:0][3:0] type_errors,
  input  logic [NUM_PORTS-1:0]      drop_pulse
);

  logic hclk_reset_n;
  logic core_reset_hclk_n;
  logic hclk_reset_core_n;
  logic request;
  logic [9:0] request_address;
  logic request_write;
  logic [12:0] request_wdata;
  logic acknowledge;
  logic [31:0] response_data;
  logic response_error;

  // Resets into hclk
  tcd_reset_sync u_hclk_reset_sync (
    .clk(hclk),
    .rst_n_in(hrst_n),
    .test_mode(test_mode),
    .rst_n_out(hclk_reset_n)
  );

  tcd_reset_sync u_core_reset_hclk_sync (
    .clk(hclk),
    .rst_n_in(core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_reset_hclk_n)
  );

  // hclk reset into core_clk
  tcd_reset_sync u_hclk_reset_core_sync (
    .clk(core_clk),
    .rst_n_in(hrst_n),
    .test_mode(test_mode),
    .rst_n_out(hclk_reset_core_n)
  );

  // AHB side
  tcd_ctrl_ahb u_ahb (
    .hclk(hclk),
    .hrst_n(hrst_n),
    .hclk_reset_n(hclk_reset_n),
    .core_reset_hclk_n(core_reset_hclk_n),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans_active(ahb_htrans[1]),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata[12:0]),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .request(request),
    .request_address(request_address),
    .request_write(request_write),
    .request_wdata(request_wdata),
    .acknowledge(acknowledge),
    .response_data(response_data),
    .response_error(response_error)
  );

  // Core side
  tcd_ctrl_regs u_regs (
    .core_clk(core_clk),
    .core_reset_n(core_reset_n),
    .hclk_reset_core_n(hclk_reset_core_n),
    .scan_en(scan_en),
    .request(request),
    .request_address(request_address),
    .request_write(request_write),
    .request_wdata(request_wdata),
    .acknowledge(acknowledge),
    .response_data(response_data),
    .response_error(response_error),
    .bind_enable(bind_enable),
    .bind_port(bind_port),
    .bind_local(bind_local),
    .lock_count(lock_count),
    .unlock_count(unlock_count),
    .slot_valid(slot_valid),
    .slot_op(slot_op),
    .slot_trib(slot_trib),
    .slot_ready(slot_ready),
    .slot_done(slot_done),
    .slot_data(slot_data),
    .init_done(init_done),
    .port_up(port_up),
    .type_errors(type_errors),
    .drop_pulse(drop_pulse)
  );

endmodule
