module dmt_write_queue (
    input clk,
    input rst_n,
    input scan_en,
    input push,
    input [10:0] push_address,
    input [255:0] push_image,
    input [7:0] bank_read,
    input [9:0] key1,
    input [9:0] key2,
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
    output [255:0] write2_image
);

    localparam ENTRIES = 8;

    wire [ENTRIES-1:0] valid;
    wire [ENTRIES-1:0] free;
    wire [ENTRIES-1:0] lowest_free;
    wire [ENTRIES-1:0] match1;
    wire [ENTRIES-1:0] match2;
    wire [ENTRIES-1:0] youngest1;
    wire [ENTRIES-1:0] youngest2;
    wire [ENTRIES-1:0] ready1;
    wire [ENTRIES-1:0] ready2;
    wire [ENTRIES-1:0] pick1;
    wire [ENTRIES-1:0] pick2;
    wire [ENTRIES*11-1:0] addresses;
    wire [ENTRIES*256-1:0] images;

    reg [255:0] image1_or;
    reg [255:0] image2_or;
    reg [255:0] write1_or;
    reg [255:0] write2_or;
    reg [9:0] write1_address_or;
    reg [9:0] write2_address_or;

    integer index;
    genvar entry;

    // allocation of the lowest free entry
    assign free = ~valid;
    assign lowest_free = free & ~(free - 8'd1);

    generate
        for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : g_entry
            reg valid_q;
            reg [10:0] address_q;
            reg [255:0] image_q;
            reg [ENTRIES-1:0] older_q;
            reg superseded_q;
            wire allocate;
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
                image_q <= push_image;
            end

            always @(posedge clk) begin
                if (!rst_n) begin
                    valid_q <= 1'b0;
                end else if (allocate) begin
                    valid_q <= 1'b1;
                end else if (pick1[entry] || pick2[entry]) begin
                    valid_q <= 1'b0;
                end
            end

            // bit j is set while entry j is older, and a new image is the youngest
            always @(posedge clk) begin
                if (!rst_n) begin
                    older_q <= {ENTRIES{1'b0}};
                end else if (allocate) begin
                    older_q <= ~(8'd1 << entry);
                end else if (push) begin
                    older_q <= older_q & ~lowest_free;
                end
            end

            // An image is marked when a newer image of its row arrives, so that forwarding needs no age compare in the decide cycle.
            always @(posedge clk) begin
                if (!rst_n) begin
                    superseded_q <= 1'b0;
                end else if (allocate) begin
                    superseded_q <= 1'b0;
                end else if (push && valid_q && (address_q == push_address)) begin
                    superseded_q <= 1'b1;
                end
            end

            assign valid[entry] = valid_q;
            assign addresses[entry*11 +: 11] = address_q;
            assign images[entry*256 +: 256] = image_q;

            // forwarding: the youngest image of the row read
            assign match1[entry] = valid_q && !address_q[10] && (address_q[9:0] == key1);
            assign match2[entry] = valid_q && address_q[10] && (address_q[9:0] == key2);

            assign youngest1[entry] = match1[entry] && !superseded_q;
            assign youngest2[entry] = match2[entry] && !superseded_q;

            // writes: the oldest image whose bank is not read in this cycle
            assign ready1[entry] = valid_q && !address_q[10] && !bank_read[{1'b0, address_q[9:8]}];
            assign ready2[entry] = valid_q && address_q[10] && !bank_read[{1'b1, address_q[9:8]}];

            assign pick1[entry] = ready1[entry] && ((ready1 & older_q) == {ENTRIES{1'b0}});
            assign pick2[entry] = ready2[entry] && ((ready2 & older_q) == {ENTRIES{1'b0}});
        end
    endgenerate

    // one-hot selects
    always @(*) begin
        image1_or = 256'd0;
        image2_or = 256'd0;
        write1_or = 256'd0;
        write2_or = 256'd0;
        write1_address_or = 10'd0;
        write2_address_or = 10'd0;
        for (index = 0; index < ENTRIES; index = index + 1) begin
            image1_or = image1_or | ({256{youngest1[index]}} & images[index*256 +: 256]);
            image2_or = image2_or | ({256{youngest2[index]}} & images[index*256 +: 256]);
            write1_or = write1_or | ({256{pick1[index]}} & images[index*256 +: 256]);
            write2_or = write2_or | ({256{pick2[index]}} & images[index*256 +: 256]);
            write1_address_or = write1_address_or | ({10{pick1[index]}} & addresses[index*11 +: 10]);
            write2_address_or = write2_address_or | ({10{pick2[index]}} & addresses[index*11 +: 10]);
        end
    end

    assign hit1 = match1 != {ENTRIES{1'b0}};
    assign hit2 = match2 != {ENTRIES{1'b0}};
    assign image1 = image1_or;
    assign image2 = image2_or;

    // the write data is zero when nothing is picked, which the clearing sweep relies on
    assign write1 = pick1 != {ENTRIES{1'b0}};
    assign write1_bank = write1_address_or[9:8];
    assign write1_row = write1_address_or[7:0];
    assign write1_image = write1_or;
    assign write2 = pick2 != {ENTRIES{1'b0}};
    assign write2_bank = write2_address_or[9:8];
    assign write2_row = write2_address_or[7:0];
    assign write2_image = write2_or;

endmodule
