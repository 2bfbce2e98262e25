// Scan shift through every chain of the stitched netlist
`timescale 1ns / 1ps

module scan_shift_tb;

    localparam int CHAINS = 8;
    localparam int EXTRA_CYCLES = 200;

    logic         clk_core = 1'b0;
    logic         rst_core_n = 1'b1;
    logic [39:0]  adc_data = '0;
    logic         adc_valid = 1'b0;
    wire  [63:0]  corr_data;
    wire          corr_valid;
    logic [127:0] trc_in_data = '0;
    wire  [127:0] trc_out_data;
    logic         pclk = 1'b0;
    logic         presetn = 1'b1;
    logic [11:0]  apb_addr = '0;
    logic         apb_sel = 1'b0;
    logic         apb_enable = 1'b0;
    logic         apb_write = 1'b0;
    logic [31:0]  apb_wdata = '0;
    wire  [31:0]  apb_rdata;
    wire          apb_ready;
    wire          apb_slverr;
    logic         test_mode = 1'b1;
    logic         scan_en = 1'b1;
    logic [7:0]   scan_in = '0;
    wire  [7:0]   scan_out;

    jcr dut (.*);

    // Shift clocks, both at 5 ns
    // pclk is offset from clk_core so that the two chains never share an edge.
    always #2.5 clk_core = ~clk_core;
    initial begin
        #1.3;
        forever #2.5 pclk = ~pclk;
    end

    int lengths [CHAINS];
    int checked [CHAINS];
    int errors [CHAINS];
    int cycles;

    // Pattern bit of a chain at a clock edge
    function automatic logic pattern(int chain, int edge_number);
        logic [31:0] hash;
        hash = 32'(edge_number) * 32'h9e3779b1 + 32'(chain) * 32'h85ebca77;
        hash = hash ^ (hash >> 15);
        hash = hash * 32'h2c1b3c6d;
        return hash[17];
    endfunction

    // Every SDFH has only QN, so a chain of L flops shows the bit driven before edge k at edge k + L - 1,
    // inverted when L is odd.
    task automatic shift(int chain);
        logic expected;
        for (int edge_number = 1; edge_number <= cycles; edge_number++) begin
            if (chain == CHAINS - 1) begin
                @(negedge pclk);
            end else begin
                @(negedge clk_core);
            end
            if (edge_number > lengths[chain]) begin
                expected = pattern(chain, edge_number - lengths[chain]) ^ 1'(lengths[chain] % 2);
                checked[chain]++;
                if (scan_out[chain] !== expected) begin
                    if (errors[chain] < 5) begin
                        $display("scan shift: chain %0d edge %0d, scan_out %b, expected %b", chain,
                                 edge_number - 1, scan_out[chain], expected);
                    end
                    errors[chain]++;
                end
            end
            scan_in[chain] = pattern(chain, edge_number);
        end
    endtask

    initial begin
        int longest;
        int total_errors;
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), lengths[chain]) || lengths[chain] < 1) begin
                $fatal(1, "scan shift: no +length%0d", chain);
            end
            longest = (lengths[chain] > longest) ? lengths[chain] : longest;
        end
        cycles = longest + EXTRA_CYCLES;

        fork
            shift(0);
            shift(1);
            shift(2);
            shift(3);
            shift(4);
            shift(5);
            shift(6);
            shift(7);
        join

        total_errors = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("scan shift: chain %0d, %0d flops, %0d bits checked, %0d mismatches", chain,
                     lengths[chain], checked[chain], errors[chain]);
            total_errors += errors[chain];
        end
        if (total_errors != 0) begin
            $fatal(1, "scan shift: FAIL, %0d mismatches", total_errors);
        end
        $display("scan shift: PASS");
        $finish;
    end

endmodule
