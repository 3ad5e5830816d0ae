Lonavala-NIU top-level testbench
================================

The testbench ``tb_lonavala_niu`` checks the block at its ports against the interface document, with no knowledge of
the RTL inside. It is built from three parts of a reference model:

- ``niu_ref_pkg`` holds the link format (Hsiao code, framing code, header and control fields), the AXI burst rules
  (beat addresses, byte lanes, the bursts answered locally) and the scoreboard of accepted transactions per ID.
- ``niu_ref_fabric`` is the far end of the link. It receives our stream and checks every flit (framing, check bits,
  header fields, sequence, packet shape, epoch), acknowledges per flit after a set latency, and NACKs the errors it
  is told to inject. Its 16 nodes hold memories, answer in order per AXI ID, and keep their own sequence numbers,
  replay buffers, replay timers and REPLAY markers. Node 15 is also the safety manager that sends configuration
  packets. It answers LINK_INIT with LINK_READY for the epoch carried.
- ``niu_ref_axi_master`` drives the AXI port and checks every response. A read beat must carry exactly the data and
  response that the fabric node sent for that request; a write must reach the fabric with the address, beats and
  strobes that the master gave. Locally answered bursts must give SLVERR with zero data.

Both models work on the falling edge of their clock, half a cycle away from the block's sampling edge. The block's
outputs are compared between the rising and the falling edge, so an output that changes with an input in the same
cycle is reported as a combinational path.

Checks in every run
-------------------

Every run ends with ``BENCH PASS`` or ``BENCH FAIL`` as its last line. Besides the scoreboard, every run checks:

- AXI order: responses of one ID in acceptance order, no interleaved R bursts, RLAST on the last beat, B only after the
  last W beat, VALID and payload held until READY.
- Every flit of ours: a valid framing code, a clean (72,64) code (except the one self-test error), header fields that
  match the request, the strobes bit set exactly when some WSTRB differs from the AXI byte lanes, new packets without
  idle or control flits inside (a REPLAY marker aside), replayed flits identical to the first copy.
- ACKs only at packet ends and never over a damaged packet, NACKs only for a node whose stream was damaged and not
  repeated before the NACK timer, NACKs naming a packet header still in flight.
- ACK deadlines per node (see below).
- The replay timeline after every NACK that the block must act on (see below).
- ``fault_shadow`` and ``fault_link`` low, except ``fault_shadow`` during the SELFTEST bit 0 step of the config run.
- During a reset: READY low, BVALID and RVALID low in a host reset, ``link_out_flit`` idle in a fabric reset. After
  ``fab_rst_n`` falls, READY may be high at the first three ``host_clk`` edges, at the fourth only if ``fab_rst_n``
  fell less than 3 ns before the first (the interface's 1 ns and the unit delays of the kit's cell models), and is then
  held low until 3 ``host_clk`` cycles after the release, whatever the length of the reset.
- A watchdog: a limit of 4 ms of simulated time, and 40,000 fabric cycles without a response while one is due, both
  at the rated clocks and stretched when the clocks are slower.

Replay timeline
~~~~~~~~~~~~~~~

Edges are counted as in the interface document, from the NACK in the link input register at edge 0. The fabric model
decides when it sends a NACK whether the block must act on it. It is ignored when it names the replay in progress
(the marker for it is still on its way, or more than four flits of that replay are still to come), and not judged
when that replay ends within four cycles of it. For every other NACK, REPLAY(E) must be in ``link_out_flit`` at edge
3. A marker that names the next flit to be sent ends the check. Otherwise the first replayed flit must come at edge 5,
or at edge 6 when a new flit of ours was at edge 2, and no sequenced flit may come before that slot. Every run
accepts the first replayed flit up to edge 7, the interface document's bound of 7 cycles. Only the last steps of the link_errors
run hold it to the exact slot, because the block misses that slot in two cases (see Deviations).

ACK deadlines
~~~~~~~~~~~~~

For each node the fabric model keeps the packets that the block has accepted and not yet acknowledged. A packet
counts from the cycle its tail leaves the fabric. An ACK that covers it is due ``ack_timeout`` cycles after the first
of them, or as soon as ``ack_count`` flits are waiting, whichever comes first. On top of that, the bench allows the
pipeline of the block and a wait behind our other flits:

.. list-table::
   :header-rows: 1

   * - Allowance
     - Cycles
   * - Tail flit through the link input register, checker and ACK generator to ``link_out_flit`` (seen as 8 when
       the link is idle)
     - 8
   * - One packet of ours that had already started, and the cycle in which it started
     - 20
   * - ACKs of the other 15 nodes and a NACK ahead of it, one cycle each
     - 16
   * - Total
     - 44

The interface allows more: two cycles for each other control flit and one for each replayed flit sent meanwhile
(Lonavala-NIU interface, Link protocol, Our stream). The runs allow 100 cycles, because the block lets new packets
start between ACKs that are due. The last steps of the link_errors run hold it to 44, tighter than the interface, and
the block meets that in those steps. A node is not judged from an error or a replay on its stream, or a lost ACK, until
everything it has sent is acknowledged, nor across a fabric reset or a change of ACK_COALESCE. The figure
``ack_wait_max`` is the longest time from a due point to its ACK in the run.

Runs
----

A run is selected by ``+test=NAME`` and ``+seed=N`` (default 1). ``+period_ns`` sets the ``fab_clk`` period (12.0 ns)
and ``+host_period_ns`` the ``host_clk`` period (13.333 ns). ``scan_clk`` runs at 40 ns. The three clocks are free and
unrelated, and ``scan_mode`` and ``scan_en`` stay 0. The runs were sized at the rated clocks, and at other periods
(see Clock rates) their waits and limits follow the clock that does the work.

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
     - Figures
   * - ``workload``
     - 80 back-to-back 16-beat writes (a narrow, an unaligned and partial-strobe ones among them), then 192 writes and
       192 reads of 16 beats at full rate, answered by eight nodes; from release 1.5 on, then 40 bursts of sustained
       16-beat reads (section Release 1.5).
     - ``write16_cycles`` (must be 17), ``write16_strobe_cycles``, ``write_beats_per_host_cycle``,
       ``mixed_write_beats_per_host_cycle``, ``mixed_read_beats_per_host_cycle``, ``out_flits_per_cycle``,
       ``in_flits_per_cycle``, ``workload_start_ns``, ``workload_end_ns`` (the window for power), and from release 1.5
       on ``read_beats_per_host_cycle``
   * - ``idle``
     - Reset and link init, then 2,500 fabric cycles with nothing to do: no sequenced flit, no output moves. One read
       and one write afterwards.
     - ``idle_start_ns``, ``idle_end_ns``, ``idle_control_flits``
   * - ``bursts``
     - FIXED, INCR and WRAP 2/4/8/16 in every size and several lengths, aligned and unaligned, with lane, partial and
       random strobes. Every burst-check error, mixed with good bursts of the same ID, among them an INCR of three
       8-byte beats at 0x4FF0, which crosses 4 KB. WLAST on the wrong beat. One ID to one node and one ID to two nodes
       of different latency. Random bursts under READY backpressure and VALID gaps, with W sometimes ahead of AW.
     -
   * - ``link_errors``
     - Toward the block: single and double check-bit and framing errors in data, tail and header flits, a damaged
       header with and without a packet behind it, a damaged header of one node with another node's packet right
       behind it, a burst of errors in one packet, a damaged REPLAY marker, a duplicate packet, a damaged ACK, the
       fabric's last ACK lost, our last ACK to a node lost. From the block: the same errors on our flits, a burst of
       errors, one damaged flit among three 16-beat writes, three NACKs for one error, the same NACK again in the
       middle of its replay, a NACK for a later flit during a replay, a marker-only replay, a timeout replay during
       which the fabric's ACK arrives, a flit lost without a NACK (replay timeout), a lost REPLAY marker, the 508-flit
       window with acknowledgements held back, and the window filled to exactly 492 flits (28 writes of 17 flits and 16
       single-beat reads), where a waiting 16-beat write must not leave before an ACK comes. Then random faults both
       ways. Last, the exact slots (see Deviations).
     - ``nack_to_replay_cycles``, ``replay_latency_max``, ``unacknowledged_max``
   * - ``multi_source``
     - A 16-beat read from node 4 with beat 6 damaged while node 9's whole answer arrives before node 4's replay: the
       host must see node 9's beats first. A replay that resumes inside our write packet. A marker inside an open
       packet. 144 reads and 36 writes answered by all 16 nodes at three ACK_COALESCE settings (4 flits or 64 cycles,
       31 flits or 40 cycles, every packet), each node's ACKs held to their deadlines. 48 reads from six nodes with
       random faults.
     -
   * - ``host_reset``
     - A host reset of 4 ``host_clk`` cycles swept over the cycles of a write packet on the link (20 steps) and of a
       read response (44 steps at the rated clocks, more when ``host_clk`` is slower). Three reads and a write of ID 5
       to a slow node 9 reset in six places, followed by new requests of ID 5 to node 9 and to node 2. A read and a
       write of every ID outstanding at node 9 at a host reset, then every ID again. Six resets in mid-traffic. The
       write on the link must finish with its own beats, no stale answer may reach the host, and an access offered at
       the release is taken in the first READY cycle.
     -
   * - ``fab_reset``
     - A fabric reset of 4 ``fab_clk`` cycles swept the same way, four in mid-traffic with slow reads outstanding,
       a LINK_READY of another epoch, a LINK_INIT that the fabric ignores once, LINK_READY held past our NACK timer,
       trains of reads and writes with the reset at 24 phases of the fall of READY, and the stale-epoch case (a slow
       read to node 3 with ID 3, a reset, a new read to node 3 with ID 3, and the old answer sent after LINK_READY).
     -
   * - ``both_resets``
     - Both resets at their minimum lengths in five overlaps and one case where the fabric reset starts just after
       the host reset ends, in mid-traffic and when idle.
     -
   * - ``config``
     - Every register index, reset values, read and write back, counters and STATUS for dropped, corrected,
       uncorrectable, framing, NACKed and replayed events, FAULT and STATUS clearing, SELFTEST bit 1 (exactly one
       corrected check-bit error at the fabric), SELFTEST bit 0 (``fault_shadow`` within 8 cycles of our next flit),
       a configuration packet from node 7. The receive buffer filled with unrequested answers (below).
     -
   * - ``wake``
     - After 300 idle cycles: a single read and a single write (taken at once, as fast to the link as when warm), a
       configuration read arriving first, an unrequested answer, and each reset alone and both together when idle.
       Then the same checks at every offset across the closing of the gated branches: a read, a write and a write
       whose W beat comes before its AW at 0 to 13 ``host_clk`` cycles after the previous answer (ACKs sent per
       packet), configuration reads at 0 to 79 ``fab_clk`` cycles after the previous one, and each reset alone at
       such offsets.
     -
   * - ``pause``
     - A 16-beat write whose W beats stop for 2 us (before the first beat, in the middle and before the last) while
       eight reads complete; the write packet leaves only after its last beat, in 17 or 19 cycles. Writes of 1, 2, 4
       and 16 beats whose last beat is held back for 600 ns, with reads to a slow node outstanding and six more reads
       offered from six cycles before that beat to one after it. Both pauses are stretched with the slower clock.
     -
   * - ``random``
     - 400 random bursts, random node latencies, backpressure, idle and control flits inside the fabric's packets,
       error responses, reordering across IDs, and random faults in both directions, with ``+seed``.
     -

