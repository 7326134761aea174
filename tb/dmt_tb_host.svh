  // top registers
  localparam logic [11:0] R_TOP_ID = 12'h000;
  localparam logic [11:0] R_TOP_STATUS = 12'h004;
  localparam logic [11:0] R_EPOCH_CYCLES = 12'h008;
  localparam logic [11:0] R_WINDOW = 12'h00C;
  localparam logic [11:0] R_CHAIN_LIMIT = 12'h010;
  localparam logic [11:0] R_EPOCH = 12'h014;
  localparam logic [11:0] R_LATENCY_LAST = 12'h018;
  localparam logic [11:0] R_LATENCY_MAX = 12'h01C;
  localparam logic [11:0] R_LOOKUPS = 12'h020;
  localparam logic [11:0] R_MATCHES = 12'h024;
  localparam logic [11:0] R_INSERTS = 12'h028;
  localparam logic [11:0] R_REPEATS = 12'h02C;
  localparam logic [11:0] R_OVERFLOWS = 12'h030;
  localparam logic [11:0] R_AGED = 12'h034;
  localparam logic [11:0] R_CHAIN_LOSSES = 12'h038;
  localparam logic [11:0] R_RELOCATIONS = 12'h03C;

  // port registers
  localparam logic [11:0] R_PORT_ID = 12'h000;
  localparam logic [11:0] R_PORT_STATUS = 12'h004;
  localparam logic [11:0] R_AM_SPACING = 12'h008;
  localparam logic [11:0] R_TS_OFFSET_LO = 12'h00C;
  localparam logic [11:0] R_TS_OFFSET_HI = 12'h010;
  localparam logic [11:0] R_RECORDS = 12'h020;
  localparam logic [11:0] R_CRC_ERRORS = 12'h024;
  localparam logic [11:0] R_DROPS = 12'h028;
  localparam logic [11:0] R_LANE_ERRORS = 12'h02C;
  localparam logic [11:0] R_ALIGN_LOSSES = 12'h030;
  localparam logic [11:0] R_BYTES = 12'h034;

  localparam int REG_TIMEOUT_CYCLES = 600;

  // result stream ready: 0 high, 1 random per cycle, 2 low, 3 random holds of random length
  int ready_mode;
  int ready_percent;
  int hold_max;
  int hold_left;
  bit hold_low;

  bit monitor_on = 1'b0;
  int core_reset_cycles;
  int reg_reset_cycles;
  bit stalled;
  logic [127:0] stalled_data;
  bit valid_seen;
  real valid_since;
  bit reg_ack_prev;
  bit expect_abandon;
  real last_reg_req_rise;

  function automatic logic [15:0] top_addr(logic [11:0] offset);
    return {4'd0, offset};
  endfunction

  function automatic logic [15:0] port_addr(int p, logic [11:0] offset);
    return {4'(p + 1), offset};
  endfunction

  task automatic set_ready(input int mode);
    ready_mode = mode;
  endtask

  function automatic void drive_ready();
    case (ready_mode)
      0: res_ready = 1'b1;
      1: res_ready = chance(ready_percent);
      3: begin
        if (hold_left == 0) begin
          hold_low = !hold_low;
          hold_left = 1 + rand_below(hold_low ? hold_max : 2 * hold_max);
        end
        hold_left--;
        res_ready = !hold_low;
      end
      default: res_ready = 1'b0;
    endcase
  endfunction

  function automatic void watch_results();
    if (!core_rst_n) begin
      core_reset_cycles++;
      stalled = 1'b0;
      valid_seen = 1'b0;
      if (monitor_on && core_reset_cycles > 3 && res_valid !== 1'b0)
        fail("res_valid is not low during core reset");
      return;
    end
    core_reset_cycles = 0;
    if (!monitor_on)
      return;
    if ($isunknown(res_valid) || (res_valid && $isunknown(res_data))) begin
      fail("result stream is unknown after reset");
      return;
    end
    if (stalled && (res_valid !== 1'b1 || res_data !== stalled_data))
      fail("result changed or was withdrawn before its transfer");
    stalled = 1'b0;
    if (res_valid) begin
      if (!valid_seen) begin
        valid_seen = 1'b1;
        valid_since = $realtime;
      end
      if (res_ready) begin
        store_result(res_data, valid_since);
        valid_seen = 1'b0;
      end else begin
        stalled = 1'b1;
        stalled_data = res_data;
      end
    end
  endfunction

  function automatic void watch_register_port();
    if (!reg_rst_n) begin
      reg_reset_cycles++;
      if (monitor_on && reg_reset_cycles > 2 && reg_ack !== 1'b0)
        fail("reg_ack is not low during register reset");
    end else
      reg_reset_cycles = 0;
    if (monitor_on && $isunknown(reg_ack))
      fail("reg_ack is unknown after reset");
    if (monitor_on && !core_rst_n && core_reset_cycles > 3 && reg_ack === 1'b1 && !reg_ack_prev)
      fail("reg_ack rose while the core was in reset");
    reg_ack_prev = reg_ack === 1'b1;
  endfunction

  // register accesses queue here and one process performs them
  bit host_write;
  logic [15:0] host_addr;
  logic [31:0] host_wdata;
  logic [31:0] host_rdata;
  bit host_done;
  int host_requested = 0;
  int host_served = 0;

  // four-phase access, abandoned only by a register reset
  task automatic serve_register_access();
    int waited;
    bit abandoned;
    host_done = 1'b0;
    abandoned = 1'b0;
    host_rdata = 32'd0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < REG_TIMEOUT_CYCLES) begin
      @(negedge reg_clk);
      waited++;
    end
    @(posedge reg_clk);
    #(REG_INPUT_DELAY);
    reg_write = host_write;
    reg_addr = host_addr;
    reg_wdata = host_write ? host_wdata : 32'(rand64());
    reg_req = 1'b1;
    last_reg_req_rise = $realtime;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
      if (expect_abandon && !reg_rst_n)
        abandoned = 1'b1;
    end while (reg_ack !== 1'b1 && waited < REG_TIMEOUT_CYCLES && !abandoned);
    if (abandoned) begin
      reg_req = 1'b0;
      return;
    end
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no acknowledge for %s of %04h", host_write ? "write" : "read", host_addr));
      reg_req = 1'b0;
      return;
    end
    host_rdata = reg_rdata;
    if (host_write && host_rdata !== 32'd0)
      fail($sformatf("reg_rdata is %08h during the acknowledge of a write", host_rdata));
    @(posedge reg_clk);
    #(REG_INPUT_DELAY);
    reg_req = 1'b0;
    reg_write = 1'(rand64());
    reg_addr = 16'(rand64());
    reg_wdata = 32'(rand64());
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < REG_TIMEOUT_CYCLES);
    if (reg_ack !== 1'b0)
      fail($sformatf("reg_ack stays high after the request of %04h fell", host_addr));
    host_done = 1'b1;
  endtask

  task automatic reg_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit done);
    int ticket;
    wait (host_requested == host_served);
    host_write = write;
    host_addr = addr;
    host_wdata = wdata;
    host_requested++;
    ticket = host_requested;
    wait (host_served == ticket);
    rdata = host_rdata;
    done = host_done;
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data);
    bit done;
    reg_access(1'b0, addr, 32'd0, data, done);
  endtask

  task automatic reg_write_to(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bit done;
    reg_access(1'b1, addr, data, unused, done);
  endtask

  task automatic expect_reg(input logic [15:0] addr, input logic [31:0] mask, input logic [31:0] value, input string name);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s reads %08h, expected %08h under mask %08h", name, data, value, mask));
  endtask

  // counter snapshots
  logic [31:0] snap_top [16];
  logic [31:0] snap_port [4][6];
  logic [31:0] base_top [16];
  logic [31:0] base_port [4][6];

  task automatic snapshot_counters(input bit ports);
    for (int k = 8; k < 15; k++)
      reg_read(top_addr(12'(4 * k)), snap_top[k]);
    for (int p = 0; p < 4; p++)
      for (int k = 0; k < 6; k++)
        if (ports && (k == 0 || k == 2 || k == 5))
          reg_read(port_addr(p, 12'(32 + 4 * k)), snap_port[p][k]);
  endtask

  task automatic take_baseline(input bit ports);
    snapshot_counters(ports);
    base_top = snap_top;
    base_port = snap_port;
    count_from = $realtime;
  endtask

  // counters read zero after a core reset, so they need not be read
  function automatic void zero_baseline(real t);
    for (int k = 0; k < 16; k++)
      base_top[k] = 32'd0;
    for (int p = 0; p < 4; p++)
      for (int k = 0; k < 6; k++)
        base_port[p][k] = 32'd0;
    count_from = t;
  endfunction

  function automatic logic [31:0] top_delta(int k);
    return snap_top[k] - base_top[k];
  endfunction

  function automatic logic [31:0] port_delta(int p, int k);
    return snap_port[p][k] - base_port[p][k];
  endfunction

  function automatic void check_count(string name, logic [31:0] seen, int expected);
    if (seen !== 32'(expected))
      fail($sformatf("%s changed by %0d, expected %0d", name, seen, expected));
  endfunction

  // counters against the explanations
  function automatic void check_table_counters();
    int lookups;
    lookups = tot_insert + tot_match + tot_repeat + tot_refused;
    check_count("LOOKUPS", top_delta(8), lookups);
    check_count("MATCHES", top_delta(9), tot_match);
    check_count("INSERTS", top_delta(10), tot_insert);
    check_count("REPEATS", top_delta(11), tot_repeat);
    check_count("OVERFLOWS", top_delta(12), tot_refused);
    check_count("AGED", top_delta(13), tot_aged);
    check_count("CHAIN_LOSSES", top_delta(14), tot_chain);
  endfunction

  function automatic void check_port_counters(bit vanish_is_drop);
    for (int p = 0; p < 4; p++) begin
      check_count($sformatf("RECORDS of port %0d", p), port_delta(p, 0), tot_processed[p]);
      if (port_delta(p, 5) !== tot_bytes[p])
        fail($sformatf("BYTES of port %0d changed by %0d, expected %0d", p, port_delta(p, 5), tot_bytes[p]));
      if (vanish_is_drop)
        check_count($sformatf("DROPS of port %0d", p), port_delta(p, 2), tot_vanished[p]);
    end
  endfunction

  task automatic check_fill(input int expected);
    logic [31:0] status;
    reg_read(top_addr(R_TOP_STATUS), status);
    if (status[31:16] !== 16'(expected) || status[6:4] !== 3'd0 || status[0] !== 1'b0)
      fail($sformatf("TOP_STATUS is %08h with %0d entries held and an empty stash expected", status, expected));
  endtask

  // resets
  task automatic pulse_core_reset(input real length);
    core_rst_n = 1'b0;
    clear_time.push_back($realtime);
    for (int p = 0; p < 4; p++)
      ts_offset[p] = 64'd0;
    #(length);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_rx_reset(input int lane_mask, input real length);
    for (int l = 0; l < 16; l++)
      if (lane_mask[l])
        rx_rst_n[l] = 1'b0;
    #(length);
    for (int l = 0; l < 16; l++)
      if (lane_mask[l])
        rx_rst_n[l] = 1'b1;
  endtask

  task automatic pulse_reg_reset(input real length);
    reg_rst_n = 1'b0;
    #(length);
    reg_rst_n = 1'b1;
  endtask

  // random start, then every reset at once
  task automatic power_up(input real core_length, input real rx_length, input real reg_length);
    reg_req = 1'(rand64());
    reg_write = 1'(rand64());
    reg_addr = 16'(rand64());
    reg_wdata = 32'(rand64());
    scan_in = 37'(rand64());
    res_ready = 1'(rand64());
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    for (int l = 0; l < 16; l++)
      rx_rst_n[l] = 1'b1;
    #(30.0 + 20.0 * rand_real());
    reg_req = 1'b0;
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    for (int l = 0; l < 16; l++)
      rx_rst_n[l] = 1'b0;
    clear_time.push_back($realtime);
    fork
      begin
        #(core_length);
        core_rst_n = 1'b1;
      end
      begin
        #(rx_length);
        for (int l = 0; l < 16; l++)
          rx_rst_n[l] = 1'b1;
      end
      begin
        #(reg_length);
        reg_rst_n = 1'b1;
      end
    join
    for (int l = 0; l < 16; l++)
      lane_live[l] = 1'b1;
    monitor_on = 1'b1;
  endtask

  // aligned in two polls in a row, since a port can align for a moment and lose it again
  task automatic wait_aligned(input int port_mask, input real timeout);
    logic [31:0] status;
    real t_end;
    bit all;
    int in_row;
    t_end = $realtime + timeout;
    in_row = 0;
    do begin
      all = 1'b1;
      for (int p = 0; p < 4; p++)
        if (port_mask[p]) begin
          reg_read(port_addr(p, R_PORT_STATUS), status);
          if (!status[12])
            all = 1'b0;
        end
      in_row = all ? in_row + 1 : 0;
      if (all && in_row < 2)
        #(200.0);
    end while (in_row < 2 && $realtime < t_end);
    if (!all)
      fail($sformatf("ports %b did not align within %0.0f ns", port_mask[3:0], timeout));
  endtask

  // a framer that hunts takes the first good record for the word phase and delivers the second; one that kept
  // its phase through a realignment delivers both, so the first is sent again to show which happened
  task automatic prime_ports(input int port_mask);
    int first [4];
    for (int p = 0; p < 4; p++)
      if (port_mask[p]) begin
        first[p] = send_record(p, fresh_digest(), 63, 0, 64, rand64(), F_PRIME | F_MAY_VANISH);
        void'(send_record(p, fresh_digest(), 63, 0, 64, rand64(), F_PRIME));
      end
    wait_links_empty(2000.0);
    #(200.0);
    for (int p = 0; p < 4; p++)
      if (port_mask[p])
        void'(send_record(p, sights[first[p]].digest, 62, 0, 64, rand64(), F_PRIME));
    wait_links_empty(2000.0);
    #(200.0);
  endtask

  task automatic program_ports(input int port_mask, input int spacing);
    for (int p = 0; p < 4; p++)
      if (port_mask[p])
        reg_write_to(port_addr(p, R_AM_SPACING), 32'(spacing));
  endtask

  task automatic set_offset(input int p, input logic [63:0] offset);
    reg_write_to(port_addr(p, R_TS_OFFSET_LO), offset[31:0]);
    reg_write_to(port_addr(p, R_TS_OFFSET_HI), offset[63:32]);
    ts_offset[p] = offset;
  endtask

  // bring-up
  task automatic bring_up(input int port_mask, input int spacing, input bit offsets);
    for (int p = 0; p < 4; p++)
      if (port_mask[p])
        am_spacing_tx[p] = spacing;
    program_ports(port_mask, spacing);
    if (offsets)
      for (int p = 0; p < 4; p++)
        set_offset(p, rand64());
    wait_aligned(port_mask, 4.0 * spacing * 6.6 + 4000.0);
    prime_ports(port_mask);
  endtask

  function automatic void host_setup();
    ready_mode = 0;
    ready_percent = 100;
    hold_max = 16;
    hold_left = 0;
    hold_low = 1'b0;
    monitor_on = 1'b0;
    core_reset_cycles = 0;
    reg_reset_cycles = 0;
    stalled = 1'b0;
    valid_seen = 1'b0;
    reg_ack_prev = 1'b0;
    expect_abandon = 1'b0;
    host_requested = 0;
    host_served = 0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = 16'd0;
    reg_wdata = 32'd0;
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    for (int l = 0; l < 16; l++)
      rx_rst_n[l] = 1'b1;
  endfunction
