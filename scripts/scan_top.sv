`timescale 1ns/1ps

module scan_top;

    localparam integer CHAINS = 37;

    reg scan_clk = 1'b0;
    reg clk_core = 1'b0;
    reg reg_clk = 1'b0;
    reg [15:0] rx_clk = 16'd0;
    reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
    wire [CHAINS-1:0] scan_out;
    wire res_valid;
    wire [127:0] res_data;
    wire reg_ack;
    wire [31:0] reg_rdata;

    dmt_top dut (
        .rx_clk_0(rx_clk[0]), .rx_clk_1(rx_clk[1]), .rx_clk_2(rx_clk[2]), .rx_clk_3(rx_clk[3]),
        .rx_clk_4(rx_clk[4]), .rx_clk_5(rx_clk[5]), .rx_clk_6(rx_clk[6]), .rx_clk_7(rx_clk[7]),
        .rx_clk_8(rx_clk[8]), .rx_clk_9(rx_clk[9]), .rx_clk_10(rx_clk[10]), .rx_clk_11(rx_clk[11]),
        .rx_clk_12(rx_clk[12]), .rx_clk_13(rx_clk[13]), .rx_clk_14(rx_clk[14]), .rx_clk_15(rx_clk[15]),
        .rx_rst_n_0(1'b1), .rx_rst_n_1(1'b1), .rx_rst_n_2(1'b1), .rx_rst_n_3(1'b1),
        .rx_rst_n_4(1'b1), .rx_rst_n_5(1'b1), .rx_rst_n_6(1'b1), .rx_rst_n_7(1'b1),
        .rx_rst_n_8(1'b1), .rx_rst_n_9(1'b1), .rx_rst_n_10(1'b1), .rx_rst_n_11(1'b1),
        .rx_rst_n_12(1'b1), .rx_rst_n_13(1'b1), .rx_rst_n_14(1'b1), .rx_rst_n_15(1'b1),
        .rx_data_0(32'd0), .rx_data_1(32'd0), .rx_data_2(32'd0), .rx_data_3(32'd0),
        .rx_data_4(32'd0), .rx_data_5(32'd0), .rx_data_6(32'd0), .rx_data_7(32'd0),
        .rx_data_8(32'd0), .rx_data_9(32'd0), .rx_data_10(32'd0), .rx_data_11(32'd0),
        .rx_data_12(32'd0), .rx_data_13(32'd0), .rx_data_14(32'd0), .rx_data_15(32'd0),
        .clk_core(clk_core),
        .core_rst_n(1'b1),
        .res_valid(res_valid),
        .res_data(res_data),
        .res_ready(1'b0),
        .reg_clk(reg_clk),
        .reg_rst_n(1'b1),
        .reg_req(1'b0),
        .reg_write(1'b0),
        .reg_addr(16'd0),
        .reg_wdata(32'd0),
        .reg_ack(reg_ack),
        .reg_rdata(reg_rdata),
        .scan_clk(scan_clk),
        .scan_mode(1'b1),
        .scan_en(1'b1),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    // functional clocks keep running; in shift mode the clock muxes pass scan_clk alone
    always #5.0 scan_clk = ~scan_clk;
    always #0.5 clk_core = ~clk_core;
    always #5.0 reg_clk = ~reg_clk;
    always #1.551 rx_clk = ~rx_clk;

    // each cycle: what has reached the chain ends, then the next bit into every chain
    integer shift_cycles;
    integer cycle;

    initial begin
        if (!$value$plusargs("shift_cycles=%d", shift_cycles))
            shift_cycles = 0;
        for (cycle = 0; cycle < shift_cycles; cycle = cycle + 1) begin
            @(negedge scan_clk);
            scan_in = {$urandom, $urandom};
            $display("SCAN %0d %b %b", cycle, scan_in, scan_out);
        end
        $display("SCAN DONE");
        $finish;
    end

endmodule
