diff -ruN a/rtl/lonavala_niu.sv b/rtl/lonavala_niu.sv
--- a/rtl/lonavala_niu.sv
+++ b/rtl/lonavala_niu.sv
@@ -68,10 +68,16 @@
   // pointer synchronizers, which holds back-to-back writes to about 0.97 beats a
   // host cycle at 24 entries.
   localparam int W_DEPTH = (FIFO_DEPTH > 24) ? FIFO_DEPTH : 24;
-  localparam int CW      = $clog2(FIFO_DEPTH + 1);
   localparam int WCW     = $clog2(W_DEPTH + 1);
   localparam int WIW     = $clog2(W_DEPTH);
 
+  // The R and B FIFOs hold 24 entries at every FIFO_DEPTH. An entry returns to
+  // the readout's count about 10 fabric and 5 host cycles after the read of its
+  // word is issued (both pointer crossings and the rd_limit and wr_free
+  // registers), so reads at the host rate need about 15 at the worst clock ratio.
+  localparam int RESPONSE_DEPTH = 24;
+  localparam int CW             = $clog2(RESPONSE_DEPTH + 1);
+
   // Scan chains are stitched after placement
   assign scan_out_fab  = '0;
   assign scan_out_host = '0;
@@ -207,6 +213,8 @@
   logic [CW-1:0]         r_free;
   logic                  r_valid;
   r_entry_t              r_data;
+  logic                  r_next_valid;
+  r_entry_t              r_next_data;
   logic                  r_pop;
 
   logic                  b_push;
@@ -232,7 +240,9 @@
     .rd_data   (aw_data),
     .rd_count  (),
     .rd_entries(),
-    .rd_index  ()
+    .rd_index  (),
+    .rd_next_valid(),
+    .rd_next_data ()
   );
 
   niu_async_fifo #(.WIDTH(W_W), .DEPTH(W_DEPTH)) u_w_fifo (
@@ -251,7 +261,9 @@
     .rd_data   (w_data),
     .rd_count  (w_count),
     .rd_entries(w_entries),
-    .rd_index  (w_index)
+    .rd_index  (w_index),
+    .rd_next_valid(),
+    .rd_next_data ()
   );
 
   niu_async_fifo #(.WIDTH(AR_W), .DEPTH(FIFO_DEPTH)) u_ar_fifo (
@@ -270,10 +282,12 @@
     .rd_data   (ar_data),
     .rd_count  (),
     .rd_entries(),
-    .rd_index  ()
+    .rd_index  (),
+    .rd_next_valid(),
+    .rd_next_data ()
   );
 
-  niu_async_fifo #(.WIDTH(R_W), .DEPTH(FIFO_DEPTH)) u_r_fifo (
+  niu_async_fifo #(.WIDTH(R_W), .DEPTH(RESPONSE_DEPTH)) u_r_fifo (
     .wr_clk    (fab_clk_gated),
     .wr_clk_on (fab_clk_on),
     .wr_clear  (fab_clear),
@@ -289,10 +303,12 @@
     .rd_data   (r_data),
     .rd_count  (),
     .rd_entries(),
-    .rd_index  ()
+    .rd_index  (),
+    .rd_next_valid(r_next_valid),
+    .rd_next_data (r_next_data)
   );
 
-  niu_async_fifo #(.WIDTH(B_W), .DEPTH(FIFO_DEPTH)) u_b_fifo (
+  niu_async_fifo #(.WIDTH(B_W), .DEPTH(RESPONSE_DEPTH)) u_b_fifo (
     .wr_clk    (fab_clk_gated),
     .wr_clk_on (fab_clk_on),
     .wr_clear  (fab_clear),
@@ -308,7 +324,9 @@
     .rd_data   (b_data),
     .rd_count  (),
     .rd_entries(),
-    .rd_index  ()
+    .rd_index  (),
+    .rd_next_valid(),
+    .rd_next_data ()
   );
 
   // Host domain
@@ -361,6 +379,8 @@
     .ar_full       (ar_full),
     .r_valid       (r_valid),
     .r_data        (r_data),
+    .r_next_valid  (r_next_valid),
+    .r_next_id     (r_next_data.id),
     .r_pop         (r_pop),
     .b_valid       (b_valid),
     .b_data        (b_data),
@@ -377,7 +397,7 @@
   logic fab_busy;
   logic fab_link_active;
 
-  niu_fab_core #(.W_DEPTH(W_DEPTH), .FIFO_DEPTH(FIFO_DEPTH)) u_fab (
+  niu_fab_core #(.W_DEPTH(W_DEPTH), .RESPONSE_DEPTH(RESPONSE_DEPTH)) u_fab (
     .clk           (fab_clk_gated),
     .clk_on        (fab_clk_on),
     .rst_n         (fab_rst_sync_n),
diff -ruN a/rtl/niu_async_fifo.sv b/rtl/niu_async_fifo.sv
--- a/rtl/niu_async_fifo.sv
+++ b/rtl/niu_async_fifo.sv
@@ -26,7 +26,9 @@
   output logic [WIDTH-1:0]       rd_data,
   output logic [CW-1:0]          rd_count,
   output logic [DEPTH*WIDTH-1:0] rd_entries,
-  output logic [IW-1:0]          rd_index
+  output logic [IW-1:0]          rd_index,
+  output logic                   rd_next_valid,
+  output logic [WIDTH-1:0]       rd_next_data
 );
 
   // Pointer codes run from FIRST to LAST and wrap back to FIRST
@@ -197,8 +199,10 @@
     end
   end
 
-  // Head entry and the whole store
-  assign rd_data = storage[rd_index];
+  // Head entry, the entry behind it and the whole store
+  assign rd_data       = storage[rd_index];
+  assign rd_next_valid = rd_valid && (next_code(rd_code) != wr_seen);
+  assign rd_next_data  = storage[next_index(rd_index)];
 
   for (genvar i = 0; i < DEPTH; i++) begin : g_entry
     assign rd_entries[i*WIDTH +: WIDTH] = storage[i];
diff -ruN a/rtl/niu_fab_core.sv b/rtl/niu_fab_core.sv
--- a/rtl/niu_fab_core.sv
+++ b/rtl/niu_fab_core.sv
@@ -2,11 +2,11 @@
 module niu_fab_core
   import niu_pkg::*;
 #(
-  parameter int W_DEPTH    = 24,
-  parameter int FIFO_DEPTH = 16,
-  localparam int CW        = $clog2(FIFO_DEPTH + 1),
-  localparam int WCW       = $clog2(W_DEPTH + 1),
-  localparam int WIW       = $clog2(W_DEPTH)
+  parameter int W_DEPTH        = 24,
+  parameter int RESPONSE_DEPTH = 24,
+  localparam int CW            = $clog2(RESPONSE_DEPTH + 1),
+  localparam int WCW           = $clog2(W_DEPTH + 1),
+  localparam int WIW           = $clog2(W_DEPTH)
 ) (
   input  logic                   clk,
   input  logic                   clk_on,
@@ -362,7 +362,7 @@
     .busy           (ack_busy)
   );
 
