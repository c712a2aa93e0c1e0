// Four-state reset of the placed netlists: no control output unknown after reset

package reset_xcheck_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // The specification's minimum assertion of every reset pin
  localparam realtime RESET_LENGTH = 32.0;
  localparam realtime SETTLE = 200.0;
  localparam realtime SAMPLE_STEP = 0.1;

  // Unknown values seen on each output, grouped for the report
  class output_watch;
    string groups[$];
    string members[string][$];
    realtime known_from[string];
    int unknown_after[string];
    realtime first_unknown[string];
    bit checking;

    function void sample(string group, string name, logic [17:0] value);
      if (!known_from.exists(name)) begin
        if (!members.exists(group)) groups.push_back(group);
        members[group].push_back(name);
        known_from[name] = 0.0;
        unknown_after[name] = 0;
      end
      if (!$isunknown(value)) return;
      if (!checking) begin
        known_from[name] = $realtime + SAMPLE_STEP;
      end else begin
        if (unknown_after[name] == 0) first_unknown[name] = $realtime;
        unknown_after[name]++;
      end
    endfunction

    function int report();
      int failures = 0;
      foreach (groups[g]) begin
        string group = groups[g];
        string names[$] = members[group];
        realtime latest = 0.0;
        int unknown = 0;
        foreach (names[m]) begin
          string name = names[m];
          if (known_from[name] > latest) latest = known_from[name];
          if (unknown_after[name] > 0) begin
            $display("FAIL unknown %s: %0d samples after the first release, the first at %0.3f ns",
              name, unknown_after[name], first_unknown[name]);
            unknown++;
          end
        end
        if (unknown > 0) begin
          $display("%s: %0d outputs, %0d unknown after the first release", group, names.size(), unknown);
        end else begin
          $display("%s: %0d outputs, all known from %0.1f ns", group, names.size(), latest);
        end
        failures += unknown;
      end
      return failures;
    endfunction
  endclass

endpackage

