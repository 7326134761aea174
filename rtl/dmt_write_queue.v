module dmt_write_queue (
    input clk,
    input rst_n,
    input scan_en,
    input push,
    input push_aging,
    input push_needed,
    input [10:0] push_address,
    input [255:0] push_image,
    input [7:0] read_issue,
    input [9:0] key1_next,
    input [9:0] key2_next,
    output hit1,
    output [255:0] image1,
    output hit2,
    output [255:0] image2,
    output write1,
    output [1:0] write1_bank,
    output [7:0] write1_row,
    output [255:0] write1_image,
    output write2,
    output [1:0] write2_bank,
    output [7:0] write2_row,
    output [255:0] write2_image,
    output [1:0] sent
);

    localparam ENTRIES = 12;
    localparam [ENTRIES-1:0] ONE = 1;
    // Each forwarding select gates 256 image bits. It is held in four copies
    // of 64 loads each, so that the select reaches the compare in the decide
    // cycle without a deep buffer tree.
    localparam COPIES = 4;
    localparam SLICE = 256 / COPIES;

    wire [ENTRIES-1:0] valid;
    wire [ENTRIES-1:0] free;
    wire [ENTRIES-1:0] lowest_free;
    wire [ENTRIES-1:0] match1_next;
    wire [ENTRIES-1:0] match2_next;
    wire [ENTRIES-1:0] waiting1;
    wire [ENTRIES-1:0] waiting2;
    wire [ENTRIES-1:0] first1;
    wire [ENTRIES-1:0] first2;
    wire [ENTRIES-1:0] other1;
    wire [ENTRIES-1:0] other2;
    wire [ENTRIES-1:0] second1;
    wire [ENTRIES-1:0] second2;
    wire [ENTRIES*4-1:0] banks;
    wire [3:0] push_bank;
    wire push1;
    wire push2;
    wire any_first1;
    wire any_first2;
    wire any_second1;
    wire any_second2;
    wire [3:0] first1_bank;
    wire [3:0] first2_bank;
    wire [3:0] head1_bank;
    wire [3:0] head2_bank;
    wire blocked1;
    wire blocked2;
    wire [ENTRIES-1:0] pick1;
    wire [ENTRIES-1:0] pick2;
    wire [ENTRIES-1:0] select1;
    wire [ENTRIES-1:0] select2;
    wire [ENTRIES*11-1:0] addresses;
    wire [ENTRIES*256-1:0] images;
    wire push_pick1;
    wire push_pick2;
    wire push_picked;
    wire any_pick1;
    wire any_pick2;
    wire [9:0] pick1_address;
    wire [9:0] pick2_address;
    wire [ENTRIES-1:0] youngest1_next;
    wire [ENTRIES-1:0] youngest2_next;

    reg [ENTRIES*COPIES-1:0] youngest1_q;
    reg [ENTRIES*COPIES-1:0] youngest2_q;
    reg hit1_q;
    reg hit2_q;
    reg [ENTRIES-1:0] select1_q;
    reg [ENTRIES-1:0] select2_q;
    reg write1_q;
    reg write2_q;
    reg [9:0] write1_address_q;
    reg [9:0] write2_address_q;

    reg [255:0] image1_or;
    reg [255:0] image2_or;
    reg [255:0] write1_or;
    reg [255:0] write2_or;
    reg [3:0] first1_or;
    reg [3:0] first2_or;
    reg [9:0] first1_address_or;
    reg [9:0] first2_address_or;
    reg [9:0] second1_address_or;
    reg [9:0] second2_address_or;

    integer index;
    integer copy;
    genvar entry;

    // allocation of the lowest free entry
    assign free = ~valid;
    assign lowest_free = free & ~(free - ONE);

    generate
        for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : g_entry
            reg valid_q;
            reg picked_q;
            reg sending_q;
            reg [10:0] address_q;
            reg [3:0] bank_q;
            reg [255:0] image_q;
            reg [ENTRIES-1:0] older_q;
            reg superseded_q;
            wire allocate;
            wire supersede;
            wire kept;
            wire waiting;
            wire gclk;

            assign allocate = push && lowest_free[entry];

            dmt_clock_gate u_gate (
                .clk(clk),
                .enable(allocate),
                .scan_en(scan_en),
                .gclk(gclk)
            );

            always @(posedge gclk) begin
                address_q <= push_address;
                bank_q <= 4'b0001 << push_address[9:8];
                image_q <= push_image;
            end

            // a picked image is sent to its bank in the next cycle, written at the edge after, and stays visible until then
            always @(posedge clk) begin
                if (!rst_n) begin
                    valid_q <= 1'b0;
                    picked_q <= 1'b0;
                    sending_q <= 1'b0;
                end else begin
                    valid_q <= (allocate && push_needed) || (valid_q && !sending_q);
                    picked_q <= pick1[entry] || pick2[entry] || (allocate && push_picked);
                    sending_q <= picked_q;
                end
            end

            // bit j is set while entry j is older, and a new image is the youngest
            always @(posedge clk) begin
                if (!rst_n) begin
                    older_q <= {ENTRIES{1'b0}};
                end else if (allocate) begin
                    older_q <= ~(ONE << entry);
                end else if (push) begin
                    older_q <= older_q & ~lowest_free;
                end
            end

            // An image is marked when a newer image of its row arrives, so that forwarding needs no age compare.
            assign supersede = push && push_needed && valid_q && (address_q == push_address);

            always @(posedge clk) begin
                if (!rst_n) begin
                    superseded_q <= 1'b0;
                end else if (allocate) begin
                    superseded_q <= 1'b0;
                end else if (supersede) begin
                    superseded_q <= 1'b1;
                end
            end

            assign valid[entry] = valid_q;
            assign addresses[entry*11 +: 11] = address_q;
            assign images[entry*256 +: 256] = image_q;

            // forwarding selects for the next decide cycle, from the entries that will hold then
            assign kept = valid_q && !sending_q;
            assign match1_next[entry] = allocate ? (push_needed && (push_address == {1'b0, key1_next})) : (kept && (address_q == {1'b0, key1_next}));
            assign match2_next[entry] = allocate ? (push_needed && (push_address == {1'b1, key2_next})) : (kept && (address_q == {1'b1, key2_next}));

            assign youngest1_next[entry] = match1_next[entry] && (allocate || !(superseded_q || supersede));
            assign youngest2_next[entry] = match2_next[entry] && (allocate || !(superseded_q || supersede));

            // The oldest waiting image of each half, and the oldest in another bank, come from registers alone. The read of the issuing operation then only chooses between them.
            assign waiting = valid_q && !picked_q && !sending_q;
            assign waiting1[entry] = waiting && !address_q[10];
            assign waiting2[entry] = waiting && address_q[10];
            assign banks[entry*4 +: 4] = bank_q;

            assign first1[entry] = waiting1[entry] && ((waiting1 & older_q) == {ENTRIES{1'b0}});
            assign first2[entry] = waiting2[entry] && ((waiting2 & older_q) == {ENTRIES{1'b0}});
            assign other1[entry] = waiting1[entry] && ((bank_q & first1_bank) == 4'b0000);
            assign other2[entry] = waiting2[entry] && ((bank_q & first2_bank) == 4'b0000);
            assign second1[entry] = other1[entry] && ((other1 & older_q) == {ENTRIES{1'b0}});
            assign second2[entry] = other2[entry] && ((other2 & older_q) == {ENTRIES{1'b0}});
        end
    endgenerate

    always @(*) begin
        first1_or = 4'b0000;
        first2_or = 4'b0000;
        for (index = 0; index < ENTRIES; index = index + 1) begin
            first1_or = first1_or | ({4{first1[index]}} & banks[index*4 +: 4]);
            first2_or = first2_or | ({4{first2[index]}} & banks[index*4 +: 4]);
        end
    end

    assign first1_bank = first1_or;
    assign first2_bank = first2_or;

    // writes: the oldest image whose bank the issuing operation does not read, the arriving image being the youngest
    assign push_bank = 4'b0001 << push_address[9:8];
    // An aging image is known to need its write only late in the cycle, so it never goes straight to a bank, and one that changes nothing is dropped as it arrives.
    assign push1 = push && !push_aging && !push_address[10];
    assign push2 = push && !push_aging && push_address[10];
    assign any_first1 = waiting1 != {ENTRIES{1'b0}};
    assign any_first2 = waiting2 != {ENTRIES{1'b0}};
    assign any_second1 = other1 != {ENTRIES{1'b0}};
    assign any_second2 = other2 != {ENTRIES{1'b0}};
    assign head1_bank = any_first1 ? first1_bank : push_bank;
    assign head2_bank = any_first2 ? first2_bank : push_bank;
    assign blocked1 = (head1_bank & read_issue[3:0]) != 4'b0000;
    assign blocked2 = (head2_bank & read_issue[7:4]) != 4'b0000;

    assign pick1 = blocked1 ? second1 : first1;
    assign pick2 = blocked2 ? second2 : first2;
    assign push_pick1 = push1 && (any_first1 ? (blocked1 && !any_second1 && ((push_bank & first1_bank) == 4'b0000)) : !blocked1);
    assign push_pick2 = push2 && (any_first2 ? (blocked2 && !any_second2 && ((push_bank & first2_bank) == 4'b0000)) : !blocked2);
    assign push_picked = push_pick1 || push_pick2;

    assign select1 = pick1 | ({ENTRIES{push_pick1}} & lowest_free);
    assign select2 = pick2 | ({ENTRIES{push_pick2}} & lowest_free);
    assign any_pick1 = (pick1 != {ENTRIES{1'b0}}) || push_pick1;
    assign any_pick2 = (pick2 != {ENTRIES{1'b0}}) || push_pick2;

    // the pick is registered, and its image leaves the queue from registered selects in the next cycle
    always @(posedge clk) begin
        if (!rst_n) begin
            hit1_q <= 1'b0;
            hit2_q <= 1'b0;
            select1_q <= {ENTRIES{1'b0}};
            select2_q <= {ENTRIES{1'b0}};
            write1_q <= 1'b0;
            write2_q <= 1'b0;
        end else begin
            hit1_q <= match1_next != {ENTRIES{1'b0}};
            hit2_q <= match2_next != {ENTRIES{1'b0}};
            select1_q <= select1;
            select2_q <= select2;
            write1_q <= any_pick1;
            write2_q <= any_pick2;
        end
    end

    // every copy of the forwarding selects takes the same value
    always @(posedge clk) begin
        if (!rst_n) begin
            youngest1_q <= {ENTRIES*COPIES{1'b0}};
            youngest2_q <= {ENTRIES*COPIES{1'b0}};
        end else begin
            youngest1_q <= {COPIES{youngest1_next}};
            youngest2_q <= {COPIES{youngest2_next}};
        end
    end

    always @(posedge clk) begin
        write1_address_q <= pick1_address;
        write2_address_q <= pick2_address;
    end

    // one-hot selects; each copy of a forwarding select gates its slice of the image
    always @(*) begin
        image1_or = 256'd0;
        image2_or = 256'd0;
        write1_or = 256'd0;
        write2_or = 256'd0;
        for (index = 0; index < ENTRIES; index = index + 1) begin
            for (copy = 0; copy < COPIES; copy = copy + 1) begin
                image1_or[copy*SLICE +: SLICE] = image1_or[copy*SLICE +: SLICE] | ({SLICE{youngest1_q[copy*ENTRIES + index]}} & images[index*256 + copy*SLICE +: SLICE]);
                image2_or[copy*SLICE +: SLICE] = image2_or[copy*SLICE +: SLICE] | ({SLICE{youngest2_q[copy*ENTRIES + index]}} & images[index*256 + copy*SLICE +: SLICE]);
            end
            write1_or = write1_or | ({256{select1_q[index]}} & images[index*256 +: 256]);
            write2_or = write2_or | ({256{select2_q[index]}} & images[index*256 +: 256]);
        end
    end

    // The addresses of the oldest and the second candidate come from registers
    // alone, so that the late bank read of the issuing operation only chooses
    // between them. A pick from the queue and a pick of the arriving image
    // never come together.
    always @(*) begin
        first1_address_or = 10'd0;
        first2_address_or = 10'd0;
        second1_address_or = 10'd0;
        second2_address_or = 10'd0;
        for (index = 0; index < ENTRIES; index = index + 1) begin
            first1_address_or = first1_address_or | ({10{first1[index]}} & addresses[index*11 +: 10]);
            first2_address_or = first2_address_or | ({10{first2[index]}} & addresses[index*11 +: 10]);
            second1_address_or = second1_address_or | ({10{second1[index]}} & addresses[index*11 +: 10]);
            second2_address_or = second2_address_or | ({10{second2[index]}} & addresses[index*11 +: 10]);
        end
    end

    assign pick1_address = (blocked1 ? second1_address_or : first1_address_or) | ({10{push_pick1}} & push_address[9:0]);
    assign pick2_address = (blocked2 ? second2_address_or : first2_address_or) | ({10{push_pick2}} & push_address[9:0]);

    assign hit1 = hit1_q;
    assign hit2 = hit2_q;
    assign image1 = image1_or;
    assign image2 = image2_or;

    // the write data is zero when nothing is sent, which the clearing sweep relies on
    assign write1 = write1_q;
    assign write1_bank = write1_address_q[9:8];
    assign write1_row = write1_address_q[7:0];
    assign write1_image = write1_or;
    assign write2 = write2_q;
    assign write2_bank = write2_address_q[9:8];
    assign write2_row = write2_address_q[7:0];
    assign write2_image = write2_or;
    assign sent = {write2_q, write1_q};

endmodule
