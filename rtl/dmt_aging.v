module dmt_aging (
    input clk,
    input rst_n,
    input [31:0] epoch_cycles,
    input step_issue,
    output [6:0] epoch,
    output [6:0] epoch_next,
    output step_pending,
    output step_urgent,
    output [10:0] step_bucket
);

    localparam [31:0] EPOCH_MIN = 32'd4096;
    localparam [11:0] SWEEP_STEPS = 12'd2048;
    localparam [11:0] SWEEP_MARGIN = 12'd63;

    reg [31:0] limit_q;
    reg [31:0] left_q;
    reg [6:0] epoch_q;
    reg [11:0] steps_q;
    reg pending_q;
    reg [10:0] position_q;
    reg urgent_q;

    wire tick;
    wire shortened;
    wire [11:0] steps_margin;
    wire late;

    // epoch length less one
    always @(posedge clk) begin
        if (!rst_n) begin
            limit_q <= 32'h000F_FFFF;
        end else if (epoch_cycles < EPOCH_MIN) begin
            limit_q <= EPOCH_MIN - 32'd1;
        end else begin
            limit_q <= epoch_cycles - 32'd1;
        end
    end

    // epoch timer
    // A lowered EPOCH_CYCLES cuts the cycles left in the running epoch to the new length at once, so that a new value never waits for an old, long epoch to end.
    assign tick = left_q == 32'd0;
    assign shortened = left_q > limit_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            left_q <= 32'h000F_FFFF;
        end else if (tick || shortened) begin
            left_q <= limit_q;
        end else begin
            left_q <= left_q - 32'd1;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            epoch_q <= 7'd0;
        end else if (tick) begin
            epoch_q <= epoch_q + 7'd1;
        end
    end

    // sweep position and steps left
    // The walk over the buckets is circular, so a sweep cut short by back-pressure is completed by the next one.
    always @(posedge clk) begin
        if (!rst_n) begin
            steps_q <= 12'd0;
        end else if (tick) begin
            steps_q <= SWEEP_STEPS;
        end else if (step_issue) begin
            steps_q <= steps_q - 12'd1;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            pending_q <= 1'b0;
        end else if (tick) begin
            pending_q <= 1'b1;
        end else if (step_issue) begin
            pending_q <= steps_q != 12'd1;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            position_q <= 11'd0;
        end else if (step_issue) begin
            position_q <= position_q + 11'd1;
        end
    end

    // urgent when the steps left reach the cycles left less 64
    assign steps_margin = steps_q + SWEEP_MARGIN;
    assign late = (left_q[31:12] == 20'd0) && (left_q[11:0] <= steps_margin);

    always @(posedge clk) begin
        if (!rst_n) begin
            urgent_q <= 1'b0;
        end else begin
            urgent_q <= late && !tick;
        end
    end

    assign epoch = epoch_q;
    assign epoch_next = epoch_q + {6'd0, tick};
    assign step_pending = pending_q;
    assign step_urgent = urgent_q;
    assign step_bucket = position_q;

endmodule
