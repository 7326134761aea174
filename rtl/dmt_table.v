module dmt_table (
    input clk,
    input rst_n,
    input lookup_valid,
    input [63:0] lookup_digest,
    input [43:0] lookup_timestamp,
    input [5:0] lookup_tap,
    input [5:0] lookup_segment,
    input [7:0] lookup_stamp,
    input [7:0] cycle_count,
    output lookup_ready,
    input [31:0] epoch_cycles,
    input [6:0] window,
    input [4:0] chain_limit,
    output res_valid,
    output [127:0] res_data,
    input res_ready,
    output clearing,
    output [2:0] stash_count,
    output [12:0] fill_count,
    output [6:0] epoch,
    output ev_lookup,
    output ev_match,
    output ev_insert,
    output ev_repeat,
    output ev_overflow,
    output [1:0] ev_aged,
    output ev_chain_loss,
    output ev_relocation,
    output ev_latency,
    output [7:0] latency,
    input scan_en
);

    localparam [3:0] QUEUE_PLACES = 4'd12;
    localparam [3:0] RESULT_PLACES = 4'd8;
    localparam [6:0] WINDOW_MAX = 7'd120;

    // configuration
    reg [4:0] chain_limit_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            chain_limit_q <= 5'd16;
        end else begin
            chain_limit_q <= (chain_limit == 5'd0) ? 5'd1 : chain_limit;
        end
    end

    // oldest epoch inside the window, and whether the window runs past epoch 0
    // The bounds are registered together with the epoch, so that the decide cycle judges expiry by compares rather than by a subtraction.
    wire [6:0] epoch_next;
    wire [6:0] window_limited;
    wire [6:0] oldest_next;
    reg [6:0] oldest_q;
    reg wrap_q;

    assign window_limited = (window > WINDOW_MAX) ? WINDOW_MAX : window;
    assign oldest_next = epoch_next - window_limited;

    always @(posedge clk) begin
        if (!rst_n) begin
            oldest_q <= 7'd112;
            wrap_q <= 1'b1;
        end else begin
            oldest_q <= oldest_next;
            wrap_q <= oldest_next > epoch_next;
        end
    end

    // clearing sweep
    reg clearing_q;
    reg [7:0] clear_row_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            clearing_q <= 1'b1;
            clear_row_q <= 8'd0;
        end else if (clearing_q) begin
            clearing_q <= clear_row_q != 8'd255;
            clear_row_q <= clear_row_q + 8'd1;
        end
    end

    // units
    wire age_pending;
    wire age_urgent;
    wire [10:0] age_bucket;
    wire [6:0] epoch_now;

    wire [3:0] stash_valid;
    wire [4*127-1:0] stash_entries;
    wire [3:0] stash_halves;
    wire [4*5-1:0] stash_counts;
    wire [2:0] stash_held;
    wire stash_free_any;
    wire [1:0] stash_free_slot;
    wire stash_next_any;
    wire [1:0] stash_next_slot;

    wire stash_unmark;
    wire [1:0] stash_unmark_slot;
    wire stash_drop;
    wire [1:0] stash_drop_slot;
    wire stash_fill;
    wire stash_load;
    wire [1:0] stash_load_slot;
    wire [126:0] stash_load_entry;
    wire stash_load_half;
    wire [4:0] stash_load_count;

    wire dec_write;
    wire dec_aging;
    wire dec_needed;
    wire [10:0] dec_address;
    wire [255:0] dec_image;
    wire queue_unused;
    wire [1:0] result_unused;
    wire push0;
    wire [127:0] record0;
    wire [7:0] stamp0;
    wire push1;
    wire [127:0] record1;
    wire result_pop;

    wire queue_hit1;
    wire [255:0] queue_image1;
    wire queue_hit2;
    wire [255:0] queue_image2;
    wire write1;
    wire [1:0] write1_bank;
    wire [7:0] write1_row;
    wire [255:0] write1_image;
    wire write2;
    wire [1:0] write2_bank;
    wire [7:0] write2_row;
    wire [255:0] write2_image;
    wire [1:0] sent;

    wire [8*256-1:0] read_data;

    // credits
    reg [3:0] queue_free_q;
    reg [3:0] result_free_q;

    wire can_queue;
    wire can_result1;
    wire can_result2;
    wire age_first;
    wire reloc_first;
    wire ready;
    wire take_lookup;
    wire take_reloc;
    wire take_age;
    wire take_any;
    wire [3:0] queue_back;
    wire [3:0] result_back;
    wire [3:0] result_take;

    assign can_queue = queue_free_q != 4'd0;
    assign can_result1 = result_free_q != 4'd0;
    assign can_result2 = result_free_q > 4'd1;

    // issue selection
    // A late aging sweep takes the slot first, then relocation with two or more entries held, then lookups.
    assign age_first = !clearing_q && age_pending && age_urgent && can_queue && can_result2;
    assign reloc_first = !clearing_q && (stash_held > 3'd1) && stash_next_any && can_queue && can_result1;
    assign ready = !clearing_q && can_queue && can_result1 && !age_first && !reloc_first;

    assign take_lookup = lookup_valid && ready;
    assign take_reloc = !clearing_q && !age_first && !take_lookup && stash_next_any && can_queue && can_result1;
    assign take_age = !clearing_q && !take_lookup && !take_reloc && age_pending && can_queue && can_result2;
    assign take_any = take_lookup || take_reloc || take_age;

    // A queue place is returned as its image is sent to the bank, two edges before the entry frees, because no operation issued after that can reach the queue sooner than four edges later.
    assign queue_back = {3'b000, sent[0]} + {3'b000, sent[1]} + {3'b000, queue_unused};
    assign result_back = {3'b000, result_pop} + {2'b00, result_unused};
    assign result_take = take_age ? 4'd2 : {3'b000, take_any};

    always @(posedge clk) begin
        if (!rst_n) begin
            queue_free_q <= QUEUE_PLACES;
            result_free_q <= RESULT_PLACES;
        end else begin
            queue_free_q <= queue_free_q - {3'b000, take_any} + queue_back;
            result_free_q <= result_free_q - result_take + result_back;
        end
    end

    // issue register
    reg iss_lookup_q;
    reg iss_reloc_q;
    reg iss_age_q;
    reg [63:0] iss_digest_q;
    reg [43:0] iss_timestamp_q;
    reg [5:0] iss_tap_q;
    reg [5:0] iss_segment_q;
    reg [7:0] iss_stamp_q;
    reg [1:0] iss_slot_q;
    reg iss_use2_q;
    reg [7:0] iss_read_q;
    reg [9:0] iss_address1_q;
    reg [9:0] iss_address2_q;

    wire [63:0] issue_digest;
    wire stash_half;
    wire [9:0] hash1;
    wire [9:0] hash2;

    // The hashes are taken before the issue register, so that the write queue can choose, in this same cycle, a write that avoids the banks this operation will read.
    assign issue_digest = take_lookup ? lookup_digest : stash_entries[stash_next_slot*127 +: 64];
    assign stash_half = stash_halves[stash_next_slot];

    dmt_hash u_hash (
        .digest(issue_digest),
        .hash1(hash1),
        .hash2(hash2)
    );

    // banks that the issuing operation reads, three edges later
    // a relocation step reads the half that its entry did not leave
    wire issue_use1;
    wire issue_use2;
    wire [9:0] issue_address1;
    wire [9:0] issue_address2;
    wire [7:0] read_issue;

    assign issue_use1 = take_lookup || (take_reloc && stash_half) || (take_age && !age_bucket[10]);
    assign issue_use2 = take_lookup || (take_reloc && !stash_half) || (take_age && age_bucket[10]);
    assign issue_address1 = take_age ? age_bucket[9:0] : hash1;
    assign issue_address2 = take_age ? age_bucket[9:0] : hash2;
    assign read_issue[3:0] = {4{issue_use1}} & (4'b0001 << issue_address1[9:8]);
    assign read_issue[7:4] = {4{issue_use2}} & (4'b0001 << issue_address2[9:8]);

    always @(posedge clk) begin
        if (!rst_n) begin
            iss_lookup_q <= 1'b0;
            iss_reloc_q <= 1'b0;
            iss_age_q <= 1'b0;
            iss_use2_q <= 1'b0;
            iss_read_q <= 8'd0;
        end else begin
            iss_lookup_q <= take_lookup;
            iss_reloc_q <= take_reloc;
            iss_age_q <= take_age;
            iss_use2_q <= issue_use2;
            // one read flag for each bank, so that no decoded select is fanned out to the outer banks
            iss_read_q <= read_issue;
        end
    end

    always @(posedge clk) begin
        iss_digest_q <= issue_digest;
        iss_timestamp_q <= lookup_timestamp;
        iss_tap_q <= lookup_tap;
        iss_segment_q <= lookup_segment;
        iss_stamp_q <= lookup_stamp;
        iss_slot_q <= stash_next_slot;
        iss_address1_q <= issue_address1;
        iss_address2_q <= issue_address2;
    end

    // hash stage
    reg hs_lookup_q;
    reg hs_reloc_q;
    reg hs_age_q;
    reg [63:0] hs_digest_q;
    reg [43:0] hs_timestamp_q;
    reg [5:0] hs_tap_q;
    reg [5:0] hs_segment_q;
    reg [7:0] hs_stamp_q;
    reg [1:0] hs_slot_q;
    reg hs_half_q;
    reg [9:0] hs_address1_q;
    reg [9:0] hs_address2_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            hs_lookup_q <= 1'b0;
            hs_reloc_q <= 1'b0;
            hs_age_q <= 1'b0;
        end else begin
            hs_lookup_q <= iss_lookup_q;
            hs_reloc_q <= iss_reloc_q;
            hs_age_q <= iss_age_q;
        end
    end

    always @(posedge clk) begin
        hs_digest_q <= iss_digest_q;
        hs_timestamp_q <= iss_timestamp_q;
        hs_tap_q <= iss_tap_q;
        hs_segment_q <= iss_segment_q;
        hs_stamp_q <= iss_stamp_q;
        hs_slot_q <= iss_slot_q;
        hs_half_q <= iss_use2_q;
        hs_address1_q <= iss_address1_q;
        hs_address2_q <= iss_address2_q;
    end

    // read stage
    reg rd_lookup_q;
    reg rd_reloc_q;
    reg rd_age_q;
    reg [63:0] rd_digest_q;
    reg [43:0] rd_timestamp_q;
    reg [5:0] rd_tap_q;
    reg [5:0] rd_segment_q;
    reg [7:0] rd_stamp_q;
    reg [1:0] rd_slot_q;
    reg rd_half_q;
    reg [9:0] rd_address1_q;
    reg [9:0] rd_address2_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            rd_lookup_q <= 1'b0;
            rd_reloc_q <= 1'b0;
            rd_age_q <= 1'b0;
        end else begin
            rd_lookup_q <= hs_lookup_q;
            rd_reloc_q <= hs_reloc_q;
            rd_age_q <= hs_age_q;
        end
    end

    always @(posedge clk) begin
        rd_digest_q <= hs_digest_q;
        rd_timestamp_q <= hs_timestamp_q;
        rd_tap_q <= hs_tap_q;
        rd_segment_q <= hs_segment_q;
        rd_stamp_q <= hs_stamp_q;
        rd_slot_q <= hs_slot_q;
        rd_half_q <= hs_half_q;
        rd_address1_q <= hs_address1_q;
        rd_address2_q <= hs_address2_q;
    end

    // forwarding select of the decide register, one cycle early
    reg same1_q;
    reg same2_q;

    always @(posedge clk) begin
        same1_q <= hs_address1_q == rd_address1_q;
        same2_q <= hs_address2_q == rd_address2_q;
    end

    // banks
    // A write is chosen while the operation that reads in the same SRAM cycle issues. Its image leaves the queue from registered selects in the next cycle and reaches the bank from the half's data register in the cycle after.
    wire [7:0] bank_data;
    wire [15:0] bank_match;
    wire [15:0] bank_same_tap;
    wire [255:0] pair_digest;
    wire [23:0] pair_tap;
    wire [7:0] write1_next_row;
    wire [7:0] write2_next_row;

    assign write1_next_row = clearing_q ? clear_row_q : write1_row;
    assign write2_next_row = clearing_q ? clear_row_q : write2_row;

    // write data, one register for each half
    // One register feeds the four banks of its half, so that the wire to the outer banks has a cycle of its own. A register beside each bank would put that wire in the cycle of the queue's select.
    reg [255:0] write1_data_q;
    reg [255:0] write2_data_q;
    wire write1_clk;
    wire write2_clk;

    dmt_clock_gate u_write1_gate (
        .clk(clk),
        .enable(write1 || clearing_q),
        .scan_en(scan_en),
        .gclk(write1_clk)
    );

    dmt_clock_gate u_write2_gate (
        .clk(clk),
        .enable(write2 || clearing_q),
        .scan_en(scan_en),
        .gclk(write2_clk)
    );

    always @(posedge write1_clk) begin
        write1_data_q <= write1_image;
    end

    always @(posedge write2_clk) begin
        write2_data_q <= write2_image;
    end

    genvar bank;

    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : g_bank
            localparam integer INDEX = bank % 4;
            reg data_q;
            wire write;
            wire reading;

            if (bank < 4) begin : g_half1
                assign write = clearing_q || (write1 && (write1_bank == INDEX[1:0]));

                dmt_sram_bank u_sram (
                    .clk(clk),
                    .rst_n(rst_n),
                    .read(iss_read_q[bank]),
                    .read_row(iss_address1_q[7:0]),
                    .write(write),
                    .write_row(write1_next_row),
                    .write_data(write1_data_q),
                    .reading(reading),
                    .read_data(read_data[bank*256 +: 256])
                );
            end else begin : g_half2
                assign write = clearing_q || (write2 && (write2_bank == INDEX[1:0]));

                dmt_sram_bank u_sram (
                    .clk(clk),
                    .rst_n(rst_n),
                    .read(iss_read_q[bank]),
                    .read_row(iss_address2_q[7:0]),
                    .write(write),
                    .write_row(write2_next_row),
                    .write_data(write2_data_q),
                    .reading(reading),
                    .read_data(read_data[bank*256 +: 256])
                );
            end

            // The row is compared beside its bank, so that only the results cross to the decision. Each bank pair has its own copy of the digest and tap, which reaches the compare from nearby.
            wire [1:0] match;
            wire [1:0] same_tap;

            if (bank % 2 == 0) begin : g_pair
                reg [63:0] digest_q;
                reg [5:0] tap_q;

                always @(posedge clk) begin
                    digest_q <= hs_digest_q;
                    tap_q <= hs_tap_q;
                end

                assign pair_digest[bank/2*64 +: 64] = digest_q;
                assign pair_tap[bank/2*6 +: 6] = tap_q;
            end

            dmt_table_row_check u_check (
                .digests({read_data[bank*256+128 +: 64], read_data[bank*256 +: 64]}),
                .taps({read_data[bank*256+236 +: 6], read_data[bank*256+108 +: 6]}),
                .valid({read_data[bank*256+255], read_data[bank*256+127]}),
                .digest(pair_digest[bank/2*64 +: 64]),
                .tap(pair_tap[bank/2*6 +: 6]),
                .match(match),
                .same_tap(same_tap)
            );

            assign bank_match[bank*2 +: 2] = {2{data_q}} & match;
            assign bank_same_tap[bank*2 +: 2] = {2{data_q}} & same_tap;

            // one-hot select of the read data in the decide cycle, from the read flag beside the bank
            always @(posedge clk) begin
                if (!rst_n) begin
                    data_q <= 1'b0;
                end else begin
                    data_q <= reading;
                end
            end

            assign bank_data[bank] = data_q;
        end
    endgenerate

    // write queue
    dmt_write_queue u_write_queue (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .push(dec_write),
        .push_aging(dec_aging),
        .push_needed(dec_needed),
        .push_address(dec_address),
        .push_image(dec_image),
        .read_issue(read_issue),
        .key1_next(hs_address1_q),
        .key2_next(hs_address2_q),
        .hit1(queue_hit1),
        .image1(queue_image1),
        .hit2(queue_hit2),
        .image2(queue_image2),
        .write1(write1),
        .write1_bank(write1_bank),
        .write1_row(write1_row),
        .write1_image(write1_image),
        .write2(write2),
        .write2_bank(write2_bank),
        .write2_row(write2_row),
        .write2_image(write2_image),
        .sent(sent)
    );

    // stash and relocation
    dmt_stash u_stash (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .mark_set(take_reloc),
        .mark_slot(stash_next_slot),
        .unmark(stash_unmark),
        .unmark_slot(stash_unmark_slot),
        .drop(stash_drop),
        .drop_slot(stash_drop_slot),
        .fill(stash_fill),
        .load(stash_load),
        .order(rd_lookup_q && stash_free_any),
        .load_slot(stash_load_slot),
        .load_entry(stash_load_entry),
        .load_half(stash_load_half),
        .load_count(stash_load_count),
        .valid(stash_valid),
        .entries(stash_entries),
        .halves(stash_halves),
        .counts(stash_counts),
        .held(stash_held),
        .free_any(stash_free_any),
        .free_slot(stash_free_slot),
        .next_any(stash_next_any),
        .next_slot(stash_next_slot)
    );

    // aging
    dmt_aging u_aging (
        .clk(clk),
        .rst_n(rst_n),
        .epoch_cycles(epoch_cycles),
        .step_issue(take_age),
        .epoch(epoch_now),
        .epoch_next(epoch_next),
        .step_pending(age_pending),
        .step_urgent(age_urgent),
        .step_bucket(age_bucket)
    );

    // decide and result stages
    dmt_table_decide u_decide (
        .clk(clk),
        .rst_n(rst_n),
        .rd_lookup(rd_lookup_q),
        .rd_reloc(rd_reloc_q),
        .rd_age(rd_age_q),
        .rd_digest(rd_digest_q),
        .rd_timestamp(rd_timestamp_q),
        .rd_tap(rd_tap_q),
        .rd_segment(rd_segment_q),
        .rd_stamp(rd_stamp_q),
        .rd_slot(rd_slot_q),
        .rd_half(rd_half_q),
        .rd_address1(rd_address1_q),
        .rd_address2(rd_address2_q),
        .rd_same1(same1_q),
        .rd_same2(same2_q),
        .read_data(read_data),
        .bank_data(bank_data),
        .bank_match(bank_match),
        .bank_same_tap(bank_same_tap),
        .queue_hit1(queue_hit1),
        .queue_image1(queue_image1),
        .queue_hit2(queue_hit2),
        .queue_image2(queue_image2),
        .stash_valid(stash_valid),
        .stash_entries(stash_entries),
        .stash_counts(stash_counts),
        .stash_free_any(stash_free_any),
        .stash_free_slot(stash_free_slot),
        .epoch(epoch_now),
        .oldest(oldest_q),
        .wrap(wrap_q),
        .chain_limit(chain_limit_q),
        .stash_unmark(stash_unmark),
        .stash_unmark_slot(stash_unmark_slot),
        .stash_drop(stash_drop),
        .stash_drop_slot(stash_drop_slot),
        .stash_fill(stash_fill),
        .stash_load(stash_load),
        .stash_load_slot(stash_load_slot),
        .stash_load_entry(stash_load_entry),
        .stash_load_half(stash_load_half),
        .stash_load_count(stash_load_count),
        .dec_write(dec_write),
        .dec_aging(dec_aging),
        .dec_needed(dec_needed),
        .dec_address(dec_address),
        .dec_image(dec_image),
        .queue_unused(queue_unused),
        .result_unused(result_unused),
        .push0(push0),
        .record0(record0),
        .stamp0(stamp0),
        .push1(push1),
        .record1(record1),
        .ev_lookup(ev_lookup),
        .ev_match(ev_match),
        .ev_insert(ev_insert),
        .ev_repeat(ev_repeat),
        .ev_overflow(ev_overflow),
        .ev_aged(ev_aged),
        .ev_chain_loss(ev_chain_loss),
        .ev_relocation(ev_relocation)
    );

    // result FIFO and north output register
    dmt_result_fifo u_result_fifo (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .push0(push0),
        .record0(record0),
        .stamp0(stamp0),
        .push1(push1),
        .record1(record1),
        .cycle_count(cycle_count),
        .pop(result_pop),
        .res_valid(res_valid),
        .res_data(res_data),
        .res_ready(res_ready),
        .ev_latency(ev_latency),
        .latency(latency)
    );

    // entries held in rows and stash
    reg [12:0] fill_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            fill_q <= 13'd0;
        end else begin
            fill_q <= fill_q + {12'd0, ev_insert} - {12'd0, ev_match} - {11'd0, ev_aged} - {12'd0, ev_chain_loss};
        end
    end

    assign lookup_ready = ready;
    assign clearing = clearing_q;
    assign stash_count = stash_held;
    assign fill_count = fill_q;
    assign epoch = epoch_now;

endmodule
