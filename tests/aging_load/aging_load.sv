`timescale 1ns/1ps

module aging_load;

  localparam real LANE_PERIOD = 3.102;
  localparam real REG_PERIOD = 10.0;
  localparam int SPACING = 1024;
  localparam int OUTSTANDING_MAX = 16;
  localparam int POOL_TARGET = 1000;
  localparam int SWEEP_STEPS = 2048;
  localparam int PAIRS_EPOCH_CYCLES = 4096;
  localparam int PAIRS_WINDOW = 0;
  localparam int GAP_MIN = 2;
  localparam int GAP_MAX = 12;
  localparam int UNPAIRED_ONE_IN = 8;
  localparam int HUNT_TAP = 63;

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
  bit pairs_load;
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

  logic [63:0] last_timestamp;

  function automatic void push_record(int p, logic [63:0] digest, int tap);
    logic [63:0] timestamp;
    logic [31:0] low;
    timestamp = random64();
    last_timestamp = timestamp;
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

  // pairs load, with both sightings of a digest on one port a few records apart
  typedef struct {
    int first_tap;
    int second_tap;
    logic [43:0] first_time;
    logic [43:0] second_time;
    bit first_in;
    bit second_in;
    bit first_lost;
    bit second_lost;
    bit matched;
    longint first_epoch;
    longint second_epoch;
  } sighting_t;

  typedef struct {
    logic [63:0] digest;
    int tap;
    longint due;
  } second_t;

  sighting_t sightings [logic [63:0]];
  second_t seconds [4][$];
  longint pair_slot [4];
  longint firsts_sent;
  longint seconds_sent;

  function automatic void next_pair_record(int p);
    int pick;
    int other;
    logic [63:0] digest;
    sighting_t entry;
    second_t second;

    // a due second sighting goes first, and every waiting one once the traffic stops
    pick = -1;
    foreach (seconds[p][k])
      if ((seconds[p][k].due <= pair_slot[p] || !traffic_on) && (pick < 0 || seconds[p][k].due < seconds[p][pick].due))
        pick = k;
    if (pick >= 0) begin
      second = seconds[p][pick];
      seconds[p].delete(pick);
      push_record(p, second.digest, second.tap);
      sightings[second.digest].second_time = last_timestamp[43:0];
      seconds_sent++;
      pair_slot[p]++;
      return;
    end
    if (!traffic_on)
      return;

    digest = random64();
    entry = '{first_tap: random_below(60), second_tap: -1, first_epoch: -1, second_epoch: -1, default: '0};
    if (random_below(UNPAIRED_ONE_IN) != 0) begin
      other = random_below(59);
      entry.second_tap = other >= entry.first_tap ? other + 1 : other;
      second.digest = digest;
      second.tap = entry.second_tap;
      second.due = pair_slot[p] + GAP_MIN + random_below(GAP_MAX - GAP_MIN + 1);
      seconds[p].push_back(second);
    end
    push_record(p, digest, entry.first_tap);
    entry.first_time = last_timestamp[43:0];
    sightings[digest] = entry;
    firsts_sent++;
    pair_slot[p]++;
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
    // A port of the pool load holds at most a record FIFO's worth between here
    // and the top, so the FIFO cannot overflow while aging holds the table. The
    // pairs load runs at line rate, and its FIFOs drop what the table cannot take.
    for (int k = 0; k < 4; k++) begin
      if (pairs_load && words[p].size() == 0)
        next_pair_record(p);
      if (!pairs_load && words[p].size() == 0 && traffic_on && generated[p] - delivered[p] < OUTSTANDING_MAX)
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
  longint eighth_running [8];
  longint eighth_lookups [$];

  initial begin
    int eighth;
    running = '{default: 0};
    cycle = 0;
    for (int k = 0; k < 8; k++)
      eighth_running[k] = 0;
    forever begin
      @(negedge clk_core);
      cycle++;
      for (int p = 0; p < 4; p++)
        if (dut.rec_valid[p] === 1'b1)
          delivered[p]++;
      if (core_rst_n !== 1'b1 || dut.u_table.clearing_q !== 1'b0)
        continue;
      running.cycles++;
      eighth = int'((running.cycles - 1) * 8 / (longint'(dut.u_table.u_aging.limit_q) + 1));
      if (eighth > 7)
        eighth = 7;
      if (dut.u_table.take_lookup) begin
        running.lookups++;
        eighth_running[eighth]++;
      end else if (dut.u_table.take_reloc)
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
        for (int k = 0; k < 8; k++) begin
          eighth_lookups.push_back(eighth_running[k]);
          eighth_running[k] = 0;
        end
      end
    end
  end

  // arrivals, decide epochs and results of the pairs load
  longint epoch_full;
  longint epoch_start [$];
  longint late_cycle [$];
  longint late_epoch [$];
  longint firsts_arrived;
  longint seconds_arrived;
  longint missing;
  longint open_sightings;
  longint last_arrival;
  longint delays_seen;
  longint first_losses;
  longint second_losses;
  longint lone_second_losses;
  longint hunt_losses;
  longint chain_losses_seen;
  longint unknown_results;
  longint unexpected_results;

  // epochs that have not begun yet follow at the pairs load's length
  function automatic longint epoch_begin(longint epoch);
    if (epoch < epoch_start.size())
      return epoch_start[epoch];
    return epoch_start[epoch_start.size() - 1] + (epoch - epoch_start.size() + 1) * PAIRS_EPOCH_CYCLES;
  endfunction

  function automatic void complain(longint count, string message);
    if (count <= 5)
      fail(message);
  endfunction

  function automatic void take_arrival(logic [63:0] digest, int tap);
    if (!sightings.exists(digest))
      return;
    if (tap == sightings[digest].first_tap && !sightings[digest].first_in) begin
      sightings[digest].first_in = 1'b1;
      firsts_arrived++;
    end else if (tap == sightings[digest].second_tap && !sightings[digest].second_in) begin
      sightings[digest].second_in = 1'b1;
      seconds_arrived++;
    end else
      fail($sformatf("digest %016h from tap %0d reached the table twice", digest, tap));
    open_sightings++;
    last_arrival = cycle;
  endfunction

  function automatic void take_result(logic [127:0] data);
    logic [1:0] kind;
    logic [63:0] digest;
    logic [43:0] held;
    int held_tap;
    int new_tap;
    sighting_t entry;
    kind = data[127:126];
    digest = data[63:0];
    held = data[107:64];
    held_tap = int'(data[113:108]);
    new_tap = int'(data[125:120]);

    if (!sightings.exists(digest)) begin
      if (kind == 2'd2 && held_tap == HUNT_TAP)
        hunt_losses++;
      else begin
        unknown_results++;
        complain(unknown_results, $sformatf("a result (kind %0d) for digest %016h, which was never sent", kind, digest));
      end
      return;
    end

    // The first sighting to reach the table is inserted, and the other one
    // either matches it or, once it has been reported, is inserted in turn.
    entry = sightings[digest];
    if (kind == 2'd1 && entry.first_in && entry.second_in && !entry.first_lost && !entry.matched
        && held_tap == entry.first_tap && new_tap == entry.second_tap
        && held == entry.second_time - entry.first_time) begin
      sightings[digest].matched = 1'b1;
      delays_seen++;
      open_sightings -= 2;
    end else if (kind[1] && entry.first_in && !entry.first_lost && !entry.matched
                 && held_tap == entry.first_tap && held == entry.first_time) begin
      sightings[digest].first_lost = 1'b1;
      first_losses++;
      open_sightings--;
      if (kind == 2'd3)
        chain_losses_seen++;
      else begin
        late_cycle.push_back(cycle);
        late_epoch.push_back(entry.first_epoch);
      end
    end else if (kind[1] && entry.second_in && !entry.second_lost && !entry.matched
                 && (entry.first_lost || !entry.first_in)
                 && held_tap == entry.second_tap && held == entry.second_time) begin
      sightings[digest].second_lost = 1'b1;
      if (entry.first_in)
        second_losses++;
      else
        lone_second_losses++;
      open_sightings--;
      if (kind == 2'd3)
        chain_losses_seen++;
      else begin
        late_cycle.push_back(cycle);
        late_epoch.push_back(entry.second_epoch);
      end
    end else begin
      unexpected_results++;
      complain(unexpected_results, $sformatf("result kind %0d for digest %016h with held tap %0d, new tap %0d, field %011h does not fit its sightings",
                                             kind, digest, held_tap, new_tap, held));
    end
  endfunction

  initial begin
    logic [6:0] epoch_seen;
    logic [63:0] digest;
    epoch_seen = 7'd0;
    epoch_full = 0;
    epoch_start.push_back(0);
    forever begin
      @(negedge clk_core);
      if (!pairs_load || core_rst_n !== 1'b1)
        continue;

      // epoch count without wrap, and the first cycle of each epoch
      while (dut.u_table.epoch_now != epoch_seen) begin
        epoch_seen++;
        epoch_full++;
        epoch_start.push_back(cycle);
      end

      // records that pass the record FIFOs
      for (int p = 0; p < 4; p++)
        if (dut.rec_valid[p] === 1'b1)
          take_arrival(dut.rec_data[192 * p +: 64], int'(dut.rec_data[192 * p + 128 +: 6]));

      // the entry takes the epoch of its decide cycle
      if (dut.u_table.rd_lookup_q === 1'b1) begin
        digest = dut.u_table.rd_digest_q;
        if (sightings.exists(digest)) begin
          if (int'(dut.u_table.rd_tap_q) == sightings[digest].first_tap)
            sightings[digest].first_epoch = epoch_full;
          else if (int'(dut.u_table.rd_tap_q) == sightings[digest].second_tap)
            sightings[digest].second_epoch = epoch_full;
        end
      end

      if (res_valid === 1'b1)
        take_result(res_data);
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

  // pairs load at one epoch length, then a drain until every sighting is settled
  task automatic measure_pairs(input int warmup, input int epochs, output bit complete);
    int start;
    int first;
    longint deadline;
    longint measure_begin;
    longint measure_end;
    longint reports;
    longint late;
    longint deadline_epoch;
    real lateness;
    real late_max;
    window_t total;
    real eighth_share [8];
    bit settled;
    sighting_t entry;
    longint early;
    longint unseen;

    complete = 1'b0;
    deadline = cycle + 1000;
    while (dut.u_table.u_aging.limit_q != 32'(PAIRS_EPOCH_CYCLES - 1) && cycle < deadline)
      @(negedge clk_core);
    if (dut.u_table.u_aging.limit_q != 32'(PAIRS_EPOCH_CYCLES - 1)) begin
      fail($sformatf("EPOCH_CYCLES %0d did not reach the epoch timer", PAIRS_EPOCH_CYCLES));
      return;
    end

    // whole epochs only, the first one after the warm-up
    start = windows.size();
    first = start + 1 + warmup;
    deadline = cycle + timeout_cycles;
    while (windows.size() < first && cycle < deadline)
      @(negedge clk_core);
    measure_begin = cycle;
    while (windows.size() < first + epochs && cycle < deadline)
      @(negedge clk_core);
    measure_end = cycle;
    if (windows.size() < first + epochs) begin
      fail($sformatf("pairs load: %0d of %0d epoch ticks seen within %0d cycles", windows.size() - start,
                     epochs + warmup + 1, timeout_cycles));
      traffic_on = 1'b0;
      return;
    end

    total = '{default: 0};
    for (int k = 0; k < 8; k++)
      eighth_share[k] = 0.0;
    for (int w = first; w < first + epochs; w++) begin
      if (windows[w].cycles != PAIRS_EPOCH_CYCLES)
        fail($sformatf("pairs load: an epoch of %0d cycles", windows[w].cycles));
      total.cycles += windows[w].cycles;
      total.lookups += windows[w].lookups;
      total.relocations += windows[w].relocations;
      total.aging += windows[w].aging;
      total.idle += windows[w].idle;
      total.no_record += windows[w].no_record;
      total.steps_left += windows[w].steps_left;
      for (int k = 0; k < 8; k++)
        eighth_share[k] += real'(eighth_lookups[8 * w + k]) * 8.0 / PAIRS_EPOCH_CYCLES / epochs;
    end
    $display("LOAD EPOCH_CYCLES epochs    cycles  lookup   aging relocation    idle steps/epoch left/epoch no-record");
    $display("LOAD %12d %6d %9d %7.4f %7.4f %10.4f %7.4f %11.1f %10.1f %9.4f", PAIRS_EPOCH_CYCLES, epochs,
             total.cycles, real'(total.lookups) / total.cycles, real'(total.aging) / total.cycles,
             real'(total.relocations) / total.cycles, real'(total.idle) / total.cycles,
             real'(total.aging) / epochs, real'(total.steps_left) / epochs, real'(total.no_record) / total.cycles);
    $display("LOAD lookups per cycle by eighth of the epoch %6.3f %6.3f %6.3f %6.3f %6.3f %6.3f %6.3f %6.3f",
             eighth_share[0], eighth_share[1], eighth_share[2], eighth_share[3],
             eighth_share[4], eighth_share[5], eighth_share[6], eighth_share[7]);

    // stop new digests, send the waiting second sightings and wait for every report
    traffic_on = 1'b0;
    deadline = cycle + 16 * PAIRS_EPOCH_CYCLES;
    while ((open_sightings != 0 || cycle < last_arrival + 1000
            || seconds[0].size() + seconds[1].size() + seconds[2].size() + seconds[3].size() != 0)
           && cycle < deadline)
      @(negedge clk_core);
    missing = 0;
    foreach (sightings[digest]) begin
      entry = sightings[digest];
      if (entry.first_in && entry.second_in)
        settled = entry.matched || (entry.first_lost && entry.second_lost);
      else if (entry.first_in)
        settled = entry.first_lost;
      else if (entry.second_in)
        settled = entry.second_lost;
      else
        settled = 1'b1;
      if (!settled)
        missing++;
    end
    if (missing != 0)
      fail($sformatf("pairs load: %0d digests still without their results 16 epochs after the traffic stopped",
                     missing));

    // Lateness counts from the end of epoch WINDOW + 1 after the insert epoch,
    // for reports made inside the measured epochs.
    reports = 0;
    late = 0;
    early = 0;
    unseen = 0;
    late_max = -1.0;
    foreach (late_cycle[k]) begin
      if (late_epoch[k] < 0) begin
        unseen++;
        complain(unseen, $sformatf("pairs load: a loss report at cycle %0d for an entry whose insert was not seen",
                                   late_cycle[k]));
        continue;
      end
      deadline_epoch = late_epoch[k] + PAIRS_WINDOW + 2;
      if (late_cycle[k] < epoch_begin(deadline_epoch - 1)) begin
        early++;
        complain(early, $sformatf("pairs load: a loss report at cycle %0d before its entry expired (inserted in epoch %0d)",
                                  late_cycle[k], late_epoch[k]));
        continue;
      end
      if (late_cycle[k] < measure_begin || late_cycle[k] >= measure_end)
        continue;
      lateness = real'(late_cycle[k] - epoch_begin(deadline_epoch)) / PAIRS_EPOCH_CYCLES;
      reports++;
      if (lateness > 0.25)
        late++;
      if (lateness > late_max)
        late_max = lateness;
    end
    if (early > 5 || unseen > 5)
      fail($sformatf("pairs load: %0d loss reports before their entries expired, %0d without a seen insert", early, unseen));
    complete = 1'b1;
    if (reports == 0)
      fail("pairs load: no loss report inside the measured epochs");
    else
      $display("LOAD loss reports %0d, late by at most %0.3f epochs, %0.1f%% more than 0.25 epochs late",
               reports, late_max, 100.0 * late / reports);
  endtask

  initial begin
    string list;
    int value;
    int start;
    int warmup_epochs;
    bit complete;
    logic [31:0] inserts;
    logic [31:0] aged;
    logic [31:0] count;
    logic [31:0] lookups;
    logic [31:0] delay_records;
    logic [31:0] status;
    longint drops;
    failures = 0;
    traffic_on = 1'b0;
    firsts_sent = 0;
    seconds_sent = 0;
    firsts_arrived = 0;
    seconds_arrived = 0;
    missing = 0;
    open_sightings = 0;
    last_arrival = 0;
    delays_seen = 0;
    first_losses = 0;
    second_losses = 0;
    lone_second_losses = 0;
    hunt_losses = 0;
    chain_losses_seen = 0;
    unknown_results = 0;
    unexpected_results = 0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = 16'd0;
    reg_wdata = 32'd0;
    for (int p = 0; p < 4; p++) begin
      generated[p] = 0;
      delivered[p] = 0;
      scrambler[p] = 58'(random64());
      marker_count[p] = SPACING - 8;
      pair_slot[p] = 0;
    end
    for (int l = 0; l < 16; l++) begin
      lane_bits[l] = '0;
      lane_count[l] = 0;
    end
    if (!$value$plusargs("load=%s", list))
      list = "pool";
    if (list == "pairs")
      pairs_load = 1'b1;
    else if (list != "pool")
      $fatal(1, "unknown load %s, expected pool or pairs", list);
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.5;
    if (!$value$plusargs("epochs=%d", epochs_small))
      epochs_small = pairs_load ? 5 : 4;
    if (!$value$plusargs("warmup=%d", warmup_epochs))
      warmup_epochs = 3;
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
    if (pairs_load) begin
      $display("pairs load: EPOCH_CYCLES %0d, WINDOW %0d, second sighting %0d to %0d records later on the same port, none for 1 in %0d",
               PAIRS_EPOCH_CYCLES, PAIRS_WINDOW, GAP_MIN, GAP_MAX, UNPAIRED_ONE_IN);
      reg_write_word(16'h000C, PAIRS_WINDOW);
      reg_write_word(16'h0008, PAIRS_EPOCH_CYCLES);
      traffic_on = 1'b1;
      measure_pairs(warmup_epochs, epochs_small, complete);
      $display("first sightings sent %0d, reached the table %0d, second sightings sent %0d, reached the table %0d",
               firsts_sent, firsts_arrived, seconds_sent, seconds_arrived);
      $display("delay records %0d, loss reports for first sightings %0d, for second sightings after their first %0d, without their first %0d",
               delays_seen, first_losses, second_losses, lone_second_losses);
      $display("relocation-limit losses %0d, results for unknown digests %0d, doubled or unexpected %0d, digests without their results %0d",
               chain_losses_seen, unknown_results, unexpected_results, missing);
    end else begin
      traffic_on = 1'b1;
      $display("LOAD EPOCH_CYCLES epochs    cycles  lookup   aging relocation    idle steps/epoch left/epoch no-record");
      foreach (lengths[k])
        measure(lengths[k], lengths[k] > 65536 ? epochs_large : epochs_small);
    end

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
    if (pairs_load && complete) begin
      reg_read_word(16'h0028, inserts);
      reg_read_word(16'h0034, aged);
      $display("inserts %0d, aged %0d", inserts, aged);
      if (delay_records != delays_seen
          || aged != first_losses + second_losses + lone_second_losses + hunt_losses - chain_losses_seen)
        fail($sformatf("the counters (%0d delay records, %0d aged) differ from the results seen", delay_records, aged));
      if (drops != firsts_sent + seconds_sent - firsts_arrived - seconds_arrived)
        fail($sformatf("%0d records dropped at the ports, but %0d sent records did not reach the table", drops,
                       firsts_sent + seconds_sent - firsts_arrived - seconds_arrived));
      if (status[31:16] != 0)
        fail($sformatf("%0d entries still held after the drain", status[31:16]));
      if (unknown_results != 0 || unexpected_results != 0)
        fail($sformatf("%0d results for unknown digests, %0d doubled or unexpected", unknown_results, unexpected_results));
    end
    if (!pairs_load && drops != 0)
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
