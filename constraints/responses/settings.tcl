# Release 1.6 is laid out with release 1.0's settings. Its clock controllers stand where
# release 1.0's placed layout has them, so that the clock, reset and scan_clk pins keep
# release 1.0's places, which releases 1.1 to 1.5 kept.
if {[info exists build_dir]} {
  set controller_reference [file dirname $build_dir]/place/lonavala_niu.def
}

# The fabric tree's only second-level cell stood 440 um from the first, at the middle of
# its two loads, one of which stands beside the first: that subtree's wire doubled back
# and its flops came 0.1 ns later than the insertion limit allows. Each tree cell that
# drives one or two tree cells goes to the median of its driver and its loads instead.
set clock_split_median 1

# With its loads beside it, the fabric tree's first cell (an inverter of size 12, sized
# for the long wire) loaded the controller's OR for nothing. Each branch's first cell
# takes the inverter that gives its branch the earliest latest sink.
set clock_first_cell_sizing 1
