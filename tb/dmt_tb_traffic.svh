  // taps 0 to 59 carry traffic, 60 looks up moving entries, 61 and 62 resolve what is held, 63 primes a framer
  logic [63:0] tap_clock [64];

  // first sightings awaiting a second
  int pool [$];
  int pool_target;
  int second_percent;
  int repeat_percent;
  real pool_gap_ns;
  int gen_flags;
  real vanish_until [4];
  bit traffic_stop;

  function automatic int send_record(int p, logic [63:0] digest, int tap, int seg, int len, logic [63:0] ts_raw, int flags);
    int id;
    id = new_sighting(p, digest, tap, seg, len, ts_raw, flags);
    tx_pending[p].push_back(id);
    return id;
  endfunction

  function automatic logic [63:0] tap_time(int tap);
    return tap_clock[tap] + 64'(longint'($realtime)) + 64'(rand_below(500));
  endfunction

  function automatic int other_tap(int tap);
    int t;
    do
      t = rand_below(60);
    while (t == tap);
    return t;
  endfunction

  function automatic int send_first(int p, int flags);
    int tap;
    tap = rand_below(60);
    return send_record(p, fresh_digest(), tap, rand_below(64), 64 + rand_below(1455), tap_time(tap), flags);
  endfunction

  function automatic int send_again(int p, int first, int tap, int flags);
    return send_record(p, sights[first].digest, tap, rand_below(64), 64 + rand_below(1455), tap_time(tap), flags);
  endfunction

  // pool entries old enough
  function automatic int pool_ready();
    int lo;
    int hi;
    int mid;
    real limit;
    limit = $realtime - pool_gap_ns;
    lo = 0;
    hi = pool.size();
    while (lo < hi) begin
      mid = (lo + hi) / 2;
      if (sights[pool[mid]].pushed <= limit)
        lo = mid + 1;
      else
        hi = mid;
    end
    return lo;
  endfunction

  function automatic void generate_record(int p);
    int ready;
    int k;
    int first;
    int percent;
    int flags;
    flags = gen_flags | ($realtime < vanish_until[p] ? F_MAY_VANISH : 0);
    ready = pool_ready();
    percent = second_percent;
    if (pool.size() > pool_target)
      percent = second_percent + 20;
    else if (pool.size() < pool_target / 2)
      percent = second_percent / 2;
    if (ready > 0 && chance(percent)) begin
      k = rand_below(ready);
      first = pool[k];
      if (chance(repeat_percent)) begin
        void'(send_again(p, first, sights[first].tap, flags));
      end else begin
        pool.delete(k);
        void'(send_again(p, first, other_tap(sights[first].tap), flags));
      end
    end else
      pool.push_back(send_first(p, flags));
  endfunction

  // background records
  task automatic run_traffic(input int port_mask, input real rate, input real duration);
    real next_time [4];
    real t_end;
    t_end = $realtime + duration;
    for (int p = 0; p < 4; p++)
      next_time[p] = $realtime + RECORD_NS * rand_real();
    traffic_stop = 1'b0;
    while ($realtime < t_end && !traffic_stop) begin
      for (int p = 0; p < 4; p++) begin
        if (!port_mask[p])
          continue;
        if (rate >= 1.0) begin
          while (port_backlog(p) < 9)
            generate_record(p);
        end else if ($realtime >= next_time[p] && port_backlog(p) < 6) begin
          generate_record(p);
          next_time[p] = next_time[p] + RECORD_NS / rate * (0.5 + rand_real());
        end
      end
      #(2.0);
    end
  endtask

  // second sightings for the pool
  task automatic drain_pool(input int port_mask, input real rate);
    int p;
    int first;
    p = 0;
    while (pool.size() > 0) begin
      while (!port_mask[p])
        p = (p + 1) % 4;
      first = pool.pop_front();
      void'(send_again(p, first, other_tap(sights[first].tap), gen_flags));
      p = (p + 1) % 4;
      #(RECORD_NS / rate / 4.0);
    end
  endtask

  // records a reset may catch
  function automatic void mark_recent(int port_mask, real window);
    for (int i = n_sight - 1; i >= 0 && sights[i].pushed > $realtime - window; i--)
      if (port_mask[sights[i].port])
        set_flags(i, sights[i].flags | F_MAY_VANISH);
  endfunction

  task automatic wait_links_empty(input real timeout);
    real t_end;
    t_end = $realtime + timeout;
    while ($realtime < t_end && (port_backlog(0) + port_backlog(1) + port_backlog(2) + port_backlog(3)) > 0)
      #(10.0);
  endtask

  // quiet links and results
  task automatic quiesce(input real quiet);
    int seen;
    wait_links_empty(100000.0);
    do begin
      seen = n_result;
      #(quiet);
    end while (n_result != seen);
  endtask

  // release of a held batch
  task automatic stall_and_release(input real settle);
    #(settle);
    wait_links_empty(20000.0);
    #(settle);
    set_ready(0);
  endtask

  function automatic void traffic_setup();
    for (int t = 0; t < 64; t++)
      tap_clock[t] = rand64();
    pool.delete();
    pool_target = 1000;
    second_percent = 50;
    repeat_percent = 0;
    pool_gap_ns = 1500.0;
    gen_flags = 0;
    for (int p = 0; p < 4; p++)
      vanish_until[p] = 0.0;
  endfunction
