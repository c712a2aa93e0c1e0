// Scan shift through every chain of the top, with the partitions inside
module scan_shift_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Chain facts written from the top's database and the partition's
  `include "scan_chains.svh"

  function automatic int longest_chain();
    int longest = 0;
    foreach (CHAIN_LENGTH[c]) longest = CHAIN_LENGTH[c] > longest ? CHAIN_LENGTH[c] : longest;
    return longest;
  endfunction

  localparam int SHIFTS = 2 * longest_chain() + 32;

  // Shift mode, every clock at 10 ns
  // As in the partition's check, each cycle starts with the falling edge, so a bit reaches
  // scan_out after exactly as many rising edges as its chain has flops.
  logic shift_clk = 1'b1;
  logic [CHAINS-1:0] scan_in = 'x;
  wire [CHAINS-1:0] scan_out;
  wire in_ready;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [17:0] lane_data [8][4];
  wire lane_clk [8][4];

  // Functional inputs stay unknown, so any path from them into a chain shows at scan_out
  rockling_tcd dut (
    .core_clk(shift_clk),
    .core_rst_n(1'b1),
    .hclk(shift_clk),
    .hrst_n(1'b1),
    .in_data({512{1'bx}}),
    .in_trib(6'bx),
    .in_valid(1'bx),
    .in_ready(in_ready),
    .ahb_hsel(1'bx),
    .ahb_haddr(12'bx),
    .ahb_htrans(2'bx),
    .ahb_hwrite(1'bx),
    .ahb_hsize(3'bx),
    .ahb_hwdata(32'bx),
    .ahb_hready(1'bx),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .port_clk0(shift_clk),
    .port_clk1(shift_clk),
    .port_clk2(shift_clk),
    .port_clk3(shift_clk),
    .port_clk4(shift_clk),
    .port_clk5(shift_clk),
    .port_clk6(shift_clk),
    .port_clk7(shift_clk),
    .port_rst_n0(1'b1),
    .port_rst_n1(1'b1),
    .port_rst_n2(1'b1),
    .port_rst_n3(1'b1),
    .port_rst_n4(1'b1),
    .port_rst_n5(1'b1),
    .port_rst_n6(1'b1),
    .port_rst_n7(1'b1),
    .p0_lane0_data(lane_data[0][0]),
    .p0_lane1_data(lane_data[0][1]),
    .p0_lane2_data(lane_data[0][2]),
    .p0_lane3_data(lane_data[0][3]),
    .p1_lane0_data(lane_data[1][0]),
    .p1_lane1_data(lane_data[1][1]),
    .p1_lane2_data(lane_data[1][2]),
    .p1_lane3_data(lane_data[1][3]),
    .p2_lane0_data(lane_data[2][0]),
    .p2_lane1_data(lane_data[2][1]),
    .p2_lane2_data(lane_data[2][2]),
    .p2_lane3_data(lane_data[2][3]),
    .p3_lane0_data(lane_data[3][0]),
    .p3_lane1_data(lane_data[3][1]),
    .p3_lane2_data(lane_data[3][2]),
    .p3_lane3_data(lane_data[3][3]),
    .p4_lane0_data(lane_data[4][0]),
    .p4_lane1_data(lane_data[4][1]),
    .p4_lane2_data(lane_data[4][2]),
    .p4_lane3_data(lane_data[4][3]),
    .p5_lane0_data(lane_data[5][0]),
    .p5_lane1_data(lane_data[5][1]),
    .p5_lane2_data(lane_data[5][2]),
    .p5_lane3_data(lane_data[5][3]),
    .p6_lane0_data(lane_data[6][0]),
    .p6_lane1_data(lane_data[6][1]),
    .p6_lane2_data(lane_data[6][2]),
    .p6_lane3_data(lane_data[6][3]),
    .p7_lane0_data(lane_data[7][0]),
    .p7_lane1_data(lane_data[7][1]),
    .p7_lane2_data(lane_data[7][2]),
    .p7_lane3_data(lane_data[7][3]),
    .p0_lane0_clk(lane_clk[0][0]),
    .p0_lane1_clk(lane_clk[0][1]),
    .p0_lane2_clk(lane_clk[0][2]),
    .p0_lane3_clk(lane_clk[0][3]),
    .p1_lane0_clk(lane_clk[1][0]),
    .p1_lane1_clk(lane_clk[1][1]),
    .p1_lane2_clk(lane_clk[1][2]),
    .p1_lane3_clk(lane_clk[1][3]),
    .p2_lane0_clk(lane_clk[2][0]),
    .p2_lane1_clk(lane_clk[2][1]),
    .p2_lane2_clk(lane_clk[2][2]),
    .p2_lane3_clk(lane_clk[2][3]),
    .p3_lane0_clk(lane_clk[3][0]),
    .p3_lane1_clk(lane_clk[3][1]),
    .p3_lane2_clk(lane_clk[3][2]),
    .p3_lane3_clk(lane_clk[3][3]),
    .p4_lane0_clk(lane_clk[4][0]),
    .p4_lane1_clk(lane_clk[4][1]),
    .p4_lane2_clk(lane_clk[4][2]),
    .p4_lane3_clk(lane_clk[4][3]),
    .p5_lane0_clk(lane_clk[5][0]),
    .p5_lane1_clk(lane_clk[5][1]),
    .p5_lane2_clk(lane_clk[5][2]),
    .p5_lane3_clk(lane_clk[5][3]),
    .p6_lane0_clk(lane_clk[6][0]),
    .p6_lane1_clk(lane_clk[6][1]),
    .p6_lane2_clk(lane_clk[6][2]),
    .p6_lane3_clk(lane_clk[6][3]),
    .p7_lane0_clk(lane_clk[7][0]),
    .p7_lane1_clk(lane_clk[7][1]),
    .p7_lane2_clk(lane_clk[7][2]),
    .p7_lane3_clk(lane_clk[7][3]),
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
      $display("%s: %0d flops, %0d of them in a partition, %0d on the falling edge, output %s, %s, %0d bits compared, %0d differ",
        name, CHAIN_LENGTH[c], CHAIN_INNER[c], CHAIN_FALLING[c], CHAIN_INVERTED[c] ? "inverted" : "true", arrival,
        compared[c], differ[c]);
      if (!CHAIN_WALKED[c]) begin
        $display("FAIL walk %s: the database walk from scan_out did not reach scan_in[%0d]", name, c);
        failures++;
      end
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

    // Flops of each clock at this level against the chains of that clock
    // A chain's own flops are its measured length less the partition chain inside it.
    for (int q = 0; q < CLOCKS; q++) begin
      int measured;
      bit complete;
      measured = 0;
      complete = 1'b1;
      for (int c = 0; c < CHAINS; c++) begin
        if (CHAIN_CLOCK[c] != CLOCK_NAME[q]) continue;
        if (first_known[c] < 0) complete = 1'b0;
        else measured += first_known[c] - CHAIN_INNER[c];
      end
      if (!complete) begin
        $display("clock %s: %0d scan flops at this level, not counted because a chain shows no bit", CLOCK_NAME[q],
          CLOCK_FLOPS[q]);
        continue;
      end
      if (CLOCK_FLOPS[q] > 0 || measured != 0) begin
        $display("clock %s: %0d scan flops at this level, %0d measured in its chains", CLOCK_NAME[q],
          CLOCK_FLOPS[q], measured);
      end
      if (measured != CLOCK_FLOPS[q]) begin
        $display("FAIL coverage clock %s: its chains hold %0d of its %0d scan flops", CLOCK_NAME[q], measured,
          CLOCK_FLOPS[q]);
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
