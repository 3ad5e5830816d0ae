# Release 1.2: the transmit window margin, as a functional ECO on release 1.1's final
# database. The changed cones come from the patched RTL's netlist (scripts/eco_cones.py).

source flow/settings.tcl
source flow/common.tcl
source flow/corners.tcl
source flow/eco_common.tcl
read_stage_corners ready_eco

set block [ord::get_db_block]
set db [ord::get_db]
set report_dir $build_dir/window_eco
file mkdir $report_dir
source $report_dir/cones.tcl
if {[llength $eco_registers] || [llength $eco_removed] || [llength $eco_ports] || [llength $eco_changed] == 0} {
  error "the cones add or remove registers, or change none"
}

foreach {corner name} {slow slow fast fast} {
  read_spef -corner $corner $build_dir/ready_eco/$name.spef
}
report_corners "Release 1.1"

# Nets whose pins change are routed again; cells that the ECO adds or removes are listed
set touched [dict create]
set added {}
set removed {}

global_route -start_incremental

# Changed registers and the places of the cones' leaves
set changed {}
foreach item $eco_changed {
  lassign $item name pin
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
    error "no register $name with a pin $pin in the database"
  }
  lappend changed $inst
}
set leaf_cells {}
foreach leaf $eco_leaves {
  lassign $leaf - kind name
  switch $kind {
    register {
      set inst [$block findInst $name]
    }
    net {
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
        error "no driven net $name in the database"
      }
      set inst [[$net getFirstOutput] getInst]
    }
    default {
      error "leaf $name of kind $kind"
    }
  }
  if {$inst eq "NULL"} {
    error "no cell drives leaf $name"
  }
  lappend leaf_cells $inst
}

# Window among the tracker's cells, centred on the mean of the leaves and the changed
# registers and kept off the core's edges. It grows until its fill covers the new cells
# three times over, the share that let release 1.1's router close without shorts. The
# median, 70 um further west, was tried: the fill there comes in short runs, the window
# had to grow to 110 um before every cell found a site, and setup at ss fell to +0.08 ns.
set xs {}
set ys {}
foreach inst [concat $leaf_cells $changed] {
  lassign [place_of $inst] x y
  lappend xs $x
  lappend ys $y
}
set centre_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
set centre_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
set tracker [instances_under $block u_fab/u_tracker]
set tracker_xs [lmap inst $tracker {lindex [place_of $inst] 0}]
set tracker_ys [lmap inst $tracker {lindex [place_of $inst] 1}]
puts [format "Tracker: %d cells in %.1f %.1f %.1f %.1f um; leaves and registers centred at %.1f %.1f um" \
  [llength $tracker] [tcl::mathfunc::min {*}$tracker_xs] [tcl::mathfunc::min {*}$tracker_ys] \
  [tcl::mathfunc::max {*}$tracker_xs] [tcl::mathfunc::max {*}$tracker_ys] $centre_x $centre_y]

