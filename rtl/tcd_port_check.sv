// Order check of each rebuilt block against the order state of its local tributary, in P2 and P3.
// The slot classes step through the package's order rule in block order, and every slot that
// breaks the rule is replaced by the error block. Eight steps do not fit one core cycle, so slots
// 0 to 3 are stepped in P2 beside the crossbar and slots 4 to 7 in P3, each half from all three
// states, and the tributary's state read in P3 only selects among the results. A block flagged by
// the chain rule is replaced whole and leaves the state unknown.
module tcd_port_check (
  input  logic                           core_clk,
  input  logic                           core_flush,
  input  logic                           scan_en,
  input  logic [7:0][7:0]                p1_select,
  input  logic [7:0][1:0]                p1_class,
  input  logic                           p2_valid,
  input  logic                           p2_chain_error,
  input  logic [2:0]                     p2_trib,
  input  logic [7:0][65:0]               p2_slot,
  output logic                           p3_valid,
  output logic [tcd_pkg::ENTRY_BITS-1:0] p3_entry,
  output logic [3:0]                     type_errors
);

  // Four steps of the rule from one state: returns {errors of the four slots, state after them}
  function automatic logic [5:0] run_four(input logic [1:0] state, input logic [3:0][1:0] classes);
    logic [2:0] step;
    logic [1:0] current;
    current = state;
    for (int s = 0; s < 4; s++) begin
      step = tcd_pkg::order_step(tcd_pkg::order_state_t'(current),
                                 tcd_pkg::block_class_t'(classes[s]));
      run_four[2 + s] = step[2];
      current = step[1:0];
    end
    run_four[1:0] = current;
  endfunction

  tcd_pkg::order_state_t order_state [8];
  tcd_pkg::order_state_t start_state;
  tcd_pkg::order_state_t middle_state;
  tcd_pkg::order_state_t rule_state;
  tcd_pkg::order_state_t final_state;
  logic [7:0][1:0] ordered_class;
  logic [2:0][3:0] head_error;
  logic [2:0][1:0] head_state;
  logic [2:0][3:0] p2_head_error;
  logic [2:0][1:0] p2_head_state;
  logic [3:0][1:0] p2_tail_class;
  logic [2:0][3:0] tail_error;
  logic [2:0][1:0] tail_state;
  logic [3:0] first_error;
  logic [3:0] second_error;
  logic [7:0] replace;
  logic [7:0] p3_replace;
  logic [2:0] p3_trib;
  logic [7:0][65:0] p3_slot;
  logic [7:0][65:0] checked;
  logic [3:0] error_count;
  logic slot_clk;

  // P2: classes in block order, and slots 0 to 3 from each start state
  for (genvar p = 0; p < 8; p++) begin : g_class
    always_comb begin
      ordered_class[p] = 2'd0;
      for (int r = 0; r < 8; r++) begin
        ordered_class[p] = ordered_class[p] | (p1_select[p][r] ? p1_class[r] : 2'd0);
      end
    end
  end

  for (genvar start = 0; start < 3; start++) begin : g_head
    assign {head_error[start], head_state[start]} = run_four(2'(start), ordered_class[3:0]);
  end

  always_ff @(posedge core_clk) begin
    p2_head_error <= head_error;
    p2_head_state <= head_state;
    p2_tail_class <= ordered_class[7:4];
  end

  // P3: slots 4 to 7 from each middle state, then the tributary's state picks the results
  for (genvar middle = 0; middle < 3; middle++) begin : g_tail
    assign {tail_error[middle], tail_state[middle]} = run_four(2'(middle), p2_tail_class);
  end

  assign start_state = order_state[p2_trib];

  always_comb begin
    case (start_state)
      tcd_pkg::ORDER_OUTSIDE: begin
        first_error = p2_head_error[tcd_pkg::ORDER_OUTSIDE];
        middle_state = tcd_pkg::order_state_t'(p2_head_state[tcd_pkg::ORDER_OUTSIDE]);
      end
      tcd_pkg::ORDER_INSIDE: begin
        first_error = p2_head_error[tcd_pkg::ORDER_INSIDE];
        middle_state = tcd_pkg::order_state_t'(p2_head_state[tcd_pkg::ORDER_INSIDE]);
      end
      default: begin
        first_error = p2_head_error[tcd_pkg::ORDER_UNKNOWN];
        middle_state = tcd_pkg::order_state_t'(p2_head_state[tcd_pkg::ORDER_UNKNOWN]);
      end
    endcase
  end

  always_comb begin
    case (middle_state)
      tcd_pkg::ORDER_OUTSIDE: begin
        second_error = tail_error[tcd_pkg::ORDER_OUTSIDE];
        rule_state = tcd_pkg::order_state_t'(tail_state[tcd_pkg::ORDER_OUTSIDE]);
      end
      tcd_pkg::ORDER_INSIDE: begin
        second_error = tail_error[tcd_pkg::ORDER_INSIDE];
        rule_state = tcd_pkg::order_state_t'(tail_state[tcd_pkg::ORDER_INSIDE]);
      end
      default: begin
        second_error = tail_error[tcd_pkg::ORDER_UNKNOWN];
        rule_state = tcd_pkg::order_state_t'(tail_state[tcd_pkg::ORDER_UNKNOWN]);
      end
    endcase
  end

  assign replace = p2_chain_error ? 8'hFF : {second_error, first_error};
  assign final_state = p2_chain_error ? tcd_pkg::ORDER_UNKNOWN : rule_state;

  // Order states
  for (genvar t = 0; t < 8; t++) begin : g_trib
    always_ff @(posedge core_clk) begin
      if (core_flush) begin
        order_state[t] <= tcd_pkg::ORDER_UNKNOWN;
      end else if (p2_valid && p2_trib == 3'(t)) begin
        order_state[t] <= final_state;
      end
    end
  end

  // P3 register
  always_ff @(posedge core_clk) begin
    if (core_flush) begin
      p3_valid <= 1'b0;
    end else begin
      p3_valid <= p2_valid;
    end
  end

  tcd_clock_gate u_slot_gate (
    .clk(core_clk),
    .enable(p2_valid),
    .scan_en(scan_en),
    .gated_clk(slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    p3_replace <= replace;
    p3_trib <= p2_trib;
    p3_slot <= p2_slot;
  end

  // Error blocks on the way into the FIFO, because the rule takes most of the P3 cycle
  for (genvar s = 0; s < 8; s++) begin : g_replace
    assign checked[s] = p3_replace[s] ? tcd_pkg::ERROR_BLOCK : p3_slot[s];
  end

  assign p3_entry = {p3_trib, checked};

  // Error block count
  always_comb begin
    error_count = 4'd0;
    for (int s = 0; s < 8; s++) begin
      error_count = error_count + 4'(p3_replace[s]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_flush) begin
      type_errors <= 4'd0;
    end else begin
      type_errors <= p3_valid ? error_count : 4'd0;
    end
  end

endmodule
