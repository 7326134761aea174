module dmt_port_regs (
    input clk,
    input rst_n,
    input cfg_valid,
    input cfg_write,
    input [11:0] cfg_addr,
    input [31:0] cfg_wdata,
    output cfg_ack,
    output [31:0] cfg_rdata,
    input [3:0] block_lock,
    input [3:0] marker_lock,
    input [3:0] lane_up,
    input aligned,
    input in_sync,
    input [7:0] tx_lane,
    input record_sent,
    input [15:0] record_length,
    input crc_error,
    input drop,
    input [3:0] lane_error,
    input control_error,
    input align_loss,
    output [15:0] am_spacing,
    output [63:0] ts_offset
);

    localparam [11:0] PORT_ID = 12'h000;
    localparam [11:0] PORT_STATUS = 12'h004;
    localparam [11:0] AM_SPACING = 12'h008;
    localparam [11:0] TS_OFFSET_LO = 12'h00C;
    localparam [11:0] TS_OFFSET_HI = 12'h010;
    localparam [11:0] RECORDS = 12'h020;
    localparam [11:0] CRC_ERRORS = 12'h024;
    localparam [11:0] DROPS = 12'h028;
    localparam [11:0] LANE_ERRORS = 12'h02C;
    localparam [11:0] ALIGN_LOSSES = 12'h030;
    localparam [11:0] BYTES = 12'h034;

    // registered request
    reg cfg_valid_q;
    reg cfg_write_q;
    reg [11:0] cfg_addr_q;
    reg [31:0] cfg_wdata_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            cfg_valid_q <= 1'b0;
            cfg_write_q <= 1'b0;
            cfg_addr_q <= 12'd0;
            cfg_wdata_q <= 32'd0;
        end else begin
            cfg_valid_q <= cfg_valid;
            if (cfg_valid) begin
                cfg_write_q <= cfg_write;
                cfg_addr_q <= cfg_addr;
                cfg_wdata_q <= cfg_wdata;
            end
        end
    end

    wire write_access = cfg_valid_q & cfg_write_q;

    // configuration
    reg [15:0] am_spacing_q;
    reg [31:0] ts_offset_lo_q;
    reg [31:0] ts_offset_hi_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            am_spacing_q <= 16'd16383;
            ts_offset_lo_q <= 32'd0;
            ts_offset_hi_q <= 32'd0;
        end else if (write_access) begin
            if (cfg_addr_q == AM_SPACING)
                am_spacing_q <= cfg_wdata_q[15:0];
            if (cfg_addr_q == TS_OFFSET_LO)
                ts_offset_lo_q <= cfg_wdata_q;
            if (cfg_addr_q == TS_OFFSET_HI)
                ts_offset_hi_q <= cfg_wdata_q;
        end
    end

    // spacings below 16 act as 16
    assign am_spacing = (am_spacing_q < 16'd16) ? 16'd16 : am_spacing_q;
    assign ts_offset = {ts_offset_hi_q, ts_offset_lo_q};

    // lane errors of one cycle
    reg [2:0] lane_error_count_q;

    always @(posedge clk) begin
        if (!rst_n)
            lane_error_count_q <= 3'd0;
        else
            lane_error_count_q <= {2'd0, lane_error[0]} + {2'd0, lane_error[1]} + {2'd0, lane_error[2]} + {2'd0, lane_error[3]} + {2'd0, control_error};
    end

    // counters
    wire [31:0] records_count;
    wire [31:0] crc_errors_count;
    wire [31:0] drops_count;
    wire [31:0] lane_errors_count;
    wire [31:0] align_losses_count;
    wire [31:0] bytes_count;

    dmt_counter u_records (
        .clk(clk),
        .rst_n(rst_n),
        .clear(write_access && cfg_addr_q == RECORDS),
        .step(record_sent),
        .value(records_count)
    );

    dmt_counter u_crc_errors (
        .clk(clk),
        .rst_n(rst_n),
        .clear(write_access && cfg_addr_q == CRC_ERRORS),
        .step(crc_error),
        .value(crc_errors_count)
    );

    dmt_counter u_drops (
        .clk(clk),
        .rst_n(rst_n),
        .clear(write_access && cfg_addr_q == DROPS),
        .step(drop),
        .value(drops_count)
    );

    dmt_counter #(
        .STEP_BITS(3)
    ) u_lane_errors (
        .clk(clk),
        .rst_n(rst_n),
        .clear(write_access && cfg_addr_q == LANE_ERRORS),
        .step(lane_error_count_q),
        .value(lane_errors_count)
    );

    dmt_counter u_align_losses (
        .clk(clk),
        .rst_n(rst_n),
        .clear(write_access && cfg_addr_q == ALIGN_LOSSES),
        .step(align_loss),
        .value(align_losses_count)
    );

    dmt_counter #(
        .STEP_BITS(16)
    ) u_bytes (
        .clk(clk),
        .rst_n(rst_n),
        .clear(write_access && cfg_addr_q == BYTES),
        .step(record_length & {16{record_sent}}),
        .value(bytes_count)
    );

    // read data
    wire [31:0] status = {8'd0, tx_lane, 2'd0, in_sync, aligned, lane_up, marker_lock, block_lock};
    reg [31:0] read_value;

    always @(*) begin
        case (cfg_addr_q)
            PORT_ID: read_value = 32'h444D5002;
            PORT_STATUS: read_value = status;
            AM_SPACING: read_value = {16'd0, am_spacing_q};
            TS_OFFSET_LO: read_value = ts_offset_lo_q;
            TS_OFFSET_HI: read_value = ts_offset_hi_q;
            RECORDS: read_value = records_count;
            CRC_ERRORS: read_value = crc_errors_count;
            DROPS: read_value = drops_count;
            LANE_ERRORS: read_value = lane_errors_count;
            ALIGN_LOSSES: read_value = align_losses_count;
            BYTES: read_value = bytes_count;
            default: read_value = 32'd0;
        endcase
    end

    reg cfg_ack_q;
    reg [31:0] cfg_rdata_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            cfg_ack_q <= 1'b0;
            cfg_rdata_q <= 32'd0;
        end else begin
            cfg_ack_q <= cfg_valid_q;
            cfg_rdata_q <= (cfg_valid_q && !cfg_write_q) ? read_value : 32'd0;
        end
    end

    assign cfg_ack = cfg_ack_q;
    assign cfg_rdata = cfg_rdata_q;

endmodule
