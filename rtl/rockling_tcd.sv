// Rockling-TCD top level
module rockling_tcd (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         hclk,
  input  logic         hrst_n,
  input  logic [511:0] in_data,
  input  logic [5:0]   in_trib,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  input  logic         port_clk0,
  input  logic         port_clk1,
  input  logic         port_clk2,
  input  logic         port_clk3,
  input  logic         port_clk4,
  input  logic         port_clk5,
  input  logic         port_clk6,
  input  logic         port_clk7,
  input  logic         port_rst_n0,
  input  logic         port_rst_n1,
  input  logic         port_rst_n2,
  input  logic         port_rst_n3,
  input  logic         port_rst_n4,
  input  logic         port_rst_n5,
  input  logic         port_rst_n6,
  input  logic         port_rst_n7,
  output logic [17:0]  p0_lane0_data,
  output logic [17:0]  p0_lane1_data,
  output logic [17:0]  p0_lane2_data,
  output logic [17:0]  p0_lane3_data,
  output logic [17:0]  p1_lane0_data,
  output logic [17:0]  p1_lane1_data,
  output logic [17:0]  p1_lane2_data,
  output logic [17:0]  p1_lane3_data,
  output logic [17:0]  p2_lane0_data,
  output logic [17:0]  p2_lane1_data,
  output logic [17:0]  p2_lane2_data,
  output logic [17:0]  p2_lane3_data,
  output logic [17:0]  p3_lane0_data,
  output logic [17:0]  p3_lane1_data,
  output logic [17:0]  p3_lane2_data,
  output logic [17:0]  p3_lane3_data,
  output logic [17:0]  p4_lane0_data,
  output logic [17:0]  p4_lane1_data,
  output logic [17:0]  p4_lane2_data,
  output logic [17:0]  p4_lane3_data,
  output logic [17:0]  p5_lane0_data,
  output logic [17:0]  p5_lane1_data,
  output logic [17:0]  p5_lane2_data,
  output logic [17:0]  p5_lane3_data,
  output logic [17:0]  p6_lane0_data,
  output logic [17:0]  p6_lane1_data,
  output logic [17:0]  p6_lane2_data,
  output logic [17:0]  p6_lane3_data,
  output logic [17:0]  p7_lane0_data,
  output logic [17:0]  p7_lane1_data,
  output logic [17:0]  p7_lane2_data,
  output logic [17:0]  p7_lane3_data,
  output logic         p0_lane0_clk,
  output logic         p0_lane1_clk,
  output logic         p0_lane2_clk,
  output logic         p0_lane3_clk,
  output logic         p1_lane0_clk,
  output logic         p1_lane1_clk,
  output logic         p1_lane2_clk,
  output logic         p1_lane3_clk,
  output logic         p2_lane0_clk,
  output logic         p2_lane1_clk,
  output logic         p2_lane2_clk,
  output logic         p2_lane3_clk,
  output logic         p3_lane0_clk,
  output logic         p3_lane1_clk,
  output logic         p3_lane2_clk,
  output logic         p3_lane3_clk,
  output logic         p4_lane0_clk,
  output logic         p4_lane1_clk,
  output logic         p4_lane2_clk,
  output logic         p4_lane3_clk,
  output logic         p5_lane0_clk,
  output logic         p5_lane1_clk,
  output logic         p5_lane2_clk,
  output logic         p5_lane3_clk,
  output logic         p6_lane0_clk,
  output logic         p6_lane1_clk,
  output logic         p6_lane2_clk,
  output logic         p6_lane3_clk,
  output logic         p7_lane0_clk,
  output logic         p7_lane1_clk,
  output logic         p7_lane2_clk,
  output logic         p7_lane3_clk,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out
);

  logic                 core_reset_n;

  logic [63:0]          bind_enable;
  logic [63:0][2:0]     bind_port;
  logic [63:0][2:0]     bind_local;
  logic [6:0]           lock_count;
  logic [4:0]           unlock_count;
  logic                 slot_valid;
  logic [1:0]           slot_op;
  logic [5:0]           slot_trib;
  logic                 slot_ready;
  logic                 slot_done;
  logic [31:0]          slot_data;
  logic                 init_done;

  logic [512:0]         bus_block;
  logic [2:0]           bus_trib;
  logic [7:0]           bus_valid;
  logic [7:0]           credit;
  logic [7:0]           port_up;
  logic [7:0]           partition_credit;
  logic [7:0]           partition_port_up;
  logic [7:0][3:0]      type_errors;
  logic [7:0]           credit_return;
  logic [7:0]           drop_pulse;

  logic                 launch_valid;
  logic                 launch_word;
  logic [1:0]           launch_op;
  logic                 launch_answer;
  logic [5:0]           launch_trib;
  logic                 launch_enable;
  logic [2:0]           launch_port;
  logic [2:0]           launch_local;
  logic                 launch_reserved;
  logic [511:0]         launch_data;

  logic                 context_read_enable;
  logic                 residue_read_enable;
  logic [5:0]           context_read_address;
  logic [511:0]         residue_read_data;
  logic [63:0]          control_read_data;
  logic                 residue_write_enable;
  logic [5:0]           residue_write_address;
  logic [511:0]         residue_write_data;
  logic                 control_write_enable;
  logic [5:0]           control_write_address;
  logic [63:0]          control_write_data;

  logic                 r4_valid;
  logic                 r4_word;
  logic [1:0]           r4_op;
  logic                 r4_answer;
  logic [5:0]           r4_trib;
  logic                 r4_enable;
  logic [2:0]           r4_port;
  logic [2:0]           r4_local;
  logic                 r4_reserved;
  logic                 r4_present;
  logic [10:0]          r4_fill;
  logic [63:11]         r4_control;
  logic [512:0]         r4_block;

  logic                 r5_valid;
  logic [5:0]           r5_trib;
  logic [10:0]          r5_fill;
  logic                 r5_word;
  logic                 r5_enable;
  logic [2:0]           r5_port;
  logic [2:0]           r5_local;
  logic                 r5_reserved;
  logic [512:0]         r5_block;
  logic                 deliver;
  logic                 history_valid;
  logic [5:0]           history_trib;
  logic [1:0][10:0]     history_fill;
  logic [63:0]          slip_request;
  logic                 slip_take;
  logic [5:0]           slip_take_trib;

  // Core reset
  tcd_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .rst_n_in(core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_reset_n)
  );

  // Control
  tcd_ctrl u_ctrl (
    .hclk(hclk),
    .hrst_n(hrst_n),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .core_reset_n(core_reset_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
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

  // R0
  tcd_ingress u_ingress (
    .clk(core_clk),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .in_data(in_data),
    .in_trib(in_trib),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .bind_enable(bind_enable),
    .bind_port(bind_port),
    .bind_local(bind_local),
    .slot_valid(slot_valid),
    .slot_op(slot_op),
    .slot_trib(slot_trib),
    .slot_ready(slot_ready),
    .init_done(init_done),
    .port_up(port_up),
    .credit(credit),
    .credit_return(credit_return),
    .launch_valid(launch_valid),
    .launch_word(launch_word),
    .launch_op(launch_op),
    .launch_answer(launch_answer),
    .launch_trib(launch_trib),
    .launch_enable(launch_enable),
    .launch_port(launch_port),
    .launch_local(launch_local),
    .launch_reserved(launch_reserved),
    .launch_data(launch_data)
  );

  // R1 to R4
  tcd_aligner u_aligner (
    .clk(core_clk),
    .reset_n(core_reset_n),
    .launch_valid(launch_valid),
    .launch_word(launch_word),
    .launch_op(launch_op),
    .launch_answer(launch_answer),
    .launch_trib(launch_trib),
    .launch_enable(launch_enable),
    .launch_port(launch_port),
    .launch_local(launch_local),
    .launch_reserved(launch_reserved),
    .launch_data(launch_data),
    .context_read_enable(context_read_enable),
    .residue_read_enable(residue_read_enable),
    .context_read_address(context_read_address),
    .residue_read_data(residue_read_data),
    .control_read_data(control_read_data),
    .residue_write_enable(residue_write_enable),
    .residue_write_address(residue_write_address),
    .residue_write_data(residue_write_data),
    .r5_valid(r5_valid),
    .r5_trib(r5_trib),
    .r5_fill(r5_fill),
    .history_valid(history_valid),
    .history_trib(history_trib),
    .history_fill(history_fill),
    .slip_request(slip_request),
    .slip_take(slip_take),
    .slip_take_trib(slip_take_trib),
    .r4_valid(r4_valid),
    .r4_word(r4_word),
    .r4_op(r4_op),
    .r4_answer(r4_answer),
    .r4_trib(r4_trib),
    .r4_enable(r4_enable),
    .r4_port(r4_port),
    .r4_local(r4_local),
    .r4_reserved(r4_reserved),
    .r4_present(r4_present),
    .r4_fill(r4_fill),
    .r4_control(r4_control),
    .r4_block(r4_block)
  );

  // R5
  tcd_lock u_lock (
    .clk(core_clk),
    .reset_n(core_reset_n),
    .lock_count(lock_count),
    .unlock_count(unlock_count),
    .r4_valid(r4_valid),
    .r4_word(r4_word),
    .r4_op(r4_op),
    .r4_answer(r4_answer),
    .r4_trib(r4_trib),
    .r4_enable(r4_enable),
    .r4_port(r4_port),
    .r4_local(r4_local),
    .r4_reserved(r4_reserved),
    .r4_present(r4_present),
    .r4_fill(r4_fill),
    .r4_control(r4_control),
    .r4_block(r4_block),
    .slip_take(slip_take),
    .slip_take_trib(slip_take_trib),
    .slip_request(slip_request),
    .r5_valid(r5_valid),
    .r5_trib(r5_trib),
    .r5_fill(r5_fill),
    .history_valid(history_valid),
    .history_trib(history_trib),
    .history_fill(history_fill),
    .control_write_enable(control_write_enable),
    .control_write_address(control_write_address),
    .control_write_data(control_write_data),
    .r5_word(r5_word),
    .r5_enable(r5_enable),
    .r5_port(r5_port),
    .r5_local(r5_local),
    .r5_reserved(r5_reserved),
    .r5_block(r5_block),
    .deliver(deliver),
    .slot_done(slot_done),
    .slot_data(slot_data)
  );

  // R6
  tcd_dispatch u_dispatch (
    .clk(core_clk),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .port_up(port_up),
    .r5_valid(r5_valid),
    .r5_word(r5_word),
    .r5_enable(r5_enable),
    .r5_port(r5_port),
    .r5_local(r5_local),
    .r5_reserved(r5_reserved),
    .r5_block(r5_block),
    .deliver(deliver),
    .bus_block(bus_block),
    .bus_trib(bus_trib),
    .bus_valid(bus_valid),
    .credit_return(credit_return),
    .drop_pulse(drop_pulse)
  );

  // Context memory
  // Macros 0 to 7 hold the residue, 64 bits each, and macro 8 holds the control word.
  tcd_ctx_ram u_ctx_ram0 (
    .clk(core_clk),
    .scan_en(scan_en),
    .read_enable(residue_read_enable),
    .read_address(context_read_address),
    .read_data(residue_read_data[63:0]),
    .write_enable(residue_write_enable),
    .write_address(residue_write_address),
    .write_data(residue_write_data[63:0])
  );

  tcd_ctx_ram u_ctx_ram1 (
    .clk(core_clk),
    .scan_en(scan_en),
    .read_enable(residue_read_enable),
    .read_address(context_read_address),
    .read_data(residue_read_data[127:64]),
    .write_enable(residue_write_enable),
    .write_address(residue_write_address),
    .write_data(residue_write_data[127:64])
  );

  tcd_ctx_ram u_ctx_ram2 (
    .clk(core_clk),
    .scan_en(scan_en),
    .read_enable(residue_read_enable),
    .read_address(context_read_address),
    .read_data(residue_read_data[191:128]),
    .write_enable(residue_write_enable),
    .write_address(residue_write_address),
    .write_data(residue_write_data[191:128])
  );

  tcd_ctx_ram u_ctx_ram3 (
    .clk(core_clk),
    .scan_en(scan_en),
    .read_enable(residue_read_enable),
    .read_address(context_read_address),
    .read_data(residue_read_data[255:192]),
    .write_enable(residue_write_enable),
    .write_address(residue_write_address),
    .write_data(residue_write_data[255:192])
  );

  tcd_ctx_ram u_ctx_ram4 (
    .clk(core_clk),
    .scan_en(scan_en),
    .read_enable(residue_read_enable),
    .read_address(context_read_address),
    .read_data(residue_read_data[319:256]),
    .write_enable(residue_write_enable),
    .write_address(residue_write_address),
    .write_data(residue_write_data[319:256])
  );

  tcd_ctx_ram u_ctx_ram5 (
    .clk(core_clk),
    .scan_en(scan_en),
    .read_enable(residue_read_enable),
    .read_address(context_read_address),
    .read_data(residue_read_data[383:320]),
    .write_enable(residue_write_enable),
    .write_address(residue_write_address),
    .write_data(residue_write_data[383:320])
  );

  tcd_ctx_ram u_ctx_ram6 (
    .clk(core_clk),
    .scan_en(scan_en),
    .read_enable(residue_read_enable),
    .read_address(context_read_address),
    .read_data(residue_read_data[447:384]),
    .write_enable(residue_write_enable),
    .write_address(residue_write_address),
    .write_data(residue_write_data[447:384])
  );

  tcd_ctx_ram u_ctx_ram7 (
    .clk(core_clk),
    .scan_en(scan_en),
    .read_enable(residue_read_enable),
    .read_address(context_read_address),
    .read_data(residue_read_data[511:448]),
    .write_enable(residue_write_enable),
    .write_address(residue_write_address),
    .write_data(residue_write_data[511:448])
  );

  tcd_ctx_ram u_ctx_ram8 (
    .clk(core_clk),
    .scan_en(scan_en),
    .read_enable(context_read_enable),
    .read_address(context_read_address),
    .read_data(control_read_data),
    .write_enable(control_write_enable),
    .write_address(control_write_address),
    .write_data(control_write_data)
  );

  // Partition status inputs
  // The partitions lie up to 300 um from the credit logic, so credit and port_up are registered
  // on arrival. The extra cycle lengthens the credit loop by one entry at most, and port_up
  // still stays low for at least 16 cycles as seen here.
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      credit <= '0;
      port_up <= '0;
    end else begin
      credit <= partition_credit;
      port_up <= partition_port_up;
    end
  end

  // Port partitions
  // Scan chain k runs through the core side of partition k and chain 8 + k through its port side.
  tcd_port u_port0 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .bus_block(bus_block),
    .bus_trib(bus_trib),
    .bus_valid(bus_valid[0]),
    .credit(partition_credit[0]),
    .port_up(partition_port_up[0]),
    .type_errors(type_errors[0]),
    .port_clk(port_clk0),
    .port_rst_n(port_rst_n0),
    .lane0_data(p0_lane0_data),
    .lane1_data(p0_lane1_data),
    .lane2_data(p0_lane2_data),
    .lane3_data(p0_lane3_data),
    .lane0_clk(p0_lane0_clk),
    .lane1_clk(p0_lane1_clk),
    .lane2_clk(p0_lane2_clk),
    .lane3_clk(p0_lane3_clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in({scan_in[8], scan_in[0]}),
    .scan_out({scan_out[8], scan_out[0]})
  );

  tcd_port u_port1 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .bus_block(bus_block),
    .bus_trib(bus_trib),
    .bus_valid(bus_valid[1]),
    .credit(partition_credit[1]),
    .port_up(partition_port_up[1]),
    .type_errors(type_errors[1]),
    .port_clk(port_clk1),
    .port_rst_n(port_rst_n1),
    .lane0_data(p1_lane0_data),
    .lane1_data(p1_lane1_data),
    .lane2_data(p1_lane2_data),
    .lane3_data(p1_lane3_data),
    .lane0_clk(p1_lane0_clk),
    .lane1_clk(p1_lane1_clk),
    .lane2_clk(p1_lane2_clk),
    .lane3_clk(p1_lane3_clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in({scan_in[9], scan_in[1]}),
    .scan_out({scan_out[9], scan_out[1]})
  );

  tcd_port u_port2 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .bus_block(bus_block),
    .bus_trib(bus_trib),
    .bus_valid(bus_valid[2]),
    .credit(partition_credit[2]),
    .port_up(partition_port_up[2]),
    .type_errors(type_errors[2]),
    .port_clk(port_clk2),
    .port_rst_n(port_rst_n2),
    .lane0_data(p2_lane0_data),
    .lane1_data(p2_lane1_data),
    .lane2_data(p2_lane2_data),
    .lane3_data(p2_lane3_data),
    .lane0_clk(p2_lane0_clk),
    .lane1_clk(p2_lane1_clk),
    .lane2_clk(p2_lane2_clk),
    .lane3_clk(p2_lane3_clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in({scan_in[10], scan_in[2]}),
    .scan_out({scan_out[10], scan_out[2]})
  );

  tcd_port u_port3 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .bus_block(bus_block),
    .bus_trib(bus_trib),
    .bus_valid(bus_valid[3]),
    .credit(partition_credit[3]),
    .port_up(partition_port_up[3]),
    .type_errors(type_errors[3]),
    .port_clk(port_clk3),
    .port_rst_n(port_rst_n3),
    .lane0_data(p3_lane0_data),
    .lane1_data(p3_lane1_data),
    .lane2_data(p3_lane2_data),
    .lane3_data(p3_lane3_data),
    .lane0_clk(p3_lane0_clk),
    .lane1_clk(p3_lane1_clk),
    .lane2_clk(p3_lane2_clk),
    .lane3_clk(p3_lane3_clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in({scan_in[11], scan_in[3]}),
    .scan_out({scan_out[11], scan_out[3]})
  );

  tcd_port u_port4 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .bus_block(bus_block),
    .bus_trib(bus_trib),
    .bus_valid(bus_valid[4]),
    .credit(partition_credit[4]),
    .port_up(partition_port_up[4]),
    .type_errors(type_errors[4]),
    .port_clk(port_clk4),
    .port_rst_n(port_rst_n4),
    .lane0_data(p4_lane0_data),
    .lane1_data(p4_lane1_data),
    .lane2_data(p4_lane2_data),
    .lane3_data(p4_lane3_data),
    .lane0_clk(p4_lane0_clk),
    .lane1_clk(p4_lane1_clk),
    .lane2_clk(p4_lane2_clk),
    .lane3_clk(p4_lane3_clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in({scan_in[12], scan_in[4]}),
    .scan_out({scan_out[12], scan_out[4]})
  );

  tcd_port u_port5 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .bus_block(bus_block),
    .bus_trib(bus_trib),
    .bus_valid(bus_valid[5]),
    .credit(partition_credit[5]),
    .port_up(partition_port_up[5]),
    .type_errors(type_errors[5]),
    .port_clk(port_clk5),
    .port_rst_n(port_rst_n5),
    .lane0_data(p5_lane0_data),
    .lane1_data(p5_lane1_data),
    .lane2_data(p5_lane2_data),
    .lane3_data(p5_lane3_data),
    .lane0_clk(p5_lane0_clk),
    .lane1_clk(p5_lane1_clk),
    .lane2_clk(p5_lane2_clk),
    .lane3_clk(p5_lane3_clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in({scan_in[13], scan_in[5]}),
    .scan_out({scan_out[13], scan_out[5]})
  );

  tcd_port u_port6 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .bus_block(bus_block),
    .bus_trib(bus_trib),
    .bus_valid(bus_valid[6]),
    .credit(partition_credit[6]),
    .port_up(partition_port_up[6]),
    .type_errors(type_errors[6]),
    .port_clk(port_clk6),
    .port_rst_n(port_rst_n6),
    .lane0_data(p6_lane0_data),
    .lane1_data(p6_lane1_data),
    .lane2_data(p6_lane2_data),
    .lane3_data(p6_lane3_data),
    .lane0_clk(p6_lane0_clk),
    .lane1_clk(p6_lane1_clk),
    .lane2_clk(p6_lane2_clk),
    .lane3_clk(p6_lane3_clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in({scan_in[14], scan_in[6]}),
    .scan_out({scan_out[14], scan_out[6]})
  );

  tcd_port u_port7 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .bus_block(bus_block),
    .bus_trib(bus_trib),
    .bus_valid(bus_valid[7]),
    .credit(partition_credit[7]),
    .port_up(partition_port_up[7]),
    .type_errors(type_errors[7]),
    .port_clk(port_clk7),
    .port_rst_n(port_rst_n7),
    .lane0_data(p7_lane0_data),
    .lane1_data(p7_lane1_data),
    .lane2_data(p7_lane2_data),
    .lane3_data(p7_lane3_data),
    .lane0_clk(p7_lane0_clk),
    .lane1_clk(p7_lane1_clk),
    .lane2_clk(p7_lane2_clk),
    .lane3_clk(p7_lane3_clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in({scan_in[15], scan_in[7]}),
    .scan_out({scan_out[15], scan_out[7]})
  );

  // The hclk chain is stitched after synthesis.
  assign scan_out[16] = 1'b0;

endmodule
