Lonavala-NIU integration notes
==============================

Lonavala-NIU is delivered as one hard block, ``lonavala_niu``, built flat on sky130hd. It sits between the lockstep MCU
cluster, whose AXI4 master port meets the block's west edge, and the safety fabric, whose link meets the east edge.
Test and fault pins are on the south edge. The ports, the link format and the configuration registers are specified in
Lonavala-NIU interface, which is binding wherever these notes restate it.

Hand-off views
--------------

``make readout-handoff`` writes every view of release 1.5, the current release, from its final routed database into
``build/readout/handoff/`` (Changes in release 1.5). ``make metal-handoff`` writes release 1.4's views into
``build/metal_eco/handoff/``, and ``make spares-handoff`` release 1.3's into ``build/spares_eco/handoff/``, with the
same file names as below (Changes in releases 1.3 and 1.4). ``make handoff`` writes every view of release 1.2 from
the window ECO's final routed database into ``build/handoff/``. ``make handoff HANDOFF_FINAL=ready_eco`` writes release 1.1's views into ``build/handoff_1.1/``,
and ``HANDOFF_FINAL=eco`` release 1.0's into ``build/handoff_1.0/``, with the same file names. The views of release
1.2 come from the clean rebuild at commit 5211268 (run record Window ECO, release 1.2), those of release 1.1 from the
clean rebuild at d6d2a8a (run record READY ECO and release 1.1), and those of release 1.0 from the clean rebuild of
its release run (run record Release 1.0, commit e4d1cd8). The block's timing in these views assumes the port budgets of Port timing below.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - View
     - File in ``build/handoff/``
     - Content, and what it leaves out
   * - Layout (GDS)
     - ``lonavala_niu.gds``
     - standard cells with the six ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros merged in, pin shapes and labels
   * - Abstract (LEF)
     - ``lonavala_niu.lef``
     - outline, signal pins as the pin order places them, the ``VDD`` and ``VSS`` straps on met5, obstructions on met1
       to met5
   * - Netlist
     - ``lonavala_niu.v``
     - routed netlist with the scan chains stitched and the scan outputs gated
   * - Timing (Liberty)
     - ``lonavala_niu_ss_100C_1v60.lib``, ``_tt_025C_1v80.lib``, ``_ff_n40C_1v95.lib``
     - functional mode, one view for each corner, each written in a session of its own from the functional
       constraints without the assumed port drivers. The model has no -through or -to exceptions, so the crossing
       and fault-output bounds come from the SDCs. Arcs through the SRAMs rest on typical-only models and are estimates
   * - Parasitics (SPEF)
     - ``lonavala_niu_ss_100C_1v60.spef``, ``_tt_025C_1v80.spef``, ``_ff_n40C_1v95.spef``
     - the flow's extraction with the maximum, nominal and minimum RC rules, not the sign-off command's own
   * - Constraints (SDC)
     - ``func.sdc``, ``shift.sdc``, ``capture.sdc``
     - each mode's constraints read on the final layout and written out again, so that each port delay names its
       reference register and the file sources nothing
   * - Pin order
     - ``pin_order.cfg``
     - the edge, span and order of each pin, as in ``constraints/pin_order.cfg``
   * - Test sequence
     - these notes
     - the controller sequence in SoC test controller below

SoC-level LVS takes the macros' netlist from the same PDK. The figures that the SoC balances or budgets against are
these, from release 1.0's run. Releases 1.1 and 1.2 moved no cell of the release before and changed no pin.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Figure
     - Value
   * - Insertion delay at ss, clock pin to flop
     - ``fab_clk`` 3.00 to 3.22 ns in func and capture, ``scan_clk`` to the fabric flops 3.05 to 3.27 ns;
       ``host_clk`` 2.43 to 2.48 ns, ``scan_clk`` to the host flops 2.92 to 2.98 ns; fabric SRAM clock pins 3.00 to
       3.16 ns (3.05 to 3.21 in shift)
   * - Supply pins
     - ``VDD`` and ``VSS``, 73 horizontal met5 straps each, 1.6 um wide at a 27.2 um pitch, across the whole die (``VSS``
       from y = 31.84 um, ``VDD`` 13.6 um above each ``VSS`` strap, up to y = 2,003.84 um). The SoC's met5 straps must
       meet them at the east and west edges.
   * - Static IR drop at ss
     - 1.05 mV (0.07% of 1.60 V) with the sustained workload, fed at the straps' east and west ends; the SoC grid's own
       drop up to the edge comes on top
   * - Power at ss
     - 123.7 mW at full load (sign-off power check; 63.8 mW of it in the six SRAMs, from their Liberty and the 6 mW
       each taken at full rate);
       standard cells 60.9 mW at full load and 4.6 mW idle (7.5%)
   * - Reset lengths
     - 4 cycles of each domain's clock, alone or together (Resets below)

