module dmt_table_decide (
    input clk,
    input rst_n,
    input rd_lookup,
    input rd_reloc,
    input rd_age,
    input [63:0] rd_digest,
    input [43:0] rd_timestamp,
    input [5:0] rd_tap,
    input [5:0] rd_segment,
    input [1:0] rd_slot,
    input rd_half,
    input [9:0] rd_address1,
    input [9:0] rd_address2,
    input [8*256-1:0] read_data,
    input [7:0] bank_data,
    input queue_hit1,
    input [255:0] queue_image1,
    input queue_hit2,
    input [255:0] queue_image2,
    input [3:0] stash_valid,
    input [4*127-1:0] stash_entries,
    input [4*5-1:0] stash_counts,
    input stash_free_any,
    input [1:0] stash_free_slot,
    input [6:0] epoch,
    input [6:0] window,
    input [4:0] chain_limit,
    output stash_unmark,
    output [1:0] stash_unmark_slot,
    output stash_drop,
    output [1:0] stash_drop_slot,
    output stash_fill,
    output stash_load,
    output [1:0] stash_load_slot,
    output [126:0] stash_load_entry,
    output stash_load_half,
    output [4:0] stash_load_count,
    output dec_write,
    output [10:0] dec_address,
    output [255:0] dec_image,
    output queue_unused,
    output [1:0] result_unused,
    output push0,
    output [127:0] record0,
    output push1,
    output [127:0] record1,
    output ev_lookup,
    output ev_match,
    output ev_insert,
    output ev_repeat,
    output ev_overflow,
    output [1:0] ev_aged,
    output ev_chain_loss,
    output ev_relocation
);

    localparam [1:0] KIND_DELAY = 2'd1;
    localparam [1:0] KIND_AGED = 2'd2;
    localparam [1:0] KIND_CHAIN = 2'd3;

    // decide register
    reg dec_write_q;
    reg [10:0] dec_address_q;
    reg [255:0] dec_image_q;
    reg dec_result0_q;
    reg dec_result1_q;
    reg [1:0] dec_kind_q;
    reg dec_from_stash_q;
    reg dec_way_q;
    reg [1:0] dec_slot_q;
    reg [43:0] dec_timestamp_q;
    reg [5:0] dec_tap_q;
    reg dec_taken_q;
    reg [1:0] dec_credits_q;
    reg ev_lookup_q;
    reg ev_match_q;
    reg ev_insert_q;
    reg ev_repeat_q;
    reg ev_overflow_q;
    reg [1:0] ev_aged_q;
    reg ev_chain_loss_q;
    reg ev_relocation_q;

    wire [255:0] bank1;
    wire [255:0] bank2;

    wire dec_hit1;
    wire dec_hit2;
    wire [255:0] row1;
    wire [255:0] row2;
    wire [253:0] alternate_fields;
    wire [3:0] way_valid;
    wire [3:0] way_match;
    wire [3:0] way_same_tap;
    wire [3:0] stash_match;
    wire [3:0] stash_same_tap;
    wire [1:0] stash_match_slot;
    wire row_hit;
    wire stash_hit;
    wire hit;
    wire same_tap;
    wire bucket1_full;
    wire bucket2_full;
    wire lookup_repeat;
    wire lookup_match;
    wire lookup_insert;
    wire lookup_evict;
    wire lookup_overflow;
    wire insert_half;
    wire insert_way;
    wire [126:0] moving_entry;
    wire [4:0] moving_count;
    wire [4:0] next_count;
    wire alternate_valid0;
    wire alternate_valid1;
    wire reloc_go;
    wire reloc_swap;
    wire reloc_way;
    wire chain_loss;
    wire expired0;
    wire expired1;
    wire image_half;
    wire [255:0] base;
    wire put;
    wire put_way;
    wire [127:0] put_entry;
    wire clear0;
    wire clear1;
    wire [127:0] image0;
    wire [127:0] image1;
    wire write;
    wire result0;
    wire result1;
    wire [1:0] results;
    wire [1:0] credits;
    wire [119:0] held0;
    wire [119:0] held1;
    wire [43:0] delay;

    // bank select
    assign bank1 = ({256{bank_data[0]}} & read_data[0 +: 256]) | ({256{bank_data[1]}} & read_data[256 +: 256]) | ({256{bank_data[2]}} & read_data[512 +: 256]) | ({256{bank_data[3]}} & read_data[768 +: 256]);
    assign bank2 = ({256{bank_data[4]}} & read_data[1024 +: 256]) | ({256{bank_data[5]}} & read_data[1280 +: 256]) | ({256{bank_data[6]}} & read_data[1536 +: 256]) | ({256{bank_data[7]}} & read_data[1792 +: 256]);

    // forwarding, the decide register being younger than every queued image
    assign dec_hit1 = dec_write_q && (dec_address_q == {1'b0, rd_address1});
    assign dec_hit2 = dec_write_q && (dec_address_q == {1'b1, rd_address2});
    assign row1 = dec_hit1 ? dec_image_q : queue_hit1 ? queue_image1 : bank1;
    assign row2 = dec_hit2 ? dec_image_q : queue_hit2 ? queue_image2 : bank2;

    // compares on each source of a row
    // Every source is compared in parallel and only the results are selected, so the forwarding selects do not wait on the SRAM data or the other way round.
    wire [1:0] dec_match;
    wire [1:0] dec_same_tap;
    wire [1:0] dec_expired;
    wire [1:0] queue_match1;
    wire [1:0] queue_same_tap1;
    wire [1:0] queue_expired1;
    wire [1:0] bank_match1;
    wire [1:0] bank_same_tap1;
    wire [1:0] bank_expired1;
    wire [1:0] queue_match2;
    wire [1:0] queue_same_tap2;
    wire [1:0] queue_expired2;
    wire [1:0] bank_match2;
    wire [1:0] bank_same_tap2;
    wire [1:0] bank_expired2;
    wire [1:0] valid1;
    wire [1:0] match1;
    wire [1:0] same_tap1;
    wire [1:0] expired1_row;
    wire [1:0] valid2;
    wire [1:0] match2;
    wire [1:0] same_tap2;
    wire [1:0] expired2_row;

    dmt_table_row_check u_dec_check (
        .digests({dec_image_q[191:128], dec_image_q[63:0]}),
        .taps({dec_image_q[241:236], dec_image_q[113:108]}),
        .epochs({dec_image_q[254:248], dec_image_q[126:120]}),
        .valid({dec_image_q[255], dec_image_q[127]}),
        .digest(rd_digest),
        .tap(rd_tap),
        .epoch(epoch),
        .window(window),
        .match(dec_match),
        .same_tap(dec_same_tap),
        .expired(dec_expired)
    );

    dmt_table_row_check u_queue_check1 (
        .digests({queue_image1[191:128], queue_image1[63:0]}),
        .taps({queue_image1[241:236], queue_image1[113:108]}),
        .epochs({queue_image1[254:248], queue_image1[126:120]}),
        .valid({queue_image1[255], queue_image1[127]}),
        .digest(rd_digest),
        .tap(rd_tap),
        .epoch(epoch),
        .window(window),
        .match(queue_match1),
        .same_tap(queue_same_tap1),
        .expired(queue_expired1)
    );

    dmt_table_row_check u_bank_check1 (
        .digests({bank1[191:128], bank1[63:0]}),
        .taps({bank1[241:236], bank1[113:108]}),
        .epochs({bank1[254:248], bank1[126:120]}),
        .valid({bank1[255], bank1[127]}),
        .digest(rd_digest),
        .tap(rd_tap),
        .epoch(epoch),
        .window(window),
        .match(bank_match1),
        .same_tap(bank_same_tap1),
        .expired(bank_expired1)
    );

    dmt_table_row_check u_queue_check2 (
        .digests({queue_image2[191:128], queue_image2[63:0]}),
        .taps({queue_image2[241:236], queue_image2[113:108]}),
        .epochs({queue_image2[254:248], queue_image2[126:120]}),
        .valid({queue_image2[255], queue_image2[127]}),
        .digest(rd_digest),
        .tap(rd_tap),
        .epoch(epoch),
        .window(window),
        .match(queue_match2),
        .same_tap(queue_same_tap2),
        .expired(queue_expired2)
    );

    dmt_table_row_check u_bank_check2 (
        .digests({bank2[191:128], bank2[63:0]}),
        .taps({bank2[241:236], bank2[113:108]}),
        .epochs({bank2[254:248], bank2[126:120]}),
        .valid({bank2[255], bank2[127]}),
        .digest(rd_digest),
        .tap(rd_tap),
        .epoch(epoch),
        .window(window),
        .match(bank_match2),
        .same_tap(bank_same_tap2),
        .expired(bank_expired2)
    );

    assign valid1 = {row1[255], row1[127]};
    assign match1 = dec_hit1 ? dec_match : queue_hit1 ? queue_match1 : bank_match1;
    assign same_tap1 = dec_hit1 ? dec_same_tap : queue_hit1 ? queue_same_tap1 : bank_same_tap1;
    assign expired1_row = dec_hit1 ? dec_expired : queue_hit1 ? queue_expired1 : bank_expired1;
    assign valid2 = {row2[255], row2[127]};
    assign match2 = dec_hit2 ? dec_match : queue_hit2 ? queue_match2 : bank_match2;
    assign same_tap2 = dec_hit2 ? dec_same_tap : queue_hit2 ? queue_same_tap2 : bank_same_tap2;
    assign expired2_row = dec_hit2 ? dec_expired : queue_hit2 ? queue_expired2 : bank_expired2;

    // lookup compare
    assign way_valid = {valid2, valid1};
    assign way_match = {match2, match1};
    assign way_same_tap = {same_tap2, same_tap1};

    genvar slot;

    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : g_stash
            assign stash_match[slot] = stash_valid[slot] && (stash_entries[slot*127 +: 64] == rd_digest);
            assign stash_same_tap[slot] = stash_entries[slot*127+108 +: 6] == rd_tap;
        end
    endgenerate

    assign stash_match_slot = {stash_match[3] || stash_match[2], stash_match[3] || stash_match[1]};

    assign row_hit = way_match != 4'b0000;
    assign stash_hit = stash_match != 4'b0000;
    assign hit = row_hit || stash_hit;
    assign same_tap = ((way_match & way_same_tap) != 4'b0000) || ((stash_match & stash_same_tap) != 4'b0000);

    // lookup action
    assign bucket1_full = way_valid[0] && way_valid[1];
    assign bucket2_full = way_valid[2] && way_valid[3];

    assign lookup_repeat = rd_lookup && hit && same_tap;
    assign lookup_match = rd_lookup && hit && !same_tap;
    assign lookup_insert = rd_lookup && !hit && !(bucket1_full && bucket2_full && !stash_free_any);
    assign lookup_evict = rd_lookup && !hit && bucket1_full && bucket2_full && stash_free_any;
    assign lookup_overflow = rd_lookup && !hit && bucket1_full && bucket2_full && !stash_free_any;

    // empty way of bucket 1, then of bucket 2, else way d[0] of bucket 1
    assign insert_half = bucket1_full && !bucket2_full;
    assign insert_way = bucket1_full ? (bucket2_full ? rd_digest[0] : way_valid[2]) : way_valid[0];

    // relocation step
    assign moving_entry = stash_entries[rd_slot*127 +: 127];
    assign moving_count = stash_counts[rd_slot*5 +: 5];
    assign next_count = moving_count + 5'd1;

    assign alternate_fields = rd_half ? {row2[254:128], row2[126:0]} : {row1[254:128], row1[126:0]};
    assign alternate_valid0 = rd_half ? valid2[0] : valid1[0];
    assign alternate_valid1 = rd_half ? valid2[1] : valid1[1];

    // a step whose entry was freed by a lookup writes nothing
    assign reloc_go = rd_reloc && stash_valid[rd_slot];
    assign reloc_swap = reloc_go && alternate_valid0 && alternate_valid1;
    assign reloc_way = (alternate_valid0 && alternate_valid1) ? rd_digest[1] : alternate_valid0;
    assign chain_loss = reloc_swap && (next_count >= chain_limit);

    // aging step
    assign expired0 = rd_age && (rd_half ? expired2_row[0] : expired1_row[0]);
    assign expired1 = rd_age && (rd_half ? expired2_row[1] : expired1_row[1]);

    // new row image
    assign image_half = rd_lookup ? (row_hit ? (way_match[2] || way_match[3]) : insert_half) : rd_half;
    assign base = image_half ? row2 : row1;

    assign put = lookup_insert || reloc_go;
    assign put_way = rd_lookup ? insert_way : reloc_way;
    assign put_entry = rd_lookup ? {1'b1, epoch, rd_segment, rd_tap, rd_timestamp, rd_digest} : {1'b1, moving_entry};

    // a freed way keeps its fields, which the result stage reads
    assign clear0 = (lookup_match && (way_match[0] || way_match[2])) || expired0;
    assign clear1 = (lookup_match && (way_match[1] || way_match[3])) || expired1;

    assign image0 = (put && !put_way) ? put_entry : {base[127] && !clear0, base[126:0]};
    assign image1 = (put && put_way) ? put_entry : {base[255] && !clear1, base[254:128]};

    assign write = put || (lookup_match && row_hit) || expired0 || expired1;

    // records and credits left over
    assign result0 = lookup_match || chain_loss || expired0 || expired1;
    assign result1 = expired0 && expired1;
    assign credits = rd_age ? 2'd2 : {1'b0, rd_lookup || rd_reloc};

    // stash update
    assign stash_unmark = rd_reloc;
    assign stash_unmark_slot = rd_slot;

    assign stash_drop = (lookup_match && stash_hit) || (reloc_go && !reloc_swap) || chain_loss;
    assign stash_drop_slot = rd_reloc ? rd_slot : stash_match_slot;
    assign stash_fill = lookup_evict;

    // the resident of way d[0] of bucket 1, or of way d[1] of the alternate bucket, enters the stash
    // The slot is loaded before the compare settles, which is safe because it is free or is the moving slot, and only the valid bit follows the decision.
    assign stash_load = (rd_lookup && bucket1_full && bucket2_full && stash_free_any) || (rd_reloc && alternate_valid0 && alternate_valid1);
    assign stash_load_slot = rd_reloc ? rd_slot : stash_free_slot;
    assign stash_load_entry = rd_reloc ? (rd_digest[1] ? alternate_fields[253:127] : alternate_fields[126:0]) : (rd_digest[0] ? row1[254:128] : row1[126:0]);
    assign stash_load_half = rd_reloc && rd_half;
    assign stash_load_count = rd_reloc ? next_count : 5'd0;

    // decide register
    always @(posedge clk) begin
        if (!rst_n) begin
            dec_write_q <= 1'b0;
            dec_result0_q <= 1'b0;
            dec_result1_q <= 1'b0;
            dec_taken_q <= 1'b0;
            dec_credits_q <= 2'd0;
            ev_lookup_q <= 1'b0;
            ev_match_q <= 1'b0;
            ev_insert_q <= 1'b0;
            ev_repeat_q <= 1'b0;
            ev_overflow_q <= 1'b0;
            ev_aged_q <= 2'd0;
            ev_chain_loss_q <= 1'b0;
            ev_relocation_q <= 1'b0;
        end else begin
            dec_write_q <= write;
            dec_result0_q <= result0;
            dec_result1_q <= result1;
            dec_taken_q <= rd_lookup || rd_reloc || rd_age;
            dec_credits_q <= credits;
            ev_lookup_q <= rd_lookup;
            ev_match_q <= lookup_match;
            ev_insert_q <= lookup_insert;
            ev_repeat_q <= lookup_repeat;
            ev_overflow_q <= lookup_overflow;
            ev_aged_q <= {expired0 && expired1, expired0 != expired1};
            ev_chain_loss_q <= chain_loss;
            ev_relocation_q <= rd_reloc;
        end
    end

    always @(posedge clk) begin
        dec_address_q <= {image_half, image_half ? rd_address2 : rd_address1};
        dec_image_q <= {image1, image0};
        dec_kind_q <= lookup_match ? KIND_DELAY : chain_loss ? KIND_CHAIN : KIND_AGED;
        dec_from_stash_q <= (lookup_match && stash_hit) || chain_loss;
        dec_way_q <= rd_lookup ? (way_match[1] || way_match[3]) : !expired0;
        dec_slot_q <= rd_reloc ? rd_slot : stash_match_slot;
        dec_timestamp_q <= rd_timestamp;
        dec_tap_q <= rd_tap;
    end

    // result stage
    // A freed stash slot keeps its fields until it is loaded again, which cannot happen before the edge that takes this record.
    assign held0 = dec_from_stash_q ? stash_entries[dec_slot_q*127 +: 120] : dec_way_q ? dec_image_q[247:128] : dec_image_q[119:0];
    assign held1 = dec_image_q[247:128];

    assign delay = dec_timestamp_q - held0[107:64];

    assign record0[63:0] = held0[63:0];
    assign record0[107:64] = (dec_kind_q == KIND_DELAY) ? delay : held0[107:64];
    assign record0[119:108] = held0[119:108];
    assign record0[125:120] = (dec_kind_q == KIND_DELAY) ? dec_tap_q : 6'd0;
    assign record0[127:126] = dec_kind_q;

    assign record1 = {KIND_AGED, 6'd0, held1};

    assign push0 = dec_result0_q;
    assign push1 = dec_result1_q;

    assign dec_write = dec_write_q;
    assign dec_address = dec_address_q;
    assign dec_image = dec_image_q;
    // credits that the decision left unused
    assign results = {1'b0, dec_result0_q} + {1'b0, dec_result1_q};
    assign queue_unused = dec_taken_q && !dec_write_q;
    assign result_unused = dec_credits_q - results;

    assign ev_lookup = ev_lookup_q;
    assign ev_match = ev_match_q;
    assign ev_insert = ev_insert_q;
    assign ev_repeat = ev_repeat_q;
    assign ev_overflow = ev_overflow_q;
    assign ev_aged = ev_aged_q;
    assign ev_chain_loss = ev_chain_loss_q;
    assign ev_relocation = ev_relocation_q;

endmodule
