// Root gate enable: any activity, held for eight cycles after the last
module niu_wake #(
  parameter int INPUTS = 1
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [INPUTS-1:0] activity,
  output logic              wake
);

  localparam logic [3:0] HOLD = 4'd8;

  logic       active;
  logic [3:0] hold_count;
  logic       holding;

  assign active = |activity;

  // Hold counter, loaded by every active cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_count <= HOLD;
      holding    <= 1'b1;
    end else if (active) begin
      hold_count <= HOLD;
      holding    <= 1'b1;
    end else begin
      if (hold_count != 4'd0) begin
        hold_count <= hold_count - 4'd1;
      end
      holding <= (hold_count > 4'd1);
    end
  end

  // The gate latch takes this late in the cycle, so keep it two levels deep
  assign wake = active | holding;

endmodule
