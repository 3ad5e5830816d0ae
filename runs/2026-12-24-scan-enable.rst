Scan enable timed in shift
==========================

Run: the sign-off command's timing, constraint and crossing checks (``--only``) on the layout of commit 61a93bb with
the constraints of this record's commit, then ``make scan-enable`` and ``make pulse`` on the same layout and the RTL.

Every mode held ``scan_en`` by case analysis (0 in func and capture, 1 in shift), so its locked 16 ns shift budget
judged nothing, and a scan-enable tree slower than the gap before the first capture pulse would have passed every
check. Shift now leaves ``scan_en`` free. The first run showed what that opens up:

::

  fail setup/shift/ss_100C_1v60: -15.357 ns, scan_en to u_w_fifo/storage[0][65]$_DFFE_PP_/SCE; 5216 of 34042 endpoints miss
  slack max setup -13.177897 u_fab_occ/u_fast_sync/g_bit[2].u_first/D scan_en

The timer let the fast clocks through the controllers' fast gates in shift, so each host flop's enable was also a
crossing from ``scan_clk`` into ``host_clk``, bounded at 12 ns against an input that may arrive 16 ns after its edge.
A false path there removed the bound, which the constraint check refuses (``crossings/shift: no bound on the paths to
... SCE``). In shift the controller holds its fast gates closed while ``scan_en`` is 1, which the pulse check confirms
(no fast pulse while ``scan_en`` is 1), so the shift constraints now stop ``fab_clk`` and ``host_clk`` at the
controllers' muxes, and only the scan branches clock the flops. The enables are then ordinary ``scan_clk`` paths. The
one input left is each controller's fast-side synchronizer, which samples ``scan_en`` at any phase; its first stage's
check is off in shift, as case analysis has it in the other modes, and the pulse check stands in: it fails if a
controller passes any edge after a change of ``scan_en`` sooner than the tree's latest arrival at the scan flops.

With the fast clocks out of the shift mode, the crossing search now reads shift too (it had found nothing to search
there before). Its findings, the functional ports and the wake terms of the root gates, carry nothing that is captured
while ``scan_en`` is 1, and are listed as such for shift. The two false paths between the scan ports and the fast
clocks are now needed only in the flow's constraints.

===============================================  ============================  ============================
Item                                             before                        after
===============================================  ============================  ============================
``scan_en`` paths timed in shift                 none (case analysis)          all, at ss, tt and ff
shift setup at ss                                +1.56 (functional paths)      +1.56; ``scan_en`` to the flops +11.45
shift hold at ff                                 +0.11                         +0.11
latest ``scan_en`` arrival at a scan flop (ss)   not reported                  10.25 ns (``make scan-enable``)
shortest gap, fall to first capture pulse        not checked                   72.4 ns (pulse check)
===============================================  ============================  ============================

On the layout with the rebuilt clock trees (run record Fabric clock-tree insertion margin) ``make scan-enable`` reads
9.74 ns at the scan flops, 1.39 ns at the scan output gates, 5.14 ns at the fabric controller and 4.15 ns at the host
controller, the figures that the integration notes give.

Not checked: the synchronizers' first stages stay untimed for ``scan_en`` in every mode, and the gaps rest on the
pulse check's zero-delay simulation of the RTL and the final netlist, with the tree's delay taken from the timer.
