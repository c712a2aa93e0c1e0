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
