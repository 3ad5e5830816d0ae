// Scan shift through every chain of the stitched netlist
`timescale 1ns/1ps

module tb_scan;

  localparam realtime FAB_PERIOD  = 12.0;
  localparam realtime HOST_PERIOD = 13.333;
  localparam realtime SCAN_PERIOD = 40.0;
  localparam int      EXTRA_BITS  = 64;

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

  `include "scan_chains.svh"

  // Clocks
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

  function automatic logic scan_out_bit(int chain);
    if (chain_host(chain))
      return scan_out_host[chain_bit_index(chain)];
    return scan_out_fab[chain_bit_index(chain)];
  endfunction

  // Bits sent into each chain, one word per chain, newest in bit 0
  logic [2047:0] sent[CHAINS];
  int            matched[CHAINS];
  int            wrong[CHAINS];
  int            first_wrong[CHAINS];
  int            longest;
  int            seed;

  initial begin
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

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

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_length(chain) > longest)
        longest = chain_length(chain);
      first_wrong[chain] = -1;
    end

    // functional reset, then the test sequence's entry and shift
    repeat (8) @(posedge host_clk);
    fab_rst_n = 1'b1;
    host_rst_n = 1'b1;
    repeat (16) @(posedge host_clk);
    #1;
    scan_mode = 1'b1;
    repeat (8) @(posedge host_clk);
    #1;
    scan_en = 1'b1;
    repeat (4) @(posedge scan_clk);

    // each bit goes in at a falling edge and is read there after length rising edges
    for (int cycle = 0; cycle < longest + EXTRA_BITS; cycle++) begin
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int length = chain_length(chain);
        if (cycle >= length && cycle < length + EXTRA_BITS) begin
          automatic logic expected = sent[chain][length - 1] ^ chain_invert(chain);
          automatic logic seen = scan_out_bit(chain);
          if (seen === expected) begin
            matched[chain]++;
          end else begin
            wrong[chain]++;
            if (first_wrong[chain] < 0)
              first_wrong[chain] = cycle;
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic logic value = $urandom_range(0, 1);
        sent[chain] = {sent[chain][2046:0], value};
        if (chain_host(chain))
          scan_in_host[chain_bit_index(chain)] = value;
        else
          scan_in_fab[chain_bit_index(chain)] = value;
      end
    end

    begin
      automatic int failures = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic bit pass = (matched[chain] == EXTRA_BITS);
        if (!pass)
          failures++;
        $display("%s chain %s: %0d flops, %0d of %0d bits out after exactly %0d cycles%s", pass ? "PASS" : "FAIL",
                 chain_name(chain), chain_length(chain), matched[chain], EXTRA_BITS, chain_length(chain),
                 first_wrong[chain] >= 0 ? $sformatf(", first wrong bit at cycle %0d", first_wrong[chain]) : "");
      end
      if (CHAINS == 0)
        failures++;
      $display("%0d chains, longest %0d flops, %0d shift cycles", CHAINS, longest, longest + EXTRA_BITS);
      if (failures == 0)
        $display("SCAN CHECK PASS");
      else
        $display("SCAN CHECK FAIL");
    end
    $finish;
  end

  initial begin
    #1ms;
    $display("FAIL watchdog: shift did not finish");
    $display("SCAN CHECK FAIL");
    $finish;
  end

endmodule
