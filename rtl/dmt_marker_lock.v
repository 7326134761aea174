module dmt_marker_lock (
    input clk,
    input rst_n,
    input lane_up,
    input pop,
    input head_marker,
    input [1:0] head_lane,
    input [15:0] spacing,
    output locked,
    output [1:0] lane,
    output at_marker,
    output approaching
);

    localparam [1:0] HUNT = 2'd0;
    localparam [1:0] FIRST = 2'd1;
    localparam [1:0] LOCKED = 2'd2;

    reg [1:0] state_q;
    reg [1:0] lane_q;
    reg [15:0] remaining_q;
    reg expected_q;
    reg approaching_q;
    reg [1:0] miss_q;

    // remaining_q counts the blocks still due before the next marker place.
    // its flags are registered to keep the pop decision short
    wire same = head_marker & (head_lane == lane_q);
    wire [15:0] remaining_less = remaining_q - 16'd1;
    wire expected_less = remaining_q == 16'd1;
    wire approaching_less = remaining_q < 16'd9;
    reg restart;
    reg count_down;

    always @(*) begin
        restart = 1'b0;
        count_down = 1'b0;
        case (state_q)
            HUNT: restart = head_marker;
            FIRST: begin
                restart = head_marker;
                count_down = ~head_marker & ~expected_q;
            end
            default: begin
                restart = expected_q;
                count_down = ~expected_q;
            end
        endcase
    end

    always @(posedge clk) begin
        if (!rst_n || !lane_up) begin
            remaining_q <= 16'd0;
            expected_q <= 1'b1;
            approaching_q <= 1'b1;
        end else if (pop && restart) begin
            remaining_q <= spacing;
            expected_q <= 1'b0;
            approaching_q <= 1'b0;
        end else if (pop && count_down) begin
            remaining_q <= remaining_less;
            expected_q <= expected_less;
            approaching_q <= approaching_less;
        end
    end

    always @(posedge clk) begin
        if (!rst_n || !lane_up) begin
            state_q <= HUNT;
            lane_q <= 2'd0;
            miss_q <= 2'd0;
        end else if (pop) begin
            case (state_q)
                HUNT: begin
                    if (head_marker) begin
                        state_q <= FIRST;
                        lane_q <= head_lane;
                    end
                end
                FIRST: begin
                    if (expected_q && same) begin
                        state_q <= LOCKED;
                        miss_q <= 2'd0;
                    end else if (head_marker) begin
                        lane_q <= head_lane;
                    end else if (expected_q) begin
                        state_q <= HUNT;
                    end
                end
                default: begin
                    if (expected_q) begin
                        if (same)
                            miss_q <= 2'd0;
                        else if (miss_q == 2'd3)
                            state_q <= HUNT;
                        else
                            miss_q <= miss_q + 2'd1;
                    end
                end
            endcase
        end
    end

    assign locked = state_q == LOCKED;
    assign lane = lane_q;
    assign at_marker = expected_q & same;
    assign approaching = approaching_q;

endmodule
