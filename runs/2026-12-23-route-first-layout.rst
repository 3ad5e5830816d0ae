First routed layout
===================

The clock tree, routing, ECO and GDS stages ran on the placed full netlist of the
current RTL (38,939 logic cells at synthesis, six SRAMs, 48% utilization after
placement and 49% after the tree). Each stage took under a minute; synthesis to GDS
took about two and a half.

============  =====================================================================
Stage         Result
============  =====================================================================
clock tree    planned tree, four levels in each branch (see the clock tree record)
global route  no overflow (545 gcell edges over the adjusted capacity, all within
              their real tracks)
antennas      250 violations on the global routes, 54 diodes and 18 repeaters
              added, none left after detailed routing
detail route  1,970 violations in the first pass, none at the end
ECO           two rounds: 60 and 14 nets routed again, hold at ff from 0.083 to
              0.106 ns, no slew or load violation; the third round gained nothing
GDS           merged with the cell and SRAM layouts, pin shapes copied to the
              drawing datatype
============  =====================================================================

Timing on the extracted routes, every mode at both corners (ns):

=======  ======  ==========  =========  ==========  =========
Mode     Corner  Setup WNS   Setup TNS  Hold WNS    Hold TNS
=======  ======  ==========  =========  ==========  =========
func     ss      1.261       0          0.460       0
func     ff      4.443       0          0.114       0
shift    ss      -5.680      -75.47     0.435       0
shift    ff      -4.593      -62.57     0.107       0
capture  ss      1.261       0          0.499       0
capture  ff      4.443       0          0.114       0
=======  ======  ==========  =========  ==========  =========

Shift mode misses only at the scan outputs
------------------------------------------

Every failing end in shift mode is a scan output (the total of -75.4 ns is about 13 of
them at -5.6 ns each), and every such path is launched by a functional branch clock::

  Startpoint: u_w_fifo/storage[15][64] (clocked by host_clk_gated)
  Endpoint:   scan_out_host[5] (output port clocked by scan_clk_host_clk_gated)
   12.000   max_delay
  -16.000   output external delay
   -4.000   data required time
   -1.671   data arrival time
   -5.671   slack (VIOLATED)

The crossing bound of 12 ns between the functional clocks and the scan clocks also
matches the generated branch clocks behind each controller's OR, so it applies to the
paths from a flop on ``host_clk_gated`` to a scan output timed on
``scan_clk_host_clk_gated``. These clocks are physically exclusive (a controller passes
one or the other), and the exclusive groups alone would drop the path; the bound wins
over them. With the 16 ns output delay the bound leaves a required time of -4 ns, which
no layout can meet. The repair steps and the ECO rounds spent their time on these ends
to no effect. The fix belongs in the constraints: the crossing bounds between scan and
functional clocks should name the port clocks (``fab_clk``, ``host_clk``, ``scan_clk``),
whose registers sit in the controllers, and not the branch clocks. Until then the
shift-mode figures above are not a property of the layout.

Not run here: the sign-off command's own timing, DRC and LVS of the GDS. The router's
check is clean, and the merged GDS has every cell's layout.
