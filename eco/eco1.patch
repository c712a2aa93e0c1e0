--- a/rtl/tcd_pkg.sv
+++ b/rtl/tcd_pkg.sv
@@ -16,7 +16,7 @@
   // Register defaults
   localparam logic [6:0] LOCK_COUNT_DEFAULT = 7'd64;
   localparam logic [4:0] UNLOCK_COUNT_DEFAULT = 5'd16;
-  localparam logic [31:0] ID_VALUE = 32'h5443_4401;
+  localparam logic [31:0] ID_VALUE = 32'h5443_4402;
 
   // Sync headers and the error block
   localparam logic [1:0] SYNC_DATA = 2'b01;
--- a/rtl/tcd_port_output.sv
+++ b/rtl/tcd_port_output.sv
@@ -18,6 +18,8 @@
   logic [2:0] trib;
   logic [71:0] word;
 
+  localparam logic [71:0] IDLE_WORD = {2'b11, 70'd0};
+
   // Slot sequence
   assign sending = !port_flush && !port_empty;
   assign read_free = sending && read_slot == 3'd7;
@@ -44,16 +46,20 @@
     trib <= read_trib;
   end
 
-  // Lane word with even parity
+  // Lane word with odd parity
   assign word[65:0] = block;
   assign word[68:66] = trib;
   assign word[69] = 1'b1;
-  assign word[70] = ^word[35:0];
-  assign word[71] = ^word[69:36];
+  assign word[70] = ~^word[35:0];
+  assign word[71] = ~^word[69:36];
 
+  // A running port with nothing to send gives the idle word, whose parity bits alone are set.
+  // The lanes stay at 0 during a reset, so that a port in reset still reads as stopped.
   always_ff @(posedge port_clk) begin
-    if (port_flush || !read_valid) begin
+    if (port_flush) begin
       lane_word <= '0;
+    end else if (!read_valid) begin
+      lane_word <= IDLE_WORD;
     end else begin
       lane_word <= word;
     end
--- a/tb/tcd_model.sv
+++ b/tb/tcd_model.sv
@@ -117,18 +117,21 @@
     end
   endfunction
 
-  // Lane word of one 66-bit block
+  // Lane word of one 66-bit block, with odd parity
   function automatic bit [71:0] lane_word(bit [65:0] slot, bit [2:0] local_trib);
     bit [71:0] word;
     word = '0;
     word[65:0] = slot;
     word[68:66] = local_trib;
     word[69] = 1'b1;
-    word[70] = ^word[35:0];
-    word[71] = ^word[69:36];
+    word[70] = ~^word[35:0];
+    word[71] = ~^word[69:36];
     return word;
   endfunction
 
+  // Word of a running port with no block to send: valid 0 and only the parity bits set
+  localparam bit [71:0] IDLE_LANE_WORD = {2'b11, 70'd0};
+
   // One block as it must leave a port
   class lane_entry;
     bit [65:0] slots[8];
@@ -144,10 +147,12 @@
     order_t state[8];
     longint type_errors;
     bit order_seen[8][3][4];
+    longint carried_errors[8];
 
     function new();
       reset();
       foreach (order_seen[p, s, k]) order_seen[p][s][k] = 1'b0;
+      foreach (carried_errors[l]) carried_errors[l] = 0;
     endfunction
 
     // Order steps taken so far, by position, state and block class (96 in all)
@@ -170,13 +175,19 @@
     endfunction
 
     function void reset();
-      for (int l = 0; l < 8; l++) state[l] = ORDER_UNKNOWN;
+      flush();
       type_errors = 0;
     endfunction
 
+    // A port or core reset flushes the partition, which leaves every order state at UNKNOWN
+    function void flush();
+      for (int l = 0; l < 8; l++) state[l] = ORDER_UNKNOWN;
+    endfunction
+
     function lane_entry process(bit [512:0] block, bit [2:0] local_trib);
       lane_entry entry;
       int rows;
+      bit carried;
       entry = new();
       entry.local_trib = local_trib;
       if (!chain_rule(block, rows)) begin
@@ -186,12 +197,21 @@
         return entry;
       end
       rebuild(block, rows, entry.slots);
+
+      // Errors met while the state is still the one left by the previous block, which needs
+      // only data slots ahead of the error
+      carried = 1'b1;
       for (int p = 0; p < 8; p++) begin
