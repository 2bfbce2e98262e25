// Two-stage through-bus for the trace memory, without reset
module trace_pipe (
    input  logic         clk,
    input  logic [127:0] in_data,
    output logic [127:0] out_data
);

    logic [127:0] stage1;
    logic [127:0] stage2;

    always_ff @(posedge clk) begin
        stage1 <= in_data;
        stage2 <= stage1;
    end

    assign out_data = stage2;

endmodule
