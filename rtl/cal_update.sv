// LMS arithmetic of the calibration engine: tone error of a record, tap gradients and the rewritten row.
// A taken record passes a cosine stage, an error stage and three product steps of four taps each. Twelve
// gradient accumulators rotate by four taps per clk_quarter cycle, first to sum e * w_t over a row's
// records and then to turn each sum into its rounded and shifted step. The row word is built here for the
// update pass and for LOAD, with parity on every tap.
module cal_update (
    input  logic                  clk,
    input  logic [119:0]          record_window,
    input  logic [15:0]           record_y,
    input  logic [15:0]           record_nco,
    input  logic [15:0]           delay_phase,
    input  logic [15:0]           tone_amp,
    input  logic [4:0]            mu_shift,
    input  logic                  accept,
    input  logic                  error_due,
    input  logic [1:0]            product_phase,
    input  logic                  accumulate,
    input  logic                  delta_step,
    input  logic                  clear,
    input  logic [155:0]          row_read,
    input  logic                  load_select,
    input  logic [11:0][11:0]     load_row,
    input  logic                  inject,
    output logic [155:0]          row_write,
    output logic                  row_fault
);

    // Row layout: taps 0-9 and parity 0-7 in the wide macro, taps 10-11 and parity 8-11 in the narrow one
    function automatic int coefficient_lsb(input int tap);
        coefficient_lsb = (tap < 10) ? 12 * tap : 12 * tap + 8;
    endfunction

    function automatic int parity_bit(input int tap);
        parity_bit = (tap < 8) ? 120 + tap : 144 + tap;
    endfunction

    function automatic logic [155:0] row_word(input logic [11:0][11:0] coefficient, input logic invert_first);
        row_word = '0;
        for (int tap = 0; tap < 12; tap++) begin
            row_word[coefficient_lsb(tap) +: 12] = coefficient[tap];
            row_word[parity_bit(tap)] = ^coefficient[tap];
        end
        row_word[parity_bit(0)] = row_word[parity_bit(0)] ^ invert_first;
    endfunction

    // First quarter of floor(511 cos(2 pi i / 256) + 0.5), i = 0 .. 64
    function automatic logic [8:0] cosine_quarter(input logic [6:0] position);
        case (position)
            7'd0: cosine_quarter = 9'd511;
            7'd1: cosine_quarter = 9'd511;
            7'd2: cosine_quarter = 9'd510;
            7'd3: cosine_quarter = 9'd510;
            7'd4: cosine_quarter = 9'd509;
            7'd5: cosine_quarter = 9'd507;
            7'd6: cosine_quarter = 9'd505;
            7'd7: cosine_quarter = 9'd503;
            7'd8: cosine_quarter = 9'd501;
            7'd9: cosine_quarter = 9'd499;
            7'd10: cosine_quarter = 9'd496;
            7'd11: cosine_quarter = 9'd492;
            7'd12: cosine_quarter = 9'd489;
            7'd13: cosine_quarter = 9'd485;
            7'd14: cosine_quarter = 9'd481;
            7'd15: cosine_quarter = 9'd477;
            7'd16: cosine_quarter = 9'd472;
            7'd17: cosine_quarter = 9'd467;
            7'd18: cosine_quarter = 9'd462;
            7'd19: cosine_quarter = 9'd456;
            7'd20: cosine_quarter = 9'd451;
            7'd21: cosine_quarter = 9'd445;
            7'd22: cosine_quarter = 9'd438;
            7'd23: cosine_quarter = 9'd432;
            7'd24: cosine_quarter = 9'd425;
            7'd25: cosine_quarter = 9'd418;
            7'd26: cosine_quarter = 9'd410;
            7'd27: cosine_quarter = 9'd403;
            7'd28: cosine_quarter = 9'd395;
            7'd29: cosine_quarter = 9'd387;
            7'd30: cosine_quarter = 9'd379;
            7'd31: cosine_quarter = 9'd370;
            7'd32: cosine_quarter = 9'd361;
            7'd33: cosine_quarter = 9'd352;
            7'd34: cosine_quarter = 9'd343;
            7'd35: cosine_quarter = 9'd334;
            7'd36: cosine_quarter = 9'd324;
            7'd37: cosine_quarter = 9'd314;
            7'd38: cosine_quarter = 9'd304;
            7'd39: cosine_quarter = 9'd294;
            7'd40: cosine_quarter = 9'd284;
            7'd41: cosine_quarter = 9'd273;
            7'd42: cosine_quarter = 9'd263;
            7'd43: cosine_quarter = 9'd252;
            7'd44: cosine_quarter = 9'd241;
            7'd45: cosine_quarter = 9'd230;
            7'd46: cosine_quarter = 9'd218;
            7'd47: cosine_quarter = 9'd207;
            7'd48: cosine_quarter = 9'd196;
            7'd49: cosine_quarter = 9'd184;
            7'd50: cosine_quarter = 9'd172;
            7'd51: cosine_quarter = 9'd160;
            7'd52: cosine_quarter = 9'd148;
            7'd53: cosine_quarter = 9'd136;
            7'd54: cosine_quarter = 9'd124;
            7'd55: cosine_quarter = 9'd112;
            7'd56: cosine_quarter = 9'd100;
            7'd57: cosine_quarter = 9'd87;
            7'd58: cosine_quarter = 9'd75;
            7'd59: cosine_quarter = 9'd63;
            7'd60: cosine_quarter = 9'd50;
            7'd61: cosine_quarter = 9'd38;
            7'd62: cosine_quarter = 9'd25;
            7'd63: cosine_quarter = 9'd13;
            7'd64: cosine_quarter = 9'd0;
            default: cosine_quarter = 9'd0;
        endcase
    endfunction

    function automatic logic signed [9:0] cosine(input logic [7:0] index);
        logic [6:0] position;
        logic [9:0] magnitude;
        position = index[6] ? 7'd64 - {1'b0, index[5:0]} : {1'b0, index[5:0]};
        magnitude = {1'b0, cosine_quarter(position)};
        cosine = (index[7] ^ index[6]) ? -$signed(magnitude) : $signed(magnitude);
    endfunction

    // Step of one tap, (gradient + 2^(shift-1)) >>> shift saturated to 14 bits. We shift first and round
    // on a 16-bit value, because a step beyond 14 bits saturates the 12-bit tap in any case.
    function automatic logic signed [13:0] step_size(input logic signed [35:0] gradient,
                                                     input logic [4:0] shift);
        logic signed [36:0] scaled;
        logic signed [15:0] clamped;
        logic signed [16:0] rounded;
        scaled = $signed({gradient, 1'b0}) >>> shift;
        if (scaled > 37'sd32767) begin
            clamped = 16'sh7FFF;
        end else if (scaled < -37'sd32768) begin
            clamped = 16'sh8000;
        end else begin
            clamped = scaled[15:0];
        end
        rounded = (17'(clamped) + 17'sd1) >>> 1;
        if (rounded > 17'sd8191) begin
            step_size = 14'sd8191;
        end else if (rounded < -17'sd8192) begin
            step_size = -14'sd8192;
        end else begin
            step_size = rounded[13:0];
        end
    endfunction

    logic [15:0]        reference_phase;
    logic signed [9:0]  cosine_held;
    logic [15:0]        y_held;
    logic signed [26:0] reference_product;
    logic signed [17:0] reference;
    logic signed [17:0] error;
    logic signed [17:0] error_held;
    logic [119:0]       window_held;
    logic [39:0]        window_tail;
    logic [39:0]        taps;
    logic signed [27:0] product [4];
    logic signed [27:0] product_held [4];
    logic signed [35:0] gradient [12];
    logic signed [35:0] head_next [4];

    logic [11:0][11:0]  updated;

    // Reference cosine of the record on the capture read data
    assign reference_phase = record_nco - delay_phase;

    always_ff @(posedge clk) begin
        if (accept) begin
            cosine_held <= cosine(8'(reference_phase >> 8));
            y_held <= record_y;
            window_held <= record_window;
        end
    end

    // Tone error
    always_comb begin
        reference_product = $signed({1'b0, tone_amp}) * cosine_held;
        reference = 18'(reference_product >>> 9);
        error = $signed({{2{y_held[15]}}, y_held}) - reference;
    end

    always_ff @(posedge clk) begin
        if (error_due) begin
            error_held <= error;
        end
    end

    // Four taps per product step
    // The next record may be taken during the second step, so taps 8-11 move to window_tail first.
    always_comb begin
        case (product_phase)
            2'd1: taps = window_held[39:0];
            2'd2: taps = window_held[79:40];
            default: taps = window_tail;
        endcase
        for (int i = 0; i < 4; i++) begin
            product[i] = error_held * $signed(taps[10 * i +: 10]);
        end
    end

    always_ff @(posedge clk) begin
        if (product_phase != 2'd0) begin
            for (int i = 0; i < 4; i++) begin
                product_held[i] <= product[i];
            end
        end
        if (product_phase == 2'd2) begin
            window_tail <= window_held[119:80];
        end
    end

    // Gradient rotation
    always_comb begin
        for (int i = 0; i < 4; i++) begin
            if (accumulate) begin
                head_next[i] = gradient[i] + 36'(product_held[i]);
            end else begin
                head_next[i] = 36'(step_size(gradient[i], mu_shift));
            end
        end
    end

    always_ff @(posedge clk) begin
        if (clear) begin
            for (int i = 0; i < 12; i++) begin
                gradient[i] <= '0;
            end
        end else if (accumulate || delta_step) begin
            for (int i = 0; i < 8; i++) begin
                gradient[i] <= gradient[i + 4];
            end
            for (int i = 0; i < 4; i++) begin
                gradient[i + 8] <= head_next[i];
            end
        end
    end

    // Parity check and update of the row read back
    always_comb begin
        logic signed [11:0] stored;
        logic signed [14:0] difference;
        row_fault = 1'b0;
        for (int tap = 0; tap < 12; tap++) begin
            stored = row_read[coefficient_lsb(tap) +: 12];
            row_fault = row_fault | (^{row_read[parity_bit(tap)], stored});
            difference = 15'(stored) - 15'($signed(gradient[tap][13:0]));
            if (difference > 15'sd2047) begin
                updated[tap] = 12'h7FF;
            end else if (difference < -15'sd2048) begin
                updated[tap] = 12'h800;
            end else begin
                updated[tap] = difference[11:0];
            end
        end
    end

    assign row_write = row_word(load_select ? load_row : updated, load_select & inject);

endmodule
