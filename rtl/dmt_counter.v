module dmt_counter #(
    parameter STEP_BITS = 1
) (
    input clk,
    input rst_n,
    input clear,
    input [STEP_BITS-1:0] step,
    output [31:0] value
);

    reg [31:0] value_q;

    wire [32:0] sum = {1'b0, value_q} + {{(33-STEP_BITS){1'b0}}, step};

    // a step in the clearing cycle counts after the clear
    always @(posedge clk) begin
        if (!rst_n)
            value_q <= 32'd0;
        else if (clear)
            value_q <= {{(32-STEP_BITS){1'b0}}, step};
        else if (sum[32])
            value_q <= 32'hFFFFFFFF;
        else
            value_q <= sum[31:0];
    end

    assign value = value_q;

endmodule
