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