-        order_seen[p][int'(state[local_trib])][int'(slot_kind(entry.slots[p]))] = 1'b1;
-        if (order_error(state[local_trib], slot_kind(entry.slots[p]))) begin
+        kind_t kind;
+        kind = slot_kind(entry.slots[p]);
+        order_seen[p][int'(state[local_trib])][int'(kind)] = 1'b1;
+        if (order_error(state[local_trib], kind)) begin
           entry.slots[p] = ERROR_SLOT;
           type_errors++;
+          if (carried) carried_errors[local_trib]++;
+          carried = 1'b0;
         end
+        if (kind != KIND_D) carried = 1'b0;
       end
       return entry;
     endfunction
@@ -317,6 +337,11 @@
       release_time = now;
     endfunction
 
+    // A block accepted in this gap never reaches the partition's order check
+    function bit in_reset_gap(realtime now);
+      return port_in_reset || (resets_pending > 0 && now < up_time());
+    endfunction
+
     // Blocks of a reset still queued when no later block arrived count as missing
     function void settle();
       if (resets_pending == 0) return;
@@ -588,6 +613,7 @@
             int port;
             port = int'(bind_port[t]);
             entry = ports[port].process(block, bind_local[t]);
+            if (checkers[port].in_reset_gap(now)) ports[port].flush();
             entry.trib = t;
             entry.accept_time = now;
             entry.word_index = index;
--- a/tb/tcd_stimulus.sv
+++ b/tb/tcd_stimulus.sv
@@ -46,7 +46,8 @@
     FAULT_D_OUTSIDE,
     FAULT_S_INSIDE,
     FAULT_C_INSIDE,
-    FAULT_T_OUTSIDE
+    FAULT_T_OUTSIDE,
+    FAULT_C_CARRIED
   } fault_t;
 
   // Order state that a decoder holds between 66-bit blocks
@@ -312,6 +313,14 @@
 
     // Apply an order fault to one suitable position; returns 0 if the group has none
     function bit order_fault(fault_t fault, ref bit [65:0] group[8], input bit outside[8]);
