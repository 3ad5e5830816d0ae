Starting point of the 100 MHz grade
===================================

Before the grade's own layout, release 1.2's routed database was timed under the grade's constraints, to see how far
a faster fabric clock is from the 83.3 MHz layout and where the misses lie (Lonavala-NIU plan, The 100 MHz fabric
grade of release 1.2). ``make grade-start`` reads release 1.2's final database and slow extraction, the grade's mode
constraints (``fab_clk`` at 10.0 ns, 0.30 ns setup uncertainty, every bound at 10.0 ns) and the 5% OCV derate, and
lists every failing setup endpoint at ss in func and capture. ``scripts/endpoint_classes.py`` counts them by class.
The run was made on the development build at b9ac92e to 52f56b5, whose release 1.2 database is byte-identical to
the clean build of 5211268.

Both modes fail the same 66 endpoints, worst -1.273 ns::

  failing_func.txt: 66 failing endpoints, worst -1.273
    link ports          0
    AXI ports           0
    other ports         0
    SRAM                0
    gate enables        1  worst  -0.050
    crossings           1  worst  -0.053
    internal           64  worst  -1.273
      u_aw_fifo -> u_fab/u_tracker: 1, worst -1.273
      u_ar_fifo -> u_fab/u_tracker: 1, worst -0.889
      u_fab/u_packetizer -> u_fab/u_config: 15, worst -0.692
      u_fab/u_config -> u_fab/u_ack_gen: 6, worst -0.322
      u_fab/u_rx_check -> u_fab/u_rx_check: 3, worst -0.282
      u_fab/u_packetizer -> u_fab/u_tracker: 12, worst -0.267
      u_fab/u_rx_check -> u_fab/u_replay: 4, worst -0.257
      u_fab/u_rx_buffer -> u_fab/u_tracker: 7, worst -0.254
      u_fab/u_ack_gen -> u_fab/u_ack_gen: 14, worst -0.227
      u_fab/u_rx_check -> u_fab/u_rx_buffer: 1, worst -0.117

The worst path is release 1.2's ``write_ok``, from the AW FIFO's read index through the AW entry's length and the
tracker's window adder, which release 1.2's ECO lengthened. It misses by 1.27 ns here, against about 1.05 ns in the
plan's estimate, which had no OCV. ``read_ok`` follows at -0.89 ns. The rest are internal fabric paths of up to
0.7 ns, the packetizer's header into the configuration counters the largest group. No link or AXI port, no SRAM path
and no scan path fails: the link ports keep their 5.4 ns outside and the registers beside the pins have room left in
the 4.3 ns inside. The one gate enable (``u_fab_occ`` gated root gate, from the receive checker's input register)
misses by 0.05 ns, and the one crossing is the AW FIFO's storage into ``write_ok``, 0.05 ns over its bound of 10.0 ns.

A post-route repair of 66 endpoints in a fixed placement would have to shorten a 10 ns path by 1.3 ns with the
cells where they stand. The grade is therefore built anew from synthesis at 10.0 ns, as the plan says (run record
Layout of the 100 MHz grade).
