module dmt_stash (
    input clk,
    input rst_n,
    input scan_en,
    input mark_set,
    input [1:0] mark_slot,
    input unmark,
    input [1:0] unmark_slot,
    input drop,
    input [1:0] drop_slot,
    input fill,
    input load,
    input order,
    input [1:0] load_slot,
    input [126:0] load_entry,
    input load_half,
    input [4:0] load_count,
    output [3:0] valid,
    output [4*127-1:0] entries,
    output [3:0] halves,
    output [4*5-1:0] counts,
    output [2:0] held,
    output free_any,
    output [1:0] free_slot,
    output next_any,
    output [1:0] next_slot
);

    wire [3:0] free;
    wire [3:0] waiting;
    wire [3:0] next;

    genvar slot;

    generate
        for (slot = 0; slot < 4; slot = slot + 1) begin : g_slot
            reg [126:0] entry_q;
            reg half_q;
            reg [4:0] count_q;
            reg valid_q;
            reg mark_q;
            reg [3:0] older_q;
            wire load_here;
            wire gclk;
            wire [3:0] older_waiting;

            assign load_here = load && (load_slot == slot);

            // entry data
            dmt_clock_gate u_gate (
                .clk(clk),
                .enable(load_here),
                .scan_en(scan_en),
                .gclk(gclk)
            );

            always @(posedge gclk) begin
                entry_q <= load_entry;
                half_q <= load_half;
                count_q <= load_count;
            end

            // a chain loss loads the entry and drops it, so the loss record can still read it
            always @(posedge clk) begin
                if (!rst_n) begin
                    valid_q <= 1'b0;
                end else if (fill && load_here) begin
                    valid_q <= 1'b1;
                end else if (drop && (drop_slot == slot)) begin
                    valid_q <= 1'b0;
                end
            end

            always @(posedge clk) begin
                if (!rst_n) begin
                    mark_q <= 1'b0;
                end else if (mark_set && (mark_slot == slot)) begin
                    mark_q <= 1'b1;
                end else if (unmark && (unmark_slot == slot)) begin
                    mark_q <= 1'b0;
                end
            end

            // bit j is set while slot j is older
            // An evicted entry becomes the youngest, while a resident swapped in by a relocation step keeps the place of its slot. The lowest free slot is made the youngest on every lookup, evicting or not, because a free slot's place does not matter until it is filled, and so the order need not wait for the compare.
            always @(posedge clk) begin
                if (!rst_n) begin
                    older_q <= 4'b0000;
                end else if (order && (load_slot == slot)) begin
                    older_q <= ~(4'b0001 << slot);
                end else if (order) begin
                    older_q[load_slot] <= 1'b0;
                end
            end

            assign free[slot] = !valid_q && !mark_q;
            assign waiting[slot] = valid_q && !mark_q;

            // oldest waiting entry
            assign older_waiting = waiting & older_q;
            assign next[slot] = waiting[slot] && (older_waiting == 4'b0000);

            assign valid[slot] = valid_q;
            assign entries[slot*127 +: 127] = entry_q;
            assign halves[slot] = half_q;
            assign counts[slot*5 +: 5] = count_q;
        end
    endgenerate

    assign held = {2'b00, valid[0]} + {2'b00, valid[1]} + {2'b00, valid[2]} + {2'b00, valid[3]};

    // lowest free slot
    assign free_any = free != 4'b0000;
    assign free_slot = free[0] ? 2'd0 : free[1] ? 2'd1 : free[2] ? 2'd2 : 2'd3;

    assign next_any = next != 4'b0000;
    assign next_slot = next[0] ? 2'd0 : next[1] ? 2'd1 : next[2] ? 2'd2 : 2'd3;

endmodule
