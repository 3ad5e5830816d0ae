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
- The first replayed flit at most 7 cycles after a NACK reaches the block's link input register.
- ``fault_shadow`` and ``fault_link`` low, except ``fault_shadow`` during the SELFTEST bit 0 step of the config run.
- During a reset: READY low, BVALID and RVALID low in a host reset, ``link_out_flit`` idle in a fabric reset.
- A watchdog: a limit of 4 ms of simulated time, and 40,000 fabric cycles without a response while one is due.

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
       random strobes. Every burst-check error, mixed with good bursts of the same ID. WLAST on the wrong beat. One ID
       to one node and one ID to two nodes of different latency. Random bursts under READY backpressure and VALID gaps,
       with W sometimes ahead of AW.
     -
   * - ``link_errors``
     - Toward the block: single and double check-bit and framing errors in data, tail and header flits, a damaged
       header with and without a packet behind it, a burst of errors in one packet, a damaged REPLAY marker, a
       duplicate packet, a damaged ACK. From the block: the same errors on our flits, a burst of errors, three NACKs for
       one error, a flit lost without a NACK (replay timeout), a lost REPLAY marker, an error inside a replay, the
       508-flit window with acknowledgements held back. Then random faults both ways.
     - ``nack_to_replay_cycles``, ``replay_latency_max``, ``unacknowledged_max``
   * - ``multi_source``
     - A 16-beat read from node 4 with beat 6 damaged while node 9's whole answer arrives before node 4's replay: the
       host must see node 9's beats first. A replay that resumes inside our write packet. 48 reads from six nodes with
       random faults.
     -
   * - ``host_reset``
     - A host reset of 4 ``host_clk`` cycles swept over the cycles of a write packet on the link (20 steps) and of a
       read response (44 steps), then six in mid-traffic. The write on the link must finish with its own beats, no
       stale answer may reach the host, and an access offered at the release is taken in the first READY cycle.
     -
   * - ``fab_reset``
     - A fabric reset of 4 ``fab_clk`` cycles swept the same way, four in mid-traffic with slow reads outstanding,
       a LINK_READY of another epoch, a LINK_INIT that the fabric ignores once, and the stale-epoch case (a slow read to
       node 3 with ID 3, a reset, a new read to node 3 with ID 3, and the old answer sent after LINK_READY).
     -
   * - ``both_resets``
     - Both resets at their minimum lengths in six overlaps, in mid-traffic and when idle.
     -
   * - ``config``
     - Every register index, reset values, read and write back, counters and STATUS for dropped, corrected,
       uncorrectable, framing, NACKed and replayed events, FAULT and STATUS clearing, SELFTEST bit 1 (exactly one
       corrected check-bit error at the fabric), SELFTEST bit 0 (``fault_shadow`` within 8 cycles of our next flit),
       a configuration packet from node 7.
     -
   * - ``wake``
     - After 300 idle cycles: a single read and a single write (taken at once, as fast to the link as when warm), a
       configuration read arriving first, an unrequested answer, and each reset alone and both together when idle.
     -
   * - ``pause``
     - A 16-beat write whose W beats stop for 2 us (before the first beat, in the middle and before the last) while
       eight reads complete; the write packet leaves only after its last beat, in 17 or 19 cycles.
     -
   * - ``random``
     - 400 random bursts, random node latencies, backpressure, idle and control flits inside the fabric's packets,
       error responses, reordering across IDs, and random faults in both directions, with ``+seed``.
     -

Reset rules
-----------

A transaction outstanding when a fabric reset starts may still complete with its real answer if its response was
offered to the host within 160 ns of the reset, and otherwise must get SLVERR with zero data for every remaining beat.
Transactions accepted within 80 ns after the reset starts are treated the same way. After a host reset, the
transactions from before it are kept aside. Their requests may still reach the fabric within 48 fabric cycles (the
packet being sent), and no answer to them may reach the host. The epoch is 0 after both resets, unchanged by a host
reset alone, and one more after a fabric reset alone. The flit loaded on the edge before a fabric reset is allowed to
show on ``link_out_flit`` for one cycle after the reset starts, and AXI outputs get one ``host_clk`` cycle after a reset
edge before they are held to the clock edges.

Open cases
----------

Counterexamples of the protocol models are added as steps of the run that exercises their part of the block.