The outline is fixed: the die is 2,633.175 x 2,025.52 um (5,333,549 um²) and the core 2,595.32 x 1,996.48 um, with a
margin of 10 to 19 um to the die edge. The LEF gives it exactly. Signal pins are on met3 on the west and east edges and on met2
on the south edge. The block uses met1 to met5 for signals and met4 and met5 for its power grid, so nothing of the SoC
can be routed over it.

Changes in release 1.1
----------------------

Release 1.1 changes one thing at the ports. ``axi_awready``, ``axi_wready`` and ``axi_arready`` are now register
outputs, each from its own flop on the always-on host branch through buffers only, where release 1.0 drove each from
an AND of registers. Their values are the same as release 1.0's in every cycle, so the AXI behaviour, the reset
behaviour and the pins are unchanged, and only the longest scan chain grows by one flop (SoC test controller below).

The SoC can now budget the three outputs from the clock-to-output of the hand-off Liberty alone. The table gives it
at each corner from the two releases' hand-off Liberty views, from an ideal edge at ``host_clk`` to the output pin at
the 20 fF load that the constraints assume, the worst of rise and fall. ``axi_bvalid`` is in the table because it
moved: its register also feeds the READY flops' copy of the root gate enable, and that branch loads its output.
Every other AXI output moved by 0.05 ns or less at ss.

.. list-table::
   :header-rows: 1

   * - Output
     - ss, 1.0 (ns)
     - ss, 1.1 (ns)
     - tt, 1.0 (ns)
     - tt, 1.1 (ns)
     - ff, 1.0 (ns)
     - ff, 1.1 (ns)
   * - ``axi_awready``
     - 5.03
     - 4.16
     - 2.63
     - 2.21
     - 1.71
     - 1.45
   * - ``axi_wready``
     - 4.48
     - 3.83
     - 2.31
     - 2.03
     - 1.50
     - 1.32
   * - ``axi_arready``
     - 4.68
     - 3.47
     - 2.45
     - 1.83
     - 1.59
     - 1.20
   * - ``axi_bvalid``
     - 3.90
     - 4.40
     - 2.08
     - 2.31
     - 1.37
     - 1.51

After a fabric reset alone READY falls at the same ``host_clk`` edge as in release 1.0, and a transfer accepted
before it falls is answered with SLVERR. Lonavala-NIU interface, section Clocks and resets, gives that edge. After a
host reset READY falls with ``host_rst_n``, as before.

Changes in release 1.2
----------------------

Release 1.2 changes nothing at the ports but the transmit window. Releases 1.0 and 1.1 can leave up to 512 flits of
our stream unacknowledged after a start, four over the 508 that Lonavala-NIU interface gives (Link protocol, Our
stream), at any clock ratio. Release 1.2 keeps 508. A fabric that sizes its buffers or its ACK timing from the
interface needs no change for release 1.2, and with releases 1.0 and 1.1 it must allow for 512.

The cost is four flits of window after an idle packetizer: a packet of F flits then starts once at most 504 - F
flits are unacknowledged. The link format, the replay and ACK timing, the throughput and the reset behaviour are
release 1.1's. The pins, the pin order, the abstract and the scan chains are unchanged, so the controller sequence
below holds as it is.

The ECO added and removed cells only among the transaction tracker's, in the middle of the die, so the hand-off
views hardly move. Against release 1.1's views, every arc of the three Liberty views changed by 0.007 ns or less
(``link_out_flit[28]`` at ss), and the LEF and the pin order are the same files. The hand-off SDCs name another
reference register for the AXI outputs' delays, since a different register now stands at the mean clock arrival;
the delays themselves are unchanged.

