module dmt_sram_bank (
    input clk,
    input enable,
    input write,
    input [7:0] row,
    input [255:0] write_data,
    output [255:0] read_data
);

    fakeram7_256x256 u_ram (
        .rd_out(read_data),
        .addr_in(row),
        .we_in(write),
        .wd_in(write_data),
        .clk(clk),
        .ce_in(enable)
    );

endmodule
