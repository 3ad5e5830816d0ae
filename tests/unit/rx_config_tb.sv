// Configuration registers: reset values, reads and writes of every register, unused indices, the self-test bits,
// counters and sticky flags with their clears, an event against a clear in the same cycle, saturation, and a request
// that arrives while a response waits.
module rx_config_tb;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic        rst_n;
  logic        cfg_req_valid;
  logic [48:0] cfg_req;
  logic        cfg_rsp_valid;
  logic [41:0] cfg_rsp;
  logic        cfg_rsp_taken;
  logic [15:0] replay_timeout;
  logic [15:0] nack_timeout;
  logic [4:0]  ack_count;
  logic [15:0] ack_timeout;
  logic        selftest_shadow;
  logic        selftest_code;
  logic        selftest_code_done;
  logic [10:0] events;
  logic        fault_shadow;
  logic        fault_link;
  logic        busy;

  niu_config dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .cfg_req_valid      (cfg_req_valid),
    .cfg_req            (cfg_req),
    .cfg_rsp_valid      (cfg_rsp_valid),
    .cfg_rsp            (cfg_rsp),
    .cfg_rsp_taken      (cfg_rsp_taken),
    .replay_timeout     (replay_timeout),
    .nack_timeout       (nack_timeout),
    .ack_count          (ack_count),
    .ack_timeout        (ack_timeout),
    .selftest_shadow    (selftest_shadow),
    .selftest_code      (selftest_code),
    .selftest_code_done (selftest_code_done),
    .ev_replay_nack     (events[5]),
    .ev_replay_timeout  (events[6]),
    .ev_replay_fault    (events[7]),
    .ev_shadow_mismatch (events[10]),
    .ev_corrected       (events[0]),
    .ev_uncorrectable   (events[1]),
    .ev_framing         (events[2]),
    .ev_gap             (events[3]),
    .ev_dropped         (events[4]),
    .ev_buffer_corrected(events[8]),
    .ev_buffer_fault    (events[9]),
    .fault_shadow       (fault_shadow),
    .fault_link         (fault_link),
    .busy               (busy)
  );

  // Register indices and reset values, from the register table
  localparam logic [7:0] ID             = 8'h00;
  localparam logic [7:0] SELFTEST       = 8'h01;
  localparam logic [7:0] REPLAY_TIMEOUT = 8'h02;
  localparam logic [7:0] NACK_TIMEOUT   = 8'h03;
  localparam logic [7:0] ACK_COALESCE   = 8'h04;
  localparam logic [7:0] FAULT          = 8'h05;
  localparam logic [7:0] STATUS         = 8'h06;
  localparam logic [7:0] COUNT_0        = 8'h08;
  localparam logic [1:0] OKAY           = 2'b00;
  localparam logic [1:0] SLVERR         = 2'b10;

  int errors = 0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at %0t: %s", $time, what);
    end
  endtask

  // One request, its response taken after a few cycles; the response must stay put until then
  logic [31:0] got_data;
  logic [1:0]  got_resp;
  int          next_id = 0;

  task automatic access(input bit write, input logic [7:0] index, input logic [31:0] data = 32'd0,
                        input int hold = 2);
    logic [3:0]  id;
    logic [41:0] first;
    id = 4'(next_id);
    next_id++;
    @(negedge clk);
    cfg_req_valid = 1'b1;
    cfg_req = {write, 4'd15, id, index, data};
    @(negedge clk);
    cfg_req_valid = 1'b0;
    if (!cfg_rsp_valid) begin
      fail($sformatf("no response to index %h", index));
      return;
    end
    first = cfg_rsp;
    repeat (hold) begin
      @(negedge clk);
      if (!cfg_rsp_valid || cfg_rsp !== first) begin
        fail("response changed before it was taken");
      end
    end
    cfg_rsp_taken = 1'b1;
    @(negedge clk);
    cfg_rsp_taken = 1'b0;
    if (first[41:34] !== {4'd15, id}) begin
      fail($sformatf("response to node %0d ID %0d, expected node 15 ID %0d", first[41:38], first[37:34], id));
    end
    got_resp = first[33:32];
    got_data = first[31:0];
  endtask

  task automatic check_read(input logic [7:0] index, input logic [31:0] value, input logic [1:0] resp = OKAY);
    access(1'b0, index);
    if (got_resp !== resp || got_data !== value) begin
      fail($sformatf("index %h reads %h with %b, expected %h with %b", index, got_data, got_resp, value, resp));
    end
  endtask

  task automatic check_write(input logic [7:0] index, input logic [31:0] value, input logic [1:0] resp = OKAY);
    access(1'b1, index, value);
    if (got_resp !== resp || got_data !== 32'd0) begin
      fail($sformatf("write of index %h answered %h with %b", index, got_data, got_resp));
    end
  endtask

  task automatic pulse(input logic [10:0] which, input int cycles = 1);
    @(negedge clk);
    events = which;
    repeat (cycles) @(negedge clk);
    events = '0;
  endtask

  initial begin
    rst_n              = 1'b0;
    cfg_req_valid      = 1'b0;
    cfg_req            = '0;
    cfg_rsp_taken      = 1'b0;
    selftest_code_done = 1'b0;
    events             = '0;
    repeat (3) @(posedge clk);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);

    // Reset values at the ports and in every register
    if (replay_timeout !== 16'd512 || nack_timeout !== 16'd256 || ack_count !== 5'd16 || ack_timeout !== 16'd32) begin
      fail("settings at the ports differ from their reset values");
    end
    if (selftest_shadow || selftest_code || fault_shadow || fault_link || busy) begin
      fail("flags set after reset");
    end
    check_read(ID, 32'h4E49_0001);
    check_read(SELFTEST, 32'd0);
    check_read(REPLAY_TIMEOUT, 32'd512);
    check_read(NACK_TIMEOUT, 32'd256);
    check_read(ACK_COALESCE, 32'h0020_0010);
    check_read(FAULT, 32'd0);
    check_read(STATUS, 32'd0);
    for (int n = 0; n < 11; n++) begin
      check_read(COUNT_0 + 8'(n), 32'd0);
    end

    // Unused indices
    check_read(8'h07, 32'd0, SLVERR);
    check_read(8'h13, 32'd0, SLVERR);
    check_read(8'hFF, 32'd0, SLVERR);
    check_write(8'h07, 32'hFFFF_FFFF, SLVERR);
    check_write(8'h80, 32'hFFFF_FFFF, SLVERR);

    // Writable settings, only their own bits
    check_write(REPLAY_TIMEOUT, 32'hABCD_1234);
    check_read(REPLAY_TIMEOUT, 32'h0000_1234);
    check_write(NACK_TIMEOUT, 32'h0001_0077);
    check_read(NACK_TIMEOUT, 32'h0000_0077);
    check_write(ACK_COALESCE, 32'h0040_FFE5);
    check_read(ACK_COALESCE, 32'h0040_0005);
    if (replay_timeout !== 16'h1234 || nack_timeout !== 16'h0077 || ack_count !== 5'd5 || ack_timeout !== 16'h0040) begin
      fail("written settings not at the ports");
    end

    // Read-only ID ignores a write
    check_write(ID, 32'h1234_5678);
    check_read(ID, 32'h4E49_0001);

    // Self-test: bit 0 stays, bit 1 reads 1 until applied
    check_write(SELFTEST, 32'hFFFF_FFFF);
    check_read(SELFTEST, 32'd3);
    if (!selftest_shadow || !selftest_code) begin
      fail("self-test bits not at the ports");
    end
    @(negedge clk);
    selftest_code_done = 1'b1;
    @(negedge clk);
    selftest_code_done = 1'b0;
    check_read(SELFTEST, 32'd1);
    if (selftest_code) begin
      fail("self-test code flip not cleared when applied");
    end
    check_write(SELFTEST, 32'd0);
    check_read(SELFTEST, 32'd0);

    // Each event counts once and sets its STATUS bit; faults set FAULT and its port
    for (int n = 0; n < 11; n++) begin
      pulse(11'(1) << n);
    end
    for (int n = 0; n < 11; n++) begin
      check_read(COUNT_0 + 8'(n), 32'd1);
    end
    check_read(STATUS, 32'h0000_07FF);
    check_read(FAULT, 32'd3);
    if (!fault_shadow || !fault_link) begin
      fail("fault ports not set");
    end
    pulse(11'h200, 3);
    check_read(COUNT_0 + 8'd9, 32'd4);

    // Clears: write 1 to clear a STATUS or FAULT bit, any write clears a counter
    check_write(FAULT, 32'd1);
    check_read(FAULT, 32'd2);
    if (fault_shadow || !fault_link) begin
      fail("fault ports after clearing bit 0");
    end
    check_write(FAULT, 32'd2);
    check_read(FAULT, 32'd0);
    check_write(STATUS, 32'h0000_0505);
    check_read(STATUS, 32'h0000_02FA);
    check_write(STATUS, 32'hFFFF_FFFF);
    check_read(STATUS, 32'd0);
    for (int n = 0; n < 11; n++) begin
      check_write(COUNT_0 + 8'(n), 32'd0);
      check_read(COUNT_0 + 8'(n), 32'd0);
    end

    // Only the replay-buffer or receive-buffer faults set FAULT bit 1
    pulse(11'h080);
    check_read(FAULT, 32'd2);
    check_write(FAULT, 32'd2);
    pulse(11'h200);
    check_read(FAULT, 32'd2);
    check_write(FAULT, 32'd3);
    check_write(STATUS, 32'h7FF);
    check_write(COUNT_0 + 8'd7, 32'd0);
    check_write(COUNT_0 + 8'd9, 32'd0);

    // An event and a clear in the same cycle: the event wins
    fork
      access(1'b1, COUNT_0 + 8'd2, 32'd0);
      begin
        @(negedge clk);
        events = 11'h004;
        @(negedge clk);
        events = '0;
      end
    join
    check_read(COUNT_0 + 8'd2, 32'd1);
    fork
      access(1'b1, STATUS, 32'h7FF);
      begin
        @(negedge clk);
        events = 11'h004;
        @(negedge clk);
        events = '0;
      end
    join
    check_read(STATUS, 32'h004);
    fork
      access(1'b1, FAULT, 32'd3);
      begin
        @(negedge clk);
        events = 11'h400;
        @(negedge clk);
        events = '0;
      end
    join
    check_read(FAULT, 32'd1);
    check_write(FAULT, 32'd1);
    check_write(STATUS, 32'h7FF);

    // Counters stop at 0xFFFF
    pulse(11'h001, 65540);
    check_read(COUNT_0, 32'h0000_FFFF);
    check_write(COUNT_0, 32'd0);

    // A request while the response waits is dropped and counted; with a dropped event too, both count
    check_write(STATUS, 32'h7FF);
    check_write(COUNT_0 + 8'd4, 32'd0);
    @(negedge clk);
    cfg_req_valid = 1'b1;
    cfg_req = {1'b0, 4'd15, 4'd9, REPLAY_TIMEOUT, 32'd0};
    @(negedge clk);
    cfg_req = {1'b1, 4'd15, 4'd10, REPLAY_TIMEOUT, 32'd99};
    events = 11'h010;
    @(negedge clk);
    cfg_req_valid = 1'b0;
    events = '0;
    if (!busy || cfg_rsp !== {4'd15, 4'd9, OKAY, 32'h0000_1234}) begin
      fail("waiting response lost or changed by a dropped request");
    end
    cfg_rsp_taken = 1'b1;
    @(negedge clk);
    cfg_rsp_taken = 1'b0;
    if (busy || cfg_rsp_valid) begin
      fail("response still waiting after it was taken");
    end
    check_read(REPLAY_TIMEOUT, 32'h0000_1234);
    check_read(COUNT_0 + 8'd4, 32'd2);
    check_read(STATUS, 32'h010);

    // A request in the cycle the response is taken goes ahead
    @(negedge clk);
    cfg_req_valid = 1'b1;
    cfg_req = {1'b0, 4'd15, 4'd1, NACK_TIMEOUT, 32'd0};
    @(negedge clk);
    cfg_req = {1'b0, 4'd15, 4'd2, ID, 32'd0};
    cfg_rsp_taken = 1'b1;
    @(negedge clk);
    cfg_req_valid = 1'b0;
    cfg_rsp_taken = 1'b0;
    if (!cfg_rsp_valid || cfg_rsp !== {4'd15, 4'd2, OKAY, 32'h4E49_0001}) begin
      fail("request behind a taken response not executed");
    end
    cfg_rsp_taken = 1'b1;
    @(negedge clk);
    cfg_rsp_taken = 1'b0;

    if (errors == 0) begin
      $display("PASS rx_config");
    end else begin
      $display("FAIL rx_config: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL rx_config: watchdog");
    $finish;
  end

endmodule