// Port partition alone
module reset_xcheck_port_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import reset_xcheck_pkg::*;

  // Clocks at their functional periods
  logic core_clk = 1'b0;
  logic port_clk = 1'b0;

  initial begin
    #0.3;
    forever #(0.941 / 2.0) core_clk = !core_clk;
  end

  initial begin
    #0.17;
    forever #(1.28 / 2.0) port_clk = !port_clk;
  end

  // Inputs
  // The top's dispatch registers are in reset themselves for the first cycles, so bus_valid
  // starts unknown. Block data stays unknown throughout.
  logic core_rst_n = 1'b0;
  logic port_rst_n = 1'b0;
  logic bus_valid = 1'bx;

  wire credit;
  wire port_up;
  wire [3:0] type_errors;
  wire [17:0] lane_data [4];
  wire lane_clk [4];
  wire [1:0] scan_out;

  tcd_port dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .bus_block({513{1'bx}}),
    .bus_trib(3'bx),
    .bus_valid(bus_valid),
    .credit(credit),
    .port_up(port_up),
    .type_errors(type_errors),
    .port_clk(port_clk),
    .port_rst_n(port_rst_n),
    .lane0_data(lane_data[0]),
    .lane1_data(lane_data[1]),
    .lane2_data(lane_data[2]),
    .lane3_data(lane_data[3]),
    .lane0_clk(lane_clk[0]),
    .lane1_clk(lane_clk[1]),
    .lane2_clk(lane_clk[2]),
    .lane3_clk(lane_clk[3]),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(2'bxx),
    .scan_out(scan_out)
  );

  // Sampling
  output_watch watch = new();

  initial begin
    #0.013;
    forever begin
      watch.sample("credit", "credit", credit);
      watch.sample("port_up", "port_up", port_up);
      watch.sample("type_errors", "type_errors", type_errors);
      for (int l = 0; l < 4; l++) begin
        watch.sample("lanes", $sformatf("lane%0d_data", l), lane_data[l]);
        watch.sample("lanes", $sformatf("lane%0d_clk", l), lane_clk[l]);
      end
      #(SAMPLE_STEP);
    end
  end

  // Resets together from power-up, then each alone
  initial begin
    int failures;

    #10.0;
    bus_valid = 1'b0;
    #(RESET_LENGTH - 10.0);
    core_rst_n = 1'b1;
    port_rst_n = 1'b1;
    watch.checking = 1'b1;
    #(SETTLE);

    port_rst_n = 1'b0;
    #(RESET_LENGTH);
    port_rst_n = 1'b1;
    #(SETTLE);

    core_rst_n = 1'b0;
    #(RESET_LENGTH);
    core_rst_n = 1'b1;
    #(SETTLE);

    failures = watch.report();
    if (failures > 0) begin
      $error("reset check: %0d outputs unknown after reset", failures);
    end else begin
      $display("reset check: every control output known after reset, checked to %0.0f ns", $realtime);
    end
    $finish;
  end

endmodule

// Top level with the placed partitions inside
module reset_xcheck_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import reset_xcheck_pkg::*;

  // Clocks at their functional periods, the port clocks in different phases
  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic [7:0] port_clk = '0;

  initial begin
    #0.3;
    forever #(0.941 / 2.0) core_clk = !core_clk;
  end

  initial begin
    #0.7;
    forever #(2.0 / 2.0) hclk = !hclk;
  end

  for (genvar n = 0; n < 8; n++) begin : g_port_clock
    initial begin
      #(0.05 + 0.13 * n);
      forever #(1.28 / 2.0) port_clk[n] = !port_clk[n];
    end
  end

  // Inputs
  // A single AHB slave, so hready is the slave's own hreadyout.
  logic core_rst_n = 1'b0;
  logic hrst_n = 1'b0;
  logic [7:0] port_rst_n = '0;

  wire in_ready;
  wire ahb_hready;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire [17:0] lane_data [8][4];
  wire lane_clk [8][4];
  wire [16:0] scan_out;

  assign ahb_hready = ahb_hreadyout;

  rockling_tcd dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .hclk(hclk),
    .hrst_n(hrst_n),
    .in_data({512{1'bx}}),
    .in_trib(6'bx),
    .in_valid(1'b0),
    .in_ready(in_ready),
    .ahb_hsel(1'b0),
    .ahb_haddr(12'bx),
    .ahb_htrans(2'b00),
    .ahb_hwrite(1'bx),
    .ahb_hsize(3'bx),
    .ahb_hwdata(32'bx),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .port_clk0(port_clk[0]),
    .port_clk1(port_clk[1]),
    .port_clk2(port_clk[2]),
    .port_clk3(port_clk[3]),
    .port_clk4(port_clk[4]),
    .port_clk5(port_clk[5]),
    .port_clk6(port_clk[6]),
    .port_clk7(port_clk[7]),
    .port_rst_n0(port_rst_n[0]),
    .port_rst_n1(port_rst_n[1]),
    .port_rst_n2(port_rst_n[2]),
    .port_rst_n3(port_rst_n[3]),
    .port_rst_n4(port_rst_n[4]),
    .port_rst_n5(port_rst_n[5]),
    .port_rst_n6(port_rst_n[6]),
    .port_rst_n7(port_rst_n[7]),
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
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in({17{1'bx}}),
    .scan_out(scan_out)
  );

  // Sampling
  output_watch watch = new();

  initial begin
    #0.013;
    forever begin
      watch.sample("in_ready", "in_ready", in_ready);
      watch.sample("ahb_hreadyout", "ahb_hreadyout", ahb_hreadyout);
      watch.sample("ahb_hresp", "ahb_hresp", ahb_hresp);
      for (int p = 0; p < 8; p++) begin
        for (int l = 0; l < 4; l++) begin
          watch.sample("lanes", $sformatf("p%0d_lane%0d_data", p, l), lane_data[p][l]);
          watch.sample("lanes", $sformatf("p%0d_lane%0d_clk", p, l), lane_clk[p][l]);
        end
      end
      #(SAMPLE_STEP);
    end
  end

  // Resets together from power-up, then each alone
  initial begin
    int failures;

    #(RESET_LENGTH);
    core_rst_n = 1'b1;
    hrst_n = 1'b1;
    port_rst_n = '1;
    watch.checking = 1'b1;
    #(SETTLE);

    for (int p = 0; p < 8; p++) begin
      port_rst_n[p] = 1'b0;
      #(RESET_LENGTH);
      port_rst_n[p] = 1'b1;
      #(SETTLE / 4.0);
    end

    hrst_n = 1'b0;
    #(RESET_LENGTH);
    hrst_n = 1'b1;
    #(SETTLE);

    core_rst_n = 1'b0;
    #(RESET_LENGTH);
    core_rst_n = 1'b1;
    #(SETTLE);

    failures = watch.report();
    if (failures > 0) begin
      $error("reset check: %0d outputs unknown after reset", failures);
    end else begin
      $display("reset check: every control output known after reset, checked to %0.0f ns", $realtime);
    end
    $finish;
  end

endmodule
