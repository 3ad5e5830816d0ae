Design review
=============

The plan was reviewed before design work by reviewers who had no part in it, working concrete cases through it. A second
set of cases came from reading the plan and the requirements later. Each row gives the failing case, its severity, the
fix now in the design or the reason for none, and the test or run that covers it. Runs named ``test=...`` are the
top-level testbench's runs (see the test plan).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - #
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R1
     - After an idle period the root gate is closed. A single-beat read's ARVALID pulse is missed by a wake synchronizer
       behind the gate, the FIFO still looks empty and the read hangs.
     - high
     - Destination-side pointer synchronizers and the wake logic are on the always-on branch. A non-empty FIFO, an AXI
       VALID or an incoming flit opens the gate.
     - ``test=wake``
   * - R2
     - One bad flit livelocks the link: every gap is NACKed and every NACK restarts go-back-N, cutting the replayed
       packet before its tail.
     - high
     - One NACK per error, silent drop until a REPLAY marker at or below E, NACK repeated only on its timer, a NACK naming
       the replay in progress ignored.
     - message model; ``test=link_errors``
   * - R3
     - A write whose W beats pause holds the link and can deadlock a master that needs read data to produce W.
     - high
     - A write packet starts only when all its beats are in the W FIFO.
     - ``test=pause``
   * - R4
     - Narrow and unaligned 16-beat writes take 19 flits with a strobe trailer.
     - medium
     - Strobe flits follow the header only when a beat's strobes differ from the lanes of address, size and burst.
     - ``test=workload`` (FIGURE write16_cycles over full, narrow and unaligned writes), ``test=bursts``
   * - R5
     - The locked size of 74,000 is twice the requirement and the size check then accepts 111,000.
     - medium
     - No change to the locked limit (a ceiling). The requirement's 37,000 is held by the project's own count of logic
       cells at the first synthesis, reported in the README.
     - first synthesis, README
   * - R6
     - A stale response after a fabric reset completes a new read with the same ID to the same node.
     - high
     - A 2-bit reset epoch in every request, echoed by the response; an old epoch is acknowledged and dropped.
     - ``test=fab_reset`` (the fabric model sends the stale answer on purpose)
   * - R7
     - The other domain's reset clears a FIFO half asynchronously: mixed beats, phantom beats, a multi-bit Gray jump.
     - high
     - A domain's reset clears only its own flops. The other side sees a synchronized flush request, and each side holds
       its pointers at zero only once the other side is known to ignore them.
     - ``test=host_reset``, ``test=fab_reset`` (reset swept over every cycle of a transfer); bridge unit test
   * - R8
     - Insertion delay over 3.5 ns with a four-cell controller and long scan_clk trunks.
     - high
     - Two cells per controller branch, controllers at their domains' load centres, trunks on met4 and met5 driven
       by inverters, trees of inverter stages of about 0.2 pF that start beside their ORs. Met on the frozen RTL:
       fabric 3.22 ns (3.27 ns in shift), host 2.48 ns (2.98 ns in shift).
     - run records Clock trees within the limits, Frozen RTL on the fixed outline and Fabric clock-tree insertion
       margin; ``make clock-check``
   * - R9
     - Controller flops unclocked in a mode that lacks one of their clocks.
     - medium
     - All three clocks in every mode, in the limits and in every SDC.
     - sign-off ``--early`` in every mode
   * - R10
     - A crossing bounded at 16 ns where Gray pointers need 12.
     - medium
     - max_delay_ns = 12.0, and the fault outputs bounded at 12 ns.
     - sign-off ``--early`` in every mode
   * - R11
     - No goal on insertion delay or skew.
     - medium
     - The project's own script measures insertion from each clock port through its controller and skew per domain,
       in every mode at ss.
     - ``make clock-check`` on the routed layout (passes: skew 0.35 ns fabric, 0.06 ns host)
   * - R12
     - Power and IR judged at the typical corner understate the drop at ss.
     - high
     - Power and IR at ss_100C_1v60; the idle ratio on the same corner.
     - sign-off power and ir at ss; run record Idle to full-load power ratio (6.9%)
   * - R13
     - The sizing parameter cannot reach 37,000 on the plan's estimate, and depth 24 needs a pointer code with a one-bit
       wrap.
     - medium
     - Count at the first synthesis and correct the planned size if short; non-power-of-two depths use the centre of a
       Gray sequence.
     - first synthesis; FIFO unit test at depth 24
   * - R14
     - The one-cycle ECC and sequence stage takes about 11 ns when the compare waits for correction.
     - medium
     - The raw sequence is compared with all 16 entries during the syndrome; the correction mask adjusts the results.
     - unit synthesis of the checker at ss (7.33 ns of a 12 ns period); routed timing, where no checker path is
       among the worst
   * - R15
     - Two framing errors turn a data flit into an idle flit and a packet silently loses a beat.
     - high
     - A 4-bit flit type under an (8,4) code of distance 4.
     - ``test=link_errors`` (single and double framing errors)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - #
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - S1
     - Node A's read is cut by an uncorrectable beat; node B's whole response arrives before A's replay and B's tail
       makes A's first beats visible, so the host sees A's data interleaved with B's.
     - high
     - The receive side accepts and acknowledges whole packets only. On an error the buffer's write pointer returns to the
       packet's start and the NACK names the packet's header.
     - ``test=multi_source``; receive-checker unit test
   * - S2
     - Both resets together return the epoch to the same value, so a late answer to a read issued before completes a new
       read with the same ID.
     - high
     - After a fabric reset no request leaves until the fabric answers LINK_INIT with LINK_READY, which it sends only
       once every response to earlier requests is discarded. Both carry the epoch, which each domain keeps a copy of,
       so a host reset alone no longer changes it.
     - ``test=both_resets``, ``test=fab_reset``
   * - S3
     - A host reset during a write packet flushes the W FIFO and leaves a packet without its tail.
     - high
     - The fabric side applies a host flush only between packets, and the host reset leaves the W storage and pointers
       untouched until the handshake.
     - ``test=host_reset`` (reset swept over the cycles of a write packet)
   * - S4
     - With both root gates closed and no traffic, a host reset's flush request is never sampled in the fabric domain.
     - high
     - The reset bridge runs on the always-on branches, and a pending handshake opens the root gate.
     - ``test=wake`` (each reset alone when idle); bridge unit test
   * - S5
     - With a 16-entry W FIFO, back-to-back 16-beat writes stall the host about six cycles per burst, so throughput
       depends on the depth.
     - medium
     - The W FIFO holds 24 entries whatever FIFO_DEPTH is. Partly closed: the traced stalls (two cycles a burst in
       the AXI slave, a late full flag, an ACK holding back a start) are removed, and the workload run measures 0.966
       beats per host cycle for back-to-back 16-beat writes. The rest is the FIFO's pointer loop at 24 entries.
     - ``test=workload`` (sustained back-to-back write rate)
   * - S6
     - Every mode held ``scan_en`` by case analysis, so its shift budget judged nothing. A scan-enable tree slower than
       the gap from the fall of ``scan_en`` to the first capture pulse would leave flops in shift during capture while
       every sign-off check passed.
     - high
     - Shift mode leaves ``scan_en`` free, so both data inputs of every scan flop, the scan output gates and the
       controllers' scan sides are timed at ``scan_clk`` against the 16 ns budget, at ss and ff. The integration notes
       give its latest arrival at ss against each gap of the controller sequence, and the pulse check fails if a
       controller passes an edge sooner after a change of ``scan_en`` than that arrival.
     - sign-off slack in shift, ``make scan-enable``, pulse check (run record Scan enable timed in shift)

