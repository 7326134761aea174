module dmt_table_row_check (
    input [127:0] digests,
    input [11:0] taps,
    input [1:0] valid,
    input [63:0] digest,
    input [5:0] tap,
    output [1:0] match,
    output [1:0] same_tap
);

    assign match[0] = valid[0] && (digests[63:0] == digest);
    assign match[1] = valid[1] && (digests[127:64] == digest);

    assign same_tap[0] = taps[5:0] == tap;
    assign same_tap[1] = taps[11:6] == tap;

endmodule
