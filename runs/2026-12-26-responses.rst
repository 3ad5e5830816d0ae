Release 1.6: the next answer's lookup and the end of a packet
=============================================================

Release 1.5 read 16 beats with one ID in 19 ``host_clk`` cycles, let write responses out at most one every two
cycles, and left a packet with an uncorrectable TAIL open, so COUNT_4 missed the flits behind it. The causes and the
mends are in Lonavala-NIU plan, Release 1.6. This record covers the runs that led to the release: the figures before
and after, what the review and the new tests found on the way, and the sign-off.

Before and after
----------------

The new bench phases and receive cases fail on release 1.5's RTL and pass on release 1.6's, in the simulator:

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.5
     - Release 1.6
   * - Reads with one ID, beats per ``host_clk`` cycle, rated clocks, ``FIFO_DEPTH`` 8, 20, 24
     - 0.842 at 20 (bound 0.951)
     - 0.988, 0.986, 0.986
   * - Drained write responses, idle B cycles in two rounds of 16
     - 26
     - 0
   * - Single-beat writes at 12.0 and 40 ns: writes per ``host_clk`` cycle; idle B cycles while an answer waits
     - 0.500; 128
     - 0.753; 0
   * - COUNT_4 behind an uncorrectable TAIL: lone DATA flit, damaged header and TAIL, discarded answer
     - 0, 0, 0
     - 1, 2, 1

Release 1.5's runs fail with, for example::

  ERROR ... reads with one ID at 0.842 beats per host cycle, below 0.951
  ERROR ... drained writes, round 0: idle B cycle after 3 of 16 responses
  ERROR ... single-beat writes: BVALID low in 128 host_clk cycles while an answer had waited in the block for 10
  ERROR ... lone DATA flit behind an uncorrectable TAIL: COUNT_4 reads 0, expected 1

The receive checker's unit test gained the same three cases and fails them on release 1.5's RTL (0 dropped where 1, 2
and 1 are due), and its case of packets of the wrong length now counts three dropped flits where release 1.5 counted
one.

On the way
----------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - First RTL change, release 1.5's bench, all twelve runs in the simulator
     - pass; the host core unit test's bad input (a read in the AR stage that a fabric reset does not fail) now
       passed, since the faster answers no longer let a reset meet a full read table with a read waiting. A case that
       holds answers until the table is full and then resets the fabric catches it again (4,466 errors)
   * - First layout, sign-off command without the bench, coverage and mutants (``--only``)
     - 24 checks pass, setup +1.63 ns at the flow's last report; stopped for the review's changes
   * - Review of the RTL change with a random probe of the tracker
     - a damaged ACK with intact framing took a place in a packet and ended it a flit early (mended: control and idle
       flits take no place); the lookup outside a popping cycle could merge two entries (mended: it leaves out a
       finishing answer); the tracker alone lost about 3 ns of margin in synthesis (watched in the layout)
   * - The new bench at a 40 ns ``host_clk``
     - the write stream reached 0.753 against 0.900: with AW and W together the W slice's credit drops WREADY one
       cycle in four, and never more than 14 writes were outstanding. The B path no longer sets the rate, and a count
       of idle B cycles while an answer waits (0) was added to hold it; the rate failure stays in, listed
   * - CI on a clean clone of 24ba1fc
     - 20 of 21 steps: the floorplan check failed on ``chain scan_in_fab[1] does not reach scan_out_fab[1]``, where
       repair had turned the chain's output gate into a nor2b; the trace now passes it (7dfb2be)
   * - Development build's whole sign-off
     - SIGNOFF FAIL on the record alone (no row yet for the new configuration), 29 checks passing; setup +1.756 ns,
       hold +0.112 ns; mutants 26 of 30 by both testbenches
   * - First clean build (7dfb2be), ``make signoff``
     - SIGNOFF PASS, 29 checks; own checks failed three: fabric insertion 3.543 ns in func and 3.592 ns in shift
       (limit 3.5), and the pulse and scan checks stopped on output gates that repair had remapped (a NAND whose
       inverter drives ``scan_out_fab[2]``, a nor2b on ``scan_out_fab[1]``). Its release run was stopped
   * - Tree split cells at their medians (``clock_lone_split_median``, the second-level cell alone)
     - 3.510 and 3.556 ns
   * - ... and the first cell at its fastest size (inv_6 for inv_12)
     - 3.474 and 3.501 ns
   * - Every tree cell with only tree cells as loads at its median
     - the fabric window spread to 0.37 ns at the clock tree stage and the latest sink came later; dropped
   * - Cells that drive one or two tree cells at their medians (8 cells), first cell at its fastest size
     - 3.384 and 3.420 ns, skew 0.197 ns; the pulse and scan scripts follow the remapped gates, and all own checks
       pass (scan shift through all 14 chains)

