// Partition pin probe of the ingress latency run
module tcd_partition_probe;

  initial tcd_tb.partition_probed = 1;

  // Sampled mid-cycle for the next rising edge, which is the one that captures them
  always @(negedge tcd_tb.core_clk) begin
    if (tcd_tb.in_ready !== 1'b1) tcd_tb.note_ready_low(tcd_tb.core_cycle + 1);
    tcd_tb.partition_pins(0, tcd_tb.dut.u_port0.bus_valid, tcd_tb.dut.u_port0.bus_block, tcd_tb.dut.u_port0.bus_trib, tcd_tb.dut.u_port0.port_up, tcd_tb.dut.u_port0.credit);
    tcd_tb.partition_pins(1, tcd_tb.dut.u_port1.bus_valid, tcd_tb.dut.u_port1.bus_block, tcd_tb.dut.u_port1.bus_trib, tcd_tb.dut.u_port1.port_up, tcd_tb.dut.u_port1.credit);
    tcd_tb.partition_pins(2, tcd_tb.dut.u_port2.bus_valid, tcd_tb.dut.u_port2.bus_block, tcd_tb.dut.u_port2.bus_trib, tcd_tb.dut.u_port2.port_up, tcd_tb.dut.u_port2.credit);
    tcd_tb.partition_pins(3, tcd_tb.dut.u_port3.bus_valid, tcd_tb.dut.u_port3.bus_block, tcd_tb.dut.u_port3.bus_trib, tcd_tb.dut.u_port3.port_up, tcd_tb.dut.u_port3.credit);
    tcd_tb.partition_pins(4, tcd_tb.dut.u_port4.bus_valid, tcd_tb.dut.u_port4.bus_block, tcd_tb.dut.u_port4.bus_trib, tcd_tb.dut.u_port4.port_up, tcd_tb.dut.u_port4.credit);
    tcd_tb.partition_pins(5, tcd_tb.dut.u_port5.bus_valid, tcd_tb.dut.u_port5.bus_block, tcd_tb.dut.u_port5.bus_trib, tcd_tb.dut.u_port5.port_up, tcd_tb.dut.u_port5.credit);
    tcd_tb.partition_pins(6, tcd_tb.dut.u_port6.bus_valid, tcd_tb.dut.u_port6.bus_block, tcd_tb.dut.u_port6.bus_trib, tcd_tb.dut.u_port6.port_up, tcd_tb.dut.u_port6.credit);
    tcd_tb.partition_pins(7, tcd_tb.dut.u_port7.bus_valid, tcd_tb.dut.u_port7.bus_block, tcd_tb.dut.u_port7.bus_trib, tcd_tb.dut.u_port7.port_up, tcd_tb.dut.u_port7.credit);
  end

endmodule

bind tcd_tb tcd_partition_probe u_partition_probe ();
