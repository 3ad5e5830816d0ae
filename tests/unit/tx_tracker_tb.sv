// Transaction tracker with the packetizer: arbitration, start conditions, per-ID rule,
// receive-buffer reservation, replay window, W beats and strobe words, outstanding
// table with orphans, flush_ok and back-to-back throughput
module tx_tracker_tb;
  import niu_pkg::*;
  import tx_expect_pkg::*;

  localparam int W_DEPTH = 24;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic                   rst_n;
  logic                   ready;
  logic                   link_up;
  logic                   flush_req;
  logic                   host_reset;
  logic                   flush_ok;
  logic [1:0]             epoch;
  logic                   aw_valid;
  aw_entry_t              aw_data;
  logic                   aw_pop;
  logic [4:0]             w_count;
  logic [W_DEPTH*W_W-1:0] w_entries;
  logic [4:0]             w_index;
  logic                   ar_valid;
  ar_entry_t              ar_data;
  logic                   ar_pop;
  logic                   cfg_rsp_valid;
  cfg_response_t          cfg_rsp;
  logic                   cfg_rsp_taken;
  logic                   ctrl_valid;
  logic                   tx_hold;
  logic [9:0]             tx_window_free;
  logic                   pk_ready;
  logic                   pk_busy;
  logic                   pk_start;
  packet_t                pk_packet;
  logic [1:0]             pk_strobe_group;
  logic [63:0]            pk_strobe_word;
  logic                   rsp_start;
  logic                   rsp_write;
  logic [3:0]             rsp_id;
  logic [3:0]             rsp_node;
  logic                   rsp_expected;
  logic                   rsp_deliver;
  logic                   rsp_word;
  logic                   rsp_done;
  logic                   busy;
  w_entry_t               w_head;
  logic                   w_pop;
  logic                   pk_valid;
  logic [79:0]            pk_flit;
  logic [9:0]             pk_seq;

  niu_txn_tracker #(.W_DEPTH(W_DEPTH)) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ready          (ready),
    .link_up        (link_up),
    .flush_req      (flush_req),
    .host_reset     (host_reset),
    .flush_ok       (flush_ok),
    .epoch          (epoch),
    .aw_valid       (aw_valid),
    .aw_data        (aw_data),
    .aw_pop         (aw_pop),
    .w_count        (w_count),
    .w_entries      (w_entries),
    .w_index        (w_index),
    .ar_valid       (ar_valid),
    .ar_data        (ar_data),
    .ar_pop         (ar_pop),
    .cfg_rsp_valid  (cfg_rsp_valid),
    .cfg_rsp        (cfg_rsp),
    .cfg_rsp_taken  (cfg_rsp_taken),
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
    .busy           (busy)
  );

  niu_packetizer u_packetizer (
    .clk         (clk),
    .rst_n       (rst_n),
    .hold        (tx_hold),
    .start       (pk_start),
    .packet      (pk_packet),
    .ready       (pk_ready),
    .busy        (pk_busy),
    .w_head      (w_head),
    .w_pop       (w_pop),
    .strobe_group(pk_strobe_group),
    .strobe_word (pk_strobe_word),
    .flit_valid  (pk_valid),
    .flit        (pk_flit),
    .flit_seq    (pk_seq)
  );

  int errors = 0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 12) begin
      $display("ERROR at %0t: %s", $time, what);
    end
  endtask

  int cycle = 0;
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Host side of the FIFOs. W beats are written one a cycle, and the fabric side sees
  // them two cycles late, as through the pointer synchronizers. An AW entry follows
  // its last beat.
  aw_entry_t aw_queue [$];
  ar_entry_t ar_queue [$];
  w_entry_t  w_store [W_DEPTH];
  w_entry_t  beat_order [$];
  int        w_written;
  int        w_popped;
  int        w_claimed;
  int        w_seen [3];
  w_entry_t  pending_beats [$];
  aw_entry_t pending_aw [$];
  int        pending_aw_beats [$];

  always_comb begin
    aw_valid = (aw_queue.size() > 0);
    aw_data  = aw_valid ? aw_queue[0] : '0;
    ar_valid = (ar_queue.size() > 0);
    ar_data  = ar_valid ? ar_queue[0] : '0;
    w_index  = 5'(w_popped % W_DEPTH);
    w_head   = w_store[w_popped % W_DEPTH];
    for (int i = 0; i < W_DEPTH; i++) begin
      w_entries[i*W_W +: W_W] = w_store[i];
    end
  end

  // Replay window stand-in: a register of 512 minus the unacknowledged flits
  int sent;
  int acked;
  int sent_reg;
  int acked_reg;
  int ack_rate;

  // Configuration response stand-in
  int cfg_sent;

  // Outstanding transactions as the tracker should see them, per (channel, id)
  typedef struct {
    int   node;
    int   words;
    logic orphan;
  } txn_t;

  txn_t open_txn [2][16][$];
  int   reserved;
  int   max_reserved;
  int   max_unacked;

  // Expected flits
  logic [79:0] expected [$];
  logic [9:0]  next_seq;
  int          flits;

  task automatic expect_flit(input logic [79:0] value);
    expected.push_back(value);
    next_seq = next_seq + 10'd1;
  endtask

  // Starts: every rule checked at the moment the tracker starts a packet
  int starts_read;
  int starts_write;
  int starts_cfg;
  int kinds [$];
  logic [63:0] word;

  task automatic check_start(input logic cfg, input logic write, input logic read);
    aw_entry_t aw;
    ar_entry_t ar;
    int        beats;
    txn_t      txn;
    if (!ready || !link_up || flush_req || tx_hold || ctrl_valid || !pk_ready) begin
      fail("start against a start condition");
    end
    if (int'(cfg) + int'(write) + int'(read) != 1) begin
      fail("not exactly one kind started");
    end
    if (pk_packet.epoch !== epoch) begin
      fail("epoch");
    end
    if (cfg) begin
      starts_cfg++;
      kinds.push_back(2);
      if (!cfg_rsp_valid) begin
        fail("configuration response started while none waits");
      end
      expect_flit(flit_of(FRAME_HEAD_CFG, request_header(next_seq, cfg_rsp.node, cfg_rsp.axi_id, 3'd6, 4'd0, 3'd0, 2'd0, 3'd0, {26'd0, cfg_rsp.resp}, 1'b0, epoch)));
      expect_flit(flit_of(FRAME_TAIL, {32'd0, cfg_rsp.data}));
    end
    if (read) begin
      starts_read++;
      kinds.push_back(0);
      ar = ar_queue[0];
      if (open_txn[0][ar.id].size() != 0 && open_txn[0][ar.id][0].node != int'(ar.addr[31:28])) begin
        fail($sformatf("read id %0d to node %0d while it waits on node %0d", ar.id, ar.addr[31:28], open_txn[0][ar.id][0].node));
      end
      if (open_txn[0][ar.id].size() >= 15) begin
        fail("sixteenth read on one id");
      end
      txn.node   = int'(ar.addr[31:28]);
      txn.words  = int'(ar.len[3:0]) + 1;
      txn.orphan = 1'b0;
      open_txn[0][ar.id].push_back(txn);
      reserved += txn.words;
      expect_flit(flit_of(FRAME_SINGLE, request_header(next_seq, ar.addr[31:28], ar.id, 3'd0, ar.len[3:0], ar.size, ar.burst, ar.prot, ar.addr[27:0], 1'b0, epoch)));
    end
    if (write) begin
      starts_write++;
      kinds.push_back(1);
      aw = aw_queue[0];
      beats = int'(aw.len[3:0]) + 1;
      if (open_txn[1][aw.id].size() != 0 && open_txn[1][aw.id][0].node != int'(aw.addr[31:28])) begin
        fail($sformatf("write id %0d to node %0d while it waits on node %0d", aw.id, aw.addr[31:28], open_txn[1][aw.id][0].node));
      end
      if (open_txn[1][aw.id].size() >= 15) begin
        fail("sixteenth write on one id");
      end
      if (w_claimed + beats > w_written) begin
        fail("write started before all its beats were written");
      end
      txn.node   = int'(aw.addr[31:28]);
      txn.words  = 1;
      txn.orphan = 1'b0;
      open_txn[1][aw.id].push_back(txn);
      reserved += 1;
      expect_flit(flit_of(FRAME_HEAD_REQ, request_header(next_seq, aw.addr[31:28], aw.id, 3'd1, aw.len[3:0], aw.size, aw.burst, aw.prot, aw.addr[27:0], aw.partial, epoch)));
      if (aw.partial) begin
        for (int g = 0; g < (beats + 7) / 8; g++) begin
          word = 64'd0;
          for (int j = 0; j < 8; j++) begin
            if (8 * g + j < beats) begin
              word[8*j +: 8] = beat_order[w_claimed + 8 * g + j].strb;
            end
          end
          expect_flit(flit_of(FRAME_STROBE, word));
        end
      end
      for (int b = 0; b < beats; b++) begin
        expect_flit(flit_of((b == beats - 1) ? FRAME_TAIL : FRAME_DATA, beat_order[w_claimed + b].data));
      end
      w_claimed += beats;
    end
    if (reserved > 512) begin
      fail("receive buffer over-reserved");
    end
    if (reserved > max_reserved) begin
      max_reserved = reserved;
    end
  endtask

  // Receive-buffer readout stand-in: answers the oldest transaction of a (channel, id)
  logic       answering;
  logic       answer_expected;
  int         answer_channel;
  int         answer_id;
  int         answer_words;
  int         answer_rate;
  int         answers;
  int         strays;

  // The clocked part of the bench: sample the design before the edge, update after it
  logic s_start;
  logic s_cfg;
  logic s_write;
  logic s_read;
  logic s_pop;
  logic s_valid;
  logic [79:0] s_flit;
  logic s_word;
  logic s_done;
  logic s_busy;
  logic s_flush_ok;
  logic last_start;
  logic last_busy;

  always @(posedge clk) begin
    s_start    = pk_start;
    s_cfg      = cfg_rsp_taken;
    s_write    = aw_pop;
    s_read     = ar_pop;
    s_pop      = w_pop;
    s_valid    = pk_valid;
    s_flit     = pk_flit;
    s_word     = rsp_word;
    s_done     = rsp_done;
    s_busy     = pk_busy;
    s_flush_ok = flush_ok;
    if (rst_n) begin
      if (s_start != (s_cfg || s_write || s_read)) begin
        fail("pops without a start");
      end
      if (s_start) begin
        check_start(s_cfg, s_write, s_read);
      end
      if (s_flush_ok && (last_busy || last_start || s_busy)) begin
        fail("flush_ok while a packet is in the packetizer");
      end
      if (s_valid) begin
        flits++;
        if (expected.size() == 0) begin
          fail("packetizer flit not expected");
        end else begin
          if (s_flit !== expected[0]) begin
            fail($sformatf("flit %h, expected %h", s_flit, expected[0]));
          end
          void'(expected.pop_front());
        end
      end
    end
    last_start = s_start;
    last_busy  = s_busy;
    #1;
    if (s_write) begin
      void'(aw_queue.pop_front());
    end
    if (s_read) begin
      void'(ar_queue.pop_front());
    end
    if (s_cfg) begin
      cfg_rsp_valid = 1'b0;
    end
    if (s_pop) begin
      if (w_popped >= w_claimed || w_popped >= w_written) begin
        fail("W pop beyond the started writes");
      end
      w_popped++;
    end
    if (s_valid) begin
      sent++;
    end
    if (s_word) begin
      reserved--;
    end

    // W beats of the host, then the AW entry
    if (pending_beats.size() > 0 && (w_written - w_popped < W_DEPTH) && ($urandom_range(0, 9) != 0)) begin
      w_store[w_written % W_DEPTH] = pending_beats[0];
      beat_order.push_back(pending_beats[0]);
      void'(pending_beats.pop_front());
      w_written++;
      pending_aw_beats[0]--;
      if (pending_aw_beats[0] == 0) begin
        aw_queue.push_back(pending_aw[0]);
        void'(pending_aw.pop_front());
        void'(pending_aw_beats.pop_front());
      end
    end
    w_seen[2] = w_seen[1];
    w_seen[1] = w_seen[0];
    w_seen[0] = w_written;
    w_count   = 5'(w_seen[2] - w_popped);

    // Window register, one cycle behind
    if (sent - acked > max_unacked) begin
      max_unacked = sent - acked;
    end
    if (sent - acked > 512) begin
      fail("replay window overrun");
    end
    if ((sent > acked) && ($urandom_range(0, 99) < ack_rate)) begin
      acked = $urandom_range(acked + 1, sent);
    end
    tx_window_free = 10'(512 - (sent_reg - acked_reg));
    sent_reg       = sent;
    acked_reg      = acked;

    // Readout stand-in
    if (answering && s_done) begin
      answering = 1'b0;
      rsp_start = 1'b0;
      rsp_word  = 1'b0;
      rsp_done  = 1'b0;
      if (answer_expected) begin
        void'(open_txn[answer_channel][answer_id].pop_front());
      end
    end else if (answering) begin
      rsp_word = answer_expected;
      rsp_done = answer_expected && (answer_words == 1);
      answer_words--;
      if (!answer_expected && (answer_words == 0)) begin
        answering = 1'b0;
        rsp_start = 1'b0;
        rsp_word  = 1'b0;
        rsp_done  = 1'b0;
      end
    end else if ($urandom_range(0, 99) < answer_rate) begin
      answer_channel = $urandom_range(0, 1);
      answer_id      = $urandom_range(0, 15);
      if ($urandom_range(0, 4) != 0) begin
        for (int k = 0; k < 32; k++) begin
          if (open_txn[answer_channel][answer_id].size() == 0) begin
            answer_id = (answer_id + 1) % 16;
            if (answer_id == 0) begin
              answer_channel = 1 - answer_channel;
            end
          end
        end
      end
      if (open_txn[answer_channel][answer_id].size() > 0) begin
        answering       = 1'b1;
        answer_expected = 1'b1;
        rsp_start       = 1'b1;
        rsp_write       = 1'(answer_channel);
        rsp_id          = 4'(answer_id);
        rsp_node        = 4'(open_txn[answer_channel][answer_id][0].node);
        answer_words    = open_txn[answer_channel][answer_id][0].words;
        answers++;
      end else if ($urandom_range(0, 3) == 0) begin
        answering       = 1'b1;
        answer_expected = 1'b0;
        rsp_start       = 1'b1;
        rsp_write       = 1'(answer_channel);
        rsp_id          = 4'(answer_id);
        rsp_node        = 4'($urandom);
        answer_words    = 1;
        strays++;
      end
    end
  end

  // The table's answer, checked while the question stands
  always @(negedge clk) begin
    if (rst_n && rsp_start) begin
      if (answer_expected) begin
        if (!rsp_expected) begin
          fail($sformatf("outstanding %s id %0d not expected", rsp_write ? "write" : "read", rsp_id));
        end
        if (rsp_deliver !== !open_txn[answer_channel][answer_id][0].orphan) begin
          fail($sformatf("deliver %b for an orphan flag %b", rsp_deliver, open_txn[answer_channel][answer_id][0].orphan));
        end
      end else if (rsp_expected || rsp_deliver) begin
        fail("stray response expected");
      end
    end
    if (rst_n && (busy !== (outstanding() || aw_valid || ar_valid || cfg_rsp_valid))) begin
      fail("busy");
    end
  end

  function automatic logic outstanding();
    for (int c = 0; c < 2; c++) begin
      for (int i = 0; i < 16; i++) begin
        if (open_txn[c][i].size() > 0) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  // Host-side transactions
  task automatic host_write(input int id, input int node, input int len, input logic partial);
    aw_entry_t aw;
    aw         = '0;
    aw.id      = 4'(id);
    aw.addr    = {4'(node), 28'($urandom)};
    aw.len     = 8'(len);
    aw.size    = 3'($urandom_range(0, 3));
    aw.burst   = 2'($urandom_range(0, 2));
    aw.prot    = 3'($urandom);
    aw.partial = partial;
    for (int b = 0; b <= len; b++) begin
      pending_beats.push_back('{last: (b == len), strb: 8'($urandom), data: {$urandom, $urandom}});
    end
    pending_aw.push_back(aw);
    pending_aw_beats.push_back(len + 1);
  endtask

  task automatic host_read(input int id, input int node, input int len);
    ar_entry_t ar;
    ar       = '0;
    ar.id    = 4'(id);
    ar.addr  = {4'(node), 28'($urandom)};
    ar.len   = 8'(len);
    ar.size  = 3'($urandom_range(0, 3));
    ar.burst = 2'($urandom_range(0, 2));
    ar.prot  = 3'($urandom);
    ar_queue.push_back(ar);
  endtask

  task automatic drain(input int limit);
    int waited;
    waited = 0;
    while ((aw_queue.size() || ar_queue.size() || pending_aw.size() || expected.size() || outstanding() || answering || cfg_rsp_valid) && (waited < limit)) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("did not drain: aw %0d ar %0d expected %0d", aw_queue.size(), ar_queue.size(), expected.size()));
    end
    repeat (3) @(posedge clk);
  endtask

  // Control flits and hold that block starts for a while
  logic disturb;

  always @(negedge clk) begin
    if (disturb) begin
      ctrl_valid <= ($urandom_range(0, 15) == 0) ? !ctrl_valid : ctrl_valid;
      tx_hold    <= ($urandom_range(0, 19) == 0);
    end else begin
      ctrl_valid <= 1'b0;
      tx_hold    <= 1'b0;
    end
  end

  int first_flit_cycle;
  int last_flit_cycle;
  int flits_before;
  int alternations;

  initial begin
    rst_n          = 1'b0;
    ready          = 1'b1;
    link_up        = 1'b1;
    flush_req      = 1'b0;
    host_reset     = 1'b0;
    epoch          = 2'd2;
    cfg_rsp_valid  = 1'b0;
    cfg_rsp        = '0;
    rsp_start      = 1'b0;
    rsp_write      = 1'b0;
    rsp_id         = '0;
    rsp_node       = '0;
    rsp_word       = 1'b0;
    rsp_done       = 1'b0;
    answering      = 1'b0;
    answer_rate    = 0;
    ack_rate       = 100;
    tx_window_free = 10'd512;
    disturb        = 1'b0;
    w_written      = 0;
    w_popped       = 0;
    w_claimed      = 0;
    w_seen         = '{0, 0, 0};
    w_count        = '0;
    sent           = 0;
    acked          = 0;
    sent_reg       = 0;
    acked_reg      = 0;
    reserved       = 0;
    max_reserved   = 0;
    max_unacked    = 0;
    next_seq       = '0;
    flits          = 0;
    answers        = 0;
    strays         = 0;
    last_start     = 1'b0;
    last_busy      = 1'b0;
    for (int i = 0; i < W_DEPTH; i++) begin
      w_store[i] = '0;
    end
    repeat (3) @(posedge clk);
    #2 rst_n = 1'b1;
    repeat (3) @(posedge clk);

    // Reads and writes waiting together alternate, a configuration response goes first
    link_up = 1'b0;
    for (int i = 0; i < 6; i++) begin
      host_read(i, 1, 0);
      host_write(i, 2, 0, 1'b0);
    end
    wait (pending_aw.size() == 0);
    @(negedge clk);
    cfg_rsp_valid = 1'b1;
    cfg_rsp       = '{node: 4'd15, axi_id: 4'd9, resp: RESP_OKAY, data: 32'h1234_5678};
    repeat (4) @(negedge clk);
    kinds       = {};
    link_up     = 1'b1;
    answer_rate = 50;
    drain(400);
    if (kinds.size() != 13 || kinds[0] != 2) begin
      fail("configuration response not first");
    end
    alternations = 0;
    for (int i = 2; i < kinds.size(); i++) begin
      if (kinds[i] != kinds[i-1]) begin
        alternations++;
      end
    end
    if (alternations != 11) begin
      fail($sformatf("reads and writes did not alternate (%0d changes)", alternations));
    end

    // Back to back: a 16-beat and an 8-beat write fill the W FIFO, reads in between,
    // and the packetizer sends one flit a cycle from the first header to the last tail
    answer_rate = 0;
    link_up     = 1'b0;
    host_read(1, 3, 0);
    host_write(1, 3, 15, 1'b0);
    host_read(2, 3, 0);
    host_write(2, 3, 7, 1'b0);
    host_read(3, 3, 0);
    wait (pending_aw.size() == 0);
    repeat (6) @(negedge clk);
    flits_before = flits;
    link_up      = 1'b1;
    wait (pk_valid);
    first_flit_cycle = cycle;
    wait (flits == flits_before + 29);
    last_flit_cycle = cycle;
    if (last_flit_cycle - first_flit_cycle != 29) begin
      fail($sformatf("29 flits took %0d cycles", last_flit_cycle - first_flit_cycle));
    end
    answer_rate = 100;
    drain(1000);

    // Writes filled just in time, with reads in between
    for (int i = 0; i < 8; i++) begin
      host_write(i, 4, 15, 1'b1);
      host_read(i, 5, 15);
    end
    drain(4000);

    // The per-ID rule: same id to two nodes waits for the first answer
    answer_rate = 0;
    host_read(7, 1, 3);
    host_read(7, 2, 3);
    host_write(7, 1, 0, 1'b0);
    repeat (60) @(posedge clk);
    if (open_txn[0][7].size() != 1 || ar_queue.size() != 1) begin
      fail("read with one id to a second node did not wait");
    end
    if (open_txn[1][7].size() != 1) begin
      fail("write with the same id waited on a read");
    end
    answer_rate = 100;
    drain(400);

    // At most 15 outstanding on one id
    answer_rate = 0;
    for (int i = 0; i < 17; i++) begin
      host_read(3, 6, 0);
    end
    repeat (100) @(posedge clk);
    if (open_txn[0][3].size() != 15) begin
      fail($sformatf("%0d reads outstanding on one id", open_txn[0][3].size()));
    end
    answer_rate = 100;
    drain(600);

    // Receive-buffer reservation: 16-beat reads fill the 512 words
    answer_rate = 0;
    for (int i = 0; i < 40; i++) begin
      host_read(i % 16, 8, 15);
    end
    repeat (200) @(posedge clk);
    if (reserved > 512 || reserved < 512 - 32) begin
      fail($sformatf("reservation stopped at %0d words", reserved));
    end
    answer_rate = 30;
    drain(4000);
    if (reserved != 0) begin
      fail("reservation not released");
    end

    // Replay window: the unacknowledged flits never pass 512
    ack_rate = 0;
    for (int i = 0; i < 40; i++) begin
      host_write(i % 16, 9, 15, ($urandom_range(0, 1) == 0));
    end
    answer_rate = 100;
    repeat (1500) @(posedge clk);
    if (max_unacked < 480) begin
      fail($sformatf("window not used (%0d flits unacknowledged at most)", max_unacked));
    end
    ack_rate = 20;
    drain(6000);

    // Orphans: answers of transactions from before a host reset are not delivered
    answer_rate = 0;
    for (int i = 0; i < 4; i++) begin
      host_read(i, 10, 1);
      host_write(i, 10, 1, 1'b0);
    end
    wait (pending_aw.size() == 0);
    wait (aw_queue.size() == 0 && ar_queue.size() == 0);
    repeat (10) @(posedge clk);
    @(negedge clk);
    host_reset = 1'b1;
    ready      = 1'b0;
    repeat (4) @(negedge clk);
    host_reset = 1'b0;
    for (int c = 0; c < 2; c++) begin
      for (int i = 0; i < 16; i++) begin
        for (int k = 0; k < open_txn[c][i].size(); k++) begin
          open_txn[c][i][k].orphan = 1'b1;
        end
      end
    end
    repeat (2) @(negedge clk);
    ready = 1'b1;
    for (int i = 0; i < 4; i++) begin
      host_read(i, 10, 1);
    end
    repeat (50) @(posedge clk);
    answer_rate = 100;
    drain(1000);

    // flush_ok only between packets, and no start while a flush is requested
    for (int i = 0; i < 4; i++) begin
      host_write(i, 11, 15, 1'b0);
    end
    wait (pk_busy);
    repeat (3) @(negedge clk);
    flush_req = 1'b1;
    if (flush_ok) begin
      fail("flush_ok in the middle of a packet");
    end
    wait (flush_ok);
    repeat (20) @(posedge clk);
    if (pk_busy || !flush_ok) begin
      fail("packet started while a flush was requested");
    end
    @(negedge clk);
    flush_req = 1'b0;
    drain(1000);

    // Random traffic with control flits, hold and a slow window
    disturb  = 1'b1;
    ack_rate = 30;
    answer_rate = 40;
    for (int i = 0; i < 300; i++) begin
      if ($urandom_range(0, 1) == 0) begin
        host_write($urandom_range(0, 5), $urandom_range(0, 2), $urandom_range(0, 15), ($urandom_range(0, 2) == 0));
      end else begin
        host_read($urandom_range(0, 5), $urandom_range(0, 2), $urandom_range(0, 15));
      end
      if ($urandom_range(0, 20) == 0) begin
        wait (!cfg_rsp_valid);
        @(negedge clk);
        cfg_rsp_valid = 1'b1;
        cfg_rsp       = '{node: 4'd15, axi_id: 4'($urandom), resp: 2'($urandom), data: $urandom};
      end
      while (ar_queue.size() > 8 || pending_aw.size() > 8) begin
        @(posedge clk);
      end
    end
    drain(20000);
    disturb = 1'b0;

    $display("tracker: %0d reads, %0d writes, %0d configuration responses, %0d flits, %0d answers, %0d strays",
             starts_read, starts_write, starts_cfg, flits, answers, strays);
    $display("tracker: at most %0d words reserved, %0d flits unacknowledged", max_reserved, max_unacked);
    if (errors == 0) begin
      $display("PASS tx_tracker");
    end else begin
      $display("FAIL tx_tracker (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #4000000;
    $display("FAIL tx_tracker (watchdog)");
    $finish;
  end

endmodule
