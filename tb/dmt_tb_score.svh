  // sighting flags
  localparam int F_MAY_VANISH = 1;
  localparam int F_MUST_VANISH = 2;
  localparam int F_MAY_REFUSE = 4;
  localparam int F_TRACE = 8;
  localparam int F_PRIME = 16;
  localparam int F_BAD_CRC = 32;
  localparam int F_DROP_WORD = 64;
  localparam int F_ADD_WORD = 128;

  localparam int FATE_NONE = 0;
  localparam int FATE_INSERT = 1;
  localparam int FATE_MATCH = 2;
  localparam int FATE_REPEAT = 3;
  localparam int FATE_REFUSED = 4;
  localparam int FATE_VANISH = 5;

  localparam int MAX_RESULT = 32768;
  localparam int MAX_EVENT = 30;
  localparam int MAX_DIGEST_RESULT = 12;

  class sighting;
    logic [63:0] digest;
    logic [63:0] ts;
    logic [63:0] raw;
    int len;
    int tap;
    int seg;
    int port;
    int flags;
    int seq;
    real pushed;
    real dealt;
    real wire_time;
    int next;
    int fate;

    function new(int p, logic [63:0] d, int t, int s, int l, logic [63:0] ts_raw, logic [63:0] offset,
                 int f, int q, real now);
      digest = d;
      raw = ts_raw;
      ts = ts_raw + offset;
      len = l;
      tap = t;
      seg = s;
      port = p;
      flags = f;
      seq = q;
      pushed = now;
      dealt = -1.0;
      wire_time = -1.0;
      next = -1;
      fate = 0;
    endfunction
  endclass

  sighting sights [$];
  int n_sight;
  int port_seq [4];
  logic [63:0] ts_offset [4];

  bit digest_used [logic [63:0]];
  int dig_head [logic [63:0]];
  int dig_tail [logic [63:0]];

  logic [127:0] res_word [MAX_RESULT];
  real res_time [MAX_RESULT];
  real res_valid_time [MAX_RESULT];
  longint res_cycle [MAX_RESULT];
  int res_next [MAX_RESULT];
  int n_result;
  int res_head [logic [63:0]];
  int res_tail [logic [63:0]];

  real clear_time [$];

  // match rules in force for the run
  bit allow_aging;
  bit allow_chain_loss;
  real aging_epoch_ns;
  int aging_window;
  real conc_ns;

  // what the explanations add up to
  real count_from;
  int tot_processed [4];
  int tot_vanished [4];
  logic [31:0] tot_bytes [4];
  int tot_insert;
  int tot_match;
  int tot_repeat;
  int tot_refused;
  int tot_aged;
  int tot_chain;
  int tot_held;

  function automatic int new_sighting(int p, logic [63:0] digest, int tap, int seg, int len, logic [63:0] ts_raw, int flags);
    sighting s;
    s = new(p, digest, tap, seg, len, ts_raw, ts_offset[p], flags, port_seq[p], $realtime);
    sights.push_back(s);
    port_seq[p]++;
    n_sight++;
    digest_used[digest] = 1'b1;
    return n_sight - 1;
  endfunction

  function automatic void note_dealt(int id);
    sights[id].dealt = $realtime;
  endfunction

  function automatic void note_wire(int id);
    sights[id].wire_time = $realtime;
  endfunction

  function automatic bit traced(int id);
    return (sights[id].flags & F_TRACE) != 0;
  endfunction

  function automatic void set_flags(int id, int flags);
    sights[id].flags = flags;
  endfunction

  function automatic logic [63:0] fresh_digest();
    logic [63:0] d;
    do
      d = rand64();
    while (digest_used.exists(d));
    digest_used[d] = 1'b1;
    return d;
  endfunction

  // digest in chosen buckets, h1 through bits 19:10 and h2 by search
  function automatic logic [63:0] digest_in(int h1_target, int h2_target, int bit0, int bit1);
    logic [63:0] d;
    for (int tries = 0; tries < 400000; tries++) begin
      d = rand64();
      if (bit0 >= 0)
        d[0] = bit0[0];
      if (bit1 >= 0)
        d[1] = bit1[0];
      if (h1_target >= 0) begin
        d[19:10] = 10'd0;
        d[19:10] = fold10(d) ^ h1_target[9:0];
      end
      if (h2_target >= 0 && hash2(d) != h2_target[9:0])
        continue;
      if (digest_used.exists(d))
        continue;
      digest_used[d] = 1'b1;
      return d;
    end
    fail("no digest found for the chosen buckets");
    return fresh_digest();
  endfunction

  function automatic void store_result(logic [127:0] w, real valid_since);
    logic [63:0] digest;
    int id;
    id = n_result;
    if (id >= MAX_RESULT) begin
      fail("result store full");
      return;
    end
    n_result++;
    res_word[id] = w;
    res_time[id] = $realtime;
    res_valid_time[id] = valid_since;
    res_cycle[id] = core_cycle();
    res_next[id] = -1;
    if (w[127:126] == 2'd0)
      fail($sformatf("result of kind 0: %032h", w));
    digest = w[63:0];
    if (res_head.exists(digest)) begin
      res_next[res_tail[digest]] = id;
      res_tail[digest] = id;
    end else begin
      res_head[digest] = id;
      res_tail[digest] = id;
    end
  endfunction

  // per digest: find an order of its sightings, losses and core resets that gives exactly its results
  int ev_sid [MAX_EVENT];
  int ev_pre [MAX_EVENT];
  int ev_fate [MAX_EVENT];
  int ev_n;
  int ev_all;
  int rs_id [MAX_DIGEST_RESULT];
  int rs_n;
  int rs_all;
  int final_held;
  int dfs_steps;

  function automatic bit match_fits(int r, int h, int e);
    logic [127:0] w;
    int sh;
    int se;
    logic [63:0] delay;
    w = res_word[rs_id[r]];
    sh = ev_sid[h];
    se = ev_sid[e];
    delay = sights[se].ts - sights[sh].ts;
    if (w[127:126] != 2'd1)
      return 0;
    if (w[107:64] != delay[43:0] || w[113:108] != 6'(sights[sh].tap) || w[119:114] != 6'(sights[sh].seg)
        || w[125:120] != 6'(sights[se].tap))
      return 0;
    return res_time[rs_id[r]] > sights[ev_sid[e]].dealt;
  endfunction

  function automatic bit loss_fits(int r, int h);
    logic [127:0] w;
    logic [63:0] held_ts;
    int sh;
    real age;
    w = res_word[rs_id[r]];
    sh = ev_sid[h];
    held_ts = sights[sh].ts;
    if (w[107:64] != held_ts[43:0] || w[113:108] != 6'(sights[sh].tap) || w[119:114] != 6'(sights[sh].seg)
        || w[125:120] != 6'd0)
      return 0;
    if (res_time[rs_id[r]] <= sights[ev_sid[h]].dealt)
      return 0;
    if (w[127:126] == 2'd3)
      return allow_chain_loss;
    if (w[127:126] != 2'd2 || !allow_aging)
      return 0;
    age = res_time[rs_id[r]] - sights[ev_sid[h]].dealt;
    return age > aging_window * aging_epoch_ns && age < (aging_window + 2) * aging_epoch_ns + 1500.0;
  endfunction

  function automatic bit explain(int done, int used, int held);
    int bit_e;
    int s;
    dfs_steps++;
    if (dfs_steps > 200000)
      return 0;
    if (done == ev_all && used == rs_all) begin
      final_held = held;
      return 1;
    end
    for (int e = 0; e < ev_n; e++) begin
      bit_e = 1 << e;
      if ((done & bit_e) != 0 || (ev_pre[e] & ~done) != 0)
        continue;
      if (ev_sid[e] < 0) begin
        ev_fate[e] = FATE_NONE;
        if (explain(done | bit_e, used, -1))
          return 1;
        continue;
      end
      s = ev_sid[e];
      if ((sights[s].flags & F_MUST_VANISH) == 0) begin
        if (held < 0) begin
          ev_fate[e] = FATE_INSERT;
          if (explain(done | bit_e, used, e))
            return 1;
          if ((sights[s].flags & F_MAY_REFUSE) != 0) begin
            ev_fate[e] = FATE_REFUSED;
            if (explain(done | bit_e, used, -1))
              return 1;
          end
        end else if (sights[ev_sid[held]].tap == sights[s].tap) begin
          ev_fate[e] = FATE_REPEAT;
          if (explain(done | bit_e, used, held))
            return 1;
        end else begin
          for (int r = 0; r < rs_n; r++) begin
            if ((used & (1 << r)) != 0 || !match_fits(r, held, e))
              continue;
            ev_fate[e] = FATE_MATCH;
            if (explain(done | bit_e, used | (1 << r), -1))
              return 1;
          end
        end
      end
      if ((sights[s].flags & (F_MAY_VANISH | F_MUST_VANISH)) != 0) begin
        ev_fate[e] = FATE_VANISH;
        if (explain(done | bit_e, used, held))
          return 1;
      end
    end
    if (held >= 0) begin
      for (int r = 0; r < rs_n; r++) begin
        if ((used & (1 << r)) != 0 || !loss_fits(r, held))
          continue;
        if (explain(done, used | (1 << r), -1))
          return 1;
      end
    end
    return 0;
  endfunction

  function automatic bit precedes(int a, int b);
    real ta;
    real tb_time;
    if (ev_sid[a] < 0 && ev_sid[b] < 0)
      return clear_time[-ev_sid[a] - 1] < clear_time[-ev_sid[b] - 1];
    ta = ev_sid[a] < 0 ? clear_time[-ev_sid[a] - 1] : sights[ev_sid[a]].dealt;
    tb_time = ev_sid[b] < 0 ? clear_time[-ev_sid[b] - 1] : sights[ev_sid[b]].dealt;
    if (ev_sid[a] < 0 || ev_sid[b] < 0)
      return ta < tb_time;
    if (sights[ev_sid[a]].port == sights[ev_sid[b]].port)
      return sights[ev_sid[a]].seq < sights[ev_sid[b]].seq;
    return ta + conc_ns < tb_time;
  endfunction

  function automatic void dump_digest(logic [63:0] digest);
    int id;
    $display("  digest %016h: h1 %03h h2 %03h", digest, hash1(digest), hash2(digest));
    for (id = dig_head[digest]; id >= 0; id = sights[id].next)
      $display("    sighting %0d: port %0d seq %0d tap %0d seg %0d ts %011h flags %0h dealt %0.1f",
               id, sights[id].port, sights[id].seq, sights[id].tap, sights[id].seg, sights[id].ts[43:0],
               sights[id].flags, sights[id].dealt);
    if (res_head.exists(digest))
      for (id = res_head[digest]; id >= 0; id = res_next[id])
        $display("    result %0d at %0.1f: kind %0d value %011h held tap %0d seg %0d new tap %0d",
                 id, res_time[id], res_word[id][127:126], res_word[id][107:64], res_word[id][113:108],
                 res_word[id][119:114], res_word[id][125:120]);
    foreach (clear_time[c])
      $display("    core reset at %0.1f", clear_time[c]);
  endfunction

  // sightings of each digest in the order they were sent
  function automatic void link_digests();
    logic [63:0] digest;
    dig_head.delete();
    dig_tail.delete();
    for (int id = 0; id < n_sight; id++) begin
      digest = sights[id].digest;
      sights[id].next = -1;
      if (dig_head.exists(digest)) begin
        sights[dig_tail[digest]].next = id;
        dig_tail[digest] = id;
      end else begin
        dig_head[digest] = id;
        dig_tail[digest] = id;
      end
    end
  endfunction

  function automatic void explain_all();
    int id;
    int dumps;
    real first;
    int port;
    for (int p = 0; p < 4; p++) begin
      tot_processed[p] = 0;
      tot_vanished[p] = 0;
      tot_bytes[p] = 0;
    end
    tot_insert = 0;
    tot_match = 0;
    tot_repeat = 0;
    tot_refused = 0;
    tot_aged = 0;
    tot_chain = 0;
    tot_held = 0;
    dumps = 0;
    link_digests();
    for (int i = 0; i < n_sight; i++)
      if (sights[i].dealt < 0.0)
        fail($sformatf("sighting %0d never left the link", i));
    foreach (res_head[d])
      if (!dig_head.exists(d)) begin
        fail($sformatf("result for a digest never sent: %016h", d));
      end
    foreach (dig_head[d]) begin
      ev_n = 0;
      first = -1.0;
      for (id = dig_head[d]; id >= 0 && ev_n < MAX_EVENT; id = sights[id].next) begin
        ev_sid[ev_n] = id;
        ev_n++;
        if (first < 0.0 || sights[id].dealt < first)
          first = sights[id].dealt;
      end
      foreach (clear_time[c])
        if (clear_time[c] > first && ev_n < MAX_EVENT) begin
          ev_sid[ev_n] = -c - 1;
          ev_n++;
        end
      if (ev_n >= MAX_EVENT)
        fail($sformatf("digest %016h has too many events", d));
      rs_n = 0;
      if (res_head.exists(d))
        for (id = res_head[d]; id >= 0 && rs_n < MAX_DIGEST_RESULT; id = res_next[id]) begin
          rs_id[rs_n] = id;
          rs_n++;
        end
      ev_all = (1 << ev_n) - 1;
      rs_all = (1 << rs_n) - 1;
      for (int a = 0; a < ev_n; a++) begin
        ev_pre[a] = 0;
        for (int b = 0; b < ev_n; b++)
          if (b != a && precedes(b, a))
            ev_pre[a] |= 1 << b;
      end
      dfs_steps = 0;
      final_held = -1;
      if (!explain(0, 0, -1)) begin
        fail($sformatf("no order of sightings explains the results of digest %016h", d));
        if (dumps < 6)
          dump_digest(d);
        dumps++;
        continue;
      end
      if (final_held >= 0)
        tot_held++;
      for (int e = 0; e < ev_n; e++) begin
        if (ev_sid[e] < 0)
          continue;
        id = ev_sid[e];
        sights[id].fate = ev_fate[e];
        port = sights[id].port;
        if (sights[id].pushed < count_from)
          continue;
        if (ev_fate[e] == FATE_VANISH) begin
          if ((sights[id].flags & F_PRIME) == 0)
            tot_vanished[port]++;
          continue;
        end
        tot_processed[port]++;
        tot_bytes[port] += 32'(sights[id].len);
        case (ev_fate[e])
          FATE_INSERT: tot_insert++;
          FATE_MATCH: tot_match++;
          FATE_REPEAT: tot_repeat++;
          default: tot_refused++;
        endcase
      end
    end
    for (int r = 0; r < n_result; r++) begin
      if (res_time[r] < count_from)
        continue;
      if (res_word[r][127:126] == 2'd2)
        tot_aged++;
      if (res_word[r][127:126] == 2'd3)
        tot_chain++;
    end
  endfunction

  function automatic void score_setup();
    n_sight = 0;
    n_result = 0;
    for (int p = 0; p < 4; p++) begin
      port_seq[p] = 0;
      ts_offset[p] = 64'd0;
    end
    allow_aging = 1'b0;
    allow_chain_loss = 1'b0;
    aging_epoch_ns = 1.0e9;
    aging_window = 16;
    conc_ns = 600.0;
    count_from = 0.0;
  endfunction
