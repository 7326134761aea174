module dmt_align (
    input clk,
    input rst_n,
    input [3:0] lane_up,
    input [3:0] head_valid,
    input [263:0] head_block,
    input [3:0] head_marker,
    input [7:0] head_lane,
    input [15:0] spacing,
    input block_error,
    output [3:0] pop,
    output block_valid,
    output [65:0] block,
    output aligned,
    output [3:0] marker_lock,
    output [7:0] tx_lane,
    output align_loss
);

    localparam [1:0] HUNT = 2'd0;
    localparam [1:0] DESKEW = 2'd1;
    localparam [1:0] ALIGNED = 2'd2;

    reg [1:0] state_q;
    reg [7:0] source_q;
    reg align_loss_q;
    reg [263:0] row_q;
    reg row_valid_q;
    reg [1:0] index_q;
    reg [3:0] pop_lanes;
    reg [1:0] state_next;
    reg load_row;
    reg lose;

    wire [3:0] at_marker;
    wire [3:0] approaching;

    // marker lock per lane
    genvar lane_index;
    generate
        for (lane_index = 0; lane_index < 4; lane_index = lane_index + 1) begin : gen_lane
            dmt_marker_lock u_marker_lock (
                .clk(clk),
                .rst_n(rst_n),
                .lane_up(lane_up[lane_index]),
                .pop(pop_lanes[lane_index]),
                .head_marker(head_marker[lane_index]),
                .head_lane(head_lane[2*lane_index +: 2]),
                .spacing(spacing),
                .locked(marker_lock[lane_index]),
                .lane(tx_lane[2*lane_index +: 2]),
                .at_marker(at_marker[lane_index]),
                .approaching(approaching[lane_index])
            );
        end
    endgenerate

    // lane numbers seen in the markers
    wire [3:0] present;
    wire [7:0] source;

    assign present[0] = (tx_lane[1:0] == 2'd0) | (tx_lane[3:2] == 2'd0) | (tx_lane[5:4] == 2'd0) | (tx_lane[7:6] == 2'd0);
    assign present[1] = (tx_lane[1:0] == 2'd1) | (tx_lane[3:2] == 2'd1) | (tx_lane[5:4] == 2'd1) | (tx_lane[7:6] == 2'd1);
    assign present[2] = (tx_lane[1:0] == 2'd2) | (tx_lane[3:2] == 2'd2) | (tx_lane[5:4] == 2'd2) | (tx_lane[7:6] == 2'd2);
    assign present[3] = (tx_lane[1:0] == 2'd3) | (tx_lane[3:2] == 2'd3) | (tx_lane[5:4] == 2'd3) | (tx_lane[7:6] == 2'd3);

    // physical lane that carries each transmit lane, valid once all four are present
    assign source[1:0] = (tx_lane[3:2] == 2'd0) ? 2'd1 : (tx_lane[5:4] == 2'd0) ? 2'd2 : (tx_lane[7:6] == 2'd0) ? 2'd3 : 2'd0;
    assign source[3:2] = (tx_lane[3:2] == 2'd1) ? 2'd1 : (tx_lane[5:4] == 2'd1) ? 2'd2 : (tx_lane[7:6] == 2'd1) ? 2'd3 : 2'd0;
    assign source[5:4] = (tx_lane[3:2] == 2'd2) ? 2'd1 : (tx_lane[5:4] == 2'd2) ? 2'd2 : (tx_lane[7:6] == 2'd2) ? 2'd3 : 2'd0;
    assign source[7:6] = (tx_lane[3:2] == 2'd3) ? 2'd1 : (tx_lane[5:4] == 2'd3) ? 2'd2 : (tx_lane[7:6] == 2'd3) ? 2'd3 : 2'd0;

    wire ready = (&lane_up) & (&marker_lock);
    wire all_heads = &head_valid;
    // a lane holds its marker only while every lane is within eight blocks of its next
    // marker, which places all four between the same two markers. otherwise a late
    // lane could hold a marker that the others have already passed
    wire same_period = &approaching;
    wire [3:0] hold = head_valid & at_marker & {4{same_period}};
    wire holding = &hold;
    wire distinct = &present;
    wire any_marker = |head_marker;
    wire all_marker = &head_marker;
    wire row_free = ~row_valid_q | (index_q == 2'd3);

    // markers name only the lane, so a lane that trails by more than the deskew range
    // can pair with the next row of markers. its rows then descramble to garbage, and a
    // burst of discarded blocks drops alignment
    reg [3:0] window_q;
    reg [3:0] error_count_q;
    wire garbled = block_error & (error_count_q == 4'd15);

    // deskew and row control
    always @(*) begin
        state_next = state_q;
        pop_lanes = 4'd0;
        load_row = 1'b0;
        lose = 1'b0;
        case (state_q)
            HUNT: begin
                pop_lanes = head_valid;
                if (ready)
                    state_next = DESKEW;
            end
            DESKEW: begin
                if (!ready) begin
                    state_next = HUNT;
                end else if (holding) begin
                    pop_lanes = 4'hF;
                    if (distinct)
                        state_next = ALIGNED;
                end else begin
                    pop_lanes = head_valid & ~hold;
                end
            end
            default: begin
                if (!ready || garbled) begin
                    state_next = HUNT;
                    lose = 1'b1;
                end else if (all_heads && all_marker) begin
                    pop_lanes = 4'hF;
                end else if (all_heads && any_marker) begin
                    state_next = HUNT;
                    lose = 1'b1;
                end else if (all_heads && row_free) begin
                    pop_lanes = 4'hF;
                    load_row = 1'b1;
                end
            end
        endcase
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            state_q <= HUNT;
            source_q <= 8'd0;
            align_loss_q <= 1'b0;
        end else begin
            state_q <= state_next;
            align_loss_q <= lose;
            if (state_q == DESKEW)
                source_q <= source;
        end
    end

    // discarded blocks per window of 16 rows
    always @(posedge clk) begin
        if (!rst_n || state_q != ALIGNED) begin
            window_q <= 4'd0;
            error_count_q <= 4'd0;
        end else if (load_row && window_q == 4'd15) begin
            window_q <= 4'd0;
            error_count_q <= {3'd0, block_error};
        end else begin
            if (load_row)
                window_q <= window_q + 4'd1;
            if (block_error)
                error_count_q <= error_count_q + 4'd1;
        end
    end

    // reorder into transmit lane order
    wire [65:0] block_lane0 = head_block[65:0];
    wire [65:0] block_lane1 = head_block[131:66];
    wire [65:0] block_lane2 = head_block[197:132];
    wire [65:0] block_lane3 = head_block[263:198];

    reg [263:0] row_next;
    integer slot;

    always @(*) begin
        for (slot = 0; slot < 4; slot = slot + 1) begin
            case (source_q[2*slot +: 2])
                2'd0: row_next[66*slot +: 66] = block_lane0;
                2'd1: row_next[66*slot +: 66] = block_lane1;
                2'd2: row_next[66*slot +: 66] = block_lane2;
                default: row_next[66*slot +: 66] = block_lane3;
            endcase
        end
    end

    always @(posedge clk) begin
        if (load_row)
            row_q <= row_next;
    end

    // one block per cycle, transmit lane 0 first
    always @(posedge clk) begin
        if (!rst_n || state_q != ALIGNED) begin
            row_valid_q <= 1'b0;
            index_q <= 2'd0;
        end else if (load_row) begin
            row_valid_q <= 1'b1;
            index_q <= 2'd0;
        end else if (row_valid_q) begin
            row_valid_q <= index_q != 2'd3;
            index_q <= index_q + 2'd1;
        end
    end

    reg [65:0] block_out;

    always @(*) begin
        case (index_q)
            2'd0: block_out = row_q[65:0];
            2'd1: block_out = row_q[131:66];
            2'd2: block_out = row_q[197:132];
            default: block_out = row_q[263:198];
        endcase
    end

    assign pop = pop_lanes;
    assign block_valid = row_valid_q;
    assign block = block_out;
    assign aligned = state_q == ALIGNED;
    assign align_loss = align_loss_q;

endmodule
