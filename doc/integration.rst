Lonavala-NIU integration notes
==============================

Lonavala-NIU is delivered as one hard block, ``lonavala_niu``, built flat on sky130hd. It sits between the lockstep MCU
cluster, whose AXI4 master port meets the block's west edge, and the safety fabric, whose link meets the east edge.
Test and fault pins are on the south edge. The ports, the link format and the configuration registers are specified in
Lonavala-NIU interface, which is binding wherever these notes restate it.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff/`` from the final routed database.

.. list-table::
   :header-rows: 1
   :widths: 18 38 44

   * - View
     - File
     - Notes
   * - Layout
     - ``lonavala_niu.gds``
     - standard cells and the six ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros merged in
   * - Abstract
     - ``lonavala_niu.lef``
     - outline, pins, obstructions on met1 to met5, supply pins
   * - Timing, slow
     - ``lonavala_niu_ss_100C_1v60.lib``
     - one corner for each file, functional mode
   * - Timing, typical
     - ``lonavala_niu_tt_025C_1v80.lib``
     -
   * - Timing, fast
     - ``lonavala_niu_ff_n40C_1v95.lib``
     -
   * - Netlist
     - ``lonavala_niu.v``
     - routed netlist with the scan chains stitched
   * - Parasitics
     - ``lonavala_niu_max.spef``, ``lonavala_niu_nom.spef``, ``lonavala_niu_min.spef``
     - for the slow, typical and fast corners
   * - Constraints
     - ``func.sdc``, ``shift.sdc``, ``capture.sdc``
     - the block's constraints for each mode, as in ``constraints/``
   * - Pin order
     - ``pin_order.cfg``
     - the edge, span and order of each pin, as in ``constraints/``

The Liberty views are written from the functional constraints without the block's assumed port drivers, so the SoC's
drivers and loads are timed at the top. Each view is written in a separate session for its corner. The SRAM macros'
timing rests on their typical Liberty with a 10% derate, so timing through them is an estimate at the slow and fast
corners. SoC-level LVS takes the macros' netlist from the same PDK.

The core is about 2,500 x 1,925 um inside a 10 um margin to the die edge (the LEF gives the exact outline, fixed at
RTL freeze). Signal pins are on met3 on the west and east edges and on met2 on the south edge. The block uses met1 to
met5 for signals and met4 and met5 for its power grid, so nothing of the SoC can be routed over it.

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
jitter must fit inside that. Each fast clock passes a clock controller inside the block, and the block's
insertion delay from the clock pin to any flop is budgeted at 3.5 ns at most, with at most 0.6 ns of skew within each
domain. The Liberty views carry these delays in their arcs.

Both functional clocks must run whenever either domain leaves reset, and in the test modes, because the capture
pulses are taken from them and the controllers' flops are clocked by them. ``scan_clk`` runs only in steps 2 and 4 of
the test sequence below and is held low otherwise.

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
asserted asynchronously and released through a synchronizer in its own domain. The minimum assertion is counted in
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
and all three AXI READY outputs stay 0 until it has finished. READY is 1 again at the latest 64 ``host_clk`` cycles
after the later reset is released. After a fabric reset the block sends LINK_INIT and issues no request until the
fabric answers LINK_READY, so the fabric must be ready to take part in link init (see below). A fabric reset also clears
the fault outputs.

``scan_mode`` must be 0 in functional operation. In test modes the reset synchronizers are bypassed, so both resets
then act directly on the flops.

SoC test controller
-------------------

The block has 8 scan chains in the fabric domain (``scan_in_fab[7:0]`` to ``scan_out_fab[7:0]``) and 5 in the host
domain (``scan_in_host[5:0]`` to ``scan_out_host[5:0]``). No chain mixes domains, and each holds at most 900 flops. The
routed netlist gives the length and order of each chain. The clock controllers' flops are not scanned, which is
why the functional clocks keep running through test. In capture the controller of the domain named by
``scan_domain`` (0 fabric, 1 host) passes two pulses of that domain's clock at its functional period, and the other
domain gets none.

