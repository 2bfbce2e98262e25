// Phase generator. A 16-bit 8.8 accumulator adds the estimator's slope on
// every cycle and is reloaded with the new timing when an estimate arrives.
// We run the loop one cycle ahead of the group it serves, so that each lane's
// saturated position (accumulator plus nominal delay) can be registered on the
// group's first edge together with the accumulator itself.
module phase_gen (
    input  logic             clk,
    input  logic             rst,
    input  logic             run,
    input  logic [3:0][10:0] nom_delay,
    input  logic [15:0]      est_timing,
    input  logic [15:0]      est_slope,
    input  logic             est_toggle,
    output logic [3:0][7:0]  lane_phase,
    output logic [3:0][2:0]  lane_shift,
    output logic [15:0]      phase_acc
);

    logic               toggle_seen;
    logic               update_due;
    logic signed [15:0] acc_ahead;
    logic signed [15:0] slope;
    logic signed [16:0] acc_sum;
    logic signed [15:0] acc_step;
    logic signed [15:0] acc_now;

    // Estimate arrival
    // The estimator flips est_toggle on a clk_half edge two clk_core edges
    // before the group that must take the update. The look-ahead accumulator
    // therefore reloads on the very next clk_core edge, straight from the
    // toggle and the estimator's registers.
    always_ff @(posedge clk) begin
        if (rst) begin
            toggle_seen <= 1'b0;
        end else begin
            toggle_seen <= est_toggle;
        end
    end

    assign update_due = est_toggle ^ toggle_seen;

    // Accumulator loop
    always_comb begin
        acc_sum = 17'(acc_ahead) + 17'(slope);
        if (acc_sum[16] != acc_sum[15]) begin
            acc_step = acc_sum[16] ? 16'sh8000 : 16'sh7fff;
        end else begin
            acc_step = acc_sum[15:0];
        end
    end

    always_ff @(posedge clk) begin
        if (rst || !run) begin
            acc_ahead <= '0;
            slope <= '0;
        end else if (update_due) begin
            acc_ahead <= est_timing;
            slope <= est_slope;
        end else begin
            acc_ahead <= acc_step;
        end
    end

    // Lane positions
    // The look-ahead value was formed before run was sampled for this group,
    // so a group that enters while stopped is forced to 0 here.
    assign acc_now = run ? acc_ahead : '0;

    always_ff @(posedge clk) begin
        if (rst) begin
            phase_acc <= '0;
        end else begin
            phase_acc <= acc_now;
        end
    end

    for (genvar k = 0; k < 4; k++) begin : g_lane
        logic signed [16:0] position;

        assign position = 17'(acc_now) + 17'(nom_delay[k]);

        always_ff @(posedge clk) begin
            if (rst || position[16]) begin
                lane_shift[k] <= '0;
                lane_phase[k] <= '0;
            end else if (position[15:11] != '0) begin
                lane_shift[k] <= '1;
                lane_phase[k] <= '1;
            end else begin
                lane_shift[k] <= position[10:8];
                lane_phase[k] <= position[7:0];
            end
        end
    end

endmodule