Release 1.1
-----------

These cases were worked through the plan's change for release 1.1, the AXI READY outputs from registers, before the
ECO was built.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - #
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - E1
     - A READY flop that loads a term's current value instead of its next one keeps READY high a cycle too long. In
       back-to-back 16-beat writes the beats-owed term falls at the edge that takes beat 16, so WREADY stays 1 and the
       next burst's first beat is written over a W FIFO entry that has not been read. A table-full flag a cycle late
       admits one AW more than the table holds.
     - high
     - Every term is taken at its exact next value. The table-full flags are on the gated branch, so theirs is
       ``gate open ? D : Q``, with the gate's enable rebuilt from the controller's registers rather than taken from
       the enable net.
     - ``make lockstep`` (no difference at any output in any run) and ``make test-lockstep``, which fails on a WREADY
       flop fed by the current flags and on the rebuilt enable without its wake term. With the gate term held at 1 the
       comparison still passes: in functional mode the gate stays open 8 cycles after any activity, so no allocation
       or free meets a closed gate, and that part rests on this argument.
   * - E2
     - The next value of a synchronized term comes from a synchronizer's first stage. After a fabric reset between two
       host edges, a flop that matches release 1.0 cycle for cycle would load a first stage, which can be metastable,
       and drive both the port and the slice's handshake from it.
     - high
     - Does not arise. The domain's ``ready`` is a register one stage behind the synchronizer outputs, so its next
       value is formed from those outputs and local registers. READY falls at the same host edge as in release 1.0
       after either reset, and the interface states that edge.
     - ``test=fab_reset +ready_fall`` (a handshake on AW, on W in mid-burst and on AR at the last edge with READY
       high, each completed with SLVERR), ``make test-ready-fall``, and the lockstep comparison over the reset runs
   * - E3
     - The final database is filled, so with every other cell locked the new cells find no legal site near the AXI
       pins.
     - medium
     - Fill (fillers and decaps, never taps) is taken out of a window beside the west-edge AXI pins, the new cells
       are legalized into it with every other cell locked, and fill goes back after routing. Repair buffers land
       outside the window, and the fill under each of them is taken out as well.
     - ECO run (the script stops if a start cell moves or a new cell lands outside the window); sign-off frozen
       check with no start cell moved
   * - E4
     - The six host chains hold 869 flops each, and three new flops on one chain would make it 872.
     - low
     - One new flop goes into each of three host chains. The longest chain becomes 870, and the controller sequence
       states it.
     - scan shift simulation through all 14 chains of release 1.1's netlist; pulse check, whose first session shifts
       870 cycles

