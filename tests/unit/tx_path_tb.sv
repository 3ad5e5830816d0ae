// Whole transmit path as the fabric core connects it: tracker, packetizer, shadow,
// replay and RAM, against a far end that acknowledges per flit, damages flits, loses
// acknowledgements and repeats its NACK, while control flits compete for the link
module tx_path_tb;
  import niu_pkg::*;
  import tx_expect_pkg::*;

  localparam int W_DEPTH = 24;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic rst_n;

  // Host-side FIFO stand-ins
  logic                   aw_valid;
  aw_entry_t              aw_data;
  logic                   aw_pop;
  logic                   w_valid;
  w_entry_t               w_data;
  logic [4:0]             w_count;
  logic [W_DEPTH*W_W-1:0] w_entries;
  logic [4:0]             w_index;
  logic                   w_pop;
  logic                   ar_valid;
  ar_entry_t              ar_data;
  logic                   ar_pop;

  // Core signals, named as in the fabric core
  logic          ctrl_valid;
  logic [79:0]   ctrl_flit;
  logic          ctrl_taken;
  logic          pk_start;
  packet_t       pk_packet;
  logic          pk_ready;
  logic          pk_busy;
  logic [1:0]    pk_strobe_group;
  logic [63:0]   pk_strobe_word;
  logic          pk_valid;
  logic [79:0]   pk_flit;
  logic [9:0]    pk_seq;
  logic          tx_hold;
  logic [9:0]    tx_window_free;
  logic          tx_busy;
  logic          rsp_start;
  logic          rsp_write;
  logic [3:0]    rsp_id;
  logic [3:0]    rsp_node;
  logic          rsp_expected;
  logic          rsp_deliver;
  logic          rsp_word;
  logic          rsp_done;
  logic          rx_ack_valid;
  logic [9:0]    rx_ack_seq;
  logic          rx_nack_valid;
  logic [9:0]    rx_nack_seq;
  logic          mismatch;
  logic          selftest_code_done;
  logic          ev_replay_nack;
  logic          ev_replay_timeout;
  logic          ev_replay_fault;
  logic          flush_ok;
  logic          tracker_busy;
  logic          replay_ram_en;
  logic          replay_ram_we;
  logic [8:0]    replay_ram_addr;
  logic [95:0]   replay_ram_wdata;
  logic [95:0]   replay_ram_rdata;
  logic [8:0]    replay_ram_raddr;
  logic [79:0]   link_out_flit;

  niu_txn_tracker #(.W_DEPTH(W_DEPTH)) u_tracker (
    .clk            (clk),
    .rst_n          (rst_n),
    .ready          (1'b1),
    .link_up        (1'b1),
    .flush_req      (1'b0),
    .host_reset     (1'b0),
    .flush_ok       (flush_ok),
    .epoch          (2'd1),
    .aw_valid       (aw_valid),
    .aw_data        (aw_data),
    .aw_pop         (aw_pop),
    .w_count        (w_count),
    .w_entries      (w_entries),
    .w_index        (w_index),
    .ar_valid       (ar_valid),
    .ar_data        (ar_data),
    .ar_pop         (ar_pop),
    .cfg_rsp_valid  (1'b0),
    .cfg_rsp        ('0),
    .cfg_rsp_taken  (),
    .ctrl_valid     (ctrl_valid),
    .tx_hold        (tx_hold),
    .tx_window_free (tx_window_free),
    .pk_ready       (pk_ready),
    .pk_busy        (pk_busy),
    .pk_start       (pk_start),
    .pk_packet      (pk_packet),
    .pk_strobe_group(pk_strobe_group),
    .pk_strobe_word (pk_strobe_word),
    .rsp_start      (rsp_start),
    .rsp_write      (rsp_write),
    .rsp_id         (rsp_id),
    .rsp_node       (rsp_node),
    .rsp_expected   (rsp_expected),
    .rsp_deliver    (rsp_deliver),
    .rsp_word       (rsp_word),
    .rsp_done       (rsp_done),
    .busy           (tracker_busy)
  );

  niu_packetizer u_packetizer (
    .clk          (clk),
    .rst_n        (rst_n),
    .hold         (tx_hold),
    .start        (pk_start),
    .packet       (pk_packet),
    .ready        (pk_ready),
    .busy         (pk_busy),
    .w_head       (w_data),
    .w_pop        (w_pop),
    .strobe_group (pk_strobe_group),
    .strobe_word  (pk_strobe_word),
    .flit_valid   (pk_valid),
    .flit         (pk_flit),
    .flit_seq     (pk_seq)
  );

  niu_shadow_check u_shadow (
    .clk            (clk),
    .rst_n          (rst_n),
    .hold           (tx_hold),
    .start          (pk_start),
    .packet         (pk_packet),
    .w_head         (w_data),
    .strobe_word    (pk_strobe_word),
    .primary_ready  (pk_ready),
    .primary_busy   (pk_busy),
    .primary_w_pop  (w_pop),
    .primary_group  (pk_strobe_group),
    .primary_valid  (pk_valid),
    .primary_flit   (pk_flit),
    .primary_seq    (pk_seq),
    .selftest       (1'b0),
    .mismatch       (mismatch)
  );

  niu_replay u_replay (
    .clk               (clk),
    .rst_n             (rst_n),
    .pk_valid          (pk_valid),
    .pk_flit           (pk_flit),
    .pk_seq            (pk_seq),
    .hold              (tx_hold),
    .window_free       (tx_window_free),
    .ctrl_valid        (ctrl_valid),
    .ctrl_flit         (ctrl_flit),
    .ctrl_taken        (ctrl_taken),
    .pk_busy           (pk_busy),
    .rx_ack_valid      (rx_ack_valid),
    .rx_ack_seq        (rx_ack_seq),
    .rx_nack_valid     (rx_nack_valid),
    .rx_nack_seq       (rx_nack_seq),
    .replay_timeout    (16'd300),
    .selftest_code     (1'b0),
    .selftest_code_done(selftest_code_done),
    .ram_en            (replay_ram_en),
    .ram_we            (replay_ram_we),
    .ram_addr          (replay_ram_addr),
    .ram_wdata         (replay_ram_wdata),
    .ram_rdata         (replay_ram_rdata),
    .ram_raddr         (replay_ram_raddr),
    .link_out_flit     (link_out_flit),
    .ev_replay_nack    (ev_replay_nack),
    .ev_replay_timeout (ev_replay_timeout),
    .ev_replay_fault   (ev_replay_fault),
    .busy              (tx_busy)
  );

  niu_sram_512x96 u_replay_ram (
    .clk     (clk),
    .p0_en   (replay_ram_en),
    .p0_we   (replay_ram_we),
    .p0_addr (replay_ram_addr),
    .p0_wdata(replay_ram_wdata),
    .p0_rdata(replay_ram_rdata),
    .p0_raddr(replay_ram_raddr),
    .p1_en   (1'b0),
    .p1_addr (9'd0),
    .p1_rdata(),
    .p1_raddr()
  );

  int errors = 0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 12) begin
      $display("ERROR at %0t: %s", $time, what);
    end
  endtask

  // FIFOs: beats one a cycle, the AW entry after its last beat, W seen a cycle late
  aw_entry_t aw_queue [$];
  ar_entry_t ar_queue [$];
  w_entry_t  w_store [W_DEPTH];
  int        w_written;
  int        w_popped;
  w_entry_t  pending_beats [$];
  aw_entry_t pending_aw [$];
  int        pending_left [$];

  always_comb begin
    aw_valid = (aw_queue.size() > 0);
    aw_data  = aw_valid ? aw_queue[0] : '0;
    ar_valid = (ar_queue.size() > 0);
    ar_data  = ar_valid ? ar_queue[0] : '0;
    w_valid  = (w_written > w_popped);
    w_index  = 5'(w_popped % W_DEPTH);
    w_data   = w_store[w_popped % W_DEPTH];
    for (int i = 0; i < W_DEPTH; i++) begin
      w_entries[i*W_W +: W_W] = w_store[i];
    end
  end

  // Outstanding requests, answered after a while to release the tracker's table
  typedef struct {
    logic write;
    int   id;
    int   node;
    int   words;
  } request_t;

  request_t issued [$];
  int       answer_words;
  logic     answering;

  // Every packetizer flit by its sequence number, and the stream the far end accepts
  logic [79:0] sent_flits [1024];
  int          written;

  // Far end: expected number, drop mode, duplicates to count off, pending acknowledgements
  int   expect_next;
  logic dropping;
  int   skip;
  int   nack_timer;
  int   ack_due;
  int   ack_timer;
  int   damage_rate;
  logic deaf;
  int   ack_loss_rate;
  int   damaged;
  int   markers;
  int   replays_timeout;
  int   replays_nack;
  logic [10:0] back_queue [$];

  // One acknowledgement a cycle toward the decode register: bit 10 marks a NACK
  always @(negedge clk) begin
    rx_ack_valid  <= 1'b0;
    rx_nack_valid <= 1'b0;
    if (back_queue.size() > 0) begin
      if (back_queue[0][10]) begin
        rx_nack_valid <= 1'b1;
        rx_nack_seq   <= back_queue[0][9:0];
      end else begin
        rx_ack_valid <= 1'b1;
        rx_ack_seq   <= back_queue[0][9:0];
      end
      void'(back_queue.pop_front());
    end
  end

  task automatic far_end_nack();
    dropping   = 1'b1;
    nack_timer = 0;
    back_queue.push_back({1'b1, 10'(expect_next)});
  endtask

  // Control flits of the ACK generator stand-in, held until taken
  int ctrl_raised;
  int ctrl_wait_max;
  int cycle;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Sampled before the edge, applied after it
  logic        s_aw_pop;
  logic        s_ar_pop;
  logic        s_w_pop;
  logic        s_valid;
  logic [79:0] s_flit;
  logic [9:0]  s_seq;
  logic        s_start;
  packet_t     s_packet;
  logic        s_ctrl_taken;
  logic [79:0] s_out;
  logic        s_mismatch;

  always @(posedge clk) begin
    s_aw_pop     = aw_pop;
    s_ar_pop     = ar_pop;
    s_w_pop      = w_pop;
    s_valid      = pk_valid;
    s_flit       = pk_flit;
    s_seq        = pk_seq;
    s_start      = pk_start;
    s_packet     = pk_packet;
    s_ctrl_taken = ctrl_taken;
    s_mismatch   = mismatch;
    #1;
    s_out = link_out_flit;
    if (rst_n) begin
      if (s_mismatch) begin
        fail("shadow mismatch");
      end
      if (ev_replay_fault) begin
        fail("replay word fault");
      end
      if (u_replay.sent - u_replay.base > 10'd512) begin
        fail("replay window overrun");
      end
      if (s_start && s_packet.kind != PK_CFG_RSP) begin
        issued.push_back('{write: (s_packet.kind == PK_WRITE), id: int'(s_packet.axi_id), node: int'(s_packet.node),
                           words: (s_packet.kind == PK_WRITE) ? 1 : int'(s_packet.len) + 1});
      end
    end
    if (s_aw_pop) begin
      void'(aw_queue.pop_front());
    end
    if (s_ar_pop) begin
      void'(ar_queue.pop_front());
    end
    if (s_w_pop) begin
      w_popped++;
    end
    if (s_valid) begin
      if (int'(s_seq) != written % 1024) begin
        fail("packetizer sequence");
      end
      sent_flits[written % 1024] = s_flit;
      written++;
    end

    // Host: one beat a cycle while there is room, the AW entry after the last beat
    if (pending_beats.size() > 0 && (w_written - w_popped < W_DEPTH)) begin
      w_store[w_written % W_DEPTH] = pending_beats[0];
      void'(pending_beats.pop_front());
      w_written++;
      pending_left[0]--;
      if (pending_left[0] == 0) begin
        aw_queue.push_back(pending_aw[0]);
        void'(pending_aw.pop_front());
        void'(pending_left.pop_front());
      end
    end
    w_count = 5'(w_written - w_popped);

    // Answers toward the table, oldest request first
    if (answering && rsp_done) begin
      answering = 1'b0;
      rsp_start = 1'b0;
      rsp_word  = 1'b0;
      rsp_done  = 1'b0;
      void'(issued.pop_front());
    end else if (answering) begin
      rsp_word = 1'b1;
      rsp_done = (answer_words == 1);
      answer_words--;
    end else if (issued.size() > 0 && $urandom_range(0, 3) == 0) begin
      answering    = 1'b1;
      rsp_start    = 1'b1;
      rsp_write    = issued[0].write;
      rsp_id       = 4'(issued[0].id);
      rsp_node     = 4'(issued[0].node);
      answer_words = issued[0].words;
    end

    // Control flits
    if (s_ctrl_taken) begin
      if (cycle - ctrl_raised > ctrl_wait_max) begin
        ctrl_wait_max = cycle - ctrl_raised;
      end
      ctrl_valid = 1'b0;
    end else if (!ctrl_valid && $urandom_range(0, 60) == 0) begin
      ctrl_valid  = 1'b1;
      ctrl_flit   = control_flit(CTRL_ACK, 4'($urandom), 10'($urandom));
      ctrl_raised = cycle;
    end

    // Far end, one flit of the link output register a cycle
    if (rst_n) begin
      if (deaf || (s_out == '0)) begin
        // idle
      end else if (s_out[79:72] == FRAME_CONTROL) begin
        if (s_out[17:14] == CTRL_REPLAY) begin
          markers++;
          if (((expect_next - int'(s_out[9:0])) % 1024 + 1024) % 1024 > 512) begin
            fail("marker ahead of the far end");
          end
          skip     = ((expect_next - int'(s_out[9:0])) % 1024 + 1024) % 1024;
          dropping = 1'b0;
          if (skip > 0) begin
            ack_due++;
            ack_timer = 100;
          end
        end
      end else if (dropping) begin
        // dropped until the marker
      end else if (skip > 0) begin
        skip--;
      end else if ($urandom_range(0, 999) < damage_rate) begin
        damaged++;
        far_end_nack();
      end else begin
        if (expect_next >= written) begin
          fail("far end took a flit that was never written");
        end else if (s_out !== sent_flits[expect_next % 1024]) begin
          fail($sformatf("far end got %h for flit %0d, expected %h", s_out, expect_next, sent_flits[expect_next % 1024]));
        end
        expect_next++;
        ack_due++;
      end
      if (dropping) begin
        nack_timer++;
        if (nack_timer == 150) begin
          far_end_nack();
        end
      end
      ack_timer++;
      if (ack_due >= 4 || (ack_due > 0 && ack_timer > 20)) begin
        if ($urandom_range(0, 99) >= ack_loss_rate) begin
          back_queue.push_back({1'b0, 10'(expect_next - 1)});
        end
        ack_due   = 0;
        ack_timer = 0;
      end
    end
    if (ev_replay_nack) begin
      replays_nack++;
    end
    if (ev_replay_timeout) begin
      replays_timeout++;
    end
  end

  task automatic host_write(input int id, input int node, input int len, input logic partial);
    aw_entry_t aw;
    aw         = '0;
    aw.id      = 4'(id);
    aw.addr    = {4'(node), 28'($urandom)};
    aw.len     = 8'(len);
    aw.size    = 3'd3;
    aw.burst   = 2'd1;
    aw.partial = partial;
    for (int b = 0; b <= len; b++) begin
      pending_beats.push_back('{last: (b == len), strb: 8'($urandom), data: {$urandom, $urandom}});
    end
    pending_aw.push_back(aw);
    pending_left.push_back(len + 1);
  endtask

  task automatic host_read(input int id, input int node, input int len);
    ar_entry_t ar;
    ar      = '0;
    ar.id   = 4'(id);
    ar.addr = {4'(node), 28'($urandom)};
    ar.len  = 8'(len);
    ar.size = 3'd3;
    ar_queue.push_back(ar);
  endtask

  int first_cycle;
  int first_written;

  initial begin
    rst_n         = 1'b0;
    ctrl_valid    = 1'b0;
    ctrl_flit     = '0;
    ctrl_wait_max = 0;
    rsp_start     = 1'b0;
    rsp_write     = 1'b0;
    rsp_id        = '0;
    rsp_node      = '0;
    rsp_word      = 1'b0;
    rsp_done      = 1'b0;
    answering     = 1'b0;
    w_written     = 0;
    w_popped      = 0;
    w_count       = '0;
    written       = 0;
    expect_next   = 0;
    dropping      = 1'b0;
    skip          = 0;
    ack_due       = 0;
    ack_timer     = 0;
    damaged       = 0;
    markers       = 0;
    damage_rate   = 0;
    ack_loss_rate = 0;
    deaf          = 1'b0;
    replays_nack  = 0;
    replays_timeout = 0;
    rx_nack_seq   = '0;
    rx_ack_seq    = '0;
    for (int i = 0; i < W_DEPTH; i++) begin
      w_store[i] = '0;
    end
    repeat (3) @(posedge clk);
    #2 rst_n = 1'b1;

    // Clean link: every flit arrives once, in order
    for (int i = 0; i < 100; i++) begin
      if ($urandom_range(0, 1) == 0) begin
        host_write($urandom_range(0, 3), $urandom_range(0, 2), $urandom_range(0, 15), ($urandom_range(0, 3) == 0));
      end else begin
        host_read($urandom_range(0, 3), $urandom_range(0, 2), $urandom_range(0, 15));
      end
    end
    first_cycle   = cycle;
    first_written = written;
    wait (pending_aw.size() == 0 && aw_queue.size() == 0 && ar_queue.size() == 0);
    repeat (100) @(posedge clk);
    $display("clean link: %0d flits in %0d cycles", written - first_written, cycle - first_cycle);
    if (expect_next != written || markers != 0) begin
      fail("clean link did not deliver every flit once");
    end

    // Damaged flits, lost acknowledgements and competing control flits
    damage_rate   = 12;
    ack_loss_rate = 10;
    for (int i = 0; i < 400; i++) begin
      if ($urandom_range(0, 1) == 0) begin
        host_write($urandom_range(0, 5), $urandom_range(0, 2), $urandom_range(0, 15), ($urandom_range(0, 3) == 0));
      end else begin
        host_read($urandom_range(0, 5), $urandom_range(0, 2), $urandom_range(0, 15));
      end
      while (pending_aw.size() > 6 || ar_queue.size() > 6) begin
        @(posedge clk);
      end
    end
    wait (pending_aw.size() == 0 && aw_queue.size() == 0 && ar_queue.size() == 0);
    damage_rate   = 0;
    ack_loss_rate = 0;
    repeat (3000) @(posedge clk);
    if (expect_next != written) begin
      fail($sformatf("far end at %0d of %0d flits", expect_next, written));
    end
    if (u_replay.base != u_replay.sent || tx_hold) begin
      fail("flits left unacknowledged");
    end

    // The far end hears nothing for a while: the replay timer recovers the lost flits
    deaf = 1'b1;
    for (int i = 0; i < 6; i++) begin
      host_write(i, 1, 7, 1'b0);
      host_read(i, 2, 3);
    end
    wait (pending_aw.size() == 0 && aw_queue.size() == 0 && ar_queue.size() == 0);
    repeat (30) @(posedge clk);
    deaf = 1'b0;
    repeat (1500) @(posedge clk);
    if (expect_next != written || replays_timeout == 0) begin
      fail($sformatf("timeout replay did not recover: far end at %0d of %0d", expect_next, written));
    end

    $display("tx path: %0d flits, %0d damaged, %0d markers, %0d NACK and %0d timeout replays, control wait up to %0d",
             written, damaged, markers, replays_nack, replays_timeout, ctrl_wait_max);
    // Raised in the cycle in which the last flit of one packet goes out, while the
    // tracker has already started a 19-flit packet, a control flit is taken in the
    // cycle after that packet's tail: 20 cycles of waiting, 21 counted from its first cycle
    if (ctrl_wait_max > 21) begin
      fail("control flit waited too long");
    end
    if (damaged < 10 || replays_timeout == 0) begin
      fail("errors not exercised");
    end
    if (errors == 0) begin
      $display("PASS tx_path");
    end else begin
      $display("FAIL tx_path (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #5000000;
    $display("FAIL tx_path (watchdog)");
    $finish;
  end

endmodule
