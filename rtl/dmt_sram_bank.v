module dmt_sram_bank (
    input clk,
    input rst_n,
    input read,
    input [7:0] read_row,
    input write,
    input [7:0] write_row,
    input [255:0] write_data,
    output reading,
    output [255:0] read_data
);

    reg enable_q;
    reg write_q;
    reg reading_q;
    reg [7:0] row_q;

    // address and enables, registered beside the macro
    always @(posedge clk) begin
        if (!rst_n) begin
            enable_q <= 1'b0;
            write_q <= 1'b0;
            reading_q <= 1'b0;
        end else begin
            enable_q <= read || write;
            write_q <= write;
            reading_q <= read;
        end
    end

    always @(posedge clk) begin
        row_q <= read ? read_row : write_row;
    end

    assign reading = reading_q;

    fakeram7_256x256 u_ram (
        .rd_out(read_data),
        .addr_in(row_q),
        .we_in(write_q),
        .wd_in(write_data),
        .clk(clk),
        .ce_in(enable_q)
    );

endmodule
