module dmt_table_row_check (
    input [127:0] digests,
    input [11:0] taps,
    input [13:0] epochs,
    input [1:0] valid,
    input [63:0] digest,
    input [5:0] tap,
    input [6:0] epoch,
    input [6:0] window,
    output [1:0] match,
    output [1:0] same_tap,
    output [1:0] expired
);

    wire [6:0] age0;
    wire [6:0] age1;

    assign match[0] = valid[0] && (digests[63:0] == digest);
    assign match[1] = valid[1] && (digests[127:64] == digest);

    assign same_tap[0] = taps[5:0] == tap;
    assign same_tap[1] = taps[11:6] == tap;

    assign age0 = epoch - epochs[6:0];
    assign age1 = epoch - epochs[13:7];
    assign expired[0] = valid[0] && (age0 > window);
    assign expired[1] = valid[1] && (age1 > window);

endmodule
