// Divided clocks and domain resets of clkgen after the core reset
`timescale 1ns/1ps

module divider_phase_tb;

    localparam real PERIOD = 0.710;
    localparam int  CYCLES = 64;

    logic       clk_core = 1'b0;
    logic       rst_core_n = 1'b0;
    logic       test_mode = 1'b0;
    logic       core_clk;
    logic       half_clk;
    logic       quarter_clk;
    logic       core_rst;
    logic       half_rst;
    logic       quarter_rst;
    logic [1:0] div_count;

    clkgen dut (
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

    always #(PERIOD / 2.0) clk_core = ~clk_core;

    int      edge_count = 0;
    int      errors = 0;
    int      release_edge = -1;
    realtime core_rise_time;
    realtime core_fall_time;
    int      core_rises [$];
    int      half_rises [$];
    int      quarter_rises [$];

    // The count is updated at once, because the gated clocks reach their processes a few deltas later
    always @(posedge clk_core) begin
        edge_count = edge_count + 1;
        core_rise_time = $realtime;
    end

    always @(negedge clk_core) core_fall_time = $realtime;

    function automatic void fail(string text);
        errors++;
        $display("FAIL edge %0d (P+%0d): %s", edge_count, edge_count - release_edge, text);
    endfunction

    // Edges of the divided clocks against clk_core, once the synchronizer holds a known value
    always @(posedge core_clk) core_rises.push_back(edge_count);

    always @(posedge half_clk) begin
        if (edge_count > 3 && $realtime != core_rise_time) fail("clk_half rises away from a clk_core rising edge");
        half_rises.push_back(edge_count);
    end
    always @(posedge quarter_clk) begin
        if (edge_count > 3 && $realtime != core_rise_time) fail("clk_quarter rises away from a clk_core rising edge");
        if (edge_count > 3 && half_clk !== 1'b1) fail("clk_quarter rises without clk_half");
        quarter_rises.push_back(edge_count);
    end
    always @(negedge half_clk) begin
        if (edge_count > 3 && $realtime != core_fall_time) fail("clk_half falls away from a clk_core falling edge");
    end
    always @(negedge quarter_clk) begin
        if (edge_count > 3 && $realtime != core_fall_time) fail("clk_quarter falls away from a clk_core falling edge");
    end

    // Domain resets in the half cycle before each edge, which is what that edge samples
    logic core_rst_seen [int];
    logic half_rst_seen [int];
    logic quarter_rst_seen [int];
    always @(negedge clk_core) begin
        core_rst_seen[edge_count + 1] = core_rst;
        half_rst_seen[edge_count + 1] = half_rst;
        quarter_rst_seen[edge_count + 1] = quarter_rst;
    end

    task automatic expect_rises(string name, ref int rises [$], input int first, input int step, input int last);
        int expected;
        expected = first;
        foreach (rises[i]) begin
            if (rises[i] < release_edge) continue;
            if (rises[i] > last) break;
            if (rises[i] != expected)
                fail($sformatf("%s rises at P+%0d, expected P+%0d", name, rises[i] - release_edge, expected - release_edge));
            expected = rises[i] + step;
        end
        if (expected == first) fail($sformatf("%s never rose after the reset", name));
    endtask

    task automatic expect_reset(string name, logic seen [int], int rises [$], int edge_number, logic value);
        int found [$];
        found = rises.find_first with (item == edge_number);
        if (found.size() == 0)
            fail($sformatf("%s domain has no edge at P+%0d", name, edge_number - release_edge));
        else if (seen[edge_number] !== value)
            fail($sformatf("%s reset is %b at P+%0d, expected %b", name, seen[edge_number], edge_number - release_edge, value));
    endtask

    initial begin
        // Reset from the start, released between edges
        repeat (CYCLES) @(posedge clk_core);
        #(PERIOD * 0.3);
        rst_core_n = 1'b1;
        release_edge = edge_count + 1;
        repeat (40) @(posedge clk_core);

        expect_rises("clk_half", half_rises, release_edge + 3, 2, release_edge + 40);
        expect_rises("clk_quarter", quarter_rises, release_edge + 5, 4, release_edge + 40);
        foreach (half_rises[i])
            if (half_rises[i] > 3 && half_rises[i] < release_edge + 3)
                fail($sformatf("clk_half runs while the synchronized reset is asserted (P+%0d)", half_rises[i] - release_edge));

        for (int e = release_edge + 2; e <= release_edge + 9; e++) expect_reset("core", core_rst_seen, core_rises, e, 1'b1);
        expect_reset("core", core_rst_seen, core_rises, release_edge + 10, 1'b0);
        expect_reset("half", half_rst_seen, half_rises, release_edge + 3, 1'b1);
        expect_reset("half", half_rst_seen, half_rises, release_edge + 9, 1'b1);
        expect_reset("half", half_rst_seen, half_rises, release_edge + 11, 1'b0);
        expect_reset("quarter", quarter_rst_seen, quarter_rises, release_edge + 5, 1'b1);
        expect_reset("quarter", quarter_rst_seen, quarter_rises, release_edge + 9, 1'b1);
        expect_reset("quarter", quarter_rst_seen, quarter_rises, release_edge + 13, 1'b0);

        // Pulse width of the divided clocks
        @(posedge half_clk);
        begin
            realtime rise;
            rise = $realtime;
            @(negedge half_clk);
            if ($realtime - rise < PERIOD / 2.0 - 0.001 || $realtime - rise > PERIOD / 2.0 + 0.001)
                fail($sformatf("clk_half is high for %0.4f ns", $realtime - rise));
            @(posedge quarter_clk);
            rise = $realtime;
            @(negedge quarter_clk);
            if ($realtime - rise < PERIOD / 2.0 - 0.001 || $realtime - rise > PERIOD / 2.0 + 0.001)
                fail($sformatf("clk_quarter is high for %0.4f ns", $realtime - rise));
        end

        // Test mode holds both gates open
        test_mode = 1'b1;
        @(posedge clk_core);
        #(PERIOD / 4.0);
        half_rises.delete();
        quarter_rises.delete();
        repeat (8) @(posedge clk_core);
        #(PERIOD / 4.0);
        if (half_rises.size() != 8 || quarter_rises.size() != 8)
            fail($sformatf("in test mode clk_half rose %0d and clk_quarter %0d times in 8 cycles", half_rises.size(), quarter_rises.size()));

        if (errors == 0) $display("DIVIDER PHASE PASS");
        else $display("DIVIDER PHASE FAIL: %0d errors", errors);
        $finish;
    end

    initial begin
        #2000;
        $display("DIVIDER PHASE FAIL: timeout");
        $finish;
    end

endmodule
