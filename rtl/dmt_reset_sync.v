module dmt_reset_sync (
    input clk,
    input arst_n,
    input scan_mode,
    output rst_n
);

    reg meta_q;
    reg sync_q;

    always @(posedge clk or negedge arst_n) begin
        if (!arst_n) begin
            meta_q <= 1'b0;
            sync_q <= 1'b0;
        end else begin
            meta_q <= 1'b1;
            sync_q <= meta_q;
        end
    end

    // held released in shift mode so that every scanned flop shifts
    assign rst_n = scan_mode | sync_q;

endmodule
