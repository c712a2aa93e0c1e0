// Scan shift through every chain of the placed partition
module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Chain facts written from the placed database
  `include "scan_chains.svh"

  function automatic int longest_chain();
    int longest = 0;
    foreach (CHAIN_LENGTH[c]) longest = CHAIN_LENGTH[c] > longest ? CHAIN_LENGTH[c] : longest;
    return longest;
  endfunction

  localparam int SHIFTS = 2 * longest_chain() + 32;

  // Shift mode, every clock at 10 ns
  // Each cycle starts with the falling edge. A bit applied while the clock is low then reaches
  // scan_out after exactly as many rising edges as the chain has flops, the falling-edge flops
  // at its end included. A falling-edge flop between two rising-edge ones passes the bit on
  // within one cycle and shows as a short chain.
  logic shift_clk = 1'b1;
  logic [CHAINS-1:0] scan_in = 'x;
  wire [CHAINS-1:0] scan_out;
  wire credit;
  wire port_up;
  wire [3:0] type_errors;
  wire [17:0] lane_data [4];
  wire lane_clk [4];

  // Functional inputs stay unknown, so any path from them into a chain shows at scan_out
  tcd_port dut (
    .core_clk(shift_clk),
    .core_rst_n(1'b1),
    .bus_block({513{1'bx}}),
    .bus_trib(3'bx),
    .bus_valid(1'bx),
    .credit(credit),
    .port_up(port_up),
    .type_errors(type_errors),
    .port_clk(shift_clk),
    .port_rst_n(1'b1),
    .lane0_data(lane_data[0]),
    .lane1_data(lane_data[1]),
    .lane2_data(lane_data[2]),
    .lane3_data(lane_data[3]),
    .lane0_clk(lane_clk[0]),
    .lane1_clk(lane_clk[1]),
    .lane2_clk(lane_clk[2]),
    .lane3_clk(lane_clk[3]),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // PRBS-23 pattern, with a seed of its own for each chain so that crossed chains show
  function automatic logic [22:0] prbs_step(logic [22:0] state);
    return {state[21:0], state[22] ^ state[17]};
  endfunction

  logic [22:0] prbs [CHAINS];
  bit applied [CHAINS][$];
  int first_known [CHAINS];
  int compared [CHAINS];
  int differ [CHAINS];
  string first_difference [CHAINS];

  initial begin
    int failures;

    for (int c = 0; c < CHAINS; c++) begin
      prbs[c] = 23'h5A5A5A ^ 23'(c * 23'h13579);
      first_known[c] = -1;
      compared[c] = 0;
      differ[c] = 0;
      first_difference[c] = "";
    end

    for (int shift = 1; shift <= SHIFTS; shift++) begin
      #1.0;
      shift_clk = 1'b0;

      // Apply while the clock is low
      #1.0;
      for (int c = 0; c < CHAINS; c++) begin
        prbs[c] = prbs_step(prbs[c]);
        scan_in[c] = prbs[c][0];
        applied[c].push_back(prbs[c][0]);
      end

      #3.0;
      shift_clk = 1'b1;

      // Strobe while the clock is high
      #4.0;
      for (int c = 0; c < CHAINS; c++) begin
        logic seen;
        logic expected;
        seen = scan_out[c];
        if (first_known[c] < 0 && !$isunknown(seen)) first_known[c] = shift;
        if (shift < CHAIN_LENGTH[c]) continue;
        expected = applied[c][shift - CHAIN_LENGTH[c]] ^ CHAIN_INVERTED[c];
        compared[c]++;
        if (seen !== expected) begin
          if (differ[c] == 0) begin
            first_difference[c] = $sformatf("first after shift %0d, %b where %b was expected", shift, seen, expected);
          end
          differ[c]++;
        end
      end
      #1.0;
    end

    // Results per chain
    failures = 0;
    for (int c = 0; c < CHAINS; c++) begin
      string name;
      string arrival;
      name = $sformatf("chain %0d %s", c, CHAIN_CLOCK[c]);
      if (first_known[c] < 0) begin
        arrival = $sformatf("no known bit out in %0d shifts", SHIFTS);
      end else begin
        arrival = $sformatf("first bit out after %0d shifts", first_known[c]);
      end
      $display("%s: %0d flops, %0d on the falling edge, output %s, %s, %0d bits compared, %0d differ",
        name, CHAIN_LENGTH[c], CHAIN_FALLING[c], CHAIN_INVERTED[c] ? "inverted" : "true", arrival,
        compared[c], differ[c]);
      if (first_known[c] != CHAIN_LENGTH[c]) begin
        $display("FAIL length %s: %s, expected %0d", name, arrival, CHAIN_LENGTH[c]);
        failures++;
      end
      if (CHAIN_FALLING_LAST[c] != CHAIN_FALLING[c]) begin
        $display("FAIL order %s: %0d of its %0d falling-edge flops at the end", name, CHAIN_FALLING_LAST[c],
          CHAIN_FALLING[c]);
        failures++;
      end
      if (differ[c] > 0) begin
        $display("FAIL pattern %s: %0d of %0d bits differ, %s", name, differ[c], compared[c], first_difference[c]);
        failures++;
      end
    end

    if (failures > 0) begin
      $error("scan shift: %0d failures over %0d shifts", failures, SHIFTS);
    end else begin
      $display("scan shift: %0d chains pass over %0d shifts", CHAINS, SHIFTS);
    end
    $finish;
  end

endmodule
