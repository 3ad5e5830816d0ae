# Clock trunks and trees of both domains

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

# A buffer or inverter at (x, y) in database units, driven from input_net, driving a new net
proc add_buffer {master name input_net x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output_net [odb::dbNet_create $block ${name}_out]
  $output_net setSigType CLOCK
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $input_net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $output_net
    }
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $output_net
}

# Free place along one axis nearest to want: macros (with their keep-outs) that cross
# the span from low to high on the other axis block their extent on this one. Given a
# target on the same axis, the place with the shortest way from want to the target wins.
proc free_place {want low high axis {target ""}} {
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
      set distance [expr {abs($place - $want) + ($target eq "" ? 0 : abs($place - $target))}]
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

# Trunks: a driver near each clock pin drives the clock gates of one controller over
# one wire; scan_clk has a trunk for each controller, since the router kept a single
# net with two far ends off the upper layers. The wire stays on met4 and met5, which
# the SRAMs leave free, so its resistance is small, and a tap buffer at the controller
# cost 0.3 ns more than it saved in the clock gates. The trunk keeps the layers' own
# widths: met5's is already over five times met4's, and with any wider or wider-spaced
# rule the router took trunks off met4 and met5. Where a macro row stands between a pin
# and its controller, the driver moves along the edge to the nearest channel, so that
# the trunk runs straight up the channel and the port's own net takes the step.
# Each trunk is driven by a clkinv_16, behind a clkinv_8 at the pin that the port's
# trunks share. A clkbuf_16 took 0.69 ns into the 0.41 pF of the routed fabric trunk,
# and its 0.62 ns edge slowed the gates. The two inverters take 0.46 ns with a 0.36 ns
# edge. The inverter at the pin also keeps the step to a channel off the port's driver.
set trunk_input sky130_fd_sc_hd__clkinv_8
set trunk_driver sky130_fd_sc_hd__clkinv_16
set trunks {fab_clk {fab} host_clk {host} scan_clk {fab host}}
set pin_inset [dbu 15.0]

# The controller's own flops hang on a small buffer beside them. On the trunk itself
# their clock pins saw the slew of the long wire, over twice the sign-off limit.
set controller_buffer sky130_fd_sc_hd__clkbuf_8

set trunk_nets {}
set trunk_cells {}
foreach {port domains} $trunks {
  set port_net [[$block findBTerm $port] getNet]
  set sinks [$port_net getITerms]
  lassign [box_centre [[$block findBTerm $port] getBBox]] pin_x pin_y
  set x [expr {min(max($pin_x, [$core xMin] + $pin_inset), [$core xMax] - $pin_inset)}]
  set y [expr {min(max($pin_y, [$core yMin] + $pin_inset), [$core yMax] - $pin_inset)}]
  set input_name ${port}_trunk_input
  set input_net [add_buffer $trunk_input $input_name $port_net $x $y]
  lappend trunk_cells $input_name
  foreach domain $domains {
    set prefix [dict get $controllers $domain]
    lassign [box_centre [lindex [[$block findRegion ${domain}_controller] getBoundaries] 0]] target_x target_y
    # A derivative with macro columns takes the side of a column that leads to the controller,
    # and may keep the drivers of a port beside its input (trunk_drivers_at_pin)
    set columns [info exists macro_columns]
    if {[info exists trunk_drivers_at_pin] && $port in $trunk_drivers_at_pin} {
    } elseif {$x == [$core xMin] + $pin_inset || $x == [$core xMax] - $pin_inset} {
      set y [free_place $y [expr {min($x, $target_x)}] [expr {max($x, $target_x)}] y [expr {$columns ? $target_y : ""}]]
      set y [between_straps $y met5 y]
    } else {
      set x [free_place $x [expr {min($y, $target_y)}] [expr {max($y, $target_y)}] x [expr {$columns ? $target_x : ""}]]
      set x [between_straps $x met4 x]
    }
    set driver_name ${port}_${domain}_trunk_driver
    set trunk_net [add_buffer $trunk_driver $driver_name $input_net $x $y]
    set gates {}
    set flops {}
    foreach iterm $sinks {
      set inst [$iterm getInst]
      if {[string match $prefix/* [$inst getName]]} {
        $iterm disconnect
        if {[string match *dlclkp* [[$inst getMaster] getName]]} {
          lappend gates $iterm
        } else {
          lappend flops $iterm
        }
      }
    }
    foreach iterm $gates {
      $iterm connect $trunk_net
    }
    set flop_x [expr {[tcl::mathop::+ 0 {*}[lmap iterm $flops {lindex [[$iterm getInst] getLocation] 0}]] / [llength $flops]}]
    set flop_y [expr {[tcl::mathop::+ 0 {*}[lmap iterm $flops {lindex [[$iterm getInst] getLocation] 1}]] / [llength $flops]}]
    set local_name ${port}_${domain}_controller_buffer
    set local_net [add_buffer $controller_buffer $local_name $trunk_net $flop_x $flop_y]
    foreach iterm $flops {
      $iterm connect $local_net
    }
    puts "Trunk $port to $prefix: [llength $gates] clock gates, [llength $flops] flops behind $local_name"
    lappend trunk_nets [$trunk_net getName]
    lappend trunk_cells $driver_name $local_name
  }
  if {[llength [$port_net getITerms]] != 1} {
    error "$port drives pins outside its clock controllers"
  }
}
if {[info exists ::env(CLOCK_HOOKS)]} {
  source $::env(CLOCK_HOOKS)
  trunk_layers $trunk_nets
}
set_dont_touch [get_cells $trunk_cells]
set_dont_touch [get_nets $trunk_nets]

# Trees on the four branch nets behind the controllers' ORs, built from inverter
# stages that drive about 0.2 pF each. Stages of clkbuf_16 cut by count drove 0.3 to
# 0.5 pF at 0.5 to 0.8 ns each and put the fabric domain 0.7 ns over its limit.
set branches {fab {fab_clk_on fab_clk_gated} host {host_clk_on host_clk_gated}}
set tree_options [list -clk_nets [concat {*}[dict values $branches]] \
  -sink_clustering_size $clock_leaf_size -sink_clustering_max_diameter $clock_leaf_span]
if {[info exists clock_buffer_distance]} {
  lappend tree_options -distance_between_buffers $clock_buffer_distance
}

# The builder keeps its cells out of every placement region. With the regions in place
# the leaves of the packetizers' flops stood on the region edges, up to 250 um from
# their sinks, and those flops were the fabric tree's latest by up to 0.06 ns. The
# regions are lifted while the tree is built and set again afterwards, with the tree
# cells that stand inside them as members.
set lifted_regions {}
foreach group [$block getGroups] {
  set region [$group getRegion]
  set box [lindex [$region getBoundaries] 0]
  lappend lifted_regions [list [$group getName] [$region getRegionType] \
    [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [$group getInsts]]
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

estimate_parasitics -placement
if {[llength [info commands build_branch_trees]]} {
  build_branch_trees $tree_options $clock_sink_slew $clock_tree_skew
} else {
  clock_tree_synthesis {*}$tree_options
}

# Each tree's first cell goes beside its OR. The builder left it up to 80 um away, and
# the OR's slower edge into that wire cost about 0.07 ns in the OR and the first cell.
foreach net_name [concat {*}[dict values $branches]] {
  set net [$block findNet $net_name]
  lassign [[[$net getFirstOutput] getInst] getLocation] x y
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      [$iterm getInst] setLocation $x $y
    }
  }
}

# Input pins on a net, and the net that an instance drives
proc input_iterms {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc median {values} {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# Where the settings ask for it, each tree cell that drives one or two tree cells goes to
# the median of its driver and its loads, which is where the wire from its driver splits,
# working down from each branch's first cell. The builder put such a cell at the middle
# of its loads alone, so a subtree whose loads stand beside the driver took its wire out
# and back. Cells with more loads stay where the builder balanced them.
if {[info exists clock_split_median] && $clock_split_median} {
  set moved 0
  foreach net_name [concat {*}[dict values $branches]] {
    set cells [lmap iterm [input_iterms [$block findNet $net_name]] {$iterm getInst}]
    while {[llength $cells]} {
      set cell [lindex $cells 0]
      set cells [lrange $cells 1 end]
      foreach iterm [input_iterms [output_of $cell]] {
        set load [$iterm getInst]
        if {![string match clkbuf_* [$load getName]]} {
          continue
        }
        set load_loads [lmap other [input_iterms [output_of $load]] {$other getInst}]
        if {[llength $load_loads] > 2 || [llength [lmap other $load_loads {
              expr {[string match clkbuf_* [$other getName]] ? [continue] : $other}}]]} {
          continue
        }
        set points [list [$cell getLocation]]
        foreach other $load_loads {
          lappend points [$other getLocation]
        }
        $load setLocation [median [lmap point $points {lindex $point 0}]] [median [lmap point $points {lindex $point 1}]]
        incr moved
        lappend cells $load
      }
    }
  }
  puts "Tree cells moved to their split points: $moved"
}

foreach lifted $lifted_regions {
  lassign $lifted name type box members
  set region [odb::dbRegion_create $block $name]
  $region setRegionType $type
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  lassign $box x0 y0 x1 y1
  foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    if {[string match clkbuf_* [$inst getName]] && $x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      $group addInst $inst
    }
  }
}
detailed_placement

# Sign-off constraints behind the tree: generated clocks on the branches
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock pins behind a branch net, through the tree's buffers and inverters
proc branch_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential]} {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      } else {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $sinks
}

# Earliest and latest arrival behind a branch, from its OR's output
proc branch_window {net_name} {
  set net [[ord::get_db_block] findNet $net_name]
  set driver [$net getFirstOutput]
  set start [get_property [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] arrival_max_rise]
  set arrivals [lmap pin [branch_sinks $net] {get_property [get_pins $pin] arrival_max_rise}]
  return [list [expr {[tcl::mathfunc::min {*}$arrivals] - $start}] [expr {[tcl::mathfunc::max {*}$arrivals] - $start}]]
}

# The always-on branches hold a few hundred sinks against thousands on the gated ones,
# so their trees are two or three stages shorter. A buffer between the OR and the tree
# of the branch that starts earlier delays it, and stays only where it narrows the
# domain's window of arrivals. Aiming at a shared middle instead traded buffers between
# the branches and moved both 0.3 ns later for no gain in skew.
set balance_buffer sky130_fd_sc_hd__clkbuf_4
set balance_cells {}

proc domain_spread {on_net gated_net} {
  lassign [branch_window $on_net] on_early on_late
  lassign [branch_window $gated_net] gated_early gated_late
  puts [format "Branches %s %.3f to %.3f ns, %s %.3f to %.3f ns" \
    $on_net $on_early $on_late $gated_net $gated_early $gated_late]
  return [list [expr {max($on_late, $gated_late) - min($on_early, $gated_early)}] \
    [expr {$on_early < $gated_early ? $on_net : $gated_net}]]
}

# The builder sized each branch's first cell for the wire it drove before the moves
# above. Where the settings ask for it, each first cell takes the inverter, or buffer, that
# gives its branch the earliest latest sink arrival, counted from the port, since a large
# one slows the OR that drives it.
proc branch_latest {net_name} {
  set net [[ord::get_db_block] findNet $net_name]
  return [tcl::mathfunc::max {*}[lmap pin [branch_sinks $net] {get_property [get_pins $pin] arrival_max_rise}]]
}

if {[info exists clock_first_cell_sizing] && $clock_first_cell_sizing} {
  foreach net_name [concat {*}[dict values $branches]] {
    set first [[lindex [input_iterms [$block findNet $net_name]] 0] getInst]
    set best_master [[$first getMaster] getName]
    set best [branch_latest $net_name]
    set start $best
    if {[string match *inv_* $best_master]} {
      set masters {inv_2 inv_4 inv_6 inv_8 inv_12 inv_16 clkinv_4 clkinv_8 clkinv_16}
    } else {
      set masters {buf_2 buf_4 buf_6 buf_8 buf_12 buf_16 clkbuf_4 clkbuf_8 clkbuf_16}
    }
    foreach master [lmap name $masters {string cat sky130_fd_sc_hd__ $name}] {
      $first swapMaster [$db findMaster $master]
      estimate_parasitics -placement
      set latest [branch_latest $net_name]
      if {$latest < $best - 0.002} {
        set best $latest
        set best_master $master
      }
    }
    $first swapMaster [$db findMaster $best_master]
    estimate_parasitics -placement
    puts [format "First cell %s of %s: %s, latest sink %.3f ns from %.3f" [$first getName] $net_name $best_master \
      $best $start]
  }
  detailed_placement
  estimate_parasitics -placement
}

foreach {domain nets} $branches {
  lassign $nets on_net gated_net
  lassign [domain_spread $on_net $gated_net] spread early_net
  for {set count 0} {$count < 8} {incr count} {
    set net [$block findNet $early_net]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    set name ${early_net}_delay_$count
    foreach iterm $loads {
      $iterm disconnect
    }
    set delayed_net [add_buffer $balance_buffer $name $net $x $y]
    foreach iterm $loads {
      $iterm connect $delayed_net
    }
    estimate_parasitics -placement
    lassign [domain_spread $on_net $gated_net] new_spread new_early_net
    if {$new_spread >= $spread - 0.01} {
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
      }
      odb::dbInst_destroy [$block findInst $name]
      odb::dbNet_destroy $delayed_net
      estimate_parasitics -placement
      break
    }
    puts [format "%s: %s delays %s, window %.3f ns" $domain $name $early_net $new_spread]
    lappend balance_cells $name
    set spread $new_spread
    set early_net $new_early_net
  }
}
if {[llength $balance_cells]} {
  set_dont_touch [get_cells $balance_cells]
  detailed_placement
  estimate_parasitics -placement
}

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
