Routing: clock trunks off met4 and met5
=======================================

The trunks from the clock pins to the controllers are meant to run on met4 and met5,
which the SRAMs leave free and whose resistance and capacitance per micron are the
lowest. The routing stage holds each trunk to those layers and reports, after detailed
routing, how much of it lies elsewhere. The first routes showed that the global routes
kept the trunks on met4 and met5 while the detailed routes often did not::

  net                            off layers (um)   length (um)
  fab_clk trunk                  1,448             1,616
  scan_clk trunk                   879             2,192

One trunk routed on met1 to met3 was 560 um of met1 in one piece, the worst place for a
clock.

Causes and fixes
----------------

Four things took the trunks down, found one after the other:

1. **A wider rule.** With met5 at 3.2 um (twice its width) the global router put no
   trunk on met5 at all, up to 2.0 um it did. With met4 at twice its width, or twice its
   spacing, the detailed router took one trunk or another off the layers in every try,
   and with no rule it kept them. The trunks now use the layers' own widths: met5's
   1.6 um is over five times met4's.
2. **One net with two far ends.** ``scan_clk`` feeds both controllers. As one net from
   one driver, 880 um of it left the layers; with a driver for each controller, both
   nets mostly stayed.
3. **A macro row between pin and controller.** The ``scan_clk`` pin lies under the
   receive row, so the trunk first ran 240 um along the die edge on met3. Its drivers
   now stand at the foot of the nearest channel, and the port's own net takes the step.
4. **A driver under a met5 strap.** A driver whose output lies under a horizontal met5
   strap has no straight way up to met5, and the router then routed the whole trunk
   low. The drivers now stand midway between two straps. In the global routes met5 is
   also counted at half its tracks, since a gcell row that a strap crosses keeps one
   track on paper that the detailed router cannot use.

The tree's own nets were moved to met3 and met4 as well, leaving met5 to the trunks.

Results
-------

============================  ================  ================
trunk off met4 and met5 (um)  first placement   current RTL
============================  ================  ================
before (wider rule, one net)  1,448 and 879     not run
after                         627 (scan, host)  0
============================  ================  ================

The routing stage still writes down a trunk that leaves its layers, in
``route/trunks.txt``, and goes on, since such a trunk works, only slower. Routing a
trunk again alone, first and without timing, did not bring it back. On the first
placement the ``scan_clk`` trunk to the host controller still has 627 um on lower
layers, as local detours in the channel between two receive SRAMs; the remaining
cause there is not found. Every run so far has had no violation left after detailed
routing.
