Idle to full-load power ratio
=============================

The ratio compares the standard-cell power of the bench's idle run (clocks running, no
traffic, after reset and link init) with that of its sustained workload, both
simulated on the routed netlist with the kit's cell models and read back as activity
on the final layout with extracted parasitics at ss_100C_1v60. Only the window that
each run prints as measured is read, and the SRAMs' power is left out.

========  ===========  =========  ==========  =============  =======  =========
Run       Window (ns)  Pins read  Sequential  Combinational  Clock    Cells
========  ===========  =========  ==========  =============  =======  =========
idle      5295-35295   192,525    2.25        0.40           1.63     4.27
workload  26583-70191  192,525    32.4        10.8           18.3     61.5
========  ===========  =========  ==========  =============  =======  =========

(Power in mW.) Idle over full load is **6.9%**, against the limit of 15%. Both runs
passed the bench on the routed netlist. On the previous placement of older RTL the
ratio was 7.2%, and 7.0% before the last change to the tree's leaves.

In the idle run the root gates are closed, so only the always-on branches (about 800
flops of the 11,200) and the controllers still toggle: the clock network's own power
falls from 18.3 to 1.6 mW. What is left is mostly the always-on flops' clock pins and
leakage.

The check was seen to fail once, with the two activity files swapped (the workload
given as idle): 1,438.9%, POWER RATIO FAIL. A netlist older than the bench's model
stopped the workload run before its window, and the check then failed for want of a
window, as it must.

Not checked: glitch power (activity from a zero-delay simulation) and the SRAMs' own
power, which the limit leaves out.
