Lonavala-NIU interface
======================

Lonavala-NIU takes AXI4 reads and writes from the lockstep MCU cluster on ``host_clk``, carries them to ``fab_clk``,
sends each one as a packet of 80-bit flits on the fabric link, and returns the answers from up to 16 fabric nodes on
the AXI4 R and B channels. Every flit is protected by a (72,64) SEC-DED code and a framing code, every sequenced flit
is kept until the far end acknowledges it, and a lost or damaged flit is recovered by go-back-N replay. This document
gives what is seen at the ports and in the configuration registers, fully enough to build a testbench from it.

Ports
-----

Every functional input is registered in the block before use and every functional output comes from a register.
From release 1.1 this also holds for ``axi_awready``, ``axi_wready`` and ``axi_arready``, which each come from a
register of their own. Their values are the same as release 1.0's in every cycle, resets included.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``fab_clk``
     - in
     - 1
     -
     - Fabric clock, 83.3 MHz (12.0 ns)
   * - ``fab_rst_n``
     - in
     - 1
     - async
     - Fabric-side reset, active low
   * - ``link_in_flit``
     - in
     - 80
     - fab_clk
     - One flit each cycle from the fabric; all zeros is an idle flit
   * - ``link_out_flit``
     - out
     - 80
     - fab_clk
     - One flit each cycle toward the fabric
   * - ``host_clk``
     - in
     - 1
     -
     - Host clock, 75 MHz (13.33 ns), asynchronous to ``fab_clk``
   * - ``host_rst_n``
     - in
     - 1
     - async
     - Host-side reset, active low
   * - ``axi_aw*``
     - in/out
     - id 4, addr 32, len 8, size 3, burst 2, prot 3, valid, ready
     - host_clk
     - AXI4 write address
   * - ``axi_w*``
     - in/out
     - data 64, strb 8, last, valid, ready
     - host_clk
     - AXI4 write data
   * - ``axi_b*``
     - out/in
     - id 4, resp 2, valid, ready
     - host_clk
     - AXI4 write response
   * - ``axi_ar*``
     - in/out
     - id 4, addr 32, len 8, size 3, burst 2, prot 3, valid, ready
     - host_clk
     - AXI4 read address
   * - ``axi_r*``
     - out/in
     - id 4, data 64, resp 2, last, valid, ready
     - host_clk
     - AXI4 read data
   * - ``scan_clk``
     - in
     - 1
     -
     - Test clock, 25 MHz (40 ns)
   * - ``scan_mode``
     - in
     - 1
     - static
     - 1 in every test mode; selects the controllers' test behaviour and bypasses the reset synchronizers
   * - ``scan_en``
     - in
     - 1
     - scan_clk
     - 1 for shift, 0 for capture
   * - ``scan_domain``
     - in
     - 1
     - test
     - Domain pulsed in capture: 0 fabric, 1 host; set before ``scan_en`` falls
   * - ``scan_in_fab``, ``scan_out_fab``
     - in, out
     - 8, 8
     - scan_clk
     - Scan chains of the fabric domain
   * - ``scan_in_host``, ``scan_out_host``
     - in, out
     - 6, 6
     - scan_clk
     - Scan chains of the host domain
   * - ``fault_shadow``
     - out
     - 1
     - async
     - Sticky: the shadow packetizer disagreed with the primary
   * - ``fault_link``
     - out
     - 1
     - async
     - Sticky: a replay-buffer or receive-buffer word failed its check

The safety manager reads ``fault_shadow`` and ``fault_link`` asynchronously. Both are register outputs that stay 1
until cleared in the FAULT register or by a fabric reset. A fabric reset clears them as soon as ``fab_rst_n`` falls,
also while ``fab_clk`` is stopped.

Clocks and resets
-----------------

``fab_clk`` and ``host_clk`` each pass through the block's clock controller, which gives the domain an always-on
branch and a gated branch. The gated branch stops when its domain is idle and starts again on any incoming flit, AXI
VALID, non-empty FIFO or pending reset handshake. Gating changes no behaviour at the ports: the first flit or transfer
after an idle period is taken in the same cycle as at any other time. The gated branch stops at most 32 cycles of its
own clock after the domain's last activity (an AXI VALID, a flit other than idle on the link, an outstanding
transaction or a reset), and runs again at most 3 cycles after an AXI VALID (host) or an incoming flit (fabric).

