Window run of release 1.2
=========================

Release 1.2 moves the transaction tracker's window margin from four flits to eight. Its bench needed a directed run
that fails on release 1.1 at the rated clocks and on three deliberate test bugs of the new margin: the margin one
short, and the read or the configuration-response compare left on the old margin. All runs here are in the
simulator on the RTL, at 12.0 ns ``fab_clk`` and 13.333 ns ``host_clk`` unless a pair is named.

First version
-------------

The first window run filled the window with ACKs withheld (writes of 1, 4 and 16 beats, reads and a configuration
read), swept releases of 20 to 39 flits with mixed traffic, and let single packets out one ACK flit at a time. It
failed on release 1.1 and on the margin one short, and passed on the other two patches::

  ERROR at 8727.100 ns (fab cycle 728): window: HEAD_REQ seq 527 of 2 flits leaves 509 flits sent and not acknowledged, over 508
  window_read_old_margin.log BENCH PASS
  window_config_old_margin.log BENCH PASS

Cause
-----

A start judges the window from a count that lags the packetizer by up to four flits. With the packetizer idle the
count is exact, so a read on the old margin leaves at most 508 and a configuration response at most 508 as well. Both
pass 508 only when they start right behind another packet. The reads of the first version were taken as soon as they
arrived, while the window still had room, and a configuration response, which goes first whenever it fits, left at
the first packet boundary after it arrived rather than behind the last write of a stream into the edge.

Fix
---

Two steps were added to the run. Six reads now join the writes that wait at the full window, so that when ACKs go one
flit at a time a second read starts before the first is in the count. A configuration read is sent in 20 rounds of
a stream of 4-beat writes into the edge, 0 to 19 cycles after the first start that leaves 490 or more. Each response
moves the end of the next stream by two flits, so each end point meets each offset. Sending the read when the window
count reached a threshold, tried first, moved it in steps of a whole packet and missed.

.. list-table::
   :header-rows: 1

   * - RTL
     - First version
     - Final run
   * - Release 1.2
     - pass, largest 508
     - pass, largest 508
   * - Release 1.1
     - fail
     - fail, largest 512
   * - Margin one short
     - fail
     - fail, 10 errors, largest 509
   * - Read compare on the old margin
     - pass
     - fail, 2 errors, largest 510
   * - Configuration compare on the old margin
     - pass
     - fail, 3 errors, largest 510

``make test-window`` on the final run::

  window_config_old_margin   BENCH FAIL  ERROR at 38391.100 ns (fab cycle 3200): window: HEAD_CFG seq 836 of 2 flits leaves 509 flits sent and not acknowledged, over 508
  window_margin_short        BENCH FAIL  ERROR at 11343.100 ns (fab cycle 946): window: HEAD_REQ seq 528 of 5 flits leaves 509 flits sent and not acknowledged, over 508
  window_read_old_margin     BENCH FAIL  ERROR at 8571.100 ns (fab cycle 715): window: SINGLE seq 508 of 1 flits leaves 509 flits sent and not acknowledged, over 508

Release 1.1 and each patch also fail at the other six clock pairs. Release 1.2 passes every run of its design
description and the window run alone at all seven pairs (91 runs). Releases 1.0 and 1.1 give the same log as before
the model change in all 168 of their runs at the seven pairs, including the known failure of link_errors at 16.0 ns.

What is left
------------

The configuration patch is caught by one step, at 2 to 4 starts a run depending on the pair, and the read patch by
two starts of one step. Each rests on the timing of the block's lag, which a change elsewhere in the pipeline could
move. The sign-off command's design and bench checks, run on release 1.2's design description alone, pass (12 runs,
17 of 17 items), with the same figures as before since the window run prints none. Built with Verilator as in
``make sim-bench-verilator``, the link error run with the window run passes in 0.34 s and the twelve runs take 2.6 s,
and host_reset and fab_reset fail there as they do for releases 1.0 and 1.1, from the kit-model cause that
``tools/README.rst`` gives.

Short writes first (a09d588)
----------------------------

The lockstep comparison of releases 1.1 and 1.2 stops at the first start that release 1.2 holds. In the run above
that was a read with 7 free, after which release 1.1 had 506 flits unacknowledged, so the comparison's figure was -2
and showed no overshoot. Five streams of 110 4-beat writes into an empty window now come first, behind four down to
no reads. Tried alone as the first stream at the rated clocks, the phases gave release 1.1 507 (no reads), 508, 509,
510 and 511 (four reads) at the first held start, so the four-read stream goes first. The figures of the run as it
stands (``make window-run``, ``make window-old``, ``make test-window``):

.. list-table::
   :header-rows: 1

   * - RTL
     - Verdict
     - First failing line
   * - Release 1.2
     - pass, largest 508 (the three-read stream stops at 508)
     -
   * - Release 1.1
     - fail, error limit of 20, largest 512
     - ``HEAD_REQ seq 506 of 5 flits leaves 511 ...`` (short writes)
   * - Margin one short
     - fail, 12 errors, largest 509
     - ``HEAD_REQ seq 536 of 5 flits leaves 509 ...`` (short writes)
   * - Read compare on the old margin
     - fail, 1 error, largest 509
     - ``SINGLE seq 198 of 1 flits leaves 509 ...`` (reads behind the writes)
   * - Configuration compare on the old margin
     - fail, 2 errors, largest 510
     - ``HEAD_CFG seq 600 of 2 flits leaves 510 ...`` (configuration response behind writes)

The read patch is now caught by one start, one fewer than before, since the streams ahead of it move its timing.
Release 1.1's RTL still fails the run at all seven pairs, and release 1.2 passes every run at all seven pairs.
