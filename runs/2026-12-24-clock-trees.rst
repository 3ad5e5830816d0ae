Clock trees within the limits
=============================

Run: ``make gds clock-check`` at commit 6a6fbbd, the layout of the fixed outline with the RTL of ecd8ae1, against
the same placement as run record Fixed outline.

The worst fabric sink at ss, func mode, stage by stage, before and after (clock-check's path, with derates):

=================================  ===============================  ======================================
Stage                              Before                           After
=================================  ===============================  ======================================
port                               0.09                             0.15
trunk                              clkbuf_16, 0.69 (0.41 pF,        clkinv_8 at the pin 0.16, clkinv_16
                                   0.62 ns edge)                    0.30 (0.37 pF, 0.36 ns edge)
controller gate and OR             0.45 + 0.55 (0.10 pF of wire)    0.36 + 0.32
tree                               padding 0.40, root 0.54,         eight inverter stages, 1.71
                                   level 0.77 (0.46 pF), leaf 0.46  (about 0.2 pF each)
latest sink                        4.53                             3.30
=================================  ===============================  ======================================

The causes, from these paths and the tree's loads: the trunk driver's weak first stage was slow into the long trunk
and its slow edge slowed the clock gates; the controllers' own synchronizer flops sat on the trunks and saw their edge
(the worst clock-pin slew, 407 ps at tt); the hand-cut tree's clkbuf_16 stages drove 0.3 to 0.5 pF each at 0.5 to
0.8 ns; the OR drove 0.1 pF of wire to a distant first buffer; and the always-on branches, with a few hundred sinks
against thousands, were two or three stages shorter than the gated ones, which made most of the skew.

The fixes, all in ``flow/cts.tcl``: an inverter pair for each trunk, a clkbuf_8 beside each controller for its own
flops, the four branch trees built by the tree builder from inverter stages with a slew aim of 0.22 ns at ss (about
0.15 ns at tt on these trees), leaves of at most 24 pins within 150 um and skew bounded at 0.3 ns, its first cell
beside the OR, and clkbuf_4 delay cells between the OR and the always-on tree until both branches' arrival windows
share their middle (three on the fabric side, one on the host side). The controller cells were not resized: at
these loads a dlclkp_4 is slower than the dlclkp_1.

=======================  ============  ===========  ===========  ==========
Figure at ss (routed)    Fabric before Fabric after Host before  Host after
=======================  ============  ===========  ===========  ==========
insertion, func/capture  4.53          3.30         3.21         2.42
insertion, shift         4.56          3.30         4.01         2.88
skew                     0.85          0.28         0.47         0.14
=======================  ============  ===========  ===========  ==========

Setup went from +1.53 to +1.96 ns at ss, hold stayed at +0.083 ns at ff. The sign-off command's clock check, run with
``--only clocks`` on the same layout in a build folder of its own, read 108 ps as the worst clock-pin slew at tt, with
none of the 11,241 pins over 150 ps. The fabric insertion kept 0.20 ns against its limit, at packetizer flops and the
SRAM clock pins.

On the frozen RTL the balancing first added buffers to both branches of the fabric domain in turn, aiming at a shared
middle, and moved the domain to 3.52 ns (3.55 in shift). It now keeps a buffer only where the domain's window of
arrivals narrows (ed1514f), which gives 3.38 ns (3.46 in shift) and 0.35 ns of skew (run record Frozen RTL on the
fixed outline).