Each pattern runs as follows.

.. list-table::
   :header-rows: 1
   :widths: 6 54 22 18

   * - Step
     - Action
     - Wait
     - Time
   * - 1
     - With both resets high and ``fab_clk`` and ``host_clk`` running, set ``scan_mode`` to 1.
     - 8 ``host_clk`` cycles
     - 107 ns
   * - 2
     - Set ``scan_en`` to 1, then shift with ``scan_clk``, one cycle for each flop of the longest chain.
     - 4 ``scan_clk`` cycles before shifting
     - 160 ns, then at most 1,000 x 40 ns = 40 us
   * - 3
     - Stop ``scan_clk`` low, set ``scan_domain``, set ``scan_en`` to 0. The two capture pulses come during the wait.
     - 16 cycles of the pulsed domain's clock
     - 192 ns (fabric) or 213 ns (host)
   * - 4
     - Set ``scan_en`` to 1 and shift the result out while the next pattern shifts in. Then go on from step 3.
     - 4 ``scan_clk`` cycles before shifting
     - 160 ns, then the shift
   * - 5
     - To leave test, stop ``scan_clk`` low, set ``scan_en`` and then ``scan_mode`` to 0, and reset both domains.
     - the reset lengths above
     -

With chains of 900 flops a pattern takes about (4 + 900) x 40 ns + 0.2 us = 36.4 us. In shift the flops capture on the
rising edge of ``scan_clk``. The tester may change ``scan_in_*`` and ``scan_en`` up to 16 ns after a rising edge, and
must leave 16 ns for its path from ``scan_out_*`` before the edge at which it samples them. ``scan_mode`` and
``scan_domain`` change only while ``scan_clk`` is stopped.

What the fabric must do
-----------------------

The link carries one flit per ``fab_clk`` cycle in each direction, and an idle flit is all zeros. The fabric side,
including each node that answers this block and the safety manager on node 15, must keep to these rules from
Lonavala-NIU interface, section Link protocol.

- Send the flits of a packet contiguously, and each node's packets in sequence order.
- Answer each request with exactly one response from the same node, with the same AXI ID and epoch, and with len+1
  beats for a read. Answer requests with one AXI ID from one node in order.
- Acknowledge our flits one by one, NACK with the sequence it expects, and answer a NACK with a REPLAY marker and the
  stored flits.
- Start a replay of a node's stream at a packet header. The block acknowledges whole packets only, so the oldest
  unacknowledged flit is always a header.
- Keep its replay timers longer than the block's ACK coalescing timeout (32 cycles after reset) plus the round trip.
- On LINK_INIT, reset its expected sequence of our stream and each node's sequence toward us to 0, discard its replay
  buffers toward us and all responses to requests received before, and then send LINK_READY. After LINK_READY it
  must send no flit of an earlier stream.
- Send at most one configuration request at a time from node 15, and wait for its response.

Our stream can have at most 512 flits unacknowledged, which is 6.1 us at full rate, so acknowledgements that come later
than that stall it. After reset the block repeats a NACK or LINK_INIT every 256 cycles and replays after 512 cycles
without acknowledgement progress. The safety manager can change both timers and the ACK coalescing through the
configuration registers.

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
input slices, the FIFO pointer synchronizers and the wake logic stay clocked.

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

The self-test bits check both paths in the field. Writing 1 to SELFTEST bit 0 makes ``fault_shadow`` rise within a few
cycles of the next flit that the block sends. The configuration response to that write is itself such a flit, so no
other traffic is needed. While the bit is 1 each flit counts a shadow mismatch, so the safety manager then clears it
and clears FAULT bit 0. Writing 1 to SELFTEST bit 1 flips check bit 0 of the next sequenced flit, and the fabric must
see exactly one corrected check-bit error. Neither bit changes what the host sees. The registers are listed in
Lonavala-NIU interface, section Configuration registers.
