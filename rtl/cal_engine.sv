// Calibration engine: runs one command at a time on the coefficient banks and the capture buffer.
// A round captures 256 records of a lane, updates the lane's shadow bank from them (pass A), swaps the
// banks and repeats the pass on the new shadow bank (pass B). A pass walks the records in order, and at
// each valid record whose row is still open it gathers that row's records from there to the end of the
// buffer, rewrites the row once and carries on from the first other open row that it passed.
module cal_engine (
    input  logic                  core_clk,
    input  logic                  quarter_clk,
    input  logic                  core_rst,
    input  logic                  quarter_rst,
    input  logic                  scan_en,
    input  logic [1:0]            div_count,
    input  logic                  run,
    input  logic                  cmd_valid,
    input  logic [2:0]            cmd_code,
    input  logic [7:0]            cmd_first,
    input  logic [7:0]            cmd_last,
    input  logic [3:0]            cmd_lanes,
    input  logic [11:0][11:0]     cmd_row,
    input  logic [1:0]            cmd_lane,
    input  logic                  cmd_active_bank,
    input  logic                  cmd_inject,
    input  logic [4:0]            mu_shift,
    input  logic [15:0]           tone_amp,
    input  logic [15:0]           tone_freq,
    input  logic [15:0]           tone_phase,
    input  logic [3:0][10:0]      nom_delay,
    input  logic [3:0][11:0][9:0] window,
    input  logic                  window_valid,
    input  logic [3:0][7:0]       lane_phase,
    input  logic [3:0][2:0]       lane_shift,
    input  logic [15:0]           phase_acc,
    input  logic [3:0][15:0]      lane_out,
    input  logic [3:0][155:0]     eng_rdata,
    output logic                  bank_sel,
    output logic [7:0]            eng_addr,
    output logic [155:0]          eng_wdata,
    output logic                  eng_we,
    output logic [3:0]            eng_ce,
    output logic [1:0]            eng_target,
    output logic                  engine_busy,
    output logic                  cal_blocked,
    output logic                  engine_parity_error,
    output logic [1:0]            engine_error_lane,
    output logic [7:0]            engine_error_row,
    output logic [15:0]           swap_count,
    output logic [255:0]          hold_data
);

    localparam logic [2:0] CODE_LOAD = 3'd1;
    localparam logic [2:0] CODE_SWAP = 3'd2;
    localparam logic [2:0] CODE_CAL = 3'd3;
    localparam logic [2:0] CODE_READROW = 3'd4;
    localparam logic [2:0] CODE_READREC = 3'd5;
    localparam logic [2:0] CODE_STOP = 3'd6;

    localparam logic [1:0] TARGET_SHADOW = 2'b01;
    localparam logic [1:0] TARGET_ACTIVE = 2'b10;
    localparam logic [1:0] TARGET_BOTH = 2'b11;

    typedef enum logic [3:0] {
        IDLE,
        LOAD,
        FINISH,
        SWAP,
        READ_ROW,
        READ_RECORD,
        LANE_SETUP,
        CAPTURE,
        SCAN,
        ROW_READ,
        ROW_WRITE,
        PASS_DRAIN,
        PASS_END,
        ROUND_SWAP
    } engine_state_t;

    function automatic logic [1:0] lowest_lane(input logic [2:0] set);
        if (set[0]) begin
            lowest_lane = 2'd0;
        end else if (set[1]) begin
            lowest_lane = 2'd1;
        end else if (set[2]) begin
            lowest_lane = 2'd2;
        end else begin
            lowest_lane = 2'd3;
        end
    endfunction

    // Command latch
    logic [2:0]        command;
    logic [7:0]        first_row;
    logic [7:0]        last_row;
    logic [3:0]        lanes;
    logic [1:0]        read_lane;
    logic              read_active;
    logic              inject;
    logic [11:0][11:0] load_row;

    // Core side of the handshakes
    logic              stop_requested;
    logic              finish_seen;
    logic              parity_seen;
    logic              swap_acknowledge;

    // Engine control
    logic              engine_clk;
    engine_state_t     state;
    logic [1:0]        step;
    logic              finish_toggle;
    logic              parity_toggle;
    logic              swap_request;
    logic              capture_request;
    logic [1:0]        lane;
    logic [3:0]        lanes_left;
    logic [3:0]        lanes_remaining;
    logic              second_pass;

    // Round settings
    logic [4:0]        mu_held;
    logic [15:0]       amp_held;
    logic [15:0]       freq_held;
    logic [3:0][10:0]  delay_held;
    logic [15:0]       lane_offset;
    logic [15:0]       delay_phase;
    logic [15:0]       offset_product;
    logic [23:0]       delay_product;

    // Capture buffer
    logic              capture_enable;
    logic              capture_write;
    logic [7:0]        capture_address;
    logic [181:0]      record;
    logic              record_ready;
    logic [255:0]      capture_wdata;
    logic [255:0]      capture_rdata;
    logic              capture_ce;
    logic              capture_we;

    // Update pass
    logic              read_live;
    logic [7:0]        sampled_address;
    logic [1:0]        hold_count;
    logic              error_due;
    logic [1:0]        product_phase;
    logic              accumulate;
    logic [7:0]        row;
    logic              row_known;
    logic [7:0]        next_leader;
    logic              next_leader_found;
    logic [255:0]      done_map;
    logic              record_valid;
    logic [7:0]        record_row;
    logic              live;
    logic              take;
    logic              leader;
    logic              advance;
    logic              scan_done;
    logic              start_pass;
    logic              start_scan;
    logic              accept;
    logic              delta_step;
    logic [155:0]      lane_rdata;
    logic [155:0]      row_write;
    logic              row_fault;

    // Command latch
    always_ff @(posedge core_clk) begin
        if (core_rst) begin
            command <= '0;
        end else if (cmd_valid && cmd_code != CODE_STOP) begin
            command <= cmd_code;
        end
    end

    always_ff @(posedge core_clk) begin
        if (cmd_valid && cmd_code != CODE_STOP) begin
            first_row <= cmd_first;
            last_row <= cmd_last;
            lanes <= cmd_lanes;
            read_lane <= cmd_lane;
            read_active <= cmd_active_bank;
            inject <= cmd_inject;
            load_row <= cmd_row;
        end
    end

    // Busy, stop and status
    // The engine reports its end and its parity faults by toggles, because its clock stops once busy falls
    // and a level would be left standing.
    always_ff @(posedge core_clk) begin
        if (core_rst) begin
            engine_busy <= 1'b0;
            stop_requested <= 1'b0;
            finish_seen <= 1'b0;
            parity_seen <= 1'b0;
            engine_parity_error <= 1'b0;
            engine_error_lane <= '0;
            engine_error_row <= '0;
            cal_blocked <= 1'b0;
        end else begin
            finish_seen <= finish_toggle;
            parity_seen <= parity_toggle;

            if (cmd_valid && cmd_code != CODE_STOP) begin
                engine_busy <= 1'b1;
            end else if (finish_toggle != finish_seen) begin
                engine_busy <= 1'b0;
            end

            if (cmd_valid && cmd_code != CODE_STOP) begin
                stop_requested <= 1'b0;
            end else if (cmd_valid && engine_busy && command == CODE_CAL) begin
                stop_requested <= 1'b1;
            end

            engine_parity_error <= parity_toggle != parity_seen;
            if (parity_toggle != parity_seen) begin
                engine_error_lane <= lane;
                engine_error_row <= row;
                cal_blocked <= 1'b1;
            end else if (cmd_valid && cmd_code == CODE_LOAD && !run) begin
                cal_blocked <= 1'b0;
            end
        end
    end

    // Bank swap
    always_ff @(posedge core_clk) begin
        if (core_rst) begin
            swap_acknowledge <= 1'b0;
            bank_sel <= 1'b0;
            swap_count <= '0;
        end else begin
            swap_acknowledge <= swap_request;
            if (swap_request && !swap_acknowledge) begin
                bank_sel <= ~bank_sel;
                swap_count <= swap_count + 16'd1;
            end
        end
    end

    // Capture stage
    cal_capture u_capture (
        .clk             (core_clk),
        .rst             (core_rst),
        .scan_en         (scan_en),
        .div_count       (div_count),
        .run             (run),
        .tone_freq       (tone_freq),
        .tone_phase      (tone_phase),
        .capture_request (capture_request),
        .lane            (lane),
        .lane_offset     (lane_offset),
        .window          (window),
        .window_valid    (window_valid),
        .lane_phase      (lane_phase),
        .lane_shift      (lane_shift),
        .phase_acc       (phase_acc),
        .lane_out        (lane_out),
        .record          (record),
        .record_ready    (record_ready)
    );

    // Capture buffer
    // clk_quarter stops while the reset is asserted, so the engine registers cannot clear the enables then.
    assign capture_ce = capture_enable & ~core_rst;
    assign capture_we = capture_write & ~core_rst;
    assign capture_wdata = {74'd0, record};

    sram_256x64 u_capture0 (
        .clk   (quarter_clk),
        .ce    (capture_ce),
        .we    (capture_we),
        .addr  (capture_address),
        .wdata (capture_wdata[63:0]),
        .rdata (capture_rdata[63:0])
    );

    sram_256x64 u_capture1 (
        .clk   (quarter_clk),
        .ce    (capture_ce),
        .we    (capture_we),
        .addr  (capture_address),
        .wdata (capture_wdata[127:64]),
        .rdata (capture_rdata[127:64])
    );

    sram_256x64 u_capture2 (
        .clk   (quarter_clk),
        .ce    (capture_ce),
        .we    (capture_we),
        .addr  (capture_address),
        .wdata (capture_wdata[191:128]),
        .rdata (capture_rdata[191:128])
    );

    sram_256x64 u_capture3 (
        .clk   (quarter_clk),
        .ce    (capture_ce),
        .we    (capture_we),
        .addr  (capture_address),
        .wdata (capture_wdata[255:192]),
        .rdata (capture_rdata[255:192])
    );

    // Engine clock
    clock_gate u_engine_gate (
        .clk         (quarter_clk),
        .enable      (engine_busy | core_rst),
        .test_enable (scan_en),
        .gated_clk   (engine_clk)
    );

    // Record scan decisions
    // A taken record holds the read address for two more cycles. Records are then taken at most every
    // third cycle, which is the rate of the three product steps.
    assign record_valid = capture_rdata[147];
    assign record_row = capture_rdata[143:136];
    assign lanes_remaining = lanes_left & ~(4'b0001 << lane);
    assign lane_rdata = eng_rdata[lane];

    // Lane terms of the tone phase
    assign offset_product = lane * freq_held;
    assign delay_product = delay_held[lane] * freq_held;

    always_comb begin
        live = read_live && hold_count == 2'd0;
        take = live && record_valid && (row_known ? record_row == row : !done_map[record_row]);
        leader = live && record_valid && row_known && record_row != row && !done_map[record_row]
                 && !next_leader_found;
        advance = capture_enable && (hold_count == 2'd1 || (hold_count == 2'd0 && !take));
        scan_done = !capture_enable && !read_live && hold_count == 2'd0 && !error_due && product_phase == 2'd0
                    && !accumulate;
        start_pass = (state == CAPTURE && capture_write && capture_address == 8'd255)
                     || (state == ROUND_SWAP && swap_acknowledge);
        start_scan = start_pass || (state == ROW_WRITE && !row_fault && next_leader_found);
        accept = state == SCAN && take;
        delta_step = (state == SCAN && scan_done && row_known) || state == ROW_READ;
    end

    // Engine sequence
    always_ff @(posedge engine_clk) begin
        if (quarter_rst) begin
            state <= IDLE;
            step <= '0;
            finish_toggle <= 1'b0;
            parity_toggle <= 1'b0;
            swap_request <= 1'b0;
            capture_request <= 1'b0;
            lane <= '0;
            lanes_left <= '0;
            second_pass <= 1'b0;
            eng_ce <= '0;
            eng_we <= 1'b0;
            eng_target <= TARGET_SHADOW;
            capture_enable <= 1'b0;
            capture_write <= 1'b0;
            capture_address <= '0;
            read_live <= 1'b0;
            hold_count <= '0;
            error_due <= 1'b0;
            product_phase <= '0;
            accumulate <= 1'b0;
            row_known <= 1'b0;
            next_leader_found <= 1'b0;
        end else begin
            read_live <= state == SCAN && capture_enable;

            // Record pipeline: cosine on take, error, three product steps, three accumulations
            error_due <= accept;
            if (error_due) begin
                product_phase <= 2'd1;
            end else if (product_phase != 2'd0) begin
                product_phase <= (product_phase == 2'd3) ? 2'd0 : product_phase + 2'd1;
            end
            accumulate <= product_phase != 2'd0;

            if (start_scan) begin
                capture_enable <= 1'b1;
                row_known <= 1'b0;
                next_leader_found <= 1'b0;
            end

            case (state)
                IDLE: begin
                    if (engine_busy) begin
                        step <= '0;
                        case (command)
                            CODE_LOAD: begin
                                eng_we <= 1'b1;
                                eng_ce <= lanes;
                                eng_target <= run ? TARGET_SHADOW : TARGET_BOTH;
                                state <= LOAD;
                            end
                            CODE_SWAP: begin
                                swap_request <= 1'b1;
                                state <= SWAP;
                            end
                            CODE_CAL: begin
                                lanes_left <= lanes;
                                lane <= lowest_lane(lanes[2:0]);
                                state <= LANE_SETUP;
                            end
                            CODE_READROW: begin
                                eng_ce <= 4'b0001 << read_lane;
                                eng_target <= read_active ? TARGET_ACTIVE : TARGET_SHADOW;
                                lane <= read_lane;
                                state <= READ_ROW;
                            end
                            CODE_READREC: begin
                                capture_enable <= 1'b1;
                                capture_address <= first_row;
                                state <= READ_RECORD;
                            end
                            default: begin
                            end
                        endcase
                    end
                end

                LOAD: begin
                    if (eng_addr == last_row) begin
                        eng_ce <= '0;
                        eng_we <= 1'b0;
                        state <= FINISH;
                    end
                end

                // The last write has now been held by the lanes for a whole clk_quarter cycle
                FINISH: begin
                    finish_toggle <= ~finish_toggle;
                    state <= IDLE;
                end

                SWAP: begin
                    if (swap_acknowledge) begin
                        swap_request <= 1'b0;
                        finish_toggle <= ~finish_toggle;
                        state <= IDLE;
                    end
                end

                READ_ROW: begin
                    eng_ce <= '0;
                    step <= step + 2'd1;
                    if (step == 2'd2) begin
                        finish_toggle <= ~finish_toggle;
                        state <= IDLE;
                    end
                end

                READ_RECORD: begin
                    capture_enable <= 1'b0;
                    step <= step + 2'd1;
                    if (step == 2'd1) begin
                        finish_toggle <= ~finish_toggle;
                        state <= IDLE;
                    end
                end

                LANE_SETUP: begin
                    capture_request <= 1'b1;
                    capture_address <= '0;
                    second_pass <= 1'b0;
                    state <= CAPTURE;
                end

                // Writes land on the clk_quarter edge after record_ready is seen; the last one starts pass A
                CAPTURE: begin
                    if (capture_write) begin
                        capture_enable <= 1'b0;
                        capture_write <= 1'b0;
                        capture_address <= capture_address + 8'd1;
                        if (capture_address == 8'd255) begin
                            capture_request <= 1'b0;
                            capture_enable <= 1'b1;
                            state <= SCAN;
                        end
                    end else if (record_ready) begin
                        capture_enable <= 1'b1;
                        capture_write <= 1'b1;
                    end
                end

                SCAN: begin
                    eng_ce <= '0;
                    eng_we <= 1'b0;

                    if (take) begin
                        row_known <= 1'b1;
                        hold_count <= 2'd2;
                    end else if (hold_count != 2'd0) begin
                        hold_count <= hold_count - 2'd1;
                    end

                    if (advance) begin
                        capture_address <= capture_address + 8'd1;
                        if (capture_address == 8'd255) begin
                            capture_enable <= 1'b0;
                        end
                    end

                    if (leader) begin
                        next_leader_found <= 1'b1;
                    end

                    if (scan_done) begin
                        if (row_known) begin
                            eng_ce <= 4'b0001 << lane;
                            eng_target <= TARGET_SHADOW;
                            step <= '0;
                            state <= ROW_READ;
                        end else begin
                            state <= PASS_DRAIN;
                        end
                    end
                end

                // The gradients turn into steps while the row is read
                ROW_READ: begin
                    step <= step + 2'd1;
                    if (step == 2'd1) begin
                        state <= ROW_WRITE;
                    end
                end

                // A parity fault ends the round at once, without a write or a further swap
                ROW_WRITE: begin
                    if (row_fault) begin
                        eng_ce <= '0;
                        parity_toggle <= ~parity_toggle;
                        finish_toggle <= ~finish_toggle;
                        state <= IDLE;
                    end else begin
                        eng_we <= 1'b1;
                        if (next_leader_found) begin
                            capture_address <= next_leader;
                            state <= SCAN;
                        end else begin
                            state <= PASS_DRAIN;
                        end
                    end
                end

                PASS_DRAIN: begin
                    eng_ce <= '0;
                    eng_we <= 1'b0;
                    state <= PASS_END;
                end

                PASS_END: begin
                    if (!second_pass) begin
                        swap_request <= 1'b1;
                        state <= ROUND_SWAP;
                    end else if (stop_requested || lanes_remaining == 4'd0) begin
                        finish_toggle <= ~finish_toggle;
                        state <= IDLE;
                    end else begin
                        lane <= lowest_lane(lanes_remaining[2:0]);
                        lanes_left <= lanes_remaining;
                        state <= LANE_SETUP;
                    end
                end

                ROUND_SWAP: begin
                    if (swap_acknowledge) begin
                        swap_request <= 1'b0;
                        second_pass <= 1'b1;
                        capture_address <= '0;
                        state <= SCAN;
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // Engine data
    always_ff @(posedge engine_clk) begin
        if (state == IDLE) begin
            eng_addr <= first_row;
            eng_wdata <= row_write;
        end else if (state == LOAD) begin
            eng_addr <= eng_addr + 8'd1;
        end else if (state == SCAN && scan_done) begin
            eng_addr <= row;
        end else if (state == ROW_WRITE) begin
            eng_wdata <= row_write;
        end

        if (state == IDLE && command == CODE_CAL) begin
            mu_held <= mu_shift;
            amp_held <= tone_amp;
            freq_held <= tone_freq;
            delay_held <= nom_delay;
        end

        if (state == LANE_SETUP) begin
            lane_offset <= offset_product;
            delay_phase <= 16'(delay_product >> 8);
        end

        if (state == SCAN) begin
            sampled_address <= capture_address;
            if (take) begin
                row <= record_row;
            end
            if (leader) begin
                next_leader <= sampled_address;
            end
        end

        if (start_pass) begin
            done_map <= '0;
        end else if (state == SCAN && scan_done && row_known) begin
            done_map[row] <= 1'b1;
        end

    end

    // Holding register, read back over APB
    always_ff @(posedge engine_clk) begin
        if (quarter_rst) begin
            hold_data <= '0;
        end else if (state == READ_ROW && step == 2'd2) begin
            hold_data <= {100'd0, lane_rdata};
        end else if (state == READ_RECORD && step == 2'd1) begin
            hold_data <= capture_rdata;
        end
    end

    // LMS arithmetic and row words
    cal_update u_update (
        .clk           (engine_clk),
        .record_window (capture_rdata[119:0]),
        .record_y      (capture_rdata[135:120]),
        .record_nco    (capture_rdata[179:164]),
        .delay_phase   (delay_phase),
        .tone_amp      (amp_held),
        .mu_shift      (mu_held),
        .accept        (accept),
        .error_due     (error_due),
        .product_phase (product_phase),
        .accumulate    (accumulate),
        .delta_step    (delta_step),
        .clear         (start_scan),
        .row_read      (lane_rdata),
        .load_select   (state == IDLE),
        .load_row      (load_row),
        .inject        (inject),
        .row_write     (row_write),
        .row_fault     (row_fault)
    );

endmodule