-  niu_rx_buffer #(.FIFO_DEPTH(FIFO_DEPTH)) u_rx_buffer (
+  niu_rx_buffer #(.FIFO_DEPTH(RESPONSE_DEPTH)) u_rx_buffer (
     .clk             (clk),
     .rst_n           (rst_n),
     .host_reset      (host_reset),
diff -ruN a/rtl/niu_host_core.sv b/rtl/niu_host_core.sv
--- a/rtl/niu_host_core.sv
+++ b/rtl/niu_host_core.sv
@@ -49,6 +49,8 @@
   input  logic        ar_full,
   input  logic        r_valid,
   input  r_entry_t    r_data,
+  input  logic        r_next_valid,
+  input  logic [3:0]  r_next_id,
   output logic        r_pop,
   input  logic        b_valid,
   input  b_entry_t    b_data,
@@ -182,6 +184,8 @@
     .wr_table_full_next(wr_table_full_next),
     .r_valid       (r_valid),
     .r_data        (r_data),
+    .r_next_valid  (r_next_valid),
+    .r_next_id     (r_next_id),
     .r_pop         (r_pop),
     .b_valid       (b_valid),
     .b_data        (b_data),
diff -ruN a/rtl/niu_host_tracker.sv b/rtl/niu_host_tracker.sv
--- a/rtl/niu_host_tracker.sv
+++ b/rtl/niu_host_tracker.sv
@@ -26,6 +26,8 @@
 
   input  logic       r_valid,
   input  r_entry_t   r_data,
+  input  logic       r_next_valid,
+  input  logic [3:0] r_next_id,
   output logic       r_pop,
   input  logic       b_valid,
   input  b_entry_t   b_data,
@@ -265,9 +267,12 @@
   end
 
   // Registered lookups: the head entry of the FIFO head's id, and a failed
-  // head to answer locally. A lookup is used only if the FIFO did not pop in
-  // between, and one that names the entry just finished is left out.
+  // head to answer locally, which leaves out the read that finishes. In a cycle
+  // that pops the R FIFO, the R lookup is made for the entry behind its head
+  // and leaves that read out too, so that the next burst can start right after
+  // the last beat.
   logic [ENTRIES-1:0] r_match;
+  logic [ENTRIES-1:0] r_next_match;
   logic [ENTRIES-1:0] r_failed_heads;
   logic               r_look_valid;
   logic               r_look_hit;
@@ -289,6 +294,7 @@
   always_comb begin
     for (int i = 0; i < ENTRIES; i++) begin
       r_match[i]        = rd_valid[i] & rd_head[i] & !rd_sent[i] & (rd_id[i] == r_data.id);
+      r_next_match[i]   = rd_valid[i] & rd_head[i] & !rd_sent[i] & !rd_finish[i] & (rd_id[i] == r_next_id);
       r_failed_heads[i] = rd_valid[i] & rd_head[i] & rd_error[i] & !rd_sent[i] & !rd_finish[i];
       b_match[i]        = wr_valid[i] & wr_head[i] & !wr_sent[i] & (wr_id[i] == b_data.id);
       b_failed_heads[i] = wr_valid[i] & wr_head[i] & wr_error[i] & !wr_sent[i] & !wr_finish[i];
@@ -302,7 +308,7 @@
       b_look_valid <= 1'b0;
       b_fail_valid <= 1'b0;
     end else begin
-      r_look_valid <= r_valid & !r_pop & ready;
+      r_look_valid <= ready & (r_pop ? r_next_valid : r_valid);
       r_fail_valid <= |r_failed_heads;
       b_look_valid <= b_valid & !b_pop & ready;
       b_fail_valid <= |b_failed_heads;
@@ -310,10 +316,17 @@
   end
 
   always_ff @(posedge clk) begin
-    r_look_hit    <= |r_match;
-    r_look_error  <= |(r_match & rd_error);
-    r_look_single <= |(r_match & rd_single);
-    r_look_entry  <= onehot_index(r_match);
+    if (r_pop) begin
+      r_look_hit    <= |r_next_match;
+      r_look_error  <= |(r_next_match & rd_error);
+      r_look_single <= |(r_next_match & rd_single);
+      r_look_entry  <= onehot_index(r_next_match);
+    end else begin
+      r_look_hit    <= |r_match;
+      r_look_error  <= |(r_match & rd_error);
+      r_look_single <= |(r_match & rd_single);
+      r_look_entry  <= onehot_index(r_match);
+    end
     r_fail_entry  <= lowest(r_failed_heads);
     b_look_hit    <= |b_match;
     b_look_error  <= |(b_match & wr_error);
@@ -321,7 +334,11 @@
     b_fail_entry  <= lowest(b_failed_heads);
   end
 
-  // R responses, one at a time; the first beat leaves in the cycle we choose
+  // R responses, one at a time; the first beat leaves in the cycle we choose.
+  // A beat is taken from the FIFO only once r_look_valid shows that it was
+  // there a cycle before. A word written as the fabric reset asserts then finds
+  // ready low, also when the bridge sees the reset one edge after the FIFO's
+  // write pointer.
   logic       r_busy;
   logic       r_local;
   logic [3:0] r_entry;
@@ -340,7 +357,7 @@
 
   always_comb begin
     if (r_busy) begin
-      r_beat_valid = r_local | (r_valid & ready);
+      r_beat_valid = r_local | (r_valid & r_look_valid & ready);
       r_beat_entry = r_entry;
       r_beat.id    = r_id;
       r_beat.last  = (r_count == r_len);
diff -ruN a/rtl/niu_rx_buffer.sv b/rtl/niu_rx_buffer.sv
--- a/rtl/niu_rx_buffer.sv
+++ b/rtl/niu_rx_buffer.sv
@@ -269,28 +269,32 @@
     if (!rst_n) begin
       out_valid    <= 1'b0;
       r_push_q     <= 1'b0;
-      r_data       <= '0;
       b_push_q     <= 1'b0;
-      b_data       <= '0;
       ev_corrected <= 1'b0;
       ev_fault     <= 1'b0;
       ev_dropped   <= 1'b0;
     end else begin
       out_valid     <= check_valid;
       r_push_q      <= deliver && !rsp_write;
-      r_data.last   <= check_last;
-      r_data.resp   <= word_fault ? RESP_SLVERR : check_resp;
-      r_data.data   <= check_data;
-      r_data.id     <= rsp_id;
       b_push_q      <= deliver && rsp_write;