Every run also prints ``ack_wait_max``. Outside the figures, a run with resets prints
``ready_return_host_cycles_max``, the longest time from a release to READY on AW and AR, and the workload run prints
``write_beats_per_fab_cycle``.

Receive buffer full
~~~~~~~~~~~~~~~~~~~

The host holds RREADY low while 16 reads of 16 beats are answered, so the buffer keeps what the R FIFO can't take.
The fabric then sends unrequested read answers one at a time and COUNT_4 is read after each. Such an answer takes
buffer space until readout drops it, and one that does not fit is dropped and counted at once. 16-beat answers are
sent until one is dropped, then answers of 15 down to 1 beats. The first of these that is taken fills the buffer to
its last word, and the one before it was exactly one beat too long, so at most one of them may be taken and two more
single-beat answers must be dropped. Then RREADY returns and every read must complete with its own data. With
FIFO_DEPTH 20, 17 answers of 16 beats fit, then one of 6 beats.

Reset rules
-----------

A transaction outstanding when a fabric reset starts may still complete with its real answer if its response was offered
to the host within 12 ``host_clk`` cycles of the reset, and otherwise must get SLVERR with zero data for every remaining
beat. A transfer whose handshake edge comes after the fabric reset has started, up to the first cycle in which READY of
its channel is seen low, must get SLVERR. A fabric reset can end before READY has fallen, so the access offered at its
release may be taken there and answered SLVERR, and it is offered again once READY is low. After a host reset, the
transactions from before it are kept aside. Their requests may still reach the fabric within 48 fabric cycles (the
packet being sent), and no answer to them may reach the host. The epoch is 0 after both resets, unchanged by a host
reset alone, and one more after a fabric reset alone. When the fabric reset starts after the host reset has ended, the
block may take the two as one or as one after the other, so LINK_INIT may carry 0 or the old epoch plus one. A new
request may leave on the link before a request of the same ID that a fabric reset failed has been answered. After a
reset, a channel that has 16 transactions owed may keep READY low until they are answered, so its READY is then not
judged. The flit loaded on the edge before a fabric reset is allowed to show on ``link_out_flit`` for one cycle after
the reset starts, and AXI outputs get one ``host_clk`` cycle after a reset edge before they are held to the clock edges.

Clock rates
-----------

``fab_clk`` and ``host_clk`` come from independent PLLs, so ``make rates`` runs every run of each release's design
description (releases 1.0, 1.1 and 1.2, each with its own bench) at seven pairs of periods: ``fab_clk`` at 9.0, 10.0,
12.0, 14.0 and 16.0 ns against ``host_clk`` at 13.333 ns, and ``host_clk`` at 10.0 and 20.0 ns against ``fab_clk`` at
12.0 ns. It also runs release 1.2's directed window run on release 1.1's RTL at the same pairs, and the root-gate
testbench's four runs on releases 1.0, 1.1 and 1.2 (343 runs in all). A run passes with ``BENCH PASS``. The runs listed in ``tests/cases/rates_expected.txt`` must instead fail, each with the text that the
list gives in its error line, because releases 1.0 and 1.1 keep their window deviation (see Deviations).
``scripts/rates_summary.py`` judges every run against the list, fails on a listed run that is missing, and counts the
``SKIPPED:`` lines of each run. ``make test-rates-summary`` shows it failing on a listed run that passed and on one
that failed with other text. ``make rates-ci`` runs ``host_reset``, ``fab_reset`` and ``both_resets`` of the three
releases at 10.0 and 16.0 ns ``fab_clk`` and at 20.0 ns ``host_clk``.
``make test-rates`` runs ``fab_reset`` at all seven pairs on ``tests/cases/link_init_half_timer.patch``, where LINK_INIT
repeats after half the NACK timer, and passes only when every pair fails on the repeat.

A wait or limit that the runs count in ``fab_clk`` cycles, but that also covers work on the host side, grows by as
much as ``host_clk`` is slower against ``fab_clk`` than at the rated clocks. Times set in ns for work in both domains
(the pauses of the pause run and the watchdog) stretch with the slower clock, and the reset windows of the reference
model are counted in ``host_clk`` cycles. Three checks hold a figure that the interface document gives only over a
range of ratios (Lonavala-NIU interface, Clock ratio). Outside it the run prints a line starting ``SKIPPED:`` with the
reason and checks what the interface does give there.

.. list-table::
   :header-rows: 1

   * - Check
     - Held while
     - Otherwise
   * - Back-to-back writes at 0.5 beats per ``host_clk`` cycle or more
     - the ``fab_clk`` period is at most the ``host_clk`` period
     - 0.5 beats per ``fab_clk`` cycle or more
   * - 0.5 flits per ``fab_clk`` cycle or more each way in the mixed phase
     - the ``host_clk`` period is at most twice the ``fab_clk`` period
     - not checked
   * - READY back within 64 ``host_clk`` cycles of the later release
     - the ``fab_clk`` period is at most 1.8 times the ``host_clk`` period
     - within 10 ``host_clk`` cycles plus 29 ``fab_clk`` cycles

The first rate runs failed on the steps below, each of which passed at the rated clocks by the order of events alone.
The last two are faults of the fabric model that showed only with seed 3, which the design description does not run,
at ``fab_clk`` periods of 9.0 and 10.0 ns.

.. list-table::
   :header-rows: 1

   * - Case
     - Failure at other ratios
     - Run and step
   * - LINK_INIT repeat timed across two epochs
     - The fabric model kept ``link_up`` from the epoch before when it ignored a LINK_INIT, so the wait for the link
       ended at once and the gap was measured to the last LINK_INIT of the case before (126 to 239 cycles against a
       NACK timer of 256, at every ``fab_clk`` period but 12.0 ns). A fabric reset now ends the model's link, and the
       gap is taken between the first and second LINK_INIT of the new epoch.
     - fab_reset: a LINK_INIT that the fabric ignores once, at seven pairs of periods in ``make rates`` and three in
       ``make rates-ci``; ``make test-rates`` on the bad copy
   * - READY still high after a short fabric reset
     - A fabric reset of 4 ``fab_clk`` cycles shorter than three ``host_clk`` cycles ends before READY falls. The
       access after the reset was then taken at a falling edge and answered SLVERR, READY's return was never seen, and
       a drain ended before LINK_READY. The access is now offered again once READY is low.
     - fab_reset, both_resets and wake: every access after a fabric reset
   * - The transfer of a READY-fall case overtaken
     - With the fabric reset over before the case's AR was on its channel, the access after the reset went ahead of
       it, and AR landed in the last READY cycle at 3 of 5 phases at 20.0 ns ``host_clk``.
     - fab_reset with ``+ready_fall`` (release 1.1)
   * - Reads inside a W pause of 2 us
     - Eight reads of 8 beats need more than 2 us at 20.0 ns ``host_clk``. The pause now stretches with the slower
       clock.
     - pause
   * - A read response swept in ``fab_clk`` steps
     - 44 steps end before the host has taken all 16 beats when ``host_clk`` is slower. The sweep now covers 20
       ``fab_clk`` cycles and 22 ``host_clk`` cycles.
     - host_reset and fab_reset
   * - Stream position after a damaged REPLAY marker of ours
     - The model rewound its count of our stream only on a marker it received intact. When a timeout's marker was
       damaged, the replayed flits counted as new ones, and after the next replay 34 new flits were still taken as
       replayed, so a new flit at edge 2 was missed and the exact-slot step wanted the first replayed flit at edge 5
       where the block rightly sent it at edge 6 (link_errors, seed 3, 9.0 ns). The marker as sent now rewinds the
       count as well.
     - link_errors: replay timelines; with seed 5 at 10.0 ns one more timeline is now checked
   * - A damaged replay of a packet the block already holds
     - A node replayed a packet after our ACK of it was lost, and the replayed tail was damaged. The block, holding
       the packet, dropped the copy as a duplicate, but the model marked the packet as not received and failed the
       block's next ACK of the node as covering it (link_errors, seed 3, 10.0 ns). A packet now stays held once a
       clean copy arrived while every earlier packet of its node was held.
     - link_errors: ACKs never over a damaged packet; in release 1.2 also a case of its own (Release 1.2, Held
       packet)

