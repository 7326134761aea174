`timescale 1ns/1ps

module scan_port;

    localparam integer CHAINS = 8;

    reg scan_clk = 1'b0;
    reg clk_core = 1'b0;
    reg [3:0] rx_clk = 4'd0;
    reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
    wire [CHAINS-1:0] scan_out;
    wire rec_valid;
    wire [191:0] rec_data;
    wire cfg_ack;
    wire [31:0] cfg_rdata;

    dmt_port dut (
        .rx_clk_0(rx_clk[0]), .rx_clk_1(rx_clk[1]), .rx_clk_2(rx_clk[2]), .rx_clk_3(rx_clk[3]),
        .rx_rst_n_0(1'b1), .rx_rst_n_1(1'b1), .rx_rst_n_2(1'b1), .rx_rst_n_3(1'b1),
        .rx_data_0(32'd0), .rx_data_1(32'd0), .rx_data_2(32'd0), .rx_data_3(32'd0),
        .clk_core(clk_core),
        .core_rst_n(1'b1),
        .rec_valid(rec_valid),
        .rec_data(rec_data),
        .rec_ready(1'b0),
        .cfg_valid(1'b0),
        .cfg_write(1'b0),
        .cfg_addr(12'd0),
        .cfg_wdata(32'd0),
        .cfg_ack(cfg_ack),
        .cfg_rdata(cfg_rdata),
        .scan_clk(scan_clk),
        .scan_mode(1'b1),
        .scan_en(1'b1),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    // functional clocks keep running; in shift mode the clock muxes pass scan_clk alone
    always #5.0 scan_clk = ~scan_clk;
    always #0.5 clk_core = ~clk_core;
    always #1.551 rx_clk = ~rx_clk;

    // each cycle: what has reached the chain ends, then the next bit into every chain
    integer shift_cycles;
    integer cycle;

    initial begin
        if (!$value$plusargs("shift_cycles=%d", shift_cycles))
            shift_cycles = 0;
        for (cycle = 0; cycle < shift_cycles; cycle = cycle + 1) begin
            @(negedge scan_clk);
            scan_in = $urandom;
            $display("SCAN %0d %b %b", cycle, scan_in, scan_out);
        end
        $display("SCAN DONE");
        $finish;
    end

endmodule
