module dmt_lane_watchdog (
    input clk,
    input rst_n,
    input lane_open,
    input lane_lock,
    input moved,
    output lane_up
);

    // four block times of 6.4 core cycles
    localparam [4:0] IDLE_LIMIT = 5'd26;

    reg [4:0] idle_q;
    reg lane_up_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            idle_q <= IDLE_LIMIT;
            lane_up_q <= 1'b0;
        end else begin
            lane_up_q <= lane_open & lane_lock & (idle_q != IDLE_LIMIT);
            if (moved)
                idle_q <= 5'd0;
            else if (idle_q != IDLE_LIMIT)
                idle_q <= idle_q + 5'd1;
        end
    end

    assign lane_up = lane_up_q;

endmodule
