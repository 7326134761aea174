module dmt_top (
    input rx_clk_0,
    input rx_clk_1,
    input rx_clk_2,
    input rx_clk_3,
    input rx_clk_4,
    input rx_clk_5,
    input rx_clk_6,
    input rx_clk_7,
    input rx_clk_8,
    input rx_clk_9,
    input rx_clk_10,
    input rx_clk_11,
    input rx_clk_12,
    input rx_clk_13,
    input rx_clk_14,
    input rx_clk_15,
    input rx_rst_n_0,
    input rx_rst_n_1,
    input rx_rst_n_2,
    input rx_rst_n_3,
    input rx_rst_n_4,
    input rx_rst_n_5,
    input rx_rst_n_6,
    input rx_rst_n_7,
    input rx_rst_n_8,
    input rx_rst_n_9,
    input rx_rst_n_10,
    input rx_rst_n_11,
    input rx_rst_n_12,
    input rx_rst_n_13,
    input rx_rst_n_14,
    input rx_rst_n_15,
    input [31:0] rx_data_0,
    input [31:0] rx_data_1,
    input [31:0] rx_data_2,
    input [31:0] rx_data_3,
    input [31:0] rx_data_4,
    input [31:0] rx_data_5,
    input [31:0] rx_data_6,
    input [31:0] rx_data_7,
    input [31:0] rx_data_8,
    input [31:0] rx_data_9,
    input [31:0] rx_data_10,
    input [31:0] rx_data_11,
    input [31:0] rx_data_12,
    input [31:0] rx_data_13,
    input [31:0] rx_data_14,
    input [31:0] rx_data_15,
    input clk_core,
    input core_rst_n,
    output res_valid,
    output [127:0] res_data,
    input res_ready,
    input reg_clk,
    input reg_rst_n,
    input reg_req,
    input reg_write,
    input [15:0] reg_addr,
    input [31:0] reg_wdata,
    output reg_ack,
    output [31:0] reg_rdata,
    input scan_clk,
    input scan_mode,
    input scan_en,
    input [36:0] scan_in,
    output [36:0] scan_out
);

    // clocks and resets
    wire core_clk;
    wire register_clk;
    wire core_reset_n;
    wire register_reset_n;
    wire register_core_reset_n;

    dmt_clock_mux u_core_clock_mux (
        .clk_func(clk_core),
        .clk_scan(scan_clk),
        .scan_mode(scan_mode),
        .clk_out(core_clk)
    );

    dmt_clock_mux u_reg_clock_mux (
        .clk_func(reg_clk),
        .clk_scan(scan_clk),
        .scan_mode(scan_mode),
        .clk_out(register_clk)
    );

    dmt_reset_sync u_core_reset_sync (
        .clk(core_clk),
        .arst_n(core_rst_n),
        .scan_mode(scan_mode),
        .rst_n(core_reset_n)
    );

    dmt_reset_sync u_reg_reset_sync (
        .clk(register_clk),
        .arst_n(reg_rst_n),
        .scan_mode(scan_mode),
        .rst_n(register_reset_n)
    );

    dmt_reset_sync u_reg_core_reset_sync (
        .clk(core_clk),
        .arst_n(reg_rst_n),
        .scan_mode(scan_mode),
        .rst_n(register_core_reset_n)
    );

    // port partitions
    wire [3:0] rec_valid;
    wire [767:0] rec_data;
    wire [3:0] rec_ready;
    wire [3:0] cfg_valid;
    wire [3:0] cfg_ack;
    wire [127:0] cfg_rdata;
    wire bus_write;
    wire [11:0] bus_addr;
    wire [31:0] bus_wdata;

    dmt_port u_port0 (
        .rx_clk_0(rx_clk_0),
        .rx_clk_1(rx_clk_1),
        .rx_clk_2(rx_clk_2),
        .rx_clk_3(rx_clk_3),
        .rx_rst_n_0(rx_rst_n_0),
        .rx_rst_n_1(rx_rst_n_1),
        .rx_rst_n_2(rx_rst_n_2),
        .rx_rst_n_3(rx_rst_n_3),
        .rx_data_0(rx_data_0),
        .rx_data_1(rx_data_1),
        .rx_data_2(rx_data_2),
        .rx_data_3(rx_data_3),
        .clk_core(clk_core),
        .core_rst_n(core_rst_n),
        .rec_valid(rec_valid[0]),
        .rec_data(rec_data[191:0]),
        .rec_ready(rec_ready[0]),
        .cfg_valid(cfg_valid[0]),
        .cfg_write(bus_write),
        .cfg_addr(bus_addr),
        .cfg_wdata(bus_wdata),
        .cfg_ack(cfg_ack[0]),
        .cfg_rdata(cfg_rdata[31:0]),
        .scan_clk(scan_clk),
        .scan_mode(scan_mode),
        .scan_en(scan_en),
        .scan_in(scan_in[7:0]),
        .scan_out(scan_out[7:0])
    );

    dmt_port u_port1 (
        .rx_clk_0(rx_clk_4),
        .rx_clk_1(rx_clk_5),
        .rx_clk_2(rx_clk_6),
        .rx_clk_3(rx_clk_7),
        .rx_rst_n_0(rx_rst_n_4),
        .rx_rst_n_1(rx_rst_n_5),
        .rx_rst_n_2(rx_rst_n_6),
        .rx_rst_n_3(rx_rst_n_7),
        .rx_data_0(rx_data_4),
        .rx_data_1(rx_data_5),
        .rx_data_2(rx_data_6),
        .rx_data_3(rx_data_7),
        .clk_core(clk_core),
        .core_rst_n(core_rst_n),
        .rec_valid(rec_valid[1]),
        .rec_data(rec_data[383:192]),
        .rec_ready(rec_ready[1]),
        .cfg_valid(cfg_valid[1]),
        .cfg_write(bus_write),
        .cfg_addr(bus_addr),
        .cfg_wdata(bus_wdata),
        .cfg_ack(cfg_ack[1]),
        .cfg_rdata(cfg_rdata[63:32]),
        .scan_clk(scan_clk),
        .scan_mode(scan_mode),
        .scan_en(scan_en),
        .scan_in(scan_in[15:8]),
        .scan_out(scan_out[15:8])
    );

    dmt_port u_port2 (
        .rx_clk_0(rx_clk_8),
        .rx_clk_1(rx_clk_9),
        .rx_clk_2(rx_clk_10),
        .rx_clk_3(rx_clk_11),
        .rx_rst_n_0(rx_rst_n_8),
        .rx_rst_n_1(rx_rst_n_9),
        .rx_rst_n_2(rx_rst_n_10),
        .rx_rst_n_3(rx_rst_n_11),
        .rx_data_0(rx_data_8),
        .rx_data_1(rx_data_9),
        .rx_data_2(rx_data_10),
        .rx_data_3(rx_data_11),
        .clk_core(clk_core),
        .core_rst_n(core_rst_n),
        .rec_valid(rec_valid[2]),
        .rec_data(rec_data[575:384]),
        .rec_ready(rec_ready[2]),
        .cfg_valid(cfg_valid[2]),
        .cfg_write(bus_write),
        .cfg_addr(bus_addr),
        .cfg_wdata(bus_wdata),
        .cfg_ack(cfg_ack[2]),
        .cfg_rdata(cfg_rdata[95:64]),
        .scan_clk(scan_clk),
        .scan_mode(scan_mode),
        .scan_en(scan_en),
        .scan_in(scan_in[23:16]),
        .scan_out(scan_out[23:16])
    );

    dmt_port u_port3 (
        .rx_clk_0(rx_clk_12),
        .rx_clk_1(rx_clk_13),
        .rx_clk_2(rx_clk_14),
        .rx_clk_3(rx_clk_15),
        .rx_rst_n_0(rx_rst_n_12),
        .rx_rst_n_1(rx_rst_n_13),
        .rx_rst_n_2(rx_rst_n_14),
        .rx_rst_n_3(rx_rst_n_15),
        .rx_data_0(rx_data_12),
        .rx_data_1(rx_data_13),
        .rx_data_2(rx_data_14),
        .rx_data_3(rx_data_15),
        .clk_core(clk_core),
        .core_rst_n(core_rst_n),
        .rec_valid(rec_valid[3]),
        .rec_data(rec_data[767:576]),
        .rec_ready(rec_ready[3]),
        .cfg_valid(cfg_valid[3]),
        .cfg_write(bus_write),
        .cfg_addr(bus_addr),
        .cfg_wdata(bus_wdata),
        .cfg_ack(cfg_ack[3]),
        .cfg_rdata(cfg_rdata[127:96]),
        .scan_clk(scan_clk),
        .scan_mode(scan_mode),
        .scan_en(scan_en),
        .scan_in(scan_in[31:24]),
        .scan_out(scan_out[31:24])
    );

    // chains 32 to 36 are stitched after placement, which replaces these ties
    assign scan_out[36:32] = 5'd0;

    wire [4:0] unused_scan_in = scan_in[36:32];

    // record places and grant
    wire lookup_valid;
    wire lookup_ready;
    wire [63:0] lookup_digest;
    wire [43:0] lookup_timestamp;
    wire [5:0] lookup_tap;
    wire [5:0] lookup_segment;
    wire [7:0] lookup_stamp;
    wire [7:0] cycle_count;

    dmt_record_places u_record_places (
        .clk(core_clk),
        .rst_n(core_reset_n),
        .scan_en(scan_en),
        .rec_valid(rec_valid),
        .rec_data(rec_data),
        .rec_ready(rec_ready),
        .lookup_ready(lookup_ready),
        .lookup_valid(lookup_valid),
        .lookup_digest(lookup_digest),
        .lookup_timestamp(lookup_timestamp),
        .lookup_tap(lookup_tap),
        .lookup_segment(lookup_segment),
        .lookup_stamp(lookup_stamp),
        .cycle_count(cycle_count)
    );

    // table
    wire [31:0] epoch_cycles;
    wire [6:0] window;
    wire [4:0] chain_limit;
    wire clearing;
    wire [2:0] stash_count;
    wire [12:0] fill_count;
    wire [6:0] epoch;
    wire ev_lookup;
    wire ev_match;
    wire ev_insert;
    wire ev_repeat;
    wire ev_overflow;
    wire [1:0] ev_aged;
    wire ev_chain_loss;
    wire ev_relocation;
    wire ev_latency;
    wire [7:0] latency;

    dmt_table u_table (
        .clk(core_clk),
        .rst_n(core_reset_n),
        .lookup_valid(lookup_valid),
        .lookup_digest(lookup_digest),
        .lookup_timestamp(lookup_timestamp),
        .lookup_tap(lookup_tap),
        .lookup_segment(lookup_segment),
        .lookup_stamp(lookup_stamp),
        .cycle_count(cycle_count),
        .lookup_ready(lookup_ready),
        .epoch_cycles(epoch_cycles),
        .window(window),
        .chain_limit(chain_limit),
        .res_valid(res_valid),
        .res_data(res_data),
        .res_ready(res_ready),
        .clearing(clearing),
        .stash_count(stash_count),
        .fill_count(fill_count),
        .epoch(epoch),
        .ev_lookup(ev_lookup),
        .ev_match(ev_match),
        .ev_insert(ev_insert),
        .ev_repeat(ev_repeat),
        .ev_overflow(ev_overflow),
        .ev_aged(ev_aged),
        .ev_chain_loss(ev_chain_loss),
        .ev_relocation(ev_relocation),
        .ev_latency(ev_latency),
        .latency(latency),
        .scan_en(scan_en)
    );

    // register port
    wire top_valid;
    wire [31:0] top_rdata;

    dmt_reg_port u_reg_port (
        .reg_clk(register_clk),
        .reg_rst_n(register_reset_n),
        .reg_req(reg_req),
        .reg_write(reg_write),
        .reg_addr(reg_addr),
        .reg_wdata(reg_wdata),
        .reg_ack(reg_ack),
        .reg_rdata(reg_rdata),
        .clk(core_clk),
        .core_rst_n(core_reset_n),
        .reg_core_rst_n(register_core_reset_n),
        .top_valid(top_valid),
        .bus_write(bus_write),
        .bus_addr(bus_addr),
        .bus_wdata(bus_wdata),
        .top_rdata(top_rdata),
        .cfg_valid(cfg_valid),
        .cfg_ack(cfg_ack),
        .cfg_rdata(cfg_rdata)
    );

    dmt_top_regs u_top_regs (
        .clk(core_clk),
        .rst_n(core_reset_n),
        .bus_valid(top_valid),
        .bus_write(bus_write),
        .bus_addr(bus_addr[11:2]),
        .bus_wdata(bus_wdata),
        .bus_rdata(top_rdata),
        .clearing(clearing),
        .stash_count(stash_count),
        .fill_count(fill_count),
        .epoch(epoch),
        .ev_lookup(ev_lookup),
        .ev_match(ev_match),
        .ev_insert(ev_insert),
        .ev_repeat(ev_repeat),
        .ev_overflow(ev_overflow),
        .ev_aged(ev_aged),
        .ev_chain_loss(ev_chain_loss),
        .ev_relocation(ev_relocation),
        .ev_latency(ev_latency),
        .latency(latency),
        .epoch_cycles(epoch_cycles),
        .window(window),
        .chain_limit(chain_limit)
    );

endmodule