Both resets are asserted asynchronously and released through a synchronizer in their own domain. A domain's reset clears
only that domain's flops. The other domain sees it through a flush handshake, and no AXI READY is 1 until that
handshake has finished.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum assertion
     - Effect
   * - ``host_rst_n`` alone
     - 4 ``host_clk`` cycles
     - The host side forgets every outstanding transaction. The fabric side finishes the packet it is sending (all its
       beats are already in the W FIFO, which the host reset does not touch), then drops every queued request and every
       response to a transaction issued before the reset. A packet that the fabric side has started, also one whose
       header a replay still holds back, is the packet it is sending. It leaves after that replay and after any replay
       that restarts before it leaves. The fabric link and its sequence numbers are not affected.
   * - ``fab_rst_n`` alone
     - 4 ``fab_clk`` cycles
     - The link state is cleared and the reset epoch advances. The host side takes the reset at a ``host_clk`` edge
       given below the table. The R beat and the B response on offer then, and the one held behind each, keep the
       node's answer. Every later beat of a failed read is SLVERR with data 0 (RLAST on the last), and every later
       write response SLVERR. A write whose beats were still arriving is answered with SLVERR once its beats have
       been taken. After the reset the block sends LINK_INIT and sends no
       request until the fabric answers LINK_READY.
   * - Both
     - 4 cycles of each clock, in any overlap
     - As a fabric reset, with the host side starting empty. A host reset that begins before LINK_READY after a
       fabric reset, or a fabric reset that begins before READY has returned after a host reset, also counts as both
       (Link init and the epoch).

While a reset or the handshake is in progress, ``axi_bvalid`` and ``axi_rvalid`` are 0 after a host reset (after a
fabric reset, a beat on offer stays offered until taken, as AXI requires), and ``link_out_flit`` is idle from the
first ``fab_clk`` edge after ``fab_rst_n`` falls until the reset ends. The host side takes a fabric reset at the fourth
rising edge of ``host_clk`` after ``fab_rst_n`` falls, or the fifth when ``fab_rst_n`` falls less than about 1 ns
before a ``host_clk`` edge, so answers that it passes on at the edges before keep the node's data. ``axi_awready``, ``axi_wready`` and
``axi_arready`` fall as ``host_rst_n`` falls. After ``fab_rst_n`` falls they can still be 1 at the first three rising
edges of ``host_clk``, or the first four when ``fab_rst_n`` falls less than about 1 ns before a ``host_clk`` edge, and
from the next edge on they are 0 until the handshake has finished. A transfer accepted at one of these edges is
completed with SLVERR, and so is the write of a W beat accepted there.

The handshake takes at most about 10 cycles of each clock, plus the time to finish a write packet in progress: up to
19 fabric cycles, or longer if a replay holds that packet (up to 513 cycles for each replay). Without a replay in
progress, READY is 1 again at the latest 64 ``host_clk`` cycles after the later reset is released. ``scan_mode`` must
be 0 in functional operation, and both domains must be reset after it returns to 0.

Clock ratio
~~~~~~~~~~~

``fab_clk`` and ``host_clk`` may run at any ratio, as long as neither is faster than its rated frequency (periods of
12.0 and 13.33 ns). Every signal between the domains is a Gray-coded FIFO pointer or a level of the flush handshake that
is held until the other side answers, and each enters the other domain through a two-stage synchronizer on that
domain's always-on branch. No pulse crosses. So every figure in this document that counts cycles of one clock holds at
any ratio, among them the reset lengths, the edges at which READY falls after a fabric reset, the gating bounds and the
replay and ACK timing. The crossing paths are bounded at 12.0 ns, which keeps the bits of a Gray pointer within
one period of the clock that launched them only while both periods are at least 12.0 ns. That bound, and not the logic,
sets the upper frequency limit.

Releases 1.0 and 1.1 do not keep the window of 508 unacknowledged flits (Link protocol, Our stream) at any clock
ratio, the rated clocks included. When short packets start back to back near a full window, they can send up to 512
flits ahead, which the replay buffer still holds. Release 1.2 keeps the window. The test plan lists this under
Deviations.

Three figures combine the two clocks, and they depend on the ratio:

- Throughput. The link carries one flit per ``fab_clk`` cycle each way and each AXI channel one beat per ``host_clk``
  cycle, so a sustained stream runs at the slower of the two. A 16-beat write takes 17 ``fab_clk`` cycles on the link
  at every ratio. Back-to-back 16-beat writes reach 0.97 beats per ``host_clk`` cycle at the rated clocks, and 0.99 or
  more once the ``fab_clk`` period is at most three quarters of the ``host_clk`` period. When ``fab_clk`` is the slower
  clock, the link sets the rate (about 16 beats in 18 ``fab_clk`` cycles, with our ACKs between packets) and no rate
  per ``host_clk`` cycle is given. From release 1.5 on, back-to-back 16-beat reads with different IDs reach 0.98 beats
  per ``host_clk`` cycle at the rated clocks at every ``FIFO_DEPTH`` from 8 to 24 (releases 1.0 to 1.4: at most 16
  beats in 17 ``host_clk`` cycles, and less at small depths), and from release 1.6 on so do reads with one ID. While
  ``fab_clk`` is the faster clock, answers with different IDs that are already in the block leave with RVALID at 1 in
  every cycle, with no idle cycle between bursts (from release 1.5 on), and write responses with different IDs with
  BVALID at 1 in every cycle (from release 1.6 on). A single-beat write is accepted at most three
  times in four ``host_clk`` cycles when AW and W arrive together, because WREADY waits for the AW's beat count to be
  registered, so single-beat writes reach 0.75 per ``host_clk`` cycle where the link could carry more (a 40 ns
  ``host_clk``). Writes and reads together share the link toward the fabric, 20 slots for a 16-beat write and a
  16-beat read, and reach about 0.83 beats per ``host_clk`` cycle on each channel at the rated clocks.
- READY around a short fabric reset. READY falls at the edges of ``host_clk`` given above, whatever the length of the
  fabric reset. A fabric reset shorter than three ``host_clk`` cycles (4 cycles of a 12.0 ns ``fab_clk`` against a
  20 ns ``host_clk``, for example) can therefore end while READY is still 1, and READY then falls after the release.
- READY after the handshake. The 64 ``host_clk`` cycles cover about 10 cycles of each clock and a write packet of 19
  ``fab_clk`` cycles only while the ``fab_clk`` period is at most 1.8 times the ``host_clk`` period. At a larger ratio
  READY is 1 again at the latest 10 ``host_clk`` cycles plus 29 ``fab_clk`` cycles after the later release.

AXI4 slave
----------

The port is an AXI4 slave with 64-bit data, 4-bit IDs and bursts of up to 16 beats. Address bits 31:28 select the fabric
node (0 to 15) and bits 27:0 travel in the request. There is no lock, cache, QoS or user signal.

Bursts that the block answers itself with SLVERR, without sending anything on the link:

- AxLEN above 15, AxSIZE above 3 (wider than the bus), or AxBURST 3;
- WRAP with AxLEN not 1, 3, 7 or 15, or an address not aligned to AxSIZE;
- INCR whose bytes cross a 4 KB boundary.

The data beats of such a write are accepted and dropped, and a read answers AxLEN+1 beats with RRESP SLVERR and data 0.

Write beats are accepted only for a write whose AW has been accepted, and the beat count follows AWLEN (WLAST is carried
but not used to count). A W beat is accepted at the earliest in the cycle after its AW. A write packet leaves on the
link only when all its beats are in the W FIFO, so a master that
pauses its W beats never holds up reads or other traffic.

The outstanding table holds 16 reads and 16 writes, and up to two more of each wait in the input registers, so a
master can have at most 18 reads and 18 writes accepted and not yet answered. AWREADY or ARREADY is 0 while that
channel's table is full. Responses with the same ID return in the order their requests were accepted. Requests with
the same ID to two
different nodes are serialized: the second leaves only after the first has been answered. There is no ordering between
reads and writes, nor between different IDs.

RRESP and BRESP are the fabric node's answer, or SLVERR from a burst check or a fabric reset. A read returns one RRESP for
the whole burst.

Link format
-----------

A flit is ``{framing[7:0], check[7:0], payload[63:0]}`` (bits 79:72, 71:64, 63:0).

Framing
~~~~~~~

``framing[3:0]`` is the flit type and ``framing[7:4]`` its parity, ``p0 = t1^t2^t3``, ``p1 = t0^t2^t3``,
``p2 = t0^t1^t3``, ``p3 = t0^t1^t2``. This (8,4) code has distance 4, so any two framing errors are detected. A framing
byte that is not a codeword, or a type above 8, is a framing error. There is no framing correction.

