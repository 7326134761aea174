diff --git a/tb/dmt_tb.sv b/tb/dmt_tb.sv
index 426bf49..a20a61e 100644
--- a/tb/dmt_tb.sv
+++ b/tb/dmt_tb.sv
@@ -104,6 +104,7 @@ module tb;
   `include "dmt_tb_stray.svh"
   `include "dmt_tb_aging_late.svh"
   `include "dmt_tb_reg_resets.svh"
+  `include "dmt_tb_locks.svh"
 
   // core, register and scan clocks; a held clock keeps its level and resumes on its own grid
   initial begin
@@ -347,4 +348,12 @@ module tb;
     end
   end
 
+  initial begin
+    wait (bench_started);
+    if (test_name == "lock_rules") begin
+      run_lock_rules();
+      run_done = 1'b1;
+    end
+  end
+
 endmodule
diff --git a/tb/dmt_tb_link.svh b/tb/dmt_tb_link.svh
index f820db8..28becac 100644
--- a/tb/dmt_tb_link.svh
+++ b/tb/dmt_tb_link.svh
@@ -25,6 +25,8 @@
   int lane_trace_left [16];
   int lane_trace_id [16];
   int bad_header_left [16];
+  int bad_header_every [16];
+  int bad_header_phase [16];
   bit marker_spoil [16][$];
   logic [57:0] scrambler [4];
   int am_spacing_tx [4];
@@ -185,6 +187,12 @@
         blk[1:0] = bad_header_left[l][0] ? 2'b00 : 2'b11;
         bad_header_left[l]--;
       end
