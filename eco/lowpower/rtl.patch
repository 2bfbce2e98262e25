--- a/rtl/cal_engine.sv
+++ b/rtl/cal_engine.sv
@@ -138,6 +138,7 @@
     logic [255:0]      capture_rdata;
     logic              capture_ce;
     logic              capture_we;
+    logic              capture_macro_clk;
 
     // Update pass
     logic              read_live;
@@ -273,8 +274,18 @@
     assign capture_we = capture_write & ~core_rst;
     assign capture_wdata = {74'd0, record};
 
+    // The capture macros are clocked only on the clk_quarter edges where they are enabled, and on every edge
+    // while the core reset is asserted, as the engine gate is, and in scan shift. A macro does nothing on an
+    // edge with its chip enable low.
+    clock_gate u_capture_macro_gate (
+        .clk         (quarter_clk),
+        .enable      (capture_ce | core_rst),
+        .test_enable (scan_en),
+        .gated_clk   (capture_macro_clk)
+    );
+
     sram_256x64 u_capture0 (
-        .clk   (quarter_clk),
+        .clk   (capture_macro_clk),
         .ce    (capture_ce),
         .we    (capture_we),
         .addr  (capture_address),
@@ -283,7 +294,7 @@
     );
 
     sram_256x64 u_capture1 (
-        .clk   (quarter_clk),
+        .clk   (capture_macro_clk),
         .ce    (capture_ce),
         .we    (capture_we),
         .addr  (capture_address),
@@ -292,7 +303,7 @@
     );
 
     sram_256x64 u_capture2 (
-        .clk   (quarter_clk),
+        .clk   (capture_macro_clk),
         .ce    (capture_ce),
         .we    (capture_we),
         .addr  (capture_address),
@@ -301,7 +312,7 @@
     );
 
     sram_256x64 u_capture3 (
-        .clk   (quarter_clk),
+        .clk   (capture_macro_clk),
         .ce    (capture_ce),
         .we    (capture_we),
         .addr  (capture_address),
--- a/rtl/coef_bank.sv
+++ b/rtl/coef_bank.sv
@@ -10,6 +10,7 @@
     input  logic               quarter_clk,
     input  logic               core_rst,
     input  logic               quarter_rst,
+    input  logic               scan_en,
     input  logic [7:0]         row_phase,
     input  logic               bank_sel,
     input  logic               window_valid,
@@ -41,6 +42,7 @@
     logic         lane_ce;
     logic [1:0]   lane_target;
 
+    logic [1:0]       bank_clk;
     logic [1:0]       bank_active;
     logic [1:0]       engine_owns;
     logic [1:0]       bank_ce;
@@ -109,9 +111,28 @@
         end
     end
 
+    // Bank clocks
+    // A bank's macros are clocked only on the edges where the bank is enabled, which is every edge for the
+    // active bank and the engine's accesses for the shadow bank. Each gate is open while the core reset is
+    // asserted, as the unit gates are, and in scan shift. A macro does nothing on an edge with its chip
+    // enable low, so the banks store and read as they did on the free-running clock.
+    clock_gate u_bank_a_gate (
+        .clk         (core_clk),
+        .enable      (bank_ce[0] | core_rst),
+        .test_enable (scan_en),
+        .gated_clk   (bank_clk[0])
+    );
+
+    clock_gate u_bank_b_gate (
+        .clk         (core_clk),
+        .enable      (bank_ce[1] | core_rst),
+        .test_enable (scan_en),
+        .gated_clk   (bank_clk[1])
+    );
+
     // Bank A
     sram_256x128 u_bank_a_wide (
-        .clk   (core_clk),
+        .clk   (bank_clk[0]),
         .ce    (bank_ce[0]),
         .we    (bank_we[0]),
         .addr  (bank_addr[0]),
@@ -120,7 +141,7 @@
     );
 
     sram_256x32 u_bank_a_narrow (
-        .clk   (core_clk),
+        .clk   (bank_clk[0]),
         .ce    (bank_ce[0]),
         .we    (bank_we[0]),
         .addr  (bank_addr[0]),
@@ -130,7 +151,7 @@
 
     // Bank B
     sram_256x128 u_bank_b_wide (
-        .clk   (core_clk),
+        .clk   (bank_clk[1]),
         .ce    (bank_ce[1]),
         .we    (bank_we[1]),
         .addr  (bank_addr[1]),
@@ -139,7 +160,7 @@
     );
 
     sram_256x32 u_bank_b_narrow (
-        .clk   (core_clk),
+        .clk   (bank_clk[1]),
         .ce    (bank_ce[1]),
         .we    (bank_we[1]),
         .addr  (bank_addr[1]),
--- a/rtl/jcr.sv
+++ b/rtl/jcr.sv
@@ -169,6 +169,7 @@
         .quarter_clk  (quarter_clk),
         .core_rst     (core_rst),
         .quarter_rst  (quarter_rst),
+        .scan_en      (scan_en),
         .row_phase    (lane_phase[0]),
         .bank_sel     (bank_sel),
         .window_valid (window_valid),
@@ -189,6 +190,7 @@
         .quarter_clk  (quarter_clk),
         .core_rst     (core_rst),
         .quarter_rst  (quarter_rst),
+        .scan_en      (scan_en),
         .row_phase    (lane_phase[1]),
         .bank_sel     (bank_sel),
         .window_valid (window_valid),
@@ -209,6 +211,7 @@
         .quarter_clk  (quarter_clk),
         .core_rst     (core_rst),
         .quarter_rst  (quarter_rst),
+        .scan_en      (scan_en),
         .row_phase    (lane_phase[2]),
         .bank_sel     (bank_sel),
         .window_valid (window_valid),
@@ -229,6 +232,7 @@
         .quarter_clk  (quarter_clk),
         .core_rst     (core_rst),
         .quarter_rst  (quarter_rst),
+        .scan_en      (scan_en),
         .row_phase    (lane_phase[3]),
         .bank_sel     (bank_sel),
         .window_valid (window_valid),