.. list-table::
   :header-rows: 1

   * - Type
     - Name
     - Meaning
   * - 0
     - IDLE
     - No flit. The whole flit is zero. Ignored anywhere, also inside a packet.
   * - 1
     - HEAD_REQ
     - Header of a request packet with more flits (a write)
   * - 2
     - HEAD_RSP
     - Header of a response packet with more flits (read data)
   * - 3
     - HEAD_CFG
     - Header of a configuration packet with more flits (a configuration write or a configuration response)
   * - 4
     - SINGLE
     - A packet of one header flit (a read, a write response, a configuration read)
   * - 5
     - DATA
     - A data flit that is not the last of its packet
   * - 6
     - TAIL
     - The last data flit of a packet
   * - 7
     - STROBE
     - Byte strobes of eight write beats
   * - 8
     - CONTROL
     - ACK, NACK, REPLAY, LINK_INIT or LINK_READY

Check bits
~~~~~~~~~~

``check`` is a Hsiao (72,64) code over the payload. Payload bit i has an 8-bit column: columns 0 to 55 are the 56 bytes
of weight 3 in rising numeric order (0x07, 0x0B, 0x0D, ...), columns 56 to 63 are the first eight bytes of weight 5
(0x1F, 0x2F, 0x37, 0x3B, 0x3D, 0x3E, 0x4F, 0x57). Check bit j is the XOR of the payload bits whose column has bit j set.
The syndrome is the received check XOR the check computed from the received payload. A syndrome equal to a column
corrects that payload bit, one of weight 1 is a check-bit error (payload correct), and any other non-zero syndrome is
uncorrectable. The idle flit is a codeword.

Header
~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Requests
     - Responses
   * - 9:0
     - seq
     - sequence number of this flit
     - the source's sequence number of this flit
   * - 13:10
     - node
     - destination (address bits 31:28); 15 on a configuration response
     - source
   * - 17:14
     - axi_id
     - AXI ID
     - AXI ID of the request
   * - 20:18
     - opcode
     - 0 read, 1 write, 6 configuration response
     - 4 read data, 5 write response, 2 configuration read, 3 configuration write
   * - 24:21
     - len
     - AxLEN (beats - 1)
     - beats - 1 of read data, 0 otherwise
   * - 27:25
     - size
     - AxSIZE
     - 0
   * - 29:28
     - burst
     - AxBURST
     - 0
   * - 32:30
     - prot
     - AxPROT
     - 0
   * - 60:33
     - addr
     - address bits 27:0; for a configuration response, bits 34:33 are the response
     - bits 34:33 are RRESP or BRESP; for a configuration request, address bits 9:2 are the register index
   * - 61
     - strobes
     - strobe flits follow the header
     - 0
   * - 63:62
     - epoch
     - the block's reset epoch
     - the epoch of the request, echoed

Packets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Packet
     - Flits
   * - Read request
     - SINGLE (opcode 0)
   * - Write request
     - HEAD_REQ (opcode 1), STROBE flits if the header's strobes bit is 1, then len DATA flits and one TAIL carrying the
       beats in order. DATA and TAIL flits carry WDATA as written, also in byte lanes whose WSTRB bit is 0.
   * - Read response
     - HEAD_RSP (opcode 4), len DATA flits and one TAIL
   * - Write response
     - SINGLE (opcode 5)
   * - Configuration read (from the safety manager)
     - SINGLE (opcode 2)
   * - Configuration write (from the safety manager)
     - HEAD_CFG (opcode 3) and one TAIL whose payload bits 31:0 are the data
   * - Configuration response (from the block)
     - HEAD_CFG (opcode 6) and one TAIL whose payload bits 31:0 are the read data (0 for a write)

A write carries STROBE flits only when some beat's WSTRB differs from the byte lanes that AXI gives for that beat's
address, size and burst. STROBE flit k holds the WSTRB of beats 8k to 8k+7, beat 8k+j in payload bits 8j+7:8j, unused
beats 0. So a full or merely narrow or unaligned 16-beat write is 17 flits, and one with arbitrary strobes is 19.

Control flits
~~~~~~~~~~~~~

Payload bits 9:0 are a sequence number, 13:10 a node and 17:14 the kind. All other bits are 0.

.. list-table::
   :header-rows: 1

   * - Kind
     - Name
     - Sent by the block
     - Received by the block
   * - 1
     - ACK
     - node S, seq of the last flit accepted from S
     - seq of the last flit of ours that the fabric accepted (node ignored)
   * - 2
     - NACK
     - node S, the sequence E expected from S
     - E, the sequence of ours that the fabric expects (node ignored)
   * - 3
     - REPLAY
     - node 0, sequence E of our first replayed flit
     - node S, sequence of S's first replayed flit
   * - 4
     - LINK_INIT
     - after a fabric reset, node 0, seq bits 1:0 the epoch, other seq bits 0
     - ignored and counted as dropped
   * - 5
     - LINK_READY
     - never
     - the fabric has finished link init for the epoch in seq bits 1:0