Clock rates
-----------

These cases came from running the top-level testbench at clock periods other than the rated ones, since ``fab_clk``
and ``host_clk`` come from independent PLLs.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - #
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - C1
     - The testbench's repeated-LINK_INIT case after a fabric reset at a ``fab_clk`` period of 9.0, 10.0, 14.0 or
       16.0 ns. The fabric model ignores the first LINK_INIT of the new epoch but keeps ``link_up`` from the epoch
       before, so the wait for the link ends at once and the gap is measured between LINK_INITs of two epochs (126 to
       239 cycles against a NACK timer of 256). At 12.0 ns the order of events hid this, so the block's LINK_INIT
       repeat was checked at one clock ratio only.
     - medium
     - A fabric reset ends the model's link. Every wait for the link waits for the LINK_READY of the new epoch, and
       the gap is taken between the first and second LINK_INIT of that epoch. The other waits and limits of the
       testbench were made to follow the clock that does the work (test plan, Clock rates).
     - ``make rates`` (every run of both releases at seven pairs of periods), ``make rates-ci``, and ``make
       test-rates``, which fails at every pair on a copy whose LINK_INIT repeats after half the NACK timer
   * - C2
     - With ``fab_clk`` slower than ``host_clk`` (16.0 ns against 13.333 ns), back-to-back write packets and
       acknowledgements held back. The transaction tracker admits a packet against a window count that lags the
       packetizer by more than the four flits it allows for, so the block sends 512 flits ahead where the interface
       gives 508. The 512-entry replay buffer still holds them.
     - medium
     - None yet: the RTL of both releases is frozen, and the fix is a later ECO. The interface (Clock ratio) and the
       test plan (Deviations) state the deviation.
     - ``test=link_errors`` in ``make rates``, failing at 16.0 ns on both releases (a listed miss)

Release 1.2
-----------

