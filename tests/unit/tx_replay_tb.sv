// Replay buffer and transmit multiplexer with the RAM wrapper and the macro model:
// NACK timeline, collision with a packetizer write, timeout, ACK freeing, control
// flit slots, word checks and the code self-test
module tx_replay_tb;
  import niu_pkg::*;
  import tx_expect_pkg::*;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic        rst_n;
  logic        pk_valid;
  logic [79:0] pk_flit;
  logic [9:0]  pk_seq;
  logic        pk_busy;
  logic        hold;
  logic [9:0]  window_free;
  logic        ctrl_valid;
  logic [79:0] ctrl_flit;
  logic        ctrl_taken;
  logic        rx_ack_valid;
  logic [9:0]  rx_ack_seq;
  logic        rx_nack_valid;
  logic [9:0]  rx_nack_seq;
  logic [15:0] replay_timeout;
  logic        selftest_code;
  logic        selftest_code_done;
  logic        ram_en;
  logic        ram_we;
  logic [8:0]  ram_addr;
  logic [95:0] ram_wdata;
  logic [95:0] ram_rdata;
  logic [8:0]  ram_raddr;
  logic [79:0] link_out_flit;
  logic        ev_replay_nack;
  logic        ev_replay_timeout;
  logic        ev_replay_fault;
  logic        busy;

  niu_replay dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .pk_valid          (pk_valid),
    .pk_flit           (pk_flit),
    .pk_seq            (pk_seq),
    .pk_busy           (pk_busy),
    .hold              (hold),
    .window_free       (window_free),
    .ctrl_valid        (ctrl_valid),
    .ctrl_flit         (ctrl_flit),
    .ctrl_taken        (ctrl_taken),
    .rx_ack_valid      (rx_ack_valid),
    .rx_ack_seq        (rx_ack_seq),
    .rx_nack_valid     (rx_nack_valid),
    .rx_nack_seq       (rx_nack_seq),
    .replay_timeout    (replay_timeout),
    .selftest_code     (selftest_code),
    .selftest_code_done(selftest_code_done),
    .ram_en            (ram_en),
    .ram_we            (ram_we),
    .ram_addr          (ram_addr),
    .ram_wdata         (ram_wdata),
    .ram_rdata         (ram_rdata),
    .ram_raddr         (ram_raddr),
    .link_out_flit     (link_out_flit),
    .ev_replay_nack    (ev_replay_nack),
    .ev_replay_timeout (ev_replay_timeout),
    .ev_replay_fault   (ev_replay_fault),
    .busy              (busy)
  );

  niu_sram_512x96 u_ram (
    .clk     (clk),
    .p0_en   (ram_en),
    .p0_we   (ram_we),
    .p0_addr (ram_addr),
    .p0_wdata(ram_wdata),
    .p0_rdata(ram_rdata),
    .p0_raddr(ram_raddr),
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

  int edge_count = 0;
  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  // Packetizer stand-in: packets of 1 to 19 flits, a new one only while no control
  // flit waits and the window has room, nothing computed in a held cycle
  logic        source_on;
  int          generated;
  int          left;
  int          length;
  logic [79:0] store [1024];
  logic [79:0] new_flit;
  logic [7:0]  framing;

  assign pk_busy = (left > 0);

  always @(posedge clk) begin
    if (!rst_n) begin
      pk_valid <= 1'b0;
      pk_flit  <= '0;
      pk_seq   <= '0;
      left     = 0;
    end else if (!hold && ((left > 0) || (source_on && !ctrl_valid && (int'(window_free) >= 23)))) begin
      if (left == 0) begin
        length = $urandom_range(1, 19);
        left   = length;
      end
      if (length == 1) begin
        framing = FRAME_SINGLE;
      end else if (left == length) begin
        framing = FRAME_HEAD_REQ;
      end else if (left == 1) begin
        framing = FRAME_TAIL;
      end else begin
        framing = FRAME_DATA;
      end
      new_flit = flit_of(framing, {$urandom, $urandom});
      store[generated % 1024] = new_flit;
      pk_valid <= 1'b1;
      pk_flit  <= new_flit;
      pk_seq   <= 10'(generated);
      generated++;
      left--;
    end else begin
      pk_valid <= 1'b0;
    end
  end

  // Control flit source: one flit at a time, held until taken
  int          ctrl_raised;
  int          ctrl_wait_max;
  int          ctrl_sent;
  logic [79:0] ctrl_expected [$];

  always @(posedge clk) begin
    if (ctrl_taken) begin
      if (!ctrl_valid) begin
        fail("ctrl_taken without ctrl_valid");
      end
      ctrl_expected.push_back(ctrl_flit);
      if (edge_count - ctrl_raised > ctrl_wait_max) begin
        ctrl_wait_max = edge_count - ctrl_raised;
      end
      ctrl_valid <= 1'b0;
    end
  end

  task automatic raise_ctrl(input logic [3:0] kind, input logic [3:0] node, input logic [9:0] seq);
    wait (!ctrl_valid);
    @(negedge clk);
    ctrl_flit   = control_flit(kind, node, seq);
    ctrl_valid  = 1'b1;
    ctrl_raised = edge_count;
  endtask

  // Control flits at random times in the random phase
  logic random_ctrl = 1'b0;

  always begin
    wait (random_ctrl);
    repeat ($urandom_range(5, 60)) @(posedge clk);
    if (random_ctrl) begin
      raise_ctrl(CTRL_ACK, 4'($urandom), 10'($urandom));
    end
  end

  // Configuration stand-in for the code self-test bit
  always @(posedge clk) begin
    if (selftest_code_done) begin
      selftest_code <= 1'b0;
    end
  end

  // Link checker. Every sequenced flit must be the stored flit of the next expected
  // number; a REPLAY marker moves that number back to its E.
  int          next;
  int          markers;
  int          marker_seen_edge;
  logic [9:0]  marker_seq;
  int          replayed_first_edge;
  logic        await_first;
  int          resume_point;
  int          link_flits;
  int          code_flips;
  int          faults_seen;
  logic [79:0] fault_mask;
  int          fault_seq;
  logic        in_new_packet;
  logic        strict_packets;

  always @(negedge clk) begin
    if (rst_n) begin
      if (link_out_flit == '0) begin
        // idle
      end else if (link_out_flit[79:72] == FRAME_CONTROL) begin
        if (link_out_flit[17:14] == CTRL_REPLAY) begin
          markers++;
          marker_seq       = link_out_flit[9:0];
          marker_seen_edge = edge_count;
          await_first      = 1'b1;
          if (link_out_flit !== control_flit(CTRL_REPLAY, 4'd0, link_out_flit[9:0])) begin
            fail($sformatf("marker %h", link_out_flit));
          end
          resume_point = generated;
          next         = generated - ((generated - int'(link_out_flit[9:0])) % 1024);
        end else begin
          if (ctrl_expected.size() == 0) begin
            fail($sformatf("control flit %h not offered", link_out_flit));
          end else begin
            if (link_out_flit !== ctrl_expected[0]) begin
              fail($sformatf("control flit %h, expected %h", link_out_flit, ctrl_expected[0]));
            end
            void'(ctrl_expected.pop_front());
          end
          if (strict_packets && in_new_packet && (next >= resume_point)) begin
            fail("control flit inside a packet");
          end
          ctrl_sent++;
        end
      end else begin
        link_flits++;
        if (await_first) begin
          replayed_first_edge = edge_count;
          await_first         = 1'b0;
        end
        if (selftest_code_done) begin
          code_flips++;
          if (link_out_flit !== (store[next % 1024] ^ (80'd1 << 64))) begin
            fail("self-test flit");
          end
        end else if (ev_replay_fault) begin
          faults_seen++;
          if ((next % 1024 != fault_seq) || (link_out_flit !== (store[next % 1024] ^ fault_mask))) begin
            fail("faulty word not sent as read");
          end
        end else if (next >= generated) begin
          fail($sformatf("flit %h beyond the generated ones", link_out_flit));
        end else if (link_out_flit !== store[next % 1024]) begin
          fail($sformatf("flit %0d is %h, expected %h", next, link_out_flit, store[next % 1024]));
        end
        if (next >= resume_point) begin
          in_new_packet = (link_out_flit[79:72] != FRAME_SINGLE) && (link_out_flit[79:72] != FRAME_TAIL);
        end
        next++;
      end
      if (ev_replay_fault && ((link_out_flit[79:72] == FRAME_CONTROL) || (link_out_flit == '0))) begin
        fail("fault event without a replayed flit");
      end
    end
  end

  // Far-end stand-in
  int acked;

  task automatic send_ack(input int seq);
    @(negedge clk);
    rx_ack_valid = 1'b1;
    rx_ack_seq   = 10'(seq);
    @(negedge clk);
    rx_ack_valid = 1'b0;
  endtask

  // NACK in the link input register at edge 0, in the decode register at edge 1
  int edge0;

  task automatic send_nack(input int seq);
    @(posedge clk);
    #1;
    edge0 = edge_count;
    @(posedge clk);
    #1;
    rx_nack_valid = 1'b1;
    rx_nack_seq   = 10'(seq);
    #1;
    if (!hold) begin
      fail("hold not raised in the NACK's decode cycle");
    end
    @(negedge clk);
    @(posedge clk);
    #1;
    rx_nack_valid = 1'b0;
  endtask

  task automatic settle(input int limit);
    int waited;
    waited = 0;
    while ((hold || (next != generated) || ctrl_valid || (ctrl_expected.size() != 0)) && (waited < limit)) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("link did not settle (next %0d, generated %0d)", next, generated));
    end
    repeat (3) @(posedge clk);
  endtask

  task automatic ack_all();
    send_ack(generated - 1);
    acked = generated;
  endtask

  task automatic check_timeline(input string name, input int first_limit, input int replay_from);
    if (markers == 0) begin
      fail({name, ": no marker"});
    end else if (marker_seq != 10'(replay_from)) begin
      fail($sformatf("%s: marker names %0d, expected %0d", name, marker_seq, replay_from));
    end
    if (replayed_first_edge - edge0 > first_limit) begin
      fail($sformatf("%s: first replayed flit at edge %0d", name, replayed_first_edge - edge0));
    end
    $display("%s: marker at edge %0d, first replayed flit at edge %0d", name, marker_seen_edge - edge0, replayed_first_edge - edge0);
  endtask

  int first;
  int pick;
  int start_edge;

  initial begin
    rst_n          = 1'b0;
    source_on      = 1'b0;
    generated      = 0;
    left           = 0;
    ctrl_valid     = 1'b0;
    ctrl_flit      = '0;
    ctrl_wait_max  = 0;
    ctrl_sent      = 0;
    rx_ack_valid   = 1'b0;
    rx_ack_seq     = '0;
    rx_nack_valid  = 1'b0;
    rx_nack_seq    = '0;
    replay_timeout = 16'd2000;
    selftest_code  = 1'b0;
    next           = 0;
    markers        = 0;
    await_first    = 1'b0;
    resume_point   = 0;
    link_flits     = 0;
    code_flips     = 0;
    faults_seen    = 0;
    fault_mask     = '0;
    fault_seq      = -1;
    in_new_packet  = 1'b0;
    strict_packets = 1'b1;
    acked          = 0;
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    repeat (2) @(posedge clk);

    // Window and ACK freeing
    if (window_free != 10'd512) begin
      fail("window_free after reset");
    end
    source_on = 1'b1;
    wait (generated >= 100);
    source_on = 1'b0;
    settle(200);
    if (window_free != 10'(512 - generated)) begin
      fail($sformatf("window_free %0d with %0d unacknowledged", window_free, generated));
    end
    send_ack(49);
    repeat (2) @(posedge clk);
    if (window_free != 10'(512 - (generated - 50))) begin
      fail($sformatf("window_free %0d after ACK(49)", window_free));
    end
    send_ack(generated + 5);
    send_ack(20);
    repeat (2) @(posedge clk);
    if (window_free != 10'(512 - (generated - 50))) begin
      fail("ACK outside the window was not ignored");
    end

    // NACK with the packetizer quiet: marker at edge 3, first replayed flit at edge 5
    markers = 0;
    send_nack(60);
    settle(200);
    check_timeline("quiet NACK", 5, 60);
    if (replayed_first_edge - edge0 != 5 || marker_seen_edge - edge0 != 3) begin
      fail("quiet NACK timeline is not edge 3 and edge 5");
    end
    if (window_free != 10'(512 - (generated - 60))) begin
      fail("NACK(60) did not free the flits before 60");
    end

    // NACK while a packetizer flit is on its way: it goes first, the read waits a cycle
    source_on = 1'b1;
    repeat (7) @(posedge clk);
    markers = 0;
    send_nack(70);
    repeat (30) @(posedge clk);
    source_on = 1'b0;
    settle(600);
    check_timeline("NACK against a write", 7, 70);
    if (replayed_first_edge - edge0 != 6) begin
      fail("collision timeline is not edge 6");
    end

    // Replay seamless with new flits: no idle between the last replayed and the next new flit
    ack_all();
    repeat (4) @(posedge clk);
    source_on = 1'b1;
    wait (generated >= acked + 40);
    markers = 0;
    send_nack(acked + 10);
    start_edge = edge_count;
    first      = link_flits;
    repeat (60) @(posedge clk);
    if (link_flits - first < 60 - 10) begin
      fail($sformatf("only %0d flits in 60 cycles around a replay", link_flits - first));
    end
    source_on = 1'b0;
    settle(600);
    check_timeline("NACK in traffic", 7, acked + 10);

    // A NACK naming the replay in progress is ignored, another E restarts it
    ack_all();
    source_on = 1'b1;
    wait (generated >= acked + 300);
    source_on = 1'b0;
    settle(600);
    markers = 0;
    send_nack(acked + 5);
    repeat (20) @(posedge clk);
    send_nack(acked + 5);
    repeat (20) @(posedge clk);
    if (markers != 1 || ev_replay_nack) begin
      fail("NACK of the replay in progress was not ignored");
    end
    send_nack(acked + 100);
    settle(1200);
    if (markers != 2 || marker_seq != 10'(acked + 100)) begin
      fail("NACK of another E did not restart the replay");
    end
    check_timeline("restart", 7, acked + 100);

    // ACK during a replay frees flits and the replay goes on
    markers = 0;
    send_nack(acked);
    repeat (30) @(posedge clk);
    send_ack(acked + 150);
    settle(1200);
    if (window_free != 10'(512 - (generated - acked - 151))) begin
      fail("ACK during a replay");
    end
    ack_all();

    // Timeout replay from the oldest flit, replay_timeout cycles after the first flit
    // waits: its packetizer output at edge w, the marker on the link at edge w + 103
    replay_timeout = 16'd100;
    repeat (5) @(posedge clk);
    markers = 0;
    @(negedge clk);
    source_on = 1'b1;
    @(posedge clk);
    #1;
    source_on  = 1'b0;
    start_edge = edge_count;
    wait (markers == 1);
    if (marker_seen_edge - start_edge != 103) begin
      fail($sformatf("timeout marker %0d edges after the first flit", marker_seen_edge - start_edge));
    end
    settle(400);
    ack_all();
    source_on = 1'b1;
    wait (generated >= acked + 30);
    source_on = 1'b0;
    markers = 0;
    first = 0;
    while (!ev_replay_timeout && first < 400) begin
      @(posedge clk);
      first++;
    end
    if (!ev_replay_timeout) begin
      fail("no timeout replay");
    end
    settle(400);
    if (markers != 1 || marker_seq != 10'(acked)) begin
      fail("timeout replay did not start from the oldest flit");
    end
    ack_all();
    repeat (300) @(posedge clk);
    if (markers != 1) begin
      fail("timeout replay with everything acknowledged");
    end

    // NACK and timeout in one cycle: one replay, from the NACK's E
    source_on = 1'b1;
    wait (generated >= acked + 30);
    source_on = 1'b0;
    settle(200);
    markers = 0;
    wait (dut.timer == replay_timeout);
    @(posedge clk);
    #1;
    if (!dut.timeout) begin
      fail("timeout did not rise where expected");
    end
    rx_nack_valid = 1'b1;
    rx_nack_seq   = 10'(acked + 12);
    @(posedge clk);
    #1;
    rx_nack_valid = 1'b0;
    if (!ev_replay_nack || ev_replay_timeout) begin
      fail("NACK with timeout was not counted as a NACK replay");
    end
    settle(400);
    if (markers != 1 || marker_seq != 10'(acked + 12)) begin
      fail("NACK with timeout did not give one replay from E");
    end
    ack_all();
    replay_timeout = 16'd2000;

    // Control flits: between packets in normal traffic, in a gap during a replay
    source_on = 1'b1;
    for (int i = 0; i < 40; i++) begin
      repeat ($urandom_range(1, 25)) @(posedge clk);
      raise_ctrl(CTRL_ACK, 4'($urandom), 10'($urandom));
    end
    wait (!ctrl_valid);
    source_on = 1'b0;
    settle(400);
    $display("control flits between packets: %0d sent, longest wait %0d cycles", ctrl_sent, ctrl_wait_max);
    if (ctrl_wait_max > 19) begin
      fail("control flit waited more than 19 cycles");
    end
    ack_all();
    source_on = 1'b1;
    wait (generated >= acked + 400);
    source_on = 1'b0;
    settle(600);
    ctrl_wait_max = 0;
    markers = 0;
    send_nack(acked + 1);
    for (int i = 0; i < 10; i++) begin
      repeat ($urandom_range(3, 30)) @(posedge clk);
      raise_ctrl(CTRL_NACK, 4'($urandom), 10'($urandom));
    end
    settle(1200);
    $display("control flits during a replay: longest wait %0d cycles", ctrl_wait_max);
    if (ctrl_wait_max > 8) begin
      fail("control flit waited too long in a replay");
    end
    ack_all();

    // Word checks: a flit bit and a sequence bit damaged in the macros
    source_on = 1'b1;
    wait (generated >= acked + 20);
    source_on = 1'b0;
    settle(200);
    fault_seq  = (acked + 3) % 1024;
    fault_mask = 80'd1 << 7;
    u_ram.u_macro0.mem[fault_seq % 512] = u_ram.u_macro0.mem[fault_seq % 512] ^ 32'h80;
    send_nack(acked);
    settle(200);
    if (faults_seen != 1) begin
      fail("damaged flit bit not seen by the replay");
    end
    u_ram.u_macro0.mem[fault_seq % 512] = u_ram.u_macro0.mem[fault_seq % 512] ^ 32'h80;
    fault_seq  = (acked + 5) % 1024;
    fault_mask = '0;
    u_ram.u_macro2.mem[fault_seq % 512] = u_ram.u_macro2.mem[fault_seq % 512] ^ 32'h0001_0000;
    send_nack(acked);
    settle(200);
    u_ram.u_macro2.mem[fault_seq % 512] = u_ram.u_macro2.mem[fault_seq % 512] ^ 32'h0001_0000;
    if (faults_seen != 2) begin
      fail("damaged sequence bit not seen by the replay");
    end
    ack_all();

    // Code self-test: one flit on the link with check bit 0 flipped, the RAM copy intact
    source_on = 1'b1;
    repeat (5) @(posedge clk);
    selftest_code = 1'b1;
    repeat (30) @(posedge clk);
    source_on = 1'b0;
    settle(200);
    if (code_flips != 1 || selftest_code) begin
      fail("code self-test did not flip exactly one flit");
    end
    send_nack(acked);
    settle(200);
    if (code_flips != 1) begin
      fail("code self-test reached the replay copy");
    end
    ack_all();

    // Random traffic with ACKs, NACKs and control flits, past the sequence wrap
    strict_packets = 1'b0;
    random_ctrl = 1'b1;
    source_on   = 1'b1;
    for (int i = 0; i < 3000; i++) begin
      @(negedge clk);
      if ($urandom_range(0, 40) == 0 && (next > acked)) begin
        pick         = $urandom_range(acked, next - 1);
        rx_ack_valid = 1'b1;
        rx_ack_seq   = 10'(pick);
        acked        = pick + 1;
      end else begin
        rx_ack_valid = 1'b0;
      end
      if ($urandom_range(0, 300) == 0 && !hold && (next > acked)) begin
        rx_nack_valid = 1'b1;
        rx_nack_seq   = 10'($urandom_range(acked, next));
      end else begin
        rx_nack_valid = 1'b0;
      end
    end
    rx_ack_valid  = 1'b0;
    rx_nack_valid = 1'b0;
    source_on     = 1'b0;
    random_ctrl   = 1'b0;
    settle(2000);
    if (generated < 1500) begin
      fail("random traffic too short");
    end

    if (errors == 0) begin
      $display("PASS tx_replay (%0d flits generated, %0d on the link)", generated, link_flits);
    end else begin
      $display("FAIL tx_replay (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #3000000;
    $display("FAIL tx_replay (watchdog)");
    $finish;
  end

endmodule
