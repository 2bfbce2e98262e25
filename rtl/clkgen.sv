// Clock gates, divider and reset sequencer at the clk_core entry.
// The divided clocks are clk_core passed through clock gates that a two-bit
// counter opens on every second and every fourth edge, so all three trees
// start in the same kind of cell. After the synchronized reset falls the
// counter starts at once, while the three domain resets stay asserted until
// the second clk_quarter edge has passed and then fall together.
module clkgen (
    input  logic       clk_core,
    input  logic       rst_core_n,
    input  logic       test_mode,
    output logic       core_clk,
    output logic       half_clk,
    output logic       quarter_clk,
    output logic       core_rst,
    output logic       half_rst,
    output logic       quarter_rst,
    output logic [1:0] div_count
);

    logic reset_released;
    logic first_round_done;
    logic release_edge;

    // Root gate, always open
    // The enable is ~test_mode instead of a tie, because the timer passes no edge through a gate with a constant enable.
    clock_gate u_core_gate (
        .clk         (clk_core),
        .enable      (~test_mode),
        .test_enable (test_mode),
        .gated_clk   (core_clk)
    );

    sync_2ff u_reset_sync (
        .clk (core_clk),
        .d   (rst_core_n),
        .q   (reset_released)
    );

    // Divider counter
    always_ff @(posedge core_clk) begin
        if (!reset_released) begin
            div_count <= 2'd0;
        end else begin
            div_count <= div_count + 2'd1;
        end
    end

    // Divided clocks
    clock_gate u_half_gate (
        .clk         (clk_core),
        .enable      (div_count[0]),
        .test_enable (test_mode),
        .gated_clk   (half_clk)
    );

    clock_gate u_quarter_gate (
        .clk         (clk_core),
        .enable      (&div_count),
        .test_enable (test_mode),
        .gated_clk   (quarter_clk)
    );

    // Reset sequencer
    // The first pass of the counter lets clk_quarter tick once in reset. The
    // domain resets fall on the second clk_quarter edge, so every divided
    // register sees two edges of its own clock in reset.
    always_ff @(posedge core_clk) begin
        if (!reset_released) begin
            first_round_done <= 1'b0;
        end else if (&div_count) begin
            first_round_done <= 1'b1;
        end
    end

    assign release_edge = first_round_done && (&div_count);

    // Domain resets
    // Three registers rather than one so that each domain gets its own
    // reset tree. They must not be merged in synthesis.
    always_ff @(posedge core_clk) begin
        if (!reset_released) begin
            core_rst <= 1'b1;
            half_rst <= 1'b1;
            quarter_rst <= 1'b1;
        end else if (release_edge) begin
            core_rst <= 1'b0;
            half_rst <= 1'b0;
            quarter_rst <= 1'b0;
        end
    end

endmodule
