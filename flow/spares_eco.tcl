# Release 1.3: spare modules on release 1.2's final database, at the sites that
# scripts/spare_sites.py takes from its DEF. No start cell moves and nothing is repaired.

source flow/settings.tcl
source flow/common.tcl
source flow/corners.tcl
source flow/eco_common.tcl
read_stage_corners window_eco

set block [ord::get_db_block]
set db [ord::get_db]
set report_dir $build_dir/spares_eco
file mkdir $report_dir
source $report_dir/sites.tcl

foreach {corner name} {slow slow fast fast} {
  read_spef -corner $corner $build_dir/window_eco/$name.spef
}
report_corners "Release 1.2"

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

# Fill out from under the spare cells
set taken 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $fill_masters} {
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

# Legalization moves only what is placed and unlocked: here no cell, unless a spare site
# is taken, which is an error
set_placement_padding -instances [lmap inst $ties {$inst getName}] -left 1 -right 1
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
