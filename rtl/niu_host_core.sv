// Host domain: AXI4 slave front and the outstanding table
module niu_host_core
  import niu_pkg::*;
(
  input  logic        clk,
  input  logic        clk_on,
  input  logic        rst_n,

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

  output logic        aw_push,
  output aw_entry_t   aw_data,
  input  logic        aw_full,
  output logic        w_push,
  output w_entry_t    w_data,
  input  logic        w_full,
  output logic        ar_push,
  output ar_entry_t   ar_data,
  input  logic        ar_full,
  input  logic        r_valid,
  input  r_entry_t    r_data,
  output logic        r_pop,
  input  logic        b_valid,
  input  b_entry_t    b_data,
  output logic        b_pop,

  input  logic        ready,
  input  logic        fab_reset,
  output logic        busy,
  output logic        axi_active
);

  logic       rd_alloc;
  logic [3:0] rd_alloc_id;
  logic [7:0] rd_alloc_len;
  logic       rd_alloc_error;
  logic       rd_table_full;
  logic       wr_alloc;
  logic [3:0] wr_alloc_id;
  logic       wr_alloc_error;
  logic       wr_table_full;

  logic       r_beat_valid;
  r_entry_t   r_beat;
  logic [3:0] r_beat_entry;
  logic       r_beat_ready;
  logic       r_done;
  logic [3:0] r_done_entry;
  logic       b_beat_valid;
  b_entry_t   b_beat;
  logic [3:0] b_beat_entry;
  logic       b_beat_ready;
  logic       b_done;
  logic [3:0] b_done_entry;

  logic       slave_busy;
  logic       tracker_busy;

  niu_axi_slave u_slave (
    .clk           (clk),
    .clk_on        (clk_on),
    .rst_n         (rst_n),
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
    .aw_data       (aw_data),
    .aw_full       (aw_full),
    .w_push        (w_push),
    .w_data        (w_data),
    .w_full        (w_full),
    .ar_push       (ar_push),
    .ar_data       (ar_data),
    .ar_full       (ar_full),
    .ready         (ready),
    .rd_alloc      (rd_alloc),
    .rd_alloc_id   (rd_alloc_id),
    .rd_alloc_len  (rd_alloc_len),
    .rd_alloc_error(rd_alloc_error),
    .rd_table_full (rd_table_full),
    .wr_alloc      (wr_alloc),
    .wr_alloc_id   (wr_alloc_id),
    .wr_alloc_error(wr_alloc_error),
    .wr_table_full (wr_table_full),
    .r_beat_valid  (r_beat_valid),
    .r_beat        (r_beat),
    .r_beat_entry  (r_beat_entry),
    .r_beat_ready  (r_beat_ready),
    .r_done        (r_done),
    .r_done_entry  (r_done_entry),
    .b_beat_valid  (b_beat_valid),
    .b_beat        (b_beat),
    .b_beat_entry  (b_beat_entry),
    .b_beat_ready  (b_beat_ready),
    .b_done        (b_done),
    .b_done_entry  (b_done_entry),
    .busy          (slave_busy),
    .axi_active    (axi_active)
  );

  niu_host_tracker u_tracker (
    .clk           (clk),
    .rst_n         (rst_n),
    .ready         (ready),
    .fab_reset     (fab_reset),
    .rd_alloc      (rd_alloc),
    .rd_alloc_id   (rd_alloc_id),
    .rd_alloc_len  (rd_alloc_len),
    .rd_alloc_error(rd_alloc_error),
    .rd_table_full (rd_table_full),
    .wr_alloc      (wr_alloc),
    .wr_alloc_id   (wr_alloc_id),
    .wr_alloc_error(wr_alloc_error),
    .wr_table_full (wr_table_full),
    .r_valid       (r_valid),
    .r_data        (r_data),
    .r_pop         (r_pop),
    .b_valid       (b_valid),
    .b_data        (b_data),
    .b_pop         (b_pop),
    .r_beat_valid  (r_beat_valid),
    .r_beat        (r_beat),
    .r_beat_entry  (r_beat_entry),
    .r_beat_ready  (r_beat_ready),
    .r_done        (r_done),
    .r_done_entry  (r_done_entry),
    .b_beat_valid  (b_beat_valid),
    .b_beat        (b_beat),
    .b_beat_entry  (b_beat_entry),
    .b_beat_ready  (b_beat_ready),
    .b_done        (b_done),
    .b_done_entry  (b_done_entry),
    .busy          (tracker_busy)
  );

  assign busy = slave_busy | tracker_busy;

endmodule
