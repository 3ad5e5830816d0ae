Frozen RTL on the fixed outline
===============================

Run: ``make gds``, then ``signoff run signoff/lonavala_niu.toml --record`` and the project's own checks
(``scripts/run_steps.sh clock-check activity power-ratio pulse-netlist xcheck-netlist scan-netlist``), at commit
e55df3b: the RTL of the freeze (d346651), the fixed outline, the clock trees of run record Clock trees within the
limits, and the gated scan outputs. The build folder was not emptied first: each stage was redone from its inputs'
content, so the layout is the one a clean build gives, but this is not the clean rebuild of ``make signoff``.

::

  PASS  slack        66 of 66 items passed
  PASS  clocks       78 of 78 items passed
  PASS  mutants      2 of 2 items passed
  PASS  parasitics   3 of 3 items passed
  PASS  exceptions   3 of 3 items passed
  PASS  lvs          10 of 10 items passed
  PASS  drc          3 of 3 items passed
  N/A   record       29 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS lonavala_niu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Two runs before this one failed, and each failure led to a fix:

- parasitics, at all three corners: 34 nets on the new scan-output gates and their antenna buffers had no
  parasitics, because the gates were named ``scan_out_fab[1]_gate`` and the extraction read the brackets as a bus
  index. The gates and their nets now carry names without brackets (83d3bc3).
- exceptions, also in CI's early run: with scan_en at 0 the gates hold the scan outputs at 0 in func and capture, so the
  bound and the hold false path to them matched no path in any mode. They are gone from those modes (e55df3b).

Before the scan outputs were gated, the chains were made to end on flops with a reset; on this RTL the four-state check
still found ``scan_out_fab`` unknown in 297 of 300 cycles, since the flops at the chain ends load SRAM data, which the
simulation starts unknown.

==================================  ===================  ===================
Figure                              First whole run      This run
==================================  ===================  ===================
setup slack, worst (ss)             +1.37 ns             +1.56 ns
hold slack, worst (ff)              +0.11 ns             +0.11 ns
fabric insertion, skew (own check)  4.24 ns, 0.70 ns     3.38 ns (3.46 shift), 0.35 ns
host insertion, skew (own check)    3.10 (3.81 shift)    2.53 (2.99 shift), 0.06 ns
clock-pin slew at tt                348 ps               119 ps
mutants caught                      21 of 30, 16 of 20   27 of 30, 18 of 20
coverage, lines and branches        98.7%, 97.7%         99.3%, 98.3%
IR drop                             1.06 mV              1.05 mV
power, sustained workload (ss)      123.3 mW             124.1 mW
idle over full load (own check)     7.3%                 7.5%
utilization (sign-off count)        48.7%                45.1%
die                                 5,050,120 um²        5,333,549 um²
logic cells                         38,519               37,719
four-state check, scan outputs      unknown              known
==================================  ===================  ===================

The size check passes against the locked ceiling of 74,000 cells, which is set at twice the planned size because
synthesis settings alone move the count by half (design review R5); the requirements' size of about 37,000 is held
by the project's own count. The mutant score counts the root-gate
testbench, an extra bench that runs on the RTL only; the main bench alone catches 24 of 30. The SRAM figures rest on
typical-only models and are estimates.

``make signoff`` from a clean checkout of commit 61a93bb (this record's commit, with the figure record) then rebuilt
everything from the sources and gave the same figures, ``SIGNOFF PASS lonavala_niu: 30 passed`` (record 31 of 31
within 2%), and all six own checks passed (``6 passed, 0 failed``); ``make handoff`` in the same checkout wrote every
hand-off view.
