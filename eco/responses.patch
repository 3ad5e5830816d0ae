diff -ruN a/rtl/lonavala_niu.sv b/rtl/lonavala_niu.sv
--- a/rtl/lonavala_niu.sv
+++ b/rtl/lonavala_niu.sv
@@ -222,6 +222,8 @@
   logic [CW-1:0]         b_free;
   logic                  b_valid;
   b_entry_t              b_data;
+  logic                  b_next_valid;
+  b_entry_t              b_next_data;
   logic                  b_pop;
 
   niu_async_fifo #(.WIDTH(AW_W), .DEPTH(FIFO_DEPTH)) u_aw_fifo (
@@ -325,8 +327,8 @@
     .rd_count  (),
     .rd_entries(),
     .rd_index  (),
-    .rd_next_valid(),
-    .rd_next_data ()
+    .rd_next_valid(b_next_valid),
+    .rd_next_data (b_next_data)
   );
 
   // Host domain
@@ -384,6 +386,8 @@
     .r_pop         (r_pop),
     .b_valid       (b_valid),
     .b_data        (b_data),
+    .b_next_valid  (b_next_valid),
+    .b_next_id     (b_next_data.id),
     .b_pop         (b_pop),
     .ready         (host_ready),
     .ready_next    (host_ready_next),
diff -ruN a/rtl/niu_host_core.sv b/rtl/niu_host_core.sv
--- a/rtl/niu_host_core.sv
+++ b/rtl/niu_host_core.sv
@@ -54,6 +54,8 @@
   output logic        r_pop,
   input  logic        b_valid,
   input  b_entry_t    b_data,
+  input  logic        b_next_valid,
+  input  logic [3:0]  b_next_id,
   output logic        b_pop,
 
   input  logic        ready,
@@ -189,6 +191,8 @@
     .r_pop         (r_pop),
     .b_valid       (b_valid),
     .b_data        (b_data),
+    .b_next_valid  (b_next_valid),
+    .b_next_id     (b_next_id),
     .b_pop         (b_pop),
     .r_beat_valid  (r_beat_valid),
     .r_beat        (r_beat),
diff -ruN a/rtl/niu_host_tracker.sv b/rtl/niu_host_tracker.sv
--- a/rtl/niu_host_tracker.sv
+++ b/rtl/niu_host_tracker.sv
@@ -3,6 +3,8 @@
 // list may answer. A fabric response answers the head of its id unless that
 // head is failed; failed heads are answered here with SLVERR. A reset of the
 // fabric fails every entry, and a read in progress finishes with SLVERR beats.
