diff --git a/rtl/dmt_align.v b/rtl/dmt_align.v
index 0433eb4..9104a23 100644
--- a/rtl/dmt_align.v
+++ b/rtl/dmt_align.v
@@ -33,6 +33,7 @@ module dmt_align (
     reg lose;
 
     wire [3:0] at_marker;
+    wire [3:0] at_place;
     wire [3:0] approaching;
 
     // marker lock per lane
@@ -50,6 +51,7 @@ module dmt_align (
                 .locked(marker_lock[lane_index]),
                 .lane(tx_lane[2*lane_index +: 2]),
                 .at_marker(at_marker[lane_index]),
+                .at_place(at_place[lane_index]),
                 .approaching(approaching[lane_index])
             );
         end
@@ -79,8 +81,11 @@ module dmt_align (
     wire [3:0] hold = head_valid & at_marker & {4{same_period}};
     wire holding = &hold;
     wire distinct = &present;
-    wire any_marker = |head_marker;
-    wire all_marker = &head_marker;
+    // once aligned, only a marker at its expected place is a marker. one elsewhere
+    // goes on as an ordinary control block
+    wire [3:0] placed_marker = head_marker & at_place;
+    wire any_marker = |placed_marker;
+    wire all_marker = &placed_marker;
     wire row_free = ~row_valid_q | (index_q == 2'd3);
 
     // markers name only the lane, so a lane that trails by more than the deskew range
diff --git a/rtl/dmt_marker_lock.v b/rtl/dmt_marker_lock.v
index 15ba711..0c715ed 100644
--- a/rtl/dmt_marker_lock.v
+++ b/rtl/dmt_marker_lock.v
@@ -9,6 +9,7 @@ module dmt_marker_lock (
     output locked,
     output [1:0] lane,
     output at_marker,
+    output at_place,
     output approaching
 );
 
@@ -104,6 +105,7 @@ module dmt_marker_lock (
     assign locked = state_q == LOCKED;
     assign lane = lane_q;
     assign at_marker = expected_q & same;
+    assign at_place = expected_q;
     assign approaching = approaching_q;
 
 endmodule
diff --git a/rtl/dmt_reg_port.v b/rtl/dmt_reg_port.v
index a00ed9b..82fd83f 100644
--- a/rtl/dmt_reg_port.v
+++ b/rtl/dmt_reg_port.v
@@ -10,6 +10,7 @@ module dmt_reg_port (
     input clk,
     input core_rst_n,
     input reg_core_rst_n,
+    input answer_rst_n,
     output top_valid,
     output bus_write,
     output [11:0] bus_addr,
@@ -41,15 +42,16 @@ module dmt_reg_port (
     reg [31:0] reg_rdata_q;
     wire done_sync;
 
+    // done is read only while the core side is out of reset
     dmt_sync u_done_sync (
         .clk(reg_clk),
-        .rst_n(reg_rst_n),
+        .rst_n(reg_rst_n & answer_rst_n),
         .d(done_q),
         .q(done_sync)
     );
 
     wire start = reg_req & ~request_q & ~ack_q;
-    wire finish = request_q & done_sync;
+    wire finish = request_q & done_sync & answer_rst_n;
 
     always @(posedge reg_clk) begin
         if (!reg_rst_n) begin
diff --git a/rtl/dmt_table.v b/rtl/dmt_table.v
index c28320d..7b87289 100644
--- a/rtl/dmt_table.v
+++ b/rtl/dmt_table.v
@@ -146,7 +146,7 @@ module dmt_table (
     wire can_queue;
     wire can_result1;
     wire can_result2;
-    wire age_first;
+    wire age_late;
     wire reloc_first;
     wire ready;
     wire take_lookup;
@@ -163,12 +163,14 @@ module dmt_table (
 
     // issue selection
     // A late aging sweep takes the slot first, then relocation with two or more entries held, then lookups.
-    assign age_first = !clearing_q && age_pending && age_urgent && can_queue && can_result2;
+    // While the sweep is late, a slot in which its step lacks a credit stays empty, so that no other
+    // operation takes the credits it waits for.
+    assign age_late = !clearing_q && age_pending && age_urgent;
     assign reloc_first = !clearing_q && (stash_held > 3'd1) && stash_next_any && can_queue && can_result1;
-    assign ready = !clearing_q && can_queue && can_result1 && !age_first && !reloc_first;
+    assign ready = !clearing_q && can_queue && can_result1 && !age_late && !reloc_first;
 
     assign take_lookup = lookup_valid && ready;
-    assign take_reloc = !clearing_q && !age_first && !take_lookup && stash_next_any && can_queue && can_result1;
+    assign take_reloc = !clearing_q && !age_late && !take_lookup && stash_next_any && can_queue && can_result1;
     assign take_age = !clearing_q && !take_lookup && !take_reloc && age_pending && can_queue && can_result2;
     assign take_any = take_lookup || take_reloc || take_age;
 
diff --git a/rtl/dmt_top.v b/rtl/dmt_top.v
index 23366df..82b3b57 100644
--- a/rtl/dmt_top.v
+++ b/rtl/dmt_top.v
@@ -102,13 +102,25 @@ module dmt_top (
         .rst_n(register_reset_n)
     );
 
+    // the handshake's core side leaves reset only after its register side, and
+    // the register side takes an answer only while the core side is out of
+    // reset, because a side whose clock is stopped keeps its flags through a reset
     dmt_reset_sync u_reg_core_reset_sync (
         .clk(core_clk),
-        .arst_n(reg_rst_n),
+        .arst_n(register_reset_n),
         .scan_mode(scan_mode),
         .rst_n(register_core_reset_n)
     );
 
+    wire register_answer_reset_n;
+
+    dmt_reset_sync u_reg_answer_reset_sync (
+        .clk(register_clk),
+        .arst_n(core_reset_n & register_core_reset_n),
+        .scan_mode(scan_mode),
+        .rst_n(register_answer_reset_n)
+    );
+
     // port partitions
     wire [3:0] rec_valid;
     wire [767:0] rec_data;
@@ -350,6 +362,7 @@ module dmt_top (
         .clk(core_clk),
         .core_rst_n(core_reset_n),
         .reg_core_rst_n(register_core_reset_n),
+        .answer_rst_n(register_answer_reset_n),
         .top_valid(top_valid),
         .bus_write(bus_write),
         .bus_addr(bus_addr),
diff --git a/tb/dmt_tb.sv b/tb/dmt_tb.sv
index b3e9ea6..426bf49 100644
--- a/tb/dmt_tb.sv
+++ b/tb/dmt_tb.sv
@@ -23,6 +23,8 @@ module tb;
   logic rx_clk [16];
   logic rx_rst_n [16];
   logic [31:0] rx_data [16];
+  bit hold_core_clock = 1'b0;
+  bit hold_reg_clock = 1'b0;
 
   dmt_top dut (
     .rx_clk_0 (rx_clk[0]),
@@ -99,15 +101,19 @@ module tb;
   `include "dmt_tb_traffic.svh"
   `include "dmt_tb_host.svh"
   `include "dmt_tb_runs.svh"
+  `include "dmt_tb_stray.svh"
+  `include "dmt_tb_aging_late.svh"
+  `include "dmt_tb_reg_resets.svh"
 
-  // core, register and scan clocks
+  // core, register and scan clocks; a held clock keeps its level and resumes on its own grid
   initial begin
     clk_core = 1'b0;
     wait (bench_started);
     #(core_phase);
     forever begin
       #(core_period / 2.0);
-      clk_core = ~clk_core;
+      if (!hold_core_clock)
+        clk_core = ~clk_core;
     end
   end
 
@@ -117,7 +123,8 @@ module tb;
     #(reg_phase);
     forever begin
       #(REG_PERIOD / 2.0);
-      reg_clk = ~reg_clk;
+      if (!hold_reg_clock)
+        reg_clk = ~reg_clk;
     end
   end
 
@@ -316,4 +323,28 @@ module tb;
     end
   end
 
+  initial begin
+    wait (bench_started);
+    if (test_name == "stray_marker") begin
+      run_stray_marker();
+      run_done = 1'b1;
+    end
+  end
+
+  initial begin
+    wait (bench_started);
+    if (test_name == "aging_late") begin
+      run_aging_late();
+      run_done = 1'b1;
+    end
+  end
+
+  initial begin
+    wait (bench_started);
+    if (test_name == "reg_resets") begin
+      run_reg_resets();
+      run_done = 1'b1;
+    end
+  end
+
 endmodule
diff --git a/tb/dmt_tb_aging_late.svh b/tb/dmt_tb_aging_late.svh
new file mode 100644
index 0000000..5bba386
--- /dev/null
+++ b/tb/dmt_tb_aging_late.svh
@@ -0,0 +1,221 @@
+  // a sweep of 2,048 steps is late 2,112 cycles before the tick when lookups take every slot until then. each aging
+  // step that issues in an idle slot moves that point a cycle later, and line rate with a marker row every 16 keeps
+  // about 0.78 of the slots busy, so the sweep is late by about 1,984 / 0.78 = 2,540 cycles after the tick. lookups
+  // are counted from 2,800 to 3,950 cycles after it, which leaves margin for the tick's position and the reads.
+  localparam int LATE_EPOCH = 4096;
+  localparam int LATE_FROM = 2800;
+  localparam int LATE_TO = 3950;
+  localparam int LATE_EPOCHS = 2;
+
+  // second sightings owed by each port, due after a number of that port's records
+  int late_owed [4][$];
+  int late_due [4][$];
+  int late_sent [4];
+  int late_firsts [$];
+  int late_second [int];
+  bit late_stop;
+
+  function automatic void late_record(int p);
+    int k;
+    int first;
+    k = -1;
+    foreach (late_due[p][i])
+      if (k < 0 && late_due[p][i] <= late_sent[p])
+        k = i;
+    if (k >= 0) begin
+      first = late_owed[p][k];
+      late_owed[p].delete(k);
+      late_due[p].delete(k);
+      late_second[first] = send_again(p, first, other_tap(sights[first].tap), F_MAY_VANISH);
+    end else begin
+      first = send_first(p, F_MAY_VANISH);
+      late_firsts.push_back(first);
+      // a quarter seen once, so that every sweep finds expired entries
+      if (!chance(25)) begin
+        late_owed[p].push_back(first);
+        late_due[p].push_back(late_sent[p] + 2 + rand_below(11));
+      end
+    end
+    late_sent[p]++;
+  endfunction
+
+  // every port back to back
+  task automatic late_traffic();
+    while (!late_stop) begin
+      for (int p = 0; p < 4; p++)
+        while (port_backlog(p) < 9)
+          late_record(p);
+      #(2.0);
+    end
+    for (int p = 0; p < 4; p++)
+      while (late_owed[p].size() > 0)
+        late_record(p);
+  endtask
+
+  // the tick lies after the request of the last read of the old epoch and before the first read of the new one ends
+  task automatic late_tick(output real t_lo, output real t_hi, output logic [31:0] epoch);
+    logic [31:0] epoch0;
+    reg_read(top_addr(R_EPOCH), epoch0);
+    do begin
+      t_lo = last_reg_req_rise;
+      reg_read(top_addr(R_EPOCH), epoch);
+    end while (epoch == epoch0);
+    t_hi = $realtime;
+  endtask
+
+  task automatic late_until(input real t);
+    if (t > $realtime)
+      #(t - $realtime);
+  endtask
+
+  task automatic late_expect_epoch(input logic [31:0] expected, input string where);
+    logic [31:0] epoch;
+    reg_read(top_addr(R_EPOCH), epoch);
+    if (epoch[6:0] !== expected[6:0])
+      fail($sformatf("EPOCH reads %0d %s, expected %0d", epoch[6:0], where, expected[6:0]));
+  endtask
+
+  task automatic late_wait_empty(input real timeout);
+    logic [31:0] status;
+    real t_end;
+    t_end = $realtime + timeout;
+    reg_read(top_addr(R_TOP_STATUS), status);
+    while ((status[31:16] != 0 || status[6:4] != 0) && $realtime < t_end) begin
+      #(500.0);
+      reg_read(top_addr(R_TOP_STATUS), status);
+    end
+    if (status[31:16] != 0 || status[6:4] != 0)
+      fail($sformatf("the table still holds entries, TOP_STATUS %08h", status));
+  endtask
+
+  // lookups while the sweep is late, and over whole epochs
+  task automatic late_measure();
+    real t_lo;
+    real t_hi;
+    real epoch_ns;
+    logic [31:0] epoch0;
+    logic [31:0] from [LATE_EPOCHS];
+    logic [31:0] to [LATE_EPOCHS];
+    epoch_ns = LATE_EPOCH * core_period;
+    #(1000.0);
+    late_tick(t_lo, t_hi, epoch0);
+    note($sformatf("epoch %0d began between %0.1f and %0.1f ns", epoch0[6:0], t_lo, t_hi));
+    for (int n = 0; n < LATE_EPOCHS; n++) begin
+      late_until(t_hi + n * epoch_ns + 100.0 * core_period);
+      late_expect_epoch(epoch0 + n, "early in the epoch");
+      late_until(t_hi + n * epoch_ns + LATE_FROM * core_period);
+      reg_read(top_addr(R_LOOKUPS), from[n]);
+      late_until(t_lo + n * epoch_ns + (LATE_TO - 100) * core_period);
+      late_expect_epoch(epoch0 + n, "late in the epoch");
+      late_until(t_lo + n * epoch_ns + LATE_TO * core_period);
+      reg_read(top_addr(R_LOOKUPS), to[n]);
+    end
+    for (int n = 0; n < LATE_EPOCHS; n++) begin
+      $display("FIGURE late_sweep_lookups_%0d %0d", n, to[n] - from[n]);
+      if (to[n] != from[n])
+        fail($sformatf("%0d lookups issued while the sweep of epoch %0d was late", to[n] - from[n], epoch0[6:0] + n));
+    end
+    for (int n = 1; n < LATE_EPOCHS; n++) begin
+      $display("FIGURE lookups_per_epoch %0d", to[n] - to[n - 1]);
+      if (to[n] - to[n - 1] > LATE_EPOCH - 2112)
+        fail($sformatf("%0d lookups in epoch %0d, more than the %0d that the sweep leaves", to[n] - to[n - 1],
+                       epoch0[6:0] + n, LATE_EPOCH - 2112));
+    end
+  endtask
+
+  // with the table empty, a digest without a result was dropped at its port each time, and one with a delay record
+  // was looked up twice
+  task automatic late_accounting(input logic [31:0] records0 [4], input logic [31:0] drops0 [4]);
+    logic [31:0] records1 [4];
+    logic [31:0] drops1 [4];
+    int sent [4];
+    int looked_up [4];
+    int first;
+    int losses;
+    int delays;
+    read_port_counters(R_RECORDS, records1);
+    read_port_counters(R_DROPS, drops1);
+    sent = '{default: 0};
+    looked_up = '{default: 0};
+    foreach (late_firsts[k]) begin
+      first = late_firsts[k];
+      losses = 0;
+      delays = 0;
+      if (res_head.exists(sights[first].digest))
+        for (int r = res_head[sights[first].digest]; r >= 0; r = res_next[r])
+          if (res_word[r][127:126] == 2'd1)
+            delays++;
+          else
+            losses++;
+      sent[sights[first].port] += late_second.exists(first) ? 2 : 1;
+      looked_up[sights[first].port] += delays > 0 ? 2 : losses;
+      if (delays + losses == 0) begin
+        set_flags(first, sights[first].flags | F_MUST_VANISH);
+        if (late_second.exists(first))
+          set_flags(late_second[first], sights[late_second[first]].flags | F_MUST_VANISH);
+      end
+    end
+    for (int p = 0; p < 4; p++) begin
+      note($sformatf("port %0d: %0d records sent, %0d looked up, RECORDS %0d, DROPS %0d", p, sent[p], looked_up[p],
+                     records1[p] - records0[p], drops1[p] - drops0[p]));
+      if (records1[p] - records0[p] != 32'(looked_up[p]) || drops1[p] - drops0[p] != 32'(sent[p] - looked_up[p]))
+        fail($sformatf("port %0d: RECORDS changed by %0d and DROPS by %0d, expected %0d and %0d", p,
+                       records1[p] - records0[p], drops1[p] - drops0[p], looked_up[p], sent[p] - looked_up[p]));
+    end
+  endtask
+
+  task automatic late_settings();
+    watchdog_ns = $realtime + 50000.0;
+    reg_write_to(top_addr(R_EPOCH_CYCLES), 32'(LATE_EPOCH));
+    reg_write_to(top_addr(R_WINDOW), 32'd0);
+    allow_aging = 1'b1;
+    aging_window = 0;
+    aging_epoch_ns = LATE_EPOCH * core_period;
+    // up to the tick from where the sweep is late, then behind the other ports' queued records
+    record_wait_ns = (2112 + 4 * 18) * core_period;
+  endtask
+
+  // line rate on every port through two late sweeps, then until every entry has aged out
+  task automatic late_load();
+    logic [31:0] records0 [4];
+    logic [31:0] drops0 [4];
+    read_port_counters(R_RECORDS, records0);
+    read_port_counters(R_DROPS, drops0);
+    for (int p = 0; p < 4; p++) begin
+      late_owed[p].delete();
+      late_due[p].delete();
+      late_sent[p] = 0;
+    end
+    late_firsts.delete();
+    late_second.delete();
+    late_stop = 1'b0;
+    fork
+      late_traffic();
+      begin
+        late_measure();
+        late_stop = 1'b1;
+      end
+    join
+    wait_links_empty(2000.0);
+    late_wait_empty(3.0 * LATE_EPOCH * core_period);
+    late_accounting(records0, drops0);
+  endtask
+
+  // added to a run that ends with every lane clock stopped and the table empty
+  task automatic aging_late_phase();
+    late_wait_empty(3.0 * LATE_EPOCH * core_period);
+    late_settings();
+    for (int l = 0; l < 16; l++)
+      lane_run[l] = 1'b1;
+    wait_aligned(4'hF, 8000.0);
+    prime_ports(4'hF);
+    late_load();
+  endtask
+
+  task automatic run_aging_late();
+    power_up(40.0, 40.0, 60.0);
+    late_settings();
+    bring_up(4'hF, 16, 1'b0);
+    zero_baseline(0.0);
+    late_load();
+  endtask
diff --git a/tb/dmt_tb_link.svh b/tb/dmt_tb_link.svh
index 067b387..f820db8 100644
--- a/tb/dmt_tb_link.svh
+++ b/tb/dmt_tb_link.svh
@@ -32,6 +32,10 @@
   logic [64:0] tx_items [4][$];
   int tx_item_tag [4][$];
   int tx_pending [4][$];
+  int stray_sent [4];
+  int stray_tx_lane [4];
+  int stray_name [4];
+  logic [7:0] stray_type [4];
 
   localparam logic [1:0] HDR_DATA = 2'b10;
   localparam logic [1:0] HDR_CTRL = 2'b01;
@@ -64,6 +68,16 @@
     return s;
   endfunction
 
+  // first payload byte that the receiver makes of line payload s after line history h
+  function automatic logic [7:0] descrambled_type(logic [57:0] h, logic [63:0] s);
+    logic [7:0] d;
+    for (int i = 0; i < 8; i++) begin
+      d[i] = s[i] ^ h[38] ^ h[57];
+      h = {h[56:0], s[i]};
+    end
+    return d;
+  endfunction
+
   function automatic void push_item(int p, bit control, logic [63:0] payload, int tag);
     tx_items[p].push_back({control, payload});
     tx_item_tag[p].push_back(tag);
@@ -102,6 +116,7 @@
     int tag [4];
     logic [64:0] item;
     logic [65:0] block;
+    logic [57:0] history;
     bit marker_row;
     flush_pending(p);
     marker_row = am_count[p] >= am_spacing_tx[p];
@@ -120,7 +135,18 @@
           item = {1'b1, 56'd0, IDLE_TYPE};
           tag[t] = -1;
         end
+        history = scrambler[p];
         blk[t] = {scramble(p, item[63:0]), item[64] ? HDR_CTRL : HDR_DATA};
+        // a stray marker replaces its idle on the line only, so the scrambler runs on as if the idle had gone out
+        if (tag[t] < -1) begin
+          if (descrambled_type(history, blk[t][65:2]) != IDLE_TYPE)
+            fail("descrambler model does not recover the idle under a stray marker");
+          stray_tx_lane[p] = t;
+          stray_name[p] = (t - 2 - tag[t]) % 4;
+          blk[t] = {marker_payload(stray_name[p]), HDR_CTRL};
+          stray_type[p] = descrambled_type(history, blk[t][65:2]);
+          stray_sent[p]++;
+        end
         if (tag[t] >= 0)
           note_dealt(tag[t]);
       end
@@ -285,6 +311,12 @@
     tx_pending[p].push_back(-1 - int'(block_type));
   endfunction
 
+  // an idle that leaves as an alignment marker naming transmit lane (its own + shift) mod 4
+  function automatic void push_stray_marker(int p, int shift);
+    flush_pending(p);
+    push_item(p, 1'b1, {56'd0, IDLE_TYPE}, -2 - shift);
+  endfunction
+
   function automatic int port_backlog(int p);
     return tx_items[p].size() + 3 * tx_pending[p].size();
   endfunction
@@ -295,6 +327,7 @@
       scrambler[p] = 58'(rand64());
       am_spacing_tx[p] = 16;
       am_count[p] = 0;
+      stray_sent[p] = 0;
       for (int k = 0; k < 4; k++)
         lane_map[p][k] = k;
     end
diff --git a/tb/dmt_tb_reg_resets.svh b/tb/dmt_tb_reg_resets.svh
new file mode 100644
index 0000000..f124011
--- /dev/null
+++ b/tb/dmt_tb_reg_resets.svh
@@ -0,0 +1,302 @@
+  // these requests may be abandoned or acknowledged with a clock stopped, which the host does not expect, so their
+  // pins are driven here
+  task automatic raise_request(input bit write, input logic [15:0] addr, input logic [31:0] data);
+    int waited;
+    waited = 0;
+    while (reg_ack !== 1'b0 && waited < REG_TIMEOUT_CYCLES) begin
+      @(negedge reg_clk);
+      waited++;
+    end
+    @(posedge reg_clk);
+    #(REG_INPUT_DELAY);
+    reg_write = write;
+    reg_addr = addr;
+    reg_wdata = data;
+    reg_req = 1'b1;
+  endtask
+
+  task automatic lower_request(input string what);
+    int waited;
+    @(posedge reg_clk);
+    #(REG_INPUT_DELAY);
+    reg_req = 1'b0;
+    waited = 0;
+    while (reg_ack !== 1'b0 && waited < REG_TIMEOUT_CYCLES) begin
+      @(negedge reg_clk);
+      waited++;
+    end
+    if (reg_ack !== 1'b0)
+      fail($sformatf("reg_ack stays high after the request of %s fell", what));
+  endtask
+
+  task automatic expect_reset_values();
+    string name [13] = '{"EPOCH_CYCLES", "WINDOW", "CHAIN_LIMIT", "EPOCH", "LATENCY_LAST", "LATENCY_MAX", "LOOKUPS",
+                         "MATCHES", "INSERTS", "REPEATS", "OVERFLOWS", "AGED", "CHAIN_LOSSES"};
+    logic [31:0] mask [13] = '{32'hFFFFFFFF, 32'h7F, 32'h1F, 32'h7F, 32'hFF, 32'hFF, 32'hFFFFFFFF, 32'hFFFFFFFF,
+                               32'hFFFFFFFF, 32'hFFFFFFFF, 32'hFFFFFFFF, 32'hFFFFFFFF, 32'hFFFFFFFF};
+    string port_name [9] = '{"AM_SPACING", "TS_OFFSET_LO", "TS_OFFSET_HI", "RECORDS", "CRC_ERRORS", "DROPS",
+                             "LANE_ERRORS", "ALIGN_LOSSES", "BYTES"};
+    logic [11:0] port_offset [9] = '{R_AM_SPACING, R_TS_OFFSET_LO, R_TS_OFFSET_HI, R_RECORDS, R_CRC_ERRORS, R_DROPS,
+                                     R_LANE_ERRORS, R_ALIGN_LOSSES, R_BYTES};
+
+    // top
+    expect_reg(top_addr(R_TOP_ID), 32'hFFFFFFFF, TOP_ID_VALUE, "TOP_ID");
+    for (int k = 0; k < 13; k++)
+      expect_reg(top_addr(12'(R_EPOCH_CYCLES + 4 * k)), mask[k], k == 0 ? 32'h00100000 : k < 3 ? 32'd16 : 32'd0,
+                 name[k]);
+    expect_reg(top_addr(R_RELOCATIONS), 32'hFFFFFFFF, 32'd0, "RELOCATIONS");
+    expect_reg(top_addr(R_PORT_ENABLE), 32'hFFFFFFFF, 32'h0000000F, "PORT_ENABLE");
+
+    // ports
+    for (int p = 0; p < 4; p++) begin
+      expect_reg(port_addr(p, R_PORT_ID), 32'hFFFFFFFF, PORT_ID_VALUE, $sformatf("PORT_ID of port %0d", p));
+      for (int k = 0; k < 9; k++)
+        expect_reg(port_addr(p, port_offset[k]), k == 0 ? 32'h0000FFFF : 32'hFFFFFFFF, k == 0 ? 32'd16383 : 32'd0,
+                   $sformatf("%s of port %0d", port_name[k], p));
+    end
+  endtask
+
+  // every reset asserted and released together 100 ns later, with reg_clk held until 1,000 ns. the register side
+  // stays in reset until its clock runs. its flops take the synchronized reset at a reg_clk edge, so reg_ack may
+  // keep a power-up 1 until then
+  task automatic resets_with_register_clock_stopped();
+    int ack_high;
+    hold_reg_clock = 1'b1;
+    reg_req = 1'b0;
+    core_rst_n = 1'b0;
+    reg_rst_n = 1'b0;
+    for (int l = 0; l < 16; l++)
+      rx_rst_n[l] = 1'b0;
+    clear_time.push_back($realtime);
+    for (int p = 0; p < 4; p++)
+      ts_offset[p] = 64'd0;
+
+    ack_high = 0;
+    for (int k = 1; k <= 200; k++) begin
+      #(5.0);
+      if (k == 20) begin
+        core_rst_n = 1'b1;
+        reg_rst_n = 1'b1;
+        for (int l = 0; l < 16; l++)
+          rx_rst_n[l] = 1'b1;
+      end
+      if (reg_ack !== 1'b0)
+        ack_high++;
+    end
+    if (ack_high > 0)
+      note($sformatf("reg_ack was high at %0d of 200 samples before reg_clk ran", ack_high));
+    hold_reg_clock = 1'b0;
+  endtask
+
+  // power-up with clk_core running and reg_clk late; no access may be made before the host requests one
+  task automatic late_register_clock();
+    hold_reg_clock = 1'b1;
+    reg_write = 1'(rand64());
+    reg_addr = 16'(rand64());
+    reg_wdata = 32'(rand64());
+    scan_in = 37'(rand64());
+
+    // the synchronizers clear on a falling reset, so the resets start high
+    core_rst_n = 1'b1;
+    reg_rst_n = 1'b1;
+    for (int l = 0; l < 16; l++)
+      rx_rst_n[l] = 1'b1;
+    #(2.0);
+    resets_with_register_clock_stopped();
+    for (int l = 0; l < 16; l++)
+      lane_live[l] = 1'b1;
+    monitor_on = 1'b1;
+    expect_reset_values();
+    note("reset values read after a power-up with reg_clk late");
+  endtask
+
+  // the state that a power-up can leave, a request flop set with a write held, made from any start: clk_core
+  // stops just before the flop rises and reg_clk just after, and every reset follows. the reset abandons the write
+  task automatic write_held_across_resets(output real core_reset_at);
+    logic [31:0] value;
+    real flop_due;
+    raise_request(1'b1, top_addr(R_PORT_ENABLE), 32'd0);
+    flop_due = $realtime + REG_PERIOD - REG_INPUT_DELAY;
+    #(flop_due - 1.5 * core_period - $realtime);
+    @(posedge clk_core);
+    hold_core_clock = 1'b1;
+    @(posedge reg_clk);
+    hold_reg_clock = 1'b1;
+    #(5.0);
+
+    core_reset_at = $realtime;
+    fork
+      begin
+        #(20.0);
+        hold_core_clock = 1'b0;
+      end
+      resets_with_register_clock_stopped();
+    join
+    reg_read(top_addr(R_PORT_ENABLE), value);
+    if (value !== 32'h0000000F) begin
+      fail($sformatf("PORT_ENABLE reads %08h after every reset, so the write held when the clocks stopped was made", value));
+      reg_write_to(top_addr(R_PORT_ENABLE), 32'h0000000F);
+    end
+    note("write held across every reset done");
+  endtask
+
+  // a clear of LOOKUPS taken by the core side with reg_clk stopped after the request flop rose, then a register
+  // reset asserted and released before reg_clk returns. the records looked up after the clear read back in full
+  // unless the clear was made again
+  task automatic clear_with_reg_clock_stopped(input int stop, input real reset_length, inout int performed,
+                                              inout int repeated);
+    localparam int SENT = 16;
+    logic [31:0] lookups_before;
+    logic [31:0] lookups_after;
+    real flop_at;
+    reg_read(top_addr(R_LOOKUPS), lookups_before);
+
+    raise_request(1'b1, top_addr(R_LOOKUPS), 32'(rand64()));
+    @(posedge reg_clk);
+    flop_at = $realtime;
+    if (stop > 0)
+      @(negedge reg_clk);
+    if (stop > 1)
+      @(posedge reg_clk);
+    hold_reg_clock = 1'b1;
+
+    #(100.0);
+    for (int k = 0; k < SENT; k++)
+      void'(send_first(k % 4, 0));
+    wait_links_empty(2000.0);
+    #(300.0);
+
+    // the host abandons its request when it resets the port
+    reg_rst_n = 1'b0;
+    reg_req = 1'b0;
+    #(reset_length);
+    reg_rst_n = 1'b1;
+    #(200.0);
+    hold_reg_clock = 1'b0;
+
+    reg_read(top_addr(R_LOOKUPS), lookups_after);
+    note($sformatf("reg_clk stopped %0.1f ns after the request flop rose, register reset of %0.0f ns: LOOKUPS %0d before, %0d after %0d lookups",
+                   stop * REG_PERIOD / 2.0, reset_length, lookups_before, lookups_after, SENT));
+    if (lookups_after == 32'(SENT))
+      performed++;
+    else if (lookups_after != lookups_before + 32'(SENT)) begin
+      repeated++;
+      fail($sformatf("LOOKUPS reads %0d after %0d lookups that followed its clear (request flop at %0.1f ns), so the clear was made again",
+                     lookups_after, SENT, flop_at));
+    end
+  endtask
+
+  // a write done just before clk_core stops, with the core reset asserted after it, leaves the core side's done
+  // flag set. after a register reset, a second write must wait for the core side to leave reset and be performed
+  task automatic write_with_core_clock_stopped(output real core_reset_at);
+    real request_at;
+    real ack_at;
+    real released_at;
+    bit released;
+    bit acknowledged;
+    bit early;
+    int waited;
+
+    // edge A, then six core edges
+    raise_request(1'b1, top_addr(R_WINDOW), 32'd33);
+    @(posedge reg_clk);
+    @(posedge clk_core);
+    repeat (6)
+      @(posedge clk_core);
+    hold_core_clock = 1'b1;
+    #(2.0);
+    lanes_lost(4'hF);
+    core_reset_at = $realtime;
+    core_rst_n = 1'b0;
+    clear_time.push_back($realtime);
+    for (int p = 0; p < 4; p++)
+      ts_offset[p] = 64'd0;
+
+    // that write may be acknowledged or not; the host lowers its request if it was, and resets the port
+    #(60.0);
+    if (reg_ack !== 1'b1)
+      note("write of WINDOW before the core reset not acknowledged");
+    else begin
+      note("write of WINDOW before the core reset acknowledged");
+      @(posedge reg_clk);
+      #(REG_INPUT_DELAY);
+      reg_req = 1'b0;
+    end
+    #(40.0);
+    reg_rst_n = 1'b0;
+    reg_req = 1'b0;
+    #(40.0);
+    reg_rst_n = 1'b1;
+    repeat (3)
+      @(negedge reg_clk);
+    if (reg_ack !== 1'b0)
+      fail("reg_ack is high after a register reset with clk_core stopped");
+
+    raise_request(1'b1, top_addr(R_WINDOW), 32'd45);
+    request_at = $realtime;
+    released = 1'b0;
+    fork
+      begin
+        #(300.0);
+        hold_core_clock = 1'b0;
+        #(30.0);
+        core_rst_n = 1'b1;
+        released_at = $realtime;
+        released = 1'b1;
+      end
+    join_none
+    waited = 0;
+    while (reg_ack !== 1'b1 && waited < REG_TIMEOUT_CYCLES) begin
+      @(negedge reg_clk);
+      waited++;
+    end
+    acknowledged = reg_ack === 1'b1;
+    ack_at = $realtime;
+    early = !released;
+    wait (released);
+    if (!acknowledged) begin
+      fail("no acknowledge for the write of WINDOW made during the core reset");
+      reg_req = 1'b0;
+    end else begin
+      if (early)
+        fail($sformatf("reg_ack rose %0.1f ns after the request, while the core side was in reset with clk_core stopped",
+                       ack_at - request_at));
+      else
+        note($sformatf("write of WINDOW made during the core reset acknowledged %0.1f ns after the reset ended",
+                       ack_at - released_at));
+      lower_request("WINDOW");
+    end
+    expect_reg(top_addr(R_WINDOW), 32'h0000007F, 32'd45, "WINDOW written during a core reset with clk_core stopped");
+  endtask
+
+  task automatic register_port_resets();
+    real core_reset_at;
+    int performed;
+    int repeated;
+    watchdog_ns = $realtime + 20000.0;
+
+    // the run so far is accounted first, because the clears and the core reset below change the counters
+    final_accounting(account_ports, account_drops);
+
+    performed = 0;
+    repeated = 0;
+    for (int k = 0; k < 3; k++)
+      clear_with_reg_clock_stopped(k, 40.0 + 20.0 * k, performed, repeated);
+    if (performed + repeated == 0)
+      fail("no clear of LOOKUPS was taken while reg_clk was stopped");
+    note("register resets with reg_clk stopped done");
+
+    write_with_core_clock_stopped(core_reset_at);
+    note("register reset with clk_core stopped done");
+    zero_baseline(core_reset_at);
+  endtask
+
+  task automatic run_reg_resets();
+    real core_reset_at;
+    watchdog_ns = 40000.0;
+    late_register_clock();
+    write_held_across_resets(core_reset_at);
+    zero_baseline(core_reset_at);
+    bring_up(4'hF, 16, 1'b0);
+    register_port_resets();
+  endtask
diff --git a/tb/dmt_tb_runs.svh b/tb/dmt_tb_runs.svh
index 35a1501..4fd8272 100644
--- a/tb/dmt_tb_runs.svh
+++ b/tb/dmt_tb_runs.svh
@@ -39,7 +39,8 @@
 
   function automatic bit known_run(string name);
     return name inside {"workload", "burst", "latency", "hazards", "aging", "backpressure", "resets", "lanes",
-                        "registers", "repeat", "lane_margins", "skew_limit", "skew_beyond", "port_enable"};
+                        "registers", "repeat", "lane_margins", "skew_limit", "skew_beyond", "port_enable",
+                        "stray_marker", "aging_late", "reg_resets"};
   endfunction
 
   // checks after the accounting
@@ -774,6 +775,8 @@
         fail($sformatf("the two expired ways of bucket %03h were reported at cycles %0d and %0d",
                        hash1(sights[pair_first[k]].digest), res_cycle[r0], res_cycle[r1]));
     end
+
+    aging_late_phase();
   endtask
 
   // result stream holds
@@ -1202,6 +1205,7 @@
         #(RECORD_NS);
     end
     zero_baseline(last_core_reset);
+    register_port_resets();
   endtask
 
   task automatic expect_port_status(input int p, input logic [31:0] mask, input logic [31:0] value, input string what);
@@ -1364,6 +1368,7 @@
       send_seconds(next % 4, feeder, next, 1, 0);
       #(RECORD_NS);
     end
+    stray_markers(1);
     account_ports = 1'b1;
   endtask
 
diff --git a/tb/dmt_tb_score.svh b/tb/dmt_tb_score.svh
index c226b32..2bb32c5 100644
--- a/tb/dmt_tb_score.svh
+++ b/tb/dmt_tb_score.svh
@@ -34,6 +34,8 @@
     real wire_time;
     int next;
     int fate;
+    int window;
+    real wait_ns;
 
     function new(int p, logic [63:0] d, int t, int s, int l, logic [63:0] ts_raw, logic [63:0] offset,
                  int f, int q, real now);
@@ -80,6 +82,8 @@
   real aging_epoch_ns;
   int aging_window;
   real conc_ns;
+  // longest time a record may wait in a full record fifo before its lookup
+  real record_wait_ns;
 
   // what the explanations add up to
   real count_from;
@@ -97,6 +101,8 @@
   function automatic int new_sighting(int p, logic [63:0] digest, int tap, int seg, int len, logic [63:0] ts_raw, int flags);
     sighting s;
     s = new(p, digest, tap, seg, len, ts_raw, ts_offset[p], flags, port_seq[p], $realtime);
+    s.window = aging_window;
+    s.wait_ns = record_wait_ns;
     sights.push_back(s);
     port_seq[p]++;
     n_sight++;
@@ -226,7 +232,8 @@
     if (w[127:126] != 2'd2 || !allow_aging)
       return 0;
     age = res_time[rs_id[r]] - sights[ev_sid[h]].dealt;
-    return age > aging_window * aging_epoch_ns && age < (aging_window + 2) * aging_epoch_ns + 1500.0;
+    return age > sights[sh].window * aging_epoch_ns
+           && age < (sights[sh].window + 2) * aging_epoch_ns + 1500.0 + sights[sh].wait_ns;
   endfunction
 
   function automatic bit explain(int done, int used, int held);
@@ -450,6 +457,7 @@
     allow_chain_loss = 1'b0;
     aging_epoch_ns = 1.0e9;
     aging_window = 16;
+    record_wait_ns = 0.0;
     conc_ns = 600.0;
     count_from = 0.0;
   endfunction
diff --git a/tb/dmt_tb_stray.svh b/tb/dmt_tb_stray.svh
new file mode 100644
index 0000000..7c14caa
--- /dev/null
+++ b/tb/dmt_tb_stray.svh
@@ -0,0 +1,113 @@
+  localparam int STRAY_COUNT = 8;
+
+  task automatic read_stray_counters(input int p, output logic [31:0] value [4]);
+    reg_read(port_addr(p, R_RECORDS), value[0]);
+    reg_read(port_addr(p, R_CRC_ERRORS), value[1]);
+    reg_read(port_addr(p, R_LANE_ERRORS), value[2]);
+    reg_read(port_addr(p, R_ALIGN_LOSSES), value[3]);
+  endtask
+
+  // alignment markers away from their place on an aligned port, each naming its lane's own transmit lane (the
+  // first four) or another (the last four), one on each transmit lane of each kind. a stray marker replaces an
+  // idle that goes just ahead of a record, so no word is lost and the history it leaves in the descrambler
+  // spoils the first word of that record and of no other
+  task automatic stray_markers(input int p);
+    logic [31:0] count0 [4];
+    logic [31:0] count1 [4];
+    logic [31:0] status;
+    int firsts [$];
+    int totals [5];
+    int spacing;
+    int sent;
+    int hit;
+    int lane;
+    int lane_errors;
+    real marker_ns;
+    watchdog_ns = $realtime + 40000.0;
+    spacing = 65 + rand_below(64);
+    marker_ns = (spacing + 1) * 66.0 / 32.0 * port_period[p];
+    quiesce(300.0);
+    am_spacing_tx[p] = spacing;
+    program_ports(1 << p, spacing);
+    #(3.0 * marker_ns);
+    wait_aligned(1 << p, 8000.0);
+    prime_ports(1 << p);
+    note($sformatf("port %0d aligned with markers %0d blocks apart", p, spacing));
+    read_stray_counters(p, count0);
+    totals = '{default: 0};
+
+    for (int k = 0; k < STRAY_COUNT; k++) begin
+      #(rand_real() * marker_ns);
+      sent = stray_sent[p];
+
+      // three records take nine words from the start of a row, so the idles place the stray on transmit lane k % 4
+      for (int r = 0; r < 3; r++)
+        firsts.push_back(send_first(p, 0));
+      for (int r = 0; r < (k + 3) % 4; r++)
+        push_control(p, IDLE_TYPE);
+      push_stray_marker(p, k < 4 ? 0 : 1 + rand_below(3));
+      hit = send_first(p, F_MUST_VANISH);
+      firsts.push_back(hit);
+      for (int r = 0; r < 6; r++)
+        firsts.push_back(send_first(p, 0));
+      wait_links_empty(2000.0);
+      #(200.0);
+
+      read_stray_counters(p, count1);
+      reg_read(port_addr(p, R_PORT_STATUS), status);
+      lane = 0;
+      for (int j = 0; j < 4; j++)
+        if (lane_map[p][j] == stray_tx_lane[p])
+          lane = j;
+      lane_errors = stray_type[p] != IDLE_TYPE;
+      note($sformatf("stray marker %0d on lane %0d (transmit lane %0d) naming lane %0d: ALIGN_LOSSES %0d, LANE_ERRORS %0d, CRC_ERRORS %0d, records lost %0d",
+                     k, lane, stray_tx_lane[p], stray_name[p], count1[3] - count0[3], count1[2] - count0[2],
+                     count1[1] - count0[1], 10 - int'(count1[0] - count0[0])));
+      totals[0] += int'(count1[3] - count0[3]);
+      totals[1] += int'(count1[2] - count0[2]);
+      totals[2] += int'(count1[1] - count0[1]);
+      totals[3] += 10 - int'(count1[0] - count0[0]);
+      totals[4] += lane_errors;
+      if (stray_sent[p] != sent + 1 || stray_tx_lane[p] != k % 4)
+        fail($sformatf("stray marker %0d left on transmit lane %0d, %0d intended", k, stray_tx_lane[p], k % 4));
+      if (count1[3] != count0[3])
+        fail($sformatf("stray marker %0d lost alignment %0d times", k, count1[3] - count0[3]));
+      if (count1[2] - count0[2] != 32'(lane_errors))
+        fail($sformatf("stray marker %0d changed LANE_ERRORS by %0d, expected %0d (first byte %02h after descrambling)",
+                       k, count1[2] - count0[2], lane_errors, stray_type[p]));
+      if (count1[1] - count0[1] != 32'd1)
+        fail($sformatf("stray marker %0d changed CRC_ERRORS by %0d, expected 1", k, count1[1] - count0[1]));
+      if (count1[0] - count0[0] != 32'd9)
+        fail($sformatf("stray marker %0d let %0d of 10 records through, 9 expected", k, count1[0] - count0[0]));
+      if (status[13:12] != 2'b11 || status[7:4] != 4'hF)
+        fail($sformatf("PORT_STATUS of port %0d is %08h after stray marker %0d, aligned, in sync and in marker lock expected",
+                       p, status, k));
+
+      // a port that lost alignment is brought back for the next marker
+      if (status[13:12] != 2'b11) begin
+        wait_aligned(1 << p, 8000.0);
+        prime_ports(1 << p);
+        read_stray_counters(p, count1);
+      end
+      count0 = count1;
+    end
+    $display("FIGURE stray_markers %0d", STRAY_COUNT);
+    $display("FIGURE stray_align_losses %0d", totals[0]);
+    $display("FIGURE stray_lane_errors %0d", totals[1]);
+    $display("FIGURE stray_lane_errors_expected %0d", totals[4]);
+    $display("FIGURE stray_crc_errors %0d", totals[2]);
+    $display("FIGURE stray_records_lost %0d", totals[3]);
+
+    // second sightings show which first sightings the table holds
+    foreach (firsts[k])
+      void'(send_again(p, firsts[k], other_tap(sights[firsts[k]].tap), 0));
+  endtask
+
+  task automatic run_stray_marker();
+    watchdog_ns = 30000.0;
+    lane_map[1] = '{2, 0, 3, 1};
+    power_up(40.0, 40.0, 60.0);
+    zero_baseline(0.0);
+    stray_markers(1);
+    account_ports = 1'b1;
+  endtask
diff --git a/tb/runs.txt b/tb/runs.txt
index bcfddde..202c60d 100644
--- a/tb/runs.txt
+++ b/tb/runs.txt
@@ -12,3 +12,6 @@
 +test=skew_limit
 +test=skew_beyond
 +test=port_enable
++test=stray_marker
++test=aging_late
++test=reg_resets
