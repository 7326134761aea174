module dmt_hash (
    input [63:0] digest,
    output [9:0] hash1,
    output [9:0] hash2
);

    wire [63:0] rotated;

    // bits 63:60 fold in as the short seventh chunk
    assign hash1 = digest[9:0] ^ digest[19:10] ^ digest[29:20] ^ digest[39:30] ^ digest[49:40] ^ digest[59:50] ^ {6'b0, digest[63:60]};

    assign rotated = {digest[36:0], digest[63:37]};

    assign hash2 = rotated[9:0] ^ rotated[19:10] ^ rotated[29:20] ^ rotated[39:30] ^ rotated[49:40] ^ rotated[59:50] ^ {6'b0, rotated[63:60]};

endmodule
