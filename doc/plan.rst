Lonavala-NIU plan
=================

Lonavala-NIU connects the lockstep MCU cluster to the SoC's safety fabric, as one of the fabric's twelve network
interfaces. The cluster sends AXI4 reads and writes on ``host_clk`` (75 MHz). The block carries them across to ``fab_clk``
(83.3 MHz), turn each transaction into a packet of 80-bit flits, and send the flits over a point-to-point link with
flit-level replay. Answers come back on the same link from up to 16 fabric nodes, are corrected and checked for order,
wait in a store-and-forward buffer and return on the AXI4 R and B channels. The block is built flat as one level,
``lonavala_niu``, on sky130hd, with about 37,000 logic cells and six SRAM macros. What is seen at the ports and in the
configuration registers is given in the Lonavala-NIU interface document, and this plan does not repeat its rules.

Data flow and units
-------------------

A write enters the AXI slave front on ``host_clk``. The front registers all five channels, checks the burst, pushes each
beat into the W FIFO and, once the last beat is in, pushes the AW entry into the AW FIFO. A read goes into the AR FIFO
when it is accepted. On the fabric side the transaction tracker picks the next request, reserves receive-buffer space
for its answer and starts the packetizer, which sends the header, any strobe flits and the data flits at one flit per
cycle. Each flit is written into the replay buffer as it enters the link output register. A second packetizer runs two
cycles behind on the same inputs, and the shadow check compares the two.

On the way back, a flit is taken into the link input register, and in the next cycle the receive checker corrects it,
checks its framing and compares its sequence with the sending node's expected sequence. Accepted beats are written into
the receive buffer and a packet becomes visible at its tail. The readout reads committed words in order, checks their
code a second time and pushes R beats and B responses into the fabric-to-host FIFOs, from which the AXI front returns
them. Configuration packets from the safety manager take the same receive path and are answered by configuration
responses on the transmit path.

.. list-table::
   :header-rows: 1
   :widths: 18 20 8 40 10

   * - Unit
     - Module
     - Domain
     - Job
     - Cells (estimate)
   * - AXI slave front
     - ``niu_axi_slave``
     - host
     - register slices on all five channels, burst checks, AW entry pushed after the last beat with its partial-strobe
       flag
     - 1,000
   * - Host outstanding table
     - ``niu_host_tracker``
     - host
     - 16 reads and 16 writes (two more of each in the input registers), answers in order per ID, local SLVERR
       answers, SLVERR for everything outstanding at a fabric reset
     - 800
   * - Asynchronous FIFOs (AW, W, AR, R, B)
     - ``niu_async_fifo``
     - both
     - Gray pointers, destination-side synchronizers on the always-on branch, storage written in the source domain,
       pointers cleared by the flush handshake
     - 10,700 at depth 16
   * - Reset bridge
     - ``niu_reset_bridge``
     - both
     - flush requests and acknowledgements between the domains, READY gating, reset epoch
     - 150
   * - Transaction tracker
     - ``niu_txn_tracker``
     - fab
     - read, write and configuration-response arbitration, per-ID ordering, receive-buffer reservation, outstanding
       table
     - 1,500
   * - Packetizer
     - ``niu_packetizer``
     - fab
     - header, (72,64) encode, sequence numbers, strobe flits
     - 2,500
   * - Shadow check
     - ``niu_shadow_check``
     - fab
     - second ``niu_packetizer`` two cycles behind, compare of flits, sequence numbers and W FIFO pops
     - 3,000
   * - Replay controller
     - ``niu_replay``
     - fab
     - replay buffer pointers, cumulative ACK, NACK and timeout replay, transmit multiplexer, link output register
     - 1,500
   * - Receive checker
     - ``niu_rx_check``
     - fab
     - link input and decode registers, SEC-DED correction, framing check, expected-sequence table, packet rules
     - 2,500
   * - ACK generator
     - ``niu_ack_gen``
     - fab
     - ACK coalescing per node, NACK and its timer, LINK_INIT
     - 1,000
   * - Receive buffer
     - ``niu_rx_buffer``
     - fab
     - in-order writes, commit at the tail, rollback on an error, readout with a second ECC check, R and B split
     - 1,800
   * - Configuration
     - ``niu_config``
     - fab
     - registers and counters reached only by configuration packets, fault flags
     - 1,500
   * - SRAM wrappers (2)
     - ``niu_sram_512x96``
     - fab
     - three macros each, registered address and data, address tag for the check
     - 800
   * - Clock controllers (2)
     - ``niu_occ``
     - each
     - glitch-free mux, pulse gate and root gate, in two cells per branch
     - 150
   * - Wake, synchronizer, reset synchronizer and clock-gate cells
     - ``niu_wake``, ``niu_sync``, ``niu_rst_sync``, ``niu_clock_gate``
     - each
     - root gate enables, wrappers of kit cells
     - 200

``niu_host_core`` holds the front and the outstanding table, and ``niu_fab_core`` holds the fabric units. The
estimates in the table add up to about 29,000 cells at ``FIFO_DEPTH`` 16. The first synthesis counted 35,166 logic
cells at that depth and 37,558 at the depth chosen, 20 (see Sizing). It gave no count for each unit, so the column
stays an estimate.

Link format and protocol
------------------------

A flit is 80 bits: 64 payload bits, 8 check bits of a Hsiao (72,64) SEC-DED code over the payload, and a framing byte
that carries a 4-bit flit type under an (8,4) code of distance 4. Data flits carry no sequence number, so the framing
code must show any two errors, or a damaged data flit could pass for an idle one. An idle flit is all zeros and is
itself a codeword. A packet is a header, optional strobe flits, data flits and a tail. For example, a full 16-beat
write is a HEAD_REQ header, 15 DATA flits and a TAIL, 17 flits in 17 cycles, and a write whose strobes differ from the
lanes that AXI gives for its address, size and burst carries two STROBE flits after the header (19 flits). A header
holds the sequence number, node, AXI ID, opcode, length, size, burst, protection, 28 address bits, the strobe flag and
the reset epoch.

Each stream numbers its sequenced flits modulo 1024. Our stream is held in the replay buffer at ``seq[8:0]`` until the
fabric acknowledges it. The window is 508 flits, four short of the buffer, and section Release 1.2 derives the
tracker's margin that keeps it. At full rate the window lasts about 6.1 us, and
our stream stalls only if the fabric's acknowledgement takes longer than that. The fabric acknowledges our flits one by
one, so our replay may start inside a packet. The block accepts and acknowledges the 16 response streams a whole packet at a time
(see Decisions made during design).

Recovery is go-back-N, and one error gives one replay. The receiver sends one NACK naming the sequence it expects,
drops that stream until a REPLAY marker at or below that sequence arrives, and repeats the NACK only when its timer
expires. The sender answers with a REPLAY marker and then the stored flits from that sequence on, and it ignores a NACK
that names the replay it is already sending. A replay also starts when the replay timer expires with flits
unacknowledged. Control flits (ACK, NACK, REPLAY, LINK_INIT, LINK_READY) carry no sequence number and are never
stored. Field layouts, the packet kinds and the rules are in Lonavala-NIU interface, sections Link format and Link
protocol.

These rules were checked with two Murphi models before the RTL was written (``make model``, outside CI). The message
model has one sender and one receiver with loss, corruption and resets, and the pipeline model follows the replay
path edge by edge with the replay buffer's single port. All seven checks pass, and each of eleven copies with one
rule broken fails. They needed the following rules, which the interface document now states.

- A REPLAY marker naming a flit below the receiver's expected sequence makes the receiver send its last ACK again.
  Otherwise a lost last ACK keeps the sender replaying on every timeout, because the duplicates after the marker are
  counted off silently.
- A REPLAY marker ends its node's open packet, and our receiver discards the partial packet without a NACK, since the
  replay brings it again. Otherwise a node whose replay restarts after a replayed header leaves that header open, and
  the other nodes wait forever.
- A NACK also acknowledges every flit before the one it names. A NACK naming the next flit to be sent gets a REPLAY
  marker with no flits behind it, which takes the receiver out of its drop mode.
- A replay sends every stored flit from its marker on, also those that an ACK frees during the replay, because the
  receiver counts replayed flits by their position after the marker.
- LINK_INIT carries the reset epoch and LINK_READY echoes it (see LINK_INIT and LINK_READY under Decisions made during
  design).
- The REPLAY marker leaves at once, also inside a packet of ours. Our ACK, NACK and LINK_INIT wait for the end of a
  packet, at most 20 cycles (a 19-flit packet that had just started, and the cycle in which it started), plus one cycle
  for each replayed flit and two for each other control flit sent meanwhile.
- For one fault to cost one replay, our REPLAY_TIMEOUT and NACK_TIMEOUT must exceed the round trip plus 20 cycles, and
  the fabric's replay timers the round trip plus our ACK coalescing timeout plus the longest packet and the control
  and replayed flits that may go before the ACK. Shorter timers stay correct but cost more replays.

The models run at the smallest sizes at which requests collide (a window of 2 or 3, two nodes, packets of up to
3 flits, up to 3 faults and one reset), and they leave out data values, the epoch check of stale responses,
configuration packets and the host side. Their settings and state counts are in Link protocol models, section Results.
What the fabric must do in return is listed in Lonavala-NIU integration notes, section What the fabric must do.

Memories
--------

Each buffer is 512 words of 96 bits in three ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros (683.1 x 416.5 um), inside
``niu_sram_512x96``. The wrapper registers address, data and controls at edge n, the macros sample them at edge n+1 and
give read data after the falling edge of that cycle, and the wrapper registers the data at edge n+2. The macros have
typical Liberty only, so figures that rest on them are estimates.

- Replay buffer (``u_fab/u_replay_ram``). Port 0 only. The packetizer writes each flit once, and a replay reads while
  the packetizer is held, so one port is enough. Port 1 is deselected and tied off. A word holds the flit (80 bits), its
  sequence number (10) and parity in the remaining 6 bits. Each replay read checks the stored sequence against the
  address, which shows an address fault, and the parity.
- Receive buffer (``u_fab/u_rx_ram``). Port 0 writes accepted beats at line rate while port 1 reads toward the host. A
  word keeps the 72-bit codeword as corrected and the fields that route it (AXI ID, response, last, B or R, node and
  beat index) with check bits over them. Space for each answer is reserved when its request leaves (len+1 words for a
  read, one for a write). With 16 reads of 16 beats and 16 writes outstanding, at most 16 x 16 + 16 = 272 of the 512
  words are reserved, so the reservation can't hold up a request, and no response is dropped for lack of space.

Clocks and controllers
----------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Edge
     - Period (ns)
     - Setup uncertainty (ns)
     - Hold uncertainty (ns)
   * - ``fab_clk``
     - SoC PLL
     - east
     - 12.0
     - 0.36
     - 0.05
   * - ``host_clk``
     - cluster PLL
     - west
     - 13.33
     - 0.40
     - 0.05
   * - ``scan_clk``
     - SoC test controller
     - south
     - 40.0
     - 1.20
     - 0.05

