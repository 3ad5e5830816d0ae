// Unit test of niu_occ: pulse counts and widths in every mode and switch
`timescale 1ns / 1ps

module tb_niu_occ #(
  parameter int PATTERNS = 40
);

  localparam real FAB_PERIOD  = 12.0;
  localparam real HOST_PERIOD = 13.33;
  localparam real SCAN_PERIOD = 40.0;

  logic fab_clk     = 1'b0;
  logic host_clk    = 1'b0;
  logic scan_clk    = 1'b0;
  logic fab_rst_n   = 1'b0;
  logic host_rst_n  = 1'b0;
  logic scan_mode   = 1'b0;
  logic scan_en     = 1'b0;
  logic scan_domain = 1'b0;
  logic fab_wake    = 1'b1;
  logic host_wake   = 1'b1;
  logic fab_clk_on;
  logic fab_clk_gated;
  logic host_clk_on;
  logic host_clk_gated;

  niu_occ #(.DOMAIN(0)) u_fab_occ (
    .fast_clk(fab_clk), .scan_clk(scan_clk), .rst_n(fab_rst_n), .scan_mode(scan_mode), .scan_en(scan_en),
    .scan_domain(scan_domain), .wake(fab_wake), .clk_on(fab_clk_on), .clk_gated(fab_clk_gated)
  );

  niu_occ #(.DOMAIN(1)) u_host_occ (
    .fast_clk(host_clk), .scan_clk(scan_clk), .rst_n(host_rst_n), .scan_mode(scan_mode), .scan_en(scan_en),
    .scan_domain(scan_domain), .wake(host_wake), .clk_on(host_clk_on), .clk_gated(host_clk_gated)
  );

  initial begin
    forever begin
      #(FAB_PERIOD / 2.0);
      fab_clk = !fab_clk;
    end
  end

  initial begin
    #2.9;
    forever begin
      #(HOST_PERIOD / 2.0);
      host_clk = !host_clk;
    end
  end

  // Root gate enables arrive about 3 ns after the edge, from registers
  logic random_wake = 1'b1;

  always @(posedge fab_clk) begin
    #3.0;
    fab_wake = !fab_rst_n || !random_wake || ($urandom_range(0, 3) != 0);
  end

  always @(posedge host_clk) begin
    #3.0;
    host_wake = !host_rst_n || !random_wake || ($urandom_range(0, 3) != 0);
  end

  int  errors = 0;
  real capture_cycles = 0.0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 12) begin
      $display("%t: error: %s", $realtime, message);
    end
  endtask

  // Pulse monitors: every high time is a whole half period of one source and
  // every low time at least half the fast period. Pulses are counted by source.
  logic [3:0] outputs;
  real        fast_half [4];
  real        last_rise [4];
  real        previous_rise [4];
  real        last_fall [4];
  int         fast_pulses [4];
  int         scan_pulses [4];
  int         checked = 0;
  string      names [4] = '{"fab_clk_on", "fab_clk_gated", "host_clk_on", "host_clk_gated"};

  assign outputs = {host_clk_gated, host_clk_on, fab_clk_gated, fab_clk_on};

  initial begin
    fast_half = '{FAB_PERIOD / 2.0, FAB_PERIOD / 2.0, HOST_PERIOD / 2.0, HOST_PERIOD / 2.0};
    last_rise = '{-100.0, -100.0, -100.0, -100.0};
    last_fall = '{-100.0, -100.0, -100.0, -100.0};
    fast_pulses = '{0, 0, 0, 0};
    scan_pulses = '{0, 0, 0, 0};
  end

  for (genvar i = 0; i < 4; i++) begin : g_monitor
    always @(posedge outputs[i]) begin
      if ($realtime - last_fall[i] < fast_half[i] - 0.01) begin
        fail($sformatf("%s low for only %0.3f ns", names[i], $realtime - last_fall[i]));
      end
      previous_rise[i] = last_rise[i];
      last_rise[i] = $realtime;
    end

    always @(negedge outputs[i]) begin
      real high;
      high = $realtime - last_rise[i];
      if (high > fast_half[i] - 0.01 && high < fast_half[i] + 0.01) begin
        fast_pulses[i]++;
      end else if (high > SCAN_PERIOD / 2.0 - 0.01 && high < SCAN_PERIOD / 2.0 + 0.01) begin
        scan_pulses[i]++;
      end else begin
        fail($sformatf("%s high for %0.3f ns", names[i], high));
      end
      last_fall[i] = $realtime;
      checked++;
    end
  end

  task automatic clear_counts();
    fast_pulses = '{0, 0, 0, 0};
    scan_pulses = '{0, 0, 0, 0};
  endtask

  task automatic expect_counts(input string step, input int fast[4], input int scan[4]);
    for (int i = 0; i < 4; i++) begin
      if (fast_pulses[i] != fast[i] || scan_pulses[i] != scan[i]) begin
        fail($sformatf("%s: %s gave %0d fast and %0d scan pulses, expected %0d and %0d",
                       step, names[i], fast_pulses[i], scan_pulses[i], fast[i], scan[i]));
      end
    end
  endtask

  // Functional mode: clk_on has every edge, clk_gated those whose wake the latch took
  int gated_expected [2];
  int gated_seen [2];
  int edges_seen [2];
  logic functional_check = 1'b0;
  logic fab_wake_latched;
  logic host_wake_latched;

  always @(negedge fab_clk) fab_wake_latched = fab_wake;
  always @(negedge host_clk) host_wake_latched = host_wake;

  always @(posedge fab_clk) begin
    if (functional_check) begin
      edges_seen[0]++;
      gated_expected[0] += fab_wake_latched ? 1 : 0;
      #0.5;
      if (fab_clk_on !== 1'b1) fail("fab_clk_on missed a functional edge");
      if (fab_clk_gated !== fab_wake_latched) fail("fab_clk_gated does not follow wake");
    end
  end

  always @(posedge host_clk) begin
    if (functional_check) begin
      edges_seen[1]++;
      gated_expected[1] += host_wake_latched ? 1 : 0;
      #0.5;
      if (host_clk_on !== 1'b1) fail("host_clk_on missed a functional edge");
      if (host_clk_gated !== host_wake_latched) fail("host_clk_gated does not follow wake");
    end
  end

  task automatic scan_pulse();
    #(SCAN_PERIOD / 2.0) scan_clk = 1'b1;
    #(SCAN_PERIOD / 2.0) scan_clk = 1'b0;
  endtask

  // Test controller steps, as the interface specification gives them
  task automatic shift(input int cycles);
    int wait_fast[4] = '{0, 0, 0, 0};
    int want_scan[4];
    #(10.0 + $urandom_range(0, 6000) * 0.001);
    scan_en = 1'b1;
    clear_counts();
    #(4.0 + $urandom_range(0, 10000) * 0.001);
    repeat (4 + cycles) scan_pulse();
    #1.0;
    want_scan = '{cycles, cycles, cycles, cycles};
    expect_counts("shift", wait_fast, want_scan);
  endtask

  task automatic capture(input logic domain);
    int pulses[4];
    int none[4] = '{0, 0, 0, 0};
    real fall;
    #($urandom_range(0, 16000) * 0.001);
    scan_domain = domain;
    #($urandom_range(0, 5000) * 0.001);
    scan_en = 1'b0;
    fall = $realtime;
    clear_counts();
    if (domain) begin
      repeat (16) @(posedge host_clk);
    end else begin
      repeat (16) @(posedge fab_clk);
    end
    #1.0;
    pulses = domain ? '{0, 0, 2, 2} : '{2, 2, 0, 0};
    expect_counts(domain ? "capture of host" : "capture of fabric", pulses, none);
    // Both pulses at the functional period
    for (int i = 0; i < 4; i++) begin
      if (pulses[i] == 2 && fast_pulses[i] == 2 &&
          (last_rise[i] - previous_rise[i] < 2.0 * fast_half[i] - 0.01 ||
           last_rise[i] - previous_rise[i] > 2.0 * fast_half[i] + 0.01)) begin
        fail($sformatf("%s capture pulses %0.3f ns apart", names[i], last_rise[i] - previous_rise[i]));
      end
    end
    for (int i = 0; i < 4; i++) begin
      if (pulses[i] == 2 && (last_rise[i] - fall) / (2.0 * fast_half[i]) > capture_cycles) begin
        capture_cycles = (last_rise[i] - fall) / (2.0 * fast_half[i]);
      end
    end
  endtask

  task automatic functional(input int cycles);
    functional_check = 1'b1;
    gated_expected = '{0, 0};
    edges_seen = '{0, 0};
    repeat (cycles) @(posedge host_clk);
    functional_check = 1'b0;
  endtask

  task automatic reset_domains(input int cycles);
    fab_rst_n  = 1'b0;
    host_rst_n = 1'b0;
    clear_counts();
    repeat (cycles) @(posedge host_clk);
    #1.0;
    // The fast clocks come out during reset so the domains' synchronizers release
    if (fast_pulses[0] < cycles - 3 || fast_pulses[2] < cycles - 3) begin
      fail("no functional clock during reset");
    end
    #($urandom_range(0, 7000) * 0.001);
    fab_rst_n  = 1'b1;
    host_rst_n = 1'b1;
  endtask

  // Random switching for the width check only: scan_en moves within 16 ns of a
  // scan_clk edge or while scan_clk is stopped, scan_mode only while stopped.
  task automatic switch_storm(input int steps);
    for (int i = 0; i < steps; i++) begin
      case ($urandom_range(0, 5))
        0: begin
          #($urandom_range(0, 30000) * 0.001);
          scan_mode = !scan_mode;
        end
        1: begin
          #($urandom_range(0, 30000) * 0.001);
          scan_domain = !scan_domain;
        end
        2: begin
          #($urandom_range(0, 30000) * 0.001);
          scan_en = !scan_en;
        end
        3: begin
          int pulses;
          pulses = $urandom_range(1, 12);
          fork
            repeat (pulses) scan_pulse();
            begin
              repeat ($urandom_range(1, pulses)) @(posedge scan_clk);
              #($urandom_range(1000, 15000) * 0.001);
              scan_en = !scan_en;
            end
          join
        end
        4: begin
          repeat ($urandom_range(1, 30)) @(posedge fab_clk);
        end
        default: begin
          repeat ($urandom_range(1, 8)) scan_pulse();
        end
      endcase
    end
  endtask

  int none [4] = '{0, 0, 0, 0};

  initial begin
    $timeformat(-9, 3, " ns", 0);

    // Power-up reset in functional mode
    repeat (6) @(posedge host_clk);
    fab_rst_n  = 1'b1;
    host_rst_n = 1'b1;
    repeat (6) @(posedge host_clk);
    functional(300);
    for (int d = 0; d < 2; d++) begin
      if (gated_expected[d] == 0 || gated_expected[d] == edges_seen[d]) begin
        fail("wake never switched the gated branch");
      end
    end

    for (int round = 0; round < 2; round++) begin
      // Step 1: test mode, functional clocks stop within the wait
      scan_mode = 1'b1;
      repeat (3) @(posedge host_clk);
      clear_counts();
      repeat (5) @(posedge host_clk);
      #1.0;
      expect_counts("scan_mode raised", none, none);

      // Steps 2 to 4 for every pattern
      shift($urandom_range(5, 40));
      for (int p = 0; p < PATTERNS; p++) begin
        capture(1'($urandom_range(0, 1)));
        shift($urandom_range(1, 40));
      end

      // Step 5: leave test and reset both domains
      #($urandom_range(0, 16000) * 0.001);
      scan_en = 1'b0;
      repeat (16) @(posedge host_clk);
      scan_mode = 1'b0;
      reset_domains($urandom_range(4, 10));
      repeat (6) @(posedge host_clk);
      functional(200);
    end

    // Switches in any order, widths only
    random_wake = 1'b1;
    switch_storm(400);
    scan_en   = 1'b0;
    scan_mode = 1'b0;
    reset_domains(6);
    repeat (6) @(posedge host_clk);
    functional(100);

    $display("tb_niu_occ: %0d patterns checked twice, %0d pulses measured, second capture pulse at most %0.1f cycles after scan_en falls",
             PATTERNS, checked, capture_cycles);
    if (errors == 0) begin
      $display("PASS tb_niu_occ");
    end else begin
      $display("FAIL tb_niu_occ: %0d errors", errors);
      $error("unit test failed");
    end
    $finish;
  end

endmodule
