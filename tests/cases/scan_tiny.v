// Small scan-stitched netlist of kit scan flops, with the ports of lonavala_niu
module lonavala_niu (
  fab_clk,
  fab_rst_n,
  link_in_flit,
  link_out_flit,
  host_clk,
  host_rst_n,
  axi_awid,
  axi_awaddr,
  axi_awlen,
  axi_awsize,
  axi_awburst,
  axi_awprot,
  axi_awvalid,
  axi_awready,
  axi_wdata,
  axi_wstrb,
  axi_wlast,
  axi_wvalid,
  axi_wready,
  axi_bid,
  axi_bresp,
  axi_bvalid,
  axi_bready,
  axi_arid,
  axi_araddr,
  axi_arlen,
  axi_arsize,
  axi_arburst,
  axi_arprot,
  axi_arvalid,
  axi_arready,
  axi_rid,
  axi_rdata,
  axi_rresp,
  axi_rlast,
  axi_rvalid,
  axi_rready,
  scan_clk,
  scan_mode,
  scan_en,
  scan_domain,
  scan_in_fab,
  scan_out_fab,
  scan_in_host,
  scan_out_host,
  fault_shadow,
  fault_link
);
  input fab_clk;
  input fab_rst_n;
  input [79:0] link_in_flit;
  output [79:0] link_out_flit;
  input host_clk;
  input host_rst_n;
  input [3:0] axi_awid;
  input [31:0] axi_awaddr;
  input [7:0] axi_awlen;
  input [2:0] axi_awsize;
  input [1:0] axi_awburst;
  input [2:0] axi_awprot;
  input axi_awvalid;
  output axi_awready;
  input [63:0] axi_wdata;
  input [7:0] axi_wstrb;
  input axi_wlast;
  input axi_wvalid;
  output axi_wready;
  output [3:0] axi_bid;
  output [1:0] axi_bresp;
  output axi_bvalid;
  input axi_bready;
  input [3:0] axi_arid;
  input [31:0] axi_araddr;
  input [7:0] axi_arlen;
  input [2:0] axi_arsize;
  input [1:0] axi_arburst;
  input [2:0] axi_arprot;
  input axi_arvalid;
  output axi_arready;
  output [3:0] axi_rid;
  output [63:0] axi_rdata;
  output [1:0] axi_rresp;
  output axi_rlast;
  output axi_rvalid;
  input axi_rready;
  input scan_clk;
  input scan_mode;
  input scan_en;
  input scan_domain;
  input [7:0] scan_in_fab;
  output [7:0] scan_out_fab;
  input [5:0] scan_in_host;
  output [5:0] scan_out_host;
  output fault_shadow;
  output fault_link;

  wire clk_tree,
    se_tree,
    fab_reset,
    host_reset,
    f0_0_q,
    f0_0_d,
    f0_1_q,
    f0_1_d,
    f0_2_q,
    f0_2_d,
    f1_0_q,
    f1_0_d,
    f1_1_q,
    f1_1_d,
    f1_2_q,
    f1_2_d,
    f1_3_q,
    f1_3_d,
    f2_0_q,
    f2_0_d,
    f2_1_q,
    f2_1_d,
    f2_1_buf,
    f2_2_q,
    f2_2_d,
    f2_3_q,
    f2_3_d,
    f2_4_q,
    f2_4_d,
    f3_0_q,
    f3_0_d,
    f3_1_q,
    f3_1_d,
    f3_2_q,
    f3_2_d,
    f3_3_q,
    f3_3_d,
    f3_4_q,
    f3_4_d,
    f3_5_q,
    f3_5_d,
    f4_0_q,
    f4_0_d,
    f4_1_q,
    f4_1_d,
    f4_2_q,
    f4_2_d,
    f4_3_q,
    f4_3_d,
    f4_4_q,
    f4_4_d,
    f4_5_q,
    f4_5_d,
    f4_6_q,
    f4_6_d,
    f5_0_q,
    f5_0_d,
    f5_1_q,
    f5_1_d,
    f5_2_q,
    f5_2_d,
    f5_3_q,
    f5_3_d,
    f5_4_q,
    f5_4_d,
    f5_5_q,
    f5_5_d,
    f5_6_q,
    f5_6_d,
    f5_7_q,
    f5_7_d,
    f5_7_qn,
    f5_7_unused,
    f6_0_q,
    f6_0_d,
    f6_1_q,
    f6_1_d,
    f6_2_q,
    f6_2_d,
    f6_3_q,
    f6_3_d,
    f6_4_q,
    f6_4_d,
    f6_5_q,
    f6_5_d,
    f6_6_q,
    f6_6_d,
    f6_7_q,
    f6_7_d,
    f6_8_q,
    f6_8_d,
    f7_0_q,
    f7_0_d,
    f7_1_q,
    f7_1_d,
    f7_2_q,
    f7_2_d,
    f7_3_q,
    f7_3_d,
    f7_4_q,
    f7_4_d,
    f7_5_q,
    f7_5_d,
    f7_6_q,
    f7_6_d,
    f7_7_q,
    f7_7_d,
    f7_8_q,
    f7_8_d,
    f7_9_q,
    f7_9_d,
    h0_0_q,
    h0_0_d,
    h0_1_q,
    h0_1_d,
    h1_0_q,
    h1_0_d,
    h1_1_q,
    h1_1_d,
    h1_2_q,
    h1_2_d,
    h1_3_q,
    h1_3_d,
    h1_4_q,
    h1_4_d,
    h2_0_q,
    h2_0_d,
    h2_1_q,
    h2_1_d,
    h2_2_q,
    h2_2_d,
    h2_3_q,
    h2_3_d,
    h3_0_q,
    h3_0_d,
    h3_1_q,
    h3_1_d,
    h3_2_q,
    h3_2_d,
    h3_2_inv,
    h3_3_q,
    h3_3_d,
    h3_4_q,
    h3_4_d,
    h3_5_q,
    h3_5_d,
    h3_6_q,
    h3_6_d,
    h4_0_q,
    h4_0_d,
    h5_0_q,
    h5_0_d,
    h5_1_q,
    h5_1_d,
    h4_1_q,
    h4_1_d,
    h4_2_q,
    h4_2_d,
    h4_3_q,
    h4_3_d,
    h4_4_q,
    h4_4_d,
    h4_5_q,
    h4_5_d,
    h4_6_q,
    h4_6_d,
    h4_7_q,
    h4_7_d,
    h4_8_q,
    h4_8_d,
    h4_9_q,
    h4_9_d,
    h4_10_q,
    h4_10_d;

  // clock and scan enable trees
  sky130_fd_sc_hd__clkbuf_4 clk_root (.A(scan_clk), .X(clk_tree));
  sky130_fd_sc_hd__buf_2 se_root (.A(scan_en), .X(se_tree));
  sky130_fd_sc_hd__buf_2 rst_fab_buf (.A(fab_rst_n), .X(fab_reset));
  sky130_fd_sc_hd__buf_2 rst_host_buf (.A(host_rst_n), .X(host_reset));

  // fab chain 0
  sky130_fd_sc_hd__nand2_1 f0_0_g (.A(link_in_flit[0]), .B(se_tree), .Y(f0_0_d));
  sky130_fd_sc_hd__sdfxtp_1 f0_0 (.CLK(clk_tree), .D(f0_0_d), .SCD(scan_in_fab[0]), .SCE(se_tree), .Q(f0_0_q));
  sky130_fd_sc_hd__nand2_1 f0_1_g (.A(link_in_flit[1]), .B(f0_0_q), .Y(f0_1_d));
  sky130_fd_sc_hd__sdfrtp_1 f0_1 (.CLK(clk_tree), .D(f0_1_d), .SCD(f0_0_q), .SCE(se_tree), .RESET_B(fab_reset), .Q(f0_1_q));
  sky130_fd_sc_hd__nand2_1 f0_2_g (.A(link_in_flit[2]), .B(f0_1_q), .Y(f0_2_d));
  sky130_fd_sc_hd__sdfstp_1 f0_2 (.CLK(clk_tree), .D(f0_2_d), .SCD(f0_1_q), .SCE(se_tree), .SET_B(fab_reset), .Q(f0_2_q));
  sky130_fd_sc_hd__buf_2 f0_out (.A(f0_2_q), .X(scan_out_fab[0]));

  // fab chain 1
  sky130_fd_sc_hd__nand2_1 f1_0_g (.A(link_in_flit[7]), .B(se_tree), .Y(f1_0_d));
  sky130_fd_sc_hd__sdfxtp_1 f1_0 (.CLK(clk_tree), .D(f1_0_d), .SCD(scan_in_fab[1]), .SCE(se_tree), .Q(f1_0_q));
  sky130_fd_sc_hd__nand2_1 f1_1_g (.A(link_in_flit[8]), .B(f1_0_q), .Y(f1_1_d));
  sky130_fd_sc_hd__sdfrtp_1 f1_1 (.CLK(clk_tree), .D(f1_1_d), .SCD(f1_0_q), .SCE(se_tree), .RESET_B(fab_reset), .Q(f1_1_q));
  sky130_fd_sc_hd__nand2_1 f1_2_g (.A(link_in_flit[9]), .B(f1_1_q), .Y(f1_2_d));
  sky130_fd_sc_hd__sdfstp_1 f1_2 (.CLK(clk_tree), .D(f1_2_d), .SCD(f1_1_q), .SCE(se_tree), .SET_B(fab_reset), .Q(f1_2_q));
  sky130_fd_sc_hd__nand2_1 f1_3_g (.A(link_in_flit[10]), .B(f1_2_q), .Y(f1_3_d));
  sky130_fd_sc_hd__sdfxtp_1 f1_3 (.CLK(clk_tree), .D(f1_3_d), .SCD(f1_2_q), .SCE(se_tree), .Q(f1_3_q));
  sky130_fd_sc_hd__buf_2 f1_out (.A(f1_3_q), .X(scan_out_fab[1]));

  // fab chain 2
  sky130_fd_sc_hd__nand2_1 f2_0_g (.A(link_in_flit[14]), .B(se_tree), .Y(f2_0_d));
  sky130_fd_sc_hd__sdfxtp_1 f2_0 (.CLK(clk_tree), .D(f2_0_d), .SCD(scan_in_fab[2]), .SCE(se_tree), .Q(f2_0_q));
  sky130_fd_sc_hd__nand2_1 f2_1_g (.A(link_in_flit[15]), .B(f2_0_q), .Y(f2_1_d));
  sky130_fd_sc_hd__sdfrtp_1 f2_1 (.CLK(clk_tree), .D(f2_1_d), .SCD(f2_0_q), .SCE(se_tree), .RESET_B(fab_reset), .Q(f2_1_q));
  sky130_fd_sc_hd__buf_1 f2_1_b (.A(f2_1_q), .X(f2_1_buf));
  sky130_fd_sc_hd__nand2_1 f2_2_g (.A(link_in_flit[16]), .B(f2_1_buf), .Y(f2_2_d));
  sky130_fd_sc_hd__sdfstp_1 f2_2 (.CLK(clk_tree), .D(f2_2_d), .SCD(f2_1_buf), .SCE(se_tree), .SET_B(fab_reset), .Q(f2_2_q));
  sky130_fd_sc_hd__nand2_1 f2_3_g (.A(link_in_flit[17]), .B(f2_2_q), .Y(f2_3_d));
  sky130_fd_sc_hd__sdfxtp_1 f2_3 (.CLK(clk_tree), .D(f2_3_d), .SCD(f2_2_q), .SCE(se_tree), .Q(f2_3_q));
  sky130_fd_sc_hd__nand2_1 f2_4_g (.A(link_in_flit[18]), .B(f2_3_q), .Y(f2_4_d));
  sky130_fd_sc_hd__sdfrtp_1 f2_4 (.CLK(clk_tree), .D(f2_4_d), .SCD(f2_3_q), .SCE(se_tree), .RESET_B(fab_reset), .Q(f2_4_q));
  sky130_fd_sc_hd__buf_2 f2_out (.A(f2_4_q), .X(scan_out_fab[2]));

  // fab chain 3
  sky130_fd_sc_hd__nand2_1 f3_0_g (.A(link_in_flit[21]), .B(se_tree), .Y(f3_0_d));
  sky130_fd_sc_hd__sdfxtp_1 f3_0 (.CLK(clk_tree), .D(f3_0_d), .SCD(scan_in_fab[3]), .SCE(se_tree), .Q(f3_0_q));
  sky130_fd_sc_hd__nand2_1 f3_1_g (.A(link_in_flit[22]), .B(f3_0_q), .Y(f3_1_d));
  sky130_fd_sc_hd__sdfrtp_1 f3_1 (.CLK(clk_tree), .D(f3_1_d), .SCD(f3_0_q), .SCE(se_tree), .RESET_B(fab_reset), .Q(f3_1_q));
  sky130_fd_sc_hd__nand2_1 f3_2_g (.A(link_in_flit[23]), .B(f3_1_q), .Y(f3_2_d));
  sky130_fd_sc_hd__sdfstp_1 f3_2 (.CLK(clk_tree), .D(f3_2_d), .SCD(f3_1_q), .SCE(se_tree), .SET_B(fab_reset), .Q(f3_2_q));
  sky130_fd_sc_hd__nand2_1 f3_3_g (.A(link_in_flit[24]), .B(f3_2_q), .Y(f3_3_d));
  sky130_fd_sc_hd__sdfxtp_1 f3_3 (.CLK(clk_tree), .D(f3_3_d), .SCD(f3_2_q), .SCE(se_tree), .Q(f3_3_q));
  sky130_fd_sc_hd__nand2_1 f3_4_g (.A(link_in_flit[25]), .B(f3_3_q), .Y(f3_4_d));
  sky130_fd_sc_hd__sdfrtp_1 f3_4 (.CLK(clk_tree), .D(f3_4_d), .SCD(f3_3_q), .SCE(se_tree), .RESET_B(fab_reset), .Q(f3_4_q));
  sky130_fd_sc_hd__nand2_1 f3_5_g (.A(link_in_flit[26]), .B(f3_4_q), .Y(f3_5_d));
  sky130_fd_sc_hd__sdfstp_1 f3_5 (.CLK(clk_tree), .D(f3_5_d), .SCD(f3_4_q), .SCE(se_tree), .SET_B(fab_reset), .Q(f3_5_q));
  sky130_fd_sc_hd__buf_2 f3_out (.A(f3_5_q), .X(scan_out_fab[3]));

  // fab chain 4
  sky130_fd_sc_hd__nand2_1 f4_0_g (.A(link_in_flit[28]), .B(se_tree), .Y(f4_0_d));
  sky130_fd_sc_hd__sdfxtp_1 f4_0 (.CLK(clk_tree), .D(f4_0_d), .SCD(scan_in_fab[4]), .SCE(se_tree), .Q(f4_0_q));
  sky130_fd_sc_hd__nand2_1 f4_1_g (.A(link_in_flit[29]), .B(f4_0_q), .Y(f4_1_d));
  sky130_fd_sc_hd__sdfrtp_1 f4_1 (.CLK(clk_tree), .D(f4_1_d), .SCD(f4_0_q), .SCE(se_tree), .RESET_B(fab_reset), .Q(f4_1_q));
  sky130_fd_sc_hd__nand2_1 f4_2_g (.A(link_in_flit[30]), .B(f4_1_q), .Y(f4_2_d));
  sky130_fd_sc_hd__sdfstp_1 f4_2 (.CLK(clk_tree), .D(f4_2_d), .SCD(f4_1_q), .SCE(se_tree), .SET_B(fab_reset), .Q(f4_2_q));
  sky130_fd_sc_hd__nand2_1 f4_3_g (.A(link_in_flit[31]), .B(f4_2_q), .Y(f4_3_d));
  sky130_fd_sc_hd__sdfxtp_1 f4_3 (.CLK(clk_tree), .D(f4_3_d), .SCD(f4_2_q), .SCE(se_tree), .Q(f4_3_q));
  sky130_fd_sc_hd__nand2_1 f4_4_g (.A(link_in_flit[32]), .B(f4_3_q), .Y(f4_4_d));
  sky130_fd_sc_hd__sdfrtp_1 f4_4 (.CLK(clk_tree), .D(f4_4_d), .SCD(f4_3_q), .SCE(se_tree), .RESET_B(fab_reset), .Q(f4_4_q));
  sky130_fd_sc_hd__nand2_1 f4_5_g (.A(link_in_flit[33]), .B(f4_4_q), .Y(f4_5_d));
  sky130_fd_sc_hd__sdfstp_1 f4_5 (.CLK(clk_tree), .D(f4_5_d), .SCD(f4_4_q), .SCE(se_tree), .SET_B(fab_reset), .Q(f4_5_q));
  sky130_fd_sc_hd__nand2_1 f4_6_g (.A(link_in_flit[34]), .B(f4_5_q), .Y(f4_6_d));
  sky130_fd_sc_hd__sdfxtp_1 f4_6 (.CLK(clk_tree), .D(f4_6_d), .SCD(f4_5_q), .SCE(se_tree), .Q(f4_6_q));
  sky130_fd_sc_hd__buf_2 f4_out (.A(f4_6_q), .X(scan_out_fab[4]));

  // fab chain 5
  sky130_fd_sc_hd__nand2_1 f5_0_g (.A(link_in_flit[35]), .B(se_tree), .Y(f5_0_d));
  sky130_fd_sc_hd__sdfxtp_1 f5_0 (.CLK(clk_tree), .D(f5_0_d), .SCD(scan_in_fab[5]), .SCE(se_tree), .Q(f5_0_q));
  sky130_fd_sc_hd__nand2_1 f5_1_g (.A(link_in_flit[36]), .B(f5_0_q), .Y(f5_1_d));
  sky130_fd_sc_hd__sdfrtp_1 f5_1 (.CLK(clk_tree), .D(f5_1_d), .SCD(f5_0_q), .SCE(se_tree), .RESET_B(fab_reset), .Q(f5_1_q));
  sky130_fd_sc_hd__nand2_1 f5_2_g (.A(link_in_flit[37]), .B(f5_1_q), .Y(f5_2_d));
  sky130_fd_sc_hd__sdfstp_1 f5_2 (.CLK(clk_tree), .D(f5_2_d), .SCD(f5_1_q), .SCE(se_tree), .SET_B(fab_reset), .Q(f5_2_q));
  sky130_fd_sc_hd__nand2_1 f5_3_g (.A(link_in_flit[38]), .B(f5_2_q), .Y(f5_3_d));
  sky130_fd_sc_hd__sdfxtp_1 f5_3 (.CLK(clk_tree), .D(f5_3_d), .SCD(f5_2_q), .SCE(se_tree), .Q(f5_3_q));
  sky130_fd_sc_hd__nand2_1 f5_4_g (.A(link_in_flit[39]), .B(f5_3_q), .Y(f5_4_d));
  sky130_fd_sc_hd__sdfrtp_1 f5_4 (.CLK(clk_tree), .D(f5_4_d), .SCD(f5_3_q), .SCE(se_tree), .RESET_B(fab_reset), .Q(f5_4_q));
  sky130_fd_sc_hd__nand2_1 f5_5_g (.A(link_in_flit[40]), .B(f5_4_q), .Y(f5_5_d));
  sky130_fd_sc_hd__sdfstp_1 f5_5 (.CLK(clk_tree), .D(f5_5_d), .SCD(f5_4_q), .SCE(se_tree), .SET_B(fab_reset), .Q(f5_5_q));
  sky130_fd_sc_hd__nand2_1 f5_6_g (.A(link_in_flit[41]), .B(f5_5_q), .Y(f5_6_d));
  sky130_fd_sc_hd__sdfxtp_1 f5_6 (.CLK(clk_tree), .D(f5_6_d), .SCD(f5_5_q), .SCE(se_tree), .Q(f5_6_q));
  sky130_fd_sc_hd__nand2_1 f5_7_g (.A(link_in_flit[42]), .B(f5_6_q), .Y(f5_7_d));
  sky130_fd_sc_hd__sdfxbp_1 f5_7 (.CLK(clk_tree), .D(f5_7_d), .SCD(f5_6_q), .SCE(se_tree), .Q(f5_7_unused), .Q_N(f5_7_qn));
  sky130_fd_sc_hd__buf_2 f5_out (.A(f5_7_qn), .X(scan_out_fab[5]));

  // fab chain 6
  sky130_fd_sc_hd__nand2_1 f6_0_g (.A(link_in_flit[42]), .B(se_tree), .Y(f6_0_d));
  sky130_fd_sc_hd__sdfxtp_1 f6_0 (.CLK(clk_tree), .D(f6_0_d), .SCD(scan_in_fab[6]), .SCE(se_tree), .Q(f6_0_q));
  sky130_fd_sc_hd__nand2_1 f6_1_g (.A(link_in_flit[43]), .B(f6_0_q), .Y(f6_1_d));
  sky130_fd_sc_hd__sdfrtp_1 f6_1 (.CLK(clk_tree), .D(f6_1_d), .SCD(f6_0_q), .SCE(se_tree), .RESET_B(fab_reset), .Q(f6_1_q));
  sky130_fd_sc_hd__nand2_1 f6_2_g (.A(link_in_flit[44]), .B(f6_1_q), .Y(f6_2_d));
  sky130_fd_sc_hd__sdfstp_1 f6_2 (.CLK(clk_tree), .D(f6_2_d), .SCD(f6_1_q), .SCE(se_tree), .SET_B(fab_reset), .Q(f6_2_q));
  sky130_fd_sc_hd__nand2_1 f6_3_g (.A(link_in_flit[45]), .B(f6_2_q), .Y(f6_3_d));
  sky130_fd_sc_hd__sdfxtp_1 f6_3 (.CLK(clk_tree), .D(f6_3_d), .SCD(f6_2_q), .SCE(se_tree), .Q(f6_3_q));
  sky130_fd_sc_hd__nand2_1 f6_4_g (.A(link_in_flit[46]), .B(f6_3_q), .Y(f6_4_d));
  sky130_fd_sc_hd__sdfrtp_1 f6_4 (.CLK(clk_tree), .D(f6_4_d), .SCD(f6_3_q), .SCE(se_tree), .RESET_B(fab_reset), .Q(f6_4_q));
  sky130_fd_sc_hd__nand2_1 f6_5_g (.A(link_in_flit[47]), .B(f6_4_q), .Y(f6_5_d));
  sky130_fd_sc_hd__sdfstp_1 f6_5 (.CLK(clk_tree), .D(f6_5_d), .SCD(f6_4_q), .SCE(se_tree), .SET_B(fab_reset), .Q(f6_5_q));
  sky130_fd_sc_hd__nand2_1 f6_6_g (.A(link_in_flit[48]), .B(f6_5_q), .Y(f6_6_d));
  sky130_fd_sc_hd__sdfxtp_1 f6_6 (.CLK(clk_tree), .D(f6_6_d), .SCD(f6_5_q), .SCE(se_tree), .Q(f6_6_q));
  sky130_fd_sc_hd__nand2_1 f6_7_g (.A(link_in_flit[49]), .B(f6_6_q), .Y(f6_7_d));
  sky130_fd_sc_hd__sdfrtp_1 f6_7 (.CLK(clk_tree), .D(f6_7_d), .SCD(f6_6_q), .SCE(se_tree), .RESET_B(fab_reset), .Q(f6_7_q));
  sky130_fd_sc_hd__nand2_1 f6_8_g (.A(link_in_flit[50]), .B(f6_7_q), .Y(f6_8_d));
  sky130_fd_sc_hd__sdfstp_1 f6_8 (.CLK(clk_tree), .D(f6_8_d), .SCD(f6_7_q), .SCE(se_tree), .SET_B(fab_reset), .Q(f6_8_q));
  sky130_fd_sc_hd__buf_2 f6_out (.A(f6_8_q), .X(scan_out_fab[6]));

  // fab chain 7
  sky130_fd_sc_hd__nand2_1 f7_0_g (.A(link_in_flit[49]), .B(se_tree), .Y(f7_0_d));
  sky130_fd_sc_hd__sdfxtp_1 f7_0 (.CLK(clk_tree), .D(f7_0_d), .SCD(scan_in_fab[7]), .SCE(se_tree), .Q(f7_0_q));
  sky130_fd_sc_hd__nand2_1 f7_1_g (.A(link_in_flit[50]), .B(f7_0_q), .Y(f7_1_d));
  sky130_fd_sc_hd__sdfrtp_1 f7_1 (.CLK(clk_tree), .D(f7_1_d), .SCD(f7_0_q), .SCE(se_tree), .RESET_B(fab_reset), .Q(f7_1_q));
  sky130_fd_sc_hd__nand2_1 f7_2_g (.A(link_in_flit[51]), .B(f7_1_q), .Y(f7_2_d));
  sky130_fd_sc_hd__sdfstp_1 f7_2 (.CLK(clk_tree), .D(f7_2_d), .SCD(f7_1_q), .SCE(se_tree), .SET_B(fab_reset), .Q(f7_2_q));
  sky130_fd_sc_hd__nand2_1 f7_3_g (.A(link_in_flit[52]), .B(f7_2_q), .Y(f7_3_d));
  sky130_fd_sc_hd__sdfxtp_1 f7_3 (.CLK(clk_tree), .D(f7_3_d), .SCD(f7_2_q), .SCE(se_tree), .Q(f7_3_q));
  sky130_fd_sc_hd__nand2_1 f7_4_g (.A(link_in_flit[53]), .B(f7_3_q), .Y(f7_4_d));
  sky130_fd_sc_hd__sdfrtp_1 f7_4 (.CLK(clk_tree), .D(f7_4_d), .SCD(f7_3_q), .SCE(se_tree), .RESET_B(fab_reset), .Q(f7_4_q));
  sky130_fd_sc_hd__nand2_1 f7_5_g (.A(link_in_flit[54]), .B(f7_4_q), .Y(f7_5_d));
  sky130_fd_sc_hd__sdfstp_1 f7_5 (.CLK(clk_tree), .D(f7_5_d), .SCD(f7_4_q), .SCE(se_tree), .SET_B(fab_reset), .Q(f7_5_q));
  sky130_fd_sc_hd__nand2_1 f7_6_g (.A(link_in_flit[55]), .B(f7_5_q), .Y(f7_6_d));
  sky130_fd_sc_hd__sdfxtp_1 f7_6 (.CLK(clk_tree), .D(f7_6_d), .SCD(f7_5_q), .SCE(se_tree), .Q(f7_6_q));
  sky130_fd_sc_hd__nand2_1 f7_7_g (.A(link_in_flit[56]), .B(f7_6_q), .Y(f7_7_d));
  sky130_fd_sc_hd__sdfrtp_1 f7_7 (.CLK(clk_tree), .D(f7_7_d), .SCD(f7_6_q), .SCE(se_tree), .RESET_B(fab_reset), .Q(f7_7_q));
  sky130_fd_sc_hd__nand2_1 f7_8_g (.A(link_in_flit[57]), .B(f7_7_q), .Y(f7_8_d));
  sky130_fd_sc_hd__sdfstp_1 f7_8 (.CLK(clk_tree), .D(f7_8_d), .SCD(f7_7_q), .SCE(se_tree), .SET_B(fab_reset), .Q(f7_8_q));
  sky130_fd_sc_hd__nand2_1 f7_9_g (.A(link_in_flit[58]), .B(f7_8_q), .Y(f7_9_d));
  sky130_fd_sc_hd__sdfxtp_1 f7_9 (.CLK(clk_tree), .D(f7_9_d), .SCD(f7_8_q), .SCE(se_tree), .Q(f7_9_q));
  sky130_fd_sc_hd__buf_2 f7_out (.A(f7_9_q), .X(scan_out_fab[7]));

  // host chain 0
  sky130_fd_sc_hd__nand2_1 h0_0_g (.A(axi_wdata[0]), .B(se_tree), .Y(h0_0_d));
  sky130_fd_sc_hd__sdfxtp_1 h0_0 (.CLK(clk_tree), .D(h0_0_d), .SCD(scan_in_host[0]), .SCE(se_tree), .Q(h0_0_q));
  sky130_fd_sc_hd__nand2_1 h0_1_g (.A(axi_wdata[1]), .B(h0_0_q), .Y(h0_1_d));
  sky130_fd_sc_hd__sdfrtp_1 h0_1 (.CLK(clk_tree), .D(h0_1_d), .SCD(h0_0_q), .SCE(se_tree), .RESET_B(host_reset), .Q(h0_1_q));
  sky130_fd_sc_hd__buf_2 h0_out (.A(h0_1_q), .X(scan_out_host[0]));

  // host chain 1
  sky130_fd_sc_hd__nand2_1 h1_0_g (.A(axi_wdata[5]), .B(se_tree), .Y(h1_0_d));
  sky130_fd_sc_hd__sdfxtp_1 h1_0 (.CLK(clk_tree), .D(h1_0_d), .SCD(scan_in_host[1]), .SCE(se_tree), .Q(h1_0_q));
  sky130_fd_sc_hd__nand2_1 h1_1_g (.A(axi_wdata[6]), .B(h1_0_q), .Y(h1_1_d));
  sky130_fd_sc_hd__sdfrtp_1 h1_1 (.CLK(clk_tree), .D(h1_1_d), .SCD(h1_0_q), .SCE(se_tree), .RESET_B(host_reset), .Q(h1_1_q));
  sky130_fd_sc_hd__nand2_1 h1_2_g (.A(axi_wdata[7]), .B(h1_1_q), .Y(h1_2_d));
  sky130_fd_sc_hd__sdfstp_1 h1_2 (.CLK(clk_tree), .D(h1_2_d), .SCD(h1_1_q), .SCE(se_tree), .SET_B(host_reset), .Q(h1_2_q));
  sky130_fd_sc_hd__nand2_1 h1_3_g (.A(axi_wdata[8]), .B(h1_2_q), .Y(h1_3_d));
  sky130_fd_sc_hd__sdfxtp_1 h1_3 (.CLK(clk_tree), .D(h1_3_d), .SCD(h1_2_q), .SCE(se_tree), .Q(h1_3_q));
  sky130_fd_sc_hd__nand2_1 h1_4_g (.A(axi_wdata[9]), .B(h1_3_q), .Y(h1_4_d));
  sky130_fd_sc_hd__sdfrtp_1 h1_4 (.CLK(clk_tree), .D(h1_4_d), .SCD(h1_3_q), .SCE(se_tree), .RESET_B(host_reset), .Q(h1_4_q));
  sky130_fd_sc_hd__buf_2 h1_out (.A(h1_4_q), .X(scan_out_host[1]));

  // host chain 2
  sky130_fd_sc_hd__nand2_1 h2_0_g (.A(axi_wdata[10]), .B(se_tree), .Y(h2_0_d));
  sky130_fd_sc_hd__sdfxtp_1 h2_0 (.CLK(clk_tree), .D(h2_0_d), .SCD(scan_in_host[2]), .SCE(se_tree), .Q(h2_0_q));
  sky130_fd_sc_hd__nand2_1 h2_1_g (.A(axi_wdata[11]), .B(h2_0_q), .Y(h2_1_d));
  sky130_fd_sc_hd__sdfrtp_1 h2_1 (.CLK(clk_tree), .D(h2_1_d), .SCD(h2_0_q), .SCE(se_tree), .RESET_B(host_reset), .Q(h2_1_q));
  sky130_fd_sc_hd__nand2_1 h2_2_g (.A(axi_wdata[12]), .B(h2_1_q), .Y(h2_2_d));
  sky130_fd_sc_hd__sdfstp_1 h2_2 (.CLK(clk_tree), .D(h2_2_d), .SCD(h2_1_q), .SCE(se_tree), .SET_B(host_reset), .Q(h2_2_q));
  sky130_fd_sc_hd__nand2_1 h2_3_g (.A(axi_wdata[13]), .B(h2_2_q), .Y(h2_3_d));
  sky130_fd_sc_hd__sdfxtp_1 h2_3 (.CLK(clk_tree), .D(h2_3_d), .SCD(h2_2_q), .SCE(se_tree), .Q(h2_3_q));
  sky130_fd_sc_hd__buf_2 h2_out (.A(h2_3_q), .X(scan_out_host[2]));

  // host chain 3
  sky130_fd_sc_hd__nand2_1 h3_0_g (.A(axi_wdata[15]), .B(se_tree), .Y(h3_0_d));
  sky130_fd_sc_hd__sdfxtp_1 h3_0 (.CLK(clk_tree), .D(h3_0_d), .SCD(scan_in_host[3]), .SCE(se_tree), .Q(h3_0_q));
  sky130_fd_sc_hd__nand2_1 h3_1_g (.A(axi_wdata[16]), .B(h3_0_q), .Y(h3_1_d));
  sky130_fd_sc_hd__sdfrtp_1 h3_1 (.CLK(clk_tree), .D(h3_1_d), .SCD(h3_0_q), .SCE(se_tree), .RESET_B(host_reset), .Q(h3_1_q));
  sky130_fd_sc_hd__nand2_1 h3_2_g (.A(axi_wdata[17]), .B(h3_1_q), .Y(h3_2_d));
  sky130_fd_sc_hd__sdfstp_1 h3_2 (.CLK(clk_tree), .D(h3_2_d), .SCD(h3_1_q), .SCE(se_tree), .SET_B(host_reset), .Q(h3_2_q));
  sky130_fd_sc_hd__inv_1 h3_2_i (.A(h3_2_q), .Y(h3_2_inv));
  sky130_fd_sc_hd__nand2_1 h3_3_g (.A(axi_wdata[18]), .B(h3_2_inv), .Y(h3_3_d));
  sky130_fd_sc_hd__sdfxtp_1 h3_3 (.CLK(clk_tree), .D(h3_3_d), .SCD(h3_2_inv), .SCE(se_tree), .Q(h3_3_q));
  sky130_fd_sc_hd__nand2_1 h3_4_g (.A(axi_wdata[19]), .B(h3_3_q), .Y(h3_4_d));
  sky130_fd_sc_hd__sdfrtp_1 h3_4 (.CLK(clk_tree), .D(h3_4_d), .SCD(h3_3_q), .SCE(se_tree), .RESET_B(host_reset), .Q(h3_4_q));
  sky130_fd_sc_hd__nand2_1 h3_5_g (.A(axi_wdata[20]), .B(h3_4_q), .Y(h3_5_d));
  sky130_fd_sc_hd__sdfstp_1 h3_5 (.CLK(clk_tree), .D(h3_5_d), .SCD(h3_4_q), .SCE(se_tree), .SET_B(host_reset), .Q(h3_5_q));
  sky130_fd_sc_hd__nand2_1 h3_6_g (.A(axi_wdata[21]), .B(h3_5_q), .Y(h3_6_d));
  sky130_fd_sc_hd__sdfxtp_1 h3_6 (.CLK(clk_tree), .D(h3_6_d), .SCD(h3_5_q), .SCE(se_tree), .Q(h3_6_q));
  sky130_fd_sc_hd__buf_2 h3_out (.A(h3_6_q), .X(scan_out_host[3]));

  // host chain 4
  sky130_fd_sc_hd__nand2_1 h4_0_g (.A(axi_wdata[20]), .B(se_tree), .Y(h4_0_d));
  sky130_fd_sc_hd__sdfxtp_1 h4_0 (.CLK(clk_tree), .D(h4_0_d), .SCD(scan_in_host[4]), .SCE(se_tree), .Q(h4_0_q));
  sky130_fd_sc_hd__nand2_1 h4_1_g (.A(axi_wdata[21]), .B(h4_0_q), .Y(h4_1_d));
  sky130_fd_sc_hd__sdfrtp_1 h4_1 (.CLK(clk_tree), .D(h4_1_d), .SCD(h4_0_q), .SCE(se_tree), .RESET_B(host_reset), .Q(h4_1_q));
  sky130_fd_sc_hd__nand2_1 h4_2_g (.A(axi_wdata[22]), .B(h4_1_q), .Y(h4_2_d));
  sky130_fd_sc_hd__sdfstp_1 h4_2 (.CLK(clk_tree), .D(h4_2_d), .SCD(h4_1_q), .SCE(se_tree), .SET_B(host_reset), .Q(h4_2_q));
  sky130_fd_sc_hd__nand2_1 h4_3_g (.A(axi_wdata[23]), .B(h4_2_q), .Y(h4_3_d));
  sky130_fd_sc_hd__sdfxtp_1 h4_3 (.CLK(clk_tree), .D(h4_3_d), .SCD(h4_2_q), .SCE(se_tree), .Q(h4_3_q));
  sky130_fd_sc_hd__nand2_1 h4_4_g (.A(axi_wdata[24]), .B(h4_3_q), .Y(h4_4_d));
  sky130_fd_sc_hd__sdfrtp_1 h4_4 (.CLK(clk_tree), .D(h4_4_d), .SCD(h4_3_q), .SCE(se_tree), .RESET_B(host_reset), .Q(h4_4_q));
  sky130_fd_sc_hd__nand2_1 h4_5_g (.A(axi_wdata[25]), .B(h4_4_q), .Y(h4_5_d));
  sky130_fd_sc_hd__sdfstp_1 h4_5 (.CLK(clk_tree), .D(h4_5_d), .SCD(h4_4_q), .SCE(se_tree), .SET_B(host_reset), .Q(h4_5_q));
  sky130_fd_sc_hd__nand2_1 h4_6_g (.A(axi_wdata[26]), .B(h4_5_q), .Y(h4_6_d));
  sky130_fd_sc_hd__sdfxtp_1 h4_6 (.CLK(clk_tree), .D(h4_6_d), .SCD(h4_5_q), .SCE(se_tree), .Q(h4_6_q));
  sky130_fd_sc_hd__nand2_1 h4_7_g (.A(axi_wdata[27]), .B(h4_6_q), .Y(h4_7_d));
  sky130_fd_sc_hd__sdfrtp_1 h4_7 (.CLK(clk_tree), .D(h4_7_d), .SCD(h4_6_q), .SCE(se_tree), .RESET_B(host_reset), .Q(h4_7_q));
  sky130_fd_sc_hd__nand2_1 h4_8_g (.A(axi_wdata[28]), .B(h4_7_q), .Y(h4_8_d));
  sky130_fd_sc_hd__sdfstp_1 h4_8 (.CLK(clk_tree), .D(h4_8_d), .SCD(h4_7_q), .SCE(se_tree), .SET_B(host_reset), .Q(h4_8_q));
  sky130_fd_sc_hd__nand2_1 h4_9_g (.A(axi_wdata[29]), .B(h4_8_q), .Y(h4_9_d));
  sky130_fd_sc_hd__sdfxtp_1 h4_9 (.CLK(clk_tree), .D(h4_9_d), .SCD(h4_8_q), .SCE(se_tree), .Q(h4_9_q));
  sky130_fd_sc_hd__nand2_1 h4_10_g (.A(axi_wdata[30]), .B(h4_9_q), .Y(h4_10_d));
  sky130_fd_sc_hd__sdfrtp_1 h4_10 (.CLK(clk_tree), .D(h4_10_d), .SCD(h4_9_q), .SCE(se_tree), .RESET_B(host_reset), .Q(h4_10_q));
  sky130_fd_sc_hd__buf_2 h4_out (.A(h4_10_q), .X(scan_out_host[4]));

  // host chain 5
  sky130_fd_sc_hd__nand2_1 h5_0_g (.A(axi_wdata[30]), .B(se_tree), .Y(h5_0_d));
  sky130_fd_sc_hd__sdfxtp_1 h5_0 (.CLK(clk_tree), .D(h5_0_d), .SCD(scan_in_host[5]), .SCE(se_tree), .Q(h5_0_q));
  sky130_fd_sc_hd__nand2_1 h5_1_g (.A(axi_wdata[31]), .B(h5_0_q), .Y(h5_1_d));
  sky130_fd_sc_hd__sdfrtp_1 h5_1 (.CLK(clk_tree), .D(h5_1_d), .SCD(h5_0_q), .SCE(se_tree), .RESET_B(host_reset), .Q(h5_1_q));
  sky130_fd_sc_hd__buf_2 h5_out (.A(h5_1_q), .X(scan_out_host[5]));

  // idle functional outputs
  assign link_out_flit = 80'b0;
  assign axi_awready = 1'b0;
  assign axi_wready = 1'b0;
  assign axi_bid = 4'b0;
  assign axi_bresp = 2'b0;
  assign axi_bvalid = 1'b0;
  assign axi_arready = 1'b0;
  assign axi_rid = 4'b0;
  assign axi_rdata = 64'b0;
  assign axi_rresp = 2'b0;
  assign axi_rlast = 1'b0;
  assign axi_rvalid = 1'b0;
  assign fault_shadow = 1'b0;
  assign fault_link = 1'b0;
endmodule
