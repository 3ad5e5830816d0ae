First synthesis and the FIFO depth
==================================

Run: ``make synth`` on commit a2ace7d's RTL (then 35,166 logic cells) and on copies with ``FIFO_DEPTH`` at 20 and
24, slow corner, registers kept by name. Logic cells are the synthesized cells without buffers and ties.

.. list-table::
   :header-rows: 1

   * - FIFO_DEPTH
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

Each step of four entries moves the count by about 2,200 cells, about 4,400 for eight, inside the architecture's
estimate of 2,700 to 4,700 for eight and above the plan's first estimate.
``FIFO_DEPTH`` is set to 20, the nearest to the planned 37,000, so the planned size needs no correction. The W FIFO
stays at 24 entries at every depth.

At 20 the host domain holds about 5,170 flops (the AW, W and AR storage is written on ``host_clk``). Five chains would
then hold 1,034 flops each, over the 1,000 limit, so the host domain gets a sixth chain (``scan_in_host[5:0]``). The
placed run then stitched 8 fabric chains of 735 to 737 flops and 6 host chains of 856 to 861.

The first placement of this netlist (``make ci-flow``, commit 9f3c414) met setup and hold at ss in every mode before
the clock tree, worst func setup slack +0.07 ns, at 48.7% utilization of cells, taps and macros over a core of
2,472 x 1,901 um.
