--- /dev/null
+++ b/tb/jcr_gate_checks.sv
@@ -0,0 +1,128 @@
+// Assertions on the clock gates in front of the SRAM macros
+
+// One macro behind its gate, bound into its wrapper
+// The gated clock rises in the same time step as the ungated one, so its pulse is looked for from the
+// rising edge of the ungated clock up to the falling one rather than sampled on the edge, which would race.
+module jcr_macro_gate_check (
+    input logic clk,
+    input logic rst,
+    input logic test_enable,
+    input logic load,
+    input logic macro_clk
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
+    logic load_seen;
+    logic rst_seen;
+    logic opened = 1'b0;
+
+    always @(posedge clk) begin
+        checking = armed;
+        due = load | rst | test_enable;
+        load_seen = load;
+        rst_seen = rst;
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
+            assert (due !== 1'b0 || !opened)
+                else $error("gate checks: %m: gate open on an edge where the macro neither loads nor is in reset or shift");
+        end
+        opened = 1'b0;
+    end
+
+endmodule
+
+// Coefficient banks: each bank's chip enable against its load condition before the gates
+// The active bank was enabled on every edge and the shadow bank on the engine's accesses (target bit 0)
+// outside the core reset.
+module jcr_bank_enable_checks (
+    input logic       core_clk,
+    input logic       core_rst,
+    input logic       bank_sel,
+    input logic       lane_ce,
+    input logic [1:0] lane_target,
+    input logic [1:0] bank_ce
+);
+
+    logic armed = 1'b0;
+    logic shadow_access;
+    logic [1:0] load;
+
+    always @(posedge core_clk) begin
+        if (core_rst) begin
+            armed <= 1'b1;
+        end
+    end
+
+    assign shadow_access = lane_ce & lane_target[0] & ~core_rst;
+    assign load = {bank_sel | shadow_access, ~bank_sel | shadow_access};
+
+    always @(posedge core_clk) begin
+        if (armed) begin
+            assert (bank_ce === load)
+                else $error("gate checks: %m: bank chip enables %b differ from the load condition %b", bank_ce, load);
+        end
+    end
+
+endmodule
+
+// Capture buffer: its chip enable against its load condition before the gate
+module jcr_capture_enable_checks (
+    input logic quarter_clk,
+    input logic core_rst,
+    input logic capture_enable,
+    input logic capture_ce
+);
+
+    logic armed = 1'b0;
+
+    always @(posedge quarter_clk) begin
+        if (core_rst) begin
+            armed <= 1'b1;
+        end
+    end
+
+    always @(posedge quarter_clk) begin
+        if (armed) begin
+            assert (capture_ce === (capture_enable & ~core_rst))
+                else $error("gate checks: %m: capture chip enable %b differs from its load condition", capture_ce);
+        end
+    end
+
+endmodule
+
+// The wrappers' and units' own signals, so that the binds reach into nothing below them
+bind sram_256x128 jcr_macro_gate_check u_gate_check (.clk(clk), .rst(rst), .test_enable(scan_en), .load(ce),
+    .macro_clk(macro_clk));
+bind sram_256x32 jcr_macro_gate_check u_gate_check (.clk(clk), .rst(rst), .test_enable(scan_en), .load(ce),
+    .macro_clk(macro_clk));
+bind sram_256x64 jcr_macro_gate_check u_gate_check (.clk(clk), .rst(rst), .test_enable(scan_en), .load(ce),
+    .macro_clk(macro_clk));
+bind coef_bank jcr_bank_enable_checks u_enable_checks (.*);
+bind cal_engine jcr_capture_enable_checks u_enable_checks (.*);
