// AHB-Lite slave of the register interface
//
// The slave takes one transfer at a time and passes it to the core clock as a request toggle,
// with the address, direction and write data held behind it. It inserts wait states until the
// acknowledge toggle comes back, then ends the data phase with OKAY and the held read data, or
// with the two-cycle ERROR response. We answer size and alignment faults here, and every
// transfer that is sampled while the core is in reset. A transfer sampled in the tail of our own
// reset is parked with wait states and starts as soon as that reset ends.
module tcd_ctrl_ahb (
  input  logic        hclk,
  input  logic        hrst_n,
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
  logic accept;
  logic hold;
  logic launch;
  logic launch_ok;
  logic start;
  logic reject;
  logic abort;
  logic answered;
  logic capture;
  logic waiting;
  logic parked;
  logic parked_size_ok;
  logic [4:0] settling;
  logic parked_open;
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
  assign accept = sample & size_ok & core_reachable;
  assign hold = sample & ~hclk_reset_n;

  // Parked transfer
  // Our reset releases four or five edges after the pin, so a transfer sampled just after
  // hrst_n rises cannot yet be told from one sampled while it is still low. We hold HREADYOUT
  // low for five cycles, which covers the release with an edge to spare, and start the transfer
  // once our reset has ended. A transfer that still finds us in reset then is dropped with OKAY,
  // like one in flight at the assertion.
  assign parked_open = parked & ((settling != 5'd0) | hclk_reset_n);
  assign launch = parked & hclk_reset_n;
  assign launch_ok = parked_size_ok & core_reset_hclk_n;

  always_ff @(posedge hclk) begin
    settling <= {settling[3:0], hold};
    parked <= hold | (parked_open & ~launch);
    if (hold) begin
      parked_size_ok <= size_ok;
    end
  end

  // Data phase end
  assign start = accept | (launch & launch_ok);
  assign reject = (sample & hclk_reset_n & ~(size_ok & core_reset_hclk_n)) | (launch & ~launch_ok);
  assign abort = (capture | waiting) & hclk_reset_n & ~core_reset_hclk_n;
  assign answered = waiting & core_reachable & (acknowledge_sync == request);

  // Transfer state
  // The resets reach these flops through core_reachable. During our own reset a transfer in
  // flight is dropped with HREADYOUT high, as the bus expects.
  always_ff @(posedge hclk) begin
    capture <= start;
    waiting <= (capture | waiting) & core_reachable & ~answered;
    error_first <= reject | abort | (answered & response_error);
    error_last <= error_first & hclk_reset_n;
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
  // A parked transfer loads these while the request toggle is held clear. The core side leaves
  // the same reset with its acknowledge clear, so it reads them only after our next toggle.
  always_ff @(posedge hclk) begin
    if (accept | hold) begin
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

  // Reset values
  // While the pin is low the bus sees HREADYOUT high and OKAY at once, whatever the flops hold: at
  // power-up they are random until our reset reaches them, and a response or a parked transfer
  // begun before the pin fell would otherwise run on into the reset.
  assign ahb_hreadyout = ~(capture | waiting | parked_open | error_first) | ~hrst_n;
  assign ahb_hresp = (error_first | error_last) & hrst_n;

endmodule