-      b_data.resp   <= word_fault ? RESP_SLVERR : check_resp;
-      b_data.id     <= rsp_id;
       ev_corrected  <= check_valid && check_corrected;
       ev_fault      <= check_valid && word_fault;
       ev_dropped    <= check_valid && !rsp_expected && check_last;
     end
   end
 
+  // The pushed words have no reset, since they are used only under their push
+  // flags. A reset that cleared part of a word before an edge and its push flag
+  // only after it would store that partly cleared word.
+  always_ff @(posedge clk) begin
+    r_data.last <= check_last;
+    r_data.resp <= word_fault ? RESP_SLVERR : check_resp;
+    r_data.data <= check_data;
+    r_data.id   <= rsp_id;
+    b_data.resp <= word_fault ? RESP_SLVERR : check_resp;
+    b_data.id   <= rsp_id;
+  end
+
   assign r_push = r_push_q && !host_reset;
   assign b_push = b_push_q && !host_reset;
 
diff -ruN a/tb/tb_lonavala_niu.sv b/tb/tb_lonavala_niu.sv
--- a/tb/tb_lonavala_niu.sv
+++ b/tb/tb_lonavala_niu.sv
@@ -325,6 +325,14 @@
     return nominal_ns * stretch;
   endfunction
 
+  // A stream runs at the slower of its AXI channel, one beat per host_clk cycle, and its share of the link, given in
+  // beats per fab_clk cycle (interface, Clock ratio). The result is in beats per host_clk cycle.
+  function automatic real stream_limit(real link_beats);
+    real link;
+    link = link_beats * host_period / fab_period;
+    return link < 1.0 ? link : 1.0;
+  endfunction
+
   // a check that the interface does not promise at this clock ratio
   function automatic void skipped(string check, string reason);
     $display("SKIPPED: %s at fab_clk %0.3f ns and host_clk %0.3f ns: %s", check, fab_period, host_period, reason);
@@ -756,6 +764,9 @@
     real mixed_time0;
     real write_fab_rate;
     int target;
+    real alone_rate;
+    real alone_bound;
+    real mixed_bound;
 
     for (int n = 0; n < 16; n++) begin
       fabric.latency_min[n] = 2;
@@ -832,6 +843,9 @@
     $display("FIGURE workload_end_ns %0.1f", $realtime);
     drain(20000, "mixed phase");
 
+    // reads alone, after the power window
+    sustained_reads(alone_rate);
+
     $display("FIGURE write16_cycles %0d", fabric.write16_max);
     $display("FIGURE write16_strobe_cycles %0d", fabric.write16_strobe_max);
     $display("FIGURE write_beats_per_host_cycle %0.3f", write_rate);
@@ -840,6 +854,22 @@
     $display("FIGURE mixed_read_beats_per_host_cycle %0.3f", read_rate);
     $display("FIGURE out_flits_per_cycle %0.3f", out_rate);
     $display("FIGURE in_flits_per_cycle %0.3f", in_rate);
