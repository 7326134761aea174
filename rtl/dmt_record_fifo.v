module dmt_record_fifo (
    input clk,
    input rst_n,
    input write_valid,
    input [191:0] write_record,
    input rec_ready,
    output rec_valid,
    output [191:0] rec_data,
    output drop,
    input scan_en
);

    reg [4:0] wr_ptr_q;
    reg [4:0] rd_ptr_q;
    reg rec_ready_q;
    reg [1:0] credit_q;
    reg rec_valid_q;
    reg [191:0] rec_data_q;
    reg drop_q;

    wire empty = wr_ptr_q == rd_ptr_q;
    wire full = (wr_ptr_q[3:0] == rd_ptr_q[3:0]) & (wr_ptr_q[4] ^ rd_ptr_q[4]);
    wire accept = write_valid & ~full;

    // a credit returned in this cycle can be spent at once
    wire send = ~empty & ((credit_q != 2'd0) | rec_ready_q);

    // entries
    wire [16*192-1:0] entry_data;

    genvar entry;
    generate
        for (entry = 0; entry < 16; entry = entry + 1) begin : gen_entry
            localparam integer INDEX_VALUE = entry;
            localparam [3:0] INDEX = INDEX_VALUE[3:0];
            wire entry_clk;
            reg [191:0] entry_q;

            dmt_clock_gate u_gate (
                .clk(clk),
                .enable(accept & (wr_ptr_q[3:0] == INDEX)),
                .scan_en(scan_en),
                .gclk(entry_clk)
            );

            always @(posedge entry_clk)
                entry_q <= write_record;

            assign entry_data[entry*192 +: 192] = entry_q;
        end
    endgenerate

    reg [191:0] head;
    integer select_index;

    always @(*) begin
        head = 192'd0;
        for (select_index = 0; select_index < 16; select_index = select_index + 1)
            head = head | (entry_data[select_index*192 +: 192] & {192{rd_ptr_q[3:0] == select_index[3:0]}});
    end

    // pointers and credits
    always @(posedge clk) begin
        if (!rst_n) begin
            wr_ptr_q <= 5'd0;
            rd_ptr_q <= 5'd0;
            rec_ready_q <= 1'b0;
            credit_q <= 2'd2;
            rec_valid_q <= 1'b0;
            drop_q <= 1'b0;
        end else begin
            rec_ready_q <= rec_ready;
            credit_q <= credit_q + {1'b0, rec_ready_q} - {1'b0, send};
            rec_valid_q <= send;
            drop_q <= write_valid & full;
            if (accept)
                wr_ptr_q <= wr_ptr_q + 5'd1;
            if (send)
                rd_ptr_q <= rd_ptr_q + 5'd1;
        end
    end

    always @(posedge clk) begin
        if (send)
            rec_data_q <= head;
    end

    assign rec_valid = rec_valid_q;
    assign rec_data = rec_data_q;
    assign drop = drop_q;

endmodule