Link protocol
-------------

The link carries our request stream toward the fabric, and 16 response streams (one from each node) back. Each stream
numbers its sequenced flits (headers, strobe, data and tail flits) modulo 1024, starting at 0 after a fabric reset.
Control and idle flits are not sequenced. The flits of one packet are contiguous on the link, but control and idle flits
may come between any two flits. Data flits carry no sequence number. Their position after their header gives it.

Our stream
~~~~~~~~~~

Every flit of our stream (requests and configuration responses) is written into the 512-entry replay buffer at
``seq[8:0]`` as it is sent and stays there until acknowledged. ACK(s) acknowledges every flit up to and including s.
A packet waits until it fits in the window, which the block keeps at 508 unacknowledged flits, four short of the
512-entry buffer (releases 1.0 and 1.1 reach 512, see Clock ratio). The fabric acknowledges per flit, so an ACK
may fall inside a packet. A NACK(E) is taken only for E from the oldest unacknowledged flit up to the next one to be sent,
and it also acknowledges every flit before E. A NACK naming the next flit to be sent gives a REPLAY marker alone, which
lets the fabric leave its drop mode. A NACK that repeats the E of a replay of no flits before its marker has left gives
a second REPLAY marker.

On NACK(E), or when the replay timer expires with flits unacknowledged (E is then the oldest), the block sends a
REPLAY control flit carrying E and then every stored flit from E on, in order, then continues with new flits. After a
NACK the timing is fixed: with the NACK in the link input register at edge 0, REPLAY(E) is in ``link_out_flit`` at edge
3 and the first replayed flit at edge 5, or at edge 6 when a new flit of ours was already on its way (that flit goes out
at edge 2, before the marker). A repeated NACK with the same E at edge 1 takes the replay buffer's port for one cycle
and may put the first replayed flit one edge later. It is in ``link_out_flit`` by edge 7 in every case. A NACK that
names the replay in progress (the same E) is ignored. The replay timer restarts on every ACK that acknowledges something
and on every replay. The first replayed flit leaves at most 7 fabric cycles after the NACK reaches the link input
register. The REPLAY marker goes out at once, also inside a packet. Our other control flits (ACK, NACK, LINK_INIT) are
sent between packets of new flits, and at any point of a replay, and wait at most 20 cycles (one packet of 19 flits
that had already started, and the cycle in which it started), plus one cycle for each replayed flit and two for each
other control flit sent meanwhile. A replay sends every stored flit from E up to the last one sent, including flits
that an ACK frees while the replay runs, because the fabric counts replayed flits by their position after the marker.
A stored flit stays until it is acknowledged and the replay has passed it.

Response streams
~~~~~~~~~~~~~~~~

The block keeps an expected sequence E for each node and accepts whole packets only. A packet's flits are written to the
receive buffer as they arrive and become visible to the host side at the tail; E advances at the tail. A packet whose
header sequence equals E is accepted. Then:

- A header whose sequence is below E (within 512) is a duplicate: the packet is dropped, and an ACK of E-1 to that node
  is scheduled.
- A header whose sequence is above E (within 511) is a gap.
- A single-bit error anywhere is corrected and counted. An uncorrectable flit or a framing error inside a packet, a gap,
  a packet that is too long or too short for its len, or a new header inside an open packet is an error of that
  packet's node.
- On an error of node S, the partial packet is discarded (the receive buffer returns to the packet's start), the block
  sends one NACK(S, E) naming the packet's header, and drops every flit of S until a REPLAY(S, R) with R at or below E
  (within 512) arrives. It repeats NACK(S, E) each time the NACK timer expires without such a marker. A NACK already
  chosen for sending when the node's marker arrives still leaves, and one not yet chosen is withdrawn.
- An uncorrectable header, or a framing error outside a packet, names no node: the flits up to the next header are
  dropped and counted, and no NACK is sent. The node's next header then shows a gap, or its replay timer recovers it.
- A DATA, TAIL or STROBE flit outside a packet is dropped and counted.
- A packet ends with the flit in its TAIL's place (after len DATA flits), whatever that flit is (control and idle flits,
  and a damaged flit whose framing code names one, take no place), also when the packet is being discarded. An
  uncorrectable TAIL or the extra DATA flit of a packet that is too long therefore ends it, and the flits behind it are
  outside a packet.
