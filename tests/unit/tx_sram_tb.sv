// RAM wrapper: write and read timing on both ports, read address, chip selects
module tx_sram_tb;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  logic        p0_en;
  logic        p0_we;
  logic [8:0]  p0_addr;
  logic [95:0] p0_wdata;
  logic [95:0] p0_rdata;
  logic [8:0]  p0_raddr;
  logic        p1_en;
  logic [8:0]  p1_addr;
  logic [95:0] p1_rdata;
  logic [8:0]  p1_raddr;

  niu_sram_512x96 dut (
    .clk     (clk),
    .p0_en   (p0_en),
    .p0_we   (p0_we),
    .p0_addr (p0_addr),
    .p0_wdata(p0_wdata),
    .p0_rdata(p0_rdata),
    .p0_raddr(p0_raddr),
    .p1_en   (p1_en),
    .p1_addr (p1_addr),
    .p1_rdata(p1_rdata),
    .p1_raddr(p1_raddr)
  );

  int errors = 0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 10) begin
      $display("ERROR at %0t: %s", $time, what);
    end
  endtask

  // Reference contents and the reads in flight, by the edge their data is due
  logic [95:0] contents [512];
  int          edge_count;
  int          due_p0 [$];
  int          due_p1 [$];
  logic [8:0]  due_p0_addr [$];
  logic [8:0]  due_p1_addr [$];
  logic [95:0] due_p0_word [$];
  logic [95:0] due_p1_word [$];
  int          reads_p0;
  int          reads_p1;

  function automatic logic [95:0] word_of(input int value);
    return {32'(value * 7 + 1), 32'(value ^ 32'h5a5a_5a5a), 32'(~value)};
  endfunction

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  // Data must be in the read register right after edge n+2 for an access taken at edge n.
  // The access task reads edge_count before this edge counts itself, hence the 3 below.
  always @(negedge clk) begin
    if (due_p0.size() > 0 && due_p0[0] == edge_count) begin
      if (p0_raddr !== due_p0_addr[0] || p0_rdata !== due_p0_word[0]) begin
        fail($sformatf("port 0 read of %0d gave %h at %0d", due_p0_addr[0], p0_rdata, p0_raddr));
      end
      reads_p0++;
      void'(due_p0.pop_front());
      void'(due_p0_addr.pop_front());
      void'(due_p0_word.pop_front());
    end
    if (due_p1.size() > 0 && due_p1[0] == edge_count) begin
      if (p1_raddr !== due_p1_addr[0] || p1_rdata !== due_p1_word[0]) begin
        fail($sformatf("port 1 read of %0d gave %h at %0d", due_p1_addr[0], p1_rdata, p1_raddr));
      end
      reads_p1++;
      void'(due_p1.pop_front());
      void'(due_p1_addr.pop_front());
      void'(due_p1_word.pop_front());
    end
  end

  // One access per port per cycle, driven after the falling edge
  task automatic access(input logic en0, input logic we0, input int addr0, input logic en1, input int addr1);
    @(negedge clk);
    p0_en    = en0;
    p0_we    = we0;
    p0_addr  = 9'(addr0);
    p0_wdata = word_of($urandom);
    p1_en    = en1;
    p1_addr  = 9'(addr1);
    @(posedge clk);
    if (en0 && we0) begin
      contents[addr0] = p0_wdata;
    end
    if (en0 && !we0) begin
      due_p0.push_back(edge_count + 3);
      due_p0_addr.push_back(9'(addr0));
      due_p0_word.push_back(contents[addr0]);
    end
    if (en1) begin
      due_p1.push_back(edge_count + 3);
      due_p1_addr.push_back(9'(addr1));
      due_p1_word.push_back(contents[addr1]);
    end
  endtask

  // Chip selects and write enables of the macros follow the wrapper's registers
  always @(negedge clk) begin
    if (dut.u_macro0.csb0 !== dut.p0_csb || dut.u_macro2.csb1 !== dut.p1_csb) begin
      fail("chip select");
    end
  end

  int a;
  int b;
  int last_write;

  initial begin
    edge_count = 0;
    reads_p0   = 0;
    reads_p1   = 0;
    p0_en = 1'b0;
    p0_we = 1'b0;
    p1_en = 1'b0;
    repeat (2) @(posedge clk);
    #1;
    if (dut.u_macro1.csb0 !== 1'b1 || dut.u_macro1.csb1 !== 1'b1) begin
      fail("chip selects not high while idle");
    end

    // Fill every word through port 0, read back through both ports
    for (int i = 0; i < 512; i++) begin
      access(1'b1, 1'b1, i, 1'b0, 0);
    end
    for (int i = 0; i < 512; i++) begin
      access(1'b1, 1'b0, i, 1'b1, 511 - i);
    end

    // Random traffic: port 1 never reads a word in the cycle it is written or the next
    last_write = -1;
    for (int i = 0; i < 4000; i++) begin
      a = $urandom_range(0, 511);
      do begin
        b = $urandom_range(0, 511);
      end while (b == a || b == last_write);
      if ($urandom_range(0, 1) == 0) begin
        access(1'b1, 1'b1, a, ($urandom_range(0, 2) != 0), b);
        last_write = a;
      end else begin
        access(($urandom_range(0, 3) != 0), 1'b0, a, ($urandom_range(0, 2) != 0), b);
        last_write = -1;
      end
    end
    access(1'b0, 1'b0, 0, 1'b0, 0);
    repeat (4) @(posedge clk);

    if (errors == 0 && due_p0.size() == 0 && due_p1.size() == 0) begin
      $display("PASS tx_sram (%0d port 0 reads, %0d port 1 reads)", reads_p0, reads_p1);
    end else begin
      $display("FAIL tx_sram (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #1000000;
    $display("FAIL tx_sram (watchdog)");
    $finish;
  end

endmodule