These cases were worked through the plan's change for release 1.2, the transmit window of 508 flits, before the ECO
was built. Replayed flits, the REPLAY marker, an ACK inside a packet, an accepted NACK and a fabric reset gave no
fault, the rule costs no throughput and can't deadlock, and the fabric chains would have room for a new flop.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - #
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - W1
     - The cause first given, a slower ``fab_clk``, was wrong. A start uses eligibility registered from the window
       count of the cycle before, which counts the packetizer's output up to about four cycles earlier, and the
       margin of four covers that lag against 512, not 508. At the rated clocks 4-beat writes start back to back,
       and with ACKs held back the last start leaves 508 to 512 flits unacknowledged. The count never passes 512,
       so no entry is overwritten.
     - medium
     - The plan derives the lag cycle by cycle (Release 1.2, Cause). The interface and the test plan state the
       deviation of releases 1.0 and 1.1 at every ratio, and release 1.2 keeps 508.
     - ``make window-old`` (release 1.1's RTL fails the window run at the rated clocks), ``make rates`` (it fails
       at all seven pairs, listed)
   * - W2
     - A count of promised flits misses one. A read picked in cycle c is followed at c+1 by a write whose
       eligibility was registered in c, before the read's header is counted: admitted at 491 + 17 = 508, the read's
       header makes 509.
     - medium
     - The margin is derived with a start in the check's own cycle among the four flits it can't see, and is eight
       output cycles against 512, with no flop, path, clock or scan change.
     - window run, step Reads behind the writes; ``make test-window`` (read compare on the old margin)
   * - W3
     - The lockstep comparison can't be judged past the first held packet, since release 1.1 then takes W beats
       that the master never sent, and in runs without an overshoot an exact rule is equal throughout and says
       nothing of the fix.
     - medium
     - Compare up to the first start that release 1.2 holds and release 1.1 takes, print by how much release 1.1
       passes 508 there and stop. Runs without such a start must be equal throughout, and the window run must reach
       one.
     - ``make lockstep-window``, ``make test-lockstep-window``
   * - W4
     - The sign-off mutant check need not touch the change. It draws 30 mutants over some 5,600 lines, about 0.2 of
       them in the changed compares, and a margin one short shows only when a start meets one exact window value.
     - medium
     - Own mutant patches in ``tests/cases`` (the margin one short, the read and the configuration compares on the
       old margin), each failing the window run. ACKs are let go one flit at a time across the boundary, with a
       check that a packet that fits does leave.
     - ``make test-window``; window run, steps One packet at a time and Configuration response behind writes
   * - W5
     - ``make signoff`` could never pass, because ``make rates`` failed on any failing run of any release, releases
       1.0 and 1.1 keep their listed miss, and the window run must fail on release 1.1.
     - medium
     - ``make rates`` judges every run against ``tests/cases/rates_expected.txt``: the runs listed there must fail
       with their text, and every other run must pass.
     - ``make rates``, ``make test-rates-summary``

The 100 MHz fabric grade of release 1.2
---------------------------------------

These cases were worked through the plan's section on the grade, its draft limits and release 1.2's design before
the grade was built. Every timer, ACK deadline, reset length, gating bound, the window margin, the NACK-to-replay
edges and the controllers' capture window and shift wait count cycles of their own clock, and the rate runs of the
RTL pass at 10.0 / 13.333 ns.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - #
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - G1
     - The draft limits scaled the link budgets to 4.5 ns, 45% of the period. The 5.4 ns is the SoC's route to the
       neighbouring register, which does not shorten with the clock: an SoC route of 5.0 ns that met the 83.3 MHz
       part would miss the grade's hand-off constraints by 0.5 ns on all 160 link bits, while the block's port
       registers leave most of their side unused.
     - high
     - The link keeps 5.4 ns in and out in func and capture, which leaves the block 4.3 ns to its port registers.
     - the locked limits and the sign-off sdc check (SIGNOFF PASS at 1efde5a); ``make grade-budgets`` (link inputs
       and outputs)
   * - G2
     - ``cells = 74000`` lets the netlist hold 111,000 logic cells, since the sign-off command allows 1.5 times the
       setting, and a grade synthesized for a tighter clock is where growth shows.
     - medium
     - Kept at twice the planned size, as in the 83.3 MHz part's limits, since synthesis settings alone move the
       count by half. The README reports the grade's logic cells beside release 1.2's, and a run record explains
       growth of more than a tenth.
     - the sign-off size check (38,285 cells at 0ea8238 and 1efde5a, release 1.2 37,549); README, table of targets
   * - G3
     - A grade setting outside the hashed stage inputs breaks the releases. Stages run again only when their input
       files' checksums change, and release 1.1's ECO starts from release 1.0's final database in ``build/eco``: a
       grade built by release 1.0's rules in the same folder overwrites it, and where only a setting differs a
       12.0 ns stage is taken for the grade's.
     - high
     - The grade is built in ``build/grade_100`` from one settings file that every grade stage hashes. It reads
       release 1.2's sources and final DEF, and no release reads anything of the grade's.
     - ``make signoff`` from a clean checkout: releases 1.0 to 1.2 byte-identical to the 5211268 build after the grade
       is built (runs at 0ea8238 and 1efde5a)
   * - G4
     - The ``[frozen]`` pins compare signal pins only, not the VDD and VSS pins. A grade whose met5 strap pitch or
       offset moved would pass sign-off while the SoC's straps miss the block's strap ends.
     - medium
     - The power grid settings stay release 1.2's, and a drop-in check compares the grade's LEF with release 1.2's
       and fails on any difference in size, signal pins or supply pins.
     - ``make grade-dropin`` (passed at 0ea8238 and 1efde5a); its bad input, a moved strap (``make
       grade-dropin-bad``, ``make test-dropin``)
   * - G5
     - The plan put the starting miss at about 0.2 ns, release 1.0's. Release 1.2's routed database misses 10.0 ns
       by about 1.05 ns on ``write_ok``, which its ECO lengthened.
     - low
     - The plan is corrected, and the starting point is timed on release 1.2's routed database with the grade's
       constraints.
     - ``make grade-start`` (run record Starting point of the 100 MHz grade: -1.273 ns with OCV; the same files at
       1efde5a)