Results of ``make rates`` on both releases in the ``make signoff`` run at acbb651, with the figures of the workload
run and the longest return of READY after a host reset (release 1.1 gives the same figures):

.. list-table::
   :header-rows: 1

   * - ``fab_clk`` (ns)
     - ``host_clk`` (ns)
     - Runs passed, 1.0 and 1.1
     - Write beats per ``host_clk`` cycle
     - Write beats per ``fab_clk`` cycle
     - READY after a host reset (``host_clk`` cycles)
   * - 9.0
     - 13.333
     - 12, 12
     - 1.000
     - 0.675
     - 16
   * - 10.0
     - 13.333
     - 12, 12
     - 0.989
     - 0.742
     - 19
   * - 12.0
     - 13.333
     - 12, 12
     - 0.966
     - 0.870
     - 21
   * - 14.0
     - 13.333
     - 12, 12
     - 0.843 (skipped)
     - 0.885
     - 23
   * - 16.0
     - 13.333
     - 11, 11 (link_errors, see Deviations)
     - 0.738 (skipped)
     - 0.886
     - 26
   * - 12.0
     - 10.0
     - 12, 12
     - 0.738 (skipped)
     - 0.886
     - 26
   * - 12.0
     - 20.0
     - 12, 12
     - 1.000
     - 0.600
     - 15

Root gate testbench
-------------------

Gating changes no behaviour at the ports, so ``tb_lonavala_niu`` can't see whether a root gate ever closes. A second
testbench, ``tb_lonavala_niu_gating``, uses the same reference model and binds a probe into every instance of the kit's
clock gate cell (``sky130_fd_sc_hd__dlclkp_1``). The probe finds the controllers' gates by instance name
(``u_fab_occ.u_fast_gated_gate``, ``u_fab_occ.u_fast_on_gate``, ``u_fab_occ.u_scan_gate`` and the same in
``u_host_occ``), which the RTL and the flattened netlist of the mutant check share, and counts the edges at their
outputs. Because it reaches inside the design it is an extra bench of the sign-off configuration. It counts for
coverage and mutants, but does not run on netlists and does not count at a release.

A domain is active while an AXI VALID is high in either direction, a transaction is queued or outstanding, a
configuration access is waiting, a reset is asserted or ``scan_mode`` is 1. The fabric domain is also active while a
flit other than idle is on ``link_in_flit`` or ``link_out_flit``. The interface document gives no bound on when the
gates close, so the limits below are the bench's own, with a margin over what the RTL needs.

