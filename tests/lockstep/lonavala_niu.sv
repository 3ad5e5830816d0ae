// Release 1.0 and release 1.1 side by side under the top's name, so that a bench drives both
module lonavala_niu #(
  parameter int FIFO_DEPTH = 20
) (
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  input  logic [79:0] link_in_flit,
  output logic [79:0] link_out_flit,

  input  logic        host_clk,
  input  logic        host_rst_n,

  input  logic [3:0]  axi_awid,
  input  logic [31:0] axi_awaddr,
  input  logic [7:0]  axi_awlen,
  input  logic [2:0]  axi_awsize,
  input  logic [1:0]  axi_awburst,
  input  logic [2:0]  axi_awprot,
  input  logic        axi_awvalid,
  output logic        axi_awready,

  input  logic [63:0] axi_wdata,
  input  logic [7:0]  axi_wstrb,
  input  logic        axi_wlast,
  input  logic        axi_wvalid,
  output logic        axi_wready,

  output logic [3:0]  axi_bid,
  output logic [1:0]  axi_bresp,
  output logic        axi_bvalid,
  input  logic        axi_bready,

  input  logic [3:0]  axi_arid,
  input  logic [31:0] axi_araddr,
  input  logic [7:0]  axi_arlen,
  input  logic [2:0]  axi_arsize,
  input  logic [1:0]  axi_arburst,
  input  logic [2:0]  axi_arprot,
  input  logic        axi_arvalid,
  output logic        axi_arready,

  output logic [3:0]  axi_rid,
  output logic [63:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_rlast,
  output logic        axi_rvalid,
  input  logic        axi_rready,

  input  logic        scan_clk,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic        scan_domain,
  input  logic [7:0]  scan_in_fab,
  output logic [7:0]  scan_out_fab,
  input  logic [5:0]  scan_in_host,
  output logic [5:0]  scan_out_host,
  output logic        fault_shadow,
  output logic        fault_link
);

  import lockstep_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // Release 1.0's outputs
  logic [79:0] frozen_link_out_flit;
  logic        frozen_axi_awready;
  logic        frozen_axi_wready;
  logic [3:0]  frozen_axi_bid;
  logic [1:0]  frozen_axi_bresp;
  logic        frozen_axi_bvalid;
  logic        frozen_axi_arready;
  logic [3:0]  frozen_axi_rid;
  logic [63:0] frozen_axi_rdata;
  logic [1:0]  frozen_axi_rresp;
  logic        frozen_axi_rlast;
  logic        frozen_axi_rvalid;
  logic [7:0]  frozen_scan_out_fab;
  logic [5:0]  frozen_scan_out_host;
  logic        frozen_fault_shadow;
  logic        frozen_fault_link;

  frozen_lonavala_niu #(.FIFO_DEPTH(FIFO_DEPTH)) u_frozen (
    .*,
    .link_out_flit(frozen_link_out_flit),
    .axi_awready  (frozen_axi_awready),
    .axi_wready   (frozen_axi_wready),
    .axi_bid      (frozen_axi_bid),
    .axi_bresp    (frozen_axi_bresp),
    .axi_bvalid   (frozen_axi_bvalid),
    .axi_arready  (frozen_axi_arready),
    .axi_rid      (frozen_axi_rid),
    .axi_rdata    (frozen_axi_rdata),
    .axi_rresp    (frozen_axi_rresp),
    .axi_rlast    (frozen_axi_rlast),
    .axi_rvalid   (frozen_axi_rvalid),
    .scan_out_fab (frozen_scan_out_fab),
    .scan_out_host(frozen_scan_out_host),
    .fault_shadow (frozen_fault_shadow),
    .fault_link   (frozen_fault_link)
  );

  // Release 1.1 drives the ports
  patched_lonavala_niu #(.FIFO_DEPTH(FIFO_DEPTH)) u_patched (.*);

  // Every output port
  lockstep_port #(.WIDTH(80), .NAME("link_out_flit")) u_link_out_flit (frozen_link_out_flit, link_out_flit);
  lockstep_port #(.WIDTH(1),  .NAME("axi_awready"))   u_axi_awready   (frozen_axi_awready, axi_awready);
  lockstep_port #(.WIDTH(1),  .NAME("axi_wready"))    u_axi_wready    (frozen_axi_wready, axi_wready);
  lockstep_port #(.WIDTH(4),  .NAME("axi_bid"))       u_axi_bid       (frozen_axi_bid, axi_bid);
  lockstep_port #(.WIDTH(2),  .NAME("axi_bresp"))     u_axi_bresp     (frozen_axi_bresp, axi_bresp);
  lockstep_port #(.WIDTH(1),  .NAME("axi_bvalid"))    u_axi_bvalid    (frozen_axi_bvalid, axi_bvalid);
  lockstep_port #(.WIDTH(1),  .NAME("axi_arready"))   u_axi_arready   (frozen_axi_arready, axi_arready);
  lockstep_port #(.WIDTH(4),  .NAME("axi_rid"))       u_axi_rid       (frozen_axi_rid, axi_rid);
  lockstep_port #(.WIDTH(64), .NAME("axi_rdata"))     u_axi_rdata     (frozen_axi_rdata, axi_rdata);
  lockstep_port #(.WIDTH(2),  .NAME("axi_rresp"))     u_axi_rresp     (frozen_axi_rresp, axi_rresp);
  lockstep_port #(.WIDTH(1),  .NAME("axi_rlast"))     u_axi_rlast     (frozen_axi_rlast, axi_rlast);
  lockstep_port #(.WIDTH(1),  .NAME("axi_rvalid"))    u_axi_rvalid    (frozen_axi_rvalid, axi_rvalid);
  lockstep_port #(.WIDTH(8),  .NAME("scan_out_fab"))  u_scan_out_fab  (frozen_scan_out_fab, scan_out_fab);
  lockstep_port #(.WIDTH(6),  .NAME("scan_out_host")) u_scan_out_host (frozen_scan_out_host, scan_out_host);
  lockstep_port #(.WIDTH(1),  .NAME("fault_shadow"))  u_fault_shadow  (frozen_fault_shadow, fault_shadow);
  lockstep_port #(.WIDTH(1),  .NAME("fault_link"))    u_fault_link    (frozen_fault_link, fault_link);

  // Functional mode only: a run that sets scan_mode is not a comparison of this kind
  longint host_edges;
  longint fab_edges;
  longint scan_mode_edges;

  always @(posedge host_clk)
    host_edges++;

  always @(posedge fab_clk)
    fab_edges++;

  always @(posedge scan_clk)
    if (scan_mode !== 1'b0)
      scan_mode_edges++;

  // From a random start state each copy draws its own values, which the resets clear at the
  // first edges of their clocks. With +reset_edges=N the comparison starts at the Nth rising edge
  // of the later of host_clk and fab_clk, and both resets must still be held then.
  int  reset_edges;
  bit  reset_missed;

  initial begin
    compare_from = 0.0;
    if ($value$plusargs("reset_edges=%d", reset_edges)) begin
      compare_from = 1.0e12;
      wait (host_edges >= reset_edges && fab_edges >= reset_edges);
      reset_missed = host_rst_n !== 1'b0 || fab_rst_n !== 1'b0;
      compare_from = $realtime;
    end
  end

  final begin
    if (scan_mode_edges > 0)
      $display("LOCKSTEP FAIL: scan_mode was not 0 at %0d scan_clk edges", scan_mode_edges);
    else if (reset_missed)
      $display("LOCKSTEP FAIL: a reset was released before the comparison started at %0.3f ns", compare_from);
    else if (differences > 0)
      $display("LOCKSTEP FAIL: %0d differences (%0d shown) over %0d host_clk and %0d fab_clk cycles", differences,
               reported, host_edges, fab_edges);
    else
      $display("LOCKSTEP PASS: 16 output ports equal from %0.3f ns over %0d host_clk and %0d fab_clk cycles, %0d changes compared",
               compare_from, host_edges, fab_edges, changes);
  end

endmodule
