// Client traffic and ingress words for the Rockling-TCD testbench
package tcd_stimulus;

  timeunit 1ns;
  timeprecision 1ps;

  // Pseudo-random numbers, the same sequence in every simulator
  class bench_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) state = 64'd1;
    endfunction

    function longint unsigned next64();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int unsigned below(int unsigned limit);
      longint unsigned value;
      value = next64() >> 32;
      return int'(value % longint'(limit));
    endfunction

    function bit chance(int unsigned percent);
      return below(100) < percent;
    endfunction
  endclass

  typedef enum int {
    TRAFFIC_FRAMES,
    TRAFFIC_CONTAINED,
    TRAFFIC_IDLE,
    TRAFFIC_LIGHT,
    TRAFFIC_LONG
  } traffic_t;

  typedef enum int {
    FAULT_NONE,
    FAULT_DUP_POS,
    FAULT_FALL_POS,
    FAULT_NO_LAST,
    FAULT_ZERO_TYPE,
    FAULT_D_OUTSIDE,
    FAULT_S_INSIDE,
    FAULT_C_INSIDE,
    FAULT_T_OUTSIDE,
    FAULT_C_CARRIED,
    FAULT_ALL_CONTROL,
    FAULT_FLAG_BIT
  } fault_t;

  // Order state that a decoder holds between 66-bit blocks
  typedef enum int {
    FRAME_UNKNOWN,
    FRAME_OUTSIDE,
    FRAME_INSIDE
  } frame_state_t;

  // Order class of a 66-bit block: 0 data, 1 start, 2 terminate, 3 other control
  function automatic int block_class(bit [65:0] block);
    if (block[65:64] != 2'b10) return 0;
    if (block[63:56] inside {8'h33, 8'h66, 8'h78}) return 1;
    if (block[63:56] inside {8'h87, 8'h99, 8'hAA, 8'hB4, 8'hCC, 8'hD2, 8'hE1, 8'hFF}) return 2;
    return 3;
  endfunction

  // One step of the order rule, with an error leaving the state unknown
  function automatic frame_state_t frame_next(frame_state_t state, int kind);
    case (state)
      FRAME_OUTSIDE: begin
        if (kind == 1) return FRAME_INSIDE;
        if (kind == 3) return FRAME_OUTSIDE;
        return FRAME_UNKNOWN;
      end
      FRAME_INSIDE: begin
        if (kind == 0) return FRAME_INSIDE;
        if (kind == 2) return FRAME_OUTSIDE;
        return FRAME_UNKNOWN;
      end
      default: begin
        if (kind == 0) return FRAME_UNKNOWN;
        if (kind == 1) return FRAME_INSIDE;
        return FRAME_OUTSIDE;
      end
    endcase
  endfunction

  // CB_TYPE code of a 64B/66B block type field
  function automatic bit [3:0] type_code(bit [7:0] block_type);
    case (block_type)
      8'h1E: return 4'h1;
      8'h2D: return 4'h2;
      8'h33: return 4'h3;
      8'h66: return 4'h4;
      8'h55: return 4'h5;
      8'h78: return 4'h6;
      8'h4B: return 4'h7;
      8'h87: return 4'h8;
      8'h99: return 4'h9;
      8'hAA: return 4'hA;
      8'hB4: return 4'hB;
      8'hCC: return 4'hC;
      8'hD2: return 4'hD;
      8'hE1: return 4'hE;
      8'hFF: return 4'hF;
      default: return 4'h0;
    endcase
  endfunction

  // One tributary's client: 66-bit blocks, 513-bit blocks and 512-bit words
  class client_source;
    bench_random rng;
    traffic_t traffic;
    bit in_frame;
    int data_left;
    int idle_left;
    bit [1535:0] bits;
    int count;
    int skip;
    fault_t faults[$];
    int fault_spacing;
    longint last_fault_block;
    int mixed_left;
    int mixed_uses[8][3][4];
    frame_state_t frame;
    int true_offset;
    bit dense_ones;
    int longest_frame;
    fault_t planned[longint];
    int planned_classes[longint];
    int insert_at_block;
    int insert_count;
    longint moved_at;
    longint restart_from;
    longint restart_until;
    longint restart_at;
    longint flag_error_at;
    longint flag_error_blocks[$];
    longint blocks_made;
    longint words_made;
    longint faults_made;

    function new(longint unsigned seed, traffic_t traffic, int junk_bits, int skip_bits);
      rng = new(seed);
      this.traffic = traffic;
      in_frame = 1'b0;
      data_left = 0;
      idle_left = 0;
      bits = '0;
      count = 0;
      skip = skip_bits;
      dense_ones = 1'b0;
      longest_frame = 40;
      fault_spacing = 0;
      last_fault_block = 0;
      insert_at_block = -1;
      insert_count = 0;
      moved_at = -1;
      restart_from = -1;
      restart_until = -1;
      restart_at = -1;
      flag_error_at = -1;
      mixed_left = 0;
      foreach (mixed_uses[p, state, kind]) mixed_uses[p][state][kind] = 0;
      frame = FRAME_UNKNOWN;
      blocks_made = 0;
      words_made = 0;
      faults_made = 0;
      for (int i = 0; i < junk_bits; i++) begin
        bits = {bits[1534:0], rng.chance(50)};
        count++;
      end
      true_offset = (junk_bits + 513 - skip_bits % 513) % 513;
    endfunction

    // Payload bits are mostly ones with dense_ones, so that a block cut at a wrong offset nearly always fails
    function bit [63:0] payload_bits();
      if (dense_ones) return rng.next64() | rng.next64() | rng.next64();
      return rng.next64();
    endfunction

    function bit [65:0] control_block(bit [7:0] block_type);
      bit [63:0] payload;
      payload = payload_bits();
      if (traffic == TRAFFIC_IDLE) payload = '0;
      return {2'b10, block_type, payload[55:0]};
    endfunction

    function bit [65:0] data_block();
      return {2'b01, payload_bits()};
    endfunction

    function bit [7:0] idle_type();
      case (rng.below(8))
        0: return 8'h2D;
        1: return 8'h4B;
        2: return 8'h55;
        default: return 8'h1E;
      endcase
    endfunction

    function bit [7:0] start_type();
      case (rng.below(6))
        0: return 8'h33;
        1: return 8'h66;
        default: return 8'h78;
      endcase
    endfunction

    function bit [7:0] terminate_type();
      bit [7:0] types[8] = '{8'h87, 8'h99, 8'hAA, 8'hB4, 8'hCC, 8'hD2, 8'hE1, 8'hFF};
      return types[rng.below(8)];
    endfunction

    // A lightly loaded client sends frames of at most eight data blocks, with 8 to 40 idle blocks
    // of zero payload between them. A client of long frames sends 1,000 to 1,200 data blocks a
    // frame (8 to 9.6 KB) with one to four control blocks between frames, so a 513-bit block
    // with F = 1 comes only every 125 to 150 blocks.
    function int frame_length();
      if (traffic == TRAFFIC_LIGHT) return rng.below(9);
      if (traffic == TRAFFIC_LONG) return 1000 + rng.below(201);
      return rng.below(longest_frame + 1);
    endfunction

    function int idle_length();
      if (traffic == TRAFFIC_LIGHT) return 8 + rng.below(33);
      if (traffic == TRAFFIC_LONG) return 1 + rng.below(4);
      return rng.below(4);
    endfunction

    // Next client block of a stream in which frames may span 513-bit blocks
    function bit [65:0] frame_block(output bit was_outside);
      was_outside = !in_frame;
      if (!in_frame) begin
        if (idle_left > 0) begin
          idle_left--;
          if (traffic == TRAFFIC_LIGHT) return {2'b10, 8'h1E, 56'd0};
          return control_block(idle_type());
        end
        in_frame = 1'b1;
        data_left = frame_length();
        return control_block(start_type());
      end
      if (data_left > 0) begin
        data_left--;
        return data_block();
      end
      in_frame = 1'b0;
      idle_left = idle_length();
      return control_block(terminate_type());
    endfunction

    // Eight client blocks; outside[p] tells whether position p starts outside a frame
    function void client_group(output bit [65:0] group[8], output bit outside[8], input bit want_idle);
      if (traffic == TRAFFIC_IDLE || (want_idle && !in_frame)) begin
        for (int p = 0; p < 8; p++) begin
          group[p] = control_block(8'h1E);
          outside[p] = 1'b1;
        end
      end else if (traffic == TRAFFIC_CONTAINED) begin
        int start;
        int stop;
        start = rng.below(7);
        stop = start + 1 + rng.below(7 - start);
        if (rng.below(4) == 0) begin
          start = 8;
          stop = 8;
        end
        for (int p = 0; p < 8; p++) begin
          outside[p] = (p <= start || p > stop);
          if (p < start || p > stop) group[p] = control_block(idle_type());
          else if (p == start) group[p] = control_block(start_type());
          else if (p == stop) group[p] = control_block(terminate_type());
          else group[p] = data_block();
        end
      end else begin
        for (int p = 0; p < 8; p++) group[p] = frame_block(outside[p]);
      end
    endfunction

    // Eight blocks of mixed class, which nearly always break the order rule somewhere. Each slot
    // takes the class least used so far at its position and order state, looking one slot
    // ahead, so that a few dozen blocks meet every step of the rule.
    function void mixed_group(output bit [65:0] group[8]);
      frame_state_t state;
      state = frame;
      for (int p = 0; p < 8; p++) begin
        int best;
        int best_score;
        int first;
        best = 0;
        best_score = 1 << 30;
        first = rng.below(4);
        for (int i = 0; i < 4; i++) begin
          int kind;
          int score;
          frame_state_t after;
          kind = (first + i) % 4;
          after = frame_next(state, kind);
          score = 4 * mixed_uses[p][state][kind] + least_use((p + 1) % 8, after);
          if (score < best_score) begin
            best = kind;
            best_score = score;
          end
        end
        mixed_uses[p][state][best]++;
        group[p] = class_block(best);
        state = frame_next(state, best);
      end
    endfunction

    // A client block of order class kind (0 data, 1 start, 2 terminate, 3 other control)
    function bit [65:0] class_block(int kind);
      case (kind)
        0: return data_block();
        1: return control_block(start_type());
        2: return control_block(terminate_type());
        default: return control_block(idle_type());
      endcase
    endfunction

    function int least_use(int p, frame_state_t state);
      int lowest;
      lowest = mixed_uses[p][state][0];
      for (int kind = 1; kind < 4; kind++) begin
        if (mixed_uses[p][state][kind] < lowest) lowest = mixed_uses[p][state][kind];
      end
      return lowest;
    endfunction

    // Pack eight 66-bit blocks into one 513-bit block
    function bit [512:0] pack(bit [65:0] group[8]);
      bit [512:0] block;
      int rows;
      int row;
      rows = 0;
      for (int p = 0; p < 8; p++) begin
        if (group[p][65:64] == 2'b10) rows++;
      end
      block = '0;
      block[512] = (rows != 0);
      row = 0;
      for (int p = 0; p < 8; p++) begin
        if (group[p][65:64] == 2'b10) begin
          block[511 - 64 * row -: 64] = {(row != rows - 1), 3'(p), type_code(group[p][63:56]), group[p][55:0]};
          row++;
        end
      end
      for (int p = 0; p < 8; p++) begin
        if (group[p][65:64] != 2'b10) begin
          block[511 - 64 * row -: 64] = group[p][63:0];
          row++;
        end
      end
      return block;
    endfunction

    // Apply an order fault to one suitable position; returns 0 if the group has none
    function bit order_fault(fault_t fault, ref bit [65:0] group[8], input bit outside[8]);
      // An idle block in place of the first data block of a group that the decoder enters
      // inside a frame, so that only the order state left by the previous block makes it an error
      if (fault == FAULT_C_CARRIED) begin
        if (frame != FRAME_INSIDE || group[0][65:64] == 2'b10) return 1'b0;
        group[0] = control_block(8'h1E);
        return 1'b1;
      end

      for (int p = 0; p < 8; p++) begin
        bit is_control;
        bit [7:0] block_type;
        is_control = (group[p][65:64] == 2'b10);
        block_type = group[p][63:56];
        case (fault)
          FAULT_D_OUTSIDE: begin
            if (outside[p] && is_control && type_code(block_type) inside {4'h1, 4'h2, 4'h5, 4'h7}) begin
              group[p] = data_block();
              return 1'b1;
            end
          end
          FAULT_T_OUTSIDE: begin
            if (outside[p] && is_control && type_code(block_type) inside {4'h1, 4'h2, 4'h5, 4'h7}) begin
              group[p] = control_block(terminate_type());
              return 1'b1;
            end
          end
          FAULT_S_INSIDE: begin
            if (!outside[p] && !is_control) begin
              group[p] = control_block(start_type());
              return 1'b1;
            end
          end
          FAULT_C_INSIDE: begin
            if (!outside[p] && !is_control) begin
              group[p] = control_block(8'h1E);
              return 1'b1;
            end
          end
          default: ;
        endcase
      end
      return 1'b0;
    endfunction

    // Apply a chain fault to a packed block; returns 0 if the block does not suit it
    function bit chain_fault(fault_t fault, ref bit [512:0] block, input int rows);
      case (fault)
        FAULT_DUP_POS: begin
          if (rows < 2) return 1'b0;
          block[510:508] = block[446:444];
          return 1'b1;
        end
        FAULT_FALL_POS: begin
          if (rows < 2) return 1'b0;
          block[510:508] = 3'd7;
          block[446:444] = 3'd3;
          return 1'b1;
        end
        FAULT_NO_LAST: begin
          if (rows != 8) return 1'b0;
          block[63] = 1'b1;
          return 1'b1;
        end
        FAULT_ZERO_TYPE: begin
          if (rows < 1) return 1'b0;
          block[507:504] = 4'h0;
          return 1'b1;
        end
        FAULT_ALL_CONTROL: begin
          block[512] = 1'b1;
          for (int r = 0; r < 8; r++) block[511 - 64 * r] = 1'b1;
          return 1'b1;
        end

        // The flag bit of an all-data block read as 1. Row 0 is client data, and we give it the
        // bits of CB_TYPE code 0, so that the block fails the chain rule and leaves the order
        // state UNKNOWN. Rows that passed could leave a wrong known state and fail the next block
        // too.
        FAULT_FLAG_BIT: begin
          if (rows != 0) return 1'b0;
          block[507:504] = 4'h0;
          block[512] = 1'b1;
          return 1'b1;
        end
        default: return 1'b0;
      endcase
    endfunction

    function bit [512:0] next_block();
      bit [65:0] group[8];
      bit outside[8];
      bit [512:0] block;
      bit want_idle;
      bit mixed;
      bit chain_broken;
      bit fault_ready;
      int rows;
      fault_ready = faults.size() != 0 && blocks_made >= last_fault_block + longint'(fault_spacing);
      want_idle = (fault_ready && faults[0] == FAULT_NO_LAST);
      mixed = (mixed_left > 0 && blocks_made % 8 < 2);
      chain_broken = 1'b0;
      if (mixed) begin
        mixed_group(group);
        mixed_left--;
      end else begin
        client_group(group, outside, want_idle);

        // A frame cut short by an idle block and a new frame of 40 data blocks, in the first block
        // of the range that the decoder enters inside a frame. The block fails on the order rule
        // and leaves the order state INSIDE, and a chain fault follows three blocks later, so the
        // two blocks between have F = 0 and start inside the frame.
        if (blocks_made >= restart_from && blocks_made <= restart_until && frame == FRAME_INSIDE) begin
          group[0] = data_block();
          group[1] = control_block(8'h1E);
          group[2] = control_block(start_type());
          for (int p = 3; p < 8; p++) group[p] = data_block();
          in_frame = 1'b1;
          data_left = 40;
          planned[blocks_made + 3] = FAULT_ALL_CONTROL;
          restart_at = blocks_made;
          restart_from = -1;
          restart_until = -1;
          faults_made++;
        end

        // Chosen classes at a chosen block, two bits a position with position 0 lowest. The client
        // goes on outside a frame.
        if (planned_classes.exists(blocks_made)) begin
          for (int p = 0; p < 8; p++) group[p] = class_block((planned_classes[blocks_made] >> (2 * p)) & 3);
          in_frame = 1'b0;
          idle_left = idle_length();
          planned_classes.delete(blocks_made);
        end
        if (fault_ready && faults[0] inside {FAULT_D_OUTSIDE, FAULT_T_OUTSIDE, FAULT_S_INSIDE, FAULT_C_INSIDE, FAULT_C_CARRIED}) begin
          if (order_fault(faults[0], group, outside)) begin
            void'(faults.pop_front());
            faults_made++;
            last_fault_block = blocks_made;
          end
        end
      end
      block = pack(group);
      rows = 0;
      for (int p = 0; p < 8; p++) begin
        if (group[p][65:64] == 2'b10) rows++;
      end
      fault_ready = faults.size() != 0 && blocks_made >= last_fault_block + longint'(fault_spacing);
      if (!mixed && fault_ready && faults[0] inside {FAULT_DUP_POS, FAULT_FALL_POS, FAULT_NO_LAST, FAULT_ZERO_TYPE}) begin
        if (chain_fault(faults[0], block, rows)) begin
          void'(faults.pop_front());
          faults_made++;
          last_fault_block = blocks_made;
          chain_broken = 1'b1;
        end
      end

      // Bit errors at chosen blocks of the stream
      if (planned.exists(blocks_made)) begin
        if (chain_fault(planned[blocks_made], block, rows)) begin
          faults_made++;
          chain_broken = 1'b1;
        end
        planned.delete(blocks_made);
      end

      // Isolated bit errors, the first at or after block flag_error_at, then every 90 to 110
      // blocks, each moved on to the next all-data block
      if (!mixed && flag_error_at >= 0 && blocks_made >= flag_error_at) begin
        if (chain_fault(FAULT_FLAG_BIT, block, rows)) begin
          faults_made++;
          chain_broken = 1'b1;
          flag_error_blocks.push_back(blocks_made);
          flag_error_at = blocks_made + 90 + longint'(rng.below(21));
        end
      end

      // Follow the decoder's order state, and carry on from it after a mixed block
      if (chain_broken) begin
        frame = FRAME_UNKNOWN;
      end else begin
        for (int p = 0; p < 8; p++) frame = frame_next(frame, block_class(group[p]));
      end
      if (mixed) begin
        in_frame = (frame == FRAME_INSIDE);
        data_left = frame_length();
        idle_left = idle_length();
      end
      blocks_made++;
      return block;
    endfunction

    // Random bits in mid-stream move the true block boundary later
    function void insert_bits(int number);
      for (int i = 0; i < number; i++) begin
        bits = {bits[1534:0], rng.chance(50)};
        count++;
      end
      true_offset = (true_offset + number) % 513;
    endfunction

    function bit [511:0] next_word();
      bit [511:0] word;
      while (count < 512) begin
        bit [512:0] block;

        // Upstream slip before a chosen block
        if (blocks_made == longint'(insert_at_block)) begin
          moved_at = words_made * 512 + longint'(count);
          insert_bits(insert_count);
          insert_at_block = -1;
        end
        block = next_block();
        if (skip > 0) begin
          for (int i = 512; i >= 0; i--) begin
            if (skip > 0) begin
              skip--;
            end else begin
              bits = {bits[1534:0], block[i]};
              count++;
            end
          end
        end else begin
          bits = bits << 513;
          bits[512:0] = block;
          count += 513;
        end
      end
      word = bits[count - 1 -: 512];
      count -= 512;
      words_made++;
      return word;
    endfunction
  endclass

endpackage
