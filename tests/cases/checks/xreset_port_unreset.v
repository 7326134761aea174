// rec_valid comes from a register that no reset reaches
module dmt_port (
    input rx_clk_0,
    input rx_clk_1,
    input rx_clk_2,
    input rx_clk_3,
    input rx_rst_n_0,
    input rx_rst_n_1,
    input rx_rst_n_2,
    input rx_rst_n_3,
    input [31:0] rx_data_0,
    input [31:0] rx_data_1,
    input [31:0] rx_data_2,
    input [31:0] rx_data_3,
    input clk_core,
    input core_rst_n,
    output rec_valid,
    output [191:0] rec_data,
    input rec_ready,
    input cfg_valid,
    input cfg_write,
    input [11:0] cfg_addr,
    input [31:0] cfg_wdata,
    output cfg_ack,
    output [31:0] cfg_rdata,
    input scan_clk,
    input scan_mode,
    input scan_en,
    input [7:0] scan_in,
    output [7:0] scan_out
);

    reg valid_q;
    reg [1:0] ack_q;

    always @(posedge clk_core)
        valid_q <= valid_q ^ rec_ready;

    always @(posedge clk_core)
        ack_q <= core_rst_n ? {ack_q[0], cfg_valid} : 2'b00;

    assign rec_valid = valid_q;
    assign rec_data = 192'd0;
    assign cfg_ack = ack_q[1];
    assign cfg_rdata = 32'd0;
    assign scan_out = scan_in;

endmodule