The compact derivative of release 1.2
-------------------------------------

These cases were worked through the plan's section on the derivative, its draft limits and release 1.2's built
design (the floorplan, pin and power grid scripts, the floorplan check, release 1.2's layout and figures) before the
derivative was built. The outline arithmetic, the columns' fit, the channel tracks, the pin pitch on each edge, the shorter
clock trunks and trees, the crossings against their budgets, hold, the chains, the frozen ports and the separate
build folder gave no fault. C5 to C7 came from the derivative's own runs.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - #
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - C1
     - The frozen pin order fails. Release 1.2's clock and reset pins face controllers at their load centres and so
       sit inside bus spans: ``host_clk`` and ``host_rst_n`` between ``axi_araddr[30]`` and ``axi_araddr[31]`` (0.630
       of the west edge's core height), ``fab_clk`` beside ``link_out_flit[2]`` (0.489), ``scan_clk`` among the
       fabric scan pins (0.292 of the south edge). On the new edge a controller at its new load centre would move its
       pins out of that order.
     - high
     - The clock, reset and ``scan_clk`` pins keep release 1.2's place in the order at the same share of their edge,
       read from release 1.2's final DEF; each controller stands opposite its pin along the edge and at its load
       centre across it, and insertion and trunks are checked there.
     - the sign-off frozen check (ports and pin order of release 1.2's final DEF); the floorplan check (each of the
       five pins within 0.003 of its share); ``make compact-own-checks`` (clock check)
   * - C2
     - The floorplan check rejects the planned arrangement. It fails every macro that is not unmirrored, needs each
       row's three macros at one height, the replay row flush with the north edge and the core at release 1.0's
       site and row counts; the floorplan script builds rows in the same way.
     - medium
     - The floorplan script and check read the derivative's arrangement (columns, each column's orientation,
       channel, strips, regions) from its settings file; the releases' path through both is unchanged and rebuilds
       byte-identical; the derivative has its own bad inputs.
     - ``make compact-floorplan-check`` and ``make compact-floorplan-bad`` (60% utilization, an unmirrored receive
       column, wider channels and host strip; a receive macro turned to R0 and a replay macro moved off the grid);
       ``make layout-sums`` in ``make signoff`` (final DEF and netlist of releases 1.0 to 1.2 and the grade against
       the 1efde5a build)
   * - C3
     - The replay column's ports were wrong. The replay buffer reads and writes on port 0 and ties port 1 off, so
       "its read port toward the TX mux" named dead pins; the read data leave on ``dout0`` at the bottom edges. The
       list of crossings also left out the replay column (``link_in_flit`` to the checker and the packetizer's flit
       to the TX mux, 80 bits each).
     - low
     - Plan corrected: replay column unmirrored with port 0 toward the fabric strip, read data from ``dout0`` through
       the channels and the south strip, channel inventory of 71 live nets, crossings listed with their budgets.
     - ``make compact-budgets`` (packetizer to the link output, replay read registers to the link output, checker
       to the receive write registers); the sign-off slack check
   * - C4
     - The static IR drop does not fall. The met5 drop scales with strap length over strap count (2,595 / 73 against
       2,070 / 59, unchanged), and the same current through 3.30 mm² instead of 5.18 mm² raises the drop in the rails
       and met4 by about half: 1.1 to 1.7 mV rather than less than 1.05 mV. No risk against 48 mV.
     - low
     - Plan corrected. As built, the met5 straps are 2,096 um long, 58 of VDD and 59 of VSS, against 2,633 um and
       73 of each. The README's before-and-after table gives the measured drop.
     - the sign-off ir check; README, the derivative beside release 1.2
   * - C5
     - The fabric controller's region overlapped the shadow packetizer's. With the shadow south of the primary, the
       controller, which faces ``fab_clk`` at 0.489 of the east edge, stood at the shadow's west edge, and its
       region also reached 4 um into the receive column's keep-out, since the keep-out margin assumed the smallest
       controller box. Sign-off's placement check failed 19 cells (first sign-off run).
     - medium
     - The shadow stands north of the primary, and the controller keeps off a column by its own region's half width.
     - the sign-off placement check; run record The compact derivative's first layout
   * - C6
     - The fabric tree was 0.73 ns slower than release 1.2's, with as many stages on the path to the latest sink (six
       and the leaf). The columns leave the fabric
       domain's sinks in three strips, and the tree builder reached the far clusters over wires and chains of single
       buffers round the columns; every sink was then balanced to them, and the fabric insertion was 4.00 ns in func
       and 4.25 ns in shift against 3.5 ns.
     - high
     - The tree builder places its buffers at most 600 um apart (466 cells instead of 849), and the ``scan_clk``
       trunk drivers stand beside the pin's inverter.
     - ``make clock-check`` in ``make compact-own-checks``; run record Clock trees of the compact derivative
   * - C7
     - The floorplan check traced scan chains only through the buffers of a placed layout. On the routed layout, hold
       repair had turned a chain's input buffer into a ``clkdlybuf4s50`` and timing repair one output gate into a
       NAND and an inverter, and the check failed two chains that the scan check passed.
     - low
     - The trace passes delay buffers and NAND output gates opened by ``scan_en``, and counts a region's group
       members rather than the cells of its module's name on a routed layout.
     - ``make compact-floorplan-check`` (14 chains traced); ``make scan-netlist`` (shift through every chain)

