// Packetizer: packet formats, sequence numbers, back-to-back packets and hold
module tx_packetizer_tb;
  import niu_pkg::*;
  import tx_expect_pkg::*;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic        rst_n;
  logic        hold;
  logic        start;
  packet_t     packet;
  logic        ready;
  logic        busy;
  w_entry_t    w_head;
  logic        w_pop;
  logic [1:0]  strobe_group;
  logic [63:0] strobe_word;
  logic        flit_valid;
  logic [79:0] flit;
  logic [9:0]  flit_seq;

  niu_packetizer dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .hold        (hold),
    .start       (start),
    .packet      (packet),
    .ready       (ready),
    .busy        (busy),
    .w_head      (w_head),
    .w_pop       (w_pop),
    .strobe_group(strobe_group),
    .strobe_word (strobe_word),
    .flit_valid  (flit_valid),
    .flit        (flit),
    .flit_seq    (flit_seq)
  );

  int errors = 0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 10) begin
      $display("ERROR at %0t: %s", $time, what);
    end
  endtask

  // W FIFO and the tracker's strobe words
  w_entry_t beats [$];
  int       strobe_len;

  always_comb begin
    w_head = (beats.size() > 0) ? beats[0] : '0;
    strobe_word = 64'd0;
    for (int j = 0; j < 8; j++) begin
      if ((8 * strobe_group + j <= strobe_len) && (8 * strobe_group + j < beats.size())) begin
        strobe_word[8*j +: 8] = beats[8*strobe_group + j].strb;
      end
    end
  end

  // Packets to send, with their beats, and the flits we expect
  packet_t     queue [$];
  w_entry_t    queue_beats [$][$];
  logic [79:0] expected [$];
  logic [9:0]  expected_seq [$];
  logic        expected_beat [$];
  logic [9:0]  next_seq;

  task automatic expect_flit(input logic [79:0] value, input logic carries_beat);
    expected.push_back(value);
    expected_seq.push_back(next_seq);
    expected_beat.push_back(carries_beat);
    next_seq = next_seq + 10'd1;
  endtask

  task automatic expect_packet(input packet_t p, input w_entry_t data [$]);
    logic [63:0] word;
    case (p.kind)
      PK_READ: begin
        expect_flit(flit_of(FRAME_SINGLE, request_header(next_seq, p.node, p.axi_id, 3'd0, p.len, p.size, p.burst, p.prot, p.addr, 1'b0, p.epoch)), 1'b0);
      end
      PK_WRITE: begin
        expect_flit(flit_of(FRAME_HEAD_REQ, request_header(next_seq, p.node, p.axi_id, 3'd1, p.len, p.size, p.burst, p.prot, p.addr, p.strobes, p.epoch)), 1'b0);
        if (p.strobes) begin
          for (int g = 0; g <= int'(p.len) / 8; g++) begin
            word = 64'd0;
            for (int j = 0; j < 8; j++) begin
              if (8 * g + j <= int'(p.len)) begin
                word[8*j +: 8] = data[8*g + j].strb;
              end
            end
            expect_flit(flit_of(FRAME_STROBE, word), 1'b0);
          end
        end
        for (int b = 0; b <= int'(p.len); b++) begin
          expect_flit(flit_of((b == int'(p.len)) ? FRAME_TAIL : FRAME_DATA, data[b].data), 1'b1);
        end
      end
      default: begin
        expect_flit(flit_of(FRAME_HEAD_CFG, request_header(next_seq, p.node, p.axi_id, 3'd6, 4'd0, 3'd0, 2'd0, 3'd0, {26'd0, p.resp}, 1'b0, p.epoch)), 1'b0);
        expect_flit(flit_of(FRAME_TAIL, {32'd0, p.data}), 1'b0);
      end
    endcase
  endtask

  // Driver: offers the next packet whenever there is one
  always @(negedge clk) begin
    start  <= 1'b0;
    packet <= '0;
    if (rst_n && (queue.size() > 0)) begin
      start  <= 1'b1;
      packet <= queue[0];
    end
  end

  // Queue updates wait until the edge has been taken by the design
  logic accepted;

  always @(posedge clk) begin
    accepted = rst_n && start && ready;
    #1;
    if (accepted) begin
      expect_packet(packet, queue_beats[0]);
      if (packet.kind == PK_WRITE) begin
        for (int b = 0; b < queue_beats[0].size(); b++) begin
          beats.push_back(queue_beats[0][b]);
        end
        strobe_len = int'(packet.len);
      end
      void'(queue.pop_front());
      queue_beats.pop_front();
    end
  end

  // Monitor
  logic held;
  int   flit_count;
  int   idle_inside;
  logic seen_first;
  logic popped;
  int   edge_count;
  int   pop_edges [$];

  always @(posedge clk) begin
    popped = w_pop;
    #1;
    if (popped) begin
      if (beats.size() == 0) begin
        fail("pop of an empty W FIFO");
      end else begin
        void'(beats.pop_front());
      end
    end
  end

  // A beat must leave the FIFO at an edge before the one that forms its flit, so the
  // FIFO's read mux only reaches the beat register. The flit seen now was formed at the
  // last edge, and at most one beat waits in the packetizer besides it.
  always @(posedge clk) begin
    if (rst_n) begin
      edge_count++;
      if (w_pop) begin
        pop_edges.push_back(edge_count);
      end
      if (flit_valid && (expected_beat.size() > 0) && expected_beat[0]) begin
        if (pop_edges.size() == 0) begin
          fail("data flit without a pop");
        end else begin
          if (pop_edges[0] > edge_count - 2) begin
            fail("beat popped at the edge that formed its flit");
          end
          void'(pop_edges.pop_front());
        end
      end
      if (pop_edges.size() > 2) begin
        fail("more than one beat waiting in the packetizer");
      end
      if (held && flit_valid) begin
        fail("flit after a held cycle");
      end
      if (hold && (w_pop || ready)) begin
        fail("pop or ready while held");
      end
      if (flit_valid) begin
        flit_count++;
        seen_first = 1'b1;
        if (expected.size() == 0) begin
          fail("flit not expected");
        end else begin
          if (flit !== expected[0]) begin
            fail($sformatf("flit %h, expected %h", flit, expected[0]));
          end
          if (flit_seq !== expected_seq[0]) begin
            fail($sformatf("flit_seq %0d, expected %0d", flit_seq, expected_seq[0]));
          end
          void'(expected.pop_front());
          void'(expected_seq.pop_front());
          void'(expected_beat.pop_front());
        end
      end else if (seen_first && !held && (expected.size() > 0)) begin
        idle_inside++;
      end
      if (busy !== (dut.phase != 0)) begin
        fail("busy");
      end
    end
    held <= hold;
  end

  // Stimulus
  function automatic w_entry_t beat_of(input logic [63:0] data, input logic [7:0] strb);
    w_entry_t beat;
    beat.data = data;
    beat.strb = strb;
    beat.last = 1'b0;
    return beat;
  endfunction

  task automatic add_packet(input packet_t p, input w_entry_t data [$]);
    queue.push_back(p);
    queue_beats.push_back(data);
  endtask

  function automatic packet_t random_packet();
    packet_t p;
    p = '0;
    p.kind   = 2'($urandom_range(0, 2));
    p.node   = 4'($urandom);
    p.axi_id = 4'($urandom);
    p.epoch  = 2'($urandom);
    if (p.kind == PK_CFG_RSP) begin
      p.resp = 2'($urandom);
      p.data = $urandom;
    end else begin
      p.len     = 4'($urandom);
      p.size    = 3'($urandom);
      p.burst   = 2'($urandom_range(0, 2));
      p.prot    = 3'($urandom);
      p.addr    = 28'($urandom);
      p.strobes = (p.kind == PK_WRITE) && ($urandom_range(0, 2) == 0);
    end
    return p;
  endfunction

  task automatic random_beats(input packet_t p, output w_entry_t data [$]);
    data = {};
    if (p.kind == PK_WRITE) begin
      for (int b = 0; b <= int'(p.len); b++) begin
        data.push_back(beat_of({$urandom, $urandom}, 8'($urandom)));
      end
    end
  endtask

  task automatic drain(input int limit);
    int waited;
    waited = 0;
    while (((queue.size() > 0) || (expected.size() > 0)) && (waited < limit)) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail("packets did not drain");
    end
    repeat (2) @(posedge clk);
  endtask

  packet_t  p;
  w_entry_t data [$];
  w_entry_t no_beats [$];
  int       first_head;

  initial begin
    rst_n       = 1'b0;
    hold        = 1'b0;
    next_seq    = 10'd0;
    strobe_len  = 0;
    edge_count  = 0;
    flit_count  = 0;
    idle_inside = 0;
    seen_first  = 1'b0;
    held        = 1'b0;
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;

    // Hand-worked check bytes of the reference encoder
    if (check_byte(64'h1) !== 8'h07 || check_byte(64'h8000_0000_0000_0000) !== 8'h57 || check_byte(64'h8000_0000_0000_0001) !== 8'h50) begin
      fail("reference check bytes");
    end

    // Read
    p = '0;
    p.kind   = PK_READ;
    p.node   = 4'd5;
    p.axi_id = 4'd3;
    p.len    = 4'd7;
    p.size   = 3'd3;
    p.burst  = 2'd1;
    p.prot   = 3'd2;
    p.addr   = 28'h0abcdef;
    p.epoch  = 2'd2;
    add_packet(p, no_beats);

    // One-beat write with bits 0 and 63 set: check byte 0x50, framing of a TAIL 0x66
    p = '0;
    p.kind   = PK_WRITE;
    p.node   = 4'd9;
    p.axi_id = 4'd1;
    p.len    = 4'd0;
    p.size   = 3'd3;
    p.burst  = 2'd1;
    p.addr   = 28'h0000100;
    p.epoch  = 2'd1;
    add_packet(p, {beat_of(64'h8000_0000_0000_0001, 8'hff)});

    // Sixteen beats, no strobe flits: 17 flits in 17 cycles
    p.len  = 4'd15;
    p.addr = 28'h0000200;
    random_beats(p, data);
    add_packet(p, data);

    // Strobe flits: one for four beats, two for twelve
    p.len     = 4'd3;
    p.strobes = 1'b1;
    random_beats(p, data);
    add_packet(p, data);
    p.len = 4'd11;
    random_beats(p, data);
    add_packet(p, data);

    // Configuration response with SLVERR
    p = '0;
    p.kind   = PK_CFG_RSP;
    p.node   = 4'd15;
    p.axi_id = 4'd6;
    p.resp   = RESP_SLVERR;
    p.data   = 32'h4e49_0001;
    p.epoch  = 2'd3;
    add_packet(p, no_beats);

    // Reads back to back
    for (int i = 0; i < 4; i++) begin
      p = random_packet();
      p.kind    = PK_READ;
      p.strobes = 1'b0;
      p.resp    = 2'd0;
      p.data    = 32'd0;
      add_packet(p, no_beats);
    end

    // The first packets by hand: header field positions and the hand-worked bytes
    wait (flit_valid);
    @(negedge clk);
    if (flit[79:72] !== 8'hb4 || flit[9:0] !== 10'd0 || flit[13:10] !== 4'd5 || flit[17:14] !== 4'd3 || flit[20:18] !== 3'd0 || flit[24:21] !== 4'd7 || flit[60:33] !== 28'h0abcdef || flit[63:62] !== 2'd2) begin
      fail($sformatf("read header %h", flit));
    end
    @(negedge clk);
    if (flit[79:72] !== 8'he1 || flit[20:18] !== 3'd1 || flit[9:0] !== 10'd1) begin
      fail($sformatf("write header %h", flit));
    end
    @(negedge clk);
    if (flit !== {8'h66, 8'h50, 64'h8000_0000_0000_0001}) begin
      fail($sformatf("one-beat tail %h", flit));
    end
    first_head = flit_count;
    @(negedge clk);
    if (flit[79:72] !== 8'he1 || flit[24:21] !== 4'd15) begin
      fail($sformatf("16-beat header %h", flit));
    end
    repeat (16) @(negedge clk);
    if (flit[79:72] !== 8'h66 || flit_count - first_head != 17) begin
      fail("16-beat write did not end with its tail 17 cycles after the header");
    end
    drain(200);
    if (idle_inside != 0) begin
      fail($sformatf("%0d idle cycles between back-to-back packets", idle_inside));
    end

    // Random packets under random hold, past the sequence wrap
    for (int i = 0; i < 400; i++) begin
      p = random_packet();
      random_beats(p, data);
      add_packet(p, data);
    end
    fork
      begin
        while ((queue.size() > 0) || (expected.size() > 0)) begin
          @(negedge clk);
          hold = ($urandom_range(0, 4) == 0);
        end
        hold = 1'b0;
      end
      drain(20000);
    join
    if (flit_count < 1100) begin
      fail("sequence did not wrap");
    end
    if (beats.size() != 0) begin
      fail("beats left in the W FIFO");
    end
    if (pop_edges.size() != 0) begin
      fail("popped beats never sent");
    end

    if (errors == 0) begin
      $display("PASS tx_packetizer (%0d flits, %0t)", flit_count, $time);
    end else begin
      $display("FAIL tx_packetizer (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("FAIL tx_packetizer (watchdog)");
    $finish;
  end

endmodule
