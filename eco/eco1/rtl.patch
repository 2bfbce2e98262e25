--- a/rtl/jcr.sv
+++ b/rtl/jcr.sv
@@ -99,6 +99,11 @@
     logic [3:0][15:0]      lane_out;
     logic [3:0]            lane_out_valid;
 
+    // Row check of the group, edges 6 to 8
+    logic                  rows_good_6;
+    logic                  rows_good_7;
+    logic                  rows_good_8;
+
     clkgen u_clkgen (
         .clk_core    (clk_core),
         .rst_core_n  (rst_core_n),
@@ -236,6 +241,15 @@
         .parity_error (parity_error[3])
     );
 
+    // A group whose row failed parity in any lane leaves invalid from all
+    // four lanes. The flag follows the valid pipeline from edge 5 and needs
+    // no reset, because the parity flags are reset and flush it.
+    always_ff @(posedge core_clk) begin
+        rows_good_6 <= ~|parity_error;
+        rows_good_7 <= rows_good_6;
+        rows_good_8 <= rows_good_7;
+    end
+
     mac_lane #(
         .TAPS (TAPS)
     ) u_mac0 (
@@ -244,6 +258,7 @@
         .window       (window[0]),
         .coef         (coef[0]),
         .window_valid (window_valid),
+        .rows_good    (rows_good_8),
         .out_data     (lane_out[0]),
         .out_valid    (lane_out_valid[0])
     );
@@ -256,6 +271,7 @@
         .window       (window[1]),
         .coef         (coef[1]),
         .window_valid (window_valid),
+        .rows_good    (rows_good_8),
         .out_data     (lane_out[1]),
         .out_valid    (lane_out_valid[1])
     );
@@ -268,6 +284,7 @@
         .window       (window[2]),
         .coef         (coef[2]),
         .window_valid (window_valid),
+        .rows_good    (rows_good_8),
         .out_data     (lane_out[2]),
         .out_valid    (lane_out_valid[2])
     );
@@ -280,6 +297,7 @@
         .window       (window[3]),
         .coef         (coef[3]),
         .window_valid (window_valid),
+        .rows_good    (rows_good_8),
         .out_data     (lane_out[3]),
         .out_valid    (lane_out_valid[3])
     );
@@ -312,6 +330,8 @@
         .lane_shift          (lane_shift),
         .phase_acc            (phase_acc),
         .lane_out            (lane_out),
+        .group_valid         (lane_out_valid[2]),
+        .group_dropped       (~rows_good_6),
         .eng_rdata           (eng_rdata),
         .bank_sel            (bank_sel),
         .eng_addr            (eng_addr),
--- a/rtl/mac_lane.sv
+++ b/rtl/mac_lane.sv
@@ -4,7 +4,8 @@
 // the second cycle and the pairs of the groups to one in the third, so the
 // only carry-propagate add is the parallel-prefix adder of the fourth, which
 // also rounds. The sum is shifted by 6 and saturated to 16 bits before the
-// output register, which holds 0 whenever the group is not valid.
+// output register, which holds 0 whenever the group is not valid or a row
+// read for it in any lane failed parity.
 module mac_lane #(
     parameter int TAPS = 12
 ) (
@@ -13,6 +14,7 @@
     input  logic [11:0][9:0]  window,
     input  logic [11:0][11:0] coef,
     input  logic              window_valid,
+    input  logic              rows_good,
     output logic [15:0]       out_data,
     output logic              out_valid
 );
@@ -167,6 +169,7 @@
     logic [SUM_BITS-1:6]      total;
     logic [15:0]              saturated;
     logic [4:0]               stage_valid;
+    logic                     rows_good_9;
 
     logic [PREFIX_LEVELS:0][SUM_BITS-1:2] carry_generate;
     /* verilator lint_off UNUSEDSIGNAL */
@@ -263,6 +266,11 @@
         end
     end
 
+    // Row check of the group (edge 9)
+    always_ff @(posedge clk) begin
+        rows_good_9 <= rows_good;
+    end
+
     // Valid pipeline and output register (edge 10)
     always_ff @(posedge clk) begin
         if (rst) begin
@@ -271,8 +279,8 @@
             out_data <= '0;
         end else begin
             stage_valid <= {stage_valid[3:0], window_valid};
-            out_valid <= stage_valid[4];
-            out_data <= stage_valid[4] ? saturated : 16'h0000;
+            out_valid <= stage_valid[4] & rows_good_9;
+            out_data <= (stage_valid[4] & rows_good_9) ? saturated : 16'h0000;
         end
     end
 
--- a/rtl/cal_engine.sv
+++ b/rtl/cal_engine.sv
@@ -31,6 +31,8 @@
     input  logic [3:0][2:0]       lane_shift,
     input  logic [15:0]           phase_acc,
     input  logic [3:0][15:0]      lane_out,
+    input  logic                  group_valid,
+    input  logic                  group_dropped,
     input  logic [3:0][155:0]     eng_rdata,
     output logic                  bank_sel,
     output logic [7:0]            eng_addr,
@@ -219,6 +221,8 @@
                 engine_error_lane <= lane;
                 engine_error_row <= row;
                 cal_blocked <= 1'b1;
+            end else if (group_dropped) begin
+                cal_blocked <= 1'b1;
             end else if (cmd_valid && cmd_code == CODE_LOAD && !run) begin
                 cal_blocked <= 1'b0;
             end
@@ -258,6 +262,7 @@
         .lane_shift      (lane_shift),
         .phase_acc       (phase_acc),
         .lane_out        (lane_out),
+        .group_valid     (group_valid),
         .record          (record),
         .record_ready    (record_ready)
     );
--- a/rtl/cal_capture.sv
+++ b/rtl/cal_capture.sv
@@ -19,6 +19,7 @@
     input  logic [3:0][2:0]       lane_shift,
     input  logic [15:0]           phase_acc,
     input  logic [3:0][15:0]      lane_out,
+    input  logic                  group_valid,
     output logic [181:0]          record,
     output logic                  record_ready
 );
@@ -104,6 +105,8 @@
     end
 
     // Window at edge 5, corrected sample at edge 11
+    // The valid bit is taken with the window and cleared with the corrected
+    // sample when the group was dropped for a parity fault.
     always_ff @(posedge capture_clk) begin
         if (slot == 3'd3) begin
             staged_window <= window[lane];
@@ -115,6 +118,7 @@
         end
         if (slot == 3'd1) begin
             staged_y <= lane_out[lane];
+            staged_valid <= staged_valid & group_valid;
         end
     end
 
