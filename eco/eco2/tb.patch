--- a/tb/jcr_model_pkg.sv
+++ b/tb/jcr_model_pkg.sv
@@ -190,6 +190,13 @@
         logic [3:0] lane_flags = '0;
         bit     drop_flag = 0;
         int     drop_count = 0;
+        bit     keep_now = 0;
+        bit     keep_next = 0;
+        bit     keep_pending = 0;
+        int     keep_open = 0;
+        int     keep_close = 0;
+        int     keep_switch_group = -1;
+        int     kept_count = 0;
 
         function void finding(string kind, string text);
             finding_count++;
@@ -324,9 +331,16 @@
             return kernel_now[lane][position & 255];
         endfunction
 
-        // A valid group whose row failed parity in any lane leaves invalid
+        // KEEP_BAD_ROWS of a group not yet checked, the old value inside the window of a write
+        function bit keep_for(int g);
+            if (keep_pending && g > keep_close) return keep_next;
+            return keep_now;
+        endfunction
+
+        // A valid group whose row failed parity in any lane leaves invalid, unless KEEP_BAD_ROWS is 1
         function bit group_dropped(int g);
             if (g <= checked_group) return dropped_history[g];
+            if (keep_for(g)) return 0;
             /* verilator unroll_disable */
             for (int k = 0; k < 4; k++)
                 if (!row_parity_ok(model_row(g, k, 0, 0))) return 1;
@@ -356,6 +370,11 @@
             int  position [2][2][4];
             bit  row_good [2][2][4];
             bit  kernel_fits [2];
+            bit  keep_fits [2][2];
+            bit  fits_either [2];
+            bit  keep_either;
+            bit  kept;
+            int  use_keep;
             bit  fits;
             bit  dut_dropped;
             bit  model_drops;
@@ -421,23 +440,49 @@
                     end
                 end
 
+                if (keep_pending && g > keep_close) begin
+                    keep_pending = 0;
+                    keep_now = keep_next;
+                    keep_switch_group = g;
+                end
+                keep_either = keep_pending && g > keep_open;
+
                 // A dropped group fits a kernel under which some lane may have read a bad row, a
-                // corrected one a kernel under which every lane has a good row with its sample
+                // corrected one a kernel under which every lane has a good row with its sample. With
+                // KEEP_BAD_ROWS at 1 no group drops, and a bad row counts as good.
                 /* verilator unroll_disable */
-                for (int b = 0; b < 2; b++) begin
-                    kernel_fits[b] = !dut_dropped;
+                for (int v = 0; v < 2; v++) begin
+                    kept = v ? keep_next : keep_now;
                     /* verilator unroll_disable */