The bench samples each domain at the falling edges of its clock. A reset of either domain counts as activity of both
from the moment it asserts, whatever the phase of the clocks: the bench keeps each assertion, with the gate's edge
count at that moment, until the domain's next sample. Edges before the reset are then judged against the quiet count
as any edge is, and the reset ends the count, so the edges it opens are not judged as running without activity. (The
bench first read the resets only at its samples, and a reset that asserted after a falling edge and opened the gate at
the next rising edge was faulted; run record The root-gate bench's reset race.)

.. list-table::
   :header-rows: 1

   * - Check
     - Limit
     - RTL
   * - Last edge of the gated branch after the domain's last activity
     - 32 cycles of its clock
     - 20 in the host domain (after a reset), 15 in the fabric domain
   * - First edge of the gated branch after AWVALID or ARVALID (host) or an incoming flit (fabric), once it has been
       stopped for 32 cycles
     - 3 cycles
     - 1
   * - At the end of every idle period, both gated branches stopped
     - 64 cycles without an edge
     -
   * - Edges of each scan gate while ``scan_en`` is high for 4 + N ``scan_clk`` cycles, and of each fast gate
     - exactly N and 0
     - N and 0
   * - Pulses in a capture, on both fast gates of the named domain and of the other domain
     - exactly 2 and 0
     - 2 and 0
   * - Outputs after a reset asserted while its clock is stopped low
     - ``fault_shadow`` 0 and ``link_out_flit`` idle (fabric), every AXI READY and VALID 0 (host)
     -

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
   * - ``idle``
     - Link init, then two reads and two writes of 1 to 13 beats, each after an idle period, a configuration read from
       node 15, which must not open the host domain's gate, and 24 reads and 24 writes to ten nodes.
   * - ``resets``
     - Each reset alone while idle, each followed by an access. Then each reset with its clock stopped low:
       ``fab_rst_n`` with ``fault_shadow`` set by SELFTEST bit 0, and ``host_rst_n`` with a read beat offered and
       RREADY low.
   * - ``capture``
     - Four scan patterns as the SoC test controller runs them, with capture in the fabric, host, host and fabric
       domain and 24 or 8 shift cycles. Test is then left with both resets, and reads and writes must complete.
   * - ``reset_phases``
     - Each reset asserted at eight phases of its own clock's period, (k + 0.5)/8 of a period after a falling edge,
       each time after an idle period that leaves both gated branches stopped: ``host_rst_n`` against ``host_clk``,
       ``fab_rst_n`` against ``fab_clk``, and both together (as after test) against each clock, 32 resets in all,
       then a read and a write.

Every run prints, for each domain, how often its gated branch closed, the longest time from the last activity to
its last edge, and the longest time from a request to its first edge; ``reset_phases`` also prints each reset with
its phase. The bench takes ``+period_ns`` and ``+host_period_ns``, and its four runs are part of ``make rates`` on
releases 1.0 to 1.2.

``make gating-phases`` runs ``reset_phases`` on release 1.2's sources three ways and judges each: with the watch
as it was before the fix (``tests/cases/gating_old_watch.patch``) it must fail at 12.0 ns, with the bench as it
stands it must pass at 12.0, 11.0 and 10.0 ns, and with the host controller's wake input held at 1
(``tests/cases/gating_host_wake_held.patch``) it must fail on the host gated branch. It is part of CI.

Protocol model counterexamples
------------------------------

Each counterexample and rule of the link protocol models is a directed step of a run.

.. list-table::
   :header-rows: 1

   * - Case
     - Run and step
   * - Lost last ACK on our receive side: REPLAY(A, 0) below E brings ACK(A, 0) again
     - link_errors: node 13's only answer, our ACK to it dropped; one timeout replay of node 13 and the ACK again
       within the ACK deadline of the marker
   * - Lost last ACK on the transmit side
     - link_errors: the fabric's only ACK of a read damaged; exactly one timeout replay, and the fabric acknowledges
       again on the marker
   * - Double LINK_INIT
     - fab_reset: LINK_READY held 40 cycles past our NACK timer; the repeated LINK_INIT carries the same epoch, its
       second LINK_READY arrives after traffic has started and must reset nothing, a LINK_READY of another epoch in
       mid-traffic is ignored, and no request leaves before the LINK_READY of the current epoch
   * - A marker closes an open packet (E = 2: H(11, 2), REPLAY(11, 2), H(11, 2), T(11, 3))
     - multi_source: one commit, no NACK, one beat to the host
   * - ACK during a replay
     - link_errors: REPLAY_TIMEOUT 64, the fabric's ACKs 150 cycles late; its ACK on the marker frees the whole packet
       while it is replayed, and every flit must still be replayed
   * - NACK restart with a larger E
     - link_errors: the third replayed flit damaged; the replay restarts at E + 2
   * - Repeated NACK during a replay
     - link_errors: a NACK for the header of a 17-flit write, and the same NACK 5 cycles after its marker; one replay
   * - Marker-only replay
     - link_errors: one of our ACKs damaged after everything was acknowledged; the fabric NACKs the next flit to be
       sent and must get a REPLAY marker alone
   * - Unattributable error
     - link_errors: damaged headers with no packet behind, with a packet of the same node behind (NACK at its
       header) and with another node's packet behind (no NACK, timeout replay of the first node only)
   * - R2, one bad flit in a 16-beat write
     - link_errors: flit 8 of the first of three back-to-back writes damaged; one NACK and one marker

Mutants
-------

The sign-off mutant check draws 30 mutants over all modules and 20 more in control logic. With both testbenches it
catches 27 of the 30 (the bar is 26) and 18 of the 20 (the bar is 14). A release counts the top-level testbench alone,
which catches 24 of the 30 and 17 of the 20, so it meets the control bar and misses the bar over all modules by two.
The second pair of figures comes from the same check on a copy of the sign-off configuration without the root gate
testbench. The draw follows the text of the RTL, so it moved slightly with the last change of the AXI slave.
Releases 1.1 and 1.2 reach 27 and 26 of 30 with both testbenches, and the 100 MHz grade, which draws from release
1.2's sources, 26 of 30 and 18 of 20 at 10.0 ns; the compact derivative, with release 1.2's sources and periods,
26 of 30 and 18 of 20 in the derivative's sign-off run. In each, the root-gate testbench catches the host wake's hold
register inverted, which holds the host gate open through every idle period (mutant 16 of the draw).

The survivors of the top-level testbench in the current draw are these.

.. list-table::
   :header-rows: 1

   * - Survivor
     - What it changes
     - Steps tried
     - Result
   * - Host wake: the hold register inverted (all modules)
     - The host domain's gated branch stops as soon as the activity terms fall, instead of eight cycles later, and
       runs on through a long idle period.
     - wake, offsets: a read, a write and a write with W first at 0 to 13 ``host_clk`` cycles after the previous
       answer, and a host reset at each offset. The RTL closes the gate about 9 cycles after the answer, so the steps
       find it open, closing and closed.
     - Survives. Every register of the host domain on the gated branch either is covered by an activity term while
       it can change or settles in the cycle in which the terms fall, and the host tracker registers its lookups again
       once the gate opens. The hold is a margin for the late enable of the gate latch, not a function.
   * - Fabric wake: the AW term stuck at 1, and the replay controller's busy stuck at 1 (all modules)
     - The fabric domain's gated branch never stops.
     - wake, offsets: configuration reads from node 15 at 0 to 79 ``fab_clk`` cycles after the previous answer, and a
       fabric reset every 6 cycles over the same range. The RTL closes the gate about 40 cycles after the answer, once
       our ACK to node 15 has left.
     - Survives. Gating changes no behaviour at the ports, so a gate that stays open can't be told from one that
       closes. The root gate testbench catches both.
   * - Reset bridge: the acknowledge term of the flush request stuck at 1 (drawn once in each draw)
     - The flush request stays high until the host's request falls, instead of falling with the acknowledge.
     - host_reset, fab_reset and both_resets, with READY and the first access after every reset, and the resets of
       the wake offsets
     - Survives. The request only holds back packet starts, and so does the fabric side's READY of the handshake.
       READY falls on the edge on which the acknowledge can first rise, because both follow the request seen a cycle
       earlier, and rises two cycles after the request has fallen. While the acknowledge is 1, READY is 0, so the
       term changes nothing from any reset on.
   * - Receive checker: the configuration request register without reset (all modules)
     - Nothing after a reset
     - config
     - Survives. Every field is loaded in every cycle, and the register is read only with its valid bit, which is
       reset and set on the same edge as the fields.
   * - Host clock controller: the fast-open register without reset (all modules)
     - Only the scan side reads the register, through its synchronizer, while ``scan_mode`` and ``scan_en`` are 1.
       It takes its next value at the first ``host_clk`` edge after a reset.
     - Every run from the all-ones start of the mutant check and from two random starts
     - Survives. In functional operation the scan side is held clear. The register differs only while ``host_clk``
       stands still after a reset during shift, and there the mutant lets the scan side take the clock while the RTL
       waits for a ``host_clk`` edge. No check from the interface document can fail the mutant, and the test procedure
       never does this.
   * - AXI slave: READY inverted in the stale mark of the AR skid register (control)
     - Nothing reachable
     - fab_reset, reset at 24 phases of the fall of READY
     - Survives. The skid register is loaded only while the AR FIFO is full and the read table is not, which can't
       happen while FIFO_DEPTH (20) is above the 16 outstanding reads. Coverage lists its lines as never reached.
   * - Host clock controller: the capture-start term stuck at 0 (control)
     - No capture pulses in the host domain
     - None, since this testbench keeps ``scan_mode`` at 0
     - Survives here and is caught by the root gate testbench (capture). A capture shows only in the scan chains,
       which the RTL does not have (its scan outputs are 0 until the chains are stitched), and test ends with both
       resets.

To check these arguments, a copy of the testbench that prints every change of every output was run on the RTL and
on each of the six survivors of the draw over all modules, in all twelve runs with the wake offsets, from the all-ones
start and from two random starts. The outputs matched in every cycle. Three of the six change nothing after a reset in
functional operation and three only move a root gate, so the bar over all modules can't be met by the top-level
testbench alone, and a release run fails its mutant check.

Earlier survivors of the top-level testbench, and the steps that catch them:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Step aimed at it
     - Result
   * - ACK generator: ``ack_pick == n`` stuck at 1 for node 9's ACK sent
     - multi_source, answers from every node: a waiting ACK of node 9 is lost when another node's ACK leaves, and
       its deadline fails
     - Caught (multi_source)
   * - Receive checker: the head word count of a packet one short
     - config, receive buffer full: an answer one beat too long, and then single-beat answers, would fit
     - Caught (config)
   * - Replay controller: ``!marker_pending`` stuck at 1
     - every run's replay timeline: a control flit of ours takes the marker's slot at edge 3
     - Caught (config)
   * - Receive checker: busy stuck at 1
     - root gate testbench: the gated branch must stop within 32 cycles of the last activity
     - Caught (every run of the root gate testbench)
   * - Transaction tracker: the AW beat count one short
     - link_errors, window filled to 492 flits: the count also sizes the window check, so the waiting 16-beat write
       leaves with 509 flits unacknowledged
     - Caught (link_errors). The packet itself never leaves before its last beat, because the AXI slave pushes the
       AW entry together with the last W beat, never before it.
   * - Transaction tracker: the orphan count of one entry (writes with ID 10) never decremented
     - host_reset, every ID again after a host reset: the new write of ID 10 is never answered
     - Caught (host_reset)
   * - Reset synchronizer of the fabric domain: the second stage without its asynchronous reset
     - root gate testbench, resets: a fabric reset while ``fab_clk`` is stopped must clear ``fault_shadow``
     - Caught (resets, and fab_reset since the last change of the AXI slave)

Release 1.1
-----------

Release 1.1 drives AWREADY, WREADY and ARREADY from flops that load the next value of release 1.0's AND, so the
ports must not change in any cycle. Two checks hold it to that, and two more show that the change did what it was
for: each READY now comes from a flop, and none lost output-budget slack.

Lockstep comparison
~~~~~~~~~~~~~~~~~~~

``make lockstep`` builds copies of both releases with every module renamed (``frozen_`` for release 1.0,
``patched_`` for release 1.1, sharing ``niu_pkg``) and puts them under a wrapper named ``lonavala_niu``, which
the benches instantiate unchanged. Release 1.1 drives the ports, and release 1.0 runs beside it on the same
inputs. Every output port is compared continuously: a difference fails when it lasts past the time step in which it
appears, since the two copies settle through delta cycles in a different order. The run fails on any difference,
naming the port, its start, its length and both values, and also when the bench fails, when the simulator exits
with an error, or when the run ends without its verdicts.

The runs are functional only (``scan_mode`` 0):

- every run of this bench that release 1.1's ``design.json`` lists, seeds included;
- the root gate testbench's ``idle`` and ``resets`` runs (its ``capture`` run is in test mode);
- the four-state check from unknown flops, with payloads at 0 and unknown, and from three random start states.

From a random start state the two copies draw different values, which the resets clear at the first edges of their
clocks. Those runs compare from the second rising edge of both ``host_clk`` and ``fab_clk``, and fail if either
reset has been released by then. Release 1.0's clock gate cells are a renamed copy of the kit's, so that the root
gate testbench's probes count release 1.1 alone.

``make test-lockstep`` runs the same comparison on two bad copies of release 1.1 and passes only when each fails
with a reported difference. In ``tests/cases/eco_ready_late.patch`` WREADY's flop loads the beats-owed flags'
current values, a cycle late. ``tests/cases/eco_gate_no_wake.patch`` drops the wake term from the rebuilt root gate
enable, as a survivor of the sign-off mutant check did, so that the table-full flags' next value is their current one.

On release 1.1 the comparison finds no difference in any run. On the first bad copy the first difference is on
``axi_wready`` at 519.059 ns, in every bench run. The second differs on ``axi_arready`` in 9 of the 15 bench and root
gate runs, while the bench itself passes all of them: READY is 1 a cycle too long, which the AXI rules allow, so only
the comparison with release 1.0 shows it. That survivor is therefore caught here and not by the bench.

With the rebuilt enable held at 1 instead, the comparison still passes. In functional mode no entry is allocated or
freed while the host gate is closed, so that half of the term rests on the argument in Lonavala-NIU plan, section
Release 1.1: READY outputs from registers.

READY-fall run
~~~~~~~~~~~~~~

Release 1.1's bench adds the ``ready_fall`` cases, which run after the fabric reset run (``+test=fab_reset
+ready_fall``, since the design description allows twelve runs) or alone (``+test=ready_fall``). One transfer waits on AW, on W in the middle of a 16-beat burst, or
on AR, and a fabric reset of 4 ``fab_clk`` cycles is asserted at five phases of ``host_clk`` while the transfer's
VALID rises at seven steps from about two cycles before the reset to four after it (35 cases a channel). A monitor
records the last ``host_clk`` edge at which each READY was still high after the reset asserted, and whether a
handshake took place there. The run fails unless each channel's handshake lands on that edge at least once. Each
case must then complete: a transfer accepted after the reset asserted, and a write whose beats were still arriving,
with SLVERR, a transfer accepted once READY is back without it. The access offered at the reset's release must be
taken in the first READY cycle, and nothing may be left outstanding.

``make test-ready-fall`` shows the run failing on ``tests/cases/eco_ready_fall_lost.patch``, where READY stays high
one cycle after the slices stop accepting. The run does not check which edge is the last one with READY high. The
notes it prints give that edge and the reset time, and the interface document's edge was measured from them. The
lockstep comparison holds release 1.1 to release 1.0's edge in every reset run. A READY that stayed high one cycle
longer while the slices still accept would pass this run and fail the comparison.

Port registers
~~~~~~~~~~~~~~

``make ready-registers`` traces every AXI output of release 1.1's final netlist back from its pin through buffers
and inverters. A port passes when the trace ends at a flop's output after an even number of inverters, because repair
adds inverter pairs as buffers. Any other cell, a tie or an input port fails it. ``make ready-registers-bad`` runs the
same script on release 1.0's final netlist and passes only when it fails there, which it does on exactly the three
READY ports.

READY slack
~~~~~~~~~~~