+    $display("FIGURE read_beats_per_host_cycle %0.3f", alone_rate);
+
+    // Reads alone: a 16-beat answer is 17 flits toward the block, and the fabric's ACKs of our requests take at most
+    // one slot in ack_interval. Half a host_clk cycle a burst is allowed for the crossing, a whole one is a fault.
+    alone_bound = (32.0 / 33.0) * stream_limit((16.0 / 17.0) * (1.0 - 1.0 / real'(fabric.ack_interval)));
+    // Mixed: a write and a read take 20 slots from the block (17 write flits, the read request and our two ACKs) and
+    // fewer toward it. 10% covers slots left idle while control flits wait for a packet to end.
+    mixed_bound = 0.9 * stream_limit(16.0 / 20.0);
+    $display("read_beats_per_host_cycle bound %0.3f", alone_bound);
+    $display("mixed_write_beats_per_host_cycle bound %0.3f", mixed_bound);
+    $display("mixed_read_beats_per_host_cycle bound %0.3f", mixed_bound);
+    if (alone_rate < alone_bound)
+      fail($sformatf("reads alone at %0.3f beats per host cycle, below %0.3f", alone_rate, alone_bound));
+    if (mixed_write_rate < mixed_bound || read_rate < mixed_bound)
+      fail($sformatf("mixed phase at %0.3f write and %0.3f read beats per host cycle, below %0.3f", mixed_write_rate,
+                     read_rate, mixed_bound));
     if (fabric.write16_max != 17 || fabric.write16_count < 60)
       fail($sformatf("16-beat writes took up to %0d cycles on the link (%0d measured)", fabric.write16_max,
                      fabric.write16_count));
@@ -861,6 +891,165 @@
       skipped("link flits per fab_clk cycle at least 0.5 each way",
               "one AXI beat per host_clk cycle is less than half a flit per fab_clk cycle");
     end
+
+    // answers held in the block, then read out
+    drained_reads();
+  endtask
+
+  // Sustained reads: four 16-beat INCR reads always waiting at the master, to eight nodes with an ID each. The
+  // rate is taken over 32 bursts once 8 have finished, while the master still has reads to offer.
+  task automatic sustained_reads(output real rate);
+    int issued;
+    int first;
+    bit started;
+    bit starved;
+    longint beats0;
+    real time0;
+    issued = 0;
+    first = reads_done;
+    started = 1'b0;
+    starved = 1'b0;
+    beats0 = 0;
+    time0 = 0.0;
+    while (reads_done < first + 40) begin
+      while (issued < 64 && host_ar_queue.size() < 4) begin
+        issue(make_read(issued % 8, node_addr(issued % 8, 'h7_0000 + 128 * issued), 8'd15, 3'd3, 2'd1));
+        issued++;
+      end
+      @(negedge host_clk);
+      if (started && host_ar_queue.size() == 0)
+        starved = 1'b1;
+      if (!started && reads_done >= first + 8) begin
+        started = 1'b1;
+        beats0 = host.r_beats;
+        time0 = $realtime;
+      end
+    end
+    rate = real'(host.r_beats - beats0) / (($realtime - time0) / host_period);
+    if (starved)
+      fail("read phase: the master ran out of reads inside the window");
+    drain(20000, "read phase");
+  endtask
+
+  // Drained reads: with RREADY low, 16 reads of 16 beats with 16 IDs fill the outstanding table, and their answers
+  // wait in the block. RREADY then stays high, and RVALID must be high in every host_clk cycle until the last beat of
+  // the 16th burst. Each round takes the IDs in another order. In the last one the first eight reads, to nodes 0 to
+  // 3, are answered after the other eight, so that the entries taken first also follow another burst.
+  task automatic drained_reads();
+    niu_ref_txn reads [16];
+    bit judged;
+    bit [3:0] id;
+    bit [31:0] address;
+    bit [15:0] held;
+    int gaps;
+    int round_gaps;
+    int beats;
+    int burst_beat;
+    bit [3:0] last_id;
+    string order;
+    int limit;
+
+    judged = fab_period < host_period;
+    limit = 64 + int'($ceil(512.0 * (fab_period > host_period ? fab_period / host_period : 1.0)));
+    if (!judged)
+      skipped("RVALID high at every burst boundary of drained reads",
+              "fab_clk is not faster than host_clk, so the R FIFO can't be refilled as fast as the host takes beats");
+    gaps = 0;
+    for (int round = 0; round < 3; round++) begin
+      host.rready_rate = 0;
+      held = round == 2 ? 16'h000F : 16'h0000;
+      for (int n = 0; n < 16; n++)
+        fabric.hold[n] = held[n];
+      for (int k = 0; k < 16; k++) begin
+        case (round)
+          0: id = 4'(k);
+          1: id = 4'(15 - k);
+          default: id = 4'(7 * k + 5);
+        endcase
+        address = node_addr(4 * (k / 8) + k % 4, 'hA_0000 + 128 * (16 * round + k));
+        reads[k] = make_read(id, address, 8'd15, 3'd3, 2'd1);
+        issue(reads[k]);
+      end
+
+      // every answer sent and acknowledged
+      if (held != 0) begin
+        drained_wait(reads, held, round, "answers of the nodes not held");
+        for (int n = 0; n < 16; n++)
+          fabric.hold[n] = 1'b0;
+      end
+      drained_wait(reads, 16'h0000, round, "answers");
+
+      // An ACK names only packets that the block has taken whole, so every answer is in the receive buffer now. The
+      // margin of 16 cycles of the slower clock covers the readout's path into the R FIFO and the write pointer's
+      // synchronizer, about 7 fab_clk and 4 host_clk cycles.
+      #(16.0 * (fab_period > host_period ? fab_period : host_period));
+
+      // RREADY held high until the last beat
+      @(posedge host_clk);
+      host.rready_rate = 1000;
+      beats = 0;
+      burst_beat = 0;
+      last_id = 4'd0;
+      round_gaps = 0;
+      order = "";
+      for (int n = 0; beats < 256 && n < limit; n++) begin
+        @(negedge host_clk);
+        if (axi_rvalid === 1'b1) begin
+          beats++;
+          last_id = axi_rid;
+          burst_beat = axi_rlast === 1'b1 ? 0 : burst_beat + 1;
+          if (axi_rlast === 1'b1)
+            order = {order, $sformatf(" %0d", axi_rid)};
+        end else begin
+          round_gaps++;
+          if (judged) begin
+            if (beats == 0)
+              fail($sformatf("drained reads, round %0d: no R beat on offer with every answer in the block", round));
+            else if (burst_beat == 0)
+              fail($sformatf("drained reads, round %0d: idle R cycle after the burst of ID %0d (%0d of 16)", round,
+                             last_id, beats / 16));
+            else
+              fail($sformatf("drained reads, round %0d: idle R cycle after beat %0d of ID %0d", round, burst_beat,
+                             last_id));
+          end
+        end
+      end
+      $display("drained reads, round %0d: bursts by ID%s, %0d idle cycles", round, order, round_gaps);
+      gaps += round_gaps;
+      if (beats < 256)
+        fail($sformatf("drained reads, round %0d: %0d of 256 beats taken in %0d host_clk cycles", round, beats, limit));
+      host_cycles(2);
+      foreach (reads[k])
+        if (reads[k].beats_done != 16)
+          fail($sformatf("drained reads, round %0d: read ID %0d got %0d of 16 beats", round, reads[k].id,
+                         reads[k].beats_done));
+    end
+    host.rready_rate = 1000;
+    if (judged)
+      $display("FIGURE drained_read_gaps %0d", gaps);
+    else
+      $display("drained_read_gaps %0d, not judged", gaps);
+    drain(20000, "drained reads");
+  endtask
+
+  // wait until the fabric has sent every answer, except those of the held nodes, and the block has acknowledged them
+  task automatic drained_wait(niu_ref_txn reads [16], bit [15:0] held, int round, string what);
+    bit waiting;
+    int n;
+    n = 0;
+    do begin
+      @(negedge fab_clk);
+      n++;
+      waiting = fabric.current != null;
+      foreach (reads[k])
+        if (!held[reads[k].addr[31:28]])
+          waiting |= reads[k].state != TX_ANSWERED || fabric.stored[reads[k].addr[31:28]].size() > 0;
+      if (waiting && n > fab_limit(4000)) begin
+        fail($sformatf("drained reads, round %0d: %s not sent and acknowledged after %0d cycles: %s", round, what, n,
+                       state_text()));
+        return;
+      end
+    end while (waiting);
   endtask
 
   // idle: clocks running, nothing to do
diff -ruN a/tests/unit/rx_config_tb.sv b/tests/unit/rx_config_tb.sv
--- a/tests/unit/rx_config_tb.sv
+++ b/tests/unit/rx_config_tb.sv
@@ -152,7 +152,7 @@
     if (selftest_shadow || selftest_code || fault_shadow || fault_link || busy) begin
       fail("flags set after reset");
     end
-    check_read(ID, 32'h4E49_0001);
+    check_read(ID, 32'h4E49_0002);
     check_read(SELFTEST, 32'd0);
     check_read(REPLAY_TIMEOUT, 32'd512);
     check_read(NACK_TIMEOUT, 32'd256);
@@ -183,7 +183,7 @@
 
     // Read-only ID ignores a write
     check_write(ID, 32'h1234_5678);
-    check_read(ID, 32'h4E49_0001);
+    check_read(ID, 32'h4E49_0002);
 
     // Self-test: bit 0 stays, bit 1 reads 1 until applied
     check_write(SELFTEST, 32'hFFFF_FFFF);
@@ -319,7 +319,7 @@
     @(negedge clk);
     cfg_req_valid = 1'b0;
     cfg_rsp_taken = 1'b0;
-    if (!cfg_rsp_valid || cfg_rsp !== {4'd15, 4'd2, OKAY, 32'h4E49_0001}) begin
+    if (!cfg_rsp_valid || cfg_rsp !== {4'd15, 4'd2, OKAY, 32'h4E49_0002}) begin
       fail("request behind a taken response not executed");
     end
     cfg_rsp_taken = 1'b1;
diff -ruN a/tests/unit/tb_niu_host_core.sv b/tests/unit/tb_niu_host_core.sv
--- a/tests/unit/tb_niu_host_core.sv
+++ b/tests/unit/tb_niu_host_core.sv
@@ -75,6 +75,9 @@
   b_entry_t  b_data = '0;
   logic      b_pop;
   logic      ready     = 1'b0;
+  logic      ready_next = 1'b0;
+  logic      r_next_valid = 1'b0;
+  logic [3:0] r_next_id = '0;
   logic      fab_reset = 1'b0;
   logic      busy;
   logic      axi_active;
@@ -93,7 +96,8 @@
     .ar_push(ar_push), .ar_data(ar_data), .ar_full(ar_full),
     .r_valid(r_valid), .r_data(r_data), .r_pop(r_pop),
     .b_valid(b_valid), .b_data(b_data), .b_pop(b_pop),
-    .ready(ready), .fab_reset(fab_reset), .busy(busy), .axi_active(axi_active)
+    .ready(ready), .ready_next(ready_next), .clock_open(1'b1), .r_next_valid(r_next_valid), .r_next_id(r_next_id),
+    .fab_reset(fab_reset), .busy(busy), .axi_active(axi_active)
   );
 
   niu_wake #(.INPUTS(4)) u_wake (
@@ -105,6 +109,8 @@
 
   int errors = 0;
 
+  always @(posedge clk_on) ready <= ready_next;
+
   task automatic fail(input string message);
     errors++;
     if (errors <= 15) begin
@@ -400,6 +406,8 @@
     ar_full <= ar_q.size() >= 16;
     r_valid <= r_q.size() > 0;
     r_data  <= r_q.size() > 0 ? r_q[0] : '0;
+    r_next_valid <= r_q.size() > 1;
+    r_next_id <= r_q.size() > 1 ? r_q[1].id : '0;
     b_valid <= b_q.size() > 0;
     b_data  <= b_q.size() > 0 ? b_q[0] : '0;
   end
@@ -486,6 +494,8 @@
     end
     r_valid <= r_q.size() > 0;
     r_data  <= r_q.size() > 0 ? r_q[0] : '0;
+    r_next_valid <= r_q.size() > 1;
+    r_next_id <= r_q.size() > 1 ? r_q[1].id : '0;
     b_valid <= b_q.size() > 0;
     b_data  <= b_q.size() > 0 ? b_q[0] : '0;
     aw_full <= aw_q.size() >= 16;
@@ -498,7 +508,8 @@
   // after fab_reset falls.
   task automatic fabric_reset();
     @(posedge clk_on);
-    ready <= 1'b0;
+    ready_next <= 1'b0;
+    @(posedge clk_on);
     fab_reset <= 1'b1;
     @(negedge clk_on);
     for (int i = 0; i < IDS; i++) begin
@@ -509,7 +520,7 @@
     repeat ($urandom_range(6, 20)) @(posedge clk_on);
     fab_reset <= 1'b0;
     repeat (2) @(posedge clk_on);
-    ready <= 1'b1;
+    ready_next <= 1'b1;
     resets++;
   endtask
 
@@ -518,7 +529,7 @@
     repeat (4) @(posedge clk_on);
     rst_n_pin = 1'b1;
     repeat (4) @(posedge clk_on);
-    ready <= 1'b1;
+    ready_next <= 1'b1;
     traffic = 1'b1;
     while (issued < TRANSACTIONS) begin
       repeat ($urandom_range(100, 600)) @(posedge clk_on);
diff -ruN a/tests/unit/tb_niu_host_reset_race.sv b/tests/unit/tb_niu_host_reset_race.sv
--- a/tests/unit/tb_niu_host_reset_race.sv
+++ b/tests/unit/tb_niu_host_reset_race.sv
@@ -0,0 +1,525 @@
+// Unit test of the host side, R and B FIFOs and reset bridge at a fabric reset that races a FIFO write
+`timescale 1ns / 1ps
+
+module tb_niu_host_reset_race
+  import niu_pkg::*;
+#(
+  parameter int  DEPTH        = 20,
+  parameter real HOST_PERIOD  = 13.333,
+  parameter real FAB_PERIOD   = 12.0,
+  parameter int  ROUNDS       = 3,
+  parameter int  STALE_PUSHES = 24
+);
+
+  // Free-running clocks at unrelated phases, no gating
+  logic host_clk = 1'b0;
+  logic fab_clk = 1'b0;
+
+  initial begin
+    #2.9;
+    forever #(HOST_PERIOD / 2.0) host_clk = !host_clk;
+  end
+
+  initial begin
+    #1.3;
+    forever #(FAB_PERIOD / 2.0) fab_clk = !fab_clk;
+  end
+
+  real host_edge = 0.0;
+
+  always @(posedge host_clk)
+    host_edge = $realtime;
+
+  // The bridge's fabric reset stands for the synchronized one of the top, asserted at once
+  logic host_rst_n = 1'b0;
+  logic fab_rst_n = 1'b0;
+
+  logic [3:0]  awid = '0;
+  logic [31:0] awaddr = '0;
+  logic [7:0]  awlen = '0;
+  logic [2:0]  awsize = '0;
+  logic [1:0]  awburst = '0;
+  logic [2:0]  awprot = '0;
+  logic        awvalid = 1'b0;
+  logic        awready;
+  logic [63:0] wdata = '0;
+  logic [7:0]  wstrb = '0;
+  logic        wlast = 1'b0;
+  logic        wvalid = 1'b0;
+  logic        wready;
+  logic [3:0]  bid;
+  logic [1:0]  bresp;
+  logic        bvalid;
+  logic        bready = 1'b1;
+  logic [3:0]  arid = '0;
+  logic [31:0] araddr = '0;
+  logic [7:0]  arlen = '0;
+  logic [2:0]  arsize = '0;
+  logic [1:0]  arburst = '0;
+  logic [2:0]  arprot = '0;
+  logic        arvalid = 1'b0;
+  logic        arready;
+  logic [3:0]  rid;
+  logic [63:0] rdata;
+  logic [1:0]  rresp;
+  logic        rlast;
+  logic        rvalid;
+  logic        rready = 1'b1;
+
+  logic      aw_push;
+  aw_entry_t aw_data;
+  logic      w_push;
+  w_entry_t  w_data;
+  logic      ar_push;
+  ar_entry_t ar_data;
+  logic      r_valid;
+  r_entry_t  r_data;
+  logic      r_pop;
+  logic      b_valid;
+  b_entry_t  b_data;
+  logic      b_pop;
+  logic      busy;
+  logic      axi_active;
+
+  logic       host_clear;
+  logic       ready;
+  logic       ready_next;
+  logic       fab_reset;
+  logic       fab_clear;
+
+  // Fabric side of the R and B FIFOs, driven at falling edges of fab_clk
+  logic     r_push = 1'b0;
+  r_entry_t r_word = '0;
+  logic     b_push = 1'b0;
+  b_entry_t b_word = '0;
+
+  // From release 1.5 the host core also takes the R FIFO's next entry. Those ports are left to .* (the four signals
+  // below), which finds nothing more to connect on the units of earlier releases.
+  logic       r_next_valid;
+  logic [3:0] r_next_id;
+  logic       rd_next_valid;
+  r_entry_t   rd_next_data;
+
+  assign r_next_valid = rd_next_valid;
+  assign r_next_id = rd_next_data.id;
+
+  niu_host_core u_host (
+    .*,
+    .clk(host_clk), .clk_on(host_clk), .rst_n(host_rst_n),
+    .axi_awid(awid), .axi_awaddr(awaddr), .axi_awlen(awlen), .axi_awsize(awsize), .axi_awburst(awburst),
+    .axi_awprot(awprot), .axi_awvalid(awvalid), .axi_awready(awready),
+    .axi_wdata(wdata), .axi_wstrb(wstrb), .axi_wlast(wlast), .axi_wvalid(wvalid), .axi_wready(wready),
+    .axi_bid(bid), .axi_bresp(bresp), .axi_bvalid(bvalid), .axi_bready(bready),
+    .axi_arid(arid), .axi_araddr(araddr), .axi_arlen(arlen), .axi_arsize(arsize), .axi_arburst(arburst),
+    .axi_arprot(arprot), .axi_arvalid(arvalid), .axi_arready(arready),
+    .axi_rid(rid), .axi_rdata(rdata), .axi_rresp(rresp), .axi_rlast(rlast), .axi_rvalid(rvalid), .axi_rready(rready),
+    .aw_push(aw_push), .aw_data(aw_data), .aw_full(1'b0),
+    .w_push(w_push), .w_data(w_data), .w_full(1'b0),
+    .ar_push(ar_push), .ar_data(ar_data), .ar_full(1'b0),
+    .r_valid(r_valid), .r_data(r_data), .r_pop(r_pop),
+    .b_valid(b_valid), .b_data(b_data), .b_pop(b_pop),
+    .ready(ready), .ready_next(ready_next), .clock_open(1'b1), .fab_reset(fab_reset),
+    .busy(busy), .axi_active(axi_active)
+  );
+
+  niu_reset_bridge u_bridge (
+    .host_clk(host_clk), .host_rst_n(host_rst_n), .host_clear(host_clear), .host_ready(ready),
+    .host_ready_next(ready_next), .host_fab_reset(fab_reset), .host_busy(), .host_epoch(),
+    .fab_clk(fab_clk), .fab_rst_n(fab_rst_n), .fab_flush_ok(1'b1), .fab_flush_req(), .fab_clear(fab_clear),
+    .fab_ready(), .fab_host_reset(), .fab_busy(), .fab_epoch()
+  );
+
+  niu_async_fifo #(.WIDTH(R_W), .DEPTH(DEPTH)) u_r_fifo (
+    .*,
+    .wr_clk(fab_clk), .wr_clk_on(fab_clk), .wr_clear(fab_clear), .wr_push(r_push), .wr_data(r_word),
+    .wr_full(), .wr_free(),
+    .rd_clk(host_clk), .rd_clk_on(host_clk), .rd_clear(host_clear), .rd_pop(r_pop), .rd_valid(r_valid),
+    .rd_data(r_data), .rd_count(), .rd_entries(), .rd_index()
+  );
+
+  niu_async_fifo #(.WIDTH(B_W), .DEPTH(DEPTH)) u_b_fifo (
+    .wr_clk(fab_clk), .wr_clk_on(fab_clk), .wr_clear(fab_clear), .wr_push(b_push), .wr_data(b_word),
+    .wr_full(), .wr_free(),
+    .rd_clk(host_clk), .rd_clk_on(host_clk), .rd_clear(host_clear), .rd_pop(b_pop), .rd_valid(b_valid),
+    .rd_data(b_data), .rd_count(), .rd_entries(), .rd_index()
+  );
+
+  int errors = 0;
+
+  function automatic void fail(input string message);
+    errors++;
+    if (errors <= 20)
+      $display("%t: error: %s", $realtime, message);
+  endfunction
+
+  // What the master takes, booked at the falling edge before the handshake
+  int         r_taken;
+  logic [1:0] r_resp_seen [$];
+  logic [63:0] r_data_seen [$];
+  logic       r_last_seen [$];
+  logic [3:0] r_id_seen [$];
+  real        r_time_seen [$];
+  int         b_taken;
+  logic [1:0] b_resp_seen [$];
+  logic [3:0] b_id_seen [$];
+  real        b_time_seen [$];
+  int         requests_pushed;
+  int         cases_run;
+  r_entry_t   r_reset_word;
+  b_entry_t   b_reset_word;
+  bit         word_at_head;
+  logic [63:0] r_history [$];
+
+  always @(negedge host_clk) begin
+    if (rvalid === 1'b1 && rready) begin
+      r_taken++;
+      r_resp_seen.push_back(rresp);
+      r_data_seen.push_back(rdata);
+      r_last_seen.push_back(rlast);
+      r_id_seen.push_back(rid);
+      r_time_seen.push_back($realtime);
+    end
+    if (bvalid === 1'b1 && bready) begin
+      b_taken++;
+      b_resp_seen.push_back(bresp);
+      b_id_seen.push_back(bid);
+      b_time_seen.push_back($realtime);
+    end
+    if ((r_valid === 1'b1 && r_data === r_reset_word) || (b_valid === 1'b1 && b_data === b_reset_word))
+      word_at_head = 1'b1;
+  end
+
+  always @(posedge host_clk)
+    if (aw_push === 1'b1 || ar_push === 1'b1)
+      requests_pushed++;
+
+  function automatic logic [63:0] beat_word(int tag, int beat);
+    return {32'hA5C3_0000 | 32'(tag), 32'(beat) + 32'h100};
+  endfunction
+
+  // master
+
+  task automatic send_read(input logic [3:0] id, input logic [31:0] addr);
+    int pushed;
+    pushed = requests_pushed;
+    @(negedge host_clk);
+    arid = id;
+    araddr = addr;
+    arlen = 8'd15;
+    arsize = 3'd3;
+    arburst = 2'd1;
+    arprot = 3'd0;
+    arvalid = 1'b1;
+    while (arready !== 1'b1)
+      @(negedge host_clk);
+    @(negedge host_clk);
+    arvalid = 1'b0;
+    for (int i = 0; i < 40 && requests_pushed == pushed; i++)
+      @(negedge host_clk);
+    if (requests_pushed == pushed)
+      fail("the read was not passed on toward the fabric");
+  endtask
+
+  task automatic send_write(input logic [3:0] id, input logic [31:0] addr);
+    int pushed;
+    bit aw_taken;
+    bit w_taken;
+    pushed = requests_pushed;
+    @(negedge host_clk);
+    awid = id;
+    awaddr = addr;
+    awlen = 8'd0;
+    awsize = 3'd3;
+    awburst = 2'd1;
+    awprot = 3'd0;
+    awvalid = 1'b1;
+    wdata = 64'h0123_4567_89AB_CDEF;
+    wstrb = 8'hFF;
+    wlast = 1'b1;
+    wvalid = 1'b1;
+    while (awvalid || wvalid) begin
+      aw_taken = awvalid && awready === 1'b1;
+      w_taken = wvalid && wready === 1'b1;
+      @(negedge host_clk);
+      if (aw_taken)
+        awvalid = 1'b0;
+      if (w_taken)
+        wvalid = 1'b0;
+    end
+    for (int i = 0; i < 40 && requests_pushed == pushed; i++)
+      @(negedge host_clk);
+    if (requests_pushed == pushed)
+      fail("the write was not passed on toward the fabric");
+  endtask
+
+  // fabric
+
+  task automatic push_beats(input int tag, input int count);
+    for (int beat = 0; beat < count; beat++) begin
+      @(negedge fab_clk);
+      r_push = 1'b1;
+      r_word = '{last: 1'b0, resp: RESP_OKAY, data: beat_word(tag, beat), id: 4'd0};
+      r_history.push_back(r_word.data);
+    end
+    @(negedge fab_clk);
+    r_push = 1'b0;
+  endtask
+
+  // A clear that lands inside the setup window of the push edge can store a word that is partly new and partly
+  // old. The mixed word takes the data of the last good beat at least STALE_PUSHES R pushes back, RRESP OKAY and
+  // the read's ID, so that it looks like a real beat.
+  function automatic r_entry_t mixed_word(input bit last, input string what);
+    for (int i = r_history.size() - STALE_PUSHES; i >= 0; i--)
+      if (r_history[i] != '0)
+        return '{last: last, resp: RESP_OKAY, data: r_history[i], id: 4'd0};
+    fail($sformatf("%s: no good beat %0d pushes back for the mixed word", what, STALE_PUSHES));
+    return '0;
+  endfunction
+
+  // Both first synchronizer stages are read half a period after the pointer edge, and the request's once more a
+  // period later at skew 1
+  task automatic check_sampling(input bit b_side, input int skew, input real pointer_edge, input string what);
+    bit pointer_seen;
+    #(pointer_edge + HOST_PERIOD / 2.0 - $realtime);
+    if (b_side)
+      pointer_seen = u_b_fifo.u_wr_sync.first === u_b_fifo.wr_gray;
+    else
+      pointer_seen = u_r_fifo.u_wr_sync.first === u_r_fifo.wr_gray;
+    if (!pointer_seen)
+      fail($sformatf("%s: the new write pointer was not sampled at %0.3f ns", what, pointer_edge));
+    if ((u_bridge.u_host_sync.first[3] === 1'b1) != (skew == 0))
+      fail($sformatf("%s: the fabric request was %0s sampled at %0.3f ns, but its skew is %0d", what,
+                     (skew == 0) ? "not" : "already", pointer_edge, skew));
+    if (skew == 1) begin
+      #(HOST_PERIOD);
+      if (u_bridge.u_host_sync.first[3] !== 1'b1)
+        fail($sformatf("%s: the fabric request was not sampled at %0.3f ns", what, pointer_edge + HOST_PERIOD));
+    end
+  endtask
+
+  // The reset word is written at a fab_clk edge at least 2 ns ahead of a host_clk edge, which is the first to see
+  // the new write pointer. At skew 1 the bridge's reset falls a quarter period after that edge, so its request is
+  // first sampled one host_clk edge later. At skew 0 it falls 1 ns before that edge, after the write, so the request
+  // and the pointer are sampled together. This stands for a fabric reset that clears the receive buffer's data
+  // registers ahead of its push flag and reaches the bridge last.
+  task automatic word_ahead_of_reset(input bit b_side, input int skew, input string what, output real written);
+    real write_edge;
+    real pointer_edge;
+    real request_edge;
+    string word;
+    forever begin
+      @(negedge fab_clk);
+      write_edge = $realtime + FAB_PERIOD / 2.0;
+      pointer_edge = host_edge;
+      while (pointer_edge < write_edge)
+        pointer_edge += HOST_PERIOD;
+      if (pointer_edge - write_edge >= 2.0)
+        break;
+    end
+    fork
+      check_sampling(b_side, skew, pointer_edge, what);
+    join_none
+    if (b_side) begin
+      b_push = 1'b1;
+      b_word = b_reset_word;
+    end else begin
+      r_push = 1'b1;
+      r_word = r_reset_word;
+      r_history.push_back('0);
+    end
+    @(posedge fab_clk);
+    #0.5;
+    r_push = 1'b0;
+    b_push = 1'b0;
+    written = write_edge;
+    if (skew == 0) begin
+      #(pointer_edge - 1.0 - $realtime);
+      request_edge = pointer_edge;
+    end else begin
+      #(pointer_edge + HOST_PERIOD / 4.0 - $realtime);
+      request_edge = pointer_edge + HOST_PERIOD;
+    end
+    fab_rst_n = 1'b0;
+    word = b_side ? $sformatf("%h", b_reset_word) : $sformatf("%h", r_reset_word);
+    $display("%t: %s: word %s written at %0.3f ns, its pointer first sampled at %0.3f ns, the request at %0.3f ns",
+             $realtime, what, word, write_edge, pointer_edge, request_edge);
+    repeat (6)
+      @(negedge fab_clk);
+    fab_rst_n = 1'b1;
+  endtask
+
+  task automatic settle(input string what);
+    int cycles;
+    cycles = 0;
+    while (!(ready === 1'b1 && !rvalid && !bvalid) && cycles < 400) begin
+      @(negedge host_clk);
+      cycles++;
+    end
+    if (cycles >= 400)
+      fail($sformatf("%s: the host side did not return to ready", what));
+    repeat (4)
+      @(negedge host_clk);
+  endtask
+
+  function automatic void clear_seen();
+    r_taken = 0;
+    r_resp_seen.delete();
+    r_data_seen.delete();
+    r_last_seen.delete();
+    r_id_seen.delete();
+    r_time_seen.delete();
+    b_taken = 0;
+    b_resp_seen.delete();
+    b_id_seen.delete();
+    b_time_seen.delete();
+    r_reset_word = '0;
+    b_reset_word = '0;
+    word_at_head = 1'b0;
+  endfunction
+
+  // Beats before the first pushed in this case are the good ones, and every beat after the reset word must be
+  // SLVERR with data 0, RLAST on the sixteenth
+  function automatic void check_read(string what, int tag, int good, real written);
+    if (!word_at_head)
+      fail($sformatf("%s: the reset word never reached the FIFO head, so the case shows nothing", what));
+    if (r_taken != 16)
+      fail($sformatf("%s: %0d R beats for a 16-beat read", what, r_taken));
+    for (int beat = 0; beat < r_taken; beat++) begin
+      if (r_id_seen[beat] != 4'd0)
+        fail($sformatf("%s: beat %0d has ID %0d", what, beat, r_id_seen[beat]));
+      if (r_last_seen[beat] != (beat == 15))
+        fail($sformatf("%s: beat %0d has RLAST %0d", what, beat, r_last_seen[beat]));
+      if (beat < good) begin
+        if (r_resp_seen[beat] != RESP_OKAY || r_data_seen[beat] != beat_word(tag, beat))
+          fail($sformatf("%s: good beat %0d arrived as resp %0d data %h", what, beat, r_resp_seen[beat],
+                         r_data_seen[beat]));
+      end else begin
+        if (r_resp_seen[beat] == RESP_OKAY && r_time_seen[beat] > written)
+          fail($sformatf("%s: beat %0d offered OKAY with data %h at %0.3f ns, after the reset word was written", what,
+                         beat, r_data_seen[beat], r_time_seen[beat]));
+        else if (r_resp_seen[beat] != RESP_SLVERR || r_data_seen[beat] != 64'd0)
+          fail($sformatf("%s: beat %0d after the fabric reset has resp %0d data %h", what, beat, r_resp_seen[beat],
+                         r_data_seen[beat]));
+      end
+    end
+    if (b_taken != 0)
+      fail($sformatf("%s: %0d B beats without a write", what, b_taken));
+  endfunction
+
+  function automatic string case_name(string path, int round, int skew, bit mixed, bit last);
+    if (mixed)
+      return $sformatf("round %0d, %s, skew %0d, mixed word with RLAST %0d", round, path, skew, last);
+    return $sformatf("round %0d, %s, skew %0d", round, path, skew);
+  endfunction
+
+  // burst under way: six beats taken, the FIFO empty, then the reset word as beat 6
+  task automatic burst_case(input int round, input int skew, input bit mixed = 1'b0, input bit last = 1'b0);
+    string what;
+    real written;
+    int tag;
+    what = case_name("inside a burst", round, skew, mixed, last);
+    clear_seen();
+    tag = cases_run++;
+    send_read(4'd0, 32'h1000_0000 + 32'(tag) * 32'h100);
+    push_beats(tag, 6);
+    for (int i = 0; i < 60 && r_taken < 6; i++)
+      @(negedge host_clk);
+    if (r_taken != 6)
+      fail($sformatf("%s: %0d of 6 good beats taken", what, r_taken));
+    repeat (8)
+      @(negedge host_clk);
+    if (mixed)
+      r_reset_word = mixed_word(last, what);
+    word_ahead_of_reset(1'b0, skew, what, written);
+    settle(what);
+    check_read(what, tag, 6, written);
+  endtask
+
+  // the reset word as the first beat of a burst with ID 0
+  task automatic first_beat_case(input int round, input int skew, input bit mixed = 1'b0, input bit last = 1'b0);
+    string what;
+    real written;
+    int tag;
+    what = case_name("first beat", round, skew, mixed, last);
+    clear_seen();
+    tag = cases_run++;
+    send_read(4'd0, 32'h2000_0000 + 32'(tag) * 32'h100);
+    repeat (8)
+      @(negedge host_clk);
+    if (mixed)
+      r_reset_word = mixed_word(last, what);
+    word_ahead_of_reset(1'b0, skew, what, written);
+    settle(what);
+    check_read(what, tag, 0, written);
+  endtask
+
+  // The zero B entry for a write with ID 0 whose beat has been taken. A B entry holds only BRESP and BID, and the
+  // older entries are zero as well, so it has no mixed case.
+  task automatic write_case(input int round, input int skew);
+    string what;
+    real written;
+    what = case_name("write response", round, skew, 1'b0, 1'b0);
+    clear_seen();
+    send_write(4'd0, 32'h3000_0000 + 32'(cases_run++) * 32'h100);
+    repeat (8)
+      @(negedge host_clk);
+    word_ahead_of_reset(1'b1, skew, what, written);
+    settle(what);
+    if (!word_at_head)
+      fail($sformatf("%s: the zero entry never reached the FIFO head, so the case shows nothing", what));
+    if (b_taken != 1)
+      fail($sformatf("%s: %0d B beats for one write", what, b_taken));
+    else if (b_resp_seen[0] != RESP_SLVERR || b_id_seen[0] != 4'd0)
+      fail($sformatf("%s: B with ID %0d resp %0d at %0.3f ns, expected SLVERR", what, b_id_seen[0], b_resp_seen[0],
+                     b_time_seen[0]));
+    if (r_taken != 0)
+      fail($sformatf("%s: %0d R beats without a read", what, r_taken));
+  endtask
+
+  initial begin
+    $timeformat(-9, 3, " ns", 0);
+    requests_pushed = 0;
+    cases_run = 0;
+    clear_seen();
+    repeat (6)
+      @(negedge host_clk);
+    host_rst_n = 1'b1;
+    @(negedge fab_clk);
+    fab_rst_n = 1'b1;
+    settle("after reset");
+    for (int round = 0; round < ROUNDS; round++) begin
+      for (int skew = 1; skew >= 0; skew--) begin
+        burst_case(round, skew);
+        first_beat_case(round, skew);
+        write_case(round, skew);
+      end
+    end
+
+    // Mixed words follow, once the R FIFO has seen STALE_PUSHES pushes
+    for (int round = 0; round < ROUNDS; round++) begin
+      for (int skew = 1; skew >= 0; skew--) begin
+        for (int last = 0; last < 2; last++) begin
+          burst_case(round, skew, 1'b1, last[0]);
+          first_beat_case(round, skew, 1'b1, last[0]);
+        end
+      end
+    end
+
+    $display("tb_niu_host_reset_race: %0d cases in %0d rounds, FIFO depth %0d", cases_run, ROUNDS, DEPTH);
+    if (errors == 0) begin
+      $display("PASS tb_niu_host_reset_race");
+    end else begin
+      $display("FAIL tb_niu_host_reset_race: %0d errors", errors);
+      $error("unit test failed");
+    end
+    $finish;
+  end
+
+  initial begin
+    #200us;
+    $display("FAIL tb_niu_host_reset_race: still running at %t", $realtime);
+    $error("unit test timed out");
+    $finish;
+  end
+
+endmodule
