--- a/rtl/dmt_record_places.v
+++ b/rtl/dmt_record_places.v
@@ -5,6 +5,9 @@
     input [3:0] rec_valid,
     input [767:0] rec_data,
     output [3:0] rec_ready,
+    input enable_write,
+    input [3:0] enable_data,
+    output [3:0] port_enable,
     input lookup_ready,
     output lookup_valid,
     output [63:0] lookup_digest,
@@ -34,10 +37,28 @@
     wire [4*FIELDS-1:0] head_fields;
     wire [3:0] take;
 
+    // port enables, set by the core reset alone
+    reg [3:0] port_enable_q;
+
+    always @(posedge clk) begin
+        if (!rst_n) begin
+            port_enable_q <= 4'b1111;
+        end else if (enable_write) begin
+            port_enable_q <= enable_data;
+        end
+    end
+
+    assign port_enable = port_enable_q;
+
+    // A disabled port's head record is hidden from the grant and from
+    // lookup_valid only. Its place keeps the record, so the place's own
+    // next-state logic and clock gate read the ungated head_valid.
+    wire [3:0] head_enabled = head_valid & port_enable_q;
+
     // round-robin grant
     reg [3:0] after_last_q;
-    wire [3:0] pending_after = head_valid & after_last_q;
-    wire [3:0] candidates = (|pending_after) ? pending_after : head_valid;
+    wire [3:0] pending_after = head_enabled & after_last_q;
+    wire [3:0] candidates = (|pending_after) ? pending_after : head_enabled;
     wire [3:0] grant;
 
     assign grant[0] = candidates[0];
@@ -45,7 +66,7 @@
     assign grant[2] = candidates[2] & ~candidates[1] & ~candidates[0];
     assign grant[3] = candidates[3] & ~candidates[2] & ~candidates[1] & ~candidates[0];
 
-    assign lookup_valid = (|head_valid) & lookup_ready;
+    assign lookup_valid = (|head_enabled) & lookup_ready;
     assign take = grant & {4{lookup_ready}};
 
     // after_last_q marks the ports numbered above the last one served
--- a/rtl/dmt_top.v
+++ b/rtl/dmt_top.v
@@ -258,6 +258,8 @@
     wire [5:0] lookup_segment;
     wire [7:0] lookup_stamp;
     wire [7:0] cycle_count;
+    wire port_enable_write;
+    wire [3:0] port_enable;
 
     dmt_record_places u_record_places (
         .clk(core_clk),
@@ -266,6 +268,9 @@
         .rec_valid(rec_valid),
         .rec_data(rec_data),
         .rec_ready(rec_ready),
+        .enable_write(port_enable_write),
+        .enable_data(bus_wdata[3:0]),
+        .port_enable(port_enable),
         .lookup_ready(lookup_ready),
         .lookup_valid(lookup_valid),
         .lookup_digest(lookup_digest),
@@ -379,7 +384,9 @@
         .latency(latency),
         .epoch_cycles(epoch_cycles),
         .window(window),
-        .chain_limit(chain_limit)
+        .chain_limit(chain_limit),
+        .port_enable_write(port_enable_write),
+        .port_enable(port_enable)
     );
 
 endmodule
--- a/rtl/dmt_top_regs.v
+++ b/rtl/dmt_top_regs.v
@@ -5,7 +5,7 @@
     input bus_write,
     input [11:2] bus_addr,
     input [31:0] bus_wdata,
-    output reg [31:0] bus_rdata,
+    output [31:0] bus_rdata,
     input clearing,
     input [2:0] stash_count,
     input [12:0] fill_count,
@@ -22,7 +22,9 @@
     input [7:0] latency,
     output [31:0] epoch_cycles,
     output [6:0] window,
-    output [4:0] chain_limit
+    output [4:0] chain_limit,
+    output port_enable_write,
+    input [3:0] port_enable
 );
 
     localparam [9:0] WORD_TOP_ID = 10'h000;
@@ -33,6 +35,7 @@
     localparam [9:0] WORD_EPOCH = 10'h005;
     localparam [9:0] WORD_LATENCY_LAST = 10'h006;
     localparam [9:0] WORD_LATENCY_MAX = 10'h007;
