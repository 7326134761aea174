module dmt_record_places (
    input clk,
    input rst_n,
    input scan_en,
    input [3:0] rec_valid,
    input [767:0] rec_data,
    output [3:0] rec_ready,
    input lookup_ready,
    output lookup_valid,
    output [63:0] lookup_digest,
    output [43:0] lookup_timestamp,
    output [5:0] lookup_tap,
    output [5:0] lookup_segment,
    output [7:0] lookup_stamp,
    output [7:0] cycle_count
);

    localparam FIELDS = 128;

    // cycle count, stamped into a record as it is captured
    reg [7:0] count_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            count_q <= 8'd0;
        end else begin
            count_q <= count_q + 8'd1;
        end
    end

    assign cycle_count = count_q;

    wire [3:0] head_valid;
    wire [4*FIELDS-1:0] head_fields;
    wire [3:0] take;

    // round-robin grant
    reg [3:0] after_last_q;
    wire [3:0] pending_after = head_valid & after_last_q;
    wire [3:0] candidates = (|pending_after) ? pending_after : head_valid;
    wire [3:0] grant;

    assign grant[0] = candidates[0];
    assign grant[1] = candidates[1] & ~candidates[0];
    assign grant[2] = candidates[2] & ~candidates[1] & ~candidates[0];
    assign grant[3] = candidates[3] & ~candidates[2] & ~candidates[1] & ~candidates[0];

    assign lookup_valid = (|head_valid) & lookup_ready;
    assign take = grant & {4{lookup_ready}};

    // after_last_q marks the ports numbered above the last one served
    always @(posedge clk) begin
        if (!rst_n) begin
            after_last_q <= 4'b0000;
        end else if (lookup_valid) begin
            after_last_q <= {grant[2] | grant[1] | grant[0], grant[1] | grant[0], grant[0], 1'b0};
        end
    end

    // granted record
    wire [FIELDS-1:0] granted = (head_fields[0*FIELDS +: FIELDS] & {FIELDS{grant[0]}})
                              | (head_fields[1*FIELDS +: FIELDS] & {FIELDS{grant[1]}})
                              | (head_fields[2*FIELDS +: FIELDS] & {FIELDS{grant[2]}})
                              | (head_fields[3*FIELDS +: FIELDS] & {FIELDS{grant[3]}});

    assign lookup_digest = granted[63:0];
    assign lookup_timestamp = granted[107:64];
    assign lookup_tap = granted[113:108];
    assign lookup_segment = granted[119:114];
    assign lookup_stamp = granted[127:120];

    // credit return
    reg [3:0] rec_ready_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            rec_ready_q <= 4'b0000;
        end else begin
            rec_ready_q <= take;
        end
    end

    assign rec_ready = rec_ready_q;

    // two places per port, the first always holding the older record
    genvar port;
    generate
        for (port = 0; port < 4; port = port + 1) begin : g_port
            wire [191:0] record = rec_data[192*port +: 192];
            wire [FIELDS-1:0] fields = {count_q, record[141:136], record[133:128], record[107:64], record[63:0]};
            wire [71:0] unused_record = {record[191:142], record[135:134], record[127:108]};

            wire capture = rec_valid[port];
            wire leave = take[port];

            reg first_valid_q;
            reg second_valid_q;

            always @(posedge clk) begin
                if (!rst_n) begin
                    first_valid_q <= 1'b0;
                    second_valid_q <= 1'b0;
                end else begin
                    first_valid_q <= second_valid_q | capture | (first_valid_q & ~leave);
                    second_valid_q <= (first_valid_q & capture & ~leave) | (second_valid_q & (capture | ~leave));
                end
            end

            wire load_first = leave | (capture & ~first_valid_q);
            wire load_second = capture & first_valid_q & (leave == second_valid_q);
            wire first_clk;
            wire second_clk;

            dmt_clock_gate u_first_gate (
                .clk(clk),
                .enable(load_first),
                .scan_en(scan_en),
                .gclk(first_clk)
            );

            dmt_clock_gate u_second_gate (
                .clk(clk),
                .enable(load_second),
                .scan_en(scan_en),
                .gclk(second_clk)
            );

            reg [FIELDS-1:0] first_q;
            reg [FIELDS-1:0] second_q;

            always @(posedge first_clk) begin
                first_q <= (leave & second_valid_q) ? second_q : fields;
            end

            always @(posedge second_clk) begin
                second_q <= fields;
            end

            assign head_valid[port] = first_valid_q;
            assign head_fields[port*FIELDS +: FIELDS] = first_q;
        end
    endgenerate

endmodule
