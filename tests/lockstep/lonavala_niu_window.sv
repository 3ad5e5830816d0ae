// Release 1.1 and release 1.2 side by side under the top's name, compared up to the first start that
// release 1.2 holds for its window rule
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

  // Release 1.1's outputs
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

  // Release 1.2 drives the ports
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
    frozen_release = "release 1.1";
    patched_release = "release 1.2";
    compare_from = 0.0;
    if ($value$plusargs("reset_edges=%d", reset_edges)) begin
      compare_from = 1.0e12;
      wait (host_edges >= reset_edges && fab_edges >= reset_edges);
      reset_missed = host_rst_n !== 1'b0 || fab_rst_n !== 1'b0;
      compare_from = $realtime;
    end
  end

  // Starts of both trackers: configuration response, write, read
  localparam int WINDOW         = 508;
  localparam int FROZEN_MARGIN  = 4;
  localparam int PATCHED_MARGIN = 8;

  logic [2:0] frozen_takes;
  logic [2:0] patched_takes;
  logic [2:0] held_takes;

  assign frozen_takes  = {u_frozen.u_fab.u_tracker.cfg_rsp_taken, u_frozen.u_fab.u_tracker.aw_pop,
                          u_frozen.u_fab.u_tracker.ar_pop};
  assign patched_takes = {u_patched.u_fab.u_tracker.cfg_rsp_taken, u_patched.u_fab.u_tracker.aw_pop,
                          u_patched.u_fab.u_tracker.ar_pop};
  assign held_takes    = frozen_takes & ~patched_takes;

  // First start that release 1.2 holds and release 1.1 takes. Until then both copies hold the same state, so their
  // registered eligibility can differ only in the window compare, made a cycle before the start on the same free
  // count. A held start that this compare does not explain is a fault of release 1.2.
  bit         held;
  bit         held_explained;
  bit         taken_alone;
  realtime    held_at;
  realtime    taken_alone_at;
  string      held_kind;
  int         held_flits;
  int         held_free;
  longint     held_host_edges;
  longint     held_fab_edges;
  int         checked_free;
  int         checked_write_flits;

  // Release 1.1 followed, after a hold that the compare explains, until the held packet's last flit is in its
  // window count
  bit         last_flit_seen;
  logic [9:0] last_flit_seq;
  bit         figure_taken;
  bit         figure_lost;
  realtime    figure_at;
  int         unacknowledged;
  int         over_window;

  always @(posedge u_frozen.u_fab.u_tracker.clk) begin
    if (held && held_explained && !figure_taken && !figure_lost) begin
      if (u_frozen.u_fab.u_tracker.rst_n !== 1'b1) begin
        figure_lost = 1'b1;
      end else if (!last_flit_seen) begin
        if (u_frozen.u_fab.u_packetizer.emit && u_frozen.u_fab.u_packetizer.last_flit) begin
          last_flit_seen = 1'b1;
          last_flit_seq = u_frozen.u_fab.u_packetizer.seq;
        end
      end else if (u_frozen.u_fab.u_replay.sent == last_flit_seq + 10'd1) begin
        figure_taken = 1'b1;
        figure_at = $realtime;
        unacknowledged = int'(10'(u_frozen.u_fab.u_replay.sent - u_frozen.u_fab.u_replay.base));
        over_window = unacknowledged - WINDOW;
        $display("LOCKSTEP WINDOW at %0.3f ns: release 1.1 starts a %s of %0d flit%s that release 1.2 holds, with %0d free a cycle before; once its last flit is counted at %0.3f ns release 1.1 has %0d flits sent and not acknowledged, and passes %0d by %0d flits",
                 held_at, held_kind, held_flits, held_flits == 1 ? "" : "s", held_free, figure_at, unacknowledged, WINDOW,
                 over_window);
      end
    end

    // A start's flags were registered at the edge before, from that edge's free count
    if (!held && !taken_alone && $realtime >= compare_from && u_frozen.u_fab.u_tracker.rst_n === 1'b1 &&
        u_patched.u_fab.u_tracker.rst_n === 1'b1) begin
      if (held_takes != '0) begin
        held = 1'b1;
        held_at = $realtime;
        compare_until = held_at;
        // From here release 1.1's inputs answer release 1.2's outputs, so its own assertions no longer hold
        $assertoff(0, u_frozen);
        held_host_edges = host_edges;
        held_fab_edges = fab_edges;
        held_free = checked_free;
        case (1'b1)
          held_takes[2]: begin
            held_kind = "configuration response";
            held_flits = 2;
          end
          held_takes[1]: begin
            held_kind = "write";
            held_flits = checked_write_flits;
          end
          default: begin
            held_kind = "read";
            held_flits = 1;
          end
        endcase
        held_explained = held_flits + FROZEN_MARGIN <= held_free && held_flits + PATCHED_MARGIN > held_free;
      end else if ((patched_takes & ~frozen_takes) != '0) begin
        taken_alone = 1'b1;
        taken_alone_at = $realtime;
        compare_until = taken_alone_at;
        $assertoff(0, u_frozen);
      end
    end
    checked_free = int'(u_frozen.u_fab.u_tracker.tx_window_free);
    checked_write_flits = int'(u_frozen.u_fab.u_tracker.aw_flits);
  end

  // With +lockstep_held the run must reach a held start
  final begin
    if (scan_mode_edges > 0)
      $display("LOCKSTEP FAIL: scan_mode was not 0 at %0d scan_clk edges", scan_mode_edges);
    else if (reset_missed)
      $display("LOCKSTEP FAIL: a reset was released before the comparison started at %0.3f ns", compare_from);
    else if (differences > 0)
      $display("LOCKSTEP FAIL: %0d differences (%0d shown) over %0d host_clk and %0d fab_clk cycles%s", differences,
               reported, held ? held_host_edges : host_edges, held ? held_fab_edges : fab_edges,
               held ? $sformatf(" up to a held start at %0.3f ns", held_at) : "");
    else if (taken_alone)
      $display("LOCKSTEP FAIL: release 1.2 starts a packet at %0.3f ns that release 1.1 does not", taken_alone_at);
    else if (held && !held_explained)
      $display("LOCKSTEP FAIL: release 1.2 holds a %s of %0d flit%s at %0.3f ns with %0d free, which the margins of %0d and %0d do not explain",
               held_kind, held_flits, held_flits == 1 ? "" : "s", held_at, held_free, FROZEN_MARGIN, PATCHED_MARGIN);
    else if (held && !figure_taken)
      $display("LOCKSTEP FAIL: release 1.2 holds a %s at %0.3f ns, and release 1.1's packet was not counted out before %s",
               held_kind, held_at, figure_lost ? "a fabric reset" : "the end of the run");
    else if (held)
      $display("LOCKSTEP HELD: 16 output ports equal up to the held start at %0.3f ns over %0d host_clk and %0d fab_clk cycles, %0d changes compared; release 1.1 passes %0d by %0d flits",
               held_at, held_host_edges, held_fab_edges, changes, WINDOW, over_window);
    else if ($test$plusargs("lockstep_held"))
      $display("LOCKSTEP FAIL: 16 output ports equal from %0.3f ns over %0d host_clk and %0d fab_clk cycles, but release 1.2 held no start that release 1.1 took, and this run must reach one",
               compare_from, host_edges, fab_edges);
    else
      $display("LOCKSTEP PASS: 16 output ports equal from %0.3f ns over %0d host_clk and %0d fab_clk cycles, %0d changes compared",
               compare_from, host_edges, fab_edges, changes);
  end

endmodule
