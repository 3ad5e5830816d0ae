Spare modules of release 1.3
============================

Release 1.3 is release 1.2's final database with spare modules added by ``flow/spares_eco.tcl`` (Lonavala-NIU
plan, Releases 1.3 and 1.4: spare cells and a metal-only revision). These runs were made on the development build at
the state of dff5ec9.

Count and places
----------------

``scripts/spare_sites.py`` reads release 1.2's final DEF and synthesized netlist. One module per 600 logic cells
gives 63 (37,533 synthesized logic cells, buffers and ties aside). The 200 um reach decides the count instead: the
block's 47,932 placed cells include repair and clock buffers in the sparse south strip, in the channels between the
macros and along the east edge, and covering them needs about 73 modules on its own. The script planned 76, two
turned out not to be needed after legalization, and 74 were placed::

  cells of the block: 46970, logic cells placed: 41691, logic cells synthesized: 37533, modules at the density: 63
  planned modules: 76 (74 for the reach alone)
  modules: 74 (76 planned, 0 added after legalization, 2 dropped as not needed)
  worst distance to a module centre: 199.7 um, u_fab/u_ack_gen/rebuffer5888 to m53
  largest shift from a planned centre: 30.4 um, m26 planned at 1059.2 1002.3 um

The inverters are of drive 4, like the buffer, since a fix may need to drive a net across the 200 um reach. The
layout stage took 1,038 fill cells out under the modules, placed the 962 spare cells with every other cell locked
(legalization displacement 0.0), routed the 148 tie nets and put the fill back::

  Cell area 2334754 um2 (45.06% of the core) before, 2341883 um2 (45.20%) after, 7129 um2 of spares

The incremental router started from 135 violations on met1 and mcon around the new cells, left 2 after its second
pass and none after its third. The antenna check found nothing.

Sign-off
--------

The first sign-off run passed 30 checks and failed the record check, since ``runs/signoff.csv`` had no row for
``lonavala_niu_spares``. With ``--record`` in a second run it gave SIGNOFF PASS, and the rows were committed with
the configuration. No check counted the spare flop, whose clock, data and reset are tied low, as unconstrained:
the constrained and clocks checks passed and the timed endpoints stayed at release 1.2's 92,707, so the flop keeps
its tie and costs no clock power.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Placed cells, fill aside (sign-off)
     - 46,970
     - 47,932 (+962)
   * - Utilization (sign-off)
     - 45.06%
     - 45.20%
   * - Cells added, moved; nets routed again (frozen check)
     - -
     - 888 (the diodes aside), 0; 207 (bound 260)
   * - Setup at ss; hold at ff (sign-off)
     - +0.887; +0.114 ns
     - +0.887; +0.114 ns
   * - Full-load power at ss (sign-off)
     - 123.94 mW
     - 123.95 mW
   * - Wire length (sign-off)
     - 2,783,188 um
     - 2,787,293 um

The 207 nets routed again are the 148 tie nets and 59 neighbours that the router moved. The own checks passed:
clock (insertion and skew within 1 ps of release 1.2's), power ratio (7.5%), pulse and its bad input, four-state,
scan shift through all 14 chains, the module check and its two bad inputs (module m37 removed leaves a cell 241.7 um
from any module; m12's tie cell removed leaves 27 inputs on no tie), the drop-in check against release 1.2's LEF
(no difference) and the equivalence with release 1.2's RTL.

Not checked: the reach leaves 0.3 um of margin, so any later move of a module fails the module check; the module
check takes the module table, unit list and thresholds from the placement script rather than from a list of its own.
