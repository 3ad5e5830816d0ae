Testbench at other clock rates
==============================

``fab_clk`` and ``host_clk`` come from independent PLLs, but the top-level testbench had only ever run at 12.0 ns
against 13.333 ns. Run as a new user would, with the design description's ``fab_clk`` period set to 9.0, 10.0, 14.0
and 16.0 ns, every run of both releases passed except ``test=fab_reset``, which failed at each period on its
repeated-LINK_INIT case::

  fail run/test=fab_reset: BENCH FAIL, after: ERROR at 104970.948 ns (fab cycle 10496): LINK_INIT repeated after 126 cycles (NACK timer 256)

The gap read 127 cycles at 9.0 ns, 126 at 10.0 ns, 239 at 14.0 ns and 230 at 16.0 ns.

Cause
-----

With ``+verbose`` at 10.0 ns the error came 8 ns after the first LINK_INIT of the new epoch (104963.1 ns) and 126
cycles after the LINK_INIT of the case before (103703.1 ns). At 14.0 ns it came before any LINK_INIT of the new
epoch. ``wait_link_up`` had returned at once: the fabric model kept ``link_up`` from the previous epoch when it ignored
a LINK_INIT, and READY at 1 after the flush handshake completed the condition. The gap was therefore measured between
LINK_INITs of two epochs, and at 12.0 ns only the order of events hid it. The block's LINK_INIT repeat had been
checked at one clock ratio only.

Fixes in the testbench
----------------------

A fabric reset now ends the model's link (``link_up`` and a LINK_READY still due are cleared). Every wait for the link
waits for the LINK_READY of the new epoch, and the gap is taken between the first and second LINK_INIT of that epoch;
a case in which LINK_INIT is not repeated fails. ``+host_period_ns`` sets the ``host_clk`` period (13.333 ns by
default) as ``+period_ns`` sets the ``fab_clk`` period. The rest of the bench and the model were read for waits and
windows that held at one ratio only, and these were changed (test plan, Clock rates):

- READY during and after a fabric reset is judged in ``host_clk`` edges (low from the fifth edge on, and at the
  fourth unless ``fab_rst_n`` fell within 3 ns of the first, as below), where it was judged after five ``host_clk``
  periods, which a reset of 4 ``fab_clk`` cycles never reached.
- A fabric reset shorter than three ``host_clk`` cycles ends before READY falls. The access after it is offered again
  once READY is low, since the first one can be taken and answered SLVERR.
- The READY-fall cases of release 1.1 wait until their own transfer is on its channel, since at 20.0 ns ``host_clk``
  the access after the reset overtook it and AR landed in the last READY cycle at only 3 of 5 phases.
- Limits in ``fab_clk`` cycles that also cover host-side work, the read-response sweeps, the pauses of the pause run
  and the watchdog follow the slower clock. The reference model's reset windows are in ``host_clk`` cycles (12 and 6,
  the same as the 160 and 80 ns at the rated clocks), and the overlaps of the both-resets run are fractions of the
  other reset's length.
- Three checks hold figures that the interface gives over a range of ratios only (Lonavala-NIU interface, Clock
  ratio): write beats per ``host_clk`` cycle while ``fab_clk`` is the faster clock, flits per ``fab_clk`` cycle while
  the ``host_clk`` period is at most twice the ``fab_clk`` period, and READY within 64 ``host_clk`` cycles of a
  release while the ``fab_clk`` period is at most 1.8 times the ``host_clk`` period. Outside its range each prints a
  ``SKIPPED:`` line with its reason and checks what the interface gives there.

At the rated clocks the runs take the same steps as before, and the figures that the sign-off command records are
unchanged.

Rate runs
---------

``make rates`` runs every run of both releases' design description at seven pairs of periods, ``fab_clk`` / ``host_clk``
in ns below. This is the run inside ``make signoff`` at acbb651 (168 runs); both releases gave the same verdict
in every cell, and a skipped check is the write rate per ``host_clk`` cycle.

.. list-table::
   :header-rows: 1

   * - Run
     - 9.0 / 13.333
     - 10.0 / 13.333
     - 12.0 / 13.333
     - 14.0 / 13.333
     - 16.0 / 13.333
     - 12.0 / 10.0
     - 12.0 / 20.0
   * - ``both_resets``
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
   * - ``bursts``
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
   * - ``config``
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
   * - ``fab_reset``
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
   * - ``host_reset``
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
   * - ``idle``
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
   * - ``link_errors``
     - pass
     - pass
     - pass
     - pass
     - FAIL
     - pass
     - pass
   * - ``multi_source``
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
   * - ``pause``
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
   * - ``random (seed 7)``
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
   * - ``wake``
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
     - pass
   * - ``workload``
     - pass
     - pass
     - pass
     - pass, 1 skipped
     - pass, 1 skipped
     - pass, 1 skipped
     - pass

``link_errors`` fails at 16.0 ns in both releases, and stays in as a listed miss::

  ERROR at 77091.100 ns (fab cycle 4818): with no acknowledgement the block sent 512 flits ahead, the window is 508

