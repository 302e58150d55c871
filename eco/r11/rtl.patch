--- a/rtl/arcus_regs.sv
+++ b/rtl/arcus_regs.sv
@@ -48,6 +48,10 @@
 
   localparam logic [31:0] BLOCK_ID = 32'h41524344;
 
+  // OVERFLOW_COUNT (revision 1.1) at word 0x0010, 0x0040; 18 bits hold the most rule-6 outcomes a frame can give
+  localparam logic [12:0] WORD_OVERFLOW_COUNT = 13'h0010;
+  localparam int OVERFLOW_COUNT_BITS = 18;
+
   // Register slots below 0x0040
   localparam logic [3:0] SLOT_ID = 4'd0;
   localparam logic [3:0] SLOT_CTRL = 4'd1;
@@ -86,6 +90,7 @@
   logic        hit_descriptor;
   logic        hit_table;
   logic        hit_weight;
+  logic        hit_overflow_count;
 
   logic [3:0]  slot;
   logic [2:0]  layer;
@@ -110,6 +115,8 @@
   logic [15:0] frame_count;
   logic [15:0] last_box_count;
   logic [15:0] last_nms_interval;
+  logic [OVERFLOW_COUNT_BITS-1:0] overflow_running;
+  logic [OVERFLOW_COUNT_BITS-1:0] last_overflow_count;
   logic [31:0] perf_mac;
   logic [31:0] perf_frame;
   logic        in_frame;
@@ -150,6 +157,7 @@
       hit_descriptor <= request_addr[15:7] == 9'h002;
       hit_table <= request_addr[15:10] == 6'h04;
       hit_weight <= request_addr[15];
+      hit_overflow_count <= request_addr[15:2] == {1'b0, WORD_OVERFLOW_COUNT};
     end
   end
 
@@ -159,7 +167,7 @@
   assign descriptor_word = word_q[1:0];
   assign config_slot = (slot >= SLOT_FRAME_SIZE) & (slot <= SLOT_ANCHOR2);
 
-  assign refused = ~(hit_register | hit_descriptor | hit_table | hit_weight)
+  assign refused = ~(hit_register | hit_overflow_count | hit_descriptor | hit_table | hit_weight)
                  | (write_q & ~strobes_ok_q)
                  | (busy & (hit_table | hit_weight))
                  | (busy & write_q & (hit_descriptor | (hit_register & config_slot)));
@@ -226,8 +234,11 @@
       answer_data = 32'h0;
     end else if (hit_descriptor) begin
       answer_data = descriptor_data;
-    end else begin
+    end else if (hit_register) begin
       answer_data = register_data;
+    end else begin
+      // Only OVERFLOW_COUNT answers here, once the request is not refused and the other decoders miss
+      answer_data = 32'(last_overflow_count);
     end
   end
 
@@ -412,6 +423,20 @@
     end
   end
 
+  // Count rule-6 outcomes: the suppression unit raises overflow for one cycle after each. The running count
+  // restarts when the frame's results are latched, and a frame's outcomes all come before its trailer is taken
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      overflow_running <= '0;
+      last_overflow_count <= '0;
+    end else if (frame_done) begin
+      overflow_running <= OVERFLOW_COUNT_BITS'(overflow);
+      last_overflow_count <= overflow_running;
+    end else if (overflow) begin
+      overflow_running <= overflow_running + OVERFLOW_COUNT_BITS'(1);
+    end
+  end
+
   // Latch the results at frame end
   always_ff @(posedge clk) begin
     if (rst) begin
