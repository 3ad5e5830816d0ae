Fabric clock-tree insertion margin
==================================

Run: ``make cts route eco gds clock-check``, ``make activity power-ratio``,
``make pulse-netlist xcheck-netlist scan-netlist`` and
``signoff run signoff/lonavala_niu.toml --only slack,electrical,clocks --out build/signoff/cts-margin-v1 -j 8``
at commit e570765, on the placement of run record Frozen RTL on the fixed outline. Floorplan, power grid, scan and
placement were not redone: the change reruns the clock tree stage and everything after it (routing, ECO, GDS).

The fabric domain reached 3.377 ns at ss in func and capture and 3.456 ns in shift, against the specification's
3.5 ns, so one ECO buffer on the tree could break the limit. The aim was at least 0.15 ns back in every mode.

Where the time went
-------------------

The worst sink, ``u_fab/u_shadow/u_packetizer/current[42]``, stage by stage at ss on the routed layout (arrival of
the rising edge at each point, in ns):

=======================================  ============  =============
Point                                    func          shift
=======================================  ============  =============
trunk input inverter, at the pin         0.161         0.164
clock gate CLK, end of the trunk         0.664         0.718
OR output (``fab_clk_gated``)            1.398         1.477
latest sink                              3.377         3.456
=======================================  ============  =============

The controller (0.73 ns from gate to OR output) and the tree (1.98 ns, six inverter levels and a leaf) were within
the plan's budgets of 0.8 and 2.0 ns, and the trunk was a little over its 0.6 ns. Two things in the tree stood out:

- The leaf that drove the worst sink was a ``buf_4`` at 0.45 ns, fed with a 354 ps edge by an ``inv_8`` that drove
  22 leaves, lined up just outside the west and north edges of the shadow packetizer's region. The tree builder keeps
  its cells out of every placement region, so none of the 137 leaves of the two packetizers' flops stood inside its
  region, and their sinks lay 38 um (primary) and 51 um (shadow) from the leaf at the median, against 25 um
  elsewhere. The shadow packetizer's flops were the latest of the domain.
- The first inverter of the gated tree stood about 80 um from its OR, where the builder had put it, so the OR drove
  0.05 pF in 0.38 ns with a 257 ps edge, which slowed the first inverter too.

In shift the ``scan_clk`` pin inverter drives a 320 um step along the south edge to the channel where both scan
trunk drivers stand, in 0.275 ns against 0.176 ns for the ``fab_clk`` one, and the scan gate drives both ORs, so its
OR input is about 0.03 ns slower. That keeps shift 0.05 to 0.08 ns behind func.

The other candidates did not show in the paths: the delay cells on the always-on branch only raise the earliest
sinks, the ``fab_clk`` pin already faces the controller, and the builder reported that it had kept the trees balanced
rather than spend skew on timing.

Fix
---

In ``flow/cts.tcl`` (e570765):

- The placement regions (the two packetizers' and the two controllers') are lifted while the tree is built and set
  again afterwards with the same boxes and members, plus the tree cells that now stand inside them, so that later
  legalization keeps both. The shadow packetizer still keeps its distance from the primary, since no packetizer cell
  moves.
- The first cell of each of the four trees is moved beside its OR before legalization.

At the clock tree stage (placement estimates) this took the fabric domain from 3.308 to 3.151 ns in func and from
3.412 to 3.267 ns in shift. Lifting the regions alone gave 3.242 ns in func, and the first cells beside their ORs
about 0.07 ns more.

Results
-------

All figures at ss unless a corner is named. Insertion and skew are from ``make clock-check``, setup, hold and
clock-pin slew from the sign-off command's slack and clocks checks, the ratio from ``make power-ratio``. The before
column is the last signed-off layout (run record Frozen RTL on the fixed outline).

=====================================  ====================  ====================
Figure                                 Before                After
=====================================  ====================  ====================
fabric insertion, func and capture     3.377 ns              3.221 ns
fabric insertion, shift                3.456 ns              3.271 ns
fabric earliest sink (func)            3.028 ns              2.999 ns
fabric skew                            0.349 ns              0.222 ns
fabric SRAM clock pins (func)          3.066 to 3.240 ns     2.999 to 3.156 ns
host insertion, func and capture       2.530 ns              2.481 ns
host insertion, shift                  2.985 ns              2.979 ns
host skew                              0.056 ns              0.057 ns
clock-pin slew at tt (limit 150 ps)    119 ps                105 ps
setup slack, worst (ss)                +1.56 ns              +1.76 ns
hold slack, worst (ff)                 +0.11 ns              +0.10 ns
idle over full load                    7.5%                  7.5%
router DRC violations                  0                     0
=====================================  ====================  ====================

The latest fabric sink is now ``u_fab/u_rx_check/expected[11][7]`` in every mode, and the gated tree's sinks spread
from 3.00 to 3.22 ns in func, with no subtree standing out. Func and capture keep 0.006 ns to the 3.227 ns
aimed at, shift 0.035 ns to 3.306 ns. Both keep more than 0.2 ns to the specification's limit::

  func     fab    fab_clk    6029    2.999   3.221  0.222 2.999-3.156      u_fab/u_rx_check/expected\[11\]\[7\]$_DFFE_PN0P_/CLK
  shift    fab    scan_clk   6029    3.050   3.271  0.222 3.050-3.206      u_fab/u_rx_check/expected\[11\]\[7\]$_DFFE_PN0P_/CLK
  PASS  slack        66 of 66 items passed
  PASS  clocks       78 of 78 items passed
  PASS  electrical   28 of 28 items passed

The pulse, four-state and scan shift checks on the final netlist pass as well (``PULSE CHECK PASS``,
``XCHECK PASS``, ``SCAN CHECK PASS`` on 14 chains).

Tried and not kept
------------------

Each was judged on the clock tree stage's database with placement estimates, where the starting point read 3.308 ns
(func) and 3.412 ns (shift), except the last, which was routed.

========================================================  ================  ===============
Change                                                    func              shift
========================================================  ================  ===============
slew aim of 0.22 ns given to the builder (it used 0.163)  3.711             3.814
slew aim 0.14 ns                                          3.529             3.632
clock inverters with ``buf_4`` to ``buf_16``              3.625             3.729
``buf_8`` as the leaf cell                                3.481             3.584
no cells below size 4                                     3.351             3.436
builder blind to the data paths                           3.293             3.397
skew bound 0.15 ns instead of 0.3 ns                      3.308             3.412
a second round of the builder's own tree repair           3.308             3.412
fabric controller 400 um further east (shorter trunk)     3.282             3.563
``scan_clk`` at the foot of its macro channel, routed     3.248             3.278
========================================================  ================  ===============

Most changes to the builder's settings gave a deeper or slower fabric tree. The builder blind to the data paths came
out 0.015 ns earlier on its own, but 0.073 ns later (3.224 ns in func) together with the fix above, so it was not
kept. The controller was moved by hand in that trial only, without a new placement. Moving the ``scan_clk`` pin to the foot of
the channel where its trunks start cut the gap between shift and func from 0.050 to 0.030 ns, but it needs a new
floorplan and placement, and the new placement came out 0.027 ns later in func, which is the mode with the least
margin, so the pin order is unchanged.

Not checked
-----------

The whole sign-off was not run, so the DRC, LVS, antenna, IR, power and record checks have not seen this layout.
``runs/signoff.csv`` still holds the figures of the last whole run, and its setup and hold slack differ from this
layout's by more than the record check's 2%, so the next whole run has to write the record again. The hand-off views
were not rebuilt. The SRAM figures rest on typical-only models and are estimates.
