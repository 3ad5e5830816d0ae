// Unit test of niu_reset_bridge with a FIFO each way, gated clocks and resets
`timescale 1ns / 1ps

module tb_niu_reset_bridge #(
  parameter int EVENTS = 60
);

  localparam real HOST_PERIOD = 13.33;
  localparam real FAB_PERIOD  = 12.0;
  localparam int  DEPTH       = 16;
  localparam int  WIDTH       = 32;
  localparam int  CW          = $clog2(DEPTH + 1);

  logic host_clk_on = 1'b0;
  logic fab_clk_on  = 1'b0;
  logic host_clk;
  logic fab_clk;
  logic host_rst_n  = 1'b0;
  logic fab_rst_n   = 1'b0;
  logic host_rst_sync_n;
  logic fab_rst_sync_n;

  initial begin
    forever begin
      #(HOST_PERIOD / 2.0);
      host_clk_on = !host_clk_on;
    end
  end

  initial begin
    #3.7;
    forever begin
      #(FAB_PERIOD / 2.0 + (int'($urandom_range(0, 20)) - 10) * 0.001);
      fab_clk_on = !fab_clk_on;
    end
  end

  niu_rst_sync u_host_rst (.clk(host_clk_on), .rst_n(host_rst_n), .scan_mode(1'b0), .rst_sync_n(host_rst_sync_n));
  niu_rst_sync u_fab_rst (.clk(fab_clk_on), .rst_n(fab_rst_n), .scan_mode(1'b0), .rst_sync_n(fab_rst_sync_n));

  // Bridge
  logic       host_clear;
  logic       host_ready;
  logic       host_fab_reset;
  logic       host_busy;
  logic [1:0] host_epoch;
  logic       fab_flush_ok;
  logic       fab_flush_req;
  logic       fab_clear;
  logic       fab_ready;
  logic       fab_host_reset;
  logic       fab_busy;
  logic [1:0] fab_epoch;

  niu_reset_bridge u_dut (
    .host_clk      (host_clk_on),
    .host_rst_n    (host_rst_sync_n),
    .host_clear    (host_clear),
    .host_ready    (host_ready),
    .host_fab_reset(host_fab_reset),
    .host_busy     (host_busy),
    .host_epoch    (host_epoch),
    .fab_clk       (fab_clk_on),
    .fab_rst_n     (fab_rst_sync_n),
    .fab_flush_ok  (fab_flush_ok),
    .fab_flush_req (fab_flush_req),
    .fab_clear     (fab_clear),
    .fab_ready     (fab_ready),
    .fab_host_reset(fab_host_reset),
    .fab_busy      (fab_busy),
    .fab_epoch     (fab_epoch)
  );

  // FIFOs each way
  logic             h2f_push;
  logic             h2f_push_want = 1'b0;
  logic [WIDTH-1:0] h2f_push_data = '0;
  logic             h2f_full;
  logic             h2f_valid;
  logic [WIDTH-1:0] h2f_data;
  logic [CW-1:0]    h2f_count;
  logic             h2f_pop;
  logic             h2f_pop_want = 1'b0;
  logic             f2h_push;
  logic             f2h_push_want = 1'b0;
  logic [WIDTH-1:0] f2h_push_data = '0;
  logic             f2h_full;
  logic             f2h_valid;
  logic [WIDTH-1:0] f2h_data;
  logic             f2h_pop;
  logic             f2h_pop_want = 1'b0;

  // Requests are registered but gated with this cycle's ready or clear, as
  // the real users do, since ready falls in the cycle the clear rises.
  assign h2f_push = h2f_push_want & host_ready;
  assign f2h_pop  = f2h_pop_want & host_ready;
  assign f2h_push = f2h_push_want & fab_ready;
  assign h2f_pop  = h2f_pop_want & !fab_clear;

  niu_async_fifo #(.WIDTH(WIDTH), .DEPTH(DEPTH)) u_h2f (
    .wr_clk(host_clk), .wr_clk_on(host_clk_on), .wr_clear(host_clear), .wr_push(h2f_push),
    .wr_data(h2f_push_data), .wr_full(h2f_full), .wr_free(),
    .rd_clk(fab_clk), .rd_clk_on(fab_clk_on), .rd_clear(fab_clear), .rd_pop(h2f_pop),
    .rd_valid(h2f_valid), .rd_data(h2f_data), .rd_count(h2f_count), .rd_entries(), .rd_index()
  );

  niu_async_fifo #(.WIDTH(WIDTH), .DEPTH(DEPTH)) u_f2h (
    .wr_clk(fab_clk), .wr_clk_on(fab_clk_on), .wr_clear(fab_clear), .wr_push(f2h_push),
    .wr_data(f2h_push_data), .wr_full(f2h_full), .wr_free(),
    .rd_clk(host_clk), .rd_clk_on(host_clk_on), .rd_clear(host_clear), .rd_pop(f2h_pop),
    .rd_valid(f2h_valid), .rd_data(f2h_data), .rd_count(), .rd_entries(), .rd_index()
  );

  // Root gates as in the top: bridge busy, traffic and non-empty FIFOs wake them
  logic traffic  = 1'b0;
  logic host_want = 1'b0;
  logic fab_want  = 1'b0;
  logic in_packet = 1'b0;
  logic host_wake;
  logic fab_wake;

  niu_wake #(.INPUTS(4)) u_host_wake (
    .clk(host_clk_on), .rst_n(host_rst_sync_n),
    .activity({host_busy, host_want, h2f_push, f2h_valid}), .wake(host_wake)
  );

  niu_wake #(.INPUTS(5)) u_fab_wake (
    .clk(fab_clk_on), .rst_n(fab_rst_sync_n),
    .activity({fab_busy, fab_want, f2h_push, h2f_valid, in_packet}), .wake(fab_wake)
  );

  niu_clock_gate #(.TEST(1'b1)) u_host_gate (.clk(host_clk_on), .enable(host_wake), .test_enable(1'b0), .gclk(host_clk));
  niu_clock_gate #(.TEST(1'b1)) u_fab_gate (.clk(fab_clk_on), .enable(fab_wake), .test_enable(1'b0), .gclk(fab_clk));

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 12) begin
      $display("%t: error: %s", $realtime, message);
    end
  endtask

  // Generations: each side starts a new one whenever its ready rises. Words
  // of one generation arrive in order, a new one starts at its first word, and
  // after a handshake no word of an earlier generation is read.
  int host_gen = 0;
  int fab_gen  = 0;
  int h2f_seq  = 0;
  int f2h_seq  = 0;
  int h2f_last_gen = -1;
  int h2f_last_seq = 0;
  int f2h_last_gen = -1;
  int f2h_last_seq = 0;
  int h2f_min_gen = 0;
  int f2h_min_gen = 0;
  int h2f_words = 0;
  int f2h_words = 0;
  logic host_ready_last = 1'b0;
  logic fab_ready_last  = 1'b0;
  logic [1:0] fab_epoch_last = 2'b00;

  task automatic check_word(input logic [WIDTH-1:0] word, inout int last_gen, inout int last_seq,
                            input int min_gen, input string name);
    int gen;
    int seq;
    gen = int'(word[31:16]);
    seq = int'(word[15:0]);
    if (gen < min_gen) begin
      fail($sformatf("%s: stale word of generation %0d after a flush (now %0d)", name, gen, min_gen));
    end else if (gen == last_gen) begin
      if (seq != last_seq + 1) begin
        fail($sformatf("%s: word %0d.%0d after %0d.%0d", name, gen, seq, last_gen, last_seq));
      end
    end else if (gen < last_gen || seq != 0) begin
      fail($sformatf("%s: generation %0d starts at word %0d (last %0d.%0d)", name, gen, seq, last_gen, last_seq));
    end
    last_gen = gen;
    last_seq = seq;
  endtask

  // Host side: writes to the fabric and reads its words, only while ready
  always @(posedge host_clk_on) begin
    if (host_clk === 1'b1 && h2f_push) begin
      h2f_seq++;
    end
    if (host_clk === 1'b1 && f2h_pop) begin
      check_word(f2h_data, f2h_last_gen, f2h_last_seq, f2h_min_gen, "fabric to host");
      f2h_words++;
    end
    if (host_ready && !host_ready_last) begin
      host_gen++;
      h2f_seq = 0;
      f2h_min_gen = fab_ready ? fab_gen : fab_gen + 1;
    end
    host_ready_last <= host_ready;
    host_want <= traffic;
    h2f_push_want <= traffic && host_ready && host_clk === 1'b1 && !h2f_full && !(h2f_push && u_h2f.wr_free == 1) &&
                $urandom_range(0, 99) < 80;
    h2f_push_data <= {16'(host_gen), 16'(h2f_seq)};
    f2h_pop_want <= host_ready && host_clk === 1'b1 && f2h_valid && !(f2h_pop && u_f2h.rd_count <= 1) &&
               $urandom_range(0, 99) < 70;
  end

  // Fabric side: a packet that has started finishes even after a flush
  // request, and the flush is taken only between packets.
  int packet_left = 0;

  assign fab_flush_ok = !in_packet;

  always @(posedge fab_clk_on) begin
    if (fab_clk === 1'b1 && f2h_push) begin
      f2h_seq++;
    end
    if (fab_clk === 1'b1 && h2f_pop) begin
      check_word(h2f_data, h2f_last_gen, h2f_last_seq, h2f_min_gen, "host to fabric");
      h2f_words++;
      packet_left--;
    end
    if (fab_ready && !fab_ready_last) begin
      fab_gen++;
      f2h_seq = 0;
      h2f_min_gen = host_ready ? host_gen : host_gen + 1;
    end
    fab_ready_last <= fab_ready;
    fab_want <= traffic;
    // The fabric side's own reset abandons its packet
    if (!fab_rst_sync_n) begin
      packet_left = 0;
    end
    if (packet_left == 0 && fab_ready && !fab_flush_req && fab_clk === 1'b1 && h2f_count > (h2f_pop ? 1 : 0) &&
        $urandom_range(0, 99) < 50) begin
      packet_left = $urandom_range(1, int'(h2f_count) - (h2f_pop ? 1 : 0));
    end
    in_packet <= packet_left > 0 || (fab_clk === 1'b1 && h2f_pop);
    h2f_pop_want <= packet_left > 0 && fab_clk === 1'b1 && !fab_clear && h2f_valid &&
               $urandom_range(0, 99) < 85;
    f2h_push_want <= traffic && fab_ready && fab_clk === 1'b1 && !f2h_full && !(f2h_push && u_f2h.wr_free == 1) &&
                $urandom_range(0, 99) < 80;
    f2h_push_data <= {16'(fab_gen), 16'(f2h_seq)};
  end

  // Sequencing: a side clears only while the other ignores the FIFOs
  always @(posedge host_clk_on) begin
    if (host_clear && fab_ready) begin
      fail("host clears while the fabric side is ready");
    end
    if (host_ready && (host_clear || fab_clear)) begin
      fail("host ready during a clear");
    end
  end

  always @(posedge fab_clk_on) begin
    if (fab_clear && host_ready) begin
      fail("fabric clears while the host side is ready");
    end
    if (fab_ready && (host_clear || fab_clear)) begin
      fail("fabric ready during a clear");
    end
    if (fab_ready && fab_ready_last && fab_epoch !== fab_epoch_last) begin
      fail("fabric epoch changed while the fabric side was ready");
    end
    fab_epoch_last <= fab_epoch;
  end

  // What each kind of reset must and must not raise
  logic host_event = 1'b0;
  logic fab_event  = 1'b0;
  logic saw_fab_reset;
  logic saw_host_reset;
  logic saw_flush_req;

  always @(posedge host_clk_on) begin
    if (host_fab_reset) begin
      saw_fab_reset = 1'b1;
      if (!fab_event) begin
        fail("host_fab_reset without a fabric reset");
      end
    end
  end

  always @(posedge fab_clk_on) begin
    if (fab_host_reset) begin
      saw_host_reset = 1'b1;
      if (!host_event) begin
        fail("fab_host_reset without a host reset");
      end
    end
    if (fab_flush_req) begin
      saw_flush_req = 1'b1;
    end
  end

  // Pointers must be at zero after a handshake without traffic
  task automatic check_idle_pointers();
    if (u_h2f.wr_code !== u_h2f.FIRST || u_h2f.rd_code !== u_h2f.FIRST ||
        u_f2h.wr_code !== u_f2h.FIRST || u_f2h.rd_code !== u_f2h.FIRST) begin
      fail("FIFO pointers not cleared by an idle handshake");
    end
  endtask

  int         kinds[3] = '{0, 0, 0};
  int         idle_events = 0;
  int         worst_host = 0;
  int         worst_fab  = 0;
  logic [1:0] epoch_expected = 2'b00;

  task automatic reset_event(input int kind, input logic idle);
    int  host_length;
    int  fab_length;
    int  offset;
    int  cycles;
    time released;
    saw_fab_reset  = 1'b0;
    saw_host_reset = 1'b0;
    saw_flush_req  = 1'b0;
    host_length = $urandom_range(4, 12);
    fab_length  = $urandom_range(4, 12);
    offset      = int'($urandom_range(0, 16)) - 8;
    if (idle) begin
      traffic = 1'b0;
      cycles = 0;
      while ((host_wake || fab_wake || host_clk !== 1'b0 || fab_clk !== 1'b0) && cycles < 400) begin
        @(posedge host_clk_on);
        cycles++;
      end
      repeat (4) @(posedge host_clk_on);
      if (host_clk !== 1'b0 || fab_clk !== 1'b0) begin
        fail("gated clocks still running with nothing to do");
      end
      idle_events++;
    end
    #($urandom_range(0, 13000) * 0.001);
    host_event = (kind != 1);
    fab_event  = (kind != 0);
    fork
      if (host_event) begin
        if (kind == 2 && offset > 0) repeat (offset) @(posedge host_clk_on);
        host_rst_n = 1'b0;
        repeat (host_length) @(posedge host_clk_on);
        #($urandom_range(0, 13000) * 0.001);
        host_rst_n = 1'b1;
      end
      if (fab_event) begin
        if (kind == 2 && offset < 0) repeat (-offset) @(posedge fab_clk_on);
        fab_rst_n = 1'b0;
        repeat (fab_length) @(posedge fab_clk_on);
        #($urandom_range(0, 12000) * 0.001);
        fab_rst_n = 1'b1;
      end
    join
    released = $time;
    cycles = 0;
    while (!(host_ready && fab_ready) && cycles < 200) begin
      @(posedge host_clk_on);
      cycles++;
    end
    if (cycles > worst_host) begin
      worst_host = cycles;
    end
    if (cycles > 64) begin
      fail($sformatf("ready %0d host cycles after the later release", cycles));
    end
    if (fab_event && !saw_fab_reset) begin
      fail("fabric reset not seen as host_fab_reset");
    end
    if (host_event && (!saw_host_reset || !saw_flush_req)) begin
      fail("host reset not seen as a flush request and fab_host_reset");
    end
    // A fabric reset alone adds one and a host reset alone keeps the epoch.
    // Resets that overlap in the handshake leave zero, and ones that follow
    // each other add one.
    if (kind == 1) begin
      epoch_expected = epoch_expected + 2'd1;
    end
    if (kind == 2 && host_epoch !== 2'd0) begin
      epoch_expected = epoch_expected + 2'd1;
    end else if (kind == 2) begin
      epoch_expected = 2'd0;
    end
    if (host_epoch !== epoch_expected || fab_epoch !== epoch_expected) begin
      fail($sformatf("epochs %0d and %0d, expected %0d", host_epoch, fab_epoch, epoch_expected));
    end
    if (idle) begin
      check_idle_pointers();
    end
    host_event = 1'b0;
    fab_event  = 1'b0;
    kinds[kind]++;
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);
    host_event = 1'b1;
    fab_event  = 1'b1;
    repeat (8) @(posedge host_clk_on);
    host_rst_n = 1'b1;
    fab_rst_n  = 1'b1;
    while (!(host_ready && fab_ready)) begin
      @(posedge host_clk_on);
    end
    epoch_expected = 2'd0;
    host_event = 1'b0;
    fab_event  = 1'b0;
    if (host_epoch !== epoch_expected) begin
      fail("epoch after power-up");
    end
    for (int i = 0; i < EVENTS; i++) begin
      traffic = 1'b1;
      repeat ($urandom_range(20, 200)) @(posedge host_clk_on);
      reset_event(i % 3, (i % 4) == 3);
    end
    traffic = 1'b1;
    repeat (200) @(posedge host_clk_on);
    traffic = 1'b0;
    repeat (100) @(posedge host_clk_on);
    if (h2f_words < 1000 || f2h_words < 1000) begin
      fail($sformatf("too little traffic: %0d and %0d words", h2f_words, f2h_words));
    end
    $display("tb_niu_reset_bridge: %0d host, %0d fabric, %0d joint resets, %0d of them idle; %0d and %0d words; ready at most %0d host cycles after release",
             kinds[0], kinds[1], kinds[2], idle_events, h2f_words, f2h_words, worst_host);
    if (errors == 0) begin
      $display("PASS tb_niu_reset_bridge");
    end else begin
      $display("FAIL tb_niu_reset_bridge: %0d errors", errors);
      $error("unit test failed");
    end
    $finish;
  end

endmodule
