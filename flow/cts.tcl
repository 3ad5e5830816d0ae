# Clock trees: trunks from the clock pins to the controllers, a tree on each
# controller branch, then timing repair at both corners

source flow/settings.tcl
source flow/common.tcl
source flow/corners.tcl
read_stage_corners place

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set report_dir $build_dir/cts
file mkdir $report_dir

proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A buffer at (x, y) in database units, driven from input_net, driving a new net
proc add_buffer {master name input_net x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $input_net
  set output_net [odb::dbNet_create $block ${name}_out]
  $output_net setSigType CLOCK
  [$inst findITerm X] connect $output_net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $output_net
}

# Free place along one axis nearest to want: macros (with their keep-outs) that cross
# the span from low to high on the other axis block their extent on this one
proc free_place {want low high axis} {
  global macro_halo core
  set block [ord::get_db_block]
  set halo [dbu $macro_halo]
  set blocked {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {$axis eq "x"} {
      lassign [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] from to across_from across_to
    } else {
      lassign [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]] from to across_from across_to
    }
    if {$across_to + $halo > $low && $across_from - $halo < $high} {
      lappend blocked [list [expr {$from - $halo}] [expr {$to + $halo}]]
    }
  }
  set edge [expr {$axis eq "x" ? [$core xMin] : [$core yMin]}]
  set end [expr {$axis eq "x" ? [$core xMax] : [$core yMax]}]
  set best $want
  set best_distance ""
  foreach interval [concat [lsort -integer -index 0 $blocked] [list [list $end $end]]] {
    lassign $interval from to
    if {$from > $edge} {
      set place [expr {min(max($want, $edge), $from)}]
      if {$from - $edge < 2 * [dbu 60.0]} {
        set place [expr {($edge + $from) / 2}]
      }
      set distance [expr {abs($place - $want)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $place
        set best_distance $distance
      }
    }
    set edge [expr {max($edge, $to)}]
  }
  return $best
}

# Middle of the gap between the supply straps of a layer nearest to a coordinate, along
# the axis across them. A trunk driver under a met5 strap cannot reach met5 straight up.
proc between_straps {coordinate layer_name axis} {
  set block [ord::get_db_block]
  set edges {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
          lappend edges [expr {$axis eq "y" ? [list [$box yMin] [$box yMax]] : [list [$box xMin] [$box xMax]]}]
        }
      }
    }
  }
  set edges [lsort -unique -integer -index 0 $edges]
  set best $coordinate
  set best_distance ""
  for {set index 1} {$index < [llength $edges]} {incr index} {
    set low [lindex $edges $index-1 1]
    set high [lindex $edges $index 0]
    if {$high <= $low} {
      continue
    }
    set middle [expr {($low + $high) / 2}]
    set distance [expr {abs($middle - $coordinate)}]
    if {$best_distance eq "" || $distance < $best_distance} {
      set best $middle
      set best_distance $distance
    }
  }
  return $best
}

# Trunks: a driver near each clock pin drives the clock pins of one controller over
# one wire; scan_clk has a trunk for each controller, since the router kept a single
# net with two far ends off the upper layers. The wire stays on met4 and met5, which
# the SRAMs leave free, so its resistance is small, and a tap buffer at the controller
# cost 0.3 ns more than it saved in the clock gates. The trunk keeps the layers' own
# widths: met5's is already over five times met4's, and with any wider or wider-spaced
# rule the router took trunks off met4 and met5. Where a macro row stands between a pin
# and its controller, the driver moves along the edge to the nearest channel, so that
# the trunk runs straight up the channel and the port's own net takes the step.
set trunk_driver sky130_fd_sc_hd__clkbuf_16
set trunks {fab_clk {fab} host_clk {host} scan_clk {fab host}}
set pin_inset [dbu 15.0]

