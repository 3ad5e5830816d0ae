diff -ruN a/design.json b/design.json
--- a/design.json	2026-12-24 22:26:55.250772985 +0000
+++ b/design.json	2026-12-24 22:26:55.264084063 +0000
@@ -72,7 +72,7 @@
       "+test=link_errors",
       "+test=multi_source",
       "+test=host_reset",
-      "+test=fab_reset",
+      "+test=fab_reset +ready_fall",
       "+test=both_resets",
       "+test=config",
       "+test=wake",
diff -ruN a/rtl/lonavala_niu.sv b/rtl/lonavala_niu.sv
--- a/rtl/lonavala_niu.sv	2026-12-24 22:26:55.244172656 +0000
+++ b/rtl/lonavala_niu.sv	2026-12-24 22:26:55.264436022 +0000
@@ -83,6 +83,9 @@
   logic host_clk_on;
   logic host_clk_gated;
   logic host_wake;
+  logic host_fast_sel;
+  logic host_fast_scan_mode;
+  logic host_window;
 
   niu_occ #(.DOMAIN(0)) u_fab_occ (
     .fast_clk   (fab_clk),
@@ -93,7 +96,10 @@
     .scan_domain(scan_domain),
     .wake       (fab_wake),
     .clk_on     (fab_clk_on),
-    .clk_gated  (fab_clk_gated)
+    .clk_gated  (fab_clk_gated),
+    .fast_sel_q      (),
+    .fast_scan_mode_q(),
+    .window_q        ()
   );
 
   niu_occ #(.DOMAIN(1)) u_host_occ (
@@ -105,9 +111,19 @@
     .scan_domain(scan_domain),
     .wake       (host_wake),
     .clk_on     (host_clk_on),
-    .clk_gated  (host_clk_gated)
+    .clk_gated  (host_clk_gated),
+    .fast_sel_q      (host_fast_sel),
+    .fast_scan_mode_q(host_fast_scan_mode),
+    .window_q        (host_window)
   );
 
+  // The host root gate's enable, rebuilt from its registers: the gated branch
+  // passes the next edge exactly when this is high. The copy keeps the READY
+  // flops' logic off the enable net, the domain's tightest path.
+  logic host_gate_open;
+
+  assign host_gate_open = host_fast_sel & ((!host_fast_scan_mode & host_wake) | host_window);
+
   // Resets
   logic fab_rst_sync_n;
   logic host_rst_sync_n;
@@ -129,6 +145,7 @@
   // Flush handshake between the domains
   logic       host_clear;
   logic       host_ready;
+  logic       host_ready_next;
   logic       host_fab_reset;
   logic       host_bridge_busy;
   logic [1:0] host_epoch;
@@ -145,6 +162,7 @@
     .host_rst_n    (host_rst_sync_n),
     .host_clear    (host_clear),
     .host_ready    (host_ready),
+    .host_ready_next(host_ready_next),
     .host_fab_reset(host_fab_reset),
     .host_busy     (host_bridge_busy),
     .host_epoch    (host_epoch),
@@ -348,6 +366,8 @@
     .b_data        (b_data),
     .b_pop         (b_pop),
     .ready         (host_ready),
+    .ready_next    (host_ready_next),
+    .clock_open    (host_gate_open),
     .fab_reset     (host_fab_reset),
     .busy          (host_busy),
     .axi_active    (host_axi_active)
diff -ruN a/rtl/niu_axi_slave.sv b/rtl/niu_axi_slave.sv
--- a/rtl/niu_axi_slave.sv	2026-12-24 22:26:55.244429877 +0000
+++ b/rtl/niu_axi_slave.sv	2026-12-24 22:26:55.264798140 +0000
@@ -52,16 +52,19 @@
   output ar_entry_t   ar_data,
   input  logic        ar_full,
   input  logic        ready,
+  input  logic        ready_next,
 
   output logic        rd_alloc,
   output logic [3:0]  rd_alloc_id,
   output logic [7:0]  rd_alloc_len,
   output logic        rd_alloc_error,
   input  logic        rd_table_full,
