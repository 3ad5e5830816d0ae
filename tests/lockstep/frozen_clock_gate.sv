// The kit's clock gate under another name, so that a bench's probes bound to the kit cell see release 1.1 alone
module frozen_sky130_fd_sc_hd__dlclkp_1 (
  output wire GCLK,
  input  wire GATE,
  input  wire CLK
);

  wire latched;
  wire clock_low;

  not                           u_not   (clock_low, CLK);
  sky130_fd_sc_hd__udp_dlatch$P u_latch (latched, GATE, clock_low);
  and                           u_and   (GCLK, latched, CLK);

endmodule
