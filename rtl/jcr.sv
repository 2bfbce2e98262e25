// Mbira-JCR windowed-sinc jitter corrector, one channel
module jcr #(
    parameter int TAPS = 12
) (
    input  logic         clk_core,
    input  logic         rst_core_n,

    input  logic [39:0]  adc_data,
    input  logic         adc_valid,

    output logic [63:0]  corr_data,
    output logic         corr_valid,

    input  logic [127:0] trc_in_data,
    output logic [127:0] trc_out_data,

    input  logic         pclk,
    input  logic         presetn,
    input  logic [11:0]  apb_addr,
    input  logic         apb_sel,
    input  logic         apb_enable,
    input  logic         apb_write,
    input  logic [31:0]  apb_wdata,
    output logic [31:0]  apb_rdata,
    output logic         apb_ready,
    output logic         apb_slverr,

    input  logic         test_mode,
    input  logic         scan_en,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out
);

    // Clocks and resets
    logic       core_clk;
    logic       half_clk;
    logic       quarter_clk;
    logic       core_rst;
    logic       half_rst;
    logic       quarter_rst;
    logic [1:0] div_count;

    // Register file outputs, clk_core domain
    logic                  run;
    logic                  est_enable;
    logic [3:0][10:0]      nom_delay;
    logic [15:0]           tone_freq;
    logic [15:0]           tone_phase;
    logic [15:0]           tone_amp;
    logic [4:0]            est_shift;
    logic [4:0]            mu_shift;
    logic                  cmd_valid;
    logic [2:0]            cmd_code;
    logic [7:0]            cmd_first;
    logic [7:0]            cmd_last;
    logic [3:0]            cmd_lanes;
    logic [11:0][11:0]     cmd_row;
    logic [1:0]            cmd_lane;
    logic                  cmd_active_bank;
    logic                  cmd_inject;

    // Engine status, clk_core domain
    logic                  engine_busy;
    logic                  cal_blocked;
    logic                  engine_parity_error;
    logic [1:0]            engine_error_lane;
    logic [7:0]            engine_error_row;
    logic [15:0]           swap_count;
    logic [255:0]          hold_data;

    // Sample path
    logic [3:0][11:0][9:0] window;
    logic                  window_valid;
    logic [9:0]            est_sample;
    logic                  est_sample_valid;

    // Phase generator
    logic [3:0][7:0]       lane_phase;
    logic [3:0][2:0]       lane_shift;
    logic [15:0]           phase_acc;

    // Jitter estimator, clk_half domain
    logic [15:0]           est_timing;
    logic [15:0]           est_slope;
    logic                  est_toggle;

    // Coefficient banks and engine port
    logic                  bank_sel;
    logic [7:0]            eng_addr;
    logic [155:0]          eng_wdata;
    logic                  eng_we;
    logic [3:0]            eng_ce;
    logic [1:0]            eng_target;
    logic [3:0][155:0]     eng_rdata;
    logic [3:0][11:0][11:0] coef;
    logic [3:0]            parity_error;

    // Multiplier lanes
    logic [3:0][15:0]      lane_out;
    logic [3:0]            lane_out_valid;

    clkgen u_clkgen (
        .clk_core    (clk_core),
        .rst_core_n  (rst_core_n),
        .test_mode   (test_mode),
        .core_clk    (core_clk),
        .half_clk    (half_clk),
        .quarter_clk (quarter_clk),
        .core_rst    (core_rst),
        .half_rst    (half_rst),
        .quarter_rst (quarter_rst),
        .div_count   (div_count)
    );

    sample_window #(
        .TAPS (TAPS)
    ) u_window (
        .clk              (core_clk),
        .rst              (core_rst),
        .run              (run),
        .adc_data         (adc_data),
        .adc_valid        (adc_valid),
        .lane_shift       (lane_shift),
        .window           (window),
        .window_valid     (window_valid),
        .est_sample       (est_sample),
        .est_sample_valid (est_sample_valid)
    );

    phase_gen u_phase (
        .clk        (core_clk),
        .rst        (core_rst),
        .run        (run),
        .nom_delay  (nom_delay),
        .est_timing (est_timing),
        .est_slope  (est_slope),
        .est_toggle (est_toggle),
        .lane_phase (lane_phase),
        .lane_shift (lane_shift),
        .phase_acc   (phase_acc)
    );

    jitter_est u_est (
        .clk          (half_clk),
        .rst          (half_rst),
        .scan_en      (scan_en),
        .run          (run),
        .est_enable   (est_enable),
        .tone_freq    (tone_freq),
        .tone_phase   (tone_phase),
        .est_shift    (est_shift),
        .sample       (est_sample),
        .sample_valid (est_sample_valid),
        .est_timing   (est_timing),
        .est_slope    (est_slope),
        .est_toggle   (est_toggle)
    );

    coef_bank #(
        .TAPS (TAPS)
    ) u_coef0 (
        .core_clk     (core_clk),
        .quarter_clk  (quarter_clk),
        .core_rst     (core_rst),
        .quarter_rst  (quarter_rst),
        .row_phase    (lane_phase[0]),
        .bank_sel     (bank_sel),
        .window_valid (window_valid),
        .eng_addr     (eng_addr),
        .eng_wdata    (eng_wdata),
        .eng_we       (eng_we),
        .eng_ce       (eng_ce[0]),
        .eng_target   (eng_target),
        .eng_rdata    (eng_rdata[0]),
        .coef         (coef[0]),
        .parity_error (parity_error[0])
    );

    coef_bank #(
        .TAPS (TAPS)
    ) u_coef1 (
        .core_clk     (core_clk),
        .quarter_clk  (quarter_clk),
        .core_rst     (core_rst),
        .quarter_rst  (quarter_rst),
        .row_phase    (lane_phase[1]),
        .bank_sel     (bank_sel),
        .window_valid (window_valid),
        .eng_addr     (eng_addr),
        .eng_wdata    (eng_wdata),
        .eng_we       (eng_we),
        .eng_ce       (eng_ce[1]),
        .eng_target   (eng_target),
        .eng_rdata    (eng_rdata[1]),
        .coef         (coef[1]),
        .parity_error (parity_error[1])
    );

    coef_bank #(
        .TAPS (TAPS)
    ) u_coef2 (
        .core_clk     (core_clk),
        .quarter_clk  (quarter_clk),
        .core_rst     (core_rst),
        .quarter_rst  (quarter_rst),
        .row_phase    (lane_phase[2]),
        .bank_sel     (bank_sel),
        .window_valid (window_valid),
        .eng_addr     (eng_addr),
        .eng_wdata    (eng_wdata),
        .eng_we       (eng_we),
        .eng_ce       (eng_ce[2]),
        .eng_target   (eng_target),
        .eng_rdata    (eng_rdata[2]),
        .coef         (coef[2]),
        .parity_error (parity_error[2])
    );

    coef_bank #(
        .TAPS (TAPS)
    ) u_coef3 (
        .core_clk     (core_clk),
        .quarter_clk  (quarter_clk),
        .core_rst     (core_rst),
        .quarter_rst  (quarter_rst),
        .row_phase    (lane_phase[3]),
        .bank_sel     (bank_sel),
        .window_valid (window_valid),
        .eng_addr     (eng_addr),
        .eng_wdata    (eng_wdata),
        .eng_we       (eng_we),
        .eng_ce       (eng_ce[3]),
        .eng_target   (eng_target),
        .eng_rdata    (eng_rdata[3]),
        .coef         (coef[3]),
        .parity_error (parity_error[3])
    );

    mac_lane #(
        .TAPS (TAPS)
    ) u_mac0 (
        .clk          (core_clk),
        .rst          (core_rst),
        .window       (window[0]),
        .coef         (coef[0]),
        .window_valid (window_valid),
        .out_data     (lane_out[0]),
        .out_valid    (lane_out_valid[0])
    );

    mac_lane #(
        .TAPS (TAPS)
    ) u_mac1 (
        .clk          (core_clk),
        .rst          (core_rst),
        .window       (window[1]),
        .coef         (coef[1]),
        .window_valid (window_valid),
        .out_data     (lane_out[1]),
        .out_valid    (lane_out_valid[1])
    );

    mac_lane #(
        .TAPS (TAPS)
    ) u_mac2 (
        .clk          (core_clk),
        .rst          (core_rst),
        .window       (window[2]),
        .coef         (coef[2]),
        .window_valid (window_valid),
        .out_data     (lane_out[2]),
        .out_valid    (lane_out_valid[2])
    );

    mac_lane #(
        .TAPS (TAPS)
    ) u_mac3 (
        .clk          (core_clk),
        .rst          (core_rst),
        .window       (window[3]),
        .coef         (coef[3]),
        .window_valid (window_valid),
        .out_data     (lane_out[3]),
        .out_valid    (lane_out_valid[3])
    );

    cal_engine u_cal (
        .core_clk            (core_clk),
        .quarter_clk         (quarter_clk),
        .core_rst            (core_rst),
        .quarter_rst         (quarter_rst),
        .scan_en             (scan_en),
        .div_count           (div_count),
        .run                 (run),
        .cmd_valid           (cmd_valid),
        .cmd_code            (cmd_code),
        .cmd_first           (cmd_first),
        .cmd_last            (cmd_last),
        .cmd_lanes           (cmd_lanes),
        .cmd_row             (cmd_row),
        .cmd_lane            (cmd_lane),
        .cmd_active_bank     (cmd_active_bank),
        .cmd_inject          (cmd_inject),
        .mu_shift            (mu_shift),
        .tone_amp            (tone_amp),
        .tone_freq           (tone_freq),
        .tone_phase          (tone_phase),
        .nom_delay           (nom_delay),
        .window              (window),
        .window_valid        (window_valid),
        .lane_phase          (lane_phase),
        .lane_shift          (lane_shift),
        .phase_acc            (phase_acc),
        .lane_out            (lane_out),
        .eng_rdata           (eng_rdata),
        .bank_sel            (bank_sel),
        .eng_addr            (eng_addr),
        .eng_wdata           (eng_wdata),
        .eng_we              (eng_we),
        .eng_ce              (eng_ce),
        .eng_target          (eng_target),
        .engine_busy         (engine_busy),
        .cal_blocked         (cal_blocked),
        .engine_parity_error (engine_parity_error),
        .engine_error_lane   (engine_error_lane),
        .engine_error_row    (engine_error_row),
        .swap_count          (swap_count),
        .hold_data           (hold_data)
    );

    apb_regs u_apb (
        .pclk                (pclk),
        .presetn             (presetn),
        .apb_addr            (apb_addr),
        .apb_sel             (apb_sel),
        .apb_enable          (apb_enable),
        .apb_write           (apb_write),
        .apb_wdata           (apb_wdata),
        .apb_rdata           (apb_rdata),
        .apb_ready           (apb_ready),
        .apb_slverr          (apb_slverr),
        .core_clk            (core_clk),
        .core_rst            (core_rst),
        .div_count           (div_count),
        .run                 (run),
        .est_enable          (est_enable),
        .nom_delay           (nom_delay),
        .tone_freq           (tone_freq),
        .tone_phase          (tone_phase),
        .tone_amp            (tone_amp),
        .est_shift           (est_shift),
        .mu_shift            (mu_shift),
        .cmd_valid           (cmd_valid),
        .cmd_code            (cmd_code),
        .cmd_first           (cmd_first),
        .cmd_last            (cmd_last),
        .cmd_lanes           (cmd_lanes),
        .cmd_row             (cmd_row),
        .cmd_lane            (cmd_lane),
        .cmd_active_bank     (cmd_active_bank),
        .cmd_inject          (cmd_inject),
        .engine_busy         (engine_busy),
        .cal_blocked         (cal_blocked),
        .engine_parity_error (engine_parity_error),
        .engine_error_lane   (engine_error_lane),
        .engine_error_row    (engine_error_row),
        .swap_count          (swap_count),
        .hold_data           (hold_data),
        .parity_error        (parity_error),
        .est_timing          (est_timing)
    );

    trace_pipe u_trace (
        .clk      (core_clk),
        .in_data  (trc_in_data),
        .out_data (trc_out_data)
    );

    assign corr_data = lane_out;
    assign corr_valid = lane_out_valid[0];

    // Scan chains are stitched by the layout flow, which drives these ports
    assign scan_out = '0;

endmodule