+  input  logic        rd_table_full_next,
   output logic        wr_alloc,
   output logic [3:0]  wr_alloc_id,
   output logic        wr_alloc_error,
   input  logic        wr_table_full,
+  input  logic        wr_table_full_next,
 
   input  logic        r_beat_valid,
   input  r_entry_t    r_beat,
@@ -142,6 +145,7 @@
   logic     aw_skid_valid;
   logic     aw_skid_stale;
   logic     aw_ready_q;
+  logic     aw_ready_out;
   logic     aw_accept;
   logic     aw_take;
   logic     aw_load;
@@ -149,7 +153,7 @@
   assign aw_in = '{prot: axi_awprot, burst: axi_awburst, size: axi_awsize, len: axi_awlen,
                    addr: axi_awaddr, id: axi_awid};
 
-  assign axi_awready = aw_ready_q & ready & !wr_table_full;
+  assign axi_awready = aw_ready_out;
   assign aw_accept   = axi_awvalid & axi_awready;
   assign aw_load     = !aw_main_valid | aw_take;
 
@@ -200,6 +204,7 @@
   logic       w_main_valid;
   logic       w_skid_valid;
   logic       w_ready_q;
+  logic       w_ready_out;
   logic       w_accept;
   logic       w_take;
   logic       w_load;
@@ -216,7 +221,7 @@
 
   assign w_in = '{strb: axi_wstrb, data: axi_wdata};
 
-  assign axi_wready = w_ready_q & ready & (w_owed_more | (w_owed_one & !w_taken));
+  assign axi_wready = w_ready_out;
   assign w_accept   = axi_wvalid & axi_wready;
   assign w_load     = !w_main_valid | w_take;
 
@@ -276,6 +281,7 @@
   logic     ar_skid_valid;
   logic     ar_skid_stale;
   logic     ar_ready_q;
+  logic     ar_ready_out;
   logic     ar_accept;
   logic     ar_take;
   logic     ar_load;
@@ -283,7 +289,7 @@
   assign ar_in = '{prot: axi_arprot, burst: axi_arburst, size: axi_arsize, len: axi_arlen,
                    addr: axi_araddr, id: axi_arid};
 
-  assign axi_arready = ar_ready_q & ready & !rd_table_full;
+  assign axi_arready = ar_ready_out;
   assign ar_accept   = axi_arvalid & axi_arready;
   assign ar_load     = !ar_main_valid | ar_take;
 
@@ -326,6 +332,23 @@
     end
   end
 
+  // READY outputs, each from one flop on the always-on clock. Every flop loads
+  // the next value of its terms: the slice's ready flag, the domain's ready,
+  // the table-full flag as the gated clock will leave it, and for W the beats
+  // still owed. The ports then match an AND of the terms in every cycle.
+  always_ff @(posedge clk_on or negedge rst_n) begin
+    if (!rst_n) begin
+      aw_ready_out <= 1'b0;
+      w_ready_out  <= 1'b0;
+      ar_ready_out <= 1'b0;
+    end else begin
+      aw_ready_out <= (aw_load | (aw_ready_q & !aw_accept)) & ready_next & !wr_table_full_next;
+      w_ready_out  <= (w_load | (w_ready_q & !w_accept)) & ready_next &
+                      ((w_credit_next > 10'd1) | ((w_credit_next == 10'd1) & !w_accept));
+      ar_ready_out <= (ar_load | (ar_ready_q & !ar_accept)) & ready_next & !rd_table_full_next;
+    end
+  end
+
   // Seen on the always-on branch, so the root gate opens for any request
   logic valid_seen;
 
diff -ruN a/rtl/niu_host_core.sv b/rtl/niu_host_core.sv
--- a/rtl/niu_host_core.sv	2026-12-24 22:26:55.244761939 +0000
+++ b/rtl/niu_host_core.sv	2026-12-24 22:26:55.265163885 +0000
@@ -55,6 +55,8 @@
   output logic        b_pop,
 
   input  logic        ready,
+  input  logic        ready_next,
+  input  logic        clock_open,
   input  logic        fab_reset,
   output logic        busy,
   output logic        axi_active
@@ -65,10 +67,12 @@
   logic [7:0] rd_alloc_len;
   logic       rd_alloc_error;
   logic       rd_table_full;