+      // An idle block in place of the first data block of a group that the decoder enters
+      // inside a frame, so that only the order state left by the previous block makes it an error
+      if (fault == FAULT_C_CARRIED) begin
+        if (frame != FRAME_INSIDE || group[0][65:64] == 2'b10) return 1'b0;
+        group[0] = control_block(8'h1E);
+        return 1'b1;
+      end
+
       for (int p = 0; p < 8; p++) begin
         bit is_control;
         bit [7:0] block_type;
@@ -392,7 +401,7 @@
         mixed_left--;
       end else begin
         client_group(group, outside, want_idle);
-        if (faults.size() != 0 && faults[0] inside {FAULT_D_OUTSIDE, FAULT_T_OUTSIDE, FAULT_S_INSIDE, FAULT_C_INSIDE}) begin
+        if (faults.size() != 0 && faults[0] inside {FAULT_D_OUTSIDE, FAULT_T_OUTSIDE, FAULT_S_INSIDE, FAULT_C_INSIDE, FAULT_C_CARRIED}) begin
           if (order_fault(faults[0], group, outside)) begin
             void'(faults.pop_front());
             faults_made++;
--- a/tb/tcd_tb.sv
+++ b/tb/tcd_tb.sv
@@ -21,7 +21,7 @@
   localparam bit [11:0] ADDR_LOCK_CFG = 12'h004;
   localparam bit [11:0] ADDR_STATUS = 12'h008;
   localparam bit [11:0] ADDR_TRIB_INIT = 12'h00C;
-  localparam bit [31:0] ID_EXPECTED = 32'h5443_4401;
+  localparam bit [31:0] ID_EXPECTED = 32'h5443_4402;
   localparam bit [31:0] LOCK_CFG_DEFAULT = 32'h0000_1040;
 
   function automatic bit [11:0] addr_bind(int t);
@@ -517,6 +517,19 @@
     if (!error || aborted) check_fail($sformatf("access to %h with size %0d did not end with ERROR", address, size));
   endtask
 
+  // ID register
+  function automatic string id_text(bit [31:0] value);
+    return $sformatf("%h_%h", value[31:16], value[15:0]);
+  endfunction
+
+  task automatic check_id(input string occasion);
+    bit [31:0] data;
+    bit error;
+    reg_read(ADDR_ID, data, error);
+    if (error) check_fail($sformatf("ID read %s ended with ERROR", occasion));
+    else if (data != ID_EXPECTED) check_fail($sformatf("ID read %s gave %s, expected %s", occasion, id_text(data), id_text(ID_EXPECTED)));
+  endtask
+
   // Slot reads, bracketed by the words accepted around the access
   longint slot_reads = 0;
   realtime slot_latency_max = 0;
@@ -597,6 +610,7 @@
   bit receive_enable = 1'b0;
   bit [17:0] lane_queue [8][4][$];
   realtime lane_change [8][4];
+  longint lane_rises [8][4];
   longint valid_words [8];
   longint idle_words [8];
   bit previous_valid [8];
@@ -612,6 +626,33 @@
   int phase_latency_count [4];
 
   bit [71:0] recent_words [8][$];
+  longint reset_words [8];
+  longint lane_faults [8];
+
+  // Only the first lane fault of each port is reported, so that one wrong word format cannot
+  // hide the other failures of the run. finish_run gives the totals.
+  function automatic void lane_fault(int n, string message);
+    lane_faults[n]++;
+    if (lane_faults[n] == 1) check_fail(message);
+  endfunction
+
+  function automatic string lane_text(bit [71:0] word);
+    return $sformatf("%h %h %h %h", word[17:0], word[35:18], word[53:36], word[71:54]);
+  endfunction
+
+  // Both parity bits odd on every word, and the idle word whenever valid is low
+  function automatic void check_word_format(int n, bit [71:0] word);
+    string faults;
+    faults = "";
+    if (^{word[70], word[35:0]} != 1'b1) faults = {faults, ", parity 0 even over w[35:0]"};
+    if (^{word[71], word[69:36]} != 1'b1) faults = {faults, ", parity 1 even over w[69:36]"};
+    if (!word[69] && word != IDLE_LANE_WORD) faults = {faults, $sformatf(", valid low but not the idle word (lanes 0..3 %s)", lane_text(IDLE_LANE_WORD))};
+    if (faults != "") lane_fault(n, $sformatf("port %0d lane word %h (lanes 0..3 %s)%s", n, word, lane_text(word), faults));
+  endfunction
+
+  function automatic bit reset_pin_low(int n);
+    return port_rst_n[n] === 1'b0 || core_rst_n === 1'b0;
+  endfunction
 
   function automatic void lane_word_received(int n, bit [71:0] word);
     bit idle_start;
@@ -619,14 +660,20 @@
     if (recent_words[n].size() > 24) void'(recent_words[n].pop_front());
     idle_start = !previous_valid[n];
     previous_valid[n] = word[69];
+
+    // The flush clears the lane word on the edge that may also give the lane clock its last
+    // rise, so one zero word can arrive once a reset pin is low
+    if (word == '0 && reset_pin_low(n)) begin
+      reset_words[n]++;
+      return;
+    end
+
+    check_word_format(n, word);
     if (!word[69]) begin
       idle_words[n]++;
-      if (word != '0) check_fail($sformatf("port %0d lane word %h has valid low but is not zero", n, word));
       return;
     end
     valid_words[n]++;
-    if ((^word[35:0]) != word[70]) check_fail($sformatf("port %0d lane word %h: parity bit 70 wrong", n, word));
-    if ((^word[69:36]) != word[71]) check_fail($sformatf("port %0d lane word %h: parity bit 71 wrong", n, word));
     for (int h = 0; h < HYPOTHESES; h++) begin
       bit first_slot;
       realtime latency;
@@ -662,6 +709,8 @@
     for (genvar l = 0; l < 4; l++) begin : lane
       always @(lane_data[n][l]) lane_change[n][l] = $realtime;
 
+      always @(posedge lane_clk[n][l]) lane_rises[n][l]++;
+
       always @(posedge lane_clk[n][l]) begin
         if (receive_enable) begin
           if ($isunknown(lane_data[n][l])) begin
@@ -689,6 +738,37 @@
         end
       end
     end
+
+    // Lanes idle during a core reset too, which flushes the port side as well
+    int core_reset_cycles = 0;
+    always @(posedge port_clk[n]) begin
+      if (core_rst_n === 1'b0) core_reset_cycles++;
+      else core_reset_cycles = 0;
+      if (receive_enable && core_reset_cycles > 6) begin
+        for (int l = 0; l < 4; l++) begin
+          if (lane_clk[n][l] !== 1'b1 || lane_data[n][l] !== '0) begin
+            lane_fault(n, $sformatf("port %0d lane %0d carries %h with its clock at %b in core reset, expected 0 with the clock high",
+                                    n, l, lane_data[n][l], lane_clk[n][l]));
+          end
+        end
+      end
+    end
+
+    // A running port sends a word in every port cycle, so each lane clock rises once per cycle
+    // from the sixth edge after both reset pins are high
+    int run_cycles = 0;
+    longint rises_before [4];
+    always @(posedge port_clk[n]) begin
+      if (port_rst_n[n] === 1'b1 && core_rst_n === 1'b1) run_cycles++;
+      else run_cycles = 0;
+      for (int l = 0; l < 4; l++) begin
+        if (receive_enable && run_cycles > 6 && lane_rises[n][l] != rises_before[l] + 1) begin
+          lane_fault(n, $sformatf("port %0d lane %0d clock rose %0d times in a port cycle of a running port",
+                                  n, l, lane_rises[n][l] - rises_before[l]));
+        end
+        rises_before[l] = lane_rises[n][l];
+      end
+    end
   end
 
   // Ingress to partition latency
@@ -909,7 +989,10 @@
   // Reset pulses
   task automatic assert_port_reset(input int p);
     port_rst_n[p] = 1'b0;
-    for (int h = 0; h < HYPOTHESES; h++) models[h].checkers[p].note_port_reset();
+    for (int h = 0; h < HYPOTHESES; h++) begin
+      models[h].checkers[p].note_port_reset();
+      models[h].ports[p].flush();
+    end
   endtask
 
   task automatic release_port_reset(input int p);
@@ -1064,7 +1147,7 @@
     release_core_reset();
     receive_enable = 1'b1;
     wait_init(1'b0);
-    expect_read(ADDR_ID, ID_EXPECTED, '1);
+    check_id("after bring-up");
     expect_read(ADDR_LOCK_CFG, LOCK_CFG_DEFAULT, '1);
   endtask
 
@@ -1426,6 +1509,38 @@
       if (!reference().tribs[tribs[i]].lock) check_fail($sformatf("tributary %0d lost lock under blocks of mixed class", tribs[i]));
     end
 
+    // Order errors that only the state left by the previous block can show, on every local
+    // number of every port. Each round moves the tributaries up two local numbers and sends
+    // order faults until the model has seen such an error on both numbers of each port. Two
+    // faults go out first, because the first block on a new local number starts from UNKNOWN
+    // and can leave it there.
+    for (int round = 0; round < 4; round++) begin
+      if (round != 0) begin
+        foreach (tribs[i]) bind_trib(tribs[i], tribs[i] % 8, tribs[i] / 8 + 2 * round);
+      end
+      for (int attempt = 0; attempt < 6; attempt++) begin
+        bit pending;
+        pending = 1'b0;
+        foreach (tribs[i]) begin
+          if (reference().ports[tribs[i] % 8].carried_errors[tribs[i] / 8 + 2 * round] == 0) begin
+            repeat (attempt == 0 ? 2 : 1) sources[tribs[i]].faults.push_back(FAULT_C_CARRIED);
+            pending = 1'b1;
+          end
+        end
+        if (!pending) break;
+        auto_mode = 1'b1;
+        wait_faults_sent(tribs, 2000.0);
+        #100.0;
+        stop_traffic();
+        wait_drained(2000.0);
+      end
+    end
+    for (int p = 0; p < 8; p++) begin
+      for (int l = 0; l < 8; l++) begin
+        if (reference().ports[p].carried_errors[l] == 0) check_fail($sformatf("port %0d local %0d met no order error carried from its previous block", p, l));
+      end
+    end
+
     // Lock loss at the unlock count, then relock, on two tributaries with a clean window
     configure(3, 3);
     for (int t = 16; t < 18; t++) begin
@@ -1575,7 +1690,34 @@
       read_drop(p, drops);
       if (drops != 0) check_fail($sformatf("DROP[%0d] counted %0d with the port up", p, drops));
     end
-    final_counters('{0, 5, 11});
+
+    // Order state after a port reset. Tributary 22 stops inside a frame at port 6, local 2,
+    // and its first block after the reset begins with an idle block where a data block was.
+    // That block is legal only from the UNKNOWN state that the reset leaves. The source makes
+    // a block one word before the aligner completes it, so the fault is in place once the
+    // last word ahead of the reset has been offered.
+    start_source(22, TRAFFIC_FRAMES, 0, 0);
+    bind_trib(22, 6, 2);
+    auto_tribs = '{22};
+    auto_mode = 1'b1;
+    wait_locked('{22}, 1000.0);
+    stop_traffic();
+    sources[22].faults.push_back(FAULT_C_CARRIED);
+    for (int k = 0; k < 64 && sources[22].faults.size() != 0; k++) begin
+      offer_words(22, 1);
+      wait_offers_done(1000.0);
+    end
+    wait_drained(2000.0);
+    if (reference().ports[6].state[2] != ORDER_INSIDE) check_fail("tributary 22 was not inside a frame at port 6 before the reset");
+    pulse_port_reset(6, RESET_LENGTH);
+    repeat (2 * PORT_UP_EDGES) @(posedge core_clk);
+    offer_words(22, 2);
+    wait_recovered(6, 1000.0);
+    wait_offers_done(1000.0);
+    wait_drained(2000.0);
+    read_drop(6, drops);
+    close_port_reset(6, drops);
+    final_counters('{0, 5, 11, 22});
   endtask
 
   // Core reset in mid-traffic, at several points of a transfer
@@ -1621,7 +1763,7 @@
     #200.0;
     for (int round = 0; round < 6; round++) begin
       bit [31:0] lock_before;
-      for (int k = 0; k <= round; k++) expect_read(ADDR_ID, ID_EXPECTED, '1);
+      for (int k = 0; k <= round; k++) check_id($sformatf("before core reset %0d", round));
       lock_before = reference().lock_cfg();
       if (round == 0) begin
         // Every binding entry set, with no traffic on the new ones, so that the reset must clear each
@@ -1700,8 +1842,8 @@
       // First cycle after the reset
       ahb_transfer(1'b0, ADDR_ID, '0, 3'b010, data, error, aborted, cycles);
       if (error || aborted || data != ID_EXPECTED) begin
-        check_fail($sformatf("ID read in the first cycle after an hclk reset %0d cycles into an access gave %h, ERROR %0d, after %0d cycles",
-                             offset, data, error, cycles));
+        check_fail($sformatf("ID read in the first cycle after an hclk reset %0d cycles into an access gave %s, ERROR %0d, after %0d cycles, expected %s",
+                             offset, id_text(data), error, cycles, id_text(ID_EXPECTED)));
       end
 
       // The write in flight took effect in full or not at all
@@ -1840,7 +1982,7 @@
     expect_error(1'b0, ADDR_ID, 3'b001);
     expect_error(1'b1, ADDR_LOCK_CFG, 3'b000);
     reg_write(ADDR_ID, 32'hFFFF_FFFF);
-    expect_read(ADDR_ID, ID_EXPECTED, '1);
+    check_id("after a write to it");
     expect_read(ADDR_LOCK_CFG, LOCK_CFG_DEFAULT, '1);
 
     configure(4, 16);
@@ -2018,6 +2160,22 @@
     end
   endtask
 
+  // Every port must have sent idle words, or the idle check never ran on it
+  function automatic void lane_summary();
+    longint idle_total;
+    longint reset_total;
+    idle_total = 0;
+    reset_total = 0;
+    for (int p = 0; p < 8; p++) begin
+      idle_total += idle_words[p];
+      reset_total += reset_words[p];
+      if (idle_words[p] == 0) check_fail($sformatf("port %0d sent no idle word", p));
+      if (lane_faults[p] > 1) check_fail($sformatf("port %0d had %0d lane faults in all, the first reported above", p, lane_faults[p]));
+    end
+    $display("LANES %0d lane words checked for odd parity (%0d valid, %0d idle), %0d zero words as a reset began",
+             valid_total() + idle_total, valid_total(), idle_total, reset_total);
+  endfunction
+
   // Summary and verdict
   task automatic finish_run();
     if (finished) return;
@@ -2030,6 +2188,7 @@
       if (paced_latency_max > 24.0) check_fail($sformatf("a block took %0.3f ns from ingress to an idle port's lanes", paced_latency_max));
     end
     partition_summary();
+    lane_summary();
     for (int h = 0; h < HYPOTHESES; h++) begin
       if (models[h].alive()) $display("MODEL %s: matches", models[h].name);
       else $display("MODEL %s: %s", models[h].name, models[h].first_failure());
@@ -2103,6 +2262,8 @@
       valid_words[p] = 0;
       idle_words[p] = 0;
       previous_valid[p] = 1'b0;
+      reset_words[p] = 0;
+      lane_faults[p] = 0;
       for (int l = 0; l < 4; l++) lane_change[p][l] = 0;
     end
     for (int s = 0; s <= 8; s++) spacing_seen[s] = 0;
