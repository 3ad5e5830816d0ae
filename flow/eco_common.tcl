# Procedures of the ECO scripts, which read their callers' globals (block, fill_masters, added, places, touched)

# Nets whose pins change are marked for routing
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}

# Place, size and pins of every net's cells, to find the nets that repair touched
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

proc is_register {inst} {
  return [regexp {__(s?e?df|s?dl[xr]|s?dlclkp)} [[$inst getMaster] getName]]
}

# Buffers, and the delay cells that hold repair adds
proc is_buffer {inst} {
  return [regexp {__((clk)?buf|bufbuf|dlygate4sd[0-9]|dlymetal6s[0-9]s|clkdlybuf4s[0-9]+)_[0-9]+$} [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
  return [expr {[is_buffer $inst] || [regexp {__(clk)?inv_[0-9]+$} [[$inst getMaster] getName]]}]
}

proc driven_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# The next scan flop or scan output gate behind a net, through repeaters: the load on
# this net that leads there, and what it leads to
proc chain_next {net} {
  foreach iterm [driven_loads $net] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD" || [string match scan_out_* [$inst getName]]} {
      return [list $iterm $inst]
    }
  }
  foreach iterm [driven_loads $net] {
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      set found [chain_next [[$inst getFirstOutput] getNet]]
      if {[llength $found]} {
        return [list $iterm [lindex $found 1]]
      }
    }
  }
  return {}
}

proc distance {inst x y} {
  lassign [place_of $inst] ix iy
  return [expr {abs($ix - $x) + abs($iy - $y)}]
}

# Fill cells wholly inside a box, for a window
proc fill_in {x0 y0 x1 y1} {
  global block fill_masters
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $fill_masters} {
      continue
    }
    set box [$inst getBBox]
    if {[um [$box xMin]] >= $x0 && [um [$box xMax]] <= $x1 && [um [$box yMin]] >= $y0 && [um [$box yMax]] <= $y1} {
      lappend found $inst
    }
  }
  return $found
}

# A flop's scan twin
proc scan_twin {master_name} {
  if {![regexp {^sky130_fd_sc_hd__(df[a-z]+_[0-9]+)$} $master_name -> kind]} {
    error "no scan twin for $master_name"
  }
  return sky130_fd_sc_hd__s$kind
}

# The driver of an output port and its net, through buffers
proc port_driver {port} {
  set net [$port getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "[$port getName] has no driver"
    }
    set inst [$driver getInst]
    if {[is_buffer $inst]} {
      set net [[$inst findITerm A] getNet]
      continue
    }
    return [list $driver $net]
  }
}

# A scan chain's flops in order, traced from its input port
proc chain_of {port} {
  set order {}
  set net [$port getNet]
  while {1} {
    lassign [chain_next $net] link next
    if {$link eq ""} {
      error "chain of [$port getName] ends at [$net getName]"
    }
    if {[string match scan_out_* [$next getName]]} {
      return $order
    }
    lappend order $next
    set net [[$next findITerm Q] getNet]
  }
}

# Fill cells that overlap a box, to free the sites under a repair cell
proc fill_under {x0 y0 x1 y1} {
  global block fill_masters
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $fill_masters} {
      continue
    }
    set box [$inst getBBox]
    if {[um [$box xMax]] > $x0 && [um [$box xMin]] < $x1 && [um [$box yMax]] > $y0 && [um [$box yMin]] < $y1} {
      lappend found $inst
    }
  }
  return $found
}

