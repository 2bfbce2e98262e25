// Self-checking top-level testbench of jcr
`timescale 1ns/1ps

module jcr_tb;

    import jcr_model_pkg::*;

    model_checker model = new();

    // Register map
    localparam int ADDR_ID           = 12'h000;
    localparam int ADDR_LOCAL_STATUS = 12'h004;
    localparam int ADDR_STATUS       = 12'h008;
    localparam int ADDR_CTRL         = 12'h010;
    localparam int ADDR_SWAP_COUNT   = 12'h014;
    localparam int ADDR_EST_TIMING   = 12'h018;
    localparam int ADDR_NOM_DELAY0   = 12'h020;
    localparam int ADDR_TONE_FREQ    = 12'h030;
    localparam int ADDR_TONE_PHASE   = 12'h034;
    localparam int ADDR_TONE_AMP     = 12'h038;
    localparam int ADDR_EST_SHIFT    = 12'h03C;
    localparam int ADDR_MU_SHIFT     = 12'h040;
    localparam int ADDR_CMD          = 12'h050;
    localparam int ADDR_CMD_ROWS     = 12'h054;
    localparam int ADDR_CMD_LANES    = 12'h058;
    localparam int ADDR_LOAD_COEF0   = 12'h060;
    localparam int ADDR_HOLD0        = 12'h080;

    localparam logic [31:0] ID_VALUE = 32'h4A43_5231;

    localparam int CMD_LOAD    = 1;
    localparam int CMD_SWAP    = 2;
    localparam int CMD_CAL     = 3;
    localparam int CMD_READROW = 4;
    localparam int CMD_READREC = 5;
    localparam int CMD_STOP    = 6;

    localparam int STATUS_BUSY         = 0;
    localparam int STATUS_CAL_BLOCKED  = 1;
    localparam int STATUS_ENGINE_ERROR = 2;

    localparam int CORE_RESET_CYCLES = 64;
    localparam int APB_RESET_CYCLES = 4;
    localparam int APB_TIMEOUT = 400;

    // Ports
    logic         clk_core = 1'b0;
    logic         rst_core_n = 1'b0;
    logic [39:0]  adc_data = '0;
    logic         adc_valid = 1'b0;
    logic [63:0]  corr_data;
    logic         corr_valid;
    logic [127:0] trc_in_data = '0;
    logic [127:0] trc_out_data;
    logic         pclk = 1'b0;
    logic         presetn = 1'b0;
    logic [11:0]  apb_addr = '0;
    logic         apb_sel = 1'b0;
    logic         apb_enable = 1'b0;
    logic         apb_write = 1'b0;
    logic [31:0]  apb_wdata = '0;
    logic [31:0]  apb_rdata;
    logic         apb_ready;
    logic         apb_slverr;
    logic         test_mode = 1'b0;
    logic         scan_en = 1'b0;
    logic [7:0]   scan_in = '0;
    logic [7:0]   scan_out;

    jcr dut (
        .clk_core     (clk_core),
        .rst_core_n   (rst_core_n),
        .adc_data     (adc_data),
        .adc_valid    (adc_valid),
        .corr_data    (corr_data),
        .corr_valid   (corr_valid),
        .trc_in_data  (trc_in_data),
        .trc_out_data (trc_out_data),
        .pclk         (pclk),
        .presetn      (presetn),
        .apb_addr     (apb_addr),
        .apb_sel      (apb_sel),
        .apb_enable   (apb_enable),
        .apb_write    (apb_write),
        .apb_wdata    (apb_wdata),
        .apb_rdata    (apb_rdata),
        .apb_ready    (apb_ready),
        .apb_slverr   (apb_slverr),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );

    // Clocks
    real core_period = 0.7092;
    real pclk_period = 10.0;
    string test_name = "";

    initial begin
        if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.7092;
        forever #(core_period / 2.0) clk_core = ~clk_core;
    end

    // pclk starts at an offset so that its edges drift against clk_core
    initial begin
        #3.3;
        forever #(pclk_period / 2.0) pclk = ~pclk;
    end

    int edge_count = 0;
    always @(posedge clk_core) edge_count <= edge_count + 1;

    //------------------------------------------------------------------
    // Findings
    //------------------------------------------------------------------

    function automatic void finding(string kind, string text);
        model.edge_count = edge_count;
        model.finding(kind, text);
    endfunction

    function automatic void note(string text);
        $display("NOTE %s edge %0d t=%0.3f ns %s", test_name, edge_count, $realtime, text);
    endfunction

    //------------------------------------------------------------------
    // History of every clk_core cycle
    //------------------------------------------------------------------
    logic [127:0] trace_history [8];
    int           trace_first_edge = 1 << 30;
    bit           outputs_live = 0;
    bit           history_full = 0;

    // Traffic
    typedef enum int {TRAFFIC_IDLE, TRAFFIC_TONE, TRAFFIC_FILE, TRAFFIC_SMALL} traffic_t;
    traffic_t traffic_mode = TRAFFIC_IDLE;
    traffic_t resume_traffic = TRAFFIC_TONE;
    real      tone_amplitude = 300.0;
    real      tone_freq = 0.043;
    real      tone_phase0 = 0.0;
    real      tone_offset = 0.0;
    real      tone_offset_rate = 0.0;
    int       noise_amplitude = 4;
    int       gap_percent = 0;
    int       gap_remaining = 0;
    int       small_range = 4;
    int       small_offset = 0;
    bit       trace_enable = 1;

    logic [40:0] file_stimulus [4096];
    logic [64:0] file_expected [4096];
    int          file_groups = 0;
    int          file_start_edge = 1 << 30;

    function automatic logic [9:0] tone_sample(int n);
        real phase;
        real value;
        int  sample;
        phase = tone_freq * (real'(n) + tone_offset) + tone_phase0;
        phase = phase - $floor(phase);
        value = tone_amplitude * $cos(2.0 * 3.14159265358979323846 * phase);
        sample = $rtoi(value + (value >= 0.0 ? 0.5 : -0.5));
        if (noise_amplitude > 0)
            sample += int'($urandom_range(2 * noise_amplitude, 0)) - noise_amplitude;
        if (sample > 511) sample = 511;
        if (sample < -512) sample = -512;
        return 10'(sample);
    endfunction

    task automatic drive_group(int e);
        logic [39:0] data;
        logic        valid;
        int          line;
        data = '0;
        valid = 1'b0;
        case (traffic_mode)
            TRAFFIC_TONE: begin
                if (gap_remaining == 0 && gap_percent > 0 && $urandom_range(99, 0) < gap_percent)
                    gap_remaining = 1 + $urandom_range(2, 0);
                if (gap_remaining > 0) begin
                    gap_remaining--;
                    valid = 1'b0;
                    data = 'x;
                end else begin
                    valid = 1'b1;
                    /* verilator unroll_disable */
                    for (int k = 0; k < 4; k++) data[10*k +: 10] = tone_sample(4 * e + k);
                end
                tone_offset += tone_offset_rate;
            end
            TRAFFIC_SMALL: begin
                valid = 1'b1;
                /* verilator unroll_disable */
                for (int k = 0; k < 4; k++)
                    data[10*k +: 10] = 10'(int'($urandom_range(2 * small_range, 0)) - small_range + small_offset);
            end
            TRAFFIC_FILE: begin
                line = e - file_start_edge;
                if (line >= 0 && line < file_groups) begin
                    valid = file_stimulus[line][40];
                    data = file_stimulus[line][39:0];
                end
            end
            default: begin
                valid = 1'b0;
                data = '0;
            end
        endcase
        adc_valid = valid;
        adc_data = data;
        if (e < HISTORY) begin
            model.adc_history[e] = data;
            model.adc_valid_history[e] = valid;
        end else if (!history_full) begin
            history_full = 1;
            finding("bench", "cycle history is full, the run is too long");
        end
    endtask

    // Sample outputs and drive the next group on the falling edge
    always @(negedge clk_core) begin
        int e;
        logic [127:0] word;
        e = edge_count;
        model.edge_count = e;
        if (e < HISTORY) begin
            model.corr_history[e] = corr_data;
            model.corr_valid_history[e] = corr_valid;
        end
        if (outputs_live) begin
            if (corr_valid !== 1'b1 && corr_valid !== 1'b0)
                finding("corr_valid unknown", "corr_valid is unknown after reset");
            if (corr_valid === 1'b0 && corr_data !== '0)
                finding("corr_data while invalid", $sformatf("corr_data %h while corr_valid is 0 (interface, Samples and corrected samples)", corr_data));
        end
        if (e >= trace_first_edge + 2) begin
            if (trc_out_data !== trace_history[(e - 1) & 7])
                finding("through-bus", $sformatf("trc_out_data %h, expected %h driven two cycles earlier (interface, Through-bus)",
                                                 trc_out_data, trace_history[(e - 1) & 7]));
        end
        drive_group(e + 1);
        if (trace_enable) begin
            word = {$urandom, $urandom, $urandom, 16'(e + 1), 16'h8001};
            trc_in_data = word;
            trace_history[(e + 1) & 7] = word;
            if (trace_first_edge > e + 1) trace_first_edge = e + 1;
        end
    end

    //------------------------------------------------------------------
    // APB master
    //------------------------------------------------------------------
    logic [31:0] apb_last_rdata;
    bit          apb_last_error;
    bit          apb_last_dropped;
    int          apb_last_waits;
    int          apb_start_edge;
    int          apb_done_edge;
    realtime     apb_start_time;
    realtime     apb_done_time;
    realtime     apb_free_time = -1.0;
    bit          apb_check_live = 0;
    realtime     presetn_fall_time = 0.0;
    bit          apb_in_access = 0;
    bit          apb_hold_in_reset = 0;
    int          apb_last_reset_edge;

    bit          apb_request = 0;
    bit          apb_request_write;
    int          apb_request_address;
    logic [31:0] apb_request_data;
    bit          apb_request_immediate;

    // Every access goes through one process, so that the simulator builds the bus code once
    task automatic apb_transfer(input bit write, input int address, input logic [31:0] data, input bit immediate = 0);
        apb_request_write = write;
        apb_request_address = address;
        apb_request_data = data;
        apb_request_immediate = immediate;
        apb_request = 1;
        wait (apb_request == 0);
    endtask

    initial forever begin
        wait (apb_request == 1);
        apb_serve(apb_request_write, apb_request_address, apb_request_data, apb_request_immediate);
        apb_request = 0;
    end

    // pclk rising edges since presetn fell, 0 while it is high, called on a rising edge
    function automatic int presetn_edges();
        if (presetn === 1'b1) return 0;
        return int'($floor(($realtime - presetn_fall_time) / pclk_period)) + 1;
    endfunction

    // With apb_hold_in_reset the master takes presetn through a two-stage synchronizer of its own: it goes on
    // over the first two pclk edges after presetn falls and leaves the bus idle after the second
    task automatic apb_serve(input bit write, input int address, input logic [31:0] data, input bit immediate);
        int waits;
        int reset_edge;
        if (!immediate && $realtime != apb_free_time) @(negedge pclk);
        apb_sel = 1'b1;
        apb_enable = 1'b0;
        apb_write = write;
        apb_addr = 12'(address);
        apb_wdata = write ? data : 32'h0;
        apb_start_edge = edge_count;
        apb_start_time = $realtime;
        apb_last_dropped = 0;
        apb_in_access = 1;
        @(posedge pclk);
        if (presetn_edges() > (apb_hold_in_reset ? 1 : 0)) apb_last_dropped = 1;
        waits = 0;
        if (!apb_last_dropped) begin
            @(negedge pclk);
            apb_enable = 1'b1;
            forever begin
                @(posedge pclk);
                reset_edge = presetn_edges();
                if (reset_edge > (apb_hold_in_reset ? 2 : 0)) begin
                    apb_last_dropped = 1;
                    break;
                end
                if (apb_ready === 1'b1) break;
                if (reset_edge == 2) begin
                    apb_last_dropped = 1;
                    break;
                end
                waits++;
                if (waits > APB_TIMEOUT) begin
                    finding("apb timeout", $sformatf("no apb_ready within %0d pclk cycles at address %h", APB_TIMEOUT, address));
                    apb_last_dropped = 1;
                    break;
                end
            end
        end
        apb_last_rdata = apb_rdata;
        apb_last_error = (apb_slverr === 1'b1);
        apb_last_waits = waits;
        apb_last_reset_edge = presetn_edges();
        apb_done_edge = edge_count;
        apb_done_time = $realtime;
        apb_in_access = 0;
        if (!apb_last_dropped && $isunknown(apb_slverr))
            finding("apb unknown", $sformatf("apb_slverr unknown at address %h", address));
        if (!apb_last_dropped && !write && !apb_last_error && $isunknown(apb_rdata) && address < ADDR_HOLD0)
            finding("apb unknown", $sformatf("apb_rdata %h unknown at address %h", apb_rdata, address));
        @(negedge pclk);
        if (apb_in_access == 0) begin
            apb_sel = 1'b0;
            apb_enable = 1'b0;
            apb_write = 1'b0;
        end
        apb_free_time = $realtime;
    endtask

    // Protocol checks on every pclk edge
    always @(posedge pclk) begin
        if (apb_check_live) begin
            // presetn acts through its two-stage synchronizer, so an access may still complete on the
            // first two pclk edges after it falls, and on no later one
            if (apb_ready !== 1'b0 && !(apb_sel === 1'b1 && apb_enable === 1'b1 && presetn === 1'b1)
                && !(presetn_edges() inside {1, 2}))
                finding("apb_ready outside access", $sformatf("apb_ready is high outside an access phase, apb_sel %b apb_enable %b presetn %b, %0.1f ns after presetn fell (interface, APB)",
                                                              apb_sel, apb_enable, presetn, $realtime - presetn_fall_time));
            if (apb_ready === 1'b0 && (apb_slverr !== 1'b0 || apb_rdata !== 32'h0))
                finding("apb outputs while not ready", $sformatf("apb_slverr %b apb_rdata %h while apb_ready is 0 (interface, APB)", apb_slverr, apb_rdata));
            if ($isunknown(apb_ready))
                finding("apb unknown", "apb_ready is unknown after reset");
        end
    end

    //------------------------------------------------------------------
    // Register model
    //------------------------------------------------------------------
    logic [31:0] reg_value [64];

    function automatic logic [31:0] reg_mask(int address);
        case (address)
            ADDR_CTRL:                        return 32'h0000_0003;
            ADDR_NOM_DELAY0, ADDR_NOM_DELAY0 + 4,
            ADDR_NOM_DELAY0 + 8, ADDR_NOM_DELAY0 + 12: return 32'h0000_07FF;
            ADDR_TONE_FREQ, ADDR_TONE_PHASE,
            ADDR_TONE_AMP:                    return 32'h0000_FFFF;
            ADDR_EST_SHIFT, ADDR_MU_SHIFT:    return 32'h0000_001F;
            ADDR_CMD_ROWS:                    return 32'h0000_FFFF;
            ADDR_CMD_LANES:                   return 32'h0013_010F;
            ADDR_LOAD_COEF0, ADDR_LOAD_COEF0 + 4, ADDR_LOAD_COEF0 + 8,
            ADDR_LOAD_COEF0 + 12, ADDR_LOAD_COEF0 + 16,
            ADDR_LOAD_COEF0 + 20:             return 32'h0FFF_0FFF;
            default:                          return 32'h0;
        endcase
    endfunction

    function automatic void reset_register_model();
        /* verilator unroll_disable */
        for (int i = 0; i < 64; i++) reg_value[i] = 32'h0;
    endfunction

    task automatic write_reg_body(int address, logic [31:0] data, bit expect_error = 0);
        apb_transfer(1, address, data);
        if (apb_last_dropped) return;
        if (apb_last_error != expect_error)
            finding("apb response", $sformatf("write %h to %h completed with slverr %0d, expected %0d",
                                              data, address, apb_last_error, expect_error));
        if (!apb_last_error) reg_value[address >> 2] = data & reg_mask(address);
    endtask

    task automatic read_reg_body(int address, output logic [31:0] data, input bit expect_error = 0);
        apb_transfer(0, address, 32'h0);
        data = apb_last_rdata;
        if (apb_last_dropped) return;
        if (apb_last_error != expect_error)
            finding("apb response", $sformatf("read of %h completed with slverr %0d, expected %0d",
                                              address, apb_last_error, expect_error));
        if (apb_last_error && apb_last_rdata !== 32'h0)
            finding("failed read data", $sformatf("failed read of %h returned %h, not 0 (interface, APB)", address, apb_last_rdata));
    endtask

    task automatic expect_reg_body(int address, logic [31:0] expected, string what, input logic [31:0] mask = 32'hFFFF_FFFF);
        logic [31:0] data;
        read_reg_body(address, data);
        if ((data & mask) !== (expected & mask))
            finding("register value", $sformatf("%s: %h reads %h, expected %h", what, address, data & mask, expected & mask));
    endtask

    //------------------------------------------------------------------
    // Model state
    //------------------------------------------------------------------
    int   swap_count = 0;
    bit   cal_blocked = 0;
    bit   run_enabled = 0;
    int   core_release_edge = 0;

    //------------------------------------------------------------------
    // Resets
    //------------------------------------------------------------------
    function automatic void model_core_reset(int first_low_edge);
        if (model.core_reset_total < MAX_RESETS) model.core_reset_edges[model.core_reset_total++] = first_low_edge;
        if (model.run_end > first_low_edge) model.run_end = first_low_edge;
        run_enabled = 0;
        model.active_bank = 0;
        swap_count = 0;
        cal_blocked = 0;
        /* verilator unroll_disable */
        for (int i = 0; i < 64; i++) begin
            if (i != (ADDR_ID >> 2) && i != (ADDR_LOCAL_STATUS >> 2)) reg_value[i] = 32'h0;
        end
        if (model.swap_pending && model.swap_close > first_low_edge) model.swap_close = first_low_edge;
    endfunction

    task automatic assert_core_reset();
        @(posedge clk_core);
        #(0.3 * core_period);
        rst_core_n = 1'b0;
        model_core_reset(edge_count + 1);
    endtask

    task automatic release_core_reset();
        @(posedge clk_core);
        #(0.3 * core_period);
        rst_core_n = 1'b1;
        core_release_edge = edge_count + 1;
    endtask

    // Minimum length, asserted and released at the same point of a cycle
    task automatic pulse_core_reset(int cycles = CORE_RESET_CYCLES);
        assert_core_reset();
        repeat (cycles - 1) @(posedge clk_core);
        release_core_reset();
    endtask

    task automatic pulse_apb_reset(int cycles = APB_RESET_CYCLES);
        @(posedge pclk);
        #(0.3 * pclk_period);
        presetn = 1'b0;
        presetn_fall_time = $realtime;
        apb_sel = 1'b0;
        apb_enable = 1'b0;
        repeat (cycles) @(posedge pclk);
        #(0.3 * pclk_period);
        presetn = 1'b1;
    endtask

    task automatic wait_core_ready(int limit = 200);
        logic [31:0] data;
        /* verilator unroll_disable */
        for (int i = 0; i < limit; i++) begin
            read_reg(ADDR_LOCAL_STATUS, data);
            if (data[0] === 1'b0) return;
        end
        finding("core reset", "LOCAL_STATUS.CORE_IN_RESET never cleared after the core reset");
    endtask

    task automatic bring_up();
        reset_register_model();
        rst_core_n = 1'b0;
        presetn = 1'b0;
        model.core_reset_total = 0;
        model_core_reset(1);
        fork
            begin
                repeat (APB_RESET_CYCLES) @(posedge pclk);
                #(0.3 * pclk_period);
                presetn = 1'b1;
            end
            begin
                repeat (CORE_RESET_CYCLES - 1) @(posedge clk_core);
                release_core_reset();
            end
            begin
                repeat (4) @(posedge clk_core);
                outputs_live = 1;
            end
        join
        @(posedge pclk);
        apb_check_live = 1;
        wait_core_ready();
        expect_reg(ADDR_ID, ID_VALUE, "ID");
    endtask

    //------------------------------------------------------------------
    // Run control
    //------------------------------------------------------------------
    // The first corrected group after RUN is g0 + 4, because its window reaches back to g0
    task automatic start_run(bit est_enable);
        int first;
        int g0;
        int limit;
        model.check_until(edge_count - LATENCY);
        if (traffic_mode == TRAFFIC_IDLE) traffic_mode = resume_traffic;
        model.run_est_enable = est_enable;
        model.run_tone_freq = int'(reg_value[ADDR_TONE_FREQ >> 2]);
        model.run_tone_phase = int'(reg_value[ADDR_TONE_PHASE >> 2]);
        model.run_est_shift = int'(reg_value[ADDR_EST_SHIFT >> 2]);
        write_reg(ADDR_CTRL, {30'h0, est_enable, 1'b1});
        run_enabled = 1;
        first = -1;
        limit = apb_start_edge + 400;
        for (int s = apb_start_edge; first < 0 && s < limit; s++) begin
            while (edge_count <= s + 1) @(negedge clk_core);
            if (model.corr_valid_history[s] === 1'b1) first = s;
        end
        if (first < 0) begin
            finding("run start", "no corr_valid within 200 cycles of RUN with adc_valid high");
            g0 = apb_done_edge + 2;
        end else begin
            g0 = first - (LATENCY - 1) - 4;
        end
        if (((g0 - core_release_edge - 5) % 4 + 4) % 4 != 0)
            finding("run start", $sformatf("g0 %0d is not a clk_quarter edge (reset released at edge %0d, quarter edges at P+5+4m)",
                                           g0, core_release_edge));
        if (g0 > apb_done_edge + 5)
            finding("run start", $sformatf("RUN took effect at edge %0d, more than 4 cycles after the write completed at edge %0d (interface, CTRL)",
                                           g0, apb_done_edge));
        model.check_until(g0 - 1);
        model.run_start = g0;
        model.run_end = 1 << 30;
        model.model_restart(g0);
        model.swap_pending = 0;
        model.sync_kernel();
        /* verilator unroll_disable */
        for (int k = 0; k < 4; k++) begin
            model.nominal_now[k] = int'(reg_value[(ADDR_NOM_DELAY0 >> 2) + k]);
            model.nominal_pending[k] = 0;
        end
    endtask

    // Start with adc_valid low, when g0 itself does not matter (estimator off)
    task automatic start_run_quiet();
        model.check_until(edge_count - LATENCY);
        model.run_est_enable = 0;
        write_reg(ADDR_CTRL, 32'h1);
        run_enabled = 1;
        model.check_until(apb_done_edge);
        model.run_start = apb_done_edge + 6;
        model.run_end = 1 << 30;
        model.model_restart(model.run_start);
        model.swap_pending = 0;
        model.sync_kernel();
        /* verilator unroll_disable */
        for (int k = 0; k < 4; k++) begin
            model.nominal_now[k] = int'(reg_value[(ADDR_NOM_DELAY0 >> 2) + k]);
            model.nominal_pending[k] = 0;
        end
        repeat (8) @(negedge clk_core);
    endtask

    task automatic stop_run();
        if (traffic_mode != TRAFFIC_IDLE) resume_traffic = traffic_mode;
        traffic_mode = TRAFFIC_IDLE;
        @(negedge clk_core);
        if (model.run_end > edge_count + 1) model.run_end = edge_count + 1;
        repeat (2) @(negedge clk_core);
        write_reg(ADDR_CTRL, reg_value[ADDR_CTRL >> 2] & 32'h2);
        run_enabled = 0;
        repeat (LATENCY + 8) @(negedge clk_core);
        model.check_until(edge_count - LATENCY);
    endtask

    task automatic run_groups(int count);
        repeat (count) @(negedge clk_core);
        model.check_until(edge_count - LATENCY);
    endtask

    task automatic set_nominal(int lane, int value);
        write_reg(ADDR_NOM_DELAY0 + 4 * lane, value);
        if (!run_enabled) model.nominal_now[lane] = value;
    endtask

    // A nominal delay written while running takes effect on one group within 4 cycles
    task automatic change_nominal(int lane, int value);
        model.check_until(edge_count - LATENCY);
        model.nominal_next[lane] = value;
        model.nominal_open[lane] = edge_count;
        model.nominal_pending[lane] = 1;
        model.nominal_close[lane] = 1 << 30;
        write_reg(ADDR_NOM_DELAY0 + 4 * lane, value);
        model.nominal_close[lane] = apb_done_edge + 5;
        model.nominal_switches++;
    endtask

    //------------------------------------------------------------------
    // Commands
    //------------------------------------------------------------------
    task automatic write_if_changed_body(int address, logic [31:0] data);
        if (reg_value[address >> 2] !== (data & reg_mask(address))) write_reg_body(address, data);
    endtask

    task automatic wait_idle_body(int limit = 4000);
        logic [31:0] data;
        /* verilator unroll_disable */
        for (int i = 0; i < limit; i++) begin
            read_reg_body(ADDR_STATUS, data);
            if (data[STATUS_BUSY] === 1'b0) return;
        end
        finding("command timeout", "STATUS.BUSY stayed high");
    endtask

    // Returns 1 when the command was accepted
    task automatic issue_command_body(int code, output bit accepted, input bit expect_error = 0);
        logic [31:0] status;
        accepted = 0;
        /* verilator unroll_disable */
        for (int attempt = 0; attempt < 3; attempt++) begin
            apb_transfer(1, ADDR_CMD, code);
            if (apb_last_dropped) return;
            if (!apb_last_error) begin
                accepted = 1;
                if (expect_error)
                    finding("command response", $sformatf("command %0d was accepted, expected slverr", code));
                return;
            end
            if (expect_error) return;
            read_reg_body(ADDR_STATUS, status);
            if (status[STATUS_BUSY] !== 1'b1 && attempt > 0) break;
            wait_idle_body();
        end
        finding("command response", $sformatf("command %0d refused with slverr while idle", code));
    endtask

    task automatic set_row_registers_body(row_t row);
        coef_set_t coef;
        coef = row_coefs(row);
        /* verilator unroll_disable */
        for (int i = 0; i < 6; i++)
            write_if_changed_body(ADDR_LOAD_COEF0 + 4 * i, {4'h0, coef[2*i + 1], 4'h0, coef[2*i]});
    endtask

    task automatic load_row_body(int first, int last, int lanes, row_t row, bit inject = 0, bit expect_error = 0);
        bit accepted;
        row_t stored;
        model.check_until(edge_count - LATENCY);
        set_row_registers_body(row);
        write_if_changed_body(ADDR_CMD_ROWS, {16'h0, 8'(last), 8'(first)});
        write_if_changed_body(ADDR_CMD_LANES, {23'h0, inject, 4'h0, 4'(lanes)});
        issue_command_body(CMD_LOAD, accepted, expect_error);
        if (!accepted || expect_error) return;
        stored = make_row(row_coefs(row), inject);
        /* verilator unroll_disable */
        for (int k = 0; k < 4; k++) begin
            if (!lanes[k]) continue;
            for (int r = first; r <= last; r++) begin
                model.bank[1 - model.active_bank][k][r] = stored;
                if (!run_enabled) model.bank[model.active_bank][k][r] = stored;
            end
        end
        if (!run_enabled) begin
            cal_blocked = 0;
            model.sync_kernel();
        end
    endtask

    task automatic read_hold_body(output record_t value);
        logic [31:0] data;
        /* verilator unroll_disable */
        for (int i = 0; i < 8; i++) begin
            read_reg_body(ADDR_HOLD0 + 4 * i, data);
            value[32*i +: 32] = data;
        end
    endtask

    task automatic read_row_body(int lane, int row, bit active, output row_t value, input bit expect_error = 0);
        bit accepted;
        record_t hold;
        write_if_changed_body(ADDR_CMD_ROWS, {16'h0, 8'(row), 8'(row)});
        write_if_changed_body(ADDR_CMD_LANES, {11'h0, active, 2'h0, 2'(lane), 16'h000F});
        issue_command_body(CMD_READROW, accepted, expect_error);
        value = 'x;
        if (!accepted || expect_error) return;
        wait_idle_body();
        read_hold_body(hold);
        value = hold[155:0];
        if (hold[255:156] !== '0)
            finding("hold", $sformatf("HOLD[255:156] = %h after READROW, expected 0 (interface, HOLD)", hold[255:156]));
    endtask

    task automatic expect_row_body(int lane, int row, bit active, row_t expected, string what);
        row_t value;
        read_row_body(lane, row, active, value);
        if (value !== expected)
            finding("row read-back", $sformatf("%s: lane %0d row %h %s model.bank reads %h, expected %h",
                                               what, lane, row, active ? "active" : "shadow", value, expected));
    endtask

    task automatic read_record_body(int index, output record_t value);
        bit accepted;
        write_if_changed_body(ADDR_CMD_ROWS, {16'h0, 8'(index), 8'(index)});
        issue_command_body(CMD_READREC, accepted);
        value = 'x;
        if (!accepted) return;
        wait_idle_body();
        read_hold_body(value);
    endtask

    task automatic swap_banks();
        bit accepted;
        logic [31:0] data;
        model.check_until(edge_count - LATENCY);
        /* verilator unroll_disable */
        for (int k = 0; k < 4; k++)
            for (int r = 0; r < 256; r++) model.kernel_next[k][r] = model.bank[1 - model.active_bank][k][r];
        model.swap_open = edge_count;
        model.swap_close = 1 << 30;
        model.swap_pending = run_enabled;
        issue_command(CMD_SWAP, accepted);
        if (!accepted) begin
            model.swap_pending = 0;
            return;
        end
        wait_idle();
        model.swap_close = apb_done_edge;
        model.active_bank = 1 - model.active_bank;
        swap_count++;
        if (!run_enabled) model.sync_kernel();
        expect_reg(ADDR_SWAP_COUNT, swap_count, "SWAP_COUNT after SWAP", 32'h0000_FFFF);
    endtask

    // Register and command operations run in one process, so that the simulator builds each of them once
    typedef enum int {OP_WRITE, OP_READ, OP_EXPECT_REG, OP_WRITE_IF_CHANGED, OP_WAIT_IDLE, OP_COMMAND,
                      OP_LOAD_ROW, OP_READ_ROW, OP_EXPECT_ROW, OP_READ_RECORD} operation_t;
    operation_t  op_code;
    bit          op_busy = 0;
    int          op_address;
    logic [31:0] op_data;
    logic [31:0] op_mask;
    bit          op_flag;
    bit          op_active;
    int          op_first;
    int          op_last;
    int          op_lanes;
    int          op_limit;
    row_t        op_row;
    string       op_text;
    logic [31:0] op_result;
    bit          op_accepted;
    row_t        op_result_row;
    record_t     op_result_record;

    task automatic operate(operation_t code);
        op_code = code;
        op_busy = 1;
        wait (op_busy == 0);
    endtask

    initial forever begin
        wait (op_busy == 1);
        case (op_code)
            OP_WRITE:            write_reg_body(op_address, op_data, op_flag);
            OP_READ:             read_reg_body(op_address, op_result, op_flag);
            OP_EXPECT_REG:       expect_reg_body(op_address, op_data, op_text, op_mask);
            OP_WRITE_IF_CHANGED: write_if_changed_body(op_address, op_data);
            OP_WAIT_IDLE:        wait_idle_body(op_limit);
            OP_COMMAND:          issue_command_body(op_address, op_accepted, op_flag);
            OP_LOAD_ROW:         load_row_body(op_first, op_last, op_lanes, op_row, op_active, op_flag);
            OP_READ_ROW:         read_row_body(op_lanes, op_first, op_active, op_result_row, op_flag);
            OP_EXPECT_ROW:       expect_row_body(op_lanes, op_first, op_active, op_row, op_text);
            OP_READ_RECORD:      read_record_body(op_first, op_result_record);
            default:             ;
        endcase
        op_busy = 0;
    end

    task automatic write_reg(int address, logic [31:0] data, bit expect_error = 0);
        op_address = address;
        op_data = data;
        op_flag = expect_error;
        operate(OP_WRITE);
    endtask

    task automatic read_reg(int address, output logic [31:0] data, input bit expect_error = 0);
        op_address = address;
        op_flag = expect_error;
        operate(OP_READ);
        data = op_result;
    endtask

    task automatic expect_reg(int address, logic [31:0] expected, string what, input logic [31:0] mask = 32'hFFFF_FFFF);
        op_address = address;
        op_data = expected;
        op_text = what;
        op_mask = mask;
        operate(OP_EXPECT_REG);
    endtask

    task automatic write_if_changed(int address, logic [31:0] data);
        op_address = address;
        op_data = data;
        operate(OP_WRITE_IF_CHANGED);
    endtask

    task automatic wait_idle(int limit = 4000);
        op_limit = limit;
        operate(OP_WAIT_IDLE);
    endtask

    task automatic issue_command(int code, output bit accepted, input bit expect_error = 0);
        op_address = code;
        op_flag = expect_error;
        operate(OP_COMMAND);
        accepted = op_accepted;
    endtask

    task automatic load_row(int first, int last, int lanes, row_t row, bit inject = 0, bit expect_error = 0);
        op_first = first;
        op_last = last;
        op_lanes = lanes;
        op_row = row;
        op_active = inject;
        op_flag = expect_error;
        operate(OP_LOAD_ROW);
    endtask

    task automatic read_row(int lane, int row, bit active, output row_t value, input bit expect_error = 0);
        op_lanes = lane;
        op_first = row;
        op_active = active;
        op_flag = expect_error;
        operate(OP_READ_ROW);
        value = op_result_row;
    endtask

    task automatic expect_row(int lane, int row, bit active, row_t expected, string what);
        op_lanes = lane;
        op_first = row;
        op_active = active;
        op_row = expected;
        op_text = what;
        operate(OP_EXPECT_ROW);
    endtask

    task automatic read_record(int index, output record_t value);
        op_first = index;
        operate(OP_READ_RECORD);
        value = op_result_record;
    endtask

    //------------------------------------------------------------------
    // Calibration rounds
    //------------------------------------------------------------------
    // Finds the group of capture record 0 among the groups after the command
    task automatic anchor_records(int lane, int accept_edge, output int first_group, input bit check_last = 1);
        record_t record;
        record_t expected;
        first_group = -1;
        read_record(0, record);
        /* verilator unroll_disable */
        for (int g = accept_edge - 4; g < accept_edge + 6000 && g + LATENCY < edge_count; g++) begin
            model.model_advance(g);
            expected = model.model_record(g, lane);
            if (model.record_matches(record, expected)) begin
                first_group = g;
                break;
            end
        end
        if (first_group < 0) begin
            finding("capture record", $sformatf("record 0 %h matches no group of lane %0d after the command (specification, Capture record)",
                                                record, lane));
            return;
        end
        if (first_group < accept_edge)
            finding("capture record", $sformatf("record 0 is group %0d, before the command was written at edge %0d", first_group, accept_edge));
        if (!check_last) return;
        read_record(255, record);
        model.model_advance(first_group + 8 * 255);
        expected = model.model_record(first_group + 8 * 255, lane);
        if (!model.record_matches(record, expected))
            finding("capture record", $sformatf("record 255 %h, expected %h for group %0d (eight groups apart)",
                                                record, expected, first_group + 8 * 255));
    endtask

    // Calibration rounds under traffic, checked against the model once the records are known
    int cal_accept_edge;
    int cal_done_edge;
    int cal_first_group;

    task automatic begin_round(int lanes, output bit accepted);
        model.check_until(edge_count - LATENCY);
        write_if_changed(ADDR_CMD_LANES, {28'h0, 4'(lanes)});
        model.check_hold = edge_count - LATENCY;
        cal_accept_edge = edge_count;
        issue_command(CMD_CAL, accepted);
        if (!accepted) model.check_hold = 1 << 30;
    endtask

    task automatic end_round(int lane, int nominal, int freq, int amplitude, int mu, bit check_last = 1);
        bit parity_error;
        int error_row;
        wait_idle(20000);
        cal_done_edge = apb_done_edge;
        anchor_records(lane, cal_accept_edge, cal_first_group, check_last);
        if (cal_first_group < 0) begin
            model.check_hold = 1 << 30;
            model.swap_pending = 0;
            model.checked_group = edge_count - LATENCY;
            note("outputs during the round were not checked");
            return;
        end
        model.model_pass(lane, cal_first_group, 1 - model.active_bank, nominal, freq, amplitude, mu, parity_error, error_row);
        if (parity_error) begin
            cal_blocked = 1;
            model.check_hold = 1 << 30;
            model.check_until(edge_count - LATENCY);
            return;
        end
        /* verilator unroll_disable */
        for (int k = 0; k < 4; k++)
            for (int r = 0; r < 256; r++) model.kernel_next[k][r] = model.bank[1 - model.active_bank][k][r];
        model.swap_open = cal_accept_edge;
        model.swap_close = cal_done_edge;
        model.swap_pending = 1;
        model.active_bank = 1 - model.active_bank;
        swap_count++;
        model.model_pass(lane, cal_first_group, 1 - model.active_bank, nominal, freq, amplitude, mu, parity_error, error_row);
        model.check_hold = 1 << 30;
        model.check_until(edge_count - LATENCY);
        expect_reg(ADDR_SWAP_COUNT, swap_count, "SWAP_COUNT after a calibration round", 32'h0000_FFFF);
    endtask

    // A round over several lanes, on a constant input with TONE_FREQ at 0. Every record of a lane is
    // then the same, so the passes of the earlier lanes follow from the groups of the last lane's capture.
    // The outputs during the round are not checked, because it holds one swap per lane.
    task automatic cal_lanes(int lanes);
        bit accepted;
        bit parity_error;
        int error_row;
        int last_lane;
        int first_group;
        int amplitude;
        int mu;
        record_t record;
        record_t expected;
        mu = int'(reg_value[ADDR_MU_SHIFT >> 2]);
        amplitude = int'(reg_value[ADDR_TONE_AMP >> 2]);
        begin_round(lanes, accepted);
        if (!accepted) return;
        wait_idle(40000);
        last_lane = 0;
        /* verilator unroll_disable */
        for (int k = 0; k < 4; k++) if (lanes[k]) last_lane = k;

        // Records of the last lane
        first_group = cal_accept_edge + 8;
        model.model_advance(first_group + 8 * 255);
        /* verilator unroll_disable */
        for (int i = 0; i < 256; i += 255) begin
            read_record(i, record);
            expected = model.model_record(first_group + 8 * i, last_lane);
            if (!model.record_matches(record, expected))
                finding("capture record", $sformatf("record %0d of lane %0d %h, expected %h", i, last_lane, record, expected));
        end

        /* verilator unroll_disable */
        for (int k = 0; k < 4; k++) begin
            if (!lanes[k]) continue;
            model.model_pass(k, first_group, 1 - model.active_bank, model.nominal_now[k], model.run_tone_freq,
                             amplitude, mu, parity_error, error_row);
            if (model.cal_taps_moved == 0)
                finding("bench coverage", $sformatf("the round moved no tap of lane %0d", k));
            model.active_bank = 1 - model.active_bank;
            swap_count++;
            model.model_pass(k, first_group, 1 - model.active_bank, model.nominal_now[k], model.run_tone_freq,
                             amplitude, mu, parity_error, error_row);
        end
        model.sync_kernel();
        model.check_hold = 1 << 30;
        model.swap_pending = 0;
        model.checked_group = edge_count - LATENCY;
        expect_reg(ADDR_SWAP_COUNT, swap_count, "SWAP_COUNT after a round over several lanes", 32'h0000_FFFF);
    endtask

    task automatic cal_round(int lane, bit disturb = 0);
        bit accepted;
        logic [31:0] status;
        int step;
        int nominal;
        int freq;
        int mu;
        int amplitude;
        mu = int'(reg_value[ADDR_MU_SHIFT >> 2]);
        amplitude = int'(reg_value[ADDR_TONE_AMP >> 2]);
        nominal = model.nominal_now[lane];
        freq = model.run_tone_freq;
        begin_round(1 << lane, accepted);
        if (!accepted) return;

        // Settings written during the round must reach neither pass
        step = 0;
        forever begin
            read_reg(ADDR_STATUS, status);
            if (status[STATUS_BUSY] !== 1'b1) break;
            if (disturb) begin
                write_reg(ADDR_MU_SHIFT, (step % 2) ? 3 : 31);
                write_reg(ADDR_TONE_AMP, (step % 2) ? 16'hFFFF : 16'h0001);
                step++;
            end else begin
                repeat (200) @(negedge clk_core);
            end
            if (edge_count > cal_accept_edge + 200000) break;
        end
        end_round(lane, nominal, freq, amplitude, mu);
    endtask

    //------------------------------------------------------------------
    // Kernels
    //------------------------------------------------------------------
    row_t kernel_file [256];

    function automatic row_t coded_row(int phase);
        coef_set_t coef;
        coef = '0;
        coef[4] = 12'(phase - 128);
        coef[5] = 12'(8 * phase);
        coef[6] = 12'(2047 - 8 * phase);
        coef[10] = 12'(24 * (phase & 63) - 700);
        coef[11] = (phase & 1) ? 12'(-150) : 12'(150);
        return make_row(coef, 0);
    endfunction

    task automatic load_coded_rows();
        /* verilator unroll_disable */
        for (int p = 0; p < 256; p++) load_row(p, p, 15, coded_row(p));
        wait_idle();
    endtask

    task automatic load_uniform(row_t row, int lanes = 15);
        load_row(0, 255, lanes, row);
        wait_idle();
    endtask

    task automatic setup_common(int nom0, int nom1, int nom2, int nom3);
        set_nominal(0, nom0);
        set_nominal(1, nom1);
        set_nominal(2, nom2);
        set_nominal(3, nom3);
    endtask

    task automatic tone_traffic(real freq, real amplitude, int noise);
        tone_freq = freq;
        tone_amplitude = amplitude;
        noise_amplitude = noise;
        tone_offset = 0.0;
        tone_offset_rate = 0.0;
        gap_percent = 0;
        traffic_mode = TRAFFIC_TONE;
    endtask

    // Puts the tone's phase at sample 0 of the run on TONE_PHASE, so that the estimator starts near lock
    function automatic void align_tone();
        real phase;
        phase = real'(reg_value[ADDR_TONE_PHASE >> 2]) / 65536.0 - tone_freq * (4.0 * real'(model.run_start) + tone_offset);
        tone_phase0 = phase - $floor(phase);
    endfunction

    //------------------------------------------------------------------
    // Runs
    //------------------------------------------------------------------
    // Sustained workload from the reference model's vectors
    task automatic run_workload();
        logic [31:0] config_words [6];
        logic [163:0] rows [16];
        int row_count;
        int first_valid_line;
        int first_valid_sample;
        int last_valid_sample;
        int valid_outputs;
        int latency;
        int s;
        int line;
        realtime start_time;
        realtime end_time;
        bit model_valid;
        int position;
        logic [63:0] model_data;

        $readmemh("tests/cases/workload_config.hex", config_words);
        $readmemh("tests/cases/workload_stimulus.hex", file_stimulus);
        $readmemh("tests/cases/workload_expected.hex", file_expected);
        $readmemh("tests/cases/workload_rows.hex", rows);
        file_groups = int'(config_words[4]);
        row_count = int'(config_words[5]);
        if (file_groups < 100 || file_groups > 4096 || row_count < 1 || row_count > 16) begin
            finding("bench", $sformatf("workload vectors unreadable: %0d groups, %0d rows", file_groups, row_count));
            return;
        end

        bring_up();
        setup_common(config_words[0], config_words[1], config_words[2], config_words[3]);
        /* verilator unroll_disable */
        for (int i = 0; i < row_count; i++) begin
            load_row(int'(rows[i][163:156]), int'(rows[i][163:156]), 15, rows[i][155:0]);
            wait_idle();
        end

        traffic_mode = TRAFFIC_IDLE;
        start_run_quiet();
        file_start_edge = edge_count + 1;
        start_time = $realtime;
        traffic_mode = TRAFFIC_FILE;
        while (edge_count < file_start_edge + file_groups + LATENCY + 4) @(negedge clk_core);
        end_time = $realtime;
        traffic_mode = TRAFFIC_IDLE;
        repeat (4) @(negedge clk_core);

        // Latency and throughput as seen at the ports
        first_valid_line = -1;
        /* verilator unroll_disable */
        for (int i = 0; i < file_groups; i++)
            if (file_expected[i][64] === 1'b1) begin
                first_valid_line = i;
                break;
            end
        first_valid_sample = -1;
        last_valid_sample = -1;
        valid_outputs = 0;
        /* verilator unroll_disable */
        for (s = file_start_edge; s < edge_count; s++) begin
            if (model.corr_valid_history[s] === 1'b1) begin
                if (first_valid_sample < 0) first_valid_sample = s;
                last_valid_sample = s;
                valid_outputs++;
            end
        end
        latency = first_valid_sample - (file_start_edge + first_valid_line) + 1;
        if (first_valid_sample < 0 || first_valid_line < 0) latency = -1;
        if (latency != LATENCY)
            finding("latency", $sformatf("measured latency %0d cycles, the specification gives 10 (specification, Pipeline)", latency));

        // Corrected samples against the reference model's file and against the bench model
        /* verilator unroll_disable */
        for (line = 0; line < file_groups; line++) begin
            s = file_start_edge + line + LATENCY - 1;
            if (model.corr_valid_history[s] !== file_expected[line][64] || model.corr_history[s] !== file_expected[line][63:0])
                finding("workload output", $sformatf("line %0d: corr_valid %b corr_data %h, vectors give %b %h",
                                                     line, model.corr_valid_history[s], model.corr_history[s],
                                                     file_expected[line][64], file_expected[line][63:0]));
            model.model_advance(file_start_edge + line);
            model_valid = model.output_valid(file_start_edge + line);
            model_data = '0;
            if (model_valid)
                for (int k = 0; k < 4; k++)
                    model_data[16*k +: 16] = 16'(model.model_lane(file_start_edge + line, k, 0, 0, position));
            if (model_valid !== file_expected[line][64] || model_data !== file_expected[line][63:0])
                finding("bench model", $sformatf("line %0d: bench model gives %b %h, vectors give %b %h",
                                                 line, model_valid, model_data, file_expected[line][64], file_expected[line][63:0]));
        end
        model.check_until(edge_count - LATENCY);

        $display("FIGURE workload_samples %0d", 4 * valid_outputs);
        $display("FIGURE workload_cycles %0d", last_valid_sample - first_valid_sample + 1);
        $display("FIGURE latency_cycles %0d", latency);
        $display("FIGURE workload_start_ns %0d", $rtoi(start_time));
        $display("FIGURE workload_end_ns %0d", $rtoi(end_time));
        stop_run();
    endtask

    // Core reset alone, in mid-traffic and during accesses
    task automatic run_core_reset();
        logic [31:0] data;
        bit ok;
        realtime asserted;
        realtime seen;
        realtime cleared;
        realtime leave_reset;
        int wait_limit;

        bring_up();
        load_uniform(kernel_file[8'h60]);
        setup_common(11'h160, 11'h2A4, 11'h0E9, 11'h3F1);
        tone_traffic(0.043, 350.0, 5);
        start_run(0);
        run_groups(300);

        // Minimum length in mid-traffic, then an access in the first pclk cycle after release
        pulse_core_reset();
        apb_transfer(1, ADDR_NOM_DELAY0, 32'h155, 1);
        ok = !apb_last_error && !apb_last_dropped;
        if (ok) reg_value[ADDR_NOM_DELAY0 >> 2] = 32'h155;
        wait_core_ready();
        expect_reg(ADDR_NOM_DELAY0, ok ? 32'h155 : 32'h0, "write just after the core reset, whole outcome");
        expect_reg(ADDR_CTRL, 32'h0, "CTRL after core reset");
        expect_reg(ADDR_STATUS, 32'h0, "STATUS after core reset");
        expect_reg(ADDR_SWAP_COUNT, 32'h0, "SWAP_COUNT after core reset");
        expect_reg(ADDR_NOM_DELAY0 + 4, 32'h0, "NOM_DELAY1 after core reset");
        run_groups(200);

        // Long reset: CORE_IN_RESET timing and refused accesses
        load_uniform(kernel_file[8'h60]);
        setup_common(11'h160, 11'h2A4, 11'h0E9, 11'h3F1);
        start_run(0);
        run_groups(200);
        assert_core_reset();
        asserted = $realtime;
        seen = -1.0;
        /* verilator unroll_disable */
        for (int i = 0; i < 8; i++) begin
            read_reg(ADDR_LOCAL_STATUS, data);
            if (data[0] === 1'b1) begin
                seen = apb_done_time;
                break;
            end
        end
        if (seen < 0.0 || seen > asserted + 6.0 * pclk_period)
            finding("core in reset", $sformatf("CORE_IN_RESET seen %0.1f ns after rst_core_n fell, expected within 3 pclk cycles (interface, Requests that meet)",
                                               seen - asserted));
        read_reg(ADDR_CTRL, data, 1);
        if (apb_last_waits != 0)
            finding("core in reset", $sformatf("core register access during reset took %0d wait states, expected slverr at once", apb_last_waits));
        write_reg(ADDR_NOM_DELAY0 + 4, 32'h2AA, 1);
        read_reg(ADDR_TONE_AMP, data, 1);
        repeat (300) @(posedge clk_core);
        release_core_reset();
        leave_reset = $realtime + 9.0 * core_period;
        cleared = -1.0;
        /* verilator unroll_disable */
        for (int i = 0; i < 20; i++) begin
            read_reg(ADDR_LOCAL_STATUS, data);
            if (data[0] === 1'b0) begin
                cleared = apb_done_time;
                break;
            end
        end
        if (cleared < leave_reset || cleared > leave_reset + 6.0 * pclk_period)
            finding("core in reset", $sformatf("CORE_IN_RESET cleared %0.1f ns after the core left reset, expected 2 to 3 pclk cycles (interface, Requests that meet)",
                                               cleared - leave_reset));
        expect_reg(ADDR_NOM_DELAY0 + 4, 32'h0, "write refused during reset has no effect");

        // Reset while a core access is in progress
        load_uniform(kernel_file[8'h60]);
        setup_common(11'h160, 11'h2A4, 11'h0E9, 11'h3F1);
        start_run(0);
        run_groups(100);
        /* verilator unroll_disable */
        for (int delay = 2; delay <= 30; delay += 7) begin
            fork
                apb_transfer(0, ADDR_NOM_DELAY0 + 8, 32'h0);
                begin
                    repeat (delay) @(posedge clk_core);
                    assert_core_reset();
                    asserted = $realtime;
                end
            join
            if (apb_last_dropped)
                finding("core in reset", "access during the core reset did not complete");
            else if (!apb_last_error && apb_done_time > asserted + 5.0 * pclk_period)
                finding("core in reset", "access completed without slverr well after the core reset was asserted");
            else if (!apb_last_error && apb_last_rdata !== 32'h0E9)
                finding("core in reset", $sformatf("read completed OKAY with %h, expected the value 0E9 or slverr", apb_last_rdata));
            repeat (CORE_RESET_CYCLES) @(posedge clk_core);
            release_core_reset();
            wait_core_ready();
            expect_reg(ADDR_NOM_DELAY0 + 8, 32'h0, "NOM_DELAY2 after core reset");
            setup_common(11'h160, 11'h2A4, 11'h0E9, 11'h3F1);
            load_uniform(kernel_file[8'h60]);
            start_run(0);
            run_groups(60);
        end

        // Reload and run bit-exact after the last reset
        load_uniform(kernel_file[8'h58]);
        run_groups(10);
        stop_run();
        load_uniform(kernel_file[8'h58]);
        start_run(0);
        run_groups(400);
        stop_run();
    endtask

    // APB reset alone, swept over a core register access
    task automatic run_apb_reset();
        logic [31:0] data;
        logic [31:0] previous;
        logic [31:0] attempted;
        bit completed;
        int normal_waits;

        bring_up();
        load_uniform(kernel_file[8'h40]);
        setup_common(11'h1C0, 11'h2E0, 11'h0A0, 11'h340);
        tone_traffic(0.061, 320.0, 4);
        start_run(0);
        write_reg(ADDR_TONE_AMP, 32'h1111);
        previous = 32'h1111;
        read_reg(ADDR_TONE_AMP, data);
        normal_waits = apb_last_waits;

        /* verilator unroll_disable */
        for (int delay = 0; delay < 10; delay++) begin
            attempted = 32'h2000 + delay;
            completed = 0;
            fork
                begin
                    apb_transfer(1, ADDR_TONE_AMP, attempted);
                    completed = !apb_last_dropped;
                end
                begin
                    wait (apb_sel === 1'b1);
                    repeat (delay) @(posedge pclk);
                    pulse_apb_reset();
                end
            join

            // First cycle after the release
            apb_transfer(0, ADDR_TONE_AMP, 32'h0, 1);
            if (apb_last_dropped || apb_last_error)
                finding("apb reset", $sformatf("access in the first cycle after presetn: slverr %0d dropped %0d, expected a normal access",
                                               apb_last_error, apb_last_dropped));
            else if (apb_last_rdata !== previous && apb_last_rdata !== attempted)
                finding("apb reset", $sformatf("TONE_AMP reads %h after presetn, expected %h or %h", apb_last_rdata, previous, attempted));
            else if (completed && apb_last_rdata !== attempted)
                finding("apb reset", "a write that completed before presetn was lost");
            if (!apb_last_dropped && apb_last_waits < 2)
                finding("apb reset", $sformatf("core register answered after %0d wait states, a stale response is suspected", apb_last_waits));
            previous = apb_last_rdata;
            reg_value[ADDR_TONE_AMP >> 2] = previous;
            expect_reg(ADDR_LOCAL_STATUS, 32'h0, "LOCAL_STATUS after presetn");
            expect_reg(ADDR_CTRL, 32'h1, "CTRL after presetn");
            run_groups(20);
        end

        // During a zero-wait access and while idle
        fork
            apb_transfer(0, ADDR_ID, 32'h0);
            begin
                wait (apb_sel === 1'b1);
                pulse_apb_reset();
            end
        join
        expect_reg(ADDR_ID, ID_VALUE, "ID after presetn");
        pulse_apb_reset();
        apb_transfer(0, ADDR_NOM_DELAY0 + 4, 32'h0, 1);
        if (apb_last_error || apb_last_rdata !== 32'h2E0)
            finding("apb reset", $sformatf("NOM_DELAY1 read after presetn: slverr %0d data %h, expected 2E0", apb_last_error, apb_last_rdata));
        expect_reg(ADDR_NOM_DELAY0, 32'h1C0, "NOM_DELAY0 kept through presetn");
        run_apb_reset_response();
        run_groups(300);
        stop_run();
    endtask

    // Responses loaded on the pclk edges around a fall of presetn, with a master that holds the bus over
    // the first two edges after the fall
    task automatic run_apb_reset_response();
        int addresses [5];
        bit writes [5];
        logic [31:0] values [5];
        bit errors [5];
        int waits;
        int last_edge;
        bit started;

        started = !run_enabled;
        if (started) begin
            load_uniform(kernel_file[8'h40]);
            setup_common(11'h1C0, 11'h2E0, 11'h0A0, 11'h340);
            tone_traffic(0.061, 320.0, 4);
            start_run(0);
        end
        write_reg(ADDR_TONE_AMP, 32'h5A3C);

        // A core register, the two local ones, an unmapped address and a write refused while running
        addresses = '{ADDR_TONE_AMP, ADDR_ID, ADDR_LOCAL_STATUS, 12'h00C, ADDR_TONE_FREQ};
        writes = '{0, 0, 0, 0, 1};
        values = '{32'h5A3C, ID_VALUE, 32'h0, 32'h0, 32'h0};
        errors = '{0, 0, 0, 1, 1};
        apb_hold_in_reset = 1;
        /* verilator unroll_disable */
        foreach (addresses[i]) begin
            // A core access waits a cycle longer right after another one, so every access here follows an
            // idle cycle
            @(negedge pclk);
            apb_transfer(writes[i], addresses[i], 32'h1234, 1);
            if (apb_last_error != errors[i] || (!writes[i] && apb_last_rdata !== values[i]))
                finding("apb response", $sformatf("access %h (write %0d): slverr %0d rdata %h, expected slverr %0d rdata %h",
                                                  addresses[i], writes[i], apb_last_error,
                                                  apb_last_rdata, errors[i], values[i]));

            // The response loads as many edges after the setup edge as there are wait states, and the
            // master starts nothing after E2
            waits = apb_last_waits;
            last_edge = (waits + 2 < 3) ? waits + 2 : 3;
            /* verilator unroll_disable */
            for (int load_edge = 0; load_edge <= last_edge; load_edge++) begin
                access_across_presetn(writes[i], addresses[i], values[i], errors[i], waits, load_edge);
                expect_reg(ADDR_TONE_AMP, 32'h5A3C, "TONE_AMP after presetn");
            end
        end
        apb_hold_in_reset = 0;
        expect_reg(ADDR_TONE_FREQ, reg_value[ADDR_TONE_FREQ >> 2], "TONE_FREQ after refused writes across presetn");
        if (started) stop_run();
    endtask

    // presetn falls 2.4 ns after pclk edge E0, placed so that the slave loads its response on E(load_edge).
    // One loaded on E0 or E1 completes normally on the next edge, and a later one shows nothing.
    task automatic access_across_presetn(bit write, int address, logic [31:0] value, bit error, int waits, int load_edge);
        int fall_edge;
        int setup_edge;
        logic late_ready;
        logic late_error;
        logic late_sel;
        logic [31:0] late_rdata;
        string what;

        // Edges counted from the next falling edge of pclk
        fall_edge = (waits > load_edge) ? 1 + waits - load_edge : 1;
        setup_edge = fall_edge + load_edge - waits;
        what = $sformatf("access %h (write %0d) with its response loaded on E%0d", address, write, load_edge);
        @(negedge pclk);
        fork
            begin
                repeat (setup_edge - 1) @(negedge pclk);
                apb_transfer(write, address, 32'h1234, 1);
            end
            begin
                repeat (fall_edge) @(posedge pclk);
                #(0.24 * pclk_period);
                presetn = 1'b0;
                presetn_fall_time = $realtime;
                repeat (3) @(posedge pclk);
                late_ready = apb_ready;
                late_error = apb_slverr;
                late_rdata = apb_rdata;
                late_sel = apb_sel;
                repeat (APB_RESET_CYCLES - 3) @(posedge pclk);
                #(0.3 * pclk_period);
                presetn = 1'b1;
            end
        join

        if (load_edge < 2 && (apb_last_dropped || apb_last_reset_edge != load_edge + 1))
            finding("apb reset", $sformatf("%s: %s, expected to complete on E%0d (interface, Requests that meet)", what,
                                           apb_last_dropped ? "dropped" : $sformatf("completed on E%0d", apb_last_reset_edge),
                                           load_edge + 1));
        else if (load_edge < 2 && (apb_last_error != error || (!write && apb_last_rdata !== value)))
            finding("apb reset", $sformatf("%s: slverr %0d rdata %h, expected slverr %0d rdata %h", what,
                                           apb_last_error, apb_last_rdata, error, value));
        if (late_ready !== 1'b0 || late_error !== 1'b0 || late_rdata !== 32'h0)
            finding("apb reset", $sformatf("%s: apb_ready %b apb_slverr %b apb_rdata %h on E3 with apb_sel %b, expected no response after E2 (interface, Requests that meet)",
                                           what, late_ready, late_error, late_rdata, late_sel));
    endtask

    // Both resets from a random start, then a core reset swept over a register transfer
    task automatic run_reset_both();
        logic [31:0] data;
        int duration;
        bit is_write;
        realtime asserted;

        bring_up();
        check_reset_values();

        // Orders and overlaps in mid-traffic
        /* verilator unroll_disable */
        for (int order = 0; order < 3; order++) begin
            load_uniform(kernel_file[8'h30]);
            setup_common(11'h130, 11'h250, 11'h070, 11'h3B0);
            tone_traffic(0.071, 300.0, 4);
            start_run(0);
            run_groups(150);
            fork
                begin
                    if (order == 1) repeat (20) @(posedge clk_core);
                    pulse_core_reset();
                end
                begin
                    if (order == 0) repeat (2) @(posedge pclk);
                    pulse_apb_reset();
                end
            join
            wait_core_ready();
            check_reset_values();
        end

        // Length of a normal core register write
        write_reg(ADDR_NOM_DELAY0 + 8, 32'h123);
        duration = apb_done_edge - apb_start_edge;

        /* verilator unroll_disable */
        for (int delay = 0; delay <= duration + 4; delay++) begin
            is_write = (delay % 2) == 0;
            write_reg(ADDR_NOM_DELAY0 + 8, 32'h100 + delay);
            fork
                apb_transfer(is_write, ADDR_NOM_DELAY0 + 8, 32'h300 + delay);
                begin
                    wait (apb_sel === 1'b1);
                    repeat (delay) @(posedge clk_core);
                    assert_core_reset();
                    asserted = $realtime;
                end
            join
            if (apb_last_dropped)
                finding("reset sweep", $sformatf("delay %0d: the access did not complete", delay));
            else if (apb_done_time > asserted + 5.0 * pclk_period)
                finding("reset sweep", $sformatf("delay %0d: the access completed %0.1f ns after rst_core_n fell, expected slverr within 3 pclk cycles",
                                                 delay, apb_done_time - asserted));
            else if (!is_write && !apb_last_error && apb_last_rdata !== 32'h100 + delay)
                finding("reset sweep", $sformatf("delay %0d: read returned %h OKAY, expected %h or slverr", delay, apb_last_rdata, 32'h100 + delay));
            repeat (CORE_RESET_CYCLES) @(posedge clk_core);
            release_core_reset();
            wait_core_ready();
            expect_reg(ADDR_NOM_DELAY0 + 8, 32'h0, $sformatf("delay %0d: NOM_DELAY2 after core reset", delay));
            expect_reg(ADDR_STATUS, 32'h0, $sformatf("delay %0d: STATUS after core reset", delay));
        end

        load_uniform(kernel_file[8'h30]);
        setup_common(11'h130, 11'h250, 11'h070, 11'h3B0);
        tone_traffic(0.071, 300.0, 4);
        start_run(0);
        run_groups(400);
        stop_run();
    endtask

    // First runs after a random start, the estimator first disabled and then enabled
    task automatic run_power_up();
        logic [31:0] data;
        int found;

        bring_up();
        check_reset_values();
        load_uniform(kernel_file[8'h40]);
        setup_common(11'h140, 11'h2A0, 11'h0C8, 11'h390);
        write_reg(ADDR_TONE_FREQ, 32'd1638);
        write_reg(ADDR_TONE_PHASE, 32'h0);
        write_reg(ADDR_EST_SHIFT, 32'd9);
        tone_traffic(1638.0 / 65536.0, 400.0, 2);
        start_run(0);
        /* verilator unroll_disable */
        for (int i = 0; i < 4; i++) begin
            run_groups(250);
            expect_reg(ADDR_EST_TIMING, 32'h0, "EST_TIMING with the estimator disabled");
        end
        stop_run();

        start_run(1);
        align_tone();
        tone_offset_rate = 2.0 / 38.0;
        run_groups(3000);
        read_reg(ADDR_EST_TIMING, data);
        model.model_advance(edge_count);
        found = 0;
        /* verilator unroll_disable */
        for (int g = apb_start_edge - 80; g <= apb_done_edge; g++)
            if (16'(model.estimate_history[g]) === data[15:0]) found = 1;
        if (!found)
            finding("estimate", $sformatf("EST_TIMING reads %h, the model's estimate near that time is %h", data, 16'(model.model_estimate)));
        if (model.model_updates == 0 || data[15:0] == 16'h0)
            finding("bench coverage", "the estimator made no update in the first enabled run");
        stop_run();
    endtask

    task automatic check_reset_values();
        logic [31:0] data;
        int addresses [18];
        addresses = '{ADDR_STATUS, ADDR_CTRL, ADDR_SWAP_COUNT, ADDR_EST_TIMING, ADDR_NOM_DELAY0, ADDR_NOM_DELAY0 + 4,
                      ADDR_NOM_DELAY0 + 8, ADDR_NOM_DELAY0 + 12, ADDR_TONE_FREQ, ADDR_TONE_PHASE, ADDR_TONE_AMP,
                      ADDR_EST_SHIFT, ADDR_MU_SHIFT, ADDR_CMD, ADDR_CMD_ROWS, ADDR_CMD_LANES, ADDR_LOAD_COEF0, ADDR_HOLD0};
        foreach (addresses[i]) expect_reg(addresses[i], 32'h0, "reset value");
        /* verilator unroll_disable */
        for (int i = 1; i < 6; i++) expect_reg(ADDR_LOAD_COEF0 + 4 * i, 32'h0, "reset value");
        for (int i = 1; i < 8; i++) expect_reg(ADDR_HOLD0 + 4 * i, 32'h0, "reset value");
        expect_reg(ADDR_ID, ID_VALUE, "ID");
        expect_reg(ADDR_LOCAL_STATUS, 32'h0, "LOCAL_STATUS");
    endtask

    // Phase wraps, both ends of the shift range and the accumulator limits
    task automatic run_phase();
        int lanes_base [4];
        logic [31:0] data;
        int limit;
        int found;

        bring_up();
        load_coded_rows();

        // Nominal delay steps across s/255 to s+1/0 and back
        lanes_base = '{11'h1FF, 11'h2FF, 11'h0FF, 11'h6FF};
        setup_common(lanes_base[0], lanes_base[1], lanes_base[2], lanes_base[3]);
        tone_traffic(0.11, 420.0, 3);
        start_run(0);
        run_groups(50);
        /* verilator unroll_disable */
        for (int step = 0; step < 3; step++) begin
            /* verilator unroll_disable */
            for (int k = 0; k < 4; k++) begin
                change_nominal(k, lanes_base[k] + 1);
                run_groups(12);
                change_nominal(k, lanes_base[k]);
                run_groups(12);
            end
        end
        run_groups(20);
        if (model.nominal_switch_seen < model.nominal_switches * 3 / 4 || model.wrap_crossings < model.nominal_switches * 3 / 4)
            finding("bench coverage", $sformatf("only %0d of %0d nominal steps were seen at the outputs, %0d crossed a shift",
                                                model.nominal_switch_seen, model.nominal_switches, model.wrap_crossings));
        stop_run();

        // The estimator part reads bank B, so that both banks serve odd and even phases
        swap_banks();

        // Estimator driven by a tone whose sampling offset ramps
        setup_common(11'h000, 11'h7FF, 11'h0C0, 11'h400);
        write_reg(ADDR_TONE_FREQ, 32'd1638);
        write_reg(ADDR_TONE_PHASE, 32'h0);
        write_reg(ADDR_EST_SHIFT, 32'd11);
        tone_traffic(1638.0 / 65536.0, 400.0, 2);
        model.model_acc_max = -100000;
        model.model_acc_min = 100000;
        start_run(1);
        align_tone();
        tone_offset_rate = 2.0 / 38.0;
        limit = edge_count + 40000;
        found = 0;
        while (edge_count < limit) begin
            run_groups(500);
            model.model_advance(edge_count);
            if (tone_offset > 150.0) tone_offset_rate = -2.0 / 38.0;
            if (tone_offset < -150.0) tone_offset_rate = 2.0 / 38.0;
            if (model.model_acc_max == 32767 && model.model_acc_min == -32768 && found == 0) found = edge_count;
            if (found != 0 && edge_count > found + 2000) break;
        end
        read_reg(ADDR_EST_TIMING, data);
        model.model_advance(edge_count);
        found = 0;
        /* verilator unroll_disable */
        for (int g = apb_start_edge - 80; g <= apb_done_edge; g++)
            if (16'(model.estimate_history[g]) === data[15:0]) found = 1;
        if (!found)
            finding("estimate", $sformatf("EST_TIMING reads %h, the model's estimate near that time is %h", data, 16'(model.model_estimate)));
        note($sformatf("accumulator range %0d to %0d, %0d estimator updates, groups at shift 0: %0d, at shift 7: %0d",
                       model.model_acc_min, model.model_acc_max, model.model_updates, model.shift_low_seen, model.shift_high_seen));
        if (model.model_acc_max != 32767 || model.model_acc_min != -32768)
            finding("bench coverage", "the accumulator did not reach both limits");
        if (model.shift_low_seen == 0 || model.shift_high_seen == 0)
            finding("bench coverage", "positions did not reach both ends of the shift range");
        stop_run();
        run_slope_rounding();
    endtask

    function automatic real lane0_phase(int level);
        return $acos(real'(level) / tone_amplitude) / (2.0 * 3.14159265358979323846);
    endfunction

    // Estimator steps of both signs, shorter and longer than 32, on the coded rows
    task automatic run_slope_rounding();
        int levels [5];
        int blocks [5];
        int updates [4];
        int step;
        int slope;
        int update_group;
        int found;
        logic [31:0] data;

        // A block of sixteen lane 0 samples of v gives Q >>> 13 = (16 * 511 * v) >>> 13 with TONE_FREQ 0,
        // TONE_PHASE 0x4000 and EST_SHIFT 13, so levels 2, -2, 40 and -40 step E by -1, +2, -39 and +40
        levels = '{2, -2, 40, -40, 2};
        blocks = '{5, 4, 5, 5, 3};
        setup_common(11'h400, 11'h3C3, 11'h455, 11'h4A0);
        write_reg(ADDR_TONE_FREQ, 32'h0);
        write_reg(ADDR_TONE_PHASE, 32'h4000);
        write_reg(ADDR_EST_SHIFT, 32'd13);

        // A quarter cycle per sample holds every lane at a constant, lane 0 at the level and lanes 1 and 3
        // near -400 and 400, where the coded rows' outputs are far apart
        tone_traffic(0.25, 400.0, 0);
        tone_phase0 = lane0_phase(levels[0]);
        start_run(1);
        /* verilator unroll_disable */
        for (int i = 0; i < 5; i++) begin
            tone_phase0 = lane0_phase(levels[i]);
            run_groups(38 * blocks[i]);
        end
        read_reg(ADDR_EST_TIMING, data);
        model.model_advance(edge_count);
        found = 0;
        /* verilator unroll_disable */
        for (int g = apb_start_edge - 80; g <= apb_done_edge; g++)
            if (16'(model.estimate_history[g]) === data[15:0]) found = 1;
        if (!found)
            finding("estimate", $sformatf("EST_TIMING reads %h, the model's estimate near that time is %h", data, 16'(model.model_estimate)));
        stop_run();

        // Updates by step, each taken at its group with the slope rounded toward zero
        updates = '{0, 0, 0, 0};
        /* verilator unroll_disable */
        for (int g = model.run_start + 1; g + 12 < model.run_end; g++) begin
            if (model.estimate_history[g] == model.estimate_history[g - 1]) continue;
            step = model.estimate_history[g] - model.estimate_history[g - 1];
            update_group = g + 11;
            slope = model.acc_history[update_group + 1] - model.acc_history[update_group];
            if (model.acc_history[update_group] != model.estimate_history[g] || slope != step / 32)
                finding("bench model", $sformatf("update at group %0d: acc %0d then slope %0d, expected %0d and %0d",
                                                 update_group, model.acc_history[update_group], slope,
                                                 model.estimate_history[g], step / 32));
            if (step < -31) updates[0]++;
            else if (step < 0) updates[1]++;
            else if (step < 32) updates[2]++;
            else updates[3]++;
        end
        note($sformatf("estimator updates with steps below -31: %0d, -31 to -1: %0d, 1 to 31: %0d, above 31: %0d",
                       updates[0], updates[1], updates[2], updates[3]));
        if (updates[0] < 2 || updates[1] < 2 || updates[2] < 2 || updates[3] < 2)
            finding("bench coverage", "fewer than two estimator updates in some range of steps");
    endtask

    // Names the group whose corrected sample a record's y field holds, when that is another group
    function automatic string output_source(record_t record, int g, int lane);
        for (int d = -24; d <= 24; d++)
            if (d != 0 && model.corr_valid_history[g + d + LATENCY - 1] === 1'b1 &&
                model.corr_history[g + d + LATENCY - 1][16*lane +: 16] === record[135:120])
                return $sformatf(", its y is the output of group %0d", g + d);
        return "";
    endfunction

    // Capture records against the model, with gaps and unknown data in them
    task automatic run_capture();
        record_t record;
        record_t expected;
        int invalid_seen;
        int indices [24];
        int row_count [256];
        int best;
        int lane;
        int top_rows [4];

        bring_up();
        load_uniform(kernel_file[8'h40]);
        setup_common(11'h150, 11'h2B0, 11'h0D8, 11'h3A0);
        write_reg(ADDR_TONE_FREQ, 32'd6554);
        write_reg(ADDR_TONE_PHASE, 32'h1234);
        write_reg(ADDR_EST_SHIFT, 32'd10);
        write_reg(ADDR_TONE_AMP, 32'd9600);
        write_reg(ADDR_MU_SHIFT, 32'd24);
        tone_traffic(6554.0 / 65536.0, 300.0, 3);
        start_run(1);
        align_tone();
        run_groups(300);
        gap_percent = 4;
        run_groups(200);

        lane = 2;
        cal_round(lane);

        // Records read back, each from one group
        indices = '{1, 2, 3, 4, 5, 6, 7, 17, 31, 47, 64, 95, 100, 127, 128, 150, 170, 191, 200, 222, 240, 250, 253, 254};
        invalid_seen = 0;
        foreach (indices[i]) begin
            read_record(indices[i], record);
            expected = model.model_record(cal_first_group + 8 * indices[i], lane);
            if (!model.record_matches(record, expected))
                finding("capture record", $sformatf("record %0d %h, expected %h from group %0d%s (specification, Capture record)",
                                                    indices[i], record, expected, cal_first_group + 8 * indices[i],
                                                    output_source(record, cal_first_group + 8 * indices[i], lane)));
            if (!expected[147]) invalid_seen++;
        end
        /* verilator unroll_disable */
        for (int r = 0; r < 256; r++) row_count[r] = 0;
        for (int i = 0; i < 256; i++) begin
            expected = model.model_record(cal_first_group + 8 * i, lane);
            if (!expected[147]) invalid_seen++;
            else row_count[int'(expected[143:136])]++;
        end
        if (invalid_seen == 0)
            finding("bench coverage", "no capture record fell on a gap");
        note($sformatf("capture: %0d valid records over %0d rows, %0d taps moved", model.cal_records_valid, model.cal_rows_touched, model.cal_taps_moved));

        // Updated rows in both banks
        /* verilator unroll_disable */
        for (int n = 0; n < 4; n++) begin
            best = 0;
            /* verilator unroll_disable */
            for (int r = 0; r < 256; r++) if (row_count[r] > row_count[best]) best = r;
            top_rows[n] = best;
            if (row_count[best] == 0) top_rows[n] = -1;
            else expect_row(lane, best, 0, model.bank[1 - model.active_bank][lane][best], "updated row, shadow");
            row_count[best] = 0;
        end
        stop_run();
        /* verilator unroll_disable */
        for (int n = 0; n < 4; n++)
            if (top_rows[n] >= 0) expect_row(lane, top_rows[n], 1, model.bank[model.active_bank][lane][top_rows[n]], "updated row, active");
    endtask

    // Load under traffic with a swap, and row overwrites that clear bits
    task automatic run_swap();
        row_t pattern;
        coef_set_t coef;

        bring_up();
        load_uniform(kernel_file[8'h30]);
        setup_common(11'h130, 11'h2C8, 11'h05C, 11'h3E4);
        tone_traffic(0.083, 380.0, 4);
        start_run(0);
        run_groups(200);

        // The load reaches the shadow banks only
        load_uniform(kernel_file[8'hB0]);
        run_groups(100);
        /* verilator unroll_disable */
        for (int k = 0; k < 4; k++) expect_row(k, 8'h30 + 8 * k, 0, kernel_file[8'hB0], "loaded shadow row");
        swap_banks();
        run_groups(100);
        if (model.swap_seen_group < 0)
            finding("swap", "the swap was not seen at the outputs");
        else
            note($sformatf("swap seen at group %0d, window %0d to %0d", model.swap_seen_group, model.swap_open, model.swap_close));
        load_uniform(kernel_file[8'hB0]);
        swap_banks();
        run_groups(100);

        // Overwrites of the shadow bank
        coef = '1;
        pattern = make_row(coef, 0);
        load_row(8'h21, 8'h21, 4'b0010, pattern);
        expect_row(1, 8'h21, 0, pattern, "all-ones row");
        coef = '{default: 12'h0A3};
        load_row(8'h21, 8'h21, 4'b0010, make_row(coef, 0));
        coef = '{default: 12'h0A0};
        load_row(8'h21, 8'h21, 4'b0010, make_row(coef, 0));
        expect_row(1, 8'h21, 0, make_row(coef, 0), "overwrite 0A3 with 0A0");
        coef = '0;
        load_row(8'h21, 8'h21, 4'b0010, make_row(coef, 0));
        expect_row(1, 8'h21, 0, make_row(coef, 0), "overwrite with zero");

        // Ranges and lane subsets
        load_row(10, 20, 4'b0101, kernel_file[8'h70]);
        expect_row(0, 10, 0, kernel_file[8'h70], "range start");
        expect_row(2, 20, 0, kernel_file[8'h70], "range end");
        expect_row(0, 9, 0, kernel_file[8'hB0], "below the range");
        expect_row(2, 21, 0, kernel_file[8'hB0], "above the range");
        expect_row(1, 15, 0, kernel_file[8'hB0], "lane outside LANES");
        run_groups(100);
        stop_run();

        // Overwrites of both banks while stopped
        expect_row(1, 8'h21, 1, kernel_file[8'hB0], "active row untouched by shadow loads");
        coef = '1;
        load_row(8'h22, 8'h22, 4'b1000, make_row(coef, 0));
        coef = '{default: 12'h0A0};
        load_row(8'h22, 8'h22, 4'b1000, make_row(coef, 0));
        expect_row(3, 8'h22, 1, make_row(coef, 0), "overwrite while stopped, active");
        expect_row(3, 8'h22, 0, make_row(coef, 0), "overwrite while stopped, shadow");
    endtask

    // Calibration round with all records on one row, settings written during it, and STOP
    task automatic run_cal();
        bit accepted;
        row_t before_lane1;
        row_t before_lane2;
        row_t before_lane3;
        int rows [4];
        logic [31:0] status;

        bring_up();
        load_uniform(kernel_file[8'h50]);
        rows = '{8'h50, 8'h50, 8'hD0, 8'h90};
        setup_common(11'h150, 11'h250, 11'h1D0, 11'h090);
        write_reg(ADDR_TONE_FREQ, 32'h0B00);
        write_reg(ADDR_TONE_PHASE, 32'h0);
        write_reg(ADDR_TONE_AMP, 32'd40);
        write_reg(ADDR_MU_SHIFT, 32'd15);
        small_range = 4;
        traffic_mode = TRAFFIC_SMALL;
        start_run(0);
        run_groups(100);

        cal_round(1, 1);
        note($sformatf("round on lane 1: %0d valid records, single row %0d, %0d taps moved, %0d would move with per-record rounding",
                       model.cal_records_valid, model.cal_single_row, model.cal_taps_moved, model.cal_taps_moved_per_record));
        if (model.cal_records_valid != 256 || model.cal_single_row != 8'h50)
            finding("bench coverage", "the records did not all fall on one row");
        if (model.cal_taps_moved == 0 || model.cal_taps_moved_per_record != 0)
            finding("bench coverage", "the error is not small enough or too small to show the full-precision sum");
        write_reg(ADDR_MU_SHIFT, 32'd15);
        write_reg(ADDR_TONE_AMP, 32'd40);
        expect_row(1, 8'h50, 0, model.bank[1 - model.active_bank][1][8'h50], "pass B result, shadow");
        swap_banks();
        expect_row(1, 8'h50, 0, model.bank[1 - model.active_bank][1][8'h50], "pass A result, shadow after a swap");
        expect_row(1, 8'h51, 0, kernel_file[8'h50], "row without records");
        expect_row(0, 8'h50, 0, kernel_file[8'h50], "lane outside the round");
        run_groups(100);

        // STOP during the first lane of a four-lane round
        before_lane1 = model.bank[model.active_bank][1][8'h50];
        before_lane2 = model.bank[model.active_bank][2][8'hD0];
        before_lane3 = model.bank[model.active_bank][3][8'h90];
        begin_round(4'hF, accepted);
        apb_transfer(1, ADDR_CMD, CMD_STOP);
        if (apb_last_error) finding("command response", "STOP during a round completed with slverr");
        end_round(0, 11'h150, 32'h0B00, 40, 15);
        expect_reg(ADDR_SWAP_COUNT, swap_count, "SWAP_COUNT after STOP", 32'h0000_FFFF);
        expect_row(0, 8'h50, 0, model.bank[1 - model.active_bank][0][8'h50], "lane 0 updated before STOP");
        expect_row(1, 8'h50, 0, before_lane1, "lane 1 untouched after STOP");
        expect_row(2, 8'hD0, 0, before_lane2, "lane 2 untouched after STOP");
        expect_row(3, 8'h90, 0, before_lane3, "lane 3 untouched after STOP");
        stop_run();
        expect_row(0, 8'h50, 1, model.bank[model.active_bank][0][8'h50], "lane 0 active after STOP");
        expect_row(1, 8'h50, 1, model.bank[model.active_bank][1][8'h50], "lane 1 active");
        apb_transfer(1, ADDR_CMD, CMD_STOP);
        if (apb_last_error) finding("command response", "STOP while idle completed with slverr");
        expect_reg(ADDR_SWAP_COUNT, swap_count, "SWAP_COUNT after STOP while idle", 32'h0000_FFFF);

        // Three lanes in one round, to its end without STOP
        write_reg(ADDR_TONE_FREQ, 32'h0);
        write_reg(ADDR_TONE_AMP, 32'd1950);
        write_reg(ADDR_MU_SHIFT, 32'd17);
        load_uniform(kernel_file[8'h50]);
        small_range = 0;
        small_offset = 64;
        traffic_mode = TRAFFIC_SMALL;
        start_run(0);
        run_groups(100);
        cal_lanes(4'b1011);
        run_groups(200);
        /* verilator unroll_disable */
        for (int k = 0; k < 4; k++)
            expect_row(k, rows[k], 0, model.bank[1 - model.active_bank][k][rows[k]], k == 2 ? "lane outside LANES" : "lane of the round, shadow");
        stop_run();
        /* verilator unroll_disable */
        for (int k = 0; k < 4; k++)
            expect_row(k, rows[k], 1, model.bank[model.active_bank][k][rows[k]], k == 2 ? "lane outside LANES, active" : "lane of the round, active");
    endtask

    // Core reset while a swap is requested and during a round, then a reload
    task automatic run_cal_reset();
        bit accepted;
        int round_length;
        int reset_at;

        bring_up();
        load_uniform(kernel_file[8'h20]);
        setup_common(11'h120, 11'h260, 11'h1A0, 11'h0E0);
        tone_traffic(0.052, 360.0, 4);
        start_run(0);
        run_groups(100);
        load_uniform(kernel_file[8'hA0]);

        // Reset swept over the swap handshake: bank A must be active afterwards
        /* verilator unroll_disable */
        for (int delay = 0; delay < 90; delay += 6) begin
            model.check_until(edge_count - LATENCY);
            /* verilator unroll_disable */
            for (int k = 0; k < 4; k++)
                for (int r = 0; r < 256; r++) model.kernel_next[k][r] = model.bank[1 - model.active_bank][k][r];
            model.swap_open = edge_count;
            model.swap_close = 1 << 30;
            model.swap_pending = 1;
            fork
                apb_transfer(1, ADDR_CMD, CMD_SWAP);
                begin
                    wait (apb_sel === 1'b1);
                    repeat (delay) @(posedge clk_core);
                    pulse_core_reset();
                end
            join
            wait_core_ready();
            expect_reg(ADDR_SWAP_COUNT, 32'h0, "SWAP_COUNT after core reset");
            expect_reg(ADDR_STATUS, 32'h0, "STATUS after core reset");
            setup_common(11'h120, 11'h260, 11'h1A0, 11'h0E0);
            start_run(0);
            run_groups(60);
        end
        expect_row(2, 8'hA0, 0, kernel_file[8'hA0], "model.bank B kept through the resets");

        // A full round for its length
        stop_run();
        load_uniform(kernel_file[8'h20]);
        write_reg(ADDR_TONE_FREQ, 32'h0B00);
        write_reg(ADDR_TONE_AMP, 32'd40);
        write_reg(ADDR_MU_SHIFT, 32'd12);
        small_range = 4;
        traffic_mode = TRAFFIC_SMALL;
        start_run(0);
        run_groups(50);
        cal_round(0);
        round_length = cal_done_edge - cal_accept_edge;
        note($sformatf("one calibration round took %0d cycles", round_length));

        // Reset in the middle of pass A, and between the passes
        /* verilator unroll_disable */
        for (int n = 0; n < 2; n++) begin
            model.check_until(edge_count - LATENCY);
            write_if_changed(ADDR_CMD_LANES, 32'h1);
            model.check_hold = edge_count - LATENCY;
            cal_accept_edge = edge_count;
            issue_command(CMD_CAL, accepted);
            reset_at = cal_accept_edge + 2048 + (round_length - 2048) * (n + 1) / 5;
            while (edge_count < reset_at) @(posedge clk_core);
            pulse_core_reset();
            wait_core_ready();
            expect_reg(ADDR_STATUS, 32'h0, "STATUS after a reset during a round");
            expect_reg(ADDR_CTRL, 32'h0, "CTRL after a reset during a round");

            // The outputs before the reset may show the round's swap
            anchor_records(0, cal_accept_edge, cal_first_group, 0);
            if (cal_first_group >= 0) begin
                bit parity_error;
                int error_row;
                row_t saved [256];
                /* verilator unroll_disable */
                for (int r = 0; r < 256; r++) saved[r] = model.bank[1 - model.active_bank][0][r];
                model.model_pass(0, cal_first_group, 1 - model.active_bank, 11'h120, 32'h0B00, 40, 12, parity_error, error_row);
                /* verilator unroll_disable */
                for (int k = 0; k < 4; k++)
                    for (int r = 0; r < 256; r++) model.kernel_next[k][r] = model.bank[1 - model.active_bank][k][r];
                for (int r = 0; r < 256; r++) model.bank[1 - model.active_bank][0][r] = saved[r];
                model.swap_open = cal_accept_edge;
                model.swap_close = 1 << 30;
                model.swap_pending = 1;
            end
            model.check_hold = 1 << 30;
            model.check_until(edge_count - LATENCY);

            load_uniform(kernel_file[8'h70 + 8 * n]);
            setup_common(11'h120, 11'h260, 11'h1A0, 11'h0E0);
            start_run(0);
            run_groups(300);
            expect_row(0, 8'h20, 0, kernel_file[8'h70 + 8 * n], "reloaded shadow row");
            stop_run();
            expect_row(0, 8'h20, 1, kernel_file[8'h70 + 8 * n], "reloaded active row");
            start_run(0);
            run_groups(50);
        end
        stop_run();
    endtask

    // Parity checks of the lanes and of the engine
    task automatic run_parity();
        logic [31:0] status;
        bit accepted;
        row_t injected;

        bring_up();
        load_uniform(kernel_file[8'h60]);
        setup_common(11'h140, 11'h260, 11'h1A0, 11'h3E0);
        load_row(8'h40, 8'h40, 4'b0001, kernel_file[8'h60], 1);
        load_row(8'hA0, 8'hA0, 4'b0100, kernel_file[8'h60], 1);

        // No valid group, no flag
        traffic_mode = TRAFFIC_IDLE;
        start_run_quiet();
        repeat (200) @(negedge clk_core);
        expect_reg(ADDR_STATUS, 32'h0, "no lane parity error without valid groups");

        // Valid groups on the bad rows
        tone_traffic(0.047, 330.0, 4);
        run_groups(100);
        expect_reg(ADDR_STATUS, 32'h50, "LANE_PARITY_ERROR on lanes 0 and 2");
        write_reg(ADDR_STATUS, 32'h10);
        expect_reg(ADDR_STATUS, 32'h50, "clear while errors continue keeps the flag");
        traffic_mode = TRAFFIC_IDLE;
        repeat (30) @(negedge clk_core);
        write_reg(ADDR_STATUS, 32'h10);
        expect_reg(ADDR_STATUS, 32'h40, "W1C of lane 0 alone");
        write_reg(ADDR_STATUS, 32'hFFFF_FF0F);
        expect_reg(ADDR_STATUS, 32'h40, "writing 0 to a flag keeps it");
        tone_traffic(0.047, 330.0, 4);
        run_groups(60);
        expect_reg(ADDR_STATUS, 32'h50, "lane 0 flag set again");
        write_reg(ADDR_STATUS, 32'h50);
        traffic_mode = TRAFFIC_IDLE;
        repeat (20) @(negedge clk_core);
        write_reg(ADDR_STATUS, 32'h50);
        expect_reg(ADDR_STATUS, 32'h0, "flags cleared");
        stop_run();

        // Engine reads a bad shadow row during a round
        load_uniform(kernel_file[8'h60]);
        tone_traffic(0.047, 330.0, 4);
        start_run(0);
        run_groups(100);
        load_row(8'h60, 8'h60, 4'b0010, kernel_file[8'h60], 1);
        injected = model.bank[1 - model.active_bank][1][8'h60];
        run_groups(100);
        expect_reg(ADDR_STATUS, 32'h0, "a bad shadow row sets no lane flag");
        write_reg(ADDR_TONE_AMP, 32'd9000);
        write_reg(ADDR_MU_SHIFT, 32'd20);
        cal_round(1);
        read_reg(ADDR_STATUS, status);
        if (status[STATUS_ENGINE_ERROR] !== 1'b1 || status[STATUS_CAL_BLOCKED] !== 1'b1 || status[9:8] !== 2'd1 ||
            status[23:16] !== 8'h60 || status[STATUS_BUSY] !== 1'b0)
            finding("engine parity", $sformatf("STATUS %h after a bad shadow row, expected ENGINE_PARITY_ERROR, CAL_BLOCKED, lane 1, row 60",
                                               status));
        expect_reg(ADDR_SWAP_COUNT, 32'h0, "no swap after an engine parity error");
        expect_row(1, 8'h60, 0, injected, "bad row not written back");
        issue_command(CMD_CAL, accepted, 1);
        write_reg(ADDR_STATUS, 32'h4);
        expect_reg(ADDR_STATUS, 32'h0102, "engine flag cleared, CAL_BLOCKED kept", 32'h0000_0307);
        load_row(8'h60, 8'h60, 4'b0010, kernel_file[8'h60]);
        expect_reg(ADDR_STATUS, 32'h2, "a load while running keeps CAL_BLOCKED", 32'h0000_0007);
        issue_command(CMD_CAL, accepted, 1);
        run_groups(50);
        stop_run();
        load_row(8'h60, 8'h60, 4'b0010, kernel_file[8'h60]);
        wait_idle();
        expect_reg(ADDR_STATUS, 32'h0, "a load while stopped clears CAL_BLOCKED", 32'h0000_0007);
        start_run(0);
        run_groups(50);
        cal_round(1);
        expect_reg(ADDR_STATUS, 32'h0, "round after the reload", 32'h0000_0007);
        stop_run();
    endtask

    // Register access rules
    task automatic run_registers();
        logic [31:0] data;
        bit accepted;
        row_t row;
        int unmapped [12];
        int writable [16];

        bring_up();
        check_reset_values();

        // Unmapped addresses
        unmapped = '{12'h00C, 12'h01C, 12'h044, 12'h048, 12'h04C, 12'h05C, 12'h078, 12'h07C, 12'h0A0, 12'h100, 12'h800, 12'hFFC};
        foreach (unmapped[i]) begin
            read_reg(unmapped[i], data, 1);
            write_reg(unmapped[i], 32'hFFFF_FFFF, 1);
        end
        expect_reg(ADDR_CTRL, 32'h0, "CTRL after writes to unmapped addresses");

        // Read-write fields and reserved bits
        writable = '{ADDR_NOM_DELAY0, ADDR_NOM_DELAY0 + 4, ADDR_NOM_DELAY0 + 8, ADDR_NOM_DELAY0 + 12, ADDR_TONE_FREQ,
                     ADDR_TONE_PHASE, ADDR_TONE_AMP, ADDR_EST_SHIFT, ADDR_MU_SHIFT, ADDR_CMD_ROWS, ADDR_CMD_LANES,
                     ADDR_LOAD_COEF0, ADDR_LOAD_COEF0 + 4, ADDR_LOAD_COEF0 + 8, ADDR_LOAD_COEF0 + 12, ADDR_LOAD_COEF0 + 20};
        foreach (writable[i]) begin
            write_reg(writable[i], 32'hFFFF_FFFF);
            expect_reg(writable[i], reg_mask(writable[i]), "all ones written");
            write_reg(writable[i], 32'h5A5A_A5A5);
            expect_reg(writable[i], 32'h5A5A_A5A5 & reg_mask(writable[i]), "pattern written");
        end
        write_reg(ADDR_CTRL, 32'hFFFF_FFFC);
        expect_reg(ADDR_CTRL, 32'h0, "CTRL reserved bits");
        write_reg(ADDR_CTRL, 32'h2);
        expect_reg(ADDR_CTRL, 32'h2, "CTRL.EST_EN alone");
        write_reg(ADDR_CTRL, 32'h0);
        // Unaligned addresses are refused, reads and writes alike
        read_reg(ADDR_TONE_AMP | 1, data, 1);
        read_reg(ADDR_TONE_AMP | 3, data, 1);
        write_reg(ADDR_TONE_AMP | 2, 32'h0, 1);
        read_reg(ADDR_ID | 1, data, 1);
        expect_reg(ADDR_TONE_AMP, 32'h5A5A_A5A5 & 32'hFFFF, "TONE_AMP after an unaligned write");

        // Read-only registers keep their value
        write_reg(ADDR_ID, 32'h0);
        expect_reg(ADDR_ID, ID_VALUE, "ID after a write");
        write_reg(ADDR_SWAP_COUNT, 32'hFFFF);
        expect_reg(ADDR_SWAP_COUNT, 32'h0, "SWAP_COUNT after a write");
        write_reg(ADDR_EST_TIMING, 32'hFFFF);
        expect_reg(ADDR_EST_TIMING, 32'h0, "EST_TIMING after a write");
        write_reg(ADDR_HOLD0, 32'hFFFF_FFFF);
        expect_reg(ADDR_HOLD0, 32'h0, "HOLD after a write");
        write_reg(ADDR_LOCAL_STATUS, 32'h1);
        expect_reg(ADDR_LOCAL_STATUS, 32'h0, "LOCAL_STATUS after a write");
        write_reg(ADDR_STATUS, 32'hFFFF_FFFF);
        expect_reg(ADDR_STATUS, 32'h0, "STATUS after writing ones while idle");
        expect_reg(ADDR_CMD, 32'h0, "CMD reads 0");

        // Refused commands
        /* verilator unroll_disable */
        for (int i = 0; i < 6; i++) write_reg(ADDR_LOAD_COEF0 + 4 * i, 32'h0);
        write_reg(ADDR_CMD_ROWS, 32'h0000_0405);
        write_reg(ADDR_CMD_LANES, 32'hF);
        issue_command(CMD_LOAD, accepted, 1);
        write_reg(ADDR_CMD_ROWS, 32'h0000_0505);
        write_reg(ADDR_CMD_LANES, 32'h0);
        issue_command(CMD_LOAD, accepted, 1);
        issue_command(0, accepted, 1);
        issue_command(7, accepted, 1);
        write_reg(ADDR_CMD_LANES, 32'h1);
        issue_command(CMD_CAL, accepted, 1);
        apb_transfer(1, ADDR_CMD, CMD_STOP);
        if (apb_last_error) finding("command response", "STOP while idle completed with slverr");

        // Kernel and a read-back, HOLD kept by a later load
        load_uniform(kernel_file[8'h44]);
        expect_row(3, 8'h07, 1, model.bank[model.active_bank][3][8'h07], "row after a load while stopped");
        load_row(8'h08, 8'h08, 4'b1000, kernel_file[8'h45]);
        wait_idle();
        expect_reg(ADDR_HOLD0, model.bank[model.active_bank][3][8'h07][31:0], "HOLD kept until the next read-back");

        // Requests while a long load is busy
        write_reg(ADDR_CMD_ROWS, 32'h0000_FF00);
        write_reg(ADDR_CMD_LANES, 32'hF);
        issue_command(CMD_LOAD, accepted);
        /* verilator unroll_disable */
        for (int k = 0; k < 4; k++)
            for (int r = 0; r < 256; r++) begin
                model.bank[0][k][r] = make_row(row_coefs(kernel_file[8'h45]), 0);
                model.bank[1][k][r] = make_row(row_coefs(kernel_file[8'h45]), 0);
            end
        busy_request(1, ADDR_CTRL, 32'h1, 1, "RUN change while BUSY");
        busy_request(1, ADDR_CTRL, 32'h2, 0, "EST_EN alone while BUSY");
        busy_request(1, ADDR_CMD, CMD_SWAP, 1, "SWAP while BUSY");
        busy_request(1, ADDR_CMD, CMD_READROW, 1, "READROW while BUSY");
        busy_request(1, ADDR_CMD, CMD_STOP, 0, "STOP during a load");
        wait_idle();
        expect_reg(ADDR_SWAP_COUNT, 32'h0, "refused SWAP had no effect");
        expect_reg(ADDR_CTRL, 32'h0, "refused RUN change had no effect", 32'h1);
        write_reg(ADDR_CTRL, 32'h0);
        expect_row(2, 8'hC3, 0, model.bank[1 - model.active_bank][2][8'hC3], "long load");

        // While running
        setup_common(11'h140, 11'h2A0, 11'h0F0, 11'h3C0);
        tone_traffic(0.05, 300.0, 4);
        start_run(0);
        run_groups(50);
        write_reg(ADDR_TONE_FREQ, 32'h1234, 1);
        write_reg(ADDR_TONE_PHASE, 32'h1234, 1);
        write_reg(ADDR_EST_SHIFT, 32'h3, 1);
        expect_reg(ADDR_TONE_FREQ, reg_value[ADDR_TONE_FREQ >> 2], "TONE_FREQ unchanged");
        expect_reg(ADDR_EST_SHIFT, reg_value[ADDR_EST_SHIFT >> 2], "EST_SHIFT unchanged");
        write_reg(ADDR_TONE_AMP, 32'h0123);
        write_reg(ADDR_MU_SHIFT, 32'h9);
        load_row(8'h10, 8'h10, 4'b0001, kernel_file[8'h45]);
        wait_idle();
        read_row(0, 8'h10, 1, row, 1);

        // Requests during a calibration round
        begin_round(4'b0001, accepted);
        busy_request(1, ADDR_CTRL, 32'h0, 1, "RUN change while BUSY");
        busy_request(1, ADDR_CMD, CMD_LOAD, 1, "LOAD while BUSY");
        busy_request(1, ADDR_CMD, CMD_CAL, 1, "CAL while BUSY");
        busy_request(1, ADDR_CMD, CMD_SWAP, 1, "SWAP while BUSY");
        busy_request(1, ADDR_CMD, CMD_READREC, 1, "READREC while BUSY");
        busy_request(1, ADDR_CTRL, 32'h3, 0, "EST_EN alone while BUSY");
        apb_transfer(1, ADDR_CMD, CMD_STOP);
        if (apb_last_error) finding("command response", "STOP during a round completed with slverr");
        end_round(0, 11'h140, int'(reg_value[ADDR_TONE_FREQ >> 2]), 16'h0123, 9);
        expect_reg(ADDR_CTRL, reg_value[ADDR_CTRL >> 2], "CTRL after the round");
        stop_run();
    endtask

    // A request made while BUSY is high on both sides of it
    task automatic busy_request(bit write, int address, logic [31:0] data, bit expect_error, string what);
        logic [31:0] status_before;
        logic [31:0] status_after;
        bit error;
        read_reg(ADDR_STATUS, status_before);
        apb_transfer(write, address, data);
        error = apb_last_error;
        read_reg(ADDR_STATUS, status_after);
        if (status_before[STATUS_BUSY] !== 1'b1 || status_after[STATUS_BUSY] !== 1'b1) begin
            note($sformatf("%s: not busy on both sides, outcome not judged", what));
            if (!error && address != ADDR_CMD) reg_value[address >> 2] = data & reg_mask(address);
            return;
        end
        if (error != expect_error)
            finding("busy request", $sformatf("%s: slverr %0d, expected %0d (interface, Requests that meet)", what, error, expect_error));
        if (!error && address != ADDR_CMD) reg_value[address >> 2] = data & reg_mask(address);
    endtask

    // Watchdog
    initial begin
        #(4_000_000.0);
        finding("watchdog", "the run did not finish within 4 ms of simulated time");
        finish_run();
    end

    function automatic void finish_run();
        $display("FIGURE cycles %0d", edge_count);
        if (model.finding_count == 0) begin
            $display("BENCH PASS");
        end else begin
            foreach (model.finding_kinds[kind])
                $display("SUMMARY %s [%s] %0d times, first at edge %0d: %s",
                         test_name, kind, model.finding_kinds[kind], model.finding_first_edge[kind], model.finding_first_text[kind]);
            $display("BENCH FAIL");
            $error("%0d findings", model.finding_count);
        end
        $finish;
    endfunction

    initial begin
        init_tables();
        void'($value$plusargs("test=%s", test_name));
        model.test_name = test_name;
        $readmemh("tests/cases/kernel_taps12.hex", kernel_file);
        case (test_name)
            "workload":    run_workload();
            "core_reset":  run_core_reset();
            "apb_reset":   run_apb_reset();
            "apb_reset_response": begin
                bring_up();
                run_apb_reset_response();
            end
            "reset_both":  run_reset_both();
            "power_up":    run_power_up();
            "phase":       run_phase();
            "slope_rounding": begin
                bring_up();
                load_coded_rows();
                run_slope_rounding();
            end
            "capture":     run_capture();
            "swap":        run_swap();
            "cal":         run_cal();
            "cal_reset":   run_cal_reset();
            "parity":      run_parity();
            "registers":   run_registers();
            default:       finding("bench", $sformatf("unknown +test=%s", test_name));
        endcase
        finish_run();
    end

endmodule