+      // one block in every bad_header_every with an invalid header, the rest untouched
+      if (bad_header_every[l] > 0) begin
+        if (bad_header_phase[l] == 0)
+          blk[1:0] = 2'b11;
+        bad_header_phase[l] = (bad_header_phase[l] + 1) % bad_header_every[l];
+      end
       chunk = {62'd0, blk};
       length = 66;
     end
@@ -344,6 +352,8 @@
       lane_trace_left[l] = 0;
       lane_trace_id[l] = -1;
       bad_header_left[l] = 0;
+      bad_header_every[l] = 0;
+      bad_header_phase[l] = 0;
       marker_spoil[l].delete();
       lane_row[l].delete();
       lane_end_bits[l].delete();
diff --git a/tb/dmt_tb_locks.svh b/tb/dmt_tb_locks.svh
new file mode 100644
index 0000000..9537720
--- /dev/null
+++ b/tb/dmt_tb_locks.svh
@@ -0,0 +1,116 @@
+  // The lock rules of the specification (Gearbox and block lock; Alignment; Record delineation): block lock takes
+  // 64 valid headers in a row; a lane out of marker lock takes it again at the second marker that names its
+  // transmit lane, then keeps it through three missing markers and loses it at the fourth; and a framer restarted
+  // by a reset checks no CRC until it holds three words received after the reset.
+
+  // the lock bits of every lane (PORT_STATUS from first_bit, four a port) polled over a stretch: ever_locked has
+  // a 1 for a lane seen in lock at any poll, relocked for a lane seen out of lock and then in lock again
+  task automatic watch_locks(input real duration, input int first_bit, output logic [15:0] ever_locked,
+                             output logic [15:0] relocked);
+    logic [31:0] status;
+    logic [15:0] seen_out;
+    real t_end;
+    t_end = $realtime + duration;
+    seen_out = 16'h0000;
+    ever_locked = 16'h0000;
+    relocked = 16'h0000;
+    while ($realtime < t_end)
+      for (int p = 0; p < 4; p++) begin
+        reg_read(port_addr(p, R_PORT_STATUS), status);
+        for (int k = 0; k < 4; k++)
+          if (status[first_bit + k]) begin
+            ever_locked[4 * p + k] = 1'b1;
+            if (seen_out[4 * p + k])
+              relocked[4 * p + k] = 1'b1;
+          end else begin
+            seen_out[4 * p + k] = 1'b1;
+          end
+      end
+  endtask
+
+  task automatic run_lock_rules();
+    logic [15:0] ever_locked;
+    logic [15:0] relocked;
+    real marker_ns;
+    watchdog_ns = 40000.0;
+    marker_ns = 33.0 * 66.0 / 32.0 * LANE_PERIOD;
+    for (int p = 0; p < 4; p++)
+      am_spacing_tx[p] = 32;
+    power_up(40.0, 40.0, 60.0);
+    zero_baseline(0.0);
+    program_ports(4'hF, 32);
+    wait_aligned(4'hF, 8000.0);
+
+    // six markers missing, two good ones, eight missing. The second good marker gives marker lock again, and the
+    // three missing ones after it keep it for about four marker periods, which the polls of four ports
+    // (well under one period) see on every lane. Lock taken only at a third good marker would never show here
+    for (int l = 0; l < 16; l++)
+      for (int k = 0; k < 16; k++)
+        marker_spoil[l].push_back(!(k == 6 || k == 7));
+    watch_locks(16.0 * marker_ns, 4, ever_locked, relocked);
+    if (relocked != 16'hFFFF)
+      fail($sformatf("lanes %016b did not regain marker lock at the second of two good markers", ~relocked));
+    wait_aligned(4'hF, 8000.0);
+    note("marker lock at the second marker done");
+
+    // one invalid header in every 64 blocks leaves 63 valid ones in a row, one short of block lock. The lanes are
+    // reset to take them out of lock, and no lane may take block lock while the invalid headers come
+    for (int l = 0; l < 16; l++) begin
+      bad_header_phase[l] = rand_below(64);
+      bad_header_every[l] = 64;
+    end
+    #(4.0 * 66.0 / 32.0 * LANE_PERIOD);
+    pulse_rx_reset(16'hFFFF, 20.0);
+    #(200.0);
+    watch_locks(8000.0, 0, ever_locked, relocked);
+    if (ever_locked != 16'h0000)
+      fail($sformatf("lanes %016b took block lock with an invalid header in every 64 blocks", ever_locked));
+    for (int l = 0; l < 16; l++)
+      bad_header_every[l] = 0;
+    wait_aligned(4'hF, 8000.0);
+    note("block lock short of 64 valid headers done");
+
+    framer_restart(0);
+  endtask
+
+  // The last record before a lane reset stays in the framer's word registers. After the port realigns on an idle
+  // link, the first record's digest is chosen so that the two words kept from before the reset and that digest
+  // form a good record. A framer that checked those words would take them for the word phase and lose the second
+  // record after the reset; one that waits for three new words takes the first record for the phase, counts it in
+  // CRC_ERRORS and delivers the second and every later one
+  task automatic framer_restart(input int p);
+    logic [31:0] records0;
+    logic [31:0] records1;
+    logic [31:0] crc_errors0;
+    logic [31:0] crc_errors1;
+    logic [31:0] low;
+    logic [31:0] pick;
+    logic [63:0] kept_raw;
+    logic [63:0] kept_crc_word;
+    int last;
+    prime_ports(1 << p);
+    last = send_first(p, 0);
+    wait_links_empty(2000.0);
+    #(300.0);
+    low = {16'(sights[last].len), 2'b00, 6'(sights[last].seg), 2'b00, 6'(sights[last].tap)};
+    kept_raw = sights[last].raw;
+    kept_crc_word = {record_crc(sights[last].digest, kept_raw, low), low};
+
+    pulse_rx_reset(16'h0001 << (4 * p), 20.0);
+    #(300.0);
+    wait_aligned(1 << p, 8000.0);
+    reg_read(port_addr(p, R_RECORDS), records0);
+    reg_read(port_addr(p, R_CRC_ERRORS), crc_errors0);
+    pick = 32'(rand64());
+    void'(send_record(p, {record_crc(kept_raw, kept_crc_word, pick), pick}, 62, 0, 64, rand64(), F_MUST_VANISH));
+    for (int k = 0; k < 3; k++)
+      void'(send_first(p, 0));
+    wait_links_empty(2000.0);
+    #(300.0);
+    reg_read(port_addr(p, R_RECORDS), records1);
+    reg_read(port_addr(p, R_CRC_ERRORS), crc_errors1);
+    if (records1 - records0 != 32'd3 || crc_errors1 - crc_errors0 != 32'd1)
+      fail($sformatf("after a lane reset port %0d delivered %0d of the last three records and counted %0d CRC errors (3 and 1 expected)",
+                     p, records1 - records0, crc_errors1 - crc_errors0));
+    note("framer restart done");
+  endtask
diff --git a/tb/dmt_tb_runs.svh b/tb/dmt_tb_runs.svh
index 4fd8272..eb2abb5 100644
--- a/tb/dmt_tb_runs.svh
+++ b/tb/dmt_tb_runs.svh
@@ -40,7 +40,7 @@
   function automatic bit known_run(string name);
     return name inside {"workload", "burst", "latency", "hazards", "aging", "backpressure", "resets", "lanes",
                         "registers", "repeat", "lane_margins", "skew_limit", "skew_beyond", "port_enable",
-                        "stray_marker", "aging_late", "reg_resets"};
+                        "stray_marker", "aging_late", "reg_resets", "lock_rules"};
   endfunction
 
   // checks after the accounting
diff --git a/tb/runs.txt b/tb/runs.txt
index 202c60d..12c5b8e 100644
--- a/tb/runs.txt
+++ b/tb/runs.txt
@@ -15,3 +15,4 @@
 +test=stray_marker
 +test=aging_late
 +test=reg_resets
++test=lock_rules
