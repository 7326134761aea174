  bit run_done = 1'b0;
  bit account_ports;
  bit account_drops;

  function automatic void set_ppm(int p, int ppm);
    port_period[p] = LANE_PERIOD / (1.0 + ppm * 1.0e-6);
  endfunction

  function automatic int skew_bits(int p, real ns);
    return int'(ns / (port_period[p] / 32.0));
  endfunction

  function automatic void bench_setup();
    logic [63:0] name_hash;
    errors = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 64'd1;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.0;
    name_hash = 64'hCBF29CE484222325;
    for (int k = 0; k < test_name.len(); k++)
      name_hash = (name_hash ^ 64'(test_name[k])) * 64'h100000001B3;
    rng = new((seed * 64'h9E3779B97F4A7C15) ^ name_hash);
    core_phase = rand_real() * core_period;
    reg_phase = rand_real() * REG_PERIOD;
    scan_phase = rand_real() * SCAN_PERIOD;
    watchdog_ns = 100000.0;
    run_done = 1'b0;
    account_ports = 1'b0;
    account_drops = 1'b0;
    link_setup();
    score_setup();
    host_setup();
    traffic_setup();
    note($sformatf("run %s, seed %0d, core period %0.3f ns", test_name, seed, core_period));
  endfunction

  function automatic bit known_run(string name);
    return name inside {"workload", "burst", "latency", "hazards", "aging", "backpressure", "resets", "lanes",
                        "registers", "repeat", "lane_margins", "skew_limit", "skew_beyond"};
  endfunction

  // checks after the accounting
  function automatic void after_accounting();
    case (test_name)
      "workload": begin
        note($sformatf("DROPS %0d %0d %0d %0d, OVERFLOWS %0d", port_delta(0, 2), port_delta(1, 2), port_delta(2, 2),
                       port_delta(3, 2), top_delta(12)));
        if (top_delta(12) != 0)
          fail("the workload overflowed the table");
      end
      "backpressure":
        if (tot_vanished[0] + tot_vanished[1] + tot_vanished[2] + tot_vanished[3] == 0)
          fail("no record was dropped while the result stream was held");
      "repeat":
        if (tot_repeat < 8)
          fail("fewer repeats than sent");
      "lanes":
        for (int p = 0; p < 4; p++)
          if (port_delta(p, 2) != 0)
            fail($sformatf("port %0d dropped records", p));
      default: ;
    endcase
  endfunction

  task automatic end_run();
    if (monitor_on) begin
      final_accounting(account_ports, account_drops);
      after_accounting();
    end
    $display("FIGURE cycles %0d", core_cycle());
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors in run %s", errors, test_name);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // final accounting
  task automatic final_accounting(input bit check_ports, input bit vanish_is_drop);
    quiesce(300.0);
    snapshot_counters(check_ports);
    explain_all();
    check_table_counters();
    if (check_ports)
      check_port_counters(vanish_is_drop);
    check_fill(tot_held);
    note($sformatf("records %0d, results %0d, inserts %0d, matches %0d, repeats %0d, refused %0d, aged %0d, chain losses %0d, held %0d",
                   n_sight, n_result, tot_insert, tot_match, tot_repeat, tot_refused, tot_aged, tot_chain, tot_held));
  endtask


  // line-rate workload at a quarter fill
  task automatic run_workload();
    logic [31:0] lookups0;
    logic [31:0] lookups1;
    logic [31:0] status;
    real t0;
    real t1;
    real rate;
    watchdog_ns = 50000.0;
    set_ppm(0, 80);
    set_ppm(1, -60);
    set_ppm(2, 30);
    set_ppm(3, 90);
    lane_map[1] = '{1, 3, 0, 2};
    lane_map[3] = '{3, 2, 1, 0};
    for (int l = 0; l < 16; l++)
      lane_delay_bits(l, rand_below(120));
    for (int p = 0; p < 4; p++)
      am_count[p] = 508;
    power_up(40.0, 40.0, 60.0);
    bring_up(4'hF, 512, 1'b1);
    zero_baseline(0.0);

    pool_target = 1024;
    repeat_percent = 1;
    second_percent = 0;
    run_traffic(4'hF, 1.0, 1024.0 / 0.83);
    second_percent = 50;
    fork
      run_traffic(4'hF, 1.0, 10000.0);
      begin
        #(1000.0);
        reg_read(top_addr(R_LOOKUPS), lookups0);
        t0 = last_reg_req_rise;
        #(8000.0);
        reg_read(top_addr(R_LOOKUPS), lookups1);
        t1 = last_reg_req_rise;
        reg_read(top_addr(R_TOP_STATUS), status);
      end
    join
    rate = real'(lookups1 - lookups0) / ((t1 - t0) / core_period);
    $display("FIGURE sustained_records_per_cycle %0.4f", rate);
    $display("FIGURE table_fill_entries %0d", status[31:16]);
    note($sformatf("%0d lookups over %0.0f cycles, table fill %0d entries, stash %0d",
                   lookups1 - lookups0, (t1 - t0) / core_period, status[31:16], status[6:4]));
    if (rate < 0.83)
      fail($sformatf("sustained rate %0.4f records per cycle is below 0.83", rate));
    if (status[31:16] < 16'd700)
      fail($sformatf("table fill %0d is far below a quarter", status[31:16]));
    drain_pool(4'hF, 1.0);
    account_ports = 1'b1;
    account_drops = 1'b1;
  endtask

  task automatic wait_epoch_tick();
    logic [31:0] epoch0;
    logic [31:0] epoch1;
    reg_read(top_addr(R_EPOCH), epoch0);
    do
      reg_read(top_addr(R_EPOCH), epoch1);
    while (epoch1 == epoch0);
  endtask

  // burst from held record fifos, released just after an epoch tick, so that it meets a sweep that is not late
  task automatic run_burst();
    int firsts [4][$];
    int seconds [$];
    longint first_cycle;
    longint last_cycle;
    int found;
    int r;
    real rate;
    watchdog_ns = 30000.0;
    power_up(40.0, 40.0, 60.0);
    bring_up(4'hF, 16, 1'b1);
    zero_baseline(0.0);
    reg_write_to(top_addr(R_EPOCH_CYCLES), 32'd4096);
    for (int k = 0; k < 18; k++)
      for (int p = 0; p < 4; p++)
        firsts[p].push_back(send_first(p, 0));
    quiesce(300.0);

    // the sweep of the epoch before the burst ends on idle slots before the hold starts
    wait_epoch_tick();
    #(2400.0 * core_period);
    set_ready(2);
    for (int k = 0; k < 18; k++)
      for (int p = 0; p < 4; p++)
        seconds.push_back(send_again(p, firsts[(p + 1) % 4][k], other_tap(sights[firsts[(p + 1) % 4][k]].tap), 0));
    #(300.0);
    wait_links_empty(20000.0);
    wait_epoch_tick();
    set_ready(0);
    quiesce(300.0);

    found = 0;
    first_cycle = 0;
    last_cycle = 0;
    foreach (seconds[k]) begin
      if (!res_head.exists(sights[seconds[k]].digest))
        continue;
      r = res_head[sights[seconds[k]].digest];
      if (found == 0 || res_cycle[r] < first_cycle)
        first_cycle = res_cycle[r];
      if (found == 0 || res_cycle[r] > last_cycle)
        last_cycle = res_cycle[r];
      found++;
    end
    if (found < 64)
      fail($sformatf("only %0d of the burst's delay records arrived", found));
    rate = real'(found) / real'(last_cycle - first_cycle + 1);
    $display("FIGURE burst_records_per_cycle %0.4f", rate);
    note($sformatf("%0d delay records over %0d cycles", found, last_cycle - first_cycle + 1));
    if (rate < 0.95)
      fail($sformatf("burst of %0.4f records per cycle during an aging sweep", rate));
    account_ports = 1'b1;
    account_drops = 1'b1;
  endtask

  // single lookup latency
  task automatic run_latency();
    int first;
    int second;
    int r;
    logic [31:0] latency;
    logic [31:0] latency_max;
    real from_lane;
    watchdog_ns = 20000.0;
    power_up(40.0, 40.0, 60.0);
    reg_write_to(top_addr(R_EPOCH_CYCLES), 32'd4096);
    bring_up(4'hF, 16, 1'b0);
    zero_baseline(0.0);

    // the third lookup meets the start of a sweep, which is not late and so gives way to it
    for (int k = 0; k < 3; k++) begin
      first = send_first(k, 0);
      quiesce(300.0);
      if (k == 2)
        wait_epoch_tick();
      second = send_again((k + 2) % 4, first, other_tap(sights[first].tap), F_TRACE);
      quiesce(300.0);
      if (!res_head.exists(sights[second].digest)) begin
        fail("the matching record gave no delay record");
        continue;
      end
      r = res_head[sights[second].digest];
      reg_read(top_addr(R_LATENCY_LAST), latency);
      reg_read(top_addr(R_LATENCY_MAX), latency_max);
      from_lane = (res_valid_time[r] - sights[second].wire_time) / core_period;
      note($sformatf("LATENCY_LAST %0d, LATENCY_MAX %0d, last block on the lanes to res_valid %0.1f cycles",
                     latency, latency_max, from_lane));
      if (latency[31:8] != 24'd0 || latency[7:0] == 8'd0 || latency[7:0] > 8'd7)
        fail($sformatf("LATENCY_LAST is %0d", latency));
      if (latency_max[7:0] < latency[7:0])
        fail("LATENCY_MAX is below LATENCY_LAST");
      if (sights[second].wire_time < 0.0 || from_lane <= real'(latency[7:0]))
        fail("res_valid came no later after the lanes than the table's own latency");
      if (from_lane > 100.0)
        fail($sformatf("a lookup without contention took %0.1f cycles from the lanes to res_valid", from_lane));
      if (k == 1)
        $display("FIGURE lookup_latency_cycles %0d", latency[7:0]);
    end
    account_ports = 1'b1;
    account_drops = 1'b1;
  endtask

  // a bucket of t1 that no digest sent so far hashes to
  function automatic int free_bucket();
    int x;
    bit taken;
    do begin
      x = rand_below(1024);
      taken = 1'b0;
      foreach (digest_used[d])
        if (hash1(d) == 10'(x))
          taken = 1'b1;
    end while (taken);
    return x;
  endfunction

  function automatic bit free_row(int x);
    foreach (digest_used[d])
      if (hash1(d) == 10'(x))
        return 1'b0;
    return 1'b1;
  endfunction

  // a bucket of t2 that digests of bucket x of t1 can reach, since the two hashes together span 18 bits
  function automatic int partner_bucket(int x);
    return int'(hash2(digest_in(x, -1, -1, -1)));
  endfunction

  // four entries filling bucket x of t1 and bucket y of t2
  task automatic fill_cycle(input int p, input int x, input int y, output logic [63:0] member [4]);
    for (int k = 0; k < 4; k++) begin
      member[k] = digest_in(x, y, -1, -1);
      void'(send_record(p, member[k], rand_below(60), rand_below(64), 100, tap_time(0), 0));
    end
  endtask

  // a chain between two full buckets, members filled way 0 then way 1 of bucket 1 then of bucket 2;
  // gives the steps and the entry lost at the limit
  function automatic int chain_loser(logic [63:0] member [4], logic [63:0] evictor, int limit, output logic [63:0] lost);
    logic [63:0] bucket [2][2];
    logic [63:0] moving;
    logic [63:0] resident;
    int half;
    int count;
    int steps;
    bucket[0][0] = member[0];
    bucket[0][1] = member[1];
    bucket[1][0] = member[2];
    bucket[1][1] = member[3];
    moving = bucket[0][evictor[0]];
    bucket[0][evictor[0]] = evictor;
    half = 0;
    count = 0;
    steps = 0;
    lost = 64'd0;
    while (steps < 40) begin
      steps++;
      resident = bucket[1 - half][moving[1]];
      bucket[1 - half][moving[1]] = moving;
      count++;
      if (count >= limit) begin
        lost = resident;
        break;
      end
      moving = resident;
      half = 1 - half;
    end
    return steps;
  endfunction

  // predicted relocation chain
  task automatic chain_exact(input int written_limit, input int limit, output logic [63:0] used [$]);
    logic [63:0] member [4];
    logic [63:0] evictor;
    logic [63:0] lost;
    logic [31:0] relocations0;
    logic [31:0] relocations1;
    logic [31:0] losses0;
    logic [31:0] losses1;
    int steps;
    int x;
    int y;
    bit seen;
    real t_start;
    x = rand_below(1024);
    y = partner_bucket(x);
    reg_write_to(top_addr(R_CHAIN_LIMIT), 32'(written_limit));
    fill_cycle(0, x, y, member);
    quiesce(300.0);
    reg_read(top_addr(R_RELOCATIONS), relocations0);
    reg_read(top_addr(R_CHAIN_LOSSES), losses0);
    evictor = digest_in(x, y, -1, -1);
    used = '{member[0], member[1], member[2], member[3], evictor};
    t_start = $realtime;
    void'(send_record(1, evictor, rand_below(60), rand_below(64), 100, tap_time(0), 0));
    steps = chain_loser(member, evictor, limit, lost);
    quiesce(300.0);
    reg_read(top_addr(R_RELOCATIONS), relocations1);
    reg_read(top_addr(R_CHAIN_LOSSES), losses1);
    if (relocations1 - relocations0 != 32'(steps))
      fail($sformatf("chain limit %0d: %0d relocation steps, expected %0d", written_limit, relocations1 - relocations0, steps));
    if (losses1 - losses0 != 32'd1)
      fail($sformatf("chain limit %0d: CHAIN_LOSSES changed by %0d", written_limit, losses1 - losses0));
    seen = 1'b0;
    for (int r = n_result - 1; r >= 0 && res_time[r] > t_start; r--)
      if (res_word[r][63:0] == lost && res_word[r][127:126] == 2'd3)
        seen = 1'b1;
    if (!seen)
      fail($sformatf("chain limit %0d: no relocation loss for %016h", written_limit, lost));
  endtask

  // three chains at once, so that three stash slots are held and every one of them must take its turns
  task automatic chains_together(input int limit, output logic [63:0] used [$]);
    logic [63:0] members [3][4];
    logic [63:0] member [4];
    logic [63:0] evictor [3];
    logic [63:0] lost [3];
    logic [31:0] relocations0;
    logic [31:0] relocations1;
    logic [31:0] losses0;
    logic [31:0] losses1;
    logic [31:0] status;
    int x [3];
    int y [3];
    int steps;
    bit taken;
    bit seen;
    real t_start;
    used.delete();
    for (int k = 0; k < 3; k++) begin
      do begin
        x[k] = free_bucket();
        y[k] = partner_bucket(x[k]);
        taken = 1'b0;
        foreach (digest_used[d])
          if (hash2(d) == 10'(y[k]) && hash1(d) != 10'(x[k]))
            taken = 1'b1;
      end while (taken);
      fill_cycle(k, x[k], y[k], member);
      members[k] = member;
      used = {used, member[0], member[1], member[2], member[3]};
    end
    reg_write_to(top_addr(R_CHAIN_LIMIT), 32'(limit));
    quiesce(300.0);
    reg_read(top_addr(R_RELOCATIONS), relocations0);
    reg_read(top_addr(R_CHAIN_LOSSES), losses0);
    t_start = $realtime;
    steps = 0;
    for (int k = 0; k < 3; k++) begin
      evictor[k] = digest_in(x[k], y[k], -1, -1);
      used.push_back(evictor[k]);
      void'(send_record(k, evictor[k], rand_below(60), rand_below(64), 100, tap_time(0), 0));
      steps += chain_loser(members[k], evictor[k], limit, lost[k]);
    end
    quiesce(300.0);
    reg_read(top_addr(R_RELOCATIONS), relocations1);
    reg_read(top_addr(R_CHAIN_LOSSES), losses1);
    reg_read(top_addr(R_TOP_STATUS), status);
    if (relocations1 - relocations0 != 32'(steps))
      fail($sformatf("three chains: %0d relocation steps, expected %0d", relocations1 - relocations0, steps));
    if (losses1 - losses0 != 32'd3)
      fail($sformatf("three chains: CHAIN_LOSSES changed by %0d", losses1 - losses0));
    if (status[6:4] != 3'd0)
      fail($sformatf("three chains: %0d entries left in the stash", status[6:4]));
    for (int k = 0; k < 3; k++) begin
      seen = 1'b0;
      for (int r = n_result - 1; r >= 0 && res_time[r] > t_start; r--)
        if (res_word[r][63:0] == lost[k] && res_word[r][127:126] == 2'd3)
          seen = 1'b1;
      if (!seen)
        fail($sformatf("three chains: no relocation loss for %016h", lost[k]));
    end
  endtask

  // two evictors granted on consecutive cycles, so that the second entry waits while the first one moves
  task automatic chains_paired(output logic [63:0] used [$]);
    logic [63:0] members [2][4];
    logic [63:0] member [4];
    logic [63:0] evictor [2];
    logic [63:0] lost [2];
    int blockers [$];
    int x [2];
    int y [2];
    bit taken;
    real t_release;
    int first;
    int gap [2];
    used.delete();
    for (int k = 0; k < 2; k++) begin
      do begin
        x[k] = free_bucket();
        y[k] = partner_bucket(x[k]);
        taken = 1'b0;
        foreach (digest_used[d])
          if (hash2(d) == 10'(y[k]) && hash1(d) != 10'(x[k]))
            taken = 1'b1;
      end while (taken);
      fill_cycle(k + 1, x[k], y[k], member);
      members[k] = member;
      used = {used, member[0], member[1], member[2], member[3]};
    end
    for (int k = 0; k < 9; k++)
      blockers.push_back(send_record(3, digest_in(free_bucket(), -1, -1, -1), rand_below(60), rand_below(64), 100,
                                     tap_time(0), 0));
    reg_write_to(top_addr(R_CHAIN_LIMIT), 32'd1);
    quiesce(100.0);

    // nine delay records fill the result fifo and the output register, and both evictors wait in port 0's places
    set_ready(2);
    foreach (blockers[k])
      void'(send_again(1 + k % 3, blockers[k], other_tap(sights[blockers[k]].tap), 0));
    wait_links_empty(20000.0);
    #(100.0);
    for (int k = 0; k < 2; k++) begin
      evictor[k] = digest_in(x[k], y[k], -1, -1);
      used.push_back(evictor[k]);
      void'(send_record(0, evictor[k], rand_below(60), rand_below(64), 100, tap_time(0), 0));
      void'(chain_loser(members[k], evictor[k], 1, lost[k]));
    end
    wait_links_empty(20000.0);
    #(100.0);
    t_release = $realtime;
    set_ready(0);
    quiesce(100.0);

    // the second step must take the cycle after the first one, although the first entry is still moving
    first = n_result;
    while (first > 0 && res_time[first - 1] > t_release)
      first--;
    if (n_result - first != 11) begin
      fail($sformatf("paired chains: %0d results after the release, expected 9 delay records and 2 losses",
                     n_result - first));
    end else begin
      for (int k = 0; k < 2; k++)
        if (res_word[first + 9 + k][127:126] != 2'd3 || res_word[first + 9 + k][63:0] != lost[k])
          fail($sformatf("paired chains: result %0d after the release is kind %0d for %016h, expected kind 3 for %016h",
                         10 + k, res_word[first + 9 + k][127:126], res_word[first + 9 + k][63:0], lost[k]));
      for (int k = 0; k < 2; k++)
        gap[k] = int'((res_time[first + 9 + k] - res_time[first + 8]) / core_period);
      if (gap[0] != 3 || gap[1] != 4)
        fail($sformatf("paired chains: losses left %0d and %0d cycles after the last delay record, expected 3 and 4",
                       gap[0], gap[1]));
    end
  endtask

  // blockers that fill the result fifo
  task automatic blockers_then(input int per_port);
    int firsts [4][$];
    for (int k = 0; k < per_port; k++)
      for (int p = 0; p < 4; p++)
        firsts[p].push_back(send_first(p, 0));
    quiesce(300.0);
    set_ready(2);
    for (int k = 0; k < per_port; k++)
      for (int p = 0; p < 4; p++)
        void'(send_again(p, firsts[p][k], other_tap(sights[firsts[p][k]].tap), 0));
  endtask

  // resolution sightings
  task automatic resolve(input logic [63:0] digests [$]);
    int p;
    p = 0;
    for (int pass = 0; pass < 2; pass++) begin
      foreach (digests[k]) begin
        void'(send_record(p, digests[k], 61 + pass, rand_below(64), 100, tap_time(0), 0));
        p = (p + 1) % 4;
        #(8.0);
      end
      quiesce(300.0);
    end
  endtask

  task automatic run_hazards();
    logic [63:0] cluster [$];
    logic [63:0] used [$];
    logic [63:0] member [4];
    logic [63:0] members [4][4];
    logic [63:0] evictor [4];
    logic [63:0] group [8];
    logic [63:0] d;
    logic [31:0] overflows0;
    logic [31:0] overflows1;
    int x;
    int y;
    int bank;
    int tap_set [4];
    watchdog_ns = 40000.0;
    allow_chain_loss = 1'b1;
    conc_ns = 400.0;
    power_up(40.0, 40.0, 60.0);
    bring_up(4'hF, 16, 1'b0);
    zero_baseline(0.0);

    // inserts into distinct rows of one bank at one per cycle; every lookup reads that bank, so the images wait
    // and fill the write queue to its twelve places
    bank = rand_below(4);
    blockers_then(8);
    for (int k = 0; k < 48; k++) begin
      do
        x = 256 * bank + rand_below(256);
      while (!free_row(x));
      d = digest_in(x, -1, -1, -1);
      cluster.push_back(d);
      void'(send_record(k % 4, d, rand_below(60), rand_below(64), 100, tap_time(0), 0));
    end
    stall_and_release(200.0);
    quiesce(300.0);

    // inserts and lookups of one row at distances of one to four slots
    for (int batch = 0; batch < 2; batch++) begin
      x = rand_below(1024);
      y = partner_bucket(x);
      for (int k = 0; k < 8; k++) begin
        group[k] = digest_in(x, k < 4 ? y : -1, -1, -1);
        cluster.push_back(group[k]);
      end
      for (int k = 0; k < 4; k++)
        tap_set[k] = rand_below(60);
      blockers_then(8);
      for (int round = 0; round < 6; round++)
        for (int p = 0; p < 4; p++)
          void'(send_record(p, group[rand_below(batch == 0 ? 4 : 8)], tap_set[rand_below(4)], rand_below(64), 100,
                            tap_time(0), 0));
      stall_and_release(200.0);
      quiesce(300.0);
    end

    // relocation steps counted exactly; a limit of zero acts as one
    chain_exact(0, 1, used);
    cluster = {cluster, used};
    chain_exact(5, 5, used);
    cluster = {cluster, used};
    chains_together(8, used);
    cluster = {cluster, used};
    chains_paired(used);
    cluster = {cluster, used};

    // lookups of digests while they move between two full buckets
    reg_write_to(top_addr(R_CHAIN_LIMIT), 32'd31);
    for (int pass = 0; pass < 3; pass++) begin
      for (int p = 0; p < 4; p++) begin
        x = rand_below(1024);
        fill_cycle(p, x, partner_bucket(x), member);
        members[p] = member;
        cluster = {cluster, member[0], member[1], member[2], member[3]};
      end
      quiesce(300.0);
      for (int p = 0; p < 4; p++) begin
        evictor[p] = digest_in(hash1(members[p][0]), hash2(members[p][0]), -1, -1);
        cluster.push_back(evictor[p]);
        void'(send_record((p + 1) % 4, evictor[p], rand_below(60), rand_below(64), 100, tap_time(0), 0));
      end
      #(30.0 * pass + 1.0);
      for (int step = 0; step < 5; step++)
        for (int p = 0; p < 4; p++)
          void'(send_record((p + 2) % 4, step == 4 ? evictor[p] : members[p][(step + pass) % 4], 60,
                            rand_below(64), 100, tap_time(0), 0));
      quiesce(600.0);
    end

    // a full stash: evicting inserts queue up and leave one per cycle, with lookups of the moving entries
    reg_read(top_addr(R_OVERFLOWS), overflows0);
    for (int pass = 0; pass < 2; pass++) begin
      x = rand_below(1024);
      y = partner_bucket(x);
      fill_cycle(0, x, y, member);
      cluster = {cluster, member[0], member[1], member[2], member[3]};
      quiesce(300.0);
      blockers_then(8);
      for (int round = 0; round < 6; round++)
        for (int p = 0; p < 4; p++) begin
          if (round >= 2 && p == 3) begin
            void'(send_record(p, member[round - 2], 60, rand_below(64), 100, tap_time(0), F_MAY_REFUSE));
          end else begin
            d = digest_in(x, y, -1, -1);
            cluster.push_back(d);
            void'(send_record(p, d, rand_below(60), rand_below(64), 100, tap_time(0), F_MAY_REFUSE));
          end
        end
      stall_and_release(200.0);
      quiesce(800.0);
    end
    reg_read(top_addr(R_OVERFLOWS), overflows1);
    note($sformatf("inserts refused with a full stash: %0d", overflows1 - overflows0));
    if (overflows1 == overflows0)
      fail("no insert met a full stash");

    reg_write_to(top_addr(R_CHAIN_LIMIT), 32'd1);
    resolve(cluster);
    account_ports = 1'b1;
    account_drops = 1'b1;
  endtask

  // aging with a short window
  task automatic run_aging();
    logic [31:0] epoch0;
    logic [31:0] epoch1;
    logic [63:0] pair [2];
    int pair_first [$];
    int ordered [$];
    int compared;
    int bucket;
    int firsts [$];
    int quiet [$];
    real t0;
    real t1;
    real t_insert;
    real t_stop;
    real epochs;
    int r0;
    int r1;
    int after_stop;
    watchdog_ns = 40000.0;
    power_up(40.0, 40.0, 60.0);
    reg_write_to(top_addr(R_EPOCH_CYCLES), 32'd100);
    reg_write_to(top_addr(R_WINDOW), 32'd1);
    allow_aging = 1'b1;
    aging_window = 1;
    aging_epoch_ns = 4096.0 * core_period;
    expect_reg(top_addr(R_EPOCH_CYCLES), 32'hFFFFFFFF, 32'd100, "EPOCH_CYCLES");
    reg_read(top_addr(R_EPOCH), epoch0);
    t0 = last_reg_req_rise;
    bring_up(4'hF, 16, 1'b0);
    zero_baseline(0.0);

    // singles and bucket pairs
    t_insert = $realtime;
    for (int k = 0; k < 24; k++)
      firsts.push_back(send_first(k % 4, 0));
    for (int k = 0; k < 4; k++) begin
      pair[0] = digest_in(free_bucket(), -1, -1, -1);
      pair[1] = digest_in(int'(hash1(pair[0])), -1, -1, -1);
      pair_first.push_back(send_record(k, pair[0], rand_below(60), rand_below(64), 100, tap_time(0), 0));
      pair_first.push_back(send_record(k, pair[1], rand_below(60), rand_below(64), 100, tap_time(0), 0));
    end

    // lone entries in rows that differ only in bit 7 of the row, whose loss records show the scan order
    for (int k = 0; k < 3; k++) begin
      do
        bucket = free_bucket();
      while (!free_row(bucket ^ 32'h80));
      for (int half = 0; half < 2; half++)
        ordered.push_back(send_record(k, digest_in(bucket ^ (half * 32'h80), -1, -1, -1), rand_below(60), rand_below(64),
                                      100, tap_time(0), 0));
    end
    #(1000.0);
    for (int k = 0; k < 8; k++)
      void'(send_again((k + 1) % 4, firsts[k], other_tap(sights[firsts[k]].tap), 0));

    // lookups racing the aging step of their bucket, and a last batch inserted among them
    #(t_insert + 0.9 * aging_epoch_ns - $realtime);
    for (int k = 8; k < 24; k++) begin
      void'(send_again((k + 2) % 4, firsts[k], other_tap(sights[firsts[k]].tap), 0));
      if (k == 14)
        for (int q = 0; q < 8; q++)
          quiet.push_back(send_first(q % 4, 0));
      #(aging_epoch_ns * 1.2 / 16.0);
    end
    reg_read(top_addr(R_EPOCH), epoch1);
    t1 = last_reg_req_rise;
    epochs = (t1 - t0) / (4096.0 * core_period);
    if (real'((epoch1 - epoch0) & 32'h7F) < epochs - 1.5 || real'((epoch1 - epoch0) & 32'h7F) > epochs + 1.5)
      fail($sformatf("EPOCH advanced by %0d in %0.1f epochs of 4096 cycles", (epoch1 - epoch0) & 32'h7F, epochs));

    // every lane clock stops; the last batch must still age out
    wait_links_empty(1000.0);
    #(200.0);
    t_stop = $realtime;
    for (int l = 0; l < 16; l++)
      lane_run[l] = 1'b0;
    #(sights[quiet[0]].dealt + 3.0 * aging_epoch_ns + 600.0 - $realtime);
    expect_lanes_stopped(1'b0, "with every lane clock stopped");
    after_stop = 0;
    foreach (quiet[k])
      if (res_head.exists(sights[quiet[k]].digest) && res_time[res_head[sights[quiet[k]].digest]] > t_stop)
        after_stop++;
    note($sformatf("%0d of %0d entries aged out after the lane clocks stopped", after_stop, quiet.size()));
    if (after_stop == 0)
      fail("no entry aged out once the links were quiet");

    // entries of one sweep are reported in the order of their buckets
    compared = 0;
    foreach (ordered[a])
      foreach (ordered[b]) begin
        if (hash1(sights[ordered[a]].digest) >= hash1(sights[ordered[b]].digest))
          continue;
        if (!res_head.exists(sights[ordered[a]].digest) || !res_head.exists(sights[ordered[b]].digest)) begin
          fail("an expired entry of the ordered rows was not reported");
          continue;
        end
        r0 = res_head[sights[ordered[a]].digest];
        r1 = res_head[sights[ordered[b]].digest];
        if (res_cycle[r1] - res_cycle[r0] > 2000 || res_cycle[r0] - res_cycle[r1] > 2000)
          continue;
        compared++;
        if (res_cycle[r0] > res_cycle[r1])
          fail($sformatf("bucket %03h was reported at cycle %0d, after bucket %03h at cycle %0d",
                         hash1(sights[ordered[a]].digest), res_cycle[r0], hash1(sights[ordered[b]].digest), res_cycle[r1]));
      end
    if (compared == 0)
      fail("no two ordered rows expired in the same sweep");

    // both ways of a bucket expire in one step
    foreach (pair_first[k]) begin
      if (k % 2 == 1)
        continue;
      if (!res_head.exists(sights[pair_first[k]].digest) || !res_head.exists(sights[pair_first[k + 1]].digest)) begin
        fail("an expired entry of a bucket pair was not reported");
        continue;
      end
      r0 = res_head[sights[pair_first[k]].digest];
      r1 = res_head[sights[pair_first[k + 1]].digest];
      if ((r1 - r0 != 1 && r0 - r1 != 1) || res_cycle[r0] - res_cycle[r1] > 4 || res_cycle[r1] - res_cycle[r0] > 4)
        fail($sformatf("the two expired ways of bucket %03h were reported at cycles %0d and %0d",
                       hash1(sights[pair_first[k]].digest), res_cycle[r0], res_cycle[r1]));
    end
  endtask

  // result stream holds
  task automatic run_backpressure();
    int drop_from;
    int drop_to;
    watchdog_ns = 40000.0;
    power_up(40.0, 40.0, 60.0);
    bring_up(4'hF, 16, 1'b1);
    zero_baseline(0.0);
    pool_gap_ns = 1000.0;
    pool_target = 300;

    ready_mode = 1;
    ready_percent = 50;
    run_traffic(4'hF, 0.4, 3000.0);
    ready_mode = 3;
    hold_max = 60;
    run_traffic(4'hF, 0.4, 3000.0);
    set_ready(2);
    #(1000.0);
    set_ready(0);
    drain_pool(4'hF, 0.5);
    quiesce(300.0);

    // the record fifos overflow and count what they drop
    blockers_then(16);
    drop_from = n_sight;
    for (int k = 0; k < 60; k++)
      for (int p = 0; p < 4; p++)
        void'(send_first(p, F_MAY_VANISH));
    drop_to = n_sight;
    wait_links_empty(4000.0);
    #(500.0);
    set_ready(0);
    quiesce(300.0);
    for (int i = drop_from; i < drop_to; i++) begin
      void'(send_record(i % 4, sights[i].digest, 61, rand_below(64), 100, tap_time(0), 0));
      #(RECORD_NS / 2.0);
    end
    account_ports = 1'b1;
    account_drops = 1'b1;
  endtask

  task automatic run_repeat();
    logic [63:0] d;
    int repeats [$];
    watchdog_ns = 30000.0;
    conc_ns = 400.0;
    power_up(40.0, 40.0, 60.0);
    bring_up(4'hF, 16, 1'b1);
    zero_baseline(0.0);

    // one digest from two ports in the same cycle at the places
    blockers_then(8);
    for (int round = 0; round < 4; round++) begin
      d = fresh_digest();
      void'(send_record(0, d, 10, 1, 100, tap_time(10), 0));
      void'(send_record(1, d, 11, 2, 100, tap_time(11), 0));
      d = fresh_digest();
      void'(send_record(2, d, 12, 3, 100, tap_time(12), 0));
      void'(send_record(3, d, 12, 4, 100, tap_time(12), 0));
    end
    stall_and_release(200.0);
    quiesce(300.0);

    // the same pairs sent at once on a running table
    for (int k = 0; k < 16; k++) begin
      d = fresh_digest();
      void'(send_record(k % 4, d, 20, 1, 100, tap_time(20), 0));
      void'(send_record((k + 1) % 4, d, 21 + k % 2, 2, 100, tap_time(21), 0));
      #(RECORD_NS);
    end
    quiesce(300.0);

    // a same-tap repeat leaves the held entry as it was
    for (int k = 0; k < 8; k++)
      repeats.push_back(send_first(k % 4, 0));
    #(1000.0);
    foreach (repeats[k])
      void'(send_again((k + 2) % 4, repeats[k], sights[repeats[k]].tap, 0));
    #(1000.0);
    foreach (repeats[k])
      void'(send_again((k + 3) % 4, repeats[k], other_tap(sights[repeats[k]].tap), 0));
    account_ports = 1'b1;
    account_drops = 1'b1;
  endtask

  // realignment after a reset
  task automatic recover(input int port_mask);
    logic [31:0] status;
    real t_end;
    bit all;
    wait_aligned(port_mask, 8000.0);
    t_end = $realtime + 4000.0;
    do begin
      all = 1'b1;
      for (int p = 0; p < 4; p++)
        if (port_mask[p]) begin
          reg_read(port_addr(p, R_PORT_STATUS), status);
          if (!status[13])
            all = 1'b0;
        end
    end while (!all && $realtime < t_end);
    if (!all)
      fail($sformatf("framers of ports %b did not return to sync", port_mask[3:0]));
    for (int p = 0; p < 4; p++)
      if (port_mask[p])
        vanish_until[p] = $realtime + 500.0;
  endtask

  task automatic lanes_lost(input int port_mask);
    mark_recent(port_mask, 1500.0);
    for (int p = 0; p < 4; p++)
      if (port_mask[p])
        vanish_until[p] = 1.0e12;
  endtask

  // a lane reset takes effect at the first core edge after it asserts, and the framer completes no record from that
  // edge on. a completed record is seen on res_valid 9.5 cycles later without contention, so the time from a
  // record's last word on the lanes to its delay record is measured at several clock phases first, and the reset
  // of lane 3 of port 1 is then placed half a cycle before the edge at which the framer completes a record
  task automatic reset_at_completion();
    int first [$];
    int probe [$];
    int id;
    int chosen;
    int results;
    bit measured;
    longint first_step;
    longint last_step;
    real from_wire;
    real low;
    real high;
    real grid;
    real due;
    real aim;
    real took_effect;
    real t_end;

    for (int k = 0; k < 12; k++)
      first.push_back(send_first(0, 0));
    quiesce(100.0);

    // one record in every second row, with its last word in lane 2, the last lane of a row to be written. a lane
    // traces one block at a time, so the rows between keep the traces apart. the first six are measured
    for (int k = 0; k < 12; k++) begin
      probe.push_back(send_again(1, first[k], other_tap(sights[first[k]].tap),
                                 k < 6 ? F_TRACE : F_TRACE | F_MAY_VANISH));
      repeat (5)
        push_control(1, IDLE_TYPE);
    end
    t_end = $realtime + 500.0;
    do begin
      @(negedge clk_core);
      measured = 1'b1;
      for (int k = 0; k < 6; k++)
        if (!res_head.exists(sights[probe[k]].digest))
          measured = 1'b0;
    end while (!measured && $realtime < t_end);
    grid = $realtime;
    low = -1.0e9;
    high = 1.0e9;
    for (int k = 0; k < 6; k++) begin
      id = probe[k];
      if (!res_head.exists(sights[id].digest) || sights[id].wire_time < 0.0) begin
        fail($sformatf("record %0d of port 1 gave no delay record before its lane reset", id));
        return;
      end
      from_wire = res_valid_time[res_head[sights[id].digest]] - sights[id].wire_time;
      low = from_wire - core_period > low ? from_wire - core_period : low;
      high = from_wire < high ? from_wire : high;
    end
    if (low >= high) begin
      fail($sformatf("the lanes to res_valid times of port 1 spread over more than a cycle (%0.3f to %0.3f ns)",
                     high, low + core_period));
      return;
    end
    note($sformatf("port 1 takes %0.3f to %0.3f ns from the lanes to res_valid", high, low + core_period));

    // the first later record whose delay record falls on one known falling edge is the one aimed at
    chosen = -1;
    for (int k = 6; k < 12; k++) begin
      id = probe[k];
      while (sights[id].wire_time < 0.0)
        @(negedge clk_core);
      first_step = longint'($floor((sights[id].wire_time + low - 0.002 - grid) / core_period)) + 1;
      last_step = longint'($ceil((sights[id].wire_time + high + core_period + 0.002 - grid) / core_period)) - 1;
      due = grid + first_step * core_period;
      if (first_step == last_step && due - 10.0 * core_period > $realtime + 0.1) begin
        chosen = k;
        break;
      end
      set_flags(id, F_TRACE);
    end
    if (chosen < 0) begin
      fail("no record of port 1 had a delay record time known to the cycle");
      return;
    end

    aim = due - 10.0 * core_period;
    results = n_result;
    #(aim - $realtime);
    rx_rst_n[7] = 1'b0;
    vanish_until[1] = 1.0e12;
    @(posedge clk_core);
    took_effect = $realtime;
    #(aim + 20.0 - $realtime);
    rx_rst_n[7] = 1'b1;
    note($sformatf("lane 3 of port 1 reset at %0.3f ns, half a cycle before its framer completes record %0d (due at %0.3f ns)",
                   aim, probe[chosen], due));

    for (int r = results; r < n_result; r++)
      if (res_valid_time[r] > took_effect + 9.0 * core_period)
        fail($sformatf("a delay record of port 1 was seen at %0.3f ns, %0.1f cycles after the lane reset took effect (8.5 at most)",
                       res_valid_time[r], (res_valid_time[r] - took_effect) / core_period));
    for (int k = 0; k < chosen; k++)
      if (!res_head.exists(sights[probe[k]].digest))
        fail($sformatf("record %0d of port 1, completed before its lane reset, was lost", probe[k]));
  endtask

  task automatic run_resets();
    logic [31:0] data;
    logic [31:0] offset_lo;
    logic [63:0] recent [$];
    int waiting [$];
    bit chosen [logic [63:0]];
    bit done;
    real last_core_reset;
    watchdog_ns = 50000.0;
    pool_gap_ns = 1000.0;
    pool_target = 200;

    // every reset at its minimum length, together, from random inputs, then an access at once
    power_up(20.0, 20.0, 40.0);
    expect_reg(top_addr(R_TOP_ID), 32'hFFFFFFFF, TOP_ID_VALUE, "TOP_ID after the first reset");
    bring_up(4'hF, 16, 1'b1);

    // register reset alone during accesses, at several offsets into the access
    fork
      run_traffic(4'hF, 0.15, 1.0e6);
      begin
        for (int k = 0; k < 6; k++) begin
          expect_abandon = 1'b1;
          fork
            reg_access(1'b0, port_addr(k % 4, R_PORT_ID), 32'd0, data, done);
            begin
              wait (reg_req === 1'b1);
              #(3.0 + 13.0 * k);
              pulse_reg_reset(40.0);
            end
          join
          expect_abandon = 1'b0;
          if (done && data !== PORT_ID_VALUE)
            fail($sformatf("a read completed across a register reset returned %08h", data));
          expect_reg(port_addr(k % 4, R_PORT_ID), 32'hFFFFFFFF, PORT_ID_VALUE, "PORT_ID after a register reset");
        end
        traffic_stop = 1'b1;
      end
    join
    note("register resets done");

    // records waiting in a port's record fifo are delivered across a reset of one of its lanes
    blockers_then(12);
    for (int k = 0; k < 6; k++)
      waiting.push_back(send_first(1, 0));
    wait_links_empty(2000.0);
    #(300.0);
    pulse_rx_reset(16'h0020, 20.0);
    reg_read(port_addr(1, R_TS_OFFSET_LO), offset_lo);
    if (offset_lo !== ts_offset[1][31:0])
      fail("a lane reset changed TS_OFFSET_LO");
    expect_reg(port_addr(1, R_AM_SPACING), 32'h0000FFFF, 32'd16, "AM_SPACING after a lane reset");
    set_ready(0);
    wait_aligned(4'b0010, 8000.0);
    prime_ports(4'b0010);
    foreach (waiting[k])
      void'(send_again(k % 4, waiting[k], other_tap(sights[waiting[k]].tap), 0));

    // a lane reset at the edge where the framer completes a record; the port realigns with the next step
    reset_at_completion();

    // lane resets alone in traffic: a whole port, and a lane with its clock stopped
    fork
      run_traffic(4'hF, 0.15, 1.0e6);
      begin
        #(200.0);
        lanes_lost(4'b0100);
        pulse_rx_reset(16'h0F00, 20.0);
        recover(4'b0110);
        lanes_lost(4'b1000);
        lane_run[12] = 1'b0;
        #(100.0);
        pulse_rx_reset(16'h1000, 20.0);
        #(150.0);
        lane_run[12] = 1'b1;
        recover(4'b1000);
        traffic_stop = 1'b1;
      end
    join
    note("lane resets done");

    // lane resets released at eight offsets across a lane clock cycle
    fork
      run_traffic(4'hF, 0.15, 1.0e6);
      begin
        #(200.0);
        lanes_lost(4'hF);
        for (int p = 0; p < 4; p++) begin
          rx_rst_n[4 * p + 1] = 1'b0;
          rx_rst_n[4 * p + 2] = 1'b0;
        end
        #(20.0);
        for (int k = 0; k < 8; k++) begin
          @(posedge rx_clk[4 * (k % 4) + 1 + k / 4]);
          #(0.375 * k);
          rx_rst_n[4 * (k % 4) + 1 + k / 4] = 1'b1;
        end
        recover(4'hF);
        traffic_stop = 1'b1;
      end
    join
    note("lane reset sweep done");

    // core reset alone in traffic, with a request waiting through it and a write during the clearing sweep
    fork
      run_traffic(4'hF, 0.15, 1.0e6);
      begin
        #(500.0);
        lanes_lost(4'hF);
        fork
          pulse_core_reset(20.0);
          begin
            #(8.0);
            expect_reg(top_addr(R_TOP_ID), 32'hFFFFFFFF, TOP_ID_VALUE, "TOP_ID read through a core reset");
          end
        join
        reg_write_to(top_addr(R_WINDOW), 32'd9);
        program_ports(4'hF, 16);
        expect_reg(top_addr(R_WINDOW), 32'h0000007F, 32'd9, "WINDOW written during the clearing sweep");
        recover(4'hF);
        traffic_stop = 1'b1;
      end
    join
    note("core reset done");

    // core reset released at each offset of a register access
    quiesce(300.0);
    for (int k = 0; k < 10; k++)
      fork
        pulse_core_reset(20.0);
        begin
          #(10.0 + 1.7 * k);
          expect_reg(port_addr(k % 4, R_PORT_ID), 32'hFFFFFFFF, PORT_ID_VALUE, "PORT_ID across a core reset");
        end
      join

    // stopped lane clocks, then a core reset, and later lane resets; a lane whose write side cannot leave reset
    // shows no block lock, and the ports realign when the clocks return
    program_ports(4'hF, 16);
    wait_aligned(4'hF, 8000.0);
    for (int pass = 0; pass < 2; pass++) begin
      for (int l = 0; l < 16; l++)
        lane_run[l] = 1'b0;
      #(200.0);
      expect_lanes_stopped(1'b0, "with every lane clock stopped");
      if (pass == 0) begin
        pulse_core_reset(20.0);
        program_ports(4'hF, 16);
        expect_lanes_stopped(1'b1, "after a core reset with the lane clocks stopped");
      end else begin
        pulse_rx_reset(16'hFFFF, 20.0);
        #(100.0);
        expect_lanes_stopped(1'b1, "after lane resets with the lane clocks stopped");
      end
      #(300.0);
      for (int l = 0; l < 16; l++)
        lane_run[l] = 1'b1;
      wait_aligned(4'hF, 8000.0);
    end
    prime_ports(4'hF);
    note("core reset sweep and stopped clock done");

    // every reset together at its minimum length in traffic
    fork
      run_traffic(4'hF, 0.15, 1.0e6);
      begin
        #(400.0);
        lanes_lost(4'hF);
        last_core_reset = $realtime;
        clear_time.push_back($realtime);
        for (int p = 0; p < 4; p++)
          ts_offset[p] = 64'd0;
        fork
          begin
            core_rst_n = 1'b0;
            #(20.0);
            core_rst_n = 1'b1;
          end
          pulse_rx_reset(16'hFFFF, 20.0);
          pulse_reg_reset(40.0);
        join
        expect_reg(top_addr(R_TOP_ID), 32'hFFFFFFFF, TOP_ID_VALUE, "TOP_ID after every reset");
        program_ports(4'hF, 16);
        recover(4'hF);
        #(1000.0);
        traffic_stop = 1'b1;
      end
    join
    note("all resets done");

    // every digest seen since the last core reset once more, so that what the table holds shows
    drain_pool(4'hF, 0.5);
    quiesce(300.0);
    for (int p = 0; p < 4; p++)
      vanish_until[p] = 0.0;
    for (int i = 0; i < n_sight; i++)
      if (sights[i].pushed > last_core_reset - 2000.0 && (sights[i].flags & F_PRIME) == 0
          && !chosen.exists(sights[i].digest)) begin
        chosen[sights[i].digest] = 1'b1;
        recent.push_back(sights[i].digest);
      end
    foreach (recent[k]) begin
      void'(send_record(k % 4, recent[k], 61, rand_below(64), 100, tap_time(0), 0));
      if (k % 4 == 3)
        #(RECORD_NS);
    end
    zero_baseline(last_core_reset);
  endtask

  task automatic expect_port_status(input int p, input logic [31:0] mask, input logic [31:0] value, input string what);
    expect_reg(port_addr(p, R_PORT_STATUS), mask, value, $sformatf("PORT_STATUS of port %0d %s", p, what));
  endtask

  // a stopped lane is down and out of marker lock, and after a reset it shows no block lock either
  task automatic expect_lanes_stopped(input bit after_reset, input string what);
    for (int p = 0; p < 4; p++)
      expect_port_status(p, after_reset ? 32'h00001FFF : 32'h00001FF0, 32'd0, what);
  endtask

  task automatic port_counter(input int p, input logic [11:0] offset, output logic [31:0] value);
    reg_read(port_addr(p, offset), value);
  endtask

  function automatic logic [7:0] lane_order(int p);
    return {2'(lane_map[p][3]), 2'(lane_map[p][2]), 2'(lane_map[p][1]), 2'(lane_map[p][0])};
  endfunction

  task automatic send_seconds(input int p, input int feeder [$], inout int next, input int count, input int flags);
    for (int k = 0; k < count; k++) begin
      void'(send_again(p, feeder[next], other_tap(sights[feeder[next]].tap), flags));
      next++;
    end
  endtask

  task automatic run_lanes();
    logic [31:0] count0;
    logic [31:0] count1;
    logic [31:0] lane_errors;
    logic [31:0] align_losses;
    int feeder [$];
    int next;
    int skewed;
    bit seen_aligned;
    watchdog_ns = 40000.0;
    set_ppm(0, 100);
    set_ppm(1, -100);
    set_ppm(2, 50);
    set_ppm(3, -70);

    // port 0 skewed up to the tolerance, port 1 permuted, port 2 far beyond the tolerance
    lane_delay_bits(1, skew_bits(0, 24.0));
    lane_delay_bits(2, skew_bits(0, 12.0));
    lane_delay_bits(3, skew_bits(0, 6.0));
    lane_map[1] = '{2, 0, 3, 1};
    skewed = skew_bits(2, 58.0);
    lane_delay_bits(9, skewed);
    power_up(40.0, 40.0, 60.0);
    for (int p = 0; p < 4; p++)
      am_spacing_tx[p] = 16;
    program_ports(4'hF, 16);
    wait_aligned(4'b1011, 8000.0);
    expect_port_status(0, 32'h00FF1FFF, {8'd0, lane_order(0), 16'h1FFF}, "with skewed lanes");
    expect_port_status(1, 32'h00FF1FFF, {8'd0, lane_order(1), 16'h1FFF}, "with permuted lanes");
    prime_ports(4'b1011);
    zero_baseline(0.0);

    // the port may align for a moment at each row of markers, but each time it must lose alignment again,
    // and it never delivers while its buffers overflow
    port_counter(2, R_LANE_ERRORS, lane_errors);
    port_counter(2, R_ALIGN_LOSSES, align_losses);
    for (int k = 0; k < 4; k++)
      void'(send_first(2, F_MUST_VANISH));
    seen_aligned = 1'b0;
    for (int k = 0; k < 6; k++) begin
      port_counter(2, R_PORT_STATUS, count0);
      if (count0[12])
        seen_aligned = 1'b1;
      #(150.0);
    end
    expect_reg(port_addr(2, R_RECORDS), 32'hFFFFFFFF, 32'd0, "RECORDS of the port that cannot align");
    port_counter(2, R_LANE_ERRORS, count0);
    port_counter(2, R_ALIGN_LOSSES, count1);
    note($sformatf("port 2 with %0d bits of skew: LANE_ERRORS %0d, ALIGN_LOSSES %0d, aligned when read %0d",
                   skewed, count0 - lane_errors, count1 - align_losses, seen_aligned));
    if (count0 == lane_errors)
      fail("a lane skewed beyond the buffer counted no lane error");
    if (seen_aligned && count1 == align_losses)
      fail("a port skewed beyond the tolerance stays aligned while its buffers overflow");
    lane_advance_bits(9, skewed);
    #(1000.0);
    wait_aligned(4'b0100, 8000.0);
    prime_ports(4'b0100);

    // first sightings through ports 0 to 2, second sightings through port 3
    for (int k = 0; k < 90; k++)
      feeder.push_back(send_first(k % 3, 0));
    quiesce(300.0);
    next = 0;

    // records with a bad crc are counted and dropped, and the framer stays in sync
    port_counter(3, R_CRC_ERRORS, count0);
    send_seconds(3, feeder, next, 4, 0);
    send_seconds(3, feeder, next, 3, F_BAD_CRC | F_MUST_VANISH);
    send_seconds(3, feeder, next, 4, 0);
    quiesce(300.0);
    port_counter(3, R_CRC_ERRORS, count1);
    if (count1 - count0 != 32'd3)
      fail($sformatf("CRC_ERRORS changed by %0d for three bad records", count1 - count0));

    // a control block of another type is a lane error and costs no record
    port_counter(3, R_LANE_ERRORS, count0);
    send_seconds(3, feeder, next, 3, 0);
    push_control(3, 8'h4B);
    send_seconds(3, feeder, next, 3, 0);
    quiesce(300.0);
    port_counter(3, R_LANE_ERRORS, count1);
    if (count1 - count0 != 32'd1)
      fail($sformatf("LANE_ERRORS changed by %0d for one unexpected control block", count1 - count0));

    // a lost word and an added word cost at most seven records
    for (int kind = 0; kind < 2; kind++) begin
      port_counter(3, R_CRC_ERRORS, count0);
      send_seconds(3, feeder, next, 3, 0);
      if (kind == 0) begin
        send_seconds(3, feeder, next, 1, F_DROP_WORD | F_MUST_VANISH);
        send_seconds(3, feeder, next, 6, F_MAY_VANISH);
      end else begin
        send_seconds(3, feeder, next, 1, F_ADD_WORD);
        send_seconds(3, feeder, next, 7, F_MAY_VANISH);
      end
      send_seconds(3, feeder, next, 6, 0);
      quiesce(300.0);
      port_counter(3, R_CRC_ERRORS, count1);
      if (count1 - count0 < 32'd4 || count1 - count0 > 32'd5)
        fail($sformatf("CRC_ERRORS changed by %0d for a %s word", count1 - count0, kind == 0 ? "lost" : "added"));
      expect_port_status(3, 32'h00002000, 32'h00002000, "after a framing slip");
    end

    // block lock lost on one lane and found again
    port_counter(3, R_ALIGN_LOSSES, align_losses);
    port_counter(3, R_LANE_ERRORS, lane_errors);
    bad_header_left[13] = 24;
    #(600.0);
    wait_aligned(4'b1000, 8000.0);
    prime_ports(4'b1000);
    send_seconds(3, feeder, next, 6, 0);
    quiesce(300.0);
    port_counter(3, R_ALIGN_LOSSES, count1);
    if (count1 == align_losses)
      fail("ALIGN_LOSSES did not count the lost block lock");
    port_counter(3, R_LANE_ERRORS, count1);
    if (count1 == lane_errors)
      fail("LANE_ERRORS did not count the lost block lock");

    // two physical lanes naming one transmit lane keep the port out of alignment
    lane_map[1] = '{2, 2, 3, 1};
    #(1200.0);
    expect_port_status(1, 32'h00FF1000, {8'd0, lane_order(1), 16'h0000}, "with a transmit lane on two lanes");
    send_seconds(1, feeder, next, 3, F_MUST_VANISH);
    #(500.0);
    lane_map[1] = '{2, 0, 3, 1};
    wait_aligned(4'b0010, 8000.0);
    prime_ports(4'b0010);

    // remaining second sightings
    while (next < feeder.size()) begin
      send_seconds(next % 4, feeder, next, 1, 0);
      #(RECORD_NS);
    end
    account_ports = 1'b1;
  endtask

  task automatic run_registers();
    logic [31:0] data;
    logic [31:0] value;
    logic [11:0] top_rw [3];
    logic [31:0] top_mask [3];
    logic [11:0] port_rw [3];
    logic [31:0] port_mask [3];
    logic [31:0] top_saved [3];
    logic [31:0] port_saved [3];
    logic [15:0] unmapped [$];
    int cleared [$];
    int first;
    bit seen0;
    bit seen1;
    watchdog_ns = 40000.0;
    top_rw = '{R_EPOCH_CYCLES, R_WINDOW, R_CHAIN_LIMIT};
    top_mask = '{32'hFFFFFFFF, 32'h0000007F, 32'h0000001F};
    port_rw = '{R_AM_SPACING, R_TS_OFFSET_LO, R_TS_OFFSET_HI};
    port_mask = '{32'h0000FFFF, 32'hFFFFFFFF, 32'hFFFFFFFF};

    // no markers yet, so that nothing aligns while reset values are read
    for (int p = 0; p < 4; p++)
      am_spacing_tx[p] = 1000000000;
    power_up(40.0, 40.0, 60.0);
    #(300.0);
    expect_reg(top_addr(R_TOP_ID), 32'hFFFFFFFF, TOP_ID_VALUE, "TOP_ID");
    expect_reg(top_addr(R_TOP_STATUS), 32'hFFFF0071, 32'd0, "TOP_STATUS after reset");
    expect_reg(top_addr(R_EPOCH_CYCLES), 32'hFFFFFFFF, 32'h00100000, "EPOCH_CYCLES");
    expect_reg(top_addr(R_WINDOW), 32'h0000007F, 32'd16, "WINDOW");
    expect_reg(top_addr(R_CHAIN_LIMIT), 32'h0000001F, 32'd16, "CHAIN_LIMIT");
    expect_reg(top_addr(R_EPOCH), 32'h0000007F, 32'd0, "EPOCH");
    expect_reg(top_addr(R_LATENCY_LAST), 32'h000000FF, 32'd0, "LATENCY_LAST");
    for (int k = 7; k < 16; k++)
      expect_reg(top_addr(12'(4 * k)), 32'hFFFFFFFF, 32'd0, $sformatf("top counter at %03h", 4 * k));
    for (int p = 0; p < 4; p++) begin
      expect_reg(port_addr(p, R_PORT_ID), 32'hFFFFFFFF, PORT_ID_VALUE, "PORT_ID");
      expect_reg(port_addr(p, R_AM_SPACING), 32'h0000FFFF, 32'd16383, "AM_SPACING");
    end
    expect_port_status(2, 32'h00003000, 32'd0, "after reset");
    expect_reg(port_addr(2, R_TS_OFFSET_LO), 32'hFFFFFFFF, 32'd0, "TS_OFFSET_LO");
    expect_reg(port_addr(2, R_TS_OFFSET_HI), 32'hFFFFFFFF, 32'd0, "TS_OFFSET_HI");
    for (int k = 8; k < 14; k++)
      expect_reg(port_addr(2, 12'(4 * k)), 32'hFFFFFFFF, 32'd0, $sformatf("port 2 counter at %03h", 4 * k));

    // read and write, all ones then a random pattern, on the top and on port 3
    for (int pass = 0; pass < 2; pass++) begin
      for (int k = 0; k < 3; k++) begin
        top_saved[k] = pass == 0 ? 32'hFFFFFFFF : 32'(rand64());
        port_saved[k] = pass == 0 ? 32'hFFFFFFFF : 32'(rand64());
        if (k == 0 && port_saved[k][15:0] < 16'd16)
          port_saved[k][15:0] = 16'd16;
        reg_write_to(top_addr(top_rw[k]), top_saved[k]);
        reg_write_to(port_addr(3, port_rw[k]), port_saved[k]);
      end
      for (int k = 0; k < 3; k++) begin
        expect_reg(top_addr(top_rw[k]), top_mask[k], top_saved[k], $sformatf("top register %03h", top_rw[k]));
        expect_reg(port_addr(3, port_rw[k]), port_mask[k], port_saved[k], $sformatf("port 3 register %03h", port_rw[k]));
      end
    end

    // unmapped addresses read zero and write nothing; read-only registers keep their content
    unmapped = '{16'h0040, 16'h0FFC, 16'h1014, 16'h201C, 16'h4FFC, 16'h5008, 16'hF00C};
    foreach (unmapped[k]) begin
      reg_write_to(unmapped[k], 32'(rand64()));
      expect_reg(unmapped[k], 32'hFFFFFFFF, 32'd0, $sformatf("unmapped %04h", unmapped[k]));
    end
    reg_write_to(top_addr(R_TOP_ID), 32'(rand64()));
    reg_write_to(port_addr(3, R_PORT_ID), 32'(rand64()));
    reg_write_to(top_addr(R_LATENCY_LAST), 32'h5A);
    expect_reg(top_addr(R_TOP_ID), 32'hFFFFFFFF, TOP_ID_VALUE, "TOP_ID after a write");
    expect_reg(port_addr(3, R_PORT_ID), 32'hFFFFFFFF, PORT_ID_VALUE, "PORT_ID after a write");
    expect_reg(top_addr(R_LATENCY_LAST), 32'h000000FF, 32'd0, "LATENCY_LAST after a write");
    for (int k = 0; k < 3; k++) begin
      expect_reg(top_addr(top_rw[k]), top_mask[k], top_saved[k], $sformatf("top register %03h after other writes", top_rw[k]));
      expect_reg(port_addr(3, port_rw[k]), port_mask[k], port_saved[k], $sformatf("port 3 register %03h after other writes", port_rw[k]));
    end

    // back to working values, then records under offsets that carry between the halves
    reg_write_to(top_addr(R_EPOCH_CYCLES), 32'h00100000);
    reg_write_to(top_addr(R_WINDOW), 32'd16);
    reg_write_to(top_addr(R_CHAIN_LIMIT), 32'd16);
    bring_up(4'hF, 16, 1'b0);
    set_offset(0, 64'h00000000_FFFFFFF0);
    set_offset(1, 64'hFFFFFFFF_FFFFFF00);
    set_offset(2, 64'h00000FFF_FFFFFFFF);
    set_offset(3, 64'h12345678_9ABCDEF0);
    for (int k = 0; k < 24; k++)
      cleared.push_back(send_record(k % 4, fresh_digest(), 1, 2, 100 + k, 64'hFFFFFFFF_FFFFFFFF - 64'(k * 37), 0));
    #(1000.0);
    for (int k = 0; k < 24; k++)
      void'(send_record((k + 1 + k / 8) % 4, sights[cleared[k]].digest, 3, 4, 200 + k, 64'h00000FFF_FFFFFF00 + 64'(k), 0));
    cleared.delete();
    quiesce(300.0);

    // a counter write clears it; one insert near the clear reads 0 or 1, and later inserts stay counted
    for (int k = 8; k < 16; k++) begin
      reg_write_to(top_addr(12'(4 * k)), 32'(rand64()));
      expect_reg(top_addr(12'(4 * k)), 32'hFFFFFFFF, 32'd0, $sformatf("top counter at %03h after its clear", 4 * k));
    end
    for (int k = 8; k < 14; k += 2) begin
      reg_write_to(port_addr(1, 12'(4 * k)), 32'(rand64()));
      expect_reg(port_addr(1, 12'(4 * k)), 32'hFFFFFFFF, 32'd0, $sformatf("port 1 counter at %03h after its clear", 4 * k));
    end
    seen0 = 1'b0;
    seen1 = 1'b0;
    for (int k = 0; k < 8; k++) begin
      fork
        begin
          #(40.0 * k);
          void'(send_first(k % 4, 0));
        end
        begin
          #(150.0);
          reg_write_to(top_addr(R_INSERTS), 32'hFFFFFFFF);
        end
      join
      #(300.0);
      reg_read(top_addr(R_INSERTS), data);
      cleared.push_back(int'(data));
      if (data > 32'd1)
        fail($sformatf("INSERTS reads %0d after one insert near its clear", data));
      if (data == 32'd1)
        seen1 = 1'b1;
      if (data == 32'd0)
        seen0 = 1'b1;
      if (data == 32'd0 && seen1)
        fail("an insert later than one that was counted was lost to the clear");
    end
    if (!seen0 || !seen1)
      fail($sformatf("the inserts did not cross the clearing write (%p)", cleared));

    // LATENCY_MAX restarts from a clear
    reg_write_to(top_addr(R_LATENCY_MAX), 32'd0);
    expect_reg(top_addr(R_LATENCY_MAX), 32'h000000FF, 32'd0, "LATENCY_MAX after its clear");
    first = send_first(0, 0);
    quiesce(300.0);
    void'(send_again(1, first, other_tap(sights[first].tap), 0));
    quiesce(300.0);
    reg_read(top_addr(R_LATENCY_LAST), value);
    expect_reg(top_addr(R_LATENCY_MAX), 32'h000000FF, value, "LATENCY_MAX after one delay record");

    // counted traffic
    take_baseline(1'b0);
    run_traffic(4'hF, 0.5, 1000.0);
    drain_pool(4'hF, 0.5);
  endtask

  task automatic read_port_counters(input logic [11:0] offset, output logic [31:0] value [4]);
    for (int p = 0; p < 4; p++)
      reg_read(port_addr(p, offset), value[p]);
  endtask

  // marker lock of every lane seen over a stretch of markers: 1 in seen_locked while always locked,
  // and 1 in seen_unlocked once it has been seen out of lock
  task automatic watch_marker_lock(input real duration, output logic [15:0] seen_locked, output logic [15:0] seen_unlocked);
    logic [31:0] status;
    real t_end;
    t_end = $realtime + duration;
    seen_locked = 16'hFFFF;
    seen_unlocked = 16'h0000;
    while ($realtime < t_end)
      for (int p = 0; p < 4; p++) begin
        reg_read(port_addr(p, R_PORT_STATUS), status);
        for (int k = 0; k < 4; k++)
          if (!status[4 + k]) begin
            seen_locked[4 * p + k] = 1'b0;
            seen_unlocked[4 * p + k] = 1'b1;
          end
      end
  endtask

  localparam int OVERFLOW_ROWS = 22;
  localparam int FULL_ROWS = 13;

  // lane 0 at half its clock rate, so that rows are read at its pace and the other three buffers fill and then
  // drop every write beyond their depth, with the port still aligned. lane 0 then stops, and the others stop
  // once the last row read has crossed to their write side, so that each is full and none is drained before the
  // watchdog takes lane 0 down. blocks still in a stopped lane's gearbox are left out: they are written when its
  // clock returns
  task automatic overflow_port(input int p, output int dropped);
    int first;
    int read_row;
    int written_row;
    real stopped_ns;
    first = lane_rows_done[4 * p][0];
    lane_half[4 * p] = 1'b1;
    while (lane_rows_done[4 * p][0] < first + OVERFLOW_ROWS)
      #(LANE_PERIOD / 4.0);
    lane_hold[4 * p] = 1'b1;
    lane_half[4 * p] = 1'b0;
    #(2.0 * LANE_PERIOD);
    read_row = lane_rows_done[4 * p][2];
    stopped_ns = lane_write_ns[4 * p];

    // the last row read reaches the other write sides within about 15 ns, and the drain after the watchdog
    // not before 35 ns
    if ($realtime < stopped_ns + 27.0)
      #(stopped_ns + 27.0 - $realtime);
    else
      fail($sformatf("lane 0 of port %0d held %0.1f ns after its last write, 27 ns at most", p, $realtime - stopped_ns));
    for (int k = 1; k < 4; k++)
      lane_hold[4 * p + k] = 1'b1;
    #(2.0 * LANE_PERIOD);
    dropped = 0;
    for (int k = 1; k < 4; k++) begin
      written_row = lane_rows_done[4 * p + k][2];
      if (written_row - read_row <= FULL_ROWS)
        fail($sformatf("lane %0d of port %0d holds rows %0d to %0d and did not overflow", k, p, read_row + 1, written_row));
      dropped += written_row - read_row - FULL_ROWS;
    end
    #(stopped_ns + 60.0 - $realtime);
  endtask

  // lane 0 first, and the others once they have waited as long as lane 0 did, so that all four are in step again
  function automatic void restart_lanes();
    for (int p = 0; p < 4; p++) begin
      lane_hold[4 * p] = 1'b0;
      for (int k = 1; k < 4; k++) begin
        lane_skip_until[4 * p + k] = lane_skipped[4 * p];
        lane_hold[4 * p + k] = 1'b0;
      end
    end
  endfunction

  // every lane at the edges of its own limits: a buffer held near full by skew, markers missed and found, and a
  // reset of that lane alone
  task automatic run_lane_margins();
    logic [31:0] losses0 [4];
    logic [31:0] losses1 [4];
    logic [31:0] errors0 [4];
    logic [31:0] errors1 [4];
    logic [15:0] seen_locked;
    logic [15:0] seen_unlocked;
    logic [63:0] recent [$];
    bit chosen [logic [63:0]];
    real marker_ns;
    int skew;
    int dropped [4];
    watchdog_ns = 60000.0;
    pool_gap_ns = 800.0;
    pool_target = 200;
    set_ppm(0, 100);
    set_ppm(1, -100);
    set_ppm(2, 40);
    set_ppm(3, -40);
    power_up(40.0, 40.0, 60.0);
    for (int p = 0; p < 4; p++)
      am_spacing_tx[p] = 16;
    program_ports(4'hF, 16);
    for (int p = 0; p < 4; p++)
      set_offset(p, rand64());
    wait_aligned(4'hF, 8000.0);
    fork
      prime_ports(4'hF);
      read_port_counters(R_LANE_ERRORS, errors0);
    join
    zero_baseline(0.0);

    // buffers past full, counted while every lane is still stopped; the ports realign below
    fork
      overflow_port(0, dropped[0]);
      overflow_port(1, dropped[1]);
      overflow_port(2, dropped[2]);
      overflow_port(3, dropped[3]);
    join
    read_port_counters(R_LANE_ERRORS, errors1);
    for (int p = 0; p < 4; p++)
      if (errors1[p] - errors0[p] != 32'(dropped[p]))
        fail($sformatf("port %0d counted %0d lane errors for %0d writes into full buffers", p, errors1[p] - errors0[p],
                       dropped[p]));
    restart_lanes();
    note("buffer overflow done");

    // two lanes of each port early by nearly the skew tolerance, then the other two; the framers may slip
    // here, so no records are sent until the lane resets below have restarted them
    for (int pass = 0; pass < 2; pass++) begin
      for (int p = 0; p < 4; p++) begin
        skew = skew_bits(p, 48.0);
        for (int k = 0; k < 4; k++)
          if ((k / 2) != pass)
            lane_delay_bits(4 * p + k, pass == 0 ? skew : 2 * skew);
      end
      #(600.0);
      wait_aligned(4'hF, 8000.0);
      read_port_counters(R_LANE_ERRORS, errors0);
      read_port_counters(R_ALIGN_LOSSES, losses0);
      #(1000.0);
      read_port_counters(R_LANE_ERRORS, errors1);
      read_port_counters(R_ALIGN_LOSSES, losses1);
      for (int p = 0; p < 4; p++) begin
        if (errors1[p] != errors0[p])
          fail($sformatf("port %0d with lanes %0d and %0d early by 48 ns counted %0d lane errors", p, 2 * pass,
                         2 * pass + 1, errors1[p] - errors0[p]));
        if (losses1[p] != losses0[p])
          fail($sformatf("port %0d with lanes %0d and %0d early by 48 ns lost alignment", p, 2 * pass, 2 * pass + 1));
      end
    end
    note("skew at the tolerance done");

    // three markers missed between good ones keep marker lock on every lane
    marker_ns = 17.0 * 66.0 / 32.0 * LANE_PERIOD;
    for (int l = 0; l < 16; l++)
      for (int k = 0; k < 12; k++)
        marker_spoil[l].push_back(k % 4 != 3);
    #(marker_ns);
    watch_marker_lock(12.0 * marker_ns, seen_locked, seen_unlocked);
    if (seen_locked != 16'hFFFF)
      fail($sformatf("lanes %016b lost marker lock with at most three markers missed in a row", ~seen_locked));
    #(3.0 * marker_ns);

    // eight missed in a row lose it on every lane
    for (int l = 0; l < 16; l++)
      for (int k = 0; k < 8; k++)
        marker_spoil[l].push_back(1'b1);
    watch_marker_lock(10.0 * marker_ns, seen_locked, seen_unlocked);
    if (seen_unlocked != 16'hFFFF)
      fail($sformatf("lanes %016b kept marker lock through eight missing markers", ~seen_unlocked));
    wait_aligned(4'hF, 8000.0);
    note("marker misses done");

    // one lane of each port reset in traffic; the port realigns and the reset is no loss of alignment
    for (int k = 0; k < 4; k++) begin
      read_port_counters(R_ALIGN_LOSSES, losses0);
      fork
        run_traffic(4'hF, 0.15, 1.0e6);
        begin
          #(200.0);
          lanes_lost(4'hF);
          pulse_rx_reset(16'h1111 << k, 20.0);
          recover(4'hF);
          #(400.0);
          traffic_stop = 1'b1;
        end
      join
      read_port_counters(R_ALIGN_LOSSES, losses1);
      for (int p = 0; p < 4; p++)
        if (losses1[p] != losses0[p])
          fail($sformatf("a reset of lane %0d of port %0d counted %0d losses of alignment", k, p, losses1[p] - losses0[p]));
    end
    note("lane resets done");

    // every digest that a reset may have caught once more, so that what the table holds shows
    drain_pool(4'hF, 0.5);
    quiesce(300.0);
    for (int p = 0; p < 4; p++)
      vanish_until[p] = 0.0;
    for (int i = 0; i < n_sight; i++)
      if ((sights[i].flags & F_MAY_VANISH) != 0 && (sights[i].flags & F_PRIME) == 0 && !chosen.exists(sights[i].digest)) begin
        chosen[sights[i].digest] = 1'b1;
        recent.push_back(sights[i].digest);
      end
    foreach (recent[k]) begin
      void'(send_record(k % 4, recent[k], 61, rand_below(64), 100, tap_time(0), 0));
      if (k % 4 == 3)
        #(RECORD_NS);
    end
    account_ports = 1'b1;
  endtask

  // lane 1 of each port early by the skew tolerance, and the port realigned after a reset of lane 0, so that
  // lane 1 holds its marker with its buffer at the fullest that skew can make it, at a new read pointer each time
  task automatic run_skew_limit();
    logic [31:0] errors0 [4];
    logic [31:0] errors1 [4];
    logic [31:0] losses0 [4];
    logic [31:0] losses1 [4];
    watchdog_ns = 30000.0;
    for (int p = 0; p < 4; p++)
      for (int k = 0; k < 4; k++)
        if (k != 1)
          lane_delay_bits(4 * p + k, skew_bits(p, 50.0));
    power_up(40.0, 40.0, 60.0);
    zero_baseline(0.0);
    program_ports(4'hF, 16);
    wait_aligned(4'hF, 8000.0);

    // an idle link loses only the first block after each alignment, which descrambles from a cleared history
    for (int step = 0; step < 4; step++) begin
      read_port_counters(R_LANE_ERRORS, errors0);
      read_port_counters(R_ALIGN_LOSSES, losses0);
      pulse_rx_reset(16'h1111, 20.0);
      #(300.0 + 37.0 * step);
      wait_aligned(4'hF, 8000.0);
      read_port_counters(R_LANE_ERRORS, errors1);
      read_port_counters(R_ALIGN_LOSSES, losses1);
      for (int p = 0; p < 4; p++) begin
        if (errors1[p] - errors0[p] != 32'd1)
          fail($sformatf("port %0d realigned with lane 1 early by 50 ns and counted %0d lane errors", p, errors1[p] - errors0[p]));
        if (losses1[p] != losses0[p])
          fail($sformatf("port %0d with lane 1 early by 50 ns lost alignment", p));
      end
    end
  endtask

  // lane 1 of each port early by 12 blocks, beyond the deskew range but well inside the marker spacing, so the
  // port stays in deskew without counting anything. five blocks taken off the late lanes bring the skew back to
  // 7 blocks, and the port aligns once those lanes have lost and regained marker lock
  task automatic run_skew_beyond();
    logic [31:0] errors0 [4];
    logic [31:0] errors1 [4];
    logic [31:0] losses0 [4];
    logic [31:0] losses1 [4];
    logic [31:0] status;
    real period_ns;
    real shifted_at;
    real aligned_at [4];
    int aligned_left;
    watchdog_ns = 30000.0;
    period_ns = 33.0 * 66.0 / 32.0 * LANE_PERIOD;
    for (int p = 0; p < 4; p++) begin
      am_spacing_tx[p] = 32;
      for (int k = 0; k < 4; k++)
        if (k != 1)
          lane_delay_bits(4 * p + k, 12 * 66);
    end
    power_up(40.0, 40.0, 60.0);
    zero_baseline(0.0);
    program_ports(4'hF, 32);
    #(6.0 * period_ns);

    // no marker row forms, and nothing is counted
    read_port_counters(R_LANE_ERRORS, errors0);
    read_port_counters(R_ALIGN_LOSSES, losses0);
    repeat (40) begin
      for (int p = 0; p < 4; p++) begin
        reg_read(port_addr(p, R_PORT_STATUS), status);
        if (status[12])
          fail($sformatf("port %0d aligned with lane 1 early by 12 blocks", p));
        if (status[11:0] !== 12'hFFF)
          fail($sformatf("port %0d status %08h with lane 1 early by 12 blocks, lanes up and locked expected", p, status));
      end
      #(period_ns / 2.0);
    end
    read_port_counters(R_LANE_ERRORS, errors1);
    read_port_counters(R_ALIGN_LOSSES, losses1);
    for (int p = 0; p < 4; p++) begin
      if (errors1[p] != errors0[p])
        fail($sformatf("port %0d counted %0d lane errors with lane 1 early by 12 blocks", p, errors1[p] - errors0[p]));
      if (losses1[p] != losses0[p])
        fail($sformatf("port %0d counted %0d losses of alignment without having aligned", p, losses1[p] - losses0[p]));
    end
    note("skew beyond the deskew range done");

    // skew back to 7 blocks
    for (int p = 0; p < 4; p++)
      for (int k = 0; k < 4; k++)
        if (k != 1)
          lane_advance_bits(4 * p + k, 5 * 66);
    shifted_at = $realtime;
    aligned_left = 4;
    for (int p = 0; p < 4; p++)
      aligned_at[p] = 0.0;
    // seven marker periods at most, and up to two more for the status polling of four ports
    while (aligned_left > 0 && $realtime < shifted_at + 9.0 * period_ns) begin
      for (int p = 0; p < 4; p++)
        if (aligned_at[p] == 0.0) begin
          reg_read(port_addr(p, R_PORT_STATUS), status);
          if (status[12]) begin
            aligned_at[p] = $realtime;
            aligned_left--;
          end
        end
    end
    for (int p = 0; p < 4; p++) begin
      if (aligned_at[p] == 0.0)
        fail($sformatf("port %0d did not align within 9 marker periods of the skew falling to 7 blocks", p));
      else
        note($sformatf("port %0d aligned %0.1f marker periods after the skew fell to 7 blocks", p,
                       (aligned_at[p] - shifted_at) / period_ns));
    end
    wait_aligned(4'hF, 2000.0);
    read_port_counters(R_LANE_ERRORS, errors0);
    read_port_counters(R_ALIGN_LOSSES, losses0);
    for (int p = 0; p < 4; p++) begin
      note($sformatf("port %0d after realignment: LANE_ERRORS %0d, ALIGN_LOSSES %0d", p, errors0[p] - errors1[p],
                     losses0[p] - losses1[p]));
      if (losses0[p] != losses1[p])
        fail($sformatf("port %0d counted %0d losses of alignment while the skew fell", p, losses0[p] - losses1[p]));
      if (errors0[p] - errors1[p] != 32'd1)
        fail($sformatf("port %0d counted %0d lane errors on realigning, one expected", p, errors0[p] - errors1[p]));
    end
  endtask
