module dmt_framer (
    input clk,
    input rst_n,
    input word_valid,
    input [63:0] word,
    input [63:0] ts_offset,
    output record_valid,
    output [191:0] record,
    output crc_event,
    output in_sync
);

    // reflected CRC-32, one bit per step, least significant bit first
    function [31:0] crc_word;
        input [31:0] state;
        input [63:0] data;
        integer bit_index;
        reg [31:0] value;
        begin
            value = state;
            for (bit_index = 0; bit_index < 64; bit_index = bit_index + 1)
                value = (value >> 1) ^ ((value[0] ^ data[bit_index]) ? 32'hEDB88320 : 32'd0);
            crc_word = value;
        end
    endfunction

    function [31:0] crc_half;
        input [31:0] state;
        input [31:0] data;
        integer bit_index;
        reg [31:0] value;
        begin
            value = state;
            for (bit_index = 0; bit_index < 32; bit_index = bit_index + 1)
                value = (value >> 1) ^ ((value[0] ^ data[bit_index]) ? 32'hEDB88320 : 32'd0);
            crc_half = value;
        end
    endfunction

    // the CRC over the 160 record bits is linear, so each word adds its own share.
    // a share is the word run from a cleared state and then through the zero bits that
    // follow it in the record, and the initial value gives a constant share
    function [31:0] share_first;
        input [63:0] data;
        begin
            share_first = crc_half(crc_half(crc_half(crc_word(32'd0, data), 32'd0), 32'd0), 32'd0);
        end
    endfunction

    function [31:0] share_second;
        input [63:0] data;
        begin
            share_second = crc_half(crc_word(32'd0, data), 32'd0);
        end
    endfunction

    function [31:0] share_initial;
        input [31:0] state;
        begin
            share_initial = crc_half(crc_half(crc_half(crc_half(crc_half(state, 32'd0), 32'd0), 32'd0), 32'd0), 32'd0);
        end
    endfunction

    localparam [31:0] INITIAL_SHARE = share_initial(32'hFFFFFFFF);

    localparam [1:0] HUNT = 2'd0;
    localparam [1:0] CONFIRM = 2'd1;
    localparam [1:0] SYNC = 2'd2;

    // window of the last three words
    reg [63:0] word0_q;
    reg [63:0] word1_q;
    reg [63:0] word2_q;
    reg [31:0] first_share1_q;
    reg [31:0] first_share2_q;
    reg [31:0] second_share2_q;
    reg [31:0] crc_q;
    reg [1:0] fill_q;
    reg check_q;

    always @(posedge clk) begin
        if (word_valid) begin
            word0_q <= word1_q;
            word1_q <= word2_q;
            word2_q <= word;
            first_share1_q <= first_share2_q;
            first_share2_q <= share_first(word);
            second_share2_q <= share_second(word);
            crc_q <= ~(INITIAL_SHARE ^ first_share1_q ^ second_share2_q ^ crc_half(32'd0, word[31:0]));
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            fill_q <= 2'd0;
            check_q <= 1'b0;
        end else begin
            check_q <= word_valid & (fill_q == 2'd3 || fill_q == 2'd2);
            if (word_valid && fill_q != 2'd3)
                fill_q <= fill_q + 2'd1;
        end
    end

    // record delineation
    reg [1:0] state_q;
    reg [1:0] phase_q;
    reg [1:0] bad_q;
    reg crc_event_q;

    wire crc_good = crc_q == word2_q[63:32];
    wire boundary = phase_q == 2'd2;
    wire deliver = check_q & boundary & crc_good & (state_q != HUNT);

    always @(posedge clk) begin
        if (!rst_n) begin
            state_q <= HUNT;
            phase_q <= 2'd0;
            bad_q <= 2'd0;
            crc_event_q <= 1'b0;
        end else begin
            crc_event_q <= 1'b0;
            if (check_q) begin
                phase_q <= boundary ? 2'd0 : phase_q + 2'd1;
                case (state_q)
                    HUNT: begin
                        phase_q <= 2'd0;
                        if (crc_good) begin
                            state_q <= CONFIRM;
                            crc_event_q <= 1'b1;
                        end
                    end
                    CONFIRM: begin
                        if (boundary) begin
                            state_q <= crc_good ? SYNC : HUNT;
                            bad_q <= 2'd0;
                        end
                    end
                    default: begin
                        if (boundary && crc_good) begin
                            bad_q <= 2'd0;
                        end else if (boundary) begin
                            crc_event_q <= 1'b1;
                            bad_q <= bad_q + 2'd1;
                            if (bad_q == 2'd3)
                                state_q <= HUNT;
                        end
                    end
                endcase
            end
        end
    end

    // timestamp offset, low half with the delineation and high half on the way out
    reg record_valid_q;
    reg [63:0] digest_q;
    reg [63:0] word2_out_q;
    reg [31:0] ts_high_q;
    reg [31:0] offset_high_q;
    reg [31:0] ts_low_q;
    reg carry_q;

    wire [32:0] low_sum = {1'b0, word1_q[31:0]} + {1'b0, ts_offset[31:0]};

    always @(posedge clk) begin
        if (!rst_n)
            record_valid_q <= 1'b0;
        else
            record_valid_q <= deliver;
    end

    always @(posedge clk) begin
        if (deliver) begin
            digest_q <= word0_q;
            word2_out_q <= word2_q;
            ts_high_q <= word1_q[63:32];
            offset_high_q <= ts_offset[63:32];
            ts_low_q <= low_sum[31:0];
            carry_q <= low_sum[32];
        end
    end

    wire [31:0] high_sum = ts_high_q + offset_high_q + {31'd0, carry_q};

    assign record_valid = record_valid_q;
    assign record = {word2_out_q, high_sum, ts_low_q, digest_q};
    assign crc_event = crc_event_q;
    assign in_sync = state_q == SYNC;

endmodule