``fab_clk`` and ``host_clk`` are asynchronous. Setup uncertainty is 3% of each period. Each fast clock enters its
controller (``u_fab_occ``, ``u_host_occ``), whose glitch-free mux is one clock gate per source followed by an OR. The
fast source's gate also does the work of the pulse gate and the root gate. Its enable is the mux select, in capture a
window that passes two functional pulses when ``scan_domain`` names that domain, and in functional mode the wake
enable. The controller has two such fast gates, one for the always-on branch (without the wake term) and one for the
gated branch. So each fast clock still crosses a glitch-free mux, a pulse gate and a root gate, in two cells (about
0.7 ns at ss) instead of four. The controllers' flops are not scanned. All three clocks are defined in all three modes,
because each controller has flops on both of its input clocks.

The always-on branch clocks the link input and decode registers, the AXI input slices, the destination-side pointer
synchronizers of all five FIFOs, the reset bridge and the wake logic. Everything else is on the gated branch, which
stops when the domain is idle (no transaction, all FIFOs empty on its side, all flits acknowledged, no ACK pending, no
timer running, no handshake) and starts again on any incoming flit, AXI VALID, non-empty FIFO or pending handshake. The
always-on branch has about 600 flops (an estimate) of the roughly 11,000 that the placed design has in its scan chains.
The clock trees alone would use most of the specification's idle limit of 15% of full-load power, so the gate has to sit
next to the root, where it stops nearly the whole tree.

Insertion delay is budgeted at ss, in all modes, from the clock port (``scan_clk`` in shift) through the controller
to any flop.

.. list-table::
   :header-rows: 1

   * - Part
     - Budget (ns)
     - Basis
   * - Trunk, pin to controller
     - 0.6
     - pins face their controllers, met4 and met5, an inverter at the pin and a clkinv_16 driving each trunk
   * - Controller
     - 0.8
     - clock gate and OR, about 0.7 ns at ss
   * - Tree, controller to flops and macros
     - 2.0
     - inverter stages of about 0.2 pF at 0.15 to 0.3 ns each, the first beside the OR
   * - Total
     - 3.4
     - 0.1 ns inside the specification's 3.5 ns

The controllers sit at their domains' load centres, and ``scan_clk`` enters the south edge between them, because in
shift it must reach both. Skew is held to 0.6 ns within each domain, with the gated and the always-on branches
balanced against each other, since port registers and crossing registers sit on both. A trial tree on the placed trial
netlist checks this split before the floorplan is fixed, and a script of the project measures insertion and
skew per domain in each mode.

The first routed trees missed this budget, with hand-cut clkbuf_16 stages that each drove 0.3 to 0.5 pF, a
clkbuf_16 trunk driver into 0.4 pF and the controllers' own flops on the trunk. The trees are now built from
inverter stages with the slew at the register pins held to 0.22 ns at ss (which keeps the clock pins under the
sign-off limit of 150 ps at tt), in leaves of at most 24 pins within 150 um, and the always-on branch of each domain
is delayed by buffers beside its OR only where that narrows the domain's window of arrivals. The tree builder keeps
its cells out of the placement regions, so the regions are lifted while it runs, which lets the packetizers' leaves
stand among their flops, and the first cell of each tree is then put beside its OR. On the frozen RTL the worst
fabric sink is at 3.22 ns (3.27 ns in shift), the host at 2.48 ns (2.98 ns in shift), with 0.22 and 0.06 ns of skew
(run record Fabric clock-tree insertion margin). Each fabric figure keeps at least 0.22 ns to the limit.

The root gate's enable comes from registers on the always-on branch, launched at a leaf at most 3.2 ns after the
clock port, and must reach the gate, which the clock reaches about 0.7 ns after the port. That leaves
12.0 + 0.7 - 3.2 = 9.5 ns, less 0.36 ns of uncertainty, about 0.2 ns of OCV on the two clock paths, 0.6 ns of
clock-to-output and about 0.3 ns of gate setup, so about 7.6 ns of logic after the 5% derate. The wake logic therefore stays within a few gate
levels of its registers.

Resets and the flush handshake
------------------------------

``fab_rst_n`` and ``host_rst_n`` are active low, asserted asynchronously and released through ``niu_rst_sync`` in
each domain, and bypassed to the pin when ``scan_mode`` is 1. A domain's reset clears only that domain's flops. The
other domain learns of it through ``niu_reset_bridge``. The reset side raises a request, the other side acknowledges
it once it can apply the flush, and each side holds its FIFO pointers at zero only while the other side is known
to ignore them. This avoids the failure in which a reset in one domain clears a FIFO half asynchronously and the
other domain reads mixed beats or a multi-bit Gray jump. READY falls from the host side's synchronized view of both
resets and of the handshake. A transfer accepted after a fabric reset has asserted but before READY falls is completed
with SLVERR.

A host reset alone flushes the host-to-fabric FIFOs, and the fabric side drops the answers to all transactions
accepted before it. The fabric side applies the flush only between packets, so a write packet on the link is finished
with its own beats. A fabric reset alone clears the link state and advances the 2-bit reset epoch. The host side
takes the reset at the fourth ``host_clk`` edge after it asserts (the fifth when it asserts just before an edge). The R
beat and the B response on offer then, and the one held behind each in the output registers, keep the node's answer,
and the host side answers everything else outstanding with SLVERR. The block sends LINK_INIT carrying the epoch and no
request until the fabric answers LINK_READY with the same epoch. How each reset moves the epoch is described under LINK_INIT
and LINK_READY in Decisions made during design. The minimum length of each reset and the time until READY returns are
given in Lonavala-NIU interface, section Clocks and resets.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clocks at the flops
     - Constraints
   * - ``func``
     - 0
     - 0
     - ``fab_clk`` and ``host_clk`` through their controllers
     - ``constraints/func.sdc``
   * - ``shift``
     - 1
     - 1, timed as an input
     - ``scan_clk`` on all scanned flops of both domains; the fast clocks stop at the controllers' muxes
     - ``constraints/shift.sdc``
   * - ``capture``
     - 1
     - 0
     - two pulses of the domain named by ``scan_domain``, at its functional period, none in the other
     - ``constraints/capture.sdc``

Crossings between the domains keep ``set_max_delay 12.0 -ignore_clock_latency`` with ``set_false_path -hold`` in
all modes. Shift holds no case analysis on ``scan_en``, so both data inputs of every scan flop and the scan-enable
tree are timed at ``scan_clk`` against the tester's 16 ns. Only the controllers' fast-side synchronizers take it
untimed, and the pulse check holds the controller sequence's gaps against the tree's latest arrival. Clock groups appear only behind the controllers' muxes, as physically exclusive. Placement and repair use
one flow constraint file (``constraints/flow.sdc``) with ``scan_mode`` and ``scan_en`` left free, so that shift paths
between the two trees get hold repair.

There are 8 fabric chains and 6 host chains, each under the 900 flops planned for (the specification's limit is
1,000, and Sizing gives the lengths). No chain mixes domains, and none ends on a synchronizer's first stage.

Floorplan
---------

The RTL is frozen at commit d346651, and the outline was fixed with it from the first routed layout (run record First
whole sign-off run). The core
holds the standard cells after routing, the taps and the six macros at 45% utilization, and both core and die are 1.3
times as wide as they are tall. The taps scale with the core (one every 14 um of each row, about 1% of its area), so
the core follows from the other two.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
     - Area
   * - Six macros
     - 6 x 683.1 x 416.5 um
     - 1,707,231 um²
   * - Standard cells after routing, without taps
     - first whole run (RTL of ecd8ae1), on the earlier core
     - 567,143 um²
   * - Core at 45%: (1,707,231 + 567,143) / (0.45 - 0.0104)
     - 5,642 sites x 734 rows = 2,595.32 x 1,996.48 um
     - 5,181,504 um²
   * - Die, margin 10 um at the top and 19 um below, the core centred across it
     - 2,633.175 x 2,025.52 um
     - 5,333,549 um²

The lower margin is the first whole number of rows of at least 10 um that puts the replay row's top edge, flush with
the core's north edge, within 0.4 um of the macro grid below. The floorplan check holds the core to this size and the
die to the aspect. It lets the placed cells read up to 6 points under 45%, since the tree and repair come later, and
taps, scan flops and repair raise it to at most 55% before the tree. Because the macros take a third of the core, the
cells sit at under 20% density in what is left, so the placement is arranged to keep wires short along the data flow
rather than to relieve congestion.

::

    north +-------------------------------------------------------------+
          | host | [replay 0]  [replay 1]  [replay 2]   port 0 faces S   |
     west | AXI  |   packetizer     shadow region        TX mux, out  -> | east
     AXI  | FIFO |   readout, R and B FIFO fabric side, tracker  fab OCC | link_out
     pins | host |  [rx buf 0]  [rx buf 1]  [rx buf 2]   read port N     | fab_clk
          | OCC  |   receive write registers, config    checker, ACK <- | link_in
    south +-- scan, fault, scan_clk ------------------------------------+

The replay row stands against the north edge, with the port-0 pins of each macro (bottom and left edges) facing the
logic below. The receive row stands in the lower half, with its write port (port 0, bottom and left) facing the
receive logic below and its read port (port 1, top and right) facing the readout above. A row of three macros with
60 um channels between them is 3 x 683.1 + 2 x 60 = 2,169 um long. Both rows keep a 60 um channel to the east edge,
which leaves about 366 um on the west side for the host column. The two rows take 833 um of the 1,996 um height, and
the receive row's lower edge sits at about 22% of the height (428 um), which leaves room below it for the checker
and the receive write registers. The replay row is flush with the north core edge, so that no strip of rows too
narrow for tap cells is left above it. Macros are found by query and placed by the
floorplan script from this data flow, not by the stock macro placer.

``make picture``, which ``make gds`` also runs, draws this floorplan from the final layout, with the standard cells
coloured by unit (``build/gds/floorplan.png``).

The shadow packetizer (everything under ``u_fab/u_shadow``) has its own placement region, at least 100 um from the
primary packetizer (``u_fab/u_packetizer``), so that one local defect can't corrupt both copies in the same way.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Count
   * - west, upper part
     - ``axi_aw*``, ``axi_w*``, ``axi_ar*``
     - 183
   * - west, lower part
     - ``axi_b*``, ``axi_r*``
     - 81
   * - west, facing the host controller
     - ``host_clk``, ``host_rst_n``
     - 2
   * - east, upper part
     - ``link_out_flit[79:0]``
     - 80
   * - east, lower part
     - ``link_in_flit[79:0]``
     - 80
   * - east, facing the fabric controller
     - ``fab_clk``, ``fab_rst_n``
     - 2
   * - south
     - ``scan_mode``, ``scan_en``, ``scan_domain``, ``scan_in_*``, ``scan_out_*``, ``fault_shadow``, ``fault_link``
     - 33
   * - south, between the two controllers
     - ``scan_clk``
     - 1

The pin order is kept in ``constraints/pin_order.cfg`` and placed by script. Each port is registered next to
its pin. Signals route on met1 to met5.

Power grid
----------

The grid uses met4 for vertical straps and met5 for horizontal straps. It is fed where the SoC's straps meet the block
edge, on met5 at the east and west edges. The met4 straps stop at the macros, and the met5 straps cross the macro
rows and connect to the met4 supply straps inside the macros (``vccd1``, ``vssd1``).

