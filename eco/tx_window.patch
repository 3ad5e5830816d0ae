diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -69,7 +69,7 @@
       "+test=workload",
       "+test=idle",
       "+test=bursts",
-      "+test=link_errors",
+      "+test=link_errors +window",
       "+test=multi_source",
       "+test=host_reset",
       "+test=fab_reset +ready_fall",
diff -ruN a/rtl/niu_txn_tracker.sv b/rtl/niu_txn_tracker.sv
--- a/rtl/niu_txn_tracker.sv
+++ b/rtl/niu_txn_tracker.sv
@@ -58,9 +58,10 @@
   output logic                   busy
 );
 
-  // Flits that may be on their way to the replay window without being counted in
-  // tx_window_free at a start: four cycles of packetizer output
-  localparam logic [9:0] WINDOW_MARGIN = 10'd4;
+  // A check sees packetizer output up to three cycles before it, and its start comes a
+  // cycle later, so up to four flits are not in tx_window_free at a start. Four more keep
+  // the flits sent and not acknowledged at 508 of the 512 entries after any start.
+  localparam logic [9:0] WINDOW_MARGIN = 10'd8;
 
   // Receive-buffer words that two starts may have reserved without the registered check
   // seeing them: the one of the cycle before and the one before that, which is only
diff -ruN a/tb/tb_lonavala_niu.sv b/tb/tb_lonavala_niu.sv
--- a/tb/tb_lonavala_niu.sv
+++ b/tb/tb_lonavala_niu.sv
@@ -90,6 +90,9 @@
   localparam real NOMINAL_HOST_PERIOD = 13.333;
   localparam real READY_FALL_MARGIN = 3.0;
 
+  // flits sent and not acknowledged after any start, checked in every run
+  localparam int WINDOW = 508;
+
   // clocks start at unrelated offsets and never stop
   initial begin
     fab_period = NOMINAL_FAB_PERIOD;
@@ -381,6 +384,7 @@
     fab_reset_release_time = $realtime;
     host_epoch = 2'd0;
     host_epoch_known = 1'b1;
+    fabric.window_limit = WINDOW;
     wait_link_up(400);
   endtask
 
@@ -394,6 +398,8 @@
     $display("our stream: %0d sequenced flits, %0d NACKs from the fabric, %0d replay markers; fabric faults %0d in, %0d out",
              fabric.out_seq_flits, fabric.our_nacks, fabric.our_markers, fabric.in_faults_fired, fabric.out_faults_fired);
     $display("replay timelines checked %0d, NACKs ignored %0d", fabric.replay_timelines, fabric.nacks_ignored);
+    $display("%0d packets of ours, at most %0d flits sent and not acknowledged after a start", fabric.our_starts,
+             fabric.window_at_start_max);
     $display("FIGURE ack_wait_max %0d", fabric.ack_wait_max);
     if (ready_return_max >= 0)
       $display("ready_return_host_cycles_max %0d", ready_return_max);
@@ -1033,6 +1039,7 @@
   task automatic run_link_errors();
     niu_ref_fault f;
     niu_ref_fault g;
+    niu_ref_fault held;
     int markers0;
     int nacks0;
     longint first;
