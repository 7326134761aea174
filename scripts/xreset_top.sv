`timescale 1ns/1ps

module xreset_top;

    parameter real CORE_RESET_NS = 20.0;
    parameter real LANE_RESET_NS = 20.0;
    parameter real REG_RESET_NS = 40.0;

    reg clk_core = 1'b0;
    reg reg_clk = 1'b0;
    reg scan_clk = 1'b0;
    reg [15:0] rx_clk = 16'd0;
    reg core_rst_n = 1'b0;
    reg reg_rst_n = 1'b0;
    reg [15:0] rx_rst_n = 16'd0;
    reg [31:0] rx_data [0:15];
    reg res_ready = 1'b0;
    reg reg_req = 1'b0;
    reg reg_write = 1'b0;
    reg [15:0] reg_addr = 16'd0;
    reg [31:0] reg_wdata = 32'd0;
    reg scan_mode = 1'b0;
    reg scan_en = 1'b0;
    reg [36:0] scan_in = 37'd0;
    wire res_valid;
    wire [127:0] res_data;
    wire reg_ack;
    wire [31:0] reg_rdata;
    wire [36:0] scan_out;

    dmt_top dut (
        .rx_clk_0(rx_clk[0]), .rx_clk_1(rx_clk[1]), .rx_clk_2(rx_clk[2]), .rx_clk_3(rx_clk[3]),
        .rx_clk_4(rx_clk[4]), .rx_clk_5(rx_clk[5]), .rx_clk_6(rx_clk[6]), .rx_clk_7(rx_clk[7]),
        .rx_clk_8(rx_clk[8]), .rx_clk_9(rx_clk[9]), .rx_clk_10(rx_clk[10]), .rx_clk_11(rx_clk[11]),
        .rx_clk_12(rx_clk[12]), .rx_clk_13(rx_clk[13]), .rx_clk_14(rx_clk[14]), .rx_clk_15(rx_clk[15]),
        .rx_rst_n_0(rx_rst_n[0]), .rx_rst_n_1(rx_rst_n[1]), .rx_rst_n_2(rx_rst_n[2]), .rx_rst_n_3(rx_rst_n[3]),
        .rx_rst_n_4(rx_rst_n[4]), .rx_rst_n_5(rx_rst_n[5]), .rx_rst_n_6(rx_rst_n[6]), .rx_rst_n_7(rx_rst_n[7]),
        .rx_rst_n_8(rx_rst_n[8]), .rx_rst_n_9(rx_rst_n[9]), .rx_rst_n_10(rx_rst_n[10]), .rx_rst_n_11(rx_rst_n[11]),
        .rx_rst_n_12(rx_rst_n[12]), .rx_rst_n_13(rx_rst_n[13]), .rx_rst_n_14(rx_rst_n[14]), .rx_rst_n_15(rx_rst_n[15]),
        .rx_data_0(rx_data[0]), .rx_data_1(rx_data[1]), .rx_data_2(rx_data[2]), .rx_data_3(rx_data[3]),
        .rx_data_4(rx_data[4]), .rx_data_5(rx_data[5]), .rx_data_6(rx_data[6]), .rx_data_7(rx_data[7]),
        .rx_data_8(rx_data[8]), .rx_data_9(rx_data[9]), .rx_data_10(rx_data[10]), .rx_data_11(rx_data[11]),
        .rx_data_12(rx_data[12]), .rx_data_13(rx_data[13]), .rx_data_14(rx_data[14]), .rx_data_15(rx_data[15]),
        .clk_core(clk_core),
        .core_rst_n(core_rst_n),
        .res_valid(res_valid),
        .res_data(res_data),
        .res_ready(res_ready),
        .reg_clk(reg_clk),
        .reg_rst_n(reg_rst_n),
        .reg_req(reg_req),
        .reg_write(reg_write),
        .reg_addr(reg_addr),
        .reg_wdata(reg_wdata),
        .reg_ack(reg_ack),
        .reg_rdata(reg_rdata),
        .scan_clk(scan_clk),
        .scan_mode(scan_mode),
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    // clocks
    always #0.5 clk_core = ~clk_core;
    always #5.0 reg_clk = ~reg_clk;
    always #5.0 scan_clk = ~scan_clk;

    // lane clocks spread over +/-100 ppm, each with a phase of its own
    genvar lane;
    generate
        for (lane = 0; lane < 16; lane = lane + 1) begin : gen_lane
            localparam real HALF_NS = 1.551 * (1.0 + (lane - 8) * 12.0e-6);

            initial begin
                rx_data[lane] = 32'd0;
                #(0.19 * lane);
                forever #(HALF_NS) rx_clk[lane] = ~rx_clk[lane];
            end

            always @(posedge rx_clk[lane]) begin
                #0.5;
                rx_data[lane] = $urandom;
            end
        end
    endgenerate

    always @(negedge clk_core) begin
        res_ready <= $urandom_range(1);
        scan_in <= {$urandom, $urandom};
    end

    // resets from power-up, each for its minimum length
    real release_ns;

    initial begin
        release_ns = CORE_RESET_NS;
        if (LANE_RESET_NS > release_ns)
            release_ns = LANE_RESET_NS;
        if (REG_RESET_NS > release_ns)
            release_ns = REG_RESET_NS;
        fork
            #(CORE_RESET_NS) core_rst_n = 1'b1;
            #(LANE_RESET_NS) rx_rst_n = 16'hffff;
            #(REG_RESET_NS) reg_rst_n = 1'b1;
        join
    end

    // unknown control outputs, sampled in the middle of each core cycle
    localparam integer WATCHED = 10;
    wire [WATCHED-1:0] watched = {
        dut.u_port3.cfg_ack, dut.u_port3.rec_valid,
        dut.u_port2.cfg_ack, dut.u_port2.rec_valid,
        dut.u_port1.cfg_ack, dut.u_port1.rec_valid,
        dut.u_port0.cfg_ack, dut.u_port0.rec_valid,
        reg_ack, res_valid
    };
    string names [WATCHED] = '{"res_valid", "reg_ack", "u_port0.rec_valid", "u_port0.cfg_ack",
                               "u_port1.rec_valid", "u_port1.cfg_ack", "u_port2.rec_valid",
                               "u_port2.cfg_ack", "u_port3.rec_valid", "u_port3.cfg_ack"};
    integer unknown [WATCHED];
    real first_unknown [WATCHED];
    real last_unknown [WATCHED];
    integer samples = 0;
    integer unknown_read_data = 0;
    integer index;

    initial begin
        for (index = 0; index < WATCHED; index = index + 1) begin
            unknown[index] = 0;
            first_unknown[index] = -1.0;
            last_unknown[index] = -1.0;
        end
    end

    always @(negedge clk_core) begin
        for (index = 0; index < WATCHED; index = index + 1) begin
            if ($isunknown(watched[index])) begin
                last_unknown[index] = $realtime;
                if ($realtime > release_ns) begin
                    unknown[index] = unknown[index] + 1;
                    if (first_unknown[index] < 0.0)
                        first_unknown[index] = $realtime;
                end
            end
        end
        if ($realtime > release_ns)
            samples = samples + 1;
        if (reg_ack === 1'b1 && $isunknown(reg_rdata))
            unknown_read_data = unknown_read_data + 1;
    end

    // four-phase reads: the top's identifier, status and port enables, then each port's identifier
    integer reads_done = 0;
    integer reads_asked = 0;

    task automatic register_read(input [15:0] address);
        integer waited;
        begin
            reads_asked = reads_asked + 1;
            @(negedge reg_clk);
            reg_addr = address;
            reg_write = 1'b0;
            reg_req = 1'b1;
            waited = 0;
            while (reg_ack !== 1'b1 && waited < 64) begin
                @(negedge reg_clk);
                waited = waited + 1;
            end
            reg_req = 1'b0;
            if (waited < 64) begin
                while (reg_ack !== 1'b0 && waited < 128) begin
                    @(negedge reg_clk);
                    waited = waited + 1;
                end
                if (waited < 128)
                    reads_done = reads_done + 1;
            end
        end
    endtask

    initial begin
        #(release_ns + 1.0);
        register_read(16'h0000);
        register_read(16'h0004);
        register_read(16'h0040);
        register_read(16'h1000);
        register_read(16'h2000);
        register_read(16'h3000);
        register_read(16'h4000);
    end

    integer check_cycles;

    initial begin
        if (!$value$plusargs("check_cycles=%d", check_cycles))
            check_cycles = 2000;
        #(release_ns + 0.2);
        repeat (check_cycles) @(posedge clk_core);
        #0.6;
        $display("XRESET window_ns %0.1f %0.1f samples %0d", release_ns, $realtime, samples);
        for (index = 0; index < WATCHED; index = index + 1)
            $display("XRESET signal %s unknown %0d first_ns %0.1f last_unknown_ns %0.1f",
                     names[index], unknown[index], first_unknown[index], last_unknown[index]);
        $display("XRESET reads %0d of %0d unknown_read_data %0d", reads_done, reads_asked, unknown_read_data);
        $display("XRESET DONE");
        $finish;
    end

endmodule
