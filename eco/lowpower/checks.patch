--- /dev/null
+++ b/tb/jcr_gate_checks.sv
@@ -0,0 +1,208 @@
+// Assertions on the clock gates in front of the coefficient and capture macros
+
+// One macro behind its gate
+// The gated clock rises in the same time step as the ungated one, so its pulse is looked for from the
+// rising edge of the ungated clock up to the falling one rather than sampled on the edge, which would race.
+module jcr_macro_gate_check (
+    input logic clk,
+    input logic rst,
+    input logic load,
+    input logic macro_clk,
+    input logic macro_ce
+);
+
+    // Armed by the first reset, since registers start at random values before it
+    logic armed = 1'b0;
+
+    always @(posedge clk) begin
+        if (rst) begin
+            armed <= 1'b1;
+        end
+    end
+
+    // Edge seen by the macro
+    logic checking = 1'b0;
+    logic due;
+    logic ce_seen;
+    logic load_seen;
+    logic rst_seen;
+    logic opened = 1'b0;
+
+    always @(posedge clk) begin
+        checking = armed;
+        due = load | rst;
+        load_seen = load;
+        rst_seen = rst;
+        ce_seen = macro_ce;
+    end
+
+    always @(macro_clk) begin
+        if (macro_clk === 1'b1) begin
+            opened = 1'b1;
+        end
+        if (armed) begin
+            assert (!$isunknown(macro_clk))
+                else $error("gate checks: %m: macro clock is unknown");
+        end
+    end
+
+    always @(negedge clk) begin
+        if (checking) begin
+            assert (!$isunknown(due))
+                else $error("gate checks: %m: load condition is unknown");
+            assert (due !== 1'b1 || opened)
+                else $error("gate checks: %m: gate shut on an edge where the macro loads (load %b, reset %b)", load_seen, rst_seen);
+            assert (ce_seen === load_seen)
+                else $error("gate checks: %m: chip enable %b differs from the load condition %b", ce_seen, load_seen);
+        end
+        opened = 1'b0;
+    end
+
+endmodule
+
+// Coefficient banks
+// Before the gates every bank macro ran on core_clk. The active bank was enabled on every edge and the shadow
+// bank on the engine's accesses (target bit 0) outside the core reset, so that is the load condition here.
+module jcr_bank_gate_checks (
+    input logic       core_clk,
+    input logic       core_rst,
+    input logic       bank_sel,
+    input logic       lane_ce,
+    input logic [1:0] lane_target,
+    input logic       a_wide_clk,
+    input logic       a_narrow_clk,
+    input logic       b_wide_clk,
+    input logic       b_narrow_clk,
+    input logic       a_wide_ce,
+    input logic       a_narrow_ce,
+    input logic       b_wide_ce,
+    input logic       b_narrow_ce
+);
+
+    logic shadow_access;
+    logic a_load;
+    logic b_load;
+
+    assign shadow_access = lane_ce & lane_target[0] & ~core_rst;
+    assign a_load = ~bank_sel | shadow_access;
+    assign b_load = bank_sel | shadow_access;
+
+    jcr_macro_gate_check u_a_wide (
+        .clk       (core_clk),
+        .rst       (core_rst),
+        .load      (a_load),
+        .macro_clk (a_wide_clk),
+        .macro_ce  (a_wide_ce)
+    );
+
+    jcr_macro_gate_check u_a_narrow (
+        .clk       (core_clk),
+        .rst       (core_rst),
+        .load      (a_load),
+        .macro_clk (a_narrow_clk),
+        .macro_ce  (a_narrow_ce)
+    );
+
+    jcr_macro_gate_check u_b_wide (
+        .clk       (core_clk),
+        .rst       (core_rst),
+        .load      (b_load),
+        .macro_clk (b_wide_clk),
+        .macro_ce  (b_wide_ce)
+    );
+
+    jcr_macro_gate_check u_b_narrow (
+        .clk       (core_clk),
+        .rst       (core_rst),
+        .load      (b_load),
+        .macro_clk (b_narrow_clk),
+        .macro_ce  (b_narrow_ce)
+    );
+
+endmodule
+
+// Capture buffer
+// Before the gate the capture macros ran on clk_quarter, enabled by the engine's capture_enable outside the
+// core reset.
+module jcr_capture_gate_checks (
+    input logic quarter_clk,
+    input logic core_rst,
+    input logic capture_enable,
+    input logic capture0_clk,
+    input logic capture1_clk,
+    input logic capture2_clk,
+    input logic capture3_clk,
+    input logic capture0_ce,
+    input logic capture1_ce,
+    input logic capture2_ce,
+    input logic capture3_ce
+);
+
+    logic load;
+
+    assign load = capture_enable & ~core_rst;
+
+    jcr_macro_gate_check u_capture0 (
+        .clk       (quarter_clk),
+        .rst       (core_rst),
+        .load      (load),
+        .macro_clk (capture0_clk),
+        .macro_ce  (capture0_ce)
+    );
+
+    jcr_macro_gate_check u_capture1 (
+        .clk       (quarter_clk),
+        .rst       (core_rst),
+        .load      (load),
+        .macro_clk (capture1_clk),
+        .macro_ce  (capture1_ce)
+    );
+
+    jcr_macro_gate_check u_capture2 (
+        .clk       (quarter_clk),
+        .rst       (core_rst),
+        .load      (load),
+        .macro_clk (capture2_clk),
+        .macro_ce  (capture2_ce)
+    );
+
+    jcr_macro_gate_check u_capture3 (
+        .clk       (quarter_clk),
+        .rst       (core_rst),
+        .load      (load),
+        .macro_clk (capture3_clk),
+        .macro_ce  (capture3_ce)
+    );
+
+endmodule
+
+// The clocks and chip enables are taken at the macros' own pins.
+bind coef_bank jcr_bank_gate_checks u_gate_checks (
+    .core_clk     (core_clk),
+    .core_rst     (core_rst),
+    .bank_sel     (bank_sel),
+    .lane_ce      (lane_ce),
+    .lane_target  (lane_target),
+    .a_wide_clk   (u_bank_a_wide.u_macro.clk),
+    .a_narrow_clk (u_bank_a_narrow.u_macro.clk),
+    .b_wide_clk   (u_bank_b_wide.u_macro.clk),
+    .b_narrow_clk (u_bank_b_narrow.u_macro.clk),
+    .a_wide_ce    (u_bank_a_wide.u_macro.ce_in),
+    .a_narrow_ce  (u_bank_a_narrow.u_macro.ce_in),
+    .b_wide_ce    (u_bank_b_wide.u_macro.ce_in),
+    .b_narrow_ce  (u_bank_b_narrow.u_macro.ce_in)
+);
+
+bind cal_engine jcr_capture_gate_checks u_gate_checks (
+    .quarter_clk    (quarter_clk),
+    .core_rst       (core_rst),
+    .capture_enable (capture_enable),
+    .capture0_clk   (u_capture0.u_macro.clk),
+    .capture1_clk   (u_capture1.u_macro.clk),
+    .capture2_clk   (u_capture2.u_macro.clk),
+    .capture3_clk   (u_capture3.u_macro.clk),
+    .capture0_ce    (u_capture0.u_macro.ce_in),
+    .capture1_ce    (u_capture1.u_macro.ce_in),
+    .capture2_ce    (u_capture2.u_macro.ce_in),
+    .capture3_ce    (u_capture3.u_macro.ce_in)
+);