The fabric tree's path to the latest sink, at ss in func, before and after (arrival in ns):

=======================================  =============  =============
Point                                    7dfb2be        e139398
=======================================  =============  =============
clock gate CLK, end of the trunk         0.681          0.680
OR output (``fab_clk_gated``)            1.357          1.320
latest sink                              3.543          3.384
=======================================  =============  =============

Sign-off
--------

From a clean checkout of e139398 with an empty build folder, ``make signoff SIGNOFF_ARGS=--record`` ran for 50 min
with exit 0::

  SIGNOFF PASS lonavala_niu_responses: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  CLOCK CHECK PASS
  idle over full load: 7.2% (limit 15%)
  14 chains, longest 870 flops, 934 shift cycles
  SPARES CHECK PASS: 71 modules, 923 spare cells, 0 failures
  DROP-IN CHECK PASS
  112 runs: 112 pass, 0 fail as listed, 0 fail

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 (clean build of 1d81915)
     - Release 1.6 (clean build of e139398)
   * - Logic cells (own synthesis)
     - 40,119
     - 39,993
   * - Worst setup at ss, func and capture; shift
     - +1.079 ns; +2.404 ns
     - +1.871 ns; +4.250 ns
   * - Worst hold at ff
     - +0.109 ns
     - +0.109 ns
   * - Insertion at ss, fabric and host, func; shift
     - 3.39 and 2.41 ns; 3.45 and 2.91 ns
     - 3.38 and 2.33 ns; 3.42 and 2.82 ns
   * - Skew at ss, fabric and host
     - 0.32 and 0.08 ns
     - 0.20 and 0.09 ns
   * - Power ratio, idle over full load
     - 8.0% (4.99 of 62.7 mW)
     - 7.2% (4.46 of 62.2 mW)
   * - Utilization (sign-off count)
     - 45.6%
     - 45.7%
   * - Spare modules, worst reach
     - 76, 198.5 um
     - 71, 195.9 um
   * - Reads with one ID at ``FIFO_DEPTH`` 20
     - 0.842 beats per ``host_clk`` cycle
     - 0.986
   * - Coverage, lines and branches
     - 99.1%, 98.1%
     - 99.2%, 98.1%
   * - Mutants by both testbenches, all and control
     - 27 of 30, 18 of 20
     - 27 of 30 (one more proved equivalent), 18 of 20

The survivors are release 1.5's: the host controller's ``fast_open`` without reset, the flush request's acknowledge
term, the host wake term of the root gate, and in control logic the AR skid register's stale flag with ``ready``
inverted. The mutant that leaves ``u_fab.u_config.cfg_req`` without reset was caught in this run and survived in the
development build's, which scored 26 of 30. The final DEF and netlist of the development build equal this build's.

``signoff run signoff/lonavala_niu_responses.toml --release`` in the same build gave SIGNOFF FAIL on the mutant bar
alone, 29 checks passing with the record: 24 of 30 by the top-level testbench (bar 26) and 17 of 20 in control logic,
with release 1.2's six survivors (``fast_open`` and ``cfg_req`` without reset, the flush acknowledge term, the host
wake hold inverted, the host wake term stuck at 0, the replay unit's busy flag stuck at 1). ``make
responses-handoff`` wrote the views into ``build/responses/handoff/``. CI on a clean clone of e139398 passed 21 of 21
steps in 20 min 33 s.

Not checked or left open: the single-beat write stream at a 40 ns ``host_clk`` stays below its bound (listed, design
review L4); the link error run at 12.0 and 40 ns fails on ``ACK during a timeout replay`` on release 1.5's bench too,
a pair outside the rate runs, and was not looked into. The clock tree steps run for release 1.6 alone: release 1.0's
final DEF and netlist, which this build made for the drop-in check with the changed tree script, equal the sums in
``runs/layout_sums.txt``; releases 1.1 to 1.5, the grade and the derivative were not rebuilt.

