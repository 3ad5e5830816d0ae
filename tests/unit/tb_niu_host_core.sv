// Unit test of niu_host_core: random AXI traffic against models of the FIFOs
// and the fabric, with bursts that break the AXI rules and fabric resets
`timescale 1ns / 1ps

module tb_niu_host_core
  import niu_pkg::*;
#(
  parameter int TRANSACTIONS = 4000,
  parameter int IDS          = 4
);

  localparam real PERIOD = 13.33;

  // Clocks and reset as in the top: the gated branch follows the wake logic
  logic clk_on = 1'b0;
  logic clk;
  logic rst_n_pin = 1'b0;
  logic rst_n;
  logic wake;

  initial begin
    forever begin
      #(PERIOD / 2.0);
      clk_on = !clk_on;
    end
  end

  niu_rst_sync u_rst (.clk(clk_on), .rst_n(rst_n_pin), .scan_mode(1'b0), .rst_sync_n(rst_n));

  logic [3:0]  awid = '0;
  logic [31:0] awaddr = '0;
  logic [7:0]  awlen = '0;
  logic [2:0]  awsize = '0;
  logic [1:0]  awburst = '0;
  logic [2:0]  awprot = '0;
  logic        awvalid = 1'b0;
  logic        awready;
  logic [63:0] wdata = '0;
  logic [7:0]  wstrb = '0;
  logic        wlast = 1'b0;
  logic        wvalid = 1'b0;
  logic        wready;
  logic [3:0]  bid;
  logic [1:0]  bresp;
  logic        bvalid;
  logic        bready = 1'b0;
  logic [3:0]  arid = '0;
  logic [31:0] araddr = '0;
  logic [7:0]  arlen = '0;
  logic [2:0]  arsize = '0;
  logic [1:0]  arburst = '0;
  logic [2:0]  arprot = '0;
  logic        arvalid = 1'b0;
  logic        arready;
  logic [3:0]  rid;
  logic [63:0] rdata;
  logic [1:0]  rresp;
  logic        rlast;
  logic        rvalid;
  logic        rready = 1'b0;

  logic      aw_push;
  aw_entry_t aw_data;
  logic      aw_full = 1'b0;
  logic      w_push;
  w_entry_t  w_data;
  logic      w_full = 1'b0;
  logic      ar_push;
  ar_entry_t ar_data;
  logic      ar_full = 1'b0;
  logic      r_valid = 1'b0;
  r_entry_t  r_data = '0;
  logic      r_pop;
  logic      b_valid = 1'b0;
  b_entry_t  b_data = '0;
  logic      b_pop;
  logic      ready     = 1'b0;
  logic      fab_reset = 1'b0;
  logic      busy;
  logic      axi_active;

  niu_host_core u_dut (
    .clk(clk), .clk_on(clk_on), .rst_n(rst_n),
    .axi_awid(awid), .axi_awaddr(awaddr), .axi_awlen(awlen), .axi_awsize(awsize), .axi_awburst(awburst),
    .axi_awprot(awprot), .axi_awvalid(awvalid), .axi_awready(awready),
    .axi_wdata(wdata), .axi_wstrb(wstrb), .axi_wlast(wlast), .axi_wvalid(wvalid), .axi_wready(wready),
    .axi_bid(bid), .axi_bresp(bresp), .axi_bvalid(bvalid), .axi_bready(bready),
    .axi_arid(arid), .axi_araddr(araddr), .axi_arlen(arlen), .axi_arsize(arsize), .axi_arburst(arburst),
    .axi_arprot(arprot), .axi_arvalid(arvalid), .axi_arready(arready),
    .axi_rid(rid), .axi_rdata(rdata), .axi_rresp(rresp), .axi_rlast(rlast), .axi_rvalid(rvalid), .axi_rready(rready),
    .aw_push(aw_push), .aw_data(aw_data), .aw_full(aw_full),
    .w_push(w_push), .w_data(w_data), .w_full(w_full),
    .ar_push(ar_push), .ar_data(ar_data), .ar_full(ar_full),
    .r_valid(r_valid), .r_data(r_data), .r_pop(r_pop),
    .b_valid(b_valid), .b_data(b_data), .b_pop(b_pop),
    .ready(ready), .fab_reset(fab_reset), .busy(busy), .axi_active(axi_active)
  );

  niu_wake #(.INPUTS(4)) u_wake (
    .clk(clk_on), .rst_n(rst_n),
    .activity({busy, axi_active, r_valid | b_valid, !ready | fab_reset}), .wake(wake)
  );

  niu_clock_gate #(.TEST(1'b1)) u_gate (.clk(clk_on), .enable(wake), .test_enable(1'b0), .gclk(clk));

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 15) begin
      $display("%t: error: %s", $realtime, message);
    end
  endtask

  // One AXI transaction as the master issued it, and what it must get back
  class transaction;
    bit          write;
    logic [3:0]  id;
    logic [31:0] addr;
    logic [7:0]  len;
    logic [2:0]  size;
    logic [1:0]  burst;
    logic [2:0]  prot;
    bit          illegal;
    bit          failed;
    bit          answered;
    bit          went_local;
    logic [63:0] data [$];
    logic [7:0]  strb [$];
    bit          partial;
    logic [1:0]  resp;
    int          beats;
  endclass

  // Reference of the AXI rules, written apart from the RTL
  function automatic bit breaks_rules(transaction t);
    int bytes;
    int aligned;
    if (t.len > 15 || t.size > 3 || t.burst == 2'b11) return 1;
    bytes = (int'(t.len) + 1) << t.size;
    aligned = (int'(t.addr[11:0]) >> t.size) << t.size;
    if (t.burst == 2'b10) begin
      if (!(t.len inside {1, 3, 7, 15})) return 1;
      if (aligned != int'(t.addr[11:0])) return 1;
    end
    if (t.burst == 2'b01 && aligned + bytes > 4096) return 1;
    return 0;
  endfunction

  function automatic logic [7:0] lanes_of(transaction t, int beat);
    longint number_bytes = 1 << t.size;
    longint burst_bytes = number_bytes * (t.len + 1);
    longint start = t.addr;
    longint aligned = (start / number_bytes) * number_bytes;
    longint address;
    int lower;
    int upper;
    logic [7:0] lanes;
    if (t.burst == 2'b00 || beat == 0) begin
      lower = start % 8;
      upper = aligned % 8 + number_bytes - 1;
    end else begin
      address = aligned + beat * number_bytes;
      if (t.burst == 2'b10) begin
        longint boundary = (start / burst_bytes) * burst_bytes;
        if (address >= boundary + burst_bytes) address -= burst_bytes;
      end
      lower = address % 8;
      upper = lower + number_bytes - 1;
    end
    lanes = '0;
    for (int i = lower; i <= upper; i++) lanes[i] = 1'b1;
    return lanes;
  endfunction

  function automatic logic [63:0] read_word(transaction t, int beat);
    return {t.addr, t.id, 20'(beat), 8'ha5};
  endfunction

  function automatic transaction random_transaction(bit write);
    transaction t = new();
    t.write = write;
    t.id = 4'($urandom_range(0, IDS - 1));
    t.prot = 3'($urandom());
    t.size = 3'($urandom_range(0, 3));
    t.burst = 2'($urandom_range(0, 2));
    t.len = 8'($urandom_range(0, 15));
    if (t.burst == 2'b10) t.len = 8'((2 << $urandom_range(0, 3)) - 1);
    t.addr = $urandom();
    t.addr = (t.addr >> t.size) << t.size;
    if ($urandom_range(0, 3) == 0) t.addr[2:0] = 3'($urandom());
    if ($urandom_range(0, 4) == 0) t.addr[11:0] = 12'hf80 + 12'($urandom_range(0, 127));
    case ($urandom_range(0, 24))
      0: t.len = 8'($urandom_range(16, 40));
      1: t.size = 3'($urandom_range(4, 7));
      2: t.burst = 2'b11;
      3: t.len = 8'($urandom_range(0, 15));
      default: ;
    endcase
    t.illegal = breaks_rules(t);
    t.partial = 0;
    t.beats = 0;
    if (write) begin
      for (int beat = 0; beat <= t.len; beat++) begin
        logic [7:0] strb;
        strb = t.illegal ? 8'($urandom()) : lanes_of(t, beat);
        if (!t.illegal && $urandom_range(0, 7) == 0) strb = strb & 8'($urandom());
        if (!t.illegal && strb != lanes_of(t, beat)) t.partial = 1;
        t.data.push_back({$urandom(), $urandom()});
        t.strb.push_back(strb);
      end
    end
    return t;
  endfunction

  // Master
  transaction aw_pending [$];
  transaction w_pending [$];
  transaction ar_pending [$];
  transaction aw_current;
  transaction ar_current;
  transaction writes_owed [IDS][$];
  transaction reads_owed [IDS][$];
  transaction aw_expected [$];
  transaction ar_expected [$];
  int         w_owed = 0;
  int         w_beat = 0;
  int         issued = 0;
  int         completed = 0;
  int         local_answers = 0;
  int         failed_count = 0;
  int         partial_count = 0;
  int         max_reads = 0;
  int         table_full = 0;
  int         resets = 0;
  logic       traffic = 1'b0;
  int         rready_rate = 90;
  int         bready_rate = 90;

  function automatic int owed(bit write);
    int count = 0;
    for (int i = 0; i < IDS; i++) count += write ? writes_owed[i].size() : reads_owed[i].size();
    return count;
  endfunction

  always @(posedge clk_on) begin
    // Handshakes of this edge
    if (awvalid && awready) begin
      writes_owed[aw_current.id].push_back(aw_current);
      w_owed += aw_current.len + 1;
      if (!aw_current.illegal) aw_expected.push_back(aw_current);
      if (aw_current.partial) partial_count++;
      aw_current = null;
      awvalid <= 1'b0;
    end
    if (arvalid && arready) begin
      reads_owed[ar_current.id].push_back(ar_current);
      if (!ar_current.illegal) ar_expected.push_back(ar_current);
      ar_current = null;
      arvalid <= 1'b0;
    end
    if (wvalid && wready) begin
      if (w_owed == 0) fail("W beat taken before its AW");
      w_owed--;
      w_beat++;
      if (w_beat == w_pending[0].len + 1) begin
        void'(w_pending.pop_front());
        w_beat = 0;
      end
      wvalid <= 1'b0;
    end
    if (!ready && (awready || wready || arready)) fail("READY while the host side is not ready");
    if (owed(0) > max_reads) max_reads = owed(0);
    if (u_dut.u_tracker.rd_valid == '1) table_full++;

    // New transactions
    if (traffic && issued < TRANSACTIONS && aw_pending.size() < 2 && $urandom_range(0, 99) < 40) begin
      transaction t = random_transaction(1);
      aw_pending.push_back(t);
      w_pending.push_back(t);
      issued++;
    end
    if (traffic && issued < TRANSACTIONS && ar_pending.size() < 2 && $urandom_range(0, 99) < 40) begin
      ar_pending.push_back(random_transaction(0));
      issued++;
    end

    // Drivers: a VALID stays until its handshake
    if (aw_current == null && aw_pending.size() > 0 && $urandom_range(0, 3) != 0) begin
      aw_current = aw_pending.pop_front();
      awvalid <= 1'b1;
      awid <= aw_current.id;
      awaddr <= aw_current.addr;
      awlen <= aw_current.len;
      awsize <= aw_current.size;
      awburst <= aw_current.burst;
      awprot <= aw_current.prot;
    end
    if (ar_current == null && ar_pending.size() > 0 && $urandom_range(0, 3) != 0) begin
      ar_current = ar_pending.pop_front();
      arvalid <= 1'b1;
      arid <= ar_current.id;
      araddr <= ar_current.addr;
      arlen <= ar_current.len;
      arsize <= ar_current.size;
      arburst <= ar_current.burst;
      arprot <= ar_current.prot;
    end
    if ((!wvalid || wready) && w_pending.size() > 0 && $urandom_range(0, 4) != 0) begin
      wvalid <= 1'b1;
      wdata <= w_pending[0].data[w_beat];
      wstrb <= w_pending[0].strb[w_beat];
      wlast <= (w_beat == w_pending[0].len);
    end
    rready <= $urandom_range(0, 99) < rready_rate;
    bready <= $urandom_range(0, 99) < bready_rate;
  end

  // Responses: per id in issue order, from the fabric unless failed or illegal
  logic [63:0] rdata_held;
  logic        rvalid_held = 1'b0;
  logic        bvalid_held = 1'b0;

  always @(posedge clk_on) begin
    if (rvalid_held && !(rvalid && rdata === rdata_held)) fail("R beat withdrawn or changed before RREADY");
    rvalid_held <= rvalid && !rready;
    rdata_held <= rdata;
    if (bvalid_held && !bvalid) fail("B withdrawn before BREADY");
    bvalid_held <= bvalid && !bready;

    if (rvalid && rready) begin
      transaction t;
      bit local_beat;
      if (reads_owed[rid].size() == 0) begin
        fail($sformatf("R beat for id %0d with no read owed", rid));
      end else begin
        t = reads_owed[rid][0];
        local_beat = (rresp == RESP_SLVERR && rdata == 64'd0);
        if (rlast !== (t.beats == t.len)) fail($sformatf("RLAST %b on beat %0d of %0d", rlast, t.beats, t.len + 1));
        if (t.illegal || (t.failed && (local_beat || t.went_local || !t.answered))) begin
          if (!local_beat) fail("read not answered with SLVERR and data 0");
          t.went_local = 1;
        end else if (!t.answered) begin
          fail("read answered before the fabric answered it");
        end else if (rdata !== read_word(t, t.beats) || rresp !== t.resp) begin
          fail($sformatf("read beat %0d: %h/%0d, expected %h/%0d", t.beats, rdata, rresp, read_word(t, t.beats), t.resp));
        end
        t.beats++;
        if (rlast) begin
          void'(reads_owed[rid].pop_front());
          completed++;
          if (t.illegal || t.went_local) local_answers++;
        end
      end
    end

    if (bvalid && bready) begin
      transaction t;
      if (writes_owed[bid].size() == 0) begin
        fail($sformatf("B for id %0d with no write owed", bid));
      end else begin
        t = writes_owed[bid].pop_front();
        if (t.illegal || (t.failed && (bresp == RESP_SLVERR || !t.answered))) begin
          if (bresp !== RESP_SLVERR) fail("write not answered with SLVERR");
          local_answers++;
        end else if (!t.answered || bresp !== t.resp) begin
          fail($sformatf("BRESP %0d, expected %0d", bresp, t.resp));
        end
        completed++;
      end
    end
  end

  // FIFO models. The host side pushes and pops on the gated clock; the fabric
  // model works half a cycle later on the other edge.
  aw_entry_t aw_q [$];
  w_entry_t  w_q [$];
  ar_entry_t ar_q [$];
  r_entry_t  r_q [$];
  b_entry_t  b_q [$];

  always @(posedge clk) begin
    if (aw_push) aw_q.push_back(aw_data);
    if (w_push) w_q.push_back(w_data);
    if (ar_push) ar_q.push_back(ar_data);
    if (aw_push && aw_full) fail("AW pushed while full");
    if (w_push && w_full) fail("W pushed while full");
    if (ar_push && ar_full) fail("AR pushed while full");
    if (r_pop) begin
      if (r_q.size() == 0) fail("R popped while empty");
      else void'(r_q.pop_front());
    end
    if (b_pop) begin
      if (b_q.size() == 0) fail("B popped while empty");
      else void'(b_q.pop_front());
    end
    if ((aw_push || w_push || ar_push || r_pop || b_pop) && !ready) fail("FIFO used while not ready");
    aw_full <= aw_q.size() >= 16;
    w_full  <= w_q.size() >= 24;
    ar_full <= ar_q.size() >= 16;
    r_valid <= r_q.size() > 0;
    r_data  <= r_q.size() > 0 ? r_q[0] : '0;
    b_valid <= b_q.size() > 0;
    b_data  <= b_q.size() > 0 ? b_q[0] : '0;
  end

  // Fabric: takes a write once all its beats are in, answers each id in order
  transaction write_answers [IDS][$];
  transaction read_answers [IDS][$];

  function automatic transaction next_expected(ref transaction queue [$]);
    while (queue.size() > 0 && queue[0].failed) void'(queue.pop_front());
    if (queue.size() == 0) return null;
    return queue.pop_front();
  endfunction

  function automatic logic [1:0] fabric_resp();
    case ($urandom_range(0, 9))
      0: return RESP_DECERR;
      1: return 2'b01;
      default: return RESP_OKAY;
    endcase
  endfunction

  always @(negedge clk_on) begin
    if (fab_reset) begin
      aw_q.delete();
      w_q.delete();
      ar_q.delete();
      r_q.delete();
      b_q.delete();
      for (int i = 0; i < IDS; i++) begin
        write_answers[i].delete();
        read_answers[i].delete();
      end
    end else begin
      if (aw_q.size() > 0 && w_q.size() >= int'(aw_q[0].len) + 1 && $urandom_range(0, 2) == 0) begin
        aw_entry_t entry = aw_q.pop_front();
        transaction t = next_expected(aw_expected);
        if (t == null || entry.id != t.id || entry.addr != t.addr || entry.len != t.len || entry.size != t.size ||
            entry.burst != t.burst || entry.prot != t.prot) begin
          fail("AW entry differs from the next write accepted");
        end else begin
          if (entry.partial != t.partial) fail($sformatf("partial %b, expected %b", entry.partial, t.partial));
          for (int beat = 0; beat <= t.len; beat++) begin
            w_entry_t w = w_q.pop_front();
            if (w.data !== t.data[beat] || w.strb !== t.strb[beat] || w.last !== (beat == t.len)) begin
              fail($sformatf("W beat %0d of a write differs", beat));
            end
          end
          write_answers[t.id].push_back(t);
        end
      end
      if (ar_q.size() > 0 && $urandom_range(0, 2) == 0) begin
        ar_entry_t entry = ar_q.pop_front();
        transaction t = next_expected(ar_expected);
        if (t == null || entry.id != t.id || entry.addr != t.addr || entry.len != t.len || entry.size != t.size ||
            entry.burst != t.burst || entry.prot != t.prot) begin
          fail($sformatf("AR entry %0d/%h/%0d differs from the next read accepted %0d/%h/%0d (failed %0b)", entry.id, entry.addr, entry.len,
                         t == null ? -1 : t.id, t == null ? 0 : t.addr, t == null ? 0 : t.len, t == null ? 0 : t.failed));
        end else begin
          read_answers[t.id].push_back(t);
        end
      end
      // Answer one id at a time, picked at random
      if ($urandom_range(0, 2) == 0) begin
        int id = $urandom_range(0, IDS - 1);
        if (write_answers[id].size() > 0 && b_q.size() < 16) begin
          transaction t = write_answers[id].pop_front();
          t.resp = fabric_resp();
          t.answered = 1;
          b_q.push_back('{resp: t.resp, id: t.id});
        end
      end
      if ($urandom_range(0, 2) == 0) begin
        int id = $urandom_range(0, IDS - 1);
        if (read_answers[id].size() > 0 && r_q.size() < 16) begin
          transaction t = read_answers[id].pop_front();
          t.resp = fabric_resp();
          t.answered = 1;
          for (int beat = 0; beat <= t.len; beat++) begin
            r_q.push_back('{last: beat == t.len, resp: t.resp, data: read_word(t, beat), id: t.id});
          end
        end
      end
    end
    r_valid <= r_q.size() > 0;
    r_data  <= r_q.size() > 0 ? r_q[0] : '0;
    b_valid <= b_q.size() > 0;
    b_data  <= b_q.size() > 0 ? b_q[0] : '0;
    aw_full <= aw_q.size() >= 16;
    w_full  <= w_q.size() >= 24;
    ar_full <= ar_q.size() >= 16;
  end

  // A fabric reset as the bridge shows it: ready falls as fab_reset rises,
  // every transaction accepted so far fails, and ready returns two cycles
  // after fab_reset falls.
  task automatic fabric_reset();
    @(posedge clk_on);
    ready <= 1'b0;
    fab_reset <= 1'b1;
    @(negedge clk_on);
    for (int i = 0; i < IDS; i++) begin
      foreach (writes_owed[i][j]) writes_owed[i][j].failed = 1;
      foreach (reads_owed[i][j]) reads_owed[i][j].failed = 1;
    end
    failed_count += owed(0) + owed(1);
    repeat ($urandom_range(6, 20)) @(posedge clk_on);
    fab_reset <= 1'b0;
    repeat (2) @(posedge clk_on);
    ready <= 1'b1;
    resets++;
  endtask

  initial begin
    $timeformat(-9, 1, " ns", 0);
    repeat (4) @(posedge clk_on);
    rst_n_pin = 1'b1;
    repeat (4) @(posedge clk_on);
    ready <= 1'b1;
    traffic = 1'b1;
    while (issued < TRANSACTIONS) begin
      repeat ($urandom_range(100, 600)) @(posedge clk_on);
      case ($urandom_range(0, 5))
        0: fabric_reset();
        1: begin
          rready_rate = 0;
          bready_rate = 0;
          repeat ($urandom_range(50, 200)) @(posedge clk_on);
          rready_rate = 90;
          bready_rate = 90;
        end
        2: begin
          rready_rate = 30;
          bready_rate = 30;
        end
        default: begin
          rready_rate = 90;
          bready_rate = 90;
        end
      endcase
    end
    traffic = 1'b0;
    rready_rate = 100;
    bready_rate = 100;
    for (int i = 0; i < 4000 && (owed(0) + owed(1) + aw_pending.size() + ar_pending.size() > 0 || w_pending.size() > 0); i++) begin
      @(posedge clk_on);
    end
    if (owed(0) + owed(1) > 0) fail($sformatf("%0d reads and %0d writes never answered", owed(0), owed(1)));
    repeat (20) @(posedge clk_on);
    if (busy || axi_active || clk !== 1'b0) fail("still busy or clocked with nothing to do");
    if (resets < 2 || table_full == 0 || partial_count == 0 || local_answers == 0) begin
      fail($sformatf("coverage: %0d resets, table full %0d cycles, %0d partial writes, %0d local answers",
                     resets, table_full, partial_count, local_answers));
    end
    $display("tb_niu_host_core: %0d transactions, %0d answered locally, %0d failed by %0d fabric resets, %0d partial writes, up to %0d reads owed",
             completed, local_answers, failed_count, resets, partial_count, max_reads);
    if (errors == 0) begin
      $display("PASS tb_niu_host_core");
    end else begin
      $display("FAIL tb_niu_host_core: %0d errors", errors);
      $error("unit test failed");
    end
    $finish;
  end

endmodule