set new_area 0.0
foreach item $eco_cells {
  set master [$db findMaster [lindex $item 1]]
  set new_area [expr {$new_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}

set core [$block getCoreArea]
set fill_masters $fill_cells
proc window_of {size} {
  global core centre_x centre_y
  set edge 20.0
  set x0 [expr {max([um [$core xMin]] + $edge, min([um [$core xMax]] - $edge - $size, $centre_x - $size / 2))}]
  set y0 [expr {max([um [$core yMin]] + $edge, min([um [$core yMax]] - $edge - $size, $centre_y - $size / 2))}]
  return [list $x0 $y0 [expr {$x0 + $size}] [expr {$y0 + $size}]]
}

set size 20.0
while {1} {
  set window [window_of $size]
  set fill [fill_in {*}$window]
  set fill_area 0.0
  foreach inst $fill {
    set master [$inst getMaster]
    set fill_area [expr {$fill_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  if {$fill_area >= 3 * $new_area} {
    break
  }
  set size [expr {$size + 10.0}]
  if {$size > 300} {
    error "no window up to 300 um holds three times the new cells' area ($new_area um2)"
  }
}
puts [format "Window %.1f %.1f %.1f %.1f um: %d fill cells, %.0f um2 free for %.0f um2 of new cells" \
  {*}$window [llength $fill] $fill_area $new_area]
set window_fill [llength $fill]
foreach inst $fill {
  odb::dbInst_destroy $inst
}

# Leaves of the cones: register outputs, and nets of the layout proved equal to the new
# netlist's
set net_of [dict create]
foreach leaf $eco_leaves {
  lassign $leaf net_name kind name pin
  if {$kind eq "register"} {
    set net [[[$block findInst $name] findITerm $pin] getNet]
  } else {
    set net [$block findNet $name]
  }
  if {$net eq "NULL"} {
    error "leaf $name is on no net"
  }
  dict set net_of $net_name $net
  touch $net
}

# Gates of the cones, and their own nets
foreach item $eco_cells {
  lassign $item name master source pins
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  lappend added $inst
  foreach pin $pins {
    lassign $pin pin_name net_name
    if {![dict exists $net_of $net_name]} {
      dict set net_of $net_name [odb::dbNet_create $block $net_name]
    }
    set net [dict get $net_of $net_name]
    [$inst findITerm $pin_name] connect $net
    touch $net
  }
}

# Each changed register's input is handed from its old cone to the new one
set dead_seeds {}
foreach item $eco_changed inst $changed {
  lassign $item name pin net_name
  set iterm [$inst findITerm $pin]
  set old_net [$iterm getNet]
  set driver [$old_net getFirstOutput]
  $iterm disconnect
  $iterm connect [dict get $net_of $net_name]
  if {$driver ne "NULL"} {
    lappend dead_seeds [[$driver getInst] getName]
  }
  touch $old_net
  touch [dict get $net_of $net_name]
  puts "$name/$pin: from [$old_net getName] to $net_name"
}

# Gates left without loads go, and then the gates that fed only them
set queue $dead_seeds
while {[llength $queue]} {
  set name [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [is_register $inst]} {
    continue
  }
  set outputs 0
  set used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      incr outputs
      set net [$iterm getNet]
      if {$net ne "NULL" && ([llength [driven_loads $net]] > 0 || [$net getBTermCount] > 0)} {
        set used 1
      }
    }
  }
  if {$outputs == 0 || $used} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    touch $net
    if {[$iterm isInputSignal]} {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} {
        lappend queue [[$driver getInst] getName]
      }
    }
  }
  lappend removed $name
  odb::dbInst_destroy $inst
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getITermCount] == 0 && [$net getBTermCount] == 0} {
    odb::dbNet_destroy $net
    dict unset touched $name
  }
}
puts "Removed [llength $removed] cells: [lsort $removed]"

# Places of the start cells, which none may leave
set places [dict create]
foreach inst [$block getInsts] {
  if {$inst ni $added} {
    dict set places [$inst getName] [list [$inst getLocation] [$inst getOrient]]
  }
}
# A site each side of every new cell keeps room for its pins' wires
set_placement_padding -instances [lmap inst $added {$inst getName}] -left 1 -right 1

# Places: each new cell starts at the mean of its placed neighbours, held inside the
# window, and the legalizer moves only new cells, into the window's free sites. Where the
# fill comes in short runs, three times the area can still leave a cell without a site:
# the window then grows by 10 um, and the cells are placed again.
set margin 2.0
while {1} {
  lassign $window x0 y0 x1 y1
  foreach round {1 2 3} {
    foreach inst $added {
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour ne $inst && ($round > 1 || $neighbour ni $added)} {
            lassign [place_of $neighbour] x y
            lappend xs $x
            lappend ys $y
          }
        }
      }
      if {[llength $xs] == 0} {
        set x [expr {($x0 + $x1) / 2}]
        set y [expr {($y0 + $y1) / 2}]
      } else {
        set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
      }
      set x [expr {max($x0 + $margin, min($x1 - $margin - 5.0, $x))}]
      set y [expr {max($y0 + $margin, min($y1 - $margin - $row_height, $y))}]
      $inst setLocation [dbu $x] [dbu $y]
      $inst setPlacementStatus PLACED
    }
  }

  set locked {}
  foreach inst [$block getInsts] {
    if {$inst ni $added && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [dict get $places $name] ne [list [$inst getLocation] [$inst getOrient]]} {
      error "$name moved in legalization"
    }
  }
  set outside {}
  foreach inst $added {
    lassign [place_of $inst] x y
    if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} {
      lappend outside [$inst getName]
    }
  }
  if {[llength $outside] == 0} {
    break
  }
  set size [expr {$size + 10.0}]
  if {$size > 300} {
    error "[llength $outside] new cells are placed outside a window of 300 um: $outside"
  }
  set window [window_of $size]
  set fill [fill_in {*}$window]
  incr window_fill [llength $fill]
  foreach inst $fill {
    odb::dbInst_destroy $inst
  }
  puts [format "%d new cells outside the window; window %.1f %.1f %.1f %.1f um, %d fill cells taken out" \
    [llength $outside] {*}$window $window_fill]
}
foreach inst $added {
  touch [[$inst getFirstOutput] getNet]
}

finish_eco window_eco
file delete $report_dir/changed_registers.txt
foreach inst $changed {
  report_checks -path_delay max -to [$inst getName]/D -format end >> $report_dir/changed_registers.txt
}
