READY ECO and release 1.1
=========================

Release 1.1 drives ``axi_awready``, ``axi_wready`` and ``axi_arready`` from one flop each on the always-on host
branch, as an ECO on release 1.0's final database (Lonavala-NIU plan, Release 1.1). The change is
``eco/axi_ready.patch`` on a copy of the RTL and bench, ``scripts/eco_cones.py`` and ``flow/ready_eco.tcl`` carry it
into the layout, and ``signoff/lonavala_niu_eco.toml`` signs it off.

Getting the ECO to route
------------------------

The first runs were judged on the development build, whose release 1.0 database is the same file as the release's
(its DEF and netlist compare equal).

The cone script found three new registers and two gone, ``w_owed_one`` and ``w_owed_more``, which only the old W
term read and which synthesis of the copy dropped. Every other register reads the new flops exactly where it read the
old ANDs, so the ports' nets could be handed over and the 447 cone gates copied as they are::

  registers added: 3 (u_host/u_slave/ar_ready_out u_host/u_slave/aw_ready_out u_host/u_slave/w_ready_out)
  registers removed: 2 (u_host/u_slave/w_owed_more u_host/u_slave/w_owed_one)
  ports taken over: axi_awready axi_wready axi_arready
  cone cells: 447, leaves: 141, nets: 597

The cones' leaves lie up to about 500 um from the window, and the flops at their ends were not sized for the new
wires: on global routes 36 pins had up to 3.1 ns of slew against the 1 ns limit (``u_b_fifo/rd_code``, ``wr_seen``
and the host synchronizer among them). Repair with every start cell held as it is can only add buffers, and every
site outside the window is filled, so the script takes the fill out from under each repair buffer, as it does in the
window. That fill goes back with the window's.

With the window's fill at twice the new cells' area (80 um square) the new cells stood close, legalization moved 42 of
them by up to 49 um, and detailed routing ended with four violations inside the window, two of them shorts that the
extraction refused::

  [WARNING DRT-9910] 4 violations are left after 47 rounds; this call does not close the route.
  [ERROR RCX-0577] 2 faults of the layout; no parasitics are kept.

The window now grows until its fill covers three times the new cells' area (100 um square), and each new cell gets a
site of padding on each side. The router then closed on its first call, and the whole ECO takes about a minute.

The first sign-off run of the ECO configuration failed four checks:

  FAIL  crossings    17 of 20 items passed
          fail unlisted/func: 6 crossings with no [[crossing]] entry: u_host_occ.fast_sel (host_clk) to u_host.u_slave.aw_ready_out ...
  FAIL  frozen       3 of 5 items passed
          fail placement: 12 changes: _6177_ (removed), _6189_ (removed), _6192_ (removed), _6193_ (removed), rebuffer3576 (removed) and 7 more
          fail listed: 2 frozen.except names that match no change: eco_*, FILLER_*
  FAIL  electrical   25 of 28 items passed
          fail slew/func/ss_100C_1v60: 2 pins over; worst eco_cell_51/A 1.038 ns (at most 1), load_slew10462/X 1.037 ns (at most 1)
  ERROR record       0 of 1 items passed

The AW and AR flops' copy of the root gate enable reads the controller's registers, which sit in front of the mux
and which the crossing search takes as another clock; they are now listed like the wake terms into the gate. The
frozen check counts neither new cells nor fill, so the exceptions are now the 12 removed cells by name. Our
extraction had put the two pins under 1 ns, so repair now runs with 10% slew and capacitance margins. The record
check has no row for a new configuration until a run with ``--record``.

The bench's READY-fall cases first came as a thirteenth run, which the design description does not allow (``fail
bench/runs: 13 runs (at most 12)``), so they now follow the fabric reset run.

The mutant run of the ECO configuration (both testbenches, which the normal run counts) passed, with a survivor in the
new code: the rebuilt gate enable with its wake term stuck at 0. The bench passes every run with it, since READY
high a cycle longer breaks no AXI rule. The lockstep comparison fails on it in 9 of 15 runs, so it is now one of the
comparison's bad inputs (``tests/cases/eco_gate_no_wake.patch``).

