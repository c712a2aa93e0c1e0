// Reference model of Rockling-TCD, fed with the words that the testbench delivered
package tcd_model;

  timeunit 1ns;
  timeprecision 1ps;

  import tcd_pkg::FIFO_DEPTH;

  localparam bit [65:0] ERROR_SLOT = {2'b10, 8'h1E, {8{7'h1E}}};
  localparam int HISTORY_LIMIT = 4096;

  // A partition leaves reset on the fifth core edge after its pin rises and then keeps port_up
  // low for 16 cycles, so the top can send nothing from words accepted up to this edge
  localparam int PORT_UP_EDGES = 21;

  typedef enum int {
    ORDER_UNKNOWN,
    ORDER_OUTSIDE,
    ORDER_INSIDE
  } order_t;

  typedef enum int {
    KIND_D,
    KIND_S,
    KIND_T,
    KIND_C
  } kind_t;

  typedef struct packed {
    longint index;
    bit [31:0] stat;
    longint errors;
    longint losses;
  } snapshot_t;

  // Block rules

  function automatic bit [7:0] code_type(bit [3:0] code);
    bit [7:0] table_type[16] = '{8'h00, 8'h1E, 8'h2D, 8'h33, 8'h66, 8'h55, 8'h78, 8'h4B,
                                 8'h87, 8'h99, 8'hAA, 8'hB4, 8'hCC, 8'hD2, 8'hE1, 8'hFF};
    return table_type[code];
  endfunction

  function automatic kind_t slot_kind(bit [65:0] slot);
    if (slot[65:64] != 2'b10) return KIND_D;
    case (slot[63:56])
      8'h33, 8'h66, 8'h78: return KIND_S;
      8'h87, 8'h99, 8'hAA, 8'hB4, 8'hCC, 8'hD2, 8'hE1, 8'hFF: return KIND_T;
      default: return KIND_C;
    endcase
  endfunction

  // One step of the order rule; returns 1 on an order error
  function automatic bit order_error(ref order_t state, input kind_t kind);
    case (state)
      ORDER_OUTSIDE: begin
        if (kind == KIND_C) return 1'b0;
        if (kind == KIND_S) begin
          state = ORDER_INSIDE;
          return 1'b0;
        end
      end
      ORDER_INSIDE: begin
        if (kind == KIND_D) return 1'b0;
        if (kind == KIND_T) begin
          state = ORDER_OUTSIDE;
          return 1'b0;
        end
      end
      default: begin
        if (kind == KIND_S) state = ORDER_INSIDE;
        else if (kind != KIND_D) state = ORDER_OUTSIDE;
        return 1'b0;
      end
    endcase
    state = ORDER_UNKNOWN;
    return 1'b1;
  endfunction

  // Chain rule of the sync test
  function automatic bit chain_rule(bit [512:0] block, output int rows);
    int last_position;
    rows = 0;
    if (!block[512]) return 1'b1;
    last_position = -1;
    for (int r = 0; r < 8; r++) begin
      bit [63:0] row;
      row = block[511 - 64 * r -: 64];
      if (row[59:56] == 4'h0) return 1'b0;
      if (int'(row[62:60]) <= last_position) return 1'b0;
      last_position = int'(row[62:60]);
      if (!row[63]) begin
        rows = r + 1;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Original eight 66-bit blocks of a block that passes the chain rule
  function automatic void rebuild(bit [512:0] block, int rows, output bit [65:0] slots[8]);
    bit named[8];
    int data_row;
    for (int p = 0; p < 8; p++) named[p] = 1'b0;
    for (int r = 0; r < rows; r++) begin
      bit [63:0] row;
      row = block[511 - 64 * r -: 64];
      named[row[62:60]] = 1'b1;
      slots[row[62:60]] = {2'b10, code_type(row[59:56]), row[55:0]};
    end
    data_row = rows;
    for (int p = 0; p < 8; p++) begin
      if (!named[p]) begin
        slots[p] = {2'b01, block[511 - 64 * data_row -: 64]};
        data_row++;
      end
    end
  endfunction

  // Lane word of one 66-bit block, with odd parity
  function automatic bit [71:0] lane_word(bit [65:0] slot, bit [2:0] local_trib);
    bit [71:0] word;
    word = '0;
    word[65:0] = slot;
    word[68:66] = local_trib;
    word[69] = 1'b1;
    word[70] = ~^word[35:0];
    word[71] = ~^word[69:36];
    return word;
  endfunction

  // Word of a running port with no block to send: valid 0 and only the parity bits set
  localparam bit [71:0] IDLE_LANE_WORD = {2'b11, 70'd0};

  // One block as it must leave a port
  class lane_entry;
    bit [65:0] slots[8];
    bit [2:0] local_trib;
    int trib;
    realtime accept_time;
    longint word_index;
    int segment;
  endclass

  // Partition: chain rule, rebuild and order check per local tributary
  class port_model;
    order_t state[8];
    longint type_errors;
    bit order_seen[8][3][4];
    longint carried_errors[8];

    function new();
      reset();
      foreach (order_seen[p, s, k]) order_seen[p][s][k] = 1'b0;
      foreach (carried_errors[l]) carried_errors[l] = 0;
    endfunction

    // Order steps taken so far, by position, state and block class (96 in all)
    function int order_cases();
      int count;
      count = 0;
      foreach (order_seen[p, s, k]) count += int'(order_seen[p][s][k]);
      return count;
    endfunction

    function string order_gaps();
      string state_names[3] = '{"unknown", "outside", "inside"};
      string kind_names[4] = '{"D", "S", "T", "C"};
      string text;
      text = "";
      foreach (order_seen[p, s, k]) begin
        if (!order_seen[p][s][k]) text = {text, $sformatf(" %0d/%s/%s", p, state_names[s], kind_names[k])};
      end
      return text;
    endfunction

    function void reset();
      flush();
      type_errors = 0;
    endfunction

    // A port or core reset flushes the partition, which leaves every order state at UNKNOWN
    function void flush();
      for (int l = 0; l < 8; l++) state[l] = ORDER_UNKNOWN;
    endfunction

    function lane_entry process(bit [512:0] block, bit [2:0] local_trib);
      lane_entry entry;
      int rows;
      bit carried;
      entry = new();
      entry.local_trib = local_trib;
      if (!chain_rule(block, rows)) begin
        for (int p = 0; p < 8; p++) entry.slots[p] = ERROR_SLOT;
        type_errors += 8;
        state[local_trib] = ORDER_UNKNOWN;
        return entry;
      end
      rebuild(block, rows, entry.slots);

      // Errors met while the state is still the one left by the previous block, which needs
      // only data slots ahead of the error
      carried = 1'b1;
      for (int p = 0; p < 8; p++) begin
        kind_t kind;
        kind = slot_kind(entry.slots[p]);
        order_seen[p][int'(state[local_trib])][int'(kind)] = 1'b1;
        if (order_error(state[local_trib], kind)) begin
          entry.slots[p] = ERROR_SLOT;
          type_errors++;
          if (carried) carried_errors[local_trib]++;
          carried = 1'b0;
        end
        if (kind != KIND_D) carried = 1'b0;
      end
      return entry;
    endfunction
  endclass

  // Expected lane words of one port, with the gaps that resets allow
  class port_checker;
    int port;
    lane_entry expected[$];
    int slot;
    int resets_pending;
    bit port_in_reset;
    realtime release_time;
    realtime core_period;
    bit delivered_after_release;
    longint matched_words;
    longint gap_blocks;
    longint gaps;
    longint flushed_blocks;
    real first_after_release;
    bit failed;
    string failure;

    function new(int port);
      this.port = port;
      slot = 0;
      resets_pending = 0;
      port_in_reset = 1'b0;
      release_time = 0;
      core_period = 0.941;
      delivered_after_release = 1'b0;
      matched_words = 0;
      gap_blocks = 0;
      gaps = 0;
      flushed_blocks = 0;
      first_after_release = 0;
      failed = 1'b0;
      failure = "";
    endfunction

    function void fail(string message);
      if (!failed) failure = $sformatf("port %0d: %s", port, message);
      failed = 1'b1;
    endfunction

    function bit word_matches(lane_entry entry, int index, bit [71:0] word);
      return word == lane_word(entry.slots[index], entry.local_trib);
    endfunction

    // Checks one valid lane word; latency is set on the first slot of a block
    function void receive(bit [71:0] word, realtime now, output bit first_slot, output realtime latency);
      bit resumed;
      first_slot = 1'b0;
      latency = 0;
      if (failed) return;
      resumed = !port_in_reset && now > release_time && resets_pending > 0;
      if (!port_in_reset && now > release_time) delivered_after_release = 1'b1;
      if (expected.size() == 0) begin
        fail($sformatf("unexpected lane word %h at %0.3f ns", word, now));
        return;
      end

      // After a port reset the port restarts on the first slot of some later block
      if (resumed) begin
        resets_pending = 0;
        if (slot != 0 || !word_matches(expected[0], 0, word)) begin
          for (int j = 1; j < expected.size(); j++) begin
            if (word_matches(expected[j], 0, word)) begin
              gap_blocks += longint'(j);
              gaps++;
              repeat (j) void'(expected.pop_front());
              slot = 0;
              break;
            end
          end
        end
        if (slot != 0 || !word_matches(expected[0], 0, word)) begin
          fail($sformatf("lane word %h at %0.3f ns is no block left after the port reset", word, now));
          return;
        end
        if (expected[0].accept_time < up_time()) begin
          fail($sformatf("block of tributary %0d accepted %0.1f core cycles after a port reset release left the port",
                         expected[0].trib, (expected[0].accept_time - release_time) / core_period));
          return;
        end
        first_after_release = (expected[0].accept_time - release_time) / core_period;
      end

      if (word_matches(expected[0], slot, word)) begin
        first_slot = (slot == 0);
        latency = now - expected[0].accept_time;
        accept_slot();
        return;
      end
      fail($sformatf("lane word %h at %0.3f ns, expected %h (tributary %0d, block word %0d, slot %0d, %0d blocks queued)",
                     word, now, lane_word(expected[0].slots[slot], expected[0].local_trib),
                     expected[0].trib, expected[0].word_index, slot, expected.size()));
    endfunction

    // Earliest acceptance time of a word whose block may follow a port reset. The 10 ps margin
    // covers a release that falls on a core edge.
    function realtime up_time();
      return release_time + real'(PORT_UP_EDGES) * core_period - 0.01;
    endfunction

    function void accept_slot();
      matched_words++;
      slot++;
      if (slot == 8) begin
        void'(expected.pop_front());
        slot = 0;
      end
    endfunction

    function void note_port_reset();
      resets_pending++;
      port_in_reset = 1'b1;
      delivered_after_release = 1'b0;
    endfunction

    function void note_port_release(realtime now);
      port_in_reset = 1'b0;
      release_time = now;
    endfunction

    // A block accepted in this gap never reaches the partition's order check
    function bit in_reset_gap(realtime now);
      return port_in_reset || (resets_pending > 0 && now < up_time());
    endfunction

    // Blocks of a reset still queued when no later block arrived count as missing
    function void settle();
      if (resets_pending == 0) return;
      while (expected.size() != 0 && expected[0].accept_time < up_time()) begin
        void'(expected.pop_front());
        gap_blocks++;
        slot = 0;
      end
    endfunction

    // Drops counted by the top against the blocks that went missing in the gap
    function void close_reset(longint drops);
      if (failed) return;
      if (drops > gap_blocks || gap_blocks > drops + longint'(FIFO_DEPTH)) begin
        fail($sformatf("%0d blocks missing after a port reset but DROP counted %0d (flushed entries at most %0d)",
                       gap_blocks, drops, FIFO_DEPTH));
      end
      gap_blocks = 0;
      resets_pending = 0;
    endfunction

    function void purge_segment(int segment);
      while (expected.size() != 0 && expected[0].segment < segment) begin
        void'(expected.pop_front());
        flushed_blocks++;
        slot = 0;
      end
    endfunction
  endclass

  // Per-tributary current of the aligner and the lock unit
  class trib_context;
    bit [1535:0] residue;
    int fill;
    bit slip_request;
    longint slip_cycle;
    bit fill_epoch;
    bit lock_epoch;
    bit lock;
    int pass_run;
    int window;
    int fail_count;
    int unconfirmed;
    bit clustered;
    bit unconfirmed_wrapped;
    bit unconfirmed_held;
    longint charged_fails;
    longint heavy_charges;
    longint saturated_charges;
    longint capped_charges;
    longint held_charges;
    longint long_gaps;
    longint confirms;
    longint inside_data_passes;
    longint errors;
    longint losses;
    longint errors_base;
    longint losses_base;
    order_t order_state;
    int zero_run;
    longint head;
    longint last_start;
    int true_offset;
    longint move_at;
    int moved_offset;
    longint slip_at;
    longint blocks_after_slip;
    longint unlock_after_slip;
    longint relock_after_slip;
    longint wrong_dispatches;
    longint wrong_at_unlock;
    longint false_locks;
    longint locked_at;
    longint lost_at;
    longint blocks;
    longint stale_blocks;
    longint slips;
    longint slips_at_zero;
    longint slips_at_one;
    longint words;
    snapshot_t history[$];

    function new();
      clear();
    endfunction

    function void clear();
      residue = '0;
      fill = 0;
      slip_request = 1'b0;
      slip_cycle = 0;
      fill_epoch = 1'b0;
      lock_epoch = 1'b0;
      lock = 1'b0;
      pass_run = 0;
      window = 0;
      fail_count = 0;
      unconfirmed = 0;
      clustered = 1'b0;
      unconfirmed_wrapped = 1'b0;
      unconfirmed_held = 1'b0;
      charged_fails = 0;
      heavy_charges = 0;
      saturated_charges = 0;
      capped_charges = 0;
      held_charges = 0;
      long_gaps = 0;
      confirms = 0;
      inside_data_passes = 0;
      errors = 0;
      losses = 0;
      errors_base = 0;
      losses_base = 0;
      order_state = ORDER_UNKNOWN;
      zero_run = 0;
      head = 0;
      last_start = -1;
      true_offset = -1;
      move_at = -1;
      moved_offset = -1;
      slip_at = -1;
      blocks_after_slip = 0;
      unlock_after_slip = -1;
      relock_after_slip = -1;
      wrong_dispatches = 0;
      wrong_at_unlock = 0;
      false_locks = 0;
      locked_at = -1;
      lost_at = -1;
      blocks = 0;
      stale_blocks = 0;
      slips = 0;
      slips_at_zero = 0;
      slips_at_one = 0;
      words = 0;
      history.delete();
    endfunction

    function bit [31:0] stat();
      return {6'd0, 10'(fill), 9'd0, 6'(pass_run), lock};
    endfunction

    function bit aligned();
      if (true_offset < 0 || last_start < 0) return 1'b0;
      return ((last_start - longint'(true_offset)) % 513) == 0;
    endfunction
  endclass

  // The whole block as a sequential model, words in acceptance order
  class tcd_ref_model;
    string name;
    int slip_gap;
    trib_context tribs[64];
    port_model ports[8];
    port_checker checkers[8];
    bit bind_enable[64];
    bit [2:0] bind_port[64];
    bit [2:0] bind_local[64];
    bit [6:0] lock_count;
    bit [4:0] unlock_count;
    int segment;
    longint type_errors_read[8];
    longint last_slot_position;
    bit failed;
    string failure;

    function new(string name, int slip_gap);
      this.name = name;
      this.slip_gap = slip_gap;
      for (int t = 0; t < 64; t++) tribs[t] = new();
      for (int p = 0; p < 8; p++) begin
        ports[p] = new();
        checkers[p] = new(p);
      end
      segment = 0;
      failed = 1'b0;
      failure = "";
      reset_core();
    endfunction

    function void fail(string message);
      if (!failed) failure = message;
      failed = 1'b1;
    endfunction

    function bit alive();
      if (failed) return 1'b0;
      for (int p = 0; p < 8; p++) begin
        if (checkers[p].failed) return 1'b0;
      end
      return 1'b1;
    endfunction

    function string first_failure();
      if (failed) return failure;
      for (int p = 0; p < 8; p++) begin
        if (checkers[p].failed) return checkers[p].failure;
      end
      return "";
    endfunction

    function void set_core_period(realtime period);
      for (int p = 0; p < 8; p++) checkers[p].core_period = period;
    endfunction

    // Core reset: defaults everywhere; blocks still queued belong to the old segment
    function void reset_core();
      for (int t = 0; t < 64; t++) begin
        tribs[t].clear();
        bind_enable[t] = 1'b0;
        bind_port[t] = 3'd0;
        bind_local[t] = 3'd0;
        tribs[t].history.push_back(snapshot(t, -1));
      end
      for (int p = 0; p < 8; p++) begin
        ports[p].reset();
        type_errors_read[p] = 0;
      end
      lock_count = 7'd64;
      unlock_count = 5'd16;
      last_slot_position = -1;
      segment++;
    endfunction

    function void purge_old_segments();
      for (int p = 0; p < 8; p++) checkers[p].purge_segment(segment);
    endfunction

    function void init_trib(int t, longint index);
      int true_offset;
      true_offset = tribs[t].true_offset;
      tribs[t].clear();
      tribs[t].true_offset = true_offset;
      tribs[t].history.push_back(snapshot(t, index));
    endfunction

    function void set_true_offset(int t, int offset);
      tribs[t].true_offset = offset;
    endfunction

    // Bits inserted upstream at stream bit position: blocks that start there or later have the new offset
    function void move_true_offset(int t, int offset, longint position);
      tribs[t].move_at = position;
      tribs[t].moved_offset = offset;
      tribs[t].slip_at = position;
      tribs[t].blocks_after_slip = 0;
      tribs[t].unlock_after_slip = -1;
      tribs[t].relock_after_slip = -1;
    endfunction

    function snapshot_t snapshot(int t, longint index);
      snapshot_t entry;
      entry.index = index;
      entry.stat = tribs[t].stat();
      entry.errors = tribs[t].errors;
      entry.losses = tribs[t].losses;
      return entry;
    endfunction

    function int effective_lock_count();
      return (lock_count == 0) ? 1 : int'(lock_count);
    endfunction

    function int effective_unlock_count();
      return (unlock_count == 0) ? 1 : int'(unlock_count);
    endfunction

    // Register writes as the core applies them
    function void write_register(bit [11:0] address, bit [31:0] data, longint index);
      if (address == 12'h004) begin
        lock_count = data[6:0];
        unlock_count = data[12:8];
      end else if (address == 12'h00C) begin
        init_trib(int'(data[5:0]), index);
      end else if (address >= 12'h100 && address < 12'h200) begin
        int t;
        t = int'(address[7:2]);
        bind_enable[t] = data[0];
        bind_port[t] = data[6:4];
        bind_local[t] = data[10:8];
      end
    endfunction

    function bit [31:0] lock_cfg();
      return {19'd0, unlock_count, 1'b0, lock_count};
    endfunction

    function bit [31:0] bind_value(int t);
      return {21'd0, bind_local[t], 1'b0, bind_port[t], 3'd0, bind_enable[t]};
    endfunction

    // One accepted word; cycle is its core_clk edge number, index its place among all words
    function void accept_word(longint cycle, longint index, realtime now, int t, bit [511:0] data);
      trib_context current;
      bit [1535:0] combined;
      int total;
      current = tribs[t];
      current.words++;
      combined = current.residue << 512;
      combined[511:0] = data;
      total = current.fill + 512;
      if (current.slip_request && cycle >= current.slip_cycle) begin
        current.slips++;
        if (current.fill == 0) current.slips_at_zero++;
        if (current.fill == 1) current.slips_at_one++;
        total = total - 1;
        current.head++;
        current.fill_epoch = !current.fill_epoch;
        current.slip_request = 1'b0;
      end
      if (total >= 513) begin
        bit [512:0] block;
        block = combined[total - 1 -: 513];
        current.last_start = current.head;
        current.head += 513;
        if (current.move_at >= 0 && current.last_start >= current.move_at) begin
          current.true_offset = current.moved_offset;
          current.move_at = -1;
        end
        current.fill = total - 513;
        current.residue = combined;
        current.blocks++;
        if (current.fill_epoch != current.lock_epoch) begin
          current.stale_blocks++;
        end else begin
          lock_unit(t, cycle, block);
          if (current.lock && bind_enable[t]) begin
            lane_entry entry;
            int port;
            port = int'(bind_port[t]);
            if (!current.aligned()) current.wrong_dispatches++;
            entry = ports[port].process(block, bind_local[t]);
            if (checkers[port].in_reset_gap(now)) ports[port].flush();
            entry.trib = t;
            entry.accept_time = now;
            entry.word_index = index;
            entry.segment = segment;
            checkers[port].expected.push_back(entry);
          end
        end
      end else begin
        current.fill = total;
        current.residue = combined;
      end
      current.history.push_back(snapshot(t, index));
      if (current.history.size() > HISTORY_LIMIT) void'(current.history.pop_front());
    endfunction

    // Sync test and lock state machine of one block that is not stale
    function void lock_unit(int t, longint cycle, bit [512:0] block);
      trib_context current;
      order_t order_before;
      bit chain_pass;
      bit order_fail;
      bit zero_pass;
      bit pass;
      int rows;
      current = tribs[t];
      order_before = current.order_state;
      chain_pass = chain_rule(block, rows);
      order_fail = 1'b0;
      if (chain_pass) begin
        bit [65:0] slots[8];
        if (block[512]) begin
          rebuild(block, rows, slots);
        end else begin
          for (int p = 0; p < 8; p++) slots[p] = {2'b01, block[511 - 64 * p -: 64]};
        end
        for (int p = 0; p < 8; p++) begin
          if (order_error(current.order_state, slot_kind(slots[p]))) order_fail = 1'b1;
        end
      end else begin
        current.order_state = ORDER_UNKNOWN;
      end
      zero_pass = block[512] || current.zero_run < 255;
      if (block[512]) current.zero_run = 0;
      else if (current.zero_run < 255) current.zero_run++;
      pass = chain_pass && !order_fail && zero_pass;
      if (current.slip_at >= 0 && current.last_start >= current.slip_at) current.blocks_after_slip++;
      if (!current.lock) begin
        if (pass) begin
          int run;
          run = current.pass_run + 1;
          current.pass_run = (run > 63) ? 63 : run;
          if (run >= effective_lock_count() && block[512] && order_before != ORDER_UNKNOWN) begin
            current.lock = 1'b1;
            current.window = 0;
            current.fail_count = 0;
            current.unconfirmed = 0;
            current.clustered = 1'b0;
            current.unconfirmed_wrapped = 1'b0;
            current.unconfirmed_held = 1'b0;
            current.locked_at = current.blocks;
            if (!current.aligned()) current.false_locks++;
            else if (current.unlock_after_slip >= 0 && current.relock_after_slip < 0) current.relock_after_slip = current.blocks_after_slip;
          end
        end else begin
          current.pass_run = 0;
          current.slip_request = 1'b1;
          current.slip_cycle = cycle + longint'(slip_gap);
          current.lock_epoch = !current.lock_epoch;
          current.order_state = ORDER_UNKNOWN;
        end
      end else begin
        // Charge of a failure, the unconfirmed count and the cluster flag. The counts below tell
        // a run which parts of the rule its blocks reached. A failure 32 to 63 blocks after an
        // unconfirmed one is charged 31 and counts as capped. From 63 the count stays put once
        // the failures have clustered, and a failure 64 or more blocks later is charged 31 and
        // counts as held. Otherwise the count wraps to 0, and such a failure is charged 1 and
        // counts as a long gap.
        if (!pass) begin
          int charge;
          charge = (current.unconfirmed == 0) ? 1 : (current.unconfirmed > 31) ? 31 : current.unconfirmed;
          if (current.unconfirmed > 31 && !current.unconfirmed_held) current.capped_charges++;
          if (current.fail_count + charge > 31) current.saturated_charges++;
          current.fail_count = (current.fail_count + charge > 31) ? 31 : current.fail_count + charge;
          current.errors++;
          current.charged_fails++;
          if (charge > 1) current.heavy_charges++;
          if (current.unconfirmed_held) current.held_charges++;
          if (current.unconfirmed_wrapped) current.long_gaps++;

          // A failure right after another is no cluster, since one bit error can fail two blocks
          if (current.unconfirmed >= 2) current.clustered = 1'b1;
          current.unconfirmed = 1;
          current.unconfirmed_wrapped = 1'b0;
          current.unconfirmed_held = 1'b0;
        end else if (block[512] && order_before != ORDER_UNKNOWN) begin
          if (current.unconfirmed != 0) current.confirms++;
          current.unconfirmed = 0;
          current.clustered = 1'b0;
          current.unconfirmed_wrapped = 1'b0;
          current.unconfirmed_held = 1'b0;
        end else if (current.unconfirmed != 0) begin
          if (!block[512] && order_before != ORDER_UNKNOWN) current.inside_data_passes++;
          if (current.unconfirmed < 63) begin
            current.unconfirmed++;
          end else if (current.clustered) begin
            current.unconfirmed_held = 1'b1;
          end else begin
            current.unconfirmed = 0;
            current.unconfirmed_wrapped = 1'b1;
          end
        end

        if (!pass && current.fail_count >= effective_unlock_count()) begin
          current.lock = 1'b0;
          current.lost_at = current.blocks;
          current.losses++;
          current.pass_run = 0;
          current.window = 0;
          current.fail_count = 0;
          current.unconfirmed = 0;
          current.clustered = 1'b0;
          current.unconfirmed_wrapped = 1'b0;
          current.unconfirmed_held = 1'b0;
          if (current.slip_at >= 0 && current.unlock_after_slip < 0) begin
            current.unlock_after_slip = current.blocks_after_slip;
            current.wrong_at_unlock = current.wrong_dispatches;
          end
        end else if (current.window == 63) begin
          current.window = 0;
          current.fail_count = 0;
        end else begin
          current.window++;
        end
      end
    endfunction

    // Slot reads: the slot sits after some word between first and last
    function bit check_trib_stat(int t, bit [31:0] value, longint first, longint last, output bit [31:0] model_value);
      trib_context current;
      longint low;
      current = tribs[t];
      low = (first > last_slot_position) ? first : last_slot_position;
      model_value = current.stat();
      for (int i = 0; i < current.history.size(); i++) begin
        bit usable;
        usable = (current.history[i].index <= last) &&
                 (i == current.history.size() - 1 || current.history[i + 1].index > low);
        if (usable && current.history[i].stat == value) begin
          last_slot_position = (current.history[i].index > low) ? current.history[i].index : low;
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    function bit [31:0] count_value(snapshot_t entry, longint errors_base, longint losses_base);
      longint errors;
      longint losses;
      errors = entry.errors - errors_base;
      losses = entry.losses - losses_base;
      if (errors > 64'hFF_FFFF) errors = 64'hFF_FFFF;
      if (losses > 64'hFF) losses = 64'hFF;
      return {8'(losses), 24'(errors)};
    endfunction

    function bit check_trib_cnt(int t, bit [31:0] value, longint first, longint last, output bit [31:0] model_value);
      trib_context current;
      longint low;
      current = tribs[t];
      low = (first > last_slot_position) ? first : last_slot_position;
      model_value = count_value(snapshot(t, 0), current.errors_base, current.losses_base);
      for (int i = 0; i < current.history.size(); i++) begin
        bit usable;
        usable = (current.history[i].index <= last) &&
                 (i == current.history.size() - 1 || current.history[i + 1].index > low);
        if (usable && count_value(current.history[i], current.errors_base, current.losses_base) == value) begin
          last_slot_position = (current.history[i].index > low) ? current.history[i].index : low;
          current.errors_base = current.history[i].errors;
          current.losses_base = current.history[i].losses;
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // Per-port error counts: a read may lag the model, the sum of reads may not
    function bit check_type_errors(int p, bit [31:0] value, bit final_read);
      longint owed;
      owed = ports[p].type_errors - type_errors_read[p];
      if (owed > 64'hFFFF_FFFF) owed = 64'hFFFF_FFFF;
      type_errors_read[p] += longint'(value);
      if (final_read) return longint'(value) == owed;
      return longint'(value) <= owed;
    endfunction

    function bit queues_empty();
      for (int p = 0; p < 8; p++) begin
        if (!checkers[p].failed && checkers[p].expected.size() != 0) return 1'b0;
      end
      return 1'b1;
    endfunction

    function int failed_port();
      for (int p = 0; p < 8; p++) begin
        if (checkers[p].failed) return p;
      end
      return -1;
    endfunction

    function string describe(int t);
      trib_context current;
      current = tribs[t];
      return $sformatf("tributary %0d: %0d words, %0d blocks (%0d stale), %0d slips, fill %0d, lock %0d, pass_run %0d, fail_count %0d, window %0d, unconfirmed %0d, clustered %0d, aligned %0d, bound %0d to port %0d local %0d",
                       t, current.words, current.blocks, current.stale_blocks, current.slips, current.fill, current.lock,
                       current.pass_run, current.fail_count, current.window, current.unconfirmed, current.clustered, current.aligned(),
                       bind_enable[t], bind_port[t], bind_local[t]);
    endfunction

    function bit locked_true(int t);
      return tribs[t].lock && tribs[t].aligned();
    endfunction
  endclass

endpackage
