Whole sign-off and release run on the rebuilt clock trees
=========================================================

Run: ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of commit 4dd29a3 with an empty build folder (the
layout rebuilt from the sources to GDS, the sign-off command with ``--record``, then the project's own checks), and
``signoff run signoff/lonavala_niu.toml --release`` on the same build folder. The commit holds the outline goal of the
locked limits, the clock trees of run record Fabric clock-tree insertion margin, ``scan_en`` timed in shift (run record
Scan enable timed in shift) and the wake run's sweep across the closing of the gated branches.

::

  PASS  slack        69 of 69 items passed
  PASS  clocks       69 of 69 items passed
  PASS  constrained  26 of 26 items passed
  PASS  crossings    20 of 20 items passed
  PASS  mutants      2 of 2 items passed
  PASS  goals        3 of 3 items passed
  N/A   record       29 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS lonavala_niu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  6 passed, 0 failed

The goals include the outline: ``die_area_um2`` 5,333,548.6 against 5,333,000 to 5,334,000. The own checks were the
clock check, the activity runs, the power ratio, and the pulse, four-state and scan checks on the final netlist.

The release run failed on its mutant bar alone. Every other check passed, and the figure record matched the run above
within 2%:

::

  FAIL  mutants      1 of 2 items passed
          fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
  PASS  record       31 of 31 items passed
  SIGNOFF FAIL lonavala_niu (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

A release counts the top-level testbench alone. Its six survivors in the draw over all modules change no output port
(test plan, Mutants), and three port-only attempts caught none of them. The release bar stays open as the project's own
item ``release_mutants`` in ``signoff/pending``. A row under the command's own key ``lonavala_niu:mutants`` was tried
first, and it fails every run in which both testbenches together pass the check:

::

  fail pending/*: nothing fails under the pending row lonavala_niu:mutants: remove the row

==================================  =========================  =========================
Figure                              Frozen RTL run (61a93bb)   This run (4dd29a3)
==================================  =========================  =========================
setup slack, worst (ss)             +1.56 ns                   +1.76 ns
hold slack, worst (ff)              +0.11 ns                   +0.10 ns
fabric insertion (own check)        3.38 ns (3.46 shift)       3.22 ns (3.27 shift)
fabric skew (own check)             0.35 ns                    0.22 ns
host insertion (own check)          2.53 ns (2.99 shift)       2.48 ns (2.98 shift)
clock-pin slew at tt                119 ps                     105 ps
``scan_en`` paths timed in shift    none                       all, +3.26 ns worst shift setup (ss)
mutants, both testbenches           27 of 30, 18 of 20         27 of 30, 18 of 20
mutants, top-level testbench        24 of 30, 17 of 20         24 of 30, 17 of 20
coverage, lines and branches        99.3%, 98.3%               99.3%, 98.3%
IR drop                             1.05 mV                    1.05 mV
power, sustained workload (ss)      124.1 mW                   123.7 mW
idle over full load (own check)     7.5%                       7.5%
utilization (sign-off count)        45.1%                      45.0%
==================================  =========================  =========================

Not checked here: the SRAM figures rest on typical-only models and are estimates.
