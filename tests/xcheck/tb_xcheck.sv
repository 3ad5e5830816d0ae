// Four-state check of the control outputs after both resets
`timescale 1ns/1ps

module tb_xcheck;

  localparam realtime FAB_PERIOD  = 12.0;
  localparam realtime HOST_PERIOD = 13.333;
  localparam realtime SCAN_PERIOD = 40.0;
  localparam int      RESET_CYCLES = 4;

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

  // Clocks at unrelated phases
  initial begin
    fab_clk = 1'b0;
    #1.3;
    forever begin
      fab_clk = 1'b1;
      #(FAB_PERIOD / 2);
      fab_clk = 1'b0;
      #(FAB_PERIOD / 2);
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

  initial begin
    scan_clk = 1'b0;
    #7.9;
    forever begin
      scan_clk = 1'b1;
      #(SCAN_PERIOD / 2);
      scan_clk = 1'b0;
      #(SCAN_PERIOD / 2);
    end
  end

  // Link flits as the interface document gives them
  function automatic logic [7:0] hsiao_column(int bit_index);
    int count = 0;
    logic [7:0] weight5[8] = '{8'h1F, 8'h2F, 8'h37, 8'h3B, 8'h3D, 8'h3E, 8'h4F, 8'h57};
    if (bit_index >= 56)
      return weight5[bit_index - 56];
    for (int value = 0; value < 256; value++) begin
      if ($countones(value) == 3) begin
        if (count == bit_index)
          return value[7:0];
        count++;
      end
    end
    return 8'h00;
  endfunction

  function automatic logic [7:0] framing(logic [3:0] kind);
    logic [3:0] parity;
    parity[0] = kind[1] ^ kind[2] ^ kind[3];
    parity[1] = kind[0] ^ kind[2] ^ kind[3];
    parity[2] = kind[0] ^ kind[1] ^ kind[3];
    parity[3] = kind[0] ^ kind[1] ^ kind[2];
    return {parity, kind};
  endfunction

  function automatic logic [79:0] flit(logic [3:0] kind, logic [63:0] payload);
    logic [7:0] check = '0;
    for (int i = 0; i < 64; i++)
      if (payload[i])
        check ^= hsiao_column(i);
    return {framing(kind), check, payload};
  endfunction

  localparam logic [3:0] TYPE_CONTROL    = 4'd8;
  localparam logic [3:0] KIND_LINK_INIT  = 4'd4;
  localparam logic [3:0] KIND_LINK_READY = 4'd5;

  // Far end: answers LINK_INIT with one LINK_READY
  bit link_ready_sent;
  int link_inits;

  always @(posedge fab_clk) begin
    link_in_flit <= '0;
    if (link_out_flit[79:72] === framing(TYPE_CONTROL) && link_out_flit[17:14] === KIND_LINK_INIT) begin
      link_inits++;
      if (!link_ready_sent) begin
        link_ready_sent <= 1'b1;
        link_in_flit <= flit(TYPE_CONTROL, {46'd0, KIND_LINK_READY, 4'd0, 10'd0});
      end
    end
  end

  // Watched outputs and the clock each is sampled on
  localparam int WATCHED = 11;

  string name[WATCHED] = '{"axi_awready", "axi_wready", "axi_arready", "axi_bvalid", "axi_rvalid", "axi_rlast",
                          "scan_out_host", "link_out_flit[79:72]", "fault_shadow", "fault_link", "scan_out_fab"};
  int    unknown_cycles[WATCHED];
  int    checked_cycles[WATCHED];
  realtime first_unknown[WATCHED];
  bit    checking;
  int    cycles;
  bit    x_payload;

  function automatic bit unknown(int index);
    case (index)
      0: return $isunknown(axi_awready);
      1: return $isunknown(axi_wready);
      2: return $isunknown(axi_arready);
      3: return $isunknown(axi_bvalid);
      4: return $isunknown(axi_rvalid);
      5: return $isunknown(axi_rlast);
      6: return $isunknown(scan_out_host);
      7: return $isunknown(link_out_flit[79:72]);
      8: return $isunknown(fault_shadow);
      9: return $isunknown(fault_link);
      default: return $isunknown(scan_out_fab);
    endcase
  endfunction

  function automatic void sample(int from, int upto);
    for (int index = from; index < upto; index++) begin
      if (checked_cycles[index] >= cycles)
        continue;
      checked_cycles[index]++;
      if (unknown(index)) begin
        if (unknown_cycles[index] == 0)
          first_unknown[index] = $realtime;
        unknown_cycles[index]++;
      end
    end
  endfunction

  // Sample in the middle of each cycle, away from the edges
  always @(negedge host_clk)
    if (checking)
      sample(0, 7);

  always @(negedge fab_clk)
    if (checking)
      sample(7, WATCHED);

  realtime fab_release;
  realtime host_release;

  initial begin
    cycles = 300;
    void'($value$plusargs("cycles=%d", cycles));
    x_payload = $test$plusargs("x_payload");

    // every flop starts unknown, and both resets are held from power-on for their minimum lengths
    fab_rst_n = 1'b0;
    host_rst_n = 1'b0;
    link_in_flit = '0;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    axi_bready = 1'b1;
    axi_rready = 1'b1;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_domain = 1'b0;
    scan_in_fab = '0;
    scan_in_host = '0;

    // payloads stay unknown while their VALID is low when asked, as AXI allows
    if (x_payload) begin
      axi_awid = 'x;
      axi_awaddr = 'x;
      axi_awlen = 'x;
      axi_awsize = 'x;
      axi_awburst = 'x;
      axi_awprot = 'x;
      axi_wdata = 'x;
      axi_wstrb = 'x;
      axi_wlast = 'x;
      axi_arid = 'x;
      axi_araddr = 'x;
      axi_arlen = 'x;
      axi_arsize = 'x;
      axi_arburst = 'x;
      axi_arprot = 'x;
    end else begin
      axi_awid = '0;
      axi_awaddr = '0;
      axi_awlen = '0;
      axi_awsize = '0;
      axi_awburst = '0;
      axi_awprot = '0;
      axi_wdata = '0;
      axi_wstrb = '0;
      axi_wlast = 1'b0;
      axi_arid = '0;
      axi_araddr = '0;
      axi_arlen = '0;
      axi_arsize = '0;
      axi_arburst = '0;
      axi_arprot = '0;
    end

    fork
      begin
        #(RESET_CYCLES * FAB_PERIOD);
        fab_rst_n = 1'b1;
        fab_release = $realtime;
      end
      begin
        #(RESET_CYCLES * HOST_PERIOD);
        host_rst_n = 1'b1;
        host_release = $realtime;
      end
    join
    checking = 1'b1;
    $display("resets released at %.3f ns (fab_rst_n) and %.3f ns (host_rst_n), each held for %0d cycles of its clock",
             fab_release, host_release, RESET_CYCLES);

    wait (checked_cycles[0] >= cycles && checked_cycles[WATCHED - 1] >= cycles);

    begin
      automatic int failures = 0;
      for (int index = 0; index < WATCHED; index++) begin
        automatic bit pass = (unknown_cycles[index] == 0 && checked_cycles[index] == cycles);
        if (!pass)
          failures++;
        $display("%s %s unknown in %0d of %0d %s cycles%s", pass ? "PASS" : "FAIL", name[index], unknown_cycles[index],
                 checked_cycles[index], index < 7 ? "host_clk" : "fab_clk",
                 unknown_cycles[index] > 0 ? $sformatf(", first at %.3f ns", first_unknown[index]) : "");
      end
      $display("link init: %0d LINK_INIT flits seen, LINK_READY %s", link_inits, link_ready_sent ? "sent" : "not sent");
      $display("AXI payloads %s while VALID is low", x_payload ? "unknown" : "zero");
      if (failures == 0)
        $display("XCHECK PASS");
      else
        $display("XCHECK FAIL");
    end
    $finish;
  end

  initial begin
    #1ms;
    $display("FAIL watchdog: check did not finish");
    $display("XCHECK FAIL");
    $finish;
  end

endmodule
