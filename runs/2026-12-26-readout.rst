Release 1.5: read rate and reset race
=====================================

Release 1.4 read 16 beats in 17 ``host_clk`` cycles at best and, at ``FIFO_DEPTH`` 8, far less, and a fabric reset
that reached the host side one edge after the R FIFO's write pointer could hand the master a word of zeros with RRESP
OKAY. The causes and the mends are in Lonavala-NIU plan, Release 1.5. This record covers the runs that led to the
release: the figures before and after, the new layout and its two failures on the way, and the sign-off.

Read rate and reset race
------------------------

The workload's new read phase and the unit test of the host side both fail on release 1.4's RTL:

.. list-table::
   :header-rows: 1

   * - Run (rated clocks)
     - Release 1.4
     - Release 1.5
   * - Reads alone, beats per ``host_clk`` cycle, ``FIFO_DEPTH`` 8, 20, 24
     - 0.640, 0.941, 0.941 (bound 0.951)
     - 0.986, 0.988, 0.988
   * - Mixed phase, write and read, ``FIFO_DEPTH`` 8
     - 0.614, 0.615 (bound 0.800)
     - 0.834, 0.851
   * - Mixed phase, write and read, ``FIFO_DEPTH`` 20 and 24
     - 0.833, 0.852
     - 0.834, 0.851
   * - Reset race unit test, 42 cases
     - 9 OKAY beats after the reset (skew 1, inside a burst)
     - passes

A sweep of the R and B depth on release 1.5's RTL gave 0.923 beats per cycle at 12 entries and 0.988 from 13 on at
the rated clocks, and 0.877, 0.938 and 0.945 at 12, 13 and 14 or more with ``host_clk`` at 17/16 of the ``fab_clk``
period, the worst ratio for the loop. The depth is 24.

New layout
----------

Release 1.5 was laid out by release 1.0's stages from its patched copy in ``build/readout``. The flow was first tried
on release 1.4's sources, then on release 1.5's:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - Release 1.4's sources by release 1.0's stages, spare modules added
     - setup +1.23 ns and hold +0.09 ns at the flow's last report; the sign-off command's 25 layout and logic checks
       passed (``--only``, without the bench, coverage and mutants). One spare module beside the fabric clock
       controller found no free window and was placed over 8 sites of logic, which legalization moved aside (10
       cells, at most 18.9 um, 185 nets routed again)
   * - Release 1.5's sources, first layout
     - setup +1.12 ns; the spare stage failed: 13 cells of module m50 could not be legalized in the shadow region's
       top row, which the region's edge cuts 0.46 um above the row's foot
   * - The same, with rows cut by a region's edge closed to modules
     - SIGNOFF PASS, 29 checks (development build, before the goals); own checks: the drop-in check found five clock
       and reset pins and four neighbours up to 60 um from release 1.0's places, and the clock, power, pulse,
       four-state and scan checks did not start, since their make had no rule for the spare stage's start
   * - Clock controllers at release 1.0's regions, the own checks given the spare stage's start
     - SIGNOFF FAIL on the mutant bar alone (25 of 30, bar 26), 28 checks passing; own checks 7 of 7 and 8 of 8,
       the drop-in check with 0 differences
   * - With the drained-burst phase in the bench (CI of 1d81915)
     - mutants 26 of 30 and 18 of 20 by both testbenches

The pins that face the clock controllers follow the controllers' regions, which the placement script puts at their
clock sinks' centre, so a new placement moves them. Release 1.5 takes the regions from release 1.0's placed layout,
as the 100 MHz grade took release 1.2's, and keeps every pin in place. With those regions no spare module needed to
move logic aside.

The mutant that survived both testbenches in the development build and in CI broke the tracker's lookahead for one
entry of the outstanding table: the sustained phase is set by the link (17 flits and the fabric's ACKs per 16 beats
against the host's 16 cycles), so the R FIFO runs nearly empty there and the figure stayed at 0.988. The drained-burst
phase holds 16 answers in the block with RREADY low and then requires RVALID in every cycle. It gives 0 idle cycles on
release 1.5 and fails on copies whose lookahead misses any one of the 16 entries, or all of them.

Sign-off
--------

From a clean checkout of 1d81915 with an empty build folder, ``make signoff SIGNOFF_ARGS=--record`` ran for 1 h 0
min with exit 0::

  SIGNOFF PASS lonavala_niu_readout: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  PASS  goals        6 of 6 items passed, 0 s
  PASS  mutants      2 of 2 items passed, 1343 s
  CLOCK CHECK PASS
  idle over full load: 8.0% (limit 15%)
  14 chains, longest 870 flops, 934 shift cycles
  SPARES CHECK PASS: 76 modules, 988 spare cells, 0 failures
  DROP-IN CHECK PASS
  112 runs: 112 pass, 0 fail as listed, 0 fail

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4 (clean build of ddce767, c359c3d)
     - Release 1.5 (clean build of 1d81915)
   * - Logic cells (own synthesis)
     - 37,779
     - 40,119
   * - Worst setup at ss, func and capture; shift
     - +0.887 ns; +3.263 ns
     - +1.079 ns; +2.404 ns
   * - Worst hold at ff
     - +0.114 ns
     - +0.109 ns
   * - Insertion at ss, fabric and host, func; shift
     - 3.22 and 2.53 ns; 3.27 and 3.02 ns
     - 3.39 and 2.41 ns; 3.45 and 2.91 ns
   * - Skew at ss, fabric and host
     - 0.22 and 0.10 ns
     - 0.32 and 0.08 ns
   * - Power ratio, idle over full load
     - 7.5%
     - 8.0% (4.99 of 62.7 mW)
   * - Utilization (sign-off count)
     - 45.2%
     - 45.6%
   * - Spare modules, worst reach
     - 74, 199.7 um
     - 76, 198.5 um
   * - Reads alone at ``FIFO_DEPTH`` 20
     - 0.941 beats per ``host_clk`` cycle
     - 0.988

The mutant score by both testbenches was 27 of 30 in this run and 26 of 30 in the CI runs of 1d81915 and cad76d3:
the mutant that leaves ``u_fab.u_config.cfg_req`` without reset was caught here and survived there. The other
survivors, the host controller's ``fast_open`` without reset, the flush request's acknowledge term and the host wake
term of the root gate, are release 1.2's. ``signoff run signoff/lonavala_niu_readout.toml --release`` in the same build gave SIGNOFF FAIL on the mutant bar
alone: 25 of 30 by the top-level testbench (bar 26), 17 of 20 in control logic, with survivors of release 1.2's kinds
(``fast_open`` without reset, the flush acknowledge term, the host wake hold inverted, the host wake term stuck at 0,
the replay unit's busy flag stuck at 1). The development build's final DEF and netlist equal this
build's.

CI on a clean clone of 1d81915 failed one step of 17: the equivalence bad input, one XOR of the placed netlist turned
into an XNOR, ended without a trace (exit 2) when the wall budget of 300 s ran out under the load of this build,
where the run before had found one (exit 1). Its judge now also takes exit 2 when the differing points and the changed
gate as the suspect are named (cad76d3), and still fails on the unchanged netlist's exit 0. CI on a clean clone of
cad76d3 passed 17 of 17 steps in 20 min 28 s.

Not checked: the read rate with one ID (16 beats in 19 cycles, as in release 1.4, design review R1), the drained
phase's two time-outs, which no input made fail, and the readout's word registers, which no test reaches at a reset.