``make ready-slack`` loads each release's final database with its slow extraction, in one session for func and one
for capture, and takes the worst setup slack at ss into each READY output against the 4.7 ns output budget. It fails
unless all six paths are found and none has less slack in release 1.1 than in release 1.0. ``make ready-slack-bad``
makes the same comparison with the releases swapped and passes only when that fails. The figures are in Lonavala-NIU
plan, section Release 1.1: READY outputs from registers.

Release 1.2
-----------

Release 1.2 sets the transaction tracker's window margin to eight flits, so that no start leaves more than 508 flits
sent and not acknowledged (Lonavala-NIU plan, section Release 1.2: the transmit window of 508 flits). Its bench is
release 1.1's with three additions, and the fabric model gains two settings that are off by default, so releases 1.0
and 1.1 give the same log as before in every run at all seven clock pairs.

The 508 bound
~~~~~~~~~~~~~

At every header of ours, the fabric model counts the flits of ours sent and not acknowledged once that packet is
out: the flits it has received up to the header, plus the rest of the packet, less those up to the last flit that an
ACK or NACK of its own has acknowledged. The fabric has received no flit that the block has not sent, and the block
has taken no ACK or NACK that the fabric has not sent, so the count is never above the block's own. Every run of
release 1.2 fails on a count over 508 and prints the largest count of the run. No run other than the window run
comes near it: at the rated clocks the largest counts are 3 (idle) to 59 (random), and 495 in link_errors before its
window steps.

Window run
~~~~~~~~~~

The design description allows twelve runs, so the window run follows the link error run (``+test=link_errors
+window``), and ``+test=window`` runs it alone. The fabric withholds its ACKs throughout and the replay timeout is
16,000 cycles. With its packetizer idle, release 1.2 lets a packet of F flits start once at most 504 - F flits are
unacknowledged. Whenever the head of a queue that the block picks from fits by that rule, and has been in the block for
40 ``fab_clk`` and 4 ``host_clk`` cycles, some packet must start within 24 ``fab_clk`` cycles. The block takes 8 to 11
from the ACK, and the rest allows for control flits of ours, which go first. The fabric lets ACKs go one flit at a
time, or in larger steps, through a limit that the run moves.

.. list-table::
   :header-rows: 1

   * - Step
     - What it covers
   * - Short writes
     - Five streams of 110 4-beat writes into an empty window, behind four, three, two, one and no reads, so that
       each stream meets the window edge in another phase. The rest then leaves eight flits at a time and every ACK
       follows. Release 1.2 stops at 505 to 508 flits, and release 1.1 takes a write that leaves 509 to 512 in every
       stream. The first stream gives the lockstep comparison's first held start.
   * - Full window
     - 120 requests back to back to nodes 1 to 3: writes of 4 and 1 beats, one of 16 beats in every ten, reads of 4
       beats, and a configuration read after the sixtieth. The window stops at 503 with 75 flits waiting.
   * - Reads behind the writes
     - Six reads join the writes that wait, then ACKs go one flit at a time until all have left. With the read
       compare on the old margin, a second read starts here before the first is in the window count.
   * - One packet at a time
     - A read, writes of 1, 4 and 16 beats, a 16-beat write with strobe flits (19 flits), a configuration read, then
       five of these together, each let out one ACK flit at a time. Each leaves at exactly 504 - F.
   * - Configuration response behind writes
     - 20 rounds: ACKs for 25 flits, a stream of 4-beat writes into the edge, and a configuration read 0 to 19
       cycles after the first start that leaves 490 or more. Each response moves the end of the next stream by two
       flits, so every end point of the stream meets every offset of the read.
   * - Mixed traffic
     - 12 rounds of writes of 1, 4 and 16 beats, with and without strobe flits, and reads, after ACKs for 20 to 31
       flits, with a configuration read in every other round. The rest then leaves eight flits at a time, the ACKs
       resume, and every configuration read must return the ID register.

``make window-run`` runs it on release 1.2 at the rated clocks and passes on ``BENCH PASS``. ``make window-old`` runs
release 1.2's bench on release 1.1's RTL and passes only when the run fails with a start over 508. ``make
test-window`` applies each ``tests/cases/window_*.patch`` to a copy of release 1.2 and passes only when every copy
fails that way. ``make window-rates`` runs it on release 1.2 at the seven clock pairs. At the rated clocks:

.. list-table::
   :header-rows: 1

   * - RTL
     - Verdict
     - First failing line
   * - Release 1.2
     - pass, largest count 508
     -
   * - Release 1.1
     - fail (error limit of 20 reached), largest 512
     - ``window: HEAD_REQ seq 506 of 5 flits leaves 511 flits sent and not acknowledged, over 508`` (short writes)
   * - Margin one short (``window_margin_short.patch``)
     - fail, 12 errors, largest 509
     - ``window: HEAD_REQ seq 536 of 5 flits leaves 509 flits sent and not acknowledged, over 508`` (short writes)
   * - Read compare on the old margin (``window_read_old_margin.patch``)
     - fail, 1 error, largest 509
     - ``window: SINGLE seq 198 of 1 flits leaves 509 flits sent and not acknowledged, over 508`` (reads behind the
       writes)
   * - Configuration compare on the old margin (``window_config_old_margin.patch``)
     - fail, 2 errors, largest 510
     - ``window: HEAD_CFG seq 600 of 2 flits leaves 510 flits sent and not acknowledged, over 508`` (configuration
       response behind writes)

Release 1.1 and each patch also fail at the other six clock pairs. A first version of the run, which had neither the
reads behind the writes nor the configuration sweep, missed the read and configuration patches. A start on the old
margin leaves more than 508 only when it follows another start within the lag of the window count, and the mixed
traffic met that case for the margin one short alone. The read and configuration patches are still caught by one
and two starts, each of which rests on the block's lag of four cycles, so a pipeline change elsewhere could hide
them.

Held packet
~~~~~~~~~~~

The last step of the link error run loses our ACK of a 4-beat read answer from node 11 twice, so the node replays
the answer twice on its timer, the second time with its tail uncorrectable. The block holds the packet, drops both
copies without a NACK and acknowledges after each REPLAY marker. The host must see the answer once, and the fabric
keeps the packet as held, so the ACK that follows the second replay still covers it. With the model's held rule
reverted (a damaged copy always marks its packet as not received), the run fails at that ACK::

  ERROR at 169227.100 ns (fab cycle 14103): ACK(11, 27) covers packet seq 23 that the block never received intact

Results
~~~~~~~

Every run of release 1.2's design description and the window run alone pass at all seven clock pairs (91 runs), with
the window run's largest count at 508 at every pair.

Lockstep comparison with release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 changes only the window compare of the transaction tracker. Until release 1.2 holds a start that release
1.1 takes, both releases therefore hold the same state and must agree at every output in every cycle.
``make lockstep-window`` puts them side by side under ``tests/lockstep/lonavala_niu_window.sv``, built as the
comparison of releases 1.0 and 1.1 is. Release 1.1 takes the ``frozen_`` names and the renamed clock gate, release
1.2 takes the ``patched_`` names and drives the ports, so release 1.2's bench sees and judges release 1.2. Every
output port is compared continuously, as there.

The runs are read from release 1.2's ``design.json``, so a run added to its bench joins without a change here:

- every bench run at the rated clocks (``+period_ns=12.0``, ``host_clk`` at 13.333 ns);
- the root gate testbench's ``idle`` and ``resets`` runs;
- the four-state check from unknown flops, with payloads at 0 and unknown, and from three random start states.

At each edge of release 1.1's tracker clock the wrapper reads both trackers' starts (``cfg_rsp_taken``, ``aw_pop``
and ``ar_pop``). The first start that release 1.1 takes and release 1.2 does not ends the port comparison at that
edge. The hold must then be one that the window compare explains. With F flits in the held packet (two for a
configuration response, one for a read, and header, strobe and data flits for a write) and f the ``tx_window_free``
from which the eligibility flags were registered a cycle earlier, release 1.1 starts when F + 4 <= f and release 1.2
holds when F + 8 > f. Any other hold fails the run, and so does a start that release 1.2 takes and release 1.1 does
not, since the larger margin can only remove starts.

After an explained hold, release 1.1 is followed until the held packet's last flit is in its replay unit's ``sent``,
and the wrapper prints ``sent - base`` there against 508, as it is, zero and negative figures included. The window
steps follow the link error run (``+test=link_errors +window``), and that run must reach a held start. Its first
step, the streams of short writes, gives it at the rated clocks:

.. code-block:: text

   LOCKSTEP WINDOW at 176097.100 ns: release 1.1 starts a write of 5 flits that release 1.2 holds, with 10 free a
   cycle before; once its last flit is counted at 176181.100 ns release 1.1 has 511 flits sent and not acknowledged,
   and passes 508 by 3 flits

The figure depends on the phase in which the writes meet the window edge. When the stream behind no reads came first,
the first held start left release 1.1 at 507 (by -1), so the streams run from four reads down to none, and the first
one gives the overshoot.

The run then goes on to its end, because the bench still judges release 1.2 alone, its check of the 508 bound after
every start included, and its verdict counts. Release 1.1 keeps running with its assertions turned off, since its
inputs now answer release 1.2's outputs.

.. list-table::
   :header-rows: 1

   * - Verdict
     - Meaning
   * - ``LOCKSTEP PASS``
     - Every output equal throughout, and no held start
   * - ``LOCKSTEP HELD``
     - Every output equal up to the first held start, the hold explained by the window compare, and release 1.1's
       figure against 508 taken
   * - ``LOCKSTEP FAIL``
     - A difference before the first held start, a start of release 1.2 alone, a hold that the compare does not
       explain, the figure not taken before a fabric reset or the end of the run, ``scan_mode`` not 0, or a run that
       must reach a held start without one

