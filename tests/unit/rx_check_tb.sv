// Receive checker with the receive buffer behind it: flits before LINK_READY, clean, corrected, uncorrectable and
// framing-error flits, gaps, duplicates, drop mode and the replay marker, a marker inside an open packet or below E,
// interleaved nodes, whole-packet rollback, the header right behind a tail, and the flits that are accepted but
// dropped. GATED runs the checker's gated stage from a root gate that opens only on the checker's own wake terms, as
// in the block.
module rx_check_tb #(
  parameter bit GATED = 1'b0
);
  import rx_link_pkg::*;

  typedef logic [79:0] flit_t;
  typedef flit_t       flits_t [$];

  // Clocks: the gated branch follows the always-on one when the wake terms ask for it
  logic clk_on = 1'b0;
  logic gate_en;
  logic clk;
  logic wake;

  always #5 clk_on = ~clk_on;
  assign clk = clk_on & gate_en;

  logic        rst_n;
  logic [79:0] link_in_flit;
  logic        link_active;
  logic [1:0]  epoch;

  logic        rx_ack_valid;
  logic [9:0]  rx_ack_seq;
  logic        rx_nack_valid;
  logic [9:0]  rx_nack_seq;
  logic        link_ready_seen;
  logic        acc_valid;
  logic [3:0]  acc_node;
  logic [9:0]  acc_seq;
  logic        nack_req;
  logic [3:0]  nack_node;
  logic [9:0]  nack_seq;
  logic        marker_seen;
  logic [3:0]  marker_node;

  logic        wr_valid;
  logic [71:0] wr_code;
  logic [3:0]  wr_node;
  logic [3:0]  wr_id;
  logic [1:0]  wr_resp;
  logic        wr_write;
  logic [3:0]  wr_beat;
  logic        wr_last;
  logic        commit;
  logic        abort;
  logic [9:0]  buffer_free;

  logic        cfg_req_valid;
  logic [48:0] cfg_req;
  logic        ev_corrected;
  logic        ev_uncorrectable;
  logic        ev_framing;
  logic        ev_gap;
  logic        ev_dropped;
  logic        rx_busy;

  logic        ram_wr_en;
  logic [8:0]  ram_wr_addr;
  logic [95:0] ram_wr_data;
  logic        ram_rd_en;
  logic [8:0]  ram_rd_addr;
  logic [95:0] ram_rd_data;
  logic [8:0]  ram_rd_raddr;

  logic        rsp_start;
  logic        rsp_write;
  logic [3:0]  rsp_id;
  logic [3:0]  rsp_node;
  logic        rsp_expected;
  logic        rsp_deliver;
  logic        rsp_word;
  logic        rsp_done;
  logic        r_push;
  logic [70:0] r_data;
  logic [4:0]  r_free;
  logic        b_push;
  logic [5:0]  b_data;
  logic [4:0]  b_free;
  logic        buffer_ev_corrected;
  logic        buffer_ev_fault;
  logic        buffer_busy;
  logic        host_reset;

  niu_rx_check dut (
    .clk             (clk),
    .clk_on          (clk_on),
    .rst_n           (rst_n),
    .link_in_flit    (link_in_flit),
    .link_active     (link_active),
    .epoch           (epoch),
    .rx_ack_valid    (rx_ack_valid),
    .rx_ack_seq      (rx_ack_seq),
    .rx_nack_valid   (rx_nack_valid),
    .rx_nack_seq     (rx_nack_seq),
    .link_ready_seen (link_ready_seen),
    .acc_valid       (acc_valid),
    .acc_node        (acc_node),
    .acc_seq         (acc_seq),
    .nack_req        (nack_req),
    .nack_node       (nack_node),
    .nack_seq        (nack_seq),
    .marker_seen     (marker_seen),
    .marker_node     (marker_node),
    .wr_valid        (wr_valid),
    .wr_code         (wr_code),
    .wr_node         (wr_node),
    .wr_id           (wr_id),
    .wr_resp         (wr_resp),
    .wr_write        (wr_write),
    .wr_beat         (wr_beat),
    .wr_last         (wr_last),
    .commit          (commit),
    .wr_abort        (abort),
    .buffer_free     (buffer_free),
    .cfg_req_valid   (cfg_req_valid),
    .cfg_req         (cfg_req),
    .ev_corrected    (ev_corrected),
    .ev_uncorrectable(ev_uncorrectable),
    .ev_framing      (ev_framing),
    .ev_gap          (ev_gap),
    .ev_dropped      (ev_dropped),
    .busy            (rx_busy)
  );

  niu_rx_buffer #(.FIFO_DEPTH(16)) u_buffer (
    .clk          (clk),
    .rst_n        (rst_n),
    .host_reset   (host_reset),
    .wr_valid     (wr_valid),
    .wr_code      (wr_code),
    .wr_node      (wr_node),
    .wr_id        (wr_id),
    .wr_resp      (wr_resp),
    .wr_write     (wr_write),
    .wr_beat      (wr_beat),
    .wr_last      (wr_last),
    .commit       (commit),
    .wr_abort     (abort),
    .free         (buffer_free),
    .ram_wr_en    (ram_wr_en),
    .ram_wr_addr  (ram_wr_addr),
    .ram_wr_data  (ram_wr_data),
    .ram_rd_en    (ram_rd_en),
    .ram_rd_addr  (ram_rd_addr),
    .ram_rd_data  (ram_rd_data),
    .ram_rd_raddr (ram_rd_raddr),
    .rsp_start    (rsp_start),
    .rsp_write    (rsp_write),
    .rsp_id       (rsp_id),
    .rsp_node     (rsp_node),
    .rsp_expected (rsp_expected),
    .rsp_deliver  (rsp_deliver),
    .rsp_word     (rsp_word),
    .rsp_done     (rsp_done),
    .r_push       (r_push),
    .r_data       (r_data),
    .r_free       (r_free),
    .b_push       (b_push),
    .b_data       (b_data),
    .b_free       (b_free),
    .ev_corrected (buffer_ev_corrected),
    .ev_fault     (buffer_ev_fault),
    .ev_dropped   (),
    .busy         (buffer_busy)
  );

  rx_sram_model u_ram (
    .clk      (clk),
    .p0_en    (ram_wr_en),
    .p0_we    (ram_wr_en),
    .p0_addr  (ram_wr_addr),
    .p0_wdata (ram_wr_data),
    .p0_rdata (),
    .p0_raddr (),
    .p1_en    (ram_rd_en),
    .p1_addr  (ram_rd_addr),
    .p1_rdata (ram_rd_data),
    .p1_raddr (ram_rd_raddr)
  );

  // The ACK generator behind the checker, which checks that each NACK names one past the node's last acceptance
  logic        link_up;
  logic        ctrl_valid;
  logic [79:0] ctrl_flit;
  logic        ctrl_taken;
  logic        ack_busy;

  niu_ack_gen u_ack_gen (
    .clk            (clk),
    .rst_n          (rst_n),
    .ack_count      (5'd4),
    .ack_timeout    (16'd20),
    .nack_timeout   (16'd64),
    .acc_valid      (acc_valid),
    .acc_node       (acc_node),
    .acc_seq        (acc_seq),
    .nack_req       (nack_req),
    .nack_node      (nack_node),
    .nack_seq       (nack_seq),
    .marker_seen    (marker_seen),
    .marker_node    (marker_node),
    .link_ready_seen(link_ready_seen),
    .epoch          (epoch),
    .ready          (1'b1),
    .link_up        (link_up),
    .ctrl_valid     (ctrl_valid),
    .ctrl_flit      (ctrl_flit),
    .ctrl_pending   (),
    .ctrl_taken     (ctrl_taken),
    .busy           (ack_busy)
  );

  assign ctrl_taken = ctrl_valid;

  // ACKs that the generator sends, node and seq
  logic [13:0] sent_ack [$];

  always @(posedge clk) begin
    if (ctrl_valid && ctrl_flit[17:14] == K_ACK) begin
      sent_ack.push_back(ctrl_flit[13:0]);
    end
  end

  // Root gate from the receive path's own wake terms, latched while the clock is low
  niu_wake #(.INPUTS(3)) u_wake (
    .clk     (clk_on),
    .rst_n   (rst_n),
    .activity({link_active, rx_busy, buffer_busy}),
    .wake    (wake)
  );

  always_latch begin
    if (!clk_on) begin
      gate_en = GATED ? wake : 1'b1;
    end
  end

  // Tracker stand-in: every response is expected unless its node is marked
  logic [15:0] unexpected_node = '0;

  assign rsp_expected = rsp_start && !unexpected_node[rsp_node];
  assign rsp_deliver  = rsp_expected;
  assign host_reset   = 1'b0;

  int errors = 0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at %0t: %s", $time, what);
    end
  endtask

  // Link driver, one flit per cycle
  flit_t link_queue [$];

  flit_t next_flit;

  always @(negedge clk_on) begin
    next_flit = '0;
    if (link_queue.size() != 0) begin
      next_flit = link_queue.pop_front();
    end
    link_in_flit <= next_flit;
  end

  // Host-side FIFOs of 16 entries, pushed on the gated clock
  int r_pushes = 0;
  int r_pops = 0;
  int b_pushes = 0;
  int b_pops = 0;
  int pop_percent = 100;

  assign r_free = 5'(16 - (r_pushes - r_pops));
  assign b_free = 5'(16 - (b_pushes - b_pops));

  always @(posedge clk_on) begin
    if ((r_pushes != r_pops) && ($urandom_range(99) < pop_percent)) begin
      r_pops <= r_pops + 1;
    end
    if ((b_pushes != b_pops) && ($urandom_range(99) < pop_percent)) begin
      b_pops <= b_pops + 1;
    end
  end

  // Expected host-side entries and reports, in order
  logic [70:0] expect_r [$];
  logic [5:0]  expect_b [$];
  logic [13:0] expect_acc [$];
  logic [13:0] expect_nack [$];
  logic [3:0]  expect_marker [$];
  logic [48:0] expect_cfg [$];
  logic [10:0] expect_rx_ack [$];
  int          link_ready_count = 0;
  bit          check_b = 1'b1;
  logic [5:0]  seen_b [$];

  always @(posedge clk) begin
    if (r_push) begin
      if (r_pushes - r_pops >= 16) begin
        fail("R FIFO overflow");
      end
      r_pushes <= r_pushes + 1;
      if (expect_r.size() == 0) begin
        fail($sformatf("unexpected R beat %h", r_data));
      end else begin
        if (r_data !== expect_r[0]) begin
          fail($sformatf("R beat %h, expected %h", r_data, expect_r[0]));
        end
        void'(expect_r.pop_front());
      end
    end
    if (b_push) begin
      if (b_pushes - b_pops >= 16) begin
        fail("B FIFO overflow");
      end
      b_pushes <= b_pushes + 1;
      seen_b.push_back(b_data);
      if (check_b) begin
        if (expect_b.size() == 0) begin
          fail($sformatf("unexpected B %h", b_data));
        end else begin
          if (b_data !== expect_b[0]) begin
            fail($sformatf("B %h, expected %h", b_data, expect_b[0]));
          end
          void'(expect_b.pop_front());
        end
      end
    end
    if (acc_valid) begin
      if (expect_acc.size() == 0 || expect_acc[0] !== {acc_node, acc_seq}) begin
        fail($sformatf("accepted node %0d seq %0d, expected %s", acc_node, acc_seq,
                       expect_acc.size() ? $sformatf("node %0d seq %0d", expect_acc[0][13:10], expect_acc[0][9:0]) : "none"));
      end
      if (expect_acc.size() != 0) begin
        void'(expect_acc.pop_front());
      end
    end
    if (nack_req) begin
      if (expect_nack.size() == 0 || expect_nack[0] !== {nack_node, nack_seq}) begin
        fail($sformatf("NACK node %0d seq %0d not expected", nack_node, nack_seq));
      end
      if (expect_nack.size() != 0) begin
        void'(expect_nack.pop_front());
      end
    end
    if (marker_seen) begin
      if (expect_marker.size() == 0 || expect_marker[0] !== marker_node) begin
        fail($sformatf("marker of node %0d not expected", marker_node));
      end
      if (expect_marker.size() != 0) begin
        void'(expect_marker.pop_front());
      end
    end
    if (cfg_req_valid) begin
      if (expect_cfg.size() == 0 || expect_cfg[0] !== cfg_req) begin
        fail($sformatf("configuration request %h not expected", cfg_req));
      end
      if (expect_cfg.size() != 0) begin
        void'(expect_cfg.pop_front());
      end
    end
    if (rx_ack_valid || rx_nack_valid) begin
      if (expect_rx_ack.size() == 0 || expect_rx_ack[0] !== {rx_nack_valid, rx_nack_valid ? rx_nack_seq : rx_ack_seq}) begin
        fail("ACK or NACK of our stream not expected");
      end
      if (expect_rx_ack.size() != 0) begin
        void'(expect_rx_ack.pop_front());
      end
    end
    if (link_ready_seen) begin
      link_ready_count++;
    end
  end

  // Event counts
  int count_corrected = 0;
  int count_uncorrectable = 0;
  int count_framing = 0;
  int count_gap = 0;
  int count_dropped = 0;

  always @(posedge clk) begin
    count_corrected     += int'(ev_corrected);
    count_uncorrectable += int'(ev_uncorrectable);
    count_framing       += int'(ev_framing);
    count_gap           += int'(ev_gap);
    count_dropped       += int'(ev_dropped);
  end

  // The fabric's own sequence of each node
  int fabric_seq [16];

  function automatic flits_t read_packet(input int node, input int id, input int len,
                                         input logic [1:0] resp = 2'b00, input logic [1:0] packet_epoch = 2'd0);
    flits_t flits;
    int     seq;
    seq = fabric_seq[node];
    flits.push_back(flit(T_HEAD_RSP, header(10'(seq), 4'(node), 4'(id), O_READ_DATA, 4'(len), resp, packet_epoch)));
    for (int beat = 0; beat <= len; beat++) begin
      flits.push_back(flit((beat == len) ? T_TAIL : T_DATA, beat_data(4'(node), seq, beat)));
    end
    fabric_seq[node] = (seq + len + 2) % 1024;
    return flits;
  endfunction

  function automatic flit_t write_response(input int node, input int id, input logic [1:0] resp = 2'b00,
                                           input logic [1:0] packet_epoch = 2'd0);
    int seq;
    seq = fabric_seq[node];
    fabric_seq[node] = (seq + 1) % 1024;
    return flit(T_SINGLE, header(10'(seq), 4'(node), 4'(id), O_WRITE_RSP, 4'd0, resp, packet_epoch));
  endfunction

  // Expectations of a clean read or write response
  task automatic expect_read(input int node, input int seq, input int id, input int len, input logic [1:0] resp = 2'b00);
    for (int beat = 0; beat <= len; beat++) begin
      expect_r.push_back({beat == len, resp, beat_data(4'(node), seq, beat), 4'(id)});
    end
    expect_acc.push_back({4'(node), 10'(seq + len + 1)});
  endtask

  task automatic expect_write(input int node, input int seq, input int id, input logic [1:0] resp = 2'b00);
    expect_b.push_back({resp, 4'(id)});
    expect_acc.push_back({4'(node), 10'(seq)});
  endtask

  task automatic send(input flits_t flits);
    foreach (flits[i]) begin
      link_queue.push_back(flits[i]);
    end
  endtask

  task automatic send_one(input flit_t one);
    link_queue.push_back(one);
  endtask

  task automatic gap_cycles(input int cycles);
    repeat (cycles) begin
      link_queue.push_back('0);
    end
  endtask

  // Waits until every queued flit is on the link and then some cycles more
  task automatic settle(input int cycles);
    while (link_queue.size() != 0) begin
      @(posedge clk_on);
    end
    repeat (cycles) @(posedge clk_on);
  endtask

  task automatic expect_ack_sent(input string name, input int node, input int seq);
    bit found;
    found = 1'b0;
    foreach (sent_ack[i]) begin
      found |= (sent_ack[i] === {4'(node), 10'(seq)});
    end
    if (!found) begin
      fail($sformatf("%s: no ACK node %0d seq %0d sent", name, node, seq));
    end
  endtask

  // Everything sent has been handled and read out, and the host side is empty
  task automatic drain();
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    while (quiet < 10 && waited < 4000) begin
      @(posedge clk_on);
      waited++;
      if (link_queue.size() == 0 && !link_active && !buffer_busy && r_pushes == r_pops && b_pushes == b_pops) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end
    if (quiet < 10) begin
      fail("receive path did not settle");
    end
  endtask

  int base_corrected;
  int base_uncorrectable;
  int base_framing;
  int base_gap;
  int base_dropped;

  task automatic begin_case();
    base_corrected     = count_corrected;
    base_uncorrectable = count_uncorrectable;
    base_framing       = count_framing;
    base_gap           = count_gap;
    base_dropped       = count_dropped;
  endtask

  task automatic end_case(input string name, input int corrected, input int uncorrectable, input int framing,
                          input int gaps, input int dropped);
    int errors_before;
    errors_before = errors;
    drain();
    if (expect_r.size() != 0) begin
      fail($sformatf("%s: %0d R beats missing", name, expect_r.size()));
    end
    if (expect_b.size() != 0) begin
      fail($sformatf("%s: %0d B missing", name, expect_b.size()));
    end
    if (expect_acc.size() != 0) begin
      fail($sformatf("%s: %0d acceptances missing, first node %0d seq %0d", name, expect_acc.size(),
                     expect_acc[0][13:10], expect_acc[0][9:0]));
    end
    if (expect_nack.size() != 0) begin
      fail($sformatf("%s: %0d NACKs missing", name, expect_nack.size()));
    end
    if (expect_marker.size() != 0) begin
      fail($sformatf("%s: %0d markers missing", name, expect_marker.size()));
    end
    if (expect_cfg.size() != 0) begin
      fail($sformatf("%s: %0d configuration requests missing", name, expect_cfg.size()));
    end
    if (expect_rx_ack.size() != 0) begin
      fail($sformatf("%s: %0d ACKs of our stream missing", name, expect_rx_ack.size()));
    end
    if (count_corrected - base_corrected != corrected) begin
      fail($sformatf("%s: %0d corrected, expected %0d", name, count_corrected - base_corrected, corrected));
    end
    if (count_uncorrectable - base_uncorrectable != uncorrectable) begin
      fail($sformatf("%s: %0d uncorrectable, expected %0d", name, count_uncorrectable - base_uncorrectable, uncorrectable));
    end
    if (count_framing - base_framing != framing) begin
      fail($sformatf("%s: %0d framing errors, expected %0d", name, count_framing - base_framing, framing));
    end
    if (count_gap - base_gap != gaps) begin
      fail($sformatf("%s: %0d gaps, expected %0d", name, count_gap - base_gap, gaps));
    end
    if (count_dropped - base_dropped != dropped) begin
      fail($sformatf("%s: %0d dropped, expected %0d", name, count_dropped - base_dropped, dropped));
    end
    $display("%s %s", (errors == errors_before) ? "ok  " : "BAD ", name);
    // Long enough for the root gate to close before the next case
    repeat (40) @(posedge clk_on);
  endtask

  // Bit errors
  function automatic flit_t flip_bits(input flit_t original, input int first, input int second = -1);
    flit_t changed;
    changed = original;
    changed[first] = !changed[first];
    if (second >= 0) begin
      changed[second] = !changed[second];
    end
    return changed;
  endfunction

  flits_t packet;
  int     seq_a;
  int     seq_b;
  int     expected_e;
  int     sent;
  int     kept;

  initial begin
    rst_n = 1'b0;
    epoch = 2'd0;
    foreach (fabric_seq[n]) begin
      fabric_seq[n] = 0;
    end
    repeat (4) @(posedge clk_on);
    rst_n = 1'b1;
    repeat (4) @(posedge clk_on);

    // Our encoder against the bytes worked out by hand
    if (flit(T_CONTROL, HAND_ACK_PAYLOAD) !== {HAND_FRAMING_CONTROL, HAND_ACK_CHECK, HAND_ACK_PAYLOAD}) begin
      fail("ACK flit differs from the hand-computed one");
    end
    if (header(10'd5, 4'd3, 4'd2, O_WRITE_RSP, 4'd0, 2'd0, 2'd0) !== HAND_BRESP_PAYLOAD) begin
      fail("write response header differs from the hand-computed one");
    end
    if (check_byte(HAND_BRESP_PAYLOAD) !== HAND_BRESP_CHECK || framing_byte(T_SINGLE) !== HAND_FRAMING_SINGLE) begin
      fail("write response check or framing byte differs from the hand-computed one");
    end

    // Flits before the LINK_READY of our epoch are ignored, also after a LINK_READY of another epoch
    begin_case();
    send_one(flit(T_SINGLE, header(10'd0, 4'd1, 4'd1, O_WRITE_RSP, 4'd0, 2'd0, 2'd0)));
    send_one(flit(T_HEAD_RSP, header(10'd5, 4'd2, 4'd1, O_READ_DATA, 4'd1, 2'd0, 2'd0)));
    send_one(flit(T_DATA, 64'h1));
    send_one(control_flit(K_REPLAY, 4'd3, 10'd1000));
    send_one(flit(T_TAIL, 64'h2));
    send_one(control_flit(K_LINK_INIT, 4'd0, 10'd0));
    for (int other = 1; other < 4; other++) begin
      send_one(control_flit(K_LINK_READY, 4'd0, 10'(other)));
      send_one(flit(T_SINGLE, header(10'd0, 4'd4, 4'd1, O_WRITE_RSP, 4'd0, 2'd0, 2'd0)));
    end
    send_one(flip_bits(flit(T_SINGLE, header(10'd0, 4'd5, 4'd1, O_WRITE_RSP, 4'd0, 2'd0, 2'd0)), 2, 3));
    end_case("before LINK_READY", 0, 1, 0, 0, 0);
    if (link_ready_count != 0 || link_up) begin
      fail($sformatf("LINK_READY of another epoch seen %0d times, link up %b", link_ready_count, link_up));
    end
    begin_case();
    send_one(control_flit(K_LINK_READY, 4'd0, 10'd0));
    end_case("LINK_READY", 0, 0, 0, 0, 0);
    if (link_ready_count != 1 || !link_up) begin
      fail($sformatf("LINK_READY seen %0d times, link up %b", link_ready_count, link_up));
    end

    // Clean packets, one of them typed in by hand
    begin_case();
    seq_a = fabric_seq[1];
    send(read_packet(1, 5, 3));
    expect_read(1, seq_a, 5, 3);
    seq_a = fabric_seq[1];
    send_one(write_response(1, 6, 2'b10));
    expect_write(1, seq_a, 6, 2'b10);
    seq_a = fabric_seq[2];
    send(read_packet(2, 1, 0));
    expect_read(2, seq_a, 1, 0);
    for (int i = 0; i < 5; i++) begin
      send_one(write_response(3, 2));
      expect_write(3, i, 2);
    end
    send_one({HAND_FRAMING_SINGLE, HAND_BRESP_CHECK, HAND_BRESP_PAYLOAD});
    expect_write(3, 5, 2);
    fabric_seq[3] = 6;
    end_case("clean packets", 0, 0, 0, 0, 0);

    // Single-bit errors in header sequence and node, data, check bits and an idle flit
    begin_case();
    seq_a = fabric_seq[1];
    packet = read_packet(1, 3, 7);
    packet[0] = flip_bits(packet[0], 3);
    packet[2] = flip_bits(packet[2], 40);
    packet[3] = flip_bits(packet[3], 66);
    packet[8] = flip_bits(packet[8], 63);
    send(packet);
    expect_read(1, seq_a, 3, 7);
    seq_a = fabric_seq[1];
    send_one(flip_bits(write_response(1, 4), 10));
    expect_write(1, seq_a, 4);
    send_one(flip_bits(80'd0, 17));
    seq_a = fabric_seq[2];
    packet = read_packet(2, 9, 1);
    packet[0] = flip_bits(packet[0], 13);
    send(packet);
    expect_read(2, seq_a, 9, 1);
    end_case("corrected errors", 7, 0, 0, 0, 0);

    // Uncorrectable beat inside a packet, the rest dropped until the marker, a duplicate in the replay
    begin_case();
    seq_b = fabric_seq[1];
    send_one(write_response(1, 7));
    expect_write(1, seq_b, 7);
    seq_a = fabric_seq[1];
    packet = read_packet(1, 2, 5);
    packet[3] = flip_bits(packet[3], 20, 21);
    send(packet);
    send_one(write_response(1, 8));
    expect_nack.push_back({4'd1, 10'(seq_a)});
    gap_cycles(3);
    send_one(flip_bits(80'd0, 5, 6));
    send_one(control_flit(K_REPLAY, 4'd1, 10'(seq_b)));
    expect_marker.push_back(4'd1);
    fabric_seq[1] = seq_b;
    send_one(write_response(1, 7));
    expect_acc.push_back({4'd1, 10'(seq_a - 1)});
    send(read_packet(1, 2, 5));
    expect_read(1, seq_a, 2, 5);
    seq_a = fabric_seq[1];
    send_one(write_response(1, 8));
    expect_write(1, seq_a, 8);
    end_case("uncorrectable and replay", 0, 2, 0, 1, 1);

    // Framing errors inside and outside a packet
    begin_case();
    seq_a = fabric_seq[2];
    packet = read_packet(2, 4, 3);
    packet[2] = flip_bits(packet[2], 74);
    send(packet);
    expect_nack.push_back({4'd2, 10'(seq_a)});
    send_one(flip_bits(80'd0, 77, 79));
    send_one(flip_bits(flit(T_DATA, 64'h1234), 72));
    send_one(control_flit(K_REPLAY, 4'd2, 10'(seq_a)));
    expect_marker.push_back(4'd2);
    fabric_seq[2] = seq_a;
    send(read_packet(2, 4, 3));
    expect_read(2, seq_a, 4, 3);
    end_case("framing errors", 0, 0, 3, 1, 2);

    // Gap, a marker above E that is ignored, the marker at E; a raw sequence that hits only before correction
    begin_case();
    expected_e = fabric_seq[3];
    fabric_seq[3] = expected_e + 2;
    send_one(write_response(3, 1));
    expect_nack.push_back({4'd3, 10'(expected_e)});
    send(read_packet(3, 1, 2));
    send_one(control_flit(K_REPLAY, 4'd3, 10'(expected_e + 1)));
    fabric_seq[3] = expected_e;
    send(read_packet(3, 1, 2));
    send_one(control_flit(K_REPLAY, 4'd3, 10'(expected_e)));
    expect_marker.push_back(4'd3);
    fabric_seq[3] = expected_e;
    send(read_packet(3, 1, 2));
    expect_read(3, expected_e, 1, 2);
    expected_e = fabric_seq[3];
    if (expected_e % 2 == 1) begin
      send_one(write_response(3, 2));
      expect_write(3, expected_e, 2);
      expected_e++;
    end
    fabric_seq[3] = expected_e ^ 1;
    send_one(flip_bits(write_response(3, 2), 0));
    expect_nack.push_back({4'd3, 10'(expected_e)});
    send_one(control_flit(K_REPLAY, 4'd3, 10'(expected_e)));
    expect_marker.push_back(4'd3);
    fabric_seq[3] = expected_e;
    send_one(write_response(3, 2));
    expect_write(3, expected_e, 2);
    end_case("gap and marker", 1, 0, 0, 2, 0);

    // The fabric replays packets that we took, after a lost ACK
    begin_case();
    seq_a = fabric_seq[4];
    send(read_packet(4, 1, 1));
    expect_read(4, seq_a, 1, 1);
    send_one(write_response(4, 2));
    expect_write(4, seq_a + 3, 2);
    send(read_packet(4, 3, 0));
    expect_read(4, seq_a + 4, 3, 0);
    expected_e = fabric_seq[4];
    send_one(control_flit(K_REPLAY, 4'd4, 10'(seq_a)));
    fabric_seq[4] = seq_a;
    send(read_packet(4, 1, 1));
    send_one(write_response(4, 2));
    send(read_packet(4, 3, 0));
    // The marker and each of the three replayed headers
    for (int i = 0; i < 4; i++) begin
      expect_acc.push_back({4'd4, 10'(expected_e - 1)});
    end
    seq_a = fabric_seq[4];
    send_one(write_response(4, 5));
    expect_write(4, seq_a, 5);
    end_case("duplicates", 0, 0, 0, 0, 0);

    // A marker ends its node's open packet without a NACK, and gives back the words already written
    begin_case();
    seq_a = fabric_seq[2];
    packet = read_packet(2, 5, 0);
    send_one(packet[0]);
    send_one(control_flit(K_REPLAY, 4'd2, 10'(seq_a)));
    send(packet);
    expect_read(2, seq_a, 5, 0);
    seq_a = fabric_seq[2];
    packet = read_packet(2, 6, 5);
    send(packet[0:3]);
    send_one(control_flit(K_REPLAY, 4'd2, 10'(seq_a)));
    send(packet);
    expect_read(2, seq_a, 6, 5);
    end_case("marker ends the open packet", 0, 0, 0, 0, 0);

    // Markers of another node inside a packet leave it open; the one below that node's E repeats its ACK
    begin_case();
    seq_b = fabric_seq[3];
    seq_a = fabric_seq[2];
    packet = read_packet(2, 7, 3);
    packet.insert(2, control_flit(K_REPLAY, 4'd3, 10'(seq_b)));
    packet.insert(4, control_flit(K_REPLAY, 4'd3, 10'(seq_b - 1)));
    send(packet);
    expect_acc.push_back({4'd3, 10'(seq_b - 1)});
    expect_read(2, seq_a, 7, 3);
    end_case("marker of another node", 0, 0, 0, 0, 0);

    // A duplicate header, then its node's marker at E with no tail between: the next packets are taken
    begin_case();
    seq_a = fabric_seq[2];
    packet = read_packet(2, 8, 0);
    send(packet);
    expect_read(2, seq_a, 8, 0);
    send_one(packet[0]);
    expect_acc.push_back({4'd2, 10'(seq_a + 1)});
    send_one(control_flit(K_REPLAY, 4'd2, 10'(seq_a + 2)));
    seq_a = fabric_seq[2];
    send_one(write_response(2, 9));
    expect_write(2, seq_a, 9);
    seq_b = fabric_seq[3];
    send(read_packet(3, 1, 2));
    expect_read(3, seq_b, 1, 2);
    end_case("duplicate header ended by a marker", 0, 0, 0, 0, 0);

    // Our ACK of a packet is lost: the marker below E gets it again and the replayed packet is dropped
    begin_case();
    seq_a = fabric_seq[6];
    send_one(write_response(6, 3));
    expect_write(6, seq_a, 3);
    settle(60);
    sent_ack.delete();
    send_one(control_flit(K_REPLAY, 4'd6, 10'(seq_a)));
    expect_acc.push_back({4'd6, 10'(seq_a)});
    settle(20);
    expect_ack_sent("ACK again on the marker", 6, seq_a);
    fabric_seq[6] = seq_a;
    send_one(write_response(6, 3));
    expect_acc.push_back({4'd6, 10'(seq_a)});
    end_case("lost ACK and the marker", 0, 0, 0, 0, 0);

    // Markers at 512 below E, at E and above E, from a node that is not dropping
    begin_case();
    expected_e = fabric_seq[6];
    send_one(control_flit(K_REPLAY, 4'd6, 10'(expected_e + 512)));
    expect_acc.push_back({4'd6, 10'(expected_e - 1)});
    send_one(control_flit(K_REPLAY, 4'd6, 10'(expected_e)));
    send_one(control_flit(K_REPLAY, 4'd6, 10'(expected_e + 1)));
    send_one(control_flit(K_REPLAY, 4'd6, 10'(expected_e + 511)));
    seq_a = fabric_seq[6];
    send_one(write_response(6, 4));
    expect_write(6, seq_a, 4);
    end_case("marker window", 0, 0, 0, 0, 0);

    // Two nodes interleaved by packet, back to back
    begin_case();
    for (int round = 0; round < 4; round++) begin
      seq_a = fabric_seq[5];
      send(read_packet(5, round, round * 3 + 1));
      expect_read(5, seq_a, round, round * 3 + 1);
      seq_b = fabric_seq[6];
      send(read_packet(6, round + 8, 15 - round));
      expect_read(6, seq_b, round + 8, 15 - round);
      seq_b = fabric_seq[6];
      send_one(write_response(6, round));
      expect_write(6, seq_b, round);
      seq_a = fabric_seq[5];
      send_one(write_response(5, round + 4));
      expect_write(5, seq_a, round + 4);
    end
    end_case("two nodes interleaved", 0, 0, 0, 0, 0);

    // A's 16 beats with beat 6 uncorrectable, B's whole response, then A's replay:
    // the host sees B, then all of A
    begin_case();
    seq_a = fabric_seq[7];
    packet = read_packet(7, 7, 15);
    packet[7] = flip_bits(packet[7], 1, 50);
    send(packet);
    expect_nack.push_back({4'd7, 10'(seq_a)});
    seq_b = fabric_seq[8];
    send(read_packet(8, 8, 3));
    expect_read(8, seq_b, 8, 3);
    send_one(control_flit(K_REPLAY, 4'd7, 10'(seq_a)));
    expect_marker.push_back(4'd7);
    fabric_seq[7] = seq_a;
    send(read_packet(7, 7, 15));
    expect_read(7, seq_a, 7, 15);
    end_case("whole-packet rollback", 0, 1, 0, 1, 0);

    // Headers right behind the tail or single of their own node, one of them with its node bit corrected
    begin_case();
    for (int i = 0; i < 6; i++) begin
      seq_a = fabric_seq[9];
      send_one(write_response(9, i));
      expect_write(9, seq_a, i);
    end
    seq_a = fabric_seq[9];
    send_one(flip_bits(write_response(9, 7), 11));
    expect_write(9, seq_a, 7);
    seq_a = fabric_seq[9];
    send(read_packet(9, 1, 2));
    expect_read(9, seq_a, 1, 2);
    seq_a = fabric_seq[9];
    send_one(write_response(9, 2));
    expect_write(9, seq_a, 2);
    seq_a = fabric_seq[9];
    send(read_packet(9, 3, 0));
    expect_read(9, seq_a, 3, 0);
    seq_a = fabric_seq[9];
    send(read_packet(9, 4, 1));
    expect_read(9, seq_a, 4, 1);
    end_case("header behind its node's tail", 1, 0, 0, 0, 0);

    // Accepted and acknowledged but dropped, control flits, configuration requests
    begin_case();
    seq_a = fabric_seq[10];
    send(read_packet(10, 1, 2, 2'b00, 2'd3));
    expect_acc.push_back({4'd10, 10'(seq_a + 3)});
    seq_a = fabric_seq[10];
    send_one(write_response(10, 1, 2'b00, 2'd2));
    expect_acc.push_back({4'd10, 10'(seq_a)});
    seq_a = fabric_seq[15];
    send_one(flit(T_HEAD_CFG, config_header(10'(seq_a), 4'd15, 4'd6, O_CFG_WRITE, 8'h04)));
    send_one(control_flit(K_ACK, 4'd0, 10'd77));
    expect_rx_ack.push_back({1'b0, 10'd77});
    send_one(flit(T_TAIL, 64'hFFFF_FFFF_0040_0008));
    expect_cfg.push_back({1'b1, 4'd15, 4'd6, 8'h04, 32'h0040_0008});
    expect_acc.push_back({4'd15, 10'(seq_a + 1)});
    send_one(flit(T_SINGLE, config_header(10'(seq_a + 2), 4'd15, 4'd7, O_CFG_READ, 8'h06)));
    expect_cfg.push_back({1'b0, 4'd15, 4'd7, 8'h06, 32'h0});
    expect_acc.push_back({4'd15, 10'(seq_a + 2)});
    fabric_seq[15] = seq_a + 3;
    seq_a = fabric_seq[11];
    send_one(flit(T_HEAD_CFG, config_header(10'(seq_a), 4'd11, 4'd1, O_CFG_WRITE, 8'h01)));
    send_one(flit(T_TAIL, 64'h3));
    expect_acc.push_back({4'd11, 10'(seq_a + 1)});
    fabric_seq[11] = seq_a + 2;
    send_one(control_flit(K_NACK, 4'd0, 10'd12));
    expect_rx_ack.push_back({1'b1, 10'd12});
    send_one(control_flit(K_LINK_INIT, 4'd0, 10'd0));
    send_one(control_flit(K_LINK_READY, 4'd0, 10'd0));
    send_one(flit(T_DATA, 64'h55));
    send_one(flit(T_TAIL, 64'h66));
    end_case("accepted but dropped, control, configuration", 0, 0, 0, 0, 6);
    if (link_ready_count != 2) begin
      fail($sformatf("LINK_READY seen %0d times", link_ready_count));
    end

    // Packets of the wrong length, a strobe flit and a header inside a packet
    begin_case();
    seq_a = fabric_seq[12];
    packet = read_packet(12, 1, 3);
    packet.delete(2);
    send(packet);
    expect_nack.push_back({4'd12, 10'(seq_a)});
    send_one(control_flit(K_REPLAY, 4'd12, 10'(seq_a)));
    expect_marker.push_back(4'd12);
    fabric_seq[12] = seq_a;
    packet = read_packet(12, 1, 1);
    packet.insert(1, flit(T_DATA, 64'h77));
    send(packet);
    expect_nack.push_back({4'd12, 10'(seq_a)});
    send_one(control_flit(K_REPLAY, 4'd12, 10'(seq_a)));
    expect_marker.push_back(4'd12);
    fabric_seq[12] = seq_a;
    packet = read_packet(12, 2, 2);
    packet.insert(1, flit(T_STROBE, 64'hFF));
    send(packet);
    expect_nack.push_back({4'd12, 10'(seq_a)});
    send_one(control_flit(K_REPLAY, 4'd12, 10'(seq_a)));
    expect_marker.push_back(4'd12);
    fabric_seq[12] = seq_a;
    packet = read_packet(12, 2, 2);
    packet.delete(3);
    seq_b = fabric_seq[13];
    packet.insert(3, write_response(13, 1));
    send(packet);
    expect_nack.push_back({4'd12, 10'(seq_a)});
    send_one(control_flit(K_REPLAY, 4'd12, 10'(seq_a)));
    expect_marker.push_back(4'd12);
    fabric_seq[12] = seq_a;
    send(read_packet(12, 2, 2));
    expect_read(12, seq_a, 2, 2);
    fabric_seq[13] = seq_b;
    send_one(write_response(13, 1));
    expect_write(13, seq_b, 1);
    end_case("packet length and framing rules", 0, 0, 0, 4, 1);

    // A response that matches nothing is accepted and read out, but not delivered
    begin_case();
    unexpected_node[14] = 1'b1;
    seq_a = fabric_seq[14];
    send(read_packet(14, 1, 4));
    expect_acc.push_back({4'd14, 10'(seq_a + 5)});
    seq_b = fabric_seq[13];
    send_one(write_response(13, 3));
    expect_write(13, seq_b, 3);
    end_case("unexpected response", 0, 0, 0, 0, 0);
    unexpected_node[14] = 1'b0;

    // Idle flits inside packets and between them, long enough for the gate to close between packets
    begin_case();
    for (int round = 0; round < 3; round++) begin
      seq_a = fabric_seq[5];
      packet = read_packet(5, 2, 3);
      foreach (packet[i]) begin
        send_one(packet[i]);
        gap_cycles(round * 10);
      end
      expect_read(5, seq_a, 2, 3);
      gap_cycles(30);
      seq_a = fabric_seq[5];
      send_one(write_response(5, 3));
      expect_write(5, seq_a, 3);
      gap_cycles(25);
      send_one(control_flit(K_ACK, 4'd0, 10'(round)));
      expect_rx_ack.push_back({1'b0, 10'(round)});
      gap_cycles(25);
    end
    end_case("idle flits and a closed gate", 0, 0, 0, 0, 0);

    // Edges of the window: 512 below E is a duplicate, 511 above is a gap, a marker 512 below ends drop mode
    begin_case();
    expected_e = fabric_seq[11];
    fabric_seq[11] = (expected_e + 512) % 1024;
    send_one(write_response(11, 1));
    expect_acc.push_back({4'd11, 10'(expected_e - 1)});
    fabric_seq[11] = (expected_e + 511) % 1024;
    send_one(write_response(11, 1));
    expect_nack.push_back({4'd11, 10'(expected_e)});
    send_one(control_flit(K_REPLAY, 4'd11, 10'(expected_e + 512)));
    expect_marker.push_back(4'd11);
    fabric_seq[11] = expected_e;
    send_one(write_response(11, 1));
    expect_write(11, expected_e, 1);
    end_case("window edges", 0, 0, 0, 1, 0);

    // A non-zero epoch, and the previous one
    begin_case();
    epoch = 2'd2;
    seq_a = fabric_seq[13];
    send(read_packet(13, 4, 1, 2'b00, 2'd2));
    expect_read(13, seq_a, 4, 1);
    seq_a = fabric_seq[13];
    send(read_packet(13, 4, 1, 2'b00, 2'd1));
    expect_acc.push_back({4'd13, 10'(seq_a + 2)});
    seq_a = fabric_seq[13];
    send_one(write_response(13, 5, 2'b00, 2'd2));
    expect_write(13, seq_a, 5);
    send_one(control_flit(K_LINK_READY, 4'd0, 10'd0));
    send_one(control_flit(K_LINK_READY, 4'd0, 10'd2));
    end_case("epoch", 0, 0, 0, 0, 1);
    if (link_ready_count != 3) begin
      fail($sformatf("LINK_READY of epoch 2 not seen once, %0d in all", link_ready_count));
    end
    epoch = 2'd0;

    // Host side stopped: the buffer fills, the packets behind it are acknowledged and dropped
    begin_case();
    pop_percent = 0;
    check_b = 1'b0;
    seen_b.delete();
    seq_a = fabric_seq[0];
    sent = 540;
    for (int i = 0; i < sent; i++) begin
      send_one(write_response(0, i % 16));
      expect_acc.push_back({4'd0, 10'(seq_a + i)});
    end
    while (link_queue.size() != 0) begin
      @(posedge clk_on);
    end
    repeat (100) @(posedge clk_on);
    pop_percent = 100;
    kept = 512 + 16;
    end_case("buffer full", 0, 0, 0, 0, sent - kept);
    if (seen_b.size() != kept) begin
      fail($sformatf("%0d write responses delivered, expected %0d", seen_b.size(), kept));
    end
    foreach (seen_b[i]) begin
      if (seen_b[i] !== {2'b00, 4'(i % 16)}) begin
        fail($sformatf("write response %0d is %h", i, seen_b[i]));
        break;
      end
    end
    check_b = 1'b1;

    // Nearly full: a header right behind an aborted packet fits only in the words the abort gives back
    begin_case();
    pop_percent = 0;
    for (int i = 0; i < 520; i++) begin
      seq_a = fabric_seq[0];
      send_one(write_response(0, i % 16));
      expect_write(0, seq_a, i % 16);
    end
    seq_a = fabric_seq[1];
    packet = read_packet(1, 1, 7);
    packet[6] = flip_bits(packet[6], 3, 4);
    packet = packet[0:6];
    send(packet);
    expect_nack.push_back({4'd1, 10'(seq_a)});
    seq_b = fabric_seq[2];
    send(read_packet(2, 2, 7));
    expect_read(2, seq_b, 2, 7);
    while (link_queue.size() != 0) begin
      @(posedge clk_on);
    end
    repeat (100) @(posedge clk_on);
    pop_percent = 100;
    drain();
    send_one(control_flit(K_REPLAY, 4'd1, 10'(seq_a)));
    expect_marker.push_back(4'd1);
    fabric_seq[1] = seq_a;
    send(read_packet(1, 1, 7));
    expect_read(1, seq_a, 1, 7);
    end_case("rollback gives its words back", 0, 1, 0, 1, 0);

    if (u_ram.hazards != 0) begin
      fail($sformatf("%0d reads too close to a write", u_ram.hazards));
    end
    if (rx_busy || buffer_busy) begin
      fail("receive path still busy at the end");
    end

    if (errors == 0) begin
      $display("PASS rx_check%s", GATED ? " gated" : "");
    end else begin
      $display("FAIL rx_check%s: %0d errors", GATED ? " gated" : "", errors);
    end
    $finish;
  end

  // Gated clock figure
  int edges_on = 0;
  int edges_gated = 0;

  always @(posedge clk_on) begin
    edges_on++;
  end

  always @(posedge clk) begin
    edges_gated++;
  end

  final begin
    $display("gated stage clocked in %0d of %0d cycles", edges_gated, edges_on);
  end

  // Watchdog
  initial begin
    #2ms;
    $display("FAIL rx_check: watchdog");
    $finish;
  end

endmodule
