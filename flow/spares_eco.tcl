# Spare modules on a final database (release 1.2's for release 1.3, release 1.5's own), at the
# sites that scripts/spare_sites.py takes from its DEF. No start cell moves and nothing is repaired.

source flow/settings.tcl
source flow/common.tcl
source flow/corners.tcl
source flow/eco_common.tcl
set start_stage [expr {[info exists ::env(SPARES_START_STAGE)] ? $::env(SPARES_START_STAGE) : "window_eco"}]
read_stage_corners $start_stage

set block [ord::get_db_block]
set db [ord::get_db]
set report_dir $build_dir/spares_eco
file mkdir $report_dir
source $report_dir/sites.tcl

# A module that the site finder placed over logic cells: those cells, and the others within
# a margin of the module, may move aside, and their nets are routed again
set displace_boxes {}
if {[info exists spare_displace]} {
  foreach item $spare_displace {
    lassign $item - x0 y0 x1 y1
    set margin [dbu 10]
    lappend displace_boxes [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
  }
}
proc in_displace_box {inst} {
  global displace_boxes
  set box [$inst getBBox]
  foreach area $displace_boxes {
    lassign $area x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      return 1
    }
  }
  return 0
}

foreach {corner name} {slow slow fast fast} {
  read_spef -corner $corner $build_dir/$start_stage/$name.spef
}
report_corners "Start ($start_stage)"

# Cell area over the core, taps and macros included, fill left out
set fill_masters $fill_cells
proc utilization {} {
  global block fill_masters
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ni $fill_masters} {
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  set core [$block getCoreArea]
  return [list $area [expr {$area / ([um [$core dx]] * [um [$core dy]])}]]
}
lassign [utilization] start_area start_share

# Places of the start cells, which none may leave
set places [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $fill_masters} {
    dict set places [$inst getName] [list [$inst getLocation] [$inst getOrient]]
  }
}

# Spans of the spare cells in each row, a site wider each side for the tie cell's padding
set site_dbu [dbu $site_width]
set spans [dict create]
foreach module $spare_modules {
  foreach cell [lrange $module 2 end] {
    lassign $cell name master_name x y
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "no cell $master_name"
    }
    if {[$block findInst $name] ne "NULL"} {
      error "$name is in the start database"
    }
    set pad [expr {[string match *__conb_* $master_name] ? $site_dbu : 0}]
    dict lappend spans $y [list [expr {$x - $pad}] [expr {$x + [$master getWidth] + $pad}]]
  }
}

# Fill out from under the spare cells, and from the margins where cells move aside
set taken 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $fill_masters} {
    continue
  }
  if {[in_displace_box $inst]} {
    odb::dbInst_destroy $inst
    incr taken
    continue
  }
  lassign [$inst getLocation] x y
  if {![dict exists $spans $y]} {
    continue
  }
  set x1 [expr {$x + [[$inst getMaster] getWidth]}]
  foreach span [dict get $spans $y] {
    if {$x < [lindex $span 1] && $x1 > [lindex $span 0]} {
      odb::dbInst_destroy $inst
      incr taken
      break
    }
  }
}

global_route -start_incremental

# Spare cells at their sites, every input on the module's tie cell
set orients {N R0 S R180 FN MY FS MX}
set touched [dict create]
set added {}
set ties {}
foreach module $spare_modules {
  set cells [lrange $module 2 end]
  set region [lindex $module 1]
  set module_insts {}
  foreach cell $cells {
    lassign $cell name master_name x y orient
    set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
    $inst setOrient [dict get $orients $orient]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if {$region ne ""} {
      [$block findGroup $region] addInst $inst
    }
    lappend added $inst
    lappend module_insts $inst
    if {[string match *__conb_* $master_name]} {
      set tie $inst
    }
  }
  set tie_nets [dict create]
  foreach value {hi lo} {
    set net [odb::dbNet_create $block spare_[lindex $module 0]_$value]
    [$tie findITerm [string toupper $value]] connect $net
    dict set tie_nets $value $net
    touch $net
  }
  lappend ties $tie
  foreach cell $cells inst $module_insts {
    foreach {pin value} [lindex $cell 5] {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
        error "[$inst getName] has no input $pin"
      }
      $iterm connect [dict get $tie_nets $value]
    }
  }
}
puts [format "Spares: %d modules, %d cells, %d fill cells taken out" [llength $spare_modules] [llength $added] $taken]

# Legalization moves only what is placed and unlocked: logic cells beside a module placed
# over logic, and no other cell, unless a spare site is taken, which is an error
set_placement_padding -instances [lmap inst $ties {$inst getName}] -left 1 -right 1
set locked {}
set free_to_move {}
foreach item [expr {[info exists spare_displace] ? $spare_displace : {}}] {
  foreach inst $added {
    if {[string match "spare_[lindex $item 0]_*" [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
}
foreach inst [$block getInsts] {
  if {$inst ni $added && [$inst getPlacementStatus] eq "PLACED"} {
    set master [$inst getMaster]
    if {[in_displace_box $inst] && [$master getType] eq "CORE" && ![string match *clk* [$master getName]]} {
      lappend free_to_move [$inst getName]
      continue
    }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set moved 0
set largest_move 0.0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places $name]} {
    continue
  }
  lassign [dict get $places $name] location orient
  if {$location eq [$inst getLocation] && $orient eq [$inst getOrient]} {
    continue
  }
  if {$name ni $free_to_move} {
    error "$name moved in legalization"
  }
  incr moved
  lassign $location x y
  lassign [$inst getLocation] new_x new_y
  set largest_move [expr {max($largest_move, [um [expr {abs($new_x - $x) + abs($new_y - $y)}]])}]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      touch [$iterm getNet]
    }
  }
}
puts [format "Spares: %d cells free to move beside modules over logic, %d moved, largest move %.1f um" \
  [llength $free_to_move] $moved $largest_move]
foreach module $spare_modules {
  foreach cell [lrange $module 2 end] {
    lassign $cell name - x y orient
    set inst [$block findInst $name]
    if {[list [$inst getLocation] [$inst getOrient]] ne [list [list $x $y] [dict get $orients $orient]]} {
      error "$name moved in legalization from its site"
    }
    $inst setPlacementStatus LOCKED
  }
}

global_connect
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no net"
    }
  }
}

# Tie nets routed, then the neighbours that the router moves
set rerouted [dict create]
route_touched "Spares"

filler_placement $fill_cells
check_placement
global_connect
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no net"
    }
  }
}
check_antennas -report_file $report_dir/antennas.txt

lassign [utilization] final_area final_share
puts [format "Cell area %.0f um2 (%.2f%% of the core) before, %.0f um2 (%.2f%%) after, %.0f um2 of spares" \
  $start_area [expr {100 * $start_share}] $final_area [expr {100 * $final_share}] [expr {$final_area - $start_area}]]

write_stage spares_eco
write_verilog $build_dir/spares_eco/$top.v
extract_corners $report_dir
report_corners "Final"
puts "Spares: [dict size $rerouted] nets routed"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/limits.txt
report_checks -path_delay max -group_path_count 5 -format end > $report_dir/setup.txt
report_checks -path_delay min -group_path_count 5 -format end > $report_dir/hold.txt