A run passes when the simulator exits 0, the bench's last verdict is PASS and the comparison's is PASS or HELD. The
directed ``window`` run must reach a held start, and the target fails while release 1.2's ``design.json`` does not
list it.

``make test-lockstep-window`` runs two bad copies of release 1.2 and passes only when both fail as follows.

.. list-table::
   :header-rows: 1

   * - Copy
     - Runs
     - Must fail with
   * - ``tests/cases/lockstep_ack_late.patch``: the ACK coalescing deadline one cycle late
     - all
     - a reported difference
   * - ``tests/cases/lockstep_margin_four.patch``: the window margin back at 4, as in release 1.1
     - ``window``
     - no held start in the run

On release 1.2 the link error run ends ``LOCKSTEP HELD`` with the figure above, and every other run of the two
benches and the five four-state runs end ``LOCKSTEP PASS``: no other run reaches a held start. The full-window step of
the link error run itself uses 16-beat writes of 17 flits, at which both margins stop at the same start. On the copy
with the margin back at 4, the link error run passes its port comparison throughout, fails for want of a held start,
and its bench fails on the 508 bound (``HEAD_REQ seq 787 of 5 flits leaves 511``).

On the late ACK copy all 14 runs of the two benches fail. Thirteen report differences on ``link_out_flit``, an ACK
flit one cycle late (the earliest at 969.100 ns in ``config``), and ``bursts`` fails on a start of release 1.2 alone,
because a control flit waiting to go out holds back a start. The bench itself fails only ``wake``. The five four-state
runs are too short for an ACK timer and pass. The comparison of releases 1.0 and 1.1 gives the same results as
before.

Release 1.4
-----------

Release 1.4 reads ID 0x4E490002, and a write below 64 to REPLAY_TIMEOUT or NACK_TIMEOUT stores 64 (Lonavala-NIU
interface, Configuration registers, and Lonavala-NIU plan, section Releases 1.3 and 1.4: spare cells and a metal-only
revision). Its bench is release 1.2's with three changes. Every ID read expects 0x4E490002. The bench's copy of the
registers records what release 1.4 stores, so after a write of 0 the fabric model's NACK check and the timeout windows
of the link error run work with 64. The timer floor run is added.

Timer floor run
~~~~~~~~~~~~~~~

The design description allows twelve runs, so the timer floor run follows the configuration run (``+test=config
+timer_floor``), and ``+test=timer_floor`` runs it alone.

.. list-table::
   :header-rows: 1

   * - Step
     - What it covers
   * - ID
     - One read, which must return 0x4E490002.
   * - Read-back
     - Each timer written with 0, 1, 63, 64, 65, 0xFFFF0000 and 0x00010041 and read back after each write. The
       expected values are 64, 64, 64, 64, 65, 64 and 65, since bits 31:16 are not stored.
   * - Timeout replay
     - For each write of 0, 1, 63, 64 and 65 to REPLAY_TIMEOUT, a 16-beat write (17 flits) of which the fabric
       acknowledges the first 9 and then withholds its ACKs. The first timeout replay is timed from the last ACK, and
       the second from the last replayed flit of the first.
   * - Repeated NACK
     - For each of the same writes to NACK_TIMEOUT, an uncorrectable data flit in a 16-beat read answer from node 2,
       whose replay the fabric holds back for three NACK periods and 100 cycles. The first two repeats are each timed
       from the NACK before.
   * - LINK_INIT
     - NACK_TIMEOUT written with 0, then a fabric reset in which the fabric ignores two LINK_INITs. Both repeats are
       timed from the LINK_INIT before, and NACK_TIMEOUT must read 256 afterwards.

A monitor samples the link registers a quarter period after each ``fab_clk`` rising edge and counts edges as the
interface document does. An ACK counts at the edge that loads it into the link input register, and our REPLAY
markers, NACKs and LINK_INITs at the edge that loads them into ``link_out_flit``. For a stored value T, each figure
must lie in the window below.

.. list-table::
   :header-rows: 1

   * - Figure
     - Counted from
     - Window
     - Reason
     - Release 1.4, T = 64 and 65
   * - First timeout replay
     - the last ACK
     - T + 1 to T + 7
     - T cycles without acknowledgement progress after the ACK is taken, and the marker leaves within the 7 cycles that
       the interface gives from the link input register to a replay
     - 68, 69
   * - Next timeout replay
     - the last replayed flit
     - T to T + 7
     - the timer does not run during a replay and starts again with it
     - 65, 66
   * - Repeated NACK
     - the NACK before
     - T + 1 to T + 20
     - the NACK timer runs from the NACK that went out, and a control flit of ours waits at most 20 cycles, plus one
       cycle for each replayed flit and two for each other control flit sent meanwhile, none of which this step sends
     - 67, 68
   * - LINK_INIT repeat
     - the LINK_INIT before
     - 257 to 276
     - the same timer at its reset value of 256
     - 259

The interface does not give the fixed part of each figure, so the windows alone would pass a timer that is a few
cycles off for one stored value. The run therefore also holds each kind of figure to one offset over T for every
stored value, with the repeated NACK and the LINK_INIT repeat sharing one, because the timers count fabric cycles and
nothing else on the link moves during the steps. Writes of 0, 1, 63 and 64 must give the same figures, and 65 must
give one cycle more. A timer that is off by the same cycle or two at every value still passes. At T = 64 no two
timeout replays, repeated NACKs or LINK_INITs come closer than 65 cycles.

LINK_INIT is only sent after a fabric reset, which sets NACK_TIMEOUT back to 256, and the block ignores configuration
packets until LINK_READY. No written value can pace LINK_INIT in any release, so the step shows that the write of 0
does not outlast the reset and that the repeats follow 256. The floor's effect on LINK_INIT can't be seen at the
ports.

``make metal-run`` runs the timer floor run on release 1.4 at the rated clocks and passes on ``BENCH PASS`` once the
run has printed its offsets. ``make metal-old`` runs release 1.4's bench on release 1.2's RTL and passes only when
the run fails with a timer floor error. ``make test-metal`` applies each ``tests/cases/metal_*.patch`` to a copy of
release 1.4 and passes only when every copy fails the run with a timer floor or ID error. At the rated clocks:

.. list-table::
   :header-rows: 1

   * - RTL
     - Verdict
     - First failing line
   * - Release 1.4
     - pass, offsets 4, 1 and 3
     -
   * - Release 1.2
     - fail (error limit of 20 reached)
     - ``ID reads 4e490001, expected 4e490002 for release 1.4``, then ``timer floor: REPLAY_TIMEOUT written 00000000
       reads 0, expected 64``
   * - Floor compare at 63 (``metal_floor_at_63.patch``)
     - fail, 6 errors
     - ``timer floor: REPLAY_TIMEOUT written 0000003f reads 63, expected 64``
   * - Floor on REPLAY_TIMEOUT only (``metal_floor_replay_only.patch``)
     - fail (error limit of 20 reached)
     - ``timer floor: NACK_TIMEOUT written 00000000 reads 0, expected 64``
   * - Floor on NACK_TIMEOUT only (``metal_floor_nack_only.patch``)
     - fail, 12 errors
     - ``timer floor: REPLAY_TIMEOUT written 00000000 reads 0, expected 64``
   * - Value 63 stored below the floor (``metal_forced_63.patch``)
     - fail, 18 errors
     - ``timer floor: REPLAY_TIMEOUT written 00000000 reads 63, expected 64``
   * - Value 128 stored below the floor (``metal_forced_128.patch``)
     - fail, 20 errors
     - ``timer floor: REPLAY_TIMEOUT written 00000000 reads 128, expected 64``
   * - Zero detect over bits 31:6 (``metal_detect_wide.patch``)
     - fail, 2 errors
     - ``timer floor: REPLAY_TIMEOUT written ffff0000 reads 0, expected 64``
   * - ID left at 0x4E490001 (``metal_id_0001.patch``)
     - fail, 1 error
     - ``ID reads 4e490001, expected 4e490002 for release 1.4``
   * - Floor at each timer's use (``metal_floor_at_use.patch``)
     - fail, 8 errors
     - ``timer floor: REPLAY_TIMEOUT written 00000000 reads 0, expected 64``
   * - Replay timer 8 cycles early (``metal_replay_timer_early.patch``)
     - fail, 10 errors
     - ``timer floor: REPLAY_TIMEOUT written 0: timeout replay after 60 cycles, outside 65 to 71 for a stored 64``
   * - NACK and LINK_INIT timer at half the value (``metal_nack_timer_half.patch``)
     - fail (error limit of 20 reached)
     - ``timer floor: NACK_TIMEOUT written 0: repeated NACK after 35 cycles, outside 65 to 84 for a stored 64``

The first seven patches change the ECO itself. The floor at each timer's use is the design that the plan first
had, and the read-back alone catches it, since its timers act at 64. The last two leave the registers alone and show
that the timing steps fail on their own. On release 1.2 a write of 0 gives a timeout replay before the fabric has
acknowledged any flit of the write, the next one a cycle after each replay, and a repeated NACK every 4 cycles. The
floor compare at 63 also fails the timing steps, because a write of 63 then replays a cycle earlier than a write
of 0.

``make metal-rates`` runs every run of release 1.4's design description and the root-gate bench's four runs at the
seven clock pairs (112 runs). All pass, and the timer floor figures are the same at every pair. No run of release 1.4
is listed in ``tests/cases/rates_expected.txt``. ``make metal-function`` runs the sign-off command's lock, design and
bench checks on release 1.4's copy, which give ``SIGNOFF PARTIAL`` with the twelve runs passing.

