// Root gate testbench of lonavala_niu: each gated branch stops while its domain is idle
package tb_gating_pkg;

  localparam int FAB_GATED  = 0;
  localparam int HOST_GATED = 1;
  localparam int FAB_ON     = 2;
  localparam int HOST_ON    = 3;
  localparam int FAB_SCAN   = 4;
  localparam int HOST_SCAN  = 5;
  localparam int GATES      = 6;

  longint gate_edges [GATES];
  int     gate_probes [GATES];

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  // The controllers' gates keep these names in the RTL and in the flattened netlist alike
  function automatic int gate_role(string path);
    if (contains(path, "u_fab_occ.u_fast_gated_gate"))
      return FAB_GATED;
    if (contains(path, "u_host_occ.u_fast_gated_gate"))
      return HOST_GATED;
    if (contains(path, "u_fab_occ.u_fast_on_gate"))
      return FAB_ON;
    if (contains(path, "u_host_occ.u_fast_on_gate"))
      return HOST_ON;
    if (contains(path, "u_fab_occ.u_scan_gate"))
      return FAB_SCAN;
    if (contains(path, "u_host_occ.u_scan_gate"))
      return HOST_SCAN;
    return -1;
  endfunction

endpackage

// Edge counter on the output of a kit clock gate
module tb_gate_probe (
  input logic gclk
);

  import tb_gating_pkg::*;

  int role;

  initial begin
    role = gate_role($sformatf("%m"));
    if (role >= 0)
      gate_probes[role]++;
  end

  always @(posedge gclk)
    if (role >= 0)
      gate_edges[role]++;

endmodule

bind sky130_fd_sc_hd__dlclkp_1 tb_gate_probe u_probe (.gclk(GCLK));