Releases 1.3 and 1.4: spare cells and a metal-only revision
-----------------------------------------------------------

These cases were worked through the plan's section on releases 1.3 and 1.4 against the configuration, replay and
ACK generator RTL, release 1.2's sign-off configuration and layout, and the sign-off command's frozen comparison. The
module count (37,549 logic cells over 600, about 63), the module area (about 1% of the routed cells, utilization
from 44.96% to about 45.07%), the gate count of the change, the tied-clock spare flop against the constrained, clock
and equivalence checks, the frozen items as the command compares them (placement ignores fill, and the clock tree
lists every cell with a clock pin, so the spare flops must be named in the exception), the write semantics at 0, 63,
64 and 65, and the lockstep exceptions (no bench run writes a timeout below 64) gave no fault. S4 and S5 came from
the releases' own runs.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - #
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - S1
     - With the floor placed at each timer's use, a write of 0 to REPLAY_TIMEOUT would stay 0 in the register and
       read back 0 while the timer acts at 64, against "stores 64", and the planned read-back run would fail on
       release 1.4. For NACK_TIMEOUT the gates would land on the deadline adder, ``u_config/nack_timeout[7]`` to
       ``u_ack_gen/nack_deadline[15]``, release 1.0's worst path (+1.759 ns at ss) and the grade's first start
       (-0.322 ns at 10 ns).
     - medium
     - The floor is made at the registers' write data: one zero detect of bits 15:6 and one forced copy of bits 6:0
       feeding only the two registers' load muxes.
     - the directed run's read-back of 0, 1, 63, 64 and 65; the slack of every changed path at ss and ff beside
       release 1.3's (``make metal-slack``)
   * - S2
     - The 200 um rule can't hold with modules kept out of the channels. A channel between macros is 416.54 um tall
       under a soft blockage, receive cells at mid-height of the channel between ``u_rx_ram`` macros 1 and 2 lie
       about 205 to 210 um from either end, and the replay row's channels are open at one end only. A correct
       release 1.3 would fail its own check.
     - medium
     - Modules may stand in the channels, since a scripted, locked placement is not bound by a soft blockage. The
       rule is measured from every placed standard cell, buffers included, to the nearest module centre.
     - the spare module check on release 1.3 (``make spares-check``) and its bad inputs, one module removed and one
       tie cell missing (``make spares-check-bad``)
   * - S3
     - The plan said the interface asks for at least 64 in both timers. It does so for REPLAY_TIMEOUT alone and lets
       NACK_TIMEOUT go lower (shorter timers stay correct but cost more replays), and NACK_TIMEOUT also paces the
       LINK_INIT repeats, which the plan left out. Nor does the floor stop early replays: with a round trip of 100
       cycles a stored 64 still replays before any ACK can arrive.
     - low
     - The change is a floor on both timers that bounds one wrong write to one timeout replay, repeated NACK or
       repeated LINK_INIT per 64 cycles, with its effect on LINK_INIT stated. The integration notes keep the rule
       that each timer exceed the round trip plus 20 cycles.
     - the directed run's timing of the first timeout replay, repeated NACK and LINK_INIT repeats (``make
       metal-run``, ``metal-old``); the interface specification, Configuration registers; the integration notes,
       Changes in releases 1.3 and 1.4
   * - S4
     - The plan counts about 63 modules from the density, but the 200 um reach is measured from every placed cell,
       and release 1.2's repair and clock buffers stand in the sparse south strip, in the channels and along the
       east edge, far from the logic. A placement of 63 modules at the density leaves some of them out of reach.
     - low
     - The placement script adds modules where a cell is out of reach and drops those that no cell needs: 74 modules
       (run record Spare modules of release 1.3). Area stays at 1.25% of the routed cells.
     - ``make spares-check`` (worst cell 199.7 um from a module centre)
   * - S5
     - The plan holds that NACK_TIMEOUT paces the LINK_INIT repeats, so the floor keeps them 64 cycles apart. Only a
       fabric reset sends LINK_INIT, that reset returns NACK_TIMEOUT to 256, and configuration packets are ignored
       until LINK_READY, so no written value reaches the LINK_INIT repeats in any release, and the directed run can't
       time a floored LINK_INIT.
     - low
     - Plan, interface and integration notes say so. The directed run times the LINK_INIT repeats after a write of 0
       and a fabric reset, and they follow 256.
     - ``make metal-run`` (LINK_INIT repeated 259 cycles apart); test plan, Release 1.4