Power and IR drop are judged at ss (1.60 V, 100 C) with the sustained workload and 6 mW for each SRAM at full rate. The
limit is 3% per rail, 48 mV at 1.60 V. Each SRAM draws 6 / 1.60 = 3.75 mA, so the six draw 22.5 mA. The slow
corner is used because at the same power the current is higher and the 3% limit lower there than at 1.80 V (3.33 mA and 54 mV).
With feeds on both edges the farthest point is the vertical centre line, about 1,300 um from either edge. A met5 strap
fed at both ends and loaded evenly drops I x R / 8 at its centre. For example, straps 1.6 um wide (46 ohm over 2,595 um
at 0.0285 ohm per square) at a 27.2 um pitch give about 73 straps a rail, and a total of 45 mA (the SRAMs and as much
again for the cells, a planning figure) then drops about 3.5 mV on met5. Most of the 48 mV is therefore left for met4,
the followpin rails, the vias and the macros' internal grids, and the sign-off IR analysis on the routed layout decides.

Timing budget
-------------

All figures are at ss with 5% OCV, early and late, on cells and nets. Port budgets count from the mean clock arrival
at the port registers, so the insertion delay does not eat into them.

.. list-table::
   :header-rows: 1
   :widths: 30 40 15

   * - Path
     - Derivation
     - Left for logic
   * - Internal, ``fab_clk``
     - 12.0 - 0.36 uncertainty - about 0.2 clock OCV below the common point - about 0.15 setup, then / 1.05
     - about 10.8 ns
   * - Internal, ``host_clk``
     - 13.33 - 0.40 - 0.2 - 0.15, then / 1.05
     - about 12.0 ns
   * - Link input to first register, last register to link output
     - 12.0 - 5.4 port budget - 0.36
     - about 6.2 ns
   * - AXI input to first register, last register to AXI output
     - 13.33 - 4.7 - 0.40
     - about 8.2 ns
   * - Scan ports in shift
     - 40.0 - 16.0 - 1.2
     - about 22.8 ns
   * - Crossings and fault outputs
     - ``set_max_delay 12.0`` (the fault outputs' 16 ns is met by the tighter bound)
     - 12.0 ns

The first register of each input sits beside its pin, so the port paths are short. The first placement target is a
placed worst slack at ss, with scan flops, clock gates, OCV and uncertainty in, within 0.6 ns (5%) of the period. The
first placement met setup and hold in every mode before the tree, with a worst func setup slack of +0.07 ns (run
record First synthesis and the FIFO depth). After the packetizer change below, placed timing at ss gave a worst setup
slack of +1.73 ns in every mode.

ECC correction, the framing check and the sequence compare share one cycle in the receive checker. Done one after the
other the stage takes about 11 ns at ss (clock-to-output 0.8, syndrome 1.9, decode and fanout 1.3, correction 0.4, 16:1
read of the table 2.9, compare 1.9, decision 1.8), which does not fit. So the raw sequence is compared with all 16 table
entries while the syndrome is computed, and the correction mask then adjusts the 16 results. A corrected sequence bit
turns a hit into a miss, and a miss in exactly that bit into a hit. A first version let the corrected node select one of the
16 results, but synthesis folded that select back into a select of the table entry followed by a single compare, and
the stage took 10.98 ns. The raw node now selects the result, so the select no longer waits for the correction. A
header whose node bit was corrected is rare, and the next stage compares it again using the corrected node. Unit
synthesis of the checker puts the stage at 7.33 ns at ss, inside the 10.8 ns.

The table is written as a packet's tail leaves the second stage, in the same cycle in which the flit behind it is
compared against the old entry in the first. So a bypass register keeps that update (node and new expected
sequence), and a header right behind its node's tail is checked against the bypass in the next stage.

The packetizer pops each write beat from the W FIFO a cycle before its flit is formed and holds it in a beat register,
so the FIFO's 24:1 storage mux and the check-bit tree are in different cycles. With both in one cycle, behind the read
index, the placed design missed by 0.81 ns on that path. Flit timing on the link and the number of pops are
unchanged, and the path now has +3.43 ns.

The SRAM read data arrives after the falling edge, 6.0 ns after the macro samples the address, plus the macro's
output delay (about 0.5 ns on the typical model, with the 10% derate that the constraints put on it). The read register
beside the macro captures at 12.0 - 0.36 ns less its setup, which leaves about 5 ns for the wire from the macro pins.
This is an estimate, because it rests on the typical-only model.

The NACK-to-replay loop is fixed at no more than seven fabric cycles, from the link input register to the first
replayed flit in the link output register. The design uses five.

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - 0
     - NACK in the link input register
   * - 1
     - NACK in the checker's decode register
   * - 2
     - replay pointer and SRAM address register
   * - 3
     - macro samples the address, REPLAY marker enters the link output register
   * - 4
     - read data register, after the macro's falling-edge output
   * - 5
     - first replayed flit in the link output register

The marker takes the output register at edge 3 even when a packet of ours is in progress. Of the two spare cycles,
one absorbs a packetizer flit that is already on its way when the NACK comes. That flit leaves at edge 2, before the
marker, and its write to port 0 goes first, so the first replay read waits a cycle and the first replayed flit leaves
at edge 6. The replay pipeline model found no case that needs the seventh cycle.

Sizing
------

The sizing parameter is ``FIFO_DEPTH`` (8 to 24), the depth of the AW and AR FIFOs, and of the R and B FIFOs up to
release 1.4. The W FIFO, and from release 1.5 on the R and B FIFOs, hold 24 entries whatever the depth (see
Decisions made during design and Release 1.5). Throughput does not depend on the depth.

The first synthesis counted logic cells, the synthesized cells without buffers and ties, at the slow corner with
registers kept by name, at three depths (run record First synthesis and the FIFO depth).

.. list-table::
   :header-rows: 1

   * - ``FIFO_DEPTH``
     - Logic cells
     - Against 37,000
   * - 16
     - 35,166
     - -1,834
   * - 20
     - 37,558
     - +558
   * - 24
     - 39,647
     - +2,647

Each step of four entries moves the count by about 2,200 cells. ``FIFO_DEPTH`` is 20, the nearest to the planned
37,000, so the planned size needs no correction. A depth that is not a power of two takes its 2 x ``FIFO_DEPTH``
pointer codes from the centre of the next power-of-two Gray sequence (40 of 64 at depth 20), so the wrap also changes
one bit.

Release 1.5 counts 40,119 logic cells in its own synthesis at ``FIFO_DEPTH`` 20, 8.4% over 37,000 and 2,340 over
release 1.4. The R and B FIFOs at 24 entries add 308 flops with their write enables and wider read multiplexers, and
the tracker's second lookup adds the rest. ``FIFO_DEPTH`` now sizes the AW and AR FIFOs alone, about 1,270 cells a
step of four entries. It stays 20, since the depth and the outline were fixed at RTL freeze and a smaller depth would
change the AW and AR FIFOs, which release 1.5 leaves alone (Design review, Release 1.5). Release 1.6 counts 39,993,
8.1% over 37,000: its successor decode and B lookahead add little, and synthesis maps the rest a little differently.

The host scan chains depend on the depth too, because the AW, W and AR storage is written on ``host_clk``. At depth
20 the host domain holds about 5,170 flops. Five chains would hold 1,034 each, over the limit of 1,000, so the host
domain has six (``scan_in_host[5:0]``). The placed run stitched 8 fabric chains of 735 to 737 flops and 6 host chains
of 856 to 861.

Decisions made during design
----------------------------

These decisions add to the first plan or change it. The first five answer the failing cases S5, S1, S2, S3 and S4
of the Design review document, section Second review.

W FIFO of 24 entries
    A write packet starts only when all its beats are in the W FIFO, so with 16 entries the FIFO is full when the last
    beat of a 16-beat burst goes in, and the host waits until the fabric side has popped a beat and the host has seen
    it. That loop takes the write pointer into the fabric domain (two synchronizer stages, about 1.5 cycles or 18 ns
    on average), the tracker's start and the header, with which the first beat leaves the FIFO (2 cycles, 24 ns), and
    the read pointer back with the registered WREADY (about 2.5 host cycles, 33 ns), about 75 ns in all. Back-to-back
    bursts would then take about 16 + 6 = 22 host cycles each, 73% of the bus rate, although the link carries 16 beats
    in 17 fabric cycles (204 ns, less than the host's 213 ns for 16 beats). With 24 entries the host has 8 free
    entries while the loop runs, more than the six it needs, and the fabric side drains faster (12.0 ns a beat) than
    the host fills (13.33 ns). The first workload runs measured 17 fabric cycles for each 16-beat write but only 0.86
    beats per host cycle for back-to-back bursts. Three limits each held the host to 16 beats in 18 cycles: the AXI
    slave spent two cycles between bursts pushing the AW entry and taking the next AW, the FIFO's full flag waited
    for an extra register stage after the read pointer's synchronizer, and a single ACK due held back the next
    packet's start for three link slots. With all three removed the run measures 0.966 beats per host cycle. What is
    left is the loop above: beats 9 to 16 of a burst still wait for the previous burst's first pops to come back,
    which costs about 7 ns a burst (16.6 host cycles for 16 beats). A 25-entry W FIFO measured 0.984, but the requirements allow
    24 at most, so the FIFO keeps 24 and the gap is listed.

Whole-packet acceptance on the receive side
    The receive side accepts and acknowledges response packets whole. Beats are written as they arrive but become
    visible only at the tail, and on an error the buffer's write pointer returns to the packet's start and the NACK
    names the packet's header. Without this, node A's 16-beat read cut at beat 6 by an uncorrectable flit, followed by
    node B's whole response before A's replay, would let B's tail commit A's first six beats, and the host would see a
    partial packet. The fabric still gets per-flit acknowledgement of our stream.

LINK_INIT and LINK_READY
    Each domain keeps a copy of the 2-bit reset epoch. A fabric reset alone advances it, because the fabric side takes
    the host's copy plus one in the flush handshake. A host reset alone leaves it as it was, because the host side
    takes the fabric's copy back. Both resets together start it at 0, which can be the epoch that earlier requests
    carried, and a late answer would then complete a new read with the same ID. After a fabric reset the block therefore
    send LINK_INIT carrying the epoch, repeated on the NACK timer, and no request until the fabric answers LINK_READY
    with the same epoch. The fabric carries out a link init, discarding every answer to earlier requests and
    restarting the sequences, only when the epoch differs from the last one it acted on, and answers a repeat with
    LINK_READY alone. The
    message model showed why. Without the epoch, a LINK_INIT resent while LINK_READY is on its way resets the
    fabric's nodes a second time, after the block has accepted and acknowledged a packet of theirs. Since both resets
    together restart the epoch at 0, a fabric that last saw epoch 0 would take the new LINK_INIT for a repeat, so the
    SoC must reset the fabric's port of this block whenever it resets both domains together. Resets that follow
    closely count as both. A host reset that begins before LINK_READY after a fabric reset clears the host's copy
    while the fabric side is still loading it, and a fabric reset early in a host reset's handshake does the same, so
    the epoch may restart at 0. The host's copy advances only as the fabric side's reset request rises, and that
    request stays high until the handshake ends, so a fabric reset that begins before then adds nothing. Fabric
    resets closer together than one LINK_INIT and LINK_READY exchange can therefore bring the epoch back to the value
    that the fabric last acted on. The interface gives the rules that the SoC must keep.

Host flush between packets
    The fabric side applies a host flush only between packets, and a host reset leaves the W storage and pointers
    untouched until the handshake. Otherwise a host reset in the middle of a write packet would flush its remaining
    beats and leave a packet without its tail on the link.

Handshake on the always-on branch
    The reset bridge runs on the always-on branches, and a pending flush request or acknowledgement opens the root
    gate. With both gates closed and no traffic, a request on the gated branch would never be sampled.

AW entry after the last W beat
    The AXI front pushes the AW entry only after the last beat of its write, with a flag that says whether some beat's
    strobes differ from the lanes of its address, size and burst. The header's strobe bit is then known when the packet
    starts, the fabric side does not hold an AW whose beats are still arriving, and a host reset in mid-burst leaves
    nothing of that write on the fabric side. The tracker still waits until the W FIFO shows len+1 beats, because the
    two FIFOs' pointers cross with different synchronizer delays.

Burst checks answered locally
    Bursts that AXI or the link can't carry (length above 16, a size wider than the bus, the reserved burst type, an
    illegal WRAP, an INCR across 4 KB) are answered with SLVERR by the host side without a packet. They cost no link
    bandwidth and no receive-buffer space, and the outstanding table keeps them in order with fabric answers of the
    same ID.

16 outstanding per channel
    The outstanding table holds 16 reads and 16 writes, and up to two more of each wait in the input registers, so a
    master can have at most 18 reads and 18 writes accepted and not yet answered. The table's size, with the
    reservation above, keeps at most 272 receive-buffer words reserved, because a request reserves its words only
    when it leaves.

Release 1.1: READY outputs from registers
-----------------------------------------

Release 1.0 drives ``axi_awready``, ``axi_wready`` and ``axi_arready`` from an AND of registers, which breaks the rule
that every port is registered at the boundary. Chip integration budgets the AXI boundary from a flop's clock-to-output
alone, so release 1.1 drives each of the three from one flop on the always-on host branch, through buffers only, and
changes nothing else. It is a functional ECO on release 1.0's final database. ``rtl/`` stays frozen, and
``make signoff`` still rebuilds release 1.0 from it before the ECO runs.

Design
~~~~~~

The flops are ``aw_ready_out``, ``w_ready_out`` and ``ar_ready_out`` in ``niu_axi_slave``. Like ``aw_ready_q`` they
are cleared asynchronously by the host reset, so READY still falls as the reset asserts. Each loads the value that
release 1.0's AND will have after the edge, so the port is the same as release 1.0's in every cycle.

.. list-table::
   :header-rows: 1
   :widths: 22 34 44

   * - Term of the AND
     - Register in release 1.0
     - Next value loaded by the flop
   * - Slice ready flag
     - ``aw_ready_q``, ``w_ready_q``, ``ar_ready_q``
     - ``load | (ready_q & !accept)``
   * - Domain ready
     - ``host_ready`` in ``niu_reset_bridge``
     - ``host_ready_next = host_quiet & host_quiet_last``
   * - Table not full (AW, AR)
     - ``wr_table_full``, ``rd_table_full``, the AND of the table's valid bits
     - the AND of the valid bits after the edge, each ``gate open ? D : Q``
   * - Beats owed (W)
     - ``w_owed_more | (w_owed_one & !w_taken)``
     - ``(w_credit_next > 1) | (w_credit_next == 1 & !w_accept)``

Two of these need care. The table's valid bits are on the gated branch, which passes the next edge only while the
root gate is open, so their next value is ``D`` only when the gate opens. The ECO rebuilds the gate's enable from the
controller's registers (``host_gate_open = fast_sel & ((!fast_scan_mode & wake) | window)``, with ``fast_sel``,
``fast_scan_mode`` and ``window`` brought out of ``niu_occ``) instead of tapping the enable net, which is the host
domain's tightest path. Taking ``D`` alone would give the same values in every case known. In capture both
branches of the controller take the same pulses, and in functional mode the gate stays open 8 cycles after any
activity, so no entry is allocated or freed behind a closed gate. The term is kept so that the flop's equation is the
register's next state in every state. An enable that is wrong the other way, closed while the gate is open, is a real
fault, and the lockstep comparison finds it (see Checks).

