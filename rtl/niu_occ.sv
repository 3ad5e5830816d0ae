// On-chip clock controller for one domain.
// A clock gate on each source and an OR make the glitch-free mux, and the fast
// gates also give the capture pulses and, on the gated branch, the root gate.
// Each side opens its gate only after it has seen the other one closed through
// a synchronizer in its own clock. In capture we pass two fast pulses, four
// cycles after the fast side takes the clock, in the domain that scan_domain names.
module niu_occ #(
  parameter int DOMAIN = 0
) (
  input  logic fast_clk,
  input  logic scan_clk,
  input  logic rst_n,
  input  logic scan_mode,
  input  logic scan_en,
  input  logic scan_domain,
  input  logic wake,
  output logic clk_on,
  output logic clk_gated
);

  // Controller flops are not scanned: they run on the raw clocks in every mode.

  localparam logic [2:0] FIRST_PULSE = 3'd3;
  localparam logic [2:0] LAST_PULSE  = 3'd4;

  logic       fast_rst_n;
  logic       scan_rst_n;

  logic       scan_clear_n;
  logic       fast_open_seen;
  logic [1:0] scan_count;
  logic       scan_sel;

  logic       fast_scan_mode;
  logic       fast_scan_en;
  logic       fast_domain;
  logic       scan_sel_seen;
  logic       want_fast;
  logic       fast_sel;
  logic       capture_start;
  logic [2:0] capture_count;
  logic       window;
  logic       on_enable;
  logic       gated_enable;
  logic       fast_open;

  logic       scan_gclk;
  logic       fast_on_gclk;
  logic       fast_gated_gclk;

  // Resets of the two halves
  niu_rst_sync u_fast_rst (
    .clk       (fast_clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst_sync_n(fast_rst_n)
  );

  niu_rst_sync u_scan_rst (
    .clk       (scan_clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst_sync_n(scan_rst_n)
  );

  // Scan side. The tester stops scan_clk low before it lowers scan_en, so the
  // scan side is cleared asynchronously by scan_en and counts its edges again
  // from each rise. scan_en is timed on scan_clk, so the release is a timed path.
  assign scan_clear_n = scan_rst_n & scan_mode & scan_en;

  niu_sync #(.WIDTH(1)) u_scan_sync (
    .clk(scan_clk),
    .d  (fast_open),
    .q  (fast_open_seen)
  );

  // The first four scan_clk edges after scan_en rises are not passed
  always_ff @(posedge scan_clk or negedge scan_clear_n) begin
    if (!scan_clear_n) begin
      scan_count <= 2'd0;
      scan_sel   <= 1'b0;
    end else if (scan_count != 2'd3) begin
      scan_count <= scan_count + 2'd1;
    end else if (!fast_open_seen) begin
      scan_sel <= 1'b1;
    end
  end

  // Fast side
  niu_sync #(.WIDTH(4)) u_fast_sync (
    .clk(fast_clk),
    .d  ({scan_mode, scan_en, scan_domain, scan_sel}),
    .q  ({fast_scan_mode, fast_scan_en, fast_domain, scan_sel_seen})
  );

  assign want_fast     = !(fast_scan_mode & fast_scan_en);
  assign capture_start = want_fast & !scan_sel_seen & !fast_sel & fast_scan_mode;

  always_ff @(posedge fast_clk or negedge fast_rst_n) begin
    if (!fast_rst_n) begin
      fast_sel <= 1'b1;
    end else begin
      fast_sel <= want_fast & !scan_sel_seen;
    end
  end

  // Capture window: two pulses, counted from the cycle we take the clock
  always_ff @(posedge fast_clk or negedge fast_rst_n) begin
    if (!fast_rst_n) begin
      capture_count <= 3'd0;
      window        <= 1'b0;
    end else begin
      if (capture_start) begin
        capture_count <= 3'd1;
      end else if (capture_count != 3'd0) begin
        capture_count <= capture_count + 3'd1;
      end
      window <= ((capture_count == FIRST_PULSE) | (capture_count == LAST_PULSE)) & (fast_domain == DOMAIN[0]);
    end
  end

  // The gate latches take these while fast_clk is low, for the next edge
  assign on_enable    = fast_sel & (!fast_scan_mode | window);
  assign gated_enable = fast_sel & ((!fast_scan_mode & wake) | window);

  // Registered copy of the enable, for the scan side: it falls one cycle
  // after the enable, when the last fast pulse has ended.
  always_ff @(posedge fast_clk or negedge fast_rst_n) begin
    if (!fast_rst_n) begin
      fast_open <= 1'b1;
    end else begin
      fast_open <= on_enable;
    end
  end

  // Gates and the glitch-free OR
  niu_clock_gate #(.TEST(1'b0)) u_scan_gate (
    .clk        (scan_clk),
    .enable     (scan_sel),
    .test_enable(1'b0),
    .gclk       (scan_gclk)
  );

  niu_clock_gate #(.TEST(1'b0)) u_fast_on_gate (
    .clk        (fast_clk),
    .enable     (on_enable),
    .test_enable(1'b0),
    .gclk       (fast_on_gclk)
  );

  niu_clock_gate #(.TEST(1'b0)) u_fast_gated_gate (
    .clk        (fast_clk),
    .enable     (gated_enable),
    .test_enable(1'b0),
    .gclk       (fast_gated_gclk)
  );

  sky130_fd_sc_hd__or2_4 u_on_or (
    .A(fast_on_gclk),
    .B(scan_gclk),
    .X(clk_on)
  );

  sky130_fd_sc_hd__or2_4 u_gated_or (
    .A(fast_gated_gclk),
    .B(scan_gclk),
    .X(clk_gated)
  );

endmodule
