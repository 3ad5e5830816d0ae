Release 1.0
===========

Run: from a clean checkout of commit e4d1cd8 with an empty build folder, ``make signoff`` (every stage to GDS, the
whole sign-off run and the project's own checks), then ``signoff run signoff/lonavala_niu.toml --release``, then
``make handoff``, one after the other in the same build folder.

``make signoff``::

  PASS  slack        69 of 69 items passed
  PASS  clocks       69 of 69 items passed
  PASS  mutants      2 of 2 items passed
  PASS  lvs          10 of 10 items passed
  PASS  drc          3 of 3 items passed
  PASS  goals        3 of 3 items passed
  PASS  record       31 of 31 items passed
  SIGNOFF PASS lonavala_niu: 30 passed; not applicable: frozen, rebuilt, levels, faults
  6 passed, 0 failed

The six own checks were the clock check, the activity runs, the power ratio, and the pulse, four-state and scan checks
on the final netlist. The figure record matched the run of 4dd29a3 (run record Whole sign-off and release run on the
rebuilt clock trees) within 2%, and every figure below is equal to that run's.

The release run::

  FAIL  mutants      1 of 2 items passed
          fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
  PASS  record       31 of 31 items passed
  SIGNOFF FAIL lonavala_niu (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

The top-level testbench alone misses the release bar over all modules by two mutants. That is the one row in
``signoff/pending`` (``release_mutants``), and the test plan (Mutants) argues each survivor.

``make handoff`` wrote every view into ``build/handoff/``, with these lines from the three timing sessions::

  Hand-off ss_100C_1v60: setup WNS 1.618, hold WNS 0.239
  Hand-off tt_025C_1v80: setup WNS 3.944, hold WNS 0.092
  Hand-off ff_n40C_1v95: setup WNS 4.447, hold WNS 0.026

These figures come from the timing model's own sessions, which read the flow's extraction and the functional
constraints without drivers, so they differ from the sign-off slack.

The hand-off views were read once, by a short script outside the repository:

- The LEF has 462 signal pins and the supply pins ``VDD`` and ``VSS``, 73 met5 straps each across the die. The
  signal pins are 266 on the west edge and 162 on the east edge, all on met3, and 34 on the south edge, on met2.
- Every pin of ``constraints/pin_order.cfg`` is in the LEF on its edge, in the order given, and no signal pin is
  missing from it. Every pin lies inside its span, except the last pin of three groups: ``axi_awready``,
  ``link_out_flit[79]`` and ``link_in_flit[79]`` lie 1.3 to 2.7 um beyond the end of their span, where the pin
  placer's track grid put them.
- The GDS has a pin shape on the LEF pin's layer and a label for each of the 462 signal pins, and every label lies on
  its LEF rectangle.

==================================  =================================================
Figure                              Release 1.0 (e4d1cd8)
==================================  =================================================
setup slack, worst (ss)             +1.76 ns; shift +3.26 ns
hold slack, worst (ff)              +0.10 ns; shift +0.12 ns
fabric insertion (own check)        3.00 to 3.22 ns (3.05 to 3.27 in shift), skew 0.22 ns
host insertion (own check)          2.43 to 2.48 ns (2.92 to 2.98 in shift), skew 0.06 ns
clock-pin slew at tt                105 ps
``scan_en`` latest arrival (ss)     9.74 ns at the scan flops; shortest gap 41.4 ns (pulse check)
mutants, both testbenches           27 of 30, 18 of 20
mutants, top-level testbench        24 of 30, 17 of 20
coverage, lines and branches        99.3%, 98.3%
IR drop                             1.05 mV (0.07%)
power, sustained workload (ss)      123.7 mW; standard cells 60.9 mW full, 4.6 mW idle (7.5%)
utilization (sign-off count)        45.0%
die                                 2,633.175 x 2,025.52 um (5,333,548.6 um²)
DRC, router violations              0, 0
==================================  =================================================

Not checked: the SRAM figures rest on typical-only models and are estimates. The hand-off views were read, not
loaded into an SoC-level flow.
