Layout of the 100 MHz grade
===========================

The grade is a new layout of release 1.2's patched sources with ``fab_clk`` at 10.0 ns, by release 1.0's stages in
``build/grade_100`` (Lonavala-NIU plan, The 100 MHz fabric grade of release 1.2). These runs were made on the
development build, whose releases 1.0 to 1.2 rebuilt byte-identical to the clean build of 5211268 after the
constraints took their period and bounds from settings (DEF and netlist of each release, and release 1.2's
synthesis, compared with ``cmp``).

First run: synthesis without a clock
------------------------------------

The first synthesis of the grade read no constraints. The grade's ``flow.sdc`` sources the part's from
``constraints/``, and synthesis reads only in the folder of the file it is given::

  Warning: [SDC-002] constraints/grade_100/flow.sdc:4: couldn't read "constraints/flow.sdc": no such file in the folders that may be read
  worst slack none

It mapped for area alone (37,247 logic cells), and placement missed 10.0 ns by 1.14 ns on release 1.2's
``write_ok`` path, from the AW FIFO's read index through full adders of 0.75 ns each. Synthesis now names
``constraints/`` as a folder it may read (tools/README.rst, The 100 MHz grade).

Second run: synthesis at 10.0 ns
--------------------------------

Synthesized at 10.0 ns, the grade has 38,269 logic cells, 1.9% over release 1.2's 37,533 in the same count. That is
under a tenth, so no growth needs explaining. Placement met 10.0 ns at ss in every mode with scan flops, clock gates,
OCV and uncertainty in (no failing endpoint at placement, 45.1% utilization), and the rest of the flow closed on
its first pass:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ss)
     - Hold WNS (ff)
   * - Placement
     - no violation
     - no violation
   * - Clock trees
     - +0.538
     - +0.100
   * - Routed
     - +0.266
     - +0.089
   * - ECO stage (5 slew violations repaired in round 1)
     - +0.266
     - +0.098

The sign-off command gave 27 passes and four failures. Two were the root-gate bench's resets run, which fails at
10.0 ns on a sampling race of the bench (below), one was the record of figures, which had no row yet, and one was
the frozen pins::

  fail pins: 7 changes: axi_arlen[2] (was met3 0.0 1293.55 1.2 1293.85, is met3 0.0 1294.91 1.2 1295.21), fab_clk (was met3 2631.975 995.03 2633.175 995.33, is met3 2631.975 1010.67 2633.175 1010.97), ...

The clock and reset pins face the clock controllers, which placement puts at their domains' load centres. The grade's
own synthesis moved those centres from (1064, 994) to (1051, 1010) for the fabric and from (491, 1277) to (521, 1292)
for the host, and the pins moved with them. The grade now places each controller at the centre of release 1.2's
controller region, read from release 1.2's final DEF.

Third run: release 1.2's controller places
------------------------------------------

With the controllers at release 1.2's places all 464 pins of the grade's final DEF equal release 1.2's, and the
timing came out a little better: +0.685 ns after the trees, +0.395 ns routed at ss, +0.092 ns hold at ff, no slew or
capacitance violation. Global routing had 26 gcell edges over the adjusted capacity, all with free tracks (release
1.0 had 316), and the router closed with no violation.

Sign-off then failed the antenna check on one net, which the router's own check had passed::

  fail nets: 1 nets break an antenna rule: net2677 on met4 at u_fab/u_rx_ram/u_macro2/addr1[1] (ratio 470.80, at most 400.00)

The router's check reads a side-area ratio of 76 against an allowed 3,313 at that pin, as it counts the driver's
diffusion. The ECO stage now puts a diode beside each pin that the grade's settings name, routes that net again and
extracts once more. On a scratch copy with the diode the sign-off antenna check passed, and the ECO stage leaves
setup and hold as they were.

The root-gate bench's resets run
--------------------------------

``tb_lonavala_niu_gating`` fails its ``test=resets`` run at 10.0 ns (and at 11.0 ns), and passes at 12.0 ns::

  ERROR at 2125.806 ns (fab cycle 212): host gated branch still running 147 cycles after the last activity

A probe on the simulator run showed the order of events. The bench asserts the host reset 0.63 ns after a
falling edge of ``host_clk`` (``host_rst_n`` falls at 2113.100 ns). The reset sets the wake hold at once, the host
controller passes the next rising edge (2119.139 ns), and the bench, which samples the reset at falling edges, sees
that edge at 2125.806 ns before it sees the reset, with its count of quiet cycles still at 147. At 12.0 ns the reset
falls 1.4 ns before a falling edge and the bench counts it first. The design opens the gate for a reset as it
must, and the bench is fixed from release 1.2 on, so the run stays in and the sign-off coverage and mutant checks,
which need every run to pass, are listed as open in ``signoff/pending``. The sign-off bench check ran the same run
and passed it.

Clean rebuild and sign-off
--------------------------

From a clean checkout of 0ea8238 with an empty build folder, ``make signoff`` took 1 h 47 min and exited 0. Releases
1.0 to 1.2 came out byte-identical to the 5211268 build (final DEF and netlist of each, release 1.2's synthesis and
slow extraction), and the grade's synthesis, final DEF and netlist equal to the development build's above::

  SIGNOFF PASS lonavala_niu: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS lonavala_niu_eco: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS lonavala_niu_window: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF OPEN lonavala_niu_100 (not signed off): 29 passed; open: coverage, mutants; not applicable: rebuilt, levels, faults
  259 runs: 250 pass, 9 fail as listed, 0 fail

The grade's own checks passed (7 and 3): clock insertion at most 3.364 ns (fabric, shift) and skew at most 0.263 ns,
power ratio 7.5% (5.174 of 68.7 mW at 10.0 ns), the pulse check at 10.0 ns and its three-pulse bad input, four-state,
scan shift through 14 chains and the drop-in check::

  pins: 464 in 1.2, 464 in grade
  0 differences
  DROP-IN CHECK PASS

The release run of the grade failed on coverage and mutants. It counts the top-level testbench alone, so the race of
the root-gate bench does not arise, and the open coverage row has nothing under it::

  fail pending/*: nothing fails under the pending row lonavala_niu_100:coverage: remove the row
  fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
  SIGNOFF FAIL lonavala_niu_100 (not signed off): 29 passed; failed: coverage, mutants; not applicable: rebuilt, levels, faults

The coverage of that run was 98.6% of lines and 97.4% of branches, and control-logic mutants 17 of 20. The four
survivors that it names are release 1.2's kinds (``u_host_occ.fast_open`` without reset, the flush acknowledge term,
the host wake hold inverted, the host wake term of the root gate enable stuck at 0). ``make grade-equiv`` proved the
grade's final netlist equal to release 1.2's RTL (``Verdict: EQUIVALENT (exit 0)``), and ``make grade-handoff``,
``grade-start`` and ``grade-budgets`` gave the figures of the plan and the other run record again.
