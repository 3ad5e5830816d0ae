// Reset synchronizer: asynchronous assertion, release after two clock edges
module niu_rst_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic first;
  logic second;

  sky130_fd_sc_hd__dfrtp_1 u_first (
    .CLK    (clk),
    .D      (1'b1),
    .RESET_B(rst_n),
    .Q      (first)
  );

  sky130_fd_sc_hd__dfrtp_1 u_second (
    .CLK    (clk),
    .D      (first),
    .RESET_B(rst_n),
    .Q      (second)
  );

  // The pin drives the reset directly in scan mode, so that the tester controls it
  sky130_fd_sc_hd__mux2_1 u_bypass (
    .A0(second),
    .A1(rst_n),
    .S (scan_mode),
    .X (rst_sync_n)
  );

endmodule