-                    for (int k = 0; k < 4; k++) begin
-                        second_nominal = nominal_pending[k] && g > nominal_open[k];
-                        if (dut_dropped) begin
-                            if (dut === '0 && (!row_good[b][0][k] || (second_nominal && !row_good[b][1][k]))) kernel_fits[b] = 1;
-                        end else begin
-                            fits = row_good[b][0][k] && (16'(y[b][0][k]) === dut[16*k +: 16]);
-                            if (second_nominal && row_good[b][1][k] && 16'(y[b][1][k]) === dut[16*k +: 16]) fits = 1;
-                            if (!fits) kernel_fits[b] = 0;
+                    for (int b = 0; b < 2; b++) begin
+                        keep_fits[v][b] = !dut_dropped;
+                        /* verilator unroll_disable */
+                        for (int k = 0; k < 4; k++) begin
+                            second_nominal = nominal_pending[k] && g > nominal_open[k];
+                            if (dut_dropped) begin
+                                if (dut === '0 && !kept && (!row_good[b][0][k] || (second_nominal && !row_good[b][1][k])))
+                                    keep_fits[v][b] = 1;
+                            end else begin
+                                fits = (row_good[b][0][k] || kept) && (16'(y[b][0][k]) === dut[16*k +: 16]);
+                                if (second_nominal && (row_good[b][1][k] || kept) && 16'(y[b][1][k]) === dut[16*k +: 16]) fits = 1;
+                                if (!fits) keep_fits[v][b] = 0;
+                            end
                         end
                     end
+                    fits_either[v] = keep_fits[v][0] || (swap_pending && g > swap_open && keep_fits[v][1]);
                 end
+
+                // A group without a bad row fits both values, so a new value shows first on a group with one
+                use_keep = 0;
+                if (keep_either && !fits_either[0] && fits_either[1]) begin
+                    use_keep = 1;
+                    keep_pending = 0;
+                    keep_now = keep_next;
+                    keep_switch_group = g;
+                end
+                kept = keep_now;
+                kernel_fits[0] = keep_fits[use_keep][0];
+                kernel_fits[1] = keep_fits[use_keep][1];
                 use_kernel = 0;
                 if (!kernel_fits[0] && swap_pending && g > swap_open && kernel_fits[1]) begin
                     use_kernel = 1;
@@ -452,7 +497,7 @@
                     model_drops = 0;
                     for (int k = 0; k < 4; k++) begin
                         output_history[g][16*k +: 16] = 16'(y[0][0][k]);
-                        if (!row_good[0][0][k]) model_drops = 1;
+                        if (!row_good[0][0][k] && !kept) model_drops = 1;
                     end
                     text = "";
                     /* verilator unroll_disable */
@@ -460,11 +505,15 @@
                         text = {text, $sformatf(" lane %0d %h/%h pos %h%s", k, dut[16*k +: 16], 16'(y[0][0][k]), position[0][0][k],
                                                 row_good[0][0][k] ? "" : " parity")};
                     if (swap_pending && g > swap_open) text = {text, " (neither the old nor the new kernel, or lanes disagree)"};
+                    if (keep_either) text = {text, " (neither value of KEEP_BAD_ROWS)"};
                     if (model_drops) begin
                         output_history[g] = '0;
                         dropped_history[g] = 1;
                     end
-                    if (dut_dropped && !model_drops)
+                    if (dut_dropped && !model_drops && kept)
+                        finding("output valid", $sformatf("group %0d: corr_valid 0 corr_data %h, expected a corrected group, KEEP_BAD_ROWS is 1:%s",
+                                                          g, dut, text));
+                    else if (dut_dropped && !model_drops)
                         finding("output valid", $sformatf("group %0d: corr_valid 0 corr_data %h, expected a corrected group, no row read for it failed parity:%s",
                                                           g, dut, text));
                     else if (model_drops && !dut_dropped)
@@ -494,7 +543,7 @@
                 for (int k = 0; k < 4; k++) begin
                     use_nominal = 0;
                     if (nominal_pending[k] && g > nominal_open[k] &&
-                        (16'(y[use_kernel][0][k]) !== dut[16*k +: 16] || !row_good[use_kernel][0][k])) begin
+                        (16'(y[use_kernel][0][k]) !== dut[16*k +: 16] || !(row_good[use_kernel][0][k] || kept))) begin
                         use_nominal = 1;
                         nominal_pending[k] = 0;
                         nominal_now[k] = nominal_next[k];
@@ -504,6 +553,13 @@
                     last_position[k] = position[use_kernel][use_nominal][k];
                     if ((last_position[k] >> 8) == 0) shift_low_seen++;
                     if ((last_position[k] >> 8) == 7) shift_high_seen++;
+                    if (!row_good[use_kernel][use_nominal][k]) bad_lanes_history[g][k] = 1'b1;
+                end
+
+                // Kept group: its bad lanes set their flags, CAL_BLOCKED stays as it was
+                if (bad_lanes_history[g] != '0) begin
+                    kept_count++;
+                    lane_flags |= bad_lanes_history[g];
                 end
             end
         endfunction
--- a/tb/jcr_tb.sv
+++ b/tb/jcr_tb.sv
@@ -111,6 +111,10 @@
     int edge_count = 0;
     always @(posedge clk_core) edge_count <= edge_count + 1;
 
+    // Time of each recent clk_core edge, by edge number
+    realtime edge_time [1024];
+    always @(posedge clk_core) edge_time[(edge_count + 1) & 1023] = $realtime;
+
     //------------------------------------------------------------------
     // Findings
     //------------------------------------------------------------------
@@ -376,7 +380,7 @@
 
     function automatic logic [31:0] reg_mask(int address);
         case (address)
-            ADDR_CTRL:                        return 32'h0000_0003;
+            ADDR_CTRL:                        return 32'h0000_0007;
             ADDR_NOM_DELAY0, ADDR_NOM_DELAY0 + 4,
             ADDR_NOM_DELAY0 + 8, ADDR_NOM_DELAY0 + 12: return 32'h0000_07FF;
             ADDR_TONE_FREQ, ADDR_TONE_PHASE,
@@ -443,6 +447,10 @@
         cal_blocked = 0;
         model.lane_flags = '0;
         model.drop_flag = 0;
+        if (!model.keep_pending) model.keep_open = first_low_edge;
+        model.keep_close = first_low_edge;
+        model.keep_next = 0;
+        model.keep_pending = 1;
         /* verilator unroll_disable */
         for (int i = 0; i < 64; i++) begin
             if (i != (ADDR_ID >> 2) && i != (ADDR_LOCAL_STATUS >> 2)) reg_value[i] = 32'h0;
@@ -535,7 +543,7 @@
         model.run_tone_freq = int'(reg_value[ADDR_TONE_FREQ >> 2]);
         model.run_tone_phase = int'(reg_value[ADDR_TONE_PHASE >> 2]);
         model.run_est_shift = int'(reg_value[ADDR_EST_SHIFT >> 2]);
-        write_reg(ADDR_CTRL, {30'h0, est_enable, 1'b1});
+        write_reg(ADDR_CTRL, {29'h0, reg_value[ADDR_CTRL >> 2][2], est_enable, 1'b1});
         run_enabled = 1;
         first = -1;
         limit = apb_start_edge + 400;
@@ -572,7 +580,7 @@
     task automatic start_run_quiet();
         model.check_until(edge_count - LATENCY);
         model.run_est_enable = 0;
-        write_reg(ADDR_CTRL, 32'h1);
+        write_reg(ADDR_CTRL, {29'h0, reg_value[ADDR_CTRL >> 2][2], 2'b01});
         run_enabled = 1;
         model.check_until(apb_done_edge);
         model.run_start = apb_done_edge + 6;
@@ -594,7 +602,7 @@
         @(negedge clk_core);
         if (model.run_end > edge_count + 1) model.run_end = edge_count + 1;
         repeat (2) @(negedge clk_core);
-        write_reg(ADDR_CTRL, reg_value[ADDR_CTRL >> 2] & 32'h2);
+        write_reg(ADDR_CTRL, reg_value[ADDR_CTRL >> 2] & 32'h6);
         run_enabled = 0;
         repeat (LATENCY + 8) @(negedge clk_core);
         model.check_until(edge_count - LATENCY);
@@ -939,6 +947,11 @@
             note("outputs during the round were not checked");
             return;
         end
+
+        // The capture ends before pass A can swap the banks, so its groups are checked first and each
+        // record then follows its own group's outcome, also where KEEP_BAD_ROWS changed during the capture
+        model.check_hold = 1 << 30;
+        model.check_until(cal_first_group + 8 * 255);
         model.model_pass(lane, cal_first_group, 1 - model.active_bank, nominal, freq, amplitude, mu, parity_error, error_row);
         if (parity_error) begin
             cal_blocked = 1;
@@ -1990,6 +2003,12 @@
         run_parity_drop();
         run_parity_round();
         run_parity_bank();
+
+        // Unless KEEP_BAD_ROWS is set
+        run_parity_drop(1);
+        run_keep_window();
+        run_keep_reset();
+        run_keep_round();
     endtask
 
     //------------------------------------------------------------------
@@ -2016,6 +2035,7 @@
         pulse_core_reset();
         wait_core_ready();
         model.drop_count = 0;
+        model.kept_count = 0;
     endtask
 
     // Four kernels over the rows, so that a row from the wrong band shows in the data
@@ -2045,23 +2065,31 @@
         traffic_mode = TRAFFIC_RAMP;
     endtask
 
-    // A dropped group between two corrected ones
-    function automatic bit isolated_drop(int g);
-        return model.dropped_history[g] && model.output_valid(g - 1) && model.output_valid(g + 1) &&
-               !model.dropped_history[g - 1] && !model.dropped_history[g + 1];
+    // A group that read a row that failed parity, dropped or kept
+    function automatic bit bad_group(int g);
+        return model.bad_lanes_history[g] != '0;
     endfunction
 
-    // Single and consecutive dropped groups from every lane, and the first and last group of a run
-    task automatic run_parity_drop();
+    // A bad group between two good ones
+    function automatic bit isolated_bad(int g);
+        return bad_group(g) && model.output_valid(g - 1) && model.output_valid(g + 1) &&
+               !bad_group(g - 1) && !bad_group(g + 1);
+    endfunction
+
+    // Single and consecutive bad groups from every lane, and the first and last group of a run, dropped
+    // or with KEEP_BAD_ROWS at 1 kept
+    task automatic run_parity_drop(bit keep = 0);
         int g0;
         int last;
         int single [4];
         int same_lane;
         int two_lanes;
+        string outcome;
 
         restart_core();
         load_bands();
         setup_common(11'h010, 11'h035, 11'h05A, 11'h07F);
+        if (keep) set_keep(1);
 
         // Rows that fail parity, in both banks. Group g reads row (g - g0 - 4 + NOM_DELAYk) & 255 of lane k
         // on the ramp, and row NOM_DELAYk & 255 before the first update.
@@ -2074,11 +2102,13 @@
         load_bad_rows(8'h5C, 8'h5C, 4'b1000);
         wait_idle();
 
-        // Lane 1's row fails from the first group to the first update, so the first corrected group is g0 + 42
+        // Lane 1's row fails from the first group to the first update, so the first corrected group is
+        // g0 + 42, or g0 + 4 where the groups are kept
         ramp_traffic();
-        start_run(1, 42);
+        start_run(1, keep ? 4 : 42);
         g0 = model.run_start;
-        expect_status("lane 1 flag and CAL_BLOCKED from the first group", 32'h0000_0027);
+        expect_status(keep ? "lane 1 flag from the first group, CAL_BLOCKED clear" : "lane 1 flag and CAL_BLOCKED from the first group",
+                      32'h0000_0027);
 
         // The last corrected group reads lane 0's row 4C again, one wrap later
         last = g0 + 4 + 256 + 8'h4C - 11'h010;
@@ -2086,32 +2116,37 @@
         while (edge_count < last + 2 * LATENCY) run_groups(50);
         stop_run();
         traffic_last_group = 1 << 30;
-        expect_status("flags of all four lanes and CAL_BLOCKED");
+        expect_status(keep ? "flags of all four lanes, CAL_BLOCKED clear" : "flags of all four lanes and CAL_BLOCKED");
+        expect_reg(ADDR_STATUS, keep ? 32'hF0 : 32'hF2, "lane flags and CAL_BLOCKED after the run", 32'h0000_00F7);
 
         // Coverage of the cases
-        if (!model.dropped_history[g0 + 4] || model.output_valid(g0 + 3))
-            finding("bench coverage", $sformatf("the first group of the run, %0d, was not dropped", g0 + 4));
-        if (!model.dropped_history[last] || model.output_valid(last + 1) || !model.output_valid(last))
-            finding("bench coverage", $sformatf("the last group of the run, %0d, was not dropped", last));
+        if (!bad_group(g0 + 4) || model.output_valid(g0 + 3))
+            finding("bench coverage", $sformatf("the first group of the run, %0d, read no bad row", g0 + 4));
+        if (!bad_group(last) || model.output_valid(last + 1) || !model.output_valid(last))
+            finding("bench coverage", $sformatf("the last group of the run, %0d, read no bad row", last));
+        if (keep ? (model.drop_count != 0 || model.kept_count == 0) : model.kept_count != 0)
+            finding("bench coverage", $sformatf("%0d groups dropped and %0d kept with KEEP_BAD_ROWS at %0d",
+                                                model.drop_count, model.kept_count, keep));
         single = '{0, 0, 0, 0};
         same_lane = 0;
         two_lanes = 0;
         /* verilator unroll_disable */
         for (int g = g0 + 42; g < last; g++) begin
-            if (isolated_drop(g)) begin
+            if (isolated_bad(g)) begin
                 /* verilator unroll_disable */
                 for (int k = 0; k < 4; k++) if (model.bad_lanes_history[g] == 4'(1 << k)) single[k]++;
             end
-            if (model.dropped_history[g] && model.dropped_history[g + 1] && !model.dropped_history[g - 1] &&
-                !model.dropped_history[g + 2]) begin
+            if (bad_group(g) && bad_group(g + 1) && !bad_group(g - 1) && !bad_group(g + 2)) begin
                 if (model.bad_lanes_history[g] == model.bad_lanes_history[g + 1]) same_lane++;
                 else two_lanes++;
             end
         end
-        note($sformatf("dropped groups: %0d, single by lane %0d %0d %0d %0d, pairs in one lane %0d, across lanes %0d",
-                       model.drop_count, single[0], single[1], single[2], single[3], same_lane, two_lanes));
+        outcome = keep ? "kept" : "dropped";
+        note($sformatf("%s groups: %0d, single by lane %0d %0d %0d %0d, pairs in one lane %0d, across lanes %0d",
+                       outcome, keep ? model.kept_count : model.drop_count,
+                       single[0], single[1], single[2], single[3], same_lane, two_lanes));
         if (single[0] == 0 || single[1] == 0 || single[2] == 0 || single[3] == 0 || same_lane == 0 || two_lanes == 0)
-            finding("bench coverage", "a single dropped group in some lane, or a pair of dropped groups, was not seen");
+            finding("bench coverage", "a single bad group in some lane, or a pair of bad groups, was not seen");
     endtask
 
     // A calibration round on lane 1 while lane 3 reads a row that fails parity. The accumulator steps
@@ -2274,6 +2309,293 @@
         stop_run();
     endtask
 
+    //------------------------------------------------------------------
+    // KEEP_BAD_ROWS
+    //------------------------------------------------------------------
+    int keep_done_edge = -1;
+
+    task automatic expect_ctrl(string what);
+        expect_reg(ADDR_CTRL, reg_value[ADDR_CTRL >> 2], what);
+    endtask
+
+    // Window of the CTRL write that has just completed, on the bench's own clocks. A group whose edge 6
+    // (five edges after it enters) lies more than 5 pclk cycles before the completion follows the old
+    // value, one that lies less than 2 pclk cycles before it, or after it, the new one.
+    function automatic void open_keep_window(bit value);
+        int g;
+        g = apb_done_edge - 5;
+        while (apb_done_time - edge_time[(g + 5) & 1023] < 2.0 * pclk_period) g--;
+        model.keep_close = g;
+        while (apb_done_time - edge_time[(g + 5) & 1023] <= 5.0 * pclk_period) g--;
+        model.keep_open = g;
+        model.keep_next = value;
+        model.keep_pending = 1;
+        model.keep_switch_group = -1;
+        keep_done_edge = apb_done_edge;
+    endfunction
+
+    // KEEP_BAD_ROWS by a read-modify-write of CTRL, the write at edge write_at or later, and a read-back
+    task automatic set_keep(bit value, int write_at = 0);
+        logic [31:0] data;
+        model.check_until(edge_count - LATENCY);
+        read_reg(ADDR_CTRL, data);
+        if (data !== reg_value[ADDR_CTRL >> 2])
+            finding("register value", $sformatf("CTRL reads %h before KEEP_BAD_ROWS is written, expected %h",
+                                                data, reg_value[ADDR_CTRL >> 2]));
+        while (edge_count < write_at) @(negedge clk_core);
+        write_reg(ADDR_CTRL, {29'h0, value, reg_value[ADDR_CTRL >> 2][1:0]});
+        if (!apb_last_error && !apb_last_dropped) open_keep_window(value);
+        expect_ctrl("CTRL read back after a write of KEEP_BAD_ROWS");
+    endtask
+
+    // A CTRL write that would change RUN while BUSY is refused whole, KEEP_BAD_ROWS included
+    task automatic refused_ctrl_write(logic [31:0] data, string what);
+        write_reg(ADDR_CTRL, data, 1);
+        expect_ctrl(what);
+    endtask
+
+    // The bit set and cleared under traffic in which every group reads lane 2's bad row, so that each
+    // group shows the value that it followed
+    task automatic run_keep_window();
+        bit value;
+        int distance;
+        int nearest;
+        int farthest;
+
+        restart_core();
+        load_bands();
+        setup_common(11'h150, 11'h2B0, 11'h1A0, 11'h3A0);
+        load_bad_rows(8'hA0, 8'hA0, 4'b0100);
+        wait_idle();
+        set_keep(1);
+        tone_traffic(0.047, 330.0, 4);
+        start_run(0);
+        expect_ctrl("CTRL after RUN with KEEP_BAD_ROWS");
+        run_groups(100);
+        expect_status("every group kept, lane 2 flag alone");
+        note($sformatf("KEEP_BAD_ROWS window: edge 6 %0d cycles or more before the completion keeps the old value, %0d or fewer takes the new",
+                       keep_done_edge - model.keep_open - 5, keep_done_edge - model.keep_close - 6));
+
+        // Twelve writes, at phases that drift against pclk
+        value = 1;
+        nearest = 1 << 30;
+        farthest = -1;
+        /* verilator unroll_disable */
+        for (int n = 0; n < 12; n++) begin
+            repeat (n % 5) @(negedge clk_core);
+            value = !value;
+            set_keep(value);
+            run_groups(40);
+            if (model.keep_pending || model.keep_switch_group < 0) begin
+                finding("bench coverage", $sformatf("write %0d of KEEP_BAD_ROWS was not seen at the outputs", n));
+                continue;
+            end
+            distance = keep_done_edge - model.keep_switch_group - 5;
+            if (distance < nearest) nearest = distance;
+            if (distance > farthest) farthest = distance;
+            if (n == 0) expect_status("CAL_BLOCKED from the first dropped group");
+        end
+        note($sformatf("KEEP_BAD_ROWS took effect on the group whose edge 6 came %0d to %0d cycles before the write completed",
+                       nearest, farthest));
+        expect_status("lane 2 flag and CAL_BLOCKED after the writes");
+        stop_run();
+        expect_ctrl("CTRL after STOP keeps KEEP_BAD_ROWS");
+    endtask
+
+    // A core reset in mid-traffic with the bit at 1 clears it, so the first bad group after it drops.
+    // On the ramp, lane 2 reads its bad row 8A on group g0 + 52 of each run.
+    task automatic run_keep_reset();
+        int g0;
+        int bad;
+
+        restart_core();
+        load_bands();
+        setup_common(11'h010, 11'h035, 11'h05A, 11'h07F);
+        load_bad_rows(8'h8A, 8'h8A, 4'b0100);
+        wait_idle();
+        set_keep(1);
+        ramp_traffic();
+        start_run(1);
+        g0 = model.run_start;
+        bad = g0 + 4 + 8'h8A - 11'h05A;
+        while (edge_count < bad + 40) run_groups(20);
+        expect_status("bad group kept before the reset");
+        if (!bad_group(bad) || model.dropped_history[bad])
+            finding("bench coverage", $sformatf("group %0d was not kept before the reset", bad));
+
+        // First pclk cycle after the reset: refused, or CTRL reads 0
+        pulse_core_reset();
+        apb_transfer(0, ADDR_CTRL, 32'h0, 1);
+        if (!apb_last_error && !apb_last_dropped && apb_last_rdata !== 32'h0)
+            finding("core reset", $sformatf("CTRL reads %h in the first cycle after the core reset, expected 0 or slverr",
+                                            apb_last_rdata));
+        wait_core_ready();
+        expect_ctrl("KEEP_BAD_ROWS cleared by the core reset");
+        expect_status("STATUS after the core reset");
+
+        setup_common(11'h010, 11'h035, 11'h05A, 11'h07F);
+        ramp_traffic();
+        start_run(1);
+        g0 = model.run_start;
+        bad = g0 + 4 + 8'h8A - 11'h05A;
+        while (edge_count < bad + 40) run_groups(20);
+        expect_status("first bad group after the reset dropped");
+        /* verilator unroll_disable */
+        for (int g = g0; g < bad; g++)
+            if (bad_group(g)) finding("bench coverage", $sformatf("group %0d read a bad row before group %0d", g, bad));
+        if (!model.dropped_history[bad])
+            finding("bench coverage", $sformatf("group %0d was not dropped after the reset", bad));
+        stop_run();
+    endtask
+
+    // Accumulator steps of parity_round: lane 3 reads row F0 and lane 1 row 30 from g0 + 422 to g0 + 574
+    task automatic step_traffic();
+        ramp_traffic();
+        ramp_sample = 0;
+        /* verilator unroll_disable */
+        for (int n = 0; n < 64; n++) step_blocks[n] = (n == 10 || n == 14);
+    endtask
+
+    // Rounds with lane 3 reading its bad row F0. With the bit at 1 a round on lane 1 uses the records of
+    // those groups, also when the bit is cleared during the capture, where each record follows its own
+    // group. A round on lane 3 ends at row F0 on the engine's own check, at 1 where lane 3 reads the bad
+    // row, and at 0 where only the shadow bank holds it.
+    task automatic run_keep_round();
+        record_t record;
+        record_t expected;
+        bit accepted;
+        int used [$];
+        int skipped;
+        int last_kept;
+        int first_dropped;
+        int nominal;
+        int g;
+
+        restart_core();
+        load_bands();
+        setup_common(11'h040, 11'h020, 11'h060, 11'h0E0);
+        load_bad_rows(8'hF0, 8'hF0, 4'b1000);
+        wait_idle();
+        write_reg(ADDR_TONE_AMP, 32'd0);
+        write_reg(ADDR_MU_SHIFT, 32'd20);
+        set_keep(1);
+
+        // Round on lane 1, every bad group kept
+        step_traffic();
+        start_run(1);
+        step_origin = model.run_start;
+        cal_round(1);
+        step_origin = 1 << 30;
+        if (cal_first_group < 0) return;
+        expect_status("lane 3 flag, CAL_BLOCKED clear after the round");
+        skipped = 0;
+        /* verilator unroll_disable */
+        for (int i = 0; i < 256; i++) begin
+            g = cal_first_group + 8 * i;
+            if (!bad_group(g)) continue;
+            expected = model.model_record(g, 1);
+            if (expected[147]) used.push_back(i);
+            else skipped++;
+        end
+        note($sformatf("round on lane 1 with lane 3 kept: %0d records of bad groups used, %0d skipped, %0d taps moved",
+                       used.size(), skipped, model.cal_taps_moved));
+        if (used.size() < 2 || skipped != 0) begin
+            finding("bench coverage", "the records of bad groups were not all used");
+            return;
+        end
+        /* verilator unroll_disable */
+        for (int n = 0; n < 2; n++) begin
+            read_record(used[n], record);
+            expected = model.model_record(cal_first_group + 8 * used[n], 1);
+            if (record !== expected)
+                finding("capture record", $sformatf("record %0d of kept group %0d reads %h, expected %h with valid 1",
+                                                    used[n], cal_first_group + 8 * used[n], record, expected));
+        end
+        if (model.bank[1 - model.active_bank][1][8'h30] === band_row(8'h30))
+            finding("bench coverage", "row 30 of lane 1, which only kept groups reach, did not move");
+        expect_row(1, 8'h30, 0, model.bank[1 - model.active_bank][1][8'h30], "row of kept records, shadow");
+        stop_run();
+        expect_row(1, 8'h30, 1, model.bank[model.active_bank][1][8'h30], "row of kept records, active");
+
+        // Round on lane 1 again, the bit cleared between the bad groups of the middle step after a
+        // refused write that would have stopped the corrector
+        start_run(1);
+        step_origin = model.run_start;
+        nominal = model.nominal_now[1];
+        begin_round(4'b0010, accepted);
+        if (!accepted) return;
+        refused_ctrl_write(32'h2, "refused write while BUSY leaves KEEP_BAD_ROWS at 1");
+        set_keep(0, step_origin + 460);
+        wait_idle(20000);
+        end_round(1, nominal, model.run_tone_freq, 0, 20);
+        step_origin = 1 << 30;
+        if (cal_first_group < 0) return;
+        last_kept = -1;
+        first_dropped = -1;
+        /* verilator unroll_disable */
+        for (int i = 0; i < 256; i++) begin
+            g = cal_first_group + 8 * i;
+            if (!bad_group(g)) continue;
+            if (!model.dropped_history[g]) last_kept = i;
+            else if (first_dropped < 0) first_dropped = i;
+        end
+        note($sformatf("KEEP_BAD_ROWS cleared during a round at group %0d, last kept record %0d, first dropped record %0d",
+                       model.keep_switch_group, last_kept, first_dropped));
+        if (last_kept < 0 || first_dropped < 0 || first_dropped < last_kept) begin
+            finding("bench coverage", "the write did not fall between records of kept and of dropped groups");
+            return;
+        end
+        read_record(last_kept, record);
+        expected = model.model_record(cal_first_group + 8 * last_kept, 1);
+        if (record !== expected)
+            finding("capture record", $sformatf("record %0d, last of a kept group, reads %h, expected %h", last_kept, record, expected));
+        read_record(first_dropped, record);
+        expected = model.model_record(cal_first_group + 8 * first_dropped, 1);
+        if (record !== expected)
+            finding("capture record", $sformatf("record %0d, first of a dropped group, reads %h, expected %h", first_dropped, record, expected));
+        expect_status("CAL_BLOCKED from the groups dropped after the write");
+        expect_row(1, 8'h30, 0, model.bank[1 - model.active_bank][1][8'h30], "row of records kept and dropped, shadow");
+        stop_run();
+        expect_row(1, 8'h30, 1, model.bank[model.active_bank][1][8'h30], "row of records kept and dropped, active");
+
+        // Round on lane 3 with the bit at 1: its records on row F0 are used, and pass A ends there
+        load_row(8'h10, 8'h10, 4'b0001, band_row(8'h10));
+        wait_idle();
+        clear_lane_flags(4'b1000);
+        set_keep(1);
+        start_run(1);
+        step_origin = model.run_start;
+        cal_round(3);
+        step_origin = 1 << 30;
+        expect_reg(ADDR_STATUS, 32'h00F0_0386, "round on the lane that reads its bad row: ENGINE_PARITY_ERROR, CAL_BLOCKED, lane 3, row F0",
+                   32'h00FF_03F7);
+        expect_reg(ADDR_SWAP_COUNT, swap_count, "no swap after the engine's parity error", 32'h0000_FFFF);
+        expect_row(3, 8'hF0, 0, make_row(row_coefs(band_row(8'hF0)), 1), "bad row not written back");
+        stop_run();
+
+        // Round on lane 3 with the bit at 0, row F0 bad in the shadow bank only, after a refused write
+        // that would have set the bit
+        write_reg(ADDR_STATUS, 32'hF4);
+        model.lane_flags = '0;
+        load_bands();
+        set_keep(0);
+        set_nominal(3, 11'h0F0);
+        tone_traffic(0.047, 330.0, 4);
+        start_run(0);
+        run_groups(50);
+        load_bad_rows(8'hF0, 8'hF0, 4'b1000);
+        wait_idle();
+        nominal = model.nominal_now[3];
+        begin_round(4'b1000, accepted);
+        if (!accepted) return;
+        refused_ctrl_write(32'h4, "refused write while BUSY leaves KEEP_BAD_ROWS at 0");
+        end_round(3, nominal, model.run_tone_freq, 0, 20);
+        expect_reg(ADDR_STATUS, 32'h00F0_0306, "round on a bad shadow row with the bit at 0: ENGINE_PARITY_ERROR, CAL_BLOCKED, lane 3, row F0",
+                   32'h00FF_03F7);
+        expect_reg(ADDR_SWAP_COUNT, swap_count, "no swap after the engine's parity error", 32'h0000_FFFF);
+        stop_run();
+    endtask
+
     // Register access rules
     task automatic run_registers();
         logic [31:0] data;
@@ -2304,7 +2626,7 @@
             expect_reg(writable[i], 32'h5A5A_A5A5 & reg_mask(writable[i]), "pattern written");
         end
         write_reg(ADDR_CTRL, 32'hFFFF_FFFC);
-        expect_reg(ADDR_CTRL, 32'h0, "CTRL reserved bits");
+        expect_reg(ADDR_CTRL, 32'h4, "CTRL reserved bits, KEEP_BAD_ROWS set");
         write_reg(ADDR_CTRL, 32'h2);
         expect_reg(ADDR_CTRL, 32'h2, "CTRL.EST_EN alone");
         write_reg(ADDR_CTRL, 32'h0);
@@ -2474,6 +2796,22 @@
                 bring_up();
                 run_parity_bank();
             end
+            "keep_rows": begin
+                bring_up();
+                run_parity_drop(1);
+            end
+            "keep_window": begin
+                bring_up();
+                run_keep_window();
+            end
+            "keep_reset": begin
+                bring_up();
+                run_keep_reset();
+            end
+            "keep_round": begin
+                bring_up();
+                run_keep_round();
+            end
             "registers":   run_registers();
             default:       finding("bench", $sformatf("unknown +test=%s", test_name));
         endcase
