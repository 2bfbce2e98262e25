// Jitter estimator. Every clk_half cycle it takes the lane-0 sample of one
// group, mixes it with the reference-tone NCO shifted by the current estimate,
// and accumulates the product over blocks of 16 valid samples. At the end of a
// block a first-order loop turns the sum into a new timing and slope, which
// the phase generator takes on a fixed group after est_toggle flips. The tone
// and loop settings are read from copies in the clk_half domain.
module jitter_est (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,
    input  logic        run,
    input  logic        est_enable,
    input  logic [15:0] tone_freq,
    input  logic [15:0] tone_phase,
    input  logic [4:0]  est_shift,
    input  logic [9:0]  sample,
    input  logic        sample_valid,
    output logic [15:0] est_timing,
    output logic [15:0] est_slope,
    output logic        est_toggle
);

    logic gated_clk;
    logic run_seen;
    logic active;
    logic gate_enable;
    logic processing;

    // Start and unit clock gate
    // run_seen and active stay on the free-running clock, because they must
    // see run change while the gate is shut. The gate opens for the start edge
    // (which loads the NCO), for the whole run if the estimator is enabled, and
    // for the stop edge, which returns every gated register to its start value.
    always_ff @(posedge clk) begin
        if (rst) begin
            run_seen <= 1'b0;
            active <= 1'b0;
        end else begin
            run_seen <= run;
            active <= run && (run_seen ? active : est_enable);
        end
    end

    assign gate_enable = rst || active || (run && !run_seen && est_enable);

    clock_gate u_gate (
        .clk         (clk),
        .enable      (gate_enable),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    // Configuration copies
    // The register file refuses writes to TONE_FREQ, TONE_PHASE and EST_SHIFT
    // while RUN is set, so copies taken on every clk_half edge equal the
    // registers whenever run is high, and the arithmetic below starts at
    // clk_half registers. They need no reset, because they reload on every
    // edge and the domain reset lasts several clk_half edges.
    logic [15:0] tone_freq_copy;
    logic [15:0] tone_phase_copy;
    logic [4:0]  est_shift_copy;

    always_ff @(posedge clk) begin
        tone_freq_copy <= tone_freq;
        tone_phase_copy <= tone_phase;
        est_shift_copy <= est_shift;
    end

    // The first clk_half edge with run high comes one cycle before the first
    // processed group reaches the sample register, so it only loads the start
    // state.
    assign processing = run && run_seen;

    // Block sequencing
    logic       taken;
    logic [3:0] valid_count;
    logic [1:0] settle_count;
    logic       take;
    logic       stage1_accumulate;
    logic       stage1_last;
    logic       stage2_accumulate;
    logic       stage2_last;
    logic       stage3_last;
    logic       stage4_last;

    assign take = sample_valid && (settle_count == 2'd0);

    always_ff @(posedge gated_clk) begin
        if (rst || !processing) begin
            taken <= 1'b0;
            valid_count <= '0;
            settle_count <= '0;
            stage1_accumulate <= 1'b0;
            stage1_last <= 1'b0;
            stage2_accumulate <= 1'b0;
            stage2_last <= 1'b0;
            stage3_last <= 1'b0;
            stage4_last <= 1'b0;
        end else begin
            taken <= 1'b1;
            stage1_accumulate <= take;
            stage1_last <= take && (valid_count == 4'd15);
            stage2_accumulate <= stage1_accumulate;
            stage2_last <= stage1_last;
            stage3_last <= stage2_last;
            stage4_last <= stage3_last;
            if (settle_count != 2'd0) begin
                settle_count <= settle_count - 2'd1;
            end else if (take) begin
                valid_count <= valid_count + 4'd1;
                if (valid_count == 4'd15) begin
                    settle_count <= 2'd3;
                end
            end
        end
    end

    // NCO
    // The phase register holds phi(j) while group j sits in the sample
    // register, so it advances from the second processed group on.
    logic [15:0] nco_phase;
    logic [15:0] nco_advance;
    logic [7:0]  mix_index;

    assign nco_advance = taken ? nco_phase + {tone_freq_copy[12:0], 3'b000} : nco_phase;

    always_ff @(posedge gated_clk) begin
        if (rst || !processing) begin
            nco_phase <= tone_phase_copy;
        end else begin
            nco_phase <= nco_advance;
        end
    end

    // Sine table
    // One quarter wave of floor(511 sin(2 pi i / 256) + 0.5), mirrored for the
    // second and fourth quarters. The peak at index 64 falls to the default.
    logic [6:0] quarter_index;
    logic [8:0] quarter_sine;

    assign quarter_index = mix_index[6] ? 7'd64 - 7'(mix_index[5:0]) : 7'(mix_index[5:0]);

    always_comb begin
        case (quarter_index)
            7'd0: quarter_sine = 9'd0;
            7'd1: quarter_sine = 9'd13;
            7'd2: quarter_sine = 9'd25;
            7'd3: quarter_sine = 9'd38;
            7'd4: quarter_sine = 9'd50;
            7'd5: quarter_sine = 9'd63;
            7'd6: quarter_sine = 9'd75;
            7'd7: quarter_sine = 9'd87;
            7'd8: quarter_sine = 9'd100;
            7'd9: quarter_sine = 9'd112;
            7'd10: quarter_sine = 9'd124;
            7'd11: quarter_sine = 9'd136;
            7'd12: quarter_sine = 9'd148;
            7'd13: quarter_sine = 9'd160;
            7'd14: quarter_sine = 9'd172;
            7'd15: quarter_sine = 9'd184;
            7'd16: quarter_sine = 9'd196;
            7'd17: quarter_sine = 9'd207;
            7'd18: quarter_sine = 9'd218;
            7'd19: quarter_sine = 9'd230;
            7'd20: quarter_sine = 9'd241;
            7'd21: quarter_sine = 9'd252;
            7'd22: quarter_sine = 9'd263;
            7'd23: quarter_sine = 9'd273;
            7'd24: quarter_sine = 9'd284;
            7'd25: quarter_sine = 9'd294;
            7'd26: quarter_sine = 9'd304;
            7'd27: quarter_sine = 9'd314;
            7'd28: quarter_sine = 9'd324;
            7'd29: quarter_sine = 9'd334;
            7'd30: quarter_sine = 9'd343;
            7'd31: quarter_sine = 9'd352;
            7'd32: quarter_sine = 9'd361;
            7'd33: quarter_sine = 9'd370;
            7'd34: quarter_sine = 9'd379;
            7'd35: quarter_sine = 9'd387;
            7'd36: quarter_sine = 9'd395;
            7'd37: quarter_sine = 9'd403;
            7'd38: quarter_sine = 9'd410;
            7'd39: quarter_sine = 9'd418;
            7'd40: quarter_sine = 9'd425;
            7'd41: quarter_sine = 9'd432;
            7'd42: quarter_sine = 9'd438;
            7'd43: quarter_sine = 9'd445;
            7'd44: quarter_sine = 9'd451;
            7'd45: quarter_sine = 9'd456;
            7'd46: quarter_sine = 9'd462;
            7'd47: quarter_sine = 9'd467;
            7'd48: quarter_sine = 9'd472;
            7'd49: quarter_sine = 9'd477;
            7'd50: quarter_sine = 9'd481;
            7'd51: quarter_sine = 9'd485;
            7'd52: quarter_sine = 9'd489;
            7'd53: quarter_sine = 9'd492;
            7'd54: quarter_sine = 9'd496;
            7'd55: quarter_sine = 9'd499;
            7'd56: quarter_sine = 9'd501;
            7'd57: quarter_sine = 9'd503;
            7'd58: quarter_sine = 9'd505;
            7'd59: quarter_sine = 9'd507;
            7'd60: quarter_sine = 9'd509;
            7'd61: quarter_sine = 9'd510;
            7'd62: quarter_sine = 9'd510;
            7'd63: quarter_sine = 9'd511;
            default: quarter_sine = 9'd511;
        endcase
    end

    // Mixer
    // The sign of the sine goes onto the sample, which is ready long before
    // the table, so the table's magnitude feeds the multiplier directly.
    logic signed [9:0]  stage1_sample;
    logic signed [10:0] signed_sample;
    logic signed [18:0] product;

    always_ff @(posedge gated_clk) begin
        stage1_sample <= sample;
    end

    assign signed_sample = mix_index[7] ? -11'(stage1_sample) : 11'(stage1_sample);

    always_ff @(posedge gated_clk) begin
        product <= signed_sample * $signed({1'b0, quarter_sine});
    end

    // Block sum
    logic signed [22:0] block_sum;

    always_ff @(posedge gated_clk) begin
        if (rst || !processing || stage3_last) begin
            block_sum <= '0;
        end else if (stage2_accumulate) begin
            block_sum <= block_sum + 23'(product);
        end
    end

    // Loop update
    logic signed [22:0] correction;
    logic signed [23:0] timing_sum;
    logic signed [15:0] timing_next;
    logic signed [15:0] timing;
    logic signed [15:0] previous_timing;
    logic signed [16:0] step;
    logic signed [15:0] step_limited;
    logic signed [15:0] slope;
    logic               toggle;

    assign correction = block_sum >>> est_shift_copy;
    assign timing_sum = 24'(timing) - 24'(correction);
    assign timing_next = (timing_sum[23:15] == '0 || timing_sum[23:15] == '1) ? timing_sum[15:0]
                       : (timing_sum[23] ? 16'sh8000 : 16'sh7fff);

    always_ff @(posedge gated_clk) begin
        if (rst || !processing) begin
            timing <= '0;
        end else if (stage3_last) begin
            timing <= timing_next;
        end
    end

    always_ff @(posedge gated_clk) begin
        if (stage3_last) begin
            previous_timing <= timing;
        end
    end

    // Slope a cycle later
    // The slope comes one edge after the timing, from the registered pair,
    // because shift, subtract and two saturations do not fit one clk_half cycle.
    // The step is divided by 32 rounded toward zero: a negative step gets 31
    // added before the arithmetic shift, so that a step of -1 to -31 gives a
    // slope of 0, as one of +1 to +31 does.
    assign step = 17'(timing) - 17'(previous_timing);
    assign step_limited = (step[16] == step[15]) ? step[15:0] : (step[16] ? 16'sh8000 : 16'sh7fff);

    always_ff @(posedge gated_clk) begin
        if (rst || !processing) begin
            slope <= '0;
        end else if (stage4_last) begin
            slope <= (step_limited + (step_limited[15] ? 16'sd31 : 16'sd0)) >>> 5;
        end
    end

    // The toggle keeps its value over a stop, because the phase generator
    // treats any change as a new estimate.
    always_ff @(posedge gated_clk) begin
        if (rst) begin
            toggle <= 1'b0;
        end else if (processing && stage4_last) begin
            toggle <= !toggle;
        end
    end

    // Estimate into the mixer
    // The index register holds the upper byte of nco_phase plus the offset
    // (E * f) >>> 8, formed from the values that the phase and the offset
    // take on the same edge, so the mixer starts at a register. The offset
    // follows a new timing one edge later, which still lands before the first
    // group of the next block reaches the mixer.
    logic signed [23:0] scaled_timing;

    assign scaled_timing = 24'(timing) * $signed({8'd0, tone_freq_copy});

    always_ff @(posedge gated_clk) begin
        if (rst || !processing) begin
            mix_index <= tone_phase_copy[15:8];
        end else begin
            mix_index <= 8'((scaled_timing + {nco_advance, 8'd0}) >> 16);
        end
    end

    assign est_timing = timing;
    assign est_slope = slope;
    assign est_toggle = toggle;

endmodule
