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
