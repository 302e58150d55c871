--- a/rtl/arcus_decoder.sv
+++ b/rtl/arcus_decoder.sv
@@ -4,6 +4,7 @@
   input  logic                  clk,
   input  logic                  rst,
   input  logic                  scan_en,
+  input  logic                  test_enable,
   input  arcus_pkg::frame_cfg_t frame_cfg,
 
   input  logic                  head_valid,
@@ -206,6 +207,7 @@
   arcus_sram #(.WORDS(256), .BITS(32)) u_table (
     .clk(clk),
     .scan_en(scan_en),
+    .test_enable(test_enable),
     .ce(sram_ce),
     .we(sram_we),
     .addr(sram_addr),
--- a/rtl/arcus_engine.sv
+++ b/rtl/arcus_engine.sv
@@ -132,6 +132,7 @@
     .clk(clk),
     .rst(rst),
     .scan_en(scan_en),
+    .test_enable(test_enable),
     .read_enable(read_enable),
     .read_addr(read_addr),
     .read_data(read_data),
@@ -226,6 +227,7 @@
     .clk(clk),
     .rst(rst),
     .scan_en(scan_en),
+    .test_enable(test_enable),
     .issue_valid(issue_valid),
     .issue_weight_addr(issue_weight_addr),
     .param_load(param_load),
--- a/rtl/arcus_post.sv
+++ b/rtl/arcus_post.sv
@@ -46,6 +46,7 @@
     .clk(clk),
     .rst(rst),
     .scan_en(scan_en),
+    .test_enable(test_enable),
     .frame_cfg(frame_cfg),
     .head_valid(head_valid),
     .head_kind(head_kind),
@@ -92,6 +93,7 @@
     .clk(suppress_clk),
     .rst(rst),
     .scan_en(scan_en),
+    .test_enable(test_enable),
     .grid_shift(frame_cfg.grid_shift),
     .due_margin(frame_cfg.due_margin),
     .iou_max(frame_cfg.iou_max),
--- a/rtl/arcus_row_buffer.sv
+++ b/rtl/arcus_row_buffer.sv
@@ -6,6 +6,7 @@
   input  logic                clk,
   input  logic                rst,
   input  logic                scan_en,
+  input  logic                test_enable,
 
   input  logic [3:0]          read_enable,
   input  logic [3:0][7:0]     read_addr,
@@ -179,6 +180,7 @@
     arcus_sram #(.WORDS(ROW_WORDS), .BITS(ROW_BITS)) u_sram (
       .clk(clk),
       .scan_en(scan_en),
+      .test_enable(test_enable),
       .ce(bank_ce[b]),
       .we(bank_we[b]),
       .addr(bank_addr[b]),
--- a/rtl/arcus_sram.sv
+++ b/rtl/arcus_sram.sv
@@ -1,5 +1,9 @@
 // Single-port SRAM wrapper
 
+// The macro's clock passes a clock gate that its own enable opens, so that the macro sees an edge only in a cycle
+// in which it is accessed; the test enable holds the gate open in test mode. Its read data then hold from one
+// access to the next, where the ungated macro's changed at every edge.
+
 module arcus_sram #(
   parameter int WORDS = 256,
   parameter int BITS = 128,
@@ -7,6 +11,7 @@
 ) (
   input  logic                 clk,
   input  logic                 scan_en,
+  input  logic                 test_enable,
   input  logic                 ce,
   input  logic                 we,
   input  logic [ADDR_BITS-1:0] addr,
@@ -18,21 +23,30 @@
   logic enable;
   assign enable = ce & ~scan_en;
 
+  // The gate takes ce itself, not the held enable: scan_en opens it through the test enable anyway
+  logic macro_clk;
+  arcus_clock_gate u_clock_gate (
+    .clk(clk),
+    .enable(ce),
+    .test_enable(test_enable),
+    .gated_clk(macro_clk)
+  );
+
   if (WORDS == 256 && BITS == 256) begin : g_256x256
     fakeram7_256x256 u_macro (
-      .clk(clk), .ce_in(enable), .we_in(we), .addr_in(addr), .wd_in(wdata), .rd_out(rdata)
+      .clk(macro_clk), .ce_in(enable), .we_in(we), .addr_in(addr), .wd_in(wdata), .rd_out(rdata)
     );
   end else if (WORDS == 256 && BITS == 128) begin : g_256x128
     fakeram_256x128 u_macro (
-      .clk(clk), .ce_in(enable), .we_in(we), .addr_in(addr), .wd_in(wdata), .rd_out(rdata)
+      .clk(macro_clk), .ce_in(enable), .we_in(we), .addr_in(addr), .wd_in(wdata), .rd_out(rdata)
     );
   end else if (WORDS == 256 && BITS == 32) begin : g_256x32
     fakeram7_256x32 u_macro (
-      .clk(clk), .ce_in(enable), .we_in(we), .addr_in(addr), .wd_in(wdata), .rd_out(rdata)
+      .clk(macro_clk), .ce_in(enable), .we_in(we), .addr_in(addr), .wd_in(wdata), .rd_out(rdata)
     );
   end else begin : g_128x64
     fakeram7_128x64 u_macro (
-      .clk(clk), .ce_in(enable), .we_in(we), .addr_in(addr), .wd_in(wdata), .rd_out(rdata)
+      .clk(macro_clk), .ce_in(enable), .we_in(we), .addr_in(addr), .wd_in(wdata), .rd_out(rdata)
     );
   end
 
--- a/rtl/arcus_suppress.sv
+++ b/rtl/arcus_suppress.sv
@@ -4,6 +4,7 @@
   input  logic                  clk,
   input  logic                  rst,
   input  logic                  scan_en,
+  input  logic                  test_enable,
   input  logic [2:0]            grid_shift,
   input  logic [8:0]            due_margin,
   input  logic [7:0]            iou_max,
@@ -110,6 +111,7 @@
     arcus_sram #(.WORDS(STORE_BANK_WORDS), .BITS(64)) u_store (
       .clk(clk),
       .scan_en(scan_en),
+      .test_enable(test_enable),
       .ce(bank_enable[bank]),
       .we(bank_write),
       .addr(bank_address),
--- a/rtl/arcus_weight_fetch.sv
+++ b/rtl/arcus_weight_fetch.sv
@@ -4,6 +4,7 @@
   input  logic         clk,
   input  logic         rst,
   input  logic         scan_en,
+  input  logic         test_enable,
   input  logic         issue_valid,
   input  logic [9:0]   issue_weight_addr,
   input  logic         param_load,
@@ -65,6 +66,7 @@
     arcus_sram #(.WORDS(256), .BITS(256)) u_sram (
       .clk(clk),
       .scan_en(scan_en),
+      .test_enable(test_enable),
       .ce(bank_enable[bank]),
       .we(word_write),
       .addr(word_addr[7:0]),