Release 1.1 run
---------------

Run: from a clean checkout of commit d6d2a8a with an empty build folder, ``make signoff SIGNOFF_ARGS=--record``
(release 1.0 to GDS, its sign-off and own checks, then the ECO, release 1.1's sign-off and own checks), then
``signoff run signoff/lonavala_niu_eco.toml --release``, then ``make handoff`` and ``make handoff
HANDOFF_FINAL=eco``, one after the other in the same build folder. The rebuilt release 1.0 is the same layout as at
e4d1cd8: its final DEF and netlist compare equal with those of the earlier clean build of that commit, and its
figures in ``runs/signoff.csv`` did not move. Since ``--record`` writes the figures rather than comparing them, a
further ``signoff run signoff/lonavala_niu.toml`` in the same build folder checked them::

  PASS  record       31 of 31 items passed
  SIGNOFF PASS lonavala_niu: 30 passed; not applicable: frozen, rebuilt, levels, faults
 The flow settings' comment on the tree's slew is the only change to a
stage's inputs since then.

``make signoff``, release 1.0::

  PASS  crossings    20 of 20 items passed
  PASS  drc          3 of 3 items passed
  PASS  goals        3 of 3 items passed
  SIGNOFF PASS lonavala_niu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  6 passed, 0 failed

The ECO stage::

  Window 18.9 1311.7 118.9 1411.7 um: 1112 fill cells, 9261 um2 free for 2541 um2 of new cells
  Removed 12 cells: _6177_ _6189_ _6192_ _6193_ rebuffer3576 rebuffer9954 u_host/u_slave/_4450_ ...
  ECO: 450 cells added, 12 removed, 1112 fill cells taken from the window
  ECO round 1: setup 1.256, hold 0.094, 19 slew and capacitance violations
  ECO round 2: setup 1.256, hold 0.094, 0 slew and capacitance violations
  ECO: 743 nets routed again

``make signoff``, release 1.1::

  PASS  crossings    22 of 22 items passed
  PASS  frozen       5 of 5 items passed
  PASS  electrical   28 of 28 items passed
  PASS  mutants      2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  goals        5 of 5 items passed
  SIGNOFF PASS lonavala_niu_eco: 30 passed; not applicable: rebuilt, levels, faults, record
  13 passed, 0 failed

The 13 own checks were release 1.0's six on release 1.1's netlist (clock, activity, power ratio, pulse with an
870-shift first session, four-state, scan shift through all 14 chains) and ``ready-registers``,
``ready-registers-bad``, ``ready-slack``, ``ready-slack-bad``, ``lockstep``, ``test-lockstep`` and
``test-ready-fall``. The figures of the new configuration were recorded into ``runs/signoff.csv`` by this run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Cells added, removed, resized, moved (frozen check)
     - 
     - 560 (450 of the change, 104 slew and 6 hold buffers), 12, 0, 0
   * - Nets routed again (frozen check; goal at most 1,000)
     - 
     - 811 (743 by the ECO's own count)
   * - Setup slack at ss: func and capture, shift (ns)
     - +1.759, +3.263
     - +1.402, +3.263
   * - Hold slack at ff: func, capture, shift (ns)
     - +0.101, +0.101, +0.119
     - +0.114, +0.114, +0.119
   * - READY setup slack at ss, func and capture: ``axi_awready``, ``axi_wready``, ``axi_arready`` (ns)
     - 3.071, 4.662, 3.230
     - 5.155, 5.342, 5.809
   * - Host insertion at ss, func and capture (shift) (ns)
     - 2.425 to 2.481 (2.922 to 2.979)
     - 2.438 to 2.533 (2.924 to 3.015)
   * - Host skew at ss, func (shift) (ns)
     - 0.057 (0.057)
     - 0.095 (0.091)
   * - Host scan chains (flops)
     - 869 each
     - 868, 870, 870, 869, 869, 869
   * - Idle over full-load cell power
     - 7.5% (4.57 of 60.9 mW)
     - 7.5% (4.59 of 61.0 mW)
   * - Latest ``scan_en`` arrival at the scan flops at ss; shortest gap to a controller edge
     - 9.741 ns; 41.4 ns
     - 9.748 ns; 44.0 ns

Release 1.1's worst setup path is new: from ``w_taken`` through the copied credit adder, a ripple of full adders
that the patched netlist's synthesis chose, into ``w_ready_out`` (+1.402 ns). In release 1.0 the same sum feeds
``w_owed_one`` and ``w_owed_more``, whose paths are gone with them. The READY paths now start at their own flops;
in release 1.0 they started at the tables' valid bits and at ``host_ready``.

The path behind it, from the sign-off report of the release 1.1 run at d6d2a8a (func, ss), with the clock tree
lines left out::

  Startpoint: u_host/u_slave/w_taken$_DFF_PN0_ (rising edge-triggered flip-flop clocked by host_clk_on)
  Endpoint: u_host/u_slave/w_ready_out$_DFF_PN0_ (rising edge-triggered flip-flop clocked by host_clk_on)
                      0.1189    0.0014    2.4830 ^ u_host/u_slave/w_taken$_DFF_PN0_/CLK (sky130_fd_sc_hd__sdfrtp_1)
       2   22.8400    0.3157    0.8544    3.3374 ^ u_host/u_slave/w_taken$_DFF_PN0_/Q (sky130_fd_sc_hd__sdfrtp_1)
       1    7.1829    0.1064    0.2086    3.5460 v eco_cell_399/Y (sky130_fd_sc_hd__inv_1)
       2   13.6154    0.2539    1.2890    4.8350 v eco_cell_400/SUM (sky130_fd_sc_hd__fa_1)
       1    6.3604    0.1709    0.9722    5.8072 v eco_cell_425/COUT (sky130_fd_sc_hd__fa_1)
       ...  six more full adders, eco_cell_426 to eco_cell_431, 0.92 to 0.95 ns each
       1    5.9337    0.1669    0.9351   12.3491 v eco_cell_437/COUT (sky130_fd_sc_hd__fa_1)
       1    3.2981    0.1174    0.3211   12.6701 v eco_cell_439/X (sky130_fd_sc_hd__xor2_1)
       1    3.2688    0.4054    0.3472   13.0174 ^ eco_cell_440/Y (sky130_fd_sc_hd__nor4_1)
       1    5.5521    0.1481    0.2982   13.3155 v eco_cell_446/Y (sky130_fd_sc_hd__a21oi_1)
                                         14.7179   data required time
                                        -13.3158   data arrival time
                                          1.4021   slack (MET)

Release 1.0's worst path at ss (+1.759 ns) is in the fabric domain and is unchanged by the ECO: from
``u_fab/u_config/nack_timeout[7]$_DFFE_PN0P_`` through the NACK deadline adder to
``u_fab/u_ack_gen/nack_deadline[15]$_DFF_PN0_``. The same start point in release 1.0 ended at ``w_owed_more`` with
+3.416 ns, through release 1.0's own adder::

  Startpoint: u_host/u_slave/w_taken$_DFF_PN0_ (rising edge-triggered flip-flop clocked by host_clk_on)
  Endpoint: u_host/u_slave/w_owed_more$_DFF_PN0_ (rising edge-triggered flip-flop clocked by host_clk_on)
                      0.1314    0.0020    2.4741 ^ u_host/u_slave/w_taken$_DFF_PN0_/CLK (sky130_fd_sc_hd__sdfrtp_1)
       1    4.8000    0.0998    0.6783    3.1524 ^ u_host/u_slave/w_taken$_DFF_PN0_/Q (sky130_fd_sc_hd__sdfrtp_1)
       2   12.1549    0.0610    0.1017    3.2540 v _6191_/Y (sky130_fd_sc_hd__inv_2)
       2    9.3263    0.1701    1.0512    4.3052 v u_host/u_slave/_4306_/SUM (sky130_fd_sc_hd__fa_2)
       ...  six fa_2 carry stages at 0.74 to 0.79 ns, with one a21oi_1 and inv_1 pair between them
       2    5.8932    0.1555    0.9494   10.2355 v u_host/u_slave/_4335_/SUM (sky130_fd_sc_hd__fa_2)
       2    9.2791    0.1716    1.0655   11.3010 v u_host/u_slave/_4452_/X (sky130_fd_sc_hd__or4_4)
                                         14.7171   data required time
                                        -11.3014   data arrival time
                                          3.4157   slack (MET)

The stage that grew is the adder. From the inverter's output to its last carry or sum, the path takes 8.80 ns in
release 1.1 (nine ``fa_1`` cells) against 6.98 ns in release 1.0 (eight ``fa_2`` cells and an ``a21oi_1`` and
``inv_1`` pair), 1.82 ns more. Clock-to-output of ``w_taken`` adds 0.18 ns, since its Q now also drives the copied
cone (22.8 fF against 4.8 fF). The required times are within 1 ps of each other.

The new flops took the nearest always-on host leaves (``clknet_leaf_6`` and ``clknet_leaf_9`` of
``host_clk_on``), 65 to 71 um away. They are the host domain's latest sinks, which widens the host skew from 0.057 to
0.095 ns, well inside 0.6 ns.

The release run::

  FAIL  mutants      1 of 2 items passed
          fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
  PASS  record       31 of 31 items passed
  SIGNOFF FAIL lonavala_niu_eco (not signed off): 30 passed; failed: mutants; not applicable: rebuilt, levels, faults

The top-level testbench alone catches 25 of release 1.1's 30 mutants (release 1.0's run: 24), one short of the bar,
and 17 of 20 of the control set (bar 14). The survivors are four of release 1.0's kind (the host wake hold inverted,
the flush acknowledge term, the replay busy term stuck at 1, the scan-side enable copy never reset) and one in the new
code, the rebuilt gate enable without its wake term, which the lockstep comparison catches (``make test-lockstep``).
This is the same open row as release 1.0's, ``release_mutants`` in ``signoff/pending``.

