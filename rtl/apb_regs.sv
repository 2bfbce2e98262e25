// APB slave and register file.
// ID and LOCAL_STATUS sit on pclk and answer in the first access cycle. The
// other registers sit on clk_core and are reached through a four-phase request
// and acknowledge handshake. The pclk side holds the address and write data
// while the request is high and the core side holds the read data and error
// flag while the acknowledge is high, so only the two handshake bits and the
// core reset pass through synchronizers.
module apb_regs (
    input  logic                  pclk,
    input  logic                  presetn,
    input  logic [11:0]           apb_addr,
    // apb_enable is not read. A transfer starts when apb_sel is first seen,
    // and the registered response then falls in the access phase.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic                  apb_enable,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic                  apb_sel,
    input  logic                  apb_write,
    input  logic [31:0]           apb_wdata,
    output logic [31:0]           apb_rdata,
    output logic                  apb_ready,
    output logic                  apb_slverr,

    input  logic                  core_clk,
    input  logic                  core_rst,
    input  logic [1:0]            div_count,
    output logic                  run,
    output logic                  est_enable,
    output logic [3:0][10:0]      nom_delay,
    output logic [15:0]           tone_freq,
    output logic [15:0]           tone_phase,
    output logic [15:0]           tone_amp,
    output logic [4:0]            est_shift,
    output logic [4:0]            mu_shift,
    output logic                  cmd_valid,
    output logic [2:0]            cmd_code,
    output logic [7:0]            cmd_first,
    output logic [7:0]            cmd_last,
    output logic [3:0]            cmd_lanes,
    output logic [11:0][11:0]     cmd_row,
    output logic [1:0]            cmd_lane,
    output logic                  cmd_active_bank,
    output logic                  cmd_inject,
    input  logic                  engine_busy,
    input  logic                  cal_blocked,
    input  logic                  engine_parity_error,
    input  logic [1:0]            engine_error_lane,
    input  logic [7:0]            engine_error_row,
    input  logic [15:0]           swap_count,
    input  logic [255:0]          hold_data,
    input  logic [3:0]            parity_error,
    input  logic [15:0]           est_timing
);

    localparam logic [31:0] ID_VALUE = 32'h4A435231;

    // Word offsets of the core registers
    localparam logic [5:0] WORD_STATUS = 6'h02;
    localparam logic [5:0] WORD_CTRL = 6'h04;
    localparam logic [5:0] WORD_SWAP_COUNT = 6'h05;
    localparam logic [5:0] WORD_EST_TIMING = 6'h06;
    localparam logic [5:0] WORD_NOM_DELAY0 = 6'h08;
    localparam logic [5:0] WORD_NOM_DELAY1 = 6'h09;
    localparam logic [5:0] WORD_NOM_DELAY2 = 6'h0A;
    localparam logic [5:0] WORD_NOM_DELAY3 = 6'h0B;
    localparam logic [5:0] WORD_TONE_FREQ = 6'h0C;
    localparam logic [5:0] WORD_TONE_PHASE = 6'h0D;
    localparam logic [5:0] WORD_TONE_AMP = 6'h0E;
    localparam logic [5:0] WORD_EST_SHIFT = 6'h0F;
    localparam logic [5:0] WORD_MU_SHIFT = 6'h10;
    localparam logic [5:0] WORD_CMD = 6'h14;
    localparam logic [5:0] WORD_CMD_ROWS = 6'h15;
    localparam logic [5:0] WORD_CMD_LANES = 6'h16;
    localparam logic [5:0] WORD_LOAD_COEF0 = 6'h18;
    localparam logic [5:0] WORD_LOAD_COEF1 = 6'h19;
    localparam logic [5:0] WORD_LOAD_COEF2 = 6'h1A;
    localparam logic [5:0] WORD_LOAD_COEF3 = 6'h1B;
    localparam logic [5:0] WORD_LOAD_COEF4 = 6'h1C;
    localparam logic [5:0] WORD_LOAD_COEF5 = 6'h1D;

    // One bit per word offset below 0x100 that holds a core register
    localparam logic [63:0] CORE_WORDS = 64'h0000_00FF_3F71_FF74;

    localparam logic [2:0] COMMAND_LOAD = 3'd1;
    localparam logic [2:0] COMMAND_SWAP = 3'd2;
    localparam logic [2:0] COMMAND_CAL = 3'd3;
    localparam logic [2:0] COMMAND_READROW = 3'd4;
    localparam logic [2:0] COMMAND_READREC = 3'd5;
    localparam logic [2:0] COMMAND_STOP = 3'd6;

    // pclk side
    logic        presetn_sync;
    logic        apb_rst;
    logic        core_in_reset;
    logic        acknowledge_sync;
    logic        local_word;
    logic        core_word;
    logic        access_start;
    logic        core_access;
    logic        request;
    logic [5:0]  held_address;
    logic        held_write;
    logic [31:0] held_wdata;
    logic [31:0] local_rdata;
    logic        response_ready;
    logic        response_slverr;
    logic [31:0] response_rdata;

    // Core side
    logic        request_sync;
    logic        access_pending;
    logic        acknowledge;
    logic [5:0]  access_address;
    logic        access_write;
    logic [31:0] access_wdata;
    logic        write_access;
    logic        write_error;
    logic        run_change_refused;
    logic        command_refused;
    logic [31:0] read_value;
    logic [31:0] read_data;
    logic        access_error;
    logic        ctrl_run;
    logic        engine_parity_flag;
    logic [3:0]  lane_parity_flags;
    logic [15:0] est_timing_sample;

    // Synchronizers into pclk
    sync_2ff u_reset_sync (
        .clk (pclk),
        .d   (presetn),
        .q   (presetn_sync)
    );

    assign apb_rst = !presetn_sync;

    sync_2ff u_in_reset_sync (
        .clk (pclk),
        .d   (core_rst),
        .q   (core_in_reset)
    );

    sync_2ff u_acknowledge_sync (
        .clk (pclk),
        .d   (acknowledge),
        .q   (acknowledge_sync)
    );

    // Address decode
    assign local_word = (apb_addr[11:3] == 9'd0) && (apb_addr[1:0] == 2'b00);
    assign core_word = (apb_addr[11:8] == 4'd0) && (apb_addr[1:0] == 2'b00) && CORE_WORDS[apb_addr[7:2]];
    assign local_rdata = apb_addr[2] ? {31'd0, core_in_reset} : ID_VALUE;

    // A transfer starts on the first cycle with apb_sel high and no response
    // pending. This is normally the setup phase, but after presetn is
    // released the slave may first see the access phase, which then simply
    // gets a wait state.
    assign access_start = !core_access && apb_sel && !response_ready;

    // APB state machine
    always_ff @(posedge pclk) begin
        if (apb_rst) begin
            core_access <= 1'b0;
            request <= 1'b0;
            response_ready <= 1'b0;
            response_slverr <= 1'b0;
            response_rdata <= '0;
        end else begin
            response_ready <= 1'b0;
            response_slverr <= 1'b0;
            response_rdata <= '0;

            if (core_access) begin
                if (request && acknowledge_sync) begin
                    core_access <= 1'b0;
                    request <= 1'b0;
                    response_ready <= 1'b1;
                    response_slverr <= access_error;
                    response_rdata <= read_data;
                end else if (core_in_reset) begin
                    core_access <= 1'b0;
                    request <= 1'b0;
                    response_ready <= 1'b1;
                    response_slverr <= 1'b1;
                end else if (!acknowledge_sync) begin
                    request <= 1'b1;
                end
            end else if (access_start) begin
                if (core_word && !core_in_reset) begin
                    core_access <= 1'b1;
                    request <= !acknowledge_sync;
                end else begin
                    response_ready <= 1'b1;
                    response_slverr <= !local_word;
                    if (local_word && !apb_write) begin
                        response_rdata <= local_rdata;
                    end
                end
            end
        end
    end

    // The response registers take the synchronized reset one pclk edge after
    // it falls, and a response loaded on the second edge after presetn falls
    // is held off the ports: they stay at 0 while the synchronized presetn is
    // low, so the last access that completes normally completes on that edge.
    assign apb_ready = response_ready && presetn_sync;
    assign apb_slverr = response_slverr && presetn_sync;
    assign apb_rdata = response_rdata & {32{presetn_sync}};

    // Held transfer
    always_ff @(posedge pclk) begin
        if (access_start) begin
            held_address <= apb_addr[7:2];
            held_write <= apb_write;
            held_wdata <= apb_wdata;
        end
    end

    // Core side handshake
    sync_2ff u_request_sync (
        .clk (core_clk),
        .d   (request),
        .q   (request_sync)
    );

    always_ff @(posedge core_clk) begin
        if (core_rst) begin
            access_pending <= 1'b0;
            acknowledge <= 1'b0;
        end else begin
            access_pending <= request_sync && !access_pending && !acknowledge;
            if (access_pending) begin
                acknowledge <= 1'b1;
            end else if (!request_sync) begin
                acknowledge <= 1'b0;
            end
        end
    end

    // Capture the held transfer once the request is seen
    always_ff @(posedge core_clk) begin
        if (request_sync && !access_pending && !acknowledge) begin
            access_address <= held_address;
            access_write <= held_write;
            access_wdata <= held_wdata;
        end
    end

    // Command checks
    always_comb begin
        case (access_wdata[2:0])
            COMMAND_LOAD: begin
                command_refused = engine_busy || (cmd_first > cmd_last) || (cmd_lanes == 4'd0);
            end
            COMMAND_SWAP, COMMAND_READREC: begin
                command_refused = engine_busy;
            end
            COMMAND_CAL: begin
                command_refused = engine_busy || !ctrl_run || cal_blocked || (cmd_lanes == 4'd0);
            end
            COMMAND_READROW: begin
                command_refused = engine_busy || (cmd_active_bank && ctrl_run);
            end
            COMMAND_STOP: begin
                command_refused = 1'b0;
            end
            default: begin
                command_refused = 1'b1;
            end
        endcase
    end

    // Write checks
    // Each register applies only its own check, so that engine_busy and
    // cal_blocked reach the command and CTRL registers alone.
    assign run_change_refused = engine_busy && (access_wdata[0] != ctrl_run);

    always_comb begin
        case (access_address)
            WORD_CTRL: begin
                write_error = run_change_refused;
            end
            WORD_TONE_FREQ, WORD_TONE_PHASE, WORD_EST_SHIFT: begin
                write_error = ctrl_run;
            end
            WORD_CMD: begin
                write_error = command_refused;
            end
            default: begin
                write_error = 1'b0;
            end
        endcase
    end

    assign write_access = access_pending && access_write;

    // Register writes
    always_ff @(posedge core_clk) begin
        if (core_rst) begin
            ctrl_run <= 1'b0;
            est_enable <= 1'b0;
            nom_delay <= '0;
            tone_freq <= '0;
            tone_phase <= '0;
            tone_amp <= '0;
            est_shift <= '0;
            mu_shift <= '0;
            cmd_first <= '0;
            cmd_last <= '0;
            cmd_lanes <= '0;
            cmd_inject <= 1'b0;
            cmd_lane <= '0;
            cmd_active_bank <= 1'b0;
            cmd_row <= '0;
        end else if (write_access) begin
            case (access_address)
                WORD_CTRL: begin
                    if (!run_change_refused) begin
                        ctrl_run <= access_wdata[0];
                        est_enable <= access_wdata[1];
                    end
                end
                WORD_NOM_DELAY0, WORD_NOM_DELAY1, WORD_NOM_DELAY2, WORD_NOM_DELAY3: begin
                    nom_delay[access_address[1:0]] <= access_wdata[10:0];
                end
                WORD_TONE_FREQ: begin
                    if (!ctrl_run) begin
                        tone_freq <= access_wdata[15:0];
                    end
                end
                WORD_TONE_PHASE: begin
                    if (!ctrl_run) begin
                        tone_phase <= access_wdata[15:0];
                    end
                end
                WORD_TONE_AMP: begin
                    tone_amp <= access_wdata[15:0];
                end
                WORD_EST_SHIFT: begin
                    if (!ctrl_run) begin
                        est_shift <= access_wdata[4:0];
                    end
                end
                WORD_MU_SHIFT: begin
                    mu_shift <= access_wdata[4:0];
                end
                WORD_CMD_ROWS: begin
                    cmd_first <= access_wdata[7:0];
                    cmd_last <= access_wdata[15:8];
                end
                WORD_CMD_LANES: begin
                    cmd_lanes <= access_wdata[3:0];
                    cmd_inject <= access_wdata[8];
                    cmd_lane <= access_wdata[17:16];
                    cmd_active_bank <= access_wdata[20];
                end
                WORD_LOAD_COEF0, WORD_LOAD_COEF1, WORD_LOAD_COEF2,
                WORD_LOAD_COEF3, WORD_LOAD_COEF4, WORD_LOAD_COEF5: begin
                    cmd_row[2 * access_address[2:0]] <= access_wdata[11:0];
                    cmd_row[2 * access_address[2:0] + 1] <= access_wdata[27:16];
                end
                default: begin
                end
            endcase
        end
    end

    // Command issue
    always_ff @(posedge core_clk) begin
        if (core_rst) begin
            cmd_valid <= 1'b0;
            cmd_code <= '0;
        end else begin
            cmd_valid <= write_access && (access_address == WORD_CMD) && !command_refused;
            if (write_access && (access_address == WORD_CMD) && !command_refused) begin
                cmd_code <= access_wdata[2:0];
            end
        end
    end

    // Run control
    // RUN is passed on in the cycle before a clk_quarter edge, so the first
    // running group enters the input register on that edge.
    always_ff @(posedge core_clk) begin
        if (core_rst) begin
            run <= 1'b0;
        end else if (div_count == 2'd2) begin
            run <= ctrl_run;
        end
    end

    // Sticky parity flags, write 1 to clear
    // A pulse in the same cycle as the clearing write keeps its flag set.
    always_ff @(posedge core_clk) begin
        if (core_rst) begin
            engine_parity_flag <= 1'b0;
            lane_parity_flags <= '0;
        end else begin
            if (engine_parity_error) begin
                engine_parity_flag <= 1'b1;
            end else if (write_access && (access_address == WORD_STATUS) && access_wdata[2]) begin
                engine_parity_flag <= 1'b0;
            end

            for (int lane = 0; lane < 4; lane++) begin
                if (parity_error[lane]) begin
                    lane_parity_flags[lane] <= 1'b1;
                end else if (write_access && (access_address == WORD_STATUS) && access_wdata[4 + lane]) begin
                    lane_parity_flags[lane] <= 1'b0;
                end
            end
        end
    end

    // est_timing is a clk_half register, so it is sampled on clk_core before
    // it joins the read mux.
    always_ff @(posedge core_clk) begin
        est_timing_sample <= est_timing;
    end

    // Read mux
    always_comb begin
        read_value = '0;
        if (access_address[5]) begin
            read_value = hold_data[32 * access_address[2:0] +: 32];
        end else begin
            case (access_address)
                WORD_STATUS: begin
                    read_value = {8'd0, engine_error_row, 6'd0, engine_error_lane, lane_parity_flags,
                                  1'b0, engine_parity_flag, cal_blocked, engine_busy};
                end
                WORD_CTRL: begin
                    read_value = {30'd0, est_enable, ctrl_run};
                end
                WORD_SWAP_COUNT: begin
                    read_value = {16'd0, swap_count};
                end
                WORD_EST_TIMING: begin
                    read_value = {16'd0, est_timing_sample};
                end
                WORD_NOM_DELAY0, WORD_NOM_DELAY1, WORD_NOM_DELAY2, WORD_NOM_DELAY3: begin
                    read_value = {21'd0, nom_delay[access_address[1:0]]};
                end
                WORD_TONE_FREQ: begin
                    read_value = {16'd0, tone_freq};
                end
                WORD_TONE_PHASE: begin
                    read_value = {16'd0, tone_phase};
                end
                WORD_TONE_AMP: begin
                    read_value = {16'd0, tone_amp};
                end
                WORD_EST_SHIFT: begin
                    read_value = {27'd0, est_shift};
                end
                WORD_MU_SHIFT: begin
                    read_value = {27'd0, mu_shift};
                end
                WORD_CMD_ROWS: begin
                    read_value = {16'd0, cmd_last, cmd_first};
                end
                WORD_CMD_LANES: begin
                    read_value = {11'd0, cmd_active_bank, 2'd0, cmd_lane, 7'd0, cmd_inject, 4'd0, cmd_lanes};
                end
                WORD_LOAD_COEF0, WORD_LOAD_COEF1, WORD_LOAD_COEF2,
                WORD_LOAD_COEF3, WORD_LOAD_COEF4, WORD_LOAD_COEF5: begin
                    read_value = {4'd0, cmd_row[2 * access_address[2:0] + 1],
                                  4'd0, cmd_row[2 * access_address[2:0]]};
                end
                default: begin
                    read_value = '0;
                end
            endcase
        end
    end

    // Response held for the pclk side
    // The read data register has no reset, so it stays stable if a core reset
    // arrives while the pclk side is still sampling it.
    always_ff @(posedge core_clk) begin
        if (access_pending) begin
            read_data <= access_write ? '0 : read_value;
            access_error <= access_write && write_error;
        end
    end

endmodule
