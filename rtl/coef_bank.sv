// Coefficient banks of one lane. The active bank is read every cycle at the
// lane's phase, and its row goes straight into the coefficient register at
// the macro pins, where the parity of every tap is checked. The calibration
// engine owns the shadow bank through clk_quarter registers kept in the lane,
// and may also write the active bank while the corrector is stopped.
module coef_bank #(
    parameter int TAPS = 12
) (
    input  logic               core_clk,
    input  logic               quarter_clk,
    input  logic               core_rst,
    input  logic               quarter_rst,
    input  logic [7:0]         row_phase,
    input  logic               bank_sel,
    input  logic               window_valid,
    input  logic [7:0]         eng_addr,
    input  logic [155:0]       eng_wdata,
    input  logic               eng_we,
    input  logic               eng_ce,
    input  logic [1:0]         eng_target,
    output logic [155:0]       eng_rdata,
    output logic [11:0][11:0]  coef,
    output logic               parity_error
);

    // Row layout: c_t at bits 12t for taps 0 to 9 and 128 + 12(t-10) for
    // taps 10 and 11, q_t at bit 120 + t for taps 0 to 7 and 152 + (t-8) above
    function automatic int coef_lsb(input int tap);
        return (tap < 10) ? 12 * tap : 128 + 12 * (tap - 10);
    endfunction

    function automatic int parity_bit(input int tap);
        return (tap < 8) ? 120 + tap : 152 + (tap - 8);
    endfunction

    logic [7:0]   row_address;
    logic         read_bank;
    logic [7:0]   lane_addr;
    logic [155:0] lane_wdata;
    logic         lane_we;
    logic         lane_ce;
    logic [1:0]   lane_target;

    logic [1:0]       bank_active;
    logic [1:0]       engine_owns;
    logic [1:0]       bank_ce;
    logic [1:0]       bank_we;
    logic [1:0][7:0]  bank_addr;
    logic [127:0]     a_wide_rdata;
    logic [127:0]     b_wide_rdata;
    logic [155:0]     a_row;
    logic [155:0]     b_row;
    logic [155:0]     active_row;
    logic             readback_b;

    // Bits 31:28 of the narrow macros are written as zero and never read back
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0]      a_narrow_rdata;
    logic [31:0]      b_narrow_rdata;
    /* verilator lint_on UNUSEDSIGNAL */

    logic [TAPS-1:0][11:0] tap_coef;
    logic [TAPS-1:0]       tap_parity;
    logic [TAPS-1:0]       tap_odd;

    // Row address register
    always_ff @(posedge core_clk) begin
        row_address <= row_phase;
    end

    // Read-data select, one cycle behind the address select
    always_ff @(posedge core_clk) begin
        if (core_rst) begin
            read_bank <= 1'b0;
        end else begin
            read_bank <= bank_sel;
        end
    end

    // Engine port registers
    always_ff @(posedge quarter_clk) begin
        if (quarter_rst) begin
            lane_ce <= 1'b0;
            lane_we <= 1'b0;
            lane_target <= '0;
        end else begin
            lane_ce <= eng_ce;
            lane_we <= eng_we;
            lane_target <= eng_target;
        end
    end

    always_ff @(posedge quarter_clk) begin
        lane_addr <= eng_addr;
        lane_wdata <= eng_wdata;
    end

    // Bank port control
    // clk_quarter is stopped while the core reset is asserted, so the lane's
    // engine registers may hold anything then. Every engine access is gated
    // with the core reset to keep the macros from being written in reset.
    always_comb begin
        for (int bank = 0; bank < 2; bank++) begin
            bank_active[bank] = (bank_sel == bank[0]);
            engine_owns[bank] = lane_ce & ~core_rst & (bank_active[bank] ? lane_target[1] : lane_target[0]);
            bank_ce[bank] = engine_owns[bank] | bank_active[bank];
            bank_we[bank] = engine_owns[bank] & lane_we;
            bank_addr[bank] = (bank_active[bank] & ~engine_owns[bank]) ? row_address : lane_addr;
        end
    end

    // Bank A
    sram_256x128 u_bank_a_wide (
        .clk   (core_clk),
        .ce    (bank_ce[0]),
        .we    (bank_we[0]),
        .addr  (bank_addr[0]),
        .wdata (lane_wdata[127:0]),
        .rdata (a_wide_rdata)
    );

    sram_256x32 u_bank_a_narrow (
        .clk   (core_clk),
        .ce    (bank_ce[0]),
        .we    (bank_we[0]),
        .addr  (bank_addr[0]),
        .wdata ({4'b0000, lane_wdata[155:128]}),
        .rdata (a_narrow_rdata)
    );

    // Bank B
    sram_256x128 u_bank_b_wide (
        .clk   (core_clk),
        .ce    (bank_ce[1]),
        .we    (bank_we[1]),
        .addr  (bank_addr[1]),
        .wdata (lane_wdata[127:0]),
        .rdata (b_wide_rdata)
    );

    sram_256x32 u_bank_b_narrow (
        .clk   (core_clk),
        .ce    (bank_ce[1]),
        .we    (bank_we[1]),
        .addr  (bank_addr[1]),
        .wdata ({4'b0000, lane_wdata[155:128]}),
        .rdata (b_narrow_rdata)
    );

    assign a_row = {a_narrow_rdata[27:0], a_wide_rdata};
    assign b_row = {b_narrow_rdata[27:0], b_wide_rdata};

    // Coefficient register
    assign active_row = read_bank ? b_row : a_row;

    always_ff @(posedge core_clk) begin
        for (int t = 0; t < TAPS; t++) begin
            tap_coef[t] <= active_row[coef_lsb(t) +: 12];
            tap_parity[t] <= active_row[parity_bit(t)];
        end
    end

    always_comb begin
        coef = '0;
        for (int t = 0; t < TAPS; t++) begin
            coef[t] = tap_coef[t];
        end
    end

    // Parity check
    always_comb begin
        for (int t = 0; t < TAPS; t++) begin
            tap_odd[t] = ^{tap_parity[t], tap_coef[t]};
        end
    end

    always_ff @(posedge core_clk) begin
        if (core_rst) begin
            parity_error <= 1'b0;
        end else begin
            parity_error <= window_valid & (|tap_odd);
        end
    end

    // Read-back
    // Target 2'b10 reads the active bank, every other code the shadow bank.
    assign readback_b = (lane_target == 2'b10) ? bank_sel : ~bank_sel;

    always_ff @(posedge quarter_clk) begin
        eng_rdata <= readback_b ? b_row : a_row;
    end

endmodule