The other is the domain's ``ready``. Its next value must never come from inside a synchronizer, where a first stage
can be metastable. Here ``host_ready`` is a register one stage behind the synchronizer outputs (``fab_req_seen``,
``fab_ack_seen``), so ``host_ready_next`` is formed from those outputs and local registers, and no first stage is read.
READY therefore falls at the same host edge as in release 1.0 after either reset. For example, a fabric reset between
host edges h0 and h1 reaches the synchronizer's output at h2, and ``host_ready`` and the new flops both fall at h3.

The W flags ``w_owed_one`` and ``w_owed_more`` are left without loads and are removed.

How the ECO is done
~~~~~~~~~~~~~~~~~~~

The RTL and bench changes are one patch, ``eco/axi_ready.patch``, which make applies to a copy of ``rtl/``, ``tb/``,
``tests/`` and ``design.json`` in ``build/ready_eco/src``. The copy is synthesized with release 1.0's settings.
``scripts/eco_cones.py`` pairs the registers of that netlist with those of release 1.0's final netlist by name and
writes the fan-in cone of each new register down to registers, ports and constants. It fails if any other register
sees a different cone, which would mean the change reaches further than the copied cones.

``flow/ready_eco.tcl`` then works on release 1.0's final database:

#. Fill (fillers and decaps, never taps) is taken out of a window beside the west-edge AXI pins.
#. The 3 flops, as scan flops, and the 447 gates of their cones are added by name. Each READY port's net is handed
   from its AND to its flop.
#. The 12 cells left without loads are removed: the three ANDs, the W credit decode with its gates and buffers, and
   the two W flags.
#. The new cells are legalized into the window with every other cell locked. The script stops if a start cell moves
   or a new cell lands outside the window.
#. Each new flop takes its clock from the nearest leaf of the always-on host tree (``clknet_leaf_6`` and
   ``clknet_leaf_9`` of ``host_clk_on``), its reset from the nearest register on the same reset, and a place in its
   own host scan chain after the flop nearest to it.
#. Only what the change breaks is repaired (slew and capacitance with 10% margins, then setup and hold), with every
   start cell kept as it is. The repair adds 110 buffers (104 for slew and 6 for hold) in two rounds, one on global
   routes and one on the extracted wires. 103 of them stand outside the window, on the leaves' long nets, and the
   fill under each is taken out too.
#. The changed nets are routed incrementally (743 nets), then fill goes back, and extraction and GDS follow.

The window starts as a 40 um square at the core's west edge, centred on the cones' leaves and held between the
READY pins, and grows in 10 um steps until its fill covers the new cells' area three times over. With twice the
area, the router left shorts between the new cells' pins. The new cells take 2,541 um², so the window needs
7,623 um² of fill, and a 100 um square is the first that holds it (9,261 um² in 1,112 fill cells). It lies at x 18.9
to 118.9 um and y 1,311.7 to 1,411.7 um.

Each of the first three host chains took one new flop, and the first also lost the two removed W flags. The host
chains hold 868, 870, 870, 869, 869 and 869 flops, so the longest grows from 869 to 870, and the fabric chains are
unchanged.

Checks
~~~~~~

The ECO has its own sign-off configuration with the locked limits, the same modes and corners, and a ``[frozen]``
table started from release 1.0's final database. It keeps the pins, pin order, outline and placement, lists the 12
removed cells with their reason, and sets the goal that no start cell moves. The project's own checks run on release
1.1's netlist as on release 1.0's (clock, power ratio, pulse, four-state, scan shift through all 14 chains). Four
more hold the ECO to its purpose. Lonavala-NIU top-level testbench, section Release 1.1, describes them.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Check
     - What it shows
   * - ``make lockstep``
     - Release 1.0 and 1.1 side by side, all 16 output ports equal in every run of the bench, the root gate bench's
       functional runs and the four-state runs. ``make test-lockstep`` fails as it must on a copy whose WREADY loads
       a term a cycle late and on one whose rebuilt gate enable lacks its wake term.
   * - ``test=fab_reset +ready_fall``
     - A handshake on AW, on W in mid-burst and on AR in the last cycle with READY high after a fabric reset, each
       completed with SLVERR. ``make test-ready-fall`` fails as it must on a READY held a cycle past the slices.
   * - ``make ready-registers``
     - Every AXI output comes from a flop through buffers (inverter pairs allowed). ``make ready-registers-bad`` fails
       as it must on release 1.0's netlist, on exactly the three READY ports.
   * - ``make ready-slack``
     - Each READY output's worst setup slack at ss against the 4.7 ns output budget, in func and capture, is no worse
       than release 1.0's. ``make ready-slack-bad`` fails as it must with the releases swapped.

The budget leaves 13.33 - 4.7 - 0.40 = 8.2 ns from the clock edge to the pin (Timing budget). In release 1.0 the
worst READY paths started at the tables' valid bits and at ``host_ready`` and went through the AND. Now each starts at
its own flop. The figures are the same in func and capture, and come from the release run (run record READY ECO and
release 1.1).

.. list-table::
   :header-rows: 1

   * - Output
     - Release 1.0 slack (ns)
     - Release 1.1 slack (ns)
   * - ``axi_awready``
     - 3.071
     - 5.155
   * - ``axi_wready``
     - 4.662
     - 5.342
   * - ``axi_arready``
     - 3.230
     - 5.809

Release 1.2: the transmit window of 508 flits
---------------------------------------------

The interface gives our stream a window of 508 unacknowledged flits (Lonavala-NIU interface, Link protocol, Our
stream), four short of the 512-entry replay buffer. Releases 1.0 and 1.1 can leave up to 512 flits unacknowledged
after a start. The buffer still holds them, so no entry is overwritten and no data is lost, but the figure is four
over the interface's. Release 1.2 corrects the transaction tracker's margin and changes nothing else. Like release
1.1, it is a functional ECO, here on release 1.1's final database.

Cause
~~~~~

The tracker decides a start from the registered flags ``write_ok``, ``read_ok`` and ``cfg_ok``. Each is formed one
cycle earlier by comparing the head packet's flits plus ``WINDOW_MARGIN`` with ``tx_window_free``, the replay unit's
registered ``512 - (sent - base)``. That figure lags the packetizer. A flit formed in cycle e passes these registers:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Cycle
     - Where the flit formed in cycle e stands
   * - e
     - The packetizer forms it (``emit``).
   * - e+1
     - It is in the packetizer's output register (``flit_valid``). The replay unit writes it and advances ``sent``.
   * - e+2
     - ``sent`` counts it, and ``window_free`` is formed from ``sent`` and ``base``.
   * - e+3
     - ``tx_window_free`` counts it. The tracker compares and registers its eligibility flags.
   * - e+4
     - A start can use that eligibility.

A start in cycle t therefore uses a figure that counts the flits formed up to cycle t-4 and misses those formed in
t-3, t-2, t-1 and t. The packetizer forms at most one flit a cycle, so at most four flits are missed. No flit of an
earlier packet is formed after t, because ``pk_ready`` needs an idle packetizer or its last flit in the cycle of the
start. A read's header is its only flit, so a start can follow a read one cycle later, before the read is in any
count. That header was formed in t, the start's own cycle, and is one of the four. ``base`` only moves forward
(an ACK, or an accepted NACK), and replayed flits and the REPLAY marker don't advance ``sent``, so none of them adds
to the count.