``make handoff`` wrote release 1.1's views into ``build/handoff/``, and ``make handoff HANDOFF_FINAL=eco`` release
1.0's into ``build/handoff_1.0/``. Clock-to-output of the READY outputs in the two hand-off Liberty views, from
``host_clk`` to the pin at 20 fF with an ideal clock edge, worst of rise and fall:

.. list-table::
   :header-rows: 1

   * - Output
     - ss, 1.0 (ns)
     - ss, 1.1 (ns)
     - tt, 1.0 (ns)
     - tt, 1.1 (ns)
     - ff, 1.0 (ns)
     - ff, 1.1 (ns)
   * - ``axi_awready``
     - 5.03
     - 4.16
     - 2.63
     - 2.21
     - 1.71
     - 1.45
   * - ``axi_wready``
     - 4.48
     - 3.83
     - 2.31
     - 2.03
     - 1.50
     - 1.32
   * - ``axi_arready``
     - 4.68
     - 3.47
     - 2.45
     - 1.83
     - 1.59
     - 1.20
   * - ``axi_bvalid``
     - 3.90
     - 4.40
     - 2.08
     - 2.31
     - 1.37
     - 1.51
   * - ``axi_rvalid``
     - 3.53
     - 3.57
     - 1.87
     - 1.89
     - 1.24
     - 1.25

The READY outputs gain 0.4 to 1.2 ns at ss. ``axi_bvalid`` loses 0.50 ns at ss, though its path keeps the same
cells: its flop, ``b_main_valid``, is a leaf of the copied wake cone, so the flop's output net now also carries the
branch toward the window, which loads it. Against the 8.2 ns from clock edge to pin it keeps more than 3.8 ns.
``axi_rvalid`` moves by 0.04 ns for the same reason.

Not run: the ECO's lockstep comparison covers functional mode only; the READY-fall cases do not judge which edge is
the last with READY high (the lockstep comparison holds it to release 1.0's).
