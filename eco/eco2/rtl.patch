--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -26,6 +26,7 @@
     input  logic [1:0]            div_count,
     output logic                  run,
     output logic                  est_enable,
+    output logic                  keep_bad_rows,
     output logic [3:0][10:0]      nom_delay,
     output logic [15:0]           tone_freq,
     output logic [15:0]           tone_phase,
@@ -289,6 +290,7 @@
         if (core_rst) begin
             ctrl_run <= 1'b0;
             est_enable <= 1'b0;
+            keep_bad_rows <= 1'b0;
             nom_delay <= '0;
             tone_freq <= '0;
             tone_phase <= '0;
@@ -308,6 +310,7 @@
                     if (!run_change_refused) begin
                         ctrl_run <= access_wdata[0];
                         est_enable <= access_wdata[1];
+                        keep_bad_rows <= access_wdata[2];
                     end
                 end
                 WORD_NOM_DELAY0, WORD_NOM_DELAY1, WORD_NOM_DELAY2, WORD_NOM_DELAY3: begin
@@ -420,7 +423,7 @@
                                   1'b0, engine_parity_flag, cal_blocked, engine_busy};
                 end
                 WORD_CTRL: begin
-                    read_value = {30'd0, est_enable, ctrl_run};
+                    read_value = {29'd0, keep_bad_rows, est_enable, ctrl_run};
                 end
                 WORD_SWAP_COUNT: begin
                     read_value = {16'd0, swap_count};
--- a/rtl/jcr.sv
+++ b/rtl/jcr.sv
@@ -43,6 +43,7 @@
     // Register file outputs, clk_core domain
     logic                  run;
     logic                  est_enable;
+    logic                  keep_bad_rows;
     logic [3:0][10:0]      nom_delay;
     logic [15:0]           tone_freq;
     logic [15:0]           tone_phase;
@@ -242,10 +243,11 @@
     );
 
     // A group whose row failed parity in any lane leaves invalid from all
-    // four lanes. The flag follows the valid pipeline from edge 5 and needs
-    // no reset, because the parity flags are reset and flush it.
+    // four lanes, unless CTRL.KEEP_BAD_ROWS is set. The flag follows the
+    // valid pipeline from edge 5 and needs no reset, because the parity flags
+    // are reset and flush it.
     always_ff @(posedge core_clk) begin
-        rows_good_6 <= ~|parity_error;
+        rows_good_6 <= ~|parity_error | keep_bad_rows;
         rows_good_7 <= rows_good_6;
         rows_good_8 <= rows_good_7;
     end
@@ -364,6 +366,7 @@
         .div_count           (div_count),
         .run                 (run),
         .est_enable          (est_enable),
+        .keep_bad_rows       (keep_bad_rows),
         .nom_delay           (nom_delay),
         .tone_freq           (tone_freq),
         .tone_phase          (tone_phase),
