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
