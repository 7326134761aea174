module dmt_port #(
    parameter EB_DEPTH = 12
) (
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
    // chains are stitched in the layout flow
    /* verilator lint_off UNUSEDSIGNAL */
    input [7:0] scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output [7:0] scan_out
);

    wire [3:0] rx_clk_pin = {rx_clk_3, rx_clk_2, rx_clk_1, rx_clk_0};
    wire [3:0] rx_rst_n_pin = {rx_rst_n_3, rx_rst_n_2, rx_rst_n_1, rx_rst_n_0};
    wire [127:0] rx_data = {rx_data_3, rx_data_2, rx_data_1, rx_data_0};

    // core clock and reset
    wire core_clk;
    wire core_rst_sync_n;

    dmt_clock_mux u_core_clock_mux (
        .clk_func(clk_core),
        .clk_scan(scan_clk),
        .scan_mode(scan_mode),
        .clk_out(core_clk)
    );

    dmt_reset_sync u_core_reset_sync (
        .clk(core_clk),
        .arst_n(core_rst_n),
        .scan_mode(scan_mode),
        .rst_n(core_rst_sync_n)
    );

    // lanes
    wire [3:0] lane_core_rst_n;
    wire [3:0] head_valid;
    wire [263:0] head_block;
    wire [3:0] head_marker;
    wire [7:0] head_lane;
    wire [3:0] block_lock;
    wire [3:0] lane_up;
    wire [3:0] lane_error;
    wire [3:0] pop;
    wire [15:0] am_spacing;

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : gen_lane
            wire rx_clk;
            wire rx_rst_n;
            wire write_valid;
            wire [65:0] write_block;
            wire write_lock;
            wire lock_loss;
            wire lane_open;
            wire moved;

            dmt_clock_mux u_rx_clock_mux (
                .clk_func(rx_clk_pin[lane]),
                .clk_scan(scan_clk),
                .scan_mode(scan_mode),
                .clk_out(rx_clk)
            );

            // the lane reset also clears the core side, because a stopped lane clock
            // cannot clear the write side. the write side is released one core cycle
            // after the core side
            reg core_side_ready_q;

            dmt_reset_sync u_core_reset_sync (
                .clk(core_clk),
                .arst_n(core_rst_n & rx_rst_n_pin[lane]),
                .scan_mode(scan_mode),
                .rst_n(lane_core_rst_n[lane])
            );

            always @(posedge core_clk) begin
                if (!lane_core_rst_n[lane])
                    core_side_ready_q <= 1'b0;
                else
                    core_side_ready_q <= 1'b1;
            end

            dmt_reset_sync u_rx_reset_sync (
                .clk(rx_clk),
                .arst_n(core_rst_n & rx_rst_n_pin[lane] & core_side_ready_q),
                .scan_mode(scan_mode),
                .rst_n(rx_rst_n)
            );

            dmt_lane_rx u_lane_rx (
                .clk(rx_clk),
                .rst_n(rx_rst_n),
                .rx_data(rx_data[32*lane +: 32]),
                .write_valid(write_valid),
                .write_block(write_block),
                .block_lock(write_lock),
                .lock_loss(lock_loss)
            );

            dmt_elastic_buffer #(
                .EB_DEPTH(EB_DEPTH)
            ) u_buffer (
                .wr_clk(rx_clk),
                .wr_rst_n(rx_rst_n),
                .write_valid(write_valid),
                .write_block(write_block),
                .write_lock(write_lock),
                .lock_loss(lock_loss),
                .rd_clk(core_clk),
                .rd_rst_n(lane_core_rst_n[lane]),
                .pop(pop[lane]),
                .head_valid(head_valid[lane]),
                .head_block(head_block[66*lane +: 66]),
                .head_marker(head_marker[lane]),
                .head_lane(head_lane[2*lane +: 2]),
                .lane_open(lane_open),
                .lane_lock(block_lock[lane]),
                .moved(moved),
                .lane_error(lane_error[lane]),
                .scan_en(scan_en)
            );

            dmt_lane_watchdog u_watchdog (
                .clk(core_clk),
                .rst_n(lane_core_rst_n[lane]),
                .lane_open(lane_open),
                .lane_lock(block_lock[lane]),
                .moved(moved),
                .lane_up(lane_up[lane])
            );
        end
    endgenerate

    // any lane reset restarts the port's alignment, descrambler and framer
    wire path_rst_n = &lane_core_rst_n;

    wire block_valid;
    wire [65:0] block;
    wire aligned;
    wire [3:0] marker_lock;
    wire [7:0] tx_lane;
    wire align_loss;
    wire control_error;

    dmt_align u_align (
        .clk(core_clk),
        .rst_n(path_rst_n),
        .lane_up(lane_up),
        .head_valid(head_valid),
        .head_block(head_block),
        .head_marker(head_marker),
        .head_lane(head_lane),
        .spacing(am_spacing),
        .block_error(control_error),
        .pop(pop),
        .block_valid(block_valid),
        .block(block),
        .aligned(aligned),
        .marker_lock(marker_lock),
        .tx_lane(tx_lane),
        .align_loss(align_loss)
    );

    wire word_valid;
    wire [63:0] word;

    dmt_descrambler u_descrambler (
        .clk(core_clk),
        .rst_n(path_rst_n),
        .aligned(aligned),
        .block_valid(block_valid),
        .block(block),
        .word_valid(word_valid),
        .word(word),
        .control_error(control_error)
    );

    wire [63:0] ts_offset;
    wire record_valid;
    wire [191:0] record;
    wire crc_error;
    wire in_sync;

    dmt_framer u_framer (
        .clk(core_clk),
        .rst_n(path_rst_n),
        .word_valid(word_valid),
        .word(word),
        .ts_offset(ts_offset),
        .record_valid(record_valid),
        .record(record),
        .crc_event(crc_error),
        .in_sync(in_sync)
    );

    wire drop;

    dmt_record_fifo u_record_fifo (
        .clk(core_clk),
        .rst_n(core_rst_sync_n),
        .write_valid(record_valid),
        .write_record(record),
        .rec_ready(rec_ready),
        .rec_valid(rec_valid),
        .rec_data(rec_data),
        .drop(drop),
        .scan_en(scan_en)
    );

    dmt_port_regs u_regs (
        .clk(core_clk),
        .rst_n(core_rst_sync_n),
        .cfg_valid(cfg_valid),
        .cfg_write(cfg_write),
        .cfg_addr(cfg_addr),
        .cfg_wdata(cfg_wdata),
        .cfg_ack(cfg_ack),
        .cfg_rdata(cfg_rdata),
        .block_lock(block_lock),
        .marker_lock(marker_lock),
        .lane_up(lane_up),
        .aligned(aligned),
        .in_sync(in_sync),
        .tx_lane(tx_lane),
        .record_sent(rec_valid),
        .record_length(rec_data[159:144]),
        .crc_error(crc_error),
        .drop(drop),
        .lane_error(lane_error),
        .control_error(control_error),
        .align_loss(align_loss),
        .am_spacing(am_spacing),
        .ts_offset(ts_offset)
    );

    assign scan_out = 8'd0;

endmodule
