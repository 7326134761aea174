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
    input [7:0] rd_stamp,
    input [1:0] rd_slot,
    input rd_half,
    input [9:0] rd_address1,
    input [9:0] rd_address2,
    input rd_same1,
    input rd_same2,
    input [8*256-1:0] read_data,
    input [7:0] bank_data,
    input [15:0] bank_match,
    input [15:0] bank_same_tap,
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
    input [6:0] oldest,
    input wrap,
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
    output dec_aging,
    output dec_needed,
    output [10:0] dec_address,
    output [255:0] dec_image,
    output queue_unused,
    output [1:0] result_unused,
    output push0,
    output [127:0] record0,
    output [7:0] stamp0,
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
    reg dec_half_q;
    reg [9:0] dec_address1_q;
    reg [9:0] dec_address2_q;
    reg [255:0] dec_row1_q;
    reg [255:0] dec_row2_q;
    reg [126:0] dec_entry_q;
    reg dec_put_q;
    reg dec_put_way_q;
    reg dec_clear0_q;
    reg dec_clear1_q;
    reg dec_result0_q;
    reg dec_age_q;
    reg dec_reloc_aged_q;
    reg [6:0] dec_epoch_q;
    reg [6:0] dec_oldest_q;
    reg dec_wrap_q;
    reg [1:0] dec_kind_q;
    reg dec_from_stash_q;
    reg dec_way_q;
    reg [1:0] dec_slot_q;
    reg [7:0] dec_stamp_q;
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
    wire same_hit;
    wire other_hit;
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
    wire [6:0] moving_epoch;
    wire moving_expired;
    wire reloc_go;
    wire reloc_aged;
    wire reloc_move;
    wire reloc_swap;
    wire reloc_way;
    wire chain_loss;
    wire image_half;
    wire put;
    wire put_way;
    wire [126:0] put_entry;
    wire clear0;
    wire clear1;
    wire [255:0] dec_base;
    wire [255:0] new_image;
    wire write;
    wire result0;
    wire [1:0] results;
    wire [1:0] credits;
    wire [119:0] held0;
    wire [119:0] held1;
    wire [119:0] held_aged;
    wire [6:0] aged_epoch0;
    wire [6:0] aged_epoch1;
    wire [1:0] aged;
    wire [43:0] delay;

    // bank select
    assign bank1 = ({256{bank_data[0]}} & read_data[0 +: 256]) | ({256{bank_data[1]}} & read_data[256 +: 256]) | ({256{bank_data[2]}} & read_data[512 +: 256]) | ({256{bank_data[3]}} & read_data[768 +: 256]);
    assign bank2 = ({256{bank_data[4]}} & read_data[1024 +: 256]) | ({256{bank_data[5]}} & read_data[1280 +: 256]) | ({256{bank_data[6]}} & read_data[1536 +: 256]) | ({256{bank_data[7]}} & read_data[1792 +: 256]);

    // forwarding, the decide register being younger than every queued image
    assign dec_hit1 = dec_write_q && !dec_half_q && rd_same1;
    assign dec_hit2 = dec_write_q && dec_half_q && rd_same2;
    assign row1 = dec_hit1 ? new_image : queue_hit1 ? queue_image1 : bank1;
    assign row2 = dec_hit2 ? new_image : queue_hit2 ? queue_image2 : bank2;

    // compares on each source of a row
    // Every source is compared in parallel and only the results are selected, so the forwarding selects do not wait on the SRAM data or the other way round.
    wire [1:0] dec_match;
    wire [1:0] dec_same_tap;
    wire [1:0] queue_match1;
    wire [1:0] queue_same_tap1;
    wire [1:0] bank_match1;
    wire [1:0] bank_same_tap1;
    wire [1:0] queue_match2;
    wire [1:0] queue_same_tap2;
    wire [1:0] bank_match2;
    wire [1:0] bank_same_tap2;
    wire [1:0] valid1;
    wire [1:0] match1;
    wire [1:0] same_tap1;
    wire [1:0] valid2;
    wire [1:0] match2;
    wire [1:0] same_tap2;

    dmt_table_row_check u_dec_check (
        .digests({new_image[191:128], new_image[63:0]}),
        .taps({new_image[241:236], new_image[113:108]}),
        .valid({new_image[255], new_image[127]}),
        .digest(rd_digest),
        .tap(rd_tap),
        .match(dec_match),
        .same_tap(dec_same_tap)
    );

    dmt_table_row_check u_queue_check1 (
        .digests({queue_image1[191:128], queue_image1[63:0]}),
        .taps({queue_image1[241:236], queue_image1[113:108]}),
        .valid({queue_image1[255], queue_image1[127]}),
        .digest(rd_digest),
        .tap(rd_tap),
        .match(queue_match1),
        .same_tap(queue_same_tap1)
    );

    dmt_table_row_check u_queue_check2 (
        .digests({queue_image2[191:128], queue_image2[63:0]}),
        .taps({queue_image2[241:236], queue_image2[113:108]}),
        .valid({queue_image2[255], queue_image2[127]}),
        .digest(rd_digest),
        .tap(rd_tap),
        .match(queue_match2),
        .same_tap(queue_same_tap2)
    );

    // each bank compares its own row, and a bank not read gives no results
    assign bank_match1 = bank_match[1:0] | bank_match[3:2] | bank_match[5:4] | bank_match[7:6];
    assign bank_same_tap1 = bank_same_tap[1:0] | bank_same_tap[3:2] | bank_same_tap[5:4] | bank_same_tap[7:6];
    assign bank_match2 = bank_match[9:8] | bank_match[11:10] | bank_match[13:12] | bank_match[15:14];
    assign bank_same_tap2 = bank_same_tap[9:8] | bank_same_tap[11:10] | bank_same_tap[13:12] | bank_same_tap[15:14];

    assign valid1 = {row1[255], row1[127]};
    assign match1 = dec_hit1 ? dec_match : queue_hit1 ? queue_match1 : bank_match1;
    assign same_tap1 = dec_hit1 ? dec_same_tap : queue_hit1 ? queue_same_tap1 : bank_same_tap1;
    assign valid2 = {row2[255], row2[127]};
    assign match2 = dec_hit2 ? dec_match : queue_hit2 ? queue_match2 : bank_match2;
    assign same_tap2 = dec_hit2 ? dec_same_tap : queue_hit2 ? queue_same_tap2 : bank_same_tap2;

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
    // Only one entry can hold the digest, so a repeat and a match are told apart entry by entry.
    assign same_hit = ((way_match & way_same_tap) != 4'b0000) || ((stash_match & stash_same_tap) != 4'b0000);
    assign other_hit = ((way_match & ~way_same_tap) != 4'b0000) || ((stash_match & ~stash_same_tap) != 4'b0000);

    // lookup action
    assign bucket1_full = way_valid[0] && way_valid[1];
    assign bucket2_full = way_valid[2] && way_valid[3];

    assign lookup_repeat = rd_lookup && same_hit;
    assign lookup_match = rd_lookup && other_hit;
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

    // a step whose entry was freed by a lookup writes nothing, and an expired entry is reported instead of moved
    assign moving_epoch = moving_entry[126:120];
    assign moving_expired = wrap ? ((moving_epoch < oldest) && (moving_epoch > epoch)) : ((moving_epoch < oldest) || (moving_epoch > epoch));
    assign reloc_go = rd_reloc && stash_valid[rd_slot];
    assign reloc_aged = reloc_go && moving_expired;
    assign reloc_move = reloc_go && !moving_expired;
    assign reloc_swap = reloc_move && alternate_valid0 && alternate_valid1;
    assign reloc_way = (alternate_valid0 && alternate_valid1) ? rd_digest[1] : alternate_valid0;
    assign chain_loss = reloc_swap && (next_count >= chain_limit);

    // new row image
    assign image_half = rd_lookup ? (row_hit ? (way_match[2] || way_match[3]) : insert_half) : rd_half;

    assign put = lookup_insert || reloc_move;
    assign put_way = rd_lookup ? insert_way : reloc_way;
    assign put_entry = rd_lookup ? {epoch, rd_segment, rd_tap, rd_timestamp, rd_digest} : moving_entry;

    // a freed way keeps its fields, which the result stage reads
    assign clear0 = lookup_match && (way_match[0] || way_match[2]);
    assign clear1 = lookup_match && (way_match[1] || way_match[3]);

    // an aging step sends its row to the queue, which keeps it only if a way has expired
    assign write = put || (lookup_match && row_hit) || rd_age;

    // records and credits left over
    assign result0 = lookup_match || chain_loss || reloc_aged;
    assign credits = rd_age ? 2'd2 : {1'b0, rd_lookup || rd_reloc};

    // stash update
    assign stash_unmark = rd_reloc;
    assign stash_unmark_slot = rd_slot;

    assign stash_drop = (lookup_match && stash_hit) || (reloc_go && !reloc_swap) || chain_loss;
    assign stash_drop_slot = rd_reloc ? rd_slot : stash_match_slot;
    assign stash_fill = lookup_evict;

    // the resident of way d[0] of bucket 1, or of way d[1] of the alternate bucket, enters the stash
    // An expired moving entry stays in its slot until its loss record has been formed.
    // The slot is loaded before the compare settles, which is safe because it is free or is the moving slot, and only the valid bit follows the decision.
    assign stash_load = (rd_lookup && bucket1_full && bucket2_full && stash_free_any) || (rd_reloc && !moving_expired && alternate_valid0 && alternate_valid1);
    assign stash_load_slot = rd_reloc ? rd_slot : stash_free_slot;
    assign stash_load_entry = rd_reloc ? (rd_digest[1] ? alternate_fields[253:127] : alternate_fields[126:0]) : (rd_digest[0] ? row1[254:128] : row1[126:0]);
    assign stash_load_half = rd_reloc && rd_half;
    assign stash_load_count = rd_reloc ? next_count : 5'd0;

    // decide register
    always @(posedge clk) begin
        if (!rst_n) begin
            dec_write_q <= 1'b0;
            dec_result0_q <= 1'b0;
            dec_age_q <= 1'b0;
            dec_reloc_aged_q <= 1'b0;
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
            dec_age_q <= rd_age;
            dec_reloc_aged_q <= reloc_aged;
            dec_taken_q <= rd_lookup || rd_reloc || rd_age;
            dec_credits_q <= credits;
            ev_lookup_q <= rd_lookup;
            ev_match_q <= lookup_match;
            ev_insert_q <= lookup_insert;
            ev_repeat_q <= lookup_repeat;
            ev_overflow_q <= lookup_overflow;
            ev_aged_q <= {aged[0] && aged[1], (aged[0] != aged[1]) || dec_reloc_aged_q};
            ev_chain_loss_q <= chain_loss;
            ev_relocation_q <= rd_reloc;
        end
    end

    always @(posedge clk) begin
        dec_half_q <= image_half;
        dec_address1_q <= rd_address1;
        dec_address2_q <= rd_address2;
        dec_row1_q <= row1;
        dec_row2_q <= row2;
        dec_entry_q <= put_entry;
        dec_put_q <= put;
        dec_put_way_q <= put_way;
        dec_clear0_q <= clear0;
        dec_clear1_q <= clear1;
        dec_kind_q <= lookup_match ? KIND_DELAY : chain_loss ? KIND_CHAIN : KIND_AGED;
        dec_from_stash_q <= (lookup_match && stash_hit) || chain_loss || reloc_aged;
        dec_way_q <= way_match[1] || way_match[3];
        dec_epoch_q <= epoch;
        dec_oldest_q <= oldest;
        dec_wrap_q <= wrap;
        dec_slot_q <= rd_reloc ? rd_slot : stash_match_slot;
        dec_stamp_q <= rd_stamp;
    end

    // aging step, judged in the result cycle on the row read, with the epoch bounds of the decide cycle
    // Expiry is left out of the compare cycle, which then holds only the digest compares and the decision.
    assign dec_base = dec_half_q ? dec_row2_q : dec_row1_q;
    assign aged_epoch0 = dec_base[126:120];
    assign aged_epoch1 = dec_base[254:248];
    assign aged[0] = dec_age_q && dec_base[127] && (dec_wrap_q ? ((aged_epoch0 < dec_oldest_q) && (aged_epoch0 > dec_epoch_q)) : ((aged_epoch0 < dec_oldest_q) || (aged_epoch0 > dec_epoch_q)));
    assign aged[1] = dec_age_q && dec_base[255] && (dec_wrap_q ? ((aged_epoch1 < dec_oldest_q) && (aged_epoch1 > dec_epoch_q)) : ((aged_epoch1 < dec_oldest_q) || (aged_epoch1 > dec_epoch_q)));

    // new row image, built in the result cycle from the rows and the decision
    // The decision is registered apart from the rows, so its late signals do not drive the whole image in the compare cycle.
    assign new_image[127:0] = (dec_put_q && !dec_put_way_q) ? {1'b1, dec_entry_q} : {dec_base[127] && !dec_clear0_q && !aged[0], dec_base[126:0]};
    assign new_image[255:128] = (dec_put_q && dec_put_way_q) ? {1'b1, dec_entry_q} : {dec_base[255] && !dec_clear1_q && !aged[1], dec_base[254:128]};

    // result stage
    // A freed stash slot keeps its fields until it is loaded again, which cannot happen before the edge that takes this record. No record comes from a way that is written, so records read the row as it was read.
    // the aging records take their own select, which keeps the late expiry off the delay subtraction
    assign held0 = dec_from_stash_q ? stash_entries[dec_slot_q*127 +: 120] : dec_way_q ? dec_base[247:128] : dec_base[119:0];
    assign held_aged = aged[0] ? dec_base[119:0] : dec_base[247:128];
    assign held1 = dec_base[247:128];

    // the entry register holds the lookup's own fields whenever a delay record is formed
    assign delay = dec_entry_q[107:64] - held0[107:64];

    assign record0[63:0] = dec_age_q ? held_aged[63:0] : held0[63:0];
    assign record0[107:64] = dec_age_q ? held_aged[107:64] : (dec_kind_q == KIND_DELAY) ? delay : held0[107:64];
    assign record0[119:108] = dec_age_q ? held_aged[119:108] : held0[119:108];
    assign record0[125:120] = (dec_kind_q == KIND_DELAY) ? dec_entry_q[113:108] : 6'd0;
    assign record0[127:126] = dec_kind_q;

    assign record1 = {KIND_AGED, 6'd0, held1};
    assign stamp0 = dec_stamp_q;

    assign push0 = dec_result0_q || aged[0] || aged[1];
    assign push1 = aged[0] && aged[1];

    assign dec_write = dec_write_q;
    assign dec_aging = dec_age_q;
    assign dec_needed = !dec_age_q || aged[0] || aged[1];
    assign dec_address = {dec_half_q, dec_half_q ? dec_address2_q : dec_address1_q};
    assign dec_image = new_image;
    // credits that the decision left unused
    assign results = {1'b0, push0} + {1'b0, push1};
    assign queue_unused = dec_taken_q && !(dec_write_q && dec_needed);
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