set trunk_nets {}
set trunk_cells {}
foreach {port domains} $trunks {
  set port_net [[$block findBTerm $port] getNet]
  set sinks [$port_net getITerms]
  lassign [box_centre [[$block findBTerm $port] getBBox]] pin_x pin_y
  set x [expr {min(max($pin_x, [$core xMin] + $pin_inset), [$core xMax] - $pin_inset)}]
  set y [expr {min(max($pin_y, [$core yMin] + $pin_inset), [$core yMax] - $pin_inset)}]
  foreach domain $domains {
    set prefix [dict get $controllers $domain]
    lassign [box_centre [lindex [[$block findRegion ${domain}_controller] getBoundaries] 0]] target_x target_y
    if {$x == [$core xMin] + $pin_inset || $x == [$core xMax] - $pin_inset} {
      set y [free_place $y [expr {min($x, $target_x)}] [expr {max($x, $target_x)}] y]
      set y [between_straps $y met5 y]
    } else {
      set x [free_place $x [expr {min($y, $target_y)}] [expr {max($y, $target_y)}] x]
      set x [between_straps $x met4 x]
    }
    set driver_name ${port}_${domain}_trunk_driver
    set trunk_net [add_buffer $trunk_driver $driver_name $port_net $x $y]
    set moved 0
    foreach iterm $sinks {
      if {[string match $prefix/* [[$iterm getInst] getName]]} {
        $iterm disconnect
        $iterm connect $trunk_net
        incr moved
      }
    }
    puts "Trunk $port to $prefix: $moved clock pins"
    lappend trunk_nets [$trunk_net getName]
    lappend trunk_cells $driver_name
  }
  if {[llength [$port_net getITerms]] != [llength $domains]} {
    error "$port drives pins outside its clock controllers"
  }
}
if {[info exists ::env(CLOCK_HOOKS)]} {
  source $::env(CLOCK_HOOKS)
  trunk_layers $trunk_nets
}
set_dont_touch [get_cells $trunk_cells]
set_dont_touch [get_nets $trunk_nets]

# Trees on the four branch nets behind the controllers' ORs, built level by level from
# the sinks up: flops and SRAM clock pins alike are cut into leaves of at most leaf_size
# by halving the wider side, the leaf buffers into groups of at most branch_fanout, and
# so on until a root buffer beside the controller drives at most branch_fanout. Each
# buffer stands at the centre of what it drives. The branches of one domain get the
# same number of levels, the smaller by single buffers above its root, so that the
# always-on and gated branches start out balanced.
set tree_buffer sky130_fd_sc_hd__clkbuf_16
set leaf_size 32
set branch_fanout 8

# A leaf never straddles a macro: a group with pins on both sides of a macro, across
# its span, is cut along that macro first, since the leaf's wire would go round it.
# The upper levels, whose wires run on met4 over the macros, are cut by count alone.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc macro_cut {items} {
  global macro_boxes
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  foreach box $macro_boxes {
    lassign $box left bottom right top
    if {$y0 < $bottom && $y1 > $top && $x0 < $right && $x1 > $left} {
      return [list 1 [expr {($bottom + $top) / 2}]]
    }
    if {$x0 < $left && $x1 > $right && $y0 < $top && $y1 > $bottom} {
      return [list 0 [expr {($left + $right) / 2}]]
    }
  }
  return {}
}

proc halves {items limit {leaf 0}} {
  if {$leaf && [llength $items] > 1} {
    set cut [macro_cut $items]
    if {[llength $cut]} {
      lassign $cut axis at
      set low [lmap item $items {expr {[lindex $item $axis] < $at ? $item : [continue]}}]
      set high [lmap item $items {expr {[lindex $item $axis] < $at ? [continue] : $item}}]
      return [concat [halves $low $limit 1] [halves $high $limit 1]]
    }
  }
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set items [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  set half [expr {[llength $items] / 2}]
  return [concat [halves [lrange $items 0 $half-1] $limit $leaf] \
    [halves [lrange $items $half end] $limit $leaf]]
}

# One level: a buffer at the centre of each group drives the group's pins
proc tree_level {items limit name {leaf 0}} {
  global tree_buffer
  set block [ord::get_db_block]
  set next {}
  set index 0
  foreach group [halves $items $limit $leaf] {
    set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
    set buffer_name ${name}_$index
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $tree_buffer] $buffer_name]
    set net [odb::dbNet_create $block ${buffer_name}_out]
    $net setSigType CLOCK
    [$inst findITerm X] connect $net
    foreach item $group {
      [lindex $item 2] connect $net
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend next [list $x $y [$inst findITerm A]]
    incr index
  }
  return $next
}

proc tree_depth {count} {
  global leaf_size branch_fanout
  set depth 1
  set groups [expr {int(ceil(double($count) / $leaf_size))}]
  while {$groups > $branch_fanout} {
    set groups [expr {int(ceil(double($groups) / $branch_fanout))}]
    incr depth
  }
  return [expr {$depth + 1}]
}

set branches {fab {fab_clk_on fab_clk_gated} host {host_clk_on host_clk_gated}}
set tree_nets {}
set sinks_of [dict create]
foreach {domain nets} $branches {
  set depth 0
  foreach name $nets {
    set net [$block findNet $name]
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
          lassign [[$iterm getInst] getLocation] x y
        }
        lappend sinks [list $x $y $iterm]
      }
    }
    dict set sinks_of $name $sinks
    set depth [expr {max($depth, [tree_depth [llength $sinks]])}]
  }
  foreach name $nets {
    set net [$block findNet $name]
    set items [dict get $sinks_of $name]
    foreach item $items {
      [lindex $item 2] disconnect
    }
    set levels 0
    set items [tree_level $items $leaf_size ${name}_leaf 1]
    incr levels
    while {[llength $items] > $branch_fanout} {
      set items [tree_level $items $branch_fanout ${name}_level$levels]
      incr levels
    }
    set items [tree_level $items $branch_fanout ${name}_root]
    incr levels
    while {$levels < $depth} {
      set items [tree_level $items 1 ${name}_top$levels]
      incr levels
    }
    # The single item left is the top buffer's input, on the branch net
    lassign [lindex $items 0] - - top_input
    $top_input connect $net
    puts "Tree of $name: [llength [dict get $sinks_of $name]] sinks, $levels levels"
  }
}

foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && [string match *_out [$net getName]] && ![string match *_trunk_driver_out [$net getName]]} {
    lappend tree_nets [$net getName]
  }
}
set tree_cells [lmap net $tree_nets {string range $net 0 end-4}]
set_dont_touch [get_cells $tree_cells]

# The tree builder keeps this tree, gives its upper nets their rule, and bounds what
# later repair may change in it
clock_tree_synthesis -clk_nets $tree_nets -keep_tree -max_skew 0.3
detailed_placement

# Sign-off constraints behind the tree: generated clocks on the branches
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]

estimate_parasitics -placement
report_clock_latency > $report_dir/latency_built.txt
report_corners "Tree built"

# Repair at both corners
repair_design
repair_timing -setup -setup_margin 0.1
repair_timing -hold -hold_margin 0.1
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement -report_file_name $report_dir/unplaced.txt
check_placement

estimate_parasitics -placement
report_corners "Clock tree stage"
report_clock_latency > $report_dir/latency.txt
report_clock_skew > $report_dir/skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/limits.txt
report_design_area

write_stage cts