With ``fab_clk`` the slower clock, every write's beats are in the W FIFO when the link is ready for it, so write
packets start back to back. The transaction tracker admits a packet when its flits and a margin of four fit in
``tx_window_free``, which the replay unit counts from the flits that have left the packetizer. The flits of a packet
that has started but not yet left are not in that count, so near a full window one more packet is admitted and 512
flits go ahead, four over the interface's 508. The replay buffer's 512 entries still hold them. The RTL of both
releases is frozen, so the fix is a later ECO. With seeds 1 to 12 the same step failed at 5 seeds at 16.0 ns, 3 at
14.0 ns and 5 with ``host_clk`` at 10.0 ns, always at 512, and never at the rated clocks or with ``fab_clk`` at 9.0
or 10.0 ns.

The same seeds first gave two more failures of ``link_errors``, both with seed 3 (not one of the design description's
runs) and ``fab_clk`` faster than rated, and both were faults of the fabric model (the first line at 9.0 ns, the
second at 10.0 ns)::

  ERROR at 126822.100 ns (fab cycle 14092): first replayed flit not at edge 5 after our NACK (new flit at edge 2: 0), found CONTROL kind 1 node 3 seq 26 [783a0000000000004c1a] at edge 5
  ERROR at 131003.100 ns (fab cycle 13101): ACK(13, 31) covers packet seq 6 that the block never received intact

At 9.0 ns the block kept the interface's slot (a new flit of ours at edge 2, so the first replayed flit at edge 6).
About 11 us earlier a timeout's REPLAY(633) had been damaged on the way, and the model rewound its count of our stream
only on a marker that it received intact. The 34 replayed flits counted as new, and after the next replay 34 new
flits were still taken as replayed, among them the one at edge 2. At 10.0 ns node 13's packet 6 had arrived intact
and the block had acknowledged it twice, both ACKs lost to injected faults. The node replayed the packet, the replayed
tail was damaged, and the block dropped the copy as a duplicate; the model marked the packet as not received and
failed the next ACK. The marker as sent now rewinds the model's count too, and a packet stays held once a clean copy
has arrived while every earlier packet of its node was held. With both fixes the run passes at 9.0, 10.0 and 12.0 ns.
Over seeds 1 to 12 of ``link_errors`` and the multi_source and random runs at five ``fab_clk`` periods (70 runs a
model) the fixed model passed 62 and the old one 60; the other 8 are the window miss above. One run (seed 5 at
10.0 ns) now checks one replay timeline more, which the drifting count had skipped. The ACK check still fires on a
copy of the RTL that takes damaged flits. The new rule has no case of its own in which the block must refuse a
damaged replay of a packet that it had dropped.

``make rates-ci`` (in CI) runs ``host_reset``, ``fab_reset`` and ``both_resets`` of both releases at 10.0 and 16.0 ns
``fab_clk`` and at 20.0 ns ``host_clk``: 18 of 18 pass. ``make test-rates`` runs ``fab_reset`` at all seven pairs on
``tests/cases/link_init_half_timer.patch``, whose LINK_INIT repeats after half the NACK timer, and every pair fails as
it must::

  f16.0_h13.333          BENCH FAIL  LINK_INIT repeated after 131 cycles (NACK timer 256)
  the fabric reset run fails on tests/cases/link_init_half_timer.patch at all 7 rate points, as it must

The periods of 9.0 and 10.0 ns for ``fab_clk`` and 10.0 ns for ``host_clk`` are faster than the rated clocks, so
those points check the logic alone; no timing stands behind them. All rate runs are RTL simulations, and neither the
netlist nor the mutants were run at other rates.

Kit-model simulation
--------------------

