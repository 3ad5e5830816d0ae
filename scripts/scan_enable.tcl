# Latest arrival of scan_en at ss on the final database, counted from the port, at
# every pin that it reaches: the scan flops' enables, the scan output gates and each
# controller's scan side and synchronizer

source flow/settings.tcl
source flow/common.tcl
source flow/corners.tcl
source scripts/final_views.tcl

set out [open $::env(OUT) w]

read_final_views slow shift $::env(SPEF)

# Arrivals from the moment the port changes, without the tester's budget
set_input_delay 0.0 -clock scan_clk [get_ports scan_en]

set block [ord::get_db_block]
set enable_net [[$block findBTerm scan_en] getNet]

proc is_repeater {inst} {
  return [regexp {__(clk)?(buf|inv|dlygate|dlybuf|bufinv|clkdlybuf)[a-z0-9]*_[0-9]+$} [[$inst getMaster] getName]]
}

# A scan output gate drives its scan_out net, or the scan_out port itself, directly or
# through one repeater, whatever repair made of it (an AND, a NAND and an inverter, or a
# NOR with one inverted input)
proc is_scan_output_net {net} {
  if {[string match scan_out_*_gated_* [$net getName]]} {
    return 1
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out_* [$bterm getName]]} {
      return 1
    }
  }
  return 0
}

proc drives_scan_output {inst} {
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    set net [$output getNet]
    if {[is_scan_output_net $net]} {
      return 1
    }
    foreach load [$net getITerms] {
      set next [$load getInst]
      if {[$load isInputSignal] && [is_repeater $next]} {
        foreach next_output [$next getITerms] {
          if {[$next_output isOutputSignal] && [$next_output getNet] ne "NULL" &&
              [is_scan_output_net [$next_output getNet]]} {
            return 1
          }
        }
      }
    }
  }
  return 0
}

# Group of a load pin of the scan_en tree
proc pin_group {iterm} {
  set inst_name [[$iterm getInst] getName]
  set pin_name [[$iterm getMTerm] getName]
  if {[string match u_fab_occ/* $inst_name]} {
    return "fab controller"
  } elseif {[string match u_host_occ/* $inst_name]} {
    return "host controller"
  } elseif {$pin_name eq "SCE"} {
    return "scan flops"
  } elseif {[drives_scan_output [$iterm getInst]]} {
    return "scan output gates"
  }
  return ""
}

# Walk the tree from the port through its repeaters
set latest [dict create]
set count [dict create]
set nets [list $enable_net]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match *__diode_* [[$inst getMaster] getName]]} {
      continue
    }
    if {[is_repeater $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
      continue
    }
    set group [pin_group $iterm]
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    if {$group eq ""} {
      error "scan_en reaches $name, which belongs to no group"
    }
    set pin [get_pins $name]
    set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
    dict incr count $group
    if {![dict exists $latest $group] || $arrival > [lindex [dict get $latest $group] 0]} {
      dict set latest $group [list $arrival $name]
    }
  }
}

foreach group {"scan flops" "scan output gates" "fab controller" "host controller"} {
  if {![dict exists $count $group]} {
    error "scan_en reaches no pin of the $group"
  }
  lassign [dict get $latest $group] arrival name
  puts $out [format "%-18s %6d pins  latest %6.3f ns  %s" $group [dict get $count $group] $arrival $name]
}
close $out
