`timescale 1ns/1ps

module xreset_port;

    parameter real CORE_RESET_NS = 20.0;
    parameter real LANE_RESET_NS = 20.0;

    reg clk_core = 1'b0;
    reg scan_clk = 1'b0;
    reg [3:0] rx_clk = 4'd0;
    reg core_rst_n = 1'b0;
    reg [3:0] rx_rst_n = 4'd0;
    reg [31:0] rx_data [0:3];
    reg rec_ready = 1'b0;
    reg cfg_valid = 1'b0;
    reg cfg_write = 1'b0;
    reg [11:0] cfg_addr = 12'd0;
    reg [31:0] cfg_wdata = 32'd0;
    reg scan_mode = 1'b0;
    reg scan_en = 1'b0;
    reg [7:0] scan_in = 8'd0;
    wire rec_valid;
    wire [191:0] rec_data;
    wire cfg_ack;
    wire [31:0] cfg_rdata;
    wire [7:0] scan_out;

    dmt_port dut (
        .rx_clk_0(rx_clk[0]), .rx_clk_1(rx_clk[1]), .rx_clk_2(rx_clk[2]), .rx_clk_3(rx_clk[3]),
        .rx_rst_n_0(rx_rst_n[0]), .rx_rst_n_1(rx_rst_n[1]), .rx_rst_n_2(rx_rst_n[2]), .rx_rst_n_3(rx_rst_n[3]),
        .rx_data_0(rx_data[0]), .rx_data_1(rx_data[1]), .rx_data_2(rx_data[2]), .rx_data_3(rx_data[3]),
        .clk_core(clk_core),
        .core_rst_n(core_rst_n),
        .rec_valid(rec_valid),
        .rec_data(rec_data),
        .rec_ready(rec_ready),
        .cfg_valid(cfg_valid),
        .cfg_write(cfg_write),
        .cfg_addr(cfg_addr),
        .cfg_wdata(cfg_wdata),
        .cfg_ack(cfg_ack),
        .cfg_rdata(cfg_rdata),
        .scan_clk(scan_clk),
        .scan_mode(scan_mode),
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    // clocks
    always #0.5 clk_core = ~clk_core;
    always #5.0 scan_clk = ~scan_clk;

    // lane clocks spread over +/-100 ppm, each with a phase of its own
    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : gen_lane
            localparam real HALF_NS = 1.551 * (1.0 + (lane - 2) * 45.0e-6);

            initial begin
                rx_data[lane] = 32'd0;
                #(0.71 * lane);
                forever #(HALF_NS) rx_clk[lane] = ~rx_clk[lane];
            end

            always @(posedge rx_clk[lane]) begin
                #0.5;
                rx_data[lane] = $urandom;
            end
        end
    endgenerate

    always @(negedge clk_core)
        scan_in <= $urandom;

    // resets from power-up, each for its minimum length
    real release_ns;

    initial begin
        release_ns = (LANE_RESET_NS > CORE_RESET_NS) ? LANE_RESET_NS : CORE_RESET_NS;
        fork
            #(CORE_RESET_NS) core_rst_n = 1'b1;
            #(LANE_RESET_NS) rx_rst_n = 4'hf;
        join
    end

    // unknown control outputs, sampled in the middle of each core cycle
    localparam integer WATCHED = 2;
    wire [WATCHED-1:0] watched = {cfg_ack, rec_valid};
    string names [WATCHED] = '{"rec_valid", "cfg_ack"};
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
        if (cfg_ack === 1'b1 && $isunknown(cfg_rdata))
            unknown_read_data = unknown_read_data + 1;
    end

    // single-cycle reads of the identifier and the status, answered two cycles later
    integer reads_done = 0;
    integer reads_asked = 0;

    task automatic register_read(input [11:0] address);
        integer waited;
        begin
            reads_asked = reads_asked + 1;
            @(negedge clk_core);
            cfg_addr = address;
            cfg_write = 1'b0;
            cfg_valid = 1'b1;
            @(negedge clk_core);
            cfg_valid = 1'b0;
            waited = 0;
            while (cfg_ack !== 1'b1 && waited < 16) begin
                @(negedge clk_core);
                waited = waited + 1;
            end
            if (waited < 16)
                reads_done = reads_done + 1;
            repeat (4) @(negedge clk_core);
        end
    endtask

    initial begin
        #(release_ns + 1.0);
        repeat (8) @(negedge clk_core);
        register_read(12'h000);
        register_read(12'h004);
        register_read(12'h008);
        register_read(12'h020);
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
