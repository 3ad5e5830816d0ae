# laypnr's own clock commands, for the clock tree, routing and ECO stages

# Trunks held to met4 and met5
proc trunk_layers {nets} {
  foreach net $nets {
    set_net_routing -layers met4-met5 [get_nets $net]
  }
}

# Trees on the branch nets by laypnr's builder, with its aim for the slew at the sinks
# and its bound on skew
proc build_branch_trees {options sink_slew skew} {
  clock_tree_synthesis {*}$options -max_sink_slew $sink_slew -max_skew $skew
}

# Trunks that the routes took off met4 and met5 for more than the last 100 um into the
# clock pins of their controller, or 5% of their length: one line each
proc trunk_check {nets {allowed_um 100.0} {allowed_share 0.05}} {
  with_output_to_variable report {report_net_routing}
  puts $report
  set off {}
  foreach line [split $report "\n"] {
    if {[lindex $line 0] in $nets && [lindex $line end] ne "met" && [lindex $line 2] > max($allowed_um, $allowed_share * [lindex $line 3])} {
      lappend off "[lindex $line 0]: [lindex $line 2] um of [lindex $line 3] um off met4 and met5"
    }
  }
  return $off
}