@@ -1382,6 +1389,32 @@
     end
     fabric.set_defaults();
     cfg_write(REG_ACK_COALESCE, 32'h0020_0010);
+
+    // Our ACK of a read answer is lost twice, so node 11 replays the answer twice by its timer, the second time with
+    // the tail damaged. The block holds the packet and must drop both copies, the host must see the answer once,
+    // and the fabric keeps the packet as held, so the ACK that follows the second replay still covers it.
+    drain(4000, "before the held packet");
+    markers0 = fabric.node_timer_replays[11];
+    nacks0 = fabric.node_nacks[11];
+    first = reads_done;
+    f = new_fault(11, -1, FLIT_CONTROL, '0, 1'b1);
+    f.control_kind = CTRL_ACK;
+    fabric.add_out_fault(f);
+    g = new_fault(11, -1, FLIT_CONTROL, '0, 1'b1);
+    g.control_kind = CTRL_ACK;
+    fabric.add_out_fault(g);
+    held = new_fault(11, 4, -1, mask_ecc_double(), 1'b0);
+    held.replayed_only = 1'b1;
+    held.skip = 1;
+    fabric.add_in_fault(held);
+    t = make_read(4'd14, node_addr(11, 'h7_4000), 8'd3, 3'd3, 2'd1);
+    issue(t);
+    drain(8000, "held packet replayed damaged");
+    if (!f.fired || !g.fired || !held.fired || fabric.node_timer_replays[11] - markers0 != 2 ||
+        fabric.node_nacks[11] != nacks0 || reads_done - first != 1 || t.beats_done != 4)
+      fail($sformatf("held packet replayed damaged: ACKs lost %0d and %0d, tail damaged %0d, %0d timeout replays, %0d NACKs, %0d reads and %0d beats to the host",
+                     f.fired, g.fired, held.fired, fabric.node_timer_replays[11] - markers0,
+                     fabric.node_nacks[11] - nacks0, reads_done - first, t.beats_done));
   endtask
 
   // two sources: one packet damaged, the other complete before the first is replayed
@@ -2453,6 +2486,345 @@
     end
   endtask
 
+  // window: the transmit window of 508 flits with ACKs withheld, then let go one flit at a time
+
+  // With its packetizer idle, release 1.2 lets a packet of F flits start once at most 504 - F flits are
+  // unacknowledged. The block takes 8 cycles from the ACK that lets a packet go to its header, and the other 16
+  // cover control flits of ours, which go first.
+  localparam int WINDOW_IDLE_EDGE = 504;
+  localparam int WINDOW_START_CYCLES = 24;
+  localparam int WINDOW_SETTLE = 40;
+
+  niu_ref_txn    window_txns [$];
+  niu_ref_config window_configs [$];
+  int            window_serial;
+  int            window_start_wait_max;
+
+  function automatic int request_flits(niu_ref_txn t);
+    if (!t.write)
+      return 1;
+    return int'(t.len) + 2 + (strobes_needed(t) ? (int'(t.len) + 8) / 8 : 0);
+  endfunction
+
+  function automatic int window_unacked();
+    return int'(fabric.rx_expect - 1 - fabric.our_acknowledged);
+  endfunction
+
+  function automatic bit window_waiting(niu_ref_txn t);
+    return t.state == TX_QUEUED || t.state == TX_ACCEPTED;
+  endfunction
+
+  // IDs follow the node, so no request waits for an answer from another node
+  function automatic niu_ref_txn window_request(int beats, bit write, bit partial);
+    niu_ref_txn t;
+    int id;
+    id = window_serial % 16;
+    if (write)
+      t = make_write(4'(id), node_addr(1 + id % 3, 'h20_0000 + 'h100 * window_serial), 8'(beats - 1), 3'd3, 2'd1,
+                     partial ? 1 : 0);
+    else
+      t = make_read(4'(id), node_addr(1 + id % 3, 'h30_0000 + 'h100 * window_serial), 8'(beats - 1), 3'd3, 2'd1);
+    window_serial++;
+    window_txns.push_back(t);
+    issue(t);
+    return t;
+  endfunction
+
+  function automatic niu_ref_config window_config_read();
+    niu_ref_config c;
+    c = new;
+    c.write = 1'b0;
+    c.index = REG_ID;
+    c.node = 15;
+    config_queue.push_back(c);
+    window_configs.push_back(c);
+    return c;
+  endfunction
+
+  function automatic int window_flits_waiting();
+    int n;
+    n = 0;
+    foreach (window_txns[k])
+      if (window_waiting(window_txns[k]))
+        n += request_flits(window_txns[k]);
+    return n;
+  endfunction
+
+  // A request is judged once it has been in the block for WINDOW_SETTLE fab_clk cycles and four host_clk cycles,
+  // from its AR handshake or last W beat, or from the fabric taking up the configuration read
+  function automatic bit window_settled(real since);
+    return since > 0.0 && $realtime - since >= WINDOW_SETTLE * fab_period + 4.0 * host_period;
+  endfunction
+
+  function automatic bit window_anything_waiting();
+    foreach (window_configs[k])
+      if (!window_configs[k].done)
+        return 1'b1;
+    return window_flits_waiting() > 0;
+  endfunction
+
+  // the smallest packet among the heads that the block picks from, or 0 when none of them has settled
+  function automatic int window_smallest_head();
+    int smallest;
+    bit write_seen;
+    bit read_seen;
+    bit settled;
+    smallest = 0;
+    write_seen = 1'b0;
+    read_seen = 1'b0;
+    foreach (window_configs[k])
+      if (!window_configs[k].done && window_settled(window_configs[k].sent_time))
+        smallest = 2;
+    foreach (window_txns[k])
+      if (window_waiting(window_txns[k]) && !(window_txns[k].write ? write_seen : read_seen)) begin
+        if (window_txns[k].write) begin
+          write_seen = 1'b1;
+          settled = window_txns[k].w_done && window_txns[k].state == TX_ACCEPTED &&
+                    window_settled(window_txns[k].w_last_time);
+        end else begin
+          read_seen = 1'b1;
+          settled = window_txns[k].state == TX_ACCEPTED && window_settled(window_txns[k].accept_time);
+        end
+        if (settled && (smallest == 0 || request_flits(window_txns[k]) < smallest))
+          smallest = request_flits(window_txns[k]);
+      end
+    return smallest;
+  endfunction
+
+  task automatic release_acks(int flits, string what);
+    longint target;
+    int n;
+    target = fabric.our_acknowledged + flits;
+    if (target > fabric.rx_expect - 1)
+      target = fabric.rx_expect - 1;
+    fabric.ack_limit = target;
+    n = 0;
+    while (fabric.our_acknowledged < target) begin
+      @(negedge fab_clk);
+      n++;
+      if (n > 400) begin
+        fail($sformatf("window: %s: no ACK of %0d left the fabric", what, target));
+        return;
+      end
+    end
+  endtask
+
+  // until no packet of ours has started for a while
+  task automatic window_quiet(string what);
+    longint starts;
+    int quiet;
+    int n;
+    starts = fabric.our_starts;
+    quiet = 0;
+    n = 0;
+    while (quiet < fab_limit(80)) begin
+      @(negedge fab_clk);
+      n++;
+      if (fabric.our_starts != starts) begin
+        starts = fabric.our_starts;
+        quiet = 0;
+      end else begin
+        quiet++;
+      end
+      if (n > fab_limit(20000)) begin
+        fail($sformatf("window: %s: packets still starting after %0d cycles", what, n));
+        return;
+      end
+    end
+  endtask
+
+  // Let ACKs go one flit at a time until nothing of the run waits. Whenever a waiting head fits, some packet
+  // must start within WINDOW_START_CYCLES.
+  task automatic window_one_by_one(string what);
+    int smallest;
+    int unacked;
+    longint starts;
+    int n;
+    while (window_anything_waiting()) begin
+      while (fabric.rx_state != 0)
+        @(negedge fab_clk);
+      smallest = window_smallest_head();
+      if (smallest == 0) begin
+        @(negedge fab_clk);
+        continue;
+      end
+      unacked = window_unacked();
+      if (unacked > WINDOW_IDLE_EDGE - smallest) begin
+        release_acks(1, what);
+        continue;
+      end
+      starts = fabric.our_starts;
+      n = 0;
+      while (fabric.our_starts == starts && n < WINDOW_START_CYCLES) begin
+        @(negedge fab_clk);
+        n++;
+      end
+      if (fabric.our_starts == starts) begin
+        fail($sformatf("window: %s: a packet of %0d flits fits with %0d flits unacknowledged, but none started within %0d cycles",
+                       what, smallest, unacked, WINDOW_START_CYCLES));
+        return;
+      end
+      if (n > window_start_wait_max)
+        window_start_wait_max = n;
+      $display("window: %s: a %0d-flit head fits at %0d unacknowledged, start in cycle %0d", what, smallest, unacked, n);
+    end
+  endtask
+
+  // until the requests from index first on are all in the block
+  task automatic window_present(string what, int first);
+    int n;
+    bit all_in;
+    n = 0;
+    all_in = 1'b0;
+    while (!all_in) begin
+      @(negedge fab_clk);
+      n++;
+      all_in = 1'b1;
+      for (int k = first; k < window_txns.size(); k++)
+        if (window_txns[k].state == TX_QUEUED || (window_txns[k].write && !window_txns[k].w_done))
+          all_in = 1'b0;
+      foreach (window_configs[k])
+        if (!window_configs[k].done && window_configs[k].sent_time == 0.0)
+          all_in = 1'b0;
+      if (n > fab_limit(4000)) begin
+        fail($sformatf("window: %s: requests not taken by the block", what));
+        return;
+      end
+    end
+    fab_cycles(fab_limit(40));
+  endtask
+
+  // what still waits leaves in steps of eight flits
+  task automatic window_backlog();
+    while (window_flits_waiting() > 0) begin
+      release_acks(8, "backlog");
+      window_quiet("backlog");
+    end
+  endtask
+
+  task automatic window_single(string what, int beats, bit write, bit partial);
+    int first;
+    first = window_txns.size();
+    void'(window_request(beats, write, partial));
+    window_present(what, first);
+    window_one_by_one(what);
+  endtask
+
+  task automatic run_window();
+    int first;
+    longint starts;
+
+    // ACKs withheld, no timeout replay
+    cfg_write(REG_REPLAY_TIMEOUT, 32'd16000);
+    window_serial = 0;
+    window_start_wait_max = 0;
+    fabric.ack_hold = 1'b1;
+    fabric.ack_limit = -1;
+
+    // Streams of 4-beat writes into an empty window, behind 4 down to 0 reads so that each stream meets the window
+    // edge in another phase. Release 1.1 takes a write with 9 to 12 flits free that the margin of eight holds. The
+    // lockstep comparison stops at the first such start, which at the rated clocks leaves 511 in release 1.1 behind
+    // four reads (507 to 510 when a stream behind fewer reads comes first).
+    for (int phase = 4; phase >= 0; phase--) begin
+      for (int i = 0; i < phase; i++)
+        void'(window_request(1, 1'b0, 1'b0));
+      for (int i = 0; i < 110; i++)
+        void'(window_request(4, 1'b1, 1'b0));
+      window_quiet("short writes");
+      $display("window: short writes behind %0d reads stop at %0d flits, %0d waiting", phase, window_unacked(),
+               window_flits_waiting());
+      window_backlog();
+      release_acks(window_unacked(), "short writes");
+      window_quiet("short writes");
+    end
+
+    // back-to-back writes of 1, 4 and 16 beats with reads between them and a configuration read on the way
+    for (int i = 0; i < 120; i++) begin
+      case (i % 10)
+        2, 7: void'(window_request(4, 1'b0, 1'b0));
+        3, 8: void'(window_request(1, 1'b1, 1'b0));
+        5: void'(window_request(16, 1'b1, 1'b0));
+        default: void'(window_request(4, 1'b1, 1'b0));
+      endcase
+      if (i == 60)
+        void'(window_config_read());
+    end
+    window_quiet("full window");
+    $display("window: full at %0d flits, %0d waiting", window_unacked(), window_flits_waiting());
+
+    // six reads behind the writes that wait, then everything out one flit at a time
+    first = window_txns.size();
+    for (int i = 0; i < 6; i++)
+      void'(window_request(1, 1'b0, 1'b0));
+    window_present("reads", first);
+    window_one_by_one("waiting traffic");
+
+    // one waiting packet at a time, then several together
+    window_single("read", 1, 1'b0, 1'b0);
+    window_single("1-beat write", 1, 1'b1, 1'b0);
+    window_single("4-beat write", 4, 1'b1, 1'b0);
+    window_single("16-beat write", 16, 1'b1, 1'b0);
+    window_single("16-beat write with strobes", 16, 1'b1, 1'b1);
+    first = window_txns.size();
+    void'(window_config_read());
+    window_present("configuration read", first);
+    window_one_by_one("configuration read");
+    first = window_txns.size();
+    void'(window_request(16, 1'b1, 1'b0));
+    void'(window_request(1, 1'b0, 1'b0));
+    void'(window_request(4, 1'b1, 1'b0));
+    void'(window_config_read());
+    void'(window_request(1, 1'b1, 1'b0));
+    window_present("several", first);
+    window_one_by_one("several");
+
+    // A configuration response right behind a 4-beat write that leaves 507 or 508 flits unacknowledged. Each round
+    // lets 25 flits go and sends the configuration read one cycle later than the round before, counted from the
+    // first start that leaves 490 or more. Each response moves the end of the next stream by two flits, so every
+    // end point of a stream of 4-beat writes meets every offset of the read within five rounds.
+    for (int round = 0; round < 20; round++) begin
+      while (window_flits_waiting() < 50)
+        void'(window_request(4, 1'b1, 1'b0));
+      release_acks(25, "configuration response behind a write");
+      starts = fabric.our_starts;
+      for (int n = 0; n < fab_limit(400) && (fabric.our_starts == starts || fabric.window_at_start < 490); n++) begin
+        starts = fabric.our_starts;
+        @(negedge fab_clk);
+      end
+      fab_cycles(round);
+      void'(window_config_read());
+      window_quiet("configuration response behind a write");
+    end
+
+    // mixed traffic into the edge after releases of 20 to 31 flits, some with a configuration read on the way
+    for (int round = 0; round < 12; round++) begin
+      while (window_flits_waiting() < 60)
+        case ((window_serial + round) % 6)
+          0, 3: void'(window_request(4, 1'b1, 1'b0));
+          1: void'(window_request(1, 1'b0, 1'b0));
+          2: void'(window_request(1, 1'b1, 1'b0));
+          4: void'(window_request(16, 1'b1, round % 3 == 0));
+          default: void'(window_request(4, 1'b1, 1'b0));
+        endcase
+      release_acks(20 + round, "mixed traffic");
+      if (round % 2 == 1) begin
+        fab_cycles(round);
+        void'(window_config_read());
+      end
+      window_quiet("mixed traffic");
+    end
+    window_backlog();
+
+    fabric.ack_hold = 1'b0;
+    fabric.ack_limit = -1;
+    drain(20000, "window");
+    foreach (window_configs[k])
+      if (!window_configs[k].done || window_configs[k].resp != RESP_OKAY || window_configs[k].result != 32'h4E49_0001)
+        fail("window: a configuration read was not answered with the ID");
+    $display("window: a packet that fits started at most %0d cycles after the ACK", window_start_wait_max);
+    cfg_write(REG_REPLAY_TIMEOUT, 32'd512);
+  endtask
+
   initial begin
     armed = 1'b0;
     finished = 1'b0;
@@ -2470,7 +2842,14 @@
       "workload":     run_workload();
       "idle":         run_idle();
       "bursts":       run_bursts();
-      "link_errors":  run_link_errors();
+      // the design description allows 12 runs, so the window run also follows the link error run
+      "link_errors": begin
+        run_link_errors();
+        if ($test$plusargs("window")) begin
+          drain(40000, "link error run");
+          run_window();
+        end
+      end
       "multi_source": run_multi_source();
       "host_reset":   run_host_reset();
       // the design description allows 12 runs, so the READY-fall cases also follow the fabric reset run
@@ -2483,6 +2862,7 @@
       end
       "both_resets":  run_both_resets();
       "ready_fall":   run_ready_fall();
+      "window":       run_window();
       "config":       run_config();
       "wake":         run_wake();
       "pause":        run_pause();
