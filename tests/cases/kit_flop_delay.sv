// Kit flops of a synchronizer feeding a register of the RTL on the same clock
module tb_kit_flop_delay;

  timeunit 1ns;
  timeprecision 1ps;

  logic clk = 1'b0;
  logic request = 1'b0;
  logic first;
  logic seen;
  logic taken;
  logic first_before;
  logic seen_before;
  int   errors = 0;

  always #5 clk = ~clk;

  sky130_fd_sc_hd__dfxtp_1 u_first (
    .CLK(clk),
    .D  (request),
    .Q  (first)
  );

  sky130_fd_sc_hd__dfxtp_1 u_second (
    .CLK(clk),
    .D  (first),
    .Q  (seen)
  );

  always_ff @(posedge clk) begin
    taken <= seen;
  end

  // Values are read only away from the edges, so that the check itself has no race
  task automatic check(string what, logic value, logic expected);
    if (value !== expected) begin
      errors++;
      $display("%0.1f ns: %s is %b, expected %b", $realtime, what, value, expected);
    end
  endtask

  initial begin
    repeat (3) @(negedge clk);
    for (int cycle = 0; cycle < 16; cycle++) begin
      request = cycle[1] ^ cycle[3];
      first_before = first;
      seen_before = seen;
      @(posedge clk);

      // Q moves one time unit after the edge
      #0.5;
      check("kit Q 0.5 ns after the edge", seen, seen_before);
      @(negedge clk);
      check("kit Q after the edge", seen, first_before);
      check("register fed by kit Q", taken, seen_before);
    end
    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL: %0d errors", errors);
    $finish;
  end

endmodule