- A REPLAY(S, R) ends S's open packet, if there is one: the partial packet is discarded without a NACK, since the
  replay brings it again. A REPLAY(S, R) with R below E (within 512) also schedules an ACK of E-1 to S, so that a fabric
  whose last ACK was lost stops replaying. A marker that ends the node's drop mode schedules no ACK itself, and the
  duplicate header after it does. An ACK to that node chosen in the cycle in which the marker is taken serves as its
  ACK.
- ACKs are coalesced per node: ACK(S, last flit of the last accepted packet) is sent once ``ack_count`` flits of S have
  been accepted since the last ACK to S, or ``ack_timeout`` cycles after the first of them. An ACK can also leave
  earlier, for example right behind a NACK, and the same ACK can be sent twice.
- A response whose epoch is not the current one, a configuration packet from a node other than 15, and a response that
  matches no outstanding request are accepted on the link (and acknowledged) but dropped, and counted as dropped.

The receive buffer holds 512 beats. Space is reserved when a request leaves (len+1 beats for a read, one for a write,
out of 480, the rest covering reservations made a cycle late), so the fabric never has to wait for space. A packet that would overflow the buffer's physical space (only possible if
the fabric sends unrequested responses) is dropped and counted.

Link init and the epoch
~~~~~~~~~~~~~~~~~~~~~~~

