Metal-only revision, release 1.4
================================

Release 1.4 makes the timer floor and the new ID by rewiring release 1.3's spare cells (Lonavala-NIU plan, Releases
1.3 and 1.4). These runs were made on the development build at the state of 5efbeef.

The patch at gate level
-----------------------

In release 1.2's netlist each timer bit's load mux is an ``a22o`` fed straight from the configuration request
register ``u_rx_check/cfg_req[i]``. The ID's ones come from the net of the read of index 0, and bit 0 gets its 1
through the term of an index other than 0 in the cone of ``cfg_rsp[0]``. ``eco/timer_floor_spares.txt`` lists 57 pin
moves on 22 spare cells of three modules:

.. list-table::
   :header-rows: 1

   * - Module
     - Cells used
     - Function
   * - m28, beside the request register
     - nor4, nor2, a21oi, two inverters, nand4, mux2, nand2, buf_4
     - the detect of data bits 15:6 (1 unless all are 0), and bit 6 as data[6] or the detect false
   * - m40, 35 um from the response register
     - nand2, nand4, a21oi, two inverters, nor2, mux2, xor2
     - bits 1, 3 and 5 as data and the detect; ``cfg_rsp[0]`` cleared and ``cfg_rsp[1]`` set on an ID read
   * - m51
     - mux2, nand2, nand4, two inverters
     - bits 0, 2 and 4 as data and the detect

Each forced bit feeds only the two registers' load muxes for bits 6:0. A first estimate before routing gave the
detect's net 1.20 ns of slew against the 1.0 ns limit with the mux of m28 driving 400 um alone, so m28's ``buf_4``
drives it. The rewired netlist and the final netlist were both proved equal to the patched RTL (exit 0), and release
1.3's netlist against the same RTL fails with 16 differing points in the ID and timer cones (exit 1). On the same inputs
that last run has also ended without a trace to a port (exit 2) in about 100 s, twice on the development build and
once in the clean build of ddce767, each time naming the same 16 points. A first reading took it for a time-out
under load, but with a budget of 1,200 s it ended in the same 100 s. ``make metal-equiv-bad`` now takes either exit
when the diagnosis names the configuration unit's response registers.

Routing
-------

The stage destroyed the wires of the 47 nets whose pins changed and routed them incrementally. The router left one
met2 spacing and one met1 short after its first pass and none after the second; global routing's antenna repair put
one jumper on a higher layer, and the antenna check found nothing. New wire lies on met1 to met4, and met5 is
unchanged. No cell was added, removed, moved or resized, and the fill is release 1.3's. Two runs at four threads gave
byte-identical DEF and netlist.

The changed paths (``make metal-slack``), setup at ss and hold at ff, equal in func and capture:

.. list-table::
   :header-rows: 1

   * - Registers
     - Setup, release 1.3 / 1.4 (ns)
     - Hold, release 1.3 / 1.4 (ns)
   * - ``replay_timeout[6:0]``
     - +3.086 to +3.158 / +3.062 to +3.133
     - +0.275 to +0.364 / +0.320 to +0.370
   * - ``nack_timeout[6:0]``
     - +2.576 to +2.648 / +2.565 to +2.637
     - +0.297 to +0.376 / +0.348 to +0.494
   * - ``cfg_rsp[0]``
     - +2.185 / +1.135
     - +0.324 / +0.484
   * - ``cfg_rsp[1]``
     - +1.945 / +1.359
     - +0.315 / +0.492

Only m40 lies within 100 um of the configuration unit's cells, so the nets to m28 and m51 run 144 to 447 um
(the detect's buffered net is the longest). ``cfg_rsp[0]`` loses 1.05 ns and keeps +1.135 ns.

Sign-off and tests
------------------

``signoff/lonavala_niu_metal.toml`` with ``--record``: SIGNOFF PASS, 30 checks, with the base layers frozen from
release 1.3's final DEF, cells added, removed, resized and moved all 0, and 47 nets routed again (bound 60). Worst
setup +0.887 ns at ss and hold +0.114 ns at ff, as release 1.3. Its own synthesis counts 37,779 logic cells, 230
over release 1.2's, which the layout does not carry: the change lives in the spares.

The timer floor run passes on release 1.4 and fails on release 1.2's RTL (``ID reads 4e490001, expected 4e490002
for release 1.4``, then ``timer floor: REPLAY_TIMEOUT written 00000000 reads 0, expected 64``) and on ten mutants.
At a stored 64 the first timeout replay came 68 cycles after the last ACK, the next 65 after the last replayed flit,
and a repeated NACK 67 after the one before, the same at all seven clock pairs. The lockstep comparison with release
1.2 is equal in every run, the configuration run up to its first write below 64. LINK_INIT repeats follow 256 in
every release, since only a fabric reset sends LINK_INIT and it also resets NACK_TIMEOUT, so the floor's effect on
them can't be seen at the ports.
