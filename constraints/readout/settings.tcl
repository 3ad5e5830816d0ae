# Release 1.5 is laid out with release 1.0's settings. Its clock controllers stand where
# release 1.0's placed layout has them, so that the clock, reset and scan_clk pins, which face
# the controllers, keep release 1.0's places, which releases 1.1 to 1.4 kept.
if {[info exists build_dir]} {
  set controller_reference [file dirname $build_dir]/place/lonavala_niu.def
}