Changes in releases 1.3 and 1.4
-------------------------------

Release 1.4 reads ID 0x4E490002, and a write below 64 to REPLAY_TIMEOUT or NACK_TIMEOUT
stores 64 (Lonavala-NIU interface, Configuration registers). Software tells it from releases 1.0 to 1.3, which read
0x4E490001 and store what is written, by the ID. The floor bounds what one wrong configuration write can do. It
does not fit the timers to the fabric: each timer must still exceed the round trip plus 20 cycles (What the fabric
must do, below), and a value of 64 on a link with a longer round trip replays early. The reset values, 512 and 256,
are unchanged, and so is every other behaviour at the ports. LINK_INIT is only sent after a fabric reset, which also
returns NACK_TIMEOUT to 256, so in practice the floor never paces it.

Release 1.3 holds the same function as release 1.2 and adds 74 spare modules to its final layout, 13 cells each: two
inverters and a buffer of drive 4, two- and four-input NAND and NOR, an AND-OR-invert, a 2:1 mux, an XOR, a flop
with asynchronous reset, an antenna diode and a tie cell that holds every input. Every placed standard cell has a
module centre within 200 um, and each unit has at least one beside its cells. A later revision can use them by
rewiring alone, on metal and via layers, with the base masks of release 1.3 kept. Release 1.4 is the first such
revision: 22 spare cells of three modules beside the configuration unit, no cell added, moved or resized. The plan
(Releases 1.3 and 1.4: spare cells and a metal-only revision) says what a fix can and can't do with them.

Both releases are drop-ins for release 1.2's slot. The drop-in check found each LEF equal to release 1.2's in size,
signal pins and supply pins, and the pin order file is the same. No flop, clock tree or scan chain changed, so the
controller sequence below holds as it is. The spare flops are on no chain. ``make spares-handoff`` writes release
1.3's views into ``build/spares_eco/handoff`` and ``make metal-handoff`` release 1.4's into
``build/metal_eco/handoff``, the same set as release 1.2's. Against release 1.2's views, release 1.4's LEF and pin
order are the same files, and every arc of its three Liberty views moved by 0.017 ns or less (the setup of
``axi_wdata[25]`` at ss), since the router moved some neighbours of the new nets (views of the development build of
5efbeef, whose release 1.3 and 1.4 layouts equal the clean build's).

Changes in release 1.6
----------------------

Release 1.6 is the current release. Back-to-back reads with one ID run at about one beat per ``host_clk`` cycle, as
reads with different IDs do since release 1.5, write responses that wait in the block leave one per ``host_clk``
cycle, and a response packet ends at its length whatever flit stands in its TAIL's place (control and idle flits take
no place), so COUNT_4 counts the flits behind an uncorrectable TAIL (Lonavala-NIU plan, Release 1.6). Single-beat
writes with AW and W offered together are accepted at most three times in four ``host_clk`` cycles, since WREADY waits
for the AW's beat count (Lonavala-NIU interface, Clock ratio). Every other behaviour at the ports is release 1.5's.
The ID still reads 0x4E490002.

Release 1.6 is a new layout of the whole block, like release 1.5, on release 1.0's outline, pin places and pin order,
so it is a drop-in for the same slot. Its trees, scan chains, spare modules and Liberty arcs are its own. ``make
responses-handoff`` writes its views into ``build/responses/handoff/`` with the file names of Hand-off views.

Changes in release 1.5
----------------------

Release 1.5 is release 1.4 with the read rate and the return path at a fabric reset mended. Sustained 16-beat reads
run at about one beat per ``host_clk`` cycle at every ``FIFO_DEPTH`` from 8 to 24, where release 1.4 gave at most 16
beats in 17 cycles and 0.64 of the host rate at depth 8, and a fabric reset no longer hands the master a partly
cleared R word with RRESP OKAY (Lonavala-NIU plan, Release 1.5). The R and B FIFOs hold 24 entries whatever
``FIFO_DEPTH`` is, which now sizes the AW and AR FIFOs alone. What the master sees at a fabric reset is given in
Lonavala-NIU interface, Clocks and resets: the R beat and the B response on offer when the host side takes the reset,
and the one held behind each, keep the node's answer, and everything later is SLVERR. Every other behaviour at the
ports is release 1.4's, the timer floor included. The ID still reads 0x4E490002, so software can't tell release 1.5
from release 1.4 by it.