+    localparam [9:0] WORD_PORT_ENABLE = 10'h010;
 
     wire write = bus_valid & bus_write;
     wire counter_word = (bus_addr[11:5] == 7'd1);
@@ -64,6 +67,9 @@
     assign window = window_q;
     assign chain_limit = chain_limit_q;
 
+    // the port enables stand beside the record places
+    assign port_enable_write = write & (bus_addr == WORD_PORT_ENABLE);
+
     // events, registered on arrival because the counters sit far from the table
     reg lookup_event_q;
     reg match_event_q;
@@ -199,22 +205,29 @@
     );
 
     // read data
+    reg [31:0] word_rdata;
+
     always @(*) begin
         if (counter_word) begin
-            bus_rdata = counts[32*bus_addr[4:2] +: 32];
+            word_rdata = counts[32*bus_addr[4:2] +: 32];
         end else begin
             case (bus_addr)
-                WORD_TOP_ID: bus_rdata = 32'h444D_5401;
-                WORD_TOP_STATUS: bus_rdata = {3'd0, fill_count, 9'd0, stash_count, 3'd0, clearing};
-                WORD_EPOCH_CYCLES: bus_rdata = epoch_cycles_q;
-                WORD_WINDOW: bus_rdata = {25'd0, window_q};
-                WORD_CHAIN_LIMIT: bus_rdata = {27'd0, chain_limit_q};
-                WORD_EPOCH: bus_rdata = {25'd0, epoch};
-                WORD_LATENCY_LAST: bus_rdata = {24'd0, latency_last_q};
-                WORD_LATENCY_MAX: bus_rdata = {24'd0, latency_max_q};
-                default: bus_rdata = 32'd0;
+                WORD_TOP_ID: word_rdata = 32'h444D_5401;
+                WORD_TOP_STATUS: word_rdata = {3'd0, fill_count, 9'd0, stash_count, 3'd0, clearing};
+                WORD_EPOCH_CYCLES: word_rdata = epoch_cycles_q;
+                WORD_WINDOW: word_rdata = {25'd0, window_q};
+                WORD_CHAIN_LIMIT: word_rdata = {27'd0, chain_limit_q};
+                WORD_EPOCH: word_rdata = {25'd0, epoch};
+                WORD_LATENCY_LAST: word_rdata = {24'd0, latency_last_q};
+                WORD_LATENCY_MAX: word_rdata = {24'd0, latency_max_q};
+                default: word_rdata = 32'd0;
             endcase
         end
     end
 
+    // the port enables are ORed in after the multiplexer, which gives zero there
+    wire port_enable_word = (bus_addr == WORD_PORT_ENABLE);
+
+    assign bus_rdata = word_rdata | {28'd0, port_enable & {4{port_enable_word}}};
+
 endmodule
--- a/tb/dmt_tb.sv
+++ b/tb/dmt_tb.sv
@@ -308,4 +308,12 @@
     end
   end
 
+  initial begin
+    wait (bench_started);
+    if (test_name == "port_enable") begin
+      run_port_enable();
+      run_done = 1'b1;
+    end
+  end
+
 endmodule
--- a/tb/dmt_tb_host.svh
+++ b/tb/dmt_tb_host.svh
@@ -15,6 +15,7 @@
   localparam logic [11:0] R_AGED = 12'h034;
   localparam logic [11:0] R_CHAIN_LOSSES = 12'h038;
   localparam logic [11:0] R_RELOCATIONS = 12'h03C;
+  localparam logic [11:0] R_PORT_ENABLE = 12'h040;
 
   // port registers
   localparam logic [11:0] R_PORT_ID = 12'h000;
--- a/tb/dmt_tb_runs.svh
+++ b/tb/dmt_tb_runs.svh
@@ -39,7 +39,7 @@
 
   function automatic bit known_run(string name);
     return name inside {"workload", "burst", "latency", "hazards", "aging", "backpressure", "resets", "lanes",
-                        "registers", "repeat", "lane_margins", "skew_limit", "skew_beyond"};
+                        "registers", "repeat", "lane_margins", "skew_limit", "skew_beyond", "port_enable"};
   endfunction
 
   // checks after the accounting
@@ -1428,7 +1428,7 @@
     end
 
     // unmapped addresses read zero and write nothing; read-only registers keep their content
-    unmapped = '{16'h0040, 16'h0FFC, 16'h1014, 16'h201C, 16'h4FFC, 16'h5008, 16'hF00C};
+    unmapped = '{16'h0044, 16'h0FFC, 16'h1014, 16'h201C, 16'h4FFC, 16'h5008, 16'hF00C};
     foreach (unmapped[k]) begin
       reg_write_to(unmapped[k], 32'(rand64()));
       expect_reg(unmapped[k], 32'hFFFFFFFF, 32'd0, $sformatf("unmapped %04h", unmapped[k]));
@@ -1849,3 +1849,545 @@
         fail($sformatf("port %0d counted %0d lane errors on realigning, one expected", p, errors0[p] - errors1[p]));
     end
   endtask
+
+  // port enable
+  real enable_edge_ns;
+  int enable_stock [$];
+  int enable_held [$];
+  int aging_targets [$];
+  int aging_index [$];
+
+  // edge A of a write is the first core edge after the register side's request flop rises, which it does at the
+  // first reg_clk edge after reg_req
+  task automatic watch_enable_edge();
+    real flop_ns;
+    @(posedge reg_req);
+    @(posedge reg_clk);
+    flop_ns = $realtime;
+    @(posedge clk_core);
+    enable_edge_ns = $realtime;
+    if (enable_edge_ns - flop_ns < 0.02 || enable_edge_ns - flop_ns > core_period - 0.02)
+      fail($sformatf("reg_clk and clk_core rise %0.3f ns apart, too close to place edge A", enable_edge_ns - flop_ns));
+  endtask
+
+  task automatic write_port_enable(input logic [3:0] bits);
+    fork
+      watch_enable_edge();
+      reg_write_to(top_addr(R_PORT_ENABLE), {28'd0, bits});
+    join
+  endtask
+
+  // the result stream, held low, is released so that its first transfer is at edge A + transfer_edge
+  task automatic write_port_enable_release(input logic [3:0] bits, input int transfer_edge);
+    fork
+      begin
+        watch_enable_edge();
+        #(enable_edge_ns + (transfer_edge - 0.75) * core_period - $realtime);
+        set_ready(0);
+      end
+      reg_write_to(top_addr(R_PORT_ENABLE), {28'd0, bits});
+    join
+  endtask
+
+  function automatic int delay_record(int id);
+    if (!res_head.exists(sights[id].digest))
+      return -1;
+    for (int r = res_head[sights[id].digest]; r >= 0; r = res_next[r])
+      if (res_word[r][127:126] == 2'd1 && res_time[r] > sights[id].dealt)
+        return r;
+    return -1;
+  endfunction
+
+  // a record granted at edge A + grant_edge is in the output register five edges later
+  function automatic void expect_grant(int id, real edge_ns, int grant_edge, string what);
+    int r;
+    real seen;
+    r = delay_record(id);
+    seen = edge_ns + (grant_edge + 5.5) * core_period;
+    if (r < 0)
+      fail($sformatf("%s: record %0d of port %0d gave no delay record", what, id, sights[id].port));
+    else if (res_valid_time[r] < seen - 0.1 || res_valid_time[r] > seen + 0.1)
+      fail($sformatf("%s: record %0d of port %0d was granted at edge A + %0.1f, expected A + %0d", what, id,
+                     sights[id].port, (res_valid_time[r] - edge_ns) / core_period - 5.5, grant_edge));
+  endfunction
+
+  task automatic stock_firsts(input int count);
+    for (int k = 0; k < count; k++)
+      enable_stock.push_back(send_first(k % 4, 0));
+    quiesce(300.0);
+  endtask
+
+  function automatic int stock_second(int p, int flags);
+    int first;
+    if (enable_stock.size() == 0) begin
+      fail("no first sighting left in stock");
+      return send_first(p, flags);
+    end
+    first = enable_stock.pop_front();
+    return send_again(p, first, other_tap(sights[first].tap), flags);
+  endfunction
+
+  // nine delay records fill the result fifo and the output register, so that nothing issues
+  task automatic hold_nine(input int port_mask, output int blockers [$]);
+    int p;
+    blockers.delete();
+    set_ready(2);
+    p = 0;
+    for (int k = 0; k < 9; k++) begin
+      while (!port_mask[p])
+        p = (p + 1) % 4;
+      blockers.push_back(stock_second(p, 0));
+      p = (p + 1) % 4;
+    end
+    wait_links_empty(2000.0);
+    #(200.0);
+  endtask
+
+  function automatic int result_port(int r, int ids [$]);
+    foreach (ids[k])
+      if (sights[ids[k]].digest == res_word[r][63:0])
+        return sights[ids[k]].port;
+    return -1;
+  endfunction
+
+  task automatic epoch_tick_bounds(output real t_lo, output real t_hi);
+    logic [31:0] epoch0;
+    logic [31:0] epoch1;
+    reg_read(top_addr(R_EPOCH), epoch0);
+    do begin
+      t_lo = last_reg_req_rise;
+      reg_read(top_addr(R_EPOCH), epoch1);
+    end while (epoch1 == epoch0);
+    t_hi = $realtime;
+  endtask
+
+  task automatic read_top_counters(output logic [31:0] value [16]);
+    for (int k = 8; k < 16; k++)
+      reg_read(top_addr(12'(4 * k)), value[k]);
+  endtask
+
+  function automatic void add_target(int p, logic [63:0] digest, int index);
+    aging_targets.push_back(send_record(p, digest, rand_below(60), rand_below(64), 100, tap_time(0), 0));
+    aging_index.push_back(index);
+  endfunction
+
+  // reset value, read-back, and no write into or from the neighbouring addresses
+  task automatic enable_register_values();
+    logic [31:0] values [$];
+    expect_reg(top_addr(R_PORT_ENABLE), 32'hFFFFFFFF, 32'h0000000F, "PORT_ENABLE after reset");
+    values = '{32'hFFFFFFF0, 32'h00000005, 32'hFFFFFFFA, 32'h00000000};
+    for (int k = 0; k < 4; k++)
+      values.push_back(32'(rand64()));
+    foreach (values[k]) begin
+      reg_write_to(top_addr(R_PORT_ENABLE), values[k]);
+      expect_reg(top_addr(R_PORT_ENABLE), 32'hFFFFFFFF, {28'd0, values[k][3:0]},
+                 $sformatf("PORT_ENABLE after a write of %08h", values[k]));
+    end
+    reg_write_to(top_addr(R_PORT_ENABLE), 32'h0000000A);
+    reg_write_to(top_addr(R_CHAIN_LIMIT), 32'd16);
+    reg_write_to(top_addr(R_RELOCATIONS), 32'h00000005);
+    reg_write_to(16'h0044, 32'h00000005);
+    reg_write_to(16'h0041, 32'h00000005);
+    reg_write_to(port_addr(0, R_PORT_ENABLE), 32'h00000005);
+    expect_reg(top_addr(R_PORT_ENABLE), 32'hFFFFFFFF, 32'h0000000A, "PORT_ENABLE after writes to other addresses");
+    expect_reg(top_addr(R_CHAIN_LIMIT), 32'h0000001F, 32'd16, "CHAIN_LIMIT after writes to PORT_ENABLE");
+    expect_reg(top_addr(R_WINDOW), 32'h0000007F, 32'd16, "WINDOW after writes to PORT_ENABLE");
+    expect_reg(top_addr(R_EPOCH_CYCLES), 32'hFFFFFFFF, 32'd4096, "EPOCH_CYCLES after writes to PORT_ENABLE");
+    reg_write_to(top_addr(R_PORT_ENABLE), 32'h0000000F);
+  endtask
+
+  // every port disabled with records waiting and a relocation chain to run: the chain runs and nothing is looked
+  // up. port 1 is still disabled from the held batch
+  task automatic enable_relocation();
+    logic [63:0] member [4];
+    logic [63:0] evictor;
+    logic [63:0] lost;
+    logic [31:0] count0 [16];
+    logic [31:0] count1 [16];
+    int blockers [$];
+    int steps;
+    int x;
+    int y;
+    int r;
+    bit taken;
+    bit seen;
+    real t_release;
+    do begin
+      x = free_bucket();
+      y = partner_bucket(x);
+      taken = 1'b0;
+      foreach (digest_used[d])
+        if (hash2(d) == 10'(y) && hash1(d) != 10'(x))
+          taken = 1'b1;
+    end while (taken);
+    reg_write_to(top_addr(R_CHAIN_LIMIT), 32'd6);
+    fill_cycle(0, x, y, member);
+    quiesce(150.0);
+
+    // the evictor and a delay record wait at port 0. one result leaves, the evictor takes its credit, and the
+    // delay record takes the credit that the insert returns, ahead of the relocation step
+    hold_nine(4'b1100, blockers);
+    evictor = digest_in(x, y, -1, -1);
+    void'(send_record(0, evictor, rand_below(60), rand_below(64), 100, tap_time(0), 0));
+    blockers.push_back(stock_second(0, 0));
+    steps = chain_loser(member, evictor, 6, lost);
+    wait_links_empty(2000.0);
+    #(200.0);
+    @(posedge clk_core);
+    #(0.25 * core_period);
+    set_ready(0);
+    #(core_period);
+    set_ready(2);
+    #(200.0);
+
+    // records wait at every port
+    for (int k = 0; k < 6; k++)
+      void'(send_first(k % 3 == 0 ? 0 : k % 3 + 1, 0));
+    wait_links_empty(2000.0);
+    #(200.0);
+    write_port_enable(4'h0);
+    read_top_counters(count0);
+    t_release = $realtime;
+    set_ready(0);
+    #(300.0);
+    read_top_counters(count1);
+    for (int k = 8; k < 13; k++)
+      if (count1[k] != count0[k])
+        fail($sformatf("top counter at %03h changed by %0d with every port disabled", 4 * k, count1[k] - count0[k]));
+    if (count1[15] - count0[15] != 32'(steps))
+      fail($sformatf("%0d relocation steps with every port disabled, expected %0d", count1[15] - count0[15], steps));
+    if (count1[14] - count0[14] != 32'd1)
+      fail($sformatf("CHAIN_LOSSES changed by %0d with every port disabled, expected 1", count1[14] - count0[14]));
+    seen = 1'b0;
+    for (r = n_result - 1; r >= 0 && res_time[r] > t_release; r--)
+      if (res_word[r][63:0] == lost && res_word[r][127:126] == 2'd3)
+        seen = 1'b1;
+    if (!seen)
+      fail($sformatf("no relocation loss for %016h with every port disabled", lost));
+    write_port_enable(4'hF);
+    reg_write_to(top_addr(R_CHAIN_LIMIT), 32'd16);
+    quiesce(150.0);
+  endtask
+
+  // port 1 disabled at line rate through the sweep of a short epoch, with port 0 at line rate and ports 2 and 3
+  // lightly loaded. every port is then disabled through the next sweep, which must age out on time the targets
+  // put in two epochs before, and port 1 releases what it holds. no earlier hold of the result stream may delay
+  // these sweeps
+  task automatic enable_line_rate(output int sent, output logic [31:0] drops0 [4]);
+    logic [31:0] records0;
+    logic [31:0] records1;
+    logic [31:0] lookups0;
+    logic [31:0] lookups1;
+    logic [31:0] inserts0;
+    logic [31:0] inserts1;
+    logic [63:0] d;
+    int fresh [$];
+    int last_index;
+    int last_held;
+    int r;
+    int row;
+    real t_tick;
+    real t_lo;
+    real t_hi;
+    real edge_a;
+
+    // lone entries in rows 512 to 1023 of t1, and one early in t2 behind two that fill its bucket of t1
+    for (int k = 0; k < 4; k++) begin
+      do
+        row = 512 + rand_below(512);
+      while (!free_row(row));
+      add_target(k == 1 ? 3 : k, digest_in(row, -1, -1, -1), row);
+    end
+    do
+      d = rand64();
+    while (hash2(d) >= 10'd100 || digest_used.exists(d) || !free_row(int'(hash1(d))));
+    digest_used[d] = 1'b1;
+    add_target(2, digest_in(int'(hash1(d)), -1, -1, -1), int'(hash1(d)));
+    add_target(2, digest_in(int'(hash1(d)), -1, -1, -1), int'(hash1(d)));
+    add_target(2, d, 1024 + int'(hash2(d)));
+    last_index = 1024 + int'(hash2(d));
+    read_port_counters(R_DROPS, drops0);
+    port_counter(1, R_RECORDS, records0);
+    reg_write_to(top_addr(R_WINDOW), 32'd1);
+    write_port_enable(4'hD);
+
+    // line rate from a tick
+    sent = 0;
+    wait_epoch_tick();
+    t_tick = $realtime;
+    traffic_stop = 1'b0;
+    fork
+      run_traffic(4'b0001, 1.0, 1.0e6);
+      run_traffic(4'b1100, 0.15, 1.0e6);
+      while (!traffic_stop) begin
+        if (port_backlog(1) < 9) begin
+          if (enable_held.size() < 18)
+            enable_held.push_back(send_first(1, 0));
+          else
+            void'(send_record(1, fresh_digest(), rand_below(60), rand_below(64), 64 + rand_below(1455), tap_time(0),
+                              F_MUST_VANISH));
+          sent++;
+        end else begin
+          #(2.0);
+        end
+      end
+      begin
+        #(t_tick + 2800.0 * core_period - $realtime);
+        traffic_stop = 1'b1;
+      end
+    join
+    wait_links_empty(2000.0);
+    #(100.0);
+
+    // every port disabled through the next sweep
+    write_port_enable(4'h0);
+    reg_read(top_addr(R_LOOKUPS), lookups0);
+    reg_read(top_addr(R_INSERTS), inserts0);
+    epoch_tick_bounds(t_lo, t_hi);
+    #(t_hi + (1.3 * last_index + 200.0) * core_period - $realtime);
+    reg_write_to(top_addr(R_WINDOW), 32'd16);
+
+    // a sweep step holds two of the eight result credits until edge 5, so an idle sweep reaches bucket i about
+    // 1.25 i cycles after the tick
+    foreach (aging_targets[k]) begin
+      r = res_head.exists(sights[aging_targets[k]].digest) ? res_head[sights[aging_targets[k]].digest] : -1;
+      if (r < 0 || res_word[r][127:126] != 2'd2)
+        fail($sformatf("entry in bucket %0d of the sweep was not aged out with every port disabled", aging_index[k]));
+      else if (res_valid_time[r] < t_lo + aging_index[k] * core_period
+               || res_valid_time[r] > t_hi + (1.3 * aging_index[k] + 150.0) * core_period)
+        fail($sformatf("entry in bucket %0d of the sweep aged out %0.0f to %0.0f cycles after the tick, expected %0d to %0.0f",
+                       aging_index[k], (res_valid_time[r] - t_hi) / core_period, (res_valid_time[r] - t_lo) / core_period,
+                       aging_index[k], 1.3 * aging_index[k] + 150.0));
+    end
+    reg_read(top_addr(R_LOOKUPS), lookups1);
+    reg_read(top_addr(R_INSERTS), inserts1);
+    port_counter(1, R_RECORDS, records1);
+    if (lookups1 != lookups0 || inserts1 != inserts0)
+      fail($sformatf("LOOKUPS changed by %0d and INSERTS by %0d over a sweep with every port disabled",
+                     lookups1 - lookups0, inserts1 - inserts0));
+    if (records1 - records0 != 32'd2)
+      fail($sformatf("disabled port 1 sent %0d records to the top, expected its two places", records1 - records0));
+    foreach (enable_held[k])
+      if (res_head.exists(sights[enable_held[k]].digest))
+        fail($sformatf("held record %0d of disabled port 1 was granted", k));
+
+    // sightings from other taps for the held records once the sweep has ended, then port 1 enabled: older place,
+    // younger place, then the fifo, each place refilled three cycles after it empties, then new records
+    #(t_hi + 2700.0 * core_period - $realtime);
+    write_port_enable(4'hD);
+    foreach (enable_held[k])
+      void'(send_again(k % 3 == 0 ? 0 : k % 3 + 1, enable_held[k], other_tap(sights[enable_held[k]].tap), 0));
+    for (int k = 0; k < 4; k++)
+      fresh.push_back(send_first(k % 3 == 0 ? 0 : k % 3 + 1, 0));
+    wait_links_empty(2000.0);
+    #(100.0);
+    write_port_enable(4'hF);
+    edge_a = enable_edge_ns;
+    for (int k = 0; k < 4; k++)
+      fresh[k] = send_again(1, fresh[k], other_tap(sights[fresh[k]].tap), 0);
+    quiesce(150.0);
+
+    // a held record meets the table at its grant, after the sighting that it now matches
+    foreach (enable_held[k]) begin
+      sights[enable_held[k]].dealt = edge_a + (5 + 4 * (k / 2) + k % 2) * core_period;
+      r = res_head.exists(sights[enable_held[k]].digest) ? res_head[sights[enable_held[k]].digest] : -1;
+      if (r < 0 || res_word[r][127:126] != 2'd1)
+        fail($sformatf("held record %0d of port 1 gave no delay record", k));
+      else if (res_valid_time[r] < sights[enable_held[k]].dealt + 5.4 * core_period
+               || res_valid_time[r] > sights[enable_held[k]].dealt + 5.6 * core_period)
+        fail($sformatf("held record %0d of port 1 was granted at edge A + %0.1f, expected A + %0d", k,
+                       (res_valid_time[r] - edge_a) / core_period - 5.5, 5 + 4 * (k / 2) + k % 2));
+    end
+    last_held = res_head.exists(sights[enable_held[17]].digest) ? res_head[sights[enable_held[17]].digest] : -1;
+    foreach (fresh[k])
+      if (delay_record(fresh[k]) < last_held)
+        fail($sformatf("new record %0d of port 1 was not delivered after the held ones", k));
+    drain_pool(4'hF, 0.3);
+    quiesce(150.0);
+  endtask
+
+  // a held batch with port 1 disabled: ports 0, 2 and 3 in turn from the one after the last port served, one
+  // record a cycle
+  task automatic enable_round_robin();
+    int blockers [$];
+    int turns [4][$];
+    int first;
+    int last_port;
+    int p;
+    int id;
+    int r;
+    real t_release;
+    stock_firsts(9 + 12 + 10);
+    write_port_enable(4'hD);
+    hold_nine(4'b1101, blockers);
+    for (int k = 0; k < 4; k++)
+      for (int q = 0; q < 4; q++)
+        if (q == 1)
+          void'(send_first(1, 0));
+        else
+          turns[q].push_back(stock_second(q, 0));
+    wait_links_empty(2000.0);
+    #(200.0);
+    t_release = $realtime;
+    set_ready(0);
+    quiesce(150.0);
+    first = n_result;
+    while (first > 0 && res_time[first - 1] > t_release)
+      first--;
+    if (n_result - first != 21) begin
+      fail($sformatf("held batch with port 1 disabled: %0d results after the release, expected 21", n_result - first));
+    end else begin
+      last_port = result_port(first + 8, blockers);
+      p = last_port;
+      for (int k = 0; k < 12; k++) begin
+        do
+          p = (p + 1) % 4;
+        while (p == 1);
+        id = turns[p].pop_front();
+        r = first + 9 + k;
+        if (res_word[r][63:0] != sights[id].digest)
+          fail($sformatf("grant %0d after port %0d with port 1 disabled did not go to port %0d", k + 1, last_port, p));
+        else if (res_cycle[r] != res_cycle[first + 9] + k)
+          fail($sformatf("grant %0d with port 1 disabled left %0d cycles after the first, expected %0d", k + 1,
+                         res_cycle[r] - res_cycle[first + 9], k));
+      end
+    end
+  endtask
+
+  // register and lane resets keep the bits, and a core reset with records in flight sets them
+  task automatic enable_resets(output real core_reset_at);
+    logic [63:0] recent [$];
+    bit chosen [logic [63:0]];
+    write_port_enable(4'h5);
+    fork
+      run_traffic(4'b0101, 0.2, 1.0e6);
+      begin
+        #(200.0);
+        pulse_reg_reset(40.0);
+        expect_reg(top_addr(R_PORT_ENABLE), 32'hFFFFFFFF, 32'h00000005, "PORT_ENABLE after a register reset");
+        lanes_lost(4'b0001);
+        pulse_rx_reset(16'h0004, 20.0);
+        pulse_rx_reset(16'h00F0, 20.0);
+        expect_reg(top_addr(R_PORT_ENABLE), 32'hFFFFFFFF, 32'h00000005, "PORT_ENABLE after lane resets");
+        #(100.0);
+        lanes_lost(4'hF);
+        traffic_stop = 1'b1;
+        core_reset_at = $realtime;
+        fork
+          pulse_core_reset(20.0);
+          begin
+            #(8.0);
+            expect_reg(top_addr(R_PORT_ENABLE), 32'hFFFFFFFF, 32'h0000000F, "PORT_ENABLE read through a core reset");
+          end
+        join
+      end
+    join
+    pool.delete();
+    program_ports(4'hF, 16);
+    for (int p = 0; p < 4; p++)
+      set_offset(p, rand64());
+    wait_aligned(4'hF, 8000.0);
+    for (int p = 0; p < 4; p++)
+      vanish_until[p] = 0.0;
+    prime_ports(4'hF);
+
+    // every digest sent shortly before the core reset once more, so that what the table holds shows
+    for (int i = 0; i < n_sight; i++)
+      if (sights[i].pushed > core_reset_at - 2000.0 && (sights[i].flags & F_PRIME) == 0
+          && !chosen.exists(sights[i].digest)) begin
+        chosen[sights[i].digest] = 1'b1;
+        recent.push_back(sights[i].digest);
+      end
+    foreach (recent[k]) begin
+      void'(send_record(k % 4, recent[k], 61, rand_below(64), 100, tap_time(0), 0));
+      if (k % 4 == 3)
+        #(RECORD_NS);
+    end
+    quiesce(150.0);
+  endtask
+
+  // the write's edge A to the cycle, with a record of that port waiting, enabling and disabling. the core reset
+  // has set EPOCH_CYCLES back, so no aging step holds result credits
+  task automatic enable_edges();
+    int ids [$];
+    int blockers [$];
+    int waiting;
+    real edge_a;
+    stock_firsts(3 + 2 * 10);
+
+    // port 3 enabled with records in both places and its fifo: the older place goes at A + 5
+    write_port_enable(4'h7);
+    for (int k = 0; k < 3; k++)
+      ids.push_back(stock_second(3, 0));
+    wait_links_empty(2000.0);
+    #(300.0);
+    foreach (ids[k])
+      if (delay_record(ids[k]) >= 0)
+        fail($sformatf("record %0d of disabled port 3 was granted", k));
+    write_port_enable(4'hF);
+    edge_a = enable_edge_ns;
+    quiesce(300.0);
+    expect_grant(ids[0], edge_a, 5, "port 3 enabled, older place");
+    expect_grant(ids[1], edge_a, 6, "port 3 enabled, younger place");
+    expect_grant(ids[2], edge_a, 9, "port 3 enabled, from its fifo");
+
+    // port 0 disabled, with the table able to issue from edge A + 4: its record still leaves
+    hold_nine(4'b1110, blockers);
+    waiting = stock_second(0, 0);
+    wait_links_empty(2000.0);
+    #(200.0);
+    write_port_enable_release(4'hE, 3);
+    quiesce(300.0);
+    if (delay_record(waiting) < 0)
+      fail("port 0 disabled by a write: its waiting record was not granted at edge A + 4");
+    write_port_enable(4'hF);
+
+    // port 2 disabled, with the table able to issue from edge A + 5: its record waits until enabled again
+    hold_nine(4'b1011, blockers);
+    waiting = stock_second(2, 0);
+    wait_links_empty(2000.0);
+    #(200.0);
+    write_port_enable_release(4'hB, 4);
+    quiesce(300.0);
+    if (delay_record(waiting) >= 0)
+      fail("port 2 disabled by a write: its waiting record was granted at edge A + 5 or later");
+    write_port_enable(4'hF);
+    edge_a = enable_edge_ns;
+    quiesce(300.0);
+    expect_grant(waiting, edge_a, 5, "port 2 enabled again");
+  endtask
+
+  task automatic run_port_enable();
+    logic [31:0] drops0 [4];
+    logic [31:0] drops1 [4];
+    int sent;
+    real core_reset_at;
+    watchdog_ns = 60000.0;
+    pool_target = 200;
+    pool_gap_ns = 800.0;
+    allow_aging = 1'b1;
+    allow_chain_loss = 1'b1;
+    aging_window = 1;
+    aging_epoch_ns = 4096.0 * core_period;
+    power_up(40.0, 40.0, 60.0);
+    reg_write_to(top_addr(R_EPOCH_CYCLES), 32'd4096);
+    enable_register_values();
+    bring_up(4'hF, 16, 1'b1);
+    enable_line_rate(sent, drops0);
+    read_port_counters(R_DROPS, drops1);
+    note($sformatf("port 1 disabled: %0d records framed, DROPS %0d %0d %0d %0d", sent, drops1[0] - drops0[0],
+                   drops1[1] - drops0[1], drops1[2] - drops0[2], drops1[3] - drops0[3]));
+    for (int p = 0; p < 4; p++)
+      if (p != 1 && drops1[p] != drops0[p])
+        fail($sformatf("port %0d dropped %0d records at line rate with port 1 disabled", p, drops1[p] - drops0[p]));
+    if (drops1[1] - drops0[1] != 32'(sent - 18))
+      fail($sformatf("disabled port 1 dropped %0d of %0d records, expected %0d", drops1[1] - drops0[1], sent, sent - 18));
+
+    // the core reset sets EPOCH_CYCLES back, so from here on no sweep holds result credits
+    enable_resets(core_reset_at);
+    enable_round_robin();
+    enable_relocation();
+    enable_edges();
+    zero_baseline(core_reset_at);
+    account_ports = 1'b1;
+  endtask
--- a/tb/runs.txt
+++ b/tb/runs.txt
@@ -11,3 +11,4 @@
 +test=lane_margins
 +test=skew_limit
 +test=skew_beyond
++test=port_enable