Release 1.5: the read rate and the return path at a fabric reset
----------------------------------------------------------------

These cases were worked through the plan's section on release 1.5, its Sizing section and the interface's Clocks and
resets and Clock ratio, against release 1.5's RTL, with short simulations of the host core, reset bridge and FIFOs.
The credit loop and the 24 entries (at most 14.4 entries needed, at ``host_clk`` 17/16 of the ``fab_clk`` period),
the scan chain lengths at ``FIFO_DEPTH`` 8 and 24, the AW and AR FIFOs at those depths, the reset race at skews of
zero and one edge on the burst, first-beat and B paths, a beat reaching an empty FIFO inside a burst, a host reset
during reads, the readout's word registers without reset in the four-state check, and the lookahead's choice with
two reads of one ID, a local SLVERR answer between reads and a fabric reset in the same cycle gave no fault. R4 came
from the sign-off command's mutant check.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - #
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R1
     - Back-to-back 16-beat reads with one ID to one node. The lookahead passes over the finishing read and also its
       successor of the same ID, which becomes the head only when the finished read is freed, a cycle after the
       master takes its last beat. Each burst then takes 19 ``host_clk`` cycles (0.842 beats a cycle at the rated
       clocks), as in release 1.4, against a throughput statement that named no condition on IDs.
     - medium
     - Release 1.5's interface stated the condition. Release 1.6 lets the lookup take the successor of a finishing
       read (Release 1.6 below), and reads with one ID reach 0.986.
     - the workload's one-ID read phase from release 1.6 on
   * - R2
     - Release 1.5's own synthesis counts 40,119 logic cells, 8.4% over the requirement's 37,000 and 6.2% over
       release 1.4's 37,779, and Sizing's step of about 2,200 cells for four entries no longer holds, since
       ``FIFO_DEPTH`` now sizes only the AW and AR FIFOs (about 1,270 cells a step).
     - medium
     - Sizing gives release 1.5's count and its cause. ``FIFO_DEPTH`` stays 20: the depth and the outline were fixed
       at RTL freeze, and a smaller depth would change the AW and AR FIFOs, which release 1.5 leaves alone. The count
       stays within the sign-off command's bar of 1.5 times the planned cells.
     - the sign-off size check (40,135 cells)
   * - R3
     - A reset whose clear of the push flag lands inside the setup window of a push edge can still store a mixed
       entry (part of the new word, part of the one stored 24 pushes before) and advance the write pointer, since
       the FIFO's storage has no reset. The plan gave the reset taken off the word registers as a second defence.
     - low
     - The plan names the reading side as the defence: every beat waits for the registered lookup, which holds for a
       request up to one edge after the pointer, and a larger skew can't arise. The race test gains a skew of zero
       and a mixed entry.
     - ``make readout-race`` and ``readout-race-old``
   * - R4
     - A mutant that breaks the lookahead for one entry of the outstanding table survived both testbenches: the
       sustained read phase's rate moved from 0.988 to no lower than its bound, since the link sets that rate and
       the FIFO runs near empty, so the lookahead rarely matters there.
     - low
     - The workload run drains 16 bursts held in the block with RREADY low, over all 16 entries, and fails on any
       idle cycle between bursts while ``fab_clk`` is the faster clock.
     - the workload run's drained-burst phase; the mutant check

