// Shadow compare: silent on correct traffic, one pulse per damaged output, and a
// mismatch on every flit under self-test
module tx_shadow_tb;
  import niu_pkg::*;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic        rst_n;
  logic        hold;
  logic        start;
  packet_t     packet;
  packet_t     shadow_packet;
  logic        ready;
  logic        busy;
  w_entry_t    w_head;
  logic        w_pop;
  logic [1:0]  strobe_group;
  logic [63:0] strobe_word;
  logic        flit_valid;
  logic [79:0] flit;
  logic [9:0]  flit_seq;
  logic        selftest;
  logic        mismatch;

  // Damage injected between the primary and the compare, one output at a time
  logic [79:0] flit_damage;
  logic [9:0]  seq_damage;
  logic [4:0]  control_damage;

  niu_packetizer u_primary (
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

  niu_shadow_check dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .hold         (hold),
    .start        (start),
    .packet       (shadow_packet),
    .w_head       (w_head),
    .strobe_word  (strobe_word),
    .primary_ready(ready ^ control_damage[0]),
    .primary_busy (busy ^ control_damage[1]),
    .primary_w_pop(w_pop ^ control_damage[2]),
    .primary_group(strobe_group ^ {1'b0, control_damage[3]}),
    .primary_valid(flit_valid ^ control_damage[4]),
    .primary_flit (flit ^ flit_damage),
    .primary_seq  (flit_seq ^ seq_damage),
    .selftest     (selftest),
    .mismatch     (mismatch)
  );

  int errors = 0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 10) begin
      $display("ERROR at %0t: %s", $time, what);
    end
  endtask

  // W FIFO with endless random beats, strobe words from its head
  w_entry_t beats [$];

  always_comb begin
    w_head = (beats.size() > 0) ? beats[0] : '0;
    strobe_word = 64'd0;
    for (int j = 0; j < 8; j++) begin
      if (8 * strobe_group + j < beats.size()) begin
        strobe_word[8*j +: 8] = beats[8*strobe_group + j].strb;
      end
    end
  end

  logic popped;

  always @(posedge clk) begin
    popped = w_pop;
    #1;
    if (popped) begin
      void'(beats.pop_front());
    end
    while (beats.size() < 40) begin
      beats.push_back('{last: 1'b0, strb: 8'($urandom), data: {$urandom, $urandom}});
    end
  end

  // Random packets under random hold
  logic traffic;
  logic corrupt_packet;

  always @(negedge clk) begin
    hold  <= traffic && ($urandom_range(0, 5) == 0);
    start <= traffic && ($urandom_range(0, 3) != 0);
    packet        <= '0;
    packet.kind   <= 2'($urandom_range(0, 2));
    packet.node   <= 4'($urandom);
    packet.axi_id <= 4'($urandom);
    packet.len    <= 4'($urandom);
    packet.addr   <= 28'($urandom);
    packet.strobes <= ($urandom_range(0, 1) == 0);
    packet.data   <= $urandom;
    packet.epoch  <= 2'($urandom);
  end

  always_comb begin
    shadow_packet = packet;
    if (corrupt_packet) begin
      shadow_packet.axi_id[0] = !packet.axi_id[0];
    end
  end

  // Flit cycles and mismatch pulses, by cycle
  int cycle;
  int flit_cycles [$];
  int pulses [$];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n && flit_valid) begin
      flit_cycles.push_back(cycle);
    end
    if (rst_n && mismatch) begin
      pulses.push_back(cycle);
    end
  end

  task automatic run_quiet(input int cycles);
    pulses = {};
    repeat (cycles) @(posedge clk);
    repeat (4) @(posedge clk);
    if (pulses.size() != 0) begin
      fail($sformatf("%0d mismatch pulses on correct traffic", pulses.size()));
    end
  endtask

  // One damaged output for one cycle must give exactly one pulse, three cycles later
  task automatic damage_once(input string name, input logic [79:0] flit_bits, input logic [9:0] seq_bits, input logic [4:0] control_bits);
    int at;
    @(negedge clk);
    pulses = {};
    at = cycle;
    flit_damage    = flit_bits;
    seq_damage     = seq_bits;
    control_damage = control_bits;
    @(negedge clk);
    flit_damage    = '0;
    seq_damage     = '0;
    control_damage = '0;
    repeat (6) @(posedge clk);
    if (pulses.size() != 1 || pulses[0] != at + 3) begin
      fail($sformatf("damaged %s: %0d pulses", name, pulses.size()));
    end
  endtask

  int flits_before;

  initial begin
    rst_n          = 1'b0;
    traffic        = 1'b0;
    selftest       = 1'b0;
    corrupt_packet = 1'b0;
    flit_damage    = '0;
    seq_damage     = '0;
    control_damage = '0;
    cycle          = 0;
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;

    // Reset and idle give no pulse
    run_quiet(20);

    // Correct traffic under hold
    traffic = 1'b1;
    run_quiet(3000);

    // Each compared output, damaged for one cycle
    damage_once("flit bit 70", 80'd1 << 70, '0, '0);
    damage_once("flit bit 0", 80'd1, '0, '0);
    damage_once("sequence", '0, 10'h200, '0);
    damage_once("ready", '0, '0, 5'b00001);
    damage_once("busy", '0, '0, 5'b00010);
    damage_once("w_pop", '0, '0, 5'b00100);
    damage_once("strobe group", '0, '0, 5'b01000);
    damage_once("flit_valid", '0, '0, 5'b10000);

    // A packet that reaches the shadow differently: the shadow's own header differs
    wait (start && ready);
    @(negedge clk);
    corrupt_packet = 1'b1;
    wait (start && ready);
    @(posedge clk);
    #1 corrupt_packet = 1'b0;
    repeat (30) @(posedge clk);
    if (pulses.size() == 0) begin
      fail("shadow did not build its own header");
    end
    traffic = 1'b0;
    repeat (60) @(posedge clk);
    #1 rst_n = 1'b0;
    repeat (2) @(posedge clk);
    #1 rst_n = 1'b1;
    run_quiet(20);

    // Self-test: a pulse for every flit, three cycles after it, and none in between
    traffic = 1'b1;
    repeat (50) @(posedge clk);
    @(negedge clk);
    flit_cycles = {};
    repeat (3) @(negedge clk);
    selftest = 1'b1;
    pulses   = {};
    repeat (400) @(posedge clk);
    @(negedge clk);
    selftest = 1'b0;
    repeat (4) @(posedge clk);
    flits_before = 0;
    foreach (flit_cycles[i]) begin
      if (flit_cycles[i] + 3 <= cycle - 5) begin
        flits_before++;
      end
    end
    if (pulses.size() < flits_before || flits_before < 100) begin
      fail($sformatf("self-test: %0d pulses for %0d flits", pulses.size(), flits_before));
    end
    foreach (pulses[i]) begin
      if (!(pulses[i] - 3 inside {flit_cycles})) begin
        fail("self-test pulse without a flit");
      end
    end
    traffic = 1'b0;
    run_quiet(100);

    if (errors == 0) begin
      $display("PASS tx_shadow");
    end else begin
      $display("FAIL tx_shadow (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #1000000;
    $display("FAIL tx_shadow (watchdog)");
    $finish;
  end

endmodule
