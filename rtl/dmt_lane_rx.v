module dmt_lane_rx (
    input clk,
    input rst_n,
    input [31:0] rx_data,
    output write_valid,
    output [65:0] write_block,
    output block_lock,
    output lock_loss
);

    reg [31:0] capture_q;
    reg [96:0] bits_q;
    reg [6:0] count_q;
    reg [65:0] block_q;
    reg block_valid_q;
    reg lock_q;
    reg [5:0] valid_count_q;
    reg [5:0] block_count_q;
    reg [3:0] invalid_count_q;

    // capture register
    always @(posedge clk) begin
        if (!rst_n)
            capture_q <= 32'd0;
        else
            capture_q <= rx_data;
    end

    // header check and lock decisions
    wire header_valid = block_q[0] ^ block_q[1];
    wire bad_header = block_valid_q & ~header_valid;
    wire lose = lock_q & bad_header & (invalid_count_q == 4'd15);
    wire slip = (~lock_q & bad_header) | lose;

    // gearbox
    // bits above count_q are always zero, so a new word is merged by OR.
    // emits never fall in consecutive cycles, so a slip always finds a cycle without one
    wire [96:0] incoming = {65'd0, capture_q} << count_q;
    wire [96:0] merged = bits_q | incoming;
    wire [6:0] total = count_q + 7'd32;
    wire emit = total >= 7'd66;

    always @(posedge clk) begin
        if (!rst_n) begin
            bits_q <= 97'd0;
            count_q <= 7'd0;
            block_valid_q <= 1'b0;
        end else if (emit) begin
            bits_q <= merged >> 66;
            count_q <= total - 7'd66;
            block_valid_q <= 1'b1;
        end else if (slip) begin
            bits_q <= merged >> 1;
            count_q <= total - 7'd1;
            block_valid_q <= 1'b0;
        end else begin
            bits_q <= merged;
            count_q <= total;
            block_valid_q <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (emit)
            block_q <= merged[65:0];
    end

    // block lock
    always @(posedge clk) begin
        if (!rst_n) begin
            lock_q <= 1'b0;
            valid_count_q <= 6'd0;
            block_count_q <= 6'd0;
            invalid_count_q <= 4'd0;
        end else if (block_valid_q) begin
            if (!lock_q) begin
                if (!header_valid) begin
                    valid_count_q <= 6'd0;
                end else if (valid_count_q == 6'd63) begin
                    lock_q <= 1'b1;
                    valid_count_q <= 6'd0;
                end else begin
                    valid_count_q <= valid_count_q + 6'd1;
                end
                block_count_q <= 6'd0;
                invalid_count_q <= 4'd0;
            end else if (lose) begin
                lock_q <= 1'b0;
                block_count_q <= 6'd0;
                invalid_count_q <= 4'd0;
            end else if (block_count_q == 6'd63) begin
                block_count_q <= 6'd0;
                invalid_count_q <= 4'd0;
            end else begin
                block_count_q <= block_count_q + 6'd1;
                if (!header_valid)
                    invalid_count_q <= invalid_count_q + 4'd1;
            end
        end
    end

    // blocks received in lock go to the buffer
    assign write_valid = lock_q & block_valid_q & ~lose;
    assign write_block = block_q;
    assign block_lock = lock_q;
    assign lock_loss = lose;

endmodule