Lockstep comparison with release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 changes the ID and the values that the two timers store, and nothing else. ``make lockstep-metal`` puts
release 1.2 and release 1.4 side by side under ``tests/lockstep/lonavala_niu_metal.sv``, built as the comparison of
releases 1.1 and 1.2 is. Release 1.2 takes the ``frozen_`` names and the renamed clock gate, release 1.4 takes the
``patched_`` names and drives the ports, and every output port is compared continuously. The runs are read from
release 1.4's ``design.json``: every bench run at the rated clocks, the root gate testbench's ``idle`` and ``resets``
runs, and the four-state check from unknown flops, with payloads at 0 and unknown, and from three random start
states. Two exceptions apply.

.. list-table::
   :header-rows: 1

   * - Exception
     - Signal and cycle
     - How it is decided
   * - ID read data
     - ``link_out_flit``, in any cycle after release 1.4's configuration unit has executed a read of index 0
     - Release 1.2's flit is exactly the TAIL with payload 0x00000000_4E490001 and its check byte, and release 1.4's is
       exactly the TAIL with 0x00000000_4E490002 and its own check byte. The pair then counts as equal, and the run
       reports how many such flits it met. Any other difference is reported.
   * - A timer written below 64
     - every output, from the first ``fab_clk`` edge at which release 1.4's configuration unit executes a write of
       index 2 or 3 with bits 15:0 below 64
     - The comparison ends at that edge. Release 1.2 must execute the same write in the same cycle, and at the next
       edge release 1.2 must hold the value written and release 1.4 must hold 64. The run is found by the write
       itself, not by its name. Runs of the tests listed in ``METAL_LOCKSTEP_FLOOR`` (``config``, which carries the
       timer floor run) get ``+lockstep_floor`` and must reach such a write.

.. list-table::
   :header-rows: 1

   * - Verdict
     - Meaning
   * - ``LOCKSTEP PASS``
     - Every output equal throughout, ID read flits aside, and no timer written below 64
   * - ``LOCKSTEP FLOOR``
     - Every output equal up to the first timer write below 64, ID read flits aside, and both releases storing what
       the floor gives
   * - ``LOCKSTEP FAIL``
     - A difference before that write, stored values that the floor does not explain, ``scan_mode`` not 0, or a run
       that must write a timer below 64 without one

On release 1.4 the configuration run ends ``LOCKSTEP FLOOR`` at its first write of 0 (104529.100 ns, REPLAY_TIMEOUT,
release 1.2 storing 0 and release 1.4 storing 64), after 3 ID read flits. Every other run ends ``LOCKSTEP PASS``,
with 29 ID read flits in the link error run, 98 in the wake run, 5 in the random run and 1 in the root gate
testbench's idle run. No other bench run writes a timer below 64.

``make test-lockstep-metal`` runs three bad copies of release 1.4 and passes only when each fails as follows.

.. list-table::
   :header-rows: 1

   * - Copy
     - Runs
     - Must fail with
   * - ``tests/cases/lockstep_metal_ack_late.patch``: the ACK coalescing deadline one cycle late
     - all
     - a reported difference in every bench run
   * - ``tests/cases/lockstep_metal_id_other.patch``: ID 0x4E490003
     - ``config``
     - a reported difference on ``link_out_flit``
   * - ``tests/cases/lockstep_metal_forced_128.patch``: a write below 64 stores 128
     - ``config``
     - the first write of 0 not explained by the floor

On the late ACK copy all twelve bench runs and both root gate runs report differences on ``link_out_flit`` (the
earliest at 969.100 ns in the configuration run), and the five four-state runs, too short for an ACK timer, pass. With ID 0x4E490003 the configuration run reports the ID read
flit at 597.100 ns. With 128 stored, it fails at the write of 0 with release 1.2 storing 0 and release 1.4 storing
128.

Release 1.5
-----------

Release 1.5 mends the read rate and the return path at a fabric reset (Lonavala-NIU plan, Release 1.5). Its bench
is release 1.4's with a sustained read phase in the workload run and bounds on the read and mixed figures. A unit
test of the host side shows the reset race, and the unit tests of the host core and the configuration unit follow
the patched sources (the host core's ``ready_next``, ``clock_open``, ``r_next_valid`` and ``r_next_id`` inputs are
driven, and ID reads expect 0x4E490002).

Read rate
~~~~~~~~~

After the mixed phase has drained, outside the power window, the master keeps four 16-beat INCR reads (AxSIZE 3)
waiting, to nodes 0 to 7 with an ID each, and holds RREADY at 1. The rate is taken over 32 bursts once 8 have
finished, and the run fails if the master runs out of reads inside that window. The run prints
``FIGURE read_beats_per_host_cycle`` and fails when a figure is below its bound. With ``stream_limit(x)`` the smaller
of 1 and x times the ``host_clk`` period over the ``fab_clk`` period, a stream's rate in beats per ``host_clk`` cycle
when the link gives it x beats per ``fab_clk`` cycle:

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Reason
     - At 12.0 and 13.333 ns
   * - ``read_beats_per_host_cycle``
     - 32/33 x ``stream_limit(16/17 x (1 - 1/16))``
     - a 16-beat answer is 17 flits toward the block, and the fabric's ACKs take at most one slot in 16; half a
       ``host_clk`` cycle a burst is allowed, since a whole one is the fault of release 1.4
     - 0.951
   * - ``mixed_write_beats_per_host_cycle``, ``mixed_read_beats_per_host_cycle``
     - 0.9 x ``stream_limit(16/20)``
     - a write and a read take 20 slots of the link toward the fabric (17 write flits, the read request and two ACKs);
       10% covers slots left idle while control flits wait for a packet to end
     - 0.800

The sign-off configuration holds the three figures at FIFO_DEPTH 20 to 0.95, 0.80 and 0.80. The sign-off bench can't
set parameters, so ``make readout-depths`` runs the workload run in the simulator on copies of the top whose
``FIFO_DEPTH`` default is 8, 20 and 24, and ``scripts/readout_depths.py`` fails unless each run ends ``BENCH PASS`` with
every figure at or above its printed bound. ``make readout-depths-old`` runs release 1.5's bench on release 1.4's
RTL and passes only when every depth fails on the read figure, and ``make test-readout-judge`` shows the judge
failing on a log without the read figure.

.. list-table::
   :header-rows: 1

   * - ``FIFO_DEPTH``
     - Release 1.4: reads, mixed write, mixed read
     - Release 1.5
   * - 8
     - 0.640, 0.614, 0.615 (``BENCH FAIL``)
     - 0.986, 0.834, 0.851
   * - 20
     - 0.941, 0.833, 0.852 (``BENCH FAIL``)
     - 0.988, 0.834, 0.851
   * - 24
     - 0.941, 0.833, 0.852 (``BENCH FAIL``)
     - 0.988, 0.834, 0.851

The read bound at the rated clocks clears release 1.4's 0.941, its ceiling of 16 beats in 17 cycles, by 0.010, and
the mixed bound fails release 1.4 at depth 8 alone.

In the sustained phase the link sets the rate and the R FIFO runs nearly empty, so a burst that starts a cycle late
moves the figure by a fraction of a percent. The workload run therefore also drains bursts held in the block. With
RREADY at 0 the master issues 16 reads of 16 beats with 16 IDs, which fill the outstanding table, and waits until
the fabric model has sent every answer and the block has had time to store them. Then RREADY is held at 1, and RVALID
must be 1 in every ``host_clk`` cycle from the first beat of the first burst to the last beat of the sixteenth. Three
rounds take the table's entries in different orders. The run prints ``FIGURE drained_read_gaps`` and fails on any idle
cycle, naming the burst after which it came. The check applies while ``fab_clk`` is the faster clock, since only then
can the block refill the R FIFO faster than the master empties it, and is skipped otherwise. Release 1.5 gives 0 idle
cycles at the rated clocks. Copies of release 1.5's RTL whose lookahead misses one entry of the table (each of the
16 tried) or all of them fail it.

Reset race
~~~~~~~~~~

``tests/unit/tb_niu_host_reset_race.sv`` holds ``niu_host_core``, ``niu_reset_bridge`` and the R and B FIFOs on
free-running clocks. Each case pushes one word and asserts the bridge's fabric reset so that the request is first
sampled at the same ``host_clk`` edge as the new write pointer (skew 0) or one edge after it (skew 1), and checks
from the synchronizers' first stages that the stimulus landed as intended. The word is one of zeros with RRESP 0, or a
mixed word with RRESP OKAY and the data of a good beat at least 24 pushes back, with RLAST 0 or 1 (the R cases only,
since a B entry holds no data). The cases put the word inside a 16-beat burst (six beats taken with RREADY 1 and the
FIFO empty), at the first beat of a burst, and in the B FIFO, 42 cases in three rounds. After the word no beat may be
OKAY, every remaining beat of the read must be SLVERR with data 0 and RLAST on beat 16, and the write response
SLVERR. A case whose word never reaches the FIFO head fails. ``make readout-race`` runs it on release 1.5, and
``make readout-race-old`` on release 1.4's RTL, where it must fail with an OKAY beat.

