// Bit-exact arithmetic of the corrector for the testbench
`timescale 1ns/1ps

package jcr_model_pkg;

    typedef logic [155:0]     row_t;
    typedef logic [11:0][11:0] coef_set_t;
    typedef logic [11:0][9:0]  window_t;
    typedef logic [255:0]     record_t;

    localparam int TAPS = 12;
    localparam int MAX_RESETS = 512;
    localparam int HISTORY = 1 << 19;
    localparam int LATENCY = 10;

    int sin_table[256];
    int cos_table[256];

    // Tables
    function automatic void init_tables();
        real angle;
        /* verilator unroll_disable */
        for (int i = 0; i < 256; i++) begin
            angle = 2.0 * 3.14159265358979323846 * i / 256.0;
            sin_table[i] = int'($floor(511.0 * $sin(angle) + 0.5));
            cos_table[i] = int'($floor(511.0 * $cos(angle) + 0.5));
        end
    endfunction

    function automatic longint saturate(longint value, int bits);
        longint high;
        longint low;
        high = (longint'(1) <<< (bits - 1)) - 1;
        low = -(longint'(1) <<< (bits - 1));
        if (value > high) return high;
        if (value < low) return low;
        return value;
    endfunction

    // Row layout
    function automatic int row_coef(row_t row, int tap);
        logic [11:0] bits;
        if (tap < 10) bits = row[12*tap +: 12];
        else bits = row[128 + 12*(tap - 10) +: 12];
        return int'($signed(bits));
    endfunction

    function automatic logic row_parity(row_t row, int tap);
        if (tap < 8) return row[120 + tap];
        return row[152 + tap - 8];
    endfunction

    function automatic bit row_parity_ok(row_t row);
        logic [11:0] bits;
        /* verilator unroll_disable */
        for (int t = 0; t < TAPS; t++) begin
            if (t < 10) bits = row[12*t +: 12];
            else bits = row[128 + 12*(t - 10) +: 12];
            if ((^bits) !== row_parity(row, t)) return 0;
        end
        return 1;
    endfunction

    function automatic row_t make_row(coef_set_t coef, bit inject);
        row_t row;
        row = '0;
        /* verilator unroll_disable */
        for (int t = 0; t < 10; t++) row[12*t +: 12] = coef[t];
        for (int t = 0; t < 8; t++) row[120 + t] = ^coef[t];
        row[139:128] = coef[10];
        row[151:140] = coef[11];
        /* verilator unroll_disable */
        for (int j = 0; j < 4; j++) row[152 + j] = ^coef[8 + j];
        if (inject) row[120] = ~row[120];
        return row;
    endfunction

    function automatic coef_set_t row_coefs(row_t row);
        coef_set_t coef;
        /* verilator unroll_disable */
        for (int t = 0; t < TAPS; t++) coef[t] = 12'(row_coef(row, t));
        return coef;
    endfunction

    // Multiplier lane
    function automatic int lane_output(row_t row, window_t window);
        longint sum;
        sum = 0;
        for (int t = 0; t < TAPS; t++)
            sum += longint'(row_coef(row, t)) * longint'($signed(window[t]));
        return int'(saturate((sum + 32) >>> 6, 16));
    endfunction

    // Phase generator
    function automatic int lane_position(int acc, int nominal);
        int position;
        position = acc + nominal;
        if (position < 0) position = 0;
        if (position > 2047) position = 2047;
        return position;
    endfunction

    // Estimator mixing
    function automatic int mix_index(int phase, int estimate, int freq);
        longint offset;
        offset = (longint'(estimate) * longint'(freq)) >>> 8;
        return int'(((longint'(phase) + offset) >>> 8) & 255);
    endfunction

    // Update pass reference
    function automatic int reference_sample(int nco, int nominal, int freq, int amplitude);
        int phase;
        phase = (nco - ((nominal * freq) >>> 8)) & 16'hFFFF;
        return (amplitude * cos_table[phase >> 8]) >>> 9;
    endfunction

    function automatic int updated_coef(int coef, longint gradient, int mu_shift);
        longint half;
        half = (mu_shift == 0) ? 0 : (longint'(1) <<< (mu_shift - 1));
        return int'(saturate(longint'(coef) - ((gradient + half) >>> mu_shift), 12));
    endfunction

    // Cycle history, reference model and output checker of the testbench
    class model_checker;

        int edge_count = 0;
        string test_name = "";
        int finding_count = 0;
        int finding_kinds[string];
        int finding_first_edge[string];
        string finding_first_text[string];
        logic [39:0]  adc_history [HISTORY];
        logic         adc_valid_history [HISTORY];
        logic [63:0]  corr_history [HISTORY];
        logic         corr_valid_history [HISTORY];
        int           acc_history [HISTORY];
        int           estimate_history [HISTORY];
        logic [63:0]  output_history [HISTORY];
        row_t bank [2][4][256];
        int   active_bank = 0;
        int   run_start = 1 << 30;
        int   run_end = 1 << 30;
        bit   run_est_enable = 0;
        int   run_tone_freq = 0;
        int   run_tone_phase = 0;
        int   run_est_shift = 0;
        int     model_group = -1;
        int     model_acc = 0;
        int     model_slope = 0;
        int     model_estimate = 0;
        longint model_q = 0;
        int     model_count = 0;
        int     model_skip = 0;
        bit     model_due = 0;
        int     model_due_group = 0;
        int     model_due_estimate = 0;
        int     model_due_slope = 0;
        int     model_acc_max = -100000;
        int     model_acc_min = 100000;
        int     model_updates = 0;
        int core_reset_edges [MAX_RESETS];
        int core_reset_total = 0;
        row_t kernel_now [4][256];
        row_t kernel_next [4][256];
        int   nominal_now [4];
        int   nominal_next [4];
        bit   nominal_pending [4];
        int   nominal_open [4];
        int   nominal_close [4];
        int   nominal_switches = 0;
        int   nominal_switch_seen = 0;
        bit   swap_pending = 0;
        int   swap_open = 0;
        int   swap_close = 0;
        int   swap_seen_group = -1;
        int   checked_group = 0;
        int   check_hold = 1 << 30;
        int   checked_valid = 0;
        int   wrap_crossings = 0;
        int   shift_low_seen = 0;
        int   shift_high_seen = 0;
        int   last_position [4];
        int     cal_records_valid = 0;
        int     cal_rows_touched = 0;
        int     cal_taps_moved = 0;
        int     cal_taps_moved_per_record = 0;
        int     cal_single_row = -1;

        function void finding(string kind, string text);
            finding_count++;
            if (!finding_kinds.exists(kind)) begin
                finding_kinds[kind] = 0;
                finding_first_edge[kind] = edge_count;
                finding_first_text[kind] = text;
            end
            finding_kinds[kind]++;
            if (finding_kinds[kind] <= 6)
                $display("FINDING %s edge %0d t=%0.3f ns [%s] %s", test_name, edge_count, $realtime, kind, text);
        endfunction

        function bit group_valid(int g);
            if (g < 0 || g >= HISTORY) return 0;
            if (g < run_start || g >= run_end) return 0;
            return adc_valid_history[g] === 1'b1;
        endfunction

        function bit output_valid(int g);
            /* verilator unroll_disable */
            for (int d = -4; d <= 2; d++)
                if (!group_valid(g + d)) return 0;
            return 1;
        endfunction

        function logic [9:0] sample_bits(int n);
            if (n < 0) return 10'h0;
            return adc_history[n >> 2][10 * (n & 3) +: 10];
        endfunction

        function window_t model_window(int g, int lane, int shift);
            window_t window;
            int n;
            n = 4 * g + lane;
            for (int t = 0; t < TAPS; t++) window[t] = sample_bits(n - shift - 6 + t);
            return window;
        endfunction

        function void model_restart(int g0);
            model_group = g0 - 1;
            model_acc = 0;
            model_slope = 0;
            model_estimate = 0;
            model_q = 0;
            model_count = 0;
            model_skip = 0;
            model_due = 0;
        endfunction

        // Phase generator and jitter estimator, one group at a time
        function void model_advance(int target);
            int g;
            int j;
            int phase;
            int index;
            int x;
            int new_estimate;
            int new_slope;
            if (target >= HISTORY) target = HISTORY - 1;
            for (g = model_group + 1; g <= target; g++) begin
                if (g < run_start || g >= run_end) begin
                    acc_history[g] = 0;
                    estimate_history[g] = 0;
                    continue;
                end
                if (g == run_start) begin
                    model_acc = 0;
                end else if (model_due && g == model_due_group) begin
                    model_acc = model_due_estimate;
                    model_slope = model_due_slope;
                    model_due = 0;
                end else begin
                    model_acc = int'(saturate(longint'(model_acc) + longint'(model_slope), 16));
                end
                acc_history[g] = model_acc;
                estimate_history[g] = model_estimate;
                if (model_acc > model_acc_max) model_acc_max = model_acc;
                if (model_acc < model_acc_min) model_acc_min = model_acc;

                if (run_est_enable && ((g - run_start) % 2) == 0) begin
                    j = (g - run_start) / 2;
                    if (model_skip > 0) begin
                        model_skip--;
                    end else if (group_valid(g)) begin
                        phase = int'((longint'(run_tone_phase) + 8 * longint'(j) * longint'(run_tone_freq)) & 16'hFFFF);
                        index = mix_index(phase, model_estimate, run_tone_freq);
                        x = int'($signed(sample_bits(4 * g)));
                        model_q += longint'(x) * longint'(sin_table[index]);
                        model_count++;
                        if (model_count == 16) begin
                            new_estimate = int'(saturate(longint'(model_estimate) - (model_q >>> run_est_shift), 16));
                            // Integer division rounds toward zero, so a step of -1 to -31 gives a slope of 0
                            new_slope = int'(saturate(longint'(new_estimate) - longint'(model_estimate), 16)) / 32;
                            model_estimate = new_estimate;
                            model_q = 0;
                            model_count = 0;
                            model_skip = 3;
                            model_due = 1;
                            model_due_group = g + 12;
                            model_due_estimate = new_estimate;
                            model_due_slope = new_slope;
                            model_updates++;
                        end
                    end
                end
            end
            if (target > model_group) model_group = target;
        endfunction

        function void sync_kernel();
            /* verilator unroll_disable */
            for (int k = 0; k < 4; k++)
                for (int r = 0; r < 256; r++) kernel_now[k][r] = bank[active_bank][k][r];
        endfunction

        function int model_lane(int g, int lane, bit use_next_kernel, bit use_next_nominal, output int position);
            window_t window;
            int nominal;
            nominal = use_next_nominal ? nominal_next[lane] : nominal_now[lane];
            position = lane_position(acc_history[g], nominal);
            window = model_window(g, lane, position >> 8);
            if (use_next_kernel) return lane_output(kernel_next[lane][position & 255], window);
            return lane_output(kernel_now[lane][position & 255], window);
        endfunction

        function bit in_reset_shadow(int g, output bit either);
            int s;
            s = g + LATENCY - 1;
            either = 0;
            /* verilator unroll_disable */
            for (int i = 0; i < core_reset_total; i++) begin
                if (s >= core_reset_edges[i] && s <= core_reset_edges[i] + 2 && g < core_reset_edges[i]) either = 1;
                if (s >= core_reset_edges[i] + 3 && g < core_reset_edges[i]) return 1;
            end
            return 0;
        endfunction

        // Checks every group up to the last one whose output has been sampled. A pending swap or
        // nominal delay change may take effect on one group inside its window, in all lanes at once.
        function void check_until(int last);
            int  s;
            bit  expect_valid;
            bit  either;
            logic [63:0] dut;
            int  y [2][2][4];
            int  position [2][2][4];
            bit  kernel_fits [2];
            bit  fits;
            int  use_kernel;
            int  use_nominal;
            string text;
            if (last > check_hold) last = check_hold;
            if (last > edge_count - LATENCY) last = edge_count - LATENCY;
            for (int g = checked_group + 1; g <= last; g++) begin
                checked_group = g;
                if (g < 0) continue;
                model_advance(g);
                s = g + LATENCY - 1;
                dut = corr_history[s];
                expect_valid = output_valid(g);
                if (in_reset_shadow(g, either)) expect_valid = 0;
                if (either && corr_valid_history[s] === 1'b0 && dut === '0) continue;
                if (!expect_valid) begin
                    if (corr_valid_history[s] !== 1'b0 || dut !== '0)
                        finding("output invalid", $sformatf("group %0d: corr_valid %b corr_data %h, expected an invalid group with data 0 (specification, Group validity)",
                                                            g, corr_valid_history[s], dut));
                    continue;
                end
                if (corr_valid_history[s] !== 1'b1) begin
                    finding("output valid", $sformatf("group %0d: corr_valid %b, expected 1 (specification, Group validity)", g, corr_valid_history[s]));
                    continue;
                end
                checked_valid++;

                // Candidates for this group
                /* verilator unroll_disable */
                for (int b = 0; b < 2; b++)
                    for (int m = 0; m < 2; m++)
                        for (int k = 0; k < 4; k++)
                            y[b][m][k] = model_lane(g, k, b, m, position[b][m][k]);

                if (swap_pending && g > swap_close) begin
                    swap_pending = 0;
                    /* verilator unroll_disable */
                    for (int k = 0; k < 4; k++)
                        for (int r = 0; r < 256; r++) kernel_now[k][r] = kernel_next[k][r];
                    for (int k = 0; k < 4; k++)
                        for (int m = 0; m < 2; m++) y[0][m][k] = y[1][m][k];
                end
                /* verilator unroll_disable */
                for (int k = 0; k < 4; k++) begin
                    if (nominal_pending[k] && g > nominal_close[k]) begin
                        nominal_pending[k] = 0;
                        nominal_now[k] = nominal_next[k];
                        /* verilator unroll_disable */
                        for (int b = 0; b < 2; b++) y[b][0][k] = y[b][1][k];
                    end
                end

                /* verilator unroll_disable */
                for (int b = 0; b < 2; b++) begin
                    kernel_fits[b] = 1;
                    /* verilator unroll_disable */
                    for (int k = 0; k < 4; k++) begin
                        fits = (16'(y[b][0][k]) === dut[16*k +: 16]);
                        if (nominal_pending[k] && g > nominal_open[k] && 16'(y[b][1][k]) === dut[16*k +: 16]) fits = 1;
                        if (!fits) kernel_fits[b] = 0;
                    end
                end
                use_kernel = 0;
                if (!kernel_fits[0] && swap_pending && g > swap_open && kernel_fits[1]) begin
                    use_kernel = 1;
                    swap_pending = 0;
                    swap_seen_group = g;
                    /* verilator unroll_disable */
                    for (int k = 0; k < 4; k++)
                        for (int r = 0; r < 256; r++) kernel_now[k][r] = kernel_next[k][r];
                end
                output_history[g] = dut;
            if (!kernel_fits[0] && use_kernel == 0) begin
                for (int k = 0; k < 4; k++) output_history[g][16*k +: 16] = 16'(y[0][0][k]);
                    text = "";
                    /* verilator unroll_disable */
                    for (int k = 0; k < 4; k++)
                        text = {text, $sformatf(" lane %0d %h/%h pos %h", k, dut[16*k +: 16], 16'(y[0][0][k]), position[0][0][k])};
                    if (swap_pending && g > swap_open) text = {text, " (neither the old nor the new kernel, or lanes disagree)"};
                    finding("output data", $sformatf("group %0d, corr_data/model:%s", g, text));
                    continue;
                end

                /* verilator unroll_disable */
                for (int k = 0; k < 4; k++) begin
                    use_nominal = 0;
                    if (nominal_pending[k] && g > nominal_open[k] && 16'(y[use_kernel][0][k]) !== dut[16*k +: 16]) begin
                        use_nominal = 1;
                        nominal_pending[k] = 0;
                        nominal_now[k] = nominal_next[k];
                        nominal_switch_seen++;
                        if ((last_position[k] >> 8) != (position[use_kernel][1][k] >> 8)) wrap_crossings++;
                    end
                    last_position[k] = position[use_kernel][use_nominal][k];
                    if ((last_position[k] >> 8) == 0) shift_low_seen++;
                    if ((last_position[k] >> 8) == 7) shift_high_seen++;
                end
            end
        endfunction

        function record_t model_record(int g, int lane);
            record_t record;
            int position;
            window_t window;
            bit valid;
            position = lane_position(acc_history[g], nominal_now[lane]);
            window = model_window(g, lane, position >> 8);
            valid = output_valid(g);
            record = '0;
            record[119:0] = window;
            if (!valid) record[135:120] = 16'h0;
            else if (g <= checked_group) record[135:120] = output_history[g][16*lane +: 16];
            else record[135:120] = 16'(lane_output(kernel_now[lane][position & 255], window));
            record[143:136] = 8'(position & 255);
            record[146:144] = 3'(position >> 8);
            record[147] = valid;
            record[163:148] = 16'(acc_history[g]);
            record[179:164] = 16'(longint'(run_tone_phase) + longint'(4 * (g - run_start) + lane) * longint'(run_tone_freq));
            record[181:180] = 2'(lane);
            return record;
        endfunction

        // Fields that a record of an invalid group must still carry
        function bit record_matches(record_t dut, record_t reference);
            if (reference[147]) return dut === reference;
            return dut[255:120] === reference[255:120];
        endfunction

        // One update pass over the capture buffer, rows in the order of their first valid record
        function void model_pass(int lane, int first_group, int target_bank, int nominal, int freq,
                                 int amplitude, int mu, output bit parity_error, output int error_row);
            longint gradient [256][12];
            longint rounded [256][12];
            bit touched [256];
            int order [256];
            int visits;
            int g;
            int position;
            int row;
            int y;
            int error;
            int rows;
            longint half;
            window_t window;
            record_t record;
            coef_set_t coef;
            parity_error = 0;
            error_row = 0;
            half = (mu == 0) ? 0 : (longint'(1) <<< (mu - 1));
            /* verilator unroll_disable */
            for (int r = 0; r < 256; r++) begin
                touched[r] = 0;
                /* verilator unroll_disable */
                for (int t = 0; t < TAPS; t++) begin
                    gradient[r][t] = 0;
                    rounded[r][t] = 0;
                end
            end
            visits = 0;
            cal_records_valid = 0;
            cal_single_row = -2;
            /* verilator unroll_disable */
            for (int i = 0; i < 256; i++) begin
                g = first_group + 8 * i;
                record = model_record(g, lane);
                if (!record[147]) continue;
                cal_records_valid++;
                row = int'(record[143:136]);
                if (cal_single_row == -2) cal_single_row = row;
                else if (cal_single_row != row) cal_single_row = -1;
                y = int'($signed(record[135:120]));
                error = y - reference_sample(int'(record[179:164]), nominal, freq, amplitude);
                if (!touched[row]) begin
                    order[visits] = row;
                    visits++;
                end
                touched[row] = 1;
                /* verilator unroll_disable */
                for (int t = 0; t < TAPS; t++) begin
                    gradient[row][t] += longint'(error) * longint'($signed(record[10*t +: 10]));
                    rounded[row][t] += (longint'(error) * longint'($signed(record[10*t +: 10])) + half) >>> mu;
                end
            end
            rows = 0;
            cal_taps_moved = 0;
            cal_taps_moved_per_record = 0;
            /* verilator unroll_disable */
            for (int k = 0; k < visits; k++) begin
                int r;
                r = order[k];
                if (!row_parity_ok(bank[target_bank][lane][r])) begin
                    parity_error = 1;
                    error_row = r;
                    break;
                end
                rows++;
                /* verilator unroll_disable */
                for (int t = 0; t < TAPS; t++) begin
                    coef[t] = 12'(updated_coef(row_coef(bank[target_bank][lane][r], t), gradient[r][t], mu));
                    if (coef[t] != 12'(row_coef(bank[target_bank][lane][r], t))) cal_taps_moved++;
                    if (rounded[r][t] != 0) cal_taps_moved_per_record++;
                end
                bank[target_bank][lane][r] = make_row(coef, 0);
            end
            cal_rows_touched = rows;
        endfunction

    endclass

endpackage
