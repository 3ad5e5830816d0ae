Runs
====

One row a run that decided something, newest last. Slack is the worst over the modes that the run timed, at ss for
setup and at the corner named for hold, in ns. Overflow is global routing's; DRC is the router's own count.
Utilization counts cells, taps and macros over the core. The records beside this file give each run's cause and fix.

.. list-table::
   :header-rows: 1

   * - Run (commit)
     - Stage reached
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area
     - Record
   * - First synthesis and placement (9f3c414)
     - placement, ideal clocks
     - +0.07
     - 0
     - +0.23 (ss)
     -
     -
     - 48.7%
     - First synthesis and the FIFO depth
   * - Receive-side protocol rules (efcd0ee)
     - placement, ideal clocks
     - -0.81
     - -1.47
     - +0.24 (ss)
     -
     -
     - 48.7%
     - none: the W FIFO read path; fixed in 8ae12bd
   * - Packetizer beat register (8ae12bd)
     - placement, ideal clocks
     - +1.73
     - 0
     - +0.25 (ss)
     -
     -
     - 48.7%
     - commit message of 8ae12bd
   * - First routed layout (before 892a952)
     - GDS
     - -5.68 (shift, scan outputs); +1.26 func
     - -75.5
     - +0.11 (ff)
     - 0
     - 0
     - 49.1%
     - First routed layout; Clock tree; Clock trunks; Clock-pin slew
   * - Shift constraints after the tree (892a952)
     - GDS
     - +1.41
     - 0
     - +0.09 (ff)
     - 0
     - 0
     - 49.1%
     - this table; sign-off run below
   * - Whole sign-off run (80d1bec)
     - GDS, sign-off in three modes
     - +1.37
     - 0
     - +0.11 (ff)
     - 0
     - 0
     - 48.7%
     - First whole sign-off run
   * - Fixed outline (27b6c95)
     - GDS, sign-off in three modes
     - +1.61
     - 0
     - +0.09 (ff)
     - 0
     - 0
     - 45.1%
     - Fixed outline
   * - Clock trees (6a6fbbd)
     - GDS, clock check
     - +1.96
     - 0
     - +0.08 (ff)
     - 0
     - 0
     - -
     - Clock trees within the limits
   * - Write rate (f2ee8a3)
     - bench
     - -
     - -
     - -
     - -
     - -
     - -
     - Back-to-back write rate
   * - Frozen RTL (e55df3b)
     - GDS, sign-off in three modes, SIGNOFF PASS
     - +1.56
     - 0
     - +0.11 (ff)
     - 0
     - 0
     - 45.1%
     - Frozen RTL on the fixed outline
   * - Clock-tree margin (e570765)
     - GDS, sign-off slack, electrical and clocks
     - +1.76
     - 0
     - +0.10 (ff)
     - 0
     - 0
     - -
     - Fabric clock-tree insertion margin
   * - Scan enable timed in shift (layout of 61a93bb)
     - sign-off timing, constraint and crossing checks
     - +1.56
     - 0
     - +0.11 (ff)
     - 0
     - 0
     - 45.1%
     - Scan enable timed in shift
   * - Whole sign-off and release (4dd29a3, clean rebuild)
     - GDS, sign-off in three modes, SIGNOFF PASS; release FAIL (mutants)
     - +1.76
     - 0
     - +0.10 (ff)
     - 0
     - 0
     - 45.0%
     - Whole sign-off and release run on the rebuilt clock trees
   * - Release 1.0 (e4d1cd8, clean rebuild)
     - GDS, sign-off in three modes, SIGNOFF PASS; release FAIL (mutants); hand-off views
     - +1.76
     - 0
     - +0.10 (ff)
     - 0
     - 0
     - 45.0%
     - Release 1.0
   * - READY ECO, first sign-off (development build, before 5efd645)
     - ECO on release 1.0's final layout, GDS; SIGNOFF FAIL (crossings, frozen, electrical, record)
     - +1.38
     - 0
     - +0.11 (ff)
     - 0
     - 0
     - 45.1%
     - READY ECO and release 1.1
   * - Release 1.1 (d6d2a8a, clean rebuild)
     - release 1.0 SIGNOFF PASS; ECO to GDS, SIGNOFF PASS; release FAIL (mutants); hand-off views
     - +1.40
     - 0
     - +0.11 (ff)
     - 0
     - 0
     - 45.1%
     - READY ECO and release 1.1
   * - Testbench at other clock rates (acbb651, clean rebuild)
     - both releases rebuilt, layouts equal to d6d2a8a's; SIGNOFF PASS twice; rate runs 166 of 168; release FAIL
       (mutants)
     - +1.40
     - 0
     - +0.10 (ff)
     - 0
     - 0
     - 45.1%
     - Testbench at other clock rates
   * - Window run of release 1.2 (392b140)
     - bench
     - -
     - -
     - -
     - -
     - -
     - -
     - Window run of release 1.2
   * - Window ECO, release 1.2 (0aaac60, on the clean build of 39c272f)
     - ECO on release 1.1's final layout, GDS; SIGNOFF FAIL (mutants, goals, record); goals pass at the new bound
     - +0.89
     - 0
     - +0.11 (ff)
     - 0
     - 0
     - 45.1% (45.06)
     - Window ECO, release 1.2
   * - Window ECO, all three releases rebuilt (5211268, clean rebuild)
     - releases 1.0 and 1.1 equal to d6d2a8a's, release 1.2 equal to the dev build; SIGNOFF PASS three times;
       rate runs 250 of 259 pass and 9 fail as listed; release FAIL (mutants)
     - +0.89
     - 0
     - +0.11 (ff)
     - 0
     - 0
     - 45.1% (45.06)
     - Window ECO, release 1.2
   * - Starting point of the 100 MHz grade (52f56b5)
     - release 1.2's routed database under the grade's constraints, ss, func and capture; 66 failing endpoints
     - -1.27
     - -18.28
     - -
     - -
     - -
     - 45.1% (release 1.2's)
     - Starting point of the 100 MHz grade
   * - Grade, first synthesis (52f56b5)
     - placement; synthesis had read no clock
     - -1.14
     - -5.55
     - +0.00 (ss)
     - -
     - -
     - 45.1%
     - Layout of the 100 MHz grade
   * - Grade, synthesis at 10.0 ns (93c944b)
     - GDS; SIGNOFF FAIL: frozen pins (7 moved), coverage and mutants (bench race), record
     - +0.27
     - 0
     - +0.10 (ff)
     - 0
     - 0
     - 45.1%
     - Layout of the 100 MHz grade
   * - Grade, release 1.2's controller places (a9b7ba8)
     - GDS; all pins equal release 1.2's; sign-off antenna check fails one SRAM pin
     - +0.40
     - 0
     - +0.09 (ff)
     - 0
     - 0
     - 45.1%
     - Layout of the 100 MHz grade
   * - Grade, diode at the SRAM pin (41061db)
     - GDS; SIGNOFF OPEN, 28 passed, coverage and mutants open; own checks pass
     - +0.61 (sign-off)
     - 0
     - +0.11 (ff)
     - 0
     - 0
     - 45.1%
     - Layout of the 100 MHz grade
   * - The 100 MHz grade, all releases rebuilt (0ea8238, clean rebuild)
     - releases 1.0 to 1.2 equal to 5211268's, SIGNOFF PASS three times; grade SIGNOFF OPEN (29 passed, coverage and
       mutants open), own checks pass; rate runs 250 of 259 and 9 as listed; grade release FAIL (coverage row, mutants)
     - +0.61 (sign-off)
     - 0
     - +0.11 (ff)
     - 0
     - 0
     - 45.1%
     - Layout of the 100 MHz grade
   * - Reset phases of the root-gate bench (868e374, make gating-phases)
     - bench: old watch fails at 12.0 ns (19 errors), fixed watch passes at 12.0, 11.0 and 10.0 ns, host wake held
       at 1 fails
     - -
     - -
     - -
     - -
     - -
     - -
     - The root-gate bench's reset race
   * - The root-gate bench's reset race, all rebuilt (1efde5a, clean rebuild)
     - releases 1.0 to 1.2 equal to 5211268's and the grade to 0ea8238's; SIGNOFF PASS four times, the grade with
       coverage and mutants judged; own checks pass; rate runs 334 of 343 and 9 as listed; grade release FAIL
       (mutants 24 of 30)
     - +0.61 (sign-off)
     - 0
     - +0.11 (ff)
     - 0
     - 0
     - 45.1%
     - The root-gate bench's reset race
   * - Compact derivative, first layout (development build before ca3ff01, core 4,504 x 584)
     - GDS; SIGNOFF FAIL, 29 passed, placement (regions) and record failed
     - +1.38 (sign-off)
     - 0
     - +0.09 (ff)
     - 0
     - 0
     - 70.3%
     - The compact derivative's first layout
   * - Compact derivative, fixed outline (development build of ca3ff01, 4,512 x 585, shadow north)
     - GDS; own clock check failed (fabric insertion 4.00 ns, 4.25 in shift), other own checks pass
     - +1.22 (routed)
     - 0
     - +0.08 (ff, routed)
     - 0
     - 0
     - 70.1%
     - The compact derivative's first layout; Clock trees of the compact derivative
   * - Compact derivative, tree buffers at most 600 um apart and ``scan_clk`` drivers at the pin (development build
       of 7b05a40)
     - GDS; SIGNOFF FAIL, 30 of 31 checks passed, the record failing for want of a row; own checks pass (fabric
       3.21 ns, host 3.48 ns in shift)
     - +0.75 (routed)
     - 0
     - +0.08 (ff, routed)
     - 0
     - 0
     - 70.1%
     - Clock trees of the compact derivative
   * - The compact derivative, all rebuilt (7b05a40, clean rebuild)
     - releases 1.0 to 1.2 and the grade equal to 1efde5a's (make layout-sums); SIGNOFF PASS five times, the
       derivative with coverage and mutants judged; own checks pass; rate runs 334 of 343 and 9 as listed; derivative
       release FAIL (mutants 24 of 30)
     - +0.82 (sign-off)
     - 0
     - +0.09 (ff)
     - 0
     - 0
     - 70.3%
     - Sign-off of the compact derivative
   * - Release 1.3, spare modules (development build of dff5ec9)
     - GDS; SIGNOFF FAIL, 30 of 31 checks passed, the record failing for want of a row; with --record SIGNOFF PASS;
       own checks pass
     - +0.89 (sign-off)
     - 0
     - +0.11 (ff)
     - 0
     - 0
     - 45.2%
     - Spare modules of release 1.3
   * - Release 1.4, metal-only revision (development build of 5efbeef)
     - GDS; SIGNOFF PASS with --record (no cell added, removed, moved or resized, 47 nets routed again); own checks
       pass but the equivalence bad input, which ended without a trace (exit 2) as often as with one
     - +0.89 (sign-off)
     - 0
     - +0.11 (ff)
     - 0
     - 0
     - 45.2%
     - Metal-only revision, release 1.4
   * - Releases 1.3 and 1.4 (clean build of ddce767, release 1.4 again at c359c3d)
     - releases 1.0 to 1.2 equal to the layout sums; SIGNOFF PASS for both, 31 checks each; own checks pass;
       release runs FAIL on mutants alone (24 of 30); the whole make signoff of 5efbeef stopped (out of memory, time)
     - +0.89 (sign-off)
     - 0
     - +0.11 (ff)
     - 0
     - 0
     - 45.2%
     - Sign-off of releases 1.3 and 1.4
   * - Release 1.5, first layouts (development builds of 5f9ecf2 and before)
     - GDS with spare modules; SIGNOFF PASS, 29 checks, before the goals; the drop-in check failed on nine moved
       pins until the controllers took release 1.0's regions; then mutants 25 of 30 (bar 26)
     - +1.08 (sign-off)
     - 0
     - +0.11 (ff)
     - 0
     - 0
     - 45.6%
     - Release 1.5: read rate and reset race
   * - Release 1.5 (clean build of 1d81915)
     - GDS with spare modules; SIGNOFF PASS, 29 checks with the record; own checks 7 of 7 and 8 of 8; rate runs 112
       of 112; release run FAIL on mutants alone (25 of 30)
     - +1.08 (sign-off)
     - 0
     - +0.11 (ff)
     - 0
     - 0
     - 45.6%
     - Release 1.5: read rate and reset race
   * - Release 1.6, first layouts (development builds of 24ba1fc and before, clean build of 7dfb2be)
     - GDS with spare modules; SIGNOFF PASS, 29 checks (clean build); own checks failed on the fabric insertion
       (3.543 ns, 3.592 ns in shift) and on two remapped scan output gates
     - +1.76 (sign-off)
     - 0
     - +0.11 (ff)
     - 0
     - 0
     - 45.7%
     - Release 1.6: the next answer's lookup and the end of a packet
   * - Release 1.6 (clean build of e139398)
     - GDS with spare modules; SIGNOFF PASS, 29 checks with the record; own checks 7 of 7 and 11 of 11; rate runs
       112 of 112; release run FAIL on mutants alone (24 of 30)
     - +1.87 (sign-off)
     - 0
     - +0.11 (ff)
     - 0
     - 0
     - 45.7%
     - Release 1.6: the next answer's lookup and the end of a packet

