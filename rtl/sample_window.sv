// Sample window. The input register and six delay-line stages hold groups
// g+2 down to g-4 when group g reaches edge 4, and each lane picks its TAPS
// samples from them at its integer shift into the lane window register. The
// shift arrives with the group on edge 1 and is delayed two cycles to match.
// A window is valid only when all seven groups it may reach were valid.
module sample_window #(
    parameter int TAPS = 12
) (
    input  logic                  clk,
    input  logic                  rst,
    input  logic                  run,
    input  logic [39:0]           adc_data,
    input  logic                  adc_valid,
    input  logic [3:0][2:0]       lane_shift,
    output logic [3:0][11:0][9:0] window,
    output logic                  window_valid,
    output logic [9:0]            est_sample,
    output logic                  est_sample_valid
);

    // Sample i of the history is x[4(g-4) + i] when group g is selected, so
    // indices 24 to 27 are the input register and 0 to 3 the last stage. Only
    // the samples that some window can reach are kept (from lane 0, shift 7).
    localparam int OLDEST = 9 - TAPS / 2;
    localparam int CENTRE = 16 - TAPS / 2;

    logic [9:0]                history [OLDEST:27];
    logic [6:0]                group_valid;
    logic [1:0][3:0][2:0]      shift_delay;
    logic [3:0][TAPS-1:0][9:0] window_reg;

    // Input register and delay line
    always_ff @(posedge clk) begin
        for (int i = OLDEST; i < 24; i++) begin
            history[i] <= history[i + 4];
        end
        for (int k = 0; k < 4; k++) begin
            history[24 + k] <= adc_data[10 * k +: 10];
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            group_valid <= '0;
        end else begin
            group_valid <= {adc_valid & run, group_valid[6:1]};
        end
    end

    // Shift alignment
    always_ff @(posedge clk) begin
        shift_delay <= {shift_delay[0], lane_shift};
    end

    // Tap select
    always_ff @(posedge clk) begin
        for (int k = 0; k < 4; k++) begin
            for (int t = 0; t < TAPS; t++) begin
                window_reg[k][t] <= history[CENTRE + k + t - int'(shift_delay[1][k])];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            window_valid <= 1'b0;
        end else begin
            window_valid <= &group_valid;
        end
    end

    always_comb begin
        window = '0;
        for (int k = 0; k < 4; k++) begin
            for (int t = 0; t < TAPS; t++) begin
                window[k][t] = window_reg[k][t];
            end
        end
    end

    // Estimator sample, lane 0 of the first delay stage
    assign est_sample = history[20];
    assign est_sample_valid = group_valid[5];

endmodule
