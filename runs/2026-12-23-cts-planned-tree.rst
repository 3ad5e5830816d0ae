Clock tree: stock tree against a planned one
=============================================

The first clock tree stage ran the tree builder on the four branch nets behind the
controllers (``fab_clk_on``, ``fab_clk_gated``, ``host_clk_on``, ``host_clk_gated``) of
the placed full netlist (35,234 logic cells, 10,374 flops), with trunks from the clock
pins to the controllers. Every figure below comes from the project's clock check on the
routed layout: late arrival at ss with the 5% derate, from the clock port through the
controller to each flop and SRAM clock pin.

Trunk
-----

The first trunk had a driver at each clock pin and a tap buffer at the controller. The
tap buffers did not fit into the controllers' 30 um regions once repair had sized the
cells there, and legalization stopped 64 sites short. The tap buffer also cost a stage. The trunk wire on met4 and met5 has a few ohms only,
so one ``clkbuf_16`` beside the pin now drives the controller's clock pins directly.
Before and after, on the fabric trunk at the placement estimate:

============================  =========  ========
``fab_clk`` to the gate       with tap   no tap
============================  =========  ========
driver and tap (ns)           1.11       0.60
clock gate (ns)               0.28       0.52
at the OR output (ns)         1.83       1.36
============================  =========  ========

The gate is slower behind the longer wire's slew (0.45 ns), but the stage saved wins.

Tree
----

The stock tree built six to eight levels of buffers over the fabric domain, whose
sinks cover the whole 2.5 x 1.9 mm core, and spread its gated branch by up to 390 ps.
The flow now builds the tree itself, from the sinks up: the sinks (flops and SRAM clock pins
alike) are cut into leaves of at most 32 by halving the wider side, the leaf buffers
into groups of at most 8, and so on up to a root beside the controller. Every buffer is
a ``clkbuf_16`` at the centre of what it drives, and both branches of a domain get the
same number of levels (four), the smaller by single buffers above its root. The tree
builder then only keeps the tree, rules its upper nets and bounds later changes with
``-max_skew``.

====================================  ===========  ============  ==========  ==========
Tree (routed)                         fab insert.  fab skew      host ins.   host skew
====================================  ===========  ============  ==========  ==========
stock, clusters of 24 within 150 um   4.50         1.06          3.10        0.33
planned, leaves 32, fan-out 8         **4.12**     **0.61**      3.09        0.42
planned, leaves 32, fan-out 4         4.25         0.65          3.23        0.28
planned, leaves 24, fan-out 6         4.30         0.73          3.21        0.58
planned, leaves 16, fan-out 8         4.36         0.88          3.24        0.46
planned, upper levels on met4-met5    4.41         0.81          3.31        0.53
planned, no group across a macro      4.15         0.67          3.21        0.51
====================================  ===========  ============  ==========  ==========

(Figures in ns, functional mode; limits 3.5 and 0.6.) The planned tree with leaves of 32
and a fan-out of 8 is kept. Moving the upper nets to met4 and met5 lengthened them
through detours and vias; keeping groups off both sides of a macro moved the latest sink
to the replay SRAMs' port-1 clock pins on the north edge.

On the current RTL
------------------

The placement of the current RTL (6,029 fabric and 5,178 host sinks) gave 4.38 ns and
0.85 ns on the fabric domain with the same tree. Its latest leaf held read-data flops
above a receive SRAM and one write-data flop below it, and its wire went round the
macro. Leaves are now cut along a macro first wherever they would straddle one (the
upper levels are still cut by count, since cutting them along macros too made things
worse, as the table shows):

=====================================  ===========  =========  ==========  ==========
Current RTL (routed)                   fab insert.  fab skew   host ins.   host skew
=====================================  ===========  =========  ==========  ==========
planned tree                           4.38         0.85       3.23        0.45
planned tree, leaves off macros        **4.35**     **0.78**   3.25        0.46
same, shift mode (``scan_clk``)        4.42         0.78       3.93        0.46
=====================================  ===========  =========  ==========  ==========

The latest fabric sink is now an SRAM clock pin (``u_rx_ram/u_macro1/clk0`` at 4.35 ns),
the earliest an always-on flop of the link input register (3.56 ns). The SRAM clock pins
of the domain lie between 3.88 and 4.35 ns, inside the registers' spread, so they hang on
the register tree, as planned.

Why 3.5 ns is missed
--------------------

The latest fabric path at ss on the first placement, as extracted, with early delays
(the check reads the late ones, 5% more on every cell and wire)::

  fab_clk (in)                     0.07
  fab_clk_fab_trunk_driver/X       0.57   0.36 pF, 1.6 mm of trunk
  u_fast_gated_gate/GCLK           0.41
  u_gated_or/X                     0.23
  fab_clk_gated_root_0/X           0.51   0.31 pF
  fab_clk_gated_level2_2/X         0.68   0.31 pF
  fab_clk_gated_level1_16/X        0.65   0.27 pF
  fab_clk_gated_leaf_128/X         0.56   0.20 pF

A ``clkbuf_16`` stage at ss costs 0.4 to 0.7 ns with the wire that spreads 5,300 sinks
over the whole core, and the trunk and controller take 1.3 ns before the tree starts.
Four stages then give 3.7 ns early and 4.1 ns late. Meeting 3.5 ns late needs the tree
in three stages (root to about 16 buffers to about 250 leaves), whose upper nets would
each carry well over 0.5 pF. The host domain, whose sinks sit in the west strip beside
its controller with a 0.5 mm trunk, meets its limit in func and capture (3.09 ns, and
3.25 ns on the current RTL), and misses it in shift (3.81 and 3.93 ns), where the
scan trunk to the host controller is 1.8 mm long.

Unchecked: the clock slews are only reported (largest 0.82 ns, at an upper tree
buffer's input on the current RTL), because the constraints set no clock-path slew limit.