With F the new packet's flits, M the margin and U the flits sent and not acknowledged once the packet is out:

* the check passes when F + M <= ``tx_window_free``, so the counted flits are at most 512 - F - M,
* U is at most the counted flits, plus 4 missed ones, plus F, which is 516 - M,
* U <= 508 holds for every start exactly when M >= 8.

Releases 1.0 and 1.1 have M = 4 and so reach at most 512, never 513. They reach 512 when a start finds exactly F + 4
free and the packetizer formed a flit in each of the four cycles before, that is when short packets follow each other
back to back near a full window. That happens at every clock ratio, the rated clocks included. At 12.0 ns and 13.333
ns a 4-beat write takes 60 ns on the link and 53 ns on W, so 4-beat writes start back to back. The rate runs first
showed it with ``fab_clk`` at 16.0 ns, where longer writes run back to back as well.

Design
~~~~~~

Release 1.2 sets ``WINDOW_MARGIN`` to 8 in ``niu_txn_tracker``, and the write, read and configuration-response
compares all use it. It adds no flop, clock, scan or path: only the constants of three compares change. After the
packetizer has been idle for four cycles, nothing is missed, so the margin then costs four flits of window, and a
packet of F flits waits until at most 504 - F flits are unacknowledged. At full rate that is under 1% of the window,
and the fabric's ACKs arrive long before it matters.

A count of flits promised to started packets would save those four flits but needs a new register and path, and it
must count a start in the check's own cycle too. Taken from the eligibility register alone, it misses the read of the
cycle before, and a write admitted at 491 + 17 = 508 then leaves 509 with the read's header. Release 1.2 therefore
takes the margin.

Nothing else changes: the link format, the replay and ACK timing (a NACK to the first replayed flit in at most 7
cycles), the throughput (a 16-beat write takes 17 cycles from header to last data flit), the window figure of 508 in
the interface, and the 512-entry replay buffer.

How the ECO is done
~~~~~~~~~~~~~~~~~~~

The RTL and bench changes are one patch, ``eco/tx_window.patch``, which make applies after ``eco/axi_ready.patch``
to a copy of ``rtl/``, ``tb/``, ``tests/`` and ``design.json`` in ``build/window_eco/src``. The copy is synthesized
with the frozen settings. No register is added or removed, so ``scripts/eco_cones.py --changed`` simulates every
register input of both netlists on random values of the registers and ports behind it and stops unless exactly the
three eligibility inputs differ. Copied whole, their cones would be 821 gates, because synthesis restructures the
tracker's start logic around the changed compares. The script copies each cone only down to the nets that a SAT
solver (z3) proves equal to nets of release 1.1's final netlist, and reads those nets instead. That leaves 53 gates.

``flow/window_eco.tcl`` then works on release 1.1's final database, with the procedures that it shares with release
1.1's ECO in ``flow/eco_common.tcl``:

#. Fill is taken out of a 40 um window centred on the mean of the cones' leaves and the three registers, at x 1,116.4
   to 1,156.4 um and y 1,171.7 to 1,211.7 um. It lies in the gap between the two packetizer regions, among the
   tracker's cells, and holds 1,326 um² of fill for 312 um² of new cells.
#. The 53 gates are added by name, each eligibility register's D input is handed to its new cone, and the 49 gates
   left without loads are removed (the old compares, the AND terms behind them and their repair buffers).
#. The new cells are legalized into the window with every other cell locked. The script grows the window and places
   again if a cell lands outside it, and stops if a start cell moves.
#. Only what the change breaks is repaired: 25 slew buffers on the leaf nets that now run to the window, and six
   slew and capacitance misses in a second round. No setup or hold repair was needed.
#. The changed nets are routed incrementally (144 nets), fill goes back, and extraction and GDS follow.

No flop, clock or scan chain changes, so the scan chains and the controller sequence are release 1.1's.

Checks
~~~~~~

The ECO has its own sign-off configuration, ``signoff/lonavala_niu_window.toml``, with the locked limits, the same
modes and corners, and a ``[frozen]`` table started from release 1.1's final database that keeps the pins, pin
order, outline and placement and lists the 49 removed gates with their reason. Its goals are that no start cell
moves and that at most 300 nets are routed again. The ECO's own routing touches 144 nets and the check also counts
the removed gates' nets and the neighbours that the router moves, 241 in all, and the bound leaves a quarter over
that. The project's own checks run on release 1.2's netlist as on the others. Four more hold the ECO to its purpose,
described in Lonavala-NIU top-level testbench, section Release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Check
     - What it shows
   * - ``make window-run``, ``window-old``
     - The directed window run passes on release 1.2 and fails on release 1.1's RTL with a start over 508.
   * - ``make test-window``
     - The window run fails on each of three mutants of the change: the margin one short, and the read or the
       configuration compare on the old margin.
   * - ``make lockstep-window``
     - Releases 1.1 and 1.2 are equal at every output in every run up to the first start that 1.2 holds, and the
       window run reaches one. ``make test-lockstep-window`` fails as it must on two bad copies.
   * - ``make window-slack``
     - The eligibility registers' setup slack at ss in func and capture, beside release 1.1's, with each release's
       worst path. ``make window-slack-bad`` fails as it must on a register that the design lacks.

The change costs setup slack. The adder that counts the head write's flits sits at x = 898 um, and its sum now runs
220 um east to the window and back 140 um to ``write_ok``. That path is the block's worst at ss, where release 1.1's
was ``w_taken`` to ``w_ready_out``. The figures below come from our extraction (``make window-slack``). The sign-off
command gives +0.887 ns for the worst path of release 1.2 and +1.402 ns for release 1.1's.

.. list-table::
   :header-rows: 1

   * - Register
     - Release 1.1 slack (ns)
     - Release 1.2 slack (ns)
   * - ``write_ok``
     - +1.773
     - +0.667
   * - ``read_ok``
     - +1.643
     - +1.051
   * - ``cfg_ok``
     - +5.317
     - +4.075
   * - Worst path of the block
     - +1.256 (``w_taken`` to ``w_ready_out``)
     - +0.667 (``u_aw_fifo/rd_index[3]`` to ``write_ok``)

The 100 MHz fabric grade of release 1.2
---------------------------------------

Some fabrics run their link at 100 MHz. For them a grade of release 1.2 is built, ``lonavala_niu_100``, that drops
into the same slot: release 1.2's RTL and function, its outline, pins and pin order, with ``fab_clk`` at 10.0 ns.
``host_clk`` (13.33 ns) and ``scan_clk`` (40 ns) don't change, and the top module, clock, mode and port names are
release 1.2's. The grade is a new layout, not an ECO. Release 1.2's worst path, ``write_ok``, which its ECO
lengthened, misses 10.0 ns by 1.27 ns as routed (run record Starting point of the 100 MHz grade), and repairing 66
endpoints in a fixed placement would do worse than placing and sizing for the new clock.

What changes against the 83.3 MHz part:

.. list-table::
   :header-rows: 1

   * - Item
     - 83.3 MHz part
     - 100 MHz grade
     - Reason
   * - ``fab_clk`` period, setup uncertainty
     - 12.0, 0.36 ns
     - 10.0, 0.30 ns
     - 3% of the period
   * - Longest ``set_max_delay`` (crossings, asynchronous inputs, fault outputs, ``scan_mode``, idle ports)
     - 12.0 ns
     - 10.0 ns
     - a crossing is bounded by the faster clock's period
   * - SRAM power for IR drop
     - 6.0 mW
     - 7.2 mW
     - 6 mW at full rate, scaled to 100 MHz
   * - Pulse check
     - 12.0 ns pulses
     - 10.0 ns pulses, none shorter than 5.0 ns
     -

The link keeps its input and output delays of 5.4 ns, because the SoC's route to the neighbouring register does not
shorten with the clock, and the AXI ports keep 4.7 ns. Every other target holds as for the 83.3 MHz part, in all
three modes: setup and hold at ss and ff with 5% OCV, insertion at most 3.5 ns and skew at most 0.6 ns per domain,
idle power at most 15% of full load on the grade's own workload at 10.0 ns, IR drop at most 3% per rail, chains of
at most 1,000 flops in one domain, a 16-beat write in 17 cycles, replay within seven cycles of a NACK and at most 508
flits unacknowledged after a start. At the same clock periods the ports behave cycle for cycle as release 1.2's.

Budgets at 10.0 ns
~~~~~~~~~~~~~~~~~~

A fabric path has 9.70 ns after the uncertainty, less the capturing flop's setup (about 0.67 ns for a scan flop with
reset at ss) and the 5% OCV on the data path. Release 1.0's worst path took 9.88 ns at 12.0 ns, so the grade has to
be synthesized and placed for 10.0 ns. The table gives each budget's worst path on the grade's final layout at ss in
func (capture gives the same paths), from ``make grade-budgets`` at 0ea8238; times count from the clock edge at the port, so
they include the tree.

