module dmt_descrambler (
    input clk,
    input rst_n,
    input aligned,
    input block_valid,
    input [65:0] block,
    output word_valid,
    output [63:0] word,
    output control_error
);

    reg [57:0] history_q;
    reg word_valid_q;
    reg [63:0] word_q;
    reg control_error_q;

    // stream[j] holds line bit j - 58 of this block, so the oldest history bit sits at 0
    wire [121:0] stream = {block[65:2], history_q};
    wire [63:0] payload = stream[121:58] ^ stream[82:19] ^ stream[63:0];

    wire data_block = block[1:0] == 2'b10;
    wire idle_block = (block[1:0] == 2'b01) && (payload[7:0] == 8'h1E);

    always @(posedge clk) begin
        if (!rst_n || !aligned)
            history_q <= 58'd0;
        else if (block_valid)
            history_q <= block[65:8];
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            word_valid_q <= 1'b0;
            control_error_q <= 1'b0;
        end else begin
            word_valid_q <= aligned & block_valid & data_block;
            control_error_q <= aligned & block_valid & ~data_block & ~idle_block;
        end
    end

    always @(posedge clk) begin
        if (block_valid)
            word_q <= payload;
    end

    assign word_valid = word_valid_q;
    assign word = word_q;
    assign control_error = control_error_q;

endmodule