module tb_lonavala_niu_gating;

  import niu_ref_pkg::*;
  import tb_gating_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // Cycles of the domain's own clock from the last activity to the last edge of its gated branch, and from an
  // incoming request to the first edge. The RTL takes at most 20 and 1.
  localparam int CLOSE_LIMIT = 32;
  localparam int OPEN_LIMIT  = 3;

  real  fab_period;
  real  host_period;
  logic fab_clk;
  logic host_clk;
  logic scan_clk;
  logic fab_rst_n;
  logic host_rst_n;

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

  string test_name;
  int    seed;
  bit    armed;
  bit    finished;

  // Clocks. A stopped clock finishes its high phase and stays low.
  bit fab_clk_stop;
  bit host_clk_stop;
  bit scan_clk_stop;

  initial begin
    fab_period = 12.0;
    void'($value$plusargs("period_ns=%f", fab_period));
    host_period = 13.333;
    void'($value$plusargs("host_period_ns=%f", host_period));
    fab_period_ns = fab_period;
    host_period_ns = host_period;
    fab_clk = 1'b0;
    #3.1;
    forever begin
      #(fab_period / 2.0);
      if (fab_clk || !fab_clk_stop)
        fab_clk = ~fab_clk;
    end
  end

  initial begin
    host_clk = 1'b0;
    #5.7;
    forever begin
      #(host_period / 2.0);
      if (host_clk || !host_clk_stop)
        host_clk = ~host_clk;
    end
  end

  initial begin
    scan_clk = 1'b0;
    #11.3;
    forever begin
      #20.0;
      if (scan_clk || !scan_clk_stop)
        scan_clk = ~scan_clk;
    end
  end

  initial begin
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_domain = 1'b0;
    scan_in_fab = '0;
    scan_in_host = '0;
  end

  always @(negedge host_clk)
    host_cycle++;

  // Activity as the ports show it. Anything outstanding keeps both domains busy, since its answer crosses both.
  function automatic bit requests_pending();
    return outstanding() > 0 || host_aw_queue.size() > 0 || host_ar_queue.size() > 0 || host_w_queue.size() > 0 ||
           config_queue.size() > 0 || fab_rst_n !== 1'b1 || host_rst_n !== 1'b1 || scan_mode !== 1'b0;
  endfunction

  function automatic bit axi_active();
    return axi_awvalid !== 1'b0 || axi_wvalid !== 1'b0 || axi_arvalid !== 1'b0 || axi_bvalid !== 1'b0 ||
           axi_rvalid !== 1'b0;
  endfunction

  // Gate watch, one for each domain
  int     quiet [2];
  longint edges_seen [2];
  int     last_edge_quiet [2];
  int     close_max [2];
  int     closed_periods [2];
  int     waiting [2];
  int     open_max [2];
  bit     request_seen [2];
  int     gated_quiet [2];
  bit     reset_seen [2];
  longint reset_edges [2];

  // A reset of either domain is activity from the moment it asserts, whatever the phase of the clocks. The watches run
  // at falling edges, so each domain keeps the assertion and its gate's edge count at that moment for its next watch.
  always @(negedge fab_rst_n or negedge host_rst_n)
    for (int d = 0; d < 2; d++)
      if (!reset_seen[d]) begin
        reset_seen[d] = 1'b1;
        reset_edges[d] = gate_edges[d];
      end

  function automatic string domain_name(int d);
    return d == FAB_GATED ? "fabric" : "host";
  endfunction

  function automatic string branch_name(int role);
    if (role < 2)
      return {domain_name(role % 2), " gated"};
    if (role < 4)
      return {domain_name(role % 2), " always-on"};
    return {domain_name(role % 2), " scan"};
  endfunction

  // Activity in domain d ends its quiet count; a count that outlasted the close limit was a closed period
  function automatic void activity(int d);
    if (quiet[d] > CLOSE_LIMIT && last_edge_quiet[d] >= 0) begin
      if (last_edge_quiet[d] > close_max[d])
        close_max[d] = last_edge_quiet[d];
      closed_periods[d]++;
    end
    quiet[d] = 0;
    last_edge_quiet[d] = -1;
  endfunction

  // One cycle of domain d. busy is any activity in the cycle, and request an incoming request that must open the gate.
  function automatic void watch(int d, bit busy, bit request);
    bit ticked;
    ticked = gate_edges[d] != edges_seen[d];

    // A reset since the last watch: edges before it are judged against the quiet count, then the reset ends the count,
    // so that the edges it opens are not judged as running without activity
    if (armed && reset_seen[d]) begin
      if (reset_edges[d] != edges_seen[d] && quiet[d] > CLOSE_LIMIT)
        fail($sformatf("%s gated branch still running %0d cycles after the last activity", domain_name(d), quiet[d]));
      activity(d);
    end
    reset_seen[d] = 1'b0;
    edges_seen[d] = gate_edges[d];
    if (!armed)
      return;

    // closing
    if (ticked) begin
      if (quiet[d] > CLOSE_LIMIT)
        fail($sformatf("%s gated branch still running %0d cycles after the last activity", domain_name(d), quiet[d]));
      last_edge_quiet[d] = quiet[d];
      gated_quiet[d] = 0;
    end else begin
      gated_quiet[d]++;
    end
    if (busy)
      activity(d);
    else
      quiet[d]++;

    // opening, after the branch has been stopped for a while
    if (request && !request_seen[d] && gated_quiet[d] > CLOSE_LIMIT) begin
      request_seen[d] = 1'b1;
      waiting[d] = 0;
    end else if (request_seen[d]) begin
      waiting[d]++;
      if (ticked) begin
        if (waiting[d] > open_max[d])
          open_max[d] = waiting[d];
        request_seen[d] = 1'b0;
      end else if (waiting[d] > OPEN_LIMIT) begin
        fail($sformatf("%s gated branch not running %0d cycles after a request", domain_name(d), waiting[d]));
        request_seen[d] = 1'b0;
      end
    end
  endfunction

  always @(negedge fab_clk)
    watch(FAB_GATED, requests_pending() || axi_active() || link_in_flit !== '0 || link_out_flit !== '0,
          link_in_flit !== '0);

  always @(negedge host_clk)
    watch(HOST_GATED, requests_pending() || axi_active(), axi_awvalid === 1'b1 || axi_arvalid === 1'b1);

  // watchdog
  real time_limit_ns;

  always @(negedge fab_clk)
    if (armed && !finished && $realtime > time_limit_ns) begin
      fail($sformatf("watchdog: run still going at %0.0f ns", $realtime));
      end_run();
    end

  // steps

  task automatic fab_cycles(int n);
    repeat (n) @(negedge fab_clk);
  endtask

  task automatic host_cycles(int n);
    repeat (n) @(negedge host_clk);
  endtask

  function automatic bit [31:0] node_addr(int node, int offset);
    return {node[3:0], 28'(offset)};
  endfunction

  task automatic drain(int limit, string what);
    int n;
    n = 0;
    while (!(outstanding() == 0 && host_w_queue.size() == 0 && host.quiet() && fabric.streams_idle())) begin
      @(negedge fab_clk);
      n++;
      if (n > limit) begin
        fail($sformatf("%s: not settled after %0d cycles, %0d outstanding", what, n, outstanding()));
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
      if (n > limit) begin
        fail($sformatf("link not up %0d cycles after reset", n));
        return;
      end
    end
  endtask

  // An idle period long enough for both gates to close and be seen closed
  task automatic idle_period(string what);
    drain(8000, what);
    fab_cycles(4 * CLOSE_LIMIT + 40);
    if (gated_quiet[FAB_GATED] < 2 * CLOSE_LIMIT)
      fail($sformatf("%s: fabric gated branch ran %0d cycles ago", what, gated_quiet[FAB_GATED]));
    if (gated_quiet[HOST_GATED] < 2 * CLOSE_LIMIT)
      fail($sformatf("%s: host gated branch ran %0d cycles ago", what, gated_quiet[HOST_GATED]));
  endtask

  task automatic start_run();
    model_init();
    seed_random(seed);
    time_limit_ns = 1.0e6;
    for (int d = 0; d < 2; d++) begin
      quiet[d] = 0;
      last_edge_quiet[d] = -1;
      close_max[d] = 0;
      closed_periods[d] = 0;
      open_max[d] = 0;
      request_seen[d] = 1'b0;
      gated_quiet[d] = 0;
    end
    fab_rst_n = 1'b0;
    host_rst_n = 1'b0;
    fab_reset_active = 1'b1;
    host_reset_active = 1'b1;
    fab_reset_time = 0.0;
    host_reset_time = 0.0;
    #(10.0 * host_period + 1.7);
    for (int role = 0; role < GATES; role++)
      if (gate_probes[role] != 1)
        fail($sformatf("%0d probes on the %s branch gate, expected one", gate_probes[role], branch_name(role)));
    armed = 1'b1;
    fabric.armed = 1'b1;
    host.armed = 1'b1;
    host_rst_n = 1'b1;
    host_reset_active = 1'b0;
    host_reset_release_time = $realtime;
    #(2.3 * fab_period);
    fab_rst_n = 1'b1;
    fab_reset_active = 1'b0;
    fab_reset_release_time = $realtime;
    host_epoch = 2'd0;
    host_epoch_known = 1'b1;
    wait_link_up(400);
    fabric.set_defaults();
    host.bready_rate = 1000;
    host.rready_rate = 1000;
    host.aw_gap_rate = 0;
    host.ar_gap_rate = 0;
    host.w_gap_rate = 0;
  endtask

  task automatic end_run();
    if (finished)
      return;
    finished = 1'b1;
    for (int d = 0; d < 2; d++) begin
      $display("%s gated branch closed %0d times, at most %0d cycles after the last activity, and opened at most %0d cycles after a request",
               domain_name(d), closed_periods[d], close_max[d], open_max[d]);
      if (closed_periods[d] == 0)
        fail($sformatf("%s gated branch never closed", domain_name(d)));
    end
    $display("run %s seed %0d: %0d reads, %0d writes, %0.1f us", test_name, seed, reads_done, writes_done,
             $realtime / 1000.0);
    if (errors > 0) begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  task automatic pulse_fab_reset(real length_ns);
    fab_rst_n = 1'b0;
    fab_reset_active = 1'b1;
    fab_reset_event($realtime);
    config_defaults();
    #(length_ns);
    fab_rst_n = 1'b1;
    fab_reset_active = 1'b0;
    fab_reset_release_time = $realtime;
  endtask

  task automatic pulse_host_reset(real length_ns, bit with_fabric);
    host_rst_n = 1'b0;
    host_reset_active = 1'b1;
    host_reset_event($realtime, with_fabric);
    #(length_ns);
    host_rst_n = 1'b1;
    host_reset_active = 1'b0;
    host_reset_release_time = $realtime;
  endtask

  task automatic config_access(bit write, int index, bit [31:0] data);
    niu_ref_config c;
    c = new;
    c.write = write;
    c.index = index;
    c.data = data;
    c.node = 15;
    config_queue.push_back(c);
    while (!c.done)
      @(negedge fab_clk);
  endtask

  // Both resets together, with the fabric's port of the block, as the SoC does after test
  task automatic reset_both();
    double_reset = 1'b1;
    fabric.port_reset();
    host_epoch_other = host_epoch + 2'd1;
    fork
      pulse_host_reset(4.0 * host_period, 1'b1);
      pulse_fab_reset(4.0 * fab_period);
    join
    double_reset = 1'b0;
    wait_link_up(2000);
  endtask

  // Each reset must act at once, also with its clock stopped. fault_shadow is set first in the fabric domain, and
  // a read beat is left waiting with RREADY low in the host domain.
  task automatic stopped_clock_fab_reset();
    int n;
    config_access(1'b1, REG_SELFTEST, 32'h1);
    issue(make_read(4'd3, node_addr(4, 'h300), 8'd0, 3'd3, 2'd1));
    n = 0;
    while (fault_shadow !== 1'b1 && n < 200) begin
      @(negedge fab_clk);
      n++;
    end
    if (fault_shadow !== 1'b1)
      fail("fault_shadow did not rise with SELFTEST bit 0");
    drain(4000, "read with SELFTEST bit 0");
    fab_clk_stop = 1'b1;
    #(3.0 * fab_period);
    pulse_fab_reset(4.0 * fab_period);
    if (fault_shadow !== 1'b0)
      fail("fault_shadow not cleared by a fabric reset while fab_clk was stopped");
    if (link_out_flit !== '0)
      fail($sformatf("link_out_flit not idle after a fabric reset while fab_clk was stopped: %h", link_out_flit));
    #(2.0 * fab_period);
    fab_clk_stop = 1'b0;
    wait_link_up(2000);
  endtask

  task automatic stopped_clock_host_reset();
    host.rready_rate = 0;
    issue(make_read(4'd4, node_addr(5, 'h400), 8'd3, 3'd3, 2'd1));
    while (axi_rvalid !== 1'b1)
      @(negedge host_clk);
    host_clk_stop = 1'b1;
    #(3.0 * host_period);
    pulse_host_reset(4.0 * host_period, 1'b0);
    if ({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid} !== 5'b00000)
      fail($sformatf("AXI READY or VALID still high after a host reset while host_clk was stopped: %b",
                     {axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid}));
    #(2.0 * host_period);
    host_clk_stop = 1'b0;
    host.rready_rate = 1000;
    wait_link_up(2000);
  endtask

  // runs

  task automatic run_idle();
    idle_period("after link init");

    // reads and writes, each after an idle period
    for (int i = 0; i < 4; i++) begin
      #(host_period * real'(random_below(100)) / 100.0);
      if (i % 2 == 0)
        issue(make_read(4'(i), node_addr(3, 'h40 * i), 8'(4 * i), 3'd3, 2'd1));
      else
        issue(make_write(4'(i), node_addr(3, 'h40 * i), 8'(4 * i), 3'd3, 2'd1, 0));
      idle_period("single access");
    end

    // an incoming configuration read, which the host domain never sees
    config_access(1'b0, REG_ID, 32'h0);
    idle_period("configuration read");

    // a burst of mixed traffic from several nodes
    for (int i = 0; i < 24; i++) begin
      issue(make_write(4'(i % 16), node_addr(i % 5, 'h1000 + 'h100 * i), 8'(random_below(16)), 3'd3, 2'd1,
                       random_below(2)));
      issue(make_read(4'(i % 16), node_addr(5 + i % 5, 'h2000 + 'h100 * i), 8'(random_below(16)), 3'd3, 2'd1));
    end
    idle_period("mixed traffic");
  endtask

  task automatic run_resets();
    idle_period("after link init");

    // each reset alone while idle, then an access
    pulse_host_reset(4.0 * host_period, 1'b0);
    idle_period("host reset");
    issue(make_read(4'd1, node_addr(2, 'h100), 8'd3, 3'd3, 2'd1));
    idle_period("read after the host reset");
    pulse_fab_reset(4.0 * fab_period);
    wait_link_up(2000);
    idle_period("fabric reset");
    issue(make_write(4'd2, node_addr(2, 'h200), 8'd7, 3'd3, 2'd1, 0));
    idle_period("write after the fabric reset");

    // each reset alone with its clock stopped
    stopped_clock_fab_reset();
    idle_period("fabric reset with fab_clk stopped");
    stopped_clock_host_reset();
    idle_period("host reset with host_clk stopped");
    issue(make_read(4'd5, node_addr(6, 'h500), 8'd1, 3'd3, 2'd1));
    issue(make_write(4'd6, node_addr(6, 'h600), 8'd1, 3'd3, 2'd1, 0));
    idle_period("access after the resets with stopped clocks");
  endtask

  // Each reset asserted at eight phases across its own clock's period, timed from a falling edge, every time after an
  // idle period that leaves both gated branches stopped: the host reset against host_clk, the fabric reset against
  // fab_clk, and both together against each clock
  localparam int PHASES = 8;

  task automatic reset_phase(string what, bit host_clock, int phase);
    real period;
    period = host_clock ? host_period : fab_period;
    if (host_clock)
      @(negedge host_clk);
    else
      @(negedge fab_clk);
    #(period * (real'(phase) + 0.5) / real'(PHASES));
    $display("%0.3f ns: %s at phase %0d of %0d of %s, %0.3f ns after its falling edge", $realtime, what, phase, PHASES,
             host_clock ? "host_clk" : "fab_clk", period * (real'(phase) + 0.5) / real'(PHASES));
  endtask

  task automatic run_reset_phases();
    idle_period("after link init");
    for (int p = 0; p < PHASES; p++) begin
      reset_phase("host reset", 1'b1, p);
      pulse_host_reset(4.0 * host_period, 1'b0);
      idle_period($sformatf("host reset at phase %0d of %0d", p, PHASES));
    end
    for (int p = 0; p < PHASES; p++) begin
      reset_phase("fabric reset", 1'b0, p);
      pulse_fab_reset(4.0 * fab_period);
      wait_link_up(2000);
      idle_period($sformatf("fabric reset at phase %0d of %0d", p, PHASES));
    end
    for (int p = 0; p < 2 * PHASES; p++) begin
      reset_phase("both resets", p < PHASES, p % PHASES);
      reset_both();
      idle_period($sformatf("both resets at phase %0d of %0d of %s", p % PHASES, PHASES,
                            p < PHASES ? "host_clk" : "fab_clk"));
    end
    issue(make_read(4'd7, node_addr(7, 'h700), 8'd3, 3'd3, 2'd1));
    issue(make_write(4'd8, node_addr(7, 'h800), 8'd3, 3'd3, 2'd1, 0));
    idle_period("access after the phased resets");
  endtask

  // Scan patterns as the SoC test controller runs them. The scan gates pass every scan_clk edge after the first
  // four, and capture passes exactly two pulses of the named domain on both of its branches and none elsewhere.
  task automatic scan_cycles(int n);
    repeat (n) @(negedge scan_clk);
  endtask

  task automatic mark_edges(output longint marks [GATES]);
    for (int role = 0; role < GATES; role++)
      marks[role] = gate_edges[role];
  endtask

  task automatic check_shift(longint marks [GATES], int shift_cycles);
    for (int role = 0; role < GATES; role++)
      if (gate_edges[role] - marks[role] != (role < FAB_SCAN ? 0 : shift_cycles))
        fail($sformatf("shift of %0d cycles: %0d edges on the %s branch", shift_cycles, gate_edges[role] - marks[role],
                       branch_name(role)));
  endtask

  task automatic scan_pattern(bit domain, int shift_cycles);
    longint marks [GATES];

    mark_edges(marks);
    scan_clk_stop = 1'b0;
    scan_en = 1'b1;
    scan_cycles(4 + shift_cycles);
    scan_clk_stop = 1'b1;
    #60.0;
    check_shift(marks, shift_cycles);

    // capture
    mark_edges(marks);
    scan_domain = domain;
    scan_en = 1'b0;
    if (domain)
      host_cycles(16);
    else
      fab_cycles(16);
    for (int role = 0; role < GATES; role++)
      if (gate_edges[role] - marks[role] != ((role < FAB_SCAN && role % 2 == int'(domain)) ? 2 : 0))
        fail($sformatf("capture of the %s domain: %0d pulses on the %s branch", domain_name(int'(domain)),
                       gate_edges[role] - marks[role], branch_name(role)));
  endtask

  task automatic run_capture();
    longint marks [GATES];

    idle_period("after link init");
    scan_clk_stop = 1'b1;
    #60.0;
    scan_mode = 1'b1;
    host_cycles(8);
    scan_pattern(1'b0, 24);
    scan_pattern(1'b1, 24);
    scan_pattern(1'b1, 8);
    scan_pattern(1'b0, 8);

    // shift out, then leave test
    mark_edges(marks);
    scan_clk_stop = 1'b0;
    scan_en = 1'b1;
    scan_cycles(4 + 24);
    scan_clk_stop = 1'b1;
    #60.0;
    check_shift(marks, 24);
    mark_edges(marks);
    scan_en = 1'b0;
    scan_mode = 1'b0;
    reset_both();
    for (int role = 0; role < FAB_SCAN; role++)
      if (gate_edges[role] == marks[role])
        fail($sformatf("no edge on the %s branch after test", branch_name(role)));
    for (int role = FAB_SCAN; role < GATES; role++)
      if (gate_edges[role] != marks[role])
        fail($sformatf("%0d edges on the %s branch after test", gate_edges[role] - marks[role], branch_name(role)));
    scan_clk_stop = 1'b0;
    for (int i = 0; i < 8; i++) begin
      issue(make_write(4'(i), node_addr(1 + i % 3, 'h3000 + 'h100 * i), 8'(2 * i), 3'd3, 2'd1, 0));
      issue(make_read(4'(i), node_addr(1 + i % 3, 'h3000 + 'h100 * i), 8'(2 * i), 3'd3, 2'd1));
    end
    idle_period("traffic after test");
  endtask

  initial begin
    armed = 1'b0;
    finished = 1'b0;
    fab_rst_n = 1'b0;
    host_rst_n = 1'b0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "idle";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    verbose = $test$plusargs("verbose");
    start_run();
    case (test_name)
      "idle":    run_idle();
      "resets":  run_resets();
      "capture": run_capture();
      "reset_phases": run_reset_phases();
      default:   fail($sformatf("no run named %s", test_name));
    endcase
    drain(8000, "end of run");
    end_run();
  end

endmodule