``make sim-bench-verilator`` (the bench built by Verilator with the kit's cell models, outside CI and sign-off) failed
``fab_reset`` in both releases on the R FIFO's assertion ``rd_clear |-> !rd_pop``, and ``host_reset`` with a request
that the host never issued. The cause is the simulator, not the design. Verilator drops the unit delay on the kit's
table primitives without a warning, so a kit flop's Q changes at the clock edge and an RTL register on the same clock
takes the new value a cycle early. In the fab_reset run, ``fab_req_seen`` (the Q of a kit synchronizer flop) and
``host_ack`` rose at the same ``host_clk`` edge (15653.1 ns), while ``host_ready`` kept its old value, so
``host_clear`` and ``r_pop`` were 1 together and the assertion fired at 15666.5 ns. In the simulator, at the same
crossing, ``fab_req_seen`` rises 1 ns after the edge and ``host_ack`` one edge later. With a run-time copy of the kit
models whose flops carry the delay on their output buffer, Verilator passed all 12 runs of both releases.
``tests/cases/kit_flop_delay.sv`` reduces it to two kit flops and one RTL register: the simulator passes it and
Verilator reports 18 errors (``make kit-flop-case``, in CI, which fails once Verilator passes the case).

Sign-off again
--------------

A check of the READY fall came out of the first sign-off run on the fixed bench (at b5906b8, stopped once the model
faults above were found). Its mutant check caught 23 of release 1.0's 30 mutants with the top-level testbench alone,
one fewer than before. The one lost, ``rtl/niu_rst_sync.sv:19: u_fab_occ.u_fast_rst.rst_n stuck at 1 at pin RESET_B
of u_fab_rst.u_second``, asserts the fabric domain's reset at the first ``fab_clk`` edge instead of at once. The old
bench had caught it in fab_reset only through the broken LINK_INIT timing::

  ERROR at 122918.512 ns (fab cycle 10242): LINK_INIT repeated after 297 cycles (NACK timer 256)

The block's flush request then rises up to a ``fab_clk`` cycle late, so READY can still be high at the fourth
``host_clk`` edge after ``fab_rst_n`` falls, which the interface allows only when the fall came less than about 1 ns
before the first edge. The bench only checked from the fifth edge on. It now fails READY at the fourth edge unless the
fall came within 3 ns of the first (the 1 ns and the unit delays of the kit's cell models). On a copy of the RTL with
that mutation, the simulator's fab_reset run fails on it at once::

  ERROR at 4072.570 ns (fab cycle 340): an AXI READY is high at the fourth host_clk edge after fab_rst_n fell 10.735 ns before the first

and the sign-off mutant check now catches it in the wake run.

Sign-off again
--------------

From a clean checkout of acbb651 with an empty build folder, ``make signoff`` rebuilt release 1.0 to GDS, ran the ECO
on its final database, and ran both sign-offs, the own checks, ``make rates`` and ``make test-rates``::

  PASS  record       31 of 31 items passed, 0 s
  SIGNOFF PASS lonavala_niu: 30 passed; not applicable: frozen, rebuilt, levels, faults
  6 passed, 0 failed
  PASS  frozen       5 of 5 items passed, 278 s
  PASS  goals        5 of 5 items passed, 0 s
  PASS  record       31 of 31 items passed, 0 s
  SIGNOFF PASS lonavala_niu_eco: 31 passed; not applicable: rebuilt, levels, faults
  13 passed, 0 failed
  1.0      16.0      13.333     test=link_errors             BENCH FAIL  0
  1.1      16.0      13.333     test=link_errors             BENCH FAIL  0
  166 of 168 runs pass
  === rates: FAILED
  the fabric reset run fails on tests/cases/link_init_half_timer.patch at all 7 rate points, as it must
  failed steps: rates
  1 passed, 1 failed

The six own checks of release 1.0 passed, and the thirteen of release 1.1 (release 1.0's six on its netlist and the
ECO's seven). ``make signoff`` exits non-zero on the rate runs alone, whose two failures are the window miss above.

The design is unchanged. The final DEF and netlist of both releases (``build/eco`` and ``build/ready_eco``) compare
equal byte for byte with those of the d6d2a8a build, and the GDS files differ only in the date records of the library
and its structures (385 and 387 records, no other record). Of the 213 and 218 figures in the two sign-off reports,
only the bench's run time (``rtl_simulation_s``) differs from d6d2a8a's, among them setup +1.759 ns and hold +0.101
ns for release 1.0, setup +1.402 ns and hold +0.114 ns for release 1.1, and 811 nets routed again with no start cell
moved. The mutant check with both testbenches passed in both releases; the top-level testbench alone caught 24 of
release 1.0's 30 and 17 of the 20 in control logic, and 25 and 17 of release 1.1's, the figures that
``release_mutants`` in ``signoff/pending`` gives, so the row stays as it is.

The release run of release 1.1 (``signoff run signoff/lonavala_niu_eco.toml --release``) failed on the mutant bar
alone, with the same five survivors over all modules and three in control logic as at d6d2a8a::

  FAIL  mutants      1 of 2 items passed, 571 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
  PASS  record       31 of 31 items passed, 0 s
  SIGNOFF FAIL lonavala_niu_eco (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults

``make handoff`` and ``make handoff HANDOFF_FINAL=eco`` then wrote the views of both releases (exit 0).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (d6d2a8a)
     - After (acbb651)
   * - Rate runs passing, both releases
     - not run (``fab_reset`` failed at every ``fab_clk`` period but 12.0 ns)
     - 166 of 168
   * - LINK_INIT repeat at 9.0, 10.0, 14.0 and 16.0 ns
     - 127, 126, 239 and 230 cycles, across two epochs
     - within the NACK timer's bounds in one epoch
   * - Mutants caught by the top-level testbench, release 1.0 and 1.1
     - 24 and 25 of 30 (one of release 1.0's by chance)
     - 24 and 25 of 30
   * - Sign-off verdicts, release 1.0 and 1.1
     - SIGNOFF PASS, SIGNOFF PASS
     - SIGNOFF PASS, SIGNOFF PASS
   * - Release run of release 1.1
     - SIGNOFF FAIL (mutants)
     - SIGNOFF FAIL (mutants)

Not run: the rate runs on the netlists, the mutants at other rates, and the Verilator bench on a corrected copy of
the kit's models.
