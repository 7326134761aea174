module dmt_reg_port (
    input reg_clk,
    input reg_rst_n,
    input reg_req,
    input reg_write,
    input [15:0] reg_addr,
    input [31:0] reg_wdata,
    output reg_ack,
    output [31:0] reg_rdata,
    input clk,
    input core_rst_n,
    input reg_core_rst_n,
    output top_valid,
    output bus_write,
    output [11:0] bus_addr,
    output [31:0] bus_wdata,
    input [31:0] top_rdata,
    output [3:0] cfg_valid,
    input [3:0] cfg_ack,
    input [127:0] cfg_rdata
);

    localparam [2:0] IDLE = 3'd0;
    localparam [2:0] DECODE = 3'd1;
    localparam [2:0] TOP = 3'd2;
    localparam [2:0] WAIT = 3'd3;
    localparam [2:0] DONE = 3'd4;

    reg done_q;

    // rdata_q has no reset, so a core reset cannot change it while the
    // register clock side samples it after done_q was seen
    reg [31:0] rdata_q;

    // register clock side
    reg request_q;
    reg ack_q;
    reg hold_write_q;
    reg [15:0] hold_addr_q;
    reg [31:0] hold_wdata_q;
    reg [31:0] reg_rdata_q;
    wire done_sync;

    dmt_sync u_done_sync (
        .clk(reg_clk),
        .rst_n(reg_rst_n),
        .d(done_q),
        .q(done_sync)
    );

    wire start = reg_req & ~request_q & ~ack_q;
    wire finish = request_q & done_sync;

    always @(posedge reg_clk) begin
        if (!reg_rst_n) begin
            request_q <= 1'b0;
            ack_q <= 1'b0;
        end else begin
            if (start) begin
                request_q <= 1'b1;
            end else if (finish) begin
                request_q <= 1'b0;
            end
            if (finish) begin
                ack_q <= 1'b1;
            end else if (~reg_req & ~done_sync) begin
                ack_q <= 1'b0;
            end
        end
    end

    always @(posedge reg_clk) begin
        if (start) begin
            hold_write_q <= reg_write;
            hold_addr_q <= reg_addr;
            hold_wdata_q <= reg_wdata;
        end
    end

    // rdata_q is stable from the rise of done_q until the next request
    always @(posedge reg_clk) begin
        if (!reg_rst_n) begin
            reg_rdata_q <= 32'd0;
        end else if (finish) begin
            reg_rdata_q <= rdata_q;
        end
    end

    assign reg_ack = ack_q;
    assign reg_rdata = reg_rdata_q;

    // core clock side, cleared by either reset
    wire core_side_rst_n = core_rst_n & reg_core_rst_n;
    wire request_sync;

    dmt_sync u_request_sync (
        .clk(clk),
        .rst_n(core_side_rst_n),
        .d(request_q),
        .q(request_sync)
    );

    reg [2:0] state_q;
    reg access_write_q;
    reg [15:0] access_addr_q;
    reg [31:0] access_wdata_q;
    reg top_valid_q;
    reg [3:0] cfg_valid_q;
    reg [3:0] port_select_q;
    reg [3:0] cfg_ack_q;
    reg [127:0] cfg_rdata_q;

    wire [3:0] unit = access_addr_q[15:12];
    wire [3:0] unit_port = {unit == 4'd4, unit == 4'd3, unit == 4'd2, unit == 4'd1};
    wire port_ack = |(cfg_ack_q & port_select_q);
    wire [31:0] port_rdata = (cfg_rdata_q[31:0] & {32{port_select_q[0]}})
                           | (cfg_rdata_q[63:32] & {32{port_select_q[1]}})
                           | (cfg_rdata_q[95:64] & {32{port_select_q[2]}})
                           | (cfg_rdata_q[127:96] & {32{port_select_q[3]}});

    always @(posedge clk) begin
        if (!core_side_rst_n) begin
            state_q <= IDLE;
            done_q <= 1'b0;
            top_valid_q <= 1'b0;
            cfg_valid_q <= 4'b0000;
            port_select_q <= 4'b0000;
        end else begin
            top_valid_q <= 1'b0;
            cfg_valid_q <= 4'b0000;
            case (state_q)
                IDLE: begin
                    if (request_sync) begin
                        state_q <= DECODE;
                    end
                end
                DECODE: begin
                    if (unit == 4'd0 && access_addr_q[1:0] == 2'b00) begin
                        top_valid_q <= 1'b1;
                        state_q <= TOP;
                    end else if (|unit_port) begin
                        cfg_valid_q <= unit_port;
                        port_select_q <= unit_port;
                        state_q <= WAIT;
                    end else begin
                        done_q <= 1'b1;
                        state_q <= DONE;
                    end
                end
                TOP: begin
                    done_q <= 1'b1;
                    state_q <= DONE;
                end
                WAIT: begin
                    if (port_ack) begin
                        done_q <= 1'b1;
                        state_q <= DONE;
                    end
                end
                DONE: begin
                    if (!request_sync) begin
                        done_q <= 1'b0;
                        state_q <= IDLE;
                    end
                end
                default: begin
                    done_q <= 1'b0;
                    state_q <= IDLE;
                end
            endcase
        end
    end

    // held request, read only once the synchronized request is seen
    always @(posedge clk) begin
        if (state_q == IDLE && request_sync) begin
            access_write_q <= hold_write_q;
            access_addr_q <= hold_addr_q;
            access_wdata_q <= hold_wdata_q;
        end
    end

    // read data, zero for writes and unmapped units
    always @(posedge clk) begin
        if (state_q == DECODE) begin
            rdata_q <= 32'd0;
        end else if (state_q == TOP && !access_write_q) begin
            rdata_q <= top_rdata;
        end else if (state_q == WAIT && port_ack && !access_write_q) begin
            rdata_q <= port_rdata;
        end
    end

    // partition answers
    always @(posedge clk) begin
        if (!core_side_rst_n) begin
            cfg_ack_q <= 4'b0000;
        end else begin
            cfg_ack_q <= cfg_ack;
        end
    end

    always @(posedge clk) begin
        cfg_rdata_q <= cfg_rdata;
    end

    assign top_valid = top_valid_q;
    assign bus_write = access_write_q;
    assign bus_addr = access_addr_q[11:0];
    assign bus_wdata = access_wdata_q;
    assign cfg_valid = cfg_valid_q;

endmodule
