First whole sign-off run
========================

Run: ``signoff run signoff/lonavala_niu.toml --record`` on the layout of commit 80d1bec's RTL and flow (``make gds``),
all three modes at ss, tt and ff with extracted parasitics. ``runs/signoff.csv`` is the figure record that this run
wrote (``--record``); later runs are held within 2% of it.

::

  PASS  slack        66 of 66 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          10 of 10 items passed
  PASS  ir           2 of 2 items passed
  FAIL  mutants      1 of 2 items passed
          fail all: 70 % (at least 85), 21 of 30 caught
  FAIL  clocks       75 of 78 items passed
          fail slew/func/tt_025C_1v80: 347.81 ps (at most 150), u_host_occ/u_scan_rst/u_first/CLK; 436 of 11241 pins over
  SIGNOFF FAIL lonavala_niu (not signed off): 27 passed; failed: mutants, clocks

The two failing checks were not yet on the pending list when the run started, so it ended FAIL; both are listed now,
and a later ``--only mutants,clocks`` run reads them as open. Figures:

==============================  ===============  ========================================
Figure                          Value            Limit
==============================  ===============  ========================================
setup slack, worst (ss)         +1.37 ns         0
hold slack, worst (ff)          +0.11 ns         0
router violations, DRC          0, 0             0
static IR drop                  1.06 mV (0.07%)  3% per rail
power, sustained workload (ss)  123.3 mW         (of which macro power 63.8 mW as the command reports it)
utilization                     48.7%            45% planned at freeze
clock-pin slew at tt            348 ps           150 ps
mutants caught                  21 of 30         26
logic cells                     38,519           74,000 (locked ceiling)
==============================  ===============  ========================================

Earlier whole runs on older layouts also failed bench, gatesim and coverage on the bench's new exact replay-slot
check, which found the ACK-queue and replay-slot faults fixed in ecd8ae1, rtl on the outstanding table's register
names (answered with a [[retimed]] entry backed by the equivalence proof), and lvs on a GDS older than its database
(the own checks had rebuilt the layout after the GDS was streamed; the GDS is now streamed again before a run).

Not yet done: the IR figure rests on the block's own met5 pins at the east and west edges as feed points, which is
where the plan puts the SoC's straps, and the sign-off power counts no glitches.
