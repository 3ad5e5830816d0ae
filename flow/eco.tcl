# ECO on the routed database: repair rounds on extracted wires, each routed incrementally

source flow/settings.tcl
source flow/common.tcl
source flow/corners.tcl
read_stage_corners route

set block [ord::get_db_block]
set report_dir $build_dir/eco
file mkdir $report_dir
set max_rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 3}]
set setup_margin 0.02
set hold_margin 0.05

set trunk_nets {}
foreach inst [$block getInsts] {
  if {[string match *_trunk_driver [$inst getName]]} {
    lappend trunk_nets [[[$inst getFirstOutput] getNet] getName]
  }
}
if {[info exists ::env(CLOCK_HOOKS)]} {
  source $::env(CLOCK_HOOKS)
  trunk_layers $trunk_nets
}

# Place, size and pins of every net's cells, to find the nets that a repair touched
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set items {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend items [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $items]
  }
  return $pins
}

proc limit_violations {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

# Parasitics of the sign-off run (SIGNOFF_SPEF_DIR, one file for each corner by its
# name) where there are some, else our own extraction
set spef_dir $report_dir/round0
set corner_names {slow ss_100C_1v60 fast ff_n40C_1v95}
set signoff_dir [expr {[info exists ::env(SIGNOFF_SPEF_DIR)] ? $::env(SIGNOFF_SPEF_DIR) : ""}]
if {$signoff_dir ne "" && [file exists $signoff_dir/ss_100C_1v60.spef] && [file exists $signoff_dir/ff_n40C_1v95.spef]} {
  puts "Parasitics from $signoff_dir"
  file mkdir $spef_dir
  foreach {corner name} $corner_names {
    file copy -force $signoff_dir/$name.spef $spef_dir/$corner.spef
    read_spef -corner $corner $spef_dir/$corner.spef
  }
} else {
  extract_corners $spef_dir
}
report_corners "Routed"

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
for {set round 1} {$round <= $max_rounds} {incr round} {
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  set limits [limit_violations]
  puts [format "ECO round %d: setup %.3f, hold %.3f, %d slew and capacitance violations" $round $setup $hold $limits]
  if {$setup >= 0 && $hold >= 0 && $limits == 0} {
    break
  }
  # A round that gained nothing ends the ECO
  if {$round > 1 && $setup <= $last_setup + 0.001 && $hold <= $last_hold + 0.001 && $limits >= $last_limits} {
    puts "ECO round [expr {$round - 1}] gained nothing; stopping"
    break
  }
  set last_setup $setup
  set last_hold $hold
  set last_limits $limits

  remove_fillers
  set before [net_pins $block]
  set standing {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend standing [list [$inst getName] [[$inst getMaster] getName]]
    }
  }
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin

  # Only new and resized cells move in legalization
  set locked {}
  foreach item $standing {
    lassign $item name master
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getName] eq $master} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Wires of the nets whose cells or pins changed are routed again
  set after [net_pins $block]
  set touched 0
  dict for {name items} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $items} {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr touched
    }
  }
  puts "ECO round $round: $touched nets to route again"
  global_route -end_incremental
  detailed_route -output_drc $report_dir/route_drc_$round.rpt -droute_end_iter 64 -verbose 1
  filler_placement $fill_cells
  global_connect
  set spef_dir $report_dir/round$round
  extract_corners $spef_dir
  report_corners "ECO round $round"
}

# A diode beside each macro pin that a grade's settings name (antenna_diode_pins), where the
# sign-off antenna check reads a ratio over its limit that the router's own check passes
if {[info exists antenna_diode_pins] && [llength $antenna_diode_pins]} {
  remove_fillers
  set diode_master [[ord::get_db] findMaster $diode_cell]
  set diode_nets {}
  set index 0
  foreach name $antenna_diode_pins {
    set separator [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$separator - 1}]]]
    if {$inst eq "NULL" || [set iterm [$inst findITerm [string range $name [expr {$separator + 1}] end]]] eq "NULL"} {
      error "antenna_diode_pins names $name, which is no pin"
    }
    set net [$iterm getNet]
    lassign [$iterm getAvgXY] - x y
    set diode [odb::dbInst_create $block $diode_master antenna_pin_diode_$index]
    [$diode findITerm DIODE] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    lappend diode_nets $net
    incr index
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match antenna_pin_diode_* [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_route -start_incremental
  foreach net $diode_nets {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  detailed_route -output_drc $report_dir/route_drc_diodes.rpt -droute_end_iter 64 -verbose 1
  filler_placement $fill_cells
  global_connect
  set spef_dir $report_dir/diodes
  extract_corners $spef_dir
  report_corners "ECO diodes ($index)"
}

check_placement
check_antennas -report_file $report_dir/antennas.txt
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no net"
    }
  }
}

write_stage eco
write_verilog $build_dir/eco/$top.v
foreach corner {slow fast} {
  file copy -force $spef_dir/$corner.spef $build_dir/eco/$corner.spef
}
report_corners "Final"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/limits.txt
report_checks -path_delay max -group_path_count 5 -format end > $report_dir/setup.txt
report_checks -path_delay min -group_path_count 5 -format end > $report_dir/hold.txt
