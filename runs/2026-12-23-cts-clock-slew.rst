Clock tree: clock-pin slew at the typical corner
=================================================

A partial sign-off run (timing slack, clocks, electrical, antennas, placement, macros
and grid) on the routed layout of the current RTL passed everything but two checks. The
slack check failed only at the shift-mode scan outputs (see the first layout's record;
its figures agreed with ours within 11 ps). The clocks check failed on slew::

  slew/func/tt_025C_1v80: 328.12 ps (at most 150),
    u_host_occ/u_scan_sync/g_bit[0].u_second/CLK; 289 of 11241 pins over

The pins over the limit are of two kinds: the controllers' own flops and gates, on the
long trunk wires (328 ps), and the sinks of about a dozen leaves that run along the
SRAM rows, whose 32 pins are spread over several hundred microns (up to 300 ps). At ss
the same pins show about 1.6 times the typical slew, so 0.22 ns at ss stands for the
150 ps limit in the trials below.

Trials
------

=============================================  ===========  =========  =======  ==============
Tree (current RTL, routed)                     fab insert.  fab skew   leaves   sinks > 0.22 ns
=============================================  ===========  =========  =======  ==============
kept: leaves of 32, off macros, no tap         **4.35**     **0.78**   ~270     379
tap at each controller, leaves within 120 um   4.78         1.22       671      0
tap, leaves within 200 um                      4.84         1.21       568      2
tap, leaves of 48 within 200 um                4.73         1.24       446      4,809
tap, leaves within 300 um                      4.80         1.03       536      53
tap, leaves within 150 um, builder's upper     4.56         0.62       ~610     28
=============================================  ===========  =========  =======  ==============

(Insertion and skew in ns, late, functional mode.) The tap buffer at a controller costs
about 0.33 ns, as its gate gains less than the stage costs. Shorter leaves double their
count, and the upper levels, still limited to a fan-out of 8 in four levels, then drive
0.6 pF at the root and 0.9 ns a stage. Handing the upper levels to the tree builder
gave six levels and a host domain of 3.77 ns and 0.82 ns.

No trial met both the sign-off slew and our own skew, so the layout keeps the tree with
the best insertion and skew, and the clocks check fails on slew. The next step is a
tree with a fifth level between the root and the leaves and leaves bounded by their
load rather than their count, with the trunks' taps. It will cost insertion delay, which is already over its
limit, unless the controllers move nearer their clock pins.

Also seen in that run: the antenna check notes that the SRAM's input pins were not
checked, for want of ANTENNAGATEAREA in the LEF that the sign-off configuration names,
which is the kit's. The layout was made with the run-time copy that has them.
