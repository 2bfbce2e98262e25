// Simulation model of the fakeram7_256x32 macro: overwrite on write, unknown read data while disabled
module fakeram7_256x32 (
    output reg [31:0] rd_out,
    input      [7:0]  addr_in,
    input             we_in,
    input      [31:0] wd_in,
    input             clk,
    input             ce_in
);

    reg [31:0] mem [0:255];
    integer row;

    // An unknown address or write enable spoils the whole array, as the macro may write anywhere
    always @(posedge clk) begin
        if (ce_in === 1'b1) begin
            if ((^addr_in === 1'bx) || (^we_in === 1'bx)) begin
                for (row = 0; row < 256; row = row + 1) begin
                    mem[row] <= {32{1'bx}};
                end
                rd_out <= {32{1'bx}};
            end else begin
                if (we_in) begin
                    mem[addr_in] <= wd_in;
                end
                rd_out <= mem[addr_in];
            end
        end else if (ce_in === 1'b0) begin
            rd_out <= {32{1'bx}};
        end else begin
            for (row = 0; row < 256; row = row + 1) begin
                mem[row] <= {32{1'bx}};
            end
            rd_out <= {32{1'bx}};
        end
    end

endmodule
