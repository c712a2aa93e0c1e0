// Self-checking top-level testbench of Rockling-TCD
module tcd_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import tcd_pkg::FIFO_DEPTH;
  import tcd_stimulus::*;
  import tcd_model::*;

  localparam realtime PORT_PERIOD = 1.28;
  localparam realtime HCLK_PERIOD = 2.0;
  localparam realtime RESET_LENGTH = 32.0;
  localparam int AHB_TIMEOUT = 2000;
  localparam int HYPOTHESES = 4;
  localparam int SLIP_GAPS [HYPOTHESES] = '{4, 3, 5, 6};
  localparam int ROOM_MARGIN = 3;

  // Register map
  localparam bit [11:0] ADDR_ID = 12'h000;
  localparam bit [11:0] ADDR_LOCK_CFG = 12'h004;
  localparam bit [11:0] ADDR_STATUS = 12'h008;
  localparam bit [11:0] ADDR_TRIB_INIT = 12'h00C;
  localparam bit [31:0] ID_EXPECTED = 32'h5443_4402;
  localparam bit [31:0] LOCK_CFG_DEFAULT = 32'h0000_1040;

  function automatic bit [11:0] addr_bind(int t);
    return 12'h100 + 12'(4 * t);
  endfunction

  function automatic bit [11:0] addr_type_err(int p);
    return 12'h200 + 12'(8 * p);
  endfunction

  function automatic bit [11:0] addr_drop(int p);
    return 12'h204 + 12'(8 * p);
  endfunction

  function automatic bit [11:0] addr_trib_cnt(int t);
    return 12'h400 + 12'(8 * t);
  endfunction

  function automatic bit [11:0] addr_trib_stat(int t);
    return 12'h404 + 12'(8 * t);
  endfunction

  function automatic real read_period();
    real value;
    if (!$value$plusargs("period_ns=%f", value)) value = 0.941;
    return value;
  endfunction

  function automatic longint unsigned read_seed();
    int value;
    if (!$value$plusargs("seed=%d", value)) value = 1;
    return longint'(value);
  endfunction

  // Clocks
  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic port_clk [8];
  realtime core_period = 0.941;

  initial begin : core_clock
    realtime edge_time;
    core_period = read_period();
    edge_time = 0.5;
    forever begin
      #(edge_time - $realtime);
      core_clk = !core_clk;
      edge_time += core_period / 2.0;
    end
  end

  initial begin : fabric_clock
    realtime edge_time;
    edge_time = 0.3;
    forever begin
      #(edge_time - $realtime);
      hclk = !hclk;
      edge_time += HCLK_PERIOD / 2.0;
    end
  end

  for (genvar n = 0; n < 8; n++) begin : port_clock
    initial begin
      realtime edge_time;
      bench_random phase_random;
      phase_random = new(read_seed() * 977 + 64'(n) + 64'd11);
      port_clk[n] = 1'b0;
      edge_time = 0.01 * phase_random.below(128);
      forever begin
        #(edge_time - $realtime);
        port_clk[n] = !port_clk[n];
        edge_time += PORT_PERIOD / 2.0;
      end
    end
  end

  // Resets, all asserted from time zero
  logic core_rst_n = 1'b0;
  logic hrst_n = 1'b0;
  logic port_rst_n [8] = '{default: 1'b0};

  // Ingress
  logic [511:0] in_data = '0;
  logic [5:0] in_trib = '0;
  logic in_valid = 1'b0;
  wire in_ready;

  // AHB-Lite, one master and one slave
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  wire ahb_hready;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;

  assign ahb_hready = ahb_hreadyout;

  // Lanes and scan
  wire [17:0] lane_data [8][4];
  wire lane_clk [8][4];
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [16:0] scan_in = '0;
  wire [16:0] scan_out;

  // Design
  rockling_tcd dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .hclk(hclk),
    .hrst_n(hrst_n),
    .in_data(in_data),
    .in_trib(in_trib),
    .in_valid(in_valid),
    .in_ready(in_ready),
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
    .port_clk0(port_clk[0]),
    .port_rst_n0(port_rst_n[0]),
    .p0_lane0_data(lane_data[0][0]),
    .p0_lane0_clk(lane_clk[0][0]),
    .p0_lane1_data(lane_data[0][1]),
    .p0_lane1_clk(lane_clk[0][1]),
    .p0_lane2_data(lane_data[0][2]),
    .p0_lane2_clk(lane_clk[0][2]),
    .p0_lane3_data(lane_data[0][3]),
    .p0_lane3_clk(lane_clk[0][3]),
    .port_clk1(port_clk[1]),
    .port_rst_n1(port_rst_n[1]),
    .p1_lane0_data(lane_data[1][0]),
    .p1_lane0_clk(lane_clk[1][0]),
    .p1_lane1_data(lane_data[1][1]),
    .p1_lane1_clk(lane_clk[1][1]),
    .p1_lane2_data(lane_data[1][2]),
    .p1_lane2_clk(lane_clk[1][2]),
    .p1_lane3_data(lane_data[1][3]),
    .p1_lane3_clk(lane_clk[1][3]),
    .port_clk2(port_clk[2]),
    .port_rst_n2(port_rst_n[2]),
    .p2_lane0_data(lane_data[2][0]),
    .p2_lane0_clk(lane_clk[2][0]),
    .p2_lane1_data(lane_data[2][1]),
    .p2_lane1_clk(lane_clk[2][1]),
    .p2_lane2_data(lane_data[2][2]),
    .p2_lane2_clk(lane_clk[2][2]),
    .p2_lane3_data(lane_data[2][3]),
    .p2_lane3_clk(lane_clk[2][3]),
    .port_clk3(port_clk[3]),
    .port_rst_n3(port_rst_n[3]),
    .p3_lane0_data(lane_data[3][0]),
    .p3_lane0_clk(lane_clk[3][0]),
    .p3_lane1_data(lane_data[3][1]),
    .p3_lane1_clk(lane_clk[3][1]),
    .p3_lane2_data(lane_data[3][2]),
    .p3_lane2_clk(lane_clk[3][2]),
    .p3_lane3_data(lane_data[3][3]),
    .p3_lane3_clk(lane_clk[3][3]),
    .port_clk4(port_clk[4]),
    .port_rst_n4(port_rst_n[4]),
    .p4_lane0_data(lane_data[4][0]),
    .p4_lane0_clk(lane_clk[4][0]),
    .p4_lane1_data(lane_data[4][1]),
    .p4_lane1_clk(lane_clk[4][1]),
    .p4_lane2_data(lane_data[4][2]),
    .p4_lane2_clk(lane_clk[4][2]),
    .p4_lane3_data(lane_data[4][3]),
    .p4_lane3_clk(lane_clk[4][3]),
    .port_clk5(port_clk[5]),
    .port_rst_n5(port_rst_n[5]),
    .p5_lane0_data(lane_data[5][0]),
    .p5_lane0_clk(lane_clk[5][0]),
    .p5_lane1_data(lane_data[5][1]),
    .p5_lane1_clk(lane_clk[5][1]),
    .p5_lane2_data(lane_data[5][2]),
    .p5_lane2_clk(lane_clk[5][2]),
    .p5_lane3_data(lane_data[5][3]),
    .p5_lane3_clk(lane_clk[5][3]),
    .port_clk6(port_clk[6]),
    .port_rst_n6(port_rst_n[6]),
    .p6_lane0_data(lane_data[6][0]),
    .p6_lane0_clk(lane_clk[6][0]),
    .p6_lane1_data(lane_data[6][1]),
    .p6_lane1_clk(lane_clk[6][1]),
    .p6_lane2_data(lane_data[6][2]),
    .p6_lane2_clk(lane_clk[6][2]),
    .p6_lane3_data(lane_data[6][3]),
    .p6_lane3_clk(lane_clk[6][3]),
    .port_clk7(port_clk[7]),
    .port_rst_n7(port_rst_n[7]),
    .p7_lane0_data(lane_data[7][0]),
    .p7_lane0_clk(lane_clk[7][0]),
    .p7_lane1_data(lane_data[7][1]),
    .p7_lane1_clk(lane_clk[7][1]),
    .p7_lane2_data(lane_data[7][2]),
    .p7_lane2_clk(lane_clk[7][2]),
    .p7_lane3_data(lane_data[7][3]),
    .p7_lane3_clk(lane_clk[7][3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run state
  string test_name = "workload";
  bench_random rng;
  tcd_ref_model models [HYPOTHESES];
  client_source sources [64];
  int failures = 0;
  realtime watchdog_limit = 20000.0;
  bit finished = 1'b0;

  // Failure reports; the first twenty are printed
  function automatic void check_fail(string message);
    failures++;
    if (failures <= 20) $display("%0.3f ns ERROR %s", $realtime, message);
  endfunction

  function automatic int alive_count();
    int count;
    count = 0;
    for (int h = 0; h < HYPOTHESES; h++) begin
      if (models[h] != null && models[h].alive()) count++;
    end
    return count;
  endfunction

  // The first surviving model steers the stimulus
  function automatic tcd_ref_model reference();
    for (int h = 0; h < HYPOTHESES; h++) begin
      if (models[h].alive()) return models[h];
    end
    return models[0];
  endfunction

  // Ingress driver state
  longint core_cycle = 0;
  longint words_accepted = 0;
  bit ingress_enable = 1'b0;
  bit core_reset_active = 1'b1;
  bit offer_valid = 1'b0;
  int offer_trib = 0;
  bit [511:0] offer_data = '0;
  int offer_queue[$];
  bit auto_mode = 1'b0;
  bit auto_shuffle = 1'b0;
  int auto_tribs[$];
  int auto_position = 0;
  int word_budget [64];
  bit pace_credits = 1'b0;
  longint port_accepts [8][$];
  longint last_accept_cycle [64];
  longint spacing_seen [9];

  // in_ready monitor state
  bit watch_credit_waits = 1'b0;
  bit ready_previous = 1'b0;
  longint ready_low_cycles = 0;
  longint ready_falls = 0;
  longint core_release_cycle = 0;
  bit sweep_pending = 1'b0;
  longint core_reset_cycles = 0;

  // Optional trace of one tributary's words (+trace_trib=N, or 64 for all)
  int trace_trib = -1;

  function automatic void record_accept();
    int t;
    bit traced;
    t = offer_trib;
    traced = (t == trace_trib || trace_trib == 64);
    if (traced) $display("%0.3f ns cycle %0d word %0d in: %s", $realtime, core_cycle, words_accepted, reference().describe(t));
    for (int h = 0; h < HYPOTHESES; h++) begin
      models[h].accept_word(core_cycle, words_accepted, $realtime, t, offer_data);
    end
    partition_word_accepted(t);
    words_accepted++;
    if (last_accept_cycle[t] >= 0 && core_cycle - last_accept_cycle[t] <= 8) begin
      spacing_seen[int'(core_cycle - last_accept_cycle[t])]++;
    end
    last_accept_cycle[t] = core_cycle;
    if (traced) $display("  out: %s", reference().describe(t));
    if (reference().bind_enable[t]) port_accepts[reference().bind_port[t]].push_back(core_cycle);
    offer_valid = 1'b0;
  endfunction

  // Credits in use at a port cannot exceed its queued blocks plus the words still in the pipeline
  function automatic bit port_has_room(int t);
    tcd_ref_model model;
    int p;
    model = reference();
    if (!model.bind_enable[t]) return 1'b1;
    p = int'(model.bind_port[t]);
    while (port_accepts[p].size() != 0 && port_accepts[p][0] < core_cycle - 12) void'(port_accepts[p].pop_front());
    return model.checkers[p].expected.size() + port_accepts[p].size() < FIFO_DEPTH - ROOM_MARGIN;
  endfunction

  function automatic void make_offer(int t);
    offer_data = sources[t].next_word();
    if (sources[t].moved_at >= 0) begin
      for (int h = 0; h < HYPOTHESES; h++) models[h].move_true_offset(t, sources[t].true_offset, sources[t].moved_at);
      sources[t].moved_at = -1;
    end
    offer_trib = t;
    offer_valid = 1'b1;
    if (word_budget[t] > 0) word_budget[t]--;
  endfunction

  function automatic void shuffle_auto();
    for (int i = auto_tribs.size() - 1; i > 0; i--) begin
      int j;
      int value;
      j = rng.below(i + 1);
      value = auto_tribs[i];
      auto_tribs[i] = auto_tribs[j];
      auto_tribs[j] = value;
    end
  endfunction

  function automatic void next_offer();
    if (offer_valid || !ingress_enable) return;
    if (offer_queue.size() != 0) begin
      if (offer_queue[0] < 0) begin
        void'(offer_queue.pop_front());
        return;
      end
      if (pace_credits && !port_has_room(offer_queue[0])) return;
      make_offer(offer_queue.pop_front());
      return;
    end
    if (!auto_mode || auto_tribs.size() == 0) return;
    for (int i = 0; i < auto_tribs.size(); i++) begin
      int t;
      if (auto_position >= auto_tribs.size()) begin
        auto_position = 0;
        if (auto_shuffle) shuffle_auto();
      end
      t = auto_tribs[auto_position];
      auto_position++;
      if (word_budget[t] != 0 && (!pace_credits || port_has_room(t))) begin
        make_offer(t);
        return;
      end
    end
  endfunction

  function automatic void ready_monitor();
    if (core_rst_n === 1'b0) core_reset_cycles++;
    else core_reset_cycles = 0;
    if (core_reset_cycles > 4 && in_ready !== 1'b0) check_fail("in_ready is not low during core reset");
    if (!core_reset_active && $isunknown(in_ready)) check_fail("in_ready is unknown");
    if (sweep_pending && core_rst_n === 1'b1) begin
      if (in_ready === 1'b1) begin
        sweep_pending = 1'b0;
        if (core_cycle - core_release_cycle < 64) begin
          check_fail($sformatf("in_ready rose %0d cycles after core reset, before the 64-slot sweep", core_cycle - core_release_cycle));
        end
      end
    end
    if (!sweep_pending && !core_reset_active && in_ready === 1'b0) begin
      if (in_valid === 1'b1) ready_low_cycles++;
      if (ready_previous) begin
        ready_falls++;
        if (watch_credit_waits) check_fail($sformatf("in_ready fell at cycle %0d while the testbench kept every port's credits free", core_cycle));
      end
    end
    ready_previous = (in_ready === 1'b1);
  endfunction

  always @(posedge core_clk) begin
    core_cycle++;
    ready_monitor();
    if (in_valid === 1'b1 && in_ready === 1'b1) begin
      if (core_reset_active) offer_valid = 1'b0;
      else record_accept();
    end
    if (core_reset_active) offer_valid = 1'b0;
    else next_offer();
    in_valid <= offer_valid;
    in_trib <= 6'(offer_trib);
    in_data <= offer_data;
  end

  // AHB-Lite master
  longint ahb_accesses = 0;
  int ahb_latency_max = 0;

  task automatic ahb_idle();
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
  endtask

  task automatic ahb_transfer(input bit write, input bit [11:0] address, input bit [31:0] write_data,
                              input bit [2:0] size, output bit [31:0] read_data, output bit error,
                              output bit aborted, output int cycles);
    read_data = '0;
    error = 1'b0;
    aborted = 1'b0;
    cycles = 0;
    @(posedge hclk);
    if (hrst_n !== 1'b1) begin
      aborted = 1'b1;
      return;
    end
    ahb_transfer_now(write, address, write_data, size, read_data, error, aborted, cycles);
  endtask

  // Drives the address phase at once, so that the next hclk edge samples it
  task automatic ahb_transfer_now(input bit write, input bit [11:0] address, input bit [31:0] write_data,
                                  input bit [2:0] size, output bit [31:0] read_data, output bit error,
                                  output bit aborted, output int cycles);
    bit error_first;
    read_data = '0;
    error = 1'b0;
    aborted = 1'b0;
    cycles = 0;
    ahb_hsel <= 1'b1;
    ahb_haddr <= address;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= write;
    ahb_hsize <= size;
    ahb_accesses++;

    // Address phase
    do begin
      @(posedge hclk);
      cycles++;
      if (hrst_n !== 1'b1 || cycles > AHB_TIMEOUT) begin
        if (hrst_n === 1'b1) check_fail($sformatf("AHB address phase at %h never ended", address));
        ahb_idle();
        aborted = 1'b1;
        return;
      end
    end while (ahb_hready !== 1'b1);
    ahb_idle();
    ahb_hwdata <= write_data;

    // Data phase
    error_first = 1'b0;
    forever begin
      @(posedge hclk);
      cycles++;
      if (hrst_n !== 1'b1 || cycles > AHB_TIMEOUT) begin
        if (hrst_n === 1'b1) check_fail($sformatf("AHB data phase at %h never ended", address));
        aborted = 1'b1;
        return;
      end
      if ($isunknown({ahb_hreadyout, ahb_hresp})) check_fail($sformatf("AHB response at %h is unknown", address));
      if (ahb_hready === 1'b1) begin
        if (ahb_hresp === 1'b1 && !error_first) check_fail($sformatf("ERROR response at %h lasted one cycle", address));
        if (ahb_hresp !== 1'b1 && error_first) check_fail($sformatf("ERROR response at %h ended with OKAY", address));
        read_data = ahb_hrdata;
        error = (ahb_hresp === 1'b1);
        if (!write && !error && $isunknown(ahb_hrdata)) check_fail($sformatf("read data at %h is unknown", address));
        break;
      end
      if (ahb_hresp === 1'b1) error_first = 1'b1;
    end
    if (cycles > ahb_latency_max) ahb_latency_max = cycles;
  endtask

  // The master is reset with the slave, so it leaves the bus idle while hrst_n is low
  always @(negedge hrst_n) ahb_idle();

  // AHB outputs while hrst_n is low, 10 ps after the fall, each hclk edge and each change
  longint reset_output_checks = 0;
  longint reset_output_faults = 0;
  longint hclk_edges = 0;

  always @(posedge hclk) hclk_edges++;

  initial begin : reset_outputs
    forever begin
      realtime fall_time;
      longint fall_edges;
      longint faults;
      wait (hrst_n === 1'b0);
      fall_time = $realtime;
      fall_edges = hclk_edges;
      faults = 0;
      #0.01;
      while (hrst_n === 1'b0) begin
        reset_output_checks++;
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
          faults++;
          reset_output_faults++;
          if (faults == 1) begin
            check_fail($sformatf("ahb_hreadyout %b and ahb_hresp %b with hrst_n low, %0.3f ns after its fall (hclk edge %0d after it)",
                                 ahb_hreadyout, ahb_hresp, $realtime - fall_time, hclk_edges - fall_edges));
          end
        end
        @(hrst_n or ahb_hreadyout or ahb_hresp or posedge hclk);
        #0.01;
      end
      if (faults > 1) $display("%0.3f ns the AHB outputs were wrong at %0d samples of that hrst_n pulse", $realtime, faults);
    end
  end

  // AHB-Lite protocol at the slave while hrst_n is high
  // The bus is sampled 5 ps before each rising hclk edge, off the 10 ps grid of the testbench's own
  // events, because at the edge itself one of the simulators shows some values from after it.
  localparam realtime BEFORE_EDGE = HCLK_PERIOD - 0.005;
  bit protocol_armed = 1'b0;
  bit protocol_data_phase = 1'b0;
  bit protocol_error_first = 1'b0;
  longint protocol_edges = 0;

  always @(posedge hclk) begin
    #(BEFORE_EDGE);
    if (hrst_n !== 1'b1) begin
      protocol_armed = 1'b1;
      protocol_data_phase = 1'b0;
      protocol_error_first = 1'b0;
    end else if (protocol_armed) begin
      protocol_edges++;
      if ($isunknown({ahb_hreadyout, ahb_hresp})) begin
        check_fail($sformatf("ahb_hreadyout %b and ahb_hresp %b with hrst_n high", ahb_hreadyout, ahb_hresp));
      end else if (!protocol_data_phase) begin
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
          check_fail($sformatf("ahb_hreadyout %b and ahb_hresp %b with no transfer in its data phase", ahb_hreadyout, ahb_hresp));
        end
      end else if (ahb_hreadyout === 1'b1) begin
        if (ahb_hresp === 1'b1 && !protocol_error_first) check_fail("ERROR response without its first cycle");
        if (ahb_hresp !== 1'b1 && protocol_error_first) check_fail("first ERROR cycle followed by OKAY");
        protocol_data_phase = 1'b0;
        protocol_error_first = 1'b0;
      end else begin
        if (protocol_error_first) check_fail("first ERROR cycle followed by a wait state");
        protocol_error_first = (ahb_hresp === 1'b1);
      end
      if (ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1 && ahb_hreadyout === 1'b1) protocol_data_phase = 1'b1;
    end
  end

  task automatic reg_read(input bit [11:0] address, output bit [31:0] data, output bit error);
    bit aborted;
    int cycles;
    ahb_transfer(1'b0, address, '0, 3'b010, data, error, aborted, cycles);
    if (aborted) error = 1'b1;
  endtask

  task automatic reg_write(input bit [11:0] address, input bit [31:0] data);
    bit [31:0] unused;
    bit error;
    bit aborted;
    int cycles;
    ahb_transfer(1'b1, address, data, 3'b010, unused, error, aborted, cycles);
    if (error || aborted) begin
      check_fail($sformatf("write of %h to %h was refused", data, address));
      return;
    end
    for (int h = 0; h < HYPOTHESES; h++) models[h].write_register(address, data, words_accepted);
  endtask

  task automatic expect_read(input bit [11:0] address, input bit [31:0] expected, input bit [31:0] mask);
    bit [31:0] data;
    bit error;
    reg_read(address, data, error);
    if (error) check_fail($sformatf("read of %h ended with ERROR", address));
    else if ((data & mask) != (expected & mask)) check_fail($sformatf("read of %h gave %h, expected %h", address, data, expected));
  endtask

  task automatic expect_error(input bit write, input bit [11:0] address, input bit [2:0] size);
    bit [31:0] data;
    bit error;
    bit aborted;
    int cycles;
    ahb_transfer(write, address, 32'hA5A5_5A5A, size, data, error, aborted, cycles);
    if (!error || aborted) check_fail($sformatf("access to %h with size %0d did not end with ERROR", address, size));
  endtask

  // ID register
  function automatic string id_text(bit [31:0] value);
    return $sformatf("%h_%h", value[31:16], value[15:0]);
  endfunction

  task automatic check_id(input string occasion);
    bit [31:0] data;
    bit error;
    reg_read(ADDR_ID, data, error);
    if (error) check_fail($sformatf("ID read %s ended with ERROR", occasion));
    else if (data != ID_EXPECTED) check_fail($sformatf("ID read %s gave %s, expected %s", occasion, id_text(data), id_text(ID_EXPECTED)));
  endtask

  // Slot reads, bracketed by the words accepted around the access
  longint slot_reads = 0;
  realtime slot_latency_max = 0;

  bit [31:0] trib_stat_value = '0;

  task automatic check_trib_stat(input int t);
    bit [31:0] data;
    bit error;
    longint first;
    realtime start;
    first = words_accepted - 3;
    start = $realtime;
    reg_read(addr_trib_stat(t), data, error);
    trib_stat_value = data;
    slot_reads++;
    if ($realtime - start > slot_latency_max) slot_latency_max = $realtime - start;
    if (error) begin
      check_fail($sformatf("TRIB_STAT[%0d] read ended with ERROR", t));
      return;
    end
    for (int h = 0; h < HYPOTHESES; h++) begin
      bit [31:0] model_value;
      if (models[h].alive() && !models[h].check_trib_stat(t, data, first, words_accepted, model_value)) begin
        models[h].fail($sformatf("TRIB_STAT[%0d] read %h, model %h at %0.3f ns", t, data, model_value, $realtime));
      end
    end
  endtask

  bit [31:0] trib_cnt_value = '0;

  task automatic check_trib_cnt(input int t);
    bit [31:0] data;
    bit error;
    longint first;
    realtime start;
    first = words_accepted - 3;
    start = $realtime;
    reg_read(addr_trib_cnt(t), data, error);
    trib_cnt_value = data;
    slot_reads++;
    if ($realtime - start > slot_latency_max) slot_latency_max = $realtime - start;
    if (error) begin
      check_fail($sformatf("TRIB_CNT[%0d] read ended with ERROR", t));
      return;
    end
    for (int h = 0; h < HYPOTHESES; h++) begin
      bit [31:0] model_value;
      if (models[h].alive() && !models[h].check_trib_cnt(t, data, first, words_accepted, model_value)) begin
        models[h].fail($sformatf("TRIB_CNT[%0d] read %h, model %h at %0.3f ns", t, data, model_value, $realtime));
      end
    end
  endtask

  task automatic check_type_err(input int p, input bit final_read);
    bit [31:0] data;
    bit error;
    reg_read(addr_type_err(p), data, error);
    if (error) begin
      check_fail($sformatf("TYPE_ERR[%0d] read ended with ERROR", p));
      return;
    end
    for (int h = 0; h < HYPOTHESES; h++) begin
      longint owed;
      owed = models[h].ports[p].type_errors - models[h].type_errors_read[p];
      if (models[h].alive() && !models[h].check_type_errors(p, data, final_read)) begin
        models[h].fail($sformatf("TYPE_ERR[%0d] read %0d, model owes %0d", p, data, owed));
      end
    end
  endtask

  task automatic read_drop(input int p, output longint value);
    bit [31:0] data;
    bit error;
    reg_read(addr_drop(p), data, error);
    value = longint'(data);
    if (error) begin
      check_fail($sformatf("DROP[%0d] read ended with ERROR", p));
      value = 0;
    end
  endtask

  // Lane receivers: each lane is sampled on its own forwarded clock
  bit receive_enable = 1'b0;
  bit [17:0] lane_queue [8][4][$];
  realtime lane_change [8][4];
  longint lane_rises [8][4];
  longint valid_words [8];
  longint idle_words [8];
  bit previous_valid [8];
  realtime latency_min = 1.0e9;
  realtime latency_max = 0;
  realtime idle_latency_min = 1.0e9;
  realtime idle_latency_max = 0;
  realtime paced_latency_max = 0;
  int latency_phase = 0;
  realtime latency_phase_start = 0;
  realtime phase_latency_min [4];
  realtime phase_latency_max [4];
  int phase_latency_count [4];

  bit [71:0] recent_words [8][$];
  longint reset_words [8];
  longint lane_faults [8];

  // Only the first lane fault of each port is reported, so that one wrong word format cannot
  // hide the other failures of the run. finish_run gives the totals.
  function automatic void lane_fault(int n, string message);
    lane_faults[n]++;
    if (lane_faults[n] == 1) check_fail(message);
  endfunction

  function automatic string lane_text(bit [71:0] word);
    return $sformatf("%h %h %h %h", word[17:0], word[35:18], word[53:36], word[71:54]);
  endfunction

  // Both parity bits odd on every word, and the idle word whenever valid is low
  function automatic void check_word_format(int n, bit [71:0] word);
    string faults;
    faults = "";
    if (^{word[70], word[35:0]} != 1'b1) faults = {faults, ", parity 0 even over w[35:0]"};
    if (^{word[71], word[69:36]} != 1'b1) faults = {faults, ", parity 1 even over w[69:36]"};
    if (!word[69] && word != IDLE_LANE_WORD) faults = {faults, $sformatf(", valid low but not the idle word (lanes 0..3 %s)", lane_text(IDLE_LANE_WORD))};
    if (faults != "") lane_fault(n, $sformatf("port %0d lane word %h (lanes 0..3 %s)%s", n, word, lane_text(word), faults));
  endfunction

  function automatic bit reset_pin_low(int n);
    return port_rst_n[n] === 1'b0 || core_rst_n === 1'b0;
  endfunction

  function automatic void lane_word_received(int n, bit [71:0] word);
    bit idle_start;
    recent_words[n].push_back(word);
    if (recent_words[n].size() > 24) void'(recent_words[n].pop_front());
    idle_start = !previous_valid[n];
    previous_valid[n] = word[69];

    // The flush clears the lane word on the edge that may also give the lane clock its last
    // rise, so one zero word can arrive once a reset pin is low
    if (word == '0 && reset_pin_low(n)) begin
      reset_words[n]++;
      return;
    end

    check_word_format(n, word);
    if (!word[69]) begin
      idle_words[n]++;
      return;
    end
    valid_words[n]++;
    for (int h = 0; h < HYPOTHESES; h++) begin
      bit first_slot;
      realtime latency;
      if (!models[h].alive()) continue;
      models[h].checkers[n].receive(word, $realtime, first_slot, latency);
      if (models[h] == reference() && first_slot) begin
        if (latency < latency_min) latency_min = latency;
        if (latency > latency_max) latency_max = latency;
        if (idle_start) begin
          if (latency < idle_latency_min) idle_latency_min = latency;
          if (latency > idle_latency_max) idle_latency_max = latency;
          if (pace_credits && latency > paced_latency_max) paced_latency_max = latency;
          if ($realtime - latency >= latency_phase_start) begin
            if (latency < phase_latency_min[latency_phase]) phase_latency_min[latency_phase] = latency;
            if (latency > phase_latency_max[latency_phase]) phase_latency_max[latency_phase] = latency;
            phase_latency_count[latency_phase]++;
          end
        end
      end
    end
  endfunction

  function automatic void assemble(int n);
    bit [71:0] word;
    for (int l = 0; l < 4; l++) begin
      if (lane_queue[n][l].size() == 0) return;
    end
    for (int l = 0; l < 4; l++) word[18 * l +: 18] = lane_queue[n][l].pop_front();
    lane_word_received(n, word);
  endfunction

  for (genvar n = 0; n < 8; n++) begin : receiver
    for (genvar l = 0; l < 4; l++) begin : lane
      always @(lane_data[n][l]) lane_change[n][l] = $realtime;

      always @(posedge lane_clk[n][l]) lane_rises[n][l]++;

      always @(posedge lane_clk[n][l]) begin
        if (receive_enable) begin
          if ($isunknown(lane_data[n][l])) begin
            check_fail($sformatf("port %0d lane %0d data unknown at its clock edge", n, l));
          end
          if ($realtime - lane_change[n][l] < 0.25 * PORT_PERIOD) begin
            check_fail($sformatf("port %0d lane %0d data changed %0.3f ns before its clock edge", n, l, $realtime - lane_change[n][l]));
          end
          lane_queue[n][l].push_back(lane_data[n][l]);
          assemble(n);
        end
      end
    end

    // Lanes idle during a port reset: data zero and clock high
    int reset_cycles = 0;
    always @(posedge port_clk[n]) begin
      if (port_rst_n[n] === 1'b0) reset_cycles++;
      else reset_cycles = 0;
      if (receive_enable && reset_cycles > 6) begin
        for (int l = 0; l < 4; l++) begin
          if (lane_clk[n][l] !== 1'b1 || lane_data[n][l] !== '0) begin
            check_fail($sformatf("port %0d lane %0d not idle in port reset", n, l));
          end
        end
      end
    end

    // Lanes idle during a core reset too, which flushes the port side as well
    int core_reset_cycles = 0;
    always @(posedge port_clk[n]) begin
      if (core_rst_n === 1'b0) core_reset_cycles++;
      else core_reset_cycles = 0;
      if (receive_enable && core_reset_cycles > 6) begin
        for (int l = 0; l < 4; l++) begin
          if (lane_clk[n][l] !== 1'b1 || lane_data[n][l] !== '0) begin
            lane_fault(n, $sformatf("port %0d lane %0d carries %h with its clock at %b in core reset, expected 0 with the clock high",
                                    n, l, lane_data[n][l], lane_clk[n][l]));
          end
        end
      end
    end

    // A running port sends a word in every port cycle, so each lane clock rises once per cycle
    // from the sixth edge after both reset pins are high
    int run_cycles = 0;
    longint rises_before [4];
    always @(posedge port_clk[n]) begin
      if (port_rst_n[n] === 1'b1 && core_rst_n === 1'b1) run_cycles++;
      else run_cycles = 0;
      for (int l = 0; l < 4; l++) begin
        if (receive_enable && run_cycles > 6 && lane_rises[n][l] != rises_before[l] + 1) begin
          lane_fault(n, $sformatf("port %0d lane %0d clock rose %0d times in a port cycle of a running port",
                                  n, l, lane_rises[n][l] - rises_before[l]));
        end
        rises_before[l] = lane_rises[n][l];
      end
    end
  end

  // Ingress to partition latency
  typedef struct {
    longint cycle;
    int trib;
    bit [2:0] local_trib;
    bit [512:0] block;
    bit short_of_credit;
  } partition_entry_t;

  int partition_limit = 8;
  partition_entry_t partition_pending [HYPOTHESES][8][$];
  longint partition_returns [HYPOTHESES][8][$];
  longint partition_presented [8];
  longint partition_pulses [8];
  bit partition_up [8];
  longint partition_rise_edge [8];
  longint ready_low_first [$];
  longint ready_low_last [$];

  // Figures per model variant, since each matches the blocks against its own dispatch decisions
  int partition_min [HYPOTHESES];
  int partition_max [HYPOTHESES];
  longint partition_timed [HYPOTHESES];
  longint partition_waited [HYPOTHESES];
  longint partition_late [HYPOTHESES];
  longint partition_unmatched [HYPOTHESES];
  string partition_late_first [HYPOTHESES];
  string partition_unmatched_first [HYPOTHESES];
  longint partition_from_cycle = 0;
  longint partition_sent_after [HYPOTHESES];
  longint partition_timed_after [HYPOTHESES];

  initial begin : partition_limit_option
    if (!$value$plusargs("latency_limit=%d", partition_limit)) partition_limit = 8;
    for (int h = 0; h < HYPOTHESES; h++) begin
      partition_min[h] = 1 << 30;
      partition_max[h] = 0;
    end
  end

  function automatic int reference_index();
    for (int h = 0; h < HYPOTHESES; h++) begin
      if (models[h] == reference()) return h;
    end
    return 0;
  endfunction

  function automatic void note_ready_low(longint edge_number);
    if (ready_low_last.size() != 0 && ready_low_last[ready_low_last.size() - 1] == edge_number - 1) begin
      ready_low_last[ready_low_last.size() - 1] = edge_number;
      return;
    end
    ready_low_first.push_back(edge_number);
    ready_low_last.push_back(edge_number);
    if (ready_low_first.size() > 4096) begin
      void'(ready_low_first.pop_front());
      void'(ready_low_last.pop_front());
    end
  endfunction

  // A block counts as having waited for a credit when in_ready was low on one of the three edges
  // after its word was accepted. A word that stops in R0 with another word behind it in the skid
  // buffer pulls in_ready low by then, and so do the words behind it. A one-cycle fall for a
  // starved maintenance slot is counted the same way.
  function automatic bit behind_credit_wait(longint cycle);
    for (int i = ready_low_last.size() - 1; i >= 0; i--) begin
      if (ready_low_last[i] <= cycle) return 1'b0;
      if (ready_low_first[i] <= cycle + 3) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Credits of port p that the top cannot hold: blocks in the partition's FIFO, blocks on their
  // way to it, and words without a block, which keep their credit until R6
  function automatic longint credits_held(int h, int p);
    return partition_presented[p] - partition_pulses[p] + longint'(partition_pending[h][p].size())
           + longint'(partition_returns[h][p].size());
  endfunction

  // A word that no other word follows on the next edge can wait in R0 with in_ready high. It counts
  // as having waited when its port had at most one credit left by the count above, or when port_up
  // rose within the last two edges and the top may not have loaded the credits yet. The one credit
  // of margin covers the cycles that a credit pulse may take to reach the top's count.
  function automatic void partition_word_accepted(int t);
    for (int h = 0; h < HYPOTHESES; h++) begin
      tcd_ref_model model;
      lane_entry sent;
      int p;

      // Previous word followed on this edge
      for (int q = 0; q < 8; q++) begin
        int last;
        last = partition_pending[h][q].size() - 1;
        if (last >= 0 && partition_pending[h][q][last].cycle == core_cycle - 1) partition_pending[h][q][last].short_of_credit = 1'b0;
      end

      model = models[h];
      if (!model.alive() || !model.bind_enable[t]) continue;
      p = int'(model.bind_port[t]);
      while (partition_returns[h][p].size() != 0 && partition_returns[h][p][0] < core_cycle - 7) begin
        void'(partition_returns[h][p].pop_front());
      end
      sent = null;
      if (model.checkers[p].expected.size() != 0) sent = model.checkers[p].expected[model.checkers[p].expected.size() - 1];
      if (sent != null && sent.word_index == words_accepted) begin
        partition_entry_t entry;
        entry.cycle = core_cycle;
        entry.trib = t;
        entry.local_trib = sent.local_trib;
        entry.block = model.tribs[t].residue[model.tribs[t].fill + 512 -: 513];
        entry.short_of_credit = partition_up[p]
                                && (credits_held(h, p) >= longint'(FIFO_DEPTH - 1) || core_cycle <= partition_rise_edge[p] + 2);
        partition_pending[h][p].push_back(entry);
        if (core_cycle >= partition_from_cycle) partition_sent_after[h]++;
      end else begin
        partition_returns[h][p].push_back(core_cycle);
      end
    end
  endfunction

  // The top loads its credits when it sees port_up rise. Words that left R0 before that were
  // dropped there, so only words accepted on the rising edge or later, or held in the skid
  // buffer across it, can still reach the partition.
  function automatic void partition_port_rise(int n);
    partition_rise_edge[n] = core_cycle;
    partition_presented[n] = 0;
    partition_pulses[n] = 0;
    for (int h = 0; h < HYPOTHESES; h++) begin
      partition_entry_t kept[$];
      for (int i = 0; i < partition_pending[h][n].size(); i++) begin
        if (partition_pending[h][n][i].cycle >= core_cycle || behind_credit_wait(partition_pending[h][n][i].cycle)) begin
          kept.push_back(partition_pending[h][n][i]);
        end
      end
      partition_pending[h][n] = kept;
      partition_returns[h][n].delete();
    end
  endfunction

  // Blocks reach a partition in acceptance order, so the first pending block with the same content
  // is the one, and every older one was dropped for a port that was down
  function automatic void partition_match(int h, int n, logic [512:0] block, logic [2:0] local_trib);
    partition_entry_t entry;
    int found;
    int latency;
    found = -1;
    for (int i = 0; i < partition_pending[h][n].size(); i++) begin
      if (partition_pending[h][n][i].block === block && partition_pending[h][n][i].local_trib === local_trib) begin
        found = i;
        break;
      end
    end
    if (found < 0) begin
      if (partition_unmatched[h] == 0) begin
        partition_unmatched_first[h] = $sformatf("at %0.3f ns partition %0d took a block of local tributary %0d that no accepted word completed",
                                                 $realtime, n, local_trib);
      end
      partition_unmatched[h]++;
      return;
    end
    entry = partition_pending[h][n][found];
    repeat (found + 1) void'(partition_pending[h][n].pop_front());

    // We count from the edge that accepted the word which completed the block, because the block
    // cannot exist before that word. The residue taken from older words has waited only for it.
    latency = int'(core_cycle + 1 - entry.cycle);
    if (entry.short_of_credit || behind_credit_wait(entry.cycle)) begin
      partition_waited[h]++;
      return;
    end
    partition_timed[h]++;
    if (entry.cycle >= partition_from_cycle) partition_timed_after[h]++;
    if (latency < partition_min[h]) partition_min[h] = latency;
    if (latency > partition_max[h]) partition_max[h] = latency;
    if (latency > partition_limit) begin
      if (partition_late[h] == 0) begin
        partition_late_first[h] = $sformatf("tributary %0d, accepted on edge %0d, %0d core cycles from ingress to partition %0d at %0.3f ns",
                                            entry.trib, entry.cycle, latency, n, $realtime);
      end
      partition_late[h]++;
    end
  endfunction

  function automatic void partition_pins(int n, logic valid, logic [512:0] block, logic [2:0] local_trib, logic up, logic credit);
    if (up === 1'b1 && !partition_up[n]) partition_port_rise(n);
    partition_up[n] = (up === 1'b1);
    if (up === 1'b1 && credit === 1'b1) partition_pulses[n]++;
    if (valid !== 1'b1) return;
    if (up === 1'b1) partition_presented[n]++;
    for (int h = 0; h < HYPOTHESES; h++) begin
      if (models[h] != null && models[h].alive()) partition_match(h, n, block, local_trib);
    end
  endfunction

  // The partition pins lie inside the design, so only the latency run samples them, from
  // tb/tcd_partition_probe.sv, which it binds into this bench. Other runs leave the figures
  // of this section empty.
  bit partition_probed = 0;

  function automatic void partition_summary();
    int h;
    h = reference_index();
    if (partition_timed[h] + partition_waited[h] == 0) return;
    $display("ingress to partition: min %0d max %0d cycles over %0d blocks, %0d waited for a credit",
             (partition_timed[h] == 0) ? 0 : partition_min[h], partition_max[h], partition_timed[h], partition_waited[h]);
    if (partition_late[h] != 0) begin
      check_fail($sformatf("%0d blocks took more than %0d core cycles from ingress to partition, the first: %s",
                           partition_late[h], partition_limit, partition_late_first[h]));
    end
    if (partition_unmatched[h] != 0) begin
      check_fail($sformatf("%0d blocks at the partition pins were not matched, the first %s",
                           partition_unmatched[h], partition_unmatched_first[h]));
    end
  endfunction

  // Reset pulses
  task automatic assert_port_reset(input int p);
    port_rst_n[p] = 1'b0;
    for (int h = 0; h < HYPOTHESES; h++) begin
      models[h].checkers[p].note_port_reset();
      models[h].ports[p].flush();
    end
  endtask

  task automatic release_port_reset(input int p);
    port_rst_n[p] = 1'b1;
    for (int h = 0; h < HYPOTHESES; h++) models[h].checkers[p].note_port_release($realtime);
    for (int l = 0; l < 4; l++) lane_queue[p][l].delete();
  endtask

  task automatic pulse_port_reset(input int p, input realtime length);
    assert_port_reset(p);
    #(length);
    release_port_reset(p);
  endtask

  realtime core_reset_time = 0;

  task automatic assert_core_reset();
    core_rst_n = 1'b0;
    core_reset_time = $realtime;
    core_reset_active = 1'b1;
    ingress_enable = 1'b0;
    auto_mode = 1'b0;
    offer_queue.delete();
    for (int h = 0; h < HYPOTHESES; h++) models[h].reset_core();
  endtask

  task automatic release_core_reset();
    core_rst_n = 1'b1;
    core_release_cycle = core_cycle;
    sweep_pending = 1'b1;
  endtask

  // Waits on the model state, polled
  function automatic bit queues_empty();
    for (int h = 0; h < HYPOTHESES; h++) begin
      if (models[h].alive() && !models[h].queues_empty()) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit all_locked(int tribs[$]);
    for (int h = 0; h < HYPOTHESES; h++) begin
      if (!models[h].alive()) continue;
      foreach (tribs[i]) begin
        if (!models[h].locked_true(tribs[i])) return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic wait_locked(input int tribs[$], input realtime timeout);
    realtime deadline;
    deadline = $realtime + timeout;
    while (!all_locked(tribs) && $realtime < deadline) #10;
    if (!all_locked(tribs)) begin
      foreach (tribs[i]) begin
        if (!reference().locked_true(tribs[i])) begin
          check_fail($sformatf("not locked on its true boundary after %0.0f ns: %s", timeout, reference().describe(tribs[i])));
          break;
        end
      end
    end
  endtask

  task automatic wait_offers_done(input realtime timeout);
    realtime deadline;
    deadline = $realtime + timeout;
    while ((offer_valid || offer_queue.size() != 0) && $realtime < deadline) @(posedge core_clk);
    if (offer_valid || offer_queue.size() != 0) check_fail("ingress words still waiting for in_ready");
  endtask

  task automatic stop_traffic();
    auto_mode = 1'b0;
    wait_offers_done(4000.0);
  endtask

  task automatic wait_drained(input realtime timeout);
    realtime deadline;
    deadline = $realtime + timeout;
    while (!queues_empty() && $realtime < deadline) #20;
    for (int h = 0; h < HYPOTHESES; h++) begin
      for (int p = 0; p < 8; p++) begin
        if (models[h].alive() && models[h].checkers[p].expected.size() != 0) begin
          models[h].checkers[p].fail($sformatf("%0d blocks never left the port", models[h].checkers[p].expected.size()));
        end
      end
    end
    #(16 * PORT_PERIOD);
  endtask

  task automatic wait_room(input realtime timeout);
    realtime deadline;
    deadline = $realtime + timeout;
    while ($realtime < deadline) begin
      bit room;
      room = 1'b1;
      for (int p = 0; p < 8; p++) begin
        if (reference().checkers[p].expected.size() > 4) room = 1'b0;
      end
      if (room) return;
      #20;
    end
  endtask

  task automatic wait_recovered(input int p, input realtime timeout);
    realtime deadline;
    bit done;
    deadline = $realtime + timeout;
    do begin
      #10;
      done = 1'b1;
      for (int h = 0; h < HYPOTHESES; h++) begin
        if (models[h].alive() && !models[h].checkers[p].delivered_after_release) done = 1'b0;
      end
    end while (!done && $realtime < deadline);
    if (!done) check_fail($sformatf("port %0d sent no block within %0.0f ns of its reset release", p, timeout));
  endtask

  task automatic close_port_reset(input int p, input longint drops);
    for (int h = 0; h < HYPOTHESES; h++) begin
      if (!models[h].alive()) continue;
      models[h].checkers[p].settle();
      models[h].checkers[p].close_reset(drops);
    end
  endtask

  // Bring-up and configuration
  task automatic wait_init(input bit expect_refusal);
    bit [31:0] data;
    bit error;
    realtime deadline;
    if (expect_refusal) begin
      reg_read(ADDR_ID, data, error);
      if (!error) check_fail("access in the first cycle after core reset did not end with ERROR");
    end
    deadline = $realtime + 2000.0;
    while (sweep_pending && $realtime < deadline) @(posedge core_clk);
    if (sweep_pending) check_fail("in_ready never rose after core reset");
    do begin
      reg_read(ADDR_STATUS, data, error);
    end while ((error || !data[0]) && $realtime < deadline);
    if (error || !data[0]) check_fail("STATUS.init_done never set");
    core_reset_active = 1'b0;
    for (int h = 0; h < HYPOTHESES; h++) models[h].purge_old_segments();
    ingress_enable = 1'b1;
  endtask

  task automatic bring_up(input realtime length);
    #(length - $realtime);
    hrst_n = 1'b1;
    for (int p = 0; p < 8; p++) release_port_reset(p);
    release_core_reset();
    receive_enable = 1'b1;
    wait_init(1'b0);
    check_id("after bring-up");
    expect_read(ADDR_LOCK_CFG, LOCK_CFG_DEFAULT, '1);
  endtask

  task automatic configure(input int lock_count, input int unlock_count);
    reg_write(ADDR_LOCK_CFG, {19'd0, 5'(unlock_count), 1'b0, 7'(lock_count)});
  endtask

  task automatic bind_trib(input int t, input int p, input int local_trib);
    reg_write(addr_bind(t), {21'd0, 3'(local_trib), 1'b0, 3'(p), 3'd0, 1'b1});
  endtask

  function automatic void start_source(int t, traffic_t traffic, int junk_bits, int skip_bits);
    start_seeded_source(t, traffic, junk_bits, skip_bits, rng.next64() ^ longint'(t));
  endfunction

  function automatic void start_seeded_source(int t, traffic_t traffic, int junk_bits, int skip_bits, longint unsigned seed);
    sources[t] = new(seed, traffic, junk_bits, skip_bits);
    for (int h = 0; h < HYPOTHESES; h++) models[h].set_true_offset(t, sources[t].true_offset);
    word_budget[t] = -1;
    last_accept_cycle[t] = -1;
  endfunction

  function automatic void offer_words(int t, int count);
    repeat (count) offer_queue.push_back(t);
  endfunction

  function automatic void offer_idle(int count);
    repeat (count) offer_queue.push_back(-1);
  endfunction

  function automatic longint valid_total();
    longint total;
    total = 0;
    for (int p = 0; p < 8; p++) total += valid_words[p];
    return total;
  endfunction

  // Blocks per port cycle over a window, against the full rate of one lane word per cycle
  task automatic measure_rate(input int ports[$], input realtime window, output real lowest);
    longint start_count [8];
    for (int p = 0; p < 8; p++) start_count[p] = valid_words[p];
    #(window);
    lowest = 1.0;
    foreach (ports[i]) begin
      real rate;
      rate = real'(valid_words[ports[i]] - start_count[ports[i]]) * PORT_PERIOD / window;
      if (rate < lowest) lowest = rate;
    end
  endtask

  task automatic final_counters(input int tribs[$]);
    for (int p = 0; p < 8; p++) check_type_err(p, 1'b1);
    foreach (tribs[i]) begin
      check_trib_stat(tribs[i]);
      check_trib_cnt(tribs[i]);
    end
  endtask

  // Workload: all eight ports at full rate, 64 tributaries
  task automatic run_workload();
    int tribs[$];
    int sample[$];
    longint start_total;
    realtime start_time;
    real gbps;
    bring_up(40.0);
    configure(4, 16);
    auto_shuffle = 1'b1;
    pace_credits = 1'b1;
    auto_mode = 1'b1;
    for (int t = 0; t < 64; t++) begin
      start_source(t, TRAFFIC_FRAMES, 0, 0);
      bind_trib(t, t % 8, t / 8);
      auto_tribs.push_back(t);
      tribs.push_back(t);
    end
    wait_locked(tribs, 3000.0);
    #300.0;

    // Steady-state window
    start_total = valid_total();
    start_time = $realtime;
    fork
      #2000.0;
      begin
        for (int t = 0; t < 64; t += 9) check_trib_stat(t);
        for (int p = 0; p < 8; p++) check_type_err(p, 1'b0);
      end
    join
    gbps = 64.0 * real'(valid_total() - start_total) / ($realtime - start_time);
    $display("FIGURE client_gbps %0.1f", gbps);
    if (gbps < 399.0) check_fail($sformatf("client rate %0.1f Gb/s is below 399 Gb/s", gbps));

    stop_traffic();
    wait_drained(1500.0);
    for (int t = 0; t < 64; t += 9) sample.push_back(t);
    final_counters(sample);
  endtask

  // Offset among the candidates at which a back-to-back lock takes a slip at a fill of zero
  function automatic int zero_fill_offset(longint unsigned seed, int candidates[$]);
    tcd_ref_model trial;
    client_source stream;
    int gap;
    gap = reference().slip_gap;
    foreach (candidates[i]) begin
      trial = new("trial", gap);
      trial.lock_count = reference().lock_count;
      trial.unlock_count = reference().unlock_count;
      stream = new(seed, TRAFFIC_FRAMES, candidates[i], 0);
      stream.dense_ones = 1'b1;
      trial.set_true_offset(0, stream.true_offset);
      for (longint cycle = 0; cycle < 8000 && !trial.locked_true(0); cycle++) begin
        trial.accept_word(cycle, cycle, 0, 0, stream.next_word());
      end
      if (trial.tribs[0].slips_at_zero > 0) return candidates[i];
    end
    return candidates[0];
  endfunction

  // Back-to-back words of one tributary, from an offset and then locked
  task automatic lock_back_to_back(input int t, input int p, input int junk, input int burst, input longint unsigned seed);
    int tribs[$];
    tribs.push_back(t);
    start_seeded_source(t, TRAFFIC_FRAMES, junk, 0, seed);
    sources[t].dense_ones = (junk > 16);
    bind_trib(t, p, 0);
    watch_credit_waits = 1'b1;
    auto_tribs.delete();
    auto_tribs.push_back(t);
    auto_mode = 1'b1;
    while (!all_locked(tribs) && $realtime < watchdog_limit - 2000.0) @(posedge core_clk);
    watch_credit_waits = 1'b0;
    if (!all_locked(tribs)) check_fail($sformatf("tributary %0d never locked from offset %0d", t, junk));
    word_budget[t] = burst;
    wait_offers_done(2000.0);
    while (word_budget[t] != 0 && $realtime < watchdog_limit - 2000.0) @(posedge core_clk);
    stop_traffic();
    wait_drained(2000.0);
    $display("tributary %0d: offset %0d, locked after %0d words (%0d slips, %0d stale blocks)",
             t, junk, reference().tribs[t].words - longint'(burst), reference().tribs[t].slips, reference().tribs[t].stale_blocks);
  endtask

  task automatic run_back_to_back();
    int tribs[$];
    int candidates[$];
    longint unsigned seed;
    bring_up(40.0);
    configure(4, 4);
    lock_back_to_back(7, 2, 5, 60, rng.next64());
    seed = rng.next64();
    candidates = '{130, 143, 156, 169, 182, 195, 208, 221};
    lock_back_to_back(40, 5, zero_fill_offset(seed, candidates), 40, seed);
    lock_back_to_back(41, 6, 257, 40, rng.next64());
    lock_back_to_back(42, 7, 0, 120, rng.next64());
    tribs = '{7, 40, 41, 42};
    final_counters(tribs);
    if (reference().tribs[40].slips_at_zero == 0) check_fail("no slip was taken at a fill of zero");
  endtask

  // Lock from many start offsets, four tributaries at a time
  task automatic run_lock_offsets();
    int offsets[12] = '{0, 1, 2, 3, 64, 127, 255, 256, 400, 510, 511, 512};
    int tribs[$];
    longint slips_zero;
    longint slips_one;
    bring_up(40.0);
    configure(4, 4);
    pace_credits = 1'b1;
    watch_credit_waits = 1'b1;
    for (int group = 0; group < 3; group++) begin
      int members[$];
      auto_tribs.delete();
      for (int i = 0; i < 4; i++) begin
        int t;
        t = 16 + 4 * group + i;
        members.push_back(t);
        tribs.push_back(t);
        start_source(t, TRAFFIC_FRAMES, offsets[4 * group + i], 0);
        sources[t].dense_ones = 1'b1;
        bind_trib(t, (4 * group + i) % 8, group);
        auto_tribs.push_back(t);
      end
      auto_mode = 1'b1;
      while (!all_locked(members) && $realtime < watchdog_limit - 3000.0) begin
        #10.0;
        foreach (members[i]) begin
          if (all_locked('{members[i]}) && word_budget[members[i]] < 0) word_budget[members[i]] = 6;
        end
      end
      foreach (members[i]) begin
        if (word_budget[members[i]] < 0) word_budget[members[i]] = 6;
      end
      stop_traffic();
    end
    wait_locked(tribs, 10.0);
    watch_credit_waits = 1'b0;
    wait_drained(2000.0);
    final_counters(tribs);
    slips_zero = 0;
    slips_one = 0;
    foreach (tribs[i]) begin
      slips_zero += reference().tribs[tribs[i]].slips_at_zero;
      slips_one += reference().tribs[tribs[i]].slips_at_one;
      $display("tributary %0d: offset %0d, %0d words, %0d slips, %0d stale blocks", tribs[i],
               offsets[i], reference().tribs[tribs[i]].words, reference().tribs[tribs[i]].slips,
               reference().tribs[tribs[i]].stale_blocks);
    end
    $display("slips taken at fill 0: %0d, at fill 1: %0d", slips_zero, slips_one);
    if (slips_zero == 0 || slips_one == 0) check_fail("offsets did not put a slip at a fill of 0 and of 1");
  endtask

  // Word spacing from 1 to 8 cycles with 2 to 8 tributaries
  task automatic run_spacing();
    int sizes[4] = '{2, 3, 5, 8};
    int tribs[$];
    bring_up(40.0);
    configure(3, 2);
    for (int t = 48; t < 64; t++) start_source(t, TRAFFIC_FRAMES, 0, 0);
    pace_credits = 1'b1;
    watch_credit_waits = 1'b1;
    for (int group = 0; group < 4; group++) begin
      int members[$];
      for (int i = 0; i < sizes[group]; i++) begin
        int t;
        t = 8 * group + i;
        members.push_back(t);
        tribs.push_back(t);
        start_source(t, TRAFFIC_FRAMES, 3 + i, 0);
        bind_trib(t, i, group);
      end
      for (int spacing = 1; spacing <= 8; spacing++) begin
        int probe;
        int other;
        int filler;
        int sent [64];
        wait_room(2000.0);
        probe = members[spacing % members.size()];
        other = 0;
        filler = 0;
        foreach (members[i]) sent[members[i]] = 0;
        if (spacing % 2 == 0) begin
          foreach (members[i]) begin
            if (rng.chance(50)) begin
              sources[members[i]].insert_bits(1 + rng.below(4));
              for (int h = 0; h < HYPOTHESES; h++) models[h].set_true_offset(members[i], sources[members[i]].true_offset);
            end else begin
              sources[members[i]].faults.push_back(FAULT_DUP_POS);
            end
          end
        end

        // The probe tributary exactly spacing cycles apart, the others and unbound fillers between
        for (int k = 0; k < 12; k++) begin
          offer_queue.push_back(probe);
          for (int slot = 1; slot < spacing; slot++) begin
            int candidate;
            candidate = -1;
            for (int tries = 0; tries < members.size(); tries++) begin
              int member;
              member = members[(other + tries) % members.size()];
              if (member != probe && sent[member] < 12) begin
                candidate = member;
                other = (other + tries + 1) % members.size();
                break;
              end
            end
            if (candidate < 0) begin
              candidate = 48 + filler % 16;
              filler++;
            end else begin
              sent[candidate]++;
            end
            offer_queue.push_back(candidate);
          end
        end
        wait_offers_done(3000.0);
      end

      // Let every member relock before the next group
      auto_tribs = members;
      auto_mode = 1'b1;
      while (!all_locked(members) && $realtime < watchdog_limit - 3000.0) #10.0;
      stop_traffic();
      auto_tribs.delete();
      foreach (members[i]) check_trib_stat(members[i]);
    end
    watch_credit_waits = 1'b0;
    wait_drained(2000.0);
    final_counters(tribs);
    for (int spacing = 1; spacing <= 8; spacing++) begin
      $display("words of one tributary %0d cycles apart: %0d", spacing, spacing_seen[spacing]);
      if (spacing_seen[spacing] == 0) check_fail($sformatf("no two words of a tributary came %0d cycles apart", spacing));
    end
  endtask

  task automatic wait_faults_sent(input int tribs[$], input realtime timeout);
    realtime deadline;
    bit pending;
    deadline = $realtime + timeout;
    do begin
      #20.0;
      pending = 1'b0;
      foreach (tribs[i]) begin
        if (sources[tribs[i]].faults.size() != 0 || sources[tribs[i]].mixed_left != 0) pending = 1'b1;
      end
    end while (pending && $realtime < deadline);
  endtask

  // Failing blocks of locked tributaries
  task automatic run_block_errors();
    fault_t kinds[8] = '{FAULT_DUP_POS, FAULT_FALL_POS, FAULT_NO_LAST, FAULT_ZERO_TYPE,
                         FAULT_D_OUTSIDE, FAULT_S_INSIDE, FAULT_C_INSIDE, FAULT_T_OUTSIDE};
    int tribs[$];
    int window_trib;
    bring_up(40.0);
    configure(3, 16);
    pace_credits = 1'b1;

    // Frames of at most six data blocks put a control block in every block, and a fault at most
    // every fourth block leaves blocks between faults that confirm the boundary. Each failure is
    // then charged one block, so the tributaries stay locked below the unlock count. Long frames
    // would charge failures with the all-data blocks between them.
    for (int t = 0; t < 16; t++) begin
      start_source(t, TRAFFIC_FRAMES, 0, 0);
      sources[t].longest_frame = 6;
      sources[t].fault_spacing = 4;
      bind_trib(t, t % 8, t / 8);
      auto_tribs.push_back(t);
      tribs.push_back(t);
    end
    auto_mode = 1'b1;
    wait_locked(tribs, 2000.0);

    // Every kind of fault, below the unlock count
    foreach (tribs[i]) begin
      for (int k = 0; k < 8; k++) sources[tribs[i]].faults.push_back(kinds[(k + i) % 8]);
    end
    wait_faults_sent(tribs, 3000.0);
    #100.0;
    stop_traffic();
    wait_drained(2000.0);
    final_counters(tribs);
    foreach (tribs[i]) begin
      if (sources[tribs[i]].faults.size() != 0) check_fail($sformatf("faults of tributary %0d were not all sent", tribs[i]));
      if (reference().tribs[tribs[i]].losses != 0) check_fail($sformatf("tributary %0d lost lock under faults below the unlock count", tribs[i]));
    end

    // Blocks of mixed class on every port, two in every eight, so that each slot position meets
    // every class in every order state. The unlock count is at its top so that the
    // tributaries stay locked and the partitions see all of these blocks.
    configure(3, 31);
    foreach (tribs[i]) sources[tribs[i]].mixed_left = 24;
    auto_mode = 1'b1;
    wait_faults_sent(tribs, 4000.0);
    #100.0;
    stop_traffic();
    wait_drained(2000.0);
    final_counters(tribs);
    for (int p = 0; p < 8; p++) begin
      int cases;
      cases = reference().ports[p].order_cases();
      $display("port %0d: %0d type errors, %0d of 96 order steps", p, reference().ports[p].type_errors, cases);
      if (cases < 96) check_fail($sformatf("port %0d never met these order steps (slot/state/class):%s", p, reference().ports[p].order_gaps()));
    end
    foreach (tribs[i]) begin
      if (!reference().tribs[tribs[i]].lock) check_fail($sformatf("tributary %0d lost lock under blocks of mixed class", tribs[i]));
    end

    // Order errors that only the state left by the previous block can show, on every local
    // number of every port. Each round moves the tributaries up two local numbers and sends
    // order faults until the model has seen such an error on both numbers of each port. Two
    // faults go out first, because the first block on a new local number starts from UNKNOWN
    // and can leave it there.
    for (int round = 0; round < 4; round++) begin
      if (round != 0) begin
        foreach (tribs[i]) bind_trib(tribs[i], tribs[i] % 8, tribs[i] / 8 + 2 * round);
      end
      for (int attempt = 0; attempt < 6; attempt++) begin
        bit pending;
        pending = 1'b0;
        foreach (tribs[i]) begin
          if (reference().ports[tribs[i] % 8].carried_errors[tribs[i] / 8 + 2 * round] == 0) begin
            repeat (attempt == 0 ? 2 : 1) sources[tribs[i]].faults.push_back(FAULT_C_CARRIED);
            pending = 1'b1;
          end
        end
        if (!pending) break;
        auto_mode = 1'b1;
        wait_faults_sent(tribs, 2000.0);
        #100.0;
        stop_traffic();
        wait_drained(2000.0);
      end
    end
    for (int p = 0; p < 8; p++) begin
      for (int l = 0; l < 8; l++) begin
        if (reference().ports[p].carried_errors[l] == 0) check_fail($sformatf("port %0d local %0d met no order error carried from its previous block", p, l));
      end
    end

    // Order steps from UNKNOWN at every slot, on every port
    unknown_starts(tribs[0:7]);

    // Lock loss at the unlock count, then relock, on two tributaries with a clean window
    configure(3, 3);
    for (int t = 16; t < 18; t++) begin
      start_source(t, TRAFFIC_FRAMES, 0, 0);
      sources[t].longest_frame = 6;
      sources[t].fault_spacing = 4;
      bind_trib(t, t % 8, 2);
      tribs.push_back(t);
    end
    auto_tribs = '{16, 17};
    auto_mode = 1'b1;
    wait_locked(tribs, 1000.0);
    for (int k = 0; k < 3; k++) begin
      sources[16].faults.push_back(FAULT_NO_LAST);
      sources[17].faults.push_back(FAULT_ZERO_TYPE);
    end
    wait_faults_sent(tribs, 3000.0);
    #200.0;
    wait_locked(tribs, 1000.0);
    stop_traffic();
    wait_drained(2000.0);
    final_counters(tribs);
    if (reference().tribs[16].losses == 0 || reference().tribs[17].losses == 0) check_fail("the unlock count did not unlock");
    if (reference().tribs[16].slips != 0 || reference().tribs[17].slips != 0) check_fail("a fault after the unlock count moved the boundary");

    // Failure window on a tributary that is not bound
    window_trib = 48;
    start_source(window_trib, TRAFFIC_FRAMES, 0, 0);
    configure(3, 2);
    offer_words(window_trib, 20);
    wait_offers_done(1000.0);
    for (int k = 0; k < 3; k++) begin
      sources[window_trib].faults.push_back(FAULT_ZERO_TYPE);
      offer_words(window_trib, 70);
      wait_offers_done(1000.0);
    end
    check_trib_stat(window_trib);
    check_trib_cnt(window_trib);
    sources[window_trib].faults.push_back(FAULT_ZERO_TYPE);
    sources[window_trib].faults.push_back(FAULT_ZERO_TYPE);
    offer_words(window_trib, 20);
    wait_offers_done(1000.0);
    check_trib_stat(window_trib);
    check_trib_cnt(window_trib);
    if (reference().tribs[window_trib].losses != 1) check_fail("failures in separate windows or the unlock count misbehaved in the model run");

    // Tributary init clears the context
    reg_write(ADDR_TRIB_INIT, 32'(window_trib));
    #100.0;
    check_trib_stat(window_trib);
    check_trib_cnt(window_trib);
    expect_read(ADDR_TRIB_INIT, 32'd0, '1);
  endtask

  function automatic int class_pattern(string text);
    int pattern;
    pattern = 0;
    for (int p = 0; p < 8; p++) begin
      case (text[p])
        "D": pattern |= 0 << (2 * p);
        "S": pattern |= 1 << (2 * p);
        "T": pattern |= 2 << (2 * p);
        default: pattern |= 3 << (2 * p);
      endcase
    end
    return pattern;
  endfunction

  // A chain fault first leaves the order state UNKNOWN. The head patterns show the state after
  // their start block at slot 4. The tail patterns carry the state after the step under test to
  // the end of the block, and the block after them tells the states apart: idles are an error
  // only INSIDE a frame, data blocks only OUTSIDE.
  task automatic unknown_starts(input int tribs[$]);
    string head_patterns[4] = '{"SDDDCCCC", "DSDDCCCC", "DDSDCCCC", "DDDSCCCC"};
    string tail_patterns[20] = '{"DDDDSDDD", "DDDDDSDD", "DDDDDDSD", "DDDDDDDS", "CCCCDSDD", "CCCCDDSD", "CCCCDDDS",
                                 "DDDSCSDD", "DDDSCDSD", "DDDSCDDS",
                                 "DDDDCTTT", "DDDDDCTT", "DDDDDDCT", "DDDDDDDC", "CCCCDCTT", "CCCCDDCT", "CCCCDDDC",
                                 "DDDSCCTT", "DDDSCDCT", "DDDSCDDC"};
    longint last_block [64];
    longint losses_before [64];
    realtime deadline;
    foreach (tribs[i]) begin
      int t;
      longint block;
      t = tribs[i];
      losses_before[t] = reference().tribs[t].losses;
      block = sources[t].blocks_made + 4;
      foreach (head_patterns[k]) begin
        sources[t].planned[block] = FAULT_ALL_CONTROL;
        sources[t].planned_classes[block + 1] = class_pattern(head_patterns[k]);
        block += 12;
      end
      foreach (tail_patterns[k]) begin
        sources[t].planned[block] = FAULT_ALL_CONTROL;
        sources[t].planned_classes[block + 1] = class_pattern(tail_patterns[k]);
        sources[t].planned_classes[block + 2] = class_pattern(k < 10 ? "CCCCCCCC" : "DDDDDDDD");
        block += 12;
      end
      last_block[t] = block;
    end
    auto_tribs = tribs;
    auto_mode = 1'b1;
    deadline = $realtime + 5000.0;
    foreach (tribs[i]) begin
      while (sources[tribs[i]].blocks_made < last_block[tribs[i]] && $realtime < deadline) #20.0;
    end
    stop_traffic();
    wait_drained(2000.0);
    foreach (tribs[i]) begin
      if (reference().tribs[tribs[i]].losses != losses_before[tribs[i]] || !reference().tribs[tribs[i]].lock) begin
        check_fail($sformatf("tributary %0d lost lock among the start blocks from UNKNOWN", tribs[i]));
      end
    end
  endtask

  // Port resets in mid-traffic
  task automatic run_port_reset();
    int tribs[$];
    int others[$];
    real lowest;
    longint drops;
    longint more;
    bring_up(40.0);
    configure(4, 16);
    auto_shuffle = 1'b1;
    for (int t = 0; t < 16; t++) begin
      start_source(t, TRAFFIC_CONTAINED, 0, 0);
      bind_trib(t, t % 8, t / 8);
      auto_tribs.push_back(t);
      tribs.push_back(t);
    end
    auto_mode = 1'b1;
    wait_locked(tribs, 2000.0);
    #300.0;

    // One port held down while the others run at full rate
    for (int p = 0; p < 8; p++) begin
      if (p != 3) others.push_back(p);
    end
    assert_port_reset(3);
    fork
      begin
        #1000.0;
        release_port_reset(3);
      end
      begin
        #50.0;
        measure_rate(others, 800.0, lowest);
      end
      begin
        #100.0;
        check_trib_stat(3);
        check_trib_cnt(11);
        read_drop(3, drops);
      end
    join
    if (lowest < 0.99) check_fail($sformatf("other ports fell to %0.3f of full rate while port 3 was in reset", lowest));
    read_drop(3, more);
    drops += more;
    wait_recovered(3, 1000.0);
    read_drop(3, more);
    drops += more;
    close_port_reset(3, drops);
    $display("port 3 held in reset for 1000 ns: DROP %0d", drops);

    // Short resets at random ports and phases, one in each slot of an entry
    for (int k = 0; k < 20; k++) begin
      int p;
      realtime deadline;
      p = rng.below(8);
      deadline = $realtime + 200.0;
      while (reference().checkers[p].slot != k % 8 && $realtime < deadline) @(posedge port_clk[p]);
      #(0.01 * rng.below(128));
      pulse_port_reset(p, RESET_LENGTH);
      read_drop(p, drops);
      wait_recovered(p, 1000.0);
      read_drop(p, more);
      drops += more;
      close_port_reset(p, drops);
    end

    // port_up rise time: with the other traffic stopped, the port's two tributaries offer a
    // word in every cycle from the release on, and none before the rise may reach the lanes
    stop_traffic();
    wait_room(2000.0);
    for (int p = 0; p < 8; p++) begin
      assert_port_reset(p);
      #(RESET_LENGTH);
      release_port_reset(p);
      for (int k = 0; k < 40; k++) offer_queue.push_back(k % 2 == 0 ? p : p + 8);
      wait_recovered(p, 1000.0);
      wait_offers_done(2000.0);
      read_drop(p, drops);
      close_port_reset(p, drops);
      if (reference().checkers[p].first_after_release > PORT_UP_EDGES + 3) begin
        check_fail($sformatf("port %0d took its first block %0.1f cycles after its reset release",
                             p, reference().checkers[p].first_after_release));
      end
      $display("port %0d: first block after the reset accepted %0.1f core cycles after the release, DROP %0d",
               p, reference().checkers[p].first_after_release, drops);
    end
    auto_mode = 1'b1;

    // Credits intact: every port back at full rate
    #400.0;
    measure_rate('{0, 1, 2, 3, 4, 5, 6, 7}, 500.0, lowest);
    if (lowest < 0.99) check_fail($sformatf("a port ran at %0.3f of full rate after the resets", lowest));
    stop_traffic();
    wait_drained(2000.0);
    for (int p = 0; p < 8; p++) begin
      read_drop(p, drops);
      if (drops != 0) check_fail($sformatf("DROP[%0d] counted %0d with the port up", p, drops));
    end

    // Order state after a port reset. Tributary 22 stops inside a frame at port 6, local 2,
    // and its first block after the reset begins with an idle block where a data block was.
    // That block is legal only from the UNKNOWN state that the reset leaves. The source makes
    // a block one word before the aligner completes it, so the fault is in place once the
    // last word ahead of the reset has been offered.
    start_source(22, TRAFFIC_FRAMES, 0, 0);
    bind_trib(22, 6, 2);
    auto_tribs = '{22};
    auto_mode = 1'b1;
    wait_locked('{22}, 1000.0);
    stop_traffic();
    sources[22].faults.push_back(FAULT_C_CARRIED);
    for (int k = 0; k < 64 && sources[22].faults.size() != 0; k++) begin
      offer_words(22, 1);
      wait_offers_done(1000.0);
    end
    wait_drained(2000.0);
    if (reference().ports[6].state[2] != ORDER_INSIDE) check_fail("tributary 22 was not inside a frame at port 6 before the reset");
    pulse_port_reset(6, RESET_LENGTH);
    repeat (2 * PORT_UP_EDGES) @(posedge core_clk);
    offer_words(22, 2);
    wait_recovered(6, 1000.0);
    wait_offers_done(1000.0);
    wait_drained(2000.0);
    read_drop(6, drops);
    close_port_reset(6, drops);
    final_counters('{0, 5, 11, 22});
  endtask

  // Core reset in mid-traffic, at several points of a transfer
  task automatic restart_traffic(input int tribs[$]);
    configure(4, 16);
    auto_tribs.delete();
    foreach (tribs[i]) begin
      start_source(tribs[i], TRAFFIC_CONTAINED, 0, 0);
      bind_trib(tribs[i], tribs[i] % 8, tribs[i] / 8);
      auto_tribs.push_back(tribs[i]);
    end
    auto_shuffle = 1'b1;
    auto_mode = 1'b1;
    wait_locked(tribs, 2000.0);
  endtask

  task automatic check_defaults(input int tribs[$], input bit every_entry);
    bit [31:0] data;
    bit error;
    expect_read(ADDR_LOCK_CFG, LOCK_CFG_DEFAULT, '1);
    if (every_entry) begin
      for (int t = 0; t < 64; t++) expect_read(addr_bind(t), 32'd0, '1);
    end else begin
      expect_read(addr_bind(20), 32'd0, '1);
      foreach (tribs[i]) expect_read(addr_bind(tribs[i]), 32'd0, '1);
    end
    for (int p = 0; p < 8; p++) begin
      expect_read(addr_type_err(p), 32'd0, '1);
      expect_read(addr_drop(p), 32'd0, '1);
    end
    foreach (tribs[i]) check_trib_stat(tribs[i]);
  endtask

  task automatic run_core_reset();
    int tribs[$];
    bit [31:0] data;
    bit error;
    bit aborted;
    int cycles;
    bring_up(40.0);
    for (int t = 0; t < 8; t++) tribs.push_back(t);
    restart_traffic(tribs);
    #200.0;
    for (int round = 0; round < 6; round++) begin
      bit [31:0] lock_before;
      for (int k = 0; k <= round; k++) check_id($sformatf("before core reset %0d", round));
      lock_before = reference().lock_cfg();
      if (round == 0) begin
        // Every binding entry set, with no traffic on the new ones, so that the reset must clear each
        for (int t = 0; t < 64; t++) begin
          if (!reference().bind_enable[t]) bind_trib(t, 7 - t % 8, t / 8);
        end

        // A write issued during the reset must fail
        assert_core_reset();
        #8.0;
        ahb_transfer(1'b1, addr_bind(20), 32'h0000_0311, 3'b010, data, error, aborted, cycles);
        if (!error) check_fail("write during core reset did not end with ERROR");
      end else begin
        // Reset round - 1 hclk cycles into an access, in the middle of a FIFO entry
        while (reference().checkers[round].slot != round && $realtime < watchdog_limit - 3000.0) @(posedge port_clk[round]);
        fork
          ahb_transfer(round % 2 == 1, (round % 2 == 1) ? addr_bind(20) : ADDR_LOCK_CFG, 32'h0000_0311, 3'b010,
                       data, error, aborted, cycles);
          begin
            repeat (round) @(posedge hclk);
            #0.1;
            assert_core_reset();
          end
        join
        if (aborted) check_fail($sformatf("access in flight at a core reset %0d cycles in never ended", round - 1));

        // A read that ends with OKAY was served before the reset, so it carries the register's value
        if (round % 2 == 0 && !error && !aborted && data != lock_before && data != LOCK_CFG_DEFAULT) begin
          check_fail($sformatf("LOCK_CFG read in flight at a core reset %0d cycles in ended with OKAY and %h", round - 1, data));
        end
      end
      #(core_reset_time + RESET_LENGTH - $realtime);
      release_core_reset();
      wait_init(1'b1);
      check_defaults(tribs, round == 0);
      restart_traffic(tribs);
      #150.0;
    end
    stop_traffic();
    wait_drained(2000.0);
    final_counters(tribs);
  endtask

  // hclk reset in mid-traffic, in each cycle of an access
  task automatic run_hclk_reset();
    bring_up(40.0);
    hclk_reset_cases();
  endtask

  task automatic hclk_reset_cases();
    int tribs[$];
    bit [31:0] data;
    bit error;
    bit aborted;
    int cycles;
    bit [31:0] lock_before;
    for (int t = 0; t < 8; t++) tribs.push_back(t);
    restart_traffic(tribs);
    #100.0;
    for (int offset = 0; offset < 8; offset++) begin
      bit [31:0] written;
      bit [11:0] address;
      for (int k = 0; k < offset % 2 + 1; k++) expect_read(ADDR_STATUS, 32'h0000_FF01, '1);
      address = (offset % 2 == 0) ? ADDR_LOCK_CFG : addr_bind(40 + offset);
      written = (offset % 2 == 0) ? {19'd0, 5'(10 + offset), 1'b0, 7'(4)} : {21'd0, 3'(offset % 8), 1'b0, 3'(offset % 8), 3'd0, 1'b0};
      lock_before = reference().lock_cfg();
      fork
        begin
          ahb_transfer(1'b1, address, written, 3'b010, data, error, aborted, cycles);
        end
        begin
          repeat (offset + 1) @(posedge hclk);
          #0.1;
          hrst_n = 1'b0;
          #(RESET_LENGTH);
          hrst_n = 1'b1;
        end
      join

      // First cycle after the reset
      ahb_transfer(1'b0, ADDR_ID, '0, 3'b010, data, error, aborted, cycles);
      if (error || aborted || data != ID_EXPECTED) begin
        check_fail($sformatf("ID read in the first cycle after an hclk reset %0d cycles into an access gave %s, ERROR %0d, after %0d cycles, expected %s",
                             offset, id_text(data), error, cycles, id_text(ID_EXPECTED)));
      end

      // The write in flight took effect in full or not at all
      reg_read(address, data, error);
      if (error) begin
        check_fail($sformatf("read of %h after hclk reset ended with ERROR", address));
      end else if (address == ADDR_LOCK_CFG) begin
        if (data != lock_before && data != written) check_fail($sformatf("LOCK_CFG after hclk reset is %h", data));
        for (int h = 0; h < HYPOTHESES; h++) models[h].write_register(address, data, words_accepted);
      end else begin
        if (data != 32'd0 && data != written) check_fail($sformatf("BIND after hclk reset is %h", data));
      end
      foreach (tribs[i]) expect_read(addr_bind(tribs[i]), reference().bind_value(tribs[i]), '1);
    end
    #200.0;
    stop_traffic();
    wait_drained(2000.0);
    final_counters(tribs);
  endtask

  // All resets together at the minimum length
  task automatic run_reset_all();
    int tribs[$];
    bit [31:0] data;
    bit error;
    bit aborted;
    int cycles;
    bring_up(RESET_LENGTH);
    for (int t = 0; t < 8; t++) tribs.push_back(t * 9 % 64);
    restart_traffic(tribs);
    #150.0;
    for (int order = 0; order < 3; order++) begin
      fork
        begin
          ahb_transfer(1'b0, ADDR_STATUS, '0, 3'b010, data, error, aborted, cycles);
        end
        begin
          @(posedge hclk);
          #0.2;
          hrst_n = 1'b0;
          for (int p = 0; p < 8; p++) assert_port_reset(p);
          assert_core_reset();
        end
      join
      #(RESET_LENGTH);
      case (order)
        0: begin
          hrst_n = 1'b1;
          for (int p = 0; p < 8; p++) release_port_reset(p);
          release_core_reset();
        end
        1: begin
          for (int p = 0; p < 8; p++) release_port_reset(p);
          #6.0;
          hrst_n = 1'b1;
          #6.0;
          release_core_reset();
        end
        default: begin
          release_core_reset();
          #6.0;
          hrst_n = 1'b1;
          #10.0;
          for (int p = 0; p < 8; p++) release_port_reset(p);
        end
      endcase
      wait_init(1'b1);
      check_defaults(tribs, 1'b0);
      expect_read(ADDR_STATUS, 32'h0000_FF01, '1);
      for (int p = 0; p < 8; p++) close_port_reset(p, 0);
      restart_traffic(tribs);
      #150.0;
    end
    stop_traffic();
    wait_drained(2000.0);
    final_counters(tribs);

    // Port resets in scan capture (test_mode high, scan_en low), where each pin reaches the
    // flops of both partition domains on the first edge
    test_mode = 1'b1;
    for (int p = 0; p < 8; p++) test_mode_port_reset(p);
    #20.0;
    test_mode = 1'b0;
    for (int p = 0; p < 8; p++) close_port_reset(p, 0);
    auto_mode = 1'b1;
    #150.0;
    stop_traffic();
    wait_drained(2000.0);
    final_counters(tribs);
  endtask

  // The pin moves just after a falling edge so that it never meets a rising one. Without
  // test_mode the lanes would still run on the second edge into the reset, and stay idle
  // until the fifth edge after it.
  task automatic test_mode_port_reset(input int p);
    @(negedge port_clk[p]);
    #0.1;
    assert_port_reset(p);
    repeat (2) @(posedge port_clk[p]);
    #0.2;
    for (int l = 0; l < 4; l++) begin
      if (lane_clk[p][l] !== 1'b1 || lane_data[p][l] !== '0) begin
        check_fail($sformatf("port %0d lane %0d still ran on the second port_clk edge of a reset in test_mode", p, l));
      end
    end
    #(RESET_LENGTH);
    @(negedge port_clk[p]);
    #0.1;
    release_port_reset(p);
    repeat (2) @(posedge port_clk[p]);
    #0.2;
    for (int l = 0; l < 4; l++) begin
      if (lane_clk[p][l] !== 1'b0) begin
        check_fail($sformatf("port %0d lane %0d clock was not running on the second port_clk edge after a reset in test_mode", p, l));
      end
    end
  endtask

  // Counter reads against traffic and backpressure
  task automatic run_ahb_traffic();
    int tribs[$];
    longint start_cycle;
    longint start_words;
    longint start_low;
    longint reads;
    bit [31:0] data;
    bit error;
    bring_up(40.0);

    // Register map errors and read-only writes
    expect_error(1'b0, 12'h010, 3'b010);
    expect_error(1'b0, 12'h240, 3'b010);
    expect_error(1'b0, 12'h600, 3'b010);
    expect_error(1'b1, 12'hFFC, 3'b010);
    expect_error(1'b0, ADDR_ID + 12'd2, 3'b010);
    expect_error(1'b0, ADDR_ID, 3'b001);
    expect_error(1'b1, ADDR_LOCK_CFG, 3'b000);
    reg_write(ADDR_ID, 32'hFFFF_FFFF);
    check_id("after a write to it");
    expect_read(ADDR_LOCK_CFG, LOCK_CFG_DEFAULT, '1);

    configure(4, 16);
    for (int t = 0; t < 16; t++) begin
      start_source(t, TRAFFIC_FRAMES, 0, 0);
      bind_trib(t, t % 8, t / 8);
      tribs.push_back(t);
    end
    for (int t = 48; t < 64; t++) start_source(t, TRAFFIC_FRAMES, 0, 0);

    // Port 0 oversubscribed with in_valid held high
    auto_tribs = '{0, 8};
    auto_mode = 1'b1;
    #300.0;
    for (int k = 0; k < 6; k++) begin
      if (k % 2 == 0) check_trib_stat(k % 4 == 0 ? 0 : 8);
      else check_trib_cnt(k % 4 == 1 ? 0 : 8);
      check_type_err(0, 1'b0);
    end
    $display("slot reads with port 0 oversubscribed: longest %0.1f ns", slot_latency_max);
    if (slot_latency_max > 1024.0 * core_period + 100.0) check_fail($sformatf("a slot read took %0.1f ns under backpressure", slot_latency_max));
    stop_traffic();
    wait_drained(3000.0);

    // One word every cycle with no credit wait: slots must force their way in
    auto_tribs.delete();
    for (int i = 0; i < 64; i++) auto_tribs.push_back(i % 4 == 0 ? (i / 4) : 48 + (i % 16));
    auto_shuffle = 1'b0;
    pace_credits = 1'b1;
    auto_mode = 1'b1;
    #200.0;
    start_cycle = core_cycle;
    start_words = words_accepted;
    start_low = ready_low_cycles;
    slot_latency_max = 0;
    reads = slot_reads;
    check_trib_stat(1);
    expect_read(ADDR_LOCK_CFG, reference().lock_cfg(), '1);
    check_trib_cnt(2);
    expect_read(ADDR_STATUS, 32'h0000_FF01, '1);
    reads = slot_reads - reads;
    $display("%0d words in %0d cycles with %0d slot reads; in_ready low %0d cycles; longest slot read %0.1f ns",
             words_accepted - start_words, core_cycle - start_cycle, reads, ready_low_cycles - start_low, slot_latency_max);
    if (slot_latency_max > 1024.0 * core_period + 100.0) check_fail($sformatf("a slot read took %0.1f ns", slot_latency_max));
    if (real'(words_accepted - start_words) < 0.99 * real'(core_cycle - start_cycle)) check_fail("ingress fell below one word per cycle with slots waiting");
    stop_traffic();
    wait_drained(2000.0);
    final_counters(tribs);
  endtask

  // One credit stall, then 200 cycles of sustained input
  task automatic run_credit_stall();
    int tribs[$];
    int measured;
    longint falls;
    longint first_cycle;
    longint first_words;
    longint start_low;
    bring_up(40.0);
    configure(4, 16);
    for (int t = 0; t < 8; t++) begin
      start_source(t, TRAFFIC_FRAMES, 0, 0);
      bind_trib(t, t, 0);
      tribs.push_back(t);
    end
    start_source(8, TRAFFIC_FRAMES, 0, 0);
    bind_trib(8, 0, 1);
    tribs.push_back(8);
    for (int t = 32; t < 64; t++) start_source(t, TRAFFIC_FRAMES, 0, 0);

    // Lock and baseline with every port's credits kept free, so that the stall below is the only one
    auto_tribs = tribs;
    pace_credits = 1'b1;
    watch_credit_waits = 1'b1;
    auto_mode = 1'b1;
    wait_locked(tribs, 2000.0);
    stop_traffic();
    wait_drained(1000.0);

    // Baseline latency with every port idle when its block arrives
    latency_phase = 1;
    latency_phase_start = $realtime;
    for (int k = 0; k < 40; k++) begin
      offer_queue.push_back(k % 8);
      offer_idle(12);
    end
    wait_offers_done(2000.0);
    wait_drained(1000.0);

    // Stall: one word waits for a port 0 credit while words for other ports fill the skid buffer
    pace_credits = 1'b0;
    watch_credit_waits = 1'b0;
    latency_phase = 2;
    falls = ready_falls;
    for (int k = 0; k <= FIFO_DEPTH; k++) offer_queue.push_back(k % 2 == 0 ? 0 : 8);
    for (int k = 0; k < 240; k++) begin
      if (k % 12 < 7) offer_queue.push_back(1 + k % 12);
      else offer_queue.push_back(32 + k % 32);
    end
    while (ready_falls == falls && offer_queue.size() > 200) @(posedge core_clk);
    if (ready_falls == falls) check_fail("the burst to port 0 never waited for a credit");
    while (in_ready !== 1'b1) @(posedge core_clk);

    // Sustained input after the stall: every word goes straight in
    @(posedge core_clk);
    latency_phase = 3;
    latency_phase_start = $realtime;
    start_low = ready_low_cycles;
    first_cycle = core_cycle;
    first_words = words_accepted;
    partition_from_cycle = core_cycle + 1;
    for (int h = 0; h < HYPOTHESES; h++) begin
      partition_sent_after[h] = 0;
      partition_timed_after[h] = 0;
    end
    wait_offers_done(2000.0);
    $display("after the stall: %0d words in %0d cycles, in_ready low %0d cycles",
             words_accepted - first_words, core_cycle - first_cycle, ready_low_cycles - start_low);
    if (ready_low_cycles != start_low) check_fail($sformatf("in_ready fell for %0d cycles during sustained input after the stall", ready_low_cycles - start_low));
    if (words_accepted - first_words < 200) check_fail("fewer than 200 words of sustained input followed the stall");
    if (words_accepted - first_words != core_cycle - first_cycle) check_fail("in_valid was not held high after the stall");
    if (ready_falls - falls != 1) check_fail($sformatf("the burst gave %0d credit stalls instead of one", ready_falls - falls));
    wait_drained(2000.0);

    // Every block completed after the stall is timed at its partition, and the stall itself is excluded
    measured = reference_index();
    $display("after the stall: %0d of %0d blocks timed at the partition pins, %0d blocks of the run waited for a credit",
             partition_timed_after[measured], partition_sent_after[measured], partition_waited[measured]);
    if (partition_probed) begin
      if (partition_sent_after[measured] == 0 || partition_timed_after[measured] != partition_sent_after[measured]) begin
        check_fail("not every block completed after the stall was timed at its partition");
      end
      if (partition_waited[measured] == 0) check_fail("no block was counted as waiting for a credit");
    end
    $display("idle-port latency ingress to lane: before the stall %0.3f..%0.3f ns (%0d blocks), after it %0.3f..%0.3f ns (%0d blocks)",
             phase_latency_min[1], phase_latency_max[1], phase_latency_count[1],
             phase_latency_min[3], phase_latency_max[3], phase_latency_count[3]);
    if (phase_latency_count[3] < 20) check_fail("too few blocks found their port idle after the stall");
    if (phase_latency_max[3] > phase_latency_max[1] + 0.3) check_fail("blocks after the stall took longer than before it");
    final_counters(tribs);
  endtask

  // Idle-only clients starting inside the zero bits of idle rows
  task automatic run_idle_lock();
    bring_up(40.0);
    idle_lock_cases();
  endtask

  task automatic idle_lock_cases();
    int starts[4] = '{20, 200, 420, 500};
    int tribs[$];
    configure(4, 4);
    pace_credits = 1'b1;
    watch_credit_waits = 1'b1;
    for (int i = 0; i < 4; i++) begin
      int t;
      t = 3 + 17 * i;
      start_source(t, TRAFFIC_IDLE, 0, starts[i]);
      bind_trib(t, 2 * i, i);
      tribs.push_back(t);
      auto_tribs.push_back(t);
    end
    auto_mode = 1'b1;
    while (!all_locked(tribs) && $realtime < watchdog_limit - 2000.0) begin
      #10.0;
      foreach (tribs[i]) begin
        if (all_locked('{tribs[i]}) && word_budget[tribs[i]] < 0) word_budget[tribs[i]] = 8;
      end
    end
    stop_traffic();
    watch_credit_waits = 1'b0;
    wait_locked(tribs, 10.0);
    wait_drained(2000.0);
    final_counters(tribs);
    foreach (tribs[i]) begin
      $display("idle tributary %0d: started at bit %0d of a block, %0d words, %0d slips, %0d stale blocks",
               tribs[i], starts[i], reference().tribs[tribs[i]].words, reference().tribs[tribs[i]].slips,
               reference().tribs[tribs[i]].stale_blocks);
    end
  endtask

  // Upstream slip on a lightly loaded link
  localparam int SLIP_BLOCK = 400;
  longint wrong_at_relock [64];

  // Blocks from the slip to the unlock. The Specification (Block lock, Loss of lock) gives 256 + 64
  // for an idle-only client: at a wrong offset its all-data run fails from the 256th block on, and
  // from there it unlocks within one window. A light client at a wrong offset also has blocks with
  // F = 1, which mostly fail, so we hold it to the same bound.
  localparam int UNLOCK_BOUND = 256 + 64;

  function automatic bit all_unlocked_after_slip(int tribs[$]);
    foreach (tribs[i]) begin
      if (reference().tribs[tribs[i]].unlock_after_slip < 0) return 1'b0;
    end
    return 1'b1;
  endfunction

  // Light clients locked on their true boundary, each with 1 to most_bits bits inserted before
  // block slip_block of its stream
  task automatic slip_and_relock(input int tribs[$], input int slip_block, input int most_bits, input realtime timeout);
    realtime deadline;
    auto_tribs.delete();
    foreach (tribs[i]) begin
      int t;
      t = tribs[i];
      start_source(t, TRAFFIC_LIGHT, 0, 0);
      sources[t].insert_at_block = slip_block;
      sources[t].insert_count = 1 + rng.below(most_bits);
      bind_trib(t, t % 8, t / 8);
      auto_tribs.push_back(t);
    end
    auto_mode = 1'b1;
    wait_locked(tribs, timeout);
    foreach (tribs[i]) check_trib_stat(tribs[i]);

    deadline = $realtime + timeout;
    while (!all_unlocked_after_slip(tribs) && $realtime < deadline) #10.0;
    foreach (tribs[i]) begin
      int t;
      longint blocks;
      t = tribs[i];
      blocks = reference().tribs[t].unlock_after_slip;
      if (blocks < 0) begin
        check_fail($sformatf("tributary %0d still locked %0d blocks after %0d bits were inserted: %s",
                             t, reference().tribs[t].blocks_after_slip, sources[t].insert_count, reference().describe(t)));
      end else if (blocks > UNLOCK_BOUND) begin
        check_fail($sformatf("tributary %0d unlocked %0d blocks after %0d bits were inserted, over the bound of %0d",
                             t, blocks, sources[t].insert_count, UNLOCK_BOUND));
      end
      check_trib_stat(t);
      check_trib_cnt(t);
    end

    // A tributary that has found its new boundary sends 40 more words and stops. The search
    // takes about ten blocks for each bit inserted, and a locked port drains one block in eleven
    // core cycles, so its blocks would hold in_ready low and slow the others' search threefold.
    deadline = $realtime + timeout;
    while (!all_locked(tribs) && $realtime < deadline) begin
      #10.0;
      foreach (tribs[i]) begin
        if (all_locked('{tribs[i]}) && word_budget[tribs[i]] < 0) begin
          wrong_at_relock[tribs[i]] = reference().tribs[tribs[i]].wrong_dispatches;
          word_budget[tribs[i]] = 40;
        end
      end
    end
    wait_locked(tribs, 10.0);
    foreach (tribs[i]) begin
      trib_context current;
      current = reference().tribs[tribs[i]];
      $display("tributary %0d: %0d bits inserted before block %0d, unlocked at block %0d of the slip (bound %0d), locked again at block %0d after %0d slips",
               tribs[i], sources[tribs[i]].insert_count, slip_block, current.unlock_after_slip, UNLOCK_BOUND,
               current.relock_after_slip, current.slips);
      $display("  charges: %0d failures, %0d charged more than one block, %0d with the failure count saturated, %0d charged 31 for 32 to 63 unconfirmed blocks, %0d charged 31 and %0d charged 1 after 64 or more with and without a cluster; %0d confirmations",
               current.charged_fails, current.heavy_charges, current.saturated_charges, current.capped_charges, current.held_charges,
               current.long_gaps, current.confirms);
    end
  endtask

  task automatic check_relocked(input int tribs[$]);
    foreach (tribs[i]) begin
      trib_context current;
      current = reference().tribs[tribs[i]];
      if (!current.lock || !current.aligned()) check_fail($sformatf("tributary %0d left its true boundary: %s", tribs[i], reference().describe(tribs[i])));
      if (current.wrong_dispatches != wrong_at_relock[tribs[i]]) begin
        check_fail($sformatf("tributary %0d dispatched %0d blocks from a wrong boundary after it locked on the true one",
                             tribs[i], current.wrong_dispatches - wrong_at_relock[tribs[i]]));
      end
      if (current.false_locks != 0) begin
        $display("tributary %0d locked %0d times on a wrong boundary during the search and sent %0d blocks from it, as the model does",
                 tribs[i], current.false_locks, current.wrong_dispatches - current.wrong_at_unlock);
      end
    end
  endtask

  task automatic restart_core();
    auto_tribs.delete();
    assert_core_reset();
    #(RESET_LENGTH);
    release_core_reset();
    wait_init(1'b1);
    expect_read(ADDR_LOCK_CFG, LOCK_CFG_DEFAULT, '1);
  endtask

  // Bit errors on the true boundary of light clients, at chosen blocks of each window. The block
  // after a chain failure starts in order state UNKNOWN and confirms nothing, and the next block
  // with F = 1 confirms. A failure every fourth block is therefore charged one block, and
  // UNLOCK_COUNT - 1 of them in each window keep the lock. A failure every second block is charged
  // two after the first, so the tributary unlocks at failure UNLOCK_COUNT / 2 + 1 of a fresh window.
  localparam int SPARSE_WINDOWS = 3;

  task automatic boundary_errors(input int tribs[$]);
    int unlock;
    int dense;
    longint last_fault [64];
    realtime deadline;
    auto_tribs.delete();
    foreach (tribs[i]) begin
      start_source(tribs[i], TRAFFIC_LIGHT, 0, 0);
      bind_trib(tribs[i], tribs[i] % 8, tribs[i] / 8);
      auto_tribs.push_back(tribs[i]);
    end
    auto_mode = 1'b1;
    wait_locked(tribs, 3000.0);
    unlock = reference().effective_unlock_count();
    dense = unlock / 2 + 1;
    if (unlock > 16) check_fail("boundary errors need UNLOCK_COUNT 16 or less to fit a window");

    // Source block s is block s + 1 of the tributary, since its stream started on the boundary
    // and never slipped. Window k after the lock holds blocks locked_at + 64k + 1 to + 64.
    foreach (tribs[i]) begin
      int t;
      longint first;
      t = tribs[i];
      if (reference().tribs[t].slips != 0) check_fail($sformatf("tributary %0d slipped before its boundary errors", t));
      first = reference().tribs[t].locked_at;
      while (first <= sources[t].blocks_made + 2) first += 64;
      for (int w = 0; w < SPARSE_WINDOWS; w++) begin
        for (int k = 0; k < unlock - 1; k++) sources[t].planned[first + 64 * w + 1 + 4 * k] = FAULT_ALL_CONTROL;
      end
      for (int k = 0; k < dense; k++) sources[t].planned[first + 64 * SPARSE_WINDOWS + 1 + 2 * k] = FAULT_ALL_CONTROL;
      last_fault[t] = first + 64 * SPARSE_WINDOWS + 1 + 2 * (dense - 1);
    end

    // Sparse failures keep the lock
    deadline = $realtime + 20000.0;
    foreach (tribs[i]) begin
      while (reference().tribs[tribs[i]].blocks < last_fault[tribs[i]] - 2 * dense && $realtime < deadline) #10.0;
      if (reference().tribs[tribs[i]].losses != 0) begin
        check_fail($sformatf("tributary %0d unlocked under %0d failures a window: %s", tribs[i], unlock - 1, reference().describe(tribs[i])));
      end
      check_trib_stat(tribs[i]);
    end

    // Dense failures unlock at the last of them
    foreach (tribs[i]) begin
      trib_context current;
      current = reference().tribs[tribs[i]];
      while (current.blocks < last_fault[tribs[i]] + 2 && $realtime < deadline) #10.0;
      if (current.losses != 1 || current.lost_at != last_fault[tribs[i]] + 1) begin
        check_fail($sformatf("tributary %0d lost lock %0d times, the last at block %0d, expected once at block %0d",
                             tribs[i], current.losses, current.lost_at, last_fault[tribs[i]] + 1));
      end
      $display("tributary %0d: %0d failures on its true boundary, %0d charged more than one block, %0d confirmations; unlocked at failure %0d of a window",
               tribs[i], current.charged_fails, current.heavy_charges, current.confirms, dense);
      check_trib_cnt(tribs[i]);
    end
    wait_locked(tribs, 3000.0);
  endtask

  // Two failures inside one long frame, with no block with F = 1 between them. The first is an
  // order error that leaves the order state INSIDE, the second a chain fault three blocks later.
  // With UNLOCK_COUNT 4 the first is charged one block and the second three, and the tributary
  // unlocks at the second, although the two all-data blocks between them pass.
  task automatic long_frame_errors(input int t);
    trib_context current;
    longint first;
    realtime deadline;
    configure(64, 4);
    start_source(t, TRAFFIC_FRAMES, 0, 0);
    bind_trib(t, t % 8, t / 8);
    auto_tribs = '{t};
    auto_mode = 1'b1;
    wait_locked('{t}, 3000.0);
    current = reference().tribs[t];

    // Both failures inside one window
    first = current.locked_at;
    while (first <= sources[t].blocks_made + 2) first += 64;
    sources[t].restart_from = first + 1;
    sources[t].restart_until = first + 40;
    deadline = $realtime + 5000.0;
    while ((sources[t].restart_at < 0 || current.blocks < sources[t].restart_at + 6) && $realtime < deadline) #10.0;
    if (sources[t].restart_at < 0) begin
      check_fail($sformatf("tributary %0d never entered a block inside a frame", t));
    end else if (current.losses != 1 || current.lost_at != sources[t].restart_at + 4 || current.inside_data_passes != 2) begin
      check_fail($sformatf("tributary %0d: %0d lock losses, the last at block %0d, %0d all-data blocks passed inside the frame; expected one loss at block %0d after two",
                           t, current.losses, current.lost_at, current.inside_data_passes, sources[t].restart_at + 4));
    end
    check_trib_cnt(t);
    wait_locked('{t}, 3000.0);
  endtask

  // Lock block of a light client that starts on its boundary, from a copy of its stream
  function automatic longint trial_lock_block(longint unsigned seed);
    tcd_ref_model trial;
    client_source stream;
    int gap;
    gap = reference().slip_gap;
    trial = new("trial", gap);
    trial.lock_count = reference().lock_count;
    trial.unlock_count = reference().unlock_count;
    stream = new(seed, TRAFFIC_LIGHT, 0, 0);
    trial.set_true_offset(0, stream.true_offset);
    for (longint cycle = 0; cycle < 200 && !trial.tribs[0].lock; cycle++) trial.accept_word(cycle, cycle, 0, 0, stream.next_word());
    return trial.tribs[0].locked_at;
  endfunction

  // Every tributary's unconfirmed count, with UNLOCK_COUNT 3. Two failures four blocks apart in
  // the first window after the lock are charged one block each and keep the lock. Two failures
  // two blocks apart in the next window are charged one and two, and unlock at the second.
  task automatic every_entry_errors();
    int tribs[$];
    longint locked_at [64];
    realtime deadline;
    configure(3, 3);
    auto_tribs.delete();
    for (int t = 0; t < 64; t++) begin
      longint unsigned seed;
      longint first;
      seed = rng.next64() ^ longint'(t);
      first = trial_lock_block(seed);
      locked_at[t] = first;
      start_seeded_source(t, TRAFFIC_LIGHT, 0, 0, seed);

      // Source block s is block s + 1 of the tributary, as in boundary_errors
      sources[t].planned[first + 1] = FAULT_ALL_CONTROL;
      sources[t].planned[first + 5] = FAULT_ALL_CONTROL;
      sources[t].planned[first + 65] = FAULT_ALL_CONTROL;
      sources[t].planned[first + 67] = FAULT_ALL_CONTROL;
      word_budget[t] = int'(first) + 80;
      bind_trib(t, t % 8, t / 8);
      auto_tribs.push_back(t);
      tribs.push_back(t);
    end
    auto_mode = 1'b1;
    deadline = $realtime + 20000.0;
    foreach (tribs[i]) begin
      while (word_budget[tribs[i]] != 0 && $realtime < deadline) #20.0;
    end
    stop_traffic();
    foreach (tribs[i]) begin
      trib_context current;
      current = reference().tribs[tribs[i]];
      if (current.slips != 0 || current.losses != 1 || current.lost_at != locked_at[tribs[i]] + 68) begin
        check_fail($sformatf("tributary %0d: %0d slips, %0d lock losses, the last at block %0d, expected one at block %0d after the lock at %0d",
                             tribs[i], current.slips, current.losses, current.lost_at, locked_at[tribs[i]] + 68, locked_at[tribs[i]]));
      end
    end
  endtask

  // Isolated bit errors on the true boundary of clients with long frames. From source block
  // ISOLATED_FROM on, the flag bit of an all-data block reads 1 every 90 to 110 blocks. A block
  // with F = 1 comes only every 125 to 150 blocks, so the next error often comes before the
  // boundary is confirmed. It comes 64 or more blocks after the last failure, though, and no two
  // failures come 2 to 63 blocks apart to form a cluster, so it is charged 1. No window holds two
  // failures, and the tributaries must keep their lock at any UNLOCK_COUNT.
  localparam int ISOLATED_FROM = 700;
  localparam int ISOLATED_BLOCKS = 2200;

  // Errored blocks up to a block of the tributary; source block s is block s + 1, as in
  // boundary_errors
  function automatic longint errored_blocks(int t, longint last_block, output string first_three);
    longint count;
    count = 0;
    first_three = "";
    foreach (sources[t].flag_error_blocks[k]) begin
      if (sources[t].flag_error_blocks[k] + 1 <= last_block) begin
        count++;
        if (count <= 3) first_three = {first_three, $sformatf(" %0d", sources[t].flag_error_blocks[k] + 1)};
      end
    end
    return count;
  endfunction

  task automatic isolated_errors(input int unlock_count);
    int tribs[$];
    bit running;
    realtime deadline;
    realtime next_read;
    restart_core();
    configure(64, unlock_count);
    pace_credits = 1'b0;
    tribs = '{5, 14, 23, 32};
    foreach (tribs[i]) begin
      int t;
      t = tribs[i];
      start_source(t, TRAFFIC_LONG, 0, 0);
      sources[t].flag_error_at = ISOLATED_FROM;
      word_budget[t] = ISOLATED_FROM + ISOLATED_BLOCKS + 24;
      bind_trib(t, t % 8, t / 8);
      auto_tribs.push_back(t);
    end
    auto_mode = 1'b1;
    wait_locked(tribs, 3000.0);

    // Words on every core cycle until each budget is spent, with the lock state read every 2 us
    deadline = $realtime + 40000.0;
    next_read = $realtime + 2000.0;
    do begin
      #100.0;
      running = 1'b0;
      foreach (tribs[i]) begin
        if (word_budget[tribs[i]] != 0) running = 1'b1;
      end
      if ($realtime >= next_read) begin
        foreach (tribs[i]) begin
          string first_errors;
          longint blocks;
          longint errored;
          check_trib_stat(tribs[i]);
          blocks = reference().tribs[tribs[i]].blocks;
          errored = errored_blocks(tribs[i], blocks, first_errors);
          if (!trib_stat_value[0]) begin
            check_fail($sformatf("TRIB_STAT[%0d] read %h, unlocked by block %0d after %0d errored blocks, the first at%s",
                                 tribs[i], trib_stat_value, blocks, errored, first_errors));
          end
        end
        next_read = $realtime + 2000.0;
      end
    end while (running && $realtime < deadline);
    stop_traffic();
    wait_drained(3000.0);

    // Counters and lock against the errored blocks
    for (int p = 0; p < 8; p++) check_type_err(p, 1'b1);
    foreach (tribs[i]) begin
      trib_context current;
      longint errored;
      string first_errors;
      int t;
      t = tribs[i];
      current = reference().tribs[t];
      errored = errored_blocks(t, current.blocks, first_errors);
      check_trib_stat(t);
      check_trib_cnt(t);
      $display("tributary %0d at UNLOCK_COUNT %0d: locked at block %0d, %0d errored blocks (the first at%s), %0d blocks in all, %0d lock losses; %0d failures charged more than one block, %0d charged 1 after 64 or more unconfirmed blocks, %0d confirmations; TRIB_CNT %h",
               t, unlock_count, current.locked_at, errored, first_errors, current.blocks, current.losses,
               current.heavy_charges, current.long_gaps, current.confirms, trib_cnt_value);
      if (current.losses != 0 || current.slips != 0 || !current.lock || !current.aligned()) begin
        check_fail($sformatf("tributary %0d lost its lock at block %0d, the first errored blocks%s: %s",
                             t, current.lost_at, first_errors, reference().describe(t)));
      end
      if (current.locked_at > ISOLATED_FROM || current.blocks < ISOLATED_FROM + ISOLATED_BLOCKS) begin
        check_fail($sformatf("tributary %0d locked at block %0d and ran to block %0d, not from before block %0d to block %0d",
                             t, current.locked_at, current.blocks, ISOLATED_FROM + 1, ISOLATED_FROM + ISOLATED_BLOCKS));
      end
      if (errored < ISOLATED_BLOCKS / 110 || current.errors != errored) begin
        check_fail($sformatf("tributary %0d: %0d errored blocks, %0d block errors counted by the model", t, errored, current.errors));
      end
      if (trib_cnt_value != {8'd0, 24'(errored)}) begin
        check_fail($sformatf("TRIB_CNT[%0d] read %h after %0d errored blocks and no lock loss", t, trib_cnt_value, errored));
      end
      if (current.heavy_charges != 0 || current.long_gaps == 0) begin
        check_fail($sformatf("tributary %0d: %0d failures charged more than one block and %0d charged 1 after 64 or more unconfirmed blocks, expected none and some",
                             t, current.heavy_charges, current.long_gaps));
      end
    end
    auto_tribs.delete();
  endtask

  // Failures placed by block number inside long frames, at UNLOCK_COUNT 16, one case on each
  // of six tributaries. Every errored block is an all-data block with F read as 1, which fails
  // alone and leaves the order state UNKNOWN. The first failure of a case starts a window after
  // the lock, so that failures up to 63 blocks later fall in the same window.
  localparam int CLUSTER_CASES = 6;
  localparam int CLUSTER_BLOCKS = 1500;
  localparam int CLUSTER_TRIBS [CLUSTER_CASES] = '{1, 10, 19, 28, 37, 46};

  typedef struct {
    longint block;
    bit lock;
    int errors;
    int losses;
  } lock_check_t;

  function automatic string cluster_case_name(int c);
    case (c)
      0: return "failures 2 apart, a third 70 later";
      1: return "failures in a row, a third 70 later";
      2: return "failures 63 apart";
      3: return "failures 64 apart";
      4: return "failures 32 apart";
      default: return "failures 2 apart, a confirming block, two failures 70 apart";
    endcase
  endfunction

  // Lock block and block flags of a long-frame client that starts on its boundary, from two
  // copies of its stream. Flag n - 1 is that of tributary block n.
  function automatic longint trial_long_frames(longint unsigned seed, output bit flags[$]);
    tcd_ref_model trial;
    client_source stream;
    int gap;
    gap = reference().slip_gap;
    trial = new("trial", gap);
    trial.lock_count = reference().lock_count;
    trial.unlock_count = reference().unlock_count;
    stream = new(seed, TRAFFIC_LONG, 0, 0);
    trial.set_true_offset(0, stream.true_offset);
    for (longint cycle = 0; cycle < CLUSTER_BLOCKS && !trial.tribs[0].lock; cycle++) trial.accept_word(cycle, cycle, 0, 0, stream.next_word());
    stream = new(seed, TRAFFIC_LONG, 0, 0);
    flags.delete();
    repeat (CLUSTER_BLOCKS) begin
      bit [512:0] block;
      block = stream.next_block();
      flags.push_back(block[512]);
    end
    return trial.tribs[0].lock ? trial.tribs[0].locked_at : -1;
  endfunction

  function automatic bit all_data(bit flags[$], longint first, longint last);
    if (first < 1 || last > flags.size()) return 1'b0;
    for (longint n = first; n <= last; n++) begin
      if (flags[n - 1]) return 1'b0;
    end
    return 1'b1;
  endfunction

  // First block that starts a window and is followed by span more all-data blocks
  function automatic longint window_start(bit flags[$], longint locked_at, int span);
    for (longint first = locked_at + 1; first + span <= flags.size(); first += 64) begin
      if (all_data(flags, first, first + span)) return first;
    end
    return -1;
  endfunction

  // Errored blocks, the checks with the TRIB_CNT counts since the previous read, and the model's
  // counts of failures charged more than 1, capped at 31, held at 31 by a cluster and charged 1
  // after 64 or more unconfirmed blocks, and of confirmations
  function automatic bit plan_cluster_case(int c, bit flags[$], longint locked_at, output longint fails[$],
                                           output lock_check_t checks[$], output longint charges[5]);
    longint first;
    longint later;
    int seen;
    fails.delete();
    checks.delete();
    if (locked_at < 0) return 1'b0;
    case (c)
      // The second failure sets the cluster flag, and the unconfirmed count stays at 63
      0: begin
        first = window_start(flags, locked_at, 72);
        fails = '{first, first + 2, first + 72};
        checks = '{'{first + 2, 1'b1, 2, 0}, '{first + 71, 1'b1, 0, 0}, '{first + 72, 1'b0, 1, 1}};
        charges = '{2, 0, 1, 0, 0};
      end

      // No cluster, so the count wraps to 0 after 63
      1: begin
        first = window_start(flags, locked_at, 71);
        fails = '{first, first + 1, first + 71};
        checks = '{'{first + 1, 1'b1, 2, 0}, '{first + 71, 1'b1, 1, 0}};
        charges = '{0, 0, 0, 1, 0};
      end

      2: begin
        first = window_start(flags, locked_at, 63);
        fails = '{first, first + 63};
        checks = '{'{first, 1'b1, 1, 0}, '{first + 62, 1'b1, 0, 0}, '{first + 63, 1'b0, 1, 1}};
        charges = '{1, 1, 0, 0, 0};
      end

      3: begin
        first = window_start(flags, locked_at, 64);
        fails = '{first, first + 64};
        checks = '{'{first, 1'b1, 1, 0}, '{first + 64, 1'b1, 1, 0}};
        charges = '{0, 0, 0, 1, 0};
      end

      // 1 + 31 saturates the failure count in one window
      4: begin
        first = window_start(flags, locked_at, 32);
        fails = '{first, first + 32};
        checks = '{'{first, 1'b1, 1, 0}, '{first + 31, 1'b1, 0, 0}, '{first + 32, 1'b0, 1, 1}};
        charges = '{1, 1, 0, 0, 0};
      end

      // After the chain failure the first block with F = 1 starts in UNKNOWN, and the second
      // confirms the boundary and clears the cluster
      default: begin
        first = window_start(flags, locked_at, 2);
        later = first + 2;
        seen = 0;
        while (seen < 2 && later < flags.size()) begin
          later++;
          if (flags[later - 1]) seen++;
        end
        do begin
          later++;
        end while (later + 70 <= flags.size() && !all_data(flags, later, later + 70));
        fails = '{first, first + 2, later, later + 70};
        checks = '{'{first + 2, 1'b1, 2, 0}, '{later, 1'b1, 1, 0}, '{later + 70, 1'b1, 1, 0}};
        charges = '{1, 0, 0, 1, 1};
        if (seen < 2 || !all_data(flags, later, later + 70)) return 1'b0;
      end
    endcase
    return first >= 0;
  endfunction

  task automatic cluster_errors();
    longint planned_lock [CLUSTER_CASES];
    longint planned_fails [CLUSTER_CASES][$];
    lock_check_t checks [CLUSTER_CASES][$];
    longint charges [CLUSTER_CASES][5];
    int next_check [CLUSTER_CASES];
    bit running;
    realtime deadline;
    restart_core();
    configure(64, 16);
    pace_credits = 1'b1;
    for (int c = 0; c < CLUSTER_CASES; c++) begin
      longint unsigned seed;
      bit flags[$];
      int t;
      t = CLUSTER_TRIBS[c];
      seed = rng.next64() ^ longint'(t);
      planned_lock[c] = trial_long_frames(seed, flags);
      next_check[c] = 0;
      if (!plan_cluster_case(c, flags, planned_lock[c], planned_fails[c], checks[c], charges[c])) begin
        check_fail($sformatf("tributary %0d: no room for %s within %0d blocks of the lock at block %0d",
                             t, cluster_case_name(c), CLUSTER_BLOCKS, planned_lock[c]));
        checks[c].delete();
        continue;
      end
      start_seeded_source(t, TRAFFIC_LONG, 0, 0, seed);
      for (int k = 0; k < planned_fails[c].size(); k++) sources[t].planned[planned_fails[c][k] - 1] = FAULT_FLAG_BIT;
      word_budget[t] = 0;
      bind_trib(t, t % 8, t / 8);
      auto_tribs.push_back(t);
    end
    auto_mode = 1'b1;

    // Each tributary stops at the block of its next check until the reads are done
    deadline = $realtime + 30000.0;
    do begin
      #20.0;
      running = 1'b0;
      for (int c = 0; c < CLUSTER_CASES; c++) begin
        lock_check_t check;
        trib_context current;
        int t;
        if (next_check[c] >= checks[c].size()) continue;
        running = 1'b1;
        t = CLUSTER_TRIBS[c];
        if (word_budget[t] != 0 || (offer_valid && offer_trib == t)) continue;
        check = checks[c][next_check[c]];
        current = reference().tribs[t];
        if (current.blocks < check.block) begin
          word_budget[t] = int'(check.block - current.blocks);
          continue;
        end
        if (current.blocks != check.block || current.locked_at != planned_lock[c] || current.lock != check.lock) begin
          check_fail($sformatf("tributary %0d, %s: model at block %0d with lock %0d, expected block %0d with lock %0d and the lock taken at block %0d: %s",
                               t, cluster_case_name(c), current.blocks, current.lock, check.block, check.lock, planned_lock[c], reference().describe(t)));
        end

        // Each read is judged at once, since the run ends soon after the design leaves every model
        check_trib_stat(t);
        if (trib_stat_value[0] != check.lock) begin
          check_fail($sformatf("tributary %0d, %s: TRIB_STAT %h after block %0d, expected lock %0d",
                               t, cluster_case_name(c), trib_stat_value, check.block, check.lock));
        end
        check_trib_cnt(t);
        if (trib_cnt_value != {8'(check.losses), 24'(check.errors)}) begin
          check_fail($sformatf("tributary %0d, %s: TRIB_CNT %h after block %0d, expected %0d block errors and %0d lock losses",
                               t, cluster_case_name(c), trib_cnt_value, check.block, check.errors, check.losses));
        end
        next_check[c]++;
      end
    end while (running && $realtime < deadline);
    if (running) check_fail("the cluster cases did not reach their last block");
    stop_traffic();
    wait_drained(3000.0);
    for (int p = 0; p < 8; p++) check_type_err(p, 1'b1);

    // Parts of the charge rule that each case reached in the model
    for (int c = 0; c < CLUSTER_CASES; c++) begin
      trib_context current;
      longint reached [5];
      bit as_planned;
      string failures_at;
      int t;
      t = CLUSTER_TRIBS[c];
      current = reference().tribs[t];
      reached = '{current.heavy_charges, current.capped_charges, current.held_charges, current.long_gaps, current.confirms};
      as_planned = current.errors == planned_fails[c].size() && current.slips == 0;
      for (int k = 0; k < 5; k++) begin
        if (reached[k] != charges[c][k]) as_planned = 1'b0;
      end
      failures_at = "";
      for (int k = 0; k < planned_fails[c].size(); k++) failures_at = {failures_at, $sformatf(" %0d", planned_fails[c][k])};
      $display("tributary %0d, %s: locked at block %0d, failures at%s, %0d lock losses; %0d failures charged more than 1, %0d capped at 31, %0d held at 31, %0d charged 1 after 64 or more, %0d confirmations",
               t, cluster_case_name(c), current.locked_at, failures_at, current.losses,
               reached[0], reached[1], reached[2], reached[3], reached[4]);
      if (!as_planned) begin
        check_fail($sformatf("tributary %0d, %s: model counts %0d %0d %0d %0d %0d, %0d failures and %0d slips, expected %0d %0d %0d %0d %0d, %0d failures and none",
                             t, cluster_case_name(c), reached[0], reached[1], reached[2], reached[3], reached[4], current.errors, current.slips,
                             charges[c][0], charges[c][1], charges[c][2], charges[c][3], charges[c][4], planned_fails[c].size()));
      end
    end
    auto_tribs.delete();
  endtask

  task automatic isolated_error_cases();
    isolated_errors(16);
    cluster_errors();
    isolated_errors(31);
  endtask

  task automatic run_isolated_errors();
    bring_up(40.0);
    isolated_error_cases();
  endtask

  task automatic run_slip_lock();
    int tribs[$];
    longint charges;
    longint saturated;
    longint capped;
    bring_up(40.0);
    reg_write(ADDR_LOCK_CFG, 32'h0000_1F40);
    tribs = '{0, 9, 18, 27};
    slip_and_relock(tribs, SLIP_BLOCK, 500, 40000.0);
    stop_traffic();
    check_relocked(tribs);
    wait_drained(3000.0);
    final_counters(tribs);
    charges = 0;
    saturated = 0;
    capped = 0;
    foreach (tribs[i]) begin
      charges += reference().tribs[tribs[i]].heavy_charges;
      saturated += reference().tribs[tribs[i]].saturated_charges;
      capped += reference().tribs[tribs[i]].capped_charges;
    end
    if (charges == 0 || saturated == 0 || capped == 0) begin
      check_fail($sformatf("the slips gave %0d failures charged more than one block, %0d that saturated the failure count and %0d charged 31 for 32 to 63 unconfirmed blocks, where each needs one",
                           charges, saturated, capped));
    end

    // LOCK_CFG at its reset value. The slip comes earlier in the stream and is at most 64 bits,
    // which keeps the search short.
    restart_core();
    tribs = '{36, 45};
    slip_and_relock(tribs, 100, 64, 20000.0);
    stop_traffic();
    check_relocked(tribs);
    wait_drained(3000.0);
    final_counters(tribs);

    // Bit errors on the true boundary
    tribs = '{54, 63};
    boundary_errors(tribs);
    #300.0;
    stop_traffic();
    wait_drained(3000.0);
    final_counters(tribs);
    long_frame_errors(47);
    #300.0;
    stop_traffic();
    wait_drained(3000.0);
    final_counters('{47});
    restart_core();
    every_entry_errors();
    wait_drained(3000.0);
    final_counters('{5, 35, 62});

    // Lock search of idle-only clients and isolated bit errors. They share this run because the
    // sign-off command takes at most twelve runs.
    restart_core();
    idle_lock_cases();
    isolated_error_cases();
  endtask

  // AHB outputs during hrst_n
  function automatic realtime reset_low_time();
    return RESET_LENGTH + 0.01 * real'(rng.below(1001));
  endfunction

  // Returns on the hclk edge that samples the next transfer
  task automatic wait_sampled();
    bit sampled;
    @(posedge hclk);
    do begin
      #(BEFORE_EDGE);
      sampled = (ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1 && ahb_hready === 1'b1);
      @(posedge hclk);
    end while (!sampled);
  endtask

  task automatic pulse_hclk_reset(input realtime low);
    hrst_n = 1'b0;
    #(low);
    hrst_n = 1'b1;
  endtask

  // hrst_n falls 3.6 cycles after the edge that samples an ID read. Outside reset the read ends on
  // the sixth edge after that one, so the slave is inserting wait states.
  task automatic reset_in_read_wait();
    bit [31:0] data;
    bit error;
    bit aborted;
    int cycles;
    fork
      begin
        ahb_transfer(1'b0, ADDR_ID, '0, 3'b010, data, error, aborted, cycles);
        if (!aborted) check_fail($sformatf("ID read ended after %0d cycles, before the hrst_n fall that should have met it", cycles));
      end
      begin
        wait_sampled();
        #(3.6 * HCLK_PERIOD);
        pulse_hclk_reset(reset_low_time());
      end
    join
    check_id("after an hclk reset in the wait states of an ID read");
  endtask

  // An ERROR response (a halfword read) in its first or second cycle when hrst_n falls
  task automatic reset_in_error(input int cycle);
    bit [31:0] data;
    bit error;
    bit aborted;
    int cycles;
    fork
      begin
        ahb_transfer(1'b0, ADDR_ID, '0, 3'b001, data, error, aborted, cycles);
        if (!aborted) check_fail("ERROR response ended before the hrst_n fall that should have met it");
      end
      begin
        wait_sampled();
        #((real'(cycle) + 0.5) * HCLK_PERIOD);
        pulse_hclk_reset(reset_low_time());
      end
    join
    expect_error(1'b0, ADDR_ID, 3'b001);
  endtask

  // A LOCK_CFG read sampled at the first edge after hrst_n rises is held until the slave leaves
  // its reset. hrst_n falls again gap cycles after that edge. After the final rise the same read
  // must be served with the configuration in use.
  task automatic reset_in_parked_read(input int gap);
    bit [31:0] data;
    bit error;
    bit aborted;
    int cycles;
    @(posedge hclk);
    #(0.1 + 0.01 * real'(rng.below(180)));
    pulse_hclk_reset(reset_low_time());
    fork
      begin
        ahb_transfer_now(1'b0, ADDR_LOCK_CFG, '0, 3'b010, data, error, aborted, cycles);
        if (!aborted) check_fail($sformatf("LOCK_CFG read held after an hclk reset ended before the next reset %0d cycles on", gap));
      end
      begin
        @(posedge hclk);
        #(real'(gap) * HCLK_PERIOD + 0.1 + 0.01 * real'(rng.below(180)));
        pulse_hclk_reset(reset_low_time());
      end
    join
    ahb_transfer_now(1'b0, ADDR_LOCK_CFG, '0, 3'b010, data, error, aborted, cycles);
    if (error || aborted || data != reference().lock_cfg()) begin
      check_fail($sformatf("LOCK_CFG read sampled at the first edge after a second hclk reset (%0d cycles apart) gave %h, ERROR %0d, aborted %0d, expected %h",
                           gap, data, error, aborted, reference().lock_cfg()));
    end else if (cycles < 5) begin
      check_fail($sformatf("LOCK_CFG read sampled at the first edge after an hclk reset ended after %0d cycles, before the slave left its reset", cycles));
    end
    check_id($sformatf("after two hclk resets %0d cycles apart", gap));
  endtask

  // Every reset pin falls together with the clocks running, before the first hclk and core_clk
  // edges, so that every flop of the slave still holds the start state that the simulator gave it
  // (random where the run asks for it)
  task automatic power_up();
    realtime fall;
    realtime low;
    fall = 0.05 + 0.01 * real'(rng.below(20));
    low = reset_low_time();
    #(fall);
    core_rst_n = 1'b0;
    hrst_n = 1'b0;
    for (int p = 0; p < 8; p++) port_rst_n[p] = 1'b0;
    bring_up(fall + low);
  endtask

  task automatic run_ahb_reset();
    power_up();
    configure(5, 9);
    for (int k = 0; k < 3; k++) reset_in_read_wait();
    for (int cycle = 0; cycle < 2; cycle++) reset_in_error(cycle);
    for (int gap = 1; gap <= 4; gap++) reset_in_parked_read(gap);
    $display("AHB outputs checked at %0d samples with hrst_n low, %0d wrong; protocol checked on %0d hclk edges",
             reset_output_checks, reset_output_faults, protocol_edges);

    // hclk resets in each cycle of an access, here for the same limit of twelve runs
    hclk_reset_cases();
  endtask

  // Every port must have sent idle words, or the idle check never ran on it
  function automatic void lane_summary();
    longint idle_total;
    longint reset_total;
    idle_total = 0;
    reset_total = 0;
    for (int p = 0; p < 8; p++) begin
      idle_total += idle_words[p];
      reset_total += reset_words[p];
      if (idle_words[p] == 0) check_fail($sformatf("port %0d sent no idle word", p));
      if (lane_faults[p] > 1) check_fail($sformatf("port %0d had %0d lane faults in all, the first reported above", p, lane_faults[p]));
    end
    $display("LANES %0d lane words checked for odd parity (%0d valid, %0d idle), %0d zero words as a reset began",
             valid_total() + idle_total, valid_total(), idle_total, reset_total);
  endfunction

  // Summary and verdict
  task automatic finish_run();
    if (finished) return;
    finished = 1'b1;
    $display("SUMMARY %s: %0d words accepted, %0d valid lane words, %0d AHB accesses (longest %0d hclk cycles), %0d slot reads",
             test_name, words_accepted, valid_total(), ahb_accesses, ahb_latency_max, slot_reads);
    if (latency_max > 0) begin
      $display("LATENCY ingress to lane: %0.3f..%0.3f ns, blocks that found their port idle %0.3f..%0.3f ns",
               latency_min, latency_max, idle_latency_min, idle_latency_max);
      if (paced_latency_max > 24.0) check_fail($sformatf("a block took %0.3f ns from ingress to an idle port's lanes", paced_latency_max));
    end
    partition_summary();
    lane_summary();
    for (int h = 0; h < HYPOTHESES; h++) begin
      if (models[h].alive()) $display("MODEL %s: matches", models[h].name);
      else $display("MODEL %s: %s", models[h].name, models[h].first_failure());
    end
    if (alive_count() == 0) check_fail("the design matches no model");
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // Report each model variant when it stops matching
  bit reported [HYPOTHESES];

  initial begin : model_reports
    for (int h = 0; h < HYPOTHESES; h++) reported[h] = 1'b0;
    forever begin
      #20.0;
      for (int h = 0; h < HYPOTHESES; h++) begin
        if (!reported[h] && models[h] != null && !models[h].alive()) begin
          int p;
          reported[h] = 1'b1;
          $display("%0.3f ns MODEL '%s' stops matching: %s", $realtime, models[h].name, models[h].first_failure());
          p = models[h].failed_port();
          if (alive_count() == 0 && p >= 0) begin
            for (int t = 0; t < 64; t++) begin
              if (models[h].bind_enable[t] && int'(models[h].bind_port[t]) == p) $display("  %s", models[h].describe(t));
            end
            for (int i = 0; i < 2 && i < models[h].checkers[p].expected.size(); i++) begin
              for (int k = 0; k < 8; k++) begin
                $display("  expected block %0d slot %0d: %h", i, k,
                         lane_word(models[h].checkers[p].expected[i].slots[k], models[h].checkers[p].expected[i].local_trib));
              end
            end
            for (int i = 0; i < recent_words[p].size(); i++) $display("  port %0d received: %h", p, recent_words[p][i]);
          end
        end
      end
    end
  end

  initial begin : watchdog
    forever begin
      #100.0;
      if (!finished && $realtime > watchdog_limit) begin
        check_fail("watchdog: the run did not finish in time");
        finish_run();
      end
      if (!finished && models[0] != null && alive_count() == 0) finish_run();
      if (!finished && failures > 50) finish_run();
    end
  end

  initial begin : main
    rng = new(read_seed());
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("trace_trib=%d", trace_trib)) trace_trib = -1;
    for (int h = 0; h < HYPOTHESES; h++) begin
      models[h] = new($sformatf("slip taken %0d cycles after the failing word", SLIP_GAPS[h]), SLIP_GAPS[h]);
      models[h].set_core_period(read_period());
    end
    for (int t = 0; t < 64; t++) begin
      word_budget[t] = -1;
      last_accept_cycle[t] = -1;
    end
    for (int i = 0; i < 4; i++) begin
      phase_latency_min[i] = 1.0e9;
      phase_latency_max[i] = 0;
      phase_latency_count[i] = 0;
    end
    for (int p = 0; p < 8; p++) begin
      valid_words[p] = 0;
      idle_words[p] = 0;
      previous_valid[p] = 1'b0;
      reset_words[p] = 0;
      lane_faults[p] = 0;
      for (int l = 0; l < 4; l++) lane_change[p][l] = 0;
    end
    for (int s = 0; s <= 8; s++) spacing_seen[s] = 0;

    // Power-up of the AHB reset run: the reset pins start high and fall together later
    if (test_name == "ahb_reset") begin
      core_rst_n = 1'b1;
      hrst_n = 1'b1;
      for (int p = 0; p < 8; p++) port_rst_n[p] = 1'b1;
    end
    $display("RUN %s, seed %0d, core_clk period %0.3f ns", test_name, read_seed(), read_period());
    case (test_name)
      "workload": begin
        watchdog_limit = 9000.0;
        run_workload();
      end
      "back_to_back": begin
        watchdog_limit = 12000.0;
        run_back_to_back();
      end
      "lock_offsets": begin
        watchdog_limit = 12000.0;
        run_lock_offsets();
      end
      "spacing": begin
        watchdog_limit = 12000.0;
        run_spacing();
      end
      "block_errors": begin
        watchdog_limit = 16000.0;
        run_block_errors();
      end
      "port_reset": begin
        watchdog_limit = 15000.0;
        run_port_reset();
      end
      "core_reset": begin
        watchdog_limit = 15000.0;
        run_core_reset();
      end
      "hclk_reset": begin
        watchdog_limit = 9000.0;
        run_hclk_reset();
      end
      "reset_all": begin
        watchdog_limit = 9000.0;
        run_reset_all();
      end
      "ahb_traffic": begin
        watchdog_limit = 12000.0;
        run_ahb_traffic();
      end
      "credit_stall": begin
        watchdog_limit = 9000.0;
        run_credit_stall();
      end
      "idle_lock": begin
        watchdog_limit = 15000.0;
        run_idle_lock();
      end
      "isolated_errors": begin
        watchdog_limit = 90000.0;
        run_isolated_errors();
      end
      "slip_lock": begin
        watchdog_limit = 200000.0;
        run_slip_lock();
      end
      "ahb_reset": begin
        watchdog_limit = 12000.0;
        run_ahb_reset();
      end
      default: check_fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