Release 1.5 is a new layout of the whole block, not an ECO: every mask changes. It keeps release 1.0's outline, pin
places and pin order, which releases 1.1 to 1.4 kept, so it is a drop-in for their slot. The drop-in check finds its
LEF equal to release 1.0's in size, signal pins and supply pins. Its clock trees and scan chains are its own, so the
SoC takes its insertion delays, chain lengths and Liberty arcs from release 1.5's views and run, not from release
1.0's; the controller sequence below is unchanged. Like release 1.3 it carries spare modules for later metal-only
fixes, placed on its own layout. ``make readout-handoff`` writes its views into ``build/readout/handoff/`` with the
file names of Hand-off views.

The 100 MHz grade
-----------------

The grade ``lonavala_niu_100`` is release 1.2 for a fabric whose link runs at 100 MHz, with ``fab_clk`` at 10.0 ns
(Lonavala-NIU plan, The 100 MHz fabric grade of release 1.2). It drops into release 1.2's slot. The drop-in check
found its LEF equal to release 1.2's in size, in all 462 signal pins (direction, use and every shape) and in the 438
met5 shapes of VDD and VSS, so the SoC's straps and routes meet it as they meet release 1.2. The top module, the
ports, the pin order, the register map and the behaviour at the ports are release 1.2's. ``host_clk`` stays at
13.33 ns and ``scan_clk`` at 40 ns.

Its hand-off views are in ``build/grade_100/handoff`` (``make grade-handoff``), the same set as a release's. The SDCs
give ``fab_clk`` at 10.0 ns with 0.30 ns of setup uncertainty, and every crossing, asynchronous input, fault output
and idle-port bound at 10.0 ns. The SoC keeps its budgets at the ports: the link has 5.4 ns outside in and out, and
the AXI ports 4.7 ns, as for the 83.3 MHz part, so an SoC route that meets release 1.2 meets the grade.

What differs is timing inside the block. The grade is a new layout, so its trees, its port registers' places and its
Liberty arcs are its own. At ss with the smallest load and input slew, the link outputs' clock-to-output is 5.25 ns
from the ``fab_clk`` pin (5.27 ns in release 1.2) and the link inputs' setup 2.52 ns (2.29 ns). At the tables'
largest load, far above the 20 fF of the limits, the grade's link outputs are slower than release 1.2's (14.0 ns
against 9.2 ns), since their buffers were sized for the limits' load. The AXI arcs are within 0.3 ns of release
1.2's.

For the SoC test controller the sequence below holds with the grade's figures. The chains are stitched anew: 8 fabric
chains of 745 to 754 flops and 6 host chains of 865 to 870, so the longest is 870 as in release 1.2 and a pattern
still takes (4 + 870) x 40 ns + 213 ns. The capture gap of 16 fabric cycles is 160 ns at 10.0 ns. ``scan_en``
reaches the scan flops 8.04 ns after the pin at ss (9.74 ns in release 1.0), and the pulse check at 10.0 ns saw every
controller edge at least 33.95 ns after a change of ``scan_en``. No phase out of the controllers is shorter than
5.0 ns.

The compact derivative
----------------------

