module dmt_result_fifo (
    input clk,
    input rst_n,
    input scan_en,
    input push0,
    input [127:0] record0,
    input [7:0] stamp0,
    input push1,
    input [127:0] record1,
    input [7:0] cycle_count,
    output pop,
    output res_valid,
    output [127:0] res_data,
    input res_ready,
    output ev_latency,
    output [7:0] latency
);

    localparam ENTRIES = 8;
    localparam [1:0] KIND_DELAY = 2'd1;

    reg [2:0] head_q;
    reg [2:0] tail_q;
    reg [3:0] count_q;
    reg res_valid_q;
    reg [127:0] res_data_q;
    reg ev_latency_q;
    reg [7:0] latency_q;

    wire [127:0] even_record;
    wire [127:0] odd_record;
    wire [2:0] tail_next;
    wire [ENTRIES*128-1:0] records;
    wire [ENTRIES*8-1:0] stamps;
    wire [127:0] head_record;
    wire [7:0] head_stamp;
    wire [3:0] pushed;

    genvar entry;

    // second record of a pair goes to the entry after the tail
    assign tail_next = tail_q + 3'd1;
    assign even_record = tail_q[0] ? record1 : record0;
    assign odd_record = tail_q[0] ? record0 : record1;

    generate
        for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : g_entry
            reg [127:0] record_q;
            reg [7:0] stamp_q;
            wire load;
            wire gclk;

            assign load = (push0 && (tail_q == entry)) || (push1 && (tail_next == entry));

            dmt_clock_gate u_gate (
                .clk(clk),
                .enable(load),
                .scan_en(scan_en),
                .gclk(gclk)
            );

            if (entry % 2 == 0) begin : g_even
                always @(posedge gclk) begin
                    record_q <= even_record;
                end
            end else begin : g_odd
                always @(posedge gclk) begin
                    record_q <= odd_record;
                end
            end

            // only a delay record, which is always record0, reads its stamp
            always @(posedge gclk) begin
                stamp_q <= stamp0;
            end

            assign records[entry*128 +: 128] = record_q;
            assign stamps[entry*8 +: 8] = stamp_q;
        end
    endgenerate

    // pointers
    assign pop = (count_q != 4'd0) && (!res_valid_q || res_ready);
    assign pushed = {3'b000, push0} + {3'b000, push1};

    always @(posedge clk) begin
        if (!rst_n) begin
            tail_q <= 3'd0;
        end else begin
            tail_q <= tail_q + pushed[2:0];
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            head_q <= 3'd0;
        end else if (pop) begin
            head_q <= head_q + 3'd1;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            count_q <= 4'd0;
        end else begin
            count_q <= count_q + pushed - {3'b000, pop};
        end
    end

    // north output register
    // written so that res_ready, which arrives late from the export block, passes one gate
    always @(posedge clk) begin
        if (!rst_n) begin
            res_valid_q <= 1'b0;
        end else begin
            res_valid_q <= (count_q != 4'd0) || (res_valid_q && !res_ready);
        end
    end

    assign head_record = records[head_q*128 +: 128];
    assign head_stamp = stamps[head_q*8 +: 8];

    always @(posedge clk) begin
        if (pop) begin
            res_data_q <= head_record;
        end
    end

    // latency of each delay record as it enters the output register
    always @(posedge clk) begin
        if (!rst_n) begin
            ev_latency_q <= 1'b0;
        end else begin
            ev_latency_q <= pop && (head_record[127:126] == KIND_DELAY);
        end
    end

    always @(posedge clk) begin
        if (pop) begin
            latency_q <= cycle_count - head_stamp;
        end
    end

    assign res_valid = res_valid_q;
    assign res_data = res_data_q;
    assign ev_latency = ev_latency_q;
    assign latency = latency_q;

endmodule
