module dmt_top_regs (
    input clk,
    input rst_n,
    input bus_valid,
    input bus_write,
    input [11:2] bus_addr,
    input [31:0] bus_wdata,
    output reg [31:0] bus_rdata,
    input clearing,
    input [2:0] stash_count,
    input [12:0] fill_count,
    input [6:0] epoch,
    input ev_lookup,
    input ev_match,
    input ev_insert,
    input ev_repeat,
    input ev_overflow,
    input [1:0] ev_aged,
    input ev_chain_loss,
    input ev_relocation,
    input ev_latency,
    input [7:0] latency,
    output [31:0] epoch_cycles,
    output [6:0] window,
    output [4:0] chain_limit
);

    localparam [9:0] WORD_TOP_ID = 10'h000;
    localparam [9:0] WORD_TOP_STATUS = 10'h001;
    localparam [9:0] WORD_EPOCH_CYCLES = 10'h002;
    localparam [9:0] WORD_WINDOW = 10'h003;
    localparam [9:0] WORD_CHAIN_LIMIT = 10'h004;
    localparam [9:0] WORD_EPOCH = 10'h005;
    localparam [9:0] WORD_LATENCY_LAST = 10'h006;
    localparam [9:0] WORD_LATENCY_MAX = 10'h007;

    wire write = bus_valid & bus_write;
    wire counter_word = (bus_addr[11:5] == 7'd1);

    // configuration
    reg [31:0] epoch_cycles_q;
    reg [6:0] window_q;
    reg [4:0] chain_limit_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            epoch_cycles_q <= 32'h0010_0000;
            window_q <= 7'd16;
            chain_limit_q <= 5'd16;
        end else if (write) begin
            if (bus_addr == WORD_EPOCH_CYCLES) begin
                epoch_cycles_q <= bus_wdata;
            end
            if (bus_addr == WORD_WINDOW) begin
                window_q <= bus_wdata[6:0];
            end
            if (bus_addr == WORD_CHAIN_LIMIT) begin
                chain_limit_q <= bus_wdata[4:0];
            end
        end
    end

    assign epoch_cycles = epoch_cycles_q;
    assign window = window_q;
    assign chain_limit = chain_limit_q;

    // events, registered on arrival because the counters sit far from the table
    reg lookup_event_q;
    reg match_event_q;
    reg insert_event_q;
    reg repeat_event_q;
    reg overflow_event_q;
    reg [1:0] aged_event_q;
    reg chain_loss_event_q;
    reg relocation_event_q;
    reg latency_event_q;
    reg [7:0] latency_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            lookup_event_q <= 1'b0;
            match_event_q <= 1'b0;
            insert_event_q <= 1'b0;
            repeat_event_q <= 1'b0;
            overflow_event_q <= 1'b0;
            aged_event_q <= 2'd0;
            chain_loss_event_q <= 1'b0;
            relocation_event_q <= 1'b0;
            latency_event_q <= 1'b0;
        end else begin
            lookup_event_q <= ev_lookup;
            match_event_q <= ev_match;
            insert_event_q <= ev_insert;
            repeat_event_q <= ev_repeat;
            overflow_event_q <= ev_overflow;
            aged_event_q <= ev_aged;
            chain_loss_event_q <= ev_chain_loss;
            relocation_event_q <= ev_relocation;
            latency_event_q <= ev_latency;
        end
    end

    always @(posedge clk) begin
        latency_q <= latency;
    end

    // latency of the last delay record and the largest since cleared
    reg [7:0] latency_last_q;
    reg [7:0] latency_max_q;
    wire clear_latency_max = write & (bus_addr == WORD_LATENCY_MAX);

    always @(posedge clk) begin
        if (!rst_n) begin
            latency_last_q <= 8'd0;
        end else if (latency_event_q) begin
            latency_last_q <= latency_q;
        end
    end

    // a latency in the cycle of the clearing write is taken after the clear
    always @(posedge clk) begin
        if (!rst_n) begin
            latency_max_q <= 8'd0;
        end else if (latency_event_q && (clear_latency_max || (latency_q > latency_max_q))) begin
            latency_max_q <= latency_q;
        end else if (clear_latency_max) begin
            latency_max_q <= 8'd0;
        end
    end

    // counters in address order from 0x020
    wire [7:0] clear = {8{write & counter_word}} & (8'd1 << bus_addr[4:2]);
    wire [255:0] counts;

    dmt_counter u_lookups (
        .clk(clk),
        .rst_n(rst_n),
        .clear(clear[0]),
        .step(lookup_event_q),
        .value(counts[31:0])
    );

    dmt_counter u_matches (
        .clk(clk),
        .rst_n(rst_n),
        .clear(clear[1]),
        .step(match_event_q),
        .value(counts[63:32])
    );

    dmt_counter u_inserts (
        .clk(clk),
        .rst_n(rst_n),
        .clear(clear[2]),
        .step(insert_event_q),
        .value(counts[95:64])
    );

    dmt_counter u_repeats (
        .clk(clk),
        .rst_n(rst_n),
        .clear(clear[3]),
        .step(repeat_event_q),
        .value(counts[127:96])
    );

    dmt_counter u_overflows (
        .clk(clk),
        .rst_n(rst_n),
        .clear(clear[4]),
        .step(overflow_event_q),
        .value(counts[159:128])
    );

    dmt_counter #(
        .STEP_BITS(2)
    ) u_aged (
        .clk(clk),
        .rst_n(rst_n),
        .clear(clear[5]),
        .step(aged_event_q),
        .value(counts[191:160])
    );

    dmt_counter u_chain_losses (
        .clk(clk),
        .rst_n(rst_n),
        .clear(clear[6]),
        .step(chain_loss_event_q),
        .value(counts[223:192])
    );

    dmt_counter u_relocations (
        .clk(clk),
        .rst_n(rst_n),
        .clear(clear[7]),
        .step(relocation_event_q),
        .value(counts[255:224])
    );

    // read data
    always @(*) begin
        if (counter_word) begin
            bus_rdata = counts[32*bus_addr[4:2] +: 32];
        end else begin
            case (bus_addr)
                WORD_TOP_ID: bus_rdata = 32'h444D_5401;
                WORD_TOP_STATUS: bus_rdata = {3'd0, fill_count, 9'd0, stash_count, 3'd0, clearing};
                WORD_EPOCH_CYCLES: bus_rdata = epoch_cycles_q;
                WORD_WINDOW: bus_rdata = {25'd0, window_q};
                WORD_CHAIN_LIMIT: bus_rdata = {27'd0, chain_limit_q};
                WORD_EPOCH: bus_rdata = {25'd0, epoch};
                WORD_LATENCY_LAST: bus_rdata = {24'd0, latency_last_q};
                WORD_LATENCY_MAX: bus_rdata = {24'd0, latency_max_q};
                default: bus_rdata = 32'd0;
            endcase
        end
    end

endmodule
