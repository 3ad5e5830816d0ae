The root-gate bench's reset race
================================

The 100 MHz grade built at 0ea8238 was SIGNOFF OPEN on one cause: ``tb_lonavala_niu_gating`` failed its
``test=resets`` run at 10.0 ns (and at 11.0 ns) in the sign-off coverage build, so the coverage and mutant checks of
``lonavala_niu_100``, which need every run to pass, did not judge the grade (run record Layout of the 100 MHz grade,
The root-gate bench's resets run)::

  ERROR at 2125.806 ns (fab cycle 212): host gated branch still running 147 cycles after the last activity

Cause
-----

The gate watch samples each domain at the falling edges of its clock. It read the resets only there, and it judged
a gated edge against the quiet count before it counted that cycle's activity. The bench asserted the host reset
0.63 ns after a falling edge of ``host_clk``; the reset sets the wake hold at once, the controller passes the next
rising edge as the specification asks, and the next sample saw that edge first, with 147 quiet cycles on the count.
The old watch, as it stood::

  ticked = gate_edges[d] != edges_seen[d];
  edges_seen[d] = gate_edges[d];
  ...
  if (ticked) begin
    if (quiet[d] > CLOSE_LIMIT)
      fail(... "gated branch still running %0d cycles after the last activity" ...);
  ...
  if (busy) begin ... quiet[d] = 0; ... end   // busy holds "fab_rst_n !== 1 || host_rst_n !== 1"

The failure depends only on where the reset falls in the clock's period, so the same bench could fail at 12.0 ns
with other reset times. The design was right and the bench was wrong.

The fix
-------

A reset of either domain now counts as activity of both from the moment it asserts. An ``always`` block keeps each
assertion, with the gate's edge count at that moment, until each domain's next sample; the sample judges edges from
before the reset against the quiet count as any edge is, then ends the count, so that the edges the reset opens are
not judged as running without activity::

  always @(negedge fab_rst_n or negedge host_rst_n)
    for (int d = 0; d < 2; d++)
      if (!reset_seen[d]) begin
        reset_seen[d] = 1'b1;
        reset_edges[d] = gate_edges[d];
      end
  ...
  if (armed && reset_seen[d]) begin
    if (reset_edges[d] != edges_seen[d] && quiet[d] > CLOSE_LIMIT)
      fail(... "gated branch still running %0d cycles after the last activity" ...);
    activity(d);
  end

The end of a quiet count moved into a function, ``activity``, which the busy branch calls as before. Every other
judgment is unchanged: the close limit after the last activity, the open limit after a request, the edge counts in
shift and capture, the resets with a stopped clock, the idle-period checks. The bench also takes ``+host_period_ns``,
as the top-level bench does, so that the rate runs can move ``host_clk``. The whole change is 77 lines added and 10
removed in ``tb/tb_lonavala_niu_gating.sv`` (868e374): the watch 34 added and 10 removed, with comments, the new run
42 added, and one line for ``+host_period_ns``.

The directed case
-----------------

A fourth run, ``test=reset_phases``, asserts each reset at eight phases of its own clock's period, (k + 0.5)/8 of
a period after a falling edge, each time after an idle period that leaves both gated branches stopped:
``host_rst_n`` against ``host_clk``, ``fab_rst_n`` against ``fab_clk``, and both together against each clock, 32
resets in all. ``make gating-phases`` runs it on release 1.2's sources with the old watch
(``tests/cases/gating_old_watch.patch``), with the new one at three periods, and with the host controller's wake input
held at 1 (``tests/cases/gating_host_wake_held.patch``), and names the phase that each error follows::

  old_watch_12.0         BENCH FAIL must fail as expected     19 errors; first: ERROR at 2525.826 ns (fab cycle 211): host gated branch still running 177 cycles after the last activity
      host reset against host_clk: errors after phases 0 1 2
      fabric reset against fab_clk: errors after phases 0 1 2
      both resets against host_clk: errors after phases 0 1 2 5 7
      both resets against fab_clk: errors after phases 0 1 2 5 6 7
  bench_12.0             BENCH PASS must pass as expected     0 errors
  bench_11.0             BENCH PASS must pass as expected     0 errors
  bench_10.0             BENCH PASS must pass as expected     0 errors
  host_wake_held_12.0    BENCH FAIL must fail as expected     20 errors; first: ERROR at 605.730 ns (fab cycle 51): host gated branch still running 33 cycles after the last activity
  GATING PHASES PASS: 5 runs as expected

The old watch fails at the first three phases of a lone reset, 0.8 to 4.2 ns after a falling edge of
``host_clk`` and 0.8 to 3.8 ns after one of ``fab_clk``, and at more phases of both resets together, where each
reset falls at another phase of the other clock. At the later phases the run passes with the old watch as well: the
gate's first edge after the reset came after the sample that saw the reset (not traced further). With the new watch every phase passes, and the gated branches still close at most 20 (host) and
16 (fabric) cycles after the last activity. ``make gating-phases`` is part of CI.

A scratch build in the sign-off's own simulator, with its options and coverage on, showed the same: with the old
watch ``test=resets`` failed at 10.0 ns at 2125.806 ns with 147 quiet cycles, as in the sign-off run, and at 11.0 ns,
and ``test=reset_phases`` failed at 12.0, 11.0 and 10.0 ns; with the new watch all four runs passed at 12.0, 11.0
and 10.0 ns on release 1.2's sources. That build is not kept.

Rate runs
---------

``make rates`` now runs the bench's four runs on releases 1.0 to 1.2 at all seven clock pairs (84 runs more)::

  343 runs: 334 pass, 9 fail as listed, 0 fail

Every root-gate run passes at every pair, ``host_clk`` at 10.0 and 20.0 ns among them; the nine failures are the
listed ones of the top-level bench (releases 1.0 and 1.1 at their window miss).

Sign-off
--------

From a clean checkout of 1efde5a with an empty build folder, ``make signoff SIGNOFF_ARGS=--record`` took 2 h 15 min
(beside a CI run for the first 23 minutes) and exited 0. Releases 1.0 to 1.2 came out byte-identical to the 5211268
build (final DEF and netlist of each, release 1.2's synthesis and slow extraction), and the grade's synthesis, final
DEF and netlist byte-identical to the 0ea8238 build (``cmp``)::

  SIGNOFF PASS lonavala_niu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS lonavala_niu_eco: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS lonavala_niu_window: 30 passed; not applicable: rebuilt, levels, faults, record
  SIGNOFF PASS lonavala_niu_100: 30 passed; not applicable: rebuilt, levels, faults, record

With ``--record`` the figure record is written rather than compared, hence one check fewer than at 0ea8238; the
rewritten ``runs/signoff.csv`` equals the committed one, so no figure moved. Every own check passed (6, 13, 13, and
7 + 3 for the grade), and the rate runs gave ``343 runs: 334 pass, 9 fail as listed, 0 fail``.

Coverage and mutants with both testbenches, from each run's report; the draw of each release is the one of the
0ea8238 run, and the figures of releases 1.0 to 1.2 are unchanged:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Lines
     - Branches
     - Mutants, all modules (bar 26 of 30)
     - Control logic (bar 14 of 20)
   * - Release 1.0
     - 99.26%
     - 98.33%
     - 27
     - 18
   * - Release 1.1
     - 99.28%
     - 98.37%
     - 27 (1 more proved equivalent)
     - 18
   * - Release 1.2
     - 99.28%
     - 98.37%
     - 26
     - 18
   * - 100 MHz grade, at 10.0 ns
     - 99.14%
     - 98.04%
     - 26
     - 18

In every configuration the root-gate bench catches mutant 16, ``u_host_wake.holding inverted``, which holds the host
gate open through every idle period (``wake = active | holding`` with the hold register inverted is 1 once the hold
has run out), and which the top-level bench does not catch::

  16,all,caught,tb_lonavala_niu_gating.test=capture,../build/window_eco/src/rtl/niu_wake.sv:20: u_host_wake.holding inverted

The grade's survivors with both benches are release 1.2's four: ``u_host_occ.fast_open`` and ``u_fab.u_config.cfg_req``
without reset, the flush acknowledge term stuck at 1, and the host wake term of the root gate enable stuck at 0.

Release runs
------------

``signoff run signoff/lonavala_niu_100.toml --release``::

  fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
  SIGNOFF FAIL lonavala_niu_100 (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults

A release run counts the top-level bench alone: 24 of 30 and 17 of 20, with coverage 98.6% of lines and 97.4% of
branches passing. The grade's coverage row of the pending list is gone, and only ``release_mutants`` remains, now
with the grade's figures beside the releases'.

``signoff run signoff/lonavala_niu_window.toml --release``::

  fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
  SIGNOFF FAIL lonavala_niu_window (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults

Release 1.2's release run is as before the fix: 24 of 30 and 17 of 20 by the top-level bench, coverage 98.7% of lines
and 97.7% of branches passing.

After the runs, in the same build: ``make gating-phases`` gave ``GATING PHASES PASS: 5 runs as expected``; the
hand-offs of releases 1.0 to 1.2 and of the grade exited 0; ``make grade-start`` and ``make grade-budgets``, whose
two scripts now source one session set-up (``scripts/slow_session.tcl``), wrote files byte-identical to those of the
0ea8238 build in func and capture; and ``make grade-equiv`` ended ``Verdict: EQUIVALENT (exit 0)``.
