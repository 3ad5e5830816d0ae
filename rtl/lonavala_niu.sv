// Lonavala-NIU: AXI4 slave on host_clk, protected flit link with replay on fab_clk
module lonavala_niu #(
  parameter int FIFO_DEPTH = 20
) (
  // fabric link, east
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  input  logic [79:0] link_in_flit,
  output logic [79:0] link_out_flit,

  // host, west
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

  // test and fault, south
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

  import niu_pkg::*;

  // The W FIFO holds a whole 16-beat burst and the next one's first eight beats.
  // The rest of the next burst waits for the first pops to come back across the
  // pointer synchronizers, which holds back-to-back writes to about 0.97 beats a
  // host cycle at 24 entries.
  localparam int W_DEPTH = (FIFO_DEPTH > 24) ? FIFO_DEPTH : 24;
  localparam int CW      = $clog2(FIFO_DEPTH + 1);
  localparam int WCW     = $clog2(W_DEPTH + 1);
  localparam int WIW     = $clog2(W_DEPTH);

  // Scan chains are stitched after placement
  assign scan_out_fab  = '0;
  assign scan_out_host = '0;

  // Clock controllers
  logic fab_clk_on;
  logic fab_clk_gated;
  logic fab_wake;
  logic host_clk_on;
  logic host_clk_gated;
  logic host_wake;

  niu_occ #(.DOMAIN(0)) u_fab_occ (
    .fast_clk   (fab_clk),
    .scan_clk   (scan_clk),
    .rst_n      (fab_rst_n),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_domain(scan_domain),
    .wake       (fab_wake),
    .clk_on     (fab_clk_on),
    .clk_gated  (fab_clk_gated)
  );

  niu_occ #(.DOMAIN(1)) u_host_occ (
    .fast_clk   (host_clk),
    .scan_clk   (scan_clk),
    .rst_n      (host_rst_n),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_domain(scan_domain),
    .wake       (host_wake),
    .clk_on     (host_clk_on),
    .clk_gated  (host_clk_gated)
  );

  // Resets
  logic fab_rst_sync_n;
  logic host_rst_sync_n;

  niu_rst_sync u_fab_rst (
    .clk      (fab_clk_on),
    .rst_n    (fab_rst_n),
    .scan_mode(scan_mode),
    .rst_sync_n(fab_rst_sync_n)
  );

  niu_rst_sync u_host_rst (
    .clk      (host_clk_on),
    .rst_n    (host_rst_n),
    .scan_mode(scan_mode),
    .rst_sync_n(host_rst_sync_n)
  );

  // Flush handshake between the domains
  logic       host_clear;
  logic       host_ready;
  logic       host_fab_reset;
  logic       host_bridge_busy;
  logic [1:0] host_epoch;
  logic       fab_clear;
  logic       fab_ready;
  logic       fab_host_reset;
  logic       fab_flush_req;
  logic       fab_flush_ok;
  logic       fab_bridge_busy;
  logic [1:0] fab_epoch;

  niu_reset_bridge u_bridge (
    .host_clk      (host_clk_on),
    .host_rst_n    (host_rst_sync_n),
    .host_clear    (host_clear),
    .host_ready    (host_ready),
    .host_fab_reset(host_fab_reset),
    .host_busy     (host_bridge_busy),
    .host_epoch    (host_epoch),
    .fab_clk       (fab_clk_on),
    .fab_rst_n     (fab_rst_sync_n),
    .fab_flush_ok  (fab_flush_ok),
    .fab_flush_req (fab_flush_req),
    .fab_clear     (fab_clear),
    .fab_ready     (fab_ready),
    .fab_host_reset(fab_host_reset),
    .fab_busy      (fab_bridge_busy),
    .fab_epoch     (fab_epoch)
  );

  // Host-to-fabric FIFOs
  logic                  aw_push;
  aw_entry_t             aw_push_data;
  logic                  aw_full;
  logic                  aw_valid;
  aw_entry_t             aw_data;
  logic                  aw_pop;

  logic                  w_push;
  w_entry_t              w_push_data;
  logic                  w_full;
  w_entry_t              w_data;
  logic [WCW-1:0]        w_count;
  logic [W_DEPTH*W_W-1:0] w_entries;
  logic [WIW-1:0]        w_index;
  logic                  w_pop;

  logic                  ar_push;
  ar_entry_t             ar_push_data;
  logic                  ar_full;
  logic                  ar_valid;
  ar_entry_t             ar_data;
  logic                  ar_pop;

  // Fabric-to-host FIFOs
  logic                  r_push;
  r_entry_t              r_push_data;
  logic [CW-1:0]         r_free;
  logic                  r_valid;
  r_entry_t              r_data;
  logic                  r_pop;

  logic                  b_push;
  b_entry_t              b_push_data;
  logic [CW-1:0]         b_free;
  logic                  b_valid;
  b_entry_t              b_data;
  logic                  b_pop;

  niu_async_fifo #(.WIDTH(AW_W), .DEPTH(FIFO_DEPTH)) u_aw_fifo (
    .wr_clk    (host_clk_gated),
    .wr_clk_on (host_clk_on),
    .wr_clear  (host_clear),
    .wr_push   (aw_push),
    .wr_data   (aw_push_data),
    .wr_full   (aw_full),
    .wr_free   (),
    .rd_clk    (fab_clk_gated),
    .rd_clk_on (fab_clk_on),
    .rd_clear  (fab_clear),
    .rd_pop    (aw_pop),
    .rd_valid  (aw_valid),
    .rd_data   (aw_data),
    .rd_count  (),
    .rd_entries(),
    .rd_index  ()
  );

  niu_async_fifo #(.WIDTH(W_W), .DEPTH(W_DEPTH)) u_w_fifo (
    .wr_clk    (host_clk_gated),
    .wr_clk_on (host_clk_on),
    .wr_clear  (host_clear),
    .wr_push   (w_push),
    .wr_data   (w_push_data),
    .wr_full   (w_full),
    .wr_free   (),
    .rd_clk    (fab_clk_gated),
    .rd_clk_on (fab_clk_on),
    .rd_clear  (fab_clear),
    .rd_pop    (w_pop),
    .rd_valid  (),
    .rd_data   (w_data),
    .rd_count  (w_count),
    .rd_entries(w_entries),
    .rd_index  (w_index)
  );

  niu_async_fifo #(.WIDTH(AR_W), .DEPTH(FIFO_DEPTH)) u_ar_fifo (
    .wr_clk    (host_clk_gated),
    .wr_clk_on (host_clk_on),
    .wr_clear  (host_clear),
    .wr_push   (ar_push),
    .wr_data   (ar_push_data),
    .wr_full   (ar_full),
    .wr_free   (),
    .rd_clk    (fab_clk_gated),
    .rd_clk_on (fab_clk_on),
    .rd_clear  (fab_clear),
    .rd_pop    (ar_pop),
    .rd_valid  (ar_valid),
    .rd_data   (ar_data),
    .rd_count  (),
    .rd_entries(),
    .rd_index  ()
  );

  niu_async_fifo #(.WIDTH(R_W), .DEPTH(FIFO_DEPTH)) u_r_fifo (
    .wr_clk    (fab_clk_gated),
    .wr_clk_on (fab_clk_on),
    .wr_clear  (fab_clear),
    .wr_push   (r_push),
    .wr_data   (r_push_data),
    .wr_full   (),
    .wr_free   (r_free),
    .rd_clk    (host_clk_gated),
    .rd_clk_on (host_clk_on),
    .rd_clear  (host_clear),
    .rd_pop    (r_pop),
    .rd_valid  (r_valid),
    .rd_data   (r_data),
    .rd_count  (),
    .rd_entries(),
    .rd_index  ()
  );

  niu_async_fifo #(.WIDTH(B_W), .DEPTH(FIFO_DEPTH)) u_b_fifo (
    .wr_clk    (fab_clk_gated),
    .wr_clk_on (fab_clk_on),
    .wr_clear  (fab_clear),
    .wr_push   (b_push),
    .wr_data   (b_push_data),
    .wr_full   (),
    .wr_free   (b_free),
    .rd_clk    (host_clk_gated),
    .rd_clk_on (host_clk_on),
    .rd_clear  (host_clear),
    .rd_pop    (b_pop),
    .rd_valid  (b_valid),
    .rd_data   (b_data),
    .rd_count  (),
    .rd_entries(),
    .rd_index  ()
  );

  // Host domain
  logic host_busy;
  logic host_axi_active;

  niu_host_core u_host (
    .clk           (host_clk_gated),
    .clk_on        (host_clk_on),
    .rst_n         (host_rst_sync_n),
    .axi_awid      (axi_awid),
    .axi_awaddr    (axi_awaddr),
    .axi_awlen     (axi_awlen),
    .axi_awsize    (axi_awsize),
    .axi_awburst   (axi_awburst),
    .axi_awprot    (axi_awprot),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_wlast     (axi_wlast),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_bid       (axi_bid),
    .axi_bresp     (axi_bresp),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_arid      (axi_arid),
    .axi_araddr    (axi_araddr),
    .axi_arlen     (axi_arlen),
    .axi_arsize    (axi_arsize),
    .axi_arburst   (axi_arburst),
    .axi_arprot    (axi_arprot),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_rid       (axi_rid),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .axi_rlast     (axi_rlast),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .aw_push       (aw_push),
    .aw_data       (aw_push_data),
    .aw_full       (aw_full),
    .w_push        (w_push),
    .w_data        (w_push_data),
    .w_full        (w_full),
    .ar_push       (ar_push),
    .ar_data       (ar_push_data),
    .ar_full       (ar_full),
    .r_valid       (r_valid),
    .r_data        (r_data),
    .r_pop         (r_pop),
    .b_valid       (b_valid),
    .b_data        (b_data),
    .b_pop         (b_pop),
    .ready         (host_ready),
    .fab_reset     (host_fab_reset),
    .busy          (host_busy),
    .axi_active    (host_axi_active)
  );

  // Fabric domain
  logic fab_busy;
  logic fab_link_active;

  niu_fab_core #(.W_DEPTH(W_DEPTH), .FIFO_DEPTH(FIFO_DEPTH)) u_fab (
    .clk           (fab_clk_gated),
    .clk_on        (fab_clk_on),
    .rst_n         (fab_rst_sync_n),
    .link_in_flit  (link_in_flit),
    .link_out_flit (link_out_flit),
    .aw_valid      (aw_valid),
    .aw_data       (aw_data),
    .aw_pop        (aw_pop),
    .w_data        (w_data),
    .w_count       (w_count),
    .w_entries     (w_entries),
    .w_index       (w_index),
    .w_pop         (w_pop),
    .ar_valid      (ar_valid),
    .ar_data       (ar_data),
    .ar_pop        (ar_pop),
    .r_push        (r_push),
    .r_data        (r_push_data),
    .r_free        (r_free),
    .b_push        (b_push),
    .b_data        (b_push_data),
    .b_free        (b_free),
    .ready         (fab_ready),
    .flush_req     (fab_flush_req),
    .host_reset    (fab_host_reset),
    .flush_ok      (fab_flush_ok),
    .epoch         (fab_epoch),
    .busy          (fab_busy),
    .link_active   (fab_link_active),
    .fault_shadow  (fault_shadow),
    .fault_link    (fault_link)
  );

  // Root gate enables. Every term is a register on the always-on branch or a
  // compare of such registers, so the enable settles early in the cycle.
  niu_wake #(.INPUTS(4)) u_fab_wake (
    .clk     (fab_clk_on),
    .rst_n   (fab_rst_sync_n),
    .activity({fab_link_active, fab_busy, fab_bridge_busy, aw_valid | ar_valid}),
    .wake    (fab_wake)
  );

  niu_wake #(.INPUTS(4)) u_host_wake (
    .clk     (host_clk_on),
    .rst_n   (host_rst_sync_n),
    .activity({host_axi_active, host_busy, host_bridge_busy, r_valid | b_valid}),
    .wake    (host_wake)
  );

endmodule
