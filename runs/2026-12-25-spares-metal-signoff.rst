Sign-off of releases 1.3 and 1.4
================================

Release 1.3's spare modules and release 1.4's rewiring were built from a clean checkout of ddce767 with an empty
build folder: ``make window-gds`` (releases 1.0 to 1.2, about 5 minutes), ``make spares-signoff``, then ``make
metal-signoff`` and ``make metal-handoff``. Releases 1.0 to 1.2's final DEF and netlist equalled
``runs/layout_sums.txt``, and both new releases' final DEF and netlist equalled those of the development build.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - Release 1.3, ``make spares-signoff`` (ddce767)
     - SIGNOFF PASS, 31 checks with the record; own checks 7 and 4 of 4 passed
   * - Release 1.4, ``make metal-signoff`` (ddce767)
     - SIGNOFF FAIL, every check but the lock: ``there is no file build/metal_eco/src/design.json``; own checks
       passed but ``metal-equiv-bad`` (exit 2 where exit 1 was asked)
   * - Release 1.4, ``make metal-signoff`` again in the same build (c359c3d)
     - SIGNOFF PASS, 31 checks with the record; own checks 7 and 12 of 12 passed
   * - ``--release``, releases 1.3 and 1.4 (development build of c359c3d)
     - SIGNOFF FAIL on mutants alone: 24 of 30 (bar 26), 17 of 20 in control logic; 98.7% of lines, 97.7% of
       branches by the top-level testbench

The first run of release 1.4's sign-off target found no patched copy: ``metal-gds`` does not need it, and in the
development build it was already there. The target now makes it first (9d1204b). The second run found it made by the
first run's own checks, so the clean build did not show the fix on its own. The equivalence bad input, release 1.3's
netlist against release 1.4's RTL, ended without a trace to a port (exit 2) here and with one (exit 1) on the
development build, on the same inputs and with the same 16 differing points, so ``make metal-equiv-bad`` now takes
either exit with those points named.

The whole ``make signoff`` of all seven levels was started beside it, from a clean checkout of 5efbeef. Release
1.0's sign-off passed. Release 1.1's was killed by the kernel for memory after its LVS, while that run, this build's
release 1.3 sign-off and two release runs of the development build (since stopped) ran at once::

  Out of memory: Killed process 10409 (python3) total-vm:14877936kB, anon-rss:10115148kB

A sign-off run of this block holds up to 10 GB in its main process beside its timing sessions, so two at once is
the most the machine's 48 GB takes. The run was stopped during release 1.2's sign-off for time. Releases 1.0 to 1.2,
the grade and the compact derivative stand on the clean run of 7b05a40, whose inputs are unchanged.
