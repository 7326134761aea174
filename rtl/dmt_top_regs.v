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

    // counters in address order from 0x020
    wire [7:0] clear = {8{write & counter_word}} & (8'd1 << bus_addr[4:2]);
    wire [255:0] counts;

    dmt_counter u_lookups (
        .clk(clk),
        .rst_n(rst_n),
        .clear(clear[0]),
        .step(ev_lookup),
        .value(counts[31:0])
    );

    dmt_counter u_matches (
        .clk(clk),
        .rst_n(rst_n),
        .clear(clear[1]),
        .step(ev_match),
        .value(counts[63:32])
    );

    dmt_counter u_inserts (
        .clk(clk),
        .rst_n(rst_n),
        .clear(clear[2]),
        .step(ev_insert),
        .value(counts[95:64])
    );

    dmt_counter u_repeats (
        .clk(clk),
        .rst_n(rst_n),
        .clear(clear[3]),
        .step(ev_repeat),
        .value(counts[127:96])
    );

    dmt_counter u_overflows (
        .clk(clk),
        .rst_n(rst_n),
        .clear(clear[4]),
        .step(ev_overflow),
        .value(counts[159:128])
    );

    dmt_counter #(
        .STEP_BITS(2)
    ) u_aged (
        .clk(clk),
        .rst_n(rst_n),
        .clear(clear[5]),
        .step(ev_aged),
        .value(counts[191:160])
    );

    dmt_counter u_chain_losses (
        .clk(clk),
        .rst_n(rst_n),
        .clear(clear[6]),
        .step(ev_chain_loss),
        .value(counts[223:192])
    );

    dmt_counter u_relocations (
        .clk(clk),
        .rst_n(rst_n),
        .clear(clear[7]),
        .step(ev_relocation),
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
                default: bus_rdata = 32'd0;
            endcase
        end
    end

endmodule