.. list-table::
   :header-rows: 1

   * - Case
     - Release 1.4
     - Release 1.5
   * - Inside a burst, skew 1, zero word
     - fails three times: ``beat 6 offered OKAY with data 0``
     - passes
   * - Inside a burst, skew 1, mixed word, RLAST 0 or 1
     - fails six times, offered OKAY with the old data (with RLAST 1 the tracker's own assertion fails too)
     - passes
   * - Inside a burst, skew 0; first beat, skew 0 and 1; B entry, skew 0 and 1
     - passes
     - passes

The first beat and the B entry already passed a registered lookup in release 1.4, and a request at skew 0 reaches the
host side before the pointer does. Edited copies of the test, with the skew-0 reset after the edge, with no good beat
far enough back for the mixed word, and with a pushed word other than the expected one, each fail. The test leaves out
the receive buffer, so the readout's word registers, which lose their reset, are not exercised, the mixed word is
not the one that a 24-entry FIFO would hold at that slot (the test's FIFOs have 20 entries), and no case puts the
request two edges after the pointer.

Release 1.6
-----------

Release 1.6 mends the lookup of the next answer on the R and B paths and the end of a response packet at its length
(Lonavala-NIU plan, Release 1.6). Its bench is release 1.5's with three more phases in the workload run and four
receive cases in the link error run, and its unit tests gain the receive cases and a fabric reset with the host
core's read table full.

Reads with one ID
~~~~~~~~~~~~~~~~~

After the read phase of release 1.5, the master keeps four 16-beat INCR reads with ID 5 to node 3 waiting, and the
node answers 1 to 3 cycles after each request and acknowledges at once. The rate is taken as in the read phase, and
the run prints ``FIGURE one_id_read_beats_per_host_cycle`` and fails below the read phase's bound, since AXI lets the
next read of the ID start in the cycle after the last beat. ``make responses-depths`` runs it at ``FIFO_DEPTH`` 8, 20
and 24 with the read figures of release 1.5, and ``make responses-depths-old`` runs the bench on release 1.5's RTL at
depth 20, where the figure must fall below its bound. The sign-off configuration holds it to 0.95.

Write responses
~~~~~~~~~~~~~~~

Drained writes take two rounds. With BREADY at 0 the master issues 16 single-beat writes with IDs 0 to 15 to nodes 0
to 7 (the second round in the other ID order) and waits until the fabric model has sent and had acknowledged every
answer, then 100 ``host_clk`` cycles more. BREADY is then held at 1, and BVALID must be 1 in every cycle until the
16th response is taken. The run prints ``FIGURE drained_write_gaps``, and the check is skipped while ``fab_clk`` is
the slower clock, as for drained reads.

A stream of single-beat writes follows, eight always waiting at the master, with IDs 0 to 7 to nodes 0 to 7 and
BREADY at 1. The rate over 128 writes is printed as ``FIGURE single_write_per_host_cycle`` against a bound of
0.9 x ``stream_limit(1/3)``: a write is two flits toward the fabric and our ACK of its answer at most one more, and
the AXI channels carry one write per ``host_clk`` cycle. The run also counts the cycles in which BVALID is 0 while
the answer of a write not yet taken has been in the block for 10 ``host_clk`` cycles, taking an answer to be in the
block 20 ``fab_clk`` cycles after the fabric sent its TAIL (14 to 15 ``host_clk`` cycles from the TAIL to the B
handshake at the rated clocks, 8 to 10 at a 40 ns ``host_clk``). It prints that count as
``FIGURE single_write_b_idle_waiting`` and fails on any. ``make responses-write-rate`` runs the workload at a
``fab_clk`` of 12.0 ns and a ``host_clk`` of 40 ns, where the link carries about 1.6 writes per ``host_clk`` cycle.

.. list-table::
   :header-rows: 1

   * - Figure (rated clocks unless named)
     - Release 1.5
     - Release 1.6
   * - ``one_id_read_beats_per_host_cycle``
     - 0.842 (bound 0.951)
     - 0.986 to 0.988 at depths 8, 20 and 24
   * - ``drained_write_gaps``
     - 26, 13 idle cycles a round
     - 0
   * - ``single_write_per_host_cycle`` at 12.0 and 40 ns
     - 0.500 (bound 0.900)
     - 0.753 (bound 0.900), listed
   * - ``single_write_b_idle_waiting`` at 12.0 and 40 ns
     - 128
     - 0

Release 1.6's write stream at 40 ns is a listed failure. WREADY follows a registered count of the beats that accepted
AWs owe, so with AW and W offered together the W slice runs dry one cycle in four (AWREADY and WREADY each low in 42
or 43 of 170 cycles, never more than 14 writes outstanding), and the AXI slave, not the B path, sets the rate.
``scripts/write_stream_judge.py`` passes release 1.6's run only when the idle B count is 0 and every failure is that
rate, and ``make responses-write-rate-old`` passes only when release 1.5's run fails with idle B cycles and the rate
below its bound. Both judges fail on ``tests/cases/responses_no_write_figure.log``, a run without the figures
(``make test-responses-judge``).

Flits behind a damaged TAIL
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Four cases in the link error run read three beats from node 10, whose answer the fabric model damages, and send
flits behind it through the model's control queue, so that the first of them follows the TAIL on ``link_in_flit``.
Each case checks the changes of COUNT_1 to COUNT_4, one NACK of node 10 and one replay, no NACK of node 12, and the
read's three beats.

.. list-table::
   :header-rows: 1

   * - Case
     - COUNT_4, release 1.5
     - COUNT_4, release 1.6
   * - Uncorrectable TAIL, then a lone DATA flit
     - 0
     - 1
   * - Uncorrectable TAIL, then HEAD_RSP and TAIL of node 12 with an uncorrectable header
     - 0
     - 2
   * - Uncorrectable DATA flit, then an uncorrectable TAIL, then a lone DATA flit
     - 0
     - 1
   * - Uncorrectable DATA flit, good TAIL, then a lone DATA flit (control case)
     - 1
     - 1

``make responses-receive-old`` runs the link error run on release 1.5's RTL and passes only when it fails on COUNT_4
in the first three cases and on nothing else. The receive checker's unit test has the same cases, damaged control
flits inside a live and a discarded packet, which take no place, and a marker of another node inside a discarded
packet. Its case of packets of the wrong length now counts three dropped flits, where it counted one: the TAIL of the
packet with an extra DATA flit and the TAIL behind the STROBE flit are outside their packets.

The host core's unit test holds AR answers back until the read table is full and a read waits in the AR stage, then
resets the fabric. Its bad input, a read in the AR stage that the reset does not fail, passed the random test once
release 1.6's faster answers changed the traffic, and fails this case.

Deviations
----------

Releases 1.0 and 1.1 do not hold the window of 508 unacknowledged flits at any clock ratio. When starts run back to
back near a full window, the transaction tracker judges a start from a window count that lags the packetizer by up to
four flits, and their margin of four (``WINDOW_MARGIN``) covers that lag against the 512 entries, not against 508
(Lonavala-NIU plan, Release 1.2). That still fits the 512-entry replay buffer, but it is four over the interface's
figure. In their own benches the link_errors step with acknowledgements held back sends 512 flits ahead at a 16.0 ns
``fab_clk``. With seeds 1 to 12 it failed at 5 of 12 seeds at 16.0 ns, 3 at 14.0 ns and 5 with ``host_clk`` at 10.0
ns, always with 512. Its 16-beat writes don't meet the edge that way at the rated clocks, but release 1.2's window
run, whose short writes do, fails on release 1.1's RTL at all seven clock pairs. The RTL of releases 1.0 and 1.1 is
frozen, so these runs are listed to fail in ``make rates`` (``tests/cases/rates_expected.txt``).

Release 1.2 closes the deviation: no start leaves more than 508 in any run at any of the seven pairs.

The last steps of the link_errors run hold the block to the interface's exact slots in three cases that it once
missed: a NACK inside our 16-beat write while ACKs of ours wait for its end (first replayed flit at edge
6), the same NACK twice, the second one cycle later (edge 7 at the latest, as the interface allows), and twelve nodes
answering while eight writes of ours wait (each ACK within its allowance). All three pass since no new packet of ours
starts while control flits are due and the replay's first flit keeps its slot.

The compact derivative
----------------------

The derivative is release 1.2's RTL and benches on another layout, so its benches are release 1.2's, run by the
sign-off command (both testbenches, coverage, mutants, gate-level simulation of the final netlist) and by its own
checks on the final netlist at release 1.2's periods (``make compact-own-checks``): the idle and workload runs of the
power ratio, the pulse check with the layout's settling time of ``scan_en`` and its three-pulse bad input, the
four-state runs and the scan shift through all 14 chains. The layout's own checks and their bad inputs:

.. list-table::
   :header-rows: 1

   * - Check
     - What it holds
     - Bad input that must fail it
   * - ``make compact-floorplan-check``
     - the core as fixed, the die at 1.3, 68 to 72% utilization on the routed layout, each column's three macros in
       bit order at one x, in the column's orientation, top edges on the macro grid, channels of at least 66.46 um,
       the host strip, keep-outs, the packetizer regions and their gap, the pins on their edges and spans, the five
       clock, reset and ``scan_clk`` pins within 0.003 of release 1.2's shares, 14 chains traced from port to port,
       and the layers
     - ``tests/cases/compact_floorplan_bad_settings.tcl`` (60% utilization, an unmirrored receive column, channels of
       80 um, a host strip of 350 um) and ``tests/cases/compact_macro_moved.py`` (the first receive macro turned to
       R0 and the last replay macro moved 3 um down), both in ``make compact-floorplan-bad``
   * - ``make layout-sums``
     - the final DEF and netlist of releases 1.0 to 1.2 and of the grade equal to the clean build of 1efde5a
     - ``make layout-sums-bad``: the sums file with two digits of one sum swapped
   * - ``make compact-equiv``
     - the derivative's final netlist equal to release 1.2's RTL, scan held off
     - none of its own: ``make test-equiv`` (in CI) shows the equivalence checker failing on a changed gate of the
       placed netlist of release 1.0

