// Control outputs of jcr known after reset, with unknown data on every data input
`timescale 1ns/1ps

module reset_xcheck_tb;

    localparam real CORE_PERIOD = 0.7092;
    localparam real PCLK_PERIOD = 10.0;

    logic         clk_core = 1'b0;
    logic         rst_core_n = 1'b0;
    logic [39:0]  adc_data = 'x;
    logic         adc_valid = 1'bx;
    logic [63:0]  corr_data;
    logic         corr_valid;
    logic [127:0] trc_in_data = 'x;
    logic [127:0] trc_out_data;
    logic         pclk = 1'b0;
    logic         presetn = 1'b0;
    logic [11:0]  apb_addr = 'x;
    logic         apb_sel = 1'b0;
    logic         apb_enable = 1'b0;
    logic         apb_write = 1'bx;
    logic [31:0]  apb_wdata = 'x;
    logic [31:0]  apb_rdata;
    logic         apb_ready;
    logic         apb_slverr;
    logic         test_mode = 1'b0;
    logic         scan_en = 1'b0;
    logic [7:0]   scan_in = 'x;
    logic [7:0]   scan_out;

    jcr dut (
        .clk_core     (clk_core),
        .rst_core_n   (rst_core_n),
        .adc_data     (adc_data),
        .adc_valid    (adc_valid),
        .corr_data    (corr_data),
        .corr_valid   (corr_valid),
        .trc_in_data  (trc_in_data),
        .trc_out_data (trc_out_data),
        .pclk         (pclk),
        .presetn      (presetn),
        .apb_addr     (apb_addr),
        .apb_sel      (apb_sel),
        .apb_enable   (apb_enable),
        .apb_write    (apb_write),
        .apb_wdata    (apb_wdata),
        .apb_rdata    (apb_rdata),
        .apb_ready    (apb_ready),
        .apb_slverr   (apb_slverr),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );

    always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;

    initial begin
        #3.3;
        forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
    end

    int  errors = 0;
    int  core_checks = 0;
    int  apb_checks = 0;
    bit  core_live = 0;
    bit  apb_live = 0;

    function automatic void fail(string text);
        errors++;
        if (errors <= 20) $display("FAIL t=%0.3f ns: %s", $realtime, text);
    endfunction

    // Core side, once the synchronized reset has reached the output registers
    always @(negedge clk_core) begin
        if (core_live) begin
            core_checks++;
            if ($isunknown(corr_valid)) fail("corr_valid is unknown");
            if (corr_valid !== 1'b1 && corr_data !== '0) fail($sformatf("corr_data %h while corr_valid is not 1", corr_data));
            if ($isunknown(scan_out)) fail($sformatf("scan_out %b is unknown", scan_out));
        end
    end

    // APB side, sampled where the master samples
    always @(posedge pclk) begin
        if (apb_live) begin
            apb_checks++;
            if ($isunknown(apb_ready)) fail("apb_ready is unknown");
            if ($isunknown(apb_slverr)) fail("apb_slverr is unknown");
            if (apb_ready !== 1'b1 && apb_rdata !== '0) fail($sformatf("apb_rdata %h while apb_ready is not 1", apb_rdata));
        end
    end

    task automatic apb_read(logic [11:0] address, output logic [31:0] data);
        @(negedge pclk);
        apb_sel = 1'b1;
        apb_write = 1'b0;
        apb_addr = address;
        @(negedge pclk);
        apb_enable = 1'b1;
        for (int i = 0; i < 100; i++) begin
            @(posedge pclk);
            if (apb_ready === 1'b1) break;
        end
        data = apb_rdata;
        @(negedge pclk);
        apb_sel = 1'b0;
        apb_enable = 1'b0;
        apb_write = 1'bx;
        apb_addr = 'x;
    endtask

    initial begin
        logic [31:0] data;

        // Both resets from time zero at their minimum lengths
        fork
            begin
                repeat (5) @(posedge clk_core);
                core_live = 1;
                repeat (59) @(posedge clk_core);
                #(CORE_PERIOD * 0.3);
                rst_core_n = 1'b1;
            end
            begin
                repeat (4) @(posedge pclk);
                #(PCLK_PERIOD * 0.3);
                presetn = 1'b1;
                apb_live = 1;
            end
        join

        // Idle traffic with unknown data, then reads of a local and a core register
        repeat (200) @(posedge clk_core);
        apb_read(12'h000, data);
        if (data !== 32'h4A43_5231) fail($sformatf("ID reads %h", data));
        for (int i = 0; i < 20; i++) begin
            apb_read(12'h004, data);
            if (data === 32'h0) break;
        end
        apb_read(12'h008, data);
        if ($isunknown(data)) fail($sformatf("STATUS reads %h", data));
        apb_read(12'h010, data);
        if (data !== 32'h0) fail($sformatf("CTRL reads %h", data));
        repeat (200) @(posedge clk_core);

        if (core_checks < 300 || apb_checks < 20) fail("too few cycles were checked");
        if (errors == 0) $display("RESET XCHECK PASS");
        else $display("RESET XCHECK FAIL: %0d errors", errors);
        $finish;
    end

    initial begin
        #5000;
        $display("RESET XCHECK FAIL: timeout");
        $finish;
    end

endmodule