+  logic       rd_table_full_next;
   logic       wr_alloc;
   logic [3:0] wr_alloc_id;
   logic       wr_alloc_error;
   logic       wr_table_full;
+  logic       wr_table_full_next;
 
   logic       r_beat_valid;
   r_entry_t   r_beat;
@@ -131,15 +135,18 @@
     .ar_data       (ar_data),
     .ar_full       (ar_full),
     .ready         (ready),
+    .ready_next    (ready_next),
     .rd_alloc      (rd_alloc),
     .rd_alloc_id   (rd_alloc_id),
     .rd_alloc_len  (rd_alloc_len),
     .rd_alloc_error(rd_alloc_error),
     .rd_table_full (rd_table_full),
+    .rd_table_full_next(rd_table_full_next),
     .wr_alloc      (wr_alloc),
     .wr_alloc_id   (wr_alloc_id),
     .wr_alloc_error(wr_alloc_error),
     .wr_table_full (wr_table_full),
+    .wr_table_full_next(wr_table_full_next),
     .r_beat_valid  (r_beat_valid),
     .r_beat        (r_beat),
     .r_beat_entry  (r_beat_entry),
@@ -161,15 +168,18 @@
     .rst_n         (rst_n),
     .ready         (ready),
     .fab_reset     (fab_reset),
+    .clock_open    (clock_open),
     .rd_alloc      (rd_alloc),
     .rd_alloc_id   (rd_alloc_id),
     .rd_alloc_len  (rd_alloc_len),
     .rd_alloc_error(rd_alloc_error),
     .rd_table_full (rd_table_full),
+    .rd_table_full_next(rd_table_full_next),
     .wr_alloc      (wr_alloc),
     .wr_alloc_id   (wr_alloc_id),
     .wr_alloc_error(wr_alloc_error),
     .wr_table_full (wr_table_full),
+    .wr_table_full_next(wr_table_full_next),
     .r_valid       (r_valid),
     .r_data        (r_data),
     .r_pop         (r_pop),
diff -ruN a/rtl/niu_host_tracker.sv b/rtl/niu_host_tracker.sv
--- a/rtl/niu_host_tracker.sv	2026-12-24 22:26:55.244824406 +0000
+++ b/rtl/niu_host_tracker.sv	2026-12-24 22:26:55.265437778 +0000
@@ -10,16 +10,19 @@
   input  logic       rst_n,
   input  logic       ready,
   input  logic       fab_reset,
+  input  logic       clock_open,
 
   input  logic       rd_alloc,
   input  logic [3:0] rd_alloc_id,
   input  logic [7:0] rd_alloc_len,
   input  logic       rd_alloc_error,
   output logic       rd_table_full,
+  output logic       rd_table_full_next,
   input  logic       wr_alloc,
   input  logic [3:0] wr_alloc_id,
   input  logic       wr_alloc_error,
   output logic       wr_table_full,
+  output logic       wr_table_full_next,
 
   input  logic       r_valid,
   input  r_entry_t   r_data,
@@ -93,6 +96,26 @@
   assign rd_freed      = r_done ? decode(r_done_entry) : '0;
   assign rd_promoted   = (r_done && rd_linked[r_done_entry]) ? decode(rd_next[r_done_entry]) : '0;
 
