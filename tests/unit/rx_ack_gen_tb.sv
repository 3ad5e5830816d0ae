// ACK generator: LINK_INIT with the epoch after reset and its repeat, ACK coalescing by count and by timer, the ACK for
// a duplicate, NACK and its repeat until the marker, priority among kinds and nodes, and a flit held until taken.
module rx_ack_gen_tb;
  import rx_link_pkg::*;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic        rst_n;
  logic [4:0]  ack_count;
  logic [15:0] ack_timeout;
  logic [15:0] nack_timeout;
  logic        acc_valid;
  logic [3:0]  acc_node;
  logic [9:0]  acc_seq;
  logic        nack_req;
  logic [3:0]  nack_node;
  logic [9:0]  nack_seq;
  logic        marker_seen;
  logic [3:0]  marker_node;
  logic        link_ready_seen;
  logic [1:0]  epoch;
  logic        link_up;
  logic        ctrl_valid;
  logic [79:0] ctrl_flit;
  logic        ctrl_taken;
  logic        busy;

  niu_ack_gen dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ack_count      (ack_count),
    .ack_timeout    (ack_timeout),
    .nack_timeout   (nack_timeout),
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
    .busy           (busy)
  );

  int errors = 0;
  bit verbose = 1'b0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at %0t: %s", $time, what);
    end
  endtask

  // Transmit side: takes the flit on offer after a few cycles while allowed
  longint cycle = 0;
  bit     take_allowed = 1'b1;
  int     take_delay = 2;
  int     waiting = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge clk) begin
    ctrl_taken = 1'b0;
    if (ctrl_valid && take_allowed) begin
      if (waiting >= take_delay) begin
        ctrl_taken = 1'b1;
        waiting = 0;
      end else begin
        waiting++;
      end
    end else begin
      waiting = 0;
    end
  end

  // Every flit taken, with its cycle, and the flit on offer never changes
  typedef struct {
    longint     at;
    logic [3:0] kind;
    logic [3:0] node;
    logic [9:0] seq;
  } sent_t;

  sent_t       sent [$];
  logic [79:0] offered;
  bit          offering = 1'b0;

  always @(posedge clk) begin
    if (offering && (!ctrl_valid || ctrl_flit !== offered)) begin
      fail("control flit changed or withdrawn before it was taken");
    end
    offering <= ctrl_valid && !ctrl_taken;
    offered  <= ctrl_flit;
    if (ctrl_valid && ctrl_taken) begin
      sent_t one;
      one.at   = cycle;
      one.kind = ctrl_flit[17:14];
      one.node = ctrl_flit[13:10];
      one.seq  = ctrl_flit[9:0];
      if (ctrl_flit !== control_flit(one.kind, one.node, one.seq)) begin
        fail($sformatf("control flit %h is not a well-formed control flit", ctrl_flit));
      end
      sent.push_back(one);
    end
  end

  // Pulses from the receive checker
  task automatic accept(input int node, input int seq);
    @(negedge clk);
    acc_valid = 1'b1;
    acc_node  = 4'(node);
    acc_seq   = 10'(seq);
    @(negedge clk);
    acc_valid = 1'b0;
  endtask

  task automatic request_nack(input int node, input int seq);
    @(negedge clk);
    nack_req  = 1'b1;
    nack_node = 4'(node);
    nack_seq  = 10'(seq);
    @(negedge clk);
    nack_req = 1'b0;
  endtask

  task automatic see_marker(input int node);
    @(negedge clk);
    marker_seen = 1'b1;
    marker_node = 4'(node);
    @(negedge clk);
    marker_seen = 1'b0;
  endtask

  task automatic expect_sent(input string name, input logic [3:0] kind, input int node, input int seq,
                             input longint earliest = -1, input longint latest = -1);
    if (sent.size() == 0) begin
      fail($sformatf("%s: nothing sent, expected kind %0d node %0d seq %0d", name, kind, node, seq));
      return;
    end
    if (sent[0].kind !== kind || sent[0].node !== 4'(node) || sent[0].seq !== 10'(seq)) begin
      fail($sformatf("%s: sent kind %0d node %0d seq %0d, expected kind %0d node %0d seq %0d", name,
                     sent[0].kind, sent[0].node, sent[0].seq, kind, node, seq));
    end
    if (verbose) begin
      $display("%s at cycle %0d", name, sent[0].at);
    end
    if (earliest >= 0 && sent[0].at < earliest) begin
      fail($sformatf("%s: sent at cycle %0d, before %0d", name, sent[0].at, earliest));
    end
    if (latest >= 0 && sent[0].at > latest) begin
      fail($sformatf("%s: sent at cycle %0d, after %0d", name, sent[0].at, latest));
    end
    void'(sent.pop_front());
  endtask

  task automatic expect_nothing(input string name);
    if (sent.size() != 0) begin
      fail($sformatf("%s: %0d flits sent, first kind %0d node %0d seq %0d", name, sent.size(), sent[0].kind,
                     sent[0].node, sent[0].seq));
      sent.delete();
    end
  endtask

  longint start;

  initial begin
    verbose         = $test$plusargs("verbose");
    rst_n           = 1'b0;
    ack_count       = 5'd4;
    ack_timeout     = 16'd1000;
    nack_timeout    = 16'd40;
    acc_valid       = 1'b0;
    acc_node        = '0;
    acc_seq         = '0;
    nack_req        = 1'b0;
    nack_node       = '0;
    nack_seq        = '0;
    marker_seen     = 1'b0;
    marker_node     = '0;
    link_ready_seen = 1'b0;
    epoch           = 2'd1;
    repeat (3) @(posedge clk);
    rst_n = 1'b1;

    // LINK_INIT with the epoch first, again each NACK timeout, until LINK_READY
    repeat (100) @(posedge clk);
    if (link_up) begin
      fail("link up before LINK_READY");
    end
    start = sent.size() ? sent[0].at : 0;
    expect_sent("first LINK_INIT", K_LINK_INIT, 0, 1, 0, 10);
    // Each repeat is chosen 41 cycles after the one before is taken, offered a cycle later, and taken after the delay
    expect_sent("second LINK_INIT", K_LINK_INIT, 0, 1, start + 43 + take_delay, start + 43 + take_delay);
    start = start + 43 + take_delay;
    expect_sent("third LINK_INIT", K_LINK_INIT, 0, 1, start + 43 + take_delay, start + 43 + take_delay);
    @(negedge clk);
    link_ready_seen = 1'b1;
    @(negedge clk);
    link_ready_seen = 1'b0;
    repeat (100) @(posedge clk);
    if (!link_up) begin
      fail("no link up after LINK_READY");
    end
    sent.delete();
    repeat (100) @(posedge clk);
    expect_nothing("after LINK_READY");
    if (busy) begin
      fail("busy with nothing to do");
    end

    // Count: four flits of node 3, then a packet of six
    accept(3, 0);
    accept(3, 1);
    accept(3, 2);
    repeat (10) @(posedge clk);
    expect_nothing("three of four flits");
    accept(3, 3);
    repeat (10) @(posedge clk);
    expect_sent("ACK by count", K_ACK, 3, 3);
    accept(3, 9);
    repeat (10) @(posedge clk);
    expect_sent("ACK of a long packet", K_ACK, 3, 9);

    // Timer: one flit, ACK after the timeout
    ack_count   = 5'd16;
    ack_timeout = 16'd50;
    start = cycle;
    accept(4, 0);
    if (verbose) begin
      $display("accepted at cycle %0d", start);
    end
    repeat (40) @(posedge clk);
    expect_nothing("before the timeout");
    repeat (30) @(posedge clk);
    // Due 50 cycles after the input stage takes the acceptance, chosen and offered in the next two cycles, then taken
    expect_sent("ACK by timer", K_ACK, 4, 0, start + 55 + take_delay, start + 55 + take_delay);

    // Count 0 means 1
    ack_count = 5'd0;
    accept(5, 0);
    repeat (8) @(posedge clk);
    expect_sent("ACK count 0", K_ACK, 5, 0);
    ack_count = 5'd16;

    // A duplicate repeats the last ACK at once
    accept(3, 9);
    repeat (8) @(posedge clk);
    expect_sent("ACK for a duplicate", K_ACK, 3, 9);

    // NACK at once, repeated each timeout until the marker, and the ACK owed goes behind it
    ack_timeout = 16'd1000;
    accept(6, 0);
    request_nack(6, 1);
    repeat (10) @(posedge clk);
    expect_sent("NACK", K_NACK, 6, 1);
    expect_sent("ACK owed at the NACK", K_ACK, 6, 0);
    repeat (140) @(posedge clk);
    for (int i = 0; i < 3; i++) begin
      expect_sent("NACK repeat", K_NACK, 6, 1);
    end
    see_marker(6);
    sent.delete();
    repeat (150) @(posedge clk);
    expect_nothing("after the marker");

    // LINK_INIT, then NACK, then ACK, lowest node first
    ack_count = 5'd1;
    accept(12, 29);
    accept(2, 39);
    repeat (20) @(posedge clk);
    expect_sent("ACK before the NACKs", K_ACK, 12, 29);
    expect_sent("ACK before the NACKs", K_ACK, 2, 39);
    ack_count = 5'd16;
    take_allowed = 1'b0;
    ack_timeout = 16'd1;
    accept(9, 4);
    accept(8, 3);
    repeat (60) @(posedge clk);
    accept(1, 7);
    accept(0, 2);
    repeat (4) @(posedge clk);
    request_nack(12, 30);
    request_nack(2, 40);
    repeat (4) @(posedge clk);
    take_allowed = 1'b1;
    repeat (40) @(posedge clk);
    expect_sent("ACK on offer goes first", K_ACK, 9, 4);
    expect_sent("ACK chosen behind it", K_ACK, 8, 3);
    expect_sent("lowest NACK", K_NACK, 2, 40);
    expect_sent("next NACK", K_NACK, 12, 30);
    expect_sent("lowest ACK", K_ACK, 0, 2);
    expect_sent("next ACK", K_ACK, 1, 7);
    see_marker(2);
    see_marker(12);
    repeat (100) @(posedge clk);
    sent.delete();
    if (busy) begin
      fail("busy with nothing to do");
    end

    // A fabric reset with the next epoch: LINK_INIT carries it, until LINK_READY
    @(negedge clk);
    rst_n = 1'b0;
    epoch = 2'd2;
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    repeat (60) @(posedge clk);
    if (link_up) begin
      fail("link up after the reset before LINK_READY");
    end
    expect_sent("LINK_INIT after the reset", K_LINK_INIT, 0, 2);
    expect_sent("LINK_INIT repeat after the reset", K_LINK_INIT, 0, 2);
    @(negedge clk);
    link_ready_seen = 1'b1;
    @(negedge clk);
    link_ready_seen = 1'b0;
    repeat (100) @(posedge clk);
    if (!link_up) begin
      fail("no link up after LINK_READY");
    end
    sent.delete();
    if (busy) begin
      fail("busy at the end");
    end

    if (errors == 0) begin
      $display("PASS rx_ack_gen");
    end else begin
      $display("FAIL rx_ack_gen: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #1ms;
    $display("FAIL rx_ack_gen: watchdog");
    $finish;
  end

endmodule