proc limit_violations {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

# One round: repair with every start cell kept as it is, fill taken out under each new or
# resized cell, the new cells legalized with all others locked, and the nets whose pins
# changed marked for routing
proc repair_round {} {
  global block added fill_masters places row_height touched
  set standing [dict create]
  foreach inst [$block getInsts] {
    dict set standing [$inst getName] [[$inst getMaster] getName]
  }
  set pins_before [net_pins $block]
  set kept {}
  foreach inst [$block getInsts] {
    if {$inst ni $added && [dict exists $places [$inst getName]] && [[$inst getMaster] getName] ni $fill_masters} {
      lappend kept [$inst getName]
    }
  }
  set_dont_touch [get_cells $kept]
  # Margins, since the sign-off extraction gave a few per cent more slew than ours
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin 0.05
  repair_timing -hold -hold_margin 0.05
  unset_dont_touch [get_cells $kept]

  set repaired {}
  set spot_fill 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $standing $name] && [dict get $standing $name] eq [[$inst getMaster] getName]} {
      continue
    }
    lappend repaired $inst
    lassign [place_of $inst] x y
    set width [um [[$inst getMaster] getWidth]]
    foreach fill [fill_under [expr {$x - 3.0}] [expr {$y - $row_height}] [expr {$x + $width + 3.0}] [expr {$y + 2 * $row_height}]] {
      odb::dbInst_destroy $fill
      incr spot_fill
    }
  }
  puts "Repair: [llength $repaired] cells added or resized, $spot_fill fill cells taken from under them"

  set locked {}
  foreach inst [$block getInsts] {
    if {$inst ni $repaired && [$inst getPlacementStatus] eq "PLACED"} {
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
  dict for {name items} [net_pins $block] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $items} {
      dict set touched $name 1
    }
  }
}

# Routes of the marked nets, global then detailed, which ends the incremental session.
# Where violations are left, their nets are routed again once.
proc route_touched {title} {
  global block touched rerouted report_dir
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set rerouted $name 1
  }
  puts "$title: [dict size $touched] nets to route"
  set touched [dict create]
  global_route -end_incremental
  detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter 64 -verbose 1
  set left [regexp -all -inline {srcs:[^\n]*} [read [open $report_dir/route_drc.rpt]]]
  if {[llength $left] == 0} {
    return
  }
  set nets {}
  foreach line $left {
    foreach {- name} [regexp -all -inline {net:(\S+)} $line] {
      lappend nets $name
    }
  }
  set nets [lsort -unique $nets]
  puts "Routing again [llength $nets] nets of [llength $left] violations: $nets"
  global_route -start_incremental
  foreach name $nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter 64 -verbose 1
  if {[regexp {violation type} [read [open $report_dir/route_drc.rpt]]]} {
    error "detailed routing leaves violations, see $report_dir/route_drc.rpt"
  }
}

# The end of an ECO: pins of the new cells checked, only what the change broke repaired,
# the touched nets routed incrementally, repair rounds on the extracted wires until timing
# and the limits are met, fill put back, and the stage written with its reports
proc finish_eco {stage} {
  global block added removed window_fill report_dir fill_cells build_dir top
  global_connect
  foreach inst $added {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL"} {
        if {[$iterm getSigType] in {POWER GROUND}} {
          error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no net"
        }
        if {[$iterm isInputSignal]} {
          error "input [$inst getName]/[[$iterm getMTerm] getName] is on no net"
        }
      }
    }
  }

  set ::rerouted [dict create]
  repair_round
  puts "ECO: [llength $added] cells added, [llength $removed] removed, $window_fill fill cells taken from the window"
  route_touched "ECO"
  extract_corners $report_dir/round0
  report_corners "Routed"

  set max_rounds 3
  for {set round 1} {$round <= $max_rounds} {incr round} {
    set setup [worst_slack -max]
    set hold [worst_slack -min]
    set limits [limit_violations]
    puts [format "ECO round %d: setup %.3f, hold %.3f, %d slew and capacitance violations" $round $setup $hold $limits]
    if {$setup >= 0 && $hold >= 0 && $limits == 0} {
      break
    }
    if {$round > 1 && $setup <= $last_setup + 0.001 && $hold <= $last_hold + 0.001 && $limits >= $last_limits} {
      puts "ECO round [expr {$round - 1}] gained nothing; stopping"
      break
    }
    set last_setup $setup
    set last_hold $hold
    set last_limits $limits
    global_route -start_incremental
    repair_round
    route_touched "ECO round $round"
    extract_corners $report_dir/round$round
    report_corners "ECO round $round"
  }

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

  write_stage $stage
  write_verilog $build_dir/$stage/$top.v
  extract_corners $report_dir
  report_corners "Final"
  puts "ECO: [dict size $::rerouted] nets routed again"
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/limits.txt
  report_checks -path_delay max -group_path_count 5 -format end > $report_dir/setup.txt
  report_checks -path_delay min -group_path_count 5 -format end > $report_dir/hold.txt
}
