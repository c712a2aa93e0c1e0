// Stage R0 takes demapper words into a register with a two-entry skid buffer behind it, looks
// up the tributary's binding and reserves a credit of its port as the word leaves for the
// pipeline. A cycle in which R0 launches no word goes to a maintenance slot, and after reset
// the same path carries the sweep of 64 init slots. We drive in_ready from a register, and we
// keep it low after a credit wait until the skid buffer has drained.
module tcd_ingress (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 scan_en,

  input  logic [511:0]         in_data,
  input  logic [5:0]           in_trib,
  input  logic                 in_valid,
  output logic                 in_ready,

  input  logic [63:0]          bind_enable,
  input  logic [63:0][2:0]     bind_port,
  input  logic [63:0][2:0]     bind_local,

  input  logic                 slot_valid,
  input  logic [1:0]           slot_op,
  input  logic [5:0]           slot_trib,
  output logic                 slot_ready,
  output logic                 init_done,

  input  logic [7:0]           port_up,
  input  logic [7:0]           credit,
  input  logic [7:0]           credit_return,

  output logic                 launch_valid,
  output logic                 launch_word,
  output logic [1:0]           launch_op,
  output logic                 launch_answer,
  output logic [5:0]           launch_trib,
  output logic                 launch_enable,
  output logic [2:0]           launch_port,
  output logic [2:0]           launch_local,
  output logic                 launch_reserved,
  output logic [511:0]         launch_data
);

  // Counts up to 32 credits, the largest FIFO depth allowed
  localparam int CREDIT_BITS = 6;
  localparam logic [CREDIT_BITS-1:0] CREDIT_FULL = CREDIT_BITS'(tcd_pkg::FIFO_DEPTH);

  logic                   r0_valid;
  logic [5:0]             r0_trib;
  logic [511:0]           r0_data;
  logic                   r0_enable;
  logic [2:0]             r0_port;
  logic [2:0]             r0_local;

  logic [1:0]             skid_valid;
  logic [1:0][5:0]        skid_trib;
  logic [1:0][511:0]      skid_data;

  logic                   sweeping;
  logic [5:0]             sweep_trib;
  logic [9:0]             slot_wait;

  logic [7:0][CREDIT_BITS-1:0] credit_count;
  logic [7:0]             port_seen_up;

  logic                   accept;
  logic                   word_launch;
  logic                   slot_launch;
  logic                   r0_load;
  logic                   skid_pop;
  logic                   skid_push;
  logic                   r0_fill;
  logic                   skid0_load;
  logic                   skid1_load;
  logic                   r0_clk;
  logic                   skid0_clk;
  logic                   skid1_clk;
  logic [5:0]             entry_trib;
  logic                   needs_credit;
  logic                   has_credit;
  logic                   slot_starved;
  logic [7:0]             reserve;

  // Binding lookup
  // The binding is read from the R0 register rather than from the ingress pins, whose input
  // delay leaves too little of the cycle for a 64-way select. A binding written during a credit
  // wait therefore applies to the waiting word.
  assign entry_trib = skid_valid[0] ? skid_trib[0] : in_trib;
  assign r0_enable = bind_enable[r0_trib];
  assign r0_port = bind_port[r0_trib];
  assign r0_local = bind_local[r0_trib];

  // Credit check and launch
  // A word of a port that is down needs no credit, so one port in reset never blocks the others.
  assign needs_credit = r0_enable & port_up[r0_port];
  assign has_credit = credit_count[r0_port] != '0;
  assign word_launch = r0_valid & (!needs_credit | has_credit);
  assign slot_launch = !word_launch & (sweeping | (init_done & slot_valid));
  assign slot_ready = !word_launch & init_done & slot_valid;

  assign launch_valid = word_launch | slot_launch;
  assign launch_word = word_launch;
  assign launch_op = sweeping ? tcd_pkg::SLOT_INIT : slot_op;
  assign launch_answer = !sweeping;
  assign launch_enable = r0_enable;
  assign launch_port = r0_port;
  assign launch_local = r0_local;
  assign launch_reserved = needs_credit;
  assign launch_data = r0_data;

  always_comb begin
    if (word_launch) begin
      launch_trib = r0_trib;
    end else if (sweeping) begin
      launch_trib = sweep_trib;
    end else begin
      launch_trib = slot_trib;
    end
  end

  // Skid buffer moves
  assign accept = in_valid & in_ready;
  assign r0_load = !r0_valid | word_launch;
  assign skid_pop = r0_load & skid_valid[0];
  assign skid_push = accept & !(r0_load & !skid_valid[0]);
  assign r0_fill = r0_load & (skid_valid[0] | accept);
  assign skid0_load = skid_pop | (skid_push & !skid_valid[0]);
  assign skid1_load = skid_push & (skid_pop ? skid_valid[1] : skid_valid[0]);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      r0_valid <= 1'b0;
    end else if (r0_load) begin
      r0_valid <= skid_valid[0] | accept;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      skid_valid <= 2'b00;
    end else if (skid_pop && !skid_push) begin
      skid_valid <= {1'b0, skid_valid[1]};
    end else if (skid_push && !skid_pop) begin
      skid_valid <= {skid_valid[0], 1'b1};
    end
  end

  // Word registers
  // These hold their word through a credit wait, so each one runs on its own clock gate.
  tcd_clock_gate u_r0_gate (
    .clk(clk),
    .enable(r0_fill),
    .scan_en(scan_en),
    .gated_clk(r0_clk)
  );

  tcd_clock_gate u_skid0_gate (
    .clk(clk),
    .enable(skid0_load),
    .scan_en(scan_en),
    .gated_clk(skid0_clk)
  );

  tcd_clock_gate u_skid1_gate (
    .clk(clk),
    .enable(skid1_load),
    .scan_en(scan_en),
    .gated_clk(skid1_clk)
  );

  always_ff @(posedge r0_clk) begin
    r0_trib <= entry_trib;
    r0_data <= skid_valid[0] ? skid_data[0] : in_data;
  end

  always_ff @(posedge skid0_clk) begin
    skid_trib[0] <= (skid_pop && skid_valid[1]) ? skid_trib[1] : in_trib;
    skid_data[0] <= (skid_pop && skid_valid[1]) ? skid_data[1] : in_data;
  end

  always_ff @(posedge skid1_clk) begin
    skid_trib[1] <= in_trib;
    skid_data[1] <= in_data;
  end

  // Ready
  // Ready rises only with the skid buffer empty, so a word accepted after a credit wait goes
  // straight into R0 and keeps the latency to the partitions.
  assign slot_starved = init_done & slot_valid & !slot_ready & (slot_wait == 10'd1023);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= init_done & !slot_starved & (skid_valid == 2'b00);
    end
  end

  // Slot starvation count
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_wait <= '0;
    end else if (init_done && slot_valid && !slot_ready) begin
      slot_wait <= slot_wait + 10'd1;
    end else begin
      slot_wait <= '0;
    end
  end

  // Init sweep
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sweeping <= 1'b1;
      sweep_trib <= '0;
      init_done <= 1'b0;
    end else if (sweeping) begin
      sweep_trib <= sweep_trib + 6'd1;
      if (sweep_trib == 6'd63) begin
        sweeping <= 1'b0;
        init_done <= 1'b1;
      end
    end
  end

  // Port credits
  // The count is held at zero while the port is down and loaded with the FIFO depth on the first
  // cycle it is seen up. Reservations, returns and partition credits then add up each cycle.
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      reserve[p] = word_launch & needs_credit & (r0_port == 3'(p));
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      port_seen_up <= '0;
      credit_count <= '0;
    end else begin
      port_seen_up <= port_up;
      for (int p = 0; p < 8; p++) begin
        if (!port_up[p]) begin
          credit_count[p] <= '0;
        end else if (!port_seen_up[p]) begin
          credit_count[p] <= CREDIT_FULL;
        end else begin
          credit_count[p] <= credit_count[p] + CREDIT_BITS'(credit[p]) + CREDIT_BITS'(credit_return[p])
                           - CREDIT_BITS'(reserve[p]);
        end
      end
    end
  end

endmodule
