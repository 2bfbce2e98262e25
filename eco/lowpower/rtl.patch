--- a/rtl/cal_engine.sv
+++ b/rtl/cal_engine.sv
@@ -274,39 +274,47 @@
     assign capture_wdata = {74'd0, record};
 
     sram_256x64 u_capture0 (
-        .clk   (quarter_clk),
-        .ce    (capture_ce),
-        .we    (capture_we),
-        .addr  (capture_address),
-        .wdata (capture_wdata[63:0]),
-        .rdata (capture_rdata[63:0])
+        .clk     (quarter_clk),
+        .rst     (core_rst),
+        .scan_en (scan_en),
+        .ce      (capture_ce),
+        .we      (capture_we),
+        .addr    (capture_address),
+        .wdata   (capture_wdata[63:0]),
+        .rdata   (capture_rdata[63:0])
     );
 
     sram_256x64 u_capture1 (
-        .clk   (quarter_clk),
-        .ce    (capture_ce),
-        .we    (capture_we),
-        .addr  (capture_address),
-        .wdata (capture_wdata[127:64]),
-        .rdata (capture_rdata[127:64])
+        .clk     (quarter_clk),
+        .rst     (core_rst),
+        .scan_en (scan_en),
+        .ce      (capture_ce),
+        .we      (capture_we),
+        .addr    (capture_address),
+        .wdata   (capture_wdata[127:64]),
+        .rdata   (capture_rdata[127:64])
     );
 
     sram_256x64 u_capture2 (
-        .clk   (quarter_clk),
-        .ce    (capture_ce),
-        .we    (capture_we),
-        .addr  (capture_address),
-        .wdata (capture_wdata[191:128]),
-        .rdata (capture_rdata[191:128])
+        .clk     (quarter_clk),
+        .rst     (core_rst),
+        .scan_en (scan_en),
+        .ce      (capture_ce),
+        .we      (capture_we),
+        .addr    (capture_address),
+        .wdata   (capture_wdata[191:128]),
+        .rdata   (capture_rdata[191:128])
     );
 
     sram_256x64 u_capture3 (
-        .clk   (quarter_clk),
-        .ce    (capture_ce),
-        .we    (capture_we),
-        .addr  (capture_address),
-        .wdata (capture_wdata[255:192]),
-        .rdata (capture_rdata[255:192])
+        .clk     (quarter_clk),
+        .rst     (core_rst),
+        .scan_en (scan_en),
+        .ce      (capture_ce),
+        .we      (capture_we),
+        .addr    (capture_address),
+        .wdata   (capture_wdata[255:192]),
+        .rdata   (capture_rdata[255:192])
     );
 
     // Engine clock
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
@@ -111,40 +112,48 @@
 
     // Bank A
     sram_256x128 u_bank_a_wide (
-        .clk   (core_clk),
-        .ce    (bank_ce[0]),
-        .we    (bank_we[0]),
-        .addr  (bank_addr[0]),
-        .wdata (lane_wdata[127:0]),
-        .rdata (a_wide_rdata)
+        .clk     (core_clk),
+        .rst     (core_rst),
+        .scan_en (scan_en),
+        .ce      (bank_ce[0]),
+        .we      (bank_we[0]),
+        .addr    (bank_addr[0]),
+        .wdata   (lane_wdata[127:0]),
+        .rdata   (a_wide_rdata)
     );
 
     sram_256x32 u_bank_a_narrow (
-        .clk   (core_clk),
-        .ce    (bank_ce[0]),
-        .we    (bank_we[0]),
-        .addr  (bank_addr[0]),
-        .wdata ({4'b0000, lane_wdata[155:128]}),
-        .rdata (a_narrow_rdata)
+        .clk     (core_clk),
+        .rst     (core_rst),
+        .scan_en (scan_en),
+        .ce      (bank_ce[0]),
+        .we      (bank_we[0]),
+        .addr    (bank_addr[0]),
+        .wdata   ({4'b0000, lane_wdata[155:128]}),
+        .rdata   (a_narrow_rdata)
     );
 
     // Bank B
     sram_256x128 u_bank_b_wide (
-        .clk   (core_clk),
-        .ce    (bank_ce[1]),
-        .we    (bank_we[1]),
-        .addr  (bank_addr[1]),
-        .wdata (lane_wdata[127:0]),
-        .rdata (b_wide_rdata)
+        .clk     (core_clk),
+        .rst     (core_rst),
+        .scan_en (scan_en),
+        .ce      (bank_ce[1]),
+        .we      (bank_we[1]),
+        .addr    (bank_addr[1]),
+        .wdata   (lane_wdata[127:0]),
+        .rdata   (b_wide_rdata)
     );
 
     sram_256x32 u_bank_b_narrow (
-        .clk   (core_clk),
-        .ce    (bank_ce[1]),
-        .we    (bank_we[1]),
-        .addr  (bank_addr[1]),
-        .wdata ({4'b0000, lane_wdata[155:128]}),
-        .rdata (b_narrow_rdata)
+        .clk     (core_clk),
+        .rst     (core_rst),
+        .scan_en (scan_en),
+        .ce      (bank_ce[1]),
+        .we      (bank_we[1]),
+        .addr    (bank_addr[1]),
+        .wdata   ({4'b0000, lane_wdata[155:128]}),
+        .rdata   (b_narrow_rdata)
     );
 
     assign a_row = {a_narrow_rdata[27:0], a_wide_rdata};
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
--- a/rtl/sram_256x128.sv
+++ b/rtl/sram_256x128.sv
@@ -1,6 +1,8 @@
 // Single-port 256-word SRAM, 128 bits wide
 module sram_256x128 (
     input  logic         clk,
+    input  logic         rst,
+    input  logic         scan_en,
     input  logic         ce,
     input  logic         we,
     input  logic [7:0]   addr,
@@ -8,12 +10,24 @@
     output logic [127:0] rdata
 );
 
+    logic macro_clk;
+
+    // The macro is clocked only on the edges where it is enabled, and on every edge while the reset is
+    // asserted, as the unit gates are, and in scan shift. It does nothing on an edge with its chip enable
+    // low, so it stores and reads as it did on the free-running clock.
+    clock_gate u_gate (
+        .clk         (clk),
+        .enable      (ce | rst),
+        .test_enable (scan_en),
+        .gated_clk   (macro_clk)
+    );
+
     fakeram_256x128 u_macro (
         .rd_out  (rdata),
         .addr_in (addr),
         .we_in   (we),
         .wd_in   (wdata),
-        .clk     (clk),
+        .clk     (macro_clk),
         .ce_in   (ce)
     );
 
--- a/rtl/sram_256x32.sv
+++ b/rtl/sram_256x32.sv
@@ -1,6 +1,8 @@
 // Single-port 256-word SRAM, 32 bits wide
 module sram_256x32 (
     input  logic         clk,
+    input  logic         rst,
+    input  logic         scan_en,
     input  logic         ce,
     input  logic         we,
     input  logic [7:0]   addr,
@@ -8,12 +10,24 @@
     output logic [31:0] rdata
 );
 
+    logic macro_clk;
+
+    // The macro is clocked only on the edges where it is enabled, and on every edge while the reset is
+    // asserted, as the unit gates are, and in scan shift. It does nothing on an edge with its chip enable
+    // low, so it stores and reads as it did on the free-running clock.
+    clock_gate u_gate (
+        .clk         (clk),
+        .enable      (ce | rst),
+        .test_enable (scan_en),
+        .gated_clk   (macro_clk)
+    );
+
     fakeram7_256x32 u_macro (
         .rd_out  (rdata),
         .addr_in (addr),
         .we_in   (we),
         .wd_in   (wdata),
-        .clk     (clk),
+        .clk     (macro_clk),
         .ce_in   (ce)
     );
 
--- a/rtl/sram_256x64.sv
+++ b/rtl/sram_256x64.sv
@@ -1,6 +1,8 @@
 // Single-port 256-word SRAM, 64 bits wide
 module sram_256x64 (
     input  logic         clk,
+    input  logic         rst,
+    input  logic         scan_en,
     input  logic         ce,
     input  logic         we,
     input  logic [7:0]   addr,
@@ -8,12 +10,24 @@
     output logic [63:0] rdata
 );
 
+    logic macro_clk;
+
+    // The macro is clocked only on the edges where it is enabled, and on every edge while the reset is
+    // asserted, as the unit gates are, and in scan shift. It does nothing on an edge with its chip enable
+    // low, so it stores and reads as it did on the free-running clock.
+    clock_gate u_gate (
+        .clk         (clk),
+        .enable      (ce | rst),
+        .test_enable (scan_en),
+        .gated_clk   (macro_clk)
+    );
+
     fakeram_256x64 u_macro (
         .rd_out  (rdata),
         .addr_in (addr),
         .we_in   (we),
         .wd_in   (wdata),
-        .clk     (clk),
+        .clk     (macro_clk),
         .ce_in   (ce)
     );
 
