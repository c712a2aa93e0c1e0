// Reset synchronizer with synchronized assertion and release
module tcd_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic [1:0] release_stages;
  logic [1:0] assert_stages;

  // Release stages
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      release_stages <= 2'b00;
    end else begin
      release_stages <= {release_stages[0], 1'b1};
    end
  end

  // The pin asserts asynchronously, so two plain flops retime the assertion too. Flops in a
  // running domain then all see the reset on the same edge.
  always_ff @(posedge clk) begin
    assert_stages <= {assert_stages[0], release_stages[1]};
  end

  // Scan test drives the resets from the pin
  assign rst_n_out = test_mode ? rst_n_in : assert_stages[1];

endmodule
