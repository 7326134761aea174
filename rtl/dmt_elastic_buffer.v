module dmt_elastic_buffer #(
    parameter EB_DEPTH = 12
) (
    input wr_clk,
    input wr_rst_n,
    input write_valid,
    input [65:0] write_block,
    input write_lock,
    input lock_loss,
    input rd_clk,
    input rd_rst_n,
    input pop,
    output head_valid,
    output [65:0] head_block,
    output head_marker,
    output [1:0] head_lane,
    output lane_open,
    output lane_lock,
    output moved,
    output lane_error,
    input scan_en
);

    function integer ceil_log2;
        input integer value;
        integer width;
        begin
            ceil_log2 = 0;
            for (width = 1; width < value; width = width * 2)
                ceil_log2 = ceil_log2 + 1;
        end
    endfunction

    localparam PTR_BITS = ceil_log2(2 * EB_DEPTH);
    localparam ADDR_BITS = ceil_log2(EB_DEPTH);
    localparam integer OFFSET_VALUE = (1 << (PTR_BITS - 1)) - EB_DEPTH;
    localparam [PTR_BITS-1:0] OFFSET = OFFSET_VALUE[PTR_BITS-1:0];
    localparam integer PTR_LAST_VALUE = 2 * EB_DEPTH - 1;
    localparam [PTR_BITS-1:0] PTR_LAST = PTR_LAST_VALUE[PTR_BITS-1:0];
    localparam integer SPAN_VALUE = 2 * EB_DEPTH;
    localparam [PTR_BITS:0] PTR_SPAN = SPAN_VALUE[PTR_BITS:0];
    localparam integer DEPTH_VALUE = EB_DEPTH;
    localparam [PTR_BITS:0] HALF_SPAN = DEPTH_VALUE[PTR_BITS:0];
    localparam integer ADDR_LAST_VALUE = EB_DEPTH - 1;
    localparam [ADDR_BITS-1:0] ADDR_LAST = ADDR_LAST_VALUE[ADDR_BITS-1:0];
    localparam [PTR_BITS-1:0] GRAY_ZERO = OFFSET ^ (OFFSET >> 1);

    // pointer p travels as the reflected Gray code of p + OFFSET, a cyclic sequence of 2 x EB_DEPTH codes
    function [PTR_BITS-1:0] to_gray;
        input [PTR_BITS-1:0] pointer;
        reg [PTR_BITS-1:0] biased;
        begin
            biased = pointer + OFFSET;
            to_gray = biased ^ (biased >> 1);
        end
    endfunction

    function [PTR_BITS-1:0] from_gray;
        input [PTR_BITS-1:0] code;
        reg [PTR_BITS-1:0] biased;
        integer bit_index;
        begin
            biased[PTR_BITS-1] = code[PTR_BITS-1];
            for (bit_index = PTR_BITS - 2; bit_index >= 0; bit_index = bit_index - 1)
                biased[bit_index] = biased[bit_index+1] ^ code[bit_index];
            from_gray = biased - OFFSET;
        end
    endfunction

    // write side

    reg [PTR_BITS-1:0] wr_ptr_q;
    reg [ADDR_BITS-1:0] wr_addr_q;
    reg [PTR_BITS-1:0] wr_gray_q;
    reg ready_q;
    reg error_toggle_q;
    wire [PTR_BITS-1:0] rd_gray_seen;

    wire [PTR_BITS-1:0] rd_ptr_seen = from_gray(rd_gray_seen);
    wire [PTR_BITS:0] full_sum = {1'b0, rd_ptr_seen} + HALF_SPAN;
    wire [PTR_BITS:0] full_ptr = (full_sum >= PTR_SPAN) ? full_sum - PTR_SPAN : full_sum;
    wire full = {1'b0, wr_ptr_q} == full_ptr;
    wire accept = write_valid & ~full;
    wire overflow = write_valid & full;
    wire [PTR_BITS-1:0] wr_ptr_next = (wr_ptr_q == PTR_LAST) ? {PTR_BITS{1'b0}} : wr_ptr_q + 1'b1;

    // the entry and its pointer change at the same edge
    always @(posedge wr_clk) begin
        if (!wr_rst_n) begin
            wr_ptr_q <= {PTR_BITS{1'b0}};
            wr_addr_q <= {ADDR_BITS{1'b0}};
            wr_gray_q <= GRAY_ZERO;
        end else if (accept) begin
            wr_ptr_q <= wr_ptr_next;
            wr_addr_q <= (wr_addr_q == ADDR_LAST) ? {ADDR_BITS{1'b0}} : wr_addr_q + 1'b1;
            wr_gray_q <= to_gray(wr_ptr_next);
        end
    end

    // reset done and lane errors
    always @(posedge wr_clk) begin
        if (!wr_rst_n) begin
            ready_q <= 1'b0;
            error_toggle_q <= 1'b0;
        end else begin
            ready_q <= 1'b1;
            error_toggle_q <= error_toggle_q ^ (overflow | lock_loss);
        end
    end

    // storage
    wire [EB_DEPTH*66-1:0] entry_data;

    genvar entry;
    generate
        for (entry = 0; entry < EB_DEPTH; entry = entry + 1) begin : gen_entry
            localparam integer INDEX_VALUE = entry;
            localparam [ADDR_BITS-1:0] INDEX = INDEX_VALUE[ADDR_BITS-1:0];
            wire entry_clk;
            reg [65:0] mem_q;

            dmt_clock_gate u_gate (
                .clk(wr_clk),
                .enable(accept & (wr_addr_q == INDEX)),
                .scan_en(scan_en),
                .gclk(entry_clk)
            );

            always @(posedge entry_clk)
                mem_q <= write_block;

            assign entry_data[entry*66 +: 66] = mem_q;
        end
    endgenerate

    // read side

    wire [PTR_BITS-1:0] wr_gray_seen;
    wire ready_seen;
    wire lock_seen;
    wire error_seen;

    dmt_sync #(
        .WIDTH(PTR_BITS)
    ) u_wr_gray_sync (
        .clk(rd_clk),
        .rst_n(rd_rst_n),
        .d(wr_gray_q),
        .q(wr_gray_seen)
    );

    dmt_sync u_ready_sync (
        .clk(rd_clk),
        .rst_n(rd_rst_n),
        .d(ready_q),
        .q(ready_seen)
    );

    dmt_sync u_lock_sync (
        .clk(rd_clk),
        .rst_n(rd_rst_n),
        .d(write_lock),
        .q(lock_seen)
    );

    dmt_sync u_error_sync (
        .clk(rd_clk),
        .rst_n(rd_rst_n),
        .d(error_toggle_q),
        .q(error_seen)
    );

    reg [1:0] settle_q;
    reg armed_q;
    reg open_q;
    reg [PTR_BITS-1:0] wr_ptr_core_q;
    reg moved_q;
    reg error_last_q;
    reg error_q;
    reg [PTR_BITS-1:0] rd_ptr_q;
    reg [ADDR_BITS-1:0] rd_addr_q;
    reg [PTR_BITS-1:0] rd_gray_q;
    reg head_valid_q;
    reg [65:0] head_q;
    reg head_marker_q;
    reg [1:0] head_lane_q;

    // the Gray bus is ignored until the reset-done flag has been seen low and then high.
    // a lane whose clock stopped keeps a stale flag and a stale pointer, and stays closed.
    // the low flag counts only after the synchronizer has left its own reset value
    wire [PTR_BITS-1:0] wr_ptr_decoded = from_gray(wr_gray_seen);

    always @(posedge rd_clk) begin
        if (!rd_rst_n) begin
            settle_q <= 2'd0;
            armed_q <= 1'b0;
            open_q <= 1'b0;
            wr_ptr_core_q <= {PTR_BITS{1'b0}};
            moved_q <= 1'b0;
            error_last_q <= 1'b0;
            error_q <= 1'b0;
        end else begin
            settle_q <= {settle_q[0], 1'b1};
            armed_q <= armed_q | (settle_q[1] & ~ready_seen);
            open_q <= armed_q & ready_seen;
            error_last_q <= error_seen;
            error_q <= open_q & (error_seen ^ error_last_q);
            if (open_q) begin
                wr_ptr_core_q <= wr_ptr_decoded;
                moved_q <= wr_ptr_decoded != wr_ptr_core_q;
            end else begin
                moved_q <= 1'b0;
            end
        end
    end

    // head register
    // wr_ptr_core_q is one cycle behind the synchronizer, so an entry is captured
    // no earlier than two core cycles after its pointer has crossed
    wire available = open_q & (wr_ptr_core_q != rd_ptr_q);
    wire load = available & (~head_valid_q | pop);
    wire [PTR_BITS-1:0] rd_ptr_next = (rd_ptr_q == PTR_LAST) ? {PTR_BITS{1'b0}} : rd_ptr_q + 1'b1;

    reg [65:0] selected;
    integer select_index;

    always @(*) begin
        selected = 66'd0;
        for (select_index = 0; select_index < EB_DEPTH; select_index = select_index + 1)
            selected = selected | (entry_data[select_index*66 +: 66] & {66{rd_addr_q == select_index[ADDR_BITS-1:0]}});
    end

    // alignment marker recognition
    wire [7:0] byte0 = selected[9:2];
    wire [7:0] byte1 = selected[17:10];
    wire [7:0] byte2 = selected[25:18];
    wire [7:0] byte4 = selected[41:34];
    wire [7:0] byte5 = selected[49:42];
    wire [7:0] byte6 = selected[57:50];
    wire [23:0] marker_code = {byte2, byte1, byte0};
    wire complement = ({byte6, byte5, byte4} == ~marker_code);
    wire control = (selected[1:0] == 2'b01);
    wire [3:0] code_match;

    assign code_match[0] = marker_code == 24'h477690;
    assign code_match[1] = marker_code == 24'hE6C4F0;
    assign code_match[2] = marker_code == 24'h9B65C5;
    assign code_match[3] = marker_code == 24'h3D79A2;

    wire marker = control & complement & (|code_match);
    wire [1:0] marker_lane = {code_match[3] | code_match[2], code_match[3] | code_match[1]};

    always @(posedge rd_clk) begin
        if (!rd_rst_n) begin
            rd_ptr_q <= {PTR_BITS{1'b0}};
            rd_addr_q <= {ADDR_BITS{1'b0}};
            rd_gray_q <= GRAY_ZERO;
            head_valid_q <= 1'b0;
        end else begin
            head_valid_q <= load | (head_valid_q & ~pop);
            if (load) begin
                rd_ptr_q <= rd_ptr_next;
                rd_addr_q <= (rd_addr_q == ADDR_LAST) ? {ADDR_BITS{1'b0}} : rd_addr_q + 1'b1;
                rd_gray_q <= to_gray(rd_ptr_next);
            end
        end
    end

    always @(posedge rd_clk) begin
        if (load) begin
            head_q <= selected;
            head_marker_q <= marker;
            head_lane_q <= marker_lane;
        end
    end

    dmt_sync #(
        .WIDTH(PTR_BITS)
    ) u_rd_gray_sync (
        .clk(wr_clk),
        .rst_n(wr_rst_n),
        .d(rd_gray_q),
        .q(rd_gray_seen)
    );

    assign head_valid = head_valid_q;
    assign head_block = head_q;
    assign head_marker = head_marker_q;
    assign head_lane = head_lane_q;
    assign lane_open = open_q;
    assign lane_lock = open_q & lock_seen;
    assign moved = moved_q;
    assign lane_error = error_q;

endmodule
