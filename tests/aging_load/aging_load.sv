`timescale 1ns/1ps

module aging_load;

  localparam real LANE_PERIOD = 3.102;
  localparam real REG_PERIOD = 10.0;
  localparam int SPACING = 1024;
  localparam int OUTSTANDING_MAX = 16;
  localparam int POOL_TARGET = 1000;
  localparam int SWEEP_STEPS = 2048;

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
  logic [36:0] scan_out;
  logic rx_clk [16];
  logic rx_rst_n;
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
    .rx_rst_n_0 (rx_rst_n),
    .rx_rst_n_1 (rx_rst_n),
    .rx_rst_n_2 (rx_rst_n),
    .rx_rst_n_3 (rx_rst_n),
    .rx_rst_n_4 (rx_rst_n),
    .rx_rst_n_5 (rx_rst_n),
    .rx_rst_n_6 (rx_rst_n),
    .rx_rst_n_7 (rx_rst_n),
    .rx_rst_n_8 (rx_rst_n),
    .rx_rst_n_9 (rx_rst_n),
    .rx_rst_n_10 (rx_rst_n),
    .rx_rst_n_11 (rx_rst_n),
    .rx_rst_n_12 (rx_rst_n),
    .rx_rst_n_13 (rx_rst_n),
    .rx_rst_n_14 (rx_rst_n),
    .rx_rst_n_15 (rx_rst_n),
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
    .res_ready (1'b1),
    .reg_clk (reg_clk),
    .reg_rst_n (reg_rst_n),
    .reg_req (reg_req),
    .reg_write (reg_write),
    .reg_addr (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_clk (1'b0),
    .scan_mode (1'b0),
    .scan_en (1'b0),
    .scan_in (37'd0),
    .scan_out (scan_out)
  );

  // run settings
  real core_period;
  int epochs_small;
  int epochs_large;
  longint timeout_cycles;
  int lengths [$];
  int failures;

  function automatic void fail(string message);
    failures++;
    $display("FAIL: %s", message);
  endfunction

  // random numbers
  logic [63:0] random_state = 64'h2545F4914F6CDD1D;

  function automatic logic [63:0] random64();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  function automatic int random_below(int n);
    return int'(random64() % 64'(n));
  endfunction

  // record words
  function automatic logic [31:0] record_crc(logic [63:0] word0, logic [63:0] word1, logic [31:0] word2);
    logic [159:0] bytes;
    logic [31:0] crc;
    bytes = {word2, word1, word0};
    crc = 32'hFFFFFFFF;
    /*verilator unroll_disable*/
    for (int k = 0; k < 20; k++) begin
      crc = crc ^ {24'd0, bytes[8 * k +: 8]};
      /*verilator unroll_disable*/
      for (int b = 0; b < 8; b++)
        crc = crc[0] ? ((crc >> 1) ^ 32'hEDB88320) : (crc >> 1);
    end
    return ~crc;
  endfunction

  // first sightings waiting for their second
  logic [63:0] pool_digest [$];
  int pool_tap [$];
  bit traffic_on;
  longint generated [4];
  longint delivered [4];
  logic [63:0] words [4][$];

  function automatic void push_record(int p, logic [63:0] digest, int tap);
    logic [63:0] timestamp;
    logic [31:0] low;
    timestamp = random64();
    low = {16'(64 + random_below(1455)), 2'b00, 6'(random_below(64)), 2'b00, 6'(tap)};
    words[p].push_back(digest);
    words[p].push_back(timestamp);
    words[p].push_back({record_crc(digest, timestamp, low), low});
    generated[p]++;
  endfunction

  // every second sighting comes from another tap, so it matches and frees its entry
  function automatic void next_record(int p);
    logic [63:0] digest;
    int tap;
    int other;
    if (pool_digest.size() >= POOL_TARGET) begin
      digest = pool_digest.pop_front();
      tap = pool_tap.pop_front();
      other = random_below(59);
      push_record(p, digest, other >= tap ? other + 1 : other);
    end else begin
      digest = random64();
      tap = random_below(60);
      pool_digest.push_back(digest);
      pool_tap.push_back(tap);
      push_record(p, digest, tap);
    end
  endfunction

  // rows of four blocks, scrambled over the port's stream, with a marker row every SPACING rows
  logic [57:0] scrambler [4];
  int marker_count [4];
  logic [65:0] blocks [16][$];

  function automatic logic [63:0] scramble(int p, logic [63:0] data);
    logic [57:0] history;
    logic [63:0] out;
    history = scrambler[p];
    /*verilator unroll_disable*/
    for (int i = 0; i < 64; i++) begin
      out[i] = data[i] ^ history[38] ^ history[57];
      history = {history[56:0], out[i]};
    end
    scrambler[p] = history;
    return out;
  endfunction

  function automatic logic [63:0] marker(int lane);
    logic [23:0] m;
    case (lane)
      0: m = 24'h477690;
      1: m = 24'hE6C4F0;
      2: m = 24'h9B65C5;
      default: m = 24'h3D79A2;
    endcase
    return {8'h00, ~m, 8'h00, m};
  endfunction

  function automatic void make_row(int p);
    if (marker_count[p] >= SPACING) begin
      for (int k = 0; k < 4; k++)
        blocks[4 * p + k].push_back({marker(k), 2'b01});
      marker_count[p] = 0;
      return;
    end
    // A port holds at most a record FIFO's worth between here and the top, so
    // the FIFO cannot overflow while aging holds the table.
    for (int k = 0; k < 4; k++) begin
      if (words[p].size() == 0 && traffic_on && generated[p] - delivered[p] < OUTSTANDING_MAX)
        next_record(p);
      if (words[p].size() > 0)
        blocks[4 * p + k].push_back({scramble(p, words[p].pop_front()), 2'b10});
      else
        blocks[4 * p + k].push_back({scramble(p, 64'h1E), 2'b01});
    end
    marker_count[p]++;
  endfunction

  // lane words, bit 0 first
  logic [127:0] lane_bits [16];
  int lane_count [16];

  function automatic logic [31:0] lane_word(int lane);
    logic [31:0] word;
    if (lane_count[lane] < 32) begin
      if (blocks[lane].size() == 0)
        make_row(lane / 4);
      lane_bits[lane] = lane_bits[lane] | ({62'd0, blocks[lane].pop_front()} << lane_count[lane]);
      lane_count[lane] += 66;
    end
    word = lane_bits[lane][31:0];
    lane_bits[lane] = lane_bits[lane] >> 32;
    lane_count[lane] -= 32;
    return word;
  endfunction

  // clocks
  initial begin
    clk_core = 1'b0;
    #(0.3);
    forever begin
      #(core_period / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    reg_clk = 1'b0;
    forever begin
      #(REG_PERIOD / 2.0);
      reg_clk = ~reg_clk;
    end
  end

  // The four lanes of a port share one clock. Data changes at the falling
  // edge, inside the window of 1.2 ns after one rise to 0.15 ns after the next.
  for (genvar p = 0; p < 4; p++) begin : g_port
    initial begin
      for (int k = 0; k < 4; k++) begin
        rx_clk[4 * p + k] = 1'b0;
        rx_data[4 * p + k] = 32'd0;
      end
      #(0.7 * p + 0.1);
      forever begin
        for (int k = 0; k < 4; k++)
          rx_clk[4 * p + k] = 1'b1;
        #(LANE_PERIOD / 2.0);
        for (int k = 0; k < 4; k++) begin
          rx_clk[4 * p + k] = 1'b0;
          rx_data[4 * p + k] = lane_word(4 * p + k);
        end
        #(LANE_PERIOD / 2.0);
      end
    end
  end

  // issue slots, sampled mid-cycle for the next edge
  typedef struct {
    longint cycles;
    longint lookups;
    longint relocations;
    longint aging;
    longint idle;
    longint no_record;
    longint steps_left;
  } window_t;

  window_t windows [$];
  window_t running;
  longint cycle;

  initial begin
    running = '{default: 0};
    cycle = 0;
    forever begin
      @(negedge clk_core);
      cycle++;
      for (int p = 0; p < 4; p++)
        if (dut.rec_valid[p] === 1'b1)
          delivered[p]++;
      if (core_rst_n !== 1'b1 || dut.u_table.clearing_q !== 1'b0)
        continue;
      running.cycles++;
      if (dut.u_table.take_lookup)
        running.lookups++;
      else if (dut.u_table.take_reloc)
        running.relocations++;
      else if (dut.u_table.take_age)
        running.aging++;
      else
        running.idle++;
      if (dut.u_record_places.head_valid == 4'd0)
        running.no_record++;
      if (dut.u_table.u_aging.tick) begin
        running.steps_left = dut.u_table.u_aging.pending_q ? longint'(dut.u_table.u_aging.steps_q) : 0;
        windows.push_back(running);
        running = '{default: 0};
      end
    end
  end

  // register port, four-phase
  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int waited;
    @(posedge reg_clk);
    #(4.0);
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    reg_req = 1'b1;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 200);
    if (reg_ack !== 1'b1)
      $fatal(1, "no acknowledge from address %04h", address);
    read_data = reg_rdata;
    @(posedge reg_clk);
    #(4.0);
    reg_req = 1'b0;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < 200);
    if (reg_ack !== 1'b0)
      $fatal(1, "reg_ack stays high after the request to %04h fell", address);
  endtask

  task automatic reg_write_word(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic reg_read_word(input logic [15:0] address, output logic [31:0] data);
    reg_access(1'b0, address, 32'd0, data);
  endtask

  // bring-up
  task automatic bring_up();
    logic [31:0] status;
    bit aligned;
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    rx_rst_n = 1'b0;
    #(100.0);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    rx_rst_n = 1'b1;
    for (int p = 0; p < 4; p++)
      reg_write_word(16'((p + 1) << 12 | 12'h008), SPACING);
    aligned = 1'b0;
    for (int poll = 0; poll < 200 && !aligned; poll++) begin
      #(1000.0);
      aligned = 1'b1;
      for (int p = 0; p < 4; p++) begin
        reg_read_word(16'((p + 1) << 12 | 12'h004), status);
        aligned = aligned && status[12];
      end
    end
    if (!aligned)
      $fatal(1, "the ports did not align within 200 us");

    // The first good record of a hunt only sets the framer's word phase, so
    // a few records of a tap outside the workload go first.
    for (int p = 0; p < 4; p++)
      for (int k = 0; k < 3; k++)
        push_record(p, random64(), 63);
    #(3000.0);
    for (int p = 0; p < 4; p++)
      generated[p] = delivered[p];
    traffic_on = 1'b1;
  endtask

  // whole epochs at one length
  task automatic measure(input int length, input int epochs);
    int first;
    longint deadline;
    window_t total;
    reg_write_word(16'h0008, length);
    deadline = cycle + 1000;
    while (dut.u_table.u_aging.limit_q != 32'(length - 1) && cycle < deadline)
      @(negedge clk_core);
    if (dut.u_table.u_aging.limit_q != 32'(length - 1)) begin
      fail($sformatf("EPOCH_CYCLES %0d did not reach the epoch timer", length));
      return;
    end

    // the epoch running now began at the old length
    first = windows.size() + 1;
    deadline = cycle + timeout_cycles;
    while (windows.size() < first + epochs && cycle < deadline)
      @(negedge clk_core);
    if (windows.size() < first + epochs) begin
      fail($sformatf("EPOCH_CYCLES %0d: %0d of %0d epoch ticks seen within %0d cycles", length,
                     windows.size() > first ? windows.size() - first : 0, epochs + 1, timeout_cycles));
      return;
    end

    total = '{default: 0};
    for (int k = first; k < first + epochs; k++) begin
      if (windows[k].cycles != length)
        fail($sformatf("EPOCH_CYCLES %0d: an epoch of %0d cycles", length, windows[k].cycles));
      total.cycles += windows[k].cycles;
      total.lookups += windows[k].lookups;
      total.relocations += windows[k].relocations;
      total.aging += windows[k].aging;
      total.idle += windows[k].idle;
      total.no_record += windows[k].no_record;
      total.steps_left += windows[k].steps_left;
    end
    if (total.cycles == 0 || total.lookups == 0 || total.aging == 0) begin
      fail($sformatf("EPOCH_CYCLES %0d: nothing counted (%0d cycles, %0d lookups, %0d aging steps)", length,
                     total.cycles, total.lookups, total.aging));
      return;
    end
    if (total.no_record * 100 > total.cycles)
      fail($sformatf("EPOCH_CYCLES %0d: no record waiting in %0d of %0d cycles, so the table was not saturated",
                     length, total.no_record, total.cycles));
    $display("LOAD %12d %6d %9d %7.4f %7.4f %10.4f %7.4f %11.1f %10.1f %9.4f", length, epochs, total.cycles,
             real'(total.lookups) / total.cycles, real'(total.aging) / total.cycles,
             real'(total.relocations) / total.cycles, real'(total.idle) / total.cycles,
             real'(total.aging) / epochs, real'(total.steps_left) / epochs, real'(total.no_record) / total.cycles);
  endtask

  initial begin
    string list;
    int value;
    int start;
    logic [31:0] count;
    logic [31:0] lookups;
    logic [31:0] delay_records;
    logic [31:0] status;
    longint drops;
    failures = 0;
    traffic_on = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = 16'd0;
    reg_wdata = 32'd0;
    for (int p = 0; p < 4; p++) begin
      generated[p] = 0;
      delivered[p] = 0;
      scrambler[p] = 58'(random64());
      marker_count[p] = SPACING - 8;
    end
    for (int l = 0; l < 16; l++) begin
      lane_bits[l] = '0;
      lane_count[l] = 0;
    end
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.5;
    if (!$value$plusargs("epochs=%d", epochs_small))
      epochs_small = 4;
    epochs_large = epochs_small < 1 ? epochs_small : 1;
    if (!$value$plusargs("timeout_cycles=%d", timeout_cycles))
      timeout_cycles = 3_000_000;
    if (!$value$plusargs("lengths=%s", list))
      list = "4096,8192,16384,65536,1048576";
    start = 0;
    for (int k = 0; k <= list.len(); k++)
      if (k == list.len() || list[k] == ",") begin
        value = list.substr(start, k - 1).atoi();
        lengths.push_back(value);
        start = k + 1;
      end

    $display("core period %0.3f ns, four ports offering %0.3f records per cycle", core_period,
             16.0 * 32.0 / 66.0 / 3.0 / LANE_PERIOD * core_period * SPACING / (SPACING + 1));
    bring_up();
    $display("LOAD EPOCH_CYCLES epochs    cycles  lookup   aging relocation    idle steps/epoch left/epoch no-record");
    foreach (lengths[k])
      measure(lengths[k], lengths[k] > 65536 ? epochs_large : epochs_small);

    drops = 0;
    for (int p = 0; p < 4; p++) begin
      reg_read_word(16'((p + 1) << 12 | 12'h028), count);
      drops += count;
    end
    reg_read_word(16'h0030, count);
    $display("records dropped at the ports %0d, inserts refused %0d", drops, count);
    reg_read_word(16'h0020, lookups);
    reg_read_word(16'h0024, delay_records);
    reg_read_word(16'h0004, status);
    $display("lookups %0d, delay records %0d, entries held %0d", lookups, delay_records, status[31:16]);
    if (drops != 0)
      fail("records were dropped at the ports, so the offered load was not held back in time");
    if (windows.size() == 0)
      fail("no epoch tick was seen");
    if (failures == 0)
      $display("AGING LOAD PASS");
    else
      $display("AGING LOAD FAIL");
    $finish;
  end

endmodule
