// Saturating event counter, cleared by a read
module tcd_ctrl_counter #(
  parameter int WIDTH = 32,
  parameter int STEP_BITS = 4
) (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic [STEP_BITS-1:0] step,
  input  logic                 clear,
  output logic [WIDTH-1:0]     count
);

  logic [WIDTH:0] sum;

  assign sum = {1'b0, count} + (WIDTH + 1)'(step);

  // A step that arrives with the clear goes to the new count
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count <= '0;
    end else if (clear) begin
      count <= WIDTH'(step);
    end else if (sum[WIDTH]) begin
      count <= '1;
    end else begin
      count <= sum[WIDTH-1:0];
    end
  end

endmodule
