`timescale 1ns/1ps

module tb;

  logic clk_core;
  logic core_rst_n;
  logic reg_clk;
  logic reg_rst_n;
  logic reg_req;
  logic reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic res_valid;
  logic [127:0] res_data;
  logic res_ready;
  logic scan_clk;
  logic scan_mode;
  logic scan_en;
  logic [36:0] scan_in;
  logic [36:0] scan_out;
  logic rx_clk [16];
  logic rx_rst_n [16];
  logic [31:0] rx_data [16];

  dmt_top dut (
    .rx_clk_0 (rx_clk[0]),
    .rx_clk_1 (rx_clk[1]),
    .rx_clk_2 (rx_clk[2]),
    .rx_clk_3 (rx_clk[3]),
    .rx_clk_4 (rx_clk[4]),
    .rx_clk_5 (rx_clk[5]),
    .rx_clk_6 (rx_clk[6]),
    .rx_clk_7 (rx_clk[7]),
    .rx_clk_8 (rx_clk[8]),
    .rx_clk_9 (rx_clk[9]),
    .rx_clk_10 (rx_clk[10]),
    .rx_clk_11 (rx_clk[11]),
    .rx_clk_12 (rx_clk[12]),
    .rx_clk_13 (rx_clk[13]),
    .rx_clk_14 (rx_clk[14]),
    .rx_clk_15 (rx_clk[15]),
    .rx_rst_n_0 (rx_rst_n[0]),
    .rx_rst_n_1 (rx_rst_n[1]),
    .rx_rst_n_2 (rx_rst_n[2]),
    .rx_rst_n_3 (rx_rst_n[3]),
    .rx_rst_n_4 (rx_rst_n[4]),
    .rx_rst_n_5 (rx_rst_n[5]),
    .rx_rst_n_6 (rx_rst_n[6]),
    .rx_rst_n_7 (rx_rst_n[7]),
    .rx_rst_n_8 (rx_rst_n[8]),
    .rx_rst_n_9 (rx_rst_n[9]),
    .rx_rst_n_10 (rx_rst_n[10]),
    .rx_rst_n_11 (rx_rst_n[11]),
    .rx_rst_n_12 (rx_rst_n[12]),
    .rx_rst_n_13 (rx_rst_n[13]),
    .rx_rst_n_14 (rx_rst_n[14]),
    .rx_rst_n_15 (rx_rst_n[15]),
    .rx_data_0 (rx_data[0]),
    .rx_data_1 (rx_data[1]),
    .rx_data_2 (rx_data[2]),
    .rx_data_3 (rx_data[3]),
    .rx_data_4 (rx_data[4]),
    .rx_data_5 (rx_data[5]),
    .rx_data_6 (rx_data[6]),
    .rx_data_7 (rx_data[7]),
    .rx_data_8 (rx_data[8]),
    .rx_data_9 (rx_data[9]),
    .rx_data_10 (rx_data[10]),
    .rx_data_11 (rx_data[11]),
    .rx_data_12 (rx_data[12]),
    .rx_data_13 (rx_data[13]),
    .rx_data_14 (rx_data[14]),
    .rx_data_15 (rx_data[15]),
    .clk_core (clk_core),
    .core_rst_n (core_rst_n),
    .res_valid (res_valid),
    .res_data (res_data),
    .res_ready (res_ready),
    .reg_clk (reg_clk),
    .reg_rst_n (reg_rst_n),
    .reg_req (reg_req),
    .reg_write (reg_write),
    .reg_addr (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_clk (scan_clk),
    .scan_mode (scan_mode),
    .scan_en (scan_en),
    .scan_in (scan_in),
    .scan_out (scan_out)
  );

  `include "dmt_tb_util.svh"
  `include "dmt_tb_score.svh"
  `include "dmt_tb_link.svh"
  `include "dmt_tb_traffic.svh"
  `include "dmt_tb_host.svh"
  `include "dmt_tb_runs.svh"

  // core, register and scan clocks
  initial begin
    clk_core = 1'b0;
    wait (bench_started);
    #(core_phase);
    forever begin
      #(core_period / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    reg_clk = 1'b0;
    wait (bench_started);
    #(reg_phase);
    forever begin
      #(REG_PERIOD / 2.0);
      reg_clk = ~reg_clk;
    end
  end

  initial begin
    scan_clk = 1'b0;
    wait (bench_started);
    #(scan_phase);
    forever begin
      #(SCAN_PERIOD / 2.0);
      scan_clk = ~scan_clk;
    end
  end

  // result stream sampled mid-cycle with the ready for the next edge
  initial begin
    res_ready = 1'b0;
    forever begin
      @(negedge clk_core);
      drive_ready();
      watch_results();
    end
  end

  initial begin
    forever begin
      @(negedge reg_clk);
      watch_register_port();
    end
  end

  initial begin
    wait (bench_started);
    forever begin
      wait (host_requested != host_served);
      serve_register_access();
      host_served++;
    end
  end

  initial begin
    forever begin
      #(1000.0);
      if ($realtime > watchdog_ns) begin
        $display("%0.1f ns: watchdog expired in run %s", $realtime, test_name);
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  // lanes of a port a quarter period apart, each taking its word a quarter period after its rise
  for (genvar p = 0; p < 4; p++) begin : g_port
    initial begin
      real t0;
      longint n;
      for (int k = 0; k < 4; k++) begin
        rx_clk[4 * p + k] = 1'b0;
        rx_data[4 * p + k] = '0;
      end
      wait (bench_started);
      t0 = $realtime + port_phase[p];
      n = 0;
      forever begin
        #(t0 + n * port_period[p] / 4.0 - $realtime);
        port_tick(p, int'(n % 4));
        n++;
      end
    end
  end

  // each run in a process of its own, so that each compiles as a function of its own
  initial begin
    bench_setup();
    bench_started = 1'b1;
    if (!known_run(test_name)) begin
      fail($sformatf("no run named %s", test_name));
      end_run();
    end
  end

  initial begin
    wait (bench_started);
    wait (run_done);
    end_run();
  end

  initial begin
    wait (bench_started);
    if (test_name == "workload") begin
      run_workload();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "burst") begin
      run_burst();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "latency") begin
      run_latency();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "hazards") begin
      run_hazards();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "aging") begin
      run_aging();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "backpressure") begin
      run_backpressure();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "resets") begin
      run_resets();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "lanes") begin
      run_lanes();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "registers") begin
      run_registers();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "repeat") begin
      run_repeat();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "lane_margins") begin
      run_lane_margins();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "skew_limit") begin
      run_skew_limit();
      run_done = 1'b1;
    end
  end

  initial begin
    wait (bench_started);
    if (test_name == "skew_beyond") begin
      run_skew_beyond();
      run_done = 1'b1;
    end
  end

endmodule