The derivative ``lonavala_niu_compact`` is release 1.2 laid out on a smaller outline for a cost-reduced SoC
(Lonavala-NIU plan, The compact derivative of release 1.2). It is not a drop-in for release 1.2: its outline, its
pin positions and its supply strap ends are its own, so its LEF and its SoC slot are its own too. The top module, the
ports and their order on each edge, the register map, the clocks, the modes, the constraints and the behaviour at the
ports are release 1.2's. Its hand-off views are in ``build/compact/handoff`` (``make compact-handoff``), the same set
as a release's: GDS, LEF, Liberty and SPEF at the three corners, the final netlist, the three modes' SDC and the pin
order.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2
     - Derivative
   * - Die (the LEF's size)
     - 2,633.175 x 2,025.52 um
     - 2,095.705 x 1,612.08 um
   * - Core
     - 2,595.32 x 1,996.48 um, from (18.86, 19.04)
     - 2,075.52 x 1,591.20 um, from (10.12, 10.88)
   * - Signal pins
     - 266 west, 162 east, 34 south; met3 on the west and east edges, met2 on the south edge
     - the same pins on the same edges in the same order, on the same layers, spread over the shorter edges
   * - Clock and reset pins, as a share of their edge's core side
     - ``host_clk`` 0.6296, ``host_rst_n`` 0.6303, ``fab_clk`` 0.4889, ``fab_rst_n`` 0.4893, ``scan_clk`` 0.2924
     - the same shares, within 0.0008
   * - Supply pins: met5 straps 1.6 um wide, 27.2 um apart, across the die, with pins on the west and east edges
     - 73 of VDD from y 45.44 to 2,003.84 um, 73 of VSS from 31.84 to 1,990.24 um
     - 58 of VDD from y 37.28 to 1,587.68 um, 59 of VSS from 23.68 to 1,601.28 um

The SoC's met5 straps meet the block's at its west and east edges, as for release 1.2, at the strap positions
above. The pin order file is release 1.2's, and the pins keep their place in it: the sign-off command's frozen check
compares the ports and their order on each edge with release 1.2's final DEF.

Timing at the ports is met with release 1.2's constraints: 5.4 ns outside for the link and 4.7 ns for the AXI ports,
in func and capture. The Liberty arcs are the derivative's own. At ss with the smallest load and input slew, the
link outputs' clock-to-output is 5.46 ns from the ``fab_clk`` pin (release 1.2: 5.22 ns) and the AXI read data's
4.34 ns from ``host_clk`` (3.84 ns). The AXI write data need up to 0.80 ns of setup before ``host_clk`` at the pin
(release 1.2: none), the AXI address up to 1.85 ns of hold (1.54 ns), and the link inputs up to 2.13 ns of hold
(2.26 ns). The host tree reaches the AXI port registers later than in release 1.2, since its insertion at ss is
3.08 ns against 2.53 ns. The fabric insertion is 3.21 ns against 3.22 ns.

For the SoC test controller the sequence below holds with the derivative's figures. The chains are stitched anew: 8
fabric chains of 746 to 754 flops and 6 host chains of 865 to 870, so the longest is 870 as in release 1.2 and a
pattern still takes (4 + 870) x 40 ns + 213 ns. ``scan_en`` reaches the scan flops 10.55 ns after the pin at ss
(9.74 ns in release 1.0), the fabric controller 5.18 ns and the host controller 7.87 ns after it. These arrivals
lie within the gaps of the sequence, and the pulse check saw every controller edge at least 44.0 ns after a change of
``scan_en``.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Edge
     - Source
     - Frequency
     - Period (ns)
   * - ``fab_clk``
     - east
     - SoC PLL
     - 83.3 MHz
     - 12.0
   * - ``host_clk``
     - west
     - cluster PLL
     - 75 MHz
     - 13.33
   * - ``scan_clk``
     - south
     - SoC test controller
     - 25 MHz
     - 40.0

``fab_clk`` and ``host_clk`` are asynchronous to each other, and the block needs no phase relation between them. The
constraints reserve 3% of each period for setup uncertainty (0.36, 0.40 and 1.2 ns) and 50 ps for hold, and the PLLs'
jitter must fit inside that. Each fast clock passes a clock controller inside the block, and the block's insertion delay
from the clock pin to any flop is budgeted at 3.5 ns at most, with at most 0.6 ns of skew within each domain. The
final tree meets both in every mode (the README gives the figures), and the Liberty views carry its delays in their
arcs.

Both functional clocks must run whenever either domain is out of reset, and in the test modes, because the capture
pulses are taken from them and the controllers' flops are clocked by them. ``scan_clk`` runs in the shift steps of the
test sequence below and is stopped low for capture and when leaving test.

Port timing
-----------

Each budget is the part of the period that the SoC's path outside the block may use, counted from the clock edge at the
block's port registers. Each port is registered inside the block next to its pin.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Outside budget
   * - Fabric link
     - ``link_in_flit``, ``link_out_flit``
     - ``fab_clk``
     - 5.4 ns in and out, in functional and capture modes
   * - AXI4 slave
     - ``axi_aw*``, ``axi_w*``, ``axi_b*``, ``axi_ar*``, ``axi_r*``
     - ``host_clk``
     - 4.7 ns in and out, in functional and capture modes
   * - Scan
     - ``scan_in_*``, ``scan_out_*``, ``scan_en``
     - ``scan_clk``
     - 16 ns in and out, in shift
   * - Fault outputs
     - ``fault_shadow``, ``fault_link``
     - none
     - asynchronous, at most 12 ns from the register inside the block to the pin
   * - Resets and static inputs
     - ``fab_rst_n``, ``host_rst_n``, ``scan_mode``, ``scan_domain``
     - none
     - asynchronous

The constraints assume that each input is driven by a ``sky130_fd_sc_hd__buf_2`` and that each output drives 20 fF.

Resets
------

Both resets are active low. They may be asserted and released at any time relative to the clocks, because each is
asserted asynchronously and released through a synchronizer in its own domain. How close together they may come is
given below the table. The minimum assertion is counted in
cycles of the running clock.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum assertion
   * - ``host_rst_n`` alone
     - 4 ``host_clk`` cycles
   * - ``fab_rst_n`` alone
     - 4 ``fab_clk`` cycles
   * - Both
     - 4 cycles of each clock, in any overlap

Either reset alone leaves the other domain running. The other side flushes its half of the FIFOs through a handshake,
and all three AXI READY outputs stay 0 until it has finished. Without a replay in progress, READY is 1 again at the
latest 64 ``host_clk`` cycles after the later reset is released. A replay that holds back a write packet in progress
adds up to 513 fabric cycles for each replay. A fabric reset also clears the fault outputs.

After a fabric reset the block sends LINK_INIT carrying its 2-bit reset epoch, and sends no request until the fabric
answers LINK_READY with the same epoch (see What the fabric must do). A fabric reset alone advances the epoch, a host
reset alone leaves it, and both together start it at 0. The fabric can't tell the LINK_INIT after both resets from a
repeat of an earlier one of epoch 0, so the SoC must reset the fabric's port of this block whenever it resets both
domains together. A power-on reset does this. A host reset that begins before LINK_READY after a fabric reset, or a
fabric reset that begins before READY has returned after a host reset, counts as both resets together: the epoch may
restart at 0, so the SoC must reset the fabric's port of this block as for both resets. After a fabric reset, assert
``fab_rst_n`` again only once the fabric has answered LINK_READY, or reset the fabric's port of this block with it.
Fabric resets closer together can bring the epoch back to the value that the fabric last acted on, and the link then
stays out of sequence until another fabric reset.

``scan_mode`` must be 0 in functional operation, and both domains must be reset after it returns to 0. In test modes
the reset synchronizers are bypassed, so both resets then act directly on the flops.

SoC test controller
-------------------

The block has 8 scan chains in the fabric domain (``scan_in_fab[7:0]`` to ``scan_out_fab[7:0]``) and 6 in the host
domain (``scan_in_host[5:0]`` to ``scan_out_host[5:0]``). No chain mixes domains. The final netlist gives the order of
each chain. In release 1.1 the fabric chains hold 746 to 754 flops, as in release 1.0, and the host chains 868 to
870, where release 1.0 has 869 in each. The ECO put one new flop into each of the first three host chains, and the
first of them also lost the two flops that the change removed.
The clock controllers' flops are not scanned, which is why the functional clocks keep running through test. In capture the controller of the domain named by ``scan_domain`` (0 fabric, 1 host) passes two pulses
of that domain's clock at its functional period, and the other domain gets none. Through test the AXI master and the fabric must hold
their inputs to the block idle and ignore its AXI, link and fault outputs, which follow the scan data in shift.

The tester drives the sequence below. Each row sets the pins as given and then waits at least the minimum gap before
the next row. The pulse check drives exactly this table, with every gap at its minimum, and places each change at
swept phases of the running clocks, which can only lengthen a gap. Its first session shifts the full 870 cycles of
release 1.1's longest chain (869 for release 1.0), the others 12 to 24, since the controllers count only the first
four ``scan_clk`` edges of a shift.

.. list-table::
   :header-rows: 1
   :widths: 14 10 16 12 18 10 20

   * - Step
     - ``scan_mode``
     - ``scan_en``
     - ``scan_domain``
     - ``scan_clk``
     - Resets
     - Minimum gap to the next step
   * - 1 Enter test
     - 0 to 1
     - 0
     - any
     - running
     - high
     - 8 ``host_clk`` cycles (107 ns)
   * - 2 Load
     - 1
     - 0 to 1, at most 16 ns after a rising ``scan_clk`` edge
     - any
     - running
     - high
     - 4 ``scan_clk`` cycles that shift nothing (160 ns), then one cycle for each flop of the longest chain (870 x 40
       ns = 34.8 us)
   * - 3 Stop
     - 1
     - 1
     - any
     - stopped low after the last shift edge
     - high
     - none
   * - 4 Capture
     - 1
     - 1 to 0
     - the domain to pulse (0 fabric, 1 host), set before ``scan_en`` falls
     - stopped low
     - high
     - 16 cycles of the pulsed clock (192 ns fabric, 213 ns host); both pulses come in this gap
   * - 5 Unload and load
     - 1
     - 0 to 1
     - any
     - started after ``scan_en`` rises
     - high
     - as step 2, then go on from step 3
   * - 6 Leave test
     - 1, then 0 after ``scan_en`` falls
     - 1 to 0, with ``scan_clk`` stopped low
     - any
     - stopped low, free after the resets
     - both asserted once ``scan_mode`` is 0
     - the minimum reset length of each domain (4 cycles of its clock)

With the longest chain at 870 flops a pattern takes (4 + 870) x 40 ns + 213 ns = 35.2 us, one ``scan_clk`` cycle more
than release 1.0's (4 + 869) x 40 ns + 213 ns = 35.1 us. In shift the flops capture on the rising edge of
``scan_clk``. The tester may change ``scan_in_*`` and ``scan_en`` up to 16 ns after a rising edge, and must leave
16 ns for its path from ``scan_out_*`` before the edge at which it samples them. ``scan_domain`` must be set before
``scan_en`` falls.

``scan_en`` is timed in shift against that 16 ns budget, and reaches every load through a buffer tree. The table gives
its latest arrival at ss, counted from the pin, against the gap in the sequence before the first clock edge that needs
the new value. The gaps at the flops are the shortest that the pulse check measured from a change of ``scan_en`` to
the first edge out of either controller (seed 1, 12 sessions of 3 patterns, the table above at its minimum gaps).
Figures are from ``make scan-enable`` on release 1.0's final layout. On release 1.1's layout the scan flop enables
are 11,232 pins, and no latest arrival moves by more than 0.01 ns.

.. list-table::
   :header-rows: 1
   :widths: 22 10 14 54

   * - Load
     - Pins
     - Latest arrival
     - Gap before the first edge that needs the new value
   * - Scan flop enables
     - 11,231
     - 9.74 ns
     - 186.6 ns from the rise on entry to the first shift edge, 164.7 ns after a capture, 72.1 ns from the fall to
       the first capture pulse, 41.4 ns from the fall on leaving test to the next edge
   * - Scan output gates
     - 14
     - 1.39 ns
     - timed in shift with the tester's 16 ns on both sides
   * - Fabric controller
     - 2
     - 5.14 ns
     - the rise must release the scan side's clear before the next ``scan_clk`` edge, 24 ns after the tester's 16 ns
       (a recovery check in shift); the fall is taken by a synchronizer
   * - Host controller
     - 2
     - 4.15 ns
     - as for the fabric controller

The pulse check fails if a controller passes any edge sooner after a change of ``scan_en`` than its latest arrival
at the scan flops. On the final netlist it takes that arrival from ``make scan-enable``.

What the fabric must do
-----------------------

The link carries one flit per ``fab_clk`` cycle in each direction. The fabric side, including each node that answers
this block and the safety manager on node 15, must keep to these rules from Lonavala-NIU interface, section Link
protocol.

- Send the flits of a packet contiguously, and each node's packets in sequence order.
- Answer each request with exactly one response from the same node, with the same AXI ID and epoch, and with len+1
  beats for a read. Answer requests with one AXI ID from one node in order.
- Acknowledge our flits one by one, NACK with the sequence it expects, and answer a NACK with a REPLAY marker and the
  stored flits.
- On a REPLAY marker of ours that names a flit below its expected sequence, send an ACK of its last accepted flit
  again.
- Start a replay of a node's stream at a packet header. The block acknowledges whole packets only, so the oldest
  unacknowledged flit is always a header.
- Keep its replay timers longer than the block's ACK coalescing timeout (32 cycles after reset) plus the round trip
  plus the longest packet (19 flits) and the control and replayed flits that may go before the ACK, so that one fault
  costs one replay.
- Pass on a damaged flit as it is, never drop it, and send an idle flit as all zeros in all 80 bits. The protocol
  relies on the framing code to make every lost flit visible.
- On a LINK_INIT whose epoch differs from the last one it acted on, reset its expected sequence of our stream to 0 and
  leave drop mode, drop any open packet of ours and any ACK or NACK toward us not yet sent, reset each node's sequence
  toward us to 0, discard its replay buffers toward us and every response to a request received before, and then send
  LINK_READY with that epoch. Answer a LINK_INIT of the same epoch with LINK_READY alone. After LINK_READY, send no
  flit of an earlier stream.
- Send at most one configuration request at a time from node 15, and wait for its response.

Our stream can have at most 508 flits unacknowledged, about 6.1 us at full rate, so acknowledgements that come later
than that stall it. After reset the block repeats a NACK or LINK_INIT every 256 cycles and replays after 512 cycles
without acknowledgement progress. For one fault to cost one replay both must exceed the round trip plus 20 cycles,
which the reset values allow for a round trip of up to 235 cycles. The safety manager can change both timers and the
ACK coalescing through the configuration registers. Release 1.4 stores 64 for a write below 64 to either timer, which
keeps this rule: the floor only limits the damage of a wrong write.

Power
-----

The block has one supply net (``VDD``) and one ground net (``VSS``), which also feed the SRAMs. The power grid uses
met4 vertical and met5 horizontal straps, and the met5 straps end in supply pins at the east and west edges of the
block. The SoC's straps must meet them there, on both edges. The block's static IR drop is held to 3% of the
supply on each rail (48 mV at 1.60 V) from those edge points, at the slow corner with the sustained workload. The drop
of the SoC's grid up to the block edge comes on top and must be budgeted at the SoC level.

Each SRAM is taken at 6 mW at full rate, 36 mW for the six. Standard-cell power at full load and at idle is measured at
the slow corner from the testbench's sustained and idle runs, and idle power (clocks running, no traffic) is held to
15% of full load at most. With no traffic the gated clock branches stop, and only the link input registers, the AXI
input slices, the FIFO pointer synchronizers, the reset bridge and the wake logic stay clocked.

Safety manager
--------------

The safety manager reads ``fault_shadow`` and ``fault_link`` asynchronously. Each comes straight from a register in
the fabric domain, so it has no glitches and needs only a two-flop synchronizer in the safety manager's clock. Each
stays 1 until the safety manager clears it by writing 1 to its bit of the FAULT register, or until a fabric reset.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Output
     - Raised when
     - What it means for traffic
   * - ``fault_shadow``
     - the shadow packetizer disagreed with the primary on a flit, a sequence number or a W FIFO pop
     - The block may have sent a flit with correct check bits over wrong content, which the fabric can't detect.
       Everything sent since the last good state is suspect.
   * - ``fault_link``
     - a replay-buffer word failed its sequence or parity check on a replay, or a receive-buffer word was uncorrectable
       at readout
     - A failed replay word is sent as read. An uncorrectable receive-buffer beat was answered to the host with SLVERR.

The counters tell the causes apart: COUNT_7 counts replay-buffer faults, COUNT_9 receive-buffer faults and COUNT_10
shadow mismatches. A fabric reset clears the counters and the flags, so they should be read before the safety manager
resets the block.

The self-test bits check both paths in the field. Writing 1 to SELFTEST bit 0 makes ``fault_shadow`` rise at most 8
fabric cycles after the next flit of our stream leaves. The configuration response to that write is itself such a flit,
so no other traffic is needed. While the bit is 1 each flit counts a shadow mismatch, so the safety manager then clears
it and clears FAULT bit 0. Writing 1 to SELFTEST bit 1 flips check bit 0 of the next sequenced flit, and the fabric must
see exactly one corrected check-bit error. Neither bit changes what the host sees. The registers are listed in
Lonavala-NIU interface, section Configuration registers.
