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
- During a reset: READY low, BVALID and RVALID low in a host reset, ``link_out_flit`` idle in a fabric reset.
- A watchdog: a limit of 4 ms of simulated time, and 40,000 fabric cycles without a response while one is due.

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
pipeline of the block and the waits that the interface document gives for our control flits:

.. list-table::
   :header-rows: 1

   * - Allowance
     - Cycles
   * - Tail flit through the link input register, checker and ACK generator to ``link_out_flit`` (seen as 8 when
       the link is idle)
     - 8
   * - One packet of ours that had already started, and the cycle in which it started
     - 20
   * - ACKs of the other 15 nodes and a NACK ahead of it
     - 16
   * - Total
     - 44

The runs allow 100 cycles, because the block lets new packets start between ACKs that are due. The last steps of
the link_errors run hold it to 44. A node is not judged from an error or a replay on its stream, or a lost ACK, until
everything it has sent is acknowledged, nor across a fabric reset or a change of ACK_COALESCE. The figure
``ack_wait_max`` is the longest time from a due point to its ACK in the run.

Runs
----

A run is selected by ``+test=NAME`` and ``+seed=N`` (default 1). ``+period_ns`` sets the ``fab_clk`` period (12.0 ns).
``host_clk`` runs at 13.333 ns and ``scan_clk`` at 40 ns, free and unrelated. ``scan_mode`` and ``scan_en`` stay 0.

.. list-table::
   :header-rows: 1

   * - Run
     - What it covers
     - Figures
   * - ``workload``
     - 80 back-to-back 16-beat writes (a narrow, an unaligned and partial-strobe ones among them), then 192 writes and
       192 reads of 16 beats at full rate, answered by eight nodes.
     - ``write16_cycles`` (must be 17), ``write16_strobe_cycles``, ``write_beats_per_host_cycle``,
       ``mixed_write_beats_per_host_cycle``, ``mixed_read_beats_per_host_cycle``, ``out_flits_per_cycle``,
       ``in_flits_per_cycle``, ``workload_start_ns``, ``workload_end_ns`` (the window for power)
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
       window with acknowledgements held back. Then random faults both ways. Last, the exact slots (see Deviations).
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
       read response (44 steps). Three reads and a write of ID 5 to a slow node 9 reset in six places, followed by
       new requests of ID 5 to node 9 and to node 2. Six resets in mid-traffic. The write on the link must finish with
       its own beats, no stale answer may reach the host, and an access offered at the release is taken in the first
       READY cycle.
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
     -
   * - ``pause``
     - A 16-beat write whose W beats stop for 2 us (before the first beat, in the middle and before the last) while
       eight reads complete; the write packet leaves only after its last beat, in 17 or 19 cycles. Writes of 1, 2, 4
       and 16 beats whose last beat is held back for 600 ns, with reads to a slow node outstanding and six more reads
       offered from six cycles before that beat to one after it.
     -
   * - ``random``
     - 400 random bursts, random node latencies, backpressure, idle and control flits inside the fabric's packets,
       error responses, reordering across IDs, and random faults in both directions, with ``+seed``.
     -

Every run also prints ``ack_wait_max``.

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

A transaction outstanding when a fabric reset starts may still complete with its real answer if its response was
offered to the host within 160 ns of the reset, and otherwise must get SLVERR with zero data for every remaining beat.
A transfer whose handshake edge comes after the fabric reset has started, up to the first cycle in which READY of its
channel is seen low, must get SLVERR. After a host reset, the transactions from before it are kept aside. Their
requests may still reach the fabric within 48 fabric cycles (the packet being sent), and no answer to them may reach
the host. The epoch is 0 after both resets, unchanged by a host reset alone, and one more after a fabric reset alone.
When the fabric reset starts after the host reset has ended, the block may take the two as one or as one after the
other, so LINK_INIT may carry 0 or the old epoch plus one. A new request may leave on the link before a request of the
same ID that a fabric reset failed has been answered. After a reset, a channel that has 16 transactions owed may keep
READY low until they are answered, so its READY is then not judged. The flit loaded on the edge before a fabric reset
is allowed to show on ``link_out_flit`` for one cycle after the reset starts, and AXI outputs get one ``host_clk``
cycle after a reset edge before they are held to the clock edges.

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

The sign-off mutant check left the survivors below. Each one that a port can show has a step aimed at it. The result
is from a mutant run with the steps of the interface's exact slots left out, since the check needs every run to pass
without a mutant (see Deviations). It caught 22 of the 30 mutants drawn over all modules (the bar is 26), one more
was proved to change no output, and 16 of the 20 in control logic (the bar is 14).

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
   * - Transaction tracker: the AW beat count one short
     - pause, last beat held back, at four lengths and with reads around the last beat
     - Survives. The packet then leaves at most one cycle sooner, always after its last beat has been taken, and
       the interface fixes no time from the last W beat to the link.
   * - AXI slave: READY inverted in the stale mark of the AR skid register
     - fab_reset, reset at 24 phases of the fall of READY, every transfer accepted after the reset started held to
       SLVERR
     - Survives. The ports are the same cycle for cycle with and without it, also with the read table full.
   * - Transaction tracker: the orphan count never decremented
     - host_reset, ID 5 again after a host reset
     - Survives. The ports are the same cycle for cycle, also with the requests still queued behind a full window at
       the host reset.
   * - Reset synchronizer of the fabric domain: the second stage without its asynchronous reset
     - None: the reset then acts at the first ``fab_clk`` edge, which the interface allows. The both_resets run caught
       it before only because it required epoch 0 where the fabric reset starts after the host reset has ended, which
       the block itself does not always give.
     - Survives
   * - Root-gate wake and busy terms (controller fast-open, wake hold, activity, busy of the fabric side and of the
       replay controller)
     - None: gating changes no behaviour at the ports, so these only keep a clock running longer or stop it where
       no flop has work
     - Survive
   * - Acknowledge term of the flush request
     - None: it changes no port
     - Survives
   * - Capture-start term of the clock controller
     - None in this testbench, which keeps ``scan_mode`` at 0. The pulse check covers capture.
     - Survives
   * - Data register without reset (configuration request)
     - None
     - Proved to change no output

Deviations
----------

Three cases of the block miss what the interface document states. The last steps of the link_errors run hold the
block to it and fail, and every other step allows the slack given above.

.. list-table::
   :header-rows: 1

   * - Case
     - Interface
     - Block
   * - A NACK arrives inside our 16-beat write while ACKs of ours wait for its end (ACK_COALESCE count 1). A new flit
       is at edge 2, the marker at edge 3 and one of our ACKs at edge 4.
     - First replayed flit at edge 6 (Link protocol, Our stream)
     - Edge 7
   * - The same NACK twice, the second one cycle later, at edge 1 (a new flit at edge 2)
     - Ignored, first replayed flit at edge 6
     - Edge 7
   * - Twelve nodes answer within 30 cycles while eight 16-beat writes of ours are waiting (ACK_COALESCE count 1)
     - A control flit goes before a new packet, and waits at most 20 cycles (Where requests meet; Our stream)
     - A new packet starts after every one to three ACKs, so the last ACK comes up to 91 cycles after it was due
