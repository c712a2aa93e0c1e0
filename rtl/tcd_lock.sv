// Stage R5 runs the sync test on each cut block and steps the tributary's lock state machine and
// counters, then writes the control word back to macro 8 on the same edge. The part of the test
// that depends only on the block (chain rule, row classes and the order rule for each start
// state) is decoded in R4, so R5 only picks the result for the tributary's order state. The lock
// fields come from the youngest of the last five context writes, or from the memory.
module tcd_lock (
  input  logic                 clk,
  input  logic                 reset_n,

  input  logic [6:0]           lock_count,
  input  logic [4:0]           unlock_count,

  input  logic                 r4_valid,
  input  logic                 r4_word,
  input  logic [1:0]           r4_op,
  input  logic                 r4_answer,
  input  logic [5:0]           r4_trib,
  input  logic                 r4_enable,
  input  logic [2:0]           r4_port,
  input  logic [2:0]           r4_local,
  input  logic                 r4_reserved,
  input  logic                 r4_present,
  input  logic [10:0]          r4_fill,
  input  logic [63:11]         r4_control,
  input  logic [512:0]         r4_block,

  input  logic                 slip_take,
  input  logic [5:0]           slip_take_trib,
  output logic [63:0]          slip_request,

  output logic                 r5_valid,
  output logic [5:0]           r5_trib,
  output logic [10:0]          r5_fill,
  output logic                 history_valid,
  output logic [5:0]           history_trib,
  output logic [1:0][10:0]     history_fill,

  output logic                 control_write_enable,
  output logic [5:0]           control_write_address,
  output logic [63:0]          control_write_data,

  output logic                 r5_word,
  output logic                 r5_enable,
  output logic [2:0]           r5_port,
  output logic [2:0]           r5_local,
  output logic                 r5_reserved,
  output logic [512:0]         r5_block,
  output logic                 deliver,

  output logic                 slot_done,
  output logic [31:0]          slot_data
);

  import tcd_pkg::*;

  // Order rule as a map from start state to end state and error
  typedef struct packed {
    logic [2:0]      error;
    logic [2:0][1:0] next;
  } order_map_t;

  function automatic order_map_t position_map(input block_class_t position_class);
    order_map_t map;
    logic [2:0] step;
    for (int s = 0; s < 3; s++) begin
      step = order_step(order_state_t'(2'(s)), position_class);
      map.error[s] = step[2];
      map.next[s] = step[1:0];
    end
    return map;
  endfunction

  function automatic order_map_t compose(input order_map_t first, input order_map_t second);
    order_map_t map;
    for (int s = 0; s < 3; s++) begin
      case (first.next[s])
        ORDER_OUTSIDE: begin
          map.next[s] = second.next[1];
          map.error[s] = first.error[s] | second.error[1];
        end
        ORDER_INSIDE: begin
          map.next[s] = second.next[2];
          map.error[s] = first.error[s] | second.error[2];
        end
        default: begin
          map.next[s] = second.next[0];
          map.error[s] = first.error[s] | second.error[0];
        end
      endcase
    end
    return map;
  endfunction

  logic [4:0]              chain;
  logic [7:0][63:0]        row;
  logic [7:0]              row_control;
  logic [7:0][1:0]         position_class;
  order_map_t [7:0]        leaf_map;
  order_map_t [3:0]        pair_map;
  order_map_t [1:0]        half_map;
  order_map_t              block_map;
  logic [5:1]              hit;
  logic [5:0]              select;

  // R5
  logic [1:0]              r5_op;
  logic                    r5_answer;
  logic                    r5_present;
  logic [63:11]            r5_control;
  logic                    r5_chain_pass;
  logic                    r5_flag;
  order_map_t              r5_map;
  logic [5:0]              r5_select;

  // Write history, youngest first
  logic [3:0]              past_valid;
  logic [3:0][5:0]         past_trib;
  logic [4:0][63:11]       past_lock;

  logic [63:0][7:0]        zero_run;
  logic [63:0][5:0]        unconfirmed;
  logic [63:0]             clustered;

  logic [63:11]            current_bits;
  control_word_t           current;
  control_word_t           updated;
  logic [7:0]              zero_count;
  logic [5:0]              unconfirmed_count;
  logic [5:0]              unconfirmed_next;
  logic                    clustered_now;
  logic                    clustered_next;
  logic [4:0]              charge;
  logic [5:0]              fail_sum;
  logic                    confirm;
  logic                    stale;
  logic                    processed;
  logic                    order_error;
  logic [1:0]              order_next;
  logic                    zero_ok;
  logic                    pass;
  logic [6:0]              lock_threshold;
  logic [4:0]              unlock_threshold;
  logic [6:0]              run_next;
  logic [4:0]              fail_next;
  logic [23:0]             errors_next;
  logic [7:0]              losses_next;
  logic                    slot_init;
  logic                    request_slip;

  // Block decode in R4
  assign chain = chain_check(r4_block);

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      row[r] = r4_block[511 - 64 * r -: 64];
    end
  end

  // Control rows
  always_comb begin
    for (int r = 0; r < 8; r++) begin
      row_control[r] = 4'(r) < chain[3:0];
    end
  end

  // Position classes
  // POS values are unique in a block that passes the chain rule, so at most one row names each
  // position and the classes can be ORed together.
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      position_class[p] = CLASS_D;
      for (int r = 0; r < 8; r++) begin
        if (row_control[r] && row[r][62:60] == 3'(p)) begin
          position_class[p] = position_class[p] | code_class(row[r][59:56]);
        end
      end
    end
  end

  // Order maps combined over the eight positions
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      leaf_map[p] = position_map(block_class_t'(position_class[p]));
    end
    for (int p = 0; p < 4; p++) begin
      pair_map[p] = compose(leaf_map[2*p], leaf_map[2*p+1]);
    end
    for (int p = 0; p < 2; p++) begin
      half_map[p] = compose(pair_map[2*p], pair_map[2*p+1]);
    end
    block_map = compose(half_map[0], half_map[1]);
  end

  // Lock field bypass selects
  // Seen from R5 next cycle, the word now in R5 becomes the youngest write and each history entry
  // moves one place older.
  assign hit[1] = r5_valid & (r5_trib == r4_trib);
  assign hit[2] = past_valid[0] & (past_trib[0] == r4_trib);
  assign hit[3] = past_valid[1] & (past_trib[1] == r4_trib);
  assign hit[4] = past_valid[2] & (past_trib[2] == r4_trib);
  assign hit[5] = past_valid[3] & (past_trib[3] == r4_trib);

  assign select[0] = hit[1];
  assign select[1] = hit[2] & !hit[1];
  assign select[2] = hit[3] & !(|hit[2:1]);
  assign select[3] = hit[4] & !(|hit[3:1]);
  assign select[4] = hit[5] & !(|hit[4:1]);
  assign select[5] = !(|hit);

  // R5 register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      r5_valid <= 1'b0;
    end else begin
      r5_valid <= r4_valid;
    end
  end

  always_ff @(posedge clk) begin
    r5_word <= r4_word;
    r5_op <= r4_op;
    r5_answer <= r4_answer;
    r5_trib <= r4_trib;
    r5_enable <= r4_enable;
    r5_port <= r4_port;
    r5_local <= r4_local;
    r5_reserved <= r4_reserved;
    r5_present <= r4_present;
    r5_fill <= r4_fill;
    r5_control <= r4_control;
    r5_block <= r4_block;
    r5_chain_pass <= chain[4];
    r5_flag <= r4_block[512];
    r5_map <= block_map;
    r5_select <= select;
  end

  // Current lock fields
  always_comb begin
    current_bits = {53{r5_select[5]}} & r5_control;
    for (int k = 0; k < 5; k++) begin
      current_bits = current_bits | ({53{r5_select[k]}} & past_lock[k]);
    end
  end

  assign current = control_word_t'({current_bits, r5_fill});
  assign zero_count = zero_run[r5_trib];
  assign unconfirmed_count = unconfirmed[r5_trib];
  assign clustered_now = clustered[r5_trib];

  // Sync test
  assign stale = r5_fill[10] != current.lock_epoch;
  assign processed = r5_valid & r5_word & r5_present & !stale;

  always_comb begin
    case (current.order_state)
      ORDER_OUTSIDE: begin
        order_error = r5_map.error[1];
        order_next = r5_map.next[1];
      end
      ORDER_INSIDE: begin
        order_error = r5_map.error[2];
        order_next = r5_map.next[2];
      end
      default: begin
        order_error = r5_map.error[0];
        order_next = r5_map.next[0];
      end
    endcase
  end

  assign zero_ok = r5_flag | (zero_count != 8'hFF);
  assign pass = r5_chain_pass & !order_error & zero_ok;

  // Thresholds and saturating steps
  assign lock_threshold = (lock_count == 7'd0) ? 7'd1 : lock_count;
  assign unlock_threshold = (unlock_count == 5'd0) ? 5'd1 : unlock_count;
  assign run_next = {1'b0, current.pass_run} + 7'd1;
  // A failure is charged one block, plus the blocks that passed since the previous failure if no
  // block has confirmed the boundary since, up to 31.
  assign charge = (unconfirmed_count == 6'd0) ? 5'd1 :
                  unconfirmed_count[5] ? 5'd31 : unconfirmed_count[4:0];
  assign fail_sum = {1'b0, current.fail_count} + {1'b0, charge};
  assign fail_next = fail_sum[5] ? 5'd31 : fail_sum[4:0];
  // A passing block with F = 1 that starts in a known order state confirms the boundary. Lock is
  // taken only on such a block, since at a wrong offset a block from UNKNOWN passes by chance.
  assign confirm = r5_flag & (current.order_state != ORDER_UNKNOWN);
  assign errors_next = (&current.block_errors) ? current.block_errors : current.block_errors + 24'd1;
  assign losses_next = (&current.lock_losses) ? current.lock_losses : current.lock_losses + 8'd1;

  // Lock state machine
  assign slot_init = r5_valid & !r5_word & (r5_op == SLOT_INIT);

  always_comb begin
    updated = current;
    request_slip = 1'b0;
    unconfirmed_next = '0;
    clustered_next = 1'b0;
    if (r5_valid && !r5_word) begin
      if (r5_op == SLOT_INIT) begin
        updated = '0;
      end else if (r5_op == SLOT_READ_COUNTERS) begin
        updated.block_errors = '0;
        updated.lock_losses = '0;
      end
    end else if (processed) begin
      updated.order_state = r5_chain_pass ? order_next : ORDER_UNKNOWN;
      if (!current.lock) begin
        if (pass) begin
          updated.pass_run = run_next[6] ? 6'd63 : run_next[5:0];
          if (run_next >= lock_threshold && confirm) begin
            updated.lock = 1'b1;
            updated.window = '0;
            updated.fail_count = '0;
          end
        end else begin
          updated.pass_run = '0;
          updated.lock_epoch = !current.lock_epoch;
          updated.order_state = ORDER_UNKNOWN;
          request_slip = 1'b1;
        end
      end else begin
        if (!pass) begin
          updated.fail_count = fail_next;
          updated.block_errors = errors_next;
          unconfirmed_next = 6'd1;
          // A failure right after another is not a cluster, since one bit error can fail two
          // blocks in a row
          clustered_next = clustered_now | (|unconfirmed_count[5:1]);
        end else if (unconfirmed_count != 6'd0 && !confirm) begin
          // Unless the failures have clustered, the count wraps from 63 to 0, so a failure 64
          // or more blocks later is charged one
          unconfirmed_next = (clustered_now && &unconfirmed_count) ? unconfirmed_count
                                                                  : unconfirmed_count + 6'd1;
          clustered_next = clustered_now;
        end
        if (!pass && fail_next >= unlock_threshold) begin
          updated.lock = 1'b0;
          updated.lock_losses = losses_next;
          updated.pass_run = '0;
          updated.window = '0;
          updated.fail_count = '0;
          unconfirmed_next = '0;
          clustered_next = 1'b0;
        end else if (current.window == 6'd63) begin
          updated.window = '0;
          updated.fail_count = '0;
        end else begin
          updated.window = current.window + 6'd1;
        end
      end
    end
  end

  assign deliver = processed & updated.lock;

  // Context write
  assign control_write_enable = r5_valid;
  assign control_write_address = r5_trib;
  assign control_write_data = updated;

  // Write history
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      past_valid <= '0;
    end else begin
      past_valid <= {past_valid[2:0], r5_valid};
    end
  end

  always_ff @(posedge clk) begin
    past_trib <= {past_trib[2:0], r5_trib};
    past_lock <= {past_lock[3:0], updated[63:11]};
    history_fill <= {history_fill[0], updated[10:0]};
  end

  assign history_valid = past_valid[0];
  assign history_trib = past_trib[0];

  // Zero run
  // Like the slip requests, these flops need no reset because the init sweep clears every entry
  // before the first word.
  always_ff @(posedge clk) begin
    if (slot_init) begin
      zero_run[r5_trib] <= '0;
    end else if (processed) begin
      if (r5_flag) begin
        zero_run[r5_trib] <= '0;
      end else if (zero_count != 8'hFF) begin
        zero_run[r5_trib] <= zero_count + 8'd1;
      end
    end
  end

  // Unconfirmed count and cluster flag
  // The count is 0 while the boundary is confirmed or the last failure is 64 or more blocks back
  // with no cluster, else the distance in blocks from the last failure, up to 63. Like the zero
  // run, the init sweep clears every entry.
  always_ff @(posedge clk) begin
    if (slot_init) begin
      unconfirmed[r5_trib] <= '0;
      clustered[r5_trib] <= 1'b0;
    end else if (processed) begin
      unconfirmed[r5_trib] <= unconfirmed_next;
      clustered[r5_trib] <= clustered_next;
    end
  end

  // Slip requests
  // A request is set here and taken by the next word of the tributary to pass R2. An init slot
  // clears it when it leaves R5, after every older block has been tested.
  always_ff @(posedge clk) begin
    for (int t = 0; t < 64; t++) begin
      if (request_slip && r5_trib == 6'(t)) begin
        slip_request[t] <= 1'b1;
      end else if (slip_take && slip_take_trib == 6'(t)) begin
        slip_request[t] <= 1'b0;
      end else if (slot_init && r5_trib == 6'(t)) begin
        slip_request[t] <= 1'b0;
      end
    end
  end

  // Slot answers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_done <= 1'b0;
    end else begin
      slot_done <= r5_valid & !r5_word & r5_answer;
    end
  end

  always_ff @(posedge clk) begin
    if (r5_valid && !r5_word) begin
      case (r5_op)
        SLOT_READ_COUNTERS: slot_data <= {current.lock_losses, current.block_errors};
        SLOT_INIT: slot_data <= '0;
        default: slot_data <= {6'd0, r5_fill[9:0], 9'd0, current.pass_run, current.lock};
      endcase
    end
  end

endmodule