+  // Valid bits after the next edge of clk, which passes only while the root
+  // gate is open
+  logic [ENTRIES-1:0] rd_valid_next;
+
+  always_comb begin
+    rd_valid_next = rd_valid;
+    if (clock_open) begin
+      for (int i = 0; i < ENTRIES; i++) begin
+        if (rd_freed[i]) begin
+          rd_valid_next[i] = 1'b0;
+        end
+        if (rd_alloc && rd_slot == 4'(i)) begin
+          rd_valid_next[i] = 1'b1;
+        end
+      end
+    end
+  end
+
+  assign rd_table_full_next = &rd_valid_next;
+
   // The youngest entry of the new request's id, which the new entry follows
   always_comb begin
     for (int i = 0; i < ENTRIES; i++) begin
@@ -169,6 +192,24 @@
   assign wr_freed      = b_done ? decode(b_done_entry) : '0;
   assign wr_promoted   = (b_done && wr_linked[b_done_entry]) ? decode(wr_next[b_done_entry]) : '0;
 
+  logic [ENTRIES-1:0] wr_valid_next;
+
+  always_comb begin
+    wr_valid_next = wr_valid;
+    if (clock_open) begin
+      for (int i = 0; i < ENTRIES; i++) begin
+        if (wr_freed[i]) begin
+          wr_valid_next[i] = 1'b0;
+        end
+        if (wr_alloc && wr_slot == 4'(i)) begin
+          wr_valid_next[i] = 1'b1;
+        end
+      end
+    end
+  end
+
+  assign wr_table_full_next = &wr_valid_next;
+
   always_comb begin
     for (int i = 0; i < ENTRIES; i++) begin
       wr_tail[i] = wr_valid[i] & !wr_linked[i] & !wr_freed[i] & (wr_id[i] == wr_alloc_id);
diff -ruN a/rtl/niu_occ.sv b/rtl/niu_occ.sv
--- a/rtl/niu_occ.sv	2026-12-24 22:26:55.244889458 +0000
+++ b/rtl/niu_occ.sv	2026-12-24 22:26:55.265749081 +0000
@@ -15,7 +15,10 @@
   input  logic scan_domain,
   input  logic wake,
   output logic clk_on,
-  output logic clk_gated
+  output logic clk_gated,
+  output logic fast_sel_q,
+  output logic fast_scan_mode_q,
+  output logic window_q
 );
 
   // Controller flops are not scanned: they run on the raw clocks in every mode.
@@ -123,6 +126,11 @@
   assign on_enable    = fast_sel & (!fast_scan_mode | window);
   assign gated_enable = fast_sel & ((!fast_scan_mode & wake) | window);
 
+  // Registers behind the gated enable, which logic outside rebuilds from them
+  assign fast_sel_q       = fast_sel;
+  assign fast_scan_mode_q = fast_scan_mode;
+  assign window_q         = window;
+
   // Registered copy of the enable, for the scan side: it falls one cycle
   // after the enable, when the last fast pulse has ended.
   always_ff @(posedge fast_clk or negedge fast_rst_n) begin
diff -ruN a/rtl/niu_reset_bridge.sv b/rtl/niu_reset_bridge.sv
--- a/rtl/niu_reset_bridge.sv	2026-12-24 22:26:55.245158211 +0000
+++ b/rtl/niu_reset_bridge.sv	2026-12-24 22:26:55.265985934 +0000
@@ -8,6 +8,7 @@
   input  logic       host_rst_n,
   output logic       host_clear,
   output logic       host_ready,
+  output logic       host_ready_next,
   output logic       host_fab_reset,
   output logic       host_busy,
   output logic [1:0] host_epoch,
@@ -84,10 +85,12 @@
       host_ready      <= 1'b0;
     end else begin
       host_quiet_last <= host_quiet;
-      host_ready      <= host_quiet & host_quiet_last;
+      host_ready      <= host_ready_next;
     end
   end
 
+  assign host_ready_next = host_quiet & host_quiet_last;
+
   assign host_clear     = (host_req & fab_ack_seen) | host_ack;
   assign host_fab_reset = host_ack;
   assign host_busy      = !host_quiet | !host_ready;
diff -ruN a/tb/tb_lonavala_niu.sv b/tb/tb_lonavala_niu.sv
--- a/tb/tb_lonavala_niu.sv	2026-12-24 22:26:55.245855196 +0000
+++ b/tb/tb_lonavala_niu.sv	2026-12-24 22:26:55.266383329 +0000
@@ -212,6 +212,31 @@
       end
     end
 
+  // READY of AW, W and AR at each host_clk edge from a fabric reset's assertion until it falls: the last edge at
+  // which it was high, and whether a handshake took place there
+  bit         fall_watch;
+  bit         fall_done [3];
+  real        fall_last_edge [3];
+  bit         fall_last_handshake [3];
+  int         fall_last_beat;
+  niu_ref_txn fall_last_write;
+
+  always @(posedge host_clk)
+    if (fall_watch)
+      for (int c = 0; c < 3; c++)
+        if (!fall_done[c]) begin
+          if ((c == 0 ? axi_awready : (c == 1 ? axi_wready : axi_arready)) === 1'b1) begin
+            fall_last_edge[c] = $realtime;
+            fall_last_handshake[c] = (c == 0 ? axi_awvalid : (c == 1 ? axi_wvalid : axi_arvalid)) === 1'b1;
+            if (c == 1) begin
+              fall_last_beat = host.w_beat;
+              fall_last_write = host.w_current;
+            end
+          end else begin
+            fall_done[c] = 1'b1;
+          end
+        end
+
   always @(negedge fab_clk)
     if (armed && fab_rst_n === 1'b0 && $realtime - fab_reset_time > fab_period && link_out_flit !== '0)
       fail($sformatf("link_out_flit is not idle during the fabric reset: %h", link_out_flit));
@@ -1794,6 +1819,122 @@
     end
   endtask
 
+  // READY falling after a fabric reset. One transfer waits on AW, on W in mid-burst or on AR, and the reset is
+  // asserted at a swept phase of host_clk while the transfer's VALID rises from about two cycles before it to four
+  // after it, so that some handshakes land in the last cycle in which READY is still high. A transfer accepted
+  // after the reset asserted, and a write whose beats were still arriving, must end with SLVERR, and one accepted
+  // once READY is back must not.
+  task automatic run_ready_fall();
+    string      names [3];
+    int         landed [3];
+    int         failed_by_reset [3];
+    real        phases [5];
+    niu_ref_txn t;
+    real        anchor;
+    real        reset_at;
+    int         trial;
+    bit         last_cycle;
+
+    names = '{"AW", "W", "AR"};
+    phases = '{0.05, 0.3, 0.55, 0.8, 0.97};
+    landed = '{0, 0, 0};
+    failed_by_reset = '{0, 0, 0};
+    trial = 0;
+    for (int c = 0; c < 3; c++)
+      for (int m = 0; m < 7; m++)
+        foreach (phases[p]) begin
+          drain(6000, "before a READY-fall case");
+
+          // the waiting transfer; the write of the W cases stops before one of its middle beats
+          if (c == 0) begin
+            t = make_write(4'(trial % 16), node_addr(6, 'h100 * trial), 8'd1, 3'd3, 2'd1, 0);
+          end else if (c == 1) begin
+            t = make_write(4'(trial % 16), node_addr(6, 'h100 * trial), 8'd15, 3'd3, 2'd1, 0);
+            t.pause_after = 1 + trial % 14;
+            t.pause_ns = 1.0e6;
+            issue(t);
+            while (!(host.w_current == t && host.w_beat == t.pause_after && axi_wvalid === 1'b0))
+              @(negedge host_clk);
+            host_cycles(4);
+          end else begin
+            t = make_read(4'(trial % 16), node_addr(7, 'h100 * trial), 8'd3, 3'd3, 2'd1);
+          end
+
+          @(posedge host_clk);
+          anchor = $realtime;
+          reset_at = anchor + (2.0 + phases[p]) * host_period;
+          fork
+            begin
+              #(reset_at - $realtime);
+              fall_done = '{0, 0, 0};
+              fall_last_edge = '{-1.0, -1.0, -1.0};
+              fall_last_handshake = '{0, 0, 0};
+              fall_last_write = null;
+              fall_watch = 1'b1;
+              pulse_fab_reset(4.0 * fab_period);
+            end
+            begin
+              // VALID rises at the falling edge after the m-th rising edge from the anchor
+              repeat (m) @(posedge host_clk);
+              if (c == 1) begin
+                host.w_pause_until = $realtime;
+              end else begin
+                issue(t);
+                // The access after the reset goes ahead of anything still queued, so the transfer must be on its
+                // channel first. A fabric reset shorter than the sweep can end before that.
+                while (t.state == TX_QUEUED && host.aw_current != t && host.ar_current != t)
+                  @(negedge host_clk);
+              end
+            end
+          join
+          access_after_reset(trial % 16, 4'((trial + 8) % 16));
+          fall_watch = 1'b0;
+          drain(6000, $sformatf("READY-fall case %s, VALID %0d cycles after the anchor, phase %0.2f", names[c], m,
+                                phases[p]));
+
+          if (!fall_done[c])
+            fail($sformatf("%s READY did not fall after the fabric reset at %0.3f ns", names[c], reset_at));
+          if (t.done_time < anchor)
+            fail($sformatf("%s case at %0.3f ns: the transfer never completed", names[c], reset_at));
+          if (c == 1) begin
+            last_cycle = fall_last_handshake[1] && fall_last_write == t && fall_last_beat > 0 &&
+                         fall_last_beat < t.len;
+            if (t.w_last_time > reset_at) begin
+              failed_by_reset[1]++;
+              if (!t.error_seen)
+                fail($sformatf("write whose beats were still arriving at the fabric reset (%0.3f ns) did not end with SLVERR",
+                               reset_at));
+            end
+          end else begin
+            last_cycle = fall_last_handshake[c] && t.accept_time > fall_last_edge[c] - 0.01 &&
+                         t.accept_time < fall_last_edge[c] + 0.01;
+            if (t.accept_time > reset_at && t.accept_time < fall_last_edge[c] + 0.01) begin
+              failed_by_reset[c]++;
+              if (!t.error_seen)
+                fail($sformatf("%s accepted at %0.3f ns, after the fabric reset at %0.3f ns, did not end with SLVERR",
+                               names[c], t.accept_time, reset_at));
+            end
+            if (t.accept_time > fall_last_edge[c] + 0.01 && t.error_seen)
+              fail($sformatf("%s accepted at %0.3f ns, once READY was back after the fabric reset, ended with SLVERR",
+                             names[c], t.accept_time));
+          end
+          if (last_cycle && fall_last_edge[c] > reset_at) begin
+            landed[c]++;
+            note($sformatf("%s handshake in the last READY cycle at %0.3f ns, fabric reset at %0.3f ns", names[c],
+                           fall_last_edge[c], reset_at));
+          end
+          trial++;
+        end
+
+    $display("handshakes in the last READY cycle after a fabric reset: AW %0d, W in mid-burst %0d, AR %0d of %0d cases each",
+             landed[0], landed[1], landed[2], 7 * $size(phases));
+    $display("transfers failed by the reset with SLVERR: AW %0d, W %0d, AR %0d", failed_by_reset[0],
+             failed_by_reset[1], failed_by_reset[2]);
+    foreach (landed[c])
+      if (landed[c] == 0)
+        fail($sformatf("no %s handshake landed in the last cycle in which READY was high", names[c]));
+  endtask
+
   // configuration registers, counters, safety self-test
 
   task automatic clear_counters();
@@ -2332,8 +2473,16 @@
       "link_errors":  run_link_errors();
       "multi_source": run_multi_source();
       "host_reset":   run_host_reset();
-      "fab_reset":    run_fab_reset();
+      // the design description allows 12 runs, so the READY-fall cases also follow the fabric reset run
+      "fab_reset": begin
+        run_fab_reset();
+        if ($test$plusargs("ready_fall")) begin
+          drain(40000, "fabric reset run");
+          run_ready_fall();
+        end
+      end
       "both_resets":  run_both_resets();
+      "ready_fall":   run_ready_fall();
       "config":       run_config();
       "wake":         run_wake();
       "pause":        run_pause();
diff -ruN a/tests/pulse/tb_pulse.sv b/tests/pulse/tb_pulse.sv
--- a/tests/pulse/tb_pulse.sv	2026-12-24 22:26:55.248555393 +0000
+++ b/tests/pulse/tb_pulse.sv	2026-12-24 22:26:55.267075685 +0000
@@ -8,7 +8,7 @@
   localparam realtime SCAN_PERIOD = 40.0;
   localparam realtime TESTER_WINDOW = 16.0;
   // The first session shifts the longest chain of the final netlist in full, the others a few cycles
-  localparam int LONGEST_CHAIN = 869;
+  localparam int LONGEST_CHAIN = 870;
 
   // Segments of the sequence, one per state of the test ports
   localparam int SEGMENT_FUNC      = 0;
