// Release 1.2 and release 1.4 side by side under the top's name, compared up to the first write below 64 to a timer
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

  // Release 1.2's outputs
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

  // Release 1.4 drives the ports
  patched_lonavala_niu #(.FIFO_DEPTH(FIFO_DEPTH)) u_patched (.*);

  // ID read data. Once release 1.4 has executed a read of the ID register, a flit of release 1.2 that is exactly the
  // TAIL of a configuration response with 0x4E490001 is compared as release 1.4's, provided that release 1.4 sends
  // exactly the same TAIL with 0x4E490002 in the same cycle.
  localparam logic [31:0] FROZEN_ID  = 32'h4E49_0001;
  localparam logic [31:0] PATCHED_ID = 32'h4E49_0002;
  localparam logic [7:0]  ID_INDEX   = 8'h00;

  logic [79:0] compared_link_out_flit;
  logic        id_read_data;
  longint      id_reads;
  longint      id_flits;

  assign id_read_data = id_reads > 0 && frozen_link_out_flit === niu_pkg::make_flit(4'd6, {32'd0, FROZEN_ID}) &&
                        link_out_flit === niu_pkg::make_flit(4'd6, {32'd0, PATCHED_ID});
  assign compared_link_out_flit = id_read_data ? link_out_flit : frozen_link_out_flit;

  always @(posedge u_patched.u_fab.u_config.clk)
    if (u_patched.u_fab.u_config.execute === 1'b1 && u_patched.u_fab.u_config.cfg_req.write === 1'b0 &&
        u_patched.u_fab.u_config.index === ID_INDEX)
      id_reads++;

  always @(posedge fab_clk)
    if (id_read_data && $realtime >= compare_from && $realtime < compare_until)
      id_flits++;

  // Every output port
  lockstep_port #(.WIDTH(80), .NAME("link_out_flit")) u_link_out_flit (compared_link_out_flit, link_out_flit);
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

  // Functional mode only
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

  // From a random start state the comparison starts at the Nth rising edge of the later clock (+reset_edges=N),
  // with both resets still held
  int  reset_edges;
  bit  reset_missed;

  initial begin
    frozen_release = "release 1.2";
    patched_release = "release 1.4";
    compare_from = 0.0;
    if ($value$plusargs("reset_edges=%d", reset_edges)) begin
      compare_from = 1.0e12;
      wait (host_edges >= reset_edges && fab_edges >= reset_edges);
      reset_missed = host_rst_n !== 1'b0 || fab_rst_n !== 1'b0;
      compare_from = $realtime;
    end
  end

  // First write below 64 to REPLAY_TIMEOUT or NACK_TIMEOUT. Until then both copies hold the same state, so both must
  // execute that write in the same cycle, and on the next edge release 1.2 must hold the value written and release 1.4
  // must hold 64. From the write on their timers differ, so the comparison ends there.
  localparam logic [7:0]  REPLAY_INDEX = 8'h02;
  localparam logic [7:0]  NACK_INDEX   = 8'h03;
  localparam logic [15:0] FLOOR        = 16'd64;

  bit          floor;
  bit          floor_checked;
  bit          floor_explained;
  realtime     floor_at;
  logic [7:0]  floor_index;
  logic [15:0] floor_data;
  logic [15:0] frozen_stored;
  logic [15:0] patched_stored;
  longint      floor_host_edges;
  longint      floor_fab_edges;

  function automatic string timer_name(logic [7:0] index);
    return index == REPLAY_INDEX ? "REPLAY_TIMEOUT" : "NACK_TIMEOUT";
  endfunction

  always @(posedge u_patched.u_fab.u_config.clk) begin
    if (floor && !floor_checked) begin
      floor_checked = 1'b1;
      frozen_stored = floor_index == REPLAY_INDEX ? u_frozen.u_fab.u_config.replay_timeout :
                                                    u_frozen.u_fab.u_config.nack_timeout;
      patched_stored = floor_index == REPLAY_INDEX ? u_patched.u_fab.u_config.replay_timeout :
                                                     u_patched.u_fab.u_config.nack_timeout;
      floor_explained = floor_explained && frozen_stored === floor_data && patched_stored === FLOOR;
      $display("LOCKSTEP TIMER at %0.3f ns: %s written %0d, release 1.2 stores %0d and release 1.4 stores %0d",
               floor_at, timer_name(floor_index), floor_data, frozen_stored, patched_stored);
    end

    if (!floor && $realtime >= compare_from && u_patched.u_fab.u_config.write === 1'b1 &&
        (u_patched.u_fab.u_config.index === REPLAY_INDEX || u_patched.u_fab.u_config.index === NACK_INDEX) &&
        u_patched.u_fab.u_config.data[15:0] < FLOOR) begin
      floor = 1'b1;
      floor_at = $realtime;
      compare_until = floor_at;
      // From here release 1.2's timers run on other values, so its own assertions no longer hold
      $assertoff(0, u_frozen);
      floor_host_edges = host_edges;
      floor_fab_edges = fab_edges;
      floor_index = u_patched.u_fab.u_config.index;
      floor_data = u_patched.u_fab.u_config.data[15:0];
      floor_explained = u_frozen.u_fab.u_config.write === 1'b1 && u_frozen.u_fab.u_config.index === floor_index &&
                        u_frozen.u_fab.u_config.data[15:0] === floor_data;
    end
  end

  // With +lockstep_floor the run must reach such a write
  final begin
    if (scan_mode_edges > 0)
      $display("LOCKSTEP FAIL: scan_mode was not 0 at %0d scan_clk edges", scan_mode_edges);
    else if (reset_missed)
      $display("LOCKSTEP FAIL: a reset was released before the comparison started at %0.3f ns", compare_from);
    else if (differences > 0)
      $display("LOCKSTEP FAIL: %0d differences (%0d shown) over %0d host_clk and %0d fab_clk cycles%s", differences,
               reported, floor ? floor_host_edges : host_edges, floor ? floor_fab_edges : fab_edges,
               floor ? $sformatf(" up to a timer write below 64 at %0.3f ns", floor_at) : "");
    else if (floor && !floor_checked)
      $display("LOCKSTEP FAIL: %s written %0d at %0.3f ns, and the run ended before the stored values could be read",
               timer_name(floor_index), floor_data, floor_at);
    else if (floor && !floor_explained)
      $display("LOCKSTEP FAIL: %s written %0d at %0.3f ns, release 1.2 stores %0d and release 1.4 %0d, where the floor gives %0d and %0d",
               timer_name(floor_index), floor_data, floor_at, frozen_stored, patched_stored, floor_data, FLOOR);
    else if (floor)
      $display("LOCKSTEP FLOOR: 16 output ports equal up to %s written %0d at %0.3f ns over %0d host_clk and %0d fab_clk cycles, %0d changes compared, %0d ID read flits",
               timer_name(floor_index), floor_data, floor_at, floor_host_edges, floor_fab_edges, changes, id_flits);
    else if ($test$plusargs("lockstep_floor"))
      $display("LOCKSTEP FAIL: 16 output ports equal from %0.3f ns over %0d host_clk and %0d fab_clk cycles, but no timer was written below 64, and this run must write one",
               compare_from, host_edges, fab_edges);
    else
      $display("LOCKSTEP PASS: 16 output ports equal from %0.3f ns over %0d host_clk and %0d fab_clk cycles, %0d changes compared, %0d ID read flits",
               compare_from, host_edges, fab_edges, changes, id_flits);
  end

endmodule
