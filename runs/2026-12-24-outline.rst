Fixed outline
=============

Run: ``make signoff`` at commit 27b6c95 (the RTL of ecd8ae1, the first layout on the fixed outline, trees still built
by the earlier flow). The whole sign-off run finished. The project's own checks after it did not run on this layout,
because the clock-tree script changed under the make run and the route stage stopped on it.

The first whole run had 48.7% utilization on a core sized from the synthesized cells, and a die 1.248 times as wide as
it was tall, since the core had moved up by 32 rows for the macro grid. The outline is now fixed from the routed
figures: the six macros (1,707,231 um²), the standard cells after routing (567,143 um²) and the taps, about 1% of the
core, at 45%, which gives a core of 5,642 sites by 734 rows (2,595.32 x 1,996.48 um). The die adds 10 um at the top,
19.04 um below (the first row that brings the replay row's top edge within 0.4 um of the macro grid) and centres the
core across its width, at exactly 1.3 (2,633.175 x 2,025.52 um, 5,333,549 um²).

::

  PASS  placement    4 of 4 items passed
  PASS  slack        66 of 66 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          10 of 10 items passed
  OPEN  clocks       75 of 78 items passed
          fail slew/func/tt_025C_1v80: 407.03 ps (at most 150), u_host_occ/u_scan_rst/u_first/CLK; 313 of 11241 pins over
  FAIL  record       29 of 31 items passed
          core_area_um2: 5.1815e+06, recorded as 4.768e+06
  SIGNOFF FAIL lonavala_niu (not signed off): 27 passed; failed: record; open: mutants, clocks

==============================  ===============  ===============
Figure                          First outline    Fixed outline
==============================  ===============  ===============
core area                       4,768,013 um²    5,181,504 um²
die area                        5,050,120 um²    5,333,549 um²
utilization (sign-off count)    48.7%            45.1%
standard-cell area              567,143 um²      572,310 um²
setup slack, worst (ss)         +1.37 ns         +1.61 ns
hold slack, worst (ff)          +0.11 ns         +0.09 ns
fabric insertion (clock check)  4.24 ns          4.53 ns
fabric skew (clock check)       0.70 ns          0.85 ns
clock-pin slew at tt            348 ps           407 ps
==============================  ===============  ===============

The larger core lengthened the trunks and every tree stage, so the clock figures got worse. They were then fixed in
the flow (run record Clock trees within the limits). The record check failed only because the core and die moved, as
intended; the run on the frozen RTL records the new figures.