.. list-table::
   :header-rows: 1

   * - Budget
     - How it is met
     - Worst slack
   * - Internal fabric paths
     - 9.70 ns between flops, after synthesis and placement for 10.0 ns. Release 1.2's ``write_ok`` path, 1.27 ns
       short on release 1.2's layout, is no longer the worst.
     - +0.40 ns (``u_config`` ACK timeout into ``u_ack_gen``)
   * - SRAM read data
     - The macro gives read data after the falling edge, half a cycle (5.0 ns) after it samples the address, plus
       about 0.5 ns of output delay on the typical-only view. That leaves about 4 ns of wire and logic to the read
       register beside the macro.
     - +2.07 ns (``u_rx_ram`` port 1 into its data register)
   * - SRAM inputs
     - Address, data and mask registers sit beside the macros, launched a full cycle ahead.
     - +6.51 ns
   * - ECC correction and sequence compare
     - The correction and compare took 7.33 ns at ss in unit synthesis, which leaves about 2 ns for wire and clock
       in the receive checker.
     - +0.69 ns (``in_flit`` into ``dec_match``)
   * - Root gate enables
     - Launched from leaves of the always-on tree about 3.2 ns late, they reach the latch of the root gate, which
       sits before the tree, with about 5.5 ns of logic and wire left.
     - +0.56 ns (the receive checker's input register into the fabric gated root gate)
   * - Link inputs and outputs
     - 5.4 ns outside leaves 10.0 - 5.4 - 0.30 = 4.3 ns inside, to the input register beside the east pins and
       from the output register to the pins.
     - +2.20 ns in, +1.54 ns out
   * - AXI inputs and outputs
     - 4.7 ns outside at 13.33 ns, as in the 83.3 MHz part.
     - +4.06 ns in, +3.05 ns out
   * - Crossings
     - Gray pointers and synchronized flags stay inside the FIFOs and the bridge at the west edge, bounded by 10.0 ns
       without the trees' latency.
     - +1.98 ns (host to fabric), +3.20 ns (fabric to host)

How the grade is built
~~~~~~~~~~~~~~~~~~~~~~

One settings file, ``constraints/grade_100/settings.tcl``, gives the fabric period, its setup uncertainty and the
bound of every ``set_max_delay``. The part's constraints take these three from it when a grade's mode constraints
(``constraints/grade_100/*.sdc``) source it first, and use the 83.3 MHz values otherwise. ``scripts/grade_design.py``
writes the grade's design description from release 1.2's with the settings file's period, so the sign-off command
runs the benches at 10.0 ns. The sign-off configuration's shared block settings no longer hold ``fab_clk``'s
generated clocks: the releases take them and their modes from ``signoff/modes.toml``, and the grade from
``signoff/modes_100.toml``.

The grade runs release 1.0's stages on release 1.2's patched sources, in ``build/grade_100``, with the settings file
and the grade's mode constraints among the hashed inputs of every stage: synthesis at 10.0 ns, the floorplan scripts
(outline, macro rows, pins from the same pin order, power grid, controllers), placement, scan, clock trees, routing,
the ECO stage, fill and GDS. The releases read nothing of the grade's, so they rebuild byte-identical.

The floorplan changed in one place, for a reason the grade's first sign-off showed. The clock and reset pins face
the clock controllers, which placement puts at their domains' load centres. The grade's own synthesis moved those
centres by 13 to 30 um, and with them seven pins, which the frozen check failed. The grade's placement therefore puts
each controller at the centre of release 1.2's controller region, read from release 1.2's final DEF, which its
placement stage hashes. All 464 pins then equal release 1.2's. The power grid's settings are release 1.2's
unchanged, so the SoC's met5 straps still meet the block's supply pins, and a drop-in check compares the grade's LEF
with release 1.2's.

The RTL is release 1.2's. The grade needed no RTL patch: placement met 10.0 ns at ss with scan flops, clock gates,
OCV and uncertainty in, and no path needed a change of logic. A patch would go in ``eco/`` on release 1.2's copy,
with the failing path's report as its reason and no change of latency, checked by a lockstep comparison with release
1.2 at every output in every cycle.

Checks
~~~~~~

``signoff/lonavala_niu_100.toml`` includes the grade's locked limits, its own modes and ``fab_clk`` branches at
10.0 ns, the crossings, the root-gate bench and a ``[frozen]`` table that keeps release 1.2's pins, pin order and
outline. The own checks run on the grade's final netlist at 10.0 ns: clock insertion and skew, the power ratio on the
grade's own idle and workload runs, the pulse check and its three-pulse bad input, the four-state check, scan shift
through every chain and the drop-in check with its moved-strap bad input. The top-level testbench is release 1.2's
and fixed from here on. The root-gate testbench's watch once faulted a gate that a reset opened, a sampling race of
the bench and not of the design, at 10.0 and 11.0 ns; it now counts a reset from the moment it asserts, and its run
``test=reset_phases`` tries eight phases of each clock (test plan, Root gate testbench).

The compact derivative of release 1.2
-------------------------------------

A cost-reduced SoC has a smaller slot for this interface. The derivative, ``lonavala_niu_compact``, is release 1.2's
design laid out anew on an outline from 70% utilization instead of 45%, still 1.3 times as wide as it is tall: the
same RTL, clocks (12.0, 13.33 and 40.0 ns), modes, constraints, port names, pin sides and pin order, and the same
targets in all three modes. It is not a drop-in for release 1.2: the outline, the pin positions and the supply strap
ends move, so its LEF, its integration notes and its SoC slot are its own. The top module stays ``lonavala_niu``.

Outline
~~~~~~~

Utilization counts, as for the releases, the routed standard cells, the taps and the six macros over the core. The
first core was sized from release 1.2's routed cells and then fixed from the derivative's first routed run (run
record The compact derivative's first layout), so that those three fill 70% of it:

.. list-table::
   :header-rows: 1

   * - Item
     - First routed run
     - Fixed outline
   * - Core
     - 4,504 sites x 584 rows = 2,071.84 x 1,588.48 um, 3,291,076 um², from release 1.2's 570,662 um² of routed
       cells
     - 4,512 sites x 585 rows = 2,075.52 x 1,591.20 um, 3,302,567 um²
   * - Standard cells after routing, without taps
     - 579,567 um²
     - 587,570 um² on the fixed outline, after its own trees and repair (run record The compact derivative's first
       layout)
   * - Taps, one every 14 um of each free row
     - 20,226, 25,307 um² (0.77% of the core)
     - 20,301, 25,401 um²
   * - Utilization: (cells + taps + 1,707,231 um² of macros) / core
     - 70.25% (sign-off count)
     - (579,567 + 25,307 + 1,707,231) / 3,302,567 = 70.0% with the first run's cells; 70.25% as built
   * - Die, 10.88 um below and 10.0 um above the core, the core centred across it, at 1.3
     - 2,092.17 x 1,609.36 um, 3,367,099 um²
     - 2,095.705 x 1,612.08 um, 3,378,444 um², under the ceiling of 3,440,000 um²

The first estimate kept release 1.2's margins (37.9 um across, 29.0 um up), a die of about 2,108 x 1,622 um. Release
1.2's lower margin of 19 um only brought its replay row, flush with the north edge, onto the macro grid, and its
side margins follow from the aspect. The derivative places its columns on the grid inside the core, so it keeps the
flow's margin of at least 10 um, and the die is 3,378,444 um² instead of about 3.42 mm². The ceiling leaves 1.8% of
that die for growth of the cells. The outline is not changed after this. The settings file holds 4,512 sites by 585
rows, and the floorplan check holds the core to them, the die to 1.3 and the final layout's utilization to 68 to
72%.

Macro columns
~~~~~~~~~~~~~

Release 1.2's rows of three macros do not fit: a row is 3 x 683.1 + 2 x 60 = 2,169 um against a core 2,075.52 um
wide. The macros stand in two columns of three, apart, in bit order from the north, with the logic in strips from
west to east along the data flow:

.. list-table::
   :header-rows: 1

   * - Strip or column
     - x (um, core from 10.12 to 2,085.64)
     - Holds
   * - Host strip
     - 10.12 to 310.04 (299.9 um)
     - AXI front, FIFOs' host sides, R and B readout, host controller
   * - Receive column, mirrored left to right (MY)
     - 310.04 to 993.14
     - ``u_rx_ram``; port 1 (read, unmirrored on the right and top edges) faces the host strip, port 0 (write) the
       fabric strip
   * - Fabric strip
     - 993.14 to 1,302.26 (309.1 um)
     - tracker, packetizer and shadow in their regions, checker, ACK generator, configuration, fabric controller
   * - Replay column, unmirrored (R0)
     - 1,302.26 to 1,985.36
     - ``u_replay_ram``; port 0 (address and controls on the left edge) faces the fabric strip, port 1 is tied off
   * - Link strip
     - 1,985.36 to 2,085.64 (100.3 um)
     - link output register and TX mux, link input register

Both columns run from y 115.56 to 1,498.10 um, which leaves a south strip of 104.7 um (scan, fault, the replay read
data on its way to the TX mux) and a north strip of 104.0 um. Each macro's top edge lies 0.8 um above a multiple of
6.9 um (the grid on which the macros' pins routed in the releases), so the pitch in a column is 70 grid steps, 483 um,
and a channel is 483 - 416.54 = 66.46 um. No macro is turned a quarter turn: the macros' met4 supply straps must
cross the block's met5 straps. Soft blockages fill the channels, so that placement leaves them to the wires.

Channels. A channel carries the upper macro's bottom-edge pins and the lower macro's top-edge pins, all on met4. In
the receive column those are 36 live nets of port 0 (data and mask in, address bits) and 35 of port 1 (read data,
address bits, clock); in the replay column 68 of port 0 (data in and out, mask, address bits) and 3 of port 1. Each
channel thus holds 71 nets that turn onto horizontal tracks, against 83 met3 tracks in the 56.46 um inside the
keep-outs, with met5 between the straps on top. The first routed run's congestion map shows no overflow in any
channel; its hot spots lie in the north strip over the receive column, the south strip under the replay column and
the fabric strip (run record The compact derivative's first layout).

Regions. The primary packetizer's region (159 x 159 um at the regions' density of 0.45) is centred across the
fabric strip with its centre at 0.62 of the core's height, beside ``link_out_flit``; the shadow's (251 x 251 um)
stands 100 um north of it. In the first run the shadow stood south of the primary, where it overlapped the fabric
controller that faces ``fab_clk`` at 0.489 of the east edge, and sign-off's placement check failed the controller's
cells in both regions; the shadow moved north.

Pins and controllers
~~~~~~~~~~~~~~~~~~~~

The pins keep release 1.2's sides and order (``constraints/pin_order.cfg``), placed by the same script on the new
edges: 266 on the west edge, 162 on the east, 34 on the south. In release 1.2 the clock and reset pins face
controllers at their load centres, which puts them inside bus spans. A load centre of the new floorplan would move
them out of that order, so these pins keep release 1.2's place in the order at the same share of their edge's core
side, read from release 1.2's final DEF: ``host_clk`` 0.6296 and ``host_rst_n`` 0.6303 of the west edge,
``fab_clk`` 0.4889 and ``fab_rst_n`` 0.4893 of the east edge, ``scan_clk`` 0.2924 of the south edge. Each
controller stands opposite its clock pin along the edge and at its domain's load centre across it, moved only across
the edge where that centre falls on a column: the host domain's sinks centre on (513, 1,180) and its controller
stands at (284, 1,012), west of the receive column; the fabric domain's centre on (827, 550) and its controller
stands at (1,019, 789), east of it. The ``[frozen]`` table of the sign-off configuration keeps release 1.2's ports
and their order on each edge.

Clock trees. The trunks are release 1.2's, an inverter at each clock pin and a strong driver per controller on met4
and met5. The ``fab_clk`` trunk's driver moves along the east edge to the replay column's lower channel, and the
trunk runs through it. The ``scan_clk`` trunks keep their drivers beside the pin's inverter, and each trunk takes its
own way round the receive column to its controller. With the drivers at the two sides of the column, the net from the
pin's inverter to them took 0.35 ns, and both domains were 0.18 ns later in shift. The tree builder places its
buffers at most 600 um apart. With its own distance the fabric tree's stages drove long wires and chains of single
buffers round the columns, and its insertion was 4.00 ns (run record Clock trees of the compact derivative).

.. list-table::
   :header-rows: 1

   * - Trunk, from the port to the controller gate's clock pin, at ss (``make compact-trunks`` on the clean build of
       7b05a40)
     - Release 1.2
     - Derivative
   * - ``fab_clk`` to the fabric controller
     - 0.684 ns
     - 0.700 ns
   * - ``host_clk`` to the host controller
     - 0.515 ns
     - 0.471 ns
   * - ``scan_clk`` to the fabric controller
     - 0.711 ns
     - 0.674 ns
   * - ``scan_clk`` to the host controller
     - 0.836 ns
     - 0.712 ns

The trunks take about as long as release 1.2's, so the insertion at the flops is the trees' (README).

Power grid
~~~~~~~~~~

The grid keeps release 1.2's layers, strap widths and pitch. It has met1 rails, met4 straps of 1.6 um every 27.14 um
and met5 straps of 1.6 um every 27.2 um, fed on met5 at the east and west edges, and the SRAMs are joined from met5. The met5 straps are
2,096 um long instead of 2,633 um, 58 of VDD and 59 of VSS (release 1.2: 73 of each), with the same current, so their
drop stays about the same, while the same current through 3.30 mm² instead of 5.18 mm² raises the drop in the rails
and met4 by about half. The plan expects 1.1 to 1.7 mV against release 1.2's 1.05 mV and the limit of 48 mV; the
sign-off analysis gives the figure (README).

Timing and test
~~~~~~~~~~~~~~~

Constraints, budgets and uncertainties are release 1.2's. Paths between the strips cross the columns through the
channels and the north and south strips: the host FIFOs' fabric-side outputs (about 180 bits) cross the receive
column, the checker's write data (96 bits and the address) reaches the receive column's write port from the fabric
strip, ``link_in_flit`` (80 bits) crosses the replay column to the checker and the packetizer's flit (80 bits) to the
TX mux, and the replay read data leave on ``dout0`` at the macros' bottom edges through the channels and the south
strip to the TX mux. Every such path starts and ends at a register, and 1.4 mm of repeated wire takes about 1 ns at
ss. As placed, the receive checker sits in the south strip under the replay column beside the link input register,
so ``link_in_flit`` reaches it without crossing a column, and the checker's write data cross the fabric strip to the
receive column's write registers instead. ``make compact-budgets`` gives each budget's worst path on the final
layout at ss, from the clean run at 7b05a40 (capture gives the same paths as func):

.. list-table::
   :header-rows: 1

   * - Budget, or path across a column
     - Worst slack at ss, func
   * - Internal fabric paths, and the host FIFOs to the fabric core (the same path: the AW FIFO's read index into
       the tracker's ``write_ok``, across the receive column)
     - +0.749 ns
   * - SRAM read data (receive port 1 into its data register)
     - +2.090 ns
   * - SRAM inputs
     - +8.049 ns
   * - ECC correction and sequence compare
     - +1.175 ns
   * - Root gate enables
     - +1.475 ns
   * - Link inputs, from the port to the input register beside the east pins
     - +4.522 ns
   * - Link outputs
     - +3.103 ns
   * - AXI inputs and outputs
     - +3.655 ns in, +5.198 ns out
   * - Crossings, fabric to host and host to fabric
     - +4.348 ns, +2.340 ns
   * - The fabric core to the R and B FIFOs, across the receive column
     - +4.644 ns
   * - The checker to the receive column's write registers
     - +8.773 ns
   * - The packetizer to the link output, across the replay column
     - +1.904 ns
   * - The replay read registers to the link output
     - +2.867 ns

Hold at ff is repaired anew, since shorter wires give less delay. Scan is inserted and stitched anew, 14 chains of at
most 1,000 flops, one domain each. The locked testbenches run on the derivative's netlist at release 1.2's periods.

How the derivative is built
~~~~~~~~~~~~~~~~~~~~~~~~~~~

As for the grade: ``make compact-gds`` runs release 1.0's stages on release 1.2's patched sources in
``build/compact``, with the derivative's settings file (``constraints/compact/settings.tcl``: utilization, aspect,
sites and rows, macro columns with their orientations, strips, channel, regions, the pins that keep release 1.2's
shares, the clock settings) and its mode constraints, which source release 1.2's unchanged, among the hashed inputs of
every stage, together with release 1.2's final DEF. The floorplan stage hands a layout whose settings name
``macro_columns`` to ``flow/columns.tcl``; the releases' path through the floorplan, pin, placement and clock-tree
scripts is unchanged, and ``make layout-sums`` compares the final DEF and netlist of releases 1.0 to 1.2 and the grade
with those of the clean build of 1efde5a.

Checks
~~~~~~

``signoff/lonavala_niu_compact.toml`` includes the derivative's locked limits (release 1.2's with a die ceiling of
3,440,000 um²), release 1.2's modes and crossings, the root-gate testbench's four runs, and a ``[frozen]`` table from
release 1.2's final DEF that keeps its ports and pin order. The own checks run on the derivative's final layout:
clock insertion and skew, the power ratio on its own idle and workload runs, the pulse check with the layout's
settling time of ``scan_en`` and its three-pulse bad input, the four-state check, scan shift through all 14 chains,
the floorplan check at 70% and 1.3 with its bad inputs (settings the layout breaks, and the layout with a receive
macro turned to R0 and a replay macro moved off the grid), and the equivalence of the final netlist with release
1.2's RTL (``make compact-own-checks``).

Releases 1.3 and 1.4: spare cells and a metal-only revision
-----------------------------------------------------------

Releases 1.0 to 1.2 hold no spare cells, so every fix to them has needed new base masks. Release 1.3
(``lonavala_niu_spares``) is release 1.2 with spare modules added to its final database and no change of function.
It is the base whose masks later revisions keep. Release 1.4 (``lonavala_niu_metal``) is the first metal-only
revision of it: a change made by rewiring spare cells alone, with every base layer unchanged. Both are drop-ins for
release 1.2's slot, with its outline, pins, pin order, supply pins, clocks (12.0, 13.33 and 40.0 ns), modes,
constraints and locked limits.

Spare modules
~~~~~~~~~~~~~

A module holds the cells that a small fix needs, each input held by the module's own tie cell and each output left
open. Instances are named ``spare_<module>_<cell>`` at the top level (``spare_m07_nand2``), so that the frozen
comparison can name them by pattern.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Cell (sky130_fd_sc_hd)
     - Count
     - Use in a fix
   * - ``inv_4``
     - 2
     - polarity, and a second stage for a long ECO net
   * - ``buf_4``
     - 1
     - slew and capacitance on a long ECO net, or hold delay
   * - ``nand2_1``, ``nor2_1``
     - 1 each
     - two-input terms, and AND or OR with an inverter
   * - ``nand4_1``, ``nor4_1``
     - 1 each
     - wide terms such as a zero detect; unused inputs go to the module's HI or LO
   * - ``a21oi_1``
     - 1
     - an AND-OR-invert for a gated term
   * - ``mux2_1``
     - 1
     - a forced value or a select in one cell
   * - ``xor2_1``
     - 1
     - a compare or an inverted bit
   * - ``dfrtp_1``
     - 1
     - a register with asynchronous reset, of the design's kind
   * - ``diode_2``
     - 1
     - antenna repair on an ECO net
   * - ``conb_1``
     - 1
     - HI and LO for every input of the module

The spare flop's clock and reset are tied low, so it holds 0, no clock tree changes, and it is on no scan chain. A
fix that uses it moves its clock pin onto the nearest leaf net of its domain. Should a sign-off check count a
tied-clock flop as an unconstrained endpoint, the module's flop is taken from that leaf instead, at a stated cost in
clock power, and no exception is written for it.

A metal-only fix can change any connection and use the spares' gates, buffers, inverters, mux, flop and diode. It
can't add a gate of another kind, resize a cell, move one, or add a flop beyond one a module, and a fix must reach
its spares within their wiring. A change of more than a few dozen gates, or of a clock gate, a macro or a scan
chain, needs base masks again.

Count and places
~~~~~~~~~~~~~~~~

Modules stand where fixes happen, at the logic's density rather than on a grid over the empty core. Release 1.2 has
37,549 logic cells, so one module for every 600 logic cells gives about 63 modules and about 800 cells, about 1% of
the routed cell area, and utilization stays at about 45%. Every placed standard cell of the block, buffers included,
must have a module centre within 200 um (Manhattan), and each unit's own cells get at least one module beside them:
configuration, tracker, packetizer, shadow check, replay, checker, ACK generator, receive buffer control, the host
bridge and its FIFOs, and both clock controllers. Modules keep out of the macro keep-outs and the packetizer regions,
and may stand in the channels between macros, since release 1.2 has logic there (receive cells at mid-height of a
416.54 um channel are about 208 um from either end), and a scripted, locked placement is not bound by the channels'
soft blockages.

As built, the reach decides the count rather than the density. Release 1.2's 47,932 placed cells include repair and
clock buffers in the sparse south strip, in the channels and along the east edge, and covering them takes about 73
modules on their own. ``scripts/spare_sites.py`` places modules at the logic's density first, adds modules where a
cell is out of reach, and drops those that no cell needs: 74 modules of 13 cells, 962 cells and 7,129 um² (1.25% of
release 1.2's routed cells), with the worst cell 199.7 um from a module centre and utilization from 45.06% to 45.20%.
A module stands beside a unit when its centre lies within 50 um of at least ten of the unit's cells, and every unit
has one (the FIFOs counted apart).

How release 1.3 is built
~~~~~~~~~~~~~~~~~~~~~~~~

``flow/spares_eco.tcl`` works on release 1.2's final database in ``build/spares_eco``. The fill (fillers and decaps,
never taps) is taken out under each module, the module is placed and locked with every start cell locked, its tie
nets are routed incrementally, and the fill is put back. Extraction and the GDS follow. No cell of release 1.2 moves
or is resized, and no repair runs.

Release 1.4: the timer floor and the ID
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 reads ID 0x4E490002, so that software can tell it from releases 1.0 to 1.3, and a write below 64 to
REPLAY_TIMEOUT or NACK_TIMEOUT stores 64 (Lonavala-NIU interface, Configuration registers). The interface asks for
at least 64 in REPLAY_TIMEOUT alone and lets NACK_TIMEOUT go lower, since shorter timers stay correct and only cost
replays. NACK_TIMEOUT also paces the LINK_INIT repeats, although only a fabric reset sends LINK_INIT, and that reset
returns NACK_TIMEOUT to 256 before any configuration packet can arrive, so in practice the floor never paces them.
The floor bounds what one wrong configuration write can do:
at most one timeout replay, one repeated NACK or one repeated LINK_INIT in 64 cycles, where a write of 0 or 1 gives
one every few cycles. It is a floor, not a fit to the fabric. The integration notes' rule that each timer exceed the
round trip plus 20 cycles stays.

The floor is made at the registers' write data. One zero detect of bits 15:6 of the configuration write data and
one forced copy of bits 6:0 (64 when the detect is true) feed only the two registers' load muxes, and the ID's two
changed bits are rewired in the read data. A floor at each timer's use would leave the registers reading back what
was written, against the function above, and would put gates on the NACK deadline adder (``nack_timeout`` into
``nack_deadline``), the tightest path of release 1.0 and of the 100 MHz grade's first start.

The RTL and bench changes are one patch, ``eco/timer_floor.patch``, which make applies after release 1.2's two
patches to a copy in ``build/metal_eco/src``. ``flow/metal_eco.tcl`` works on release 1.3's final database and
changes connections only: spare inputs are taken off their tie and put on functional nets, functional pins are moved
to spare outputs, and the changed nets are routed on metal and via layers, with neighbours rerouted as the router
needs. No cell is added, removed, moved or resized, and the fill stays. Antenna repair uses a layer change or a spare
diode, and slew and hold repair use spare buffers and inverters only. The changed netlist is proved equal to the
patched RTL before routing and again on the final netlist.

Checks
~~~~~~

``signoff/lonavala_niu_spares.toml`` includes the locked limits and release 1.2's modes and crossings, runs both
testbenches as release 1.2 does, and has a ``[frozen]`` table from release 1.2's final DEF that keeps the ports,
pins, pin order, outline, placement and clock tree, with the ``spare_*`` cells as the only difference. Its goals are
that no start cell moves and that the rerouted nets stay under a stated bound. ``signoff/lonavala_niu_metal.toml``
does the same for release 1.4 on the patched copy, with a ``[frozen]`` table from release 1.3's final DEF that keeps
the ports, pins, pin order, outline and base layers (the same cells in the same places, fill too), and goals of no
cell added, removed, moved or resized.

The project's own checks run on both final netlists: clock insertion and skew, the power ratio, the pulse check and
its bad input, four-state, scan shift through all 14 chains, the drop-in check against release 1.2's LEF, and
equivalence (release 1.3 with release 1.2's RTL, release 1.4 with its patched RTL). The spare module check holds
release 1.3 to the contents and places above and fails on its bad inputs. Release 1.4's directed run, its lockstep
comparison with release 1.2 and its rate runs are described in Lonavala-NIU top-level testbench, section Release 1.4.

Release 1.5: the read rate and the return path at a fabric reset
----------------------------------------------------------------

Release 1.4 has two faults on the path from the receive buffer to the R and B channels. Sustained 16-beat reads run
below the host rate (0.941 R beats per ``host_clk`` cycle at ``FIFO_DEPTH`` 20 and 0.640 at 8, at the rated clocks),
against the requirement that throughput does not depend on the depth, and a fabric reset that reaches the host side
up to one ``host_clk`` edge after the R FIFO's write pointer can deliver a partly cleared word with RRESP OKAY.
Release 1.5 mends both in the RTL. It is a new layout of the block, by release 1.0's stages on release 1.0's
outline, pins and settings, and it carries spare modules as release 1.3 does.

Read rate
~~~~~~~~~

Two limits held reads back.

- The host tracker takes the first beat of each burst through a registered lookup of the outstanding table, formed
  from the FIFO head's ID. In the cycle after a burst's last beat pops, that lookup was empty, so each burst of 16
  beats took 17 host cycles. Release 1.5 forms the lookup from the entry behind the head in a cycle that pops, so the
  next burst's first beat follows the last beat of the one before.
- The readout issues a word only while the R and B FIFOs both have room for every word in flight, and their free
  counts come back through the read pointer's synchronizer and two registers. From the issue to the free count that
  includes the word's entry again takes 9 ``fab_clk`` and 4 ``host_clk`` cycles plus up to one cycle of each clock
  in phase: 6 ``fab_clk`` cycles to the FIFO write, the write pointer's two synchronizer stages and the registered
  lookup and pop on the host side, and the read pointer's second synchronizer stage and the ``rd_limit`` and
  ``wr_free`` registers on the fabric side. At the rated clocks that is at most 187 ns, 14 words at one word per
  ``host_clk`` cycle, so 8 entries run dry. A sweep of the depth on release 1.5's RTL gave 0.923 beats per
  ``host_clk`` cycle at 12 entries and 0.988 from 13 on. The worst clock ratio for the loop,
  ``host_clk`` at 17/16 of the ``fab_clk`` period, needs about 14.4 entries.

The R and B FIFOs therefore hold 24 entries whatever ``FIFO_DEPTH`` is, as the W FIFO already does, and
``FIFO_DEPTH`` sizes only the AW and AR FIFOs. Twenty-four entries cover the loop with at least 8 to spare at every
clock ratio, so the free-count registers stay. At ``FIFO_DEPTH`` 20 the change adds 308 flops on ``fab_clk`` (four
entries of 71 bits in R and of 6 bits in B). At the rated clocks reads alone run at 0.986 to 0.988 beats per
``host_clk`` cycle at depths 8, 20 and 24, and the mixed phase at 0.834 write and 0.851 read beats, where release 1.4
gave 0.640, 0.941 and 0.941 for reads alone and 0.614 and 0.615 in the mixed phase at depth 8.

Reset race
~~~~~~~~~~

A fabric reset clears the readout's output registers asynchronously, and the R and B FIFOs' storage has no reset. A
reset that reaches the word register and the push flag on different sides of a ``fab_clk`` edge, or the push flag
inside the setup window of the edge, can store a word of zeros or of mixed bits with RRESP 0 and still advance the
write pointer. The host tracker took every beat after a burst's first straight from the FIFO head, so when the fabric
reset's request reached the host side one edge after that pointer, the word was offered with RRESP OKAY.

The defence is on the reading side. In release 1.5 every beat that the tracker takes from the R FIFO waits for the
registered lookup, so a word is visible for a whole ``host_clk`` cycle before it is taken, as the first beat of a
burst and every B response already were. A request seen at the same edge as the pointer, or one edge after it, then
drops READY first and the word is never offered. A larger skew can't arise: the pointer and the request both follow
the same reset assertion through one register and a two-stage synchronizer each, within about 2 ns of each other.
Release 1.5 also takes the reset off the readout's word registers, which are read only under their push flags, so
that they no longer clear ahead of the flag. The pipeline registers before them still reset, which matters only for
a reset skew of more than a ``fab_clk`` cycle between them and the push flag.

How release 1.5 is built
~~~~~~~~~~~~~~~~~~~~~~~~

The RTL and test changes are one patch, ``eco/readout.patch``, which make applies after release 1.4's three patches
to a copy in ``build/readout/src``. The copy is laid out by release 1.0's stages in ``build/readout``, with
release 1.0's settings and mode constraints. Its clock controllers' regions are taken from release 1.0's placed
layout (``constraints/readout/settings.tcl``), so the clock, reset and ``scan_clk`` pins, which face them, stand where
releases 1.0 to 1.4 have them, and the block stays a drop-in for their slot. ``flow/spares_eco.tcl`` adds the spare
modules to the final database, at sites that ``scripts/spare_sites.py``
takes from its DEF. Where no free window lies beside a unit, the module takes the window over the fewest logic cells,
and those cells move aside before routing. The ECO scripts of releases 1.1, 1.2 and 1.4, the 100 MHz grade and the
compact derivative are not used.

Checks
~~~~~~

``signoff/lonavala_niu_readout.toml`` includes the locked limits and the modes and crossings of release 1.2, runs
both testbenches on the patched copy, and puts goals on the workload's read and mixed figures. The project's own
checks run on the final netlist: clock insertion and skew, the power ratio, the pulse check and its bad input,
four-state, scan shift through every chain, the spare module check and its bad inputs, the drop-in check against
release 1.0's LEF and equivalence with the patched RTL. The read rate at depths 8, 20 and 24 and the reset race unit
test are described in Lonavala-NIU top-level testbench, section Release 1.5.

Release 1.6: the next answer's lookup and the end of a packet
-------------------------------------------------------------

Release 1.5 left three faults on the response paths. Back-to-back 16-beat reads with one ID ran at 16 beats in 19
``host_clk`` cycles (0.842 at the rated clocks), B responses left at most one every two ``host_clk`` cycles, and a
packet whose TAIL was uncorrectable stayed open, so COUNT_4 missed the flits behind it. Release 1.6 mends all three in
the RTL and is laid out anew as release 1.5 was.

Lookup of the next answer
~~~~~~~~~~~~~~~~~~~~~~~~~

Entries of one ID form a list in the outstanding table, and only the head of a list may answer. The next entry used
to become head only when the AXI slave freed the one before, a cycle after the master took its last beat, so the
registered lookup found it two cycles after that. In release 1.6 an entry whose predecessor has sent, or is sending
in this cycle, its last beat or its B response counts as a head. The lookup in a popping cycle, which release 1.5
made from the entry behind the R FIFO's head, then finds the next read of the same ID, and the first beat follows
the last beat of the read before it in the next cycle. Order within an ID is kept, since the predecessor's answer has
left the tracker before its successor can match. The lookups also leave out an answer that finishes in the same
cycle.

The B path had the registered lookup only from the FIFO head, and its valid flag was 0 in the cycle after every pop,
so half the cycles were lost while answers waited. It now takes the lookup from the entry behind the B FIFO's head in
a popping cycle, as the R path does, and the entry's valid flag from the FIFO's next-entry flag. A word is still
visible for a whole ``host_clk`` cycle before it is taken, so the defence against the reset race of release 1.5
holds for B too.

At the rated clocks one ID now reads at 0.986 to 0.988 beats per ``host_clk`` cycle at ``FIFO_DEPTH`` 8, 20 and 24,
drained write responses leave with BVALID at 1 in every cycle, and a stream of single-beat writes at a 40 ns
``host_clk`` never finds BVALID low while an answer waits. That stream runs at 0.753 writes per ``host_clk`` cycle,
from 0.500, and the AXI slave's W slice now sets the rate. WREADY follows a credit of beats owed by accepted AWs,
which is registered before it is counted to keep the adder off the input path, so when AW and W arrive together the
slice runs dry one cycle in four. Release 1.6 leaves that unchanged, and the test plan lists the run.

The successor decode adds a path from the emitted beat through the finishing entry's successor to the registered
lookup. Release 1.6's layout meets setup at ss with 1.87 ns to spare in its sign-off run, against 1.08 ns in
release 1.5's, and counts 39,993 logic cells in its own synthesis, against 40,119.

End of a packet at its length
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The receive checker ended a packet at a good TAIL or a good header. An uncorrectable flit in the TAIL's place left the
packet open in discard mode, and flits are counted as dropped only outside a packet, so the DATA flit or the damaged
header behind it went uncounted until the next good TAIL. Release 1.6 counts places in discard mode too and ends the
packet with the flit in its TAIL's place, whatever that flit is. Control and idle flits take no place, nor does a
damaged flit whose framing code is intact and names a control or idle flit. A packet that is too long for its len now
ends at its extra DATA flit, so its TAIL counts in COUNT_4.

Clock trees
~~~~~~~~~~~

Laid out with release 1.5's settings, release 1.6's fabric tree reached 3.543 ns at ss in func and 3.592 ns in
shift, over the 3.5 ns limit. The gated tree's only second-level cell stood at the middle of its two loads, 440 um
from the first cell, while one of those loads stood beside the first cell and the controller's OR, so that subtree's
wire ran out and back. The first cell, an inv_12 sized for the long wire it drove before it was moved beside the OR,
also slowed the OR by 0.06 ns. Release 1.6's settings therefore move every tree cell that drives one or two tree cells
to the median of its driver and its loads, where the wire from the driver splits, working down from each branch's
first cell, and give each first cell the inverter or buffer size that makes its branch's latest sink earliest. Cells
with more loads stay where the builder balanced them, since moving them as well spread the fabric window to 0.37 ns.
The development build then gives 3.384 ns in func and 3.420 ns in shift with 0.197 ns of skew, and the host 2.328 and
2.823 ns.

How release 1.6 is built
~~~~~~~~~~~~~~~~~~~~~~~~

The RTL and test changes are one patch, ``eco/responses.patch``, which make applies after release 1.5's four patches
to a copy in ``build/responses/src``. The copy is laid out by release 1.0's stages in ``build/responses`` with its own
settings file and mode constraints in ``constraints/responses``: the clock controllers stand where release 1.0's
placed layout has them, as in release 1.5, so the pins keep their places, and the tree steps above are switched on.
Spare modules are added to the final database as in release 1.5. ``signoff/lonavala_niu_responses.toml``
adds goals on the one-ID read figure, the drained write responses and the idle B cycles of the write stream. The runs
that show each fault on release 1.5's RTL are described in Lonavala-NIU top-level testbench, section Release 1.6.