Release 1.6: the next answer's lookup and the end of a packet
-------------------------------------------------------------

These cases were worked through release 1.6's RTL change against the interface's AXI4 slave, Clock ratio, Response
streams and Configuration registers, with a random unit-level probe of the host tracker alone (checking per-ID order,
R burst interleaving, RLAST, the FIFO word each answer takes, local answers only for failed entries, that a popped
word was visible a whole cycle before, and done order; 23,077 reads and 33,036 writes with 179 fabric resets, one ID
with 956 resets and 40% local errors, four IDs with back-pressure, all without error, and three broken copies of the
tracker each failing it) and a copy of the receive checker's unit test with added cases. The probe's done signal comes
a cycle after the answer, earlier than the AXI slave gives it. Host resets alone, the receive buffer and the
acknowledgement generator with the checker, and the whole block were not part of this review. L4 and L5 came from the
testbench.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - #
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - L1
     - An ACK with an uncorrectable payload but intact framing between the flits of a packet of node 10 took a place
       in the packet, which then ended a flit early, and its TAIL was counted in COUNT_4 (live and discarded packet).
     - low
     - Control flits, and damaged flits whose intact framing names a control or idle flit, take no place. A damaged
       flit with a framing error still takes one, since its type is unknown.
     - receive checker unit test, cases with a damaged control flit and with a marker of another node
   * - L2
     - The successor decode lengthens the tracker's path from the emitted beat to the registered lookup: a synthesis of
       the tracker alone at ss met 13.33 ns with 1.61 ns to spare, against 4.78 ns in release 1.5, and took 22% more
       cells.
     - low
     - Watched in the layout: the path's inputs come from flops in the AXI slave, so no port budget feeds it.
     - the sign-off timing checks
   * - L3
     - The lookup outside a popping cycle did not leave out an answer finishing in that cycle, so a failed entry's
       last local beat and its successor could both match, with a merged entry number. It was safe only because such
       an answer is always local and blocks the fabric answer, at the cost of an idle cycle.
     - low
     - Both lookups leave out a finishing answer.
     - the probe, by reasoning; the host core unit test
   * - L4
     - Single-beat writes with AW and W offered together at a 40 ns ``host_clk``: 0.753 writes a cycle, against 0.900
       from the AXI and link rates. WREADY follows a registered beat credit, so the W slice runs dry one cycle in four,
       with never more than 14 writes outstanding.
     - medium
     - Left open: the W slice and its credit are release 1.1's READY design, and release 1.6 mends the B path,
       which no longer sets the rate. The interface states the 0.75.
     - ``make responses-write-rate``, listed
   * - L5
     - The host core unit test's bad input (a read in the AR stage that a fabric reset does not fail) passed once
       release 1.6's answers changed the random traffic, since no reset met a full read table with a read waiting.
     - low
     - The test resets the fabric once with answers held until the table is full and a read waits in the AR stage,
       and counts such resets in its coverage.
     - ``make responses-units``
   * - L6
     - The host core unit test checks B responses by ID and response only, so two writes of one ID answered out of
       order with the same response would pass it.
     - low
     - Left open: at the ports such answers can't be told apart. The probe checked the entry of every answer.
     - none kept

