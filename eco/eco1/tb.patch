--- a/tb/jcr_model_pkg.sv
+++ b/tb/jcr_model_pkg.sv
@@ -136,6 +136,8 @@
         int           acc_history [HISTORY];
         int           estimate_history [HISTORY];
         logic [63:0]  output_history [HISTORY];
+        bit           dropped_history [HISTORY];
+        logic [3:0]   bad_lanes_history [HISTORY];
         row_t bank [2][4][256];
         int   active_bank = 0;
         int   run_start = 1 << 30;
@@ -185,6 +187,9 @@
         int     cal_taps_moved = 0;
         int     cal_taps_moved_per_record = 0;
         int     cal_single_row = -1;
+        logic [3:0] lane_flags = '0;
+        bit     drop_flag = 0;
+        int     drop_count = 0;
 
         function void finding(string kind, string text);
             finding_count++;
@@ -310,6 +315,24 @@
             return lane_output(kernel_now[lane][position & 255], window);
         endfunction
 
+        function row_t model_row(int g, int lane, bit use_next_kernel, bit use_next_nominal);
+            int nominal;
+            int position;
+            nominal = use_next_nominal ? nominal_next[lane] : nominal_now[lane];
+            position = lane_position(acc_history[g], nominal);
+            if (use_next_kernel) return kernel_next[lane][position & 255];
+            return kernel_now[lane][position & 255];
+        endfunction
+
+        // A valid group whose row failed parity in any lane leaves invalid
+        function bit group_dropped(int g);
+            if (g <= checked_group) return dropped_history[g];
+            /* verilator unroll_disable */
+            for (int k = 0; k < 4; k++)
+                if (!row_parity_ok(model_row(g, k, 0, 0))) return 1;
+            return 0;
+        endfunction
+
         function bit in_reset_shadow(int g, output bit either);
             int s;
             s = g + LATENCY - 1;
@@ -331,8 +354,12 @@
             logic [63:0] dut;
             int  y [2][2][4];
             int  position [2][2][4];
+            bit  row_good [2][2][4];
             bit  kernel_fits [2];
             bit  fits;
+            bit  dut_dropped;
+            bit  model_drops;
+            bit  second_nominal;
             int  use_kernel;
             int  use_nominal;
             string text;
@@ -344,6 +371,8 @@
                 model_advance(g);
                 s = g + LATENCY - 1;
                 dut = corr_history[s];
+                dropped_history[g] = 0;
+                bad_lanes_history[g] = '0;
                 expect_valid = output_valid(g);
                 if (in_reset_shadow(g, either)) expect_valid = 0;
                 if (either && corr_valid_history[s] === 1'b0 && dut === '0) continue;
@@ -353,18 +382,20 @@
                                                             g, corr_valid_history[s], dut));
                     continue;
                 end
