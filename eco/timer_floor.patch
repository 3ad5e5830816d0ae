diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -74,7 +74,7 @@
       "+test=host_reset",
       "+test=fab_reset +ready_fall",
       "+test=both_resets",
-      "+test=config",
+      "+test=config +timer_floor",
       "+test=wake",
       "+test=pause",
       "+test=random +seed=7"
diff -ruN a/rtl/niu_config.sv b/rtl/niu_config.sv
--- a/rtl/niu_config.sv
+++ b/rtl/niu_config.sv
@@ -38,7 +38,7 @@
   output logic          busy
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4E49_0001;
+  localparam logic [31:0] ID_VALUE = 32'h4E49_0002;
   localparam int          COUNTERS = 11;
 
   // Register indices
@@ -119,6 +119,12 @@
     endcase
   end
 
+  // Timer floor
+  // A write below 64 to either timer stores 64, so that one wrong write costs at most one
+  // replay, repeated NACK or repeated LINK_INIT in 64 cycles.
+  logic [15:0] timer_data;
+  assign timer_data = (data[15:6] == 10'd0) ? 16'd64 : data[15:0];
+
   // Settings
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -139,10 +145,10 @@
             selftest_code   <= data[1];
           end
           REG_REPLAY_TIMEOUT: begin
-            replay_timeout <= data[15:0];
+            replay_timeout <= timer_data;
           end
           REG_NACK_TIMEOUT: begin
-            nack_timeout <= data[15:0];
+            nack_timeout <= timer_data;
           end
           REG_ACK_COALESCE: begin
             ack_count   <= data[4:0];
diff -ruN a/tb/tb_lonavala_niu.sv b/tb/tb_lonavala_niu.sv
--- a/tb/tb_lonavala_niu.sv
+++ b/tb/tb_lonavala_niu.sv
@@ -93,6 +93,10 @@
   // flits sent and not acknowledged after any start, checked in every run
   localparam int WINDOW = 508;
 
+  // Release 1.4: its ID, and the value that a write below 64 to either timer stores
+  localparam bit [31:0] ID_VALUE = 32'h4E49_0002;
+  localparam int TIMER_FLOOR = 64;
+
   // clocks start at unrelated offsets and never stop
   initial begin
     fab_period = NOMINAL_FAB_PERIOD;
@@ -244,6 +248,41 @@
     if (armed && fab_rst_n === 1'b0 && $realtime - fab_reset_time > fab_period && link_out_flit !== '0)
       fail($sformatf("link_out_flit is not idle during the fabric reset: %h", link_out_flit));
 
+  // Control flits at the link registers, by fab_clk edge as the interface counts them: an ACK in the link input
+  // register, and our REPLAY markers, NACKs and LINK_INITs and the last sequenced flit in link_out_flit
+  longint link_edge;
+  longint ack_edge;
+  longint sequenced_edge;
+  longint marker_edge [$];
+  longint marker_ack_edge [$];
+  longint marker_sequenced_edge [$];
+  longint nack_edge [$];
+  int     nack_node [$];
+  longint init_edge [$];
+
+  always @(posedge fab_clk) begin
+    #(fab_period / 4.0);
+    link_edge++;
+    if (link_in_flit[75:72] === FLIT_CONTROL && link_in_flit[17:14] === CTRL_ACK)
+      ack_edge = link_edge;
+    if (link_out_flit[79:72] === framing_code(link_out_flit[75:72]) && is_sequenced(link_out_flit[75:72]))
+      sequenced_edge = link_edge;
+    if (link_out_flit[79:72] === framing_code(FLIT_CONTROL))
+      case (link_out_flit[17:14])
+        CTRL_REPLAY: begin
+          marker_edge.push_back(link_edge);
+          marker_ack_edge.push_back(ack_edge);
+          marker_sequenced_edge.push_back(sequenced_edge);
+        end
+        CTRL_NACK: begin
+          nack_edge.push_back(link_edge);
+          nack_node.push_back(int'(link_out_flit[13:10]));
+        end
+        CTRL_LINK_INIT: init_edge.push_back(link_edge);
+        default: ;
+      endcase
+  end
+
   // watchdog: a time limit and a stall limit
   always @(negedge fab_clk)
     if (armed && !finished) begin
@@ -577,8 +616,8 @@
     result = c.result;
     if (node == 15 && write && resp == RESP_OKAY)
       case (index)
-        REG_REPLAY_TIMEOUT: cfg_replay_timeout = {16'h0, data[15:0]};
-        REG_NACK_TIMEOUT:   cfg_nack_timeout = {16'h0, data[15:0]};
+        REG_REPLAY_TIMEOUT: cfg_replay_timeout = timer_stored(data);
+        REG_NACK_TIMEOUT:   cfg_nack_timeout = timer_stored(data);
         REG_ACK_COALESCE:   cfg_ack_coalesce = data & 32'hFFFF_001F;
         default: ;
       endcase
@@ -588,6 +627,10 @@
     end
   endtask
 
+  function automatic bit [31:0] timer_stored(bit [31:0] data);
+    return data[15:0] < TIMER_FLOOR ? TIMER_FLOOR : {16'h0, data[15:0]};
+  endfunction
+
   task automatic cfg_read(int index, output bit [31:0] value);
     bit [1:0] resp;
     cfg_access(1'b0, index, 32'h0, resp, value, 15);
@@ -2058,7 +2101,7 @@
     longint flits0;
 
     // identification and reset values
-    cfg_expect(REG_ID, 32'h4E49_0001, 32'hFFFF_FFFF, "ID");
+    cfg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
     cfg_expect(REG_SELFTEST, 32'h0, 32'h3, "SELFTEST after reset");
     cfg_expect(REG_REPLAY_TIMEOUT, 32'd512, 32'hFFFF, "REPLAY_TIMEOUT after reset");
     cfg_expect(REG_NACK_TIMEOUT, 32'd256, 32'hFFFF, "NACK_TIMEOUT after reset");
@@ -2215,6 +2258,169 @@
       issue(random_txn(chance(500), -1, -1, 0));
   endtask
 
+  // Release 1.4: timer floor
+
+  // Each figure below is the stored timer value plus an offset that the interface bounds but does not give. The
+  // offset must be the same for every stored value, so the first figure of each kind sets it for the rest.
+  int floor_replay_offset;
+  int floor_resume_offset;
+  int floor_nack_offset;
+
+  function automatic void floor_figure(string what, int stored, longint figure, int low, int high, inout int offset);
+    if (figure < stored + low || figure > stored + high)
+      fail($sformatf("timer floor: %s after %0d cycles, outside %0d to %0d for a stored %0d", what, figure,
+                     stored + low, stored + high, stored));
+    else if (offset < 0)
+      offset = int'(figure) - stored;
+    else if (figure != stored + offset)
+      fail($sformatf("timer floor: %s after %0d cycles, the stored %0d plus %0d where earlier figures gave plus %0d",
+                     what, figure, stored, int'(figure) - stored, offset));
+  endfunction
+
+  // Bits 31:16 are not stored, so 0xFFFF0000 counts as 0
+  task automatic floor_read_back(int index, string name);
+    bit [31:0] written [7] = '{32'd0, 32'd1, 32'd63, 32'd64, 32'd65, 32'hFFFF_0000, 32'h0001_0041};
+    bit [31:0] value;
+    foreach (written[k]) begin
+      cfg_write(index, written[k]);
+      cfg_read(index, value);
+      $display("timer floor: %s written %h reads %0d", name, written[k], value);
+      if (value != timer_stored(written[k]))
+        fail($sformatf("timer floor: %s written %h reads %0d, expected %0d", name, written[k], value,
+                       timer_stored(written[k])));
+    end
+  endtask
+
+  // The fabric lets ACKs cover 9 flits of a 17-flit write and withholds the rest, so the block replays on its timer
+  // from that ACK on, and again after each replay
+  task automatic floor_replay(bit [31:0] written, int step);
+    int first;
+    int stored;
+    int n;
+    longint start;
+    longint after_ack;
+    longint after_replay;
+    string what;
+    cfg_write(REG_REPLAY_TIMEOUT, written);
+    stored = int'(cfg_replay_timeout);
+    drain(4000, "timer floor: before a timeout replay");
+    first = marker_edge.size();
+    fabric.ack_hold = 1'b1;
+    fabric.ack_limit = fabric.ack_sent + 9;
+    start = link_edge;
+    issue(make_write(4'd2, node_addr(1, 'h8_0000 + 'h100 * step), 8'd15, 3'd3, 2'd1, 0));
+    n = 0;
+    while (marker_edge.size() < first + 2 && n < fab_limit(4 * stored + 400)) begin
+      @(negedge fab_clk);
+      n++;
+    end
+    what = $sformatf("REPLAY_TIMEOUT written %0d", written);
+    if (marker_edge.size() < first + 2) begin
+      fail($sformatf("timer floor: %s, %0d timeout replays with ACKs withheld, 2 expected", what,
+                     marker_edge.size() - first));
+    end else begin
+      after_replay = marker_edge[first + 1] - marker_sequenced_edge[first + 1];
+      if (marker_ack_edge[first] <= start) begin
+        fail($sformatf("timer floor: %s, a timeout replay %0d cycles after the write was issued, before any ACK of it",
+                       what, marker_edge[first] - start));
+      end else begin
+        after_ack = marker_edge[first] - marker_ack_edge[first];
+        $display("timer floor: %s, stored %0d: REPLAY marker %0d cycles after the last ACK, the next %0d after the last replayed flit",
+                 what, stored, after_ack, after_replay);
+        floor_figure({what, ": timeout replay"}, stored, after_ack, 1, 7, floor_replay_offset);
+      end
+      floor_figure({what, ": next timeout replay"}, stored, after_replay, 0, 7, floor_resume_offset);
+    end
+    fabric.ack_hold = 1'b0;
+    drain(8000, "timer floor: timeout replays");
+  endtask
+
+  // An uncorrectable data flit from node 2, whose replay the fabric holds back for three NACK periods
+  task automatic floor_nack(bit [31:0] written, int step);
+    int first;
+    int stored;
+    int n;
+    longint nacks [$];
+    string what;
+    cfg_write(REG_NACK_TIMEOUT, written);
+    stored = int'(cfg_nack_timeout);
+    drain(4000, "timer floor: before a repeated NACK");
+    first = nack_edge.size();
+    fabric.replay_delay = 3 * stored + 100;
+    fabric.add_in_fault(new_fault(2, 5, -1, mask_ecc_double(), 1'b0));
+    issue(make_read(4'd1, node_addr(2, 'h8_0000 + 'h100 * step), 8'd15, 3'd3, 2'd1));
+    n = 0;
+    while (nacks.size() < 3 && n < fab_limit(4 * stored + 400)) begin
+      @(negedge fab_clk);
+      n++;
+      for (; first < nack_edge.size(); first++)
+        if (nack_node[first] == 2)
+          nacks.push_back(nack_edge[first]);
+    end
+    what = $sformatf("NACK_TIMEOUT written %0d", written);
+    if (nacks.size() < 3) begin
+      fail($sformatf("timer floor: %s, %0d NACKs while the replay was held back, 3 expected", what, nacks.size()));
+    end else begin
+      $display("timer floor: %s, stored %0d: NACK repeated %0d and %0d cycles after the one before", what, stored,
+               nacks[1] - nacks[0], nacks[2] - nacks[1]);
+      for (int k = 1; k < 3; k++)
+        floor_figure({what, ": repeated NACK"}, stored, nacks[k] - nacks[k - 1], 1, 20, floor_nack_offset);
+    end
+    drain(8000, "timer floor: repeated NACKs");
+    fabric.set_defaults();
+  endtask
+
+  // LINK_INIT is sent only after a fabric reset, which sets NACK_TIMEOUT back to 256, and configuration packets are
+  // ignored until LINK_READY. A written value never paces LINK_INIT, so the repeats are held to the reset value.
+  task automatic floor_link_init();
+    int first;
+    cfg_write(REG_NACK_TIMEOUT, 32'd0);
+    drain(4000, "timer floor: before LINK_INIT");
+    first = init_edge.size();
+    fabric.ignore_link_init = 2;
+    pulse_fab_reset(4.0 * fab_period);
+    access_after_reset(2, 4'd3);
+    wait_link_up(fab_limit(2000));
+    if (init_edge.size() < first + 3) begin
+      fail($sformatf("timer floor: %0d LINK_INITs after the fabric reset, 3 expected", init_edge.size() - first));
+    end else begin
+      $display("timer floor: NACK_TIMEOUT %0d after the fabric reset: LINK_INIT repeated %0d and %0d cycles after the one before",
+               cfg_nack_timeout, init_edge[first + 1] - init_edge[first], init_edge[first + 2] - init_edge[first + 1]);
+      for (int k = 1; k < 3; k++)
+        floor_figure("LINK_INIT repeat", int'(cfg_nack_timeout), init_edge[first + k] - init_edge[first + k - 1], 1,
+                     20, floor_nack_offset);
+    end
+    cfg_expect(REG_NACK_TIMEOUT, 32'd256, 32'hFFFF, "timer floor: NACK_TIMEOUT after the fabric reset");
+    drain(4000, "timer floor: LINK_INIT");
+  endtask
+
+  task automatic run_timer_floor();
+    bit [31:0] written [5] = '{32'd0, 32'd1, 32'd63, 32'd64, 32'd65};
+    bit [31:0] value;
+    floor_replay_offset = -1;
+    floor_resume_offset = -1;
+    floor_nack_offset = -1;
+
+    cfg_read(REG_ID, value);
+    if (value != ID_VALUE)
+      fail($sformatf("ID reads %h, expected %h for release 1.4", value, ID_VALUE));
+
+    floor_read_back(REG_REPLAY_TIMEOUT, "REPLAY_TIMEOUT");
+    floor_read_back(REG_NACK_TIMEOUT, "NACK_TIMEOUT");
+
+    foreach (written[k])
+      floor_replay(written[k], k);
+    cfg_write(REG_REPLAY_TIMEOUT, 32'd512);
+
+    foreach (written[k])
+      floor_nack(written[k], k);
+    floor_link_init();
+    $display("timer floor: offsets over the stored value: timeout replay %0d after the last ACK and %0d after a replay, repeated NACK and LINK_INIT %0d",
+             floor_replay_offset, floor_resume_offset, floor_nack_offset);
+    cfg_write(REG_REPLAY_TIMEOUT, 32'd512);
+    cfg_write(REG_NACK_TIMEOUT, 32'd256);
+  endtask
+
   // wake: first access after the root gates have closed
 
   task automatic idle_period();
@@ -2264,7 +2470,7 @@
     drain(8000, "before the configuration sweep");
     for (int k = 0; k < 80; k++) begin
       read_id_register(c);
-      if (c.result != 32'h4E49_0001 || int'(c.response_cycle - c.tail_cycle) > warm_config + 1)
+      if (c.result != ID_VALUE || int'(c.response_cycle - c.tail_cycle) > warm_config + 1)
         fail($sformatf("configuration read %0d cycles after the previous one: data %h after %0d cycles (warm %0d)", k,
                        c.result, c.response_cycle - c.tail_cycle, warm_config));
       fab_cycles(k);
@@ -2349,7 +2555,7 @@
     read_id_register(c);
     $display("wake: configuration read after idle answered in %0d cycles (warm %0d)", c.response_cycle - c.tail_cycle,
              warm_config);
-    if (c.result != 32'h4E49_0001 || int'(c.response_cycle - c.tail_cycle) > warm_config + 1)
+    if (c.result != ID_VALUE || int'(c.response_cycle - c.tail_cycle) > warm_config + 1)
       fail($sformatf("configuration read after idle: data %h after %0d cycles (warm %0d)", c.result,
                      c.response_cycle - c.tail_cycle, warm_config));
 
@@ -2481,7 +2687,7 @@
       t.w_early = chance(200);
       issue(t);
       if (i % 80 == 40)
-        cfg_expect(REG_ID, 32'h4E49_0001, 32'hFFFF_FFFF, "ID during random traffic");
+        cfg_expect(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID during random traffic");
       wait_issued(random_range(2, 12));
     end
   endtask
@@ -2819,7 +3025,7 @@
     fabric.ack_limit = -1;
     drain(20000, "window");
     foreach (window_configs[k])
-      if (!window_configs[k].done || window_configs[k].resp != RESP_OKAY || window_configs[k].result != 32'h4E49_0001)
+      if (!window_configs[k].done || window_configs[k].resp != RESP_OKAY || window_configs[k].result != ID_VALUE)
         fail("window: a configuration read was not answered with the ID");
     $display("window: a packet that fits started at most %0d cycles after the ACK", window_start_wait_max);
     cfg_write(REG_REPLAY_TIMEOUT, 32'd512);
@@ -2863,7 +3069,15 @@
       "both_resets":  run_both_resets();
       "ready_fall":   run_ready_fall();
       "window":       run_window();
-      "config":       run_config();
+      // the design description allows 12 runs, so the timer floor run also follows the configuration run
+      "config": begin
+        run_config();
+        if ($test$plusargs("timer_floor")) begin
+          drain(40000, "configuration run");
+          run_timer_floor();
+        end
+      end
+      "timer_floor":  run_timer_floor();
       "wake":         run_wake();
       "pause":        run_pause();
       "random":       run_random();
