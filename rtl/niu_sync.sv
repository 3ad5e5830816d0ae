// Two-stage synchronizer, one pair of kit flops a bit
module niu_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] first;

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    sky130_fd_sc_hd__dfxtp_1 u_first (
      .CLK(clk),
      .D  (d[i]),
      .Q  (first[i])
    );

    sky130_fd_sc_hd__dfxtp_1 u_second (
      .CLK(clk),
      .D  (first[i]),
      .Q  (q[i])
    );
  end

endmodule
