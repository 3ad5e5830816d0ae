Lonavala-NIU
============

Lonavala-NIU is the protected network interface between the lockstep MCU cluster and the SoC's safety fabric: an AXI4
slave on ``host_clk``, a flit link with SEC-DED codes and go-back-N replay on ``fab_clk``, built as one block on
sky130hd.

.. toctree::
   :maxdepth: 1

   plan
   interface
   integration
   design_review
   testplan