-                if (corr_valid_history[s] !== 1'b1) begin
+                if (corr_valid_history[s] !== 1'b1 && corr_valid_history[s] !== 1'b0) begin
                     finding("output valid", $sformatf("group %0d: corr_valid %b, expected 1 (specification, Group validity)", g, corr_valid_history[s]));
                     continue;
                 end
-                checked_valid++;
+                dut_dropped = (corr_valid_history[s] === 1'b0);
 
                 // Candidates for this group
                 /* verilator unroll_disable */
                 for (int b = 0; b < 2; b++)
                     for (int m = 0; m < 2; m++)
-                        for (int k = 0; k < 4; k++)
+                        for (int k = 0; k < 4; k++) begin
                             y[b][m][k] = model_lane(g, k, b, m, position[b][m][k]);
+                            row_good[b][m][k] = row_parity_ok(model_row(g, k, b, m));
+                        end
 
                 if (swap_pending && g > swap_close) begin
                     swap_pending = 0;
@@ -372,7 +403,10 @@
                     for (int k = 0; k < 4; k++)
                         for (int r = 0; r < 256; r++) kernel_now[k][r] = kernel_next[k][r];
                     for (int k = 0; k < 4; k++)
-                        for (int m = 0; m < 2; m++) y[0][m][k] = y[1][m][k];
+                        for (int m = 0; m < 2; m++) begin
+                            y[0][m][k] = y[1][m][k];
+                            row_good[0][m][k] = row_good[1][m][k];
+                        end
                 end
                 /* verilator unroll_disable */
                 for (int k = 0; k < 4; k++) begin
@@ -380,18 +414,28 @@
                         nominal_pending[k] = 0;
                         nominal_now[k] = nominal_next[k];
                         /* verilator unroll_disable */
-                        for (int b = 0; b < 2; b++) y[b][0][k] = y[b][1][k];
+                        for (int b = 0; b < 2; b++) begin
+                            y[b][0][k] = y[b][1][k];
+                            row_good[b][0][k] = row_good[b][1][k];
+                        end
                     end
                 end
 
+                // A dropped group fits a kernel under which some lane may have read a bad row, a
+                // corrected one a kernel under which every lane has a good row with its sample
                 /* verilator unroll_disable */
                 for (int b = 0; b < 2; b++) begin
-                    kernel_fits[b] = 1;
+                    kernel_fits[b] = !dut_dropped;
                     /* verilator unroll_disable */
                     for (int k = 0; k < 4; k++) begin
-                        fits = (16'(y[b][0][k]) === dut[16*k +: 16]);
-                        if (nominal_pending[k] && g > nominal_open[k] && 16'(y[b][1][k]) === dut[16*k +: 16]) fits = 1;
-                        if (!fits) kernel_fits[b] = 0;
+                        second_nominal = nominal_pending[k] && g > nominal_open[k];
+                        if (dut_dropped) begin
+                            if (dut === '0 && (!row_good[b][0][k] || (second_nominal && !row_good[b][1][k]))) kernel_fits[b] = 1;
+                        end else begin
+                            fits = row_good[b][0][k] && (16'(y[b][0][k]) === dut[16*k +: 16]);
+                            if (second_nominal && row_good[b][1][k] && 16'(y[b][1][k]) === dut[16*k +: 16]) fits = 1;
+                            if (!fits) kernel_fits[b] = 0;
+                        end
                     end
                 end
                 use_kernel = 0;
@@ -405,20 +449,52 @@
                 end
                 output_history[g] = dut;
             if (!kernel_fits[0] && use_kernel == 0) begin
-                for (int k = 0; k < 4; k++) output_history[g][16*k +: 16] = 16'(y[0][0][k]);
+                    model_drops = 0;
+                    for (int k = 0; k < 4; k++) begin
+                        output_history[g][16*k +: 16] = 16'(y[0][0][k]);
+                        if (!row_good[0][0][k]) model_drops = 1;
+                    end
                     text = "";
                     /* verilator unroll_disable */
                     for (int k = 0; k < 4; k++)
-                        text = {text, $sformatf(" lane %0d %h/%h pos %h", k, dut[16*k +: 16], 16'(y[0][0][k]), position[0][0][k])};
+                        text = {text, $sformatf(" lane %0d %h/%h pos %h%s", k, dut[16*k +: 16], 16'(y[0][0][k]), position[0][0][k],
+                                                row_good[0][0][k] ? "" : " parity")};
                     if (swap_pending && g > swap_open) text = {text, " (neither the old nor the new kernel, or lanes disagree)"};
-                    finding("output data", $sformatf("group %0d, corr_data/model:%s", g, text));
+                    if (model_drops) begin
+                        output_history[g] = '0;
+                        dropped_history[g] = 1;
+                    end
+                    if (dut_dropped && !model_drops)
+                        finding("output valid", $sformatf("group %0d: corr_valid 0 corr_data %h, expected a corrected group, no row read for it failed parity:%s",
+                                                          g, dut, text));
+                    else if (model_drops && !dut_dropped)
+                        finding("output dropped", $sformatf("group %0d: corr_valid 1, expected a dropped group, a row read for it failed parity:%s",
+                                                            g, text));
+                    else
+                        finding("output data", $sformatf("group %0d, corr_data/model:%s", g, text));
                     continue;
                 end
 
+                // Dropped group: the lanes whose rows failed set their flags and CAL_BLOCKED
+                if (dut_dropped) begin
+                    dropped_history[g] = 1;
+                    drop_count++;
+                    drop_flag = 1;
+                    /* verilator unroll_disable */
+                    for (int k = 0; k < 4; k++) begin
+                        if (!row_good[use_kernel][0][k] || (nominal_pending[k] && g > nominal_open[k] && !row_good[use_kernel][1][k]))
+                            bad_lanes_history[g][k] = 1'b1;
+                    end
+                    lane_flags |= bad_lanes_history[g];
+                    continue;
+                end
+                checked_valid++;
+
                 /* verilator unroll_disable */
                 for (int k = 0; k < 4; k++) begin
                     use_nominal = 0;
-                    if (nominal_pending[k] && g > nominal_open[k] && 16'(y[use_kernel][0][k]) !== dut[16*k +: 16]) begin
+                    if (nominal_pending[k] && g > nominal_open[k] &&
+                        (16'(y[use_kernel][0][k]) !== dut[16*k +: 16] || !row_good[use_kernel][0][k])) begin
                         use_nominal = 1;
                         nominal_pending[k] = 0;
                         nominal_now[k] = nominal_next[k];
@@ -439,7 +515,7 @@
             bit valid;
             position = lane_position(acc_history[g], nominal_now[lane]);
             window = model_window(g, lane, position >> 8);
-            valid = output_valid(g);
+            valid = output_valid(g) && !group_dropped(g);
             record = '0;
             record[119:0] = window;
             if (!valid) record[135:120] = 16'h0;
--- a/tb/jcr_tb.sv
+++ b/tb/jcr_tb.sv
@@ -133,7 +133,7 @@
     bit           history_full = 0;
 
     // Traffic
-    typedef enum int {TRAFFIC_IDLE, TRAFFIC_TONE, TRAFFIC_FILE, TRAFFIC_SMALL} traffic_t;
+    typedef enum int {TRAFFIC_IDLE, TRAFFIC_TONE, TRAFFIC_FILE, TRAFFIC_SMALL, TRAFFIC_RAMP} traffic_t;
     traffic_t traffic_mode = TRAFFIC_IDLE;
     traffic_t resume_traffic = TRAFFIC_TONE;
     real      tone_amplitude = 300.0;
@@ -146,6 +146,10 @@
     int       gap_remaining = 0;
     int       small_range = 4;
     int       small_offset = 0;
+    int       ramp_sample = -38;
+    int       step_origin = 1 << 30;
+    bit       step_blocks [64];
+    int       traffic_last_group = 1 << 30;
     bit       trace_enable = 1;
 
     logic [40:0] file_stimulus [4096];
@@ -195,6 +199,13 @@
                 for (int k = 0; k < 4; k++)
                     data[10*k +: 10] = 10'(int'($urandom_range(2 * small_range, 0)) - small_range + small_offset);
             end
+            TRAFFIC_RAMP: begin
+                valid = 1'b1;
+                data[9:0] = 10'(ramp_sample);
+                if (e >= step_origin && e < step_origin + 38 * 64 && step_blocks[(e - step_origin) / 38]) data[9:0] = 10'(-16);
+                /* verilator unroll_disable */
+                for (int k = 1; k < 4; k++) data[10*k +: 10] = 10'(int'($urandom_range(800, 0)) - 400);
+            end
             TRAFFIC_FILE: begin
                 line = e - file_start_edge;
                 if (line >= 0 && line < file_groups) begin
@@ -207,6 +218,10 @@
                 data = '0;
             end
         endcase
+        if (e > traffic_last_group) begin
+            valid = 1'b0;
+            data = '0;
+        end
         adc_valid = valid;
         adc_data = data;
         if (e < HISTORY) begin
@@ -426,6 +441,8 @@
         model.active_bank = 0;
         swap_count = 0;
         cal_blocked = 0;
+        model.lane_flags = '0;
+        model.drop_flag = 0;
         /* verilator unroll_disable */
         for (int i = 0; i < 64; i++) begin
             if (i != (ADDR_ID >> 2) && i != (ADDR_LOCAL_STATUS >> 2)) reg_value[i] = 32'h0;
@@ -506,8 +523,9 @@
     //------------------------------------------------------------------
     // Run control
     //------------------------------------------------------------------
-    // The first corrected group after RUN is g0 + 4, because its window reaches back to g0
-    task automatic start_run(bit est_enable);
+    // The first corrected group after RUN is g0 + 4, because its window reaches back to g0, unless the
+    // groups from there on are dropped for a bad row (first_offset)
+    task automatic start_run(bit est_enable, int first_offset = 4);
         int first;
         int g0;
         int limit;
@@ -529,7 +547,7 @@
             finding("run start", "no corr_valid within 200 cycles of RUN with adc_valid high");
             g0 = apb_done_edge + 2;
         end else begin
-            g0 = first - (LATENCY - 1) - 4;
+            g0 = first - (LATENCY - 1) - first_offset;
         end
         if (((g0 - core_release_edge - 5) % 4 + 4) % 4 != 0)
             finding("run start", $sformatf("g0 %0d is not a clk_quarter edge (reset released at edge %0d, quarter edges at P+5+4m)",
@@ -671,6 +689,7 @@
         end
         if (!run_enabled) begin
             cal_blocked = 0;
+            model.drop_flag = 0;
             model.sync_kernel();
         end
     endtask
@@ -1386,6 +1405,24 @@
             check_reset_values();
         end
 
+        // Estimator state through a core reset
+        load_uniform(kernel_file[8'h30]);
+        setup_common(11'h130, 11'h250, 11'h070, 11'h3B0);
+        write_reg(ADDR_TONE_FREQ, 32'd1638);
+        write_reg(ADDR_TONE_PHASE, 32'h0);
+        write_reg(ADDR_EST_SHIFT, 32'd9);
+        tone_traffic(1638.0 / 65536.0, 400.0, 2);
+        start_run(1);
+        align_tone();
+        tone_offset_rate = 2.0 / 38.0;
+        run_groups(300);
+        read_reg(ADDR_EST_TIMING, data);
+        if (data[15:0] === 16'h0)
+            finding("bench coverage", "EST_TIMING was still 0 before the core reset");
+        pulse_core_reset();
+        wait_core_ready();
+        check_reset_values();
+
         // Length of a normal core register write
         write_reg(ADDR_NOM_DELAY0 + 8, 32'h123);
         duration = apb_done_edge - apb_start_edge;
@@ -1894,23 +1931,23 @@
         // Valid groups on the bad rows
         tone_traffic(0.047, 330.0, 4);
         run_groups(100);
-        expect_reg(ADDR_STATUS, 32'h50, "LANE_PARITY_ERROR on lanes 0 and 2");
+        expect_reg(ADDR_STATUS, 32'h52, "LANE_PARITY_ERROR on lanes 0 and 2, CAL_BLOCKED");
         write_reg(ADDR_STATUS, 32'h10);
-        expect_reg(ADDR_STATUS, 32'h50, "clear while errors continue keeps the flag");
+        expect_reg(ADDR_STATUS, 32'h52, "clear while errors continue keeps the flag");
         traffic_mode = TRAFFIC_IDLE;
         repeat (30) @(negedge clk_core);
         write_reg(ADDR_STATUS, 32'h10);
-        expect_reg(ADDR_STATUS, 32'h40, "W1C of lane 0 alone");
+        expect_reg(ADDR_STATUS, 32'h42, "W1C of lane 0 alone");
         write_reg(ADDR_STATUS, 32'hFFFF_FF0F);
-        expect_reg(ADDR_STATUS, 32'h40, "writing 0 to a flag keeps it");
+        expect_reg(ADDR_STATUS, 32'h42, "writing 0 to a flag keeps it");
         tone_traffic(0.047, 330.0, 4);
         run_groups(60);
-        expect_reg(ADDR_STATUS, 32'h50, "lane 0 flag set again");
+        expect_reg(ADDR_STATUS, 32'h52, "lane 0 flag set again");
         write_reg(ADDR_STATUS, 32'h50);
         traffic_mode = TRAFFIC_IDLE;
         repeat (20) @(negedge clk_core);
         write_reg(ADDR_STATUS, 32'h50);
-        expect_reg(ADDR_STATUS, 32'h0, "flags cleared");
+        expect_reg(ADDR_STATUS, 32'h2, "flags cleared, CAL_BLOCKED kept");
         stop_run();
 
         // Engine reads a bad shadow row during a round
@@ -1948,6 +1985,293 @@
         cal_round(1);
         expect_reg(ADDR_STATUS, 32'h0, "round after the reload", 32'h0000_0007);
         stop_run();
+
+        // Rows that fail parity drop their groups
+        run_parity_drop();
+        run_parity_round();
+        run_parity_bank();
+    endtask
+
+    //------------------------------------------------------------------
+    // Rows that fail parity in traffic
+    //------------------------------------------------------------------
+    // STATUS as the model has it, with the engine flag clear
+    function automatic logic [31:0] status_model();
+        return {24'h0, model.lane_flags, 2'b00, cal_blocked | model.drop_flag, 1'b0};
+    endfunction
+
+    task automatic expect_status(string what, logic [31:0] mask = 32'h0000_00F7);
+        model.check_until(edge_count - LATENCY);
+        expect_reg(ADDR_STATUS, status_model(), what, mask);
+    endtask
+
+    task automatic clear_lane_flags(logic [3:0] lanes);
+        write_reg(ADDR_STATUS, {24'h0, lanes, 4'h0});
+        model.lane_flags &= ~lanes;
+    endtask
+
+    task automatic restart_core();
+        traffic_mode = TRAFFIC_IDLE;
+        traffic_last_group = 1 << 30;
+        pulse_core_reset();
+        wait_core_ready();
+        model.drop_count = 0;
+    endtask
+
+    // Four kernels over the rows, so that a row from the wrong band shows in the data
+    task automatic load_bands();
+        /* verilator unroll_disable */
+        for (int band = 0; band < 4; band++) load_row(64 * band, 64 * band + 63, 15, kernel_file[64 * band + 32]);
+        wait_idle();
+    endtask
+
+    function automatic row_t band_row(int row);
+        return kernel_file[(row & 8'hC0) + 32];
+    endfunction
+
+    task automatic load_bad_rows(int first, int last, int lanes);
+        load_row(first, last, lanes, band_row(first), 1);
+    endtask
+
+    // Estimator settings that turn the accumulator into a ramp. With TONE_FREQ 0 and TONE_PHASE a quarter
+    // cycle the mixer multiplies by SIN[64] = 511, so a block of sixteen lane 0 samples of -38 gives
+    // Q >>> 13 = -38. E then rises by 38 a block, the slope is one LSB a group, and from the first update
+    // at g0 + 42 on acc(g) = g - g0 - 4: every lane reads the next row on every group.
+    task automatic ramp_traffic();
+        write_reg(ADDR_TONE_FREQ, 32'h0);
+        write_reg(ADDR_TONE_PHASE, 32'h4000);
+        write_reg(ADDR_EST_SHIFT, 32'd13);
+        ramp_sample = -38;
+        traffic_mode = TRAFFIC_RAMP;
+    endtask
+
+    // A dropped group between two corrected ones
+    function automatic bit isolated_drop(int g);
+        return model.dropped_history[g] && model.output_valid(g - 1) && model.output_valid(g + 1) &&
+               !model.dropped_history[g - 1] && !model.dropped_history[g + 1];
+    endfunction
+
+    // Single and consecutive dropped groups from every lane, and the first and last group of a run
+    task automatic run_parity_drop();
+        int g0;
+        int last;
+        int single [4];
+        int same_lane;
+        int two_lanes;
+
+        restart_core();
+        load_bands();
+        setup_common(11'h010, 11'h035, 11'h05A, 11'h07F);
+
+        // Rows that fail parity, in both banks. Group g reads row (g - g0 - 4 + NOM_DELAYk) & 255 of lane k
+        // on the ramp, and row NOM_DELAYk & 255 before the first update.
+        load_bad_rows(8'h35, 8'h35, 4'b0010);
+        load_bad_rows(8'h4C, 8'h4C, 4'b0001);
+        load_bad_rows(8'hC4, 8'hC5, 4'b0001);
+        load_bad_rows(8'hBE, 8'hBE, 4'b0100);
+        load_bad_rows(8'h36, 8'h36, 4'b0100);
+        load_bad_rows(8'h0B, 8'h0B, 4'b1000);
+        load_bad_rows(8'h5C, 8'h5C, 4'b1000);
+        wait_idle();
+
+        // Lane 1's row fails from the first group to the first update, so the first corrected group is g0 + 42
+        ramp_traffic();
+        start_run(1, 42);
+        g0 = model.run_start;
+        expect_status("lane 1 flag and CAL_BLOCKED from the first group", 32'h0000_0027);
+
+        // The last corrected group reads lane 0's row 4C again, one wrap later
+        last = g0 + 4 + 256 + 8'h4C - 11'h010;
+        traffic_last_group = last + 2;
+        while (edge_count < last + 2 * LATENCY) run_groups(50);
+        stop_run();
+        traffic_last_group = 1 << 30;
+        expect_status("flags of all four lanes and CAL_BLOCKED");
+
+        // Coverage of the cases
+        if (!model.dropped_history[g0 + 4] || model.output_valid(g0 + 3))
+            finding("bench coverage", $sformatf("the first group of the run, %0d, was not dropped", g0 + 4));
+        if (!model.dropped_history[last] || model.output_valid(last + 1) || !model.output_valid(last))
+            finding("bench coverage", $sformatf("the last group of the run, %0d, was not dropped", last));
+        single = '{0, 0, 0, 0};
+        same_lane = 0;
+        two_lanes = 0;
+        /* verilator unroll_disable */
+        for (int g = g0 + 42; g < last; g++) begin
+            if (isolated_drop(g)) begin
+                /* verilator unroll_disable */
+                for (int k = 0; k < 4; k++) if (model.bad_lanes_history[g] == 4'(1 << k)) single[k]++;
+            end
+            if (model.dropped_history[g] && model.dropped_history[g + 1] && !model.dropped_history[g - 1] &&
+                !model.dropped_history[g + 2]) begin
+                if (model.bad_lanes_history[g] == model.bad_lanes_history[g + 1]) same_lane++;
+                else two_lanes++;
+            end
+        end
+        note($sformatf("dropped groups: %0d, single by lane %0d %0d %0d %0d, pairs in one lane %0d, across lanes %0d",
+                       model.drop_count, single[0], single[1], single[2], single[3], same_lane, two_lanes));
+        if (single[0] == 0 || single[1] == 0 || single[2] == 0 || single[3] == 0 || same_lane == 0 || two_lanes == 0)
+            finding("bench coverage", "a single dropped group in some lane, or a pair of dropped groups, was not seen");
+    endtask
+
+    // A calibration round on lane 1 while lane 3 reads a row that fails parity. The accumulator steps
+    // from 0 to 16 and on to 32 during the capture, so that lane 3 reads its bad row on the middle step
+    // alone. A block of lane 0 samples of -16 raises E by 16 with a slope of 0, a block of zeros holds it.
+    task automatic run_parity_round();
+        record_t record;
+        record_t expected;
+        int dropped [$];
+        int valid_count [256];
+        int dropped_count [256];
+        int row;
+        bit accepted;
+        int kept_row;
+        int moved_row;
+        int g;
+
+        restart_core();
+        load_bands();
+        setup_common(11'h040, 11'h020, 11'h060, 11'h0E0);
+        load_bad_rows(8'hF0, 8'hF0, 4'b1000);
+        wait_idle();
+        write_reg(ADDR_TONE_AMP, 32'd0);
+        write_reg(ADDR_MU_SHIFT, 32'd20);
+        write_reg(ADDR_CMD_LANES, 32'h2);
+
+        // E rises after blocks 10 and 14, at g0 + 422 and g0 + 574
+        ramp_traffic();
+        ramp_sample = 0;
+        /* verilator unroll_disable */
+        for (int n = 0; n < 64; n++) step_blocks[n] = (n == 10 || n == 14);
+        start_run(1);
+        step_origin = model.run_start;
+        cal_round(1);
+        step_origin = 1 << 30;
+        if (cal_first_group < 0) return;
+        expect_status("lane 3 flag and CAL_BLOCKED set during the round");
+
+        // Records of the dropped groups carry valid 0 and y 0
+        /* verilator unroll_disable */
+        for (int r = 0; r < 256; r++) begin
+            valid_count[r] = 0;
+            dropped_count[r] = 0;
+        end
+        /* verilator unroll_disable */
+        for (int i = 0; i < 256; i++) begin
+            g = cal_first_group + 8 * i;
+            expected = model.model_record(g, 1);
+            row = int'(expected[143:136]);
+            if (expected[147]) valid_count[row]++;
+            else if (model.output_valid(g) && model.dropped_history[g]) begin
+                dropped_count[row]++;
+                dropped.push_back(i);
+            end
+        end
+        if (dropped.size() < 2) begin
+            finding("bench coverage", $sformatf("only %0d records fell on dropped groups", dropped.size()));
+            return;
+        end
+        /* verilator unroll_disable */
+        for (int n = 0; n < 2; n++) begin
+            read_record(dropped[n], record);
+            expected = model.model_record(cal_first_group + 8 * dropped[n], 1);
+            if (record !== expected)
+                finding("capture record", $sformatf("record %0d of dropped group %0d reads %h, expected %h with valid 0 and y 0",
+                                                    dropped[n], cal_first_group + 8 * dropped[n], record, expected));
+            read_record(dropped[n] - 1, record);
+            expected = model.model_record(cal_first_group + 8 * (dropped[n] - 1), 1);
+            if (record !== expected)
+                finding("capture record", $sformatf("record %0d next to a dropped group reads %h, expected %h",
+                                                    dropped[n] - 1, record, expected));
+        end
+
+        // A row with records of dropped groups only is not written, its neighbours are
+        kept_row = -1;
+        moved_row = -1;
+        /* verilator unroll_disable */
+        for (int r = 0; r < 256; r++) begin
+            if (dropped_count[r] > 0 && valid_count[r] == 0 && kept_row < 0) kept_row = r;
+        end
+        if (kept_row >= 0 && valid_count[(kept_row + 16) & 255] > 0) moved_row = (kept_row + 16) & 255;
+        note($sformatf("round with lane 3 dropping groups: %0d valid records, %0d dropped, row %0d kept, row %0d moved, %0d taps moved",
+                       model.cal_records_valid, dropped.size(), kept_row, moved_row, model.cal_taps_moved));
+        if (kept_row < 0 || moved_row < 0 || model.bank[1 - model.active_bank][1][moved_row] === band_row(moved_row)) begin
+            finding("bench coverage", "no row had only dropped records next to a row that the round moved");
+            return;
+        end
+        if (model.bank[0][1][kept_row] !== band_row(kept_row) || model.bank[1][1][kept_row] !== band_row(kept_row))
+            finding("bench", $sformatf("the model wrote row %0d from dropped records", kept_row));
+        expect_row(1, kept_row, 0, band_row(kept_row), "row with dropped records only, shadow");
+        expect_row(1, moved_row, 0, model.bank[1 - model.active_bank][1][moved_row], "row next to it, shadow");
+        issue_command(CMD_CAL, accepted, 1);
+        stop_run();
+        expect_row(1, kept_row, 1, band_row(kept_row), "row with dropped records only, active");
+        expect_row(1, moved_row, 1, model.bank[model.active_bank][1][moved_row], "row next to it, active");
+    endtask
+
+    // A row bad in the shadow bank only, swapped in and out under traffic, CAL refused while CAL_BLOCKED
+    // is set and accepted after a load while stopped
+    task automatic run_parity_bank();
+        bit accepted;
+        row_t clean;
+        int swap_group;
+
+        restart_core();
+        load_bands();
+        setup_common(11'h150, 11'h2B0, 11'h1A0, 11'h3A0);
+        tone_traffic(0.047, 330.0, 4);
+        start_run(0);
+        run_groups(100);
+
+        // Lane 2 reads row A0. The injected copy goes to the shadow bank only.
+        clean = band_row(8'hA0);
+        load_bad_rows(8'hA0, 8'hA0, 4'b0100);
+        wait_idle();
+        run_groups(50);
+        expect_status("a bad row in the shadow bank drops nothing");
+        expect_row(2, 8'hA0, 0, make_row(row_coefs(clean), 1), "injected row, shadow");
+
+        // Swapped in, it drops every group from the swap on
+        model.swap_seen_group = -1;
+        swap_banks();
+        run_groups(60);
+        swap_group = model.swap_seen_group;
+        if (swap_group < 0 || !model.dropped_history[swap_group] || model.dropped_history[swap_group - 1])
+            finding("bench coverage", $sformatf("the swap to the bad row was not seen as the first dropped group (%0d)", swap_group));
+        expect_status("lane 2 flag and CAL_BLOCKED after the swap");
+        write_if_changed(ADDR_CMD_LANES, 32'h1);
+        issue_command(CMD_CAL, accepted, 1);
+        expect_reg(ADDR_SWAP_COUNT, swap_count, "refused CAL had no effect", 32'h0000_FFFF);
+        load_row(8'h10, 8'h10, 4'b0001, band_row(8'h10));
+        wait_idle();
+        clear_lane_flags(4'b0100);
+        expect_status("a load while running keeps CAL_BLOCKED, the flag is set again");
+
+        // Swapped out again, the groups are corrected from the swap on
+        model.swap_seen_group = -1;
+        swap_banks();
+        run_groups(60);
+        swap_group = model.swap_seen_group;
+        if (swap_group < 0 || model.dropped_history[swap_group] || !model.dropped_history[swap_group - 1])
+            finding("bench coverage", $sformatf("the swap back was not seen as the first corrected group (%0d)", swap_group));
+        stop_run();
+        clear_lane_flags(4'b0100);
+        expect_status("CAL_BLOCKED kept after the flag is cleared");
+
+        // Any load while stopped clears CAL_BLOCKED, then the bad row is rewritten in both banks
+        load_row(8'h10, 8'h10, 4'b0001, band_row(8'h10));
+        wait_idle();
+        expect_status("a load while stopped clears CAL_BLOCKED");
+        expect_row(2, 8'hA0, 0, make_row(row_coefs(clean), 1), "bad row kept in the shadow bank");
+        load_row(8'hA0, 8'hA0, 4'b0100, clean);
+        wait_idle();
+        write_reg(ADDR_TONE_AMP, 32'd9000);
+        write_reg(ADDR_MU_SHIFT, 32'd20);
+        start_run(0);
+        run_groups(50);
+        cal_round(0);
+        expect_status("round accepted after the reload");
+        stop_run();
     endtask
 
     // Register access rules
@@ -2138,6 +2462,18 @@
             "cal":         run_cal();
             "cal_reset":   run_cal_reset();
             "parity":      run_parity();
+            "parity_drop": begin
+                bring_up();
+                run_parity_drop();
+            end
+            "parity_round": begin
+                bring_up();
+                run_parity_round();
+            end
+            "parity_bank": begin
+                bring_up();
+                run_parity_bank();
+            end
             "registers":   run_registers();
             default:       finding("bench", $sformatf("unknown +test=%s", test_name));
         endcase
