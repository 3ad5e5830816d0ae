// Latch-based clock gate from the kit
module niu_clock_gate #(
  parameter bit TEST = 1'b1
) (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  if (TEST) begin : g_test
    sky130_fd_sc_hd__sdlclkp_1 u_gate (
      .CLK (clk),
      .GATE(enable),
      .SCE (test_enable),
      .GCLK(gclk)
    );
  end else begin : g_plain
    // The clock controllers' own gates have no test enable
    logic unused_test_enable;

    assign unused_test_enable = test_enable;

    sky130_fd_sc_hd__dlclkp_1 u_gate (
      .CLK (clk),
      .GATE(enable),
      .GCLK(gclk)
    );
  end

endmodule
