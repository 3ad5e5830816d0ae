// Self-checking top-level testbench of lonavala_niu
module tb_lonavala_niu;

  import niu_ref_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // clocks and resets
  real  fab_period;
  real  host_period;
  real  scan_period;
  logic fab_clk;
  logic host_clk;
  logic scan_clk;
  logic fab_rst_n;
  logic host_rst_n;

  // ports
  logic [79:0] link_in_flit;
  logic [79:0] link_out_flit;
  logic [3:0]  axi_awid;
  logic [31:0] axi_awaddr;
  logic [7:0]  axi_awlen;
  logic [2:0]  axi_awsize;
  logic [1:0]  axi_awburst;
  logic [2:0]  axi_awprot;
  logic        axi_awvalid;
  logic        axi_awready;
  logic [63:0] axi_wdata;
  logic [7:0]  axi_wstrb;
  logic        axi_wlast;
  logic        axi_wvalid;
  logic        axi_wready;
  logic [3:0]  axi_bid;
  logic [1:0]  axi_bresp;
  logic        axi_bvalid;
  logic        axi_bready;
  logic [3:0]  axi_arid;
  logic [31:0] axi_araddr;
  logic [7:0]  axi_arlen;
  logic [2:0]  axi_arsize;
  logic [1:0]  axi_arburst;
  logic [2:0]  axi_arprot;
  logic        axi_arvalid;
  logic        axi_arready;
  logic [3:0]  axi_rid;
  logic [63:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        axi_rlast;
  logic        axi_rvalid;
  logic        axi_rready;
  logic        scan_mode;
  logic        scan_en;
  logic        scan_domain;
  logic [7:0]  scan_in_fab;
  logic [7:0]  scan_out_fab;
  logic [5:0]  scan_in_host;
  logic [5:0]  scan_out_host;
  logic        fault_shadow;
  logic        fault_link;

  lonavala_niu dut (.*);

  niu_ref_fabric fabric (.*);

  niu_ref_axi_master host (.*);

  // run settings
  string  test_name;
  int     seed;
  real    time_limit_ns;
  bit     armed;
  bit     fault_allowed;
  bit     finished;
  real    last_reset_edge;
  real    aw_ready_rise;
  real    ar_ready_rise;
  bit     watch_ready;
  int     ready_return_max;
  bit     ready_limit_skipped;
  longint progress_mark;
  longint stall_cycles;
  int     fab_reset_edges;
  real    fab_reset_first_edge;

  // The runs were written for the nominal clocks. Other periods are set with +period_ns (fab_clk, which the
  // sign-off command sets) and +host_period_ns.
  localparam real NOMINAL_FAB_PERIOD = 12.0;
  localparam real NOMINAL_HOST_PERIOD = 13.333;
  localparam real READY_FALL_MARGIN = 3.0;

  // clocks start at unrelated offsets and never stop
  initial begin
    fab_period = NOMINAL_FAB_PERIOD;
    if ($value$plusargs("period_ns=%f", fab_period))
      $display("fab_clk period %0.3f ns", fab_period);
    host_period = NOMINAL_HOST_PERIOD;
    if ($value$plusargs("host_period_ns=%f", host_period))
      $display("host_clk period %0.3f ns", host_period);
    scan_period = 40.0;
    fab_period_ns = fab_period;
    host_period_ns = host_period;
    fab_clk = 1'b0;
    #3.1;
    forever #(fab_period / 2.0) fab_clk = ~fab_clk;
  end

  initial begin
    host_clk = 1'b0;
    #5.7;
    forever #(host_period / 2.0) host_clk = ~host_clk;
  end

  initial begin
    scan_clk = 1'b0;
    #11.3;
    forever #(scan_period / 2.0) scan_clk = ~scan_clk;
  end

  // scan is tested elsewhere
  initial begin
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_domain = 1'b0;
    scan_in_fab = '0;
    scan_in_host = '0;
  end

  always @(negedge host_clk)
    host_cycle++;

  always @(posedge host_clk)
    if ($realtime > fab_reset_time) begin
      fab_reset_edges++;
      if (fab_reset_edges == 1)
        fab_reset_first_edge = $realtime;
    end

  // monitors

  // fault outputs stay low unless the run provokes them
  always @(negedge fab_clk)
    if (armed) begin
      if (fault_link !== 1'b0)
        fail($sformatf("fault_link is %b", fault_link));
      if (fault_shadow !== 1'b0 && !fault_allowed)
        fail($sformatf("fault_shadow is %b", fault_shadow));
    end

  // AXI outputs must not move between clock edges, so nothing in them is combinational from the inputs
  logic [81:0] host_outputs_at_edge;
  logic [79:0] link_at_edge;

  function automatic logic [81:0] host_outputs();
    return {axi_awready, axi_wready, axi_arready, axi_bid, axi_bresp, axi_bvalid, axi_rid, axi_rdata, axi_rresp,
            axi_rlast, axi_rvalid};
  endfunction

  always @(posedge host_clk) begin
    #(host_period / 4.0);
    host_outputs_at_edge = host_outputs();
  end

  always @(negedge host_clk) begin
    #(host_period / 4.0);
    if (armed && $realtime - last_reset_edge > host_period && host_outputs() !== host_outputs_at_edge)
      fail($sformatf("AXI outputs changed between host_clk edges: %h to %h (last reset edge %0.3f ns)",
                     host_outputs_at_edge, host_outputs(), last_reset_edge));
  end

  always @(posedge fab_clk) begin
    #(fab_period / 4.0);
    link_at_edge = link_out_flit;
  end

  always @(negedge fab_clk) begin
    #(fab_period / 4.0);
    if (armed && $realtime - last_reset_edge > fab_period && link_out_flit !== link_at_edge)
      fail($sformatf("link_out_flit changed between fab_clk edges: %h to %h (last reset edge %0.3f ns)", link_at_edge,
                     link_out_flit, last_reset_edge));
  end

  // READY and VALID while a reset is held
  always @(negedge host_clk)
    if (armed) begin
      if (host_rst_n === 1'b0 && $realtime - host_reset_time > host_period) begin
        if ({axi_awready, axi_wready, axi_arready} !== 3'b000)
          fail("an AXI READY is high during the host reset");
        if ({axi_bvalid, axi_rvalid} !== 2'b00)
          fail("BVALID or RVALID is high during the host reset");
      end
      // READY may still be high at the first three host_clk edges after fab_rst_n falls, and at the fourth only if
      // fab_rst_n fell less than about 1 ns before the first (the margin also covers the unit delays of the kit's
      // cell models). It must then stay low, whatever the length of the reset, until at least 3 host_clk cycles
      // after the release.
      if (fab_reset_edges == 3 && fab_reset_first_edge - fab_reset_time >= READY_FALL_MARGIN &&
          {axi_awready, axi_wready, axi_arready} !== 3'b000)
        fail($sformatf("an AXI READY is high at the fourth host_clk edge after fab_rst_n fell %0.3f ns before the first",
                       fab_reset_first_edge - fab_reset_time));
      if (fab_reset_edges >= 4 && {axi_awready, axi_wready, axi_arready} !== 3'b000) begin
        if (fab_reset_active)
          fail($sformatf("an AXI READY is high %0d host_clk edges into the fabric reset", fab_reset_edges));
        else if ($realtime - fab_reset_release_time < 3.0 * host_period)
          fail("an AXI READY rose less than 3 host_clk cycles after the fabric reset ended");
      end
      if (watch_ready) begin
        if (axi_awready === 1'b1 && aw_ready_rise < 0.0)
          aw_ready_rise = $realtime;
        if (axi_arready === 1'b1 && ar_ready_rise < 0.0)
          ar_ready_rise = $realtime;
      end
    end

  always @(negedge fab_clk)
    if (armed && fab_rst_n === 1'b0 && $realtime - fab_reset_time > fab_period && link_out_flit !== '0)
      fail($sformatf("link_out_flit is not idle during the fabric reset: %h", link_out_flit));

  // watchdog: a time limit and a stall limit
  always @(negedge fab_clk)
    if (armed && !finished) begin
      if ($realtime > time_limit_ns) begin
        fail($sformatf("watchdog: run still going at %0.0f ns", $realtime));
        end_run();
      end
      if (outstanding() > 0 && reads_done + writes_done + beats_read == progress_mark && !fab_reset_active &&
          !host_reset_active) begin
        stall_cycles++;
        if (stall_cycles > fab_limit(40000)) begin
          fail($sformatf("watchdog: no response for %0d cycles with %0d transactions outstanding", stall_cycles,
                         outstanding()));
          end_run();
        end
      end else begin
        stall_cycles = 0;
        progress_mark = reads_done + writes_done + beats_read;
      end
      if (errors > error_limit)
        end_run();
    end

  // common steps

  // Limits in fab_clk cycles that also cover host-side work grow by as much as host_clk is slower, against fab_clk,
  // than at the nominal clocks.
  function automatic int fab_limit(int cycles);
    real lag;
    lag = (host_period / fab_period) / (NOMINAL_HOST_PERIOD / NOMINAL_FAB_PERIOD);
    return lag > 1.0 ? int'($ceil(real'(cycles) * lag)) : cycles;
  endfunction

  // a time that was set for work in both domains at the nominal clocks, stretched by the slower of them
  function automatic real both_domains_ns(real nominal_ns);
    real stretch;
    stretch = host_period / NOMINAL_HOST_PERIOD;
    if (fab_period / NOMINAL_FAB_PERIOD > stretch)
      stretch = fab_period / NOMINAL_FAB_PERIOD;
    return nominal_ns * stretch;
  endfunction

  // a check that the interface does not promise at this clock ratio
  function automatic void skipped(string check, string reason);
    $display("SKIPPED: %s at fab_clk %0.3f ns and host_clk %0.3f ns: %s", check, fab_period, host_period, reason);
  endfunction

  task automatic fab_cycles(int n);
    repeat (n) @(negedge fab_clk);
  endtask

  task automatic host_cycles(int n);
    repeat (n) @(negedge host_clk);
  endtask

  function automatic bit [31:0] node_addr(int node, int offset);
    return {node[3:0], 28'(offset)};
  endfunction

  function automatic string state_text();
    string s;
    s = $sformatf("outstanding %0d, AW queue %0d, AR queue %0d, W queue %0d, fabric pending %0d",
                  outstanding(), host_aw_queue.size(), host_ar_queue.size(), host_w_queue.size(),
                  fabric.pending_total());
    for (int i = 0; i < 16; i++) begin
      if (sb_read[i].size() > 0)
        s = {s, $sformatf(", read ID %0d: %0d (first addr %h state %0d beats %0d)", i, sb_read[i].size(),
                          sb_read[i][0].addr, sb_read[i][0].state, sb_read[i][0].beats_done)};
      if (sb_write[i].size() > 0)
        s = {s, $sformatf(", write ID %0d: %0d (first addr %h state %0d w_done %0d)", i, sb_write[i].size(),
                          sb_write[i][0].addr, sb_write[i][0].state, sb_write[i][0].w_done)};
      if (fabric.stored[i].size() > 0)
        s = {s, $sformatf(", node %0d unacknowledged from %0d", i, fabric.stored[i][0].seq)};
    end
    s = {s, $sformatf(", our stream expected %0d acknowledged %0d dropping %0d", fabric.rx_expect, fabric.ack_sent,
                      fabric.rx_dropping)};
    return s;
  endfunction

  task automatic drain(int limit, string what);
    int n;
    n = 0;
    while (!(outstanding() == 0 && host_w_queue.size() == 0 && host.quiet() && fabric.streams_idle())) begin
      @(negedge fab_clk);
      n++;
      if (n > fab_limit(limit)) begin
        fail($sformatf("%s: not settled after %0d cycles: %s", what, n, state_text()));
        return;
      end
    end
  endtask

  task automatic wait_link_up(int limit);
    int n;
    n = 0;
    while (!(fabric.link_up && axi_awready === 1'b1 && axi_arready === 1'b1)) begin
      @(negedge fab_clk);
      n++;
      if (n > fab_limit(limit)) begin
        fail($sformatf("link not up %0d cycles after reset (LINK_INIT seen %0d, LINK_READY sent %0d)", n,
                       fabric.link_inits, fabric.link_readies));
        return;
      end
    end
  endtask

  task automatic start_run();
    model_init();
    seed_random(seed);
    time_limit_ns = both_domains_ns(4.0e6);
    fault_allowed = 1'b0;
    finished = 1'b0;
    watch_ready = 1'b0;
    ready_return_max = -1;
    ready_limit_skipped = 1'b0;
    progress_mark = 0;
    stall_cycles = 0;
    last_reset_edge = 0.0;
    fab_rst_n = 1'b0;
    host_rst_n = 1'b0;
    fab_reset_active = 1'b1;
    host_reset_active = 1'b1;
    fab_reset_time = 0.0;
    host_reset_time = 0.0;
    fab_reset_edges = 0;
    #((host_period > fab_period ? 10.0 * host_period : 10.0 * fab_period) + 1.7);
    armed = 1'b1;
    fabric.armed = 1'b1;
    host.armed = 1'b1;
    host_rst_n = 1'b1;
    host_reset_active = 1'b0;
    host_reset_release_time = $realtime;
    last_reset_edge = $realtime;
    #(2.3 * fab_period);
    last_reset_edge = $realtime;
    fab_rst_n = 1'b1;
    fab_reset_active = 1'b0;
    fab_reset_release_time = $realtime;
    host_epoch = 2'd0;
    host_epoch_known = 1'b1;
    wait_link_up(400);
  endtask

  task automatic end_run();
    if (finished)
      return;
    finished = 1'b1;
    $display("run %s seed %0d: %0d reads, %0d writes, %0d R beats, %0d local SLVERR, %0d SLVERR after resets, %0.1f us",
             test_name, seed, reads_done, writes_done, beats_read, local_errors_seen, reset_errors_seen,
             $realtime / 1000.0);
    $display("our stream: %0d sequenced flits, %0d NACKs from the fabric, %0d replay markers; fabric faults %0d in, %0d out",
             fabric.out_seq_flits, fabric.our_nacks, fabric.our_markers, fabric.in_faults_fired, fabric.out_faults_fired);
    $display("replay timelines checked %0d, NACKs ignored %0d", fabric.replay_timelines, fabric.nacks_ignored);
    $display("FIGURE ack_wait_max %0d", fabric.ack_wait_max);
    if (ready_return_max >= 0)
      $display("ready_return_host_cycles_max %0d", ready_return_max);
    if (errors > 0) begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // resets

  task automatic pulse_fab_reset(real length_ns);
    last_reset_edge = $realtime;
    fab_rst_n = 1'b0;
    fab_reset_active = 1'b1;
    fab_reset_edges = 0;
    fab_reset_event($realtime);
    note("fab_rst_n asserted");
    config_defaults();
    #(length_ns);
    last_reset_edge = $realtime;
    fab_rst_n = 1'b1;
    fab_reset_active = 1'b0;
    fab_reset_release_time = $realtime;
    note("fab_rst_n released");
  endtask

  task automatic pulse_host_reset(real length_ns, bit with_fabric);
    last_reset_edge = $realtime;
    host_rst_n = 1'b0;
    host_reset_active = 1'b1;
    host_reset_event($realtime, with_fabric);
    note("host_rst_n asserted");
    #(length_ns);
    last_reset_edge = $realtime;
    host_rst_n = 1'b1;
    host_reset_active = 1'b0;
    host_reset_release_time = $realtime;
  endtask

  // READY must return within 64 host_clk cycles of the later release, and what is offered from the release on
  // must be taken in the first READY cycle. A channel that has 16 transactions owed at any time meanwhile may keep
  // READY low until the failed ones are answered, so it is not judged. The 64 cycles cover the handshake's 10
  // cycles of each clock and a write packet of 19 fab_clk cycles only while fab_clk's period is at most 1.8 times
  // host_clk's. Beyond that READY is held to 10 host_clk cycles and 29 fab_clk cycles.
  task automatic access_after_reset(int node, bit [3:0] id);
    niu_ref_txn r;
    niu_ref_txn w;
    bit write_offered;
    bit writes_owed;
    bit reads_owed;
    int n;
    int limit;
    r = make_read(id, node_addr(node, 'h8000 + 64 * random_below(64)), 8'd3, 3'd3, 2'd1);
    host_ar_queue.push_front(r);
    write_offered = host_aw_queue.size() == 0 && host_w_queue.size() == 0;
    if (write_offered) begin
      w = make_write(id, node_addr(node, 'h9000 + 64 * random_below(64)), 8'd1, 3'd3, 2'd1, 0);
      issue(w);
    end
    n = 0;
    writes_owed = sb_write_count() >= 16;
    reads_owed = sb_read_count() >= 16;

    // A fabric reset shorter than four host_clk cycles can end while READY is still high from before it. What is
    // taken then ends with SLVERR, so the access is offered again once READY has fallen.
    while (fab_reset_edges < 4) begin
      @(negedge host_clk);
      n++;
    end
    if (r.state != TX_QUEUED) begin
      r = make_read(id, node_addr(node, 'h8000 + 64 * random_below(64)), 8'd3, 3'd3, 2'd1);
      host_ar_queue.push_front(r);
    end
    if (write_offered && w.state != TX_QUEUED) begin
      w = make_write(id, node_addr(node, 'h9000 + 64 * random_below(64)), 8'd1, 3'd3, 2'd1, 0);
      issue(w);
    end
    aw_ready_rise = -1.0;
    ar_ready_rise = -1.0;
    host.first_aw_time = -1.0;
    host.first_ar_time = -1.0;
    watch_ready = 1'b1;

    limit = 64;
    if (fab_period > 1.8 * host_period) begin
      limit = int'($ceil(10.0 + 29.0 * fab_period / host_period));
      if (!ready_limit_skipped)
        skipped("READY back within 64 host_clk cycles of a reset's release",
                $sformatf("a write packet of 19 fab_clk cycles no longer fits, held to %0d cycles instead", limit));
      ready_limit_skipped = 1'b1;
    end
    while ((aw_ready_rise < 0.0 || ar_ready_rise < 0.0) && n < limit) begin
      @(negedge host_clk);
      n++;
      writes_owed |= sb_write_count() >= 16;
      reads_owed |= sb_read_count() >= 16;
    end
    if (aw_ready_rise >= 0.0 && ar_ready_rise >= 0.0 && n > ready_return_max)
      ready_return_max = n;
    if (aw_ready_rise < 0.0 && !writes_owed)
      fail($sformatf("AWREADY not back %0d host_clk cycles after the reset ended", n));
    if (ar_ready_rise < 0.0 && !reads_owed)
      fail($sformatf("ARREADY not back %0d host_clk cycles after the reset ended", n));
    host_cycles(2);
    if (!reads_owed && ar_ready_rise >= 0.0 &&
        (host.first_ar_time < 0.0 || host.first_ar_time - ar_ready_rise > host_period))
      fail($sformatf("read offered before ARREADY rose was not taken in the first READY cycle (rise %0.1f ns, taken %0.1f ns)",
                     ar_ready_rise, host.first_ar_time));
    if (write_offered && !writes_owed && aw_ready_rise >= 0.0 &&
        (host.first_aw_time < 0.0 || host.first_aw_time - aw_ready_rise > host_period))
      fail($sformatf("write offered before AWREADY rose was not taken in the first READY cycle (rise %0.1f ns, taken %0.1f ns)",
                     aw_ready_rise, host.first_aw_time));
    watch_ready = 1'b0;
  endtask

  function automatic int sb_write_count();
    int n;
    n = 0;
    for (int i = 0; i < 16; i++)
      n += sb_write[i].size();
    return n;
  endfunction

  function automatic int sb_read_count();
    int n;
    n = 0;
    for (int i = 0; i < 16; i++)
      n += sb_read[i].size();
    return n;
  endfunction

  // ID register read by the safety manager, with its timing kept for the wake checks
  task automatic read_id_register(output niu_ref_config c);
    c = new;
    c.write = 1'b0;
    c.index = REG_ID;
    c.node = 15;
    config_queue.push_back(c);
    while (!c.done)
      @(negedge fab_clk);
  endtask

  // configuration access from the safety manager

  task automatic cfg_access(bit write, int index, bit [31:0] data, output bit [1:0] resp, output bit [31:0] result,
                            input int node);
    niu_ref_config c;
    int n;
    c = new;
    c.write = write;
    c.index = index;
    c.data = data;
    c.node = node;
    c.done = 1'b0;
    c.resp = 2'd0;
    c.result = 32'h0;
    // ACK deadlines are not judged while the coalescing setting changes
    if (node == 15 && write && index == REG_ACK_COALESCE)
      ack_settings_changing = 1'b1;
    config_queue.push_back(c);
    n = 0;
    while (!c.done) begin
      @(negedge fab_clk);
      n++;
      if (n > 4000) begin
        fail($sformatf("configuration %s of register %h not answered", write ? "write" : "read", index));
        break;
      end
    end
    resp = c.resp;
    result = c.result;
    if (node == 15 && write && resp == RESP_OKAY)
      case (index)
        REG_REPLAY_TIMEOUT: cfg_replay_timeout = {16'h0, data[15:0]};
        REG_NACK_TIMEOUT:   cfg_nack_timeout = {16'h0, data[15:0]};
        REG_ACK_COALESCE:   cfg_ack_coalesce = data & 32'hFFFF_001F;
        default: ;
      endcase
    if (ack_settings_changing) begin
      fabric.ack_settings_changed();
      ack_settings_changing = 1'b0;
    end
  endtask

  task automatic cfg_read(int index, output bit [31:0] value);
    bit [1:0] resp;
    cfg_access(1'b0, index, 32'h0, resp, value, 15);
    if (resp != RESP_OKAY)
      fail($sformatf("configuration read of register %h answered %0d", index, resp));
  endtask

  task automatic cfg_write(int index, bit [31:0] value);
    bit [1:0] resp;
    bit [31:0] result;
    cfg_access(1'b1, index, value, resp, result, 15);
    if (resp != RESP_OKAY || result != 32'h0)
      fail($sformatf("configuration write of register %h answered %0d data %h", index, resp, result));
  endtask

  task automatic cfg_expect(int index, bit [31:0] value, bit [31:0] mask, string what);
    bit [31:0] got;
    cfg_read(index, got);
    if ((got & mask) != (value & mask))
      fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, index, got, value, mask));
  endtask

  // traffic

  function automatic niu_ref_txn random_txn(bit write, int node, int id, int error_rate);
    bit [2:0] size;
    bit [1:0] burst;
    bit [7:0] len;
    bit [31:0] addr;
    int kind;
    niu_ref_txn t;
    size = random_below(4);
    kind = random_below(10);
    burst = kind < 2 ? 2'd0 : (kind < 4 ? 2'd2 : 2'd1);
    case (random_below(4))
      0: len = 8'd0;
      1: len = 8'd15;
      default: len = random_below(16);
    endcase
    if (burst == 2'd2) begin
      case (random_below(4))
        0: len = 8'd1;
        1: len = 8'd3;
        2: len = 8'd7;
        default: len = 8'd15;
      endcase
    end
    addr = node_addr(node < 0 ? random_below(16) : node, random_below(32'h0100_0000));
    if (burst == 2'd2)
      addr = addr & ~((32'd1 << size) - 1);
    if (burst == 2'd1 && chance(700))
      addr = addr & ~32'hFFF | 32'h400 | (addr & 32'h3FF);
    if (chance(error_rate)) begin
      case (random_below(6))
        0: len = 8'd16 + random_below(8);
        1: size = 3'd4 + random_below(4);
        2: burst = 2'd3;
        3: begin
          burst = 2'd2;
          len = 8'd2;
        end
        4: begin
          burst = 2'd1;
          addr = addr | 32'hF80;
          len = 8'd15;
          size = 3'd3;
        end
        default: begin
          burst = 2'd2;
          size = 3'd3;
          len = 8'd3;
          addr = addr | 32'h1;
        end
      endcase
    end
    if (write)
      t = make_write(id < 0 ? random_below(16) : id, addr, len, size, burst, random_below(3));
    else
      t = make_read(id < 0 ? random_below(16) : id, addr, len, size, burst);
    return t;
  endfunction

  task automatic wait_issued(int limit);
    int n;
    n = 0;
    while (host_aw_queue.size() + host_ar_queue.size() > limit) begin
      @(negedge host_clk);
      n++;
      if (n > 200000)
        break;
    end
  endtask

  function automatic void default_settings();
    fabric.set_defaults();
    host.bready_rate = 1000;
    host.rready_rate = 1000;
    host.aw_gap_rate = 0;
    host.ar_gap_rate = 0;
    host.w_gap_rate = 0;
  endfunction

  // workload: sustained full-rate traffic in both directions

  task automatic run_workload();
    niu_ref_txn t;
    niu_ref_txn narrow [$];
    niu_ref_txn partial [$];
    longint beats0;
    longint beats1;
    real time0;
    real time1;
    real write_rate;
    real mixed_write_rate;
    real read_rate;
    longint read_beats0;
    real out_rate;
    real in_rate;
    longint out0;
    longint in0;
    longint cycle0;
    longint mixed_beats0;
    real mixed_time0;
    real write_fab_rate;
    int target;

    for (int n = 0; n < 16; n++) begin
      fabric.latency_min[n] = 2;
      fabric.latency_max[n] = 8;
    end
    fabric.ack_latency = 6;
    fabric.ack_interval = 16;

    // back-to-back 16-beat writes, with a narrow, an unaligned and some partial-strobe ones among them
    for (int i = 0; i < 80; i++) begin
      case (i)
        12, 44: begin
          t = make_write(i % 16, node_addr(i % 4, 'h1_0000 + 128 * i), 8'd15, 3'd2, 2'd1, 0);
          narrow.push_back(t);
        end
        20, 52: begin
          t = make_write(i % 16, node_addr(i % 4, 'h2_0003 + 256 * i), 8'd15, 3'd3, 2'd1, 0);
          narrow.push_back(t);
        end
        28: begin
          t = make_write(i % 16, node_addr(i % 4, 'h2_8001 + 256 * i), 8'd15, 3'd1, 2'd1, 0);
          narrow.push_back(t);
        end
        30, 60, 70: begin
          t = make_write(i % 16, node_addr(i % 4, 'h3_0000 + 128 * i), 8'd15, 3'd3, 2'd1, 1);
          partial.push_back(t);
        end
        default: t = make_write(i % 16, node_addr(i % 4, 'h4_0000 + 128 * i), 8'd15, 3'd3, 2'd1, 0);
      endcase
      issue(t);
    end
    while (host.w_beats < 64)
      @(negedge host_clk);
    beats0 = host.w_beats;
    time0 = $realtime;
    while (host.w_beats < 80 * 16 - 64)
      @(negedge host_clk);
    beats1 = host.w_beats;
    time1 = $realtime;
    write_rate = real'(beats1 - beats0) / ((time1 - time0) / host_period);
    write_fab_rate = real'(beats1 - beats0) / ((time1 - time0) / fab_period);
    drain(20000, "write phase");

    foreach (narrow[k])
      if (narrow[k].link_cycles != 17 || narrow[k].link_strobes || !narrow[k].link_clean)
        fail($sformatf("16-beat write size %0d addr %h took %0d cycles with strobes %0d", narrow[k].size,
                       narrow[k].addr, narrow[k].link_cycles, narrow[k].link_strobes));
    foreach (partial[k])
      if (partial[k].link_cycles != 19 || !partial[k].link_strobes)
        fail($sformatf("partial-strobe 16-beat write took %0d cycles with strobes %0d", partial[k].link_cycles,
                       partial[k].link_strobes));

    // both directions at full rate, several nodes answering
    target = 0;
    for (int i = 0; i < 192; i++) begin
      issue(make_write(i % 16, node_addr(4 + i % 4, 'h5_0000 + 128 * i), 8'd15, 3'd3, 2'd1, 0));
      issue(make_read(i % 16, node_addr(8 + i % 4, 'h6_0000 + 128 * i), 8'd15, 3'd3, 2'd1));
    end
    while (reads_done < 24)
      @(negedge fab_clk);
    out0 = fabric.out_seq_flits;
    in0 = fabric.in_seq_flits;
    cycle0 = fab_cycle;
    mixed_beats0 = host.w_beats;
    read_beats0 = host.r_beats;
    mixed_time0 = $realtime;
    $display("FIGURE workload_start_ns %0.1f", $realtime);
    while (host_aw_queue.size() > 0 || host_ar_queue.size() > 0 || reads_done < 168)
      @(negedge fab_clk);
    out_rate = real'(fabric.out_seq_flits - out0) / real'(fab_cycle - cycle0);
    in_rate = real'(fabric.in_seq_flits - in0) / real'(fab_cycle - cycle0);
    mixed_write_rate = real'(host.w_beats - mixed_beats0) / (($realtime - mixed_time0) / host_period);
    read_rate = real'(host.r_beats - read_beats0) / (($realtime - mixed_time0) / host_period);
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    drain(20000, "mixed phase");

    $display("FIGURE write16_cycles %0d", fabric.write16_max);
    $display("FIGURE write16_strobe_cycles %0d", fabric.write16_strobe_max);
    $display("FIGURE write_beats_per_host_cycle %0.3f", write_rate);
    $display("write_beats_per_fab_cycle %0.3f", write_fab_rate);
    $display("FIGURE mixed_write_beats_per_host_cycle %0.3f", mixed_write_rate);
    $display("FIGURE mixed_read_beats_per_host_cycle %0.3f", read_rate);
    $display("FIGURE out_flits_per_cycle %0.3f", out_rate);
    $display("FIGURE in_flits_per_cycle %0.3f", in_rate);
    if (fabric.write16_max != 17 || fabric.write16_count < 60)
      fail($sformatf("16-beat writes took up to %0d cycles on the link (%0d measured)", fabric.write16_max,
                     fabric.write16_count));
    // The AXI port sets the write rate while fab_clk is at least as fast as host_clk, and the link when it is
    // slower. The link's flit rates need a host that feeds half a flit per fab_clk cycle.
    if (fab_period <= host_period) begin
      if (write_rate < 0.5)
        fail($sformatf("throughput collapsed: %0.3f write beats per host cycle", write_rate));
    end else begin
      skipped("write beats per host cycle at least 0.5",
              "fab_clk is slower than host_clk, so the link sets the write rate, checked per fab_clk cycle instead");
      if (write_fab_rate < 0.5)
        fail($sformatf("throughput collapsed: %0.3f write beats per fab cycle", write_fab_rate));
    end
    if (host_period <= 2.0 * fab_period) begin
      if (out_rate < 0.5 || in_rate < 0.5)
        fail($sformatf("throughput collapsed: %0.3f flits per cycle out, %0.3f in", out_rate, in_rate));
    end else begin
      skipped("link flits per fab_clk cycle at least 0.5 each way",
              "one AXI beat per host_clk cycle is less than half a flit per fab_clk cycle");
    end
  endtask

  // idle: clocks running, nothing to do

  task automatic run_idle();
    logic [81:0] outputs;
    logic [15:0] test_outputs;
    longint seq0;
    longint control0;
    real start_ns;

    drain(2000, "link init");
    fab_cycles(400);
    seq0 = fabric.out_seq_flits;
    control0 = fabric.out_control_flits;
    outputs = host_outputs();
    test_outputs = {scan_out_fab, scan_out_host, fault_shadow, fault_link};
    start_ns = $realtime;
    $display("FIGURE idle_start_ns %0.1f", start_ns);
    for (int i = 0; i < 2500; i++) begin
      @(negedge fab_clk);
      if (link_out_flit !== '0 && link_out_flit[75:72] !== FLIT_CONTROL)
        fail($sformatf("flit sent while idle: %s", flit_text(link_out_flit)));
      if (host_outputs() !== outputs || {scan_out_fab, scan_out_host, fault_shadow, fault_link} !== test_outputs)
        fail("an output moved while idle");
    end
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    $display("FIGURE idle_control_flits %0d", fabric.out_control_flits - control0);
    if (fabric.out_seq_flits != seq0)
      fail("sequenced flits were sent while idle");

    // still alive afterwards
    issue(make_read(1, node_addr(2, 'h100), 8'd3, 3'd3, 2'd1));
    issue(make_write(2, node_addr(3, 'h200), 8'd0, 3'd3, 2'd1, 0));
  endtask

  // bursts: every kind, size, length and alignment, burst-check errors, ordering and handshake rules

  task automatic run_bursts();
    niu_ref_txn t;
    niu_ref_txn a;
    niu_ref_txn b;
    int lens [6];
    int wrap_lens [4];
    int id;
    int node;
    int offset;
    int n;

    lens = '{0, 1, 2, 3, 7, 15};
    wrap_lens = '{1, 3, 7, 15};
    host.bready_rate = 600;
    host.rready_rate = 500;
    host.aw_gap_rate = 150;
    host.ar_gap_rate = 150;
    host.w_gap_rate = 150;

    // every burst kind, size, length and alignment, written then read back
    n = 0;
    for (int burst = 0; burst < 3; burst++)
      for (int size = 0; size < 4; size++)
        for (int l = 0; l < (burst == 2 ? 4 : 6); l++)
          for (int aligned = 0; aligned < (burst == 2 ? 1 : 2); aligned++) begin
            id = n % 16;
            node = n % 16;
            offset = 'h1000 * (n % 64) + 'h100;
            if (burst == 2)
              offset = offset + (1 << size) * random_below(16);
            else if (aligned == 0)
              offset = offset + 1 + random_below(7);
            t = make_write(id, node_addr(node, offset), burst == 2 ? wrap_lens[l] : lens[l], size, burst, n % 3);
            t.w_early = n % 4 == 1;
            issue(t);
            issue(make_read(id, node_addr(node, offset), burst == 2 ? wrap_lens[l] : lens[l], size, burst));
            n++;
            wait_issued(8);
          end
    drain(40000, "burst kinds");

    // burst-check errors, mixed with good bursts of the same ID so their order shows
    for (int i = 0; i < 10; i++) begin
      id = 5 + i % 3;
      node = 2 + i % 5;
      issue(make_read(id, node_addr(node, 'h2000 + 64 * i), 8'd3, 3'd3, 2'd1));
      issue(make_write(id, node_addr(node, 'h3000 + 64 * i), 8'd3, 3'd3, 2'd1, 0));
      case (i)
        0: begin
          a = make_read(id, node_addr(node, 'h4000), 8'd16, 3'd3, 2'd1);
          b = make_write(id, node_addr(node, 'h4000), 8'd31, 3'd3, 2'd1, 0);
        end
        1: begin
          a = make_read(id, node_addr(node, 'h4000), 8'd3, 3'd4, 2'd1);
          b = make_write(id, node_addr(node, 'h4000), 8'd1, 3'd7, 2'd1, 0);
        end
        2: begin
          a = make_read(id, node_addr(node, 'h4000), 8'd3, 3'd3, 2'd3);
          b = make_write(id, node_addr(node, 'h4000), 8'd3, 3'd2, 2'd3, 0);
        end
        3: begin
          a = make_read(id, node_addr(node, 'h4000), 8'd2, 3'd3, 2'd2);
          b = make_write(id, node_addr(node, 'h4000), 8'd5, 3'd2, 2'd2, 0);
        end
        4: begin
          a = make_read(id, node_addr(node, 'h4004), 8'd3, 3'd3, 2'd2);
          b = make_write(id, node_addr(node, 'h4002), 8'd7, 3'd2, 2'd2, 0);
        end
        5: begin
          a = make_read(id, node_addr(node, 'h4F88), 8'd15, 3'd3, 2'd1);
          b = make_write(id, node_addr(node, 'h4FFC), 8'd1, 3'd2, 2'd1, 0);
        end
        6: begin
          a = make_read(id, node_addr(node, 'h4000), 8'd255, 3'd0, 2'd0);
          b = make_write(id, node_addr(node, 'h4000), 8'd64, 3'd0, 2'd0, 0);
        end
        7: begin
          a = make_read(id, node_addr(node, 'h4FFE), 8'd1, 3'd0, 2'd1);
          b = make_write(id, node_addr(node, 'h4FF8), 8'd0, 3'd3, 2'd1, 0);
        end
        8: begin
          a = make_read(id, node_addr(node, 'h4000), 8'd15, 3'd5, 2'd2);
          b = make_write(id, node_addr(node, 'h4001), 8'd1, 3'd1, 2'd2, 0);
        end
        default: begin
          a = make_read(id, node_addr(node, 'h4FF0), 8'd2, 3'd3, 2'd1);
          b = make_write(id, node_addr(node, 'h4FE0), 8'd4, 3'd3, 2'd1, 0);
        end
      endcase
      if (i == 7) begin
        if (a.local_error || b.local_error)
          fail("bench: a legal burst was marked as a burst-check error");
      end else if (!a.local_error || !b.local_error)
        fail($sformatf("bench: burst-check case %0d is not an error", i));
      issue(a);
      issue(b);
      issue(make_read(id, node_addr(node, 'h5000 + 64 * i), 8'd0, 3'd3, 2'd1));
      issue(make_write(id, node_addr(node, 'h6000 + 64 * i), 8'd0, 3'd3, 2'd1, 1));
    end
    drain(40000, "burst-check errors");
    if (local_errors_seen < 18)
      fail($sformatf("only %0d burst-check errors were answered", local_errors_seen));

    // WLAST does not count beats
    t = make_write(9, node_addr(4, 'h7000), 8'd3, 3'd3, 2'd1, 0);
    t.wlast_wrong = 1'b1;
    issue(t);
    t = make_write(9, node_addr(4, 'h7100), 8'd0, 3'd3, 2'd1, 0);
    t.wlast_wrong = 1'b1;
    issue(t);
    drain(4000, "WLAST");

    // one ID to one node: in order; one ID to two nodes: serialized
    fabric.latency_min[3] = 150;
    fabric.latency_max[3] = 150;
    fabric.latency_min[12] = 1;
    fabric.latency_max[12] = 1;
    for (int i = 0; i < 6; i++) begin
      issue(make_read(4'd11, node_addr(i % 2 == 0 ? 3 : 12, 'h100 * i), 8'd7, 3'd3, 2'd1));
      issue(make_write(4'd12, node_addr(i % 2 == 0 ? 3 : 12, 'h100 * i), 8'd1, 3'd3, 2'd1, 0));
    end
    for (int i = 0; i < 8; i++)
      issue(make_read(4'd13, node_addr(12, 'h800 + 'h40 * i), random_below(16), 3'd3, 2'd1));
    drain(40000, "ordering");
    fabric.set_defaults();

    // random kinds under backpressure
    host.bready_rate = 300;
    host.rready_rate = 300;
    for (int i = 0; i < 120; i++) begin
      t = random_txn(chance(500), -1, -1, 50);
      t.w_early = chance(300);
      issue(t);
      wait_issued(6);
    end
  endtask

  // link errors in both directions

  task automatic inbound_case(string name, niu_ref_fault f, int node, int packets, int nacks, int timer_replays);
    int nacks0;
    int replays0;
    int timer0;
    nacks0 = fabric.node_nacks[node];
    replays0 = fabric.node_replays[node];
    timer0 = fabric.node_timer_replays[node];
    fabric.add_in_fault(f);
    for (int i = 0; i < packets; i++)
      issue(make_read(4'(i), node_addr(node, 'h1_0000 + 'h100 * random_below(256)), 8'd15, 3'd3, 2'd1));
    drain(8000, name);
    if (!f.fired)
      fail($sformatf("%s: the fault never fired", name));
    if (fabric.node_nacks[node] - nacks0 != nacks)
      fail($sformatf("%s: %0d NACKs from the block, expected %0d", name, fabric.node_nacks[node] - nacks0, nacks));
    if (fabric.node_timer_replays[node] - timer0 != timer_replays)
      fail($sformatf("%s: %0d timeout replays, expected %0d", name, fabric.node_timer_replays[node] - timer0,
                     timer_replays));
    if (fabric.node_replays[node] - replays0 != nacks + timer_replays)
      fail($sformatf("%s: %0d replays, expected %0d", name, fabric.node_replays[node] - replays0,
                     nacks + timer_replays));
  endtask

  task automatic outbound_case(string name, niu_ref_fault f, int markers, int nacks);
    int markers0;
    int nacks0;
    niu_ref_txn t;
    markers0 = fabric.our_markers;
    nacks0 = fabric.our_nacks;
    fabric.add_out_fault(f);
    t = make_write(4'd3, node_addr(1, 'h2_0000 + 'h100 * random_below(256)), 8'd15, 3'd3, 2'd1, 0);
    issue(t);
    drain(8000, name);
    if (!f.fired)
      fail($sformatf("%s: the fault never fired", name));
    if (fabric.our_markers - markers0 != markers)
      fail($sformatf("%s: %0d replay markers, expected %0d", name, fabric.our_markers - markers0, markers));
    if (nacks >= 0 && fabric.our_nacks - nacks0 != nacks)
      fail($sformatf("%s: the fabric sent %0d NACKs, expected %0d", name, fabric.our_nacks - nacks0, nacks));
  endtask

  task automatic run_link_errors();
    niu_ref_fault f;
    niu_ref_fault g;
    int markers0;
    int nacks0;
    longint first;
    longint second;
    niu_ref_txn t;
    niu_ref_txn u;
    real released;

    // toward the block
    inbound_case("single ECC error in a data flit", new_fault(2, 5, -1, mask_ecc_single(), 1'b0), 2, 1, 0, 0);
    inbound_case("single check-bit error", new_fault(2, 3, -1, 80'h1 << (64 + random_below(8)), 1'b0), 2, 1, 0, 0);
    inbound_case("single ECC error in a header", new_fault(2, 0, -1, mask_ecc_single(), 1'b0), 2, 1, 0, 0);
    inbound_case("double ECC error in a data flit", new_fault(2, 7, -1, mask_ecc_double(), 1'b0), 2, 1, 1, 0);
    inbound_case("single framing error in a data flit", new_fault(2, 9, -1, mask_framing_single(), 1'b0), 2, 1, 1, 0);
    inbound_case("double framing error in a tail", new_fault(2, 16, -1, mask_framing_double(), 1'b0), 2, 1, 1, 0);
    inbound_case("double ECC error in a header, packet behind it", new_fault(2, 0, -1, mask_ecc_double(), 1'b0), 2, 2,
                 1, 0);
    inbound_case("framing error in a header, packet behind it", new_fault(2, 0, -1, mask_framing_double(), 1'b0), 2,
                 2, 1, 0);
    f = new_fault(2, 0, -1, mask_framing_single(), 1'b0);
    inbound_case("framing error in the header of the last packet", f, 2, 1, 0, 1);
    f = new_fault(2, 0, -1, mask_ecc_double(), 1'b0);
    inbound_case("uncorrectable header of the last packet", f, 2, 1, 0, 1);
    f = new_fault(2, 4, -1, mask_ecc_double(), 1'b0);
    f.burst = 5;
    inbound_case("burst of errors in one packet", f, 2, 1, 1, 0);
    // a lost ACK of ours is covered by the next one
    f = new_fault(-1, -1, FLIT_CONTROL, mask_ecc_double(), 1'b0);
    f.control_kind = CTRL_ACK;
    fabric.add_in_fault(f);
    markers0 = fabric.our_markers;
    issue(make_write(4'd3, node_addr(1, 'h1_0000), 8'd15, 3'd3, 2'd1, 0));
    drain(4000, "lost ACK toward the block");
    if (!f.fired || fabric.our_markers != markers0)
      fail($sformatf("lost ACK: fault %0d, %0d replays", f.fired, fabric.our_markers - markers0));

    // damaged REPLAY marker: the block must repeat its NACK on its timer
    g = new_fault(-1, -1, FLIT_CONTROL, mask_ecc_double(), 1'b0);
    g.control_kind = CTRL_REPLAY;
    fabric.add_in_fault(g);
    f = new_fault(2, 6, -1, mask_ecc_double(), 1'b0);
    inbound_case("damaged REPLAY marker", f, 2, 1, 2, 0);
    if (!g.fired)
      fail("the REPLAY marker was never damaged");

    // duplicate packet: dropped and acknowledged, never a second response
    fabric.latency_min[2] = 2;
    fabric.latency_max[2] = 2;
    issue(make_read(4'd1, node_addr(2, 'h500), 8'd3, 3'd3, 2'd1));
    drain(4000, "before duplicate");
    fabric.dup_wanted[2] = 1'b1;
    first = fabric.node_acks[2];
    fab_cycles(200);
    if (fabric.node_acks[2] == first)
      fail("duplicate packet was not acknowledged");
    inbound_case("packet after a duplicate", new_fault(2, 5, -1, mask_ecc_single(), 1'b0), 2, 1, 0, 0);
    fabric.set_defaults();

    // from the block
    outbound_case("single ECC error in our data flit", new_fault(-1, 5, -1, mask_ecc_single(), 1'b0), 0, 0);
    f = new_fault(-1, 8, -1, mask_ecc_double(), 1'b0);
    outbound_case("double ECC error in our data flit", f, 1, 1);
    if (fabric.our_marker_seq != f.seq)
      fail($sformatf("replay started at %0d, the fabric asked for %0d", fabric.our_marker_seq, f.seq));
    $display("FIGURE nack_to_replay_cycles %0d", fabric.replay_latency_last);
    outbound_case("single framing error in our header", new_fault(-1, 0, -1, mask_framing_single(), 1'b0), 1, 1);
    outbound_case("double framing error in our tail", new_fault(-1, 16, -1, mask_framing_double(), 1'b0), 1, 1);
    // the burst ends before the replay can start, which may preempt the packet in progress
    f = new_fault(-1, 3, -1, mask_ecc_double(), 1'b0);
    f.burst = 2;
    outbound_case("burst of errors on our stream", f, 1, 1);

    // repeated NACKs name the replay in progress and are ignored
    fabric.ack_latency = 60;
    markers0 = fabric.our_markers;
    fabric.add_out_fault(new_fault(-1, 4, -1, mask_ecc_double(), 1'b0));
    first = fabric.our_nacks;
    issue(make_write(4'd3, node_addr(1, 'h3_0000), 8'd15, 3'd3, 2'd1, 0));
    while (fabric.our_nacks == first)
      @(negedge fab_clk);
    fabric.send_nack_now(fabric.our_nack_seq);
    fab_cycles(2);
    fabric.send_nack_now(fabric.our_nack_seq);
    drain(8000, "repeated NACKs");
    if (fabric.our_markers - markers0 != 1)
      fail($sformatf("three NACKs of one error gave %0d replays", fabric.our_markers - markers0));
    fabric.set_defaults();

    // no acknowledgement for a while: the block stops at its window of 508 flits
    cfg_write(REG_REPLAY_TIMEOUT, 32'd4000);
    fabric.ack_hold = 1'b1;
    fabric.window_max = 0;
    for (int i = 0; i < 36; i++)
      issue(make_write(4'(i % 16), node_addr(1 + i % 3, 'h4_0000 + 'h100 * i), 8'd15, 3'd3, 2'd1, 0));
    fab_cycles(fab_limit(1200));
    if (fabric.window_max > 508 || fabric.window_max < 490)
      fail($sformatf("with no acknowledgement the block sent %0d flits ahead, the window is 508", fabric.window_max));
    $display("FIGURE unacknowledged_max %0d", fabric.window_max);
    fabric.ack_hold = 1'b0;
    drain(20000, "window");

    // window filled to 492 flits, where a 16-beat write (17 flits) must wait for an ACK
    fab_cycles(50);
    if (fabric.rx_expect - fabric.ack_sent != 1)
      fail($sformatf("%0d flits unacknowledged before the window edge case", fabric.rx_expect - fabric.ack_sent - 1));
    fabric.ack_hold = 1'b1;
    fabric.window_max = 0;
    for (int i = 0; i < 28; i++)
      issue(make_write(4'(i % 16), node_addr(1, 'h5_0000 + 'h100 * i), 8'd15, 3'd3, 2'd1, 0));
    for (int i = 0; i < 16; i++)
      issue(make_read(4'(i), node_addr(4, 'h6_0000 + 'h40 * i), 8'd0, 3'd3, 2'd1));
    first = fab_cycle;
    while (fabric.window_max < 492 && fab_cycle - first < fab_limit(4000))
      @(negedge fab_clk);
    fab_cycles(20);
    t = make_write(4'd6, node_addr(1, 'h7_0000), 8'd15, 3'd3, 2'd1, 0);
    issue(t);
    fab_cycles(fab_limit(300));
    if (fabric.window_max != 492)
      fail($sformatf("window filled to 492 flits and a 16-beat write waiting: %0d flits sent ahead", fabric.window_max));
    fabric.ack_hold = 1'b0;
    released = $realtime;
    drain(20000, "window edge");
    if (t.done_time == 0.0 || t.link_head_time < released)
      fail("the write held at the window edge left before the ACKs resumed, or was not answered");
    cfg_write(REG_REPLAY_TIMEOUT, 32'd512);

    // replay timeout: the flit is lost and no NACK comes
    f = new_fault(-1, 6, -1, '0, 1'b1);
    outbound_case("lost flit, no NACK", f, 1, 0);
    if (fabric.our_marker_cycle - f.cycle < longint'(cfg_replay_timeout) - 8 ||
        fabric.our_marker_cycle - f.cycle > longint'(cfg_replay_timeout) + 80)
      fail($sformatf("timeout replay came %0d cycles after the lost flit (timeout %0d)",
                     fabric.our_marker_cycle - f.cycle, cfg_replay_timeout));

    // our REPLAY marker lost: the fabric repeats its NACK
    g = new_fault(-1, -1, FLIT_CONTROL, '0, 1'b1);
    g.control_kind = CTRL_REPLAY;
    fabric.add_out_fault(new_fault(-1, 6, -1, mask_ecc_double(), 1'b0));
    f = g;
    outbound_case("lost REPLAY marker of ours", f, 1, 2);

    // an error in the replay itself restarts it from the new point
    f = new_fault(-1, 3, -1, mask_ecc_double(), 1'b0);
    g = new_fault(-1, -1, -1, mask_ecc_double(), 1'b0);
    g.replayed_only = 1'b1;
    g.skip = 1;
    fabric.add_out_fault(g);
    outbound_case("error inside a replay", f, 2, 2);
    if (!g.fired)
      fail("the replayed flit was never damaged");

    // R2: one damaged flit in a 16-beat write among others costs one NACK and one replay
    markers0 = fabric.our_markers;
    nacks0 = fabric.our_nacks;
    f = new_fault(-1, 8, -1, mask_ecc_double(), 1'b0);
    fabric.add_out_fault(f);
    for (int i = 0; i < 3; i++)
      issue(make_write(4'(5 + i), node_addr(1, 'h6_0000 + 'h100 * i), 8'd15, 3'd3, 2'd1, 0));
    drain(8000, "R2");
    if (!f.fired || fabric.our_nacks - nacks0 != 1 || fabric.our_markers - markers0 != 1)
      fail($sformatf("R2: one damaged flit among three writes gave %0d NACKs and %0d replays", fabric.our_nacks - nacks0,
                     fabric.our_markers - markers0));

    // a NACK naming the next flit to be sent (here after one of our ACKs is damaged) gets a REPLAY marker alone
    markers0 = fabric.our_markers;
    first = fabric.out_duplicates;
    f = new_fault(2, -1, FLIT_CONTROL, mask_ecc_double(), 1'b0);
    f.control_kind = CTRL_ACK;
    fabric.add_out_fault(f);
    issue(make_read(4'd6, node_addr(2, 'h7_0000), 8'd1, 3'd3, 2'd1));
    drain(4000, "marker-only replay");
    if (!f.fired || fabric.our_markers - markers0 != 1 || fabric.our_marker_seq != fabric.our_nack_seq ||
        fabric.out_duplicates != first)
      fail($sformatf("marker-only replay: %0d markers, REPLAY(%0d) for NACK(%0d), %0d flits replayed", fabric.our_markers - markers0,
                     fabric.our_marker_seq, fabric.our_nack_seq, fabric.out_duplicates - first));

    // a NACK during a replay names a later flit: the replay restarts there
    markers0 = fabric.our_markers;
    nacks0 = fabric.our_nacks;
    f = new_fault(-1, 2, -1, mask_ecc_double(), 1'b0);
    g = new_fault(-1, -1, -1, mask_ecc_double(), 1'b0);
    g.replayed_only = 1'b1;
    g.skip = 2;
    fabric.add_out_fault(f);
    fabric.add_out_fault(g);
    issue(make_write(4'd7, node_addr(1, 'h6_1000), 8'd15, 3'd3, 2'd1, 0));
    drain(8000, "restart with a larger E");
    if (!f.fired || !g.fired || fabric.our_markers - markers0 != 2 || fabric.our_nacks - nacks0 != 2 ||
        g.seq != f.seq + 10'd2 || fabric.our_marker_seq != g.seq)
      fail($sformatf("restart: NACKs for %0d and %0d gave %0d markers, the last REPLAY(%0d)", f.seq, g.seq,
                     fabric.our_markers - markers0, fabric.our_marker_seq));

    // the same NACK again in the middle of its replay is ignored: a NACK for the header of a whole write that
    // the fabric has not yet acknowledged gives a replay of 17 flits
    drain(4000, "before a NACK during its replay");
    fabric.ack_latency = 200;
    markers0 = fabric.our_markers;
    second = fabric.rx_expect;
    issue(make_write(4'd8, node_addr(1, 'h6_2000), 8'd15, 3'd3, 2'd1, 0));
    while (fabric.rx_expect < second + 17)
      @(negedge fab_clk);
    fabric.send_nack_now(second[9:0]);
    while (fabric.our_markers == markers0)
      @(negedge fab_clk);
    fab_cycles(5);
    first = fabric.nacks_ignored;
    fabric.send_nack_now(second[9:0]);
    drain(8000, "NACK during its replay");
    if (fabric.our_markers - markers0 != 1 || fabric.nacks_ignored != first + 1)
      fail($sformatf("a repeated NACK in the middle of its replay gave %0d replays", fabric.our_markers - markers0));
    fabric.set_defaults();

    // replay on timeout while the fabric's ACK comes back during the replay: every stored flit is still replayed
    cfg_write(REG_REPLAY_TIMEOUT, 32'd64);
    fabric.ack_latency = 150;
    markers0 = fabric.our_markers;
    first = fabric.acks_in_replay;
    issue(make_write(4'd9, node_addr(1, 'h6_3000), 8'd15, 3'd3, 2'd1, 0));
    drain(4000, "ACK during a replay");
    if (fabric.our_markers - markers0 != 1 || fabric.acks_in_replay == first)
      fail($sformatf("ACK during a timeout replay: %0d replays, %0d ACKs inside them", fabric.our_markers - markers0,
                     fabric.acks_in_replay - first));
    fabric.set_defaults();
    cfg_write(REG_REPLAY_TIMEOUT, 32'd512);

    // the fabric's last ACK is lost: one timeout replay, and the fabric acknowledges again on the marker
    drain(4000, "before the lost last ACK");
    markers0 = fabric.our_markers;
    f = new_fault(-1, -1, FLIT_CONTROL, mask_ecc_double(), 1'b0);
    f.control_kind = CTRL_ACK;
    fabric.add_in_fault(f);
    issue(make_read(4'd10, node_addr(2, 'h7_1000), 8'd0, 3'd3, 2'd1));
    drain(4000, "lost last ACK toward the block");
    fab_cycles(2 * int'(cfg_replay_timeout));
    if (!f.fired || fabric.our_markers - markers0 != 1 ||
        fabric.our_marker_cycle - f.cycle < longint'(cfg_replay_timeout) - 8 ||
        fabric.our_marker_cycle - f.cycle > longint'(cfg_replay_timeout) + 80)
      fail($sformatf("lost last ACK toward the block: %0d replays, the last %0d cycles after the loss", fabric.our_markers - markers0,
                     fabric.our_marker_cycle - f.cycle));

    // our last ACK to a node is lost: its REPLAY(A, 0) below E brings ACK(A, 0) again
    if (fabric.next_seq[13] != 10'd0)
      fail("bench: node 13 has already answered");
    nacks0 = fabric.node_nacks[13];
    markers0 = fabric.node_timer_replays[13];
    f = new_fault(13, -1, FLIT_CONTROL, '0, 1'b1);
    f.control_kind = CTRL_ACK;
    fabric.add_out_fault(f);
    issue(make_write(4'd11, node_addr(13, 'h100), 8'd0, 3'd3, 2'd1, 0));
    drain(4000, "lost last ACK of ours");
    if (!f.fired || fabric.node_timer_replays[13] - markers0 != 1 || fabric.node_nacks[13] != nacks0 ||
        fabric.node_ack_cycle[13] < fabric.node_marker_cycle[13] ||
        fabric.node_ack_cycle[13] - fabric.node_marker_cycle[13] > longint'(cfg_ack_coalesce[31:16]) + 44)
      fail($sformatf("lost ACK(13, 0): %0d timeout replays, %0d NACKs, ACK again %0d cycles after REPLAY(13, 0)",
                     fabric.node_timer_replays[13] - markers0, fabric.node_nacks[13] - nacks0,
                     fabric.node_ack_cycle[13] - fabric.node_marker_cycle[13]));

    // a damaged header names no node: no NACK, and the next header, of another node, is taken
    fabric.hold[2] = 1'b1;
    fabric.hold[5] = 1'b1;
    nacks0 = fabric.node_nacks[2] + fabric.node_nacks[5];
    markers0 = fabric.node_replays[5];
    first = fabric.node_timer_replays[2];
    t = make_read(4'd12, node_addr(2, 'h7_2000), 8'd3, 3'd3, 2'd1);
    issue(t);
    u = make_read(4'd13, node_addr(5, 'h7_2000), 8'd3, 3'd3, 2'd1);
    issue(u);
    while (t.state != TX_AT_FABRIC || u.state != TX_AT_FABRIC)
      @(negedge fab_clk);
    f = new_fault(2, 0, -1, mask_ecc_double(), 1'b0);
    fabric.add_in_fault(f);
    fabric.hold[2] = 1'b0;
    while (fabric.current == null || fabric.current.node != 2)
      @(negedge fab_clk);
    fabric.hold[5] = 1'b0;
    drain(4000, "damaged header with another node behind it");
    if (!f.fired || fabric.node_nacks[2] + fabric.node_nacks[5] != nacks0 || fabric.node_replays[5] != markers0 ||
        fabric.node_timer_replays[2] - first != 1)
      fail($sformatf("damaged header of node 2 before node 5: %0d NACKs, %0d replays of node 5, %0d timeout replays of node 2",
                     fabric.node_nacks[2] + fabric.node_nacks[5] - nacks0, fabric.node_replays[5] - markers0,
                     fabric.node_timer_replays[2] - first));

    // both directions at once, random faults, no livelock
    fabric.in_fault_rate = 15;
    fabric.out_fault_rate = 15;
    for (int i = 0; i < 60; i++) begin
      t = random_txn(chance(500), -1, -1, 0);
      issue(t);
      wait_issued(8);
    end
    drain(60000, "random faults");
    fabric.in_fault_rate = 0;
    fabric.out_fault_rate = 0;
    $display("FIGURE replay_latency_max %0d", fabric.replay_latency_max);

    // The interface's exact slots, where every other step allows slack: the first replayed flit at edge 5, or 6
    // after a new flit at edge 2, and each ACK within 44 cycles of its coalescing trigger.
    $display("link_errors: exact slots from %0.1f ns", $realtime);
    fabric.exact_replay_slot = 1'b1;
    fabric.ack_allowance = fabric.ACK_ALLOWANCE_SPEC;
    cfg_write(REG_ACK_COALESCE, 32'h0020_0000);

    // a replay inside our write while ACKs of ours wait for the end of that packet
    for (int round = 0; round < 4; round++) begin
      for (int n = 2; n < 8; n++) begin
        fabric.latency_min[n] = 10 + 4 * n + round;
        fabric.latency_max[n] = 10 + 4 * n + round;
        issue(make_read(4'(n), node_addr(n, 'hA000 + 'h40 * round), 8'd0, 3'd3, 2'd1));
      end
      fabric.add_out_fault(new_fault(-1, 6 + 2 * round, -1, mask_ecc_double(), 1'b0));
      for (int i = 0; i < 3; i++)
        issue(make_write(4'(8 + i), node_addr(1, 'hA000 + 'h200 * i + 'h1000 * round), 8'd15, 3'd3, 2'd1, 0));
      drain(8000, "replay with ACKs of ours due");
    end
    fabric.set_defaults();
    fabric.exact_replay_slot = 1'b1;
    fabric.ack_allowance = fabric.ACK_ALLOWANCE_SPEC;

    // the same NACK twice while its replay starts: the interface allows the first replayed flit one edge later
    // here, by edge 7 at the latest, which the general check holds
    fabric.exact_replay_slot = 1'b0;
    fabric.ack_latency = 60;
    markers0 = fabric.our_markers;
    fabric.add_out_fault(new_fault(-1, 4, -1, mask_ecc_double(), 1'b0));
    first = fabric.our_nacks;
    issue(make_write(4'd3, node_addr(1, 'hB000), 8'd15, 3'd3, 2'd1, 0));
    while (fabric.our_nacks == first)
      @(negedge fab_clk);
    fabric.send_nack_now(fabric.our_nack_seq);
    drain(8000, "the same NACK twice in the loop");
    if (fabric.our_markers - markers0 != 1)
      fail($sformatf("two NACKs of one error gave %0d replays", fabric.our_markers - markers0));
    fabric.ack_latency = 8;
    fabric.exact_replay_slot = 1'b1;

    // ACKs of twelve nodes due at once during a stream of writes
    for (int round = 0; round < 2; round++) begin
      for (int n = 1; n < 13; n++) begin
        fabric.latency_min[n] = 30;
        fabric.latency_max[n] = 30;
        issue(make_read(4'(n), node_addr(n, 'hC000 + 'h40 * round), 8'd0, 3'd3, 2'd1));
      end
      for (int i = 0; i < 8; i++)
        issue(make_write(4'(i), node_addr(1, 'hC000 + 'h200 * i + 'h1000 * round), 8'd15, 3'd3, 2'd1, 0));
      drain(8000, "ACKs of twelve nodes due");
    end
    fabric.set_defaults();
    cfg_write(REG_ACK_COALESCE, 32'h0020_0010);
  endtask

  // two sources: one packet damaged, the other complete before the first is replayed

  task automatic run_multi_source();
    niu_ref_txn a;
    niu_ref_txn b;
    niu_ref_fault f;
    int first_a;
    int last_b;
    int markers0;
    int nacks0;
    int acks0;

    for (int round = 0; round < 3; round++) begin
      fabric.hold[4] = 1'b1;
      fabric.hold[9] = 1'b1;
      fabric.replay_delay = 60;
      a = make_read(4'd1, node_addr(4, 'h100 + 'h1000 * round), 8'd15, 3'd3, 2'd1);
      b = make_read(4'd2, node_addr(9, 'h200 + 'h1000 * round), 8'd15, 3'd3, 2'd1);
      issue(a);
      issue(b);
      while (a.state != TX_AT_FABRIC || b.state != TX_AT_FABRIC)
        @(negedge fab_clk);
      f = new_fault(4, 7, -1, round == 1 ? mask_framing_single() : mask_ecc_double(), 1'b0);
      fabric.add_in_fault(f);
      r_log_serial.delete();
      fabric.hold[4] = 1'b0;
      while (fabric.current == null || fabric.current.node != 4)
        @(negedge fab_clk);
      fabric.hold[9] = 1'b0;
      drain(8000, "multi-source");
      first_a = -1;
      last_b = -1;
      foreach (r_log_serial[k]) begin
        if (r_log_serial[k] == a.serial && first_a < 0)
          first_a = k;
        if (r_log_serial[k] == b.serial)
          last_b = k;
      end
      if (!f.fired || fabric.node_nacks[4] != round + 1)
        fail($sformatf("node 4's beat 6 was not NACKed (fault %0d, NACKs %0d)", f.fired, fabric.node_nacks[4]));
      if (first_a < 0 || last_b < 0 || first_a < last_b)
        fail($sformatf("host saw node 4's first beat at %0d and node 9's last at %0d", first_a, last_b));
      fabric.set_defaults();
    end

    // a replay that resumes inside our write packet
    for (int k = 1; k < 17; k += 5) begin
      markers0 = fabric.our_markers;
      f = new_fault(-1, k, -1, mask_ecc_double(), 1'b0);
      fabric.add_out_fault(f);
      issue(make_write(4'd6, node_addr(10, 'h300 + 'h100 * k), 8'd15, 3'd3, 2'd1, k % 2));
      drain(8000, "replay inside our write");
      if (fabric.our_markers - markers0 != 1 || fabric.our_marker_seq != f.seq)
        fail($sformatf("replay for our flit %0d of a write: %0d markers, started at %0d, expected %0d", k,
                       fabric.our_markers - markers0, fabric.our_marker_seq, f.seq));
    end

    // a marker closes an open packet: with E = 2, H(11, 2), REPLAY(11, 2), H(11, 2), T(11, 3) commit once, without NACK
    if (fabric.next_seq[11] != 10'd0)
      fail("bench: node 11 has already answered");
    issue(make_read(4'd3, node_addr(11, 'h500), 8'd0, 3'd3, 2'd1));
    drain(4000, "first packet of node 11");
    nacks0 = fabric.node_nacks[11];
    markers0 = fabric.node_replays[11];
    fabric.cut_node = 11;
    fabric.cut_index = 1;
    a = make_read(4'd3, node_addr(11, 'h540), 8'd0, 3'd3, 2'd1);
    issue(a);
    drain(4000, "marker inside an open packet");
    if (fabric.cut_node >= 0 || fabric.node_nacks[11] != nacks0 || fabric.node_replays[11] - markers0 != 1 ||
        fabric.next_seq[11] != 10'd4 || a.beats_done != 1)
      fail($sformatf("REPLAY(11, 2) inside the open packet: %0d NACKs, %0d replays, %0d beats to the host",
                     fabric.node_nacks[11] - nacks0, fabric.node_replays[11] - markers0, a.beats_done));
    fabric.cut_node = -1;

    // ACKs from every node in time, at several coalescing settings; the fabric model holds each node's ACK to
    // ack_count flits or ack_timeout cycles and its allowance
    for (int setting = 0; setting < 3; setting++) begin
      case (setting)
        0: cfg_write(REG_ACK_COALESCE, 32'h0040_0004);
        1: cfg_write(REG_ACK_COALESCE, 32'h0028_001F);
        default: cfg_write(REG_ACK_COALESCE, 32'h0064_0000);
      endcase
      for (int n = 0; n < 16; n++) begin
        fabric.latency_min[n] = 2 + n;
        fabric.latency_max[n] = 10 + 3 * n;
      end
      acks0 = fabric.node_acks[9];
      for (int i = 0; i < 48; i++) begin
        issue(make_read(4'(i % 16), node_addr((i * 7) % 16, 'h6000 + 'h80 * i), i % 3 == 0 ? 8'd15 : 8'(i % 4), 3'd3, 2'd1));
        if (i % 4 == 1)
          issue(make_write(4'(i % 16), node_addr((i * 5 + 9) % 16, 'h7000 + 'h80 * i), 8'd0, 3'd3, 2'd1, 0));
        if (i % 8 == 7)
          fab_cycles(40 + 20 * setting);
      end
      drain(40000, "answers from every node");
      if (fabric.node_acks[9] == acks0)
        fail("node 9 answered and was never acknowledged");
      fabric.set_defaults();
    end
    cfg_write(REG_ACK_COALESCE, 32'h0020_0010);

    // many sources at once with errors on some of them
    fabric.in_fault_rate = 20;
    for (int i = 0; i < 48; i++)
      issue(make_read(4'(i % 16), node_addr(i % 6, 'h4000 + 'h80 * i), 8'd15, 3'd3, 2'd1));
    drain(40000, "many sources");
    fabric.in_fault_rate = 0;
  endtask

  // Steps of one fab_clk cycle from a 16-beat read response's header on the link to its last beat at the host: 20
  // cycles on the link and through the receive side, then the beats cross and leave at one a host_clk cycle.
  function automatic int response_steps();
    int steps;
    steps = 20 + int'($floor(22.0 * host_period / fab_period));
    return steps > 44 ? steps : 44;
  endfunction

  // host reset alone

  task automatic run_host_reset();
    int headers0;
    int k;
    bit [3:0] old_id;
    bit [3:0] new_id;
    niu_ref_txn old [$];

    fabric.latency_min[7] = 2;
    fabric.latency_max[7] = 4;

    // swept over the cycles of a write packet on the link
    for (k = 0; k < 20; k++) begin
      old_id = 4'(k % 8);
      new_id = 4'(8 + k % 8);
      headers0 = fabric.write_headers;
      issue(make_write(old_id, node_addr(6, 'h1000 * k), 8'd15, 3'd3, 2'd1, k % 3 == 2));
      issue(make_read(old_id, node_addr(7, 'h1000 * k), 8'd15, 3'd3, 2'd1));
      while (fabric.write_headers == headers0)
        @(negedge fab_clk);
      fab_cycles(k);
      #(fab_period * real'(random_below(100)) / 100.0);
      pulse_host_reset(4.0 * host_period, 1'b0);
      access_after_reset(5, new_id);
      drain(6000, $sformatf("host reset %0d cycles into a write packet", k));
    end

    // swept over a read response
    for (k = 0; k < response_steps(); k++) begin
      old_id = 4'(k % 8);
      new_id = 4'(8 + k % 8);
      headers0 = fabric.in_response_headers;
      issue(make_read(old_id, node_addr(7, 'h800 * k), 8'd15, 3'd3, 2'd1));
      while (fabric.in_response_headers == headers0)
        @(negedge fab_clk);
      fab_cycles(k);
      #(fab_period * real'(random_below(100)) / 100.0);
      pulse_host_reset(4.0 * host_period, 1'b0);
      access_after_reset(3, new_id);
      drain(6000, $sformatf("host reset %0d cycles into a read response", k));
    end

    // reads and writes of one ID outstanding at a host reset: their answers are dropped, and new requests with that
    // ID, to the same node and to another, complete
    fabric.latency_min[9] = 120;
    fabric.latency_max[9] = 120;
    for (k = 0; k < 6; k++) begin
      old.delete();
      for (int i = 0; i < 3; i++) begin
        old.push_back(make_read(4'd5, node_addr(9, 'h4000 * k + 'h100 * i), 8'd3, 3'd3, 2'd1));
        issue(old[$]);
      end
      old.push_back(make_write(4'd5, node_addr(9, 'h4000 * k + 'h800), 8'd1, 3'd3, 2'd1, 0));
      issue(old[$]);
      foreach (old[i])
        while (old[i].state != TX_AT_FABRIC)
          @(negedge fab_clk);
      fab_cycles(15 * k);
      pulse_host_reset(4.0 * host_period, 1'b0);
      access_after_reset(9, 4'd5);
      issue(make_read(4'd5, node_addr(9, 'h4000 * k + 'h1000), 8'd1, 3'd3, 2'd1));
      issue(make_write(4'd5, node_addr(9, 'h4000 * k + 'h1800), 8'd0, 3'd3, 2'd1, 0));
      issue(make_read(4'd5, node_addr(k % 2 == 0 ? 2 : 9, 'h4000 * k + 'h2000), 8'd0, 3'd3, 2'd1));
      drain(6000, $sformatf("ID 5 again after a host reset, case %0d", k));
    end

    // a read and a write of every ID outstanding at a host reset, then every ID again, so that each entry of the
    // outstanding table must forget the answers that it dropped
    old.delete();
    for (int i = 0; i < 16; i++) begin
      old.push_back(make_read(4'(i), node_addr(9, 'h2_0000 + 'h100 * i), 8'd1, 3'd3, 2'd1));
      issue(old[$]);
      old.push_back(make_write(4'(i), node_addr(9, 'h2_8000 + 'h100 * i), 8'd0, 3'd3, 2'd1, 0));
      issue(old[$]);
    end
    foreach (old[i])
      while (old[i].state inside {TX_QUEUED, TX_ACCEPTED})
        @(negedge fab_clk);
    pulse_host_reset(4.0 * host_period, 1'b0);
    access_after_reset(9, 4'd0);
    for (int i = 0; i < 16; i++) begin
      issue(make_read(4'(i), node_addr(9, 'h3_0000 + 'h100 * i), 8'd1, 3'd3, 2'd1));
      issue(make_write(4'(i), node_addr(9, 'h3_8000 + 'h100 * i), 8'd0, 3'd3, 2'd1, 0));
    end
    drain(8000, "every ID again after a host reset");
    fabric.set_defaults();
    fabric.latency_min[7] = 2;
    fabric.latency_max[7] = 4;

    // in mid-traffic
    for (k = 0; k < 6; k++) begin
      for (int i = 0; i < 24; i++)
        issue(random_txn(chance(500), -1, i % 8, 20));
      fab_cycles(100 + random_below(200));
      pulse_host_reset(4.0 * host_period + real'(random_below(20)), 1'b0);
      access_after_reset(k, 4'(8 + k));
      drain(20000, "host reset in mid-traffic");
    end
  endtask

  // fabric reset alone

  task automatic run_fab_reset();
    int headers0;
    int k;
    int errors0;
    int inits0;
    int readies0;
    int sent0;
    int strict0;
    longint accepted0;
    niu_ref_txn old_read;
    niu_ref_txn new_read;
    niu_ref_txn t;
    bit [31:0] value;

    fabric.latency_min[7] = 2;
    fabric.latency_max[7] = 4;

    // swept over the cycles of a write packet on the link
    for (k = 0; k < 20; k++) begin
      headers0 = fabric.write_headers;
      issue(make_write(4'(k % 16), node_addr(6, 'h1000 * k), 8'd15, 3'd3, 2'd1, k % 3 == 2));
      issue(make_read(4'(k % 16), node_addr(7, 'h1000 * k), 8'd15, 3'd3, 2'd1));
      while (fabric.write_headers == headers0)
        @(negedge fab_clk);
      fab_cycles(k);
      #(fab_period * real'(random_below(100)) / 100.0);
      pulse_fab_reset(4.0 * fab_period);
      access_after_reset(5, 4'(k % 16));
      drain(6000, $sformatf("fabric reset %0d cycles into a write packet", k));
    end

    // swept over a read response
    for (k = 0; k < response_steps(); k++) begin
      headers0 = fabric.in_response_headers;
      issue(make_read(4'(k % 16), node_addr(7, 'h800 * k), 8'd15, 3'd3, 2'd1));
      while (fabric.in_response_headers == headers0)
        @(negedge fab_clk);
      fab_cycles(k);
      #(fab_period * real'(random_below(100)) / 100.0);
      pulse_fab_reset(4.0 * fab_period);
      access_after_reset(3, 4'(k % 16));
      drain(6000, $sformatf("fabric reset %0d cycles into a read response", k));
    end
    if (reset_errors_seen < 20)
      fail($sformatf("only %0d transactions were answered SLVERR by the fabric resets", reset_errors_seen));

    // in mid-traffic, everything outstanding answered with SLVERR
    for (k = 0; k < 4; k++) begin
      errors0 = reset_errors_seen;
      fabric.latency_min[k] = 300;
      fabric.latency_max[k] = 400;
      for (int i = 0; i < 12; i++)
        issue(make_read(4'(i), node_addr(k, 'h100 * i), 8'd15, 3'd3, 2'd1));
      for (int i = 0; i < 12; i++)
        issue(random_txn(chance(500), k + 4, -1, 0));
      fab_cycles(150);
      pulse_fab_reset(4.0 * fab_period + real'(random_below(30)));
      access_after_reset(9, 4'(k));
      drain(20000, "fabric reset in mid-traffic");
      if (reset_errors_seen - errors0 < 12)
        fail($sformatf("%0d slow reads were outstanding at the fabric reset and only %0d got SLVERR", 12,
                       reset_errors_seen - errors0));
      fabric.set_defaults();
    end

    // a LINK_READY of another epoch is ignored
    fabric.wrong_ready = 1;
    pulse_fab_reset(4.0 * fab_period);
    access_after_reset(2, 4'd1);
    wait_link_up(600);
    drain(4000, "LINK_READY of another epoch");
    if (fabric.wrong_ready != 0)
      fail("bench: the LINK_READY of another epoch was not sent");

    // LINK_INIT repeats on the NACK timer until LINK_READY
    fabric.ignore_link_init = 1;
    pulse_fab_reset(4.0 * fab_period);
    access_after_reset(2, 4'd2);
    wait_link_up(1200);
    if (fabric.link_init_gap < 0)
      fail("LINK_INIT was not repeated after the fabric ignored the first one");
    else if (fabric.link_init_gap < longint'(cfg_nack_timeout) - 8 || fabric.link_init_gap > longint'(cfg_nack_timeout) + 40)
      fail($sformatf("LINK_INIT repeated after %0d cycles (NACK timer %0d)", fabric.link_init_gap, cfg_nack_timeout));
    drain(4000, "repeated LINK_INIT");

    // LINK_READY held past our NACK timer: the repeated LINK_INIT carries the same epoch, its second LINK_READY
    // comes after traffic has started and resets nothing, and a LINK_READY of another epoch is ignored
    fabric.link_ready_delay = int'(cfg_nack_timeout) + 40;
    fabric.ready_repeat_delay = 150;
    inits0 = fabric.link_inits;
    sent0 = fabric.timed_control_sent;
    readies0 = fabric.link_readies;
    pulse_fab_reset(4.0 * fab_period);
    for (int i = 0; i < 8; i++)
      issue(make_read(4'(i), node_addr(4 + i % 4, 'h900 + 'h40 * i), 8'd3, 3'd3, 2'd1));
    while (fabric.link_readies == readies0)
      @(negedge fab_clk);
    fabric.send_control_later(make_control(CTRL_LINK_READY, 4'd0, {8'h00, host_epoch + 2'd2}), 40);
    for (int j = 0; j < 12; j++) begin
      for (int i = 0; i < 4; i++)
        issue(make_read(4'(i + 8), node_addr(4 + i, 'hA00 + 'h40 * (4 * j + i)), 8'd1, 3'd3, 2'd1));
      fab_cycles(25);
    end
    drain(4000, "second LINK_READY");
    if (fabric.link_inits - inits0 != 2 || fabric.timed_control_sent - sent0 != 2)
      fail($sformatf("LINK_READY held past the NACK timer: %0d LINK_INITs, %0d late LINK_READYs sent", fabric.link_inits - inits0,
                     fabric.timed_control_sent - sent0));
    fabric.set_defaults();
    fabric.latency_min[7] = 2;
    fabric.latency_max[7] = 4;

    // transfers accepted while READY falls: the fabric reset lands at steps of 0.37 host_clk cycles after the first
    // of a train of reads and writes, and all that is accepted after it starts is answered SLVERR
    strict0 = strict_errors_seen;
    for (k = 0; k < 24; k++) begin
      for (int i = 0; i < 10; i++) begin
        issue(make_read(4'(i), node_addr(7, 'h2_0000 + 'h40 * i), 8'd0, 3'd3, 2'd1));
        t = make_write(4'(i), node_addr(7, 'h3_0000 + 'h40 * i), 8'd0, 3'd3, 2'd1, 0);
        t.w_early = 1'b1;
        issue(t);
      end
      accepted0 = host.ar_accepted;
      while (host.ar_accepted == accepted0)
        @(negedge host_clk);
      #(host_period * (0.2 + 0.37 * real'(k)));
      pulse_fab_reset(4.0 * fab_period);
      access_after_reset(7, 4'd11);
      drain(6000, $sformatf("fabric reset while READY falls, step %0d", k));
    end
    if (strict_errors_seen - strict0 < 24)
      fail($sformatf("only %0d transfers were accepted after a fabric reset had started", strict_errors_seen - strict0));

    // an answer from before the reset, with its old epoch, is dropped
    fabric.hold[3] = 1'b1;
    old_read = make_read(4'd3, node_addr(3, 'h3000), 8'd7, 3'd3, 2'd1);
    issue(old_read);
    while (old_read.state != TX_AT_FABRIC)
      @(negedge fab_clk);
    fabric.stale_node = 3;
    pulse_fab_reset(4.0 * fab_period);
    wait_link_up(600);
    new_read = make_read(4'd3, node_addr(3, 'h5000), 8'd7, 3'd3, 2'd1);
    issue(new_read);
    while (new_read.state != TX_AT_FABRIC)
      @(negedge fab_clk);
    fabric.hold[3] = 1'b0;
    drain(4000, "stale epoch");
    fabric.stale_node = -1;
    if (!old_read.error_seen)
      fail("the read from before the fabric reset was not answered SLVERR");
    cfg_read(REG_COUNT + CNT_DROPPED, value);
    if (value != 1)
      fail($sformatf("stale answer: COUNT_4 (dropped) reads %0d, expected 1", value));

    // traffic works afterwards
    for (int i = 0; i < 32; i++)
      issue(random_txn(chance(500), -1, -1, 10));
  endtask

  // both resets together

  task automatic run_both_resets();
    real host_delay;
    real fab_delay;
    real host_length;
    real fab_length;

    for (int k = 0; k < 12; k++) begin
      if (k % 2 == 0) begin
        for (int i = 0; i < 20; i++)
          issue(random_txn(chance(500), -1, -1, 10));
        fab_cycles(60 + random_below(100));
      end else begin
        drain(8000, "before an idle double reset");
        fab_cycles(300);
      end
      host_length = 4.0 * host_period;
      fab_length = 4.0 * fab_period;
      host_delay = 0.0;
      fab_delay = 0.0;
      case (k / 2)
        0: ;
        1: fab_delay = 0.375 * host_length;
        2: host_delay = fab_length * 5.0 / 12.0;
        3: begin
          fab_delay = 2.0;
        end
        4: begin
          fab_length = 8.0 * fab_period;
          host_delay = fab_length * 5.0 / 48.0;
        end
        default: fab_delay = host_length + 1.0;
      endcase
      double_reset = 1'b1;
      fabric.port_reset();
      // a fabric reset that starts after the host reset has ended may also act as a fabric reset alone
      host_epoch_other = host_epoch + 2'd1;
      fork
        begin
          #(host_delay);
          pulse_host_reset(host_length, 1'b1);
        end
        begin
          #(fab_delay);
          pulse_fab_reset(fab_length);
        end
      join
      double_reset = 1'b0;
      host_epoch_other_ok = fab_delay > host_delay + host_length;
      access_after_reset(k % 16, 4'(k));
      drain(20000, $sformatf("double reset case %0d", k));
    end
  endtask

  // configuration registers, counters, safety self-test

  task automatic clear_counters();
    for (int n = 0; n < COUNTERS; n++)
      cfg_write(REG_COUNT + n, 32'h0);
    cfg_write(REG_STATUS, 32'hFFFF_FFFF);
  endtask

  task automatic expect_count(int n, int value, string what);
    bit [31:0] got;
    cfg_read(REG_COUNT + n, got);
    if (got != value)
      fail($sformatf("%s: COUNT_%0d reads %0d, expected %0d", what, n, got, value));
  endtask

  // One unrequested answer at a time toward a receive buffer that the host does not empty (RREADY low, 16 reads of
  // 16 beats answered): each is taken while it fits and dropped and counted at once when it does not. After the
  // first 16-beat answer that does not fit, answers of 15 down to 1 beats follow: the first that fits fills the
  // buffer to its last word, the one before it was exactly one beat too long, and nothing fits afterwards.
  task automatic send_stray_and_count(int node, bit [7:0] len, output bit dropped);
    bit [31:0] count_before;
    bit [31:0] count_after;
    cfg_read(REG_COUNT + CNT_DROPPED, count_before);
    fabric.send_stray(node, 1'b0, 4'(node), len, host_epoch);
    while (fabric.pending[node].size() > 0 || fabric.current != null)
      @(negedge fab_clk);
    fab_cycles(30);
    cfg_read(REG_COUNT + CNT_DROPPED, count_after);
    dropped = count_after != count_before;
  endtask

  task automatic overflow_case();
    niu_ref_txn reads [$];
    bit dropped;
    int taken16;
    int taken;
    int filled;
    fabric.ack_check = 1'b0;
    fabric.replay_timeout = 100000;
    host.rready_rate = 0;
    for (int i = 0; i < 16; i++) begin
      reads.push_back(make_read(4'(i), node_addr(1 + i % 4, 'h8000 + 'h100 * i), 8'd15, 3'd3, 2'd1));
      issue(reads[i]);
    end
    foreach (reads[i])
      while (reads[i].state != TX_ANSWERED)
        @(negedge fab_clk);
    fab_cycles(100);
    taken16 = 0;
    dropped = 1'b0;
    while (!dropped && taken16 < 40) begin
      send_stray_and_count(2 + taken16 % 12, 8'd15, dropped);
      if (!dropped)
        taken16++;
    end
    if (!dropped)
      fail("receive buffer: no unrequested 16-beat answer was dropped");
    taken = 0;
    filled = 0;
    for (int beats = 15; beats >= 1; beats--) begin
      send_stray_and_count(2 + beats % 12, 8'(beats - 1), dropped);
      if (!dropped) begin
        taken++;
        filled = beats;
      end
    end
    $display("receive buffer: %0d unrequested 16-beat answers taken, then one of %0d beats of 15 down to 1 (%0d taken)",
             taken16, filled, taken);
    if (taken > 1)
      fail($sformatf("receive buffer: %0d answers of 15 down to 1 beats were taken where %0d words were left", taken, filled));
    for (int i = 0; i < 2; i++) begin
      send_stray_and_count(14 - i, 8'd0, dropped);
      if (!dropped)
        fail("receive buffer: a single-beat answer was taken into a full buffer");
    end
    host.rready_rate = 1000;
    drain(20000, "receive buffer emptied");
    fabric.set_defaults();
  endtask

  task automatic run_config();
    bit [1:0] resp;
    bit [31:0] value;
    bit used;
    int seen0;
    niu_ref_fault f;
    int n;
    longint flits0;

    // identification and reset values
    cfg_expect(REG_ID, 32'h4E49_0001, 32'hFFFF_FFFF, "ID");
    cfg_expect(REG_SELFTEST, 32'h0, 32'h3, "SELFTEST after reset");
    cfg_expect(REG_REPLAY_TIMEOUT, 32'd512, 32'hFFFF, "REPLAY_TIMEOUT after reset");
    cfg_expect(REG_NACK_TIMEOUT, 32'd256, 32'hFFFF, "NACK_TIMEOUT after reset");
    cfg_expect(REG_ACK_COALESCE, 32'h0020_0010, 32'hFFFF_001F, "ACK_COALESCE after reset");
    cfg_expect(REG_FAULT, 32'h0, 32'h3, "FAULT after reset");
    cfg_expect(REG_STATUS, 32'h0, 32'h7FF, "STATUS after reset");
    for (int i = 0; i < COUNTERS; i++)
      cfg_expect(REG_COUNT + i, 32'h0, 32'hFFFF, "counter after reset");

    // every index; unused ones answer SLVERR with data 0
    for (int index = 0; index < 256; index++) begin
      cfg_access(1'b0, index, 32'h0, resp, value, 15);
      used = index <= REG_STATUS || (index >= REG_COUNT && index < REG_COUNT + COUNTERS);
      if (used && resp != RESP_OKAY)
        fail($sformatf("register %h answered %0d", index, resp));
      if (!used && (resp != RESP_SLVERR || value != 0))
        fail($sformatf("unused register %h answered %0d data %h", index, resp, value));
    end
    cfg_access(1'b1, 8'h07, 32'h1234_5678, resp, value, 15);
    if (resp != RESP_SLVERR || value != 0)
      fail($sformatf("write of unused register 07 answered %0d data %h", resp, value));

    // read and write back
    cfg_write(REG_REPLAY_TIMEOUT, 32'h0000_0321);
    cfg_expect(REG_REPLAY_TIMEOUT, 32'h321, 32'hFFFF, "REPLAY_TIMEOUT");
    cfg_write(REG_NACK_TIMEOUT, 32'h0000_01C0);
    cfg_expect(REG_NACK_TIMEOUT, 32'h1C0, 32'hFFFF, "NACK_TIMEOUT");
    cfg_write(REG_ACK_COALESCE, 32'h0011_0007);
    cfg_expect(REG_ACK_COALESCE, 32'h0011_0007, 32'hFFFF_001F, "ACK_COALESCE");
    for (int i = 0; i < 24; i++)
      issue(random_txn(chance(500), -1, -1, 0));
    drain(20000, "traffic with new timer settings");
    cfg_write(REG_REPLAY_TIMEOUT, 32'd512);
    cfg_write(REG_NACK_TIMEOUT, 32'd256);
    cfg_write(REG_ACK_COALESCE, 32'h0020_0010);

    // dropped packets: configuration from another node, an answer nobody asked for
    clear_counters();
    cfg_access(1'b0, REG_ID, 32'h0, resp, value, 7);
    fab_cycles(300);
    fabric.send_stray(9, 1'b1, 4'd2, 8'd0, host_epoch);
    fabric.send_stray(10, 1'b0, 4'd5, 8'd3, host_epoch);
    drain(4000, "dropped packets");
    expect_count(CNT_DROPPED, 3, "configuration from node 7 and two unrequested answers");
    cfg_read(REG_STATUS, value);
    if (value[CNT_DROPPED] != 1'b1)
      fail($sformatf("STATUS %h misses the dropped bit", value));

    // receive buffer nearly full
    overflow_case();

    // corrected errors
    clear_counters();
    for (int i = 0; i < 3; i++) begin
      fabric.add_in_fault(new_fault(1, 2 + i, -1, mask_ecc_single(), 1'b0));
      issue(make_read(4'd4, node_addr(1, 'h40 * i), 8'd7, 3'd3, 2'd1));
      drain(4000, "corrected error");
    end
    expect_count(CNT_CORRECTED, 3, "three single-bit errors");
    cfg_read(REG_STATUS, value);
    if (value[CNT_CORRECTED] != 1'b1)
      fail($sformatf("STATUS %h misses the corrected bit", value));
    cfg_write(REG_STATUS, 32'h1 << CNT_CORRECTED);
    cfg_read(REG_STATUS, value);
    if (value[CNT_CORRECTED] != 1'b0)
      fail($sformatf("STATUS %h: corrected bit not cleared by writing 1", value));
    cfg_write(REG_COUNT + CNT_CORRECTED, 32'h0);
    expect_count(CNT_CORRECTED, 0, "after clearing");

    // uncorrectable, framing and the NACKs they cause
    clear_counters();
    fabric.add_in_fault(new_fault(1, 3, -1, mask_ecc_double(), 1'b0));
    issue(make_read(4'd4, node_addr(1, 'h800), 8'd7, 3'd3, 2'd1));
    drain(4000, "uncorrectable error");
    expect_count(CNT_UNCORRECTABLE, 1, "one double-bit error");
    expect_count(CNT_GAP, 1, "one double-bit error");
    fabric.add_in_fault(new_fault(1, 4, -1, mask_framing_single(), 1'b0));
    issue(make_read(4'd4, node_addr(1, 'h900), 8'd7, 3'd3, 2'd1));
    drain(4000, "framing error");
    expect_count(CNT_FRAMING, 1, "one framing error");
    expect_count(CNT_GAP, 2, "two NACKed errors");

    // our replays, on NACK and on timeout
    clear_counters();
    fabric.add_out_fault(new_fault(-1, 5, -1, mask_ecc_double(), 1'b0));
    issue(make_write(4'd4, node_addr(1, 'hA00), 8'd15, 3'd3, 2'd1, 0));
    drain(4000, "replay on NACK");
    expect_count(CNT_REPLAY_NACK, 1, "one NACK from the fabric");
    cfg_write(REG_REPLAY_TIMEOUT, 32'd200);
    f = new_fault(-1, 5, -1, '0, 1'b1);
    fabric.add_out_fault(f);
    issue(make_write(4'd4, node_addr(1, 'hB00), 8'd15, 3'd3, 2'd1, 0));
    drain(4000, "replay on timeout");
    if (fabric.our_marker_cycle - f.cycle > 300)
      fail($sformatf("timeout replay %0d cycles after the lost flit with REPLAY_TIMEOUT 200",
                     fabric.our_marker_cycle - f.cycle));
    expect_count(CNT_REPLAY_TIMER, 1, "one lost flit");
    cfg_write(REG_REPLAY_TIMEOUT, 32'd512);
    for (int i = 7; i < COUNTERS; i++)
      expect_count(i, 0, "no buffer fault or shadow mismatch");

    // self-test bit 1: exactly one corrected check-bit error seen by the fabric
    seen0 = fabric.selftest_flips_seen;
    fabric.selftest_flips = 1;
    cfg_write(REG_SELFTEST, 32'h2);
    issue(make_read(4'd4, node_addr(1, 'hC00), 8'd0, 3'd3, 2'd1));
    drain(4000, "self-test bit 1");
    cfg_expect(REG_SELFTEST, 32'h0, 32'h2, "SELFTEST bit 1 after use");
    issue(make_write(4'd4, node_addr(1, 'hD00), 8'd3, 3'd3, 2'd1, 0));
    drain(4000, "after self-test bit 1");
    if (fabric.selftest_flips_seen - seen0 != 1)
      fail($sformatf("SELFTEST bit 1 gave %0d corrected errors at the fabric", fabric.selftest_flips_seen - seen0));
    fabric.selftest_flips = 0;

    // self-test bit 0: fault_shadow rises, and the host sees nothing different
    fault_allowed = 1'b1;
    cfg_write(REG_SELFTEST, 32'h1);
    if (fault_shadow !== 1'b1) begin
      flits0 = fabric.out_seq_flits;
      issue(make_read(4'd4, node_addr(1, 'hE00), 8'd0, 3'd3, 2'd1));
      n = 0;
      while (fabric.out_seq_flits == flits0 && n < 200) begin
        @(negedge fab_clk);
        n++;
      end
      n = 0;
      while (fault_shadow !== 1'b1 && n < 9) begin
        @(negedge fab_clk);
        n++;
      end
    end
    if (fault_shadow !== 1'b1)
      fail("fault_shadow did not rise within 8 cycles of our next flit with SELFTEST bit 0");
    for (int i = 0; i < 4; i++)
      issue(random_txn(chance(500), -1, -1, 0));
    drain(8000, "traffic during self-test bit 0");
    cfg_expect(REG_FAULT, 32'h1, 32'h1, "FAULT during self-test");
    cfg_read(REG_COUNT + CNT_SHADOW, value);
    if (value == 0)
      fail("shadow mismatch counter did not count");
    cfg_write(REG_SELFTEST, 32'h0);
    fab_cycles(20);
    cfg_write(REG_FAULT, 32'h1);
    n = 0;
    while (fault_shadow !== 1'b0 && n < 20) begin
      @(negedge fab_clk);
      n++;
    end
    if (fault_shadow !== 1'b0)
      fail("fault_shadow did not fall when FAULT bit 0 was cleared");
    fault_allowed = 1'b0;
    cfg_expect(REG_FAULT, 32'h0, 32'h3, "FAULT after clearing");
    for (int i = 0; i < 8; i++)
      issue(random_txn(chance(500), -1, -1, 0));
  endtask

  // wake: first access after the root gates have closed

  task automatic idle_period();
    drain(8000, "before an idle period");
    fab_cycles(300);
  endtask

  function automatic int link_latency(niu_ref_txn t);
    return int'((t.link_head_time - t.accept_time) / fab_period);
  endfunction

  // The gated branches close a few cycles after the last activity, so these steps start each access, incoming
  // configuration read and reset at every offset from the previous answer, with the gate open, closing and closed.
  task automatic wake_offsets(int warm_read, int warm_write, int warm_config);
    niu_ref_txn t;
    niu_ref_config c;
    int latency;
    real issued;

    // ACKs go out with each answer's tail, so that none is still waiting to delay the next packet
    cfg_write(REG_ACK_COALESCE, 32'h0020_0000);

    // reads and writes, W before AW in one of three
    drain(8000, "before the offset sweep");
    for (int k = 0; k < 14; k++) begin
      for (int kind = 0; kind < 3; kind++) begin
        t = kind == 0 ? make_read(4'(k), node_addr(3, 'h80 * k), 8'd0, 3'd3, 2'd1)
                      : make_write(4'(k), node_addr(3, 'h80 * k + 'h40), 8'd0, 3'd3, 2'd1, 0);
        t.w_early = kind == 2;
        issued = $realtime;
        issue(t);
        host_cycles(2);
        if (t.state == TX_QUEUED || t.accept_time - issued > 1.5 * host_period)
          fail($sformatf("an access %0d host_clk cycles after the previous answer was not taken at once", k));
        while (t.done_time == 0.0)
          @(negedge host_clk);
        latency = link_latency(t);
        if (latency > (t.write ? warm_write : warm_read) + 1)
          fail($sformatf("the %s %0d host_clk cycles after the previous answer took %0d cycles to the link, %0d when warm",
                         t.write ? "write" : "read", k, latency, t.write ? warm_write : warm_read));
        host_cycles(k);
      end
    end
    cfg_write(REG_ACK_COALESCE, 32'h0020_0010);

    // configuration reads from the safety manager
    drain(8000, "before the configuration sweep");
    for (int k = 0; k < 80; k++) begin
      read_id_register(c);
      if (c.result != 32'h4E49_0001 || int'(c.response_cycle - c.tail_cycle) > warm_config + 1)
        fail($sformatf("configuration read %0d cycles after the previous one: data %h after %0d cycles (warm %0d)", k,
                       c.result, c.response_cycle - c.tail_cycle, warm_config));
      fab_cycles(k);
    end

    // each reset alone
    for (int k = 0; k < 14; k++) begin
      drain(8000, "before a host reset");
      t = make_read(4'(k), node_addr(3, 'h80 * k), 8'd0, 3'd3, 2'd1);
      issue(t);
      while (t.done_time == 0.0)
        @(negedge host_clk);
      host_cycles(k);
      pulse_host_reset(4.0 * host_period, 1'b0);
      access_after_reset(4, 4'(k));
    end
    for (int k = 0; k < 80; k += 6) begin
      drain(8000, "before a fabric reset");
      read_id_register(c);
      fab_cycles(k);
      pulse_fab_reset(4.0 * fab_period);
      access_after_reset(4, 4'(k % 16));
    end
  endtask

  task automatic run_wake();
    niu_ref_txn t;
    niu_ref_config c;
    int warm_read;
    int warm_write;
    int warm_config;
    int latency;
    bit [1:0] resp;
    bit [31:0] value;
    longint acks0;
    real issued;

    // warm figures
    warm_read = 0;
    warm_write = 0;
    for (int i = 0; i < 12; i++) begin
      t = make_read(4'd1, node_addr(2, 'h100 * i), 8'd0, 3'd3, 2'd1);
      issue(t);
      drain(2000, "warm read");
      if (link_latency(t) > warm_read)
        warm_read = link_latency(t);
      t = make_write(4'd1, node_addr(2, 'h100 * i), 8'd0, 3'd3, 2'd1, 0);
      issue(t);
      drain(2000, "warm write");
      if (link_latency(t) > warm_write)
        warm_write = link_latency(t);
    end
    warm_config = 0;
    for (int i = 0; i < 3; i++) begin
      read_id_register(c);
      if (int'(c.response_cycle - c.tail_cycle) > warm_config)
        warm_config = int'(c.response_cycle - c.tail_cycle);
    end

    // a read first, then a write, each after the gates have closed
    for (int i = 0; i < 4; i++) begin
      idle_period();
      #(host_period * real'(random_below(100)) / 100.0);
      t = i % 2 == 0 ? make_read(4'(i), node_addr(3, 'h40 * i), 8'd0, 3'd3, 2'd1)
                     : make_write(4'(i), node_addr(3, 'h40 * i), 8'd0, 3'd3, 2'd1, 0);
      issued = $realtime;
      issue(t);
      host_cycles(2);
      if (t.state == TX_QUEUED || t.accept_time - issued > 1.5 * host_period)
        fail("the first access after an idle period was not taken at once");
      drain(2000, "first access after idle");
      latency = link_latency(t);
      $display("wake: %s after idle reached the link in %0d cycles (warm %0d)", t.write ? "write" : "read", latency,
               t.write ? warm_write : warm_read);
      if (latency > (t.write ? warm_write : warm_read) + 1)
        fail($sformatf("the %s after an idle period took %0d cycles to the link, %0d when warm",
                       t.write ? "write" : "read", latency, t.write ? warm_write : warm_read));
    end

    // an incoming flit first: a configuration read from the safety manager
    idle_period();
    read_id_register(c);
    $display("wake: configuration read after idle answered in %0d cycles (warm %0d)", c.response_cycle - c.tail_cycle,
             warm_config);
    if (c.result != 32'h4E49_0001 || int'(c.response_cycle - c.tail_cycle) > warm_config + 1)
      fail($sformatf("configuration read after idle: data %h after %0d cycles (warm %0d)", c.result,
                     c.response_cycle - c.tail_cycle, warm_config));

    // an answer nobody asked for, after idle: acknowledged and dropped
    idle_period();
    acks0 = fabric.node_acks[5];
    fabric.send_stray(5, 1'b1, 4'd2, 8'd0, host_epoch);
    drain(2000, "stray answer after idle");
    if (fabric.node_acks[5] == acks0)
      fail("an unrequested answer after idle was not acknowledged");

    // each reset alone while idle
    idle_period();
    pulse_host_reset(4.0 * host_period, 1'b0);
    access_after_reset(4, 4'd4);
    idle_period();
    pulse_fab_reset(4.0 * fab_period);
    access_after_reset(4, 4'd5);
    idle_period();
    double_reset = 1'b1;
    fabric.port_reset();
    fork
      pulse_host_reset(4.0 * host_period, 1'b1);
      pulse_fab_reset(4.0 * fab_period);
    join
    double_reset = 1'b0;
    access_after_reset(4, 4'd6);

    wake_offsets(warm_read, warm_write, warm_config);
  endtask

  // a write whose beats pause while reads go on

  task automatic run_pause();
    niu_ref_txn w;
    niu_ref_txn follower;
    niu_ref_txn reads [$];
    int pauses [4];
    int lens [4];

    pauses = '{5, 0, 15, 9};
    for (int round = 0; round < 4; round++) begin
      reads.delete();
      w = make_write(4'd2, node_addr(1, 'h4000 + 'h200 * round), 8'd15, 3'd3, 2'd1, round % 2);
      w.pause_after = pauses[round];
      w.pause_ns = both_domains_ns(2000.0);
      w.w_early = round == 3;
      issue(w);
      follower = make_write(4'd3, node_addr(5, 'h4000 + 'h200 * round), 8'd3, 3'd3, 2'd1, 0);
      issue(follower);
      while (w.state == TX_QUEUED)
        @(negedge host_clk);
      host_cycles(20);
      for (int i = 0; i < 8; i++) begin
        reads.push_back(make_read(4'(4 + i), node_addr(2 + i % 3, 'h100 * i), 8'd7, 3'd3, 2'd1));
        issue(reads[i]);
      end
      drain(8000, "paused write");
      foreach (reads[i])
        if (reads[i].done_time > w.w_last_time)
          fail($sformatf("read %0d finished at %0.1f ns, after the paused write's last beat at %0.1f ns", i,
                         reads[i].done_time, w.w_last_time));
      if (w.link_head_time < w.w_last_time)
        fail($sformatf("paused write left at %0.1f ns, before its last beat at %0.1f ns", w.link_head_time,
                       w.w_last_time));
      if (w.link_cycles != (w.link_strobes ? 19 : 17))
        fail($sformatf("paused write took %0d cycles on the link", w.link_cycles));
    end

    // the last beat held back while reads wait to leave: the packet leaves only once that beat is in, whatever the
    // burst length, and the reads around it are not held up
    lens = '{0, 1, 3, 15};
    fabric.latency_min[7] = 150;
    fabric.latency_max[7] = 150;
    for (int round = 0; round < 16; round++) begin
      reads.delete();
      for (int i = 0; i < 4; i++)
        issue(make_read(4'(8 + i), node_addr(7, 'h100 * i + 'h1000 * round), 8'd0, 3'd3, 2'd1));
      w = make_write(4'd2, node_addr(1, 'h8000 + 'h200 * round), 8'(lens[round % 4]), 3'd3, 2'd1, round / 8);
      w.pause_after = lens[round % 4];
      w.pause_ns = both_domains_ns(600.0);
      issue(w);
      while (w.state == TX_QUEUED || host.w_pause_until < $realtime)
        @(negedge host_clk);
      // reads offered from a few cycles before the last beat to a few after it
      while ($realtime < host.w_pause_until - host_period * real'(6 - round % 8))
        @(negedge host_clk);
      for (int i = 0; i < 6; i++) begin
        reads.push_back(make_read(4'(i), node_addr(2 + i % 3, 'h40 * i + 'h1000 * round), 8'd0, 3'd3, 2'd1));
        issue(reads[i]);
      end
      drain(8000, "last beat held back");
      if (w.link_head_time < w.w_last_time)
        fail($sformatf("write of %0d beats left at %0.1f ns, before its last beat at %0.1f ns", w.len + 1, w.link_head_time,
                       w.w_last_time));
      if (w.link_cycles != w.len + 2 + (w.link_strobes ? (w.len + 8) / 8 : 0))
        fail($sformatf("write of %0d beats with its last beat held back took %0d cycles on the link", w.len + 1,
                       w.link_cycles));
    end
  endtask

  // random traffic, errors and latencies

  task automatic run_random();
    niu_ref_txn t;
    bit [31:0] value;

    for (int n = 0; n < 16; n++) begin
      fabric.latency_min[n] = random_range(1, 40);
      fabric.latency_max[n] = fabric.latency_min[n] + random_range(0, 200);
    end
    fabric.ack_latency = random_range(1, 40);
    fabric.ack_interval = random_range(1, 16);
    fabric.idle_between = random_range(0, 100);
    fabric.idle_inside = random_range(0, 40);
    fabric.control_inside = random_range(0, 300);
    fabric.error_responses = 30;
    fabric.reorder = 1'b1;
    fabric.random_order = 1'b1;
    fabric.in_fault_rate = random_range(2, 6);
    fabric.out_fault_rate = random_range(2, 6);
    host.bready_rate = random_range(400, 1000);
    host.rready_rate = random_range(400, 1000);
    host.aw_gap_rate = random_range(0, 300);
    host.ar_gap_rate = random_range(0, 300);
    host.w_gap_rate = random_range(0, 200);
    for (int i = 0; i < 400; i++) begin
      t = random_txn(chance(500), chance(300) ? random_below(3) : -1, -1, 20);
      t.w_early = chance(200);
      issue(t);
      if (i % 80 == 40)
        cfg_expect(REG_ID, 32'h4E49_0001, 32'hFFFF_FFFF, "ID during random traffic");
      wait_issued(random_range(2, 12));
    end
  endtask

  initial begin
    armed = 1'b0;
    finished = 1'b0;
    fab_rst_n = 1'b0;
    host_rst_n = 1'b0;
    last_reset_edge = 0.0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    verbose = $test$plusargs("verbose");
    start_run();
    default_settings();
    case (test_name)
      "workload":     run_workload();
      "idle":         run_idle();
      "bursts":       run_bursts();
      "link_errors":  run_link_errors();
      "multi_source": run_multi_source();
      "host_reset":   run_host_reset();
      "fab_reset":    run_fab_reset();
      "both_resets":  run_both_resets();
      "config":       run_config();
      "wake":         run_wake();
      "pause":        run_pause();
      "random":       run_random();
      default:        fail($sformatf("no run named %s", test_name));
    endcase
    drain(40000, "end of run");
    end_run();
  end

endmodule
