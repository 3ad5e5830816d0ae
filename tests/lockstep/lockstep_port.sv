// Compares one output port of the two releases
package lockstep_pkg;

  int      differences;
  int      reported;
  longint  changes;
  realtime compare_from;

  // A wrapper may end the comparison early and name the two releases otherwise
  realtime compare_until = 1.0e18;
  string   frozen_release = "release 1.0";
  string   patched_release = "release 1.1";

  localparam int REPORT_LIMIT = 20;

endpackage

module lockstep_port #(
  parameter int    WIDTH = 1,
  parameter string NAME  = "port"
) (
  input logic [WIDTH-1:0] frozen,
  input logic [WIDTH-1:0] patched
);

  import lockstep_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  bit               open;
  realtime          start;
  logic [WIDTH-1:0] frozen_seen;
  logic [WIDTH-1:0] patched_seen;

  function automatic void report(realtime stop);
    realtime from;
    from = start > compare_from ? start : compare_from;
    if (stop > compare_until)
      stop = compare_until;
    if (stop <= from)
      return;
    differences++;
    if (reported < REPORT_LIMIT) begin
      reported++;
      $display("LOCKSTEP DIFFERENCE %s at %0.3f ns for %0.3f ns: %s %h, %s %h", NAME, from, stop - from,
               frozen_release, frozen_seen, patched_release, patched_seen);
    end
  endfunction

  // Both copies settle through delta cycles in a different order within one time step, so a
  // difference counts from the time it outlasts its own time step.
  always @(frozen or patched) begin
    if ($realtime < compare_until)
      changes++;
    if (frozen !== patched) begin
      if (!open) begin
        open = 1'b1;
        start = $realtime;
      end
      frozen_seen = frozen;
      patched_seen = patched;
    end else if (open) begin
      open = 1'b0;
      report($realtime);
    end
  end

  final
    if (open)
      report($realtime);

endmodule
