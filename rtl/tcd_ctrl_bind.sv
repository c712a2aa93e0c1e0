// Tributary binding table, one clock gate per entry
module tcd_ctrl_bind
  import tcd_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      core_reset_n,
  input  logic                      scan_en,
  input  logic                      write,
  input  logic [5:0]                index,
  input  logic                      write_enable,
  input  logic [2:0]                write_port,
  input  logic [2:0]                write_local,
  output logic [NUM_TRIBS-1:0]      bind_enable,
  output logic [NUM_TRIBS-1:0][2:0] bind_port,
  output logic [NUM_TRIBS-1:0][2:0] bind_local
);

  for (genvar t = 0; t < NUM_TRIBS; t++) begin : g_entry
    logic entry_write;
    logic entry_clk;
    logic entry_enable;
    logic [2:0] entry_port;
    logic [2:0] entry_local;

    assign entry_write = write & (index == 6'(t));

    // The gate also opens during reset, since the entry resets synchronously
    tcd_clock_gate u_clock_gate (
      .clk(core_clk),
      .enable(entry_write | ~core_reset_n),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!core_reset_n) begin
        entry_enable <= 1'b0;
        entry_port <= 3'd0;
        entry_local <= 3'd0;
      end else begin
        entry_enable <= write_enable;
        entry_port <= write_port;
        entry_local <= write_local;
      end
    end

    assign bind_enable[t] = entry_enable;
    assign bind_port[t] = entry_port;
    assign bind_local[t] = entry_local;
  end

endmodule
