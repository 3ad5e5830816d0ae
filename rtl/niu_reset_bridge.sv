// Flush handshake between the host and fabric domains.
// A reset of one side raises that side's request, and the other side
// acknowledges once it has stopped using the FIFOs. Each side holds its own
// FIFO pointers at zero only while the other is known to ignore them, and we
// keep ready low one cycle longer than the handshake to let the pointers settle.
module niu_reset_bridge (
  input  logic       host_clk,
  input  logic       host_rst_n,
  output logic       host_clear,
  output logic       host_ready,
  output logic       host_fab_reset,
  output logic       host_busy,
  output logic [1:0] host_epoch,

  input  logic       fab_clk,
  input  logic       fab_rst_n,
  input  logic       fab_flush_ok,
  output logic       fab_flush_req,
  output logic       fab_clear,
  output logic       fab_ready,
  output logic       fab_host_reset,
  output logic       fab_busy,
  output logic [1:0] fab_epoch
);

  logic       host_req;
  logic       host_ack;
  logic       host_quiet;
  logic       host_quiet_last;
  logic       fab_req_seen;
  logic       fab_ack_seen;
  logic [1:0] fab_epoch_seen;

  logic       fab_req;
  logic       fab_ack;
  logic       fab_quiet;
  logic       fab_quiet_last;
  logic       fab_loading;
  logic       host_req_seen;
  logic       host_ack_seen;
  logic [1:0] host_epoch_seen;

  // Host side
  niu_sync #(.WIDTH(4)) u_host_sync (
    .clk(host_clk),
    .d  ({fab_req, fab_ack, fab_epoch}),
    .q  ({fab_req_seen, fab_ack_seen, fab_epoch_seen})
  );

  always_ff @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      host_req <= 1'b1;
    end else if (fab_ack_seen) begin
      host_req <= 1'b0;
    end
  end

  always_ff @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      host_ack <= 1'b0;
    end else begin
      host_ack <= fab_req_seen;
    end
  end

  // Epoch, one copy in each domain. A fabric reset alone adds one, a host
  // reset alone takes the fabric's copy back when the host's own handshake
  // ends, and a fabric reset seen during that handshake leaves zero.
  always_ff @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      host_epoch <= 2'd0;
    end else if (fab_req_seen && !host_ack) begin
      host_epoch <= host_req ? 2'd0 : host_epoch + 2'd1;
    end else if (host_req && fab_ack_seen) begin
      host_epoch <= fab_epoch_seen;
    end
  end

  assign host_quiet = !(host_req | host_ack | fab_req_seen | fab_ack_seen);

  always_ff @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      host_quiet_last <= 1'b0;
      host_ready      <= 1'b0;
    end else begin
      host_quiet_last <= host_quiet;
      host_ready      <= host_quiet & host_quiet_last;
    end
  end

  assign host_clear     = (host_req & fab_ack_seen) | host_ack;
  assign host_fab_reset = host_ack;
  assign host_busy      = !host_quiet | !host_ready;

  // Fabric side
  niu_sync #(.WIDTH(4)) u_fab_sync (
    .clk(fab_clk),
    .d  ({host_req, host_ack, host_epoch}),
    .q  ({host_req_seen, host_ack_seen, host_epoch_seen})
  );

  // After its own reset the fabric side follows the host's copy until it is
  // ready again; the host has added one by then, or holds zero after both.
  always_ff @(posedge fab_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      fab_loading <= 1'b1;
      fab_epoch   <= 2'd0;
    end else if (fab_loading) begin
      fab_loading <= !fab_ready;
      fab_epoch   <= host_epoch_seen;
    end
  end

  always_ff @(posedge fab_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      fab_req <= 1'b1;
    end else if (host_ack_seen) begin
      fab_req <= 1'b0;
    end
  end

  // A host flush is taken only between packets
  always_ff @(posedge fab_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      fab_ack <= 1'b0;
    end else if (!host_req_seen) begin
      fab_ack <= 1'b0;
    end else if (fab_flush_ok) begin
      fab_ack <= 1'b1;
    end
  end

  assign fab_quiet = !(fab_req | fab_ack | host_req_seen | host_ack_seen);

  always_ff @(posedge fab_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      fab_quiet_last <= 1'b0;
      fab_ready      <= 1'b0;
    end else begin
      fab_quiet_last <= fab_quiet;
      fab_ready      <= fab_quiet & fab_quiet_last;
    end
  end

  assign fab_clear      = (fab_req & host_ack_seen) | fab_ack;
  assign fab_host_reset = fab_ack;
  assign fab_flush_req  = host_req_seen & !fab_ack;
  assign fab_busy       = !fab_quiet | !fab_ready;

endmodule
