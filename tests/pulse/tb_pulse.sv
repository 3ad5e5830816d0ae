// Clock controller pulse check through the scan test sequence
`timescale 1ns/1ps

module tb_pulse;

  localparam realtime NOMINAL_FAB_PERIOD = 12.0;
  localparam realtime HOST_PERIOD = 13.333;
  localparam realtime SCAN_PERIOD = 40.0;
  localparam realtime TESTER_WINDOW = 16.0;
  // The first session shifts the longest chain of the final netlist in full, the others a few cycles
  localparam int LONGEST_CHAIN = 869;

  // Segments of the sequence, one per state of the test ports
  localparam int SEGMENT_FUNC      = 0;
  localparam int SEGMENT_ENTRY     = 1;
  localparam int SEGMENT_LOAD_WAIT = 2;
  localparam int SEGMENT_SHIFT     = 3;
  localparam int SEGMENT_STOP      = 4;
  localparam int SEGMENT_CAPTURE   = 5;
  localparam int SEGMENT_EXIT      = 6;

  // Switch groups for the width report
  localparam int GROUP_START         = 0;
  localparam int GROUP_FUNC_SHIFT    = 1;
  localparam int GROUP_SHIFT_CAPTURE = 2;
  localparam int GROUP_CAPTURE_SHIFT = 3;
  localparam int GROUP_SHIFT_FUNC    = 4;
  localparam int GROUPS              = 5;

  // Switches placed at chosen clock phases
  localparam int SWITCH_TEST    = 0;
  localparam int SWITCH_LOAD    = 1;
  localparam int SWITCH_CAPTURE = 2;
  localparam int SWITCH_UNLOAD  = 3;
  localparam int SWITCH_LEAVE   = 4;
  localparam int SWITCH_FUNC    = 5;
  localparam int SWITCHES       = 6;

  // DUT ports
  logic        fab_clk;
  logic        fab_rst_n;
  logic [79:0] link_in_flit;
  logic [79:0] link_out_flit;
  logic        host_clk;
  logic        host_rst_n;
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
  logic        scan_clk;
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

  // Controller outputs: fab on, fab gated, host on, host gated
  wire [3:0] probe;
  `include "pulse_probes.svh"

  // Edge log of one clock net
  typedef struct {
    realtime rise;
    realtime fall;
  } pulse_t;

  class edge_log;
    string   name;
    pulse_t  pulses[$];
    realtime rise_at;
    bit      high;
    int      unknowns;
    realtime first_unknown;

    function new(string name);
      this.name = name;
    endfunction

    function void sample(logic value, realtime now, bit armed);
      if (value === 1'b1 && !high) begin
        rise_at = now;
        high = 1'b1;
      end else if (value === 1'b0 && high) begin
        pulses.push_back('{rise_at, now});
        high = 1'b0;
      end else if (value !== 1'b0 && value !== 1'b1 && armed) begin
        if (unknowns == 0)
          first_unknown = now;
        unknowns++;
      end
    endfunction

    function realtime last_rise();
      if (high)
        return rise_at;
      if (pulses.size() == 0)
        return -1.0;
      return pulses[pulses.size() - 1].rise;
    endfunction

    // Index of the last pulse that rose at or before t, or -1
    function int rose_by(realtime t);
      int low = 0;
      int top = pulses.size() - 1;
      int found = -1;
      while (low <= top) begin
        int mid = (low + top) / 2;
        if (pulses[mid].rise <= t) begin
          found = mid;
          low = mid + 1;
        end else begin
          top = mid - 1;
        end
      end
      return found;
    endfunction

    function int count_rises(realtime from, realtime upto);
      return rose_by(upto) - rose_by(from);
    endfunction
  endclass

  edge_log sources[3];
  edge_log outputs[4];
  bit      armed;

  always @(fab_clk)
    if (sources[0] != null)
      sources[0].sample(fab_clk, $realtime, armed);

  always @(host_clk)
    if (sources[1] != null)
      sources[1].sample(host_clk, $realtime, armed);

  always @(scan_clk)
    if (sources[2] != null)
      sources[2].sample(scan_clk, $realtime, armed);

  for (genvar i = 0; i < 4; i++) begin : g_probe
    always @(probe[i])
      if (outputs[i] != null)
        outputs[i].sample(probe[i], $realtime, armed);
  end

  // Run settings
  realtime fab_period = NOMINAL_FAB_PERIOD;
  int      sessions;
  int      patterns;
  int      seed;
  realtime latency;
  realtime tolerance;
  realtime enable_settle;

  // Segment and switch records
  realtime segment_start[$];
  int      segment_kind[$];
  int      segment_group[$];
  int      segment_domain[$];

  typedef struct {
    int      kind;
    realtime at;
    real     phase[3];
  } switch_t;

  switch_t switches[$];
  int      placed[SWITCHES];

  function automatic void new_segment(int kind, int group);
    segment_start.push_back($realtime);
    segment_kind.push_back(kind);
    segment_group.push_back(group);
    segment_domain.push_back(scan_domain);
  endfunction

  function automatic real fraction(real value);
    return value - $floor(value);
  endfunction

  function automatic void record_switch(int kind, bit scan_running);
    switch_t entry;
    entry.kind = kind;
    entry.at = $realtime;
    entry.phase[0] = fraction(($realtime - sources[0].last_rise()) / fab_period);
    entry.phase[1] = fraction(($realtime - sources[1].last_rise()) / HOST_PERIOD);
    entry.phase[2] = scan_running ? fraction(($realtime - sources[2].last_rise()) / SCAN_PERIOD) : -1.0;
    switches.push_back(entry);
  endfunction

  // Clocks: fab and host free-running, scan started and stopped low by the sequence
  initial begin
    fab_clk = 1'b0;
    #1.3;
    forever begin
      fab_clk = 1'b1;
      #(fab_period / 2);
      fab_clk = 1'b0;
      #(fab_period / 2);
    end
  end

  initial begin
    host_clk = 1'b0;
    #4.1;
    forever begin
      host_clk = 1'b1;
      #6.667;
      host_clk = 1'b0;
      #6.666;
    end
  end

  bit scan_run;
  bit scan_stopped;

  initial begin
    scan_clk = 1'b0;
    scan_stopped = 1'b1;
    forever begin
      wait (scan_run);
      scan_stopped = 1'b0;
      while (scan_run) begin
        scan_clk = 1'b1;
        #(SCAN_PERIOD / 2);
        scan_clk = 1'b0;
        #(SCAN_PERIOD / 2);
      end
      scan_stopped = 1'b1;
    end
  end

  task automatic stop_scan_clock();
    #1;
    scan_run = 1'b0;
    wait (scan_stopped);
  endtask

  // Restart the stopped scan clock after a delay that sweeps its phase
  int restarts[SWITCHES];

  task automatic start_scan_clock(int kind, output real phase);
    realtime delay;
    delay = (restarts[kind] % 4 + $urandom_range(50, 950) / 1000.0) * SCAN_PERIOD / 4 + SCAN_PERIOD * $urandom_range(0, 1);
    restarts[kind]++;
    phase = fraction(1.0 - delay / SCAN_PERIOD);
    fork
      begin
        #(delay);
        scan_run = 1'b1;
      end
    join_none
  endtask

  // Wait for a phase of one running clock, taken in turn, so that each switch kind
  // meets every quarter of every clock
  task automatic place_switch(int kind, bit scan_running);
    int count;
    int clocks;
    int which;
    int quarter;
    realtime period;
    count = placed[kind];
    placed[kind]++;
    clocks = scan_running ? 3 : 2;
    which = count % clocks;
    quarter = (count / clocks) % 4;

    // With scan_clk running the tester moves scan_en at most TESTER_WINDOW after a
    // rising edge. Every phase of a fast clock recurs inside that window.
    if (kind == SWITCH_LOAD) begin
      realtime target;
      @(posedge scan_clk);
      if (which == 2) begin
        #((quarter + $urandom_range(20, 980) / 1000.0) * TESTER_WINDOW / 4);
      end else begin
        period = source_period(which);
        target = sources[which].last_rise() + (quarter + $urandom_range(20, 980) / 1000.0) * period / 4;
        while (target <= $realtime)
          target += period;
        #(target - $realtime);
      end
      return;
    end

    case (which)
      0: begin
        @(posedge fab_clk);
        period = fab_period;
      end
      1: begin
        @(posedge host_clk);
        period = HOST_PERIOD;
      end
      default: begin
        @(posedge scan_clk);
        period = SCAN_PERIOD;
      end
    endcase
    #((quarter + $urandom_range(20, 980) / 1000.0) * period / 4);
  endtask

  task automatic shift(int cycles);
    repeat (cycles) begin
      @(negedge scan_clk);
      scan_in_fab = $urandom;
      scan_in_host = $urandom;
    end
    @(posedge scan_clk);
  endtask

  task automatic reset_both();
    fork
      begin
        repeat ($urandom_range(0, 2)) @(posedge fab_clk);
        #($urandom_range(100, int'(fab_period * 1000) - 100) / 1000.0);
        fab_rst_n = 1'b0;
        #(4 * fab_period);
        fab_rst_n = 1'b1;
      end
      begin
        repeat ($urandom_range(0, 2)) @(posedge host_clk);
        #($urandom_range(100, 13200) / 1000.0);
        host_rst_n = 1'b0;
        #(4 * HOST_PERIOD);
        host_rst_n = 1'b1;
      end
    join
  endtask

  // Test sequence, step by step as the integration notes give it, each wait at its minimum
  int sessions_run;

  task automatic session(int domain);
    real phase;
    int cycles;

    // enter test with both domains out of reset
    place_switch(SWITCH_TEST, 1'b1);
    record_switch(SWITCH_TEST, 1'b1);
    scan_mode = 1'b1;
    new_segment(SEGMENT_ENTRY, GROUP_FUNC_SHIFT);
    repeat (8) @(posedge host_clk);

    // first load
    place_switch(SWITCH_LOAD, 1'b1);
    record_switch(SWITCH_LOAD, 1'b1);
    scan_en = 1'b1;
    new_segment(SEGMENT_LOAD_WAIT, GROUP_FUNC_SHIFT);
    repeat (4) @(posedge scan_clk);
    #1;
    new_segment(SEGMENT_SHIFT, GROUP_FUNC_SHIFT);
    cycles = sessions_run == 0 ? LONGEST_CHAIN : $urandom_range(12, 24);
    shift(cycles);

    for (int pattern = 0; pattern < patterns; pattern++) begin
      // capture
      stop_scan_clock();
      new_segment(SEGMENT_STOP, GROUP_SHIFT_CAPTURE);
      #($urandom_range(1000, 9000) / 1000.0);
      scan_domain = domain[0];
      place_switch(SWITCH_CAPTURE, 1'b0);
      record_switch(SWITCH_CAPTURE, 1'b0);
      scan_en = 1'b0;
      new_segment(SEGMENT_CAPTURE, GROUP_SHIFT_CAPTURE);
      if (domain == 0)
        repeat (16) @(posedge fab_clk);
      else
        repeat (16) @(posedge host_clk);

      // unload and load the next pattern
      place_switch(SWITCH_UNLOAD, 1'b0);
      record_switch(SWITCH_UNLOAD, 1'b0);
      scan_en = 1'b1;
      new_segment(SEGMENT_LOAD_WAIT, GROUP_CAPTURE_SHIFT);
      start_scan_clock(SWITCH_UNLOAD, phase);
      switches[switches.size() - 1].phase[2] = phase;
      repeat (4) @(posedge scan_clk);
      #1;
      new_segment(SEGMENT_SHIFT, GROUP_CAPTURE_SHIFT);
      cycles = sessions_run == 0 ? LONGEST_CHAIN : $urandom_range(12, 24);
      shift(cycles);
    end

    sessions_run++;

    // leave test and reset both domains
    stop_scan_clock();
    new_segment(SEGMENT_STOP, GROUP_SHIFT_FUNC);
    place_switch(SWITCH_LEAVE, 1'b0);
    record_switch(SWITCH_LEAVE, 1'b0);
    scan_en = 1'b0;
    new_segment(SEGMENT_EXIT, GROUP_SHIFT_FUNC);
    #($urandom_range(0, 40000) / 1000.0);
    place_switch(SWITCH_FUNC, 1'b0);
    record_switch(SWITCH_FUNC, 1'b0);
    scan_mode = 1'b0;
    new_segment(SEGMENT_FUNC, GROUP_SHIFT_FUNC);
    reset_both();
    start_scan_clock(SWITCH_FUNC, phase);
    repeat (48) @(posedge fab_clk);
  endtask

  // Checks
  int failures;

  function automatic string pad(string text, int width);
    string padded = text;
    while (padded.len() < width)
      padded = {padded, " "};
    return padded;
  endfunction

  function automatic void report(string text, bit pass);
    $display("%s %s", pass ? "PASS" : "FAIL", text);
    if (!pass)
      failures++;
  endfunction

  function automatic int segment_at(realtime t);
    int low = 0;
    int top = segment_start.size() - 1;
    int found = 0;
    while (low <= top) begin
      int mid = (low + top) / 2;
      if (segment_start[mid] <= t) begin
        found = mid;
        low = mid + 1;
      end else begin
        top = mid - 1;
      end
    end
    return found;
  endfunction

  function automatic realtime segment_end(int segment);
    if (segment + 1 < segment_start.size())
      return segment_start[segment + 1];
    return $realtime;
  endfunction

  function automatic realtime source_period(int source);
    case (source)
      0: return fab_period;
      1: return HOST_PERIOD;
      default: return SCAN_PERIOD;
    endcase
  endfunction

  // Pulse of an output matched to the source pulse that made it
  typedef struct {
    realtime rise;
    realtime fall;
    int      source;
    bit      whole;
    int      segment;
    int      group;
  } output_pulse_t;

  output_pulse_t matched[4][$];

  function automatic void match_output(int index);
    int fast = index / 2;
    for (int k = 0; k < outputs[index].pulses.size(); k++) begin
      output_pulse_t entry;
      pulse_t        pulse;
      int            best;
      bit            best_whole;
      pulse = outputs[index].pulses[k];
      entry.rise = pulse.rise;
      entry.fall = pulse.fall;
      entry.segment = segment_at(pulse.rise);
      entry.group = segment_group[segment_at(pulse.fall)];
      best = -1;
      best_whole = 1'b0;
      foreach (sources[s]) begin
        int n;
        bit whole;
        if (s != fast && s != 2)
          continue;
        n = sources[s].rose_by(pulse.rise + tolerance);
        if (n < 0)
          continue;
        if (sources[s].pulses[n].rise < pulse.rise - latency - tolerance)
          continue;
        whole = (pulse.fall >= sources[s].pulses[n].fall - tolerance) &&
                (pulse.fall <= sources[s].pulses[n].fall + latency + tolerance);
        // prefer the source whose fall also matches, then the slower source
        if (best < 0 || (whole && !best_whole) || (whole == best_whole && s == 2)) begin
          best = s;
          best_whole = whole;
        end
      end
      entry.source = best;
      entry.whole = best_whole;
      matched[index].push_back(entry);
    end
  endfunction

  string output_name[4] = '{"u_fab_occ.clk_on", "u_fab_occ.clk_gated", "u_host_occ.clk_on", "u_host_occ.clk_gated"};
  string group_name[GROUPS] = '{"reset and functional", "functional to shift", "shift to capture",
                                "capture to shift", "shift to functional"};
  string source_name[3] = '{"fab_clk", "host_clk", "scan_clk"};
  int    enable_switches[4] = '{SWITCH_LOAD, SWITCH_CAPTURE, SWITCH_UNLOAD, SWITCH_LEAVE};
  string switch_name[SWITCHES] = '{"scan_mode rise", "scan_en rise after entry", "scan_en fall to capture",
                                   "scan_en rise after capture", "scan_en fall to leave", "scan_mode fall"};

  // Every pulse whole and no phase shorter than half the period of its clock
  function automatic void check_widths(int index);
    for (int group = 0; group < GROUPS; group++) begin
      int      count = 0;
      int      strays = 0;
      int      broken = 0;
      int      short_high = 0;
      int      short_low = 0;
      real     high_margin = 1.0e9;
      real     low_margin = 1.0e9;
      realtime high_value = 0;
      realtime high_limit = 0;
      realtime low_value = 0;
      realtime low_limit = 0;
      realtime first_bad = -1;
      string   text;
      for (int k = 0; k < matched[index].size(); k++) begin
        output_pulse_t entry = matched[index][k];
        realtime limit;
        realtime value;
        if (entry.group != group)
          continue;
        count++;
        if (entry.source < 0) begin
          strays++;
          if (first_bad < 0)
            first_bad = entry.rise;
          continue;
        end
        if (!entry.whole) begin
          broken++;
          if (first_bad < 0)
            first_bad = entry.rise;
        end
        limit = source_period(entry.source) / 2 - tolerance;
        value = entry.fall - entry.rise;
        if (value < limit) begin
          short_high++;
          if (first_bad < 0)
            first_bad = entry.rise;
        end
        if (value - limit < high_margin) begin
          high_margin = value - limit;
          high_value = value;
          high_limit = limit;
        end
        if (k > 0 && matched[index][k - 1].source >= 0) begin
          realtime prior = source_period(matched[index][k - 1].source) / 2 - tolerance;
          limit = source_period(entry.source) / 2 - tolerance;
          if (prior > limit)
            limit = prior;
          value = entry.rise - matched[index][k - 1].fall;
          if (value < limit) begin
            short_low++;
            if (first_bad < 0)
              first_bad = entry.rise;
          end
          if (value - limit < low_margin) begin
            low_margin = value - limit;
            low_value = value;
            low_limit = limit;
          end
        end
      end
      if (count == 0)
        text = $sformatf("width      %s %s     0 pulses, nothing to measure", pad(output_name[index], 20),
                         pad(group_name[group], 20));
      else
        text = $sformatf("width      %s %s %5d pulses, shortest high %.3f ns (limit %.3f), shortest low %.3f ns (limit %.3f)",
                         pad(output_name[index], 20), pad(group_name[group], 20), count, high_value, high_limit, low_value,
                         low_limit);
      if (strays + broken + short_high + short_low > 0)
        text = {text, $sformatf(", %0d stray, %0d not whole, %0d short high, %0d short low, first at %.3f ns",
                                strays, broken, short_high, short_low, first_bad)};
      report(text, count > 0 && strays + broken + short_high + short_low == 0);
    end
    report($sformatf("known      %s %0d unknown values after the first reset%s", pad(output_name[index], 20), outputs[index].unknowns,
                     outputs[index].unknowns > 0 ? $sformatf(", first at %.3f ns", outputs[index].first_unknown) : ""),
           outputs[index].unknowns == 0);
  endfunction

  // Count an output's pulses by source inside a time window
  function automatic void count_window(int index, realtime from, realtime upto, output int fast, output int scan,
                                       output int other);
    fast = 0;
    scan = 0;
    other = 0;
    for (int k = 0; k < matched[index].size(); k++) begin
      if (matched[index][k].rise < from || matched[index][k].rise >= upto)
        continue;
      if (matched[index][k].source == 2)
        scan++;
      else if (matched[index][k].source >= 0)
        fast++;
      else
        other++;
    end
  endfunction

  // Exactly two pulses at the functional period on the named domain, none on the other
  function automatic void check_capture(int index, int domain);
    int  windows = 0;
    int  bad = 0;
    int  first_count = 0;
    realtime first_bad = -1;
    realtime period = source_period(index / 2);
    realtime spacing_min = 1.0e9;
    realtime spacing_max = 0;
    bit  pulsed = (index / 2 == domain);
    for (int segment = 0; segment < segment_start.size(); segment++) begin
      int fast;
      int scan;
      int other;
      bit ok;
      if (segment_kind[segment] != SEGMENT_CAPTURE || segment_domain[segment] != domain)
        continue;
      windows++;
      count_window(index, segment_start[segment], segment_end(segment), fast, scan, other);
      if (pulsed) begin
        ok = (fast == 2 && scan == 0 && other == 0);
        if (ok) begin
          realtime spacing = 0;
          int seen = 0;
          realtime first_rise = 0;
          for (int k = 0; k < matched[index].size(); k++) begin
            if (matched[index][k].rise < segment_start[segment] || matched[index][k].rise >= segment_end(segment))
              continue;
            if (seen == 0)
              first_rise = matched[index][k].rise;
            else
              spacing = matched[index][k].rise - first_rise;
            seen++;
          end
          if (spacing < spacing_min)
            spacing_min = spacing;
          if (spacing > spacing_max)
            spacing_max = spacing;
          if (spacing < period - tolerance || spacing > period + tolerance)
            ok = 1'b0;
        end
      end else begin
        ok = (fast + scan + other == 0);
      end
      if (!ok) begin
        bad++;
        if (first_bad < 0) begin
          first_bad = segment_start[segment];
          first_count = fast + scan + other;
        end
      end
    end
    if (pulsed)
      report($sformatf("capture    %s scan_domain %0d, %3d patterns, %s%s",
                       pad(output_name[index], 20), domain, windows,
                       spacing_max > 0 ? $sformatf("two pulses spaced %.3f to %.3f ns (period %.3f)", spacing_min, spacing_max, period)
                                       : "never two pulses",
                       bad > 0 ? $sformatf(", %0d wrong, first at %.3f ns with %0d pulses", bad, first_bad, first_count) : ""),
             windows > 0 && bad == 0);
    else
      report($sformatf("capture    %s scan_domain %0d, %3d patterns, no pulse%s", pad(output_name[index], 20), domain, windows,
                       bad > 0 ? $sformatf(", %0d with pulses, first at %.3f ns with %0d", bad, first_bad, first_count) : ""),
             windows > 0 && bad == 0);
  endfunction

  // Only scan_clk pulses while scan_en is 1, and every one of them in the shift itself
  function automatic void check_shift(int index);
    int windows = 0;
    int passed = 0;
    int offered = 0;
    int foreign = 0;
    realtime first_bad = -1;
    for (int segment = 0; segment < segment_start.size(); segment++) begin
      int fast;
      int scan;
      int other;
      int kind = segment_kind[segment];
      if (kind != SEGMENT_LOAD_WAIT && kind != SEGMENT_SHIFT && kind != SEGMENT_STOP)
        continue;
      count_window(index, segment_start[segment], segment_end(segment), fast, scan, other);
      if (fast + other > 0 && first_bad < 0)
        first_bad = segment_start[segment];
      foreign += fast + other;
      if (kind == SEGMENT_SHIFT) begin
        int source = sources[2].count_rises(segment_start[segment], segment_end(segment) - tolerance);
        windows++;
        passed += scan;
        offered += source;
        if (scan != source && first_bad < 0)
          first_bad = segment_start[segment];
      end
    end
    report($sformatf("shift      %s %3d shifts, %0d of %0d scan_clk pulses passed, %0d other pulses while scan_en is 1%s",
                     pad(output_name[index], 20), windows, passed, offered, foreign,
                     first_bad >= 0 ? $sformatf(", first wrong at %.3f ns", first_bad) : ""),
           windows > 0 && passed == offered && foreign == 0);
  endfunction

  // On entry the functional clock stops inside the wait and scan_clk stays off
  function automatic void check_entry(int index);
    int windows = 0;
    int most = 0;
    int late = 0;
    int scans = 0;
    realtime period = source_period(index / 2);
    for (int segment = 0; segment < segment_start.size(); segment++) begin
      int fast;
      int scan;
      int other;
      int tail_fast;
      int tail_scan;
      int tail_other;
      if (segment_kind[segment] != SEGMENT_ENTRY)
        continue;
      windows++;
      count_window(index, segment_start[segment], segment_end(segment), fast, scan, other);
      count_window(index, segment_end(segment) - 2 * period, segment_end(segment), tail_fast, tail_scan, tail_other);
      if (fast > most)
        most = fast;
      late += tail_fast + tail_other;
      scans += scan + other;
    end
    report($sformatf("entry      %s %3d entries, functional clock stops after at most %0d pulses, %0d late, %0d scan_clk pulses",
                     pad(output_name[index], 20), windows, most, late, scans),
           windows > 0 && late == 0 && scans == 0);
  endfunction

  // Functional mode: the always-on branch passes every pulse, neither branch passes scan_clk
  function automatic void check_functional(int index);
    int windows = 0;
    int passed = 0;
    int offered = 0;
    int scans = 0;
    realtime period = source_period(index / 2);
    bit always_on = (index % 2 == 0);
    for (int segment = 0; segment < segment_start.size(); segment++) begin
      int fast;
      int scan;
      int other;
      realtime from;
      if (segment_kind[segment] != SEGMENT_FUNC)
        continue;
      windows++;
      count_window(index, segment_start[segment], segment_end(segment), fast, scan, other);
      scans += scan + other;
      from = segment_start[segment] + 8 * period;
      count_window(index, from, segment_end(segment), fast, scan, other);
      passed += fast;
      offered += sources[index / 2].count_rises(from, segment_end(segment) - tolerance);
    end
    if (always_on)
      report($sformatf("functional %s %3d windows, %0d of %0d %s pulses passed after 8 cycles, %0d scan_clk pulses",
                       pad(output_name[index], 20), windows, passed, offered, source_name[index / 2], scans),
             windows > 0 && passed == offered && scans == 0);
    else
      report($sformatf("functional %s %3d windows, %0d of %0d %s pulses passed, %0d scan_clk pulses",
                       pad(output_name[index], 20), windows, passed, offered, source_name[index / 2], scans),
             windows > 0 && passed <= offered && scans == 0);
  endfunction

  // Each switch kind met every quarter period of every clock that was running
  function automatic void check_phases(int kind);
    bit    hit[3][4];
    int    count = 0;
    int    covered[3];
    bit    running[3];
    bit    ok = 1'b1;
    string text;
    foreach (switches[n]) begin
      if (switches[n].kind != kind)
        continue;
      count++;
      for (int c = 0; c < 3; c++) begin
        if (switches[n].phase[c] < 0)
          continue;
        running[c] = 1'b1;
        hit[c][int'($floor(switches[n].phase[c] * 4)) % 4] = 1'b1;
      end
    end
    text = $sformatf("phases     %s %3d switches, quarters met:", pad(switch_name[kind], 28), count);
    for (int c = 0; c < 3; c++) begin
      int wanted = 4;
      covered[c] = hit[c][0] + hit[c][1] + hit[c][2] + hit[c][3];
      // scan_en moves inside the tester's window after a scan_clk edge, and only there
      if (kind == SWITCH_LOAD && c == 2) begin
        wanted = 0;
        for (int q = 0; q < 4; q++) begin
          bit in_window = (q * SCAN_PERIOD / 4 < TESTER_WINDOW);
          wanted += in_window;
          if (hit[c][q] && !in_window)
            ok = 1'b0;
        end
      end
      if (running[c])
        text = {text, $sformatf(" %s %0d/%0d", source_name[c], covered[c], wanted)};
      else
        text = {text, $sformatf(" %s stopped", source_name[c])};
      if (running[c] && covered[c] < wanted)
        ok = 1'b0;
    end
    if (kind == SWITCH_TEST || kind == SWITCH_LOAD || kind == SWITCH_UNLOAD)
      ok = ok && running[2];
    report(text, ok && count > 0);
  endfunction

  // No controller passes an edge after a change of scan_en before the new value has
  // reached every scan flop (its latest arrival at ss, from the integration notes)
  function automatic void check_enable_gap(int kind);
    int      count = 0;
    int      short_gaps = 0;
    realtime shortest = 1.0e9;
    realtime first_bad = -1;
    foreach (switches[n]) begin
      realtime next = -1;
      if (switches[n].kind != kind)
        continue;
      count++;
      for (int i = 0; i < 4; i++) begin
        int k = outputs[i].rose_by(switches[n].at) + 1;
        if (k < outputs[i].pulses.size() && (next < 0 || outputs[i].pulses[k].rise < next))
          next = outputs[i].pulses[k].rise;
      end
      if (next < 0)
        continue;
      if (next - switches[n].at < shortest)
        shortest = next - switches[n].at;
      if (next - switches[n].at < enable_settle) begin
        short_gaps++;
        if (first_bad < 0)
          first_bad = switches[n].at;
      end
    end
    report($sformatf("enable     %s %3d switches, first edge %.3f ns after at the earliest (scan_en settles in %.3f)%s",
                     pad(switch_name[kind], 28), count, shortest, enable_settle,
                     short_gaps > 0 ? $sformatf(", %0d too early, first at %.3f ns", short_gaps, first_bad) : ""),
           count > 0 && short_gaps == 0);
  endfunction

  // Stimulus
  initial begin
    sessions = 12;
    patterns = 3;
    seed = 1;
    latency = 1.0;
    tolerance = 0.005;
    enable_settle = 9.74;
    void'($value$plusargs("sessions=%d", sessions));
    void'($value$plusargs("patterns=%d", patterns));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("latency_ns=%f", latency));
    void'($value$plusargs("tolerance_ns=%f", tolerance));
    void'($value$plusargs("enable_settle_ns=%f", enable_settle));
    if ($value$plusargs("fab_period_ns=%f", fab_period))
      $display("fab_clk period %.3f ns", fab_period);
    void'($urandom(seed));

    foreach (sources[s])
      sources[s] = new(source_name[s]);
    foreach (outputs[i])
      outputs[i] = new(output_name[i]);

    fab_rst_n = 1'b0;
    host_rst_n = 1'b0;
    link_in_flit = '0;
    axi_awid = '0;
    axi_awaddr = '0;
    axi_awlen = '0;
    axi_awsize = '0;
    axi_awburst = '0;
    axi_awprot = '0;
    axi_awvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_wlast = 1'b0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b1;
    axi_arid = '0;
    axi_araddr = '0;
    axi_arlen = '0;
    axi_arsize = '0;
    axi_arburst = '0;
    axi_arprot = '0;
    axi_arvalid = 1'b0;
    axi_rready = 1'b1;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_domain = 1'b0;
    scan_in_fab = '0;
    scan_in_host = '0;
    new_segment(SEGMENT_FUNC, GROUP_START);

    // power-on reset
    #2.7;
    scan_run = 1'b1;
    repeat (8) @(posedge host_clk);
    #0.9;
    fab_rst_n = 1'b1;
    #2.3;
    host_rst_n = 1'b1;
    repeat (16) @(posedge fab_clk);
    armed = 1'b1;
    repeat (32) @(posedge fab_clk);

    for (int s = 0; s < sessions; s++)
      session(s % 2);

    for (int i = 0; i < 4; i++)
      match_output(i);
    for (int i = 0; i < 4; i++)
      check_widths(i);
    for (int domain = 0; domain < 2; domain++)
      for (int i = 0; i < 4; i++)
        check_capture(i, domain);
    for (int i = 0; i < 4; i++)
      check_shift(i);
    for (int i = 0; i < 4; i++)
      check_entry(i);
    for (int i = 0; i < 4; i++)
      check_functional(i);
    for (int kind = 0; kind < SWITCHES; kind++)
      check_phases(kind);
    foreach (enable_switches[k])
      check_enable_gap(enable_switches[k]);

    $display("probes: %s", probe_nets());
    $display("%0d sessions of %0d patterns, seed %0d, %.1f us simulated", sessions, patterns, seed, $realtime / 1000.0);
    if (failures == 0)
      $display("PULSE CHECK PASS");
    else
      $display("PULSE CHECK FAIL");
    $finish;
  end

  // Watchdog
  initial begin
    #5ms;
    $display("FAIL watchdog: sequence did not finish");
    $display("PULSE CHECK FAIL");
    $finish;
  end

endmodule
