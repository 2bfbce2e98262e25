// Multiplier lane. Each tap multiplies its 12-bit coefficient by its 10-bit
// sample with radix-4 Booth rows on the sample, reduced to carry-save form in
// the first cycle and added out in the second. Two adder-tree cycles sum the
// taps, and the sum is rounded, shifted by 6 and saturated to 16 bits before
// the output register, which holds 0 whenever the group is not valid.
module mac_lane #(
    parameter int TAPS = 12
) (
    input  logic              clk,
    input  logic              rst,
    input  logic [11:0][9:0]  window,
    input  logic [11:0][11:0] coef,
    input  logic              window_valid,
    output logic [15:0]       out_data,
    output logic              out_valid
);

    localparam int GROUPS = (TAPS + 3) / 4;
    localparam int GROUP_BITS = 24;
    localparam int SUM_BITS = $clog2(TAPS * (1 << 20) + 1) + 1;

    // The reduced sum always has bit 21 set and the carry always has bits 0,
    // 1 and 3 clear, so only the other 40 bits are registered.
    typedef struct packed {
        logic [20:0] sum;
        logic [18:0] carry;
    } carry_save_t;

    // Full adders across a row
    function automatic logic [43:0] compress(input logic [21:0] a, input logic [21:0] b, input logic [21:0] c);
        logic [20:0] majority;
        majority = (a[20:0] & b[20:0]) | (a[20:0] & c[20:0]) | (b[20:0] & c[20:0]);
        return {a ^ b ^ c, majority, 1'b0};
    endfunction

    // Booth rows of one product, with the sign extension folded into ones
    function automatic carry_save_t booth_product(input logic [9:0] sample, input logic [11:0] weight);
        logic [10:0]      bits;
        logic [13:0]      single;
        logic [13:0]      double;
        logic [13:0]      row;
        logic [4:0]       negate;
        logic [4:0][21:0] rows;
        logic [21:0]      negate_low;
        logic [21:0]      negate_high;
        logic [43:0]      first;
        logic [43:0]      second;
        logic [43:0]      third;
        /* verilator lint_off UNUSEDSIGNAL */
        logic [43:0]      last;
        /* verilator lint_on UNUSEDSIGNAL */
        carry_save_t      reduced;

        bits = {sample, 1'b0};
        single = {{2{weight[11]}}, weight};
        double = {weight[11], weight, 1'b0};
        for (int j = 0; j < 5; j++) begin
            case (bits[2 * j +: 3])
                3'b001, 3'b010: row = single;
                3'b011:         row = double;
                3'b100:         row = ~double;
                3'b101, 3'b110: row = ~single;
                default:        row = '0;
            endcase
            negate[j] = bits[2 * j + 2] & ~(bits[2 * j + 1] & bits[2 * j]);
            if (j == 0) begin
                rows[j] = {6'b000000, ~row[13], row[13], row[13], row[12:0]};
            end else begin
                rows[j] = 22'({1'b1, ~row[13], row[12:0]}) << (2 * j);
            end
        end

        // The negate bits of rows 0 to 3 sit in the empty low end of row 4
        negate_low = {15'b0, negate[3], 1'b0, negate[2], 1'b0, negate[1], 1'b0, negate[0]};
        negate_high = 22'(negate[4]) << 8;

        first = compress(rows[0], rows[1], rows[2]);
        second = compress(rows[3], rows[4] | negate_low, negate_high);
        third = compress(first[43:22], first[21:0], second[43:22]);
        last = compress(third[43:22], third[21:0], second[21:0]);
        reduced.sum = last[42:22];
        reduced.carry = {last[21:4], last[2]};
        return reduced;
    endfunction

    carry_save_t [TAPS-1:0]            carry_save;
    logic [TAPS-1:0][21:0]             product;
    logic [GROUPS-1:0][GROUP_BITS-1:0] group_next;
    logic [GROUPS-1:0][GROUP_BITS-1:0] group_sum;
    logic [SUM_BITS-1:0]               total_next;
    logic [SUM_BITS-1:5]               total;
    logic [SUM_BITS-1:5]               rounded;
    logic [15:0]                       saturated;
    logic [4:0]                        stage_valid;

    // Partial products to carry-save (edge 5)
    always_ff @(posedge clk) begin
        for (int t = 0; t < TAPS; t++) begin
            carry_save[t] <= booth_product(window[t], coef[t]);
        end
    end

    // Product final add (edge 6)
    always_ff @(posedge clk) begin
        for (int t = 0; t < TAPS; t++) begin
            product[t] <= {1'b1, carry_save[t].sum}
                        + {carry_save[t].carry[18:1], 1'b0, carry_save[t].carry[0], 2'b00};
        end
    end

    // Adder tree, four taps a group (edge 7)
    always_comb begin
        group_next = '0;
        for (int t = 0; t < TAPS; t++) begin
            group_next[t / 4] = group_next[t / 4] + GROUP_BITS'($signed(product[t]));
        end
    end

    always_ff @(posedge clk) begin
        group_sum <= group_next;
    end

    // Adder tree, all groups (edge 8)
    always_comb begin
        total_next = '0;
        for (int g = 0; g < GROUPS; g++) begin
            total_next = total_next + SUM_BITS'($signed(group_sum[g]));
        end
    end

    // Adding 32 before the shift never carries out of bits 4:0, so those bits
    // of the sum are not kept.
    always_ff @(posedge clk) begin
        total <= total_next[SUM_BITS-1:5];
    end

    // Round and saturate (edge 9)
    assign rounded = total + 1'b1;

    always_ff @(posedge clk) begin
        if (rounded[SUM_BITS-1:21] == '0 || rounded[SUM_BITS-1:21] == '1) begin
            saturated <= rounded[21:6];
        end else if (rounded[SUM_BITS-1]) begin
            saturated <= 16'h8000;
        end else begin
            saturated <= 16'h7fff;
        end
    end

    // Valid pipeline and output register (edge 10)
    always_ff @(posedge clk) begin
        if (rst) begin
            stage_valid <= '0;
            out_valid <= 1'b0;
            out_data <= '0;
        end else begin
            stage_valid <= {stage_valid[3:0], window_valid};
            out_valid <= stage_valid[4];
            out_data <= stage_valid[4] ? saturated : 16'h0000;
        end
    end

endmodule
