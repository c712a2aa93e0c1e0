// AHB-Lite slave of the register interface
//
// The slave takes one transfer at a time and passes it to the core clock as a request toggle,
// with the address, direction and write data held behind it. It inserts wait states until the
// acknowledge toggle comes back, then ends the data phase with OKAY and the held read data, or
// with the two-cycle ERROR response. We answer size and alignment faults here, and every
// transfer that is sampled while the core or this side is in reset.
module tcd_ctrl_ahb (
  input  logic        hclk,
  input  logic        hclk_reset_n,
  input  logic        core_reset_hclk_n,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic        ahb_htrans_active,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [12:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic        request,
  output logic [9:0]  request_address,
  output logic        request_write,
  output logic [12:0] request_wdata,
  input  logic        acknowledge,
  input  logic [31:0] response_data,
  input  logic        response_error
);

  logic acknowledge_sync;
  logic core_reachable;
  logic sample;
  logic size_ok;
  logic start;
  logic reject;
  logic abort;
  logic answered;
  logic capture;
  logic waiting;
  logic error_first;
  logic error_last;

  // Acknowledge crossing
  tcd_sync u_acknowledge_sync (
    .clk(hclk),
    .d(acknowledge),
    .q(acknowledge_sync)
  );

  // Address phase
  assign core_reachable = hclk_reset_n & core_reset_hclk_n;
  assign sample = ahb_hsel & ahb_htrans_active & ahb_hready;
  assign size_ok = (ahb_hsize == 3'b010) & (ahb_haddr[1:0] == 2'b00);
  assign start = sample & size_ok & core_reachable;
  assign reject = sample & ~(size_ok & core_reachable);

  // Data phase end
  assign abort = (capture | waiting) & hclk_reset_n & ~core_reset_hclk_n;
  assign answered = waiting & core_reachable & (acknowledge_sync == request);

  // Transfer state
  // The resets reach these flops through core_reachable. During our own reset a transfer in
  // flight is dropped with HREADYOUT high, as the bus expects, but a transfer sampled in the
  // release tail still gets ERROR, so none passes unanswered.
  always_ff @(posedge hclk) begin
    capture <= start;
    waiting <= (capture | waiting) & core_reachable & ~answered;
    error_first <= reject | abort | (answered & response_error);
    error_last <= error_first;
  end

  // Request toggle
  always_ff @(posedge hclk) begin
    if (!core_reachable) begin
      request <= 1'b0;
    end else if (capture) begin
      request <= ~request;
    end
  end

  // Held request
  always_ff @(posedge hclk) begin
    if (start) begin
      request_address <= ahb_haddr[11:2];
      request_write <= ahb_hwrite;
    end
    if (capture & request_write) begin
      request_wdata <= ahb_hwdata;
    end
  end

  // Read data
  // The error flag drives one flop only. A core reset can change it while we sample, and a
  // second fanout could then resolve the other way.
  always_ff @(posedge hclk) begin
    if (!hclk_reset_n) begin
      ahb_hrdata <= '0;
    end else if (answered & ~request_write) begin
      ahb_hrdata <= response_data;
    end
  end

  assign ahb_hreadyout = ~(capture | waiting | error_first);
  assign ahb_hresp = error_first | error_last;

endmodule