+// An entry whose list predecessor has sent its last beat counts as a head from
+// then on, so that it can answer before the predecessor is freed.
 module niu_host_tracker
   import niu_pkg::*;
 (
@@ -31,6 +33,8 @@
   output logic       r_pop,
   input  logic       b_valid,
   input  b_entry_t   b_data,
+  input  logic       b_next_valid,
+  input  logic [3:0] b_next_id,
   output logic       b_pop,
 
   output logic       r_beat_valid,
@@ -92,12 +96,26 @@
   logic [ENTRIES-1:0] rd_promoted;
   logic [ENTRIES-1:0] rd_tail;
   logic [ENTRIES-1:0] rd_finish;
+  logic [ENTRIES-1:0] rd_after_sent;
+  logic [ENTRIES-1:0] rd_first;
 
   assign rd_table_full = &rd_valid;
   assign rd_slot       = lowest(~rd_valid);
   assign rd_freed      = r_done ? decode(r_done_entry) : '0;
   assign rd_promoted   = (r_done && rd_linked[r_done_entry]) ? decode(rd_next[r_done_entry]) : '0;
 
+  // Heads, and entries behind one that has sent or is sending its last beat
+  always_comb begin
+    rd_after_sent = '0;
+    for (int i = 0; i < ENTRIES; i++) begin
+      if (rd_valid[i] && rd_linked[i] && (rd_sent[i] || rd_finish[i])) begin
+        rd_after_sent = rd_after_sent | decode(rd_next[i]);
+      end
+    end
+  end
+
+  assign rd_first = rd_head | rd_after_sent;
+
   // Valid bits after the next edge of clk, which passes only while the root
   // gate is open
   logic [ENTRIES-1:0] rd_valid_next;
@@ -188,12 +206,25 @@
   logic [ENTRIES-1:0] wr_promoted;
   logic [ENTRIES-1:0] wr_tail;
   logic [ENTRIES-1:0] wr_finish;
+  logic [ENTRIES-1:0] wr_after_sent;
+  logic [ENTRIES-1:0] wr_first;
 
   assign wr_table_full = &wr_valid;
   assign wr_slot       = lowest(~wr_valid);
   assign wr_freed      = b_done ? decode(b_done_entry) : '0;
   assign wr_promoted   = (b_done && wr_linked[b_done_entry]) ? decode(wr_next[b_done_entry]) : '0;
 
+  always_comb begin
+    wr_after_sent = '0;
+    for (int i = 0; i < ENTRIES; i++) begin
+      if (wr_valid[i] && wr_linked[i] && (wr_sent[i] || wr_finish[i])) begin
+        wr_after_sent = wr_after_sent | decode(wr_next[i]);
+      end
+    end
+  end
+
+  assign wr_first = wr_head | wr_after_sent;
+
   logic [ENTRIES-1:0] wr_valid_next;
 
   always_comb begin
@@ -267,10 +298,10 @@
   end
 
   // Registered lookups: the head entry of the FIFO head's id, and a failed
-  // head to answer locally, which leaves out the read that finishes. In a cycle
-  // that pops the R FIFO, the R lookup is made for the entry behind its head
-  // and leaves that read out too, so that the next burst can start right after
-  // the last beat.
+  // head to answer locally, which leaves out the answer that finishes. In a
+  // cycle that pops a FIFO, its lookup is made for the entry behind its head
+  // and leaves that answer out too, so that the next one can start in the next
+  // cycle.
   logic [ENTRIES-1:0] r_match;
   logic [ENTRIES-1:0] r_next_match;
   logic [ENTRIES-1:0] r_failed_heads;
@@ -283,6 +314,7 @@
   logic [3:0]         r_fail_entry;
 
   logic [ENTRIES-1:0] b_match;
+  logic [ENTRIES-1:0] b_next_match;
   logic [ENTRIES-1:0] b_failed_heads;
   logic               b_look_valid;
   logic               b_look_hit;
@@ -293,11 +325,12 @@
 
   always_comb begin
     for (int i = 0; i < ENTRIES; i++) begin
-      r_match[i]        = rd_valid[i] & rd_head[i] & !rd_sent[i] & (rd_id[i] == r_data.id);
-      r_next_match[i]   = rd_valid[i] & rd_head[i] & !rd_sent[i] & !rd_finish[i] & (rd_id[i] == r_next_id);
-      r_failed_heads[i] = rd_valid[i] & rd_head[i] & rd_error[i] & !rd_sent[i] & !rd_finish[i];
-      b_match[i]        = wr_valid[i] & wr_head[i] & !wr_sent[i] & (wr_id[i] == b_data.id);
-      b_failed_heads[i] = wr_valid[i] & wr_head[i] & wr_error[i] & !wr_sent[i] & !wr_finish[i];
+      r_match[i]        = rd_valid[i] & rd_first[i] & !rd_sent[i] & !rd_finish[i] & (rd_id[i] == r_data.id);
+      r_next_match[i]   = rd_valid[i] & rd_first[i] & !rd_sent[i] & !rd_finish[i] & (rd_id[i] == r_next_id);
+      r_failed_heads[i] = rd_valid[i] & rd_first[i] & rd_error[i] & !rd_sent[i] & !rd_finish[i];
+      b_match[i]        = wr_valid[i] & wr_first[i] & !wr_sent[i] & !wr_finish[i] & (wr_id[i] == b_data.id);
+      b_next_match[i]   = wr_valid[i] & wr_first[i] & !wr_sent[i] & !wr_finish[i] & (wr_id[i] == b_next_id);
+      b_failed_heads[i] = wr_valid[i] & wr_first[i] & wr_error[i] & !wr_sent[i] & !wr_finish[i];
     end
   end
 
@@ -310,7 +343,7 @@
     end else begin
       r_look_valid <= ready & (r_pop ? r_next_valid : r_valid);
       r_fail_valid <= |r_failed_heads;
-      b_look_valid <= b_valid & !b_pop & ready;
+      b_look_valid <= ready & (b_pop ? b_next_valid : b_valid);
       b_fail_valid <= |b_failed_heads;
     end
   end
@@ -328,9 +361,15 @@
       r_look_entry  <= onehot_index(r_match);
     end
     r_fail_entry  <= lowest(r_failed_heads);
-    b_look_hit    <= |b_match;
-    b_look_error  <= |(b_match & wr_error);
-    b_look_entry  <= onehot_index(b_match);
+    if (b_pop) begin
+      b_look_hit   <= |b_next_match;
+      b_look_error <= |(b_next_match & wr_error);
+      b_look_entry <= onehot_index(b_next_match);
+    end else begin
+      b_look_hit   <= |b_match;
+      b_look_error <= |(b_match & wr_error);
+      b_look_entry <= onehot_index(b_match);
+    end
     b_fail_entry  <= lowest(b_failed_heads);
   end
 
diff -ruN a/rtl/niu_rx_check.sv b/rtl/niu_rx_check.sv
--- a/rtl/niu_rx_check.sv
+++ b/rtl/niu_rx_check.sv
@@ -273,10 +273,18 @@
   logic live_data;
   logic live_tail;
 
+  logic pkt_flit;
+  logic pkt_end;
+
+  // A damaged flit takes a place in the packet like a body flit, unless its
+  // intact framing names a control or idle flit, and the flit at the packet's
+  // length ends it, whatever that flit is
+  assign pkt_flit   = is_body || (dec_bad && (dec_frame_error || !(dec_type == FT_CONTROL || dec_type == FT_IDLE)));
+  assign pkt_end    = pkt_beats == pkt_len;
   assign live       = pkt_open && !pkt_discard;
-  assign live_error = live && (dec_bad || is_header || is_strobe || (is_data && pkt_beats == pkt_len) || (is_tail && pkt_beats != pkt_len));
-  assign live_data  = live && is_data && (pkt_beats != pkt_len);
-  assign live_tail  = live && is_tail && (pkt_beats == pkt_len);
+  assign live_error = live && (dec_bad || is_header || is_strobe || (is_data && pkt_end) || (is_tail && !pkt_end));
+  assign live_data  = live && is_data && !pkt_end;
+  assign live_tail  = live && is_tail && pkt_end;
 
   // Header outside an accepted packet
   logic fresh_header;
@@ -409,16 +417,20 @@
       pkt_head_seq   <= head_seq;
       pkt_index      <= head_index;
     end else if (live_error) begin
-      // A header or a short tail ends the packet; the rest of a broken packet is dropped silently
-      pkt_open    <= !(is_header || is_tail);
+      // A header, a short tail or the flit at the packet's length ends the
+      // packet; the rest of a broken packet is dropped silently
+      pkt_open    <= !(is_header || is_tail || (pkt_flit && pkt_end));
       pkt_discard <= 1'b1;
+      pkt_beats   <= pkt_beats + 4'(pkt_flit);
     end else if (marker_close) begin
       pkt_open <= 1'b0;
     end else if (live_data) begin
       pkt_beats <= pkt_beats + 4'd1;
       pkt_seq   <= pkt_seq + 10'd1;
-    end else if (is_tail && pkt_open) begin
+    end else if (pkt_open && (is_tail || (pkt_flit && pkt_end))) begin
       pkt_open <= 1'b0;
+    end else if (pkt_open && pkt_flit) begin
+      pkt_beats <= pkt_beats + 4'd1;
     end
   end
 
diff -ruN a/tb/tb_lonavala_niu.sv b/tb/tb_lonavala_niu.sv
--- a/tb/tb_lonavala_niu.sv
+++ b/tb/tb_lonavala_niu.sv
@@ -767,6 +767,9 @@
     real alone_rate;
     real alone_bound;
     real mixed_bound;
+    real one_id_rate;
+    real single_rate;
+    real single_bound;
 
     for (int n = 0; n < 16; n++) begin
       fabric.latency_min[n] = 2;
@@ -844,7 +847,16 @@
     drain(20000, "mixed phase");
 
     // reads alone, after the power window
-    sustained_reads(alone_rate);
+    sustained_reads(1'b0, alone_rate);
+
+    // one ID to one node, answered 1 to 3 cycles after each request and acknowledged at once
+    fabric.latency_min[3] = 1;
+    fabric.latency_max[3] = 3;
+    fabric.ack_latency = 1;
+    sustained_reads(1'b1, one_id_rate);
+    fabric.latency_min[3] = 2;
+    fabric.latency_max[3] = 8;
+    fabric.ack_latency = 6;
 
     $display("FIGURE write16_cycles %0d", fabric.write16_max);
     $display("FIGURE write16_strobe_cycles %0d", fabric.write16_strobe_max);
@@ -855,6 +867,7 @@
     $display("FIGURE out_flits_per_cycle %0.3f", out_rate);
     $display("FIGURE in_flits_per_cycle %0.3f", in_rate);
     $display("FIGURE read_beats_per_host_cycle %0.3f", alone_rate);
+    $display("FIGURE one_id_read_beats_per_host_cycle %0.3f", one_id_rate);
 
     // Reads alone: a 16-beat answer is 17 flits toward the block, and the fabric's ACKs of our requests take at most
     // one slot in ack_interval. Half a host_clk cycle a burst is allowed for the crossing, a whole one is a fault.
@@ -863,10 +876,15 @@
     // fewer toward it. 10% covers slots left idle while control flits wait for a packet to end.
     mixed_bound = 0.9 * stream_limit(16.0 / 20.0);
     $display("read_beats_per_host_cycle bound %0.3f", alone_bound);
+    $display("one_id_read_beats_per_host_cycle bound %0.3f", alone_bound);
     $display("mixed_write_beats_per_host_cycle bound %0.3f", mixed_bound);
     $display("mixed_read_beats_per_host_cycle bound %0.3f", mixed_bound);
     if (alone_rate < alone_bound)
       fail($sformatf("reads alone at %0.3f beats per host cycle, below %0.3f", alone_rate, alone_bound));
+    // AXI lets the first beat of a read follow the last beat of the read before it with the same ID in the next
+    // cycle, so one ID is held to the same bound as eight
+    if (one_id_rate < alone_bound)
+      fail($sformatf("reads with one ID at %0.3f beats per host cycle, below %0.3f", one_id_rate, alone_bound));
     if (mixed_write_rate < mixed_bound || read_rate < mixed_bound)
       fail($sformatf("mixed phase at %0.3f write and %0.3f read beats per host cycle, below %0.3f", mixed_write_rate,
                      read_rate, mixed_bound));
@@ -894,11 +912,22 @@
 
     // answers held in the block, then read out
     drained_reads();
+    drained_writes();
+
+    // A single-beat write is two flits toward the fabric, and our ACK of its response takes at most one more slot,
+    // so the link carries at least a third of a write per fab_clk cycle, and the AXI channels one write per host_clk
+    // cycle. The margin of 10% is the mixed phase's.
+    single_writes(single_rate);
+    single_bound = 0.9 * stream_limit(1.0 / 3.0);
+    $display("FIGURE single_write_per_host_cycle %0.3f", single_rate);
+    $display("single_write_per_host_cycle bound %0.3f", single_bound);
+    if (single_rate < single_bound)
+      fail($sformatf("single-beat writes at %0.3f per host cycle, below %0.3f", single_rate, single_bound));
   endtask
 
-  // Sustained reads: four 16-beat INCR reads always waiting at the master, to eight nodes with an ID each. The
-  // rate is taken over 32 bursts once 8 have finished, while the master still has reads to offer.
-  task automatic sustained_reads(output real rate);
+  // Sustained reads: four 16-beat INCR reads always waiting at the master, to eight nodes with an ID each, or with
+  // ID 5 to node 3. The rate is taken over 32 bursts once 8 have finished, while the master still has reads to offer.
+  task automatic sustained_reads(bit one_id, output real rate);
     int issued;
     int first;
     bit started;
@@ -913,7 +942,10 @@
     time0 = 0.0;
     while (reads_done < first + 40) begin
       while (issued < 64 && host_ar_queue.size() < 4) begin
-        issue(make_read(issued % 8, node_addr(issued % 8, 'h7_0000 + 128 * issued), 8'd15, 3'd3, 2'd1));
+        if (one_id)
+          issue(make_read(4'd5, node_addr(3, 'h7_8000 + 128 * issued), 8'd15, 3'd3, 2'd1));
+        else
+          issue(make_read(issued % 8, node_addr(issued % 8, 'h7_0000 + 128 * issued), 8'd15, 3'd3, 2'd1));
         issued++;
       end
       @(negedge host_clk);
@@ -927,8 +959,8 @@
     end
     rate = real'(host.r_beats - beats0) / (($realtime - time0) / host_period);
     if (starved)
-      fail("read phase: the master ran out of reads inside the window");
-    drain(20000, "read phase");
+      fail($sformatf("%s: the master ran out of reads inside the window", one_id ? "one-ID read phase" : "read phase"));
+    drain(20000, one_id ? "one-ID read phase" : "read phase");
   endtask
 
   // Drained reads: with RREADY low, 16 reads of 16 beats with 16 IDs fill the outstanding table, and their answers
@@ -973,11 +1005,11 @@
 
       // every answer sent and acknowledged
       if (held != 0) begin
-        drained_wait(reads, held, round, "answers of the nodes not held");
+        drained_wait(reads, held, $sformatf("drained reads, round %0d: answers of the nodes not held", round));
         for (int n = 0; n < 16; n++)
           fabric.hold[n] = 1'b0;
       end
-      drained_wait(reads, 16'h0000, round, "answers");
+      drained_wait(reads, 16'h0000, $sformatf("drained reads, round %0d: answers", round));
 
       // An ACK names only packets that the block has taken whole, so every answer is in the receive buffer now. The
       // margin of 16 cycles of the slower clock covers the readout's path into the R FIFO and the write pointer's
@@ -1033,7 +1065,7 @@
   endtask
 
   // wait until the fabric has sent every answer, except those of the held nodes, and the block has acknowledged them
-  task automatic drained_wait(niu_ref_txn reads [16], bit [15:0] held, int round, string what);
+  task automatic drained_wait(niu_ref_txn txns [16], bit [15:0] held, string what);
     bit waiting;
     int n;
     n = 0;
@@ -1041,17 +1073,163 @@
       @(negedge fab_clk);
       n++;
       waiting = fabric.current != null;
-      foreach (reads[k])
-        if (!held[reads[k].addr[31:28]])
-          waiting |= reads[k].state != TX_ANSWERED || fabric.stored[reads[k].addr[31:28]].size() > 0;
+      foreach (txns[k])
+        if (!held[txns[k].addr[31:28]])
+          waiting |= txns[k].state != TX_ANSWERED || fabric.stored[txns[k].addr[31:28]].size() > 0;
       if (waiting && n > fab_limit(4000)) begin
-        fail($sformatf("drained reads, round %0d: %s not sent and acknowledged after %0d cycles: %s", round, what, n,
-                       state_text()));
+        fail($sformatf("%s not sent and acknowledged after %0d cycles: %s", what, n, state_text()));
         return;
       end
     end while (waiting);
   endtask
 
+  // Drained writes: with BREADY low, 16 single-beat writes with 16 IDs to nodes 0 to 7 are answered, and the answers
+  // wait in the block for 100 host_clk cycles more. BREADY then stays high, and BVALID must be high in every host_clk
+  // cycle until the 16th response is taken. The second round takes the IDs in the other order.
+  task automatic drained_writes();
+    niu_ref_txn writes [16];
+    bit judged;
+    bit [3:0] id;
+    int gaps;
+    int round_gaps;
+    int taken;
+    int limit;
+    string order;
+
+    judged = fab_period < host_period;
+    limit = 64 + int'($ceil(64.0 * (fab_period > host_period ? fab_period / host_period : 1.0)));
+    if (!judged)
+      skipped("BVALID high in every cycle of drained writes",
+              "fab_clk is not faster than host_clk, so the B FIFO can't be refilled as fast as the host takes responses");
+    gaps = 0;
+    for (int round = 0; round < 2; round++) begin
+      host.bready_rate = 0;
+      for (int k = 0; k < 16; k++) begin
+        id = round == 0 ? 4'(k) : 4'(15 - k);
+        writes[k] = make_write(id, node_addr(k % 8, 'hB_0000 + 64 * (16 * round + k)), 8'd0, 3'd3, 2'd1, 0);
+        issue(writes[k]);
+      end
+      drained_wait(writes, 16'h0000, $sformatf("drained writes, round %0d: answers", round));
+      host_cycles(100);
+
+      // BREADY held high until the 16th response
+      @(posedge host_clk);
+      host.bready_rate = 1000;
+      taken = 0;
+      round_gaps = 0;
+      order = "";
+      for (int n = 0; taken < 16 && n < limit; n++) begin
+        @(negedge host_clk);
+        if (axi_bvalid === 1'b1) begin
+          taken++;
+          order = {order, $sformatf(" %0d", axi_bid)};
+        end else begin
+          // the first idle cycle of a round is reported, and the round's count below
+          round_gaps++;
+          if (judged && round_gaps == 1)
+            fail($sformatf("drained writes, round %0d: idle B cycle after %0d of 16 responses", round, taken));
+        end
+      end
+      $display("drained writes, round %0d: responses by ID%s, %0d idle cycles", round, order, round_gaps);
+      gaps += round_gaps;
+      host_cycles(2);
+      foreach (writes[k])
+        if (writes[k].done_time == 0.0)
+          fail($sformatf("drained writes, round %0d: write ID %0d not answered in %0d host_clk cycles", round,
+                         writes[k].id, limit));
+    end
+    host.bready_rate = 1000;
+    if (judged)
+      $display("FIGURE drained_write_gaps %0d", gaps);
+    else
+      $display("drained_write_gaps %0d, not judged", gaps);
+    drain(20000, "drained writes");
+  endtask
+
+  // Single-beat writes: eight always waiting at the master, with IDs 0 to 7 to nodes 0 to 7, and BREADY high. The
+  // rate is taken over 128 writes once 16 have finished, while the master still has writes to offer. The cycles in
+  // which AWREADY, WREADY or BVALID was low are counted over the same window, to show where a low rate comes from.
+  // BVALID must not be low while an answer has waited in the block for 10 host_clk cycles, since the B path must
+  // not set the rate. An answer is taken to be in the block 20 fab_clk cycles after the fabric sent it, which
+  // covers the receive path and the crossing (14 to 15 host_clk cycles from the fabric's TAIL to the B handshake at
+  // the rated clocks, 8 to 10 at a host_clk of 40 ns, with no wait).
+  task automatic single_writes(output real rate);
+    niu_ref_txn sent [$];
+    niu_ref_txn t;
+    int waiting_idle;
+    bit answer_waits;
+    int issued;
+    int first;
+    bit started;
+    bit starved;
+    int done0;
+    real time0;
+    int cycles;
+    int aw_low;
+    int w_low;
+    int b_low;
+    int aw_low_outstanding;
+    issued = 0;
+    cycles = 0;
+    waiting_idle = 0;
+    aw_low = 0;
+    w_low = 0;
+    b_low = 0;
+    aw_low_outstanding = 0;
+    first = writes_done;
+    started = 1'b0;
+    starved = 1'b0;
+    done0 = 0;
+    time0 = 0.0;
+    while (writes_done < first + 144) begin
+      while (issued < 192 && host_aw_queue.size() < 8) begin
+        t = make_write(4'(issued % 8), node_addr(issued % 8, 'hC_0000 + 64 * issued), 8'd0, 3'd3, 2'd1, 0);
+        issue(t);
+        sent.push_back(t);
+        issued++;
+      end
+      @(negedge host_clk);
+      if (started && host_aw_queue.size() == 0)
+        starved = 1'b1;
+      while (sent.size() > 0 && sent[0].done_time != 0.0)
+        void'(sent.pop_front());
+      if (started) begin
+        cycles++;
+        answer_waits = 1'b0;
+        foreach (sent[k])
+          if (sent[k].done_time == 0.0 && sent[k].answer_sent &&
+              $realtime - sent[k].answer_time >= 20.0 * fab_period + 10.0 * host_period)
+            answer_waits = 1'b1;
+        if (axi_bvalid !== 1'b1 && answer_waits)
+          waiting_idle++;
+        if (axi_awvalid === 1'b1 && axi_awready !== 1'b1) begin
+          aw_low++;
+          if (sb_write_count() > aw_low_outstanding)
+            aw_low_outstanding = sb_write_count();
+        end
+        if (axi_wvalid === 1'b1 && axi_wready !== 1'b1)
+          w_low++;
+        if (axi_bvalid !== 1'b1)
+          b_low++;
+      end
+      if (!started && writes_done >= first + 16) begin
+        started = 1'b1;
+        done0 = writes_done;
+        time0 = $realtime;
+      end
+    end
+    rate = real'(writes_done - done0) / (($realtime - time0) / host_period);
+    $display("single-beat writes: %0d host_clk cycles, AWREADY low in %0d with at most %0d writes outstanding, WREADY low in %0d, BVALID low in %0d",
+             cycles, aw_low, aw_low_outstanding, w_low, b_low);
+    $display("FIGURE single_write_b_idle_waiting %0d", waiting_idle);
+    if (waiting_idle > 0)
+      fail($sformatf("single-beat writes: BVALID low in %0d host_clk cycles while an answer had waited in the block for 10",
+                     waiting_idle));
+    if (starved)
+      fail("single-beat write phase: the master ran out of writes inside the window");
+    drain(20000, "single-beat write phase");
+  endtask
+
   // idle: clocks running, nothing to do
 
   task automatic run_idle();
@@ -1250,6 +1428,95 @@
                      nacks + timer_replays));
   endtask
 
+  // Node 10 answers a 3-beat read, and in the cycle after its TAIL comes a lone DATA flit, or an unrequested answer
+  // of node 12 (HEAD_RSP and TAIL) whose header is uncorrectable. The header's len ends the packet at the TAIL,
+  // whatever the TAIL's check bits say, so the flits behind it are outside a packet. The answer's DATA flit 1, its
+  // TAIL or both get two payload bits flipped.
+  task automatic behind_tail_case(string name, bit data_damaged, bit tail_damaged, bit other_node, int uncorrectable,
+                                  int dropped);
+    niu_ref_txn t;
+    niu_ref_fault faults [$];
+    header_t h;
+    bit [79:0] behind [$];
+    bit [79:0] previous;
+    int nacks0;
+    int replays0;
+    int other_nacks0;
+    int n;
+
+    drain(4000, {name, ": before"});
+    for (int c = CNT_UNCORRECTABLE; c <= CNT_DROPPED; c++)
+      cfg_write(REG_COUNT + c, 32'h0);
+    nacks0 = fabric.node_nacks[10];
+    replays0 = fabric.node_replays[10];
+    other_nacks0 = fabric.node_nacks[12];
+    if (data_damaged)
+      faults.push_back(new_fault(10, 1, -1, mask_bits(0, 63, 2), 1'b0));
+    if (tail_damaged)
+      faults.push_back(new_fault(10, 3, -1, mask_bits(0, 63, 2), 1'b0));
+    foreach (faults[k])
+      fabric.add_in_fault(faults[k]);
+
+    if (other_node) begin
+      h = '0;
+      h.seq = fabric.next_seq[12];
+      h.node = 4'd12;
+      h.axi_id = 4'd12;
+      h.opcode = OP_READ_DATA;
+      h.epoch = host_epoch;
+      behind.push_back(make_flit(FLIT_HEAD_RSP, h) ^ mask_bits(0, 63, 2));
+      behind.push_back(make_flit(FLIT_TAIL, random64()));
+    end else begin
+      behind.push_back(make_flit(FLIT_DATA, random64()));
+    end
+
+    t = make_read(4'd3, node_addr(10, 'h8_0000 + 'h100 * random_below(256)), 8'd2, 3'd3, 2'd1);
+    issue(t);
+
+    // The fabric model sends queued control flits only between packets, so flits queued while the answer is on the
+    // link leave right behind its TAIL.
+    n = 0;
+    while ((fabric.current == null || fabric.current.node != 10) && n < 2000) begin
+      @(negedge fab_clk);
+      n++;
+    end
+    if (n >= 2000)
+      fail($sformatf("%s: node 10 did not answer", name));
+    foreach (behind[k])
+      fabric.send_control_later(behind[k], 0);
+
+    // the first of them in the cycle after the TAIL
+    previous = '0;
+    n = 0;
+    while (n < 200) begin
+      @(posedge fab_clk);
+      n++;
+      if (link_in_flit === behind[0])
+        break;
+      previous = link_in_flit;
+    end
+    if (n >= 200)
+      fail($sformatf("%s: the flits behind the TAIL never left", name));
+    else if (previous[75:72] !== FLIT_TAIL)
+      fail($sformatf("%s: the flits behind the answer came after %s, not its TAIL", name, flit_text(previous)));
+
+    drain(8000, name);
+    foreach (faults[k])
+      if (!faults[k].fired)
+        fail($sformatf("%s: the fault never fired", name));
+    if (t.done_time == 0.0 || t.beats_done != 3)
+      fail($sformatf("%s: the read got %0d of 3 beats", name, t.beats_done));
+    if (fabric.node_nacks[10] - nacks0 != 1 || fabric.node_replays[10] - replays0 != 1)
+      fail($sformatf("%s: %0d NACKs of node 10 and %0d replays, expected one each", name,
+                     fabric.node_nacks[10] - nacks0, fabric.node_replays[10] - replays0));
+    if (fabric.node_nacks[12] != other_nacks0)
+      fail($sformatf("%s: node 12 was NACKed", name));
+    expect_count(CNT_UNCORRECTABLE, uncorrectable, name);
+    expect_count(CNT_FRAMING, 0, name);
+    expect_count(CNT_GAP, 1, name);
+    expect_count(CNT_DROPPED, dropped, name);
+  endtask
+
   task automatic outbound_case(string name, niu_ref_fault f, int markers, int nacks);
     int markers0;
     int nacks0;
@@ -1298,6 +1565,13 @@
     f = new_fault(2, 4, -1, mask_ecc_double(), 1'b0);
     f.burst = 5;
     inbound_case("burst of errors in one packet", f, 2, 1, 1, 0);
+
+    // flits behind the length of a damaged or discarded answer are outside a packet
+    behind_tail_case("lone DATA flit behind an uncorrectable TAIL", 1'b0, 1'b1, 1'b0, 1, 1);
+    behind_tail_case("damaged header of node 12 behind an uncorrectable TAIL", 1'b0, 1'b1, 1'b1, 2, 2);
+    behind_tail_case("lone DATA flit behind an uncorrectable DATA flit", 1'b1, 1'b0, 1'b0, 1, 1);
+    behind_tail_case("lone DATA flit behind the uncorrectable TAIL of a discarded answer", 1'b1, 1'b1, 1'b0, 2, 1);
+
     // a lost ACK of ours is covered by the next one
     f = new_fault(-1, -1, FLIT_CONTROL, mask_ecc_double(), 1'b0);
     f.control_kind = CTRL_ACK;
diff -ruN a/tests/unit/rx_check_tb.sv b/tests/unit/rx_check_tb.sv
--- a/tests/unit/rx_check_tb.sv
+++ b/tests/unit/rx_check_tb.sv
@@ -954,7 +954,124 @@
     fabric_seq[13] = seq_b;
     send_one(write_response(13, 1));
     expect_write(13, seq_b, 1);
-    end_case("packet length and framing rules", 0, 0, 0, 4, 1);
+    // The packet ends at its length: the TAIL of the packet with an extra DATA flit, and the TAIL pushed out by
+    // the STROBE flit, arrive outside a packet, beside the header inside an open packet
+    end_case("packet length and framing rules", 0, 0, 0, 4, 3);
+
+    // An uncorrectable flit in the TAIL's place ends the packet, live or discarded, so the flits behind it are
+    // outside a packet. A damaged header outside a packet and the TAIL after it are dropped too.
+    begin_case();
+    seq_a = fabric_seq[10];
+    packet = read_packet(10, 6, 2);
+    packet[3] = flip_bits(packet[3], 20, 21);
+    send(packet);
+    send_one(flit(T_DATA, 64'h5A));
+    expect_nack.push_back({4'd10, 10'(seq_a)});
+    send_one(control_flit(K_REPLAY, 4'd10, 10'(seq_a)));
+    expect_marker.push_back(4'd10);
+    fabric_seq[10] = seq_a;
+    send(read_packet(10, 6, 2));
+    expect_read(10, seq_a, 6, 2);
+    end_case("uncorrectable tail", 0, 1, 0, 1, 1);
+
+    begin_case();
+    seq_a = fabric_seq[10];
+    packet = read_packet(10, 6, 2);
+    packet[3] = flip_bits(packet[3], 30, 31);
+    send(packet);
+    seq_b = fabric_seq[12];
+    packet = read_packet(12, 2, 0);
+    packet[0] = flip_bits(packet[0], 5, 6);
+    send(packet);
+    fabric_seq[12] = seq_b;
+    expect_nack.push_back({4'd10, 10'(seq_a)});
+    send_one(control_flit(K_REPLAY, 4'd10, 10'(seq_a)));
+    expect_marker.push_back(4'd10);
+    fabric_seq[10] = seq_a;
+    send(read_packet(10, 6, 2));
+    expect_read(10, seq_a, 6, 2);
+    end_case("uncorrectable tail, damaged header behind it", 0, 2, 0, 1, 2);
+
+    begin_case();
+    seq_a = fabric_seq[10];
+    packet = read_packet(10, 6, 2);
+    packet[1] = flip_bits(packet[1], 40, 41);
+    packet[3] = flip_bits(packet[3], 20, 21);
+    send(packet);
+    send_one(flit(T_DATA, 64'h5B));
+    expect_nack.push_back({4'd10, 10'(seq_a)});
+    send_one(control_flit(K_REPLAY, 4'd10, 10'(seq_a)));
+    expect_marker.push_back(4'd10);
+    fabric_seq[10] = seq_a;
+    send(read_packet(10, 6, 2));
+    expect_read(10, seq_a, 6, 2);
+    end_case("discarded packet, uncorrectable tail", 0, 2, 0, 1, 1);
+
+    begin_case();
+    seq_a = fabric_seq[10];
+    packet = read_packet(10, 6, 2);
+    packet[2] = flip_bits(packet[2], 20, 21);
+    send(packet);
+    send_one(flit(T_DATA, 64'h5C));
+    expect_nack.push_back({4'd10, 10'(seq_a)});
+    send_one(control_flit(K_REPLAY, 4'd10, 10'(seq_a)));
+    expect_marker.push_back(4'd10);
+    fabric_seq[10] = seq_a;
+    send(read_packet(10, 6, 2));
+    expect_read(10, seq_a, 6, 2);
+    end_case("uncorrectable data flit, good tail", 0, 1, 0, 1, 1);
+
+    // Control flits take no place in a packet, nor does a damaged flit whose framing names a control flit
+    begin_case();
+    seq_a = fabric_seq[10];
+    packet = read_packet(10, 6, 2);
+    packet[1] = flip_bits(packet[1], 20, 21);
+    send_one(packet[0]);
+    send_one(packet[1]);
+    send_one(flip_bits(control_flit(K_ACK, 4'd0, 10'd0), 20, 21));
+    send_one(packet[2]);
+    send_one(packet[3]);
+    expect_nack.push_back({4'd10, 10'(seq_a)});
+    send_one(control_flit(K_REPLAY, 4'd10, 10'(seq_a)));
+    expect_marker.push_back(4'd10);
+    fabric_seq[10] = seq_a;
+    send(read_packet(10, 6, 2));
+    expect_read(10, seq_a, 6, 2);
+    end_case("damaged control flit inside a discarded packet", 0, 2, 0, 1, 0);
+
+    begin_case();
+    seq_a = fabric_seq[10];
+    packet = read_packet(10, 6, 2);
+    send_one(packet[0]);
+    send_one(packet[1]);
+    send_one(flip_bits(control_flit(K_ACK, 4'd0, 10'd0), 20, 21));
+    send_one(packet[2]);
+    send_one(packet[3]);
+    expect_nack.push_back({4'd10, 10'(seq_a)});
+    send_one(control_flit(K_REPLAY, 4'd10, 10'(seq_a)));
+    expect_marker.push_back(4'd10);
+    fabric_seq[10] = seq_a;
+    send(read_packet(10, 6, 2));
+    expect_read(10, seq_a, 6, 2);
+    end_case("damaged control flit inside a live packet", 0, 1, 0, 1, 0);
+
+    begin_case();
+    seq_a = fabric_seq[10];
+    packet = read_packet(10, 6, 3);
+    packet[1] = flip_bits(packet[1], 20, 21);
+    send_one(packet[0]);
+    send_one(packet[1]);
+    send_one(control_flit(K_REPLAY, 4'd12, 10'(fabric_seq[12])));
+    send_one(packet[2]);
+    send_one(packet[3]);
+    send_one(packet[4]);
+    expect_nack.push_back({4'd10, 10'(seq_a)});
+    send_one(control_flit(K_REPLAY, 4'd10, 10'(seq_a)));
+    expect_marker.push_back(4'd10);
+    fabric_seq[10] = seq_a;
+    send(read_packet(10, 6, 3));
+    expect_read(10, seq_a, 6, 3);
+    end_case("marker of another node inside a discarded packet", 0, 1, 0, 1, 0);
 
     // A response that matches nothing is accepted and read out, but not delivered
     begin_case();
diff -ruN a/tests/unit/tb_niu_host_core.sv b/tests/unit/tb_niu_host_core.sv
--- a/tests/unit/tb_niu_host_core.sv
+++ b/tests/unit/tb_niu_host_core.sv
@@ -68,6 +68,7 @@
   logic      ar_push;
   ar_entry_t ar_data;
   logic      ar_full = 1'b0;
+  logic      ar_hold = 1'b0;
   logic      r_valid = 1'b0;
   r_entry_t  r_data = '0;
   logic      r_pop;
@@ -78,6 +79,8 @@
   logic      ready_next = 1'b0;
   logic      r_next_valid = 1'b0;
   logic [3:0] r_next_id = '0;
+  logic      b_next_valid = 1'b0;
+  logic [3:0] b_next_id = '0;
   logic      fab_reset = 1'b0;
   logic      busy;
   logic      axi_active;
@@ -97,6 +100,7 @@
     .r_valid(r_valid), .r_data(r_data), .r_pop(r_pop),
     .b_valid(b_valid), .b_data(b_data), .b_pop(b_pop),
     .ready(ready), .ready_next(ready_next), .clock_open(1'b1), .r_next_valid(r_next_valid), .r_next_id(r_next_id),
+    .b_next_valid(b_next_valid), .b_next_id(b_next_id),
     .fab_reset(fab_reset), .busy(busy), .axi_active(axi_active)
   );
 
@@ -410,6 +414,8 @@
     r_next_id <= r_q.size() > 1 ? r_q[1].id : '0;
     b_valid <= b_q.size() > 0;
     b_data  <= b_q.size() > 0 ? b_q[0] : '0;
+    b_next_valid <= b_q.size() > 1;
+    b_next_id <= b_q.size() > 1 ? b_q[1].id : '0;
   end
 
   // Fabric: takes a write once all its beats are in, answers each id in order
@@ -459,7 +465,7 @@
           write_answers[t.id].push_back(t);
         end
       end
-      if (ar_q.size() > 0 && $urandom_range(0, 2) == 0) begin
+      if (!ar_hold && ar_q.size() > 0 && $urandom_range(0, 2) == 0) begin
         ar_entry_t entry = ar_q.pop_front();
         transaction t = next_expected(ar_expected);
         if (t == null || entry.id != t.id || entry.addr != t.addr || entry.len != t.len || entry.size != t.size ||
@@ -498,6 +504,8 @@
     r_next_id <= r_q.size() > 1 ? r_q[1].id : '0;
     b_valid <= b_q.size() > 0;
     b_data  <= b_q.size() > 0 ? b_q[0] : '0;
+    b_next_valid <= b_q.size() > 1;
+    b_next_id <= b_q.size() > 1 ? b_q[1].id : '0;
     aw_full <= aw_q.size() >= 16;
     w_full  <= w_q.size() >= 24;
     ar_full <= ar_q.size() >= 16;
@@ -511,6 +519,7 @@
     ready_next <= 1'b0;
     @(posedge clk_on);
     fab_reset <= 1'b1;
+    if (u_dut.u_slave.ar_stage_valid && u_dut.u_tracker.rd_valid == '1) stage_resets++;
     @(negedge clk_on);
     for (int i = 0; i < IDS; i++) begin
       foreach (writes_owed[i][j]) writes_owed[i][j].failed = 1;
@@ -524,6 +533,21 @@
     resets++;
   endtask
 
+  // A fabric reset while no read is answered, so that the read table is full
+  // and a read waits in the AR stage as ready falls
+  int stage_resets = 0;
+  bit held_done = 0;
+
+  task automatic held_fabric_reset();
+    ar_hold = 1'b1;
+    for (int i = 0; i < 3000 && !(u_dut.u_tracker.rd_valid == '1 && u_dut.u_slave.ar_stage_valid); i++) begin
+      @(posedge clk_on);
+    end
+    fabric_reset();
+    ar_hold = 1'b0;
+    held_done = 1;
+  endtask
+
   initial begin
     $timeformat(-9, 1, " ns", 0);
     repeat (4) @(posedge clk_on);
@@ -533,6 +557,7 @@
     traffic = 1'b1;
     while (issued < TRANSACTIONS) begin
       repeat ($urandom_range(100, 600)) @(posedge clk_on);
+      if (!held_done && issued > TRANSACTIONS / 2) held_fabric_reset();
       case ($urandom_range(0, 5))
         0: fabric_reset();
         1: begin
@@ -561,9 +586,9 @@
     if (owed(0) + owed(1) > 0) fail($sformatf("%0d reads and %0d writes never answered", owed(0), owed(1)));
     repeat (20) @(posedge clk_on);
     if (busy || axi_active || clk !== 1'b0) fail("still busy or clocked with nothing to do");
-    if (resets < 2 || table_full == 0 || partial_count == 0 || local_answers == 0) begin
-      fail($sformatf("coverage: %0d resets, table full %0d cycles, %0d partial writes, %0d local answers",
-                     resets, table_full, partial_count, local_answers));
+    if (resets < 2 || table_full == 0 || partial_count == 0 || local_answers == 0 || stage_resets == 0) begin
+      fail($sformatf("coverage: %0d resets, %0d with a read in the AR stage and the read table full, table full %0d cycles, %0d partial writes, %0d local answers",
+                     resets, stage_resets, table_full, partial_count, local_answers));
     end
     $display("tb_niu_host_core: %0d transactions, %0d answered locally, %0d failed by %0d fabric resets, %0d partial writes, up to %0d reads owed",
              completed, local_answers, failed_count, resets, partial_count, max_reads);
diff -ruN a/tests/unit/tb_niu_host_reset_race.sv b/tests/unit/tb_niu_host_reset_race.sv
--- a/tests/unit/tb_niu_host_reset_race.sv
+++ b/tests/unit/tb_niu_host_reset_race.sv
@@ -93,15 +93,19 @@
   logic     b_push = 1'b0;
   b_entry_t b_word = '0;
 
-  // From release 1.5 the host core also takes the R FIFO's next entry. Those ports are left to .* (the four signals
-  // below), which finds nothing more to connect on the units of earlier releases.
+  // From release 1.5 the host core also takes the R FIFO's next entry, and from release 1.6 the B FIFO's. Those
+  // ports are left to .* (the signals below), which finds nothing more to connect on the units of earlier releases.
   logic       r_next_valid;
   logic [3:0] r_next_id;
   logic       rd_next_valid;
   r_entry_t   rd_next_data;
+  logic       b_next_valid;
+  logic [3:0] b_next_id;
+  b_entry_t   b_next_data;
 
   assign r_next_valid = rd_next_valid;
   assign r_next_id = rd_next_data.id;
+  assign b_next_id = b_next_data.id;
 
   niu_host_core u_host (
     .*,
@@ -141,7 +145,8 @@
     .wr_clk(fab_clk), .wr_clk_on(fab_clk), .wr_clear(fab_clear), .wr_push(b_push), .wr_data(b_word),
     .wr_full(), .wr_free(),
     .rd_clk(host_clk), .rd_clk_on(host_clk), .rd_clear(host_clear), .rd_pop(b_pop), .rd_valid(b_valid),
-    .rd_data(b_data), .rd_count(), .rd_entries(), .rd_index()
+    .rd_data(b_data), .rd_count(), .rd_entries(), .rd_index(), .rd_next_valid(b_next_valid),
+    .rd_next_data(b_next_data)
   );
 
   int errors = 0;