After a fabric reset the block sends LINK_INIT carrying the epoch, repeated each time the NACK timer expires, and sends
nothing but control flits until it receives LINK_READY with the same epoch. Flits that arrive before it are ignored,
and a LINK_READY with another epoch is ignored. On a LINK_INIT whose epoch differs from the last one it acted on, the
fabric must reset its expected sequence of our stream to 0 and leave drop mode, drop any open packet of ours and any
unsent ACK or NACK toward us, reset every node's sequence toward us to 0, discard its replay buffers toward us and every
response to a request received before, and then send LINK_READY with that epoch. A repeated LINK_INIT with the same
epoch is answered with LINK_READY alone, so a resend that crosses LINK_READY on the link resets nothing. After
LINK_READY the fabric must send no flit of an earlier stream. Both resets together start the epoch at 0 again, which a
fabric that last saw epoch 0 takes for a repeat, so the SoC must reset the fabric's port of this block whenever it
resets both domains together (its power-on reset does). A host reset that begins before LINK_READY after a fabric
reset, or a fabric reset that begins before READY has returned after a host reset, counts as both resets together: the
epoch may restart at 0 (its LINK_INITs may carry the fabric reset's epoch first and then 0), so the SoC must reset the
fabric's port of this block as for both resets. After a fabric reset, assert ``fab_rst_n`` again only once the fabric
has answered LINK_READY, or reset the fabric's port of this block with it, because fabric resets closer together can
bring the epoch back to the value that the fabric last acted on.

The epoch is a 2-bit count advanced by every fabric reset that begins once the fabric has answered LINK_READY; after a
reset closer to the one before, its value is free. Requests carry it and responses echo it. A response with another
epoch is dropped without answering any request, which guards against a fabric that answers late across a fabric
reset. Each domain keeps a copy, so a fabric reset alone advances it (the fabric side takes the host's copy plus one in
the handshake) and a host reset alone leaves it unchanged (the host side takes the fabric's copy back). Both resets
together start it at 0. The LINK_READY rule covers that case, which the epoch can't.

What the fabric must do
~~~~~~~~~~~~~~~~~~~~~~~

- Send the flits of a packet contiguously, and a node's packets in sequence order.
- Answer each request with exactly one response of the same node, AXI ID and epoch, with len+1 beats for a read. Answer
  requests with the same AXI ID from one node in order.
- Start a replay of a node's stream at a packet header. Because the block acknowledges whole packets only, the oldest
  unacknowledged flit is always a header.
- Keep its replay timers longer than the block's ``ack_timeout`` plus the round trip plus the longest packet (19 flits)
  and the control and replayed flits that may go before the ACK, so that one fault costs one replay. The block's
  REPLAY_TIMEOUT and NACK_TIMEOUT must likewise exceed the round trip plus 20 cycles. Shorter timers stay correct but
  cost more replays.
- On a REPLAY marker of ours naming a flit below its expected sequence, send an ACK of its last accepted flit again.
- Forward a damaged flit as it is, never drop it: the protocol relies on the framing code to make every loss visible.
  For the same reason an idle flit is all zeros in all 80 bits.
- Send at most one configuration request at a time from node 15, waiting for its response.

Configuration registers
-----------------------

Registers are 32 bits wide and reached only by configuration packets from node 15 (the safety manager). A configuration
write is acknowledged by a configuration response with data 0. An unused index answers SLVERR with data 0.

.. list-table::
   :header-rows: 1

   * - Index
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - 0x4E490001, 0x4E490002 from release 1.4 on
     - identification and version
   * - 0x01
     - SELFTEST
     - RW
     - 0
     - bit 0: flip one bit of the shadow compare on every flit while 1; bit 1: flip check bit 0 of the next sequenced flit
       sent (reads 1 until applied, then clears itself)
   * - 0x02
     - REPLAY_TIMEOUT
     - RW
     - 512
     - bits 15:0, fabric cycles without acknowledgement progress before a timeout replay; at least 64; from release
       1.4 on a write below 64 stores 64. The timer runs while flits wait for their ACK and no replay is running, and
       starts again at every ACK that acknowledges something and at the end of every replay. The REPLAY marker is in
       ``link_out_flit`` REPLAY_TIMEOUT + 4 cycles after that ACK is in the link input register, or
       REPLAY_TIMEOUT + 1 cycles after the last replayed flit is in ``link_out_flit``. A write applies at once to the
       running timer.
   * - 0x03
     - NACK_TIMEOUT
     - RW
     - 256
     - bits 15:0, fabric cycles before a NACK or LINK_INIT is repeated; from release 1.4 on a write below 64
       stores 64.
       The timer starts with each NACK or LINK_INIT sent, and the repeat is in ``link_out_flit`` NACK_TIMEOUT + 3
       cycles after the one before. A write applies from the timer's next start.
   * - 0x04
     - ACK_COALESCE
     - RW
     - 0x0020_0010
     - bits 4:0 flit count (0 means 1), bits 31:16 timeout in fabric cycles. The timeout counts from the first
       packet that the next ACK to its node covers, and the ACK is in ``link_out_flit`` at most timeout + 7 cycles
       after that packet's tail is in the link input register, plus the wait of a control flit (Link protocol, Our
       stream). A write applies from the timer's next start.
   * - 0x05
     - FAULT
     - RW1C
     - 0
     - bit 0 shadow mismatch (drives ``fault_shadow``), bit 1 replay-buffer or receive-buffer fault (drives
       ``fault_link``)
   * - 0x06
     - STATUS
     - RW1C
     - 0
     - sticky copies of the events below, bit n for counter n
   * - 0x08 + n
     - COUNT_n
     - RO, write clears
     - 0
     - 16-bit saturating event counters: n = 0 corrected, 1 uncorrectable, 2 framing, 3 gap (NACK sent for a gap or
       error), 4 dropped, 5 replay on NACK, 6 replay on timeout, 7 replay-buffer fault, 8 receive-buffer corrected,
       9 receive-buffer fault, 10 shadow mismatch

A flit with a corrected error counts once as corrected, and an uncorrectable flit once as uncorrectable, in the cycle
it is checked. Each of the three timed flits can also wait behind a packet of ours (Link protocol, Our stream).
COUNT_3 counts the first NACK of each error, not its repeats. COUNT_4 counts one for each packet dropped
whole (another epoch, no matching request, a configuration packet from a node other than 15 or while a response waits,
no room) and one for each flit dropped outside a packet (DATA, TAIL or STROBE, a damaged flit or header and the flits
skipped after it, a header inside an open packet, LINK_INIT). Duplicates, flits of a node in drop mode and a partial
packet ended by REPLAY are not counted.

Bits that the table does not list read 0, and writes to them are ignored.

From release 1.4 on the two timers have a floor. A write to REPLAY_TIMEOUT or NACK_TIMEOUT whose bits 15:0 are below 64
stores 64, a write of 64 or more is stored as written, and a read returns the stored value. Writes of 0, 1, 63, 64 and
65 therefore read back 64, 64, 64, 64 and 65. NACK_TIMEOUT also paces the LINK_INIT repeats, so with the floor a
wrong write costs at most one timeout replay, one repeated NACK or one repeated LINK_INIT in 64 fabric cycles, where a
write of 0 or 1 in earlier releases gave one every few cycles. Only a fabric reset sends LINK_INIT, and it also
returns NACK_TIMEOUT to 256, so the LINK_INIT repeats follow the reset value in every release. The floor does not fit a timer to the fabric: each
timer must still exceed the round trip plus 20 cycles, and a value of 64 on a link with a longer round trip replays
early, as it does in releases 1.0 to 1.3. Releases 1.0 to 1.3 read ID 0x4E490001 and store what is written.

Safety mechanisms
-----------------

- Shadow packetizer: a second packetizer runs two fabric cycles behind on the same inputs, and its flits, sequence numbers
  and W FIFO pops are compared with the primary's. Any difference sets FAULT bit 0 and counts a shadow mismatch.
- Replay buffer: each word holds the flit, its sequence number and parity. Every replay read checks both; a wrong
  sequence (an address fault) or parity sets FAULT bit 1 and counts a replay-buffer fault. The flit is sent as read.
- Receive buffer: each word keeps the 72-bit codeword, checked again at readout. A corrected error is counted, an
  uncorrectable one sets FAULT bit 1, counts a receive-buffer fault and answers SLVERR for that beat.
- Self-test: SELFTEST bit 0 makes ``fault_shadow`` rise at most 8 fabric cycles after the next flit of our stream
  leaves, and bit 1 makes the fabric see exactly one corrected check-bit error. Neither changes what the host sees.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Read and write to one address in flight together
     - Order free: the channels are independent, and the fabric node sees them in packet order.
   * - Two requests with one ID to one node
     - Leave in order; the node answers in order; the host sees the answers in order.
   * - Two requests with one ID to different nodes
     - The second waits until the first has been answered.
   * - A request after a fabric reset with the same ID as a request that the reset failed
     - It may leave on the link before the failed one is answered with SLVERR. The master still gets the answers in
       the order it issued them, because the host side answers each ID oldest first.
   * - A locally answered burst-check error and a fabric request with one ID
     - Answered in the order accepted.
   * - Read and write requests ready in one cycle
     - Alternate; a configuration response goes first.
   * - A control flit and a new packet ready in one cycle
     - The control flit goes first.
   * - LINK_INIT, NACK and ACK ready in one cycle
     - LINK_INIT, then NACK, then ACK; among nodes, the lowest node first. Control flits that become ready in different
       cycles may leave in any order.
   * - NACK and replay timeout in one cycle
     - One replay, from the NACK's E.
   * - NACK during a replay
     - Ignored if it names the replay's E, otherwise the replay restarts from the new E.
   * - ACK during a replay
     - Frees the acknowledged flits; the replay goes on.
   * - New packet flit and replay read on the replay buffer in one cycle
     - The write goes first; the replay read follows in the next cycle.
   * - Event and write to its counter or STATUS bit in one cycle
     - The event wins: a counter reads 1 after the clear, and a STATUS or FAULT bit stays set.
   * - Configuration request while a configuration response is still waiting
     - The request is dropped and counted as dropped (the fabric must not send one).
   * - Host reset while a write packet is on the link
     - The packet is finished with its own beats, then the flush is applied.

Test modes
----------

.. list-table::
   :header-rows: 1

   * - Mode
     - scan_mode
     - scan_en
     - Clocks
   * - Functional
     - 0
     - 0
     - ``fab_clk`` and ``host_clk`` through their controllers
   * - Shift
     - 1
     - 1
     - ``scan_clk`` on every scanned flop of both domains
   * - Capture
     - 1
     - 0
     - exactly two pulses of the domain named by ``scan_domain``, at its functional period; none in the other domain

In test modes the reset synchronizers are bypassed, so ``fab_rst_n`` and ``host_rst_n`` act directly. The controllers'
own flops are not scanned. The SoC test controller runs each pattern as follows:

#. Set ``scan_mode`` to 1 with both resets high and both functional clocks running; wait 8 cycles of the slower clock.
#. Set ``scan_en`` to 1 and give 4 ``scan_clk`` cycles that shift nothing, then shift with ``scan_clk`` (at most 1,000
   cycles). The controller skips exactly the first four ``scan_clk`` rising edges after ``scan_en`` rises, so the first
   shifting edge is the fifth. The four cycles must be clocked.
#. Stop ``scan_clk`` low, set ``scan_domain``, set ``scan_en`` to 0, and wait 16 cycles of the pulsed domain's clock.
   ``scan_en`` falling closes the scan gate at once, and the controller passes exactly two functional pulses during
   the wait. ``scan_clk`` reaches no flop in capture.
#. Set ``scan_en`` to 1, start ``scan_clk``, give 4 ``scan_clk`` cycles that shift nothing, and shift the result out
   while the next pattern shifts in.
#. To leave test, stop ``scan_clk`` low, set ``scan_en`` and then ``scan_mode`` to 0, and reset both domains.
