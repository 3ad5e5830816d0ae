// Unit test of niu_async_fifo: random traffic between unrelated clocks
`timescale 1ns / 1ps

module tb_niu_async_fifo #(
  parameter int  DEPTH     = 24,
  parameter real WR_PERIOD = 7.919,
  parameter real RD_PERIOD = 13.331,
  parameter int  WORDS     = 20000
);

  localparam int WIDTH = 32;
  localparam int CW    = $clog2(DEPTH + 1);
  localparam int IW    = $clog2(DEPTH);

  logic                   wr_clk_on = 1'b0;
  logic                   rd_clk_on = 1'b0;
  logic                   wr_clk;
  logic                   rd_clk;
  logic                   wr_clear = 1'b1;
  logic                   wr_push  = 1'b0;
  logic [WIDTH-1:0]       wr_data  = '0;
  logic                   wr_full;
  logic [CW-1:0]          wr_free;
  logic                   rd_clear = 1'b1;
  logic                   rd_pop   = 1'b0;
  logic                   rd_valid;
  logic [WIDTH-1:0]       rd_data;
  logic [CW-1:0]          rd_count;
  logic [DEPTH*WIDTH-1:0] rd_entries;
  logic [IW-1:0]          rd_index;

  // Gated clocks, opened by the traffic as the root gate would be
  logic wr_wake;
  logic rd_wake;
  logic wr_want    = 1'b0;
  logic rd_want    = 1'b0;
  logic stop       = 1'b1;
  logic clearing   = 1'b1;
  int   wr_rate    = 50;
  int   rd_rate    = 50;

  niu_clock_gate #(.TEST(1'b1)) u_wr_gate (
    .clk(wr_clk_on), .enable(wr_wake), .test_enable(1'b0), .gclk(wr_clk)
  );

  niu_clock_gate #(.TEST(1'b1)) u_rd_gate (
    .clk(rd_clk_on), .enable(rd_wake), .test_enable(1'b0), .gclk(rd_clk)
  );

  assign wr_wake = wr_want | wr_push | wr_clear;
  assign rd_wake = rd_want | rd_valid | rd_clear;

  niu_async_fifo #(.WIDTH(WIDTH), .DEPTH(DEPTH)) u_dut (
    .wr_clk    (wr_clk),
    .wr_clk_on (wr_clk_on),
    .wr_clear  (wr_clear),
    .wr_push   (wr_push),
    .wr_data   (wr_data),
    .wr_full   (wr_full),
    .wr_free   (wr_free),
    .rd_clk    (rd_clk),
    .rd_clk_on (rd_clk_on),
    .rd_clear  (rd_clear),
    .rd_pop    (rd_pop),
    .rd_valid  (rd_valid),
    .rd_data   (rd_data),
    .rd_count  (rd_count),
    .rd_entries(rd_entries),
    .rd_index  (rd_index)
  );

  // Clocks with a little jitter so that the phase keeps moving
  initial begin
    forever begin
      #(WR_PERIOD / 2.0 + (int'($urandom_range(0, 40)) - 20) * 0.001);
      wr_clk_on = !wr_clk_on;
    end
  end

  initial begin
    forever begin
      #(RD_PERIOD / 2.0 + (int'($urandom_range(0, 40)) - 20) * 0.001);
      rd_clk_on = !rd_clk_on;
    end
  end

  // Scoreboard
  logic [WIDTH-1:0] expected[$];
  int               errors    = 0;
  int               pushed    = 0;
  int               popped    = 0;
  int               clears    = 0;
  int               max_level = 0;
  int               wr_wraps  = 0;
  int               rd_wraps  = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 10) begin
      $display("%0t ns: error: %s", $time, message);
    end
  endtask

  // Writer: push at a random rate when not full. The writer's view may lag
  // behind the reader, but it must never show more room than there is. The
  // full flag sees a pop one cycle before the free count does.
  always @(posedge wr_clk_on) begin
    if (wr_clk === 1'b1 && !clearing) begin
      if (wr_free > DEPTH - expected.size()) begin
        fail($sformatf("wr_free %0d with %0d entries", wr_free, expected.size()));
      end
      if (wr_full === 1'b1 && wr_free != 0) begin
        fail("wr_full with room in wr_free");
      end
    end
    if (wr_clk === 1'b1 && wr_push) begin
      expected.push_back(wr_data);
      pushed++;
      if (expected.size() > max_level) begin
        max_level = expected.size();
      end
      if (expected.size() > DEPTH) begin
        fail("more entries than the depth");
      end
    end
    wr_want <= !stop;
    if (!stop && wr_clk === 1'b1 && !wr_full && !wr_clear && !(wr_push && wr_free == 1) &&
        $urandom_range(0, 99) < wr_rate) begin
      wr_push <= 1'b1;
      wr_data <= $urandom();
    end else begin
      wr_push <= 1'b0;
    end
  end

  // Reader: pop at a random rate, check order, count and the flat view
  always @(posedge rd_clk_on) begin
    if (rd_clk === 1'b1 && !clearing) begin
      if (rd_valid && rd_entries[rd_index*WIDTH +: WIDTH] !== rd_data) begin
        fail("rd_entries at rd_index differs from rd_data");
      end
      if (rd_count > expected.size()) begin
        fail($sformatf("rd_count %0d with %0d entries", rd_count, expected.size()));
      end
      if (rd_valid && expected.size() == 0) begin
        fail("rd_valid with no entry");
      end
    end
    if (rd_clk === 1'b1 && rd_pop) begin
      if (expected.size() == 0) begin
        fail("pop from an empty FIFO");
      end else begin
        if (rd_data !== expected[0]) begin
          fail($sformatf("read %h, expected %h", rd_data, expected[0]));
        end
        void'(expected.pop_front());
      end
      popped++;
    end
    rd_want <= !stop;
    if (!stop && rd_clk === 1'b1 && rd_valid && !rd_clear && !(rd_pop && rd_count <= 1) &&
        $urandom_range(0, 99) < rd_rate) begin
      rd_pop <= 1'b1;
    end else begin
      rd_pop <= 1'b0;
    end
  end

  // Every pointer step changes exactly one Gray bit, also across the wrap
  logic [$bits(u_dut.wr_gray)-1:0] wr_gray_last;
  logic [$bits(u_dut.rd_gray)-1:0] rd_gray_last;

  always @(posedge wr_clk) begin
    #0.1;
    if (!wr_clear && wr_gray_last !== u_dut.wr_gray) begin
      if ($countones(wr_gray_last ^ u_dut.wr_gray) != 1) begin
        fail("write pointer changed more than one bit");
      end
      if (u_dut.wr_code == u_dut.FIRST) begin
        wr_wraps++;
      end
    end
    wr_gray_last = u_dut.wr_gray;
  end

  always @(posedge rd_clk) begin
    #0.1;
    if (!rd_clear && rd_gray_last !== u_dut.rd_gray) begin
      if ($countones(rd_gray_last ^ u_dut.rd_gray) != 1) begin
        fail("read pointer changed more than one bit");
      end
      if (u_dut.rd_code == u_dut.FIRST) begin
        rd_wraps++;
      end
    end
    rd_gray_last = u_dut.rd_gray;
  end

  // Clear both sides with traffic stopped and entries left inside. Between the
  // first clear and the end of the last one neither side looks at the other,
  // as the reset bridge guarantees.
  task automatic clear_both();
    stop = 1'b1;
    repeat (4) @(posedge rd_clk_on);
    repeat (4) @(posedge wr_clk_on);
    clearing = 1'b1;
    if ($urandom_range(0, 1)) begin
      @(posedge wr_clk_on) wr_clear <= 1'b1;
      repeat ($urandom_range(0, 5)) @(posedge rd_clk_on);
      @(posedge rd_clk_on) rd_clear <= 1'b1;
    end else begin
      @(posedge rd_clk_on) rd_clear <= 1'b1;
      repeat ($urandom_range(0, 5)) @(posedge wr_clk_on);
      @(posedge wr_clk_on) wr_clear <= 1'b1;
    end
    repeat (4) @(posedge wr_clk_on);
    repeat (4) @(posedge rd_clk_on);
    expected.delete();
    @(posedge wr_clk_on) wr_clear <= 1'b0;
    @(posedge rd_clk_on) rd_clear <= 1'b0;
    repeat (6) @(posedge wr_clk_on);
    repeat (6) @(posedge rd_clk_on);
    clearing = 1'b0;
    if (rd_valid !== 1'b0 || rd_count !== '0) begin
      fail("not empty after a clear");
    end
    if (wr_free !== CW'(DEPTH) || wr_full !== 1'b0) begin
      fail("free space not whole after a clear");
    end
    clears++;
    stop = 1'b0;
  endtask

  initial begin
    repeat (6) @(posedge wr_clk_on);
    repeat (6) @(posedge rd_clk_on);
    @(posedge wr_clk_on) wr_clear <= 1'b0;
    @(posedge rd_clk_on) rd_clear <= 1'b0;
    repeat (6) @(posedge rd_clk_on);
    clearing = 1'b0;
    stop = 1'b0;
    while (pushed < WORDS) begin
      // Change the rates now and then: bursts, full, empty and idle gaps
      repeat (200) @(posedge wr_clk_on);
      case ($urandom_range(0, 5))
        0: begin wr_rate = 100; rd_rate = 100; end
        1: begin wr_rate = 100; rd_rate = 20;  end
        2: begin wr_rate = 20;  rd_rate = 100; end
        3: begin wr_rate = 0;   rd_rate = 100; end
        4: clear_both();
        default: begin wr_rate = $urandom_range(10, 90); rd_rate = $urandom_range(10, 90); end
      endcase
    end
    wr_rate = 0;
    rd_rate = 100;
    repeat (4 * DEPTH) @(posedge rd_clk_on);
    if (expected.size() != 0) begin
      fail($sformatf("%0d entries never read", expected.size()));
    end
    if (clears < 2 || wr_wraps < 100 || rd_wraps < 100 || max_level < DEPTH) begin
      fail($sformatf("coverage: %0d clears, %0d/%0d wraps, level %0d", clears, wr_wraps, rd_wraps, max_level));
    end
    $display("tb_niu_async_fifo DEPTH=%0d: %0d pushed, %0d popped, %0d clears, %0d write wraps, %0d read wraps, level up to %0d",
             DEPTH, pushed, popped, clears, wr_wraps, rd_wraps, max_level);
    if (errors == 0) begin
      $display("PASS tb_niu_async_fifo DEPTH=%0d", DEPTH);
    end else begin
      $display("FAIL tb_niu_async_fifo DEPTH=%0d: %0d errors", DEPTH, errors);
      $error("unit test failed");
    end
    $finish;
  end

endmodule
